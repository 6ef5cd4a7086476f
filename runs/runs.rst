Runs
====

One row per run that reached a stage and decided something. Slack is at SS with 5% OCV and the locked uncertainty (hold at FF), from estimated parasitics before routing and from the sign-off command's extraction after it. Cells are standard cells without fill and taps unless the record says otherwise. A dash marks a figure that the run did not measure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - cells
     - area um2
     - record
   * - slice-k-sweep
     - slice
     - synthesis at K = 12 to 24
     - \-
     - \-
     - \-
     - \-
     - \-
     - 28,460 at K = 12
     - \-
     - k_sweep.rst
   * - slice-place-1
     - slice
     - placement, K = 16
     - -818
     - -583,000
     - \-
     - \-
     - \-
     - \-
     - \-
     - slice_scan_enable.rst
   * - slice-place-2
     - slice
     - placement, K = 12
     - 0 (worst path +132)
     - 0
     - \-
     - \-
     - \-
     - 26,266 synthesized
     - 4,034 placed
     - slice_scan_enable.rst, slice_outline.rst, slice_grid.rst
   * - slice-cts-1
     - slice
     - clock tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4,918 hold buffers
     - \-
     - slice_clock_tree.rst
   * - slice-signoff-1
     - slice
     - GDS and full sign-off
     - +27.6
     - 0
     - -12.9
     - 0
     - 0
     - 30,078 placed
     - 4,207
     - slice_signoff_1.rst
   * - slice-shift-held
     - slice
     - timing with test_mode held in shift
     - +27.6
     - 0
     - -12.9
     - \-
     - \-
     - \-
     - \-
     - shift_test_mode.rst
   * - ci-clean-clone
     - both
     - make ci from a clean clone: vector check, function checks with coverage and mutants, slice placement, early runs, floorplan check (9.6 minutes)
     - 0 (slice)
     - 0 (slice)
     - \-
     - \-
     - \-
     - 26,266 synthesized
     - 4,034 placed
     - this table
   * - top-place-1
     - top
     - global placement, no regions
     - -149
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top_placement.rst
   * - top-place-3
     - top
     - placement, band regions
     - -30.7
     - -396
     - \-
     - \-
     - \-
     - 26,459 spine
     - 3,955
     - top_placement.rst
   * - top-cts-1
     - top
     - H-tree, spine trees, repair
     - +4.9
     - 0
     - +10.0
     - \-
     - \-
     - +1,932 hold buffers
     - \-
     - top_htree.rst
   * - slice-clock-exp
     - slice
     - clock stage variants 0 to 10 on one placement; run 7 routed and extracted
     - +100.8 (run 7)
     - 0
     - +10.0 (run 7)
     - \-
     - 0 (run 7)
     - 27,525 (run 7)
     - \-
     - slice_clock_tree_2.rst
   * - slice-grt-2
     - slice
     - global routing with the tree builder's tree; stopped
     - \-
     - \-
     - -49.6
     - 0
     - \-
     - \-
     - \-
     - slice_clock_tree_2.rst
   * - top-route-1
     - top
     - detailed routing and fill on earlier slice views
     - +3.6 (global route)
     - 0
     - +9.7 (global route)
     - 0
     - 0
     - \-
     - 4,213 spine
     - top_route_1.rst
   * - slice-signoff-3
     - slice
     - GDS and full sign-off, script-built tree
     - +87.5
     - 0
     - +8.5
     - 0
     - 0
     - 27,530 placed
     - 3,971
     - slice_signoff_2.rst
   * - slice-signoff-4
     - slice
     - GDS and full sign-off, scan, slew and drop fixes
     - +72.2
     - 0
     - +6.8
     - 0
     - 0
     - 27,559 placed
     - 3,973
     - slice_signoff_2.rst
   * - slice-signoff-5
     - slice
     - sign-off of slice-signoff-4 with --record: SIGNOFF PASS
     - +72.2
     - 0
     - +6.8
     - 0
     - 0
     - 27,559 placed
     - 3,973
     - slice_signoff_2.rst
   * - top-route-2
     - top
     - routing and GDS on the signed-off slice's views
     - +5.0 (global route)
     - 0
     - +8.9 (global route)
     - 0
     - 0
     - 29,110
     - 4,229
     - top_signoff_1.rst
   * - top-signoff-1
     - top
     - full sign-off
     - -10.7
     - -10.7
     - +0.2
     - 0
     - 0 (346 windows)
     - 29,110
     - 4,229
     - top_signoff_1.rst
   * - top-route-3
     - top
     - routing and GDS with the fixes of top-signoff-1
     - -91.8 (global route)
     - -153 (global route)
     - +7.0 (global route)
     - 0
     - \-
     - 30,657
     - 4,311
     - top_signoff_2.rst
   * - top-signoff-2
     - top
     - full sign-off
     - -105.8
     - -1,254
     - +6.3
     - 0
     - 2 (one spot)
     - 30,657
     - 4,311
     - top_signoff_2.rst
   * - flat-1
     - both
     - flat timing and clock figures on the extracted top-signoff-2 and slice-signoff-5 (checks/)
     - -105.8
     - -1,254
     - +6.3
     - \-
     - \-
     - 251,129 flat
     - 36,097 flat
     - top_signoff_2.rst
   * - ir-exp-1
     - top
     - power and drop on a copy of top-route-3 with the slice's M1 and M2 pin shapes removed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top_signoff_2.rst
   * - ci-clean-clone-2
     - both
     - make ci from a clean clone with an empty environment after the slice sign-off and the top's runs (8.8 minutes)
     - 0 (slice)
     - 0 (slice)
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - top-exp-1
     - top
     - routing without the flow SDC's slew and fanout limits; sign-off of slack, clocks and electrical only
     - -12.0
     - -40
     - +6.5
     - 0
     - \-
     - \-
     - \-
     - top_slew_limits.rst
   * - slice-signoff-6
     - slice
     - whole sign-off again on the unchanged slice GDS with the locked outline goals; SIGNOFF PASS
     - +72.2
     - 0
     - +6.8
     - 0
     - 0
     - 27,559
     - 3,973
     - signoff.csv
   * - flat-2
     - both
     - flat timing of top-signoff-2 with the slice budgets per copy: spine side up to 478 ps against 150
     - -105.8
     - -1,254
     - +6.3
     - \-
     - \-
     - \-
     - \-
     - this table
   * - views-1
     - top
     - top LEF, Liberty at SS, TT and FF and mode SDCs from top-signoff-2's database; arcs within 2 ps of flat timing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - doc/integration.rst
   * - ir-own-1
     - top
     - checks/top_ir.py on top-signoff-2: 2.19% VDD, 1.95% VSS at the top, 1.82% and 1.98% with the slice's own drop
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - wells-1
     - both
     - checks/wells.py on both levels' GDS: 315 and 3,836 n-wells, none without a tap
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - top-route-4
     - top
     - band regions with their gates, leaf copies, no slew limit in the flow SDC; routed with no violation
     - +25.5 (grt)
     - 0 (grt)
     - +10.0 (grt)
     - 0
     - 0
     - \-
     - \-
     - top_eco.rst
   * - top-eco-1 to top-eco-4
     - top
     - ECO trials on the routed top: extraction in the session, guides, memory, DRT-1231
     - -73.2 (before)
     - -404 (before)
     - +4.3 (before)
     - \-
     - \-
     - \-
     - \-
     - top_eco.rst
   * - mutants-top-2
     - top
     - bench and mutants with the table case's new lane 2 pattern: 29 of 30 caught
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - ci-clean-clone-3
     - both
     - make ci from a clean clone with an empty environment after the top's flow changes (9.8 minutes)
     - 0 (slice)
     - 0 (slice)
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - closure-1
     - both
     - make signoff from a clean clone of afb69ee with an empty build folder: slice SIGNOFF PASS, top FAIL on slack, slew, stale rows and the tool rows (2 h 26 min)
     - -2.7
     - -4.2
     - +8.1
     - 0
     - 0
     - 30,807 (spine)
     - 4,306
     - closure_1.rst
   * - top-eco-6
     - top
     - second ECO round on closure-1's database; sign-off of slack, electrical and clocks only
     - +15.4
     - 0
     - +8.0
     - \-
     - \-
     - \-
     - \-
     - closure_1.rst
   * - ir-own-2
     - top
     - checks/top_ir.py with offset via pads joined, on closure-1's layout: 1.43% VDD, 1.33% VSS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - slice-release-1
     - slice
     - signoff run --release on the signed-off slice: SIGNOFF PASS, 29 passed
     - +72.2
     - 0
     - +6.8
     - 0
     - 0
     - 27,559
     - 3,973
     - this table
   * - top-eco-7
     - top
     - third ECO round, slew repaired under the flow SDC with a 10% margin; sign-off of slack, electrical and clocks only: 3 slew pins at SS
     - +14.8
     - 0
     - +8.9
     - \-
     - \-
     - \-
     - \-
     - top_eco.rst
   * - top-release-1
     - top
     - signoff run --release on closure-1's database with the updated pending rows: SIGNOFF FAIL, 25 passed; failed ir and lvs (tool rows), slack, electrical, record
     - -2.7
     - -4.2
     - +8.1
     - 0
     - 0
     - 30,807 (spine)
     - 4,306
     - this table
   * - ci-clean-clone-4
     - both
     - make ci from a clean clone of 4db31f7 with an empty environment (10.1 minutes)
     - 0 (slice)
     - 0 (slice)
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - tools-retry-1
     - top
     - signoff 1.6d, --only ir,lvs on closure-1's database: drop 8.0629% VDD and 8.304% VSS, wells 2152 n-wells without a tap, unchanged from run closure-1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - eco-est-1
     - top
     - repair of top-eco-7 again with placement estimates under the extraction, no database written: no EST-0027, 12 slew nets repaired, place10472/A left at 330.7 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top_eco.rst
   * - eco-est-2
     - top
     - as eco-est-1 with the halfway buffers: 7 long nets split, test_mode left to repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top_eco.rst
   * - closure-2
     - both
     - make signoff on a clean clone of bb12843: two ECO rounds, -31.8 ps to +12.1 ps and 59 to 0 slew misses in the ECO's extraction; stopped at the final stage on 5 overlaps of resized cells (DPL-0033)
     - +12.1
     - 0
     - +8.8
     - 0
     - \-
     - \-
     - \-
     - closure_2.rst
   * - ci-clean-clone-5
     - both
     - make ci from a clean clone of bb12843 with an empty environment (10.0 minutes)
     - 0 (slice)
     - 0 (slice)
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - top-budget-1
     - top
     - scratch top on the signed-off slice with a budget view for placement, tree and global route: -43.5 ps on the budget view at global route, -39.9 ps on the real views after two ECO rounds; stopped at the final stage (DPL-0033)
     - -39.9
     - -154.4
     - +8.6
     - 0
     - \-
     - \-
     - \-
     - top_budget.rst
   * - top-budget-2
     - top
     - as top-budget-1 with own delayed leaves for the lane port registers: -20.6 ps on the budget view at global route, +2.4 ps on the real views after two ECO rounds, not signed off
     - +2.4
     - 0
     - +8.9
     - 0
     - \-
     - \-
     - \-
     - top_budget.rst
   * - closure-3
     - both
     - make signoff on a clean clone of 0149dae (3 hours): slice SIGNOFF PASS; top setup and hold met, 3 slew misses, the two tool rows and a stale pending row; flat timing fails on the slice budgets
     - +6.1
     - 0
     - +9.2
     - 0
     - 0
     - 30,612 (spine)
     - 4,301
     - closure_3.rst
   * - top-pending-1
     - top
     - signoff run --only slack,electrical,ir,lvs,record on closure-3's database with the updated pending rows: slack passes (30 of 30), electrical, ir, lvs and record open, no item fails
     - +6.1
     - 0
     - +9.2
     - \-
     - \-
     - \-
     - \-
     - this table
   * - views-2
     - both
     - make views from the clean checkout of closure-3 (commit 0149dae): every stage up to date, the top's LEF, Liberty and SPEF at SS, TT and FF and the SDC of each mode written in 137 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - ci-clean-clone-6
     - both
     - make ci from a clean clone of 95b8b10 with an empty environment (9.4 minutes)
     - 0 (slice)
     - 0 (slice)
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - top-budget-2-flat
     - both
     - signoff run --only slack,electrical on top-budget-2's database (both pass) and make flat-timing: flat setup and hold met, in_* 161.6 ps and section_ready 150.1 ps against 150 ps, the other budgets met
     - +2.4
     - 0
     - +8.9
     - \-
     - \-
     - \-
     - \-
     - top_budget.rst
   * - slice-shift-sdc-1
     - slice
     - signoff run --only slack with the test ports at 4,000 ps in shift: passes
     - +72.2
     - 0
     - +6.8
     - \-
     - \-
     - \-
     - \-
     - top_budget.rst
   * - top-budget-3
     - top
     - tree and global route of the closure-4 flow on top-budget-2's placement: port registers within 6.0 ps of target, -12.7 ps after the tree and -5.7 ps (tns -324) at global route on the budget view; stopped during detailed routing once closure-4 had reached the same global route bit for bit
     - -5.7
     - -324
     - +9.1
     - 0
     - \-
     - \-
     - \-
     - top_budget.rst
   * - closure-4
     - both
     - make signoff from a clean checkout of a357e10: slice to GDS, top to detailed routing, where it ended when its machine was replaced; its placement, tree and global route equal top-budget-3's byte for byte
     - -5.7
     - -324
     - +9.1
     - 0
     - \-
     - 30,670
     - \-
     - closure_5.rst
   * - slice-release-2
     - slice
     - signoff run --release on closure-5's slice: SIGNOFF PASS, 29 passed, with the same figures as closure-3's slice
     - +72.2
     - 0
     - +6.8
     - 0
     - 0
     - 27,559
     - 3,973
     - closure_5.rst
   * - closure-5
     - both
     - make signoff from a clean checkout of f801da5: slice SIGNOFF PASS; top SIGNOFF FAIL on slack alone (lane 6's ready path), electrical passes, ir and lvs open on their tool rows; every slice port budget met in flat timing
     - -21.4
     - -375.5
     - +8.9
     - 0
     - 0
     - 30,927
     - 4,343
     - closure_5.rst
   * - grt-res-aware-1
     - top
     - global routing of closure-5's tree database with -resistance_aware -critical_nets_percentage 10: one net of lane 6's ready path moved to M7, the rest stayed on M3 and M5; budget view
     - -2.6
     - -11.0
     - +9.8
     - 0
     - \-
     - \-
     - \-
     - closure_5.rst
   * - eco-split-1
     - top
     - fourth and fifth ECO round on a copy of closure-5's round-3 database, each first splitting every extracted wire of more than 25 ps on a path within 10 ps of failing: control word endpoints -7.9 ps, the symbol table branch worse
     - -32.3
     - -71.1
     - +9.1
     - \-
     - 0
     - \-
     - \-
     - closure_5.rst
   * - views-3
     - top
     - make views on closure-5's databases: top LEF, Liberty at SS, TT and FF (clock tree paths 412.1 to 482.5 ps at SS, 280.3 to 328.4 ps at FF), SPEF and mode SDCs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - closure_5.rst
   * - top-release-2
     - top
     - signoff run --release on closure-5's database: SIGNOFF FAIL, 26 passed; failed ir, lvs (tool rows), slack and record, since --release counts open rows as failures
     - -21.4
     - -375.5
     - +8.9
     - 0
     - 0
     - 30,927
     - 4,343
     - closure_5.rst
   * - top-skid-clock-1
     - top
     - tree to ECO on closure-5's placement with every lane's skid register one buffer earlier: every ready path met before the ECO (lane 6 +57.4 ps), but the in_ready budget view missed by up to 22.3 ps on lanes 0 and 1; -6.6 ps on one north band endpoint after the first ECO round, where it was stopped; not in the flow
     - -6.6
     - -6.6
     - +9.2
     - \-
     - \-
     - \-
     - \-
     - top_skid_clock.rst
   * - top-skid-clock-2
     - top
     - tree and global routing on closure-5's placement with the skid register rule at 100 ps (lanes 4 to 7 moved, lanes 4 and 5 by 35.7 and 39.0 ps, as much as their in_ready margin) and at 50 ps (lanes 6 and 7 only)
     - -4.32
     - -111.6
     - +10.0
     - 0
     - \-
     - \-
     - \-
     - closure_6.rst
   * - closure-6
     - both
     - make signoff from a clean checkout of 22c7517, lowest row's skid registers one buffer earlier: slice SIGNOFF PASS; top SIGNOFF FAIL on clocks (99.9 ps clock slew at TT on a moved register) and electrical (37 pins after the third ECO round), setup -20.0 ps open; flat timing misses section_ready at slice 5 by 2.7 ps
     - -20.0
     - -71.4
     - +8.6
     - 0
     - 0
     - 31,232
     - 4,367
     - closure_6.rst
   * - lane-ready-1
     - top
     - lane pipe with a skid pair on every second row register, from synthesis through the ECO (two rounds) on closure-6's slice; signoff run --only slack,electrical,clocks passes every item but the stale pending row; flat timing misses the in_* budget at slice 2 by 3.4 ps
     - +10.1
     - 0
     - +8.4
     - 0
     - \-
     - 28,306 placed
     - \-
     - lane_ready.rst
   * - tree-guides-1
     - top
     - lane-ready-1's placement through the clock stage with the trunk in its own column, global routing with the tree's own guides and detailed routing; taps spread 3.7 ps after routing (20.3 ps in lane-ready-1 on the same extraction), tree nets on M6 and M7
     - +18.8
     - \-
     - \-
     - 0
     - 0
     - \-
     - \-
     - tree_guides.rst
   * - closure-7
     - both
     - make signoff from a clean checkout of 08feff0 (lane input budget and ECO rule, no tree guides), stopped in the second ECO round; section_ready of slice 4 at 152.9 ps outside after the first round, a new reset path to lane 7 at -21.1 ps
     - -21.1
     - -27.6
     - +8.4
     - 0
     - 0
     - 28,351 placed
     - \-
     - closure_7.rst
   * - closure-8
     - both
     - make signoff from a clean checkout of a567165, resumed at the final stage after the ECO stage's shell finished (runs/closure_8.rst): slice SIGNOFF PASS; top SIGNOFF FAIL on rtl (513 registers of the lane pipes and symbol table), ir and lvs open; flat timing misses section_ready at slice 4 by 1.8 ps, skew 67.7 ps, tap spread 6.0 ps
     - +4.9
     - 0
     - +9.0
     - 0
     - 0
     - 32,400
     - 4,582
     - closure_8.rst
   * - rtl-names-1
     - top
     - synthesis with the arrays mapped first, floorplan, and the command's rtl item alone on that database: no register differs (513 in closure-8)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24,364 from synthesis
     - \-
     - rtl_names.rst
   * - sready-probe-1
     - top
     - closure-8's final database in a timing session at SS, the return port register's master swapped: section_ready of slice 4 arrives 19.4 ps earlier with the SLVT flop
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rtl_names.rst
   * - closure-9
     - both
     - make signoff on a clean clone of 10201ce in one make: slice SIGNOFF PASS; top SIGNOFF OPEN with 27 passed, open ir and lvs (tool rows) and record; two ECO rounds; every project check passes, flat setup +5.6 ps, hold +6.8 ps at FF, section_ready 19.1 ps inside its budget
     - +5.6
     - 0
     - +8.9
     - 0
     - 0
     - 31,462
     - 4,483
     - closure_9.rst
   * - record-top-1
     - top
     - signoff run --record on closure-9's databases in its own folder: the same verdicts as closure-9, and the top's 15 figures written to runs/signoff.csv
     - +5.6
     - 0
     - +8.9
     - 0
     - 0
     - \-
     - 4,483
     - closure_9.rst
   * - closure-10
     - both
     - make signoff on a clean clone of 2d337b3 in one make, with lanes 6 and 7's third row pair and the return advance's own reset register: slice SIGNOFF PASS; top SIGNOFF FAIL on the record of closure-9 alone, open ir and lvs (tool rows); two ECO rounds; every project check passes, least spine one-cycle path 55.7 ps (14.9 ps in closure-9)
     - +29.1
     - 0
     - +9.1
     - 0
     - 0
     - 32,113
     - 4,572
     - closure_10.rst
   * - return-pair-1
     - top
     - closure-10's RTL with a skid pair on the first return row below slices 0 and 1, to global routing: the return advance of slice 0 144.1 ps on the placement estimate (90.6 ps in closure-10); not taken
     - -6.95
     - -24.2
     - +9.7
     - 0
     - \-
     - 25,401 from synthesis
     - \-
     - closure_10.rst
   * - record-top-2
     - top
     - signoff run --record on closure-10's databases in its own folder: the same verdicts and figures as closure-10, open only ir and lvs (tool rows), and the top's 15 figures written to runs/signoff.csv
     - +29.1
     - 0
     - +9.1
     - 0
     - 0
     - \-
     - 4,572
     - closure_10.rst
   * - spares-1
     - both
     - first forms of the spare stage on closure-10's synthesis: slice sign-off twice (hold at FF +1.4 ps with a corner group at the head of chain 0, +6.4 ps with the kept pattern), top to the tree stage (155 groups with the first pattern; with 55, spare flops as the tree builder's sinks gave 110.7 ps of spine skew, 70.6 ps once hung on the nearest leaf after the tree)
     - -11.8
     - -459.0
     - +9.9
     - \-
     - \-
     - 28,434 placed
     - \-
     - spares_1.rst
   * - spares-2
     - both
     - whole run with spare groups (20 in the slice, 55 in the spine), signoff --record at both levels: slice SIGNOFF PASS, top SIGNOFF OPEN with only ir and lvs (tool rows), both rows of runs/signoff.csv written; two ECO rounds; every project check passes
     - +23.4
     - 0
     - +9.3
     - 0
     - 0
     - 32,579
     - 4,640
     - spares_2.rst
   * - release-1.1
     - both
     - make signoff THREADS=8 TOP_THREADS=8 on a clean clone of 42b5aa4 with an empty build folder, 3 h 42 min: slice SIGNOFF PASS; top SIGNOFF OPEN with only ir and lvs (tool rows), record passing at both levels; every project check passes; the same figures as spares-2
     - +23.4
     - 0
     - +9.3
     - 0
     - 0
     - 32,579
     - 4,640
     - release_1_1.rst
   * - slice-release-2
     - slice
     - signoff run --release on release-1.1's slice: SIGNOFF PASS, 29 passed
     - +88.5
     - 0
     - +6.4
     - 0
     - 0
     - 27,740
     - 3,995
     - release_1_1.rst
   * - top-release-3
     - top
     - signoff run --release on release-1.1's top: SIGNOFF FAIL, 28 passed; failed only ir and lvs, the tool rows, which --release counts as failures
     - +23.4
     - 0
     - +9.3
     - 0
     - 0
     - 32,579
     - 4,640
     - release_1_1.rst
   * - drc-seeds-1
     - both
     - signoff run --only drc with seeds 1 to 4 at each level on release-1.1's databases: 0 judged markers in each sample (40 of 198 windows in the slice, 346 of 1,728 in the top)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - release_1_1.rst
   * - views-4
     - both
     - make views on release-1.1's build after the top's SPEF check left open spare outputs out; Liberty arcs within 2 ps of flat timing, except the earliest egress output, 12.0 ps sooner at FF than the view's single table
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1_1.rst
   * - ci-clean-clone-7
     - both
     - make ci through .ci/run from a clean clone of 6c7fce8 with an empty environment (15.1 minutes, beside the drc samples of drc-seeds-1)
     - 0 (slice)
     - 0 (slice)
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - eco-try-1
     - top (release 1.2)
     - first metal-only patch on release-1.1's build, sign-off in full: routing and drc failed on ten M3 corner spacing faults between patch nets and held wires; equiv, rtl and frozen passed
     - +23.4
     - 0
     - +9.3
     - 0
     - 10 (M3.S.6)
     - 32,579
     - 4,639.5
     - eco_patch.rst
   * - eco-signoff-2
     - top (release 1.2)
     - patch routed with held shapes as obstructions, post-route check 0 new markers; sign-off open only on ir and lvs (tool rows), record failed for want of a row
     - +23.4
     - 0
     - +9.3
     - 0
     - 0
     - 32,579
     - 4,639.5
     - eco_patch.rst
   * - eco-record-1
     - top (release 1.2)
     - ``--record`` on the same build: SIGNOFF OPEN, 28 passed, only ir and lvs open; wrote the row of bsc_top_eco
     - +23.4
     - 0
     - +9.3
     - 0
     - 0
     - 32,579
     - 4,639.5
     - eco_patch.rst
   * - eco-views-1
     - top (release 1.2)
     - make eco-views on the patched top of eco-signoff-2: Liberty at SS, TT and FF, func and shift SDCs and SPEF; the LEF written again equals release 1.1's byte for byte
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - eco-checks-1
     - top (release 1.2)
     - make checks-eco on the patched top of eco-signoff-2, from build/checks_eco: scan shift, four-state reset simulation, figures, wells, spares with the 15 used, flat timing, clock figures, spine paths, top drop and patch windows all pass with release 1.1's figures; 23 of the 346 drc windows hold the patch's wires
     - +23.4
     - 0
     - +6.4 (flat)
     - 0
     - \-
     - 32,579
     - 4,639.5
     - this table
   * - ci-clean-clone-8
     - both
     - make ci through .ci/run from a clean clone of be35b0a with an empty environment, release 1.2's function checks included (22.5 minutes)
     - 0 (slice)
     - 0 (slice)
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - release-1.2
     - both
     - make signoff THREADS=8 TOP_THREADS=8 on a clean clone of 36a324a with an empty build folder, 4 h 11 min: slice SIGNOFF PASS; top and patched top SIGNOFF OPEN with only ir and lvs (tool rows), record passing at all three; every project check passes on both tops; --release on the patched top fails on ir and lvs only; 23 drc windows hold the patch
     - +23.4
     - 0
     - +9.3
     - 0
     - 0
     - 32,579
     - 4,639.5
     - release_1_2.rst
   * - ci-clean-clone-9
     - both
     - make ci through .ci/run from a clean clone of fa7e75a with an empty environment (23.8 minutes)
     - 0 (slice)
     - 0 (slice)
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - k24-synth-1
     - derivative slice
     - synthesis of the slice RTL at K = 24 with LVT, RVT and SLVT: 27.7% SLVT, over the cap
     - \-
     - \-
     - \-
     - \-
     - \-
     - 29,840
     - \-
     - k24_first_pass.rst
   * - k24-synth-2
     - derivative slice
     - synthesis of bsc_slice_k24 with LVT and RVT only: 0 SLVT, list 8,118 cells
     - \-
     - \-
     - \-
     - \-
     - \-
     - 29,846
     - \-
     - k24_first_pass.rst
   * - k24-place-1
     - derivative slice
     - placement at 108.432 um: 51.56% at the start of placement
     - +97.0
     - 0
     - \-
     - \-
     - \-
     - 31,354
     - 4,275.5 at the start
     - k24_first_pass.rst
   * - k24-place-2
     - derivative slice
     - placement at 107.136 um: 52.97% at the start; loop +259.0 ps, keys +81.5 ps
     - +72.9
     - 0
     - \-
     - \-
     - \-
     - 31,313
     - 4,275.5 at the start
     - k24_first_pass.rst
   * - k24-slice-route-1
     - derivative slice
     - tree, routing and GDS at 4 threads; loop +223.9 ps, keys +41.3 ps on the flow's extraction
     - +41.3
     - 0
     - +9.5 (global route)
     - 0
     - 0
     - 31,184
     - 4,442.3
     - k24_first_pass.rst
   * - k24-slice-signoff-1
     - derivative slice
     - signoff run: 28 passed, record failed (no row yet)
     - +41.3
     - 0
     - +4.2
     - 0
     - 0
     - 31,184
     - 4,442.3
     - k24_first_pass.rst
   * - k24-function-1
     - derivative, both levels
     - --only lock,design,bench,coverage,mutants at both levels and make k24-bench-k12: 100% coverage, mutants 50 of 50 (slice) and 49 of 50 (top), 23 of 23 runs fail on K = 12
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - k24_first_pass.rst
   * - release-rebuild-1
     - both
     - make top-gds and make eco-layout at 8 threads from a clean clone of f3f9d62 (flow and checks generalized for the derivative), 2 h 20 min beside the derivative's top: netlists and DEFs of the slice, frozen top and patched top equal to release-1.2's, GDS without XOR difference
     - +23.4
     - 0
     - +9.3
     - 0
     - 0
     - 32,579
     - 4,639.5
     - release_rebuild.rst
   * - k24-slice-record-1
     - derivative slice
     - signoff run --record: SIGNOFF PASS, row of runs/signoff.csv written
     - +41.3
     - 0
     - +4.2
     - 0
     - 0
     - 31,184
     - 4,442.3
     - k24_first_pass.rst
   * - k24-top-route-1
     - derivative top
     - synthesis to GDS at 7 threads beside release-rebuild-1: global routing took the tree's rule off 9 nets; ECO round 2 +13.9 ps, +5.8 ps
     - +13.9
     - 0
     - +5.8
     - 0
     - 0
     - 32,990
     - 4,667.1
     - k24_first_pass.rst
   * - k24-top-signoff-1
     - derivative top
     - signoff run -j 7: 27 passed; ir and lvs (tool rows) and record (no row) failed
     - +14.1
     - 0
     - +5.8
     - 0
     - 0
     - 32,990
     - 4,667.1
     - k24_first_pass.rst
   * - k24-checks-1
     - derivative, both levels
     - make checks-k24: every check passes but the tap spread, 24.9 ps against 20; flat +17.7 ps, +4.2 ps
     - +17.7 (flat)
     - 0
     - +4.2 (flat)
     - \-
     - \-
     - \-
     - \-
     - k24_first_pass.rst
   * - k24-top-grid-1
     - derivative top
     - floorplan to global route with the upright straps counted from release 1.1's die middle: no overflow, no rule taken off
     - -10.3 (global route)
     - \-
     - +9.0
     - 0
     - \-
     - \-
     - \-
     - k24_first_pass.rst
   * - ci-clean-clone-10
     - both
     - make ci through .ci/run from a clean clone of 51dc29c with an empty environment, the derivative's checks beside release 1.x's (21.1 minutes)
     - 0 (slice)
     - 0 (slice)
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - release-1.3-slice
     - slice
     - make gds THREADS=8 and signoff run signoff/bsc_slice.toml -j 3 from the tree of 68ca218 into an empty build folder: SIGNOFF PASS, 29 passed, record passes with every figure of release 1.1's row
     - +88.5
     - 0
     - +6.4
     - 0
     - 0
     - 26,258 synthesized
     - 3,994.5
     - release_1_3.rst
   * - spine-mend-bench-1
     - top
     - range run of both top benches with the lane pipe of 3af42e7 (BENCH FAIL at K = 12 and 24, lanes 0 and 1) and with the mended one (all 12 runs pass at both K)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - spine_mends.rst
   * - scan-func-1
     - top
     - make scan-func on the placement by the place step of 3af42e7 (fails: scan_out[35:32] unknown in func) and by the mended step, release and derivative (36 of 36 constant)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - spine_mends.rst
   * - ci-clean-clone-11
     - both
     - make ci THREADS=2 K24_CI_THREADS=2 from a clean clone of 75954cd with an empty environment, beside both tops' layout runs (33.1 minutes); release and derivative function checks, both early runs on the tops' netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - this table
   * - release-1.3
     - top
     - make top-gds THREADS=8 TOP_THREADS=8 from 68ca218 and 7cc2039: placement, tree, global and detailed route (0 violations), repair rounds 1 and 2; round 3 and sign-off not run
     - -4.6
     - -9.8
     - +9.0
     - 0
     - 0 (router)
     - 24,901 synthesized, 28,478 placed
     - \-
     - release_1_3.rst
   * - k24-top-pass-2
     - top
     - bsc_top_k24 on release 1.3's RTL at 7 threads beside release-1.3: straps from release 1.1's die middle, no tree rule taken off at global route, routed, repair round 1; round 2, final and sign-off not run
     - +4.3
     - 0
     - +8.6
     - 0
     - 0 (router)
     - 24,901 synthesized, 28,430 placed
     - \-
     - release_1_3.rst
   * - release-1.3-2
     - top
     - make top-gds THREADS=8 TOP_THREADS=8 from 49d7d4b with the repair rounds of 7d587d0 on a new machine: the slice signed off again, the top as in release-1.3 through routing, repair round 1 with the wide-fanout split; stopped by the machine's shutdown in round 2
     - -7.8
     - -7.8
     - +8.5
     - 0
     - 0 (router)
     - 24,901 synthesized, 28,478 placed
     - \-
     - release_1_3_2.rst
   * - release-1.3-3
     - top
     - make top-gds THREADS=8 TOP_THREADS=8 from f9b0c75 on a new machine, port skid registers in the port strips: routed, two repair rounds, final, GDS, the command and make checks; skew over both levels missed
     - +11.3
     - 0
     - +8.8
     - 0
     - 0 (router)
     - 24,901 synthesized, 28,596 placed
     - 4,766.3
     - release_1_3_3.rst
   * - k24-top-pass-2b
     - top
     - bsc_top_k24 from f9b0c75 at 7 threads beside release-1.3-3: routed, two repair rounds, final, GDS, the command (record row written) and make checks-k24, every check passed
     - +37.8
     - 0
     - +6.6
     - 0
     - 0 (router)
     - 24,901 synthesized, 28,636 placed
     - 4,642.8
     - release_1_3_3.rst
   * - slice-rebuild-3
     - both slices
     - make gds of bsc_slice (8 threads) and bsc_slice_k24 (4 threads) on a new machine, and the command on each
     - +88.5, +41.3
     - 0
     - +6.4, +4.2
     - 0
     - 0
     - as recorded
     - 3,994.5, 4,442.3
     - release_1_3_3.rst
   * - release-1.3-4
     - top
     - make top-gds THREADS=8 TOP_THREADS=8 from b3173fe on a new machine, finer partition stages and leaf trim in the tree: routed, repair round 1; skew over both levels 96.5 ps on the routed database (probe); round 2 killed for memory beside a CI run
     - -20.6
     - -38.9
     - +8.9
     - 0
     - 0 (router)
     - 24,901 synthesized, 28,596 placed
     - \-
     - release_1_3_4.rst
   * - k24-top-pass-3
     - top
     - bsc_top_k24 from b3173fe at 7 threads beside release-1.3-4: routed, two repair rounds; final stage unfinished at the session's end
     - +12.5
     - 0
     - +8.9
     - 0
     - 0 (router)
     - 24,901 synthesized, 28,636 placed
     - \-
     - release_1_3_4.rst
   * - slice-rebuild-4
     - both slices
     - make gds of bsc_slice (8 threads) and bsc_slice_k24 (4 threads) on a new machine, and the command on each
     - +88.5, +41.3
     - 0
     - +6.4, +4.2
     - 0
     - 0
     - as recorded
     - 3,994.5, 4,442.3
     - release_1_3_4.rst
   * - k24-top-pass-3b
     - top
     - bsc_top_k24 of k24-top-pass-3: final, GDS and the command; failed only the port skew, lane 7's register 50.4 ps after the mean clock arrival at FF against 50
     - +12.5
     - 0
     - +8.9
     - 0
     - 0 (router)
     - 24,901 synthesized, 28,636 placed
     - 4,775.5
     - release_1_3_5.rst
   * - release-1.3-4b
     - top
     - release 1.3's second repair round again from release-1.3-4's first, at 8 threads; final, GDS and the command; failed only the port skew, 51.9 ps at TT and 55.9 ps at FF
     - +10.4
     - 0
     - +7.9
     - 0
     - 0 (router)
     - 24,901 synthesized, 28,596 placed
     - 4,772.1
     - release_1_3_5.rst
   * - release-1.3-5a
     - top
     - port clock stage on release-1.3-4b, first version (setup kept 10 ps in hand): repeater for 11 late leaves, repair and reroute; setup missed after the reroute
     - -2.7
     - -2.8
     - +8.9
     - 0
     - 0 (router)
     - \-
     - \-
     - release_1_3_5.rst
   * - release-1.3-5
     - top
     - port clock stage of commit 429bfd7 on release-1.3-4b at 8 threads, final, GDS and the command (record row written): every item passed but the two tool: rows, port registers 21.5 ps after the mean at FF
     - +10.5
     - 0
     - +7.7
     - 0
     - 0 (router)
     - 24,901 synthesized, 28,596 placed
     - 4,784.3
     - release_1_3_5.rst
   * - k24-top-pass-4
     - top
     - port clock stage of commit 429bfd7 on k24-top-pass-3b at 7 threads beside release-1.3-5, final, GDS and the command (record row written): every item passed but the two tool: rows, port registers 31.9 ps after the mean at FF
     - +13.6
     - 0
     - +9.2
     - 0
     - 0 (router)
     - 24,901 synthesized, 28,636 placed
     - 4,795.0
     - release_1_3_5.rst
   * - release-1.3-6
     - top
     - make signoff on a clean clone of fa9eb0a with an empty build folder, both lines side by side: slices to GDS, release 1.3's top through both repair rounds with the figures of runs release-1.3-4 and release-1.3-5 at every stage; skew over both levels 96.5 ps on the routed database (probe); stopped in the port clock stage at the session's end
     - +10.4
     - 0
     - +8.4
     - 0
     - 0 (router)
     - 24,901 synthesized
     - \-
     - release_1_3_6.rst
   * - release-1.3-6-k24
     - top
     - bsc_top_k24 in the same make signoff at 7 threads: routed, repair round 1 with run release-1.3-4's figures; stopped in round 2 at the session's end
     - -4.0
     - -4.0
     - +8.9
     - 0
     - 0 (router)
     - \-
     - \-
     - release_1_3_6.rst
   * - release-1.3-7-slices
     - slice
     - the command on both slices in make signoff's run release-1.3-7 (-j 2, own output folders): SIGNOFF PASS on both, power 46.421 mW (release 1.3) and 46.802 mW (derivative), which with the tops' own 23.232 and 24.154 mW give the tops' recorded 394.6 and 398.57 mW
     - +88.5 / +41.3
     - 0
     - +6.4 / +4.2
     - 0
     - 0
     - 26,258 / 29,838 synthesized
     - 3,994.5 / 4,442.3
     - release_1_3_7.rst
   * - release-1.3-7
     - top
     - make signoff on a clean clone of 4c5cb07 (slice command before top command) with an empty build folder, both lines side by side: slices to GDS, release 1.3's top through both repair rounds with the figures of runs release-1.3-4 to release-1.3-6 at every stage; stopped in the port clock stage at the session's end, before the command at the tops
     - +10.4
     - 0
     - +8.4
     - 0
     - 0 (router)
     - 24,901 synthesized
     - \-
     - release_1_3_7.rst
   * - release-1.3-7-k24
     - top
     - bsc_top_k24 in the same make signoff at 7 threads: routed, repair round 1 with run release-1.3-4's figures; stopped in round 2 at the session's end
     - -4.0
     - -4.0
     - +8.9
     - 0
     - 0 (router)
     - \-
     - \-
     - release_1_3_7.rst
   * - release-1.3-8
     - top
     - make signoff on a clean clone of a413600 with an empty build folder on a new machine, the derivative held for 82 minutes: release 1.3's top routed alone in 69 min, both repair rounds and the port clock stage's repeater with the figures of runs release-1.3-4 to release-1.3-7; stopped in the port clock stage's reroute at the session's end, before the command at the tops
     - +10.4
     - 0
     - +8.4
     - 0
     - 0 (router)
     - 24,901 synthesized
     - \-
     - release_1_3_8.rst
   * - release-1.3-8-k24
     - top
     - bsc_top_k24 in the same make signoff at 7 threads: routed, repair round 1 with run release-1.3-4's figures; stopped in round 2 at the session's end
     - -4.0
     - -4.0
     - +8.9
     - 0
     - 0 (router)
     - \-
     - \-
     - release_1_3_8.rst
