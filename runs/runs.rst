Runs
====

Slow-corner figures are at SS 0.63 V 100 C with 5% OCV, 10% on the memories and 32 ps of setup uncertainty, on ideal clocks and placement parasitics (the flow's timing check, ``make timing``). Hold at placement is before the clock tree and before hold repair. Figures that rest on the memories are estimates, because the memories have only a typical Liberty view.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold, slow and fast (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - 0bcb00a (4 lanes)
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 88,291 synthesized
     - 24,878 with memories
     - r01_trial_synthesis
   * - 2
     - 0bcb00a (4 lanes)
     - placement
     - -102
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
     - not kept
     - r02_placement
   * - 3
     - 328adba before the product change (3 lanes)
     - placement
     - -1.3
     - -1.3
     - 13.0 and -15.0
     - not routed
     - not routed
     - 69,367 synthesized
     - 20,776 with memories
     - r02_placement
   * - 4
     - 3a8febb (3 lanes)
     - placement
     - +99.7
     - 0
     - 12.6 and -15.0
     - not routed
     - not routed
     - 74,231 synthesized, 77,074 placed and 8,131 taps
     - 23,414 placed, 47% of the core
     - r02_placement
   * - 5
     - 3a8febb (3 lanes)
     - clock tree
     - -25.2
     - not kept
     - repaired, 7,779 hold buffers
     - not routed
     - not routed
     - 77,074 placed before the tree
     - 49.5% of the core after the tree
     - r03_clock_tree
   * - 6
     - d12926e (3 lanes, frozen)
     - sign-off of the routed database
     - +27.6 (sign-off, SS)
     - 0
     - -0.1 and -4.7 (sign-off, SS and FF), 12,483 hold buffers
     - 0
     - 0 router violations, DRC and LVS pass
     - 73,651 synthesized, 97,566 placed
     - 12,929 cells and 12,112 memories, 50.6% of the core
     - r04_first_full_pass
   * - 7
     - d12926e (3 lanes, frozen)
     - clock tree, stopped in global route
     - not kept
     - not kept
     - repaired to 10 ps, 9,463 hold buffers
     - not routed
     - not routed
     - 73,669 synthesized
     - not kept
     - r05_closure
   * - 7b
     - d12926e (3 lanes, frozen)
     - sign-off of the stock final database; ECO round stopped in its route
     - +47.2 (sign-off, SS)
     - 0
     - +3.0 and -6.1 (sign-off, SS and FF, 44 endpoints), 5,342 hold buffers
     - 0
     - 0 router violations, DRC and LVS pass
     - 73,651 synthesized, 87,384 with signal pins in the final database
     - 12,285 um2 of cells
     - r05_closure
   * - 8
     - d12926e (3 lanes, frozen)
     - run 7b rebuilt, detailed route on 14 threads (1 h 36 min); ECO round with the route of the changed nets
     - +46.0 (flow final report, SS)
     - 0
     - +3.0 and -6.1 (flow final report, SS and FF), 5,342 hold buffers
     - 0
     - 0 router violations
     - as run 7b
     - as run 7b
     - r06_eco_route
   * - 8 base_eco
     - d12926e (3 lanes, frozen)
     - ECO round on run 8's stock final database (route of the changed nets without the held patches); sign-off
     - +45.1 (sign-off, SS)
     - 0
     - +8.2 and +3.1 (sign-off, SS and FF), 5,701 hold buffers
     - 0
     - SIGNOFF FAIL: 91 router markers and 2 DRC errors (M4.S.2) between changed and held nets
     - 87,833 placed
     - 12,324 um2 of cells
     - r07_frozen_base
   * - 9
     - d12926e (3 lanes, frozen)
     - ECO round again with held patches (base_eco, the frozen database); sign-off; revisions patched, not routed to the end
     - +45.2 (sign-off, SS)
     - 0
     - +8.5 and +2.9 (sign-off, SS and FF), 5,701 hold buffers
     - 0
     - SIGNOFF PASS, 0 router markers and 0 DRC errors in the sampled windows (two draws)
     - 87,833 placed
     - 12,324 um2 of cells
     - r07_frozen_base
   * - 10
     - d12926e base; eco/eco1 and eco/eco2
     - both revisions on the frozen database (make eco1, make eco2), hand-off views, sign-off of each
     - -575.1 (eco1) and -397.2 (eco2), sign-off, SS
     - -25.54 ns (eco1) and -4.06 ns (eco2)
     - eco1 +7.8 and +3.4, eco2 +8.5 and +1.4 (sign-off, SS and FF)
     - 0
     - SIGNOFF FAIL on both (setup at SS, slew; eco2 also mutants, which passes since its bench change); 0 router markers and 0 DRC errors in the sampled windows
     - 73 and 229 changed cells of 300
     - 12,332 and 12,360 um2 of cells
     - r08_revisions
   * - 11
     - d12926e base; eco/eco1 and eco/eco2
     - timing rounds on both routed revisions (eco1_r1 to eco1_r3, eco2_r1), hand-off views, sign-off of each
     - -3.0 (eco1) and -35.2 (eco2), sign-off, SS
     - -3.0 ps (eco1, 1 endpoint) and -133.1 ps (eco2, 6 endpoints)
     - eco1 +9.0 and +3.5, eco2 +8.8 and +1.5 (flow, SS and FF)
     - 0
     - SIGNOFF FAIL on both (setup at SS, and record, as no row of a failed run is committed); slew, routing, DRC, LVS, equivalence, frozen and mutants pass
     - 173 and 300 changed cells of 300
     - 12,337 and 12,365 um2 of cells
     - r09_timing_rounds
   * - 12
     - d12926e base; eco/eco1 and eco/eco2
     - eco1's fourth timing round (changed cells moved along the worst paths), eco2's second (resizing only cells already changed), hand-off views, sign-off of each
     - +41.2 (eco1) and +10.8 (eco2), sign-off, SS
     - 0 on both
     - eco1 +9.0 and +3.5, eco2 +8.9 and +1.3 (sign-off, SS and FF)
     - 0
     - SIGNOFF PASS on both, recorded in runs/signoff.csv; 0 router markers and 0 DRC errors in the sampled windows
     - 173 and 300 changed cells of 300
     - 12,337 and 12,366 um2 of cells
     - r10_path_placement
   * - 13
     - d12926e (frozen), flow at 7e0f46f
     - make signoff in one piece from a fresh clone (RTL to the frozen database, freeze check, views, sign-off, own checks); release sign-off of the frozen base and both revisions
     - +45.2 (sign-off, SS)
     - 0
     - +8.5 and +2.9 (sign-off, SS and FF), 5,701 hold buffers
     - 0
     - SIGNOFF PASS; netlist matches the freeze checksum, DEF equals run 9's; --release ends SIGNOFF PASS on base_eco, eco1 and eco2
     - 87,833 placed
     - 12,324 um2 of cells
     - r11_clean_build
   * - 14
     - d12926e (frozen), flow at 216e8e4
     - Liberty views checked against the block (make check-models, base and both revisions); the revisions' thread count and the patch engine's hash seed fixed after two stopped tries; taveta_dmb-eco2 rebuilt by make eco2 alone from a clean checkout, with its release sign-off
     - +10.8 (eco2, flow's final report, SS)
     - 0
     - +8.9 and +1.3 (eco2, flow's final report, SS and FF)
     - 0
     - SIGNOFF PASS with --release on the rebuilt eco2 (record check on run 12's figures); DEF and netlist byte for byte run 12's
     - 300 changed cells of 300
     - 12,366 um2 of cells
     - r12_release_eco2
   * - 15
     - d12926e (frozen), flow at 0818a8a
     - taveta_dmb-eco1 rebuilt by make eco1 alone from a clean checkout on run 13's frozen database, with its release sign-off; release sign-off of run 13's rebuilt base; release 1.0
     - +41.2 (eco1, flow's final report, SS)
     - 0
     - +9.0 and +3.5 (eco1, flow's final report, SS and FF)
     - 0
     - SIGNOFF PASS with --release on the rebuilt eco1 and on the rebuilt base (record check on run 12's and run 9's figures); every stage of eco1 byte for byte in DEF, netlist and scan chains as runs 10 to 12
     - 173 changed cells of 300
     - 12,337 um2 of cells
     - r13_release_eco1
   * - 16
     - d12926e (frozen), flow at b515d93
     - two ECO rounds on run 13's stock final database, the first merging chains of hold buffers into delay cells; netlist frozen again
     - +43.9 (sign-off, SS)
     - 0
     - +7.5 and +3.5 (sign-off, SS and FF), 3,873 hold cells
     - 0
     - SIGNOFF PASS, recorded in runs/signoff.csv; the first round alone failed on slew (15 pins on one rerouted net)
     - 70,214 (sign-off size)
     - 12,219 um2 of cells
     - r14_hold_chains
   * - 17
     - d12926e (frozen), flow at d4b066d and fcf4da3
     - one make signoff from a fresh clone with hold repair by delay cells at the tree stage and one ECO round; stopped in the ECO round on a wire code that its route did not copy (fixed in fcf4da3), and the round ran again by hand on the run's stock final database
     - +43.6 (sign-off slack, SS, after one round)
     - 0
     - +7.0 and +3.7 (final report, SS and FF), 2,907 hold cells
     - 0
     - not run; one pin over the slew limit (sign-off electrical, partial run)
     - 85,037 standard cells (own check-final)
     - 12,201 um2 of standard cells
     - r15_delay_cell_hold
   * - 18
     - 90745a1 (decoder batch-end repair)
     - one make signoff from a fresh clone to the second ECO round (3 h 8 min); netlist and views recorded on that database, which is not signed off
     - +32.6 (sign-off, SS)
     - 0
     - +10.6 and +5.0 (sign-off, SS and FF), 2,888 hold cells
     - 0
     - SIGNOFF FAIL on clock slew alone (20 pins, 77.1 ps at TT against 60); a third round that moved clock buffers left one pin over and FF skew over 65 ps, and was left out of make final
     - 84,981 placed cells (sign-off placement, second round)
     - 12,173 um2 of standard cells (second round)
     - r16_batch_end_repair
   * - 19
     - 90745a1 (decoder batch-end repair)
     - a third ECO round on run 18's second-round database that gives clock pins left far from their leaf a buffer of their own (6 added, 2 moved), hand-off views, sign-off
     - +35.8 (sign-off, SS)
     - 0
     - +10.4 and +4.9 (sign-off, SS and FF), 2,901 hold cells
     - 0
     - SIGNOFF PASS; clock slew 49.4 ps at TT (77.1 before); the fourth netlist freeze
     - 85,000 placed cells (own check-final)
     - 12,176 um2 of standard cells (sign-off)
     - r17_clock_slew
   * - 20
     - 90745a1 (base), eco/eco1 and eco/eco2 of 90f71c4
     - eco1's second timing round on run 19's first; eco2's patch with new RTL and engine options, its route, two timing rounds; hand-off views and sign-off of each
     - eco1 +20.6 and eco2 +14.2 (sign-off, SS)
     - 0
     - eco1 +8.4 and +4.2, eco2 +9.1 and +3.2 (sign-off, SS and FF)
     - 0
     - eco1 SIGNOFF PASS (29 checks), 144 cells of 300; eco2 SIGNOFF FAIL on routing alone (2 M2 corner-spacing markers beside new flops, pending), 296 cells of 300
     - eco1 85,068 and eco2 85,193 placed cells (sign-off placement)
     - eco1 12,188 and eco2 12,213 um2 of standard cells (sign-off)
     - r18_revisions
   * - 21
     - 90745a1 (base), eco/eco2 of 90f71c4, flow of 40c87ba
     - one make eco2 with the ECO route releasing the held M2 wires that end within spacing of a new flop, hand-off views, sign-off; one make eco1 in a second clone, which gave eco1's netlist, SPEF and views again
     - +23.5 (sign-off, SS)
     - 0
     - +8.9 and +3.3 (sign-off, SS and FF)
     - 0
     - eco2 SIGNOFF PASS (30 checks), 296 cells of 300
     - 85,193 placed cells (own check-final)
     - 12,213 um2 of standard cells (sign-off)
     - r19_eco2_route
