Closure on the corrected outline
================================

The lane was narrowed to 54.864 um and the top rebuilt around it, so that the die meets the
91,000 um2 goal, and the items that the last top sign-off left open were mended in the flow
itself. Figures are the flow's own unless a line names sign-off.

Outline
-------

The lane is 54.864 x 80.460 um with a core of 145 row pairs (52.704 x 78.300 um). The lane build
at 94b160d gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous outline (04b21b8)
     - Corrected outline (94b160d)
   * - Lane outline
     - 62.208 x 71.280 um
     - 54.864 x 80.460 um
   * - Cell area after scan, share of the core
     - 48%
     - 1,977.5 um2, 47.9%
   * - Routed utilization
     - 53.7%
     - 54.5%
   * - Placed cells
     - 13,842
     - 14,147
   * - Setup / hold at SS, flow extraction
     - 
     - +143.1 / +8.6 ps
   * - Die
     - 580.608 x 193.590 um (112,400 um2)
     - 521.856 x 174.150 um (90,881 um2)

The lane's receive inputs are now repaired in the flow against the lane's share of the block's
60-ps hold budget (25 ps at SS, 32 ps at FF, derived in the specification's port budgets
section). Hold repair after the tree found 517 endpoints and put in 645 buffers at SS; the routed
cell area rose from 2,001 um2 at placement to 2,222 um2.

Every top-edge pin of the lane now lies left of its map's halo. The floorplan check at the top,
which holds those pins clear of any macro within 10 um above a lane, failed the previous outline
with 348 findings (41 of a lane's 60 control pins under its map, for all eight lanes) and passes
the new one. ``make top-floorplan-bad`` moves map 0 20 um to the left and is rejected with 110
findings on lane 0.

Slot between maps 3 and 4
-------------------------

A first placement of the new top, with the lane's placed views, and a trial global route
(``scripts/slot_congestion.tcl``) gave 19 overflowing gcells, all over the right part of map 3,
where the register port's top-edge group came down over the SRAM and only M5 and above were free::

  Slot between maps 3 and 4: 257.616 to 302.128 um by 80.460 to 173.070 um (44.5 x 92.6 um)
  Placement: 12541 cells, 72216 pins, cell area 1875.1 um2, 48.8% of the rows in the slot
    overflow markers: 19 in the design, 0 in the slot

The middle port group now lies over the slot, left of channel 4's own group, and each channel's
group ends at its map's halo. On the real build, the slot report at placement and after the
first global route of ``5_1_groute_slow`` read:

.. list-table:: Slot between maps 3 and 4, top build
   :header-rows: 1

   * - Stage
     - Cells
     - Rows used
     - M2 / M3 / M4 / M5 / M6 / M7 track use
   * - Placement
     - 13,805
     - 54.1%
     - 
   * - First global route
     - 14,535
     - 57.2%
     - 61.3 / 48.7 / 31.3 / 18.4 / 19.3 / 2.0%

The first global route had no overflow anywhere (``Total ... 10.79% ... 0 / 0 / 0``); the previous
outline kept about 90 overflowing gcells after three rounds of rip-up.

Clock tree
----------

The first clock tree on the new outline had 134.9 ps of ck_quarter skew at SS (placement
parasitics), with map control 0's registers 100 ps after the mean. The tree builder's own
avoidance of the lanes and maps had left level-5 buffers near the middle of the band, driving
leaves up to 220 um away; on global route their inputs read up to 490 ps of slew at SS::

  clkbuf_5_11__f_ck_quarter/Y (BUFx12f)  26.05  4107.00
  clkbuf_leaf_282_ck_quarter/Y (BUFx12f) 132.61 4239.61   (input slew 142 ps at SS)
  clkbuf_leaf_12_ck_quarter/A   320.00  490.23 -170.23 (VIOLATED)

Two trial trees from the same placement decided the first fix: with
``-distance_between_buffers 60`` the skew stayed at 136 ps, and with ``-no_obstruction_aware`` it
fell to 62 ps, with no tree input over 103 ps at SS. After the register file's RTL change the top
was synthesized and placed again, and on that placement the same settings left 100 ps (the map
controls' write-data registers in the strip below the maps, behind one long level-5 net). A
repeater on that net, at the far end or halfway, changed nothing (max 494.9 against 493.7 ps),
``-balance_levels`` changed nothing, and leaving the leaf clusters to the builder (no size or
diameter limit) gave 71.5 ps:

.. list-table:: Trial trees on the second placement, ck_quarter at SS, placement parasitics (ps)
   :header-rows: 1

   * - Tree
     - min / mean / max
     - 99th percentile
   * - 20 sinks in 30 um, without the builder's avoidance
     - 392.6 / 415.5 / 493.7
     - 476.8
   * - the same with -balance_levels
     - 392.6 / 415.5 / 493.7
     - 476.8
   * - clusters left to the builder
     - 402.3 / 423.1 / 473.8
     - 453.6

The clock stage now builds the tree without the builder's avoidance and with its own clusters,
adds a repeater on any tree net whose buffer inputs read over 150 ps at TT, splits any leaf whose
clock pins read over 50 ps at TT, and fails above 60 ps.

.. list-table:: Clock stage at SS, placement parasitics (ps)
   :header-rows: 1

   * - Tree
     - ck_quarter min / mean / max
     - Skew
     - Hold buffers at FF
     - Worst clock pin at TT
   * - Builder's avoidance
     - 391.4 / 421.3 / 526.3
     - 134.9
     - 2,372
     - 93.5
   * - Without it, one leaf split twice
     - 396.1 / 417.3 / 447.2
     - 51.0
     - 702
     - 53.8 (lane clock pin)

Slew and hold by mode in the flow
---------------------------------

The first global route session repairs slew and capacitance with 30% and 20% of margin, twice,
and fails the stage on any violation left at SS. Without the second round 31 pins were left over
the limit on the first try (the clock tree inputs above, and five signal pins by up to 1.9 ps).
Then hold is repaired in the flow's own constraints and in its shift constraints at each corner:

.. list-table:: Global route sessions
   :header-rows: 1

   * - Session
     - Repair
     - Worst setup / hold after (ps)
   * - 5_1 flow, SS
     - 637 slew buffers in 320 nets, 66 resized, 2 more in the second round; no setup or hold
       violation
     - ck_quarter +62.9 / +18.6, ck_phy +95.0 / +38.5
   * - 5_2 flow, FF
     - 600 hold buffers for 431 endpoints
     - ck_quarter +185.0 / +9.9
   * - 5_3 shift, FF
     - 202 hold buffers for 55 endpoints
     - ck_phy +3,909.3 / +11.5
   * - 5_4 shift, SS
     - 1 hold buffer
     - ck_phy +3,614.0 / +15.0

Second build of the top
-----------------------

After the register file's RTL change (dff44b7) the top was synthesized and built again (23,770
cells at synthesis). The clock stage with the builder's own clusters gave 73.5 ps of ck_quarter
skew at SS on placement parasitics, and the global-route sessions then read:

.. list-table:: Global route sessions, second build (522b3f7)
   :header-rows: 1

   * - Session
     - Repair
     - After
   * - 5_1 flow, SS
     - slew repair twice, setup, hold; 0 slew and 0 capacitance violations; 30 overflowing gcells
       after ten rounds (2 on horizontal layers)
     - setup ck_quarter +21.8, ck_phy +120.6; hold +11.5 ps
   * - 5_2 flow, FF
     - 2,603 hold endpoints, 1,977 buffers, RSZ-0064 (not all repaired)
     - ck_quarter hold -20.5 ps on 1,269 endpoints
   * - 5_3 shift, FF
     - 1,525 hold endpoints, 288 buffers, RSZ-0064
     - ck_quarter hold -20.5 ps on 1,269 endpoints
   * - 5_4 shift, SS
     - 1 hold buffer
     - hold +16.3 ps

The fast stage first stopped in its own report: the shared stage report's loop over failing paths
overwrote the name of its report file. The loop variable was renamed; the slow global-route
database of that build was kept with ``make -o``, since the fix changes only the report.

The 1,269 misses are the PHY code outputs, which the top cannot pad because each port lies on
its lane pin::

  Startpoint: u_lane_7 (rising edge-triggered flip-flop clocked by ck_phy)
  Endpoint: phy_code[1321] (output port clocked by ck_quarter)
   179.62  293.09 ^ u_lane_7/phy_code[89] (trn_lane)
   73.09  306.08 ^ clkbuf_leaf_13_ck_quarter_split2/Y (BUFx12f_ASAP7_75t_L)
    0.35  306.43 ^ u_map_ctl_3.ram_wd[101]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         -20.51   slack (VIOLATED)

The output delay counts from the ck_quarter register nearest the mean at every corner. That
register hangs on a leaf that the clock slew pass had split, with the copy placed at the middle of
its half and so on a long input wire: it reads 306 ps at FF against a mean of 275 ps. A third
build kept the leaf's buffer in place and put the copy halfway to its half; the leaf under map
control 0 then still read 89.3 ps at TT after two splits, and the clock stage stopped on its own
check::

  Clock pin slew at TT: worst 89.3 ps at u_map_ctl_0.write_pending$_SDFFE_PN0P_/CLK on clknet_leaf_13_ck_quarter

The split went back to the copy at the middle of its half.

Constraints read after parasitics
---------------------------------

The register nearest the mean was the wrong one for a reason outside the tree. The SDC picks the
reference register (``at_mean_arrival``) when it is read, from the arrivals that the session has
at that moment. Sign-off reads the SDC after extraction. Every session of the top's flow after the
clock stage read it right after the database, before any parasitics, so the pick counted no wire
delay. On the second build's fast global-route database (``5_2_groute_fast``) at FF, two scratch
sessions differ only in the order of the SDC and the global-route estimates:

.. list-table:: One database, two read orders (FF, flow constraints)
   :header-rows: 1

   * - Read order
     - ck_quarter reference
     - Worst hold, PHY code outputs
     - Worst hold, design
   * - SDC, then estimates (the flow until 45d6ecb)
     - ``u_map_ctl_3.ram_wd[101]``, 306.4 ps
     - -20.5 ps (1,269 endpoints)
     - -20.5 ps
   * - Estimates, then SDC (as sign-off)
     - ``u_map_ctl_6.ram_wd[91]``, at the mean of 275.2 ps
     - +16.4 ps
     - +1.5 ps

The flow now reads the SDC with the tree only once the session's parasitics are in place, and
sets them once more after it, because a load that the SDC sets after them is timed wrongly until
they are read again (``read_tree_constraints`` in the top's session script; global-route, finish,
final-check and ECO sessions). The split leaf stays as the clock stage builds it; the lane's code
outputs keep their budget.

The lane's own sessions read their SDC in the same order. On the lane's final database at FF,
reading the SDC before the SPEF moves the receive inputs' hold by 2.9 ps (+7.7 ps against +4.9 ps
with the SPEF first), so the lane's flow saw those inputs 2.9 ps better than sign-off does. The
lane's sign-off reads them at +4.8 ps and passes; the lane's sessions were not changed, because
that rebuilds the signed-off lane. It is listed as open below.

Fourth build of the top
-----------------------

The fourth build (45d6ecb) starts from the second build's placement with the clock stage as
committed at 29f2b12:

.. list-table:: Global route sessions, fourth build (45d6ecb)
   :header-rows: 1

   * - Session
     - Repair
     - Worst setup / hold after (ps)
   * - 5_1 flow, SS
     - 447 slew buffers in 222 nets, 36 resized, 5 more in the second round; 10 hold buffers
     - ck_quarter +22.6 / +11.1, ck_phy +122.1 / +20.4
   * - 5_2 flow, FF
     - 1,233 hold buffers for 858 endpoints (second build: 2,603 endpoints, RSZ-0064)
     - ck_quarter +121.0 / +9.2, ck_phy +256.3 / +10.4
   * - 5_3 shift, FF
     - 326 hold buffers for 164 endpoints
     - ck_quarter hold +10.0, ck_phy hold +10.4
   * - 5_4 shift, SS
     - 1 hold buffer
     - ck_quarter hold +28.6; 0 slew and 0 capacitance violations

Detailed routing took 24 min 40 s on 8 threads and ended with 0 violations. The final check of
``6_1_finish`` on its own extraction failed on three endpoints and one pin::

  flow       fast  ck_phy     hold  worst     -1.0 ps  failing endpoints 1
    worst path u_slot_3.request_q$_SDFF_PN0_/QN -> u_clock_reset.u_divider.phase_half$_DFF_P_/SI
  flow       fast  ck_quarter hold  worst     -5.5 ps  failing endpoints 1
    worst path u_search.center_word[24]$_DFFE_PP_/QN -> u_search.table_word[24]$_DFF_P_/D
  flow       slow  ck_phy     hold  worst     -2.3 ps  failing endpoints 1
  cfg_half_right_cfg_data_12_6401/A     320.00  321.09   -1.09 (VIOLATED)

Clock pin slew at TT was 54.9 ps. The ECO then ran: the four plan sessions asked for 28 hold
buffers at FF in each mode and 1 at SS (58 plan lines, 28 buffers after merging by pin); the
routing session repaired 7 slew violations on placement estimates with 7 buffers; detailed routing
took 15 min 32 s and ended with 0 violations. The final check of ``6_5_eco_finish`` passed in
every session:

.. list-table:: Final check of the fourth build (flow's extraction, ``6_5_eco_finish``)
   :header-rows: 1

   * - Session
     - Worst setup (ps)
     - Worst hold (ps)
   * - flow, SS
     - ck_phy +127.5, ck_half +33.2, ck_quarter +71.3, ck_reg +2,094.2
     - ck_phy +28.8, ck_half +32.4, ck_quarter +31.9, ck_reg +37.4
   * - flow, FF
     - ck_phy +294.3, ck_half +289.0, ck_quarter +174.0
     - ck_phy +13.7, ck_half +11.5, ck_quarter +5.0, ck_reg +12.2
   * - flow_shift, SS
     - ck_phy +3,581.1
     - ck_phy +17.2, ck_half +32.4, ck_quarter +31.9
   * - flow_shift, FF
     - ck_phy +3,897.9
     - ck_phy +9.0, ck_half +11.5, ck_quarter +5.0

Slew and capacitance at SS: 0 violations in both modes. Clock pin slew at TT: 54.9 ps at
``u_search.ring_center[372]``. The routed top has 28,575 cells of its own (6,317 buffers, SLVT
4.4%). The whole fourth build, from the clock stage to the final check of the ECO, took about
1 h 40 min at eight threads, including one restart described below.

A recursive make does not inherit ``-o``: when the final check first failed, the ECO's own make
found the lane's stamps stale (the shared stage report had changed) and began to rebuild the lane.
It was stopped after the lane's two clock repair stages; the lane's later stamps were written
again from the unchanged databases, and a make of the lane's GDS with the flow's commands replaced
by ``false`` then ran nothing.

Sign-off of the fourth build
----------------------------

``signoff run signoff/trn_top.toml --record -j 12`` ran on the fourth build's final database
(3649ae2 for the layout, fd5c13f at the end of the run) in 53 min. It ended in SIGNOFF FAIL with
27 checks passed. ``parasitics`` and ``electrical`` failed only on the two 'tool:' rows, and
``exceptions`` failed on a fault of the run itself: the SDC was edited in the working tree while
the run went on (for the fifth build below), so the check read its comments from a file whose
lines had moved, and reported five exceptions without a reason at lines that hold none::

  FAIL  exceptions   2 of 3 items passed, 2895 s
          fail reasons: 5 of 20 exceptions have no reason (...): set_max_delay at flow/sdc/trn_top.sdc:145 from flow/sdc/trn_top.sdc:141, ...

The timing sessions had read the committed SDC before the edit. ``signoff run
signoff/trn_top.toml --only exceptions`` on the same database from a clean checkout of fd5c13f
passed (3 of 3 items, 61 min at two cores). The whole run was then made again from a clean tree
with ``--record`` at 2d128af, which holds the
fourth build's flow and SDC: SIGNOFF OPEN, 28 checks passed, ``parasitics`` and ``electrical``
open on their 'tool:' rows and nothing else failing, in 55 min 28 s at twelve threads. Its
figures equal the first run's, except the bench's Verilator time (26.4 s against 23.4 s, with a
top build beside it), and stand in ``runs/signoff.csv``. The first run's figures:

.. list-table:: Top sign-off of the fourth build (figures from sign-off's extraction)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func SS / TT / FF
     - +33.2 / +135.5 / +174.0 ps
   * - Setup WNS, shift SS / TT / FF
     - +3,581.1 / +3,787.5 / +3,897.9 ps
   * - Hold, func SS / TT / FF
     - +28.8 / +14.2 / +5.0 ps
   * - Hold, shift SS / TT / FF
     - +17.2 / +14.2 / +5.0 ps
   * - Clock slew at TT
     - 54.9 ps
   * - Clock skew (sign-off's figure), port registers from their mean
     - 119.9 ps, 29.5 ps
   * - IR drop
     - 1.21% (8.5 mV)
   * - DRC, LVS, routing
     - 0 violations, LVS 7 of 7, 0 router violations
   * - Die area (goal at most 91,000 um2)
     - 90,881 um2

Own checks on the fourth build
------------------------------

``make sim-checks`` passed: scan shift through the lane's four chains and the top's 36 chains, the
four-state reset in RTL and in the final netlists, and the divider phase of all nine dividers.
``make timing-checks`` on sign-off's netlists and extraction failed two of its checks:

- Flat timing: hold at SS missed by 5.3 ps in func and 4.7 ps in shift, on phy_sync into
  ``u_clock_reset.sync_a`` (and in shift by 4.5 ps on ``scan_in[35]`` into the register port's ``access_wdata[6]``).
  phy_sync runs into a top ck_phy register, which the top alone times from its own ck_phy
  registers; these stand 30.9 ps after the block's mean at SS (441.4 against 410.5 ps), since the
  top's ck_phy registers are set 25 ps later for the receive inputs' hold at FF (CL-8). FF passed
  (hold +5.0 ps), as did setup everywhere (+25.7 ps at SS in func).
- Skew across the hierarchy: ck_quarter spread 133.6 ps at SS and 107.1 ps at FF against 100 ps,
  from ``u_lane_5/u_sweep_seq.delay_offset[4]`` (383.9 ps) to ``u_search.ring_center[372]``
  (517.5 ps). Only 40 of the top's 5,586 ck_quarter registers lie above 480 ps at SS, all on
  four leaves under one tree net, ``clknet_4_7_0_ck_quarter``, whose buffer loads read 239 ps of
  slew at TT on extraction and 171 ps on the clock stage's placement estimates. It drove 21 leaf
  buffers: the leaf splits of the clock slew pass had added their copies to it after the pass
  that repeats slow tree nets had judged it.

Clock arrivals at the crossing flops passed at SS and FF, as did the Vt mix (whole block 15.1%
SLVT, top's own cells 4.4%, lane 17.8%), the lane's utilization (54.5%) and the channels
(10.368 um).

Fifth build (tried, reverted)
-----------------------------

Two flow changes answered the two misses of the fourth build's own checks (commit 6c51362):

- The clock stage got two more slew passes, after the leaf splits, that split every tree net
  whose buffer loads read over 90 ps at TT on placement estimates (five nets in the fourth pass,
  one in the fifth).
- The flow's constraints gave phy_sync 20 ps at SS and 60 ps at FF, and the reg_* inputs in shift
  -40 ps at SS and 0 at FF, from the fourth build's flat arrivals (the top's ck_phy registers
  30.9 ps after the block's mean at SS and 15.7 ps before it at FF, and 5 ps for flat against
  block-alone hold).

Synthesis and placement came out bit for bit as in the fourth build. The results, with the
top's own figures from the flow and the flat figures from ``make timing-checks`` on the routed
database before the ECO (``6_1_finish``, the flow's netlist and extraction):

.. list-table:: Fourth and fifth build
   :header-rows: 1

   * - Figure
     - Fourth build
     - Fifth build
   * - Top's ck_quarter spread on the first global route, SS / FF
     - 115.2 / 99.2 ps
     - 71.3 / 58.2 ps
   * - ck_quarter skew across the hierarchy, flat, SS / FF
     - 133.6 / 107.1 ps (fail)
     - 90.8 / 71.3 ps (pass)
   * - Flat hold, func, SS
     - -5.3 ps (phy_sync)
     - +13.6 ps
   * - Flat setup, func, SS / FF
     - +25.7 / +154.6 ps
     - +34.7 / +156.6 ps
   * - Hold buffers at FF in global route (flow, shift)
     - 1,233, 326
     - 1,108, 203
   * - Final check before the ECO
     - 3 hold endpoints, 1 slew pin
     - 1 hold endpoint (-9.7 ps at FF), clock pin slew 65.9 ps at TT

The fifth build's routed top read 65.9 ps of clock slew at TT on ``u_clock_reset.rst_cold_n``,
which lies 25 um from the rest of its leaf (``clknet_1_1__leaf_u_clock_reset.ck_phy_root``); the
clock stage had read that leaf under 50 ps on placement estimates. The ECO has no step for clock
slew, so the final check would have failed after it as well, and the ECO was stopped. With no
time left in the session for a routed-database clock step and another sign-off, the two changes
were reverted (2d128af) so that the committed flow rebuilds the fourth build, which is the one
signed off. Flat timing in shift was not run on the fifth build. The shift miss of the fourth
build on ``scan_in[35]`` is not covered by either change: the register port's scan input in
shift counts from the top's ck_phy mean, 90 ps after the block's reference at SS (468.2 against
378.2 ps), and would need its own flow budget.

Sixth build: make signoff from a clean checkout
-----------------------------------------------

The sixth build is the fifth build's flow with a step for clock slew on the routed top and flow
budgets for the register port in shift:

- a283159 restores the fifth build's clock passes and flow budgets, and gives the ECO a plan
  session at TT on the routed extraction that names, for each clock net with a pin over the clock
  stage's 50-ps target, the pins that a copy of the net's driver takes; the ECO's routing session
  puts the copies in;
- c559735 gives the reg_* inputs and scan_in[35] -100 ps at SS in the flow's shift sessions (the
  specification's port budgets section): the top's ck_phy registers stand 90 ps after the block's
  reference in shift, while the -40 ps derived from the func offset leaves those paths about
  +5 ps before repair in the flow (-55.2 ps at -100 ps in the run below).

``make signoff`` ran from a clean clone of c559735 with an empty build folder, from 09:35:02.
Synthesis of both levels and the lane's flow ran side by side; the lane's final GDS was written
at 10:30 (its detailed route took 42 min, with the CI run of the same commit beside it for the
first ten minutes), and ``signoff run signoff/trn_lane.toml --record -j 4`` gave SIGNOFF PASS with
26 checks passed at 11:04, beside the top's flow. The top's stages:

.. list-table:: Global route sessions, sixth build (c559735)
   :header-rows: 1

   * - Session
     - Repair
     - Worst setup / hold after (ps)
   * - 5_1 flow, SS
     - 422 slew buffers in 208 nets, 5 hold buffers, 4 more buffers in 7 nets
     - ck_quarter +22.3 / +10.1, ck_phy +119.1 / +18.5
   * - 5_2 flow, FF
     - 1,108 hold buffers for 827 endpoints
     - ck_quarter +120.1 / +8.5, ck_phy +255.7 / +14.5
   * - 5_3 shift, FF
     - 203 hold buffers for 127 endpoints
     - ck_quarter hold +9.9, ck_phy hold +11.7
   * - 5_4 shift, SS
     - 147 hold buffers for 50 endpoints (worst -55.2 ps against the -100 ps budgets; the fourth
       build needed 1 at 0 ps), 2 slew buffers
     - ck_phy hold +12.6, ck_quarter hold +32.7

The clock stage split 2, 1, 5 and 1 nets in its passes 2 to 5 and read 53.8 ps of clock pin slew
at TT on placement estimates. Detailed routing took 32 min 16 s on 8 threads, beside the lane's
sign-off and the lane's release run, and ended with 0 violations. The final check of
``6_1_finish`` failed on clock slew and on hold at FF::

  clock pin slew at TT, worst 68.8 ps at u_clock_reset.rst_cold_n$_DFF_P_/CLK (limit 60 ps)
  flow       fast  ck_quarter hold  worst     -9.2 ps  failing endpoints 2
    worst path u_map_ctl_0.ram_wd[40]$_DFFE_PP_/QN -> u_map_0.u_sram/wd_in[40]

The first ECO round then ran. Its clock plan named two nets::

  Clock net clknet_1_1__leaf_u_clock_reset.ck_phy_root: 68.8 ps at u_clock_reset.rst_cold_n$_DFF_P_/CLK, 1 of 8 pins planned for a copy of its driver
  Clock net clknet_leaf_137_ck_quarter: 54.8 ps at u_search.ring_best[955]$_DFF_P_/CLK, 10 of 22 pins planned for a copy of its driver

and the routing session split both, put in 6 hold buffers and 13 slew buffers, and routed 38 nets
again; detailed routing took 17 min 23 s with 0 violations. The final check of
``6_5_eco_finish`` read 49.3 ps of clock pin slew at TT (at ``u_search.ring_center[372]``), but
two endpoints missed hold at FF in both modes: the scan path from the cold-reset register, whose
clock pin the copy had taken, into ``u_map_ctl_3.write_pending`` at -2.3 ps, and
``u_table_ctl.valid[9]`` at -0.7 ps::

  flow       fast  ck_quarter hold  worst     -2.3 ps  failing endpoints 2
    worst path u_clock_reset.rst_cold_n$_DFF_P_/QN -> u_map_ctl_3.write_pending$_SDFFE_PN0P_/SI

The hold plan had been made before the split, on the register's old clock arrival. ``make signoff`` stopped
the top there at 12:38, 3 h 3 min after the start; the top's netlist simulations failed for want
of the final netlist, and the run was ended at 12:40.

1cc5aa0 gives the ECO a second round, which runs only when the first round's result fails the
final check: the same plan sessions and margin on that result, the same routing, detailed route and
finish. ``make signoff`` was started again at 1cc5aa0 in the same clone and build folder at
12:55:16. The stamps, which hash the stages' inputs, left every stage up to its first ECO round as
it was; the lane's sign-off ran again (SIGNOFF PASS, 26 checks passed) beside the top's final
checks of ``6_1_finish`` and ``6_5_eco_finish``, which failed as before. The second round planned
12 hold buffers at 12 pins at FF in both modes (the scan input of ``u_map_ctl_3.write_pending``
and eleven ``u_table_ctl.valid`` inputs, from -2.3 to +4.6 ps against the 5-ps margin) and no
clock net, routed 24 nets again, and took 15 min 54 s in detailed
routing with 0 violations. The final check of ``6_9_eco2_finish`` passed every session at 13:51:

.. list-table:: Final check of the sixth build (flow's extraction, ``6_9_eco2_finish``)
   :header-rows: 1

   * - Session
     - Worst setup (ps)
     - Worst hold (ps)
   * - flow, SS
     - ck_phy +125.2, ck_half +28.0, ck_quarter +59.3, ck_reg +2,116.0
     - ck_phy +8.5, ck_half +35.3, ck_quarter +30.7, ck_reg +37.4
   * - flow, FF
     - ck_phy +300.1, ck_half +291.1, ck_quarter +168.3, ck_reg +2,576.7
     - ck_phy +13.8, ck_half +11.2, ck_quarter +5.2, ck_reg +12.0
   * - flow_shift, SS
     - ck_phy +3,576.0
     - ck_phy +7.9, ck_half +35.3, ck_quarter +30.7
   * - flow_shift, FF
     - ck_phy +3,895.3
     - ck_phy +12.0, ck_half +11.2, ck_quarter +5.2

Slew and capacitance at SS: 0 violations in both modes. Clock pin slew at TT: 49.3 ps. The routed
top has 28,642 cells of its own (6,384 buffers, SLVT 4.4%).

The top's GDS was written at 13:52, and ``signoff run signoff/trn_top.toml --record -j 12`` ran
beside the netlist simulations until 14:56 (64 min). It ended in SIGNOFF OPEN with 28 checks
passed: ``parasitics`` and ``electrical`` fail only on the two 'tool:' rows, with the same lines as
before at each corner::

  OPEN  parasitics   0 of 3 items passed, 772 s
          fail SS: 4032 of 34748 loaded nets have no or partial parasitics (unrouted or open?): phy_cmd[0], phy_cmd[10], phy_cmd[11], phy_cmd[12], phy_cmd[13] and 4027 more
  OPEN  electrical   12 of 13 items passed, 778 s
          fail port_buffers: 4032 ports meet logic with no buffer or pad between: phy_cmd[0], phy_cmd[10], phy_cmd[11], phy_cmd[12], phy_cmd[13] and 4027 more

.. list-table:: Top sign-off of the sixth build (1cc5aa0, figures from sign-off's extraction)
   :header-rows: 1

   * - Figure
     - Fourth build (2d128af)
     - Sixth build (1cc5aa0)
   * - Setup WNS, func SS / TT / FF
     - +33.2 / +135.5 / +174.0 ps
     - +28.0 / +127.7 / +168.3 ps
   * - Setup WNS, shift SS / TT / FF
     - +3,581.1 / +3,787.5 / +3,897.9 ps
     - +3,576.0 / +3,784.2 / +3,895.3 ps
   * - Hold, func SS / TT / FF
     - +28.8 / +14.2 / +5.0 ps
     - +30.7 / +15.7 / +5.2 ps
   * - Hold, shift SS / TT / FF
     - +17.2 / +14.2 / +5.0 ps
     - +11.8 / +15.7 / +5.2 ps
   * - Clock slew at TT
     - 54.9 ps
     - 49.3 ps
   * - Clock skew (sign-off's figure), port registers from their mean
     - 119.9 ps, 29.5 ps
     - 67.1 ps, 25.5 ps
   * - IR drop
     - 1.21% (8.5 mV)
     - 1.21% (8.5 mV)
   * - DRC, routing
     - 0 violations, 0 router violations
     - 0 violations, 0 router violations
   * - Placed cells of the top, cell area
     - 28,558
     - 28,625, 4,138.7 um2
   * - Die area (goal at most 91,000 um2)
     - 90,881 um2
     - 90,881 um2

The lane's sign-off in the same run gave the same figures as at a469265 (setup +147.5 ps at SS,
hold +4.8 ps at FF, clock slew 18.9 ps), since the lane's flow is unchanged and repeats exactly at
four threads. ``signoff run signoff/trn_lane.toml --release --out build/signoff/trn_lane_release
-j 4`` on the lane of the first part (c559735) gave SIGNOFF PASS with 27 checks passed in 30 min.
The top's release run was not made: its verdict is OPEN while the 'tool:' rows stand.

``make sim-checks`` passed beside the top's sign-off: scan shift through the lane's four chains
and the top's 36 chains, the four-state reset in RTL and in the final netlists, and the divider
phase of all nine dividers. ``make timing-checks`` on sign-off's netlists and extraction passed
every check:

.. list-table:: Own checks of the sixth build (make timing-checks in make signoff at 1cc5aa0)
   :header-rows: 1

   * - Figure
     - Fourth build
     - Sixth build
   * - Flat timing, func SS: setup / hold
     - +25.7 / -5.3 ps (fail)
     - +28.0 / +7.2 ps (phy_sync)
   * - Flat timing, shift SS: hold
     - -4.7 ps (fail; scan_in[35] -4.5 ps)
     - +7.9 ps (phy_sync)
   * - Flat timing, func FF and shift FF: hold
     - +5.0 ps
     - +5.2 ps
   * - Skew across the hierarchy at SS, ck_phy / ck_half / ck_quarter
     - 64.0 / 26.5 / 133.6 ps (fail)
     - 66.5 / 39.7 / 91.7 ps
   * - Skew across the hierarchy at FF, ck_phy / ck_half / ck_quarter
     - 37.2 / 28.4 / 107.1 ps (fail)
     - 39.4 / 20.0 / 72.0 ps
   * - Latest insertion at SS, ck_phy / ck_half / ck_quarter (limits 600 / 715 / 715 ps)
     - 448.7 / 436.4 / 517.5 ps
     - 444.0 / 442.1 / 468.2 ps
   * - Clock arrivals at crossing flops, worst at SS (limit 100 ps)
     - 97.3 ps
     - 97.1 ps (command serializer, ck_half to ck_phy)
   * - Vt mix, SLVT share (whole block, lane, top's own cells)
     - 15.1%, 17.8%, 4.4%
     - 15.1%, 17.8%, 4.4%
   * - Lane utilization, channels
     - 54.5%, 10.368 um
     - 54.5%, 10.368 um

``make handoff`` wrote the 24 hand-off views from the final databases, and ``make handoff-check``
read them back (the LEF and the three Liberty views match the netlist's 4,220 top ports and the
lane's 702; the six SDC files read on their own with no warning); ``make pin-order-check``
rebuilt the pin-order file from the final DEF and matched the committed one; ``make
crossing-report`` wrote ``runs/crossing_arrivals.rst`` again (4,528 paths in seven classes). The
second part of ``make signoff`` ended at 15:30:59 with status 0, after 2 h 35 min 43 s.

The two parts took 3 h 3 min and 2 h 36 min. The second part repeated about 20 minutes of final
checks on the first two routed databases and ran the lane's sign-off again; one uninterrupted run
at 1cc5aa0 would take the first part's time, the second round with its check (about 40 min), the
top's GDS and sign-off (about 65 min) and the own checks and hand-off (about 35 min), about 5 h.
It was not timed, so the row make_signoff_time stays open.

Seventh build: make signoff at cc4a22c
--------------------------------------

``make signoff`` ran from a clean clone of cc4a22c with an empty build folder. The lane reached
its GDS after 53 min (detailed route 36 min 45 s) and passed sign-off with 26 checks. The top's
first detailed route took 30 min 32 s, and its final check failed as on the sixth build (clock
slew 68.8 ps, hold -9.2 ps at FF on two endpoints). The first ECO round split two clock nets and
rerouted 38 nets (detailed route 14 min 53 s), and its check failed on two endpoints at FF
(-2.3 ps). The second round put in 12 hold buffers at 12 pins and rerouted 24 nets (detailed
route 15 min 28 s), and its check passed with 49.3 ps of clock slew at TT. The top's sign-off
took 51 min and ended in SIGNOFF OPEN with 28 checks passed, on the same two lines as before.
``signoff run signoff/trn_lane.toml --release`` on this lane gave SIGNOFF PASS with 27 checks in
27 min 19 s.

The final DEF of each level was byte-for-byte the sixth build's, so the layout pictures did not
change. Of the top's 104 sign-off figures only the bench time differed (23.2 s against 25.9 s),
and the lane's figures were the same apart from the bench time (25.0 s).

The machine was replaced while the run was in its own checks, about five hours after its start.
Its log and its end were lost, so this run is not timed, and its own checks and hand-off were not
recorded. The eighth build repeats it in full.

Eighth build: one make signoff from a clean checkout
----------------------------------------------------

``make signoff`` ran once from a clean clone of d8878cb with an empty build folder, on a machine
of the same kind (15 cores) that ran each stage about two and a half times faster than the one
of the earlier builds (lane detailed route 15 min 42 s against 36 min 45 s). It started at
20:36:06 and ended at 22:44:06 with status 0, after 2 h 8 min 0 s. The flow's steps, thread counts and results were those of the seventh build:

.. list-table:: Eighth build, make signoff at d8878cb (times from the start of the run)
   :header-rows: 1

   * - Step
     - Ended at
     - Result
   * - Lane synthesis to GDS (four threads)
     - 21 min 34 s
     - detailed route 15 min 42 s, 0 violations
   * - Lane sign-off (``--record``, four jobs)
     - 32 min 49 s
     - SIGNOFF PASS, 26 checks, in 11 min 15 s
   * - Top synthesis (beside the lane), lane views one corner a session, floorplan, placement,
       tree, global route (eight threads)
     - 36 min 17 s
     - slot report at placement and global route; no overflow
   * - Top detailed route and final check
     - 53 min 24 s
     - detailed route 12 min 46 s; check failed: clock slew 68.8 ps at TT, hold -9.2 ps at FF
       on two endpoints
   * - First ECO round
     - 1 h 8 min 59 s
     - two clock nets split, 6 hold buffers; check failed on two scan endpoints at FF (-2.3 ps)
   * - Second ECO round
     - 1 h 25 min 36 s
     - 12 hold buffers at 12 pins; check passed, clock slew 49.3 ps at TT
   * - Top GDS
     - 1 h 25 min 57 s
     -
   * - Top sign-off (``--record``) beside ``make sim-checks``
     - 1 h 48 min 57 s
     - SIGNOFF OPEN, 28 checks passed, in 23 min, with ``parasitics`` and ``electrical`` open
       only on the two 'tool:' rows; ``make sim-checks`` passed in 4 min
   * - ``make timing-checks``
     - 2 h 5 min 1 s
     - every check passed, in 16 min
   * - ``make handoff-all``
     - 2 h 8 min 0 s
     - hand-off views written and read back, pin order and crossing report passed, in 3 min

``signoff run signoff/trn_lane.toml --release --out build/signoff/trn_lane_release -j 4`` ran
beside the top's ECO rounds and gave SIGNOFF PASS with 27 checks in 11 min 51 s. After the top's
sign-off, ``signoff run signoff/trn_top.toml --release --out build/signoff/trn_top_release -j 8`` gave
SIGNOFF FAIL with 29 checks passed in 28 min 38 s: ``parasitics`` and ``electrical`` fail on the
two 'tool:' rows' lines alone, since a release run counts an open row as a failure.

The lane's sign-off figures equal the seventh build's (setup +147.5 ps at SS, hold +4.8 ps at FF,
cell area 2,222.1 um2, 11,686 cells at synthesis), and the top's flow checks read the seventh
build's figures at every step in the table. Both ``--record`` runs rewrote ``runs/signoff.csv``
with no change, the pin-order check found the top's final DEF equal to the committed pin order,
and ``make pictures`` drew the four layout pictures byte for byte as committed.

``make sim-checks`` passed: scan shift through the lane's four chains and the top's 36 chains,
the four-state reset in RTL and in the final netlists, and the divider phase of all nine
dividers. ``make timing-checks`` gave the sixth build's figures to the tenth of a picosecond:

.. list-table:: Own checks of the eighth build (make timing-checks in make signoff at d8878cb)
   :header-rows: 1

   * - Figure
     - Value
   * - Flat timing, func SS: setup / hold
     - +28.0 / +7.2 ps (phy_sync)
   * - Flat timing, shift SS: hold
     - +7.9 ps (phy_sync)
   * - Flat timing, func FF and shift FF: hold
     - +5.2 ps
   * - Skew across the hierarchy at SS, ck_phy / ck_half / ck_quarter
     - 66.5 / 39.7 / 91.7 ps
   * - Skew across the hierarchy at FF, ck_phy / ck_half / ck_quarter
     - 39.4 / 20.0 / 72.0 ps
   * - Latest insertion at SS, ck_phy / ck_half / ck_quarter (limits 600 / 715 / 715 ps)
     - 444.0 / 442.1 / 468.2 ps
   * - ck_phy at the lane clock pins, SS early / late (plan 250 ps, reported only)
     - 170.0 to 179.6 / 199.2 to 210.4 ps
   * - ck_phy at the lane clock pins, FF early / late
     - 114.4 to 122.9 / 134.2 to 143.9 ps
   * - Clock arrivals at crossing flops, worst at SS (limit 100 ps)
     - 97.1 ps (command serializer, ck_half to ck_phy)
   * - Vt mix, SLVT share (whole block, lane, top's own cells)
     - 15.1%, 17.8%, 4.4%
   * - Lane utilization, channels
     - 54.5%, 10.368 um

.. list-table:: ck_phy at each lane's clock pin, eighth build (make timing-checks at d8878cb)
   :header-rows: 1

   * - Lane
     - SS early / late
     - FF early / late
   * - 0
     - 178.1 / 208.9 ps
     - 122.0 / 143.0 ps
   * - 1
     - 177.8 / 208.5 ps
     - 121.6 / 142.6 ps
   * - 2
     - 179.6 / 210.4 ps
     - 122.9 / 143.9 ps
   * - 3
     - 178.8 / 209.4 ps
     - 122.1 / 143.0 ps
   * - 4
     - 170.7 / 200.1 ps
     - 115.1 / 135.0 ps
   * - 5
     - 170.0 / 199.2 ps
     - 114.4 / 134.2 ps
   * - 6
     - 170.9 / 200.2 ps
     - 115.1 / 134.9 ps
   * - 7
     - 170.2 / 199.4 ps
     - 114.4 / 134.2 ps

The arrival is taken at the inputs of the first clock cells behind each lane's pin, on
sign-off's extraction. The plan gives the trunk 250 ps, which the report states without a
target. Lanes 0 to 3 read about 9 ps later than lanes 4 to 7 at SS.

``make handoff`` wrote the 24 views, and ``make handoff-check`` read them back (the LEF and the
three Liberty views match the netlist's 4,220 top ports and the lane's 702, and the six SDC files
read on their own with no warning). ``make pin-order-check`` passed, and ``make crossing-report``
wrote ``runs/crossing_arrivals.rst`` with 4,528 paths in seven classes, changed only in the commit
that its header names.

The run took 2 h 8 min, inside the 5 hours set for it, so the row make_signoff_time is removed.
On the machine of the earlier builds the same steps took about 5 hours (section Seventh build).

Bench time
~~~~~~~~~~

The twelve bench runs took 9.3 s of Verilator time in the lane's sign-off and
8.7 s in the top's, against the plan's 15 s. The seventh build's lane sign-off read 25.0 s
with the same bench and design, so the figure follows the machine as much as the bench. An
instruction count (Valgrind callgrind) of the workload run at cc4a22c read 9.83 G instructions,
and 8.06 G (82%) with the bench driving only the clocks and resets over the same 84 us: most of
the time is the eight lanes' own evaluation at every ck_phy edge, which no cheaper bench removes.
On a machine like the earlier one the aim would be missed again.

Not done
--------

- The top's release: its release run fails while the two 'tool:' rows stand.
- The lane's sessions still read their SDC before their parasitics (design review CL-10).
- The first ECO round still leaves hold misses after its clock split, so the sixth to eighth
  builds needed the second round (design review CL-13), 17 min of the eighth build.
- The bench's time meets the plan only on the faster machine (section Eighth build).
