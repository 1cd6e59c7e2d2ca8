Run records
===========

Each row is a run that decided something. Slack figures are setup slack at SS (0.63 V, 100 C)
with 5% OCV, the locked uncertainties, scan flops and clock gates. Up to placement the clocks are
ideal and the parasitics estimated from placement; rows from sign-off give its figures on the
extracted layout with propagated clocks, and the hold column gives the worst hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 22 8 8 8 8 12

   * - Run
     - Commit
     - Stage reached
     - WNS per clock (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - First synthesis
     - a97d62c
     - synthesis, both levels
     - 
     - 
     - 
     - 
     - 
     - lane 11,685 cells, top 23,703 cells
   * - Lane placement, first
     - e06991f
     - lane placed
     - ck_phy +69.1, ck_half +87.3, ck_quarter +69.6
     - 0
     - 
     - 
     - 
     - lane 11,924 cells, 52.9%
   * - Lane placement, scan_en chain
     - e8fa937
     - lane placed
     - ck_phy -932.9, ck_half -173.9, ck_quarter -919.5
     - -1,022,783
     - 
     - 
     - 
     - lane 12,038 cells
   * - Lane placement, fanout tree
     - f21e785
     - lane placed
     - ck_phy +250.6, ck_half +520.9, ck_quarter +271.8
     - 0
     - 
     - 
     - 
     - lane 12,037 cells, 52.8%
   * - Top placement
     - f21e785
     - top placed
     - ck_phy +71.4, ck_half +276.3, ck_quarter +279.4, ck_reg +3,905.6
     - 0
     - 
     - 
     - 
     - top 24,098 cells, 580.6 x 193.6 um
   * - Top placement, scan by location
     - before 6f0c3b4
     - top placed
     - ck_phy -492.3, ck_half -28.1, ck_quarter +209.4, ck_reg -713.7
     - -1,505
     - 
     - 
     - 
     - top 25,001 cells
   * - Top placement, scan by clock
     - 6f0c3b4
     - top placed
     - ck_phy +57.8, ck_half +257.9, ck_quarter +209.4, ck_reg +2,704.7
     - 0
     - 
     - 
     - 
     - top 25,092 cells, 580.6 x 193.6 um
   * - Testbench on RTL
     - 1cb3dea
     - RTL bench, 11 runs
     - 
     - 
     - 
     - 
     - 
     - 
   * - Lane route, first
     - 9c9970a
     - lane GDS, sign-off failed
     - func SS +169.6
     - 0
     - +3.1
     - 0
     - 0
     - lane 14,629 cells, 59.6%
   * - Lane route, chains by clock leaf
     - 0edb365
     - lane GDS
     - func SS +169.8
     - 0
     - +6.1
     - 0
     - 0
     - lane 13,842 cells, 53.7%
   * - Lane sign-off
     - 04b21b8
     - SIGNOFF PASS, both modes
     - func SS +169.8, FF +263.2; shift SS +4,512.2
     - 0
     - +6.1
     - 0
     - 0
     - lane 13,842 cells, 53.7%, 62.208 x 71.280 um
   * - Top clock tree, PHY buffers
     - bf9582e
     - top global route, stopped
     - 
     - 
     - 
     - 319,654 after 3 rounds
     - 
     - 3,453 hold buffers at FF
   * - Top global route
     - ea54d81
     - top global route
     - ck_phy +66.6, ck_half +154.6, ck_quarter +33.9, ck_reg +2,300.3 (routed estimates)
     - 0
     - +18.7 at SS
     - 0
     - 
     - top 26,346 cells, 580.6 x 193.6 um
   * - Top detailed route, double-width trunk
     - ea54d81
     - stopped in detailed route
     - 
     - 
     - 
     - 0
     - 69 Rect Only on M5
     - 
   * - Top detailed route
     - 7fbbbba
     - detailed route, 0 violations, stopped on the unrouted-net check
     - 
     - 
     - 
     - 0
     - 0
     - 
   * - Top final
     - 5223d47
     - top GDS, sign-off run not finished (lvs and structure failed)
     - own extraction SS: ck_phy +112.4, ck_half +147.1, ck_quarter +65.5, ck_reg +2,365.9; flat func SS +31.1
     - 0
     - flat func -6.6 at SS, -4.1 at FF
     - 0
     - 0 (router)
     - top 27,025 cells, whole block 137,744 cells
   * - Top GDS streamed with all three Vt's LEFs
     - c839df4
     - top LVS alone (``--only lvs``): passes
     - 
     - 
     - 
     - 
     - 
     - 
   * - Top sign-off timing before the ECO
     - 5f754b1
     - ``--only timing,crossings``; first full run at 2327d3c stopped after 2 h 13 min
     - func SS +66.5, TT +178.4, FF +239.2; shift SS +3,674.7
     - 0
     - func FF -12.6 (4 endpoints); shift SS -22.3, TT -18.8, FF -24.7 (48)
     - 
     - 0 (drc, 236 windows)
     - 22 pins over the slew limit at SS; clock slew 69.2 ps at TT
   * - Top ECO, hold and buffers in separate sessions
     - 89b6829
     - detailed route, stopped on 151 unrouted new nets
     - 
     - 
     - 
     - 
     - 0
     - 
   * - Top ECO
     - 21b3acb
     - top GDS
     - own extraction SS: ck_phy +117.0, ck_half +143.7, ck_quarter +33.2, ck_reg +2,366.2
     - 0
     - own extraction SS +13.9
     - 0
     - 0 (router)
     - top 27,176 cells; 103 hold and 48 slew buffers
   * - Top sign-off after the ECO
     - 9614be9
     - SIGNOFF FAIL (27 passed; electrical failed; parasitics and clocks open)
     - func SS +34.2, TT +157.2, FF +216.4; shift SS +3,643.7
     - 0
     - +5.0 (func and shift FF)
     - 
     - 0 (drc, 236 windows; router 0)
     - top 27,159 cells, 46.3%; IR 1.10%; 7 pins over the slew limit at SS
   * - Lane on the corrected outline
     - 94b160d
     - lane GDS
     - own extraction SS: ck_phy +243.5, ck_half +440.2, ck_quarter +143.1
     - 0
     - own extraction SS +8.6
     - 0
     - 0 (router)
     - lane 14,147 cells, 54.5% of a 145-pair core
   * - Lane sign-off on the corrected outline
     - a469265
     - SIGNOFF PASS (26 checks)
     - func SS +147.5, TT +216.9, FF +253.6; shift SS +4,489.8
     - 0
     - +4.8
     - 
     - 0 (drc)
     - lane 54.864 x 80.460 um; IR 0.33% / 0.40%
   * - Top on the corrected outline, first tree
     - e0ca3a1
     - global route, stopped on the stage's slew check
     - GR SS: ck_quarter +70.8 before the check
     - 0
     - 
     - 
     - 
     - ck_quarter skew 134.9 ps at SS; 31 pins over the slew limit, clock tree inputs up to 490 ps
   * - Top on the corrected outline, tree without the builder's avoidance
     - e076366
     - routed, stopped by the final check
     - own extraction SS: ck_phy +130.7, ck_half +162.0, ck_quarter +40.5, ck_reg +2,080.1
     - 0
     - own extraction FF -6.3 (460 PHY receive inputs)
     - 0
     - 0 (router)
     - ck_quarter skew 51.0 ps at SS; slot overflow 0
   * - Top on the corrected outline, second build
     - 522b3f7
     - global route, hold missed at FF
     - GR SS: ck_phy +120.6, ck_quarter +21.8
     - 0
     - GR FF -20.5 (1,269 PHY code outputs)
     - 30
     - 
     - reference picked before parasitics (design review CL-10)
   * - Top, fourth build (SDC read after parasitics)
     - 45d6ecb
     - routed, ECO, final check passed
     - own extraction SS: ck_phy +127.5, ck_half +33.2, ck_quarter +71.3, ck_reg +2,094.2
     - 0
     - own extraction FF +5.0
     - 0
     - 0 (router)
     - top 28,575 cells; 28 ECO hold buffers, 7 slew buffers
   * - Top sign-off, fourth build
     - 2d128af
     - SIGNOFF OPEN: 28 checks passed; parasitics and electrical open on the two 'tool:' rows
     - func SS +33.2, TT +135.5, FF +174.0; shift SS +3,581.1
     - 0
     - +5.0
     - 
     - 0 (drc)
     - 90,881 um2; IR 1.21%; clock slew 54.9 ps; flat hold SS -5.3, skew 133.6 ps (own checks)
   * - Top, fifth build (tree-net splits, flow budgets)
     - 6c51362
     - routed, final check failed (clock slew), reverted
     - own extraction SS: ck_phy +138.0, ck_half +43.1, ck_quarter +73.5
     - 0
     - own extraction FF -9.7 (1 endpoint, before the ECO)
     - 0
     - 0 (router)
     - skew across the hierarchy 90.8 / 71.3 ps; flat hold SS +13.6; clock pin slew 65.9 ps at TT
   * - make signoff from a clean clone, first part (sixth build)
     - c559735
     - lane signed off; top routed, first ECO round failed the final check
     - own extraction SS after the first round: ck_phy +125.2, ck_half +28.0, ck_quarter +59.3
     - 0
     - own extraction FF -2.3 (2 endpoints, after the clock split)
     - 0
     - 0 (router)
     - clock pin slew 68.8 ps at TT before the ECO, 49.3 ps after; 3 h 3 min
   * - make signoff, second part (sixth build, second ECO round)
     - 1cc5aa0
     - lane SIGNOFF PASS (26); top SIGNOFF OPEN (28 passed, the two 'tool:' rows); own checks passed
     - func SS +28.0, TT +127.7, FF +168.3; shift SS +3,576.0
     - 0
     - +5.2
     - 0
     - 0 (drc)
     - 90,881 um2; IR 1.21%; clock slew 49.3 ps; flat hold SS +7.2 / +7.9; skew 91.7 / 72.0 ps
   * - make signoff from a clean clone (seventh build)
     - cc4a22c
     - lane SIGNOFF PASS (26; 27 with --release); top SIGNOFF OPEN (28 passed, the two 'tool:' rows); own checks not recorded
     - func SS +28.0, TT +127.7, FF +168.3; shift SS +3,576.0
     - 0
     - +5.2
     - 0
     - 0 (drc)
     - same layout as the sixth build; machine replaced during the own checks, not timed
   * - make signoff from a clean clone, one run (eighth build, release 1.0)
     - d8878cb
     - lane SIGNOFF PASS (26; 27 with --release); top SIGNOFF OPEN (28 passed, the two 'tool:' rows); own checks passed
     - func SS +28.0, TT +127.7, FF +168.3; shift SS +3,576.0
     - 0
     - +5.2
     - 0
     - 0 (drc)
     - same layout as the sixth build; trunk to lane pins 199.2 to 210.4 ps late at SS; 2 h 8 min
   * - make signoff from a clean clone, one run (ECO 1 on release 1.0, release 1.1)
     - c7c2594
     - lane SIGNOFF PASS (26); top SIGNOFF OPEN (28 passed, the two 'tool:' rows); ECO 1 SIGNOFF OPEN (29 passed, the same two 'tool:' rows; frozen 5/5, goals 6/6, equiv 6/6); own checks on both databases passed
     - ECO 1: func SS +27.7, TT +127.7, FF +168.3; shift SS +3,576.0 (release 1.0 unchanged)
     - 0
     - +5.2
     - 0
     - 0 (drc)
     - seven cells added, 19 nets routed again; flat hold SS +7.2 / +7.9; skew 91.7 / 72.0 ps; 4 h 47 min 39 s on a machine of the slower kind (run record ECO 1)
   * - First placement at 36 Gbps, both levels (release 2.0)
     - 3a265e0
     - lane and top placed, path classes read (run record 36 Gbps grade)
     - lane worst +220.0 (scan), top worst +114.0 (scan); no class fails
     - 0
     - 
     - 
     - 
     - lane 12,034 cells, top 25,433 cells
   * - First full pass at 36 Gbps (release 2.0, not a clean checkout; top promoted by hand)
     - 83558e9
     - trn_lane and trn_lane_36g SIGNOFF PASS (26 each); trn_top SIGNOFF OPEN (28 passed, the two 'tool:' rows); trn_top_36g SIGNOFF FAIL (27 passed; setup SS on one scan input); own checks pass but flat timing at 36 Gbps
     - 36 Gbps: lane SS +115.0; top func SS -12.0, TT +111.1, FF +182.3. 32 Gbps: lane +155.9, top +28.9
     - -12.0 (36 Gbps top)
     - +5.4
     - 0
     - 0 (drc)
     - 90,881 um2; power 76.1 / 68.9 mW; IR 1.31% / 1.21%; clock slew 46.6 ps; SLVT 15.1%
   * - Scan inputs in func, read on the first full pass's layout (release 2.0)
     - 4e6ddc4
     - trn_top_36g timing only (run record 36 Gbps grade, section Scan inputs in func); flat timing at both grades
     - 36 Gbps top func SS +100.3 (was -12.0); flat 36 Gbps func SS +100.3 (was -3.1)
     - 0
     - +5.4
     - 
     - 
     - same layout as the first full pass
   * - make signoff from a clean clone, one run (release 2.0)
     - 4e6ddc4
     - trn_lane and trn_lane_36g SIGNOFF PASS (26 each); trn_top and trn_top_36g SIGNOFF OPEN (28 passed each, the two 'tool:' rows); own checks and hand-off passed
     - 36 Gbps: lane SS +115.0; top func SS +47.1, TT +162.5, FF +190.5. 32 Gbps: lane +155.9, top +142.0
     - 0
     - +4.1
     - 0
     - 0 (drc)
     - 90,881 um2; one ECO round (78 hold buffers); power 76.0 / 68.9 mW; IR 1.31% / 1.21%; clock slew 29.6 ps; SLVT 15.1%; skew ck_quarter 73.9 / 61.0 ps; 3 h 44 min 29 s on a machine of the slower kind
   * - Lane of release 2.1, gated receive path (run record Power recovery)
     - 066f83a
     - trn_lane and trn_lane_36g SIGNOFF PASS (27 each, power goals included); top not yet routed at release 2.1
     - 36 Gbps: lane SS +104.4. 32 Gbps: lane SS +145.3
     - 0
     - +7.6
     - 0
     - 0 (drc)
     - lane 2,229.4 um2 of cells; power 1.882 / 2.121 mW (5.647 / 6.375 in release 2.0); IR 0.254% / 0.287%; 1,373 hold buffers
   * - Top of release 2.1, global route (run record Power recovery)
     - d5348c2
     - top global route; stopped before detailed route
     - 36 Gbps at SS: ck_phy +112.5, ck_half +64.7, ck_quarter +147.2
     - 0
     - -63.5 before repair (3,016 hold buffers)
     - 30 (M4)
     - 
     - 30,182 cells; top registers about 30 ps later against the lanes than in release 2.0
   * - Lane after the port and register-crossing repairs (run record Port and register-crossing repairs)
     - 4c443b5
     - trn_lane and trn_lane_36g SIGNOFF PASS (27 each, power goals included)
     - 36 Gbps: lane SS +95.9. 32 Gbps: lane SS +136.9
     - 0
     - +7.8
     - 0
     - 0 (drc)
     - lane 2,281.5 um2 of cells, 12,159 cells after synthesis; power 1.890 / 2.131 mW; IR 0.125% / 0.142%; one ECO stage (test_mode port buffer to SLVT)
   * - Top after the port and register-crossing repairs (run record Port and register-crossing repairs)
     - 4c443b5
     - trn_top and trn_top_36g SIGNOFF FAIL on faults alone (one planted patch no longer applies); parasitics and electrical open on their 'tool:' rows; own timing checks fail
     - 36 Gbps: top SS +14.5. 32 Gbps: top SS +109.4
     - 0
     - +4.9 (sign-off); -1.9 in flat timing
     - 29 (M4) at the first global route
     - 0 (drc)
     - one ECO round (44 hold buffers), 890 hold buffers in all; power 30.875 / 33.075 mW (68.9 / 76.0 in release 2.0)
   * - Lane, second layout after the repairs (run record Port and register-crossing repairs, section Second layout)
     - c1369a6
     - trn_lane and trn_lane_36g SIGNOFF PASS (27 each, power goals included); own lane area check fails (56.04%)
     - 36 Gbps: lane SS +95.9. 32 Gbps: lane SS +136.9
     - 0
     - +7.7
     - 0
     - 0 (drc)
     - lane 2,287.1 um2 of cells; power 1.905 / 2.148 mW; IR 0.126% / 0.142%; gated branches padded ahead of their gates
   * - Top, second layout after the repairs (run record Port and register-crossing repairs, section Second layout)
     - c40fced
     - routed, one ECO round (52 hold buffers), final check passed; sign-off at 32 Gbps not ended (18 checks passed, parasitics and electrical open on their 'tool:' rows), 36 Gbps not run; own checks fail on clock arrivals (reset register, -111.3 ps) and lane area
     - flat timing, 36 Gbps: SS +1.6. 32 Gbps: SS +103.0
     - 0
     - +5.2 (flat)
     - 0 at the first global route
     - 0 (droute)
     - 1,371 hold buffers from repair; ck_phy skew across the hierarchy 47.9 ps at SS
   * - Lane, third layout: hold margin 8 ps (run record Port and register-crossing repairs, section Third layout)
     - ee857b6
     - trn_lane and trn_lane_36g SIGNOFF PASS (27 each, power goals included); own lane area check passes (55.87%)
     - 36 Gbps: lane SS +110.6. 32 Gbps: lane SS +151.6
     - 0
     - +5.3
     - 0
     - 0 (drc)
     - lane 2,280.3 um2 of cells, 14,515 cells; 1,344 hold buffers at global route (1,437); power 1.906 / 2.148 mW; IR 0.125% / 0.141%
   * - Top, third layout: ck_phy registers 15 ps before the target (run record Port and register-crossing repairs, section Third layout)
     - 42fc2eb
     - routed, one ECO round (44 hold buffers, one clock leaf split), final check passed; trn_top and trn_top_36g SIGNOFF OPEN, 28 passed each, open only on the two 'tool:' rows; every own check, sim check and the hand-off pass
     - 36 Gbps: SS +97.8 (flat +94.7). 32 Gbps: SS +159.6 (flat +145.4)
     - 0
     - +5.1
     - 0
     - 0 (droute)
     - 1,450 hold buffers from repair; power 30.98 / 33.20 mW; IR 0.66% / 0.74%; ck_phy skew across the hierarchy 42.9 ps at SS
