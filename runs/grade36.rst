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
