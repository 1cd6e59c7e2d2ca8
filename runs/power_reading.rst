Power reading of release 2.0 by unit
====================================

Release 2.0 draws 5.647 mW per lane and 68.9 mW for the block at 32 Gbps, and 6.375 mW and
76.0 mW at 36 Gbps, in the sign-off workload (``+test=workload``). We split these figures by RTL
unit, by clock branch and by class of flow buffer, so that the power recovery of release 2.1 can
aim at the right cells and be compared against the same split afterwards.

Every figure here comes from the release run, one ``make signoff`` from a clean clone of 4e6ddc4
(run record 36 Gbps grade, section Release run). We did not run sign-off again. The script
``scripts/power_by_unit.py`` reads the power check's own files from that run (``report.json``,
``power/instances.tsv``, ``power/clocks.log``, ``power/power.tcl`` and
``activity/activity.tcl``) together with the final netlist, and prints one row for each unit,
branch or class. With that run's build folder as ``build/``, the four tables were made by::

  python3 scripts/power_by_unit.py build/signoff/trn_lane build/trn_lane/final.v \
      --enable u_read_window.pin_valid ck_phy
  python3 scripts/power_by_unit.py build/signoff/trn_lane_36g build/trn_lane/final.v \
      --enable u_read_window.pin_valid ck_phy
  python3 scripts/power_by_unit.py build/signoff/trn_top build/trn_top/final.v \
      --enable '*.u_sram.ce_in' u_map_0.u_sram.clk
  python3 scripts/power_by_unit.py build/signoff/trn_top_36g build/trn_top/final.v \
      --enable '*.u_sram.ce_in' u_map_0.u_sram.clk

Each run ends with its check against the tool, which held to the last printed digit at both
levels and grades:

::

  CHECK sum of rows 5.647411 mW, tool 5.647411 mW
  CHECK clock 1.856740 mW, tool 1.856740 mW
  CHECK sequential 2.511240 mW, tool 2.511240 mW
  CHECK combinational 1.279431 mW, tool 1.279431 mW
  ...
  CHECK sum of rows 68.897612 mW, tool 68.897612 mW
  CHECK macro 65.073636 mW, tool 65.073636 mW

How the cells are counted
-------------------------

The power check reports each instance's internal, switching and leakage power at TT from the
workload's activity (zero-delay gate simulation, so glitches are not counted). It sums them in
four groups, and each group includes its own cells' leakage:

- Clock holds every cell with an output on a clock network of the mode's SDC: tree buffers and
  inverters, dummy loads, clock gates, and the divider's gates and root buffer.
- Sequential holds the registers of ``all_registers``, with their clock pins' internal power.
- Combinational holds everything else, hold, input and output buffers included.
- Macro holds the SRAMs and lanes at the top, each with the power of its Liberty view plus the
  figure that the check adds (the lane's own sign-off power, and ``power.macro_mw``).

The script gives each cell a unit in this order:

- A cell whose name keeps an RTL instance (``u_compare_count.``, ``g_pattern[3].``) belongs to
  that instance, with the index of a replicated unit dropped (``u_map_ctl_5`` counts as map
  control). Registers named at the lane's top level (``lane_rst_n``) keep their own name.
- Each register's clock pin is traced back through tree buffers and synthesis clock gates to
  the net that the RTL or a port drives (``ck_phy_root``, ``ck_half``, ``ck_quarter``,
  ``ck_reg_root``). This splits the count gearbox into its three stages.
- Logic without an RTL name, and the flow's repair buffers, go to the unit that holds most of
  the registers, gate enables, macro pins or ports that their outputs reach. Ties go to the
  first unit by name. So the compare XNORs and 3:2 counters count with the compare stages, and
  the logic into the SRAM pins counts as its own row.
- Clock cells go to the branch of their input net. A branch below a synthesis gate is named by
  the unit that holds most of its registers. A clock buffer is a leaf if it drives anything but
  tree cells, and a cell without an output is a dummy load.
- Hold buffers (``hold*``, ``eco_hold_*``) are classed by what they drive, traced through the
  buffers after them: scan inputs (SI), or the data inputs of registers on a given clock or of a
  macro. The port behind them, through buffers alone, is noted as well.
- ``input*`` and ``output*`` are the flow's port buffers, by port.
- Fill, tap and end-cap cells are in the layout but not in the netlist, and draw nothing.

Lane
----

The lane's 2,885 registers draw 2.511 mW of their own, and the three groups are:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Group (each with its leakage)
     - 32 Gbps (mW)
     - 36 Gbps (mW)
   * - Clock
     - 1.857
     - 2.098
   * - Sequential
     - 2.511
     - 2.836
   * - Combinational
     - 1.279
     - 1.442
   * - Total
     - 5.647
     - 6.375
   * - Leakage, inside the above
     - 0.041
     - 0.041

By unit, with the cells that the fan-out rule gives to each:

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 12 12

   * - Unit
     - Registers
     - Cells
     - 32 Gbps (mW)
     - 36 Gbps (mW)
   * - Compare stages (``u_compare_count``), all on ck_phy
     - 437
     - 2,792
     - 1.775
     - 2.004
   * - of which registers
     -
     -
     - 0.960
     - 1.084
   * - of which logic (XNOR 0.467, 3:2 counters and adders)
     -
     -
     - 0.815
     - 0.920
   * - Receive capture (``u_rx_capture``), ck_phy
     - 320
     - 353
     - 0.755
     - 0.853
   * - Count gearbox (``u_count_gearbox``), ck_phy stage
     - 178
     - 511
     - 0.241
     - 0.272
   * - Count gearbox, ck_half stage
     - 307
     - 810
     - 0.211
     - 0.238
   * - Count gearbox, ck_quarter stage
     - 113
     - 227
     - 0.039
     - 0.044
   * - Pattern generators (``g_pattern``), gated ck_phy
     - 120
     - 570
     - 0.013
     - 0.014
   * - Accumulator (``u_accumulator``), ck_quarter
     - 128
     - 787
     - 0.048
     - 0.053
   * - Sweep sequencer (``u_sweep_seq``), ck_quarter
     - 49
     - 237
     - 0.008
     - 0.009
   * - Code outputs (``u_code_out``), ck_quarter
     - 728
     - 3,331
     - 0.138
     - 0.154
   * - Configuration (``u_lane_cfg``), ck_quarter
     - 327
     - 902
     - 0.082
     - 0.093
   * - Command serializer (``u_cmd_serializer``), ck_phy and ck_half
     - 17
     - 43
     - 0.021
     - 0.024
   * - Read window (``u_read_window``), ck_phy
     - 18
     - 85
     - 0.017
     - 0.019
   * - Map transfer (``u_map_xfer``), ck_quarter
     - 137
     - 342
     - 0.003
     - 0.004
   * - Divider (``u_divider``, with its two gates and root buffer) and the two reset flops
     - 6
     - 14
     - 0.023
     - 0.026
   * - ck_phy tree: 110 leaf buffers
     -
     - 110
     - 0.836
     - 0.944
   * - ck_phy tree: root delay and branch buffers
     -
     - 18
     - 0.229
     - 0.258
   * - ck_phy dummy loads
     -
     - 102
     - 0.230
     - 0.259
   * - ck_half tree buffers (35 leaves)
     -
     - 46
     - 0.170
     - 0.192
   * - ck_half dummy loads
     -
     - 32
     - 0.038
     - 0.043
   * - ck_quarter tree buffers (101 leaves)
     -
     - 121
     - 0.255
     - 0.288
   * - ck_quarter dummy loads
     -
     - 91
     - 0.053
     - 0.060
   * - Gated branches: 16 gates with their buffers and dummy loads (configuration 0.027,
       read window 0.005, pattern generators 0.005, code outputs 0.002, the rest 0.002)
     -
     - 189
     - 0.040
     - 0.046
   * - Hold buffers (by class below)
     -
     - 1,662
     - 0.284
     - 0.320
   * - Input buffers on phy_rx_data
     -
     - 320
     - 0.137
     - 0.155
   * - Other input buffers
     -
     - 42
     - 0.000
     - 0.000
   * - Output buffers and the logic into the ports
     -
     - 652
     - 0.002
     - 0.002
   * - Total
     - 2,885
     - 14,389
     - 5.647
     - 6.375

The receive path that takes a word every ck_phy cycle (capture, compare stages, the gearbox's
ck_phy stage, the receive hold and input buffers) draws 3.18 mW, and 4.48 mW with the ck_phy
tree and its dummy loads, of the lane's 5.65 mW. In the workload the receive pins toggle in half
of all ck_phy cycles (0.500 on average over the 320 ``phy_rx_data`` ports), training beats or
not. At 36 Gbps each unit's dynamic power rises by 13%, as the clock does, because the workload
is the same in cycles. Only the leakage stays as it was.

Top
---

The top's own cells and the SRAM views draw 11.42 mW at 32 Gbps and 12.74 mW at 36 Gbps. The
power check adds the eight lanes at their own sign-off figure and the SRAMs at the
specification's fixed figures (section Power grid: 1.5 mW for each 256x128, 0.3 mW for the
64x28):

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 12 12

   * - Unit
     - Registers
     - Cells
     - 32 Gbps (mW)
     - 36 Gbps (mW)
   * - Eight map SRAMs, views: clock (internal)
     -
     - 8
     - 5.719
     - 6.460
   * - Eight map SRAMs, views: leakage
     -
     -
     - 1.031
     - 1.031
   * - Table SRAM, view: clock (internal)
     -
     - 1
     - 0.715
     - 0.807
   * - Table SRAM, view: leakage
     -
     -
     - 0.129
     - 0.129
   * - Search engine (``u_search``), ck_quarter
     - 3,933
     - 12,870
     - 1.346
     - 1.517
   * - Map control (``u_map_ctl_0`` to ``_7``), ck_quarter
     - 1,104
     - 3,538
     - 0.366
     - 0.413
   * - Slot schedulers (``u_slot_0`` to ``_7``), ck_half
     - 160
     - 1,034
     - 0.135
     - 0.152
   * - Register file (``u_reg_file``)
     - 200
     - 2,673
     - 0.076
     - 0.084
   * - Register port (``u_reg_port``), ck_quarter and ck_reg
     - 119
     - 407
     - 0.023
     - 0.025
   * - Configuration bus (``u_cfg_bus``)
     - 175
     - 760
     - 0.059
     - 0.067
   * - Retrain (``u_retrain``)
     - 72
     - 532
     - 0.026
     - 0.029
   * - Table control (``u_table_ctl``)
     - 65
     - 309
     - 0.022
     - 0.024
   * - Divider and reset (``u_clock_reset``)
     - 20
     - 43
     - 0.048
     - 0.054
   * - Logic into the SRAM pins / into the lane pins (configuration tree)
     -
     - 2,629 / 603
     - 0.007 / 0.002
     - 0.008 / 0.002
   * - ck_quarter tree buffers (217 leaves)
     -
     - 256
     - 1.118
     - 1.263
   * - ck_quarter dummy loads
     -
     - 195
     - 0.058
     - 0.065
   * - SRAM clock branches below ck_quarter
     -
     - 38
     - 0.109
     - 0.123
   * - ck_half tree buffers and dummy loads
     -
     - 34
     - 0.146
     - 0.165
   * - ck_phy trunk to the lanes
     -
     - 7
     - 0.157
     - 0.178
   * - ck_phy root and tree, other
     -
     - 30
     - 0.104
     - 0.117
   * - ck_reg tree
     -
     - 18
     - 0.011
     - 0.011
   * - Hold buffers (by class below)
     -
     - 2,201
     - 0.008
     - 0.009
   * - Port buffers and the logic into the ports
     -
     - 225
     - 0.005
     - 0.005
   * - Top's own, total
     - 5,848
     -
     - 11.418
     - 12.739
   * - Eight lanes, as counted (8 x 5.6474 and 8 x 6.3755 mW)
     -
     - 8
     - 45.179
     - 51.004
   * - SRAM figures of the specification (8 x 1.5 + 0.3 mW)
     -
     - 9
     - 12.300
     - 12.300
   * - Block total
     -
     -
     - 68.898
     - 76.043

The tool's groups for the top's own cells are clock 1.713 / 1.933 mW, sequential 2.026 /
2.285 mW and combinational 0.086 / 0.093 mW. Its macro group (65.074 / 71.732 mW) holds the
SRAM views, the lanes as counted and the fixed figures. Of the top's 1.206 mW of leakage,
1.160 mW is in the SRAM views. The lanes' own views carry no power, so they count only with
their sign-off figure.

Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1
   :widths: 50 10 13 13

   * - Class
     - Buffers
     - 32 Gbps (mW)
     - 36 Gbps (mW)
   * - Lane: receive inputs (phy_rx_data into the capture flops, two a bit on 319 bits and one
       on phy_rx_data[20])
     - 639
     - 0.2745
     - 0.3103
   * - Lane: divided-clock captures (into ck_half and ck_quarter flops, 72 of them from the
       configuration, sweep and slot_grant ports)
     - 696
     - 0.0010
     - 0.0012
   * - Lane: scan inputs
     - 242
     - 0.0079
     - 0.0089
   * - Lane: other (into ck_phy flops from logic, div_sync and the resets)
     - 85
     - 0.0000
     - 0.0000
   * - Top: into ck_quarter flops
     - 767
     - 0.0012
     - 0.0014
   * - Top: SRAM inputs (221 alone, 726 on nets that also reach ck_quarter flops)
     - 947
     - 0.0003
     - 0.0003
   * - Top: register port inputs (reg_wdata, reg_addr, reg_req, reg_write into ck_reg flops)
     - 287
     - 0.0006
     - 0.0006
   * - Top: scan inputs
     - 186
     - 0.0062
     - 0.0070
   * - Top: other (scan_en, the slot ports into ck_half flops, phy_sync, nets with several
       clocks)
     - 14
     - 0.0000
     - 0.0000

The top's 2,201 are its 2,123 hold buffers from the clock stage and the 78 of the ECO round.

Enables in the workload
-----------------------

The activity is the power check's own annotation (``activity/activity.tcl``), which the
sign-off takes from the gate simulation of the final netlist in ``+test=workload``. For the lane
it is the lane in ``dut.u_lane_0`` of the top bench. Each entry gives a pin's toggle rate and the
share of time it is high. ``pin_valid`` is a register on ck_phy, so we read its QN pin
(``u_read_window.pin_valid$_SDFFE_PN0P_.QN``, high 98.847% of the time at 32 Gbps). Each SRAM's
``ce_in`` is logic whose inputs are all ck_quarter registers (traced in the netlist), so its
share of time is its share of ck_quarter cycles, which the whole numbers of cycles below bear
out.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Enable
     - 32 Gbps
     - 36 Gbps
   * - Lane ``u_read_window.pin_valid``
     - 1.153% of 88,797 ck_phy cycles (1,024 cycles in 512 windows)
     - 1.133% of 90,370 ck_phy cycles (1,024 cycles in 512 windows)
   * - ``u_map_0.u_sram.ce_in`` to ``u_map_7``
     - 2.342% of 22,199 ck_quarter cycles (520 cycles), map 6 2.360% (524)
     - 2.302% of 22,592 ck_quarter cycles (520 cycles), map 0 2.319% (524)
   * - ``u_table.u_sram.ce_in``
     - 1.153% (256 cycles)
     - 1.133% (256 cycles)

From the 32 Gbps runs:

::

  ENABLE u_read_window.pin_valid$_SDFFE_PN0P_.QN: high 1.153 % of 88797 cycles of ck_phy (1024 cycles, 512 rising edges)
  ENABLE u_map_0.u_sram.ce_in: high 2.342 % of 22199 cycles of u_map_0.u_sram.clk (520 cycles, 265 rising edges)
  ENABLE u_table.u_sram.ce_in: high 1.153 % of 22199 cycles of u_map_0.u_sram.clk (256 cycles, 143 rising edges)

What the split shows
--------------------

- The compare stages are the largest unit, 1.775 mW, and their logic (0.815 mW) is 64% of the
  lane's combinational power. The capture flops draw 0.755 mW with no logic of their own.
- The ck_phy tree draws 1.294 mW with its dummy loads, 70% of the lane's clock power. Its
  102 dummy loads alone draw 0.230 mW, since every one of them takes internal power at each
  ck_phy edge.
- Of the lane's 1,662 hold buffers, only the 639 on the receive inputs draw power (0.2745 of
  0.284 mW). The 696 into divided-clock flops draw 0.001 mW, because their paths toggle only with
  configuration and count changes. Removing them would save area and routing, but no power.
- The synthesis gates that are already in the lane work: the pattern generators draw 0.013 mW
  and all gated branches together 0.040 mW.
- At the top, the SRAM views' clock power (6.43 mW at 32 Gbps) is more than the top's cells
  together, for about 2.3% of ck_quarter cycles with an access. The search engine is the
  largest unit of cells (1.346 mW, 98% of it in its registers) and the ck_quarter tree next
  (1.18 mW with its dummy loads).

What was not checked
--------------------

- Glitch power is not in any figure, because the workload runs without cell delays.
- The lane figure is that of one lane (``dut.u_lane_0``), which the top counts eight times. We
  did not read the other lanes' activity.
- The fan-out rule decides where shared logic goes. Logic that feeds several units counts with
  the unit that holds most of its endpoints. This moves some cells between the register file and
  the search engine with the order of ties, but less than 0.01 mW.
- The SRAM figures are the views' and the specification's. No real macro's idle clock power was
  available.
- The script was checked to fail on a missing file, an unreadable statement in the netlist and
  an unreadable line in ``instances.tsv``. It was not run on a sign-off folder other than the
  four of the release run.

After the gating
----------------

The lane of release 2.1 gates the receive capture, the compare stages and the gearbox's ck_phy
stage (specification, section Clock gates in the lane), and its clock stage balances each gated
branch against the free flops. We read it with the same script on the lane sign-off runs of
commit 066f83a (``signoff run signoff/trn_lane.toml --record`` and the same for
``trn_lane_36g``, on the routed lane of that commit), both SIGNOFF PASS, with the enable taken at
the read window's capture_load (the inverter after the pin_valid flop, ``_10807_.Y``)::

  python3 scripts/power_by_unit.py build/signoff/trn_lane build/trn_lane/final.v \
      --enable _10807_.Y ck_phy

  CHECK sum of rows 1.881682 mW, tool 1.881682 mW
  ENABLE _10807_.Y: high 1.153 % of 88797 cycles of ck_phy (1024 cycles, 512 rising edges)

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Lane, workload
     - 2.0, 32 Gbps (mW)
     - 2.1, 32 Gbps (mW)
     - 2.0, 36 Gbps (mW)
     - 2.1, 36 Gbps (mW)
   * - Compare stages (registers and logic)
     - 1.775
     - 0.030
     - 2.004
     - 0.034
   * - Receive capture
     - 0.755
     - 0.100
     - 0.853
     - 0.113
   * - Gearbox, ck_phy stage
     - 0.241
     - 0.016
     - 0.272
     - 0.017
   * - Gearbox, ck_half and ck_quarter stages (free)
     - 0.250
     - 0.249
     - 0.282
     - 0.281
   * - Clock group: trees, gates and dummy loads of all three clocks
     - 1.857
     - 0.728
     - 2.098
     - 0.822
   * - Hold buffers (receive inputs 0.273 and 0.309 of them in 2.1)
     - 0.284
     - 0.275
     - 0.320
     - 0.311
   * - Input buffers on phy_rx_data
     - 0.137
     - 0.138
     - 0.155
     - 0.156
   * - Everything else
     - 0.348
     - 0.347
     - 0.391
     - 0.387
   * - Total (limits: 3.0 and 3.4 mW)
     - 5.647
     - 1.882
     - 6.375
     - 2.121

The lane draws a third of release 2.0's power at both grades. What is left of the receive
capture (0.100 mW) is the flops' internal power from their D pins, which follow live traffic
with the clock stopped. The ck_phy tree falls from 1.295 mW to 0.181 mW with its gated
branches, since most of its leaves now sit behind gates that open in 1.15% of the cycles.

Three groups now lead, and none of them is changed in this release:

- The gearbox's ck_half stage (0.210 mW) and the ck_half and ck_quarter trees (0.538 mW) run
  free. The ck_half stage sees only zeros between bursts, so it could be gated like the ck_phy
  stage, at the price of a second flush window on the slower clock.
- The 640 hold buffers on the receive inputs (0.273 mW, two a bit) and the 320 input buffers
  (0.138 mW) follow live traffic whatever the gating. The hold class comes from the early-late
  gap over the whole tree between the reference register and the capture flop at SS. Moving the
  capture branch 12 ps ahead of the ck_phy mean would leave about 300 of these bits with one
  buffer (about 0.13 mW a lane), but it costs about 10 ps of insertion on every clock and hold
  buffers on 25 to 40 capture-to-compare paths. It is counted from the per-bit slacks of the
  clock stage and not yet tried in a flow run.

The top's part of this section waits for the top's release 2.1 sign-off.
