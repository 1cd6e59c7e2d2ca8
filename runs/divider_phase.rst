Divider phase
=============

Each of the nine trn_divider instances (the top's and one in each lane) makes ck_half and
ck_quarter from ck_phy, and all nine must follow the phase that phy_sync sets. We check this with
the testbench's divider-phase run (``+test=divider_phase``) on the RTL, built with Verilator, with
a monitor bound into every divider (``scripts/sim/divider_monitor.sv``). From two ck_phy cycles
after the first alignment pulse the monitor counts each divided edge, flags any ck_half period
under 2 and any ck_quarter period under 4 ck_phy cycles, and flags any edge that does not come
with the top's phase_half or phase_quarter high in that cycle, and the reverse.

The run releases the reset at all four divider phases and pulses phy_sync out of phase twice,
once during a search with a map read waiting on it and once during a register read.

The run was made at commit bd6436b, with ``rtl/``, ``tb/`` and ``scripts/sim/`` as committed,
by::

  make SIM_BUILD=build/h2_dev SIM_THREADS=2 sim-divider-phase

This is the ``sim-divider-phase`` target of ``make sim-checks`` with its output moved to
``build/h2_dev/divider_phase`` and two build threads. It first writes the cell models
(``build/h2_dev/cells/asap7_cells.v``), which the RTL's clock gates and clock buffer use.

Result
------

``build/h2_dev/divider_phase/summary.txt``:

::

  Verilator build 50 s
  testbench run +test=divider_phase on the RTL
  run 12 s
  testbench: BENCH PASS
  divider         loads     ck_half     ck_quarter  stretched  short  out of phase
  u_clock_reset       7       32455          16226          6      0             0
  u_lane_0            7       32455          16226          6      0             0
  u_lane_1            7       32455          16226          6      0             0
  u_lane_2            7       32455          16226          6      0             0
  u_lane_3            7       32455          16226          6      0             0
  u_lane_4            7       32455          16226          6      0             0
  u_lane_5            7       32455          16226          6      0             0
  u_lane_6            7       32455          16226          6      0             0
  u_lane_7            7       32455          16226          6      0             0
  PASS

From ``build/h2_dev/divider_phase/run.log``:

::

  NOTE 9668.217 ns: 48 ck_half cycles per training read on average
  NOTE 9768.217 ns: SEARCH_CYCLES 30
  ...
  NOTE 61138.217 ns: SEARCH_CYCLES 30
  BENCH PASS
  DIVIDER trn_top_tb.dut.u_clock_reset.u_divider.u_phase_monitor loads 7 half_edges 32455 quarter_edges 16226 stretched 6 short_periods 0 phase_errors 0
  DIVIDER trn_top_tb.dut.u_lane_0.u_divider.u_phase_monitor loads 7 half_edges 32455 quarter_edges 16226 stretched 6 short_periods 0 phase_errors 0
  ...
  DIVIDER trn_top_tb.dut.u_lane_7.u_divider.u_phase_monitor loads 7 half_edges 32455 quarter_edges 16226 stretched 6 short_periods 0 phase_errors 0
  - Verilator: $finish at 61us; walltime 12.139 s; speed 5.038 us/s

All nine dividers saw the same seven counter loads and the same edge counts, with no short
period and no edge out of phase. The six stretched ck_quarter periods at each divider come from
the pulses that found the dividers out of phase, which the specification allows to stretch the
divided clocks but never to shorten them.

What was not run
----------------

- The run is on the RTL only. The divider netlists of the routed lane and top were not simulated
  here.
- It is one seed (``+verilator+seed+1``), so the counters start from one set of random values.
- The check's bad case (``make sim-checks-bad``, an RTL copy whose alignment pulse shortens a
  ck_quarter period) was not run again for this record.
