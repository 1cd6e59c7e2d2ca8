Power recovery (release 2.1)
============================

Release 2.0 drew 5.647 mW a lane and 68.9 mW for the block in the 32 Gbps workload, most of it on
cycles that carry no training data (run record Power reading of release 2.0 by unit). Release 2.1
gates the lane's receive path and the top's SRAM clocks and search data path, with no change at
the ports, the outline, the pins or either grade's timing. This record follows the changes in the
order in which they were built and judged.

Lane RTL
--------

The receive capture, the compare stages and the gearbox's ck_phy stage took a new word every
ck_phy cycle and had no enable, so the synthesis clock gating left them on the raw ck_phy tree.
In the workload pin_valid is high in 1.153% of the ck_phy cycles, and the receive pins toggle in
half of all cycles. The capture now loads on pin_valid, each compare stage on its valid, and the
error counts and the gearbox's ck_phy stage through the cycles that flush them back to zero,
with reset clearing those three groups (specification, section Clock gates in the lane). Yosys's
clockgate pass gave six new gates on the lane's synthesis at 7a07245::

  _19617_  320 flops  capture_load
  _19599_  224 flops  rx_valid (compare 3:2 counts)
  _19597_  128 flops  stage_valid[0] (half sums)
  _19598_   80 flops  count_load (error counts)
  _19612_   80 flops  previous_load (gearbox error_previous)
  _19610_   96 flops  pair_load (gearbox pair_sum)

The locked bench passed on the new RTL, and the lane's mutants (locked bench and count-path
bench) left the same four survivors as in release 2.0, each argued in the run record Mutant
survivors: 15, 92, 96 and the reset of stage_last, now numbered 106.

Count-path bench
----------------

The cases of design review items PR-1, PR-2 and PR-5 are in a bench of their own,
``tests/trn_gating_tb.sv``, counted by sign-off as an extra bench in coverage and mutants (the
bench check itself runs only the locked bench), and run by ``make gating-faults`` in ``make
test``. Its four runs take 3.2 s together under Verilator. Each of four faults planted in a copy
of the RTL fails its run, and the unpatched RTL passes all four:

::

  clean RTL, one_beat: PASS
  clean RTL, last_beat: PASS
  clean RTL, reset_in_burst: PASS
  clean RTL, start_twice: PASS
  capture_window_short, one_beat: BENCH FAIL, caught
  compare_count_held, last_beat: BENCH FAIL, caught
  count_reset_kept, reset_in_burst: BENCH FAIL, caught
  search_done_held, start_twice: BENCH FAIL, caught
  Every count-path fault failed its run

Lane clock stage
----------------

The tree builder balances each gated net on its own, and the flops behind the new ck_phy gates
came out 50 to 100 ps after the free ck_phy flops. The stage now pads the earlier side at its
root until every gated branch lies within 10 ps of the free flops: a gated branch right after its
gate, where the pads toggle only while the gate is open, and the free flops behind the buffer
that the builder gives them alone under the ck_phy root. The same balance runs for the gated
ck_quarter branches. It then judges the 331 ck_phy port registers (320 receive capture, 8
phy_cmd, 3 taking div_sync, rst_n and rst_cold_n) in one session for each corner and writes the
database only when each lies within 25 ps of their mean. The lane's later sessions now read
their SDC after their parasitics, as the top's do, which moved the clock references onto the
registers' means (they had been 2.5, 0.2 and -8.2 ps off at SS).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - After the clock stage, SS / FF, placement parasitics
     - Release 2.0
     - Release 2.1
   * - Gated ck_phy branches against the free flops
     - -23.5 / -18.3 ps (read window)
     - -0.0 to +4.9 / -5.9 to -2.9 ps
   * - Lane skew, late arrivals
     - 51.3 / 32.0 ps
     - 18.7 / 16.1 ps
   * - Port registers against their mean
     - -9.5 to +4.9 / -7.9 to +3.2 ps
     - -3.3 to +3.1 / -1.7 to +5.1 ps
   * - Hold buffers after routing (receive inputs / divided-clock captures / scan / other)
     - 1,662 (639 / 685 / 246 / 92)
     - 1,373 (640 / 464 / 240 / 29)

The routed lane's insertion is 223.7 ps at SS and 129.9 ps at FF (211.6 and 123.9 ps in release
2.0), within the 250 ps share of the lane.

Lane sign-off
-------------

``signoff run signoff/trn_lane.toml --record -j 3`` and the same for ``trn_lane_36g``, at 066f83a
on the routed lane of that commit:

::

  SIGNOFF PASS trn_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=2229.4 ... power_mw=1.8817 period_ns=0.94118 setup_slack_ns=0.14534 hold_slack_ns=0.007647
  SIGNOFF PASS trn_lane_36g: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=2.121 period_ns=0.83333 setup_slack_ns=0.10437 hold_slack_ns=0.007647

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Lane
     - 2.0, 32 Gbps
     - 2.1, 32 Gbps
     - 2.0, 36 Gbps
     - 2.1, 36 Gbps
   * - Power (goal 3.0 / 3.4 mW)
     - 5.647 mW
     - 1.882 mW
     - 6.375 mW
     - 2.121 mW
   * - Static IR drop, VDD (share 1.5%)
     - 0.432%
     - 0.254%
     - 0.488%
     - 0.287%
   * - Setup at SS
     - +155.9 ps
     - +145.3 ps
     - +115.0 ps
     - +104.4 ps
   * - Hold at FF
     - +7.0 ps
     - +7.6 ps
     - +7.0 ps
     - +7.6 ps
   * - Cell area
     - 2,240.8 um2
     - 2,229.4 um2
     - 
     - 

The split by unit is in the run record Power reading of release 2.0 by unit, section After the
gating. The 27th check passed is the power goal, which release 2.0's limits did not have.

Top
---

The top's SRAM clocks are gated by their chip enables (instances ``u_map_N.u_clock_gate`` and
``u_table.u_clock_gate``) and the search's 3,780 data-path registers by running or a waiting
channel (``u_search.u_data_gate``), while the search's 153 registers with a reset stay on the
free ck_quarter. The locked bench passes, the top's mutants caught 29 of 30 and 20 of 20 (one
survivor in the lane's sweep sequencer, lane 7), and the search still takes 270 ck_quarter
cycles. In the workload a map's ce is high in 2.34% of the ck_quarter cycles and the table's in
1.15%, while each SRAM view charged 0.715 mW for its clock edges in release 2.0.

The top's clock stage (PR-6, PR-7) puts each SRAM's gate in place of the first repeater at the
root of its branch, as an ICGx8DC to match the repeater's drive, drives the search's gate from
the ck_quarter root, and pads the earlier of the gated search branch and the free ck_quarter
registers, first on placement estimates and then at SS and FF in sessions of their own. Its
report now gives each SRAM's clock against the mean of its launch registers, and each clock
gate's enable setup and hold. On the routed lane of 066f83a (lane insertion 223.7 ps at SS), the
top's clock stage at d5348c2 read, on placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Top clock stage, d5348c2
     - SS
     - FF
   * - ck_quarter skew over 5,586 registers
     - 54.6 ps
     - 43.9 ps
   * - Search branch against the free ck_quarter registers
     - +12.5 ps
     - -9.1 ps
   * - SRAM clocks ahead of the ck_quarter register mean
     - 54.2 to 71.3 ps
     - 23.7 to 40.6 ps
   * - SRAM clocks ahead of their launch registers
     - 33.9 to 67.5 ps
     - 22.7 to 47.5 ps
   * - Worst SRAM input hold before routing
     - +51.6 ps
     - +10.0 ps
   * - Worst enable setup of the SRAM gates and the search gate
     - 2,171 ps
     - 
   * - Setup WNS (ck_phy / ck_half / ck_quarter), 36 Gbps
     - +151.3 / +144.1 / +159.1 ps
     - 
   * - Hold buffers added at FF in the stage
     - 
     - 575

The search branch ends 12.5 ps after the free registers at SS, 2.5 ps outside the 10 ps that the
plan asks for, because the stage balances at SS and at FF with one set of buffers and the two
corners pull in opposite directions. Before routing, 350 of the 1,104 map input pins have less
than 22 ps of hold at FF (696 in release 2.0 after routing), and 28 of the table's 36.

Global route of the top, d5348c2
--------------------------------

``make build/trn_top/5_2_groute_fast.odb`` on the placed top of d5348c2, 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Top after global route
     - Release 2.0 (clean run)
     - Release 2.1 (d5348c2)
   * - Setup at SS, ck_phy / ck_half / ck_quarter, 36 Gbps
     - +92.4 / +82.3 / +56.3 ps
     - +112.5 / +64.7 / +147.2 ps
   * - Worst hold at FF before repair
     - -24.3 ps (u_search.fail_work[2] SI)
     - -63.5 ps (u_map_ctl_3.ram_wd[107] D)
   * - Hold buffers inserted at FF
     - 1,205
     - 3,016
   * - Global-route overflow (slow session)
     - 0
     - 30 (29 on M4, 1 on M6)
   * - Cells after the fast session
     - 27,995
     - 30,182

Two faults stop the top here, short of detailed routing:

- The top's registers arrive about 30 ps later against the lanes than in release 2.0. With the
  same lane-pin mean (213.9 against 213.6 ps), the top's ck_phy registers read a mean of 468.1 ps
  at SS against 439.8 ps, and its ck_quarter registers 475.3 ps against 413.6 ps at SS and
  281.2 ps against 252.1 ps at FF. The lane's map_data launches on the lane's ck_quarter, so the
  map controls' write buffers, which capture it, lose that much hold at FF: 3,016 hold buffers
  where release 2.0 needed 1,205. The stage's padding of the free ck_quarter registers against
  the search branch, and the SRAM gates now hanging at the ck_quarter root, are the first
  suspects; the root-delay target (437.6 ps for 223.7 ps of lane insertion) was not meant to
  be passed by 30 ps.
- Global route overflows by 30 on M4, where release 2.0 had none.

The first is traced in the clock stage of 424ed3b. The SRAM branches' root buffer, added on the
ck_quarter gate after the register trees' root chain had met its target, loaded the gate and put
every ck_quarter register 12 ps after the target at SS, and a first delay buffer straight at the
register trees' heads took load off the gate and misled the chain, which overshot by 34 ps. The
register trees now get a root buffer of their own behind the gate, the SRAM root stands before
the chain is sized, and the branches are legalized at every padding pass. On the release 2.0
lane views, that stage read a ck_quarter register mean of 438.0 ps at SS against the lanes'
425.9 ps (459.6 ps before the fix) and 314 hold buffers at FF, with the SRAMs 21.6 to 46.8 ps
ahead of their launch registers at FF.

On the signed-off lane, the clock stage of 8effd3f (which carries 424ed3b) read at SS a
ck_quarter register mean of 458.2 ps (475.3 ps at d5348c2, 413.6 ps in release 2.0) against a
target of 437.6 ps, 271.6 ps at FF (281.2 and 252.1 ps), the top's ck_phy registers still at
467.3 ps, 359 hold buffers at FF in the stage (575 at d5348c2), setup WNS at SS of +142.1 ps or
better, and the SRAMs 23.2 to 61.1 ps ahead of their launch registers. The registers are still
about 20 ps after the target at SS, so the fault is narrowed, not closed. The top has not been
routed with this stage, and the M4 overflow has not been read on a congestion map.

The clock stage of f5973c3 then sets the ck_quarter registers 15 ps before the lanes' target at
SS. Read only on the release 2.0 lane views, in a build of its own through the four global-route
sessions, it took the hold buffers of the first fast global-route session from 1,941 to 315, with
setup at SS of +13.6 ps on ck_half and +30.3 ps on ck_quarter (the reset rst_n into the slot and
ck_quarter registers binds), the search branch 11.8 ps from the free registers at SS and 9.9 ps
at FF, and an overflow of 26 at the first global route (22 on M6). The same build read a clock
pin slew of up to 128.7 ps at TT at the SRAM gates' clock pins on global-route estimates, which
the flow's slew check does not look at. None of this is measured on the signed-off lane yet. The top's power, IR drop and sign-off at release 2.1 remain open.
