Mutant survivors
================

The lane's sign-off run of 04b21b8 and the top's of 9614be9 left eleven mutants alive, six of the
lane's draw and five of the top's. The lane has no bench of its own: its draw runs in the top's
bench, with the lane standing as dut.u_lane_0 and the mutant in the trn_lane module, so in all
eight lanes. Six survivors now fail a bench run. The other five change nothing that can be seen at
the pins of trn_top, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 9 33 30 28

   * - Mutant
     - Place
     - Change
     - Answer
   * - lane 15
     - trn_sweep_seq.sv:107, u_sweep_seq
     - update_pending stuck at 1 where it sets request_update
     - equivalent at the top's pins
   * - lane 20
     - trn_compare_count.sv:76, u_compare_count
     - bit 0 of eye 6's error count stuck at 0
     - caught by reg_during_training
   * - lane 30
     - trn_lane_cfg.sv:89, u_lane_cfg
     - bit 12 of DQ 5's working seed stuck at 0
     - caught by reg_during_training
   * - lane 92
     - trn_map_xfer.sv:24, u_map_xfer
     - map_data loaded in every cycle
     - equivalent at the top's pins
   * - lane 96
     - trn_sweep_seq.sv:68, u_sweep_seq
     - read_counted without the COUNT state
     - equivalent at the top's pins
   * - lane 102
     - trn_compare_count.sv:87, u_compare_count
     - stage_last without its reset
     - equivalent at the top's pins
   * - top 9
     - trn_sweep_seq.sv:178, u_lane_7.u_sweep_seq
     - bit 8 of the loaded read count stuck at 0
     - equivalent
   * - top 13
     - trn_slot_sched.sv:29, u_slot_2
     - spacing increment of 1 made 0
     - caught by saturation
   * - top 23
     - trn_reset_sync.sv:11, u_clock_reset.u_phy_reset_sync
     - first stage stuck at 1
     - caught by warm_reset
   * - top 95
     - trn_read_window.sv:62, u_lane_6.u_read_window
     - bit 1 of the next burst count inverted
     - caught by reg_during_training and saturation
   * - top 106
     - trn_lane_cfg.sv:65, u_lane_1.u_lane_cfg
     - write enable inverted where DWELL is loaded
     - caught by reg_during_training

New tests
---------

- Error counts. The PHY model inverts the first 4 x dist symbols of an eye in each cycle, so each
  cycle's count was a multiple of 4 and the two low bits of the error counts never rose. The last phase sweep of
  reg_during_training now runs with device seeds that differ from the lanes' seeds. Every checked
  slicer bit that differs from the lane's pattern counts, which gives counts of every value, and
  the bench's map words now come from the two patterns bit by bit (lane 20).
- Seeds. The seeds written before that sweep are the bit inverse of the reset seeds, so every seed
  bit of every lane is checked at both values, the reset value in the other runs (lane 30).
- Burst length. The bench used only BL 2 and 4, for which this mutant counts the same cycles. The
  last sweep of reg_during_training now runs at BL 3, and saturation at BL 15 (top 95).
- DWELL. The configuration bus keeps the address of the last access, so after a read of a LANE_CFG
  DWELL address the inverted enable loads the read's zero data. reg_during_training reads lane 1's
  DWELL address after the DWELL write, and the next sweep's read count and map words show a DWELL
  of 1 instead of 2 (top 106).
- Spacing. The bench checked only that handshakes are at least SPACING apart. saturation now runs
  with ready parked on every channel, no live reads and a spacing of 48 ck_half cycles, longer
  than one training read, so each request waits for the spacing alone. Every channel must then
  show handshakes exactly 48 cycles apart (about 240 of 256 do), which the mutant's 49 never are
  (top 13). The saturation case moved from DWELL 4, BL 4 to DWELL 1, BL 15, which still saturates
  and takes half the time.
- Reset release. The Plantain-TRN specification (section Resets) releases rst_phy_n through two
  edges of the synchronizer and then at a ck_quarter boundary. warm_reset now releases rst_phy_n
  once at each of the four ck_phy phases of ck_quarter while an update window is pending with ready
  low. The window's request must come the same number of cycles after the first ck_quarter edge
  from the second ck_phy edge after the release, at all four phases. The mutant leaves reset one
  ck_quarter early at one phase (top 23).

Equivalent mutants
------------------

- Lane 15. request_update is read only in the GRANT state, by apply_update and sweep_select, and
  by the command serializer together with grant_delayed. Every entry into GRANT writes it: IDLE
  with pending codes writes 1 and REQUEST writes 0. grant_delayed rises only after a slot_grant,
  and the top sends a grant only for the lane's own outstanding request, so it is never high in
  IDLE with the value that the mutant changes. A warm reset clears the grant flops of both levels.
  At the lane's own pins, a slot_grant with no request would tell it apart, which the interface
  rules out.
- Lane 92. map_data then follows the point counts in every cycle. It is loaded at the same edge
  as map_wr, and the map control takes it only with map_wr, so the maps and all top pins are
  unchanged. The lane's own map_data pin differs between writes, where the interface defines it
  only as valid with map_wr. The bench cannot see a lane pin, since the lane is tested only inside
  trn_top.
- Lane 96. quarter_last ends the count of one training burst. The burst follows a training grant,
  and the sequencer waits in WINDOW until window_busy falls at the burst's last pin cycle and is in
  COUNT from the next ck_quarter edge, while the flag comes 9 to 12 ck_phy cycles after that edge.
  A warm reset clears the flag pipeline and the sequencer together. quarter_last is thus never high
  outside COUNT, and read_counted is the same. A grant with no request at the lane's own pins
  would tell it apart.
- Lane 102. stage_last then flushes through its two stages instead of clearing at once.
  count_last keeps its reset, and a lane reset from the top lasts at least three ck_phy edges when
  phy_sync is pulsed during the reset, as the specification requires (section Resets), so the
  flush is over before the release. A stale flag could only reach the sequencer's COUNT state, which no sweep reaches within
  a few cycles of the release.
- Top 9. The loaded read count is DWELL x READ_MULT - 1. The working DWELL is 1 to 255, because
  the lane takes 0 as 1, and READ_MULT is 1 at SYMBOLS_CHECKED = 20, so bit 8 is always 0. At
  SYMBOLS_CHECKED = 10 (READ_MULT 2) the bit is used and the mutant would no longer be equivalent.

These arguments were not proved with a tool. As evidence, each of the five was written by hand
into a copy of the RTL, and all eleven runs pass with it.

Checks
------

Each survivor was written by hand into one copy of the RTL under ``build/h3_dev/variants/all``,
each behind its own plusarg, and the bench built with the sign-off bench's Verilator flags. With
no plusarg every run passes. The first error with each caught mutant:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Mutant
     - Run
     - First error
   * - lane 20
     - reg_during_training
     - ``MAP[0][89] is 3a28383c302c2e383c202e34342e3044, expected 3a28383c302c2e383c242e34342e3044``
   * - lane 30
     - reg_during_training
     - ``MAP[0][89] is 3a28383c2e362e383c242e34342e3044, expected 3a28383c302c2e383c242e34342e3044``
   * - top 13
     - saturation
     - ``channel 0: no handshake came exactly SPACING (48) after the one before``
   * - top 23
     - warm_reset
     - ``release 3 cycles after a ck_quarter edge: request 8 cycles after the boundary, 12 at phase
       0``
   * - top 95
     - reg_during_training, saturation
     - ``channel 0: phy_code changed outside the code steps of a window`` (in both)
   * - top 106
     - reg_during_training
     - ``MAP[0][8a] is 1d141e1e181e17221c16171a1e171c24, expected 3a283c3c303c2e44382c2e343c2e3848``

The hand copies put each mutant in every instance of its module, while the top's draw puts it in
one lane or one scheduler. Each of the new checks covers every channel, so the single-instance
mutant fails the same check on its own channel.

Sign-off runs
-------------

``signoff run signoff/trn_top.toml --only lock,design,bench,mutants -j 4`` and the same for
trn_lane, on the working tree with these bench changes over bd6436b. Both draws are the ones of
the earlier runs, and every survivor left is one argued equivalent above.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Before (04b21b8, 9614be9)
     - After
     - Survivors left
   * - trn_lane
     - 27 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 15, 92, 96, 102
   * - trn_top
     - 27 of 30, 18 of 20
     - 29 of 30, 20 of 20
     - 9

The eleven runs simulate 628 us instead of 671 us, most of the saving from the shorter
saturation case. The bench time that sign-off reports (rtl_simulation_s) depends on the load of
the shared machine: two pairs of runs of this bench gave 21.0 and 23.2 s, then 17.5 (top) and
15.7 s (lane), against 22.5 and 21.4 s before. The 15 s aim is therefore not shown to be met.

Gate-level runs
---------------

A full lane sign-off run on the working tree with these bench changes failed gatesim in one of 88
runs, test=reg_reset on the final netlist from the first random start::

  %Error: trn_top.sv:884: Assertion failed in trn_top_tb.dut.quarter_outputs_in_phase

The flow gates the clocks of enable flops with added ICGx1 cells whose SE pin is test_mode (for
example the map_data flops, gated by point_end). In the ID read in test mode these gates open, so
a lane pin can move on a fast ck_quarter edge where the RTL holds it. The phase assertions rest in
test mode, but the first edge after it compares the pins with their values from the last fast
edge. The bench changes moved that run's timeline, so the exit fell just after such a move. The
bench now lets test_mode fall in a ck_phy cycle that begins a ck_quarter period. After that,
``signoff run signoff/trn_lane.toml --only gatesim`` passed all 22 items, synthesized and final
netlists from three random starts and from all ones.
