======================
Plantain-TRN interface
======================

trn_top is the block as chip integration sees it. It contains eight trn_lane partitions
(u_lane_0 to u_lane_7), one per channel. All signals are active high unless their name ends in
_n, and all synchronous signals are sampled on rising clock edges. Each port on a divided clock
has that clock's phase at the same edge of the block (phase_quarter at the bottom, phase_half at
the top). Budgets are the delays outside the block, counted from the mean clock arrival at the
port registers. The tables give the budgets of the 32 Gbps grade. At 36 Gbps the PHY and
controller budgets and the lane's half-period budgets scale with the clock, while the register
port and shift budgets stay (Plantain-TRN specification, section Port budgets).


trn_top ports
=============

PHY edge (bottom)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 12 14 16 28

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Reset value
     - Use
   * - ck_phy
     - in
     - 1
     - 
     - 
     - 
     - PHY clock, 941.18 ps at 32 Gbps and 833.33 ps at 36 Gbps. Between lanes 3 and 4.
   * - phy_sync
     - in
     - 1
     - ck_phy
     - 380 ps max, 60 ps min
     - 
     - One-cycle divider alignment pulse. Between lanes 3 and 4.
   * - phase_quarter
     - out
     - 1
     - ck_phy
     - 425 ps
     - Follows the divider
     - High in the ck_phy cycle that begins each ck_quarter period. Between lanes 3 and 4.
   * - phy_rx_data
     - in
     - 2560
     - ck_phy
     - 380 ps max, 60 ps min
     - 
     - Slicer bits of the eight channels.
   * - phy_code
     - out
     - 1408
     - ck_quarter
     - 1.5 ns
     - Trained codes (0 after a cold reset)
     - Delay and reference codes of the 64 DQ.
   * - phy_cmd
     - out
     - 64
     - ck_phy
     - 425 ps
     - 8'h00 per channel
     - Training read commands, 8 pins per channel.

Controller and register edge (top)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 12 14 16 28

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Reset value
     - Use
   * - phase_half
     - out
     - 1
     - ck_phy
     - 425 ps
     - Follows the divider
     - High in the ck_phy cycle that begins each ck_half period.
   * - ctl_slot_valid
     - out
     - 8
     - ck_half
     - 940 ps
     - 0
     - Bit c asks for a training window on channel c.
   * - ctl_slot_ready
     - in
     - 8
     - ck_half
     - 940 ps
     - 
     - Bit c grants a window on channel c.
   * - ctl_refresh
     - in
     - 8
     - ck_half
     - 940 ps
     - 
     - Bit c is high while channel c refreshes.
   * - ck_reg
     - in
     - 1
     - 
     - 
     - 
     - Register port clock, 10 ns, asynchronous to ck_phy.
   * - reg_req
     - in
     - 1
     - ck_reg
     - 5.5 ns
     - 
     - Four-phase request.
   * - reg_write
     - in
     - 1
     - ck_reg
     - 5.5 ns
     - 
     - 1 for a write, 0 for a read.
   * - reg_addr
     - in
     - 16
     - ck_reg
     - 5.5 ns
     - 
     - Byte address. Bits [1:0] are ignored.
   * - reg_wdata
     - in
     - 32
     - ck_reg
     - 5.5 ns
     - 
     - Write data.
   * - reg_ack
     - out
     - 1
     - ck_reg
     - 5.5 ns
     - 0
     - Four-phase acknowledge.
   * - reg_rdata
     - out
     - 32
     - ck_reg
     - 5.5 ns
     - 0
     - Read data, stable while reg_ack is high after a read, and free at other times.
   * - rst_phy_n
     - in
     - 1
     - async
     - 
     - 
     - Reset of the ck_phy family.
   * - rst_reg_n
     - in
     - 1
     - async
     - 
     - 
     - Reset of the register port.
   * - test_mode
     - in
     - 1
     - static
     - 
     - 
     - 1 in shift mode. Opens every clock gate and clocks the ck_reg domain from ck_phy.
   * - scan_en
     - in
     - 1
     - ck_phy
     - 5 ns (shift)
     - 
     - Scan enable.
   * - scan_in
     - in
     - 36
     - ck_phy
     - 5 ns (shift)
     - 
     - Chain inputs. Bits 4c to 4c + 3 go to lane c, bits 32 to 35 to the top.
   * - scan_out
     - out
     - 36
     - ck_phy
     - 5 ns (shift)
     - 0 in RTL
     - Chain outputs, numbered like scan_in. The flow stitches the chains.


trn_lane ports
==============

Each lane output is driven directly by a flop, and each input goes to a flop first. The PHY
ports are on the lane's bottom edge and the others on its top edge, left of the map's halo. Each
top-edge port is registered on both sides, so each side gets half of its clock's period
(Plantain-TRN specification, section Timing budgets).

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 12 14 16 28

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Reset value
     - Use
   * - ck_phy
     - in
     - 1
     - 
     - 
     - 
     - Lane clock pin on the top edge, between the map bus and the other ports.
   * - div_sync
     - in
     - 1
     - ck_phy
     - 471 ps
     - 
     - Re-timed phy_sync pulse for the lane's divider.
   * - rst_n
     - in
     - 1
     - ck_phy
     - 471 ps
     - 
     - Synchronous reset of the lane, active low.
   * - rst_cold_n
     - in
     - 1
     - ck_phy
     - 471 ps
     - 
     - Low during a cold reset. Clears the trained codes.
   * - phy_rx_data
     - in
     - 320
     - ck_phy
     - 380 ps max, 60 ps min
     - 
     - Slicer bits of the channel.
   * - phy_code
     - out
     - 176
     - ck_quarter
     - 1.5 ns
     - Trained codes (0 after a cold reset)
     - Delay and reference codes of the eight DQ.
   * - phy_cmd
     - out
     - 8
     - ck_phy
     - 425 ps
     - 8'h00
     - Training read commands.
   * - slot_req
     - out
     - 1
     - ck_half
     - 941 ps
     - 0
     - One-cycle pulse, one request for one window.
   * - slot_grant
     - in
     - 1
     - ck_half
     - 941 ps
     - 
     - One-cycle pulse, one grant for the outstanding request.
   * - sweep_start
     - in
     - 1
     - ck_quarter
     - 1,882 ps
     - 
     - One-cycle pulse that starts a sweep.
   * - sweep_type
     - in
     - 1
     - ck_quarter
     - 1,882 ps
     - 
     - 0 for a 2-D sweep, 1 for a phase sweep. Valid with sweep_start.
   * - sweep_done
     - out
     - 1
     - ck_quarter
     - 1,882 ps
     - 0
     - One-cycle pulse after the last map write of a sweep.
   * - sweep_done_type
     - out
     - 1
     - ck_quarter
     - 1,882 ps
     - 0
     - Type of the finished sweep. Valid with sweep_done.
   * - map_wr
     - out
     - 1
     - ck_quarter
     - 1,882 ps
     - 0
     - One-cycle pulse, one map word.
   * - map_addr
     - out
     - 8
     - ck_quarter
     - 1,882 ps
     - 0
     - Map address of the word. Valid with map_wr.
   * - map_data
     - out
     - 128
     - ck_quarter
     - 1,882 ps
     - 0
     - Sixteen 8-bit counts. Valid with map_wr.
   * - cfg_wr
     - in
     - 1
     - ck_quarter
     - 1,882 ps
     - 
     - One-cycle write strobe of the configuration bus.
   * - cfg_addr
     - in
     - 8
     - ck_quarter
     - 1,882 ps
     - 
     - Configuration address. Valid with cfg_wr.
   * - cfg_data
     - in
     - 32
     - ck_quarter
     - 1,882 ps
     - 
     - Configuration data. Valid with cfg_wr.
   * - test_mode
     - in
     - 1
     - static
     - 
     - 
     - 1 in shift mode.
   * - scan_en
     - in
     - 1
     - ck_phy
     - 5 ns (shift)
     - 
     - Scan enable.
   * - scan_in
     - in
     - 4
     - ck_phy
     - 5 ns (shift)
     - 
     - Chain inputs.
   * - scan_out
     - out
     - 4
     - ck_phy
     - 5 ns (shift)
     - 0 in RTL
     - Chain outputs.

The lane has no handshake on its outputs. The top accepts each map_wr, sweep_done and slot_req
pulse in the cycle it arrives, and the lane accepts each cfg_wr, sweep_start and slot_grant
pulse likewise.


Bit order
=========

In the top, channel c occupies the slices below of the PHY buses, and bit c of each ctl bus.
The lane uses the same order with c = 0.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Bus
     - Bits
     - Meaning
   * - phy_rx_data
     - ``c*320 + dq*40 + sym*2``
     - Lower slicer bit of symbol sym (0 to 19) of DQ dq. Symbol 0 is the earliest in the cycle.
   * - phy_rx_data
     - ``c*320 + dq*40 + sym*2 + 1``
     - Upper slicer bit of the same symbol.
   * - phy_code
     - ``c*176 + dq*22 +: 8``
     - delay[7:0]
   * - phy_code
     - ``c*176 + dq*22 + 8 +: 7``
     - ref_upper[6:0]
   * - phy_code
     - ``c*176 + dq*22 + 15 +: 7``
     - ref_lower[6:0]
   * - phy_cmd
     - ``c*8 +: 8``
     - Command pins of channel c.
   * - scan_in, scan_out
     - ``4*c + i``
     - Chain i of lane c (top bits 32 to 35 are the top's chains).
   * - map_data
     - ``eye*8 +: 8``
     - Count of eye ``dq*2 + upper`` (upper = 1 for the upper eye).
   * - map_addr
     - ``{r[3:0], d[3:0]}``
     - Reference step r and delay step d of the point.

The PAM3 mapping, the pattern and the command encoding are given in the Plantain-TRN
specification, section PHY model.


Pin order
=========

The PHY ports lie on the bottom edge in the PHY's order, and each sits on the lane pin that it
feeds. The other signal ports lie on the top edge, except ck_phy, phy_sync and phase_quarter.

- Channels 0 to 7 follow each other from left to right, each over its own lane.
- Within a channel, DQ 0 to 7 follow from left to right. Each DQ has its 40 receive bits and then
  its 22 code bits, each group in ascending bit order. The eight command pins lie between DQ 3
  and DQ 4, in the middle of the lane, also in ascending order.
- The pins of a channel alternate between M3 and M5, starting with M3 at the left. Every group
  has an even number of pins, so each group starts on M3.
- ck_phy, phy_sync and phase_quarter lie in the channel between lanes 3 and 4.
- On the top edge, ctl_slot_valid[c], ctl_slot_ready[c], ctl_refresh[c] and scan bits 4c to
  4c + 3 lie over column c. phase_half, the register port, the resets, test_mode, scan_en and
  scan bits 32 to 35 lie in the middle.

The table gives the 504 pins of channel 0. Channel c has the same order with ``c*320``,
``c*176`` and ``c*8`` added to the bit numbers of phy_rx_data, phy_code and phy_cmd.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Pins from the left
     - Ports, left to right
     - Group
   * - 0 to 39
     - ``phy_rx_data[0]`` to ``phy_rx_data[39]``
     - DQ 0 receive bits
   * - 40 to 61
     - ``phy_code[0]`` to ``phy_code[21]``
     - DQ 0 codes
   * - 62 to 101
     - ``phy_rx_data[40]`` to ``phy_rx_data[79]``
     - DQ 1 receive bits
   * - 102 to 123
     - ``phy_code[22]`` to ``phy_code[43]``
     - DQ 1 codes
   * - 124 to 163
     - ``phy_rx_data[80]`` to ``phy_rx_data[119]``
     - DQ 2 receive bits
   * - 164 to 185
     - ``phy_code[44]`` to ``phy_code[65]``
     - DQ 2 codes
   * - 186 to 225
     - ``phy_rx_data[120]`` to ``phy_rx_data[159]``
     - DQ 3 receive bits
   * - 226 to 247
     - ``phy_code[66]`` to ``phy_code[87]``
     - DQ 3 codes
   * - 248 to 255
     - ``phy_cmd[0]`` to ``phy_cmd[7]``
     - Command pins
   * - 256 to 295
     - ``phy_rx_data[160]`` to ``phy_rx_data[199]``
     - DQ 4 receive bits
   * - 296 to 317
     - ``phy_code[88]`` to ``phy_code[109]``
     - DQ 4 codes
   * - 318 to 357
     - ``phy_rx_data[200]`` to ``phy_rx_data[239]``
     - DQ 5 receive bits
   * - 358 to 379
     - ``phy_code[110]`` to ``phy_code[131]``
     - DQ 5 codes
   * - 380 to 419
     - ``phy_rx_data[240]`` to ``phy_rx_data[279]``
     - DQ 6 receive bits
   * - 420 to 441
     - ``phy_code[132]`` to ``phy_code[153]``
     - DQ 6 codes
   * - 442 to 481
     - ``phy_rx_data[280]`` to ``phy_rx_data[319]``
     - DQ 7 receive bits
   * - 482 to 503
     - ``phy_code[154]`` to ``phy_code[175]``
     - DQ 7 codes

The pin-order file ``doc/trn_top_pins.csv`` lists every port of trn_top with its edge, layer,
position and index along the edge. ``scripts/pin_order.py`` generates it from the top's final
DEF (``make pin-order``). ``make pin-order-check`` generates it again from the current DEF and
fails on any difference from the committed file. It also checks the edges, the PHY order and
layers, the place of ck_phy, phy_sync and phase_quarter, and the column of each channel's
top-edge ports. It does not check the place of the middle group or that each PHY port sits on
its lane pin.


Controller handshake
====================

Each channel c has its own handshake on ck_half. Below, H0 is a ck_half rising edge and slot k
is the ck_half cycle that starts at edge k. A handshake happens at an edge at which
ctl_slot_valid[c] and ctl_slot_ready[c] are both high. The ctl inputs are registered at the top
edge and ctl_slot_valid comes from a flop. The ready and refresh pins also feed the next state
of ctl_slot_valid directly.

Valid
-----

- ctl_slot_valid[c] rises at an edge only if a lane request is waiting, ctl_refresh[c] is low at
  that edge, the handshakes since the last refresh are fewer than REFRESH_LIMIT (or
  REFRESH_LIMIT is 0), and the spacing below allows it.
- Once high, it stays high until the handshake and is low in slot H0. A ready held high for
  several cycles gives one handshake per request, and a ready while valid is low has no effect.
- Two handshakes of one channel are at least max(SPACING, WINDOW) ck_half cycles apart. After a
  reset the spacing counts as met.
- The count of handshakes since the last refresh is cleared while ctl_refresh[c] is high, and a
  handshake at an edge at which ctl_refresh[c] is high is not counted.
- ctl_slot_valid[c] does not rise during a refresh. A valid that was high before the refresh
  stays high, and the controller decides with ready whether to grant it.

Grant latency
-------------

For a training grant at H0, phy_cmd carries beat0 (8'hC5) in the ck_phy cycle that starts at
ck_half edge H0 + 3, and beat1 (``{~BL, BL}``) in the next ck_phy cycle. The latency is 3 ck_half cycles for
each training grant, with no variation. An update grant sends no command, and phy_cmd stays at
8'h00. The controller treats both kinds alike.

Controller obligations
----------------------

P and W are defined in the Plantain-TRN specification, section Training window (P = 17 and
W = 16 slots at reset values).

- At a handshake at H0 the last live read of the channel must have been issued in slot H0 - P
  or earlier.
  The controller keeps ctl_slot_ready[c] low until the channel has been read-silent that long.
- The controller issues no live read on the channel in slots H0 to H0 + W - 1. The next live
  read may go in slot H0 + W.
- The controller leaves the command slot of beat0 and beat1 free for the training read.
- The controller uses the W held in WINDOW and the RL and BL of the lane configuration.
- The controller does not have to hold ctl_slot_ready low during a refresh.


Register port
=============

The port uses a four-phase handshake between ck_reg and the block's ck_quarter logic.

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
     - Performs the access, then raises reg_ack. For a read, reg_rdata is stable while reg_ack
       is high.
   * - 3
     - Drops reg_req.
     - 
   * - 4
     - 
     - Drops reg_ack.

- reg_write, reg_addr and reg_wdata must stay stable from the rise of reg_req to the rise of
  reg_ack. A new request starts only after reg_ack has fallen.
- req is synchronized into ck_quarter and ack into ck_reg by two-flop synchronizers. The data
  is qualified by the synchronized req.
- Each request gets one access and one acknowledge. There is no time-out. A map read waits while
  the search engine runs, whichever map it searches, and a request during a reset of the ck_phy
  family waits for the reset to end.
- Writes to read-only and unlisted addresses are ignored. Reads of write-only and unlisted
  addresses return 0.


Registers
=========

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 50

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 32'h5452_4E02 (revision 2). Revision 1 reads 32'h5452_4E01.
   * - 0x0004
     - CONTROL
     - RW
     - [7:0] retrain enable per channel, [8] periodic retraining on. Reset 0.
   * - 0x0008
     - START
     - WO
     - [7:0] start a 2-D sweep on channel c, [15:8] start a phase sweep on channel c.
   * - 0x000C
     - STATUS
     - RO
     - [7:0] channel busy, [15:8] failure in the last search of channel c, [16] search engine
       busy. Reset 0.
   * - 0x0010
     - SEARCH_CYCLES
     - RO
     - [9:0] length of the last search in ck_quarter cycles. Reset 0.
   * - 0x0014
     - RETRAIN_INTERVAL
     - RW
     - [23:0] in units of 16 ck_quarter cycles. Reset 24'h001000.
   * - 0x0018
     - RETRAIN_STAGGER
     - RW
     - [15:0] ck_quarter cycles between channel starts. Reset 256.
   * - 0x001C
     - SLOT_SPACING
     - RW
     - [7:0] SPACING, least ck_half cycles between handshakes (reset 16). [15:8] REFRESH_LIMIT,
       handshakes allowed between refreshes, 0 for no limit (reset 0).
   * - 0x0020
     - WINDOW
     - RW
     - [5:0] W in slots. Reset 16.
   * - 0x0024
     - PASS_THRESHOLD
     - RW
     - [7:0] a point passes if its count is at most this value. Reset 0.
   * - 0x0040 + 4c
     - FAIL[c]
     - RO
     - [7:0] DQ failures of the last search of channel c, [8] phase sweep without a common
       opening. Reset 0.
   * - 0x1000 + 0x100 L + 4a
     - LANE_CFG
     - WO
     - Writes reg_wdata to configuration address a (0 to 0x3F) of lane L (0 to 7). L = 8 writes
       all lanes. A write to TRAINED (a = 0x10 to 0x17) reaches no lane from revision 2.
   * - 0x4000 + 4e
     - TABLE[e]
     - RW
     - Entry e = ``channel*8 + dq``. [27:0] table word, [31] valid.
   * - 0x8000 + 0x1000 c + 16m + 4p
     - MAP[c][m]
     - RO
     - Bits ``[32p +: 32]`` of map word m (0 to 255) of channel c, p = 0 to 3.

Bits outside the listed fields read 0.

Register notes
--------------

- CONTROL and the retrain registers act at once. The retrain rounds are described in the
  Plantain-TRN specification, section Retraining.
- START starts a sweep on each idle channel whose bit is set. If both bits of a channel are set,
  the 2-D sweep starts.
- STATUS[c] is set when the top sends sweep_start to channel c and cleared at the end of the
  search of that channel. STATUS[8 + c] is the OR of FAIL[c][8:0].
- FAIL[c] and STATUS[8 + c] are replaced at the end of each search of channel c.
- SPACING and REFRESH_LIMIT apply from the next rise of ctl_slot_valid. The effective spacing is
  max(SPACING, WINDOW). WINDOW does not change the lane's timing, and software writes it with W
  whenever BURST or SETTLE change.
- A TABLE write stores [27:0] and sets the valid bit whatever [31] holds. It also sends
  [21:0] to lane ``e/8`` as TRAINED[``e%8``], which the lane applies in its next update window.
- A LANE_CFG write to STEPS (a = 0x0C) also updates the top's copy of that lane's STEPS.
- TABLE is the only path to a lane's trained codes. A LANE_CFG write to TRAINED (a = 0x10 to
  0x17, one lane or L = 8) is acknowledged like any other write and changes no lane, so a lane
  never applies codes that TABLE does not hold. The search's own TRAINED updates and the TRAINED
  copy of a TABLE write reach the lanes as before.
- In revision 1 (ID 32'h5452_4E01) a LANE_CFG write to TRAINED reached the lane but not the
  table, and software had to write trained codes through TABLE to keep the two equal.
- Release 1.0 is revision 1. Release 1.1 made revision 2 as ECO 1 on the release 1.0 layout, and
  from release 2.0 revision 2 is part of the RTL and the testbench.

Lane configuration
------------------

The lane registers are written over the configuration bus (cfg_wr, cfg_addr, cfg_data) and
cannot be read back. Writes to addresses not listed are ignored. From revision 2 the top puts
TRAINED on the bus only for the search's updates and the copy of a TABLE write, never for a
LANE_CFG register write.

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - cfg_addr
     - Name
     - Bits
     - Reset
   * - 0x00 to 0x07
     - SEED[dq]
     - [14:0] LFSR seed
     - ``15'h0001 + dq*15'h0111``
   * - 0x08
     - READ_LATENCY
     - [7:0] RL in ck_phy cycles, 0 counts as 1
     - 32
   * - 0x09
     - BURST
     - [3:0] BL in ck_phy cycles, 1 to 15, 0 counts as 1
     - 2
   * - 0x0A
     - DWELL
     - [7:0] reads per point at SYMBOLS_CHECKED = 20, 0 counts as 1
     - 4
   * - 0x0B
     - (none)
     - Written values are ignored. The PHY's settle time SETTLE is not held in the lane; software
       uses it for WINDOW and for the rule 4 x SETTLE <= READ_LATENCY.
     - 
   * - 0x0C
     - STEPS
     - [3:0] DELAY_STEP, [7:4] REF_STEP
     - 1 and 1
   * - 0x10 to 0x17
     - TRAINED[dq]
     - [7:0] delay, [14:8] ref_upper, [21:15] ref_lower
     - 0, cleared by a cold reset only

Addresses 0x00 to 0x0C return to their reset values on any reset of the ck_phy family. A TRAINED
write goes to a pending register, and the lane applies all pending codes in its next update
window.

Data words
----------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Word
     - Bits
     - Field
   * - Table word
     - [7:0]
     - delay
   * - 
     - [14:8]
     - ref_upper
   * - 
     - [21:15]
     - ref_lower
   * - 
     - [27:22]
     - width, the joint opening at the trained point (0 to 16)
   * - Map word
     - ``[eye*8 +: 8]``
     - Count of eye ``dq*2 + upper``, saturating at 255. 255 also marks an out-of-range point.


Shared resources and ordering
=============================

The cases below are those in which two requests can meet on one address or resource. Where an
order is marked free, both outcomes are correct and the testbench accepts either.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Map port of channel c, several users in one cycle
     - Search read first, then the lane write, then the register read. The others wait. A lane
       write waits in a one-entry buffer, which is enough because map writes of a lane are at
       least one sweep point apart.
   * - Register read of a map word that the lane writes
     - Served in arrival order. In the same cycle the write goes first and the read returns the
       new word. A read that waits for the search engine is served after the lane writes that
       arrive while it waits, and returns the word as they left it.
   * - Register read of any map while the search engine runs
     - Served after the search, whichever channel it works on, because the search and the
       register port share the map word multiplexer. The wait is at most 272 ck_quarter cycles
       (1.02 us at 32 Gbps) for a 2-D search.
   * - Lane write to map c during the search of channel c
     - Cannot occur, because channel c stays busy until its search ends and a sweep cannot start
       on a busy channel.
   * - Table port, several users in one cycle
     - The search (center reads and result writes) first, then register accesses. The TRAINED
       transfer that goes with a table write takes its codes from the write data and does not
       use the port.
   * - Register access to a table word of a channel whose search runs
     - Order free. A read returns the old or the new word, and after a write the word holds the
       later of the two writes. Software waits for STATUS[16] to clear.
   * - TABLE write for a channel that is sweeping
     - The word changes at once, and the lane applies the codes after the sweep. The search of
       that sweep then uses the new word as its center and gives an offset result. Software
       writes TABLE only for idle channels.
   * - Configuration bus, search transfer and register write in one cycle
     - The search's TRAINED transfer first, the register write one cycle later. One transfer a
       cycle across all lanes.
   * - Lane configuration written during a sweep
     - SEED, READ_LATENCY, BURST, DWELL and STEPS take effect at the next sweep. TRAINED
       waits as pending codes until the sweep ends. A write in the cycle of the sweep start
       applies to that sweep or to the next (order free), and the lane and the search take the
       same STEPS.
   * - STEPS written during a sweep
     - The search uses the STEPS the sweep started with, and lane and search stay consistent.
       The new value applies from the next sweep.
   * - PASS_THRESHOLD written during a search
     - The running search keeps the value it started with.
   * - Several channels finishing their sweeps together
     - They wait in the search queue, and the lowest-numbered waiting channel is served first.
       Each search takes at most 272 ck_quarter cycles.
   * - START to a busy channel
     - Ignored for that channel. The other bits of the same write act as usual.
   * - START as the search of that channel ends
     - Order free. The sweep starts, or the START is ignored.
   * - START and a retrain start on one channel in the same cycle
     - The START wins, and the retrain round skips the channel as busy.
   * - Register access during a reset of the ck_phy family
     - The request waits and is served once, after the reset, with the values that the reset
       left.
   * - Register access during a reset of rst_reg_n alone
     - reg_ack stays low. A request in progress is dropped. A write in progress is performed
       once or not at all (order free).
   * - Register access in the first cycle after either reset ends
     - Served normally.


Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. The effects of each reset are
listed in the Plantain-TRN specification, section Resets.

- During a reset of the ck_phy family ctl_slot_valid is low and no handshake can happen, and
  the top drives no slot_grant, sweep_start or cfg_wr to the lanes.
- During a reset of the ck_phy family the register port holds its request and answers after
  the reset.
- During rst_reg_n the register port's handshake is held in reset and reg_ack is low. Training
  goes on.
- After the ck_phy-family reset ends, all nine levels leave reset in the same ck_phy cycle, at a
  ck_quarter boundary after a phy_sync pulse.
