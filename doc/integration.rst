==============================
Plantain-TRN integration notes
==============================

trn_top is a hard block that sits between the PHY on its bottom edge and the controller's command
scheduler on its top edge. Its eight lane partitions stand in one row on the PHY edge, and the
band above them holds the nine SRAMs and the shared logic. From release 2.0 one layout serves two
speed grades, 32 Gbps per pin (ck_phy at 1.0625 GHz) and 36 Gbps (ck_phy at 1.2 GHz), with the same
function, outline and pins. These notes are for the chip team that places and connects it. Ports,
registers and budgets are given in the Plantain-TRN interface document, and the rules behind them in
the Plantain-TRN specification.

The top is not signed off yet. The README lists the sign-off checks that pass and those that
stand open.


Hand-off views
==============

Both levels are routed to GDS by ``make lane-final`` and ``make top-final``. ``make handoff``
then writes the views below from the final databases into ``build/handoff``, and
``make handoff-check`` reads them back against the netlists. The README in that folder says how
each view was made and from which databases.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - File
     - Use
   * - Layout
     - ``trn_top/trn_top.gds``
     - The top with the lane's GDS merged in. The nine SRAM instances are empty.
   * - Abstract
     - ``trn_top/trn_top.lef``
     - Placement and routing at chip level. Every layer that the block occupies is covered.
   * - Timing models
     - ``trn_top/trn_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
   * - Netlist
     - ``trn_top/trn_top.v``
     - The final top, without fillers and taps. The lane's netlist is ``trn_lane/trn_lane.v``.
   * - Parasitics
     - ``trn_top/trn_top_CORNER.spef``
     - The routed top at each corner.
   * - Constraints
     - func and shift constraints of each grade, in ``trn_top/``
     - Each mode of each grade (32 Gbps and 36 Gbps) at each corner, with plain port delays.
   * - Lane views
     - ``trn_lane/trn_lane.lef``, ``trn_lane_CORNER.lib``, ``trn_lane.v``
     - Flat timing of the whole block.

The kit has no GDS for the SRAMs (fakeram_256x128 and fakeram7_64x28), so chip-level tools use the
LEF and Liberty views of the ASAP7 platform for them, which are not copied into the folder.

The project's own constraints in ``flow/sdc/`` count the port budgets from the mean clock arrival at
the port registers through the ``at_mean_arrival`` procedure of the sign-off tool, and take every
figure that follows the clock from the grade table in the constraints. The hand-off SDC files need
no such procedure. Their port delays are plain values for one layout at one corner, so they must be
written again whenever the layout changes.


Placing and connecting
======================

The die is 521.856 x 174.150 µm (Plantain-TRN specification, section Floorplan). The block is
placed in N, with its bottom edge facing the PHY and channel 0 at the left, because the PHY pins
follow the PHY's order from left to right.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 48

   * - Ports
     - Count
     - Layers
     - Place
   * - phy_rx_data, phy_code, phy_cmd
     - 4,032
     - M3 and M5, alternating
     - Bottom edge, 504 over each lane in the PHY's order, DQ-major. Each port lies on its lane's
       pin with the same shape (0.018 x 0.072 µm on M3, 0.024 x 0.096 µm on M5).
   * - ck_phy, phy_sync, phase_quarter
     - 3
     - M5
     - Bottom edge, in the channel between lanes 3 and 4.
   * - ctl_slot_valid, ctl_slot_ready, ctl_refresh and scan bits 0 to 31
     - 88
     - M5
     - Top edge, each channel's group above its column, just left of its map.
   * - Resets, test controls, scan bits 32 to 35, phase_half, register port, ck_reg
     - 97
     - M5
     - Top edge, over the slot between maps 3 and 4.

The top-edge ports are 0.384 µm apart. The PHY ports follow the lane's pin row, 0.107 µm apart and
0.214 µm on each layer in the lane build at commit 94b160d. The PHY's nets must meet them in the
order given in the Plantain-TRN interface document, section Pin order.

The pin-order file ``doc/trn_top_pins.csv`` lists every port with its edge, layer and position.
``make pin-order`` writes it from the top's final DEF, and ``make pin-order-check`` fails when
the committed file no longer matches the DEF.

Note that the block has no wire of its own on the PHY nets. Each PHY port lies on its lane pin,
and the buffer behind it is inside the lane. A chip-level extraction therefore finds the whole
PHY wire outside the block, with a lane buffer at each port.

The lanes route their signals on M1 to M6 and carry their supply pins on M6. The top routes
signals up to M7, and its grid ends in M8 and M9 straps. Chip-level power must reach the M9
straps.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 13 23 13 13 22 16

   * - Clock
     - Port
     - Period, 32 Gbps
     - Period, 36 Gbps
     - Setup uncertainty (32 / 36 Gbps), hold uncertainty
     - Source
   * - ck_phy
     - Bottom edge, between lanes 3 and 4
     - 941.18 ps
     - 833.33 ps
     - 28.24 / 25.00 ps, 10 ps
     - PHY, line rate / 20
   * - ck_reg
     - Top edge, in the middle group
     - 10 ns
     - 10 ns
     - 300 / 300 ps, 10 ps
     - Asynchronous to ck_phy
   * - ck_half
     - Divided in each level
     - 1,882.35 ps
     - 1,666.67 ps
     - 56.48 / 50.00 ps, 10 ps
     - ck_phy
   * - ck_quarter
     - Divided in each level
     - 3,764.71 ps
     - 3,333.33 ps
     - 112.95 / 100.00 ps, 10 ps
     - ck_phy

- Each of the nine levels divides ck_phy itself. The dividers have no reset and take their phase
  only from phy_sync, a one-cycle pulse on ck_phy that the top passes to all nine through the same
  number of flops.
- phase_quarter (bottom edge) and phase_half (top edge) are high in the ck_phy cycle that begins
  each ck_quarter and ck_half period. The PHY uses phase_quarter for the code pins, and the
  controller uses phase_half for the slot handshake.
- A phy_sync pulse out of phase stretches the divided clocks and never shortens them. Under a
  training burst it can disturb that read, so the PHY should re-phase only while no training
  window is open.
- In shift mode (test_mode and scan_en high) ck_phy runs at 10 ns at both grades, every clock
  gate stays open, and ck_phy also clocks the register port's flops. ck_reg then reaches no
  register.
- The port budgets below count from the mean clock arrival at the port registers, not from the
  clock port. The insertion from ck_phy to the flops is allowed 600 ps, and 715 ps for ck_half and
  ck_quarter. On the sixth build (make signoff at 1cc5aa0) it is at most 444.0, 442.1 and
  468.2 ps at SS in flat timing (run record Closure on the corrected outline, section Sixth
  build). The insertion does not depend on the grade. On the release 2.0 layout it is not
  measured yet. The timing models carry it in their arcs.


Speed grades
============

Release 2.0 is one layout, built and closed against the 36 Gbps constraints, and signed off at
both grades from the same databases: trn_lane and trn_top against the 32 Gbps limits, and
trn_lane_36g and trn_top_36g against the 36 Gbps limits. Every setup budget is tighter at
36 Gbps and hold is the same at both grades apart from the receive minimum (specification,
section Budgets at 36 Gbps). The chip uses the hand-off constraints of the grade that it runs.

The table holds the figures that differ between the grades. Release 1.1 is the same outline at
32 Gbps only. Its top figures come from ECO 1's sign-off in make signoff at c7c2594 (run record
ECO 1), and its lane figures from the lane's sign-off at d8878cb, since release 1.1 kept release
1.0's lane. Release 2.0's figures come from the sign-offs of trn_top and trn_lane (32 Gbps) and
trn_top_36g and trn_lane_36g (36 Gbps) in make signoff from a clean clone of 4e6ddc4 (run record
36 Gbps grade, section Release run).

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Release 1.1, 32 Gbps
     - Release 2.0, 32 Gbps
     - Release 2.0, 36 Gbps
   * - Top sign-off
     - SIGNOFF OPEN on the two 'tool:' rows
     - SIGNOFF OPEN on the two 'tool:' rows
     - SIGNOFF OPEN on the two 'tool:' rows
   * - Top setup WNS, func SS
     - +27.7 ps
     - +142.0 ps
     - +47.1 ps
   * - Top worst hold, func FF
     - +5.2 ps
     - +5.1 ps
     - +5.1 ps
   * - Lane setup WNS, func SS
     - +147.5 ps
     - +155.9 ps
     - +115.0 ps
   * - Power of the block in the workload
     - 67.9 mW
     - 68.9 mW
     - 76.0 mW
   * - Top IR drop, VDD / VSS
     - 1.21% / 1.09%
     - 1.21% / 1.09%
     - 1.31% / 1.17%
   * - Lane IR drop, VDD / VSS
     - 0.33% / 0.40%
     - 0.37% / 0.43%
     - 0.41% / 0.49%


Start-up and resets
===================

Both resets are asynchronous and active low, and each reaches only reset synchronizers. The
specification's Resets section gives what each reset clears. The start-up order is:

1. Start ck_phy and ck_reg, and hold rst_phy_n and rst_reg_n low together with reg_req low. Both
   synchronized resets low at the same ck_phy edge make a cold reset, which clears the trained
   codes and the table's valid bits.
2. While rst_phy_n is low, pulse phy_sync for one ck_phy cycle. The block stays in reset until it
   has seen that pulse.
3. Release rst_reg_n, then rst_phy_n. The block releases its ck_phy-family reset at a
   ck_quarter boundary after the pulse, and all nine levels leave reset in the same ck_phy cycle.

The testbench's cold reset holds both resets low for 12 ck_phy cycles, pulses phy_sync, waits 8
more cycles and then releases rst_reg_n and rst_phy_n in that order. Releases at all four
ck_quarter phases are simulated.

- rst_phy_n alone is a warm reset. The trained codes stay on phy_code, a command whose first beat
  has gone out finishes, and a register request waits and is served after the reset. The PHY must
  pulse phy_sync during every assertion of rst_phy_n.
- rst_reg_n alone resets the register port's handshake and drops a request in progress. Training
  goes on.
- After a cold reset phy_code is 0, phy_cmd is 8'h00 and ctl_slot_valid is 0.


Port budgets
============

Budgets are the delays outside the block at each port, counted from the mean clock arrival at the
port registers. They come from the specification's Port budgets section and the sign-off
configurations of the top. The PHY and the controller run from the faster clocks at 36 Gbps, so
their budgets keep their fraction of the period. Each cell gives the 32 Gbps figure first and
the 36 Gbps figure second.

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 16 14 22

   * - Ports
     - Dir
     - Clock
     - Outside, max (ps)
     - Outside, min (ps)
     - Left for the block (ps)
   * - phy_rx_data, phy_sync
     - in
     - ck_phy
     - 380 / 337
     - 60 / 53
     - 533 / 471
   * - phy_cmd, phase_quarter, phase_half
     - out
     - ck_phy
     - 425 / 377
     - 0
     - 488 / 431
   * - phy_code
     - out
     - ck_quarter
     - 1,500 / 1,329
     - 0
     - 2,152 / 1,904
   * - ctl_slot_ready, ctl_refresh
     - in
     - ck_half
     - 940 / 833
     - 0
     - 886 / 784
   * - ctl_slot_valid
     - out
     - ck_half
     - 940 / 833
     - 0
     - 886 / 784
   * - reg_req, reg_write, reg_addr, reg_wdata
     - in
     - ck_reg
     - 5,500 / 5,500
     - 0
     - 4,200 / 4,200
   * - reg_ack, reg_rdata
     - out
     - ck_reg
     - 5,500 / 5,500
     - 0
     - 4,200 / 4,200
   * - test_mode, scan_en, scan_in, scan_out
     - in, out
     - ck_phy
     - 471 / 417
     - 0
     - 
   * - rst_phy_n, rst_reg_n
     - in
     - async
     - 
     - 
     - One ck_phy period from the port to the synchronizers (941 / 833)

- The 60-ps minimum on phy_rx_data (53 ps at 36 Gbps) means that the PHY's receive data must not
  change until that long after the capturing edge at the block's port registers. The lanes are
  repaired against a smaller share of it (specification, section Port budgets), so that flat
  timing of the whole block can meet it.
- In shift the PHY, controller and register ports keep the delays of their grade against ck_phy
  at 10 ns. The sign-off configurations give the test and scan ports half of ck_phy, and the shift
  constraints give the scan ports 5 ns, half of the 10-ns scan clock. In func, scan bit 35
  belongs to the register port's chain and is timed on ck_reg. Func holds scan_en at 0, so no
  scan flop captures a scan input there: the func constraints keep the scan inputs' hold check and
  bound their setup at two periods of their clock (specification, section Port budgets). The chip
  should hold scan_en low and may leave scan_in static outside test mode.
- The controller's ready and refresh pins also feed the next state of ctl_slot_valid, and that
  path has the same 886 ps (784 ps at 36 Gbps).
- The register port's request and acknowledge cross between ck_reg and ck_quarter through two-flop
  synchronizers inside the block, so the port needs no fixed phase between ck_reg and ck_phy.


What the PHY must do
====================

- Drive ck_phy at 1.0625 GHz for 32 Gbps or 1.2 GHz for 36 Gbps, and pulse phy_sync as described
  under Start-up and resets.
- Present the channel's 320 slicer bits every ck_phy cycle in the bit order of the interface
  document, symbol 0 first in time.
- Watch the eight command pins of each channel, idle at 8'h00. A training read is beat0 = 8'hC5
  followed in the next ck_phy cycle by beat1 = ``{~BL, BL}``. A beat1 whose halves disagree is
  damaged and can be rejected.
- Return the training burst RL ck_phy cycles after beat0 for BL cycles, where RL and BL are the
  READ_LATENCY and BURST of the lane configuration (specification, section Read window).
- Apply the 22 code bits of each DQ (delay, ref_upper, ref_lower). They change only at a
  ck_quarter edge, which phase_quarter marks, and only inside a training window. The PHY's own
  settle time SETTLE (in ck_quarter cycles) is not held in the block. Software uses it for WINDOW
  and keeps 4 x SETTLE <= READ_LATENCY.


What the controller must do
===========================

- Run one valid and ready handshake per channel on ck_half, which phase_half marks. A handshake is
  an edge at which ctl_slot_valid[c] and ctl_slot_ready[c] are both high.
- Raise ctl_slot_ready[c] only after the channel has been read-silent for P slots (P = RLs + B,
  17 slots at reset values). Issue no live read in slots H0 to H0 + W - 1 after a handshake at H0,
  with W from the WINDOW register. Both are derived in the specification, section Training
  window.
- Leave the command slots of beat0 and beat1 free. Beat0 reaches phy_cmd exactly 3 ck_half
  cycles after the handshake, and an update grant sends no command at all.
- Drive ctl_refresh[c] high while channel c refreshes. ctl_slot_valid[c] does not rise during a
  refresh, and the block counts the handshakes between refreshes against REFRESH_LIMIT.

The register port is a four-phase handshake:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Phase
     - Master (ck_reg side)
     - Block
   * - 1
     - Raises reg_req with reg_write, reg_addr and reg_wdata stable.
     - 
   * - 2
     - 
     - Performs the access and raises reg_ack. After a read, reg_rdata is stable while reg_ack
       is high.
   * - 3
     - Drops reg_req.
     - 
   * - 4
     - 
     - Drops reg_ack.

The master holds reg_write, reg_addr and reg_wdata from the rise of reg_req to the rise of
reg_ack, and starts a new request only after reg_ack has fallen. There is no time-out. A read of
an error map can wait for a running search, up to 272 ck_quarter cycles (1.02 µs at 32 Gbps,
0.91 µs at 36 Gbps).


Software sequence
=================

1. Release rst_reg_n and rst_phy_n, with a phy_sync pulse while rst_phy_n is low.
2. Write the lane configuration through LANE_CFG, broadcast or per lane: seeds, READ_LATENCY,
   BURST, DWELL and STEPS. Keep 4 x SETTLE <= READ_LATENCY for the PHY's settle time SETTLE, and
   write WINDOW with the W that BURST and SETTLE give.
3. Write a start table through TABLE, or leave it at zero after power-on. Each TABLE write also
   loads the codes into the lane.
4. Start sweeps through START, or set CONTROL for periodic retraining with a stagger.
5. Poll STATUS until the channels are idle, then read FAIL and the TABLE.


Supply and IR drop
==================

The block has one supply, VDD and VSS. The lanes take it on their M6 pins from the top's M7, M8
and M9 straps, and the chip connects to the M9 straps.

- The static IR-drop limit is 3% of the supply per rail inside the block, shared as 1.5% for a
  lane and 1.5% for the top, because the drops of the two levels add. The limit is the same at
  both grades, and the measured drops are listed under Speed grades. At 36 Gbps the block's power
  rose by 10.4% with the clock (76.0 against 68.9 mW), which took the top's drop from 1.21% to
  1.31%, under the 1.37% that the plan expected.
- The budget starts at the block's M9 straps, and the chip's own drop up to them is not part of
  it.
- Timing uses each corner's libraries at their own supply (0.63 V at SS) with 5% early and late
  derates, and no separate derate for supply drop.


Estimates from the SRAM views
=============================

The SRAMs have a single typical timing view (TT, 0.70 V, 25 C), which every corner reads, and the
top's constraints derate their cells by 10% instead of the logic's 5%. Every figure below rests on
those views and is an estimate, and so is any timing or power figure of the block that includes
the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - SRAM clock to rd_out, both macros
     - 218 ps
     - Typical view, before derate
   * - SRAM setup and hold on its inputs
     - 50 ps each
     - Typical view, before derate
   * - Power of each 256x128 map
     - 1.5 mW
     - Taken for the IR-drop analysis
   * - Power of the 64x28 table
     - 0.3 mW
     - Taken for the IR-drop analysis
   * - Power of the block in the workload at TT, 32 Gbps
     - 68.9 mW
     - trn_top's power check in make signoff from a clean clone of 4e6ddc4, with each lane at the
       5.647 mW of trn_lane (run record 36 Gbps grade, section Release run)
   * - Power of the block in the workload at TT, 36 Gbps
     - 76.0 mW
     - trn_top_36g's power check in the same run, with each lane at the 6.375 mW of trn_lane_36g
