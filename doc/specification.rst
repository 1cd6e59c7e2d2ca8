==========================
Plantain-TRN specification
==========================

Plantain-TRN is the read-clock and data-eye training engine of one 64-bit slice of a GPU
memory controller. The slice has two x32 GDDR7 devices, which make eight channels of eight DQ
at 21.25 GBaud PAM3 (32 Gbps per pin). The block sits between the PHY on its bottom edge and
the controller's command scheduler on its top edge. It is built in ASAP7 for 1.0625 GHz at the
SS corner (0.63 V, 100 C), and the 384-bit GPU bus uses six instances. From release 2.0 the same
layout is also qualified for 36 Gbps per pin (24 GBaud, ck_phy at 1.2 GHz), with the same
function, outline and pins (section Clocking).

For each channel the block asks the controller for training read slots, checks the returned
slicer bits against a per-pin pattern and counts errors for the upper and lower eye of each DQ
while it steps the PHY's delay and reference codes around the current center. The counts form
a 16 by 16 error map per channel. A contour search then picks, for each DQ, the delay and the
two reference codes with the widest joint opening and loads them back into the PHY.

Ports, registers and pin-level rules are given in the Plantain-TRN interface document.


Levels and instances
====================

.. list-table::
   :header-rows: 1
   :widths: 14 50 20 16

   * - Level
     - Contents
     - Count
     - Planned cells
   * - trn_lane
     - One channel. Hardened partition without macros.
     - 8 (u_lane_0 to u_lane_7)
     - 11,686 each at synthesis, 14,147 placed (first estimate 21,000)
   * - trn_top
     - The eight lanes, nine SRAMs and the shared logic.
     - 1
     - 23,770 at synthesis, 17 of them the lanes and SRAMs (first estimate 16,000 of its own)

The lanes are identical, written out one by one without a generate loop and instantiated
without parameter overrides. All sizing parameters are in the package trn_pkg. The parameter
that moves size most is SYMBOLS_CHECKED, the number of symbols checked per DQ in each ck_phy
cycle (planned 20, accepted 10 to 20). Symbols 0 to SYMBOLS_CHECKED - 1 of each cycle are
checked. At 10 the lane makes twice the training reads per sweep point (READ_MULT = 2), which
keeps the number of checked symbols per point unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Instance
     - Macro
     - Size (µm)
     - Use
   * - u_map_0 to u_map_7
     - fakeram_256x128
     - 16.72 x 84
     - Error map of channel c, address ``{r[3:0], d[3:0]}``
   * - u_table
     - fakeram7_64x28
     - 14.63 x 6
     - Trained centers and widths, address ``channel*8 + dq``

Both macros sit behind wrappers (trn_map_ram, trn_table_ram). They have a single typical timing
view with a 10% derate and no GDS, and figures that rest on them are estimates. The kit
has only a black-box stub of the 64x28, and the testbench uses behavioural models of both macros
written for this project. In these models a write replaces the word, a read is registered with
one cycle of latency, and rd_out holds while ce_in is low.


Data path
=========

A lane contains the following units, listed from the PHY edge upward.

- Receive capture (ck_phy). The channel's 320 slicer bits are registered next to the
  bottom-edge pins.
- Read window (ck_phy). After each training read command a read-latency timer marks the ck_phy
  cycles that carry the training burst. Only those cycles are compared and counted.
- Pattern generator (ck_phy). One LFSR per DQ advances 40 bits a cycle through an unrolled
  next-state function and gives the expected slicer bits of 20 symbols. It is the first unit
  expected to reach timing at SS.
- Compare and popcount (ck_phy). Expected and received slicer bits are compared for the checked
  symbols, and a pipelined popcount gives the errors of each of the 16 eyes per cycle.
- Count gearbox (ck_phy to ck_half to ck_quarter). The sum of two ck_phy cycles is captured on
  ck_half and the sum of two ck_half cycles on ck_quarter. These are single-cycle timed paths
  between synchronous clocks and carry no exception.
- Accumulator (ck_quarter). Sixteen 8-bit saturating counts per sweep point.
- Sweep sequencer and code outputs (ck_quarter). The sequencer visits the sweep points and
  drives the 176 code bits. The lane holds trained, pending and sweep codes.
- Command serializer (ck_half to ck_phy). A slot grant becomes a two-beat training read on the
  eight command pins.
- Map transfer (ck_quarter). At the end of each point one 128-bit word and its 8-bit address go
  up to the top.
- Configuration (ck_quarter). Write-only registers loaded over the configuration bus from the
  top.

The top contains these units.

- Clock and reset (ck_phy). The top's divider, the phy_sync pipeline, the reset synchronizers
  and the reset distribution.
- Slot scheduler, one per channel (ck_half). It asks the controller for training windows.
- Map control, one per channel (ck_quarter), with its 256x128 SRAM.
- Contour search, one engine (ck_quarter), shared by the channels.
- Trained table (ck_quarter). The 64x28 SRAM and 64 valid flops.
- Retrain scheduler (ck_quarter).
- Register port (ck_reg to ck_quarter), with the registers and the configuration bus to the
  lanes.


Clocking
========

The block has two speed grades on one layout: 32 Gbps per pin, for which it was designed, and
36 Gbps from release 2.0. ck_phy is the line rate divided by 20 at both, and the setup
uncertainty is 3% of each period.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 16 12

   * - Clock
     - Source
     - Period, 32 Gbps
     - Period, 36 Gbps
     - Setup uncertainty, 32 / 36 Gbps
     - Hold uncertainty
   * - ck_phy
     - Port ck_phy from the PHY (line rate / 20)
     - 941.18 ps
     - 833.33 ps
     - 28.24 / 25.00 ps
     - 10 ps
   * - ck_half
     - Divide by 2 in each level
     - 1,882.35 ps
     - 1,666.67 ps
     - 56.48 / 50.00 ps
     - 10 ps
   * - ck_quarter
     - Divide by 4 in each level
     - 3,764.71 ps
     - 3,333.33 ps
     - 112.95 / 100.00 ps
     - 10 ps
   * - ck_reg
     - Port ck_reg, asynchronous to the others
     - 10 ns
     - 10 ns
     - 300 / 300 ps
     - 10 ps

Shift runs ck_phy at 10 ns at both grades. Everything that this document counts in cycles is the
same at both grades. Elsewhere in this document, a time in ns or µs that follows from ck_phy or
its divided clocks is given at 32 Gbps, and at 36 Gbps it is 0.8854 of that value (a slot, one
ck_half cycle, is 1.667 ns).

Dividers
--------

Each level has one trn_divider on its ck_phy input, nine in all. A two-bit counter (count) runs
on ck_phy, and two clock gates at the root of the level make ck_half and ck_quarter from
ck_phy. The gate enables are decodes of the counter. The ck_half gate is enabled while count[0]
is 1 and the ck_quarter gate while count is 3. ck_half therefore rises where the count turns
even and ck_quarter where it turns to 0. The SE pins of both gates are driven by test_mode.

The root of ck_phy itself is a clock buffer (trn_clock_buf) sized to match the gate delay. We do
not use a gate with its enable tied high there, because OpenSTA passes no edge through an ICG
whose ENA or SE is constant 1 and the whole ck_phy domain would be left untimed.

No reset reaches the counter. It powers up in an unknown state and is set only by div_sync. The
PHY pulses phy_sync before the block is used, and the testbench does the same before it checks
anything.

Phase alignment
---------------

phy_sync is a one-cycle pulse on ck_phy. The top re-times it through the same number of flops
to all nine dividers. Let T0 be the ck_phy edge at which the top's input flop captures
phy_sync = 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ck_phy edge
     - Event
   * - T0
     - Input flop A in the top captures the pulse.
   * - T0 + 1
     - Pipeline flop B.
   * - T0 + 2
     - Pipeline flop C. Its output is div_sync at each lane and at the top's divider.
   * - T0 + 3
     - Flop sync_q inside each divider.
   * - T0 + 4
     - The counter of each divider is loaded with 0.
   * - T0 + 6
     - First ck_half rising edge of the new phase.
   * - T0 + 8
     - First ck_quarter rising edge of the new phase.

After a pulse captured at T0, all nine dividers give ck_half rising edges at T0 + 6 + 2k and
ck_quarter rising edges at T0 + 8 + 4k (k >= 0) until the next pulse. A pulse that finds the
dividers already in phase changes nothing. A pulse out of phase only stretches the divided
clocks, because the load finds the gates closed and they stay closed until the count reaches
the new phase. No ck_quarter period is shorter than 4 ck_phy periods and no ck_half period
shorter than 2.

The phase is given at both edges of the block. phase_quarter (bottom edge, next to ck_phy) and
phase_half (top edge) are ck_phy flops of the top's divider loaded from the gate enables. They
are high in the ck_phy cycle that begins each ck_quarter and ck_half period, that is in the
cycles starting at T0 + 8 + 4k and T0 + 6 + 2k. The PHY uses phase_quarter for the code outputs
and the controller uses phase_half for the slot handshake.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Mode
     - test_mode, scan_en
     - Clocks
     - Notes
   * - func
     - 0, 0
     - All four
     - Normal operation.
   * - shift
     - 1, 1
     - ck_phy at 10 ns
     - Every clock gate forced open through SE. A test clock mux (trn_clock_mux) feeds the ck_reg
       domain from ck_phy, and shift has a single clock.

The design has full scan. Each lane has four chains (scan_in[3:0], scan_out[3:0]) and the top
has four of its own (top scan bits 32 to 35). Top scan bits 4c to 4c + 3 connect to lane c. No
chain crosses a partition boundary. The RTL ties scan_out to 0 and the flow stitches the
chains. The flow's constraints leave test_mode and scan_en free to keep all registers timed and
repaired, and only the sign-off modes fix them by case analysis.

Clock structure
---------------

ck_phy enters at the bottom edge in the channel between lanes 3 and 4, climbs that channel and
feeds a balanced trunk in the top band. The trunk has one tap for each lane, at the lane's clock
pin on its top edge, and one tap at the top's divider. The trunk is routed with a non-default
rule. The roots of the top's divided clocks are delayed so that the
top's flops arrive with the lanes' flops. The delay and skew budgets are given under Timing
budgets.

Clock gates in the lane
-----------------------

The lane's synthesis puts an ICG (its SE pin joined to test_mode by the scan stage) in front of
every group of eight or more flops that share a load enable. Release 2.1 gives the receive path
such enables, because between training bursts the PHY pins carry live traffic and a free
receive path would take a new word in every ck_phy cycle. In the workload, beats are on the pins
in 1.15% of the ck_phy cycles. Each enable is a flop output, or an OR of flop outputs, decided in
the cycle before the edge that it opens.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - Registers
     - Flops
     - Loaded when
     - Held while gated
   * - Receive capture rx_data
     - 320
     - pin_valid: a beat is on the pins in this cycle
     - The last beat. Read only under rx_valid.
   * - Compare 3:2 counts
     - 224
     - rx_valid
     - The last beat's counts. Read only under the stage valid.
   * - Compare half sums
     - 128
     - The first stage valid
     - The last beat's sums. Read only under the second stage valid.
   * - Error counts
     - 80
     - The second stage valid, one cycle after it (to load zero), or reset
     - Zero.
   * - Gearbox error_previous
     - 80
     - count_valid, one cycle after it, or reset
     - Zero.
   * - Gearbox pair_sum
     - 96
     - count_valid, two cycles after it, or reset
     - Zero.

The count path must keep exact counts. The gearbox's running sums are read at every ck_half
edge without a valid, and the accumulator adds the ck_quarter sum at every ck_quarter edge of a
point, so every register that the gearbox reads must return to zero after a burst and stay
there. The load window of each stage therefore runs on through the cycles that flush it: the
error counts load one cycle after the burst, error_previous two and pair_sum three. Reset
clears these three groups and opens their gates, so that neither a reset inside a burst nor the
power-on state leaves a count that would be taken again. The ck_half and ck_quarter stages of
the gearbox run free, since they see only zeros between bursts.

Clock gates in the top
----------------------

The top's synthesis has no clock-gating pass, so each gate of the top is a trn_clock_gate in the
RTL. Its SE pin is driven by test_mode, so shift opens every gate. Each enable is decoded from
ck_quarter registers in the cycle before the edge that it opens.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Gate
     - Enable
     - Clocks
   * - u_map_0.u_clock_gate.u_icg to u_map_7.u_clock_gate.u_icg
     - The map's ce: a search read, a buffered lane write or a register read
     - The map SRAM
   * - u_table.u_clock_gate.u_icg
     - The table's ce: a search read or write, or a register access
     - The table SRAM
   * - u_search.u_data_gate.u_icg
     - running, or a channel waiting in the queue (the start condition)
     - 3,788 data-path registers of the search engine

An SRAM does nothing in a cycle without ce, and its output holds the last word read whether its
clock runs or not. The gated SRAMs are therefore exactly equivalent to the ungated ones.
Every reader takes rd in the cycle after a ce cycle: the search's map words and center words,
and the register file's map and table reads. The update also shifts table words into the
center-word register, and those are never used. The SRAM gates take the place of the first
root of each SRAM's clock branch, and the search gate hangs on the ck_quarter root, so that
the clock stage can balance its branch against the free ck_quarter registers.

The search's data path is clocked from the edge that ends the start cycle to the edge that ends
the finish_q cycle, about the 270 cycles of a 2-D search or the 30 of a phase search. Its 153 registers
with a reset stay on the free ck_quarter: the queue, running, step, the map and table read
strobes, the valid stages, the update counter, the write strobes, done, FAIL and SEARCH_CYCLES.
Done thus falls after a search, a reset acts while the engine is idle, and a sweep_done that
arrives between searches reaches the queue. While the gate is closed, the data path holds:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Registers
     - Loaded
     - Held while gated
   * - channel, phase, delay and reference step, pass threshold
     - At start
     - The last search's values, as without the gate. done_channel is read with done.
   * - Map address and its copies (data_addr, pass_addr, column), pass bits, joint openings,
       table_data_entry
     - Every search cycle
     - The last search cycle's value. Read only under map_read, the data valid, pass_valid,
       column_valid or table_data_valid, which are 0 while idle.
   * - Row-run rings (3,072 registers)
     - Every search cycle
     - The rings stop turning. Row 0 of a 2-D search starts from an empty state and writes all
       16 positions before row 15 is tested, and a phase search uses no ring value.
   * - Column runs, selected columns, widths and center rows
     - Under column_valid and select_q
     - The same values as without the gate.
   * - Center words and their valid bits
     - Under the table read valid and the update
     - The same values as without the gate.
   * - table_entry, table_word and the cfg lane, address and data
     - Every search cycle
     - The values of the finish_q cycle. Read only with table_read, table_write or cfg_write.
   * - fail_work, no_opening
     - Under select_q and the update
     - The same values as without the gate. Read at finish_q.

No other register group of the top toggles while idle. The map control's write buffers load
only on map_wr, the configuration bus and the register file reload held operands, and the
retrain and slot counters count only while they have work, so they have no gates and no new
enables.

Speed grades
------------

Release 2.0 is one layout for both grades. Every setup path is tighter at 36 Gbps than at
32 Gbps (section Budgets at 36 Gbps), so the flow builds and closes the layout against the 36 Gbps
constraints. Sign-off then judges both grades on the same databases: trn_lane and trn_top against
the 32 Gbps limits as the requirements give them, and trn_lane_36g and trn_top_36g against the
36 Gbps limits. Flat timing runs at both grades. Clock skew, insertion delay and the arrivals at
crossing flops do not depend on the grade and are measured once at each corner.

Every number in the flow that follows the clock is taken from the grade table in the
constraints, so no script holds a figure of one grade. Besides the clocks and port budgets, the
table gives for each grade:

- the synthesis clock period (941 ps or 833 ps),
- the flow's hold shares of the receive inputs and phy_sync (section Port budgets),
- the project's own port entries that the requirements leave open (phy_sync, the phase outputs,
  the test ports and the shift entries), which are fractions of ck_phy and ck_half.

Each top sign-off configuration names the lane run of its own grade as the lane's report, and
counts the lanes' power from that run, so a top is never judged with the other grade's lane. The
36 Gbps configurations run the workload for power with the testbench clock at 0.83333 ns, because
the power check runs the busiest clock at the period of the SDC. The design files keep
0.94118 ns, which the 32 Gbps target check reads.

Nothing that the testbench checks at the ports changes with the grade. Beat0 reaches phy_cmd
exactly 3 ck_half cycles after a handshake, and a map search takes at most 272 ck_quarter cycles,
at the pins and in SEARCH_CYCLES.


Resets
======

rst_phy_n resets the ck_phy family (ck_phy, ck_half, ck_quarter) and rst_reg_n the ck_reg
domain. Both are asynchronous and active low. The top synchronizes rst_phy_n to ck_phy, and
rst_reg_n to ck_reg and to ck_phy, each in a trn_reset_sync (asynchronous assertion, release
after two edges). The register port's ck_quarter side is cleared by rst_reg_n at once and leaves
reset two ck_quarter edges after its ck_reg side, so any rst_reg_n pulse, however short, resets
both sides. The synchronized ck_phy-family
reset is released only at a ck_quarter boundary after a phy_sync pulse has been captured while
rst_phy_n was low. The PHY must therefore pulse phy_sync at least once during each assertion
of rst_phy_n. Slot requests wait for that pulse. The released reset reaches the lanes (rst_n) and
the top's own logic through the same pipeline depth, and all nine leave reset in the same
ck_phy cycle.

A reset of the ck_phy family reaches the logic of every level at the second ck_phy edge after
rst_phy_n falls, and each output at the next edge of its clock. A handshake up to the first
ck_half edge after that second edge is accepted, and its window may carry no command.

The top also derives rst_cold_n, which falls at any ck_phy edge at which both synchronized
resets are low (power-on) and rises with the release of the ck_phy family. It reaches the lanes
with the depth of rst_n. Functional flops use
synchronous reset, because the ASAP7 scan flops have no asynchronous reset. Only the
synchronizer flops are asynchronous, and they stay out of the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - State or output
     - Cold reset (both low)
     - rst_phy_n alone (warm)
     - rst_reg_n alone
   * - Sweeps, searches, slot and retrain schedulers
     - Cleared
     - Cleared
     - Run on
   * - Lane configuration 0x00 to 0x0C, top registers
     - Reset values
     - Reset values
     - Kept
   * - Trained codes in the lanes (applied and pending), table valid bits
     - Cleared
     - Kept, pending codes stay pending
     - Kept
   * - phy_code
     - 0
     - Trained codes from the first ck_quarter edge of the reset
     - Unchanged
   * - phy_cmd
     - 0x00
     - A command whose beat0 has gone out finishes beat1, then 0x00
     - Unchanged
   * - ctl_slot_valid
     - 0
     - 0
     - Unchanged
   * - Register-port handshake (request synchronizer, ack flop, read-data register)
     - Cleared
     - Kept. A request waits and is served once after the reset.
     - Cleared. A half-finished request is dropped on both sides.
   * - Map and table SRAM contents
     - Not initialized
     - Kept
     - Kept
   * - Divider counters
     - Not touched
     - Not touched
     - Not touched

A warm reset therefore does not detrain a live channel. A sweep cut by a warm reset leaves a
partly written map and sends no sweep_done. A search cut by a warm reset leaves the table words
and TRAINED transfers that it completed, and the other DQ keep their words.


PHY model
=========

The rules below are this design's definitions of the PHY interface and the training pattern,
not a restatement of the GDDR7 standard. The PHY model of the testbench and the reference model
follow them.

Receive bits and PAM3 levels
----------------------------

Each ck_phy cycle carries 20 symbols per DQ (47.06 ps each), symbol 0 first in time. The PHY
resolves each PAM3 symbol with two slicers. The lower slicer bit is 1 for a level of 0 or +1
and the upper slicer bit is 1 for a level of +1. A channel delivers 8 x 20 x 2 = 320 bits a
cycle (bit order in the Plantain-TRN interface document, section Bit order).

The upper eye lies between the levels 0 and +1 and is sampled with ref_upper. The lower eye lies
between -1 and 0 and is sampled with ref_lower. Eye index ``dq*2 + 1`` is the upper eye of a
DQ and ``dq*2`` its lower eye.

Pattern
-------

Each DQ has one 15-bit Fibonacci LFSR with the PRBS15 polynomial x^15 + x^14 + 1. A step
outputs o = s[14] and shifts ``s = {s[13:0], s[14] ^ s[13]}``. The seed is loaded in the first
ck_phy cycle of each training burst, and the device restarts its pattern at each training read
in the same way. A cycle uses 40 output bits per DQ whether or not all its symbols are checked.
Symbol s of burst cycle k takes ``b1 = o[40k + 2s]`` and ``b0 = o[40k + 2s + 1]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - {b1, b0}
     - Level
     - Expected upper bit (b1 & b0)
     - Expected lower bit (b1 | b0)
   * - 11
     - +1
     - 1
     - 1
   * - 01, 10
     - 0
     - 0
     - 1
   * - 00
     - -1
     - 0
     - 0

The seed registers reset to ``15'h0001 + dq*15'h0111`` (0x0001 for DQ 0 up to 0x0778 for DQ 7).
A seed of 0 gives a constant -1 level, and software must write non-zero seeds. As an example,
with seed 0x0001 the first cycle of an error-free burst has symbol 7 at level 0, symbol 14 at +1
and all other symbols at -1. Bits [39:0] of the DQ's receive data are then 40'h00_3000_4000.

An upper-eye error is counted when the received upper bit differs from the expected one, and a
lower-eye error likewise. Each eye can collect up to SYMBOLS_CHECKED errors per cycle.

Training read command
---------------------

The command pins of a channel are idle at 8'h00. A training read is two beats on consecutive
ck_phy cycles, beat0 = 8'hC5 and beat1 = ``{~BL, BL}``, where BL is the effective burst length
of 1 to 15. The inverted copy in the upper half lets the PHY reject a damaged beat1, and it
drives every command pin in some command, so no pin of the bus is a constant. A grant puts beat0 on the pins 3 ck_half cycles after the handshake (Plantain-TRN
interface, section Controller handshake). An update window sends no command.

Read window
-----------

If beat0 is on the pins in ck_phy cycle n, the burst is the phy_rx_data presented in cycles
n + RL to n + RL + BL - 1. RL is READ_LATENCY in ck_phy cycles (reset 32, 0 counts as 1) and BL
is BURST in ck_phy cycles (reset 2, 0 counts as 1). The lane's receive flops sample these cycles
at the edges E + RL + 1 to E + RL + BL, where E is the edge that starts cycle n, and the read
window closes at edge E + RL + BL. Only these cycles are compared and counted. We take live
reads to have the same read latency, and their bursts to be no longer than BL.

Codes
-----

Each DQ has an 8-bit delay code (0 to 255) and two 7-bit reference codes, ref_upper and
ref_lower (0 to 127). The lane drives them on phy_code from ck_quarter flops, and a code
therefore changes only at a ck_quarter edge. After a change the PHY needs the settle time
SETTLE (ck_quarter cycles, 5 in this document's examples) before data sampled with the new code
is valid. SETTLE is a property of the PHY that software uses for WINDOW and for the read latency
rule below. The block holds no register for it, because the windows already contain it.


Training window
===============

A code change and its settle time do not fit into one command slot. Each grant therefore
reserves a window of read silence on the channel, and sweep codes and newly trained codes
change only inside such a window. A slot is one ck_half cycle (1.882 ns), and the handshake is
at ck_half edge H0.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Symbol
     - Definition
     - Reset value
     - Time
   * - Lg
     - Grant latency, handshake to beat0
     - 3 slots
     - 5.6 ns
   * - RLs
     - ceil(RL / 2)
     - 16 slots
     - 30.1 ns
   * - B
     - ceil(BL / 2)
     - 1 slot
     - 1.9 ns
   * - S
     - 2 x SETTLE
     - 10 slots
     - 18.8 ns
   * - P
     - RLs + B, read silence the controller keeps before a grant
     - 17 slots
     - 32.0 ns
   * - W
     - Lg + B + S + 2, read silence from the grant slot on
     - 16 slots
     - 30.1 ns

The sequence of a training window, with the reset values in the last column:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Slot edge
     - Event
     - At reset values
   * - H0
     - Handshake. The top registers slot_grant.
     - H0
   * - H0 + 1
     - The lane registers slot_grant.
     - H0 + 1
   * - H0 + 2 or H0 + 3
     - phy_code changes to the sweep codes (first ck_quarter edge after H0 + 1).
     - H0 + 3
   * - H0 + Lg
     - beat0 on phy_cmd.
     - H0 + 3
   * - H0 + 3 + S at the latest
     - Sweep codes settled.
     - H0 + 13
   * - H0 + Lg + RL / 2
     - Training burst starts.
     - H0 + 19
   * - H0 + Lg + RLs + B at the latest
     - Training burst ends and the read window closes.
     - H0 + 20
   * - H0 + Lg + RLs + B + 2 at the latest
     - phy_code returns to the trained codes (first ck_quarter edge after the window closes).
     - H0 + 22
   * - H0 + Lg + RLs + B + 2 + S at the latest
     - Trained codes settled. This is H0 + W + RLs.
     - H0 + 32

We derive P and W from this sequence.

- A live read issued in slot H0 - P returns its last data by H0 - P + RLs + B = H0. With P
  slots of silence before the handshake, no live data is in flight when the codes first move at
  H0 + 2.
- A live read issued in slot H0 + W returns its data from H0 + W + RLs, which is when the
  trained codes have settled after the window. The 2 slots in W are the wait for a ck_quarter
  edge after the window closes.
- The sweep codes change at H0 + 3 at the latest and must settle before the burst starts at
  H0 + Lg + RL / 2. This requires S <= RL / 2, or 4 x SETTLE <= READ_LATENCY in register units.
  With SETTLE 5 and the reset READ_LATENCY, 20 <= 32, a margin of 12 ck_phy cycles (11.3 ns). The lane does not check this rule,
  and software keeps to it when it writes READ_LATENCY.
- The WINDOW register holds W for the controller and must be rewritten when BURST or SETTLE
  change. The largest W (BL 15, SETTLE 15) is 3 + 8 + 30 + 2 = 43, which fits its 6-bit field.

Code rule
---------

- On a training grant the lane switches phy_code to the point's sweep codes at the first
  ck_quarter edge after it registers slot_grant, and back to the trained codes at the first
  ck_quarter edge after the read window closes.
- On an update grant (pending trained codes, no command) the trained codes change at the first
  ck_quarter edge after slot_grant is registered. The update settles by H0 + 3 + S, well before
  the first live data at H0 + W + RLs.
- Codes never change outside a window, except that a warm reset returns phy_code to the trained
  codes at once.
- Windows of one channel do not overlap. The lane raises its next slot_req only after phy_code
  has returned to the trained codes of the previous training window, or after the new codes of
  an update window have been applied. Spacing by W alone is not enough, because at reset values
  a grant at H0 + 16 would move the codes at H0 + 18, before the burst of the previous grant at
  H0 + 19.

Lane requests
-------------

- slot_req is a one-cycle pulse on ck_half and asks for one window. The lane has at most one
  request outstanding and raises the next one only after the grant and the code return above.
- slot_grant is a one-cycle pulse on ck_half. The top registers it at H0, and it is high in the
  ck_half cycle after H0. The lane registers it at H0 + 1 and drives beat0 from H0 + 3.
- The lane requests one window per training read of a sweep point, and one update window when
  it holds pending trained codes. It knows the kind of each grant from its state. Pending
  codes are applied before a sweep starts and between sweeps, not during one. When pending
  codes exist and no sweep read is outstanding, the next request is an update.


Sweeps
======

A sweep starts with a one-cycle sweep_start pulse (ck_quarter) and sweep_type (0 for a 2-D eye
sweep, 1 for a read-clock phase sweep). The lane ignores sweep_start while it is busy. At the
start it copies SEED, READ_LATENCY, BURST, DWELL and STEPS into working registers, and
writes during the sweep take effect at the next sweep. A sweep_start that finds pending trained
codes is accepted, and the sweep begins after their update window.

2-D sweep
---------

The 256 points are visited reference-major, r = 0 to 15 in the outer loop and d = 0 to 15 in
the inner loop. The map address of a point is ``{r[3:0], d[3:0]}``. Each DQ is swept around its
trained codes.

- delay = trained delay + (d - 8) x DELAY_STEP
- ref_upper = trained ref_upper + (r - 8) x REF_STEP
- ref_lower = trained ref_lower + (r - 8) x REF_STEP

DELAY_STEP and REF_STEP come from STEPS[3:0] and STEPS[7:4] (reset 1 and 1).

Phase sweep
-----------

The 16 points d = 0 to 15 are visited at r = 8, which leaves the references at their trained
values. All eight DQ delays move together, each by (d - 8) x DELAY_STEP from its trained
delay, and the map address is ``{4'd8, d[3:0]}``.

Out-of-range points
-------------------

A computed delay outside 0 to 255 or reference outside 0 to 127 is not driven. That field keeps
its trained value during the window, and the affected counts are forced to 255 in the map word.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Code out of range
     - Counts forced to 255
   * - delay
     - Both eyes of the DQ
   * - ref_upper
     - Upper eye of the DQ
   * - ref_lower
     - Lower eye of the DQ

The reads of such a point are made as usual. Forced counts fail in the search unless
PASS_THRESHOLD is 255, and software keeps the threshold below 255.

Counting and map words
----------------------

Each point gets DWELL x READ_MULT training reads (DWELL 0 counts as 1). The errors of each eye
are accumulated in an 8-bit count that saturates at 255. Once the last read of the point has
passed through the counting pipeline, the lane sends one map_wr pulse (ck_quarter) with
map_addr and map_data, where ``map_data[eye*8 +: 8]`` is the count of eye ``dq*2 + upper``. The
pipeline latency is fixed, and the lane knows on ck_quarter when the last counted cycle has
passed. After the map write of the last point the lane pulses sweep_done for one cycle with
sweep_done_type equal to the sweep's type.

Dwell and sweep time
--------------------

A read takes at least Lg + RLs + B + 2 = 22 slots from its handshake to the return of the
codes. The lane raises its next request as the codes return, while the counts of the read are
still in the counting pipeline, and the request path through the lane and top brings the next
handshake 26 slots (48.9 ns) after the last when the controller grants at once. A point's counts
reach its accumulator before the next window can open. The next window needs no settle time of its own,
because the controller holds P slots of read silence before it grants, and the sweep codes of
the next point settle before its burst as shown above.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Reset settings (DWELL 4, BL 2)
     - SYMBOLS_CHECKED 20
     - SYMBOLS_CHECKED 10
   * - Reads per point
     - 4
     - 8
   * - Checked symbols per eye and point
     - 4 x 2 x 20 = 160
     - 8 x 2 x 10 = 160
   * - Reads per 2-D sweep
     - 1,024
     - 2,048
   * - 2-D sweep time
     - 50 µs
     - 100 µs
   * - Phase sweep time
     - 3.1 µs
     - 6.3 µs

At reset settings a point counts at most 160 errors and does not saturate. Counts saturate
once DWELL x READ_MULT x BL x SYMBOLS_CHECKED exceeds 255, for example with BL 4.

Each training read costs the controller up to P + W = 33 slots of read silence. At the reset
retrain interval of 65,536 ck_quarter cycles (246.7 µs, or 131,072 slots), one 2-D sweep per
channel takes up to 1,024 x 33 = 33,792 slots, about a quarter of the channel's read slots.
Software sets a longer interval for normal traffic.


Contour search
==============

One engine serves the eight channels on ck_quarter. A channel whose sweep_done has arrived
waits in a queue, and the lowest-numbered waiting channel is served first. At its start the
search takes PASS_THRESHOLD and the channel's STEPS (the value the sweep started with) and
clears its run state. A point passes for an eye if its count is at most PASS_THRESHOLD.

2-D search
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Work
   * - 0
     - Start. Take the lowest waiting channel and clear the run state.
   * - 1 to 256
     - Read map address i - 1 in cycle i. Cycles 1 to 8 also read the channel's eight table words
       (the centers).
   * - 2 to 257
     - The word read in cycle i - 1 arrives. Its 16 eyes update the row runs of its column.
   * - 243 to 258
     - Column d is tested in cycle 243 + d, after its row 15 has arrived in cycle 242 + d.
   * - 259
     - Column selection and code arithmetic for the eight DQ.
   * - 260 to 267
     - Table write and TRAINED transfer of DQ 0 to 7, one a cycle. A failing DQ leaves its cycle
       idle.

The table gives the order of the work. The RTL's pipeline ends it two cycles later, so the
search takes 270 cycles (1.02 µs) from start to the last table write, which SEARCH_CYCLES reports
(FIGURE map_search_cycles in test=workload). The limit is 272 = 1 + 256 + 15 cycles, which
leaves 2 cycles of margin.

Row runs. For each eye and column d the engine keeps the longest contiguous run of passing rows,
its length (the opening, 0 to 16) and its center row, start + floor((length - 1) / 2). A new run
replaces the kept one only if it is longer, and the lower run thus wins a tie.

Column tests. For each DQ the joint opening of column d is J[d] = min(upper opening, lower
opening). The selected column is the midpoint, start + floor((length - 1) / 2), of the longest
contiguous run of columns whose J equals the largest J. A tie between runs of equal length goes
to the run with the lowest columns. For example, with the upper eye open in columns 0 to 5 and
the lower eye in columns 4 to 15, both 8 rows tall, J is 8 in columns 4 and 5 and the search
selects column 4.

New codes. With col the selected column and the centers taken from the DQ's table word if it is
valid, or 0 otherwise (which equals the lane's trained codes at the sweep start):

- delay = center delay + (col - 8) x DELAY_STEP
- ref_upper = center ref_upper + (center row of the upper eye in col - 8) x REF_STEP
- ref_lower = center ref_lower + (center row of the lower eye in col - 8) x REF_STEP
- width = J[col] (0 to 16)

The table word ``{width[5:0], ref_lower[6:0], ref_upper[6:0], delay[7:0]}`` is written at
address ``channel*8 + dq`` with its valid bit set. The same codes go to the lane as TRAINED[dq]
over the configuration bus, where they wait as pending codes for the next update window.

Failures. If the largest J of a DQ is 0, no column has both eyes open. The DQ then keeps its
table word and its trained codes, and its bit in FAIL[c] is set. A new code that falls outside
its range is treated the same way.

Phase search
------------

After a phase sweep the engine reads only the 16 words of row 8 (addresses 0x80 to 0x8F) in
cycles 1 to 16, and the last word arrives in cycle 17. Column d passes if all 16 eyes pass. The
shift is the midpoint of the longest contiguous run of passing columns (lowest run on a tie)
minus 8, times DELAY_STEP. It is added to the center delay of each DQ, and the references and
widths stay as they are (0 for a DQ whose table word is not valid). The shift is chosen in
cycle 18, the eight words are written in cycles 19 to 26. The RTL reports 30 cycles for a phase
search.

- If no column passes, no shift is applied, nothing is written and FAIL[c][8] is set.
- If a shifted delay falls outside 0 to 255, that DQ keeps its word and its FAIL bit is set.

FAIL[c] and the failure bit in STATUS are replaced at the end of each search of channel c.


Retraining
==========

While CONTROL[8] is set, the retrain scheduler starts a round every RETRAIN_INTERVAL x 16
ck_quarter cycles, counted from the cycle CONTROL[8] was set. A round visits the channels
enabled in CONTROL[7:0] in the order 0 to 7 and starts a 2-D sweep on each idle one, with
RETRAIN_STAGGER cycles between starts. A busy channel is skipped at once for this round. A round
ends at its last start or at most RETRAIN_STAGGER cycles after it. A round that falls due while
the previous one is still running is dropped, and a RETRAIN_INTERVAL of 0 stops the rounds.
Clearing CONTROL[8] also ends a round under way, and with a RETRAIN_INTERVAL of 0 that round
finishes. At reset values a round of eight channels takes 7 x 256 = 1,792 cycles of the
65,536-cycle interval, from its first start to the start of channel 7. A START register write
starts a sweep at once if the channel is idle.

The slot schedulers keep the programmed spacing between grants of a channel, hold back during
refresh and limit the grants between refreshes. Their rules are given in the Plantain-TRN
interface document, section Controller handshake.


Sizes
=====

Cells per unit
--------------

The plan's first estimate counts flops from the register widths above and gates from the usual
mapping of adders, XOR trees and multiplexers into ASAP7 cells. The allowance covers buffers, the
inverters that ASAP7 flops need (they have only a QN output), hold repair on the crossings and tap
cells. The last rows of each table give the measured counts, which are now the plan.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Lane unit
     - Flops
     - Other cells
     - Total
   * - Receive capture
     - 320
     - 40
     - 360
   * - Read window and command serializer
     - 40
     - 200
     - 240
   * - Pattern generator (8 LFSRs, expected bits)
     - 440
     - 2,200
     - 2,640
   * - Compare
     - 320
     - 640
     - 960
   * - Popcount (16 eyes of 20 bits)
     - 240
     - 1,700
     - 1,940
   * - Count gearbox
     - 210
     - 600
     - 810
   * - Accumulator
     - 130
     - 700
     - 830
   * - Sweep sequencer and code arithmetic
     - 200
     - 2,800
     - 3,000
   * - Code registers (trained, pending, outputs)
     - 530
     - 900
     - 1,430
   * - Configuration and working copies
     - 310
     - 400
     - 710
   * - Map transfer and slot request
     - 150
     - 200
     - 350
   * - Logic
     - 2,890
     - 10,380
     - 13,270
   * - Allowance (58% of logic)
     -
     -
     - 7,730
   * - Planned lane, first estimate
     -
     -
     - 21,000
   * - Corrected plan, synthesis (SYMBOLS_CHECKED = 20)
     - 2,885
     - 8,801
     - 11,686
   * - Corrected plan, placed after scan, tree and repair
     -
     -
     - 14,147

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Top unit
     - Flops
     - Other cells
     - Total
   * - Clock, reset and phy_sync pipeline
     - 20
     - 60
     - 80
   * - Slot schedulers (8)
     - 190
     - 400
     - 590
   * - Map control (8), entry register and write buffer
     - 2,190
     - 1,300
     - 3,490
   * - Map read multiplexers (search and register reads)
     - 0
     - 1,100
     - 1,100
   * - Contour search (row-run state of 16 eyes x 16 columns)
     - 3,700
     - 2,600
     - 6,300
   * - Table control and valid bits
     - 100
     - 200
     - 300
   * - Retrain scheduler
     - 60
     - 150
     - 210
   * - Register port, registers, STEPS copies, configuration bus
     - 370
     - 700
     - 1,070
   * - Logic
     - 6,630
     - 6,510
     - 13,140
   * - Allowance (22% of logic)
     -
     -
     - 2,860
   * - Planned top, first estimate
     -
     -
     - 16,000
   * - Corrected plan, synthesis (17 of the cells are the lanes and SRAMs)
     -
     -
     - 23,770

The top's logic runs mostly on ck_quarter and needs less repair than the lane, which is why we
gave it the smaller allowance. The search's run state (14 bits for each of 256 eye-columns) is
the largest single item of the top. At SYMBOLS_CHECKED = 10 the compare, popcount and
expected-bit logic shrink to about half, about 1,400 cells less per lane in the estimate and
2,058 less in the first synthesis (run record First synthesis and SYMBOLS_CHECKED).

Measured counts
---------------

The lane has 11,686 cells at synthesis with SYMBOLS_CHECKED = 20, the largest accepted value, and
14,147 placed cells after scan insertion, the clock tree and repair (lane build at commit
94b160d). The top has 23,770 cells at synthesis, 17 of them the lanes and SRAMs (top synthesis of
the RTL at commit bd6436b).

The lane's flops came out as planned (2,885 against 2,890). Most of the estimate was put on the
checker and counters at 20 symbols (pattern generator, compare, popcount and count gearbox), and
that path maps to far fewer ASAP7 cells than the usual mapping gave. The top is over its
estimate mostly in the contour search, which took 9,075 cells alone in the first synthesis
against 6,300 planned. The estimates of 21,000, 16,000 and about 184,000 placed cells remain the
plan's first figures, and the measured counts above replace them.

Area
----

The first estimate took 0.16 µm² as the mean placed cell area. With the lane's 2,890 flops as
SDFHx1 scan flops (0.365 µm² each, 1,055 µm² in all), the other 18,110 cells then average
0.127 µm², which lies between a NAND2xp5 (0.058 µm²) and an XOR2xp5 or AO22x1 (0.131 µm²).

- Lane. The estimate gave 21,000 x 0.16 = 3,360 µm² of cells, which needs 6,000 µm² at 56%
  utilization, about 62 x 97 µm. In the lane build at commit 94b160d the lane has 1,977.5 µm² of
  cells after scan insertion, 47.9% of its 52.704 x 78.30 µm core, and the routed lane uses 54.5%
  of it, about 2,250 µm². The outline is derived under Floorplan.
- Top. The estimate gave 16,000 x 0.16 = 2,560 µm² of the top's own cells. At synthesis they
  have 3,203 µm², the 14,285.8 µm² of the synthesis report less the Liberty area of the nine
  SRAMs (top synthesis of the RTL at commit bd6436b). The maps add 8 x 1,404.5 = 11,236 µm² and the table 88 µm². The band above the lanes is
  521.856 x 93.69 µm, 48,893 µm². Its height is set by the macros and the 3 to 1 outline, not by
  the logic.
- Block. The estimate was 8 x 21,000 + 16,000 = 184,000 cells and nine macros. The previous
  layout had 137,895 cells in all (run record Top sign-off and ECO).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 42

   * - Edge
     - Pins
     - Layers
     - Density
   * - Lane, bottom edge
     - 504
     - M3 and M5, alternating
     - 320 receive, 176 code and 8 command pins. 252 pins per layer in 53.864 µm give a pitch
       of 214 nm, which is 5.9 M3 tracks (36 nm) or 4.5 M5 tracks (48 nm) and uses 17% of the
       M3 and 22% of the M5 tracks.
   * - Lane, top edge
     - 198
     - M3 and M5, alternating
     - 54 inputs and 144 outputs, of which 137 are the map bus.
   * - Top level, bottom edge
     - 4,035
     - M3 and M5
     - 8 x 504 PHY pins over the lanes' pins, plus ck_phy, phy_sync and phase_quarter.
   * - Top level, top edge
     - 185
     - M5
     - Controller, register port, resets, test and scan pins.


Floorplan
=========

The RTL is frozen at commit 3b3e29f. From there on an RTL change needs a reason from a report,
a review or a failing test, written in its commit.

Outline
-------

The eight lanes stand in one row on the die's bottom edge, lane 0 at the left, and the band above
them holds the maps, the table and the top's own logic.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Item
     - Size (µm)
     - Rule
   * - Lane
     - 54.864 x 80.46
     - 127 steps of the 0.432-µm grid wide, core of 145 row pairs
   * - Lane core
     - 52.704 x 78.30
     - 1.08 µm in from each lane edge
   * - Channel between lanes
     - 10.368
     - Lanes start on a 65.232-µm step
   * - Side margin
     - 5.184
     - At each end of the row
   * - Die
     - 521.856 x 174.150
     - 90,881 µm², under the die_area_um2 goal of 91,000 µm²

The 0.432-µm grid is a whole number of sites (0.054 µm) and of the M1 to M5 track pitches (0.036
and 0.048 µm), so the lanes' pins stay on the top's tracks. It is not a whole number of the M6
and M7 pitches (0.432 / 0.064 = 6.75). Nothing depends on that, because M6 runs horizontally in
the lane and M7 is used only by the top.

The lane's core is a whole number of row pairs (0.54 µm each). In the lane build at commit
94b160d the cell area after scan insertion was 1,977.5 µm², 47.9% of the core, and the routed
lane came to 54.5% utilization. The routed lane must land between 54% and 56%. The project's
lane utilization check (``make timing-checks``) fails it outside that band.

Outline derivation
------------------

For a lane width w and a lane with cell area A at utilization u, the lane height in µm is

``h = A / (u (w - 2.16)) + 2.16``

with the core (the first term) rounded up to whole row pairs. The die width is eight
lanes, seven channels of 10.368 µm and two side margins of 5.184 µm, so the lanes start on a
65.232-µm step and the die is 521.856 µm wide. The die height is the larger of h + 93 µm, the
band that holds the 84-µm maps with rows below and above them, and a third of the width, rounded
up to whole rows (0.27 µm).

At 54.864 µm the 3 to 1 width sets the height. A third of 521.856 µm is 173.952 µm, or 174.150 µm
on the row grid. Lane cores of 140 to 146 row pairs give lanes of 77.76 to 81.00 µm and all give
the same die, 521.856 x 174.150 µm = 90,881 µm², under the 91,000 µm² goal. Within that range the
core is chosen for utilization alone.

Hold buffers have moved the routed cell area by about 2% between runs, and the two routings of
the old outline had 2,229 and 2,281 µm² (run record Lane clock tree and routing). At 140 row pairs
the larger of those gives 57.3%, over the limit. At 145 pairs the two give 54.0% and 55.3%.

One grid step narrower, at 54.432 µm, the lane would need 55.3% to 56.0% to keep the die at its
3 to 1 height, which is too near the 56% limit for that spread.

Macros and the band
-------------------

- Map c stands above lane c at the right of its column in N or FS orientation, with its M4 pins
  on the left edge facing the map control placed to its left. FN is not used because it would
  turn the pins to the right. Each lane's 137-bit map bus goes straight up.
- The map's origin lies on the 0.432-µm grid, 38.016 µm from the lane's left edge, and the map
  sits in the middle of the band height on a 2.16-µm grid.
- Rows are cut 2 µm around every macro, and the gap between a lane and its map holds no rows.
- The slot between maps 3 and 4 is about 44.5 x 92.6 µm between their halos. It holds map control
  4, the contour search, the table, the register port and the retrain scheduler. The table sits
  just right of the channel between lanes 3 and 4.
- The slot schedulers sit at the top edge above their channels, next to the ctl pins.
- The configuration broadcast (cfg_addr and cfg_data) has one driver for each bit and all eight
  lanes, about 460 µm end to end. The placement stage plans a buffer tree for each of its 38
  bits: a BUFx4f root in the middle of the band, a BUFx4f over the middle of each half and a BUFx2
  branch beside each lane's pin, 418 buffers in all. Synthesis ties cfg_addr[7:6] low through one
  shared tie net, so those two bits are left alone.

The flow scripts take the PHY pin row, the clock trunk taps, the power grid and the map positions
by query from the outline, so none of them holds the coordinates of one outline.

Pin order
---------

- The top's bottom edge follows the PHY's order, channels 0 to 7 from left to right, and the
  top's PHY ports sit on the lanes' pins.
- Within a channel, from left to right, each DQ 0 to 7 has its 40 receive bits
  (``phy_rx_data[dq*40 +: 40]`` in ascending order) followed by its 22 code bits
  (``phy_code[dq*22 +: 22]`` in ascending order). The eight command bits lie between DQ 3 and
  DQ 4 in ascending order.
- The pins alternate between M3 and M5, starting with M3 at the left, spread evenly over the
  lane's width from 0.5 µm inside each end and snapped to their layer's tracks. In the lane build
  at commit 94b160d the 504 pins are 0.107 µm apart, 0.214 µm on each layer.
- ck_phy, phy_sync and phase_quarter lie in the channel between lanes 3 and 4.
- Every top-edge pin of a lane lies left of its map's 2-µm halo, under the map control, from
  0.5 to 35.516 µm of the lane's width. The map bus comes first, then ck_phy, then the other
  controls, configuration and scan ports, about 0.18 µm apart. The floorplan check at the top
  fails any lane top-edge pin under the halo of a macro that stands within 10 µm above the lane.
- On the top edge, ctl_slot_valid[c], ctl_slot_ready[c], ctl_refresh[c] and the scan bits 4c to
  4c + 3 lie above column c and end just left of the halo of map c.
- The middle group lies over the slot between maps 3 and 4, left of channel 4's group. It holds
  the resets, test_mode, scan_en, scan bits 32 to 35, phase_half, the register port and ck_reg.
- The top-edge ports are on M5, 0.384 µm apart (every eighth track).

The middle group first stood over the channel between lanes 3 and 4. The first global route of
the new outline then overflowed in 19 gcells, all of them over map 3 under those ports, where
only M5 and above are free.

Power grid
----------

- Lanes have M1 and M2 rails, M5 and M6 straps and supply pins on M6. Their signals use M1 to
  M6.
- The top has M8 and M9 straps joined to the lanes' M6 pins and macro grids over the SRAMs' M4
  pins. Its signals use up to M7.
- The static IR-drop limit of 3% per rail is shared as 1.5% for a lane and 1.5% for the top,
  because the drops of the two levels add. The macros are taken at 1.5 mW for each 256x128 and
  0.3 mW for the 64x28, 12.3 mW in all.

At 36 Gbps the logic switches 13% more often in the same workload (1.2 GHz against 1.0625 GHz),
so we expect the block's power to be about 13% above its 32 Gbps figure. The top's static IR drop
then rises from 1.21% (top sign-off in make signoff at d8878cb) to about 1.37%, inside its 1.5%
share. Both are estimates until the power and IR checks of trn_lane_36g and trn_top_36g have run.


Timing budgets
==============

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, and the insertion delay
of the tree is not part of them. PHY inputs go to the first flop, and outputs come straight
from flops.

Each cell gives the 32 Gbps figure first and the 36 Gbps figure second. What is left for the
block is the period less the external delay and the setup uncertainty (941 - 380 - 28 = 533 ps
for the receive inputs at 32 Gbps).

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 16 12 14

   * - Path
     - Clock
     - Period (ps)
     - External (ps)
     - Uncertainty (ps)
     - Left for the block (ps)
   * - phy_rx_data and phy_sync to first flop
     - ck_phy
     - 941 / 833
     - 380 / 337 max, 60 / 53 min
     - 28 / 25
     - 533 / 471
   * - Flop to phy_cmd, phase_quarter, phase_half
     - ck_phy
     - 941 / 833
     - 425 / 377
     - 28 / 25
     - 488 / 431
   * - Flop to phy_code
     - ck_quarter
     - 3,765 / 3,333
     - 1,500 / 1,329
     - 113 / 100
     - 2,152 / 1,904
   * - ctl ports
     - ck_half
     - 1,882 / 1,667
     - 940 / 833
     - 56 / 50
     - 886 / 784
   * - Register port
     - ck_reg
     - 10,000 / 10,000
     - 5,500 / 5,500
     - 300 / 300
     - 4,200 / 4,200

The minimum input delay of phy_rx_data is 60 ps, which leaves 50 ps of hold margin over the
10-ps uncertainty at the capture flop (43 ps at 36 Gbps). The ready and refresh pins also feed
the next state of ctl_slot_valid, and that path has the same 886 ps (784 ps). The scan ports are
timed in shift mode with 5 ns (half the period) outside the block at both grades.

In func the test ports keep half of ck_phy outside the block (471 ps, 417 ps at 36 Gbps) and their
hold check at the launch edge, and the scan inputs get a setup bound of two periods of their clock.
Func holds scan_en at 0, so every scan flop takes D and none captures SI; the scan inputs' paths
are timed in full in shift. The flat timing check proves the claim in each func session: every
endpoint in the fanout of scan_in* must be the SI pin of a flop whose SE is held at 0, on all 36
chains, and the check fails on a run with scan_en freed. Without the bound, the hold buffers that
func needs at FF on these paths (the capture flop's clock arrives after the ports' reference at FF
and before it at SS) leave too little of a single period at SS: the first full pass at 36 Gbps
missed it by 12.0 ps on scan_in[34] (run record 36 Gbps grade).

The lane's PHY ports carry the top's budgets, since the top's PHY ports sit on them. The lane's
top-edge ports are registered on both sides, and the lane's constraints give half of the port's
clock period to the outside (471 ps on ck_phy, 941 ps on ck_half, 1,882 ps on ck_quarter, and
417, 833 and 1,667 ps at 36 Gbps).

Budgets at 36 Gbps
------------------

At 36 Gbps the PHY and the controller run from the same faster clocks as the block. Each PHY and
controller budget therefore keeps its fraction of its clock's period, and is scaled by
833.33 / 941.18 = 0.8854. The product is rounded to the tighter side, which is up for a maximum
delay and down for a minimum delay:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget
     - 32 Gbps
     - x 0.8854
     - 36 Gbps
   * - phy_rx_data and phy_sync, max
     - 380 ps
     - 336.5 ps
     - 337 ps
   * - phy_rx_data and phy_sync, min
     - 60 ps
     - 53.1 ps
     - 53 ps
   * - phy_cmd and the phase outputs
     - 425 ps
     - 376.3 ps
     - 377 ps
   * - phy_code
     - 1,500 ps
     - 1,328.1 ps
     - 1,329 ps
   * - ctl ports, in and out
     - 940 ps
     - 832.3 ps
     - 833 ps

The register port runs on ck_reg, which keeps its 10 ns, so its 5.5 ns stays. Shift keeps
ck_phy at 10 ns and the scan ports' 5 ns, and the PHY, controller and register ports keep the
functional delays of their grade in shift. The project's entries that are fractions of a clock
follow it, so the test ports get half of ck_phy (471 ps, 417 ps at 36 Gbps). The lane-pin
multicycles at the top are written in cycles, and the bounds on the register port's crossings and
on the resets in ck_phy periods (941 ps, 833 ps at 36 Gbps), so all of them tighten with the
clock without a change.

Register to register, every setup budget falls by the period and uncertainty it loses:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path class
     - 32 Gbps
     - 36 Gbps
     - Loss
   * - ck_phy to ck_phy (period less uncertainty)
     - 913 ps
     - 808 ps
     - 105 ps
   * - ck_half to ck_half
     - 1,826 ps
     - 1,617 ps
     - 209 ps
   * - ck_quarter to ck_quarter
     - 3,652 ps
     - 3,233 ps
     - 418 ps
   * - ck_phy and a divided clock (one ck_phy period)
     - 941 ps
     - 833 ps
     - 108 ps
   * - ck_half and ck_quarter, both ways (one ck_half period less the capture uncertainty)
     - 1,769 to 1,826 ps
     - 1,567 to 1,617 ps
     - 203 to 209 ps

The crossings between ck_phy and a divided clock lose the 108 ps of the period, less the 3 to
13 ps of uncertainty that the capture clock gives back (section Crossings). A crossing between
ck_half and ck_quarter is the second stage of the count gearbox, or runs between the register
file and the slot schedulers in the top, and loses 203 ps into ck_quarter and 209 ps into
ck_half. Since every setup path is tighter at 36 Gbps, the flow closes against the 36 Gbps
constraints, and the 32 Gbps sign-off on the same layout checks the requirements' limits as they
stand.

Hold is the same at both grades. The hold uncertainty stays at 10 ps, every hold check compares
edges whose relation does not depend on the period, and the minimum external delays are 0 except
on the receive inputs, whose minimum falls from 60 ps to 53 ps.

Receive-input hold in the lane
------------------------------

The block times the minimum input delay of phy_rx_data (60 ps) from the mean clock arrival of
the port registers of all nine levels. The lane alone times it from its own port-register mean
and sees neither the spread of the lanes around the block's mean nor the trunk above its clock
pin. The lane's flow constraints therefore repair the receive inputs against the lane's share of
the block's minimum (60 ps, 53 ps at 36 Gbps), which is that minimum less three terms:

a. The largest offset of a lane's port-register mean from the block's mean. It was at most
   4.6 ps in the previous layout (run record Top sign-off and ECO), and 8 ps is allowed.
b. The OCV on the part of the tree that the launch reference and the capture flop do not share.
   This is 10% (5% early and 5% late) of the trunk to the lane pin, which was about 222 ps at SS
   and 151 ps at FF in the previous layout (run record Top clock tree and routing).
c. 5 ps for the difference between flat and block-alone hold.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Term
     - 32 Gbps, SS (ps)
     - 32 Gbps, FF (ps)
     - 36 Gbps, SS (ps)
     - 36 Gbps, FF (ps)
   * - Block's minimum input delay
     - 60
     - 60
     - 53
     - 53
   * - a. Lane mean against the block's mean
     - -8
     - -8
     - -8
     - -8
   * - b. OCV on the unshared trunk
     - -22
     - -15
     - -22
     - -15
   * - c. Flat against block-alone hold
     - -5
     - -5
     - -5
     - -5
   * - Lane's share, used by the lane's flow constraints
     - 25
     - 32
     - 18
     - 25

The three terms come from the layout and not from the clock, so the 36 Gbps shares are the
53-ps minimum less the same 35 ps at SS and 28 ps at FF. The lane's flow uses 25 ps in its slow
sessions and 32 ps in its fast ones at 32 Gbps, and 18 ps and 25 ps at 36 Gbps. The locked lane
limits and the sign-off budgets stay at the block's minimum of each grade. On the final
extraction of the eighth build (make signoff at d8878cb) the trunk reaches the lane pins at most
210.4 ps late at SS and 143.9 ps at FF, by the clock insertion report of the flat timing check,
so term b is 21.0 ps and 14.4 ps, inside the 22 ps and 15 ps allowed.

The register port in shift and phy_sync need the same correction at the top, since both run
into top registers that the top alone times from its own ck_phy registers, while the block's
reference is the mean of all nine levels. On the previous layout the block's mean was 392.3 ps at
SS, 17.9 ps earlier than the top's own ck_phy registers (410.2 ps), and the flow's shift sessions
repaired the reg_* inputs against -25 ps (run record Top sign-off and ECO). On the corrected
outline the top's ck_phy registers are set 25 ps later at SS for the receive inputs' hold at FF
(design review CL-8), and the flat timing of the fourth build read (run record Closure on the
corrected outline):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS (ps)
     - FF (ps)
   * - Mean ck_phy arrival, top's own registers
     - 441.4
     - 244.7
   * - Mean ck_phy arrival, all nine levels
     - 410.5
     - 260.4
   * - Top's registers after the block's mean
     - 30.9
     - -15.7
   * - Flat against block-alone hold
     - 5
     - 5
   * - phy_sync: the block's 60 ps less both, rounded down
     - 20
     - 60
   * - phy_sync at 36 Gbps: the block's 53 ps less the same 40 ps at SS
     - 13
     - 53

At SS the 32 Gbps share takes 40 ps off the block's minimum, and at 36 Gbps the flow takes the
same 40 ps off 53 ps. Left at 20 ps, the flow would repair phy_sync 7 ps short of the 36 Gbps
minimum, and the eighth build's flat hold of +7.2 ps on phy_sync would come to about +0.2 ps. At
FF the flow keeps the block's full minimum at both grades.

In shift the register port's flops take ck_phy through the register clock mux, so the top's own
ck_phy registers stand later still against the block's reference. The fourth build's flat shift
timing read at SS a mean ck_phy arrival of 468.2 ps for the top's own registers against 378.2 ps
for all nine levels, 90 ps:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (shift)
     - SS (ps)
     - FF (ps)
   * - Top's registers after the block's mean
     - 90
     - not derived: FF keeps the block's 0 ps
   * - Flat against block-alone hold
     - 5
     - 5
   * - reg_* and scan_in[35]: the block's 0 ps less both, rounded down
     - -100
     - 0

scan_in[35] enters chain 35 at a register port flop, so it takes the register inputs' budget in
shift; with the flow at 0 ps the fourth build's flat shift timing missed it by 4.5 ps at SS. At FF
the top's registers come before the block's mean, so the top alone is the stricter view and the
sign-off budgets stand. The flow uses these budgets in its own sessions only; the locked
limits and the sign-off budgets stay at 60 ps (53 ps at 36 Gbps) and 0 ps. Shift runs at 10 ns
and the register inputs' minimum is 0 at both grades, so the shift shares (-100 ps at SS, 0 at FF)
are the same at 36 Gbps.

Crossings
---------

The 2:1 and 4:1 crossings are timed as single-cycle paths between synchronous clocks. The
divider delay eats setup at SS and hold at FF on each of them. The table gives the 32 Gbps figure
first and the 36 Gbps figure second. The skew is the plan's and does not depend on the grade.

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 12 8 18

   * - Crossing
     - Launch to capture
     - Allowed (ps)
     - Uncertainty (ps)
     - Skew (ps)
     - Left (ps)
   * - Count gearbox, first stage
     - ck_phy to ck_half
     - 941 / 833
     - 56 / 50
     - 80
     - 805 / 703
   * - Count gearbox, second stage
     - ck_half to ck_quarter
     - 1,882 / 1,667
     - 113 / 100
     - 80
     - 1,689 / 1,487
   * - Command serializer
     - ck_half to ck_phy
     - 941 / 833
     - 28 / 25
     - 80
     - 833 / 728
   * - div_sync, rst_n, rst_cold_n, top to lane
     - ck_phy to ck_phy
     - 941 / 833
     - 28 / 25
     - 100
     - 813 / 708
   * - slot_req, slot_grant
     - ck_half to ck_half
     - 1,882 / 1,667
     - 56 / 50
     - 100
     - 1,726 / 1,517
   * - Map bus, configuration bus, sweep_start, sweep_done
     - ck_quarter to ck_quarter
     - 3,765 / 3,333
     - 113 / 100
     - 100
     - 3,552 / 3,133
   * - Slot scheduler to search and registers in the top
     - ck_half to ck_quarter
     - 1,882 / 1,667
     - 113 / 100
     - 100
     - 1,669 / 1,467
   * - Registers to slot schedulers in the top (SLOT_SPACING, WINDOW)
     - ck_quarter to ck_half
     - 1,882 / 1,667
     - 56 / 50
     - 100
     - 1,726 / 1,517

For hold at FF each crossing path must be longer than its skew plus 10 ps, that is 90 ps within
a lane and 110 ps across the hierarchy. The capture side meets hold on the lane-to-top ports.

The register port's req and ack cross through two-flop synchronizers. These paths and the data
bus qualified by the synchronized req get ``set_max_delay -ignore_clock_latency`` of one ck_phy
period (941 ps, 833 ps at 36 Gbps). The data is stable from the rise of req to the rise of ack,
and the core samples it only after req has passed the two synchronizer flops, at least 7.5 ns
later. A spread of one ck_phy period between the bits is therefore safe.

Lane timing views
-----------------

OpenSTA builds timing arcs only for clocks whose source is a port, and ck_half and ck_quarter
are generated inside the lane. The lane's views are therefore written with the divided clocks
traced as ck_phy through their gates, and each lane pin then has arcs against ck_phy. The top's
constraints give each lane pin that carries ck_half or ck_quarter data a phase multicycle of 2
or 4 ck_phy periods for setup and 1 or 3 for hold. The reason is that such a pin changes only
just after an edge of its divided clock. The multicycles are counted in ck_phy periods, so they
hold at both grades without a change. Assertions in trn_top (half_pins_in_phase,
quarter_inputs_in_phase, quarter_outputs_in_phase) check this for every such pin of every lane
in each testbench run, against the top's phase_half and phase_quarter.
Flat timing with all nine dividers' generated clocks is the exact check of these paths.

Insertion delay and skew
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Plan
     - Target
     - Margin
   * - ck_phy, block pin to flop
     - 500 ps
     - 600 ps
     - 100 ps
   * - ck_half and ck_quarter, block pin to flop
     - 500 ps
     - 715 ps
     - 215 ps
   * - Trunk to lane clock pin
     - 250 ps
     - 
     - 
   * - Lane clock pin to flop
     - 250 ps
     - 
     - 
   * - Skew within a lane
     - 80 ps
     - 80 ps
     - 
   * - Skew per domain across the hierarchy and between related clocks at crossing flops
     - 100 ps
     - 100 ps
     - 
   * - Port registers against their domain's mean, at SS and FF
     - 25 ps
     - 47 ps (5% of 941 ps), 41.7 ps at 36 Gbps (5% of 833 ps)
     - 22 ps, 16.7 ps at 36 Gbps

The divided clocks pass through the gate and ck_phy through the matched buffer. The three
clocks of a level then share one insertion delay. Our crossing-arrival report lists the
flat-timing arrival of each crossing flop and port register.

Cell mix
--------

LVT cells are used first, and SLVT only on critical paths, at most 35% of the cells.


Verification
============

The self-checking top-level testbench (tb/trn_top_tb.sv) is written from this specification and
the interface document, independently of the RTL. Its PHY model returns each training burst
from the per-pin pattern with errors from a known 2-D eye per DQ. The Python
reference model (model/trn_model.py) computes the expected maps, table and FAIL registers. The
two share the case files in tests/cases. The runs are short, under 15 s together, because gate
simulation and mutant runs repeat them.

PHY model eyes
--------------

Each eye of a case has a delay range d_lo to d_hi, reference bounds r_lo to r_hi at delay d_lo
and a signed tilt in eighths of a reference step per delay step. At delay x the bounds are
lo(x) = r_lo + floor(tilt x (x - d_lo) / 8) and hi(x) likewise from r_hi. For the current delay x
and the eye's reference y, the distance is

``dist = max(0, d_lo - x, x - d_hi) + max(0, lo(x) - y, y - hi(x))``

and in each ck_phy cycle of a training burst the first min(20, 4 x dist) symbols of that eye
have the slicer bit inverted. A read therefore counts BL x min(SYMBOLS_CHECKED, 4 x dist)
errors on that eye.

Case files
----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - NAME.cfg.hex
     - 8 words: dwell, burst, delay step, reference step, pass threshold, sweep type, read
       latency, settle.
   * - NAME.eye.hex
     - 128 lines (``channel*16 + dq*2 + upper``) of 48 bits: d_lo [47:40], d_hi [39:32], r_lo
       [31:24], r_hi [23:16], tilt [15:8], zero [7:0].
   * - NAME.start.hex
     - 64 table words written through TABLE[e] before the sweep ([31] valid).
   * - NAME.table.hex
     - 64 expected table words after the sweeps and searches ([31] valid).
   * - NAME.map.hex
     - 2,048 expected map words (``channel*256 + address``). After a phase sweep only row 8 is
       defined and the other lines hold x.
   * - NAME.fail.hex
     - 8 expected FAIL[c] values.

Checks in all runs
------------------

- The grant latency is 3 ck_half cycles at each grant, and each handshake gives one command.
- Each request gives one handshake, and handshakes keep the programmed spacing.
- The PHY model flags any live burst sampled under non-trained codes or within the settle time.
- Lane pins on ck_half and ck_quarter change only just after an edge of their clock.
- The register port keeps the four-phase order and makes one access per request.
- Maps, table and FAIL registers match the reference model.
- No ck_half period is shorter than 2 and no ck_quarter period shorter than 4 ck_phy periods.

Runs
----

The runs are selected by the plusarg test.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - test=workload
     - All eight channels trained and then retrained in periodic rounds while a controller
       model fills every free slot with live reads. A register read of a map during its search.
       Prints FIGURE map_search_cycles (SEARCH_CYCLES, checked against the search length seen
       at the pins) and FIGURE grant_latency_half_cycles (worst ready to phy_cmd). Gives the
       activity for power.
   * - test=phase_sweep
     - A phase sweep straight after reset, and one after a 2-D training with the model's eyes
       moved by 3 steps. Only row 8 is compared. Common shift, and a case without a common
       opening.
   * - test=slot_handshake
     - ctl_slot_ready held for 1, 2 and 5 cycles and toggled at random, refresh pulses,
       SLOT_SPACING, WINDOW and REFRESH_LIMIT settings.
   * - test=warm_reset
     - rst_phy_n alone at each ck_phy offset of a command and inside a training window, with
       live reads running. Whole commands, trained codes throughout, a register read of them in
       the first cycle after the reset.
   * - test=reg_reset
     - rst_phy_n asserted 0 to 12 ns after the core's ack in 0.5-ns steps across ck_reg phases,
       and rst_reg_n alone during training. Each completed read, and a read in the first ck_reg
       cycle after each reset ends.
   * - test=eye_shapes
     - Eye pairs offset by 7 delay steps, tilted eyes and flat plateaus whose ties decide the
       selected row and column.
   * - test=no_eye
     - A DQ with no joint opening. FAIL bit set, table word and trained codes kept.
   * - test=saturation
     - Dwell and burst long enough for counts above 255, which must read 255.
   * - test=range_edge
     - Trained codes near 0 and the top of their ranges with steps that push sweep points out
       of range. Forced counts of 255, codes not driven, search results.
   * - test=divider_phase
     - Reset released at all four phases, and phy_sync pulses out of phase during a search and
       during a register read. All nine dividers and both phase outputs against T0.
   * - test=reg_during_training
     - Register accesses of all kinds during sweeps and searches. Configuration written during
       a sweep, START to a busy channel, map and table accesses that meet the search, several
       channels finishing together.

Count-path bench
----------------

The receive capture, the compare stages and the gearbox have a bench of their own
(tests/trn_gating_tb.sv), which the sign-off counts as an extra bench in coverage and mutants.
Its PHY model puts random data on the receive pins in every cycle outside a training burst, as
live traffic does, and its controller grants each request at once and issues no live reads.
model/gen_gating_cases.py writes its expected maps, table words and FAIL values with the
reference model into tests/cases/gating_*.hex.

Each run trains with phase sweeps and checks FAIL, the channel's eight table words and the 16
words of map row 8 of every channel that it trains. Lane c reads with READ_LATENCY = 32 + c, so
the lanes' bursts start in each of the four ck_phy cycles of a ck_quarter period. Beat0 of a
training read always goes out in the first ck_phy cycle of a ck_half period, so the parity of
READ_LATENCY decides in which cycle of a ck_half period a burst starts.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - test=one_beat
     - Bursts of one beat (BL 1, DWELL 2) on channels 0 to 3, swept twice. The second sweep
       starts from the first one's search result with every READ_LATENCY one cycle longer, so
       that each lane takes its one-beat bursts in both cycles of a ck_half period.
   * - test=last_beat
     - BL 3 and DWELL 2 on channels 0 to 3. The PHY model applies the eye rule only to the last
       beat of the first read of each point, and the second read is clean, so each point counts
       the errors of one beat. A last count that is held or counted twice shows in the map.
   * - test=reset_in_burst
     - Channels 0 to 3 are granted together and read bursts of 15 beats in which every slicer
       bit is wrong. rst_phy_n alone falls in beat 4 of channel 0's third read, while all four
       lanes take a burst. After the reset the run trains the four channels again, and no count
       from before the reset may reach the new map words.
   * - test=start_twice
     - Channel 5 is started, its search completes, and START is written again while the lane
       still holds the search's codes as pending. STATUS must show the channel busy right after
       the second START, and the second sweep, with the eyes moved by two delay steps, must give
       the model's result.

``make gating-faults`` plants each count-path fault of tests/faults in a copy of the RTL and
requires that its run ends in BENCH FAIL, after the same runs have passed on the unpatched RTL.

Repair bench
------------

A second extra bench of trn_top (tests/trn_repair_tb.sv) holds the block to rules at the ports
and the register crossing that the revision 2 bench does not reach. Its expected results follow
from the rules themselves, so it needs no cases from the model. The short sweeps use
READ_LATENCY 4, BURST 1, DWELL 1, WINDOW 8 and SLOT_SPACING 1, with a PHY model that settles
within one ck_quarter cycle.

The bench drives and reads only the ports of trn_top, so it also runs on a flattened netlist.
Stimuli that must meet an internal event are aimed by counting ck_phy cycles from the last read
window of a sweep, which the PHY model sees, and ck_quarter edges from phase_quarter. A
calibration search of channel 0 gives the counts:

- The lane asks for its update window (ctl_slot_valid) 8 ck_phy cycles before the search
  ends, once the search has written DQ 0.
- SEARCH_CYCLES gives the search's length. A 2-D search reads map address a in its cycle
  a + 1 (a phase search address 80 + a), and every search writes the table in its last eight
  cycles, DQ 0 first.
- Searches queued at the same moment follow one another one ck_quarter cycle apart.

A lane's map write follows its handshake by 24 or 26 ck_phy cycles, depending on the ck_half
phase. On the current RTL a search starts 31 ck_phy cycles after its sweep's last window, and a
2-D search lasts 270 ck_quarter cycles.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - test=reset_table
     - rst_phy_n with phy_sync at each cycle around a phase search's table writes, and around
       the first and last table writes of a 2-D search. After an update window TABLE[k] of the
       channel must equal the lane's codes for DQ k. A reset 3 cycles before the first write
       must leave every DQ's codes, and one 3 cycles after the last must update all eight.
   * - test=threshold
     - Every map count is 2. PASS_THRESHOLD is written at many points of a phase search and of
       eight 2-D searches, and each search must end with the result of the value at its start.
   * - test=table_write
     - A register write of a table word at each cycle around the search's write of the same
       word (a phase search, and 2-D searches on all channels). TABLE must equal the lane's codes
       afterwards.
   * - test=map_read
     - A MAP read during a 2-D search, with another channel queued and a lane map write at the
       search's end, must be acknowledged within 272 ck_quarter cycles plus the idle read latency
       and one ck_reg period.
   * - test=stagger
     - Retrain starts, seen at each lane's first ctl_slot_valid, are exactly RETRAIN_STAGGER
       ck_quarter cycles apart with disabled and busy channels passed over, and all in one cycle
       with RETRAIN_STAGGER 0.
   * - test=slot_rate
     - A phase sweep at reset settings with ctl_slot_ready held high takes at most 26.5 slots a
       read on average.
   * - test=reg_reset_access
     - rst_reg_n at 24 times from 0.3 to 11 ns after the third ck_quarter edge that follows the
       ck_reg edge taking reg_req, which is when the access reaches the core. The write is
       performed once or not at all and no other register changes. The RTL assertion
       operands_held_in_access checks that the operands hold during the access.
   * - test=reg_reset_pulse
     - rst_reg_n pulses of 0.3 to 1.6 ns 0 to 3 ck_phy cycles after rst_phy_n falls (a cold
       reset at every phase), and then while a MAP read waits on a search (the read is dropped
       and a later write is performed and read back). The run stops after the first part when
       that part fails.

``make repair-bench`` runs every case on the RTL. ``make repair-faults`` puts each of the nine
faults that the bench was written for back into a copy of the RTL (tests/faults/repair_*) and
requires its run to end in BENCH FAIL.

Scripts and flow checks
-----------------------

- Scan shift simulation through all chains.
- Four-state reset simulation (Icarus), with no control output unknown after reset.
- Flat timing script, with all nine dividers' generated clocks, at both grades.
- Crossing-arrival report of each crossing flop and port register.
- Floorplan check in CI (utilization, keep-outs, pin sides, macro orientation, chains, routing
  layers), and at the top also lane pins clear of the map halos.
- The CI flow through global placement, which fails on an unconstrained endpoint.
