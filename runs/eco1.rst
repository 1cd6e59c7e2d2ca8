ECO 1: register-file revision 2
===============================

Revision 2 changes two things in the register file. A LANE_CFG write to TRAINED is acknowledged
and reaches no lane, so that TABLE is the only path to a lane's trained codes, and ID reads
32'h5452_4E02. It is a functional ECO on the routed top of release 1.0 (the eighth build,
``make signoff`` at d8878cb). The released RTL, bench and flow scripts are unchanged, and
``make`` still rebuilds the release 1.0 database from them. The RTL and bench changes are patches
in ``eco/``, which ``make eco1-src`` applies to a copy in ``build/eco1/src``. The ECO is the
scripted stage ``flow/scripts/eco1_edit.tcl``, followed by the flow's own detailed route, finish
and final check, and it is signed off by ``signoff/trn_top_eco1.toml`` with the top's locked
limits. The lane is not touched, and the top reads the release's lane views.

Plan
----

The RTL change is two lines in ``trn_reg_file``: the IDLE state sends a lane write to CFG only when
its configuration address is not TRAINED (``access_addr[7:5]`` is not 3'b010), and the package's
ID_VALUE. No port, register or lane logic changes. The netlist patch was planned on the released
top's final netlist, where Yosys encoded the access state one-hot (``state[3]`` is TABLE,
``state[4]`` CFG and ``state[1]`` DONE) and every register output is the QN pin of a scan flop.

- LANE_CFG to TRAINED. The net ``_19277_`` (an inverter output) is low exactly for a lane write
  (is_lane and access_write). It has two loads, pin B2 of the OA222 in ``state[4]``'s next state
  (IDLE to CFG) and pin B of the OAI21 that feeds ``state[1]``'s next state (IDLE to DONE).
  ORing it with the TRAINED address match and moving both loads to the result sends the access to
  DONE instead of CFG, so it is acknowledged and puts nothing on the configuration bus. Two cells:
  AND3 of the QN of ``access_addr[7]``, the existing inverter of ``access_addr[6]`` and the QN of
  ``access_addr[5]``, and an OR2.
- ID. ``access_rdata[0]`` and ``[1]`` load through an OA211 whose B input is the new value when
  the register loads. The AND5 ``_14321_`` already holds IDLE, access_valid, a read and
  ``access_addr[15:8]`` = 0. An AND4 of the QN of ``access_addr[5:2]`` and a second AND4 with the
  QN of ``access_addr[7:6]`` and ``_14321_`` give the ID read, which is high only when the register
  loads (the enable is then high), so gating B is enough: AND2 with its inverse on bit 0 (ID bit 0
  goes from 1 to 0) and OR2 with it on bit 1 (0 to 1). Five cells, the reset term of the OA211
  untouched.

The plan was seven cells added, none removed and 18 nets routed again: the seven new nets and the
eleven that gain or lose a terminal (the QN nets of ``access_addr[2]`` to ``[7]``, the inverter of
``[6]``, ``_14321_``, ``_19277_`` and the two OA211 B nets ``_15750_`` and ``_15698_``). These are
the ``[[goal]]`` bounds of the ECO's sign-off, set before the run, with the bound on rerouted nets
at twice the plan for neighbours that the detailed router might rip up. The new paths are
ck_reg to ck_quarter crossings under the one-period maximum delay of the SDC and ck_quarter paths
with a 3.76 ns period, so no hold or slew repair was planned.

Bench
-----

The bench patch adds the revision 2 cases to three of the twelve runs, so the bench keeps its
twelve runs, and changes ID_VALUE in the bench and in the reset bench. Each LANE_CFG TRAINED write
sends a code that is neither the lane's trained code nor its expected result, and that no sweep
reaches (it moves the two references apart). The bench fails if that code ever shows on
phy_code. After each write, a TABLE write to another DQ of every lane written opens that lane's
next update window, and every lane's phy_code must then equal its trained codes and every TABLE
word must read back unchanged.

- test=reg_during_training: a write to lane 7 DQ 3 and a broadcast write to DQ 5 right after
  START, while all eight channels sweep.
- test=phase_sweep: channel 5 is put back to its start codes and swept three times. The first
  sweep measures when the search sends its TRAINED updates, and the writes of the next two
  (L = 8 to DQ 3, lane 5 to DQ 4) are aimed at those updates. They landed among the updates of
  DQ 3 to 6 for seeds 1 to 6.
- test=reg_reset: a write to lane 2 DQ 6 as the first access, sampled at the first ck_reg edge
  after rst_reg_n, then an ID read.

On the patched copy all twelve runs pass (10.1 s together, 9.7 s for the released bench on this
machine under load). The same bench on the revision 1 RTL fails every run on the ID read, and the
three runs above also on the new checks, for example "channel 1 DQ 3: phy_code took 077331, which
was written over LANE_CFG TRAINED". With ID_VALUE set back to 32'h5452_4E01 those three runs still
fail on the TRAINED cases. Coverage on the patched copy is 100% of lines (885) and branches (419),
and the mutant draw caught 29 of 30 (one proved equivalent) and 20 of 20, as on the release; the
one survivor is the release's (``trn_sweep_seq``, bit 8 of the reads count, which DWELL never
reaches). The changed line of the register file was not in the draw. Five mutants made on
scratch copies (``is_trained`` stuck at 0 and at 1, and the compared constant set to 011, 000 and
110) were each caught by the three runs.

Run
---

``make eco1-final`` on the release's ``build/trn_top/final.odb``, 8 threads: the edit session
(43 s), detailed route (5 min 55 s), finish with extraction, the final check in both modes at both
corners and clock slew at TT, and the GDS, 13 min 6 s in all. The edit session's lines:

.. code-block:: text

   ECO 1: eco1_trained AND3x1_ASAP7_75t_R, inputs A=_02361_, B=_13882_, C=_02359_
   ECO 1: eco1_lane_write_n OR2x2_ASAP7_75t_R, inputs A=_19277_, B=eco1_trained_net
   ECO 1: _36429_/B2 from _19277_ to eco1_lane_write_n_net
   ECO 1: _36417_/B from _19277_ to eco1_lane_write_n_net
   ECO 1: eco1_id_address AND4x1_ASAP7_75t_R, inputs A=_02356_, B=_02357_, C=_02358_, D=_02359_
   ECO 1: eco1_id_read AND4x1_ASAP7_75t_R, inputs A=_02360_, B=_02361_, C=_14321_, D=eco1_id_address_net
   ECO 1: eco1_id_read_n INVx1_ASAP7_75t_R, inputs A=eco1_id_read_net
   ECO 1: eco1_rdata_0 AND2x2_ASAP7_75t_R, inputs A=_15750_, B=eco1_id_read_n_net
   ECO 1: _31939_/B from _15750_ to eco1_rdata_0_net
   ECO 1: eco1_rdata_1 OR2x2_ASAP7_75t_R, inputs A=_15698_, B=eco1_id_read_net
   ECO 1: _31886_/B from _15698_ to eco1_rdata_1_net
   ECO 1: 18 nets to route again

The legalizer moved the seven cells by 2.1 um in all (at most 0.5 um), with every other cell
locked, and the detailed router ended with 0 violations. The cells lie between x = 267 and 275 um
near the top edge, beside the register port (``runs/trn_top_eco1_cells.png``).

Slack before and after
----------------------

The flow's final check on its own extraction (one set of RC rules), worst slack per clock in ps,
on the release's final stage (``6_9_eco2_finish``) and on the ECO's:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Clock
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - ck_phy / ck_half / ck_quarter / ck_reg
     - 125.2 / 28.0 / 59.3 / 2,116.0
     - 125.2 / 27.7 / 58.8 / 2,115.8
     - 8.5 / 35.3 / 30.7 / 37.4
     - 8.5 / 35.3 / 30.7 / 37.4
   * - func FF
     - ck_phy / ck_half / ck_quarter / ck_reg
     - 300.1 / 291.1 / 168.3 / 2,576.7
     - 300.1 / 291.2 / 168.3 / 2,576.5
     - 13.8 / 11.2 / 5.2 / 12.0
     - 13.8 / 11.2 / 5.2 / 12.0
   * - shift SS
     - ck_phy / ck_half / ck_quarter
     - 3,576.0 / 4,403.6 / 4,367.6
     - 3,576.0 / 4,403.9 / 4,367.7
     - 7.9 / 35.3 / 30.7
     - 7.9 / 35.3 / 30.7
   * - shift FF
     - ck_phy / ck_half / ck_quarter
     - 3,895.3 / 4,556.6 / 4,490.3
     - 3,895.3 / 4,556.8 / 4,490.3
     - 12.0 / 11.2 / 5.2
     - 12.0 / 11.2 / 5.2

Slew and capacitance had 0 violations at SS before and after, and the worst clock pin slew at TT
stayed at 49.3 ps. No repair ran.

Sign-off
--------

A first run of ``signoff run signoff/trn_top_eco1.toml -j 8`` on this database left out the
bench, coverage, mutants, gatesim and faults, because the bench patch was still being written
(26 min 46 s). Every other check passed but four:

- parasitics and electrical failed on the released top's 'tool:' rows, with the release's lines:
  "4032 of 34755 loaded nets have no or partial parasitics (unrouted or open?): phy_cmd[0] ..."
  at SS, TT and FF (the release's 34,748 loaded nets and the seven new ones), and "4032 ports
  meet logic with no buffer or pad between". ``signoff/pending`` lists both for trn_top_eco1.
- frozen failed only on an exception for filler cells that matched no change (below). Its five
  kept items read "0 changes", and its figures were cells_added 7, cells_removed 0,
  cells_resized 0, cells_moved 0 and nets_rerouted 19.
- goals failed only on the two bench figures, which the run did not measure. The three ECO goals
  passed.

equiv proved the ECO's netlist against the patched RTL's synthesis (6 of 6 items, 78 s), and rtl
against the patched RTL. The 19th rerouted net is ``_10894_``, a neighbour that the detailed router
moved, found by comparing every net's routing in the two final DEFs. Setup at SS was +27.7 ps
(release +28.0 ps), hold at FF +5.2 ps, clock slew at TT 49.3 ps and IR drop 1.21%, as in the
release.

``make signoff`` from a clean clone of eb7fb35 (2 h 29 min, 15 cores) rebuilt release 1.0 with
its verdicts unchanged (lane SIGNOFF PASS, 26; top SIGNOFF OPEN, 28 passed, the two 'tool:'
rows), built the ECO with the same edit lines, and passed every own check on the ECO's database
(flat timing in both modes at SS and FF, clock arrivals, insertion and skew, Vt mix, lane area,
pin order, scan shift, four-state reset, divider phase) and the hand-off check. Its ECO sign-off
gave SIGNOFF FAIL on equiv, size and gatesim alone: "files.synth: there is no file
build/trn_top_eco1/synth/trn_top.v", since ``eco1-build`` did not name the patched RTL's
synthesis. Commit 9b65175 adds it, and ``make eco1-signoff`` on the same build folder (32 min)
gave SIGNOFF OPEN trn_top_eco1: 29 passed, open only parasitics and electrical on the released
top's 'tool:' rows with the same lines; equiv 6 of 6, size, gatesim 24 of 24, frozen 5 of 5 and
goals passed.

One ``make signoff`` from a clean clone of c7c2594 (build folder empty at the start) ran from
16:15 to 21:03 UTC, 17,259 s (4 h 47 min 39 s), and make ended with status 0. The machine had
15 cores; the lane reached its GDS after 43 min, its detailed-route stage taking 32 min 41 s
(from the stage files' times), against 21 min 34 s and 15 min 42 s on the machine of the eighth
build and 53 min and 36 min 45 s on that of the seventh (run record Closure on the corrected
outline). It was of the slower kind, and the whole run stayed under the 5 hours asked of such a
machine. In that run:

- release 1.0: lane SIGNOFF PASS (26 checks), top SIGNOFF OPEN (28 passed; open only parasitics
  and electrical, the two 'tool:' rows, with the lines quoted above: 4,032 of 34,748 loaded nets
  at SS, TT and FF, and 4,032 ports). Setup and hold equal release 1.0's in every mode and corner.
- ECO 1 built with the same seven cells; its sign-off gave SIGNOFF OPEN trn_top_eco1, 29 passed,
  open only parasitics (4,032 of 34,755 loaded nets, at each corner) and electrical (4,032
  ports), the released top's 'tool:' rows. frozen passed 5 of 5 (0 changes in placement, pins,
  pin order, outline and clock tree); goals passed 6 of 6 (cells_added 7, cells_removed 0,
  nets_rerouted 19 of at most 36, die 90,881 um2, both bench figures); equiv 6 of 6, bench 16 of
  16, gatesim 24 of 24, coverage 4 of 4, mutants 2 of 2, drc 3 of 3 (0 violations), lvs 7 of 7.
- Sign-off slack of the ECO, setup func SS / TT / FF +27.7 / +127.7 / +168.3 ps and shift
  +3,576.0 / +3,784.2 / +3,895.3 ps; hold func +30.7 / +15.7 / +5.2 ps and shift +11.8 / +15.7 /
  +5.2 ps. Only func SS setup differs from release 1.0's (+28.0 ps). Clock slew at TT 49.3 ps,
  IR drop 1.21% (VDD) and 1.09% (VSS), power 67.9 mW.
- Own checks on the ECO's database, all passed: flat timing (func SS setup +27.7, hold +7.2; func
  FF setup +154.7, hold +5.2; shift SS hold +7.9; shift FF hold +5.2 ps), clock arrivals at the
  crossing flops (``runs/eco1_crossing_arrivals.rst``), insertion and skew (ck_quarter across the
  hierarchy 91.7 ps at SS and 72.0 ps at FF), Vt mix, lane area, pin order against the committed
  file, scan shift through every chain, the four-state reset and the divider phase; then the
  hand-off views of revision 2 and their read-back check.

Not changed: ``flow/scripts/eco1_edit.tcl`` repeats the incremental-route block of the release's
ECO script and a net query of its clock script, which stay frozen.

What failed on the way
----------------------

- The first edit session stopped at once: OpenDB keeps a bus bit's instance name with escaped
  brackets (``u_reg_file.state\[4\]$_DFF_P_``). The session's register query now escapes them.
- ``make eco1-final`` first started to rebuild the release's clock stage. The ECO's final check
  had set TOP_BUILD for its own target, make passes such a setting on to the prerequisites, and
  the clock stage's stamp then read no lane insertion file (225 ps in place of the measured value)
  and changed. The stage failed before it wrote anything. The check macro now takes its build
  folder as an argument. The stamp was written again with its old content and date.
- The release's final database and slot reports had depended on the check scripts by date, so a
  new checkout would run the release's final check again on an unchanged database. They now
  depend on stamps of content, like every stage.
- The first sign-off run listed fillers under the frozen check's exceptions, which matched no
  change and failed the check. The fillers are not counted, and the entry was removed.
