==========================
Plantain-TRN design review
==========================

The plan was reviewed against the requirements before design work started. Each finding below
was shown with a concrete case, and its fix is part of the Plantain-TRN specification and the
Plantain-TRN interface document. A later change to the architecture gets the same review and
adds rows here. DR-20 to DR-24 come from the review of the new lane and die outline, SG-1 to
SG-6 from the review of the 36 Gbps grade of release 2.0, PR-1 to PR-8 from the review of
the power recovery of release 2.1, PR-9 to PR-12 from the project's own checks on the first
layout of release 2.1, and PR-13 and PR-14 from those on its second layout.

The last column names the test, check or make target that covers each finding. Their results
are recorded in the run records and the README, not in this table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - OpenSTA builds lane timing arcs only for port clocks, and ck_half and ck_quarter are
       generated inside the lane. The lane views would have no arcs on phy_code, the map,
       configuration, sweep and slot pins, and about 2,500 top pins would be unconstrained.
     - Serious
     - Lane views are written with the divided clocks traced as ck_phy through their gates. The
       top gives those pins phase multicycles, each with its reason, and flat timing with all
       nine generated clocks is the exact check.
     - Flat timing script. Phase assertions on the lane pins in all testbench runs.
   * - DR-2
     - A clock gate with its enable tied high at the ck_phy root passes no edge in OpenSTA. The
       receive flops, the pattern generator and the command flops would be neither timed nor
       repaired.
     - Serious
     - The ck_phy root is a clock buffer matched to the gate delay. The flow's constraints leave
       test_mode and scan_en free.
     - CI flow through global placement (no unconstrained endpoint). Flat timing script.
   * - DR-3
     - Reset set the divider phase. Released at a random time, the nine dividers agree with
       each other but 3 times in 4 not with the PHY, which breaks the 1.5-ns code budget and the
       940-ps controller budget. A correcting pulse cut a ck_quarter period to 941 ps, and the
       PHY and controller had no phase reference.
     - Serious
     - Only phy_sync sets the dividers, the reset is released at a phase set by a pulse, a
       pulse out of phase only stretches, and phase_quarter and phase_half give the phase at
       both edges.
     - test=divider_phase
   * - DR-4
     - With 80 ps of lane skew and the clock pin on the top edge, the port flops of the top and
       bottom edges differ by about 80 ps. Sign-off allows 47 ps (5% of 941 ps) around their
       mean.
     - Serious
     - Port registers stay within 25 ps of their domain's mean at SS and FF.
     - Crossing-arrival report.
   * - DR-5
     - With valid and ready both registered, a ready held high meets a valid that is still high
       at the next edge. One request gets two handshakes, and a command slot goes out empty or
       an extra read breaks the spacing.
     - Serious
     - The next state of valid is computed from the ready pin, and slot_req is one pulse per
       read.
     - test=slot_handshake
   * - DR-6
     - Codes change only on ck_quarter edges with a 1.5-ns output delay, so a switch to sweep
       codes and back spans at least two ck_quarter periods. Live reads in the neighbouring
       slots return within 1,882 ps of the training burst and are sampled under sweep codes.
       Newly trained codes had no window at all.
     - Serious
     - A grant reserves W slots of read silence, W is held in WINDOW for the controller, and
       all code changes happen inside a window.
     - test=workload (the PHY model flags live bursts under non-trained codes or within the
       settle time).
   * - DR-7
     - The SRAM's registered read adds a cycle to 256 reads and 16 finishing cycles, which
       makes 273, and a register read on the shared port adds more.
     - Serious
     - The schedule of 1 + 256 + 15 cycles with the column tests overlapping the last reads,
       and the search first on the map port.
     - test=workload (FIGURE map_search_cycles at most 272 with a register read of the same
       map during the search). test=reg_during_training.
   * - DR-8
     - A phase sweep wrote 16 map words while the search read 256. The other 240 are unknown
       after reset and stale after a 2-D training, and the result came mostly from rows that
       were not measured.
     - Serious
     - sweep_done carries the sweep type. A phase search reads only row 8 and returns one
       common delay shift.
     - test=phase_sweep, after reset and after a 2-D training, also in gate simulation from
       random and all-ones states.
   * - DR-9
     - With the upper eye passing delay columns 0 to 5 and the lower eye 4 to 15, the center of
       either eye or their mean fails the other eye, and one 6-bit width cannot hold two
       widths.
     - Serious
     - The search tests one delay column a cycle and keeps the column with the largest joint
       opening. The references are the centers of the two openings in that column, and the
       width is the joint width.
     - test=eye_shapes
   * - DR-10
     - rst_phy_n alone sent all 64 DQ to reset codes under live traffic and idled phy_cmd
       between the two beats of a read.
     - Serious
     - A warm reset returns phy_code to the trained codes and lets a started command finish.
       Trained codes and table valid bits clear only on a cold reset.
     - test=warm_reset
   * - DR-11
     - With the core-side ack and read-data flops on the ck_phy-family reset, an ack in flight
       reached reg_ack while reg_rdata held the reset value. Ack then fell while reg_req was
       high, and the core served the request again after the reset.
     - Serious
     - The core-side handshake is reset by rst_reg_n alone, and a request waits out a reset of
       the ck_phy family.
     - test=reg_reset
   * - DR-12
     - FN orientation of a map macro moves its M4 pins to the right, away from the map
       control.
     - Minor
     - Map macros are placed in N or FS only.
     - Floorplan check in CI.
   * - DR-13
     - A 2-µm stub strip put the bottom edge of each lane at y = 2 µm, off the PHY edge.
     - Minor
     - Lanes sit on the die's bottom edge, and the top's PHY ports sit on their pins.
     - Floorplan check in CI.
   * - DR-14
     - The window left no time to settle the sweep codes before the burst. A live read issued
       just before the grant returns data up to the read latency later, while the codes move,
       and the return to the trained codes needs a second settle time.
     - Serious
     - The controller keeps P = RLs + B slots of read silence before a grant and W = Lg + B + S
       + 2 slots from it. The lane needs 4 x SETTLE <= READ_LATENCY.
     - test=workload, test=slot_handshake
   * - DR-15
     - On a wide eye several columns tie on the largest joint opening, and the search could
       pick the first of them, at the edge of the eye.
     - Serious
     - The selected column is the midpoint of the longest contiguous run of columns that share
       the largest opening, with the lowest run winning a tie.
     - test=eye_shapes
   * - DR-16
     - A retrain that found no open eye overwrote the working codes of a live channel.
     - Serious
     - The DQ keeps its codes and table word and its FAIL bit is set. A phase sweep without a
       common opening applies no shift and sets FAIL[c][8].
     - test=no_eye, test=phase_sweep
   * - DR-17
     - With a grant latency of up to 5 ck_half cycles, the controller could not tell which
       command slot a grant would use.
     - Serious
     - The grant latency is 3 ck_half cycles for each grant.
     - test=slot_handshake, and the latency check at each grant in all runs (FIGURE
       grant_latency_half_cycles).
   * - DR-18
     - Sweep points beyond the code range were clamped or wrapped, and their counts belonged to
       other codes and moved the centers.
     - Serious
     - Out-of-range codes are not driven and their counts are forced to 255.
     - test=range_edge
   * - DR-19
     - Two training windows of one channel could overlap. At reset values a grant 16 slots after
       the previous one moves the codes at H0 + 18, before the previous burst at H0 + 19, and
       the previous window's return to the trained codes falls inside the new window.
     - Serious
     - The lane raises its next slot_req only after the codes of the previous window have
       returned, or after an update has been applied.
     - test=workload, test=eye_shapes (map comparison against the reference model).
   * - DR-20
     - A lane sized for 56% routed utilization fails the 56% check. Hold buffers moved the
       routed cell area by about 2% between runs (2,229 and 2,281 µm² in two routings of the old
       outline), and at 140 row pairs the larger gives 57.3%.
     - Serious
     - The lane core is sized in whole row pairs, 145, so that the routed lane lands between
       54% and 56%.
     - Lane utilization check on the routed lane (``make timing-checks``). The die_area_um2 goal
       of the top's sign-off.
   * - DR-21
     - The outline derivation put its minimum at the wrong width. At 54.864 µm and 56% the two
       heights, lane plus band and a third of the die width, are 170.8 and 174.0 µm and do not
       meet. They meet near 54.1 µm, where the grid's 54.432 µm would need the lane at 55.3% to
       56.0%.
     - Minor
     - The derivation states that at 54.864 µm the 3 to 1 width sets the height.
     - Plantain-TRN specification, section Floorplan.
   * - DR-22
     - The outline text called 0.432 µm a whole number of the track pitches, but it is not a
       whole number of the M6 and M7 pitches (0.432 / 0.064 = 6.75). Nothing depends on it,
       because M6 runs horizontally in the lane and M7 is the top's.
     - Minor
     - The text names the sites and the M1 to M5 pitches only.
     - Plantain-TRN specification, section Floorplan.
   * - DR-23
     - The configuration broadcast is the longest net of the top. cfg_addr and cfg_data (40
       nets) run from one driver each to all eight lanes, about 460 µm, and were the top's first
       22 slew misses, up to 379 ps at SS.
     - Serious (slew)
     - A planned buffer tree from the middle of the band, with one branch a lane.
     - The top's electrical check at SS in sign-off, and the flow's own slew check on its
       extraction (``make top-final``).
   * - DR-24
     - The lane pin script put 41 of a lane's 60 control pins under map c, where the gap between
       lane and map holds no rows. All 198 top-edge pins fit left of the map's halo at 0.18 µm.
     - Minor
     - Every lane top-edge pin lies left of the map's halo.
     - Floorplan check at the top (lane pin positions against the map halos), seen to fail with
       348 findings on the previous outline and on a bad case that moves map 0 over its lane's
       pins (``make top-floorplan-bad``).

The first review also recomputed the following and found them holding:

- port budgets against the tree insertion delay, counted from the mean arrival at the port
  registers,
- 504 PHY pins per lane on M3 and M5 within 62 µm (the lane build at commit 94b160d places
  them within its 54.864 µm),
- the trunk delay against the split of 250 ps and 250 ps,
- SRAM clock-to-output and setup on ck_quarter (typical view only, an estimate).

It also found the lane area at 56% utilization, the planned cell counts and the testbench run
time holding. The first two are replaced by DR-20 and by item CL-6 below, and the testbench run
time is an open item in the README.

Closure items
=============

These items come from the first sign-off of the routed top and the closure round after it. Each
fix is in the flow, its constraints or the RTL. The last column names the check or make target,
and the run that covers an item gives its commit in its run record.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-1
     - Flat hold at SS missed by 6.8 ps on 774 endpoints in func and by 8.1 ps on 734 in shift,
       almost all on the PHY receive inputs, with reg_addr[4] into the register port in shift.
       The block counts the input delay from the mean of all nine levels, while the lane and the
       top each repaired against their own mean.
     - Serious
     - The lane's flow repairs the receive inputs against its share of the block's 60 ps (25 ps
       at SS, 32 ps at FF), and the top's shift sessions repair reg_* against -25 ps. Both are
       derived in the Plantain-TRN specification, section Port budgets.
     - Flat timing at SS and FF in both modes (``make timing-checks``).
   * - CL-2
     - Slew on the top's long nets at SS. 22 pins were over the limit on the configuration bus
       before the ECO, and 7 input pins up to 374 ps after it, on the SRAM read data into the
       search engine. The repair had worked from placement estimates.
     - Serious
     - Slew is repaired in the global-route stage on global-route parasitics with 30% slew
       margin, and the stage fails above the limit. The final check on the flow's own
       extraction fails the build.
     - Electrical check of ``make top-groute``, and the final check of ``make top-final``.
   * - CL-3
     - One ck_quarter leaf read 68.8 ps of clock slew at TT against 60 ps. The tree builder had
       hung a dummy INVx13 load on it for balance.
     - Serious
     - The clock stage splits every leaf over 50 ps at TT and fails above 60 ps.
     - Clock slew check of ``make top-cts``, and the final check of ``make top-final``.
   * - CL-4
     - Hold was repaired only in the flow's own constraints, which stop ck_phy at the register
       clock mux, so the register port missed hold in shift. The ECO padded the endpoints of a
       committed target list, which holds for one layout only.
     - Serious
     - The flow repairs hold in its own and in shift constraints at both corners after global
       route. The ECO plans from the flow's own extraction in both modes at both corners, and a
       final check of both modes fails the build.
     - Final check of ``make top-final``.
   * - CL-5
     - start_mask was listed as crossing scheme other. It sampled the held write data with no
       enable, so the crossing was taken on its reason alone.
     - Minor
     - start_mask loads with an enable from the access state and is listed as a qualified
       crossing like its neighbours.
     - Crossings check of the top's sign-off (``signoff run signoff/trn_top.toml --only
       crossings``).
   * - CL-6
     - The plan's cell counts were estimates. The lane synthesized to 11,686 cells against
       21,000 planned, and the top to 23,770 against 16,000.
     - Minor
     - The specification's Sizes section gives the measured counts as the corrected plan, with
       the estimates kept as the first figures.
     - Size check of sign-off at both levels (``signoff run signoff/trn_lane.toml --only size``
       and the same for trn_top).
   * - CL-7
     - On the corrected outline the tree builder's own avoidance of the lanes and maps left
       level-5 buffers near the middle of the band, driving leaves up to 220 um away: 134.9 ps of
       ck_quarter skew at SS and up to 490 ps of slew at leaf inputs on global route.
     - Serious
     - The tree is built without the builder's avoidance and with the builder's own leaf clusters
       (trial trees in the run record Closure on the corrected outline).
     - Clock stage report of ``make top-cts``, and skew across the hierarchy
       (``make timing-checks``).
   * - CL-8
     - The PHY budgets at the top count from the top's own ck_phy registers, whose delay chain
       scales less from SS to FF than the lanes' trees: balanced at SS, they came 48 ps ahead of
       the lanes' flops at FF, and 460 receive inputs missed hold there by up to 6.3 ps.
     - Serious
     - The top's ck_phy registers are set 25 ps after the lanes' flops at SS.
     - Final check of ``make top-final``.
   * - CL-9
     - A map read cut by rst_reg_n alone, while it waited for a search, left the register file
       in its map state; the next access (a START) was acknowledged and not performed.
     - Serious
     - The register file drops a map read whose request the register port withdraws.
     - test=reg_reset_map_read in every bench run.
   * - CL-10
     - The PHY code outputs count from the ck_quarter register nearest the mean at every corner.
       A leaf that the clock slew pass had split put such a register behind a long input wire,
       31 ps after the mean at FF, and 1,269 code outputs missed hold there by up to 20.5 ps.
     - Serious
     - Fixed in the flow (45d6ecb). The register was picked when the SDC was read, before any
       parasitics; read after the global-route estimates, as sign-off reads it after extraction,
       the pick sits at the mean and the code outputs have +16.4 ps at FF on the same database.
       Every session after the clock stage now sets parasitics, reads the SDC with the tree, and
       sets them again. Keeping the leaf's buffer in place with the copy halfway to its half had
       left a leaf at 89.3 ps of clock slew at TT, and went back. The lane's sessions keep the old
       order (2.9 ps on its receive inputs at FF; its sign-off passes), listed as open.
     - Final check of ``make top-final``; run record Closure on the corrected outline, section
       Constraints read after parasitics.
   * - CL-11
     - ck_quarter skew across the hierarchy was 133.6 ps at SS and 107.1 ps at FF on the fourth
       build, against 100 ps. The clock slew pass split slow leaves after it had judged the tree
       nets, and each copy became one more load on the net above: one tree net drove 21 leaf
       buffers, read 239 ps of slew at TT on extraction, and its leaves came up to 84 ps after the
       top's mean at SS.
     - Serious
     - Fixed in the flow (a283159). Two more passes split every tree net whose buffer loads read
       over 90 ps at TT on placement estimates, after the leaf splits. The routed top can still
       read a clock pin over 60 ps at TT where routing runs a leaf's wire longer than placement
       estimated (65.9 ps on the fifth build, 68.8 ps on the sixth, both at the cold-reset
       register), so the ECO's plan names, on the routed extraction at TT, each clock net with a
       pin over 50 ps, and its routing session gives those pins a copy of the net's driver. On
       the sixth build the skew across the hierarchy is 91.7 ps at SS and 72.0 ps at FF, and clock
       pin slew at TT 49.3 ps after the ECO.
     - Skew across the hierarchy (``make timing-checks``) and the final check of ``make
       top-final`` in make signoff at 1cc5aa0; run record Closure on the corrected outline,
       section Sixth build.
   * - CL-12
     - Flat timing of the fourth build missed hold at SS on phy_sync into a top ck_phy register
       (-5.3 ps in func, -4.7 ps in shift). The top alone times phy_sync from its own ck_phy
       registers, which CL-8 set 30.9 ps after the block's mean at SS; the register port in shift
       has the same offset, larger than the 17.9 ps from which its flow budget was derived.
     - Serious
     - Fixed in the flow (a283159, c559735). phy_sync gets 20 ps at SS and 60 ps at FF in the
       flow, from the 30.9-ps offset in func; the reg_* inputs and scan_in[35] get -100 ps at SS
       and 0 at FF in the flow's shift sessions, from the 90-ps offset of the top's ck_phy
       registers from the block's reference in shift (specification, port budgets section): at the
       -40 ps derived from the func offset, the worst of these paths would have read about +5 ps
       before repair (-55.2 ps at -100 ps). On the sixth build the
       flow's shift session at SS put in 147 hold buffers for 50 endpoints, and flat timing on
       sign-off's extraction passes: hold at SS +7.2 ps in func and +7.9 ps in shift, both on
       phy_sync, and +5.2 ps at FF.
     - Flat timing (``make timing-checks``) in make signoff at 1cc5aa0; run record Closure on the
       corrected outline, section Sixth build.
   * - CL-13
     - The ECO's copy of a clock net's driver moves the clock arrival of the pins that it takes,
       after the hold plan was made on the old arrival. On the sixth build the copy that took the
       cold-reset register left the scan path from it into ``u_map_ctl_3.write_pending`` at
       -2.3 ps of hold at FF, and ``u_table_ctl.valid[9]`` at -0.7 ps, in the first round's final
       check; ``make signoff`` stopped there.
     - Serious
     - Fixed in the flow (1cc5aa0): when the first round's result fails the final check, a
       second round plans and mends on that result. On the sixth build it put in 12 hold buffers
       and no clock copy, and its result passed the final check (hold at FF +5.2 ps). The
       seventh and eighth builds, each in one run from a clean checkout, took the same two
       rounds.
     - Final check of ``make top-final`` in make signoff at 1cc5aa0 and at d8878cb; run record
       Closure on the corrected outline, sections Sixth build and Eighth build.

Change items
============

These items are changes asked for after release 1.0. Each was made as an ECO on the released
databases, with its RTL and bench changes as patches in ``eco/``, and has its own sign-off
configuration. Release 2.0 carries revision 2 in its RTL and bench, so the cases of EC-1 run in
the bench itself from then on.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - In revision 1 a LANE_CFG write to TRAINED reaches the lane's pending codes but not the
       table. Software that writes trained codes that way leaves the lane applying codes that
       TABLE does not hold. A later retrain then sweeps around the lane's codes while the search
       takes the table's word as its center, and its result is offset.
     - Serious
     - Revision 2 (ECO 1 on release 1.0): a LANE_CFG write to TRAINED is acknowledged and reaches
       no lane, so the table is the only path, and ID reads 32'h5452_4E02. The search's own
       TRAINED updates and the TRAINED copy of a TABLE write are unchanged. Seven cells in the
       register file, planned from the released netlist (run record ECO 1).
     - Bench of the patched copy, in ECO 1's sign-off and ``make test``: test=phase_sweep (writes
       to one lane and to L = 8 among a search's TRAINED updates), test=reg_during_training
       (writes to lane 7 and L = 8 while every channel sweeps) and test=reg_reset (the write as
       the first access after rst_reg_n). Each is followed by a TABLE write that reaches its lane
       and a check of every lane's codes and TABLE words, and every run reads ID. The same bench
       fails on the revision 1 RTL.


36 Gbps grade
=============

Release 2.0 qualifies the same layout for 36 Gbps per pin, closed at the 36 Gbps clocks and
signed off at both grades from the same databases (Plantain-TRN specification, sections Speed
grades and Budgets at 36 Gbps). The review recomputed every period, uncertainty and budget of
both grades and found them right: every setup check is tighter at 36 Gbps, hold is unchanged
apart from the 53-ps receive minimum, the lane-pin multicycles are counted in cycles and the
register-port and reset bounds in ck_phy periods, and the port-register limit of 41.7 ps at
36 Gbps stands against the 25.5 ps of the eighth build's top sign-off. The faults it found lie in
how two grades share one layout and one run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - A top configuration with no named lane report has its levels check take the newest
       complete lane run on the same GDS, of either grade, and counts each lane's power from that
       run. make signoff runs the two lane sign-offs beside the top's build, so a 36 Gbps lane
       that fails, followed by a 32 Gbps lane that passes, lets trn_top_36g read the lane as
       passing and count the lanes' 32 Gbps power in its 36 Gbps IR-drop figure.
     - Serious
     - Each top configuration names the lane run of its own grade as the lane's report.
     - The levels item of the trn_top_36g sign-off, naming the trn_lane_36g report, and its power
       figure against the 36 Gbps lane's.
   * - SG-2
     - The testbench takes its clock from +period_ns, which sign-off adds from the first clock
       of the design file (0.94118 ns), while the power check runs the busiest clock within 1%
       of the SDC's period (0.83333 ns at 36 Gbps). trn_lane_36g then fails its power check, its
       IR check cannot run, and the 36 Gbps IR drop is never measured. Writing 0.83333 ns into
       the design file breaks the 32 Gbps target check instead.
     - Serious
     - The 36 Gbps configurations name the power workload with +period_ns=0.83333 ahead of the
       added one, and the design files keep 0.94118 ns.
     - The power and IR checks of trn_lane_36g and trn_top_36g, with power about 13% above the
       32 Gbps figure.
   * - SG-3
     - The lock check of release 2.0 holds the checkout to the 36 Gbps limits and the revision 2
       bench, which the commits of release 1.0 (d8878cb) and release 1.1 (c7c2594) do not hold.
       A rebuild of either beside the lock of release 2.0 ends in SIGNOFF FAIL on the lock.
     - Serious
     - A release 1.x is rebuilt from a checkout of its own commit without the lock of release
       2.0, and is judged by the limits of its time, the two 32 Gbps limits files.
     - The README's release history, naming each release's commit and how it is rebuilt.
   * - SG-4
     - The synthesis clock period (941 ps in both flow configurations), the flow's hold shares of
       the receive and phy_sync inputs, and the project's own port entries (phy_sync, the phase
       outputs, the test ports and the shift entries) were written for 32 Gbps. With the
       receive minimum at 53 ps, phy_sync's 20-ps flow share would bring its flat hold at SS from
       the eighth build's +7.2 ps to about +0.2 ps.
     - Minor
     - Every one of them comes from the grade table in the constraints, with the 36 Gbps values
       derived in the specification (phy_sync 13 ps at SS, the receive inputs 18 ps at SS and
       25 ps at FF in the lane).
     - The sdc check of the 36 Gbps sign-off, and the flat timing check at both grades.
   * - SG-5
     - Two budget statements of the plan were wrong. Crossings between ck_half and ck_quarter
       keep one ck_half period and lose 203 to 209 ps, not 108 ps. The lane's +147.5 ps at SS
       less the 105-ps ck_phy loss (about +40 ps) is not its 36 Gbps slack, because its
       ck_quarter, ck_half and phy_code paths lose 203 to 418 ps. The plan offered the search's
       two spare cycles for retiming while no port behaviour may change.
     - Minor
     - The specification gives the loss of each path class. Both levels are read by path class
       before anything is changed, and the search may take up to 272 cycles only where the
       testbench's port checks still hold.
     - The run record of the first 36 Gbps placement, with its path-class table at both levels.
   * - SG-6
     - Release 1.1's run from a clean checkout took 4 h 48 min on the slower kind of machine.
       Release 2.0 has no ECO but runs four sign-offs and flat timing at two grades, which leaves
       no room under 5 hours for a third ECO round.
     - Minor
     - The sign-offs of the two grades run side by side, and the whole run stays within about
       5 hours on the slower machine.
     - The release run's time in the README.
   * - PR-1
     - The gearbox keeps a running sum of the last two beat counts and relies on the zeros after
       a burst to flush it, and the accumulator adds the ck_quarter sum at every ck_quarter edge
       of a point. With each stage loading only on its input's valid, a one-beat burst with
       count c leaves c plus the previous read's last count held, and every ck_half edge takes
       it again, so an eye with one error a read reads 255 at the end of the point.
     - Serious
     - A stage's load window runs on through the cycles that flush it: the error counts load one
       cycle after the burst, error_previous two and pair_sum three. The ck_half and ck_quarter
       stages of the gearbox stay on their free clocks.
     - The count-path bench's one_beat (both ck_half phases) and last_beat runs, map words
       against the model, and the gating fault target, whose window fault fails them.
   * - PR-2
     - With the gates closed, the error counts, the previous-beat count and the running sums
       keep what they held. From the gate simulation's all-ones start the first point saturates
       in three ck_quarter cycles, and a warm reset inside a burst leaves its counts to be taken
       again after the reset.
     - Serious
     - These registers are cleared by rst_n, which also opens their gates. The rest of the count
       path is read only under a valid that reset clears.
     - Sign-off's gate simulation from all ones and random states on both netlists, and the
       count-path bench's reset_in_burst run.
   * - PR-3
     - The lane's clock stage builds each gated net as its own tree and balances only the three
       clock roots, so a gated ck_phy branch keeps whatever offset the builder gives it. The
       receive capture flops are port registers, and a late capture branch costs receive hold.
     - Medium
     - After the trees the stage pads the earlier of each gated ck_phy branch and the free ck_phy
       flops at its root until all lie within 10 ps, and fails when a ck_phy port register is
       more than 25 ps from the port registers' mean at SS or FF.
     - The lane's clock stage report, and the port-register spread and skew of trn_lane and
       trn_lane_36g.
   * - PR-4
     - The power table counted about 320 hold buffers on the receive inputs. There are 639, two a
       bit, and with the input buffers about 0.41 mW a lane follows live traffic whatever the
       gating. Clock, sequential and combinational power already include the leakage.
     - Minor
     - The table is corrected, and the receive-input hold class is read first.
     - The run record Power reading of release 2.0 by unit.
   * - PR-5
     - A search gate open only while a search runs closes at the edge after done rises, so done
       stays high and the retrain scheduler sees the channel finish at every cycle. A reset acts
       only at a clock edge, so it never reaches gated registers while the engine is idle.
     - Serious
     - The queue and every register with a reset stay on the free ck_quarter. Only the data path
       is gated, with an enable of running or a waiting channel, both flops.
     - The locked bench's phase_sweep run, sign-off's gate simulation from random states, and the
       count-path bench's start_twice run, which starts one channel twice with a completed search
       between.
   * - PR-6
     - The clock stage sets each SRAM 40 ps ahead of the register mean, and 696 of the 1,104 map
       input pins have less than 22 ps of hold at FF. A gate in series with the SRAM's branch
       adds about 22 ps at FF and would put about 300 pins near -17 ps.
     - Medium
     - Each SRAM's gate takes the place of the first repeater at the root of its branch, at a
       comparable drive, and the 40 ps lead stays. The clock stage reports each SRAM's arrival
       against its launch flops.
     - The top's clock stage report and hold at FF in trn_top and trn_top_36g.
   * - PR-7
     - The tree builder does not balance a gated net against its parent, so a gate at a leaf
       would put about 3,800 search flops some 140 ps after the other ck_quarter registers, and
       the reset crossing into the search is already at 64 ps.
     - Medium
     - The search's gate is driven from the ck_quarter root and the top's clock stage pads the
       earlier of the gated branch and the free ck_quarter registers to within 10 ps.
     - The hierarchy skew and crossing-arrival reports at SS and FF.
   * - PR-8
     - The plan counted all of the SRAMs' 7.6 mW as clock power. 1.16 mW of it is leakage that
       no gate removes.
     - Minor
     - The table and the estimate are corrected. Both top goals still hold.
     - The run record Power reading of release 2.0 by unit.
   * - PR-9
     - The lane's clock stage padded each gated branch behind its gate, so a gate stood ahead of
       its own flops by the pads as well as its tree. The gate of the read window's latency
       count, whose enable comes from ck_half and ck_quarter registers, stood 129.5 ps ahead of
       them at SS in flat timing, over the 100 ps allowed at crossing flops.
     - Medium
     - A gated branch is padded ahead of its gate's clock pin. The pads then toggle while the
       gate is closed too.
     - The crossing-arrival report at SS and FF (``make timing-checks``).
   * - PR-10
     - The top's ck_phy registers, set 25 ps after the lanes' flops at SS (CL-8), came out
       39 ps later still once routed, 84 ps after the lanes' flops: 115.7 ps of ck_phy skew
       across the hierarchy, and the reset register 145.2 ps after the table SRAM's clock, whose
       write enable the reset now gates.
     - Medium
     - The top's ck_phy registers are set before the lanes' register target at the clock stage,
       which replaces CL-8's 25 ps after it; PR-13 gives the offset. The receive inputs' hold at
       FF, which CL-8 protected, had 51.6 ps on that layout.
     - The hierarchy skew and crossing-arrival reports at SS and FF, and hold at FF in trn_top
       and trn_top_36g.
   * - PR-11
     - The top's hold and fanout repairs at global route can hang buffers straight on an input
       port's net: scan_en met two hold buffers and a fanout buffer and no port buffer.
     - Medium
     - After each repair at global route and in the ECO, an input port whose net has more than one
       load, or no buffer or inverter, gets one buffer again beside its pin.
     - The port rule of the flat timing check.
   * - PR-12
     - Flat timing, with the lanes' own netlists and parasitics, read hold on the lanes' map
       writes into the map controls 8.8 ps worse than the top's timing with the lane views:
       -1.9 ps against +6.9 ps at FF.
     - Medium
     - The top's final check holds every path from a lane pin to 10 ps of hold, and the ECO pads
       such paths to 15 ps.
     - Flat timing at FF (``make timing-checks``).
   * - PR-13
     - Set 40 ps before the lanes' register target, the top's ck_phy registers came out at
       402.5 ps at SS, and the reset register launched 111.3 ps before the latest top ck_quarter
       registers that it resets (u_table_ctl.valid[55], 498.1 ps), over the 100 ps allowed at
       crossing flops. Its window is about 398 ps (those registers less 100 ps) to 470 ps (the
       table SRAM's clock plus 100 ps) at SS.
     - Medium
     - The top's ck_phy registers are set 15 ps before the target, which puts them near 427 ps
       at SS once routed.
     - The crossing-arrival and hierarchy skew reports at SS and FF (``make timing-checks``).
   * - PR-14
     - With PR-9's pads ahead of the gates, the pattern generators' ck_phy branch stood 9.1 ps
       after the free flops at the clock stage (3.6 ps on the first layout), and the seed loads
       from ck_quarter into it took 80 more hold buffers: the routed lane's cells filled 56.04%
       of its core, over the requirements' 56%.
     - Medium
     - The lane's hold repair keeps 8 ps beyond the SDC's uncertainty instead of 10, still over
       the 6 ps by which a block's hold has read worse in flat timing than alone: 1,344 hold
       buffers at global route instead of 1,437, and 55.87% routed.
     - The lane area check and flat hold at FF (``make timing-checks``).
