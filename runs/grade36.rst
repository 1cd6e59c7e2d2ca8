36 Gbps grade
=============

Release 2.0 closes the released layout at the 36 Gbps clocks (ck_phy 833.33 ps) and signs it off
at both grades. Before anything was changed we read the failing paths by class at both levels:
first the routed layout of release 1.1 under the 36 Gbps constraints, then the first synthesis
and placement of both levels at 36 Gbps. The class table comes from ``scripts/path_classes.tcl``,
which sorts every setup endpoint under a slack bound into the PHY and controller ports, the
register port, each clock crossing, transfers through lane pins and register to register per
clock, and writes the worst path of each class in full beside the table.

Release 1.1 at 36 Gbps
----------------------

We ran the flat timing check with the grade table at 36 Gbps (``FLAT_GRADE=36g``) on release
1.1's final netlists and sign-off extraction (make signoff at c7c2594), func mode at SS and FF, and
the class script in an sta session of its own on the same files at SS.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Class (SS, flat)
     - Worst (ps)
     - Failing
     - Worst path
   * - crossing ck_phy to ck_half
     - -73.7
     - 48
     - ``u_clock_reset.rst_n`` to ``u_slot_3.elapsed[0]``
   * - register to register ck_phy
     - -41.9
     - 2
     - ``u_clock_reset.lane_rst_cold_n`` to ``u_lane_7/lane_rst_cold_n``
   * - crossing ck_phy to ck_quarter
     - -36.1
     - 2
     - ``u_clock_reset.rst_n`` to ``u_reg_file.slot_spacing[5]``
   * - scan (func, scan_en at 0)
     - -6.3
     - 3
     - ``scan_in[18]`` to ``u_lane_4/u_map_xfer.map_data[127]``

The flat timing check reported -73.3 ps of setup at SS (TNS -1,315.7 ps, 55 endpoints); its
session reads the worst path 0.4 ps better than the class session does. Every other class, the lanes' own
paths among them, kept more than 100 ps. Hold at SS was +0.2 ps on ``phy_sync`` (the 53-ps
minimum against the 60-ps one of 32 Gbps, as the review's SG-4 foresaw), and FF passed with
+113.7 ps of setup and +5.2 ps of hold.

The causes, read from the paths:

- Top reset distribution. The synchronous reset ``rst_n`` leaves a ck_phy flop of the top's clock
  and reset unit with 473.7 ps of clock insertion and is captured by the slot schedulers' ck_half
  flops at 390.5 ps, so the crossing loses 83 ps to skew before any logic. Behind the flop a hold
  buffer and five placement buffers of fanout 18 to 23 take 550 ps to reach the band's far
  schedulers. The path kept +34 ps at 32 Gbps and loses 108 ps here (-73.7 ps).
- The cold reset to lane 7 crosses 250 um of the band from the middle to the right edge.
- The scan path is a test input into a lane's scan flop, timed at half of ck_phy in func.

First placement at 36 Gbps
--------------------------

Both levels were synthesized at ABC's 833-ps target and placed from the release's floorplan,
with scan flops, clock gates, 5% OCV and the 36 Gbps uncertainties, clocks ideal (lane:
``make lane-place`` then ``make lane-classes``; top: ``make top-place`` with views of the placed
lane). The lane has 12,034 cells at placement (flops 2,885, 20.0% SLVT) and the top 25,433 (flops
5,848, 5.6% SLVT), against 14,147 and 28,625 routed in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 42

   * - Level
     - Class (SS, placed)
     - Worst (ps)
     - Worst path
   * - lane
     - scan
     - +220.0
     - ``u_code_out.applied[172]`` to ``scan_out[3]``
   * - lane
     - crossing ck_phy to ck_quarter
     - +250.0
     - ``u_read_window.window_busy`` to ``u_code_out.phy_code[107]``
   * - lane
     - command
     - +320.4
     - ``u_cmd_serializer.phy_cmd[3]`` to ``phy_cmd[3]``
   * - lane
     - reset
     - +321.9
     - ``rst_cold_n`` to ``lane_rst_cold_n``
   * - lane
     - register to register ck_phy
     - +333.8
     - ``u_read_window.seed_load`` to the pattern generator of DQ 0
   * - lane
     - lane top edge
     - +337.6
     - ``div_sync`` to ``u_divider.sync_q``
   * - lane
     - crossing ck_phy to ck_half
     - +396.6
     - ``lane_rst_n`` to ``u_cmd_serializer.slot_req``
   * - lane
     - receive
     - +413.3
     - ``phy_rx_data[0]`` to ``u_rx_capture.rx_data[0]``
   * - top
     - scan
     - +118.6
     - ``u_lane_2/scan_out[3]`` to ``scan_out[11]``
   * - top
     - crossing ck_reg to ck_quarter
     - +156.5
     - ``u_reg_port.access_addr[7]`` to ``u_reg_file.access_rdata[8]``
   * - top
     - crossing ck_phy to ck_half
     - +158.3
     - ``u_clock_reset.rst_n`` to ``u_slot_1.slot_grant``
   * - top
     - crossing ck_phy to ck_quarter
     - +162.4
     - ``u_clock_reset.rst_n`` to ``u_retrain.sweep_start[5]``
   * - top
     - phase outputs
     - +183.1
     - ``u_clock_reset.u_divider.phase_quarter`` to ``phase_quarter``

No class fails at placement at either level. The lane's codes, its ck_half and ck_quarter
register-to-register paths and its other crossings keep more than 1 ns, and the top's receive,
command, codes, controller and register-to-register classes more than 300 ps (the top's table
lists only endpoints under 300 ps). The lane-pin transfers do not show at the top because their
multicycles leave them several periods.

What the two reads say
----------------------

The logic itself fits the 36 Gbps periods with the release's RTL: every register-to-register and
port class has more than 100 ps at placement. What release 1.1 loses at 36 Gbps comes after the
clock tree, on the reset distribution of the top, where tree skew between the top's ck_phy
registers and its divided-clock registers and a long buffer chain add up, and on the long top
nets. So the first fix is physical: the flow closes at 36 Gbps, and its clock stage, timing repair
and routing repair see these paths with propagated clocks and the tighter bounds. No RTL retiming
is planned.

First full pass at 36 Gbps
--------------------------

Both levels were built to GDS with the flow closing at 36 Gbps, and each level was signed off at
both grades on the same databases (``make signoff`` at 83558e9 in the working checkout, whose
lane and top synthesis had been built earlier the same day from the same files). The lane took
44 minutes from synthesis to GDS on four threads.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Lane, sign-off
     - trn_lane (32 Gbps)
     - trn_lane_36g
     - Release 1.0 lane
   * - Verdict
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS, 26 checks
   * - Setup WNS func SS / TT / FF (ps)
     - +155.9 / +222.2 / +257.1
     - +115.0 / +181.2 / +216.1
     - +147.5 / +216.9 / +253.6
   * - Hold func SS / TT / FF (ps)
     - +19.3 / +13.1 / +7.0
     - +19.3 / +13.1 / +7.0
     - +17.6 / +11.5 / +4.8
   * - Power (workload), IR drop
     - 5.647 mW, 0.432%
     - 6.375 mW (+12.9%), 0.488%
     - 5.515 mW, 0.40%
   * - Utilization, clock slew at TT, port skew
     - 54.9%, 20.7 ps, 12.2 ps
     - 54.9%, 20.7 ps, 12.2 ps
     - 54.5%, 18.9 ps

At the top, every stage met its own targets up to detailed route (after the first global route
at SS: ck_phy +63.0, ck_half +105.4, ck_quarter +7.2 ps). The final check of the routed top
(``6_1_finish``) then failed on three counts:

- setup at SS in the flow's constraints: -17.5 ps on one endpoint, ``scan_in[34]`` to the scan
  input of ``u_reg_port.core_rdata[2]``. Its path is the port's input buffer and seven hold
  buffers that shift-mode hold repair put in. Test inputs have half of ck_phy, 417 ps at
  36 Gbps against 471 ps at 32 Gbps.
- hold at FF: -1.1 ps on one scan input of the contour search.
- clock pin slew at TT: 77.0 ps on one ck_quarter leaf of the contour search.

The ECO rounds repaired only hold and clock slew, so the setup miss would have stopped the flow.
We gave the ECO a setup plan: on the stage's extraction, each endpoint that fails setup has the
logic cells of its worst path swapped to SLVT one at a time from the start of the path until its
slack reaches +10 ps, and the routing session makes the swaps, which keep footprint and pins. We
swapped cells one at a time because each swap also takes hold from the path. Swapping all eight
cells of this path moved setup at SS from -17.5 to +67.0 ps, but hold at FF in the flow's
constraints went from +13.1 to -9.0 ps. Swapping the first three cells of the path, all hold
buffers, was enough (+15.5 ps on the extraction of ``6_1_finish``).

The first routing session of the first round stopped on a fault in that new code (a variable
name). The build went on from the same make run once the fault was fixed, so the first round's
plan and routing ran again with the scripts as committed. The first round then swapped three
cells, put in three hold buffers and split two clock leaves, and 37 nets were routed again.
Its final check passed setup (ck_quarter +11.0 ps at SS) and clock slew (46.6 ps). It failed
hold at FF on three endpoints of the contour search's ring registers (-3.0 ps), because one
clock leaf split had moved their arrival, as in release 1.0. The second round put in 11 hold
buffers and routed 22 nets again.

The second round's final check failed on one endpoint: the same scan-input path read -12.0 ps at
SS, since the round's hold buffers and rerouting had taken back what the swaps gave. The flow
has no third round, so ``make signoff`` stopped at the top's final check. We took the second
round's database (``6_9_eco2_finish``) as the best routed one, copied it to ``final`` by hand,
and ran the GDS, both top sign-offs side by side (7 jobs each), the simulations and the timing
checks by hand on it. The hand-off, pin-order check and crossing report were not run on this
layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Top, sign-off
     - trn_top (32 Gbps)
     - trn_top_36g
   * - Verdict
     - SIGNOFF OPEN, 28 passed (the two 'tool:' rows)
     - SIGNOFF FAIL, 27 passed (setup at SS, and the two 'tool:' rows)
   * - Setup func SS / TT / FF (ps)
     - +28.9 / +152.1 / +223.3
     - -12.0 / +111.1 / +182.3
   * - Hold func SS / TT / FF (ps)
     - +20.0 / +12.1 / +5.4
     - +20.0 / +12.1 / +5.4
   * - Power, IR drop
     - 68.9 mW, 1.21%
     - 76.1 mW (+10.4%), 1.31%
   * - Clock slew at TT, port registers from their mean
     - 46.6 ps, 29.6 ps
     - 46.6 ps, 29.6 ps

The sign-off's line for the miss reads "-0.012042 ns (at least 0), scan_in[34] to
u_reg_port.core_rdata[2]$_SDFFE_PN0P_/SI; 1 of 15697 endpoints miss". The project's own checks
on this layout:

- flat timing at 32 Gbps: all four runs pass (func SS setup +37.9 ps, hold +19.2 ps; FF hold
  +5.4 ps).
- flat timing at 36 Gbps: func SS fails with -3.1 ps on two scan-input endpoints (worst
  ``scan_in[9]`` into a lane's map transfer); func FF passes (+125.0 ps, hold +5.4 ps).
- clock arrivals at crossing flops, insertion and skew, Vt mix (SLVT 15.1% of the block), lane
  utilization and channels, scan shift through every chain, the four-state reset and the divider
  phase: all pass.

What is left at 36 Gbps is one class, scan inputs into scan flops in func mode. Their budget is
half of ck_phy at either grade, and shift-mode hold repair pads the same paths. The reset
distribution, which release 1.1 missed by 73 ps, keeps +139.9 ps in flat timing. The next
attempts aim at that class at its cause: the balance between the hold padding, which shift needs,
and the func-mode budget of the test inputs.

Scan inputs in func
-------------------

The second attempt at the last class starts from the path as sign-off times it on the first full
pass's layout (``6_9_eco2_finish``, read by OpenSTA with sign-off's parasitics and the 36 Gbps
mode files, one mode and corner a session). ``scan_in[34]`` enters chain 34 at
``u_reg_port.core_rdata[2]``, a ck_quarter flop, and its input delay counts from the mean ck_phy
arrival. That reference and the capture flop's clock do not scale alike across corners: the
ck_phy root reaches its flops through twelve small delay buffers, the ck_quarter leaf through
large buffers and long wires, and the clock wires have the same resistance at every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Clock arrival (ps)
     - SS
     - FF
   * - ck_phy reference flop (mean ck_phy arrival)
     - 469
     - 225
   * - ck_quarter capture flop, u_reg_port.core_rdata[2]
     - 402
     - 301

Func hold at FF therefore wants the data path longer than 76 ps plus 10 ps of uncertainty and
6 ps of hold time, while func setup at SS leaves it 236 ps of one ck_phy period (833 ps less the
417-ps budget, the 67-ps earlier capture, 100 ps of ck_quarter uncertainty and the setup time).
Buffers are about 2.3 times slower at SS than at FF, so the window between the two is about
16 ps wide. The binding hold check is func's, not shift's, as the first full pass assumed: with
its input buffer and nine hold buffers the path reads hold +16.0 ps in func at FF and +34.5 ps in shift at FF, and setup
-12.0 ps in func at SS.

Func holds scan_en at 0, so every scan flop takes D, and a scan input's value is never captured
there; shift times the same paths in full at 10 ns. The constraints now give the scan inputs in
func a setup bound of two periods of their clock and keep their hold check at the launch edge.
The flat timing check proves the claim in each func session on the flat netlist: every endpoint
in the fanout of ``scan_in*`` is the SI pin of a flop whose SE is held at 0. It finds one on each
of the 36 chains, and its bad run, with scan_en freed, fails on all 36.

Read on the same layout (commit 4e6ddc4; the layout itself unchanged):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Single period
     - Two-period bound
   * - trn_top_36g sign-off timing, setup func SS
     - -12.0 ps (1 endpoint)
     - +100.3 ps
   * - trn_top_36g sign-off timing, hold FF
     - +5.4 ps
     - +5.4 ps
   * - Flat timing at 36 Gbps, func SS setup
     - -3.1 ps (2 endpoints)
     - +100.3 ps
   * - Flat timing at 32 Gbps, func SS setup
     - +37.9 ps
     - +181.2 ps

The sign-off run was ``signoff run signoff/trn_top_36g.toml --only timing``: its exceptions, sdc
and constrained checks pass with the two new exceptions (10 multicycles), and its slack check
failed only on the pending row of the old miss, which is removed. The worst func path at SS is
now the top's reset distribution into ``u_reg_file.window[0]`` (+100.3 ps). The build from a
clean checkout that follows runs the flow with these constraints.

Release run
-----------

One ``make signoff`` from a clean clone of 4e6ddc4 with an empty build folder, on a 15-core
machine of the slower kind, exit status 0, 3 h 44 min 29 s (04:54 to 08:39 UTC):

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Step
     - Time
   * - Lane from the RTL to GDS (4 threads), the top's synthesis beside it
     - 42 min
   * - Top from its floorplan to GDS (8 threads), one ECO round; the two lane sign-offs beside it
     - 1 h 41 min
   * - Both top sign-offs side by side (7 jobs each)
     - 61 min
   * - Own checks (flat timing at both grades, arrivals, insertion, Vt mix, lane area, scan
       shift, four-state reset, divider phase) and the hand-off with its read-back check, pin
       order check and crossing report
     - 20 min

The first routing of the top missed the flow's final check on hold alone: -1.9 ps at FF on four
SRAM write-data pins of map 0. Setup in the flow's constraints read +47.1 ps at SS, so the ECO's
setup plan found nothing to swap. The ECO round put in 78 hold buffers (every endpoint below its
margin, at FF in func and shift) and gave two slow clock leaves a copy of their driver, and its
result passed the final check (hold +4.1 ps at FF in shift, clock slew 46.1 ps in the flow's
estimate), so no second round ran.

The sign-off verdicts, as printed:

::

   SIGNOFF PASS trn_lane_36g: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS trn_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN trn_top_36g (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF OPEN trn_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, record

The open items of both tops are the two 'tool:' rows, with the lines of release 1.x at both
grades: "4032 of 34529 loaded nets have no or partial parasitics (unrouted or open?)" at SS, TT
and FF, and "4032 ports meet logic with no buffer or pad between". Sign-off 1.6d gave them again
on this run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Top, sign-off
     - trn_top (32 Gbps)
     - trn_top_36g
   * - Setup func SS / TT / FF (ps)
     - +142.0 / +213.2 / +241.2
     - +47.1 / +162.5 / +190.5
   * - Setup shift SS (ps)
     - +3,489.5
     - +3,489.5
   * - Hold func SS / TT / FF, shift FF (ps)
     - +24.8 / +15.0 / +5.1, +4.1
     - the same
   * - Power, IR drop
     - 68.9 mW, 1.21%
     - 76.0 mW (+10.4%), 1.31%
   * - Clock slew at TT, port registers from their mean
     - 29.6 ps, 27.6 ps
     - the same
   * - Top's own cells placed, cell area
     - 28,402 (sign-off's count 28,400), 4,136 um2
     - the same layout

The lanes gave the figures of the first full pass exactly (+155.9 and +115.0 ps at SS, power
5.647 and 6.375 mW, IR drop 0.432% and 0.488%), since the lane's inputs did not change.

The project's own checks, all PASS:

- flat timing at 32 Gbps: func SS setup +142.0 ps, hold +19.3 ps; func FF hold +5.1 ps; shift FF
  hold +4.1 ps. At 36 Gbps: func SS setup +47.1 ps, hold +14.0 ps; func FF +221.9 ps, hold
  +5.1 ps; shift SS hold +14.5 ps, FF +4.1 ps. Each func session found the 36 scan-input endpoints
  to be SI pins with SE held at 0.
- clock arrivals at crossing flops: worst 98.0 ps at SS (command serializer, ck_half to the
  ck_phy clock gate's enable) and 53.8 ps at FF (``runs/crossing_arrivals.rst``, written by this
  run from a tree whose only change to 4e6ddc4 was ``runs/signoff.csv`` from the ``--record``
  runs).
- insertion and skew: latest arrival at SS 429.2 / 421.0 / 449.6 ps for ck_phy / ck_half /
  ck_quarter; across the hierarchy ck_phy 50.9 / 45.2, ck_half 30.8 / 36.4, ck_quarter 73.9 /
  61.0 ps at SS / FF.
- Vt mix: SLVT 15.1% of 143,514 cells (lane 17.5%, top's own cells 5.5%); lane utilization
  54.9%, channels 10.368 um; scan shift through all 36 chains of the whole block (each lane's four and the top's four); the
  four-state reset; divider phase of all nine dividers.
- hand-off: the read-back check passed on every view, the 32 Gbps and 36 Gbps func and shift SDC
  at each corner included; the pin order matches the committed file.
