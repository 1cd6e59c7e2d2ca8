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
channel (``u_search.u_data_gate``). The locked bench passes, the top's mutants caught 29 of 30
and 20 of 20, and the search still takes 270 ck_quarter cycles. The top's clock stage for these
gates (PR-6, PR-7) is being written: a first version puts each SRAM's gate in place of the first
repeater at the root of its branch and balances the search's gated branch against the free
ck_quarter registers (spread 1.3 ps after padding, SRAMs 44 to 60 ps ahead of the register mean
at SS, on the release 2.0 lane views). The top has not been routed or signed off at release 2.1
yet, so the top's power, IR drop and timing are open.
