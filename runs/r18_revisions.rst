Run 20: the late changes rebuilt on the fourth freeze
=====================================================

Run 19 signed off the base with the decoder's batch-end repair (the fourth netlist freeze) and started both late changes on it without finishing either (Taveta-DMB runs, run 19). taveta_dmb-eco1's second timing round stopped in setup repair on RSZ-0074, and taveta_dmb-eco2's patch cost 281 of its 300 cells with -742.3 ps of setup at SS. Run 20 finishes eco1 and changes eco2's arbitration RTL and the patch engine so that its patch is smaller and shallower. All figures come from the logs of this run, in the clone of run 18 (build under /var/cache), brought to each commit named below.

taveta_dmb-eco1
---------------

The RSZ-0074 stop was read in a repair trial on eco1_r1 (flow/repair_trial.tcl cut after its setup repair, four threads, not committed). With the round's settings the repair stopped on net _054747_, which drives two buffers (place7793, place7794). Without pin swaps, gate cloning and rebuffering it stopped on the same net, in the buffer removal move (UnbufferMove). Without buffer removal it resized 35 cells and reached +50.6 ps by its own estimate:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_110911_/Y' and net '_054747_' at grid (173565, 208335): found route to 1 pins, expected 2
   repair trial repaired slow: worst setup 50.6 ps, setup TNS 0.0 ps, worst hold 8.7 ps
   trial: 0 added, 35 resized

eco1's second and third rounds now repair as the third did (passes of setup repair to 50 ps with the extraction read again after each, up to six, until 20 ps) and remove no buffers (commits f6ab950 and 2714dcb). ``make -f flow/eco.mk eco-timing-rounds ECO_REVISION=eco1 ECO_FIRST_ROUND=2`` ran round 2 on run 19's eco1_r1 (25 min 48 s for the round's session, 43.8 GB peak):

.. code-block:: text

   eco: eco1_r1 changed 122 cells, 178 left for eco1_r2
   eco setup pass 1: worst setup slack 50.6 ps as the repair times it
   eco setup pass 1: worst setup slack 43.5 ps with the extraction read again, target 20 ps, 0 35
   eco: the round changes 22 cells against the frozen database, 178 left by the patch
   eco route: 116 changed nets, 0 unrouted, 0 open pins
   eco route: all checks passed
   final slow: worst setup slack 20.6 ps, setup TNS 0.0 ps, worst hold slack 8.4 ps
   final fast: worst setup slack 203.4 ps, setup TNS 0.0 ps, worst hold slack 4.2 ps
   PASS budget: 144 changed cells of 300

The extraction took 7.1 ps of the repair's 50.6, against 38 ps in run 11, since the round resized cells and added none. ``make handoff VARIANT=eco1 FINAL_VARIANT=eco1``, ``flow/frozen_except.py eco1 --write`` and ``make views VARIANT=eco1`` then wrote the views and the [frozen] except list (22 removed cells, 6 moved, 4 added flops), and ``signoff run signoff/taveta_dmb-eco1.toml -j 8 --record`` (29 min):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 384 s
   PASS  slack        36 of 36 items passed, 295 s
   PASS  drc          3 of 3 items passed, 1724 s
   SIGNOFF PASS taveta_dmb-eco1: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock was not compared in that run, because the clone's folder has no lock beside it; ``signoff run signoff/taveta_dmb-eco1.toml --only lock`` with an --out of its own passed once it had. Setup is +20.6 ps at SS, +150.0 at TT and +200.6 at FF, hold +8.4, +5.6 and +4.2 ps; 90 cells added, 22 removed and 32 resized (6 of them moved by legalization beside their locked neighbours); IR drop 2.53%; power 138.7 mW; mutants 90% (control 100%). ``make check-models VARIANT=eco1 FINAL_VARIANT=eco1`` passed at all three corners (largest difference +2.54 ps at SS), and ``make revision-checks REVISION=eco1`` passed: skew 72.8, 56.5 and 48.9 ps, 2,901 hold cells (so eco1's hold-buffer row left signoff/pending), the scan chains equal to the base's, and the final slack check.

The worst path at SS in the flow's final report still runs from the decoder's early_emit_flop down to the patch's gates in the south and back up to lane 2 (launch in cyan, signal in red, capture in green):

.. image:: images/run20_eco1_worst_path.png
   :alt: worst setup path of eco1_r2

taveta_dmb-eco2: a smaller and shallower patch
----------------------------------------------

Run 19's patch of eco2 cost 281 cells (167 gates and 56 flops added, 56 removed) with -742.3 ps at SS, through 24 cells from lane 0's request_word to refusal_count. Three changes were tried, each judged by the patch engine's count and by a placement trial of the patch (``ECO_PLACE_ONLY=1`` of flow/eco_apply.tcl on the frozen database, into a variant of its own) timed with placement parasitics on every net (OpenSTA in openroad, four threads, a script that is not committed). The same estimate reads +14.7 ps on the frozen base, whose sign-off slack is +35.8 ps.

.. list-table:: eco2's patch on the fourth freeze (flow/eco_diff.py; trial setup at SS with placement parasitics)
   :header-rows: 1

   * - RTL and engine
     - Gates added
     - Flops
     - Removed
     - Spares (of them swept gates)
     - Cells
     - Placement trial
   * - run 19's RTL, run 19's engine
     - 167
     - 56
     - 56
     - 81
     - 281 (with 2 from its apply)
     - not run (-742.3 ps routed, run 19)
   * - arbiter grants every lane asking for the winner's word (bfb3b60)
     - 232
     - 56
     - 46
     - 77
     - 334, over the limit
     - not run
   * - lane 0's share in the crossbar, the others in the arbiter (6858651)
     - 185
     - 56
     - 75
     - 94
     - 316, over the limit
     - not run
   * - the same, swept gates as spares (32f65c8)
     - 169
     - 56
     - 41
     - 110 (34)
     - 266
     - -916.5 ps
   * - run 19's RTL, swept gates as spares
     - 155
     - 56
     - 33
     - 93 (23)
     - 244
     - -561.8 ps
   * - grants from the unbeaten requests in the crossbar (90f71c4), swept gates as spares
     - 145
     - 56
     - 46
     - 73 (14)
     - 247
     - -314.2 ps
   * - the same with a spare radius of 10 um
     - 160
     - 56
     - 48
     - 35 (12)
     - 264
     - -256.2 ps

Every patch passed the engine's simulation over 4,096 patterns and the yosys-abc equivalence check against its revision. The RTL changes keep the revision's function: a yosys SAT miter of the crossbar with every register taken as a free input proves each version's grants, requests and next state equal to run 19's at three and four lanes, and fails on a crossbar without the shares; ``make eco2-directed`` and ``make eco2-bench`` pass on the last RTL.

Two changes carried the result. A base gate that the patch leaves without loads now serves as a spare where it stands (``--spare-swept``, eco2 only, so that eco1 keeps the patch that its rounds were built on); it costs nothing and lies among the logic that the patch changes. And the crossbar now grants a lane when no load writes its bank and either no other lane asking there is ahead of it or it asks for the same bank and word as such an unbeaten lane. The engine still reuses the base arbiters' priority chain and word compares for lanes whose function they give after the rewired requests, so the worst path by placement parasitics still runs through 11 base cells of lane 2's chain, but the aging mask ahead of it is 5 cells deep and the path runs in the bank channel. The radius of 10 um cut 58 ps at a cost of 17 cells; the default of 20 um was kept for the budget that the timing rounds need.

The first ``make eco2`` patch route failed its final check on four M2 shorts between held wires and the new scan flops (aged_ring of lanes 1 and 2, refusal_count[2] and [11]), whose SDFH masters have M2 obstructions that the release of held wires over new cells' pins did not look at. flow/eco_route.tcl now also releases held M2 wires over a new or moved cell with M2 obstructions where ECO_ROUTE_M2_CELLS is set, which eco2 sets (commit 9dab01a); the base and eco1 keep the route that built them. The second patch route released 211 held nets (203 before), and every check passed (37 min 36 s, 46.5 GB peak):

.. code-block:: text

   eco: after hold repair added 202 removed 46 resized 0 moved 0 total 248
   eco route: 720 changed nets, 0 unrouted, 0 open pins
   eco route: 83121 held wires compared, 0 altered or lost, 212 released to the route
   eco route: all checks passed
   final slow: worst setup slack -404.2 ps, setup TNS -4852.7 ps, worst hold slack 8.9 ps
   final fast: worst setup slack 201.3 ps, setup TNS 0.0 ps, worst hold slack -0.8 ps
   PASS budget: 248 changed cells of 300

The 56 new flops joined 21 existing clock leaves, in chains 6 to 9 and 12. The worst path now stays within about 30 um of the bank channel:

.. image:: images/run20_eco2_patch_worst_path.png
   :alt: worst setup path of eco2_patch

Repair trials on the routed patch (``make -f flow/Makefile repair-trial TRIAL_BASE_VARIANT=eco2_patch``, one thread, with the patch's count) chose the first round's margin. Slew repair alone added 11 buffers and took setup from -404.2 to -295.7 ps:

.. list-table::
   :header-rows: 1

   * - Setup margin
     - Setup at SS after the repair, by its estimate
     - Cells changed against the frozen database, with the patch's 248
   * - 0 ps
     - +7.5 ps
     - 293
   * - 15 ps
     - +16.3 ps
     - 295
   * - 30 ps
     - +37.4 ps
     - 310, over the limit

The first round therefore works to 15 ps, as flow/eco.mk already had it, and repairs hold to 0 ps.

``make -f flow/eco.mk eco-timing-rounds ECO_REVISION=eco2 ECO_FIRST_ROUND=1`` then ran the two rounds on eco2_patch (the first 22 min 3 s and 46.8 GB for its session, the second 16 min 16 s and 39.1 GB, each with about 12 more for its final report and GDS):

.. code-block:: text

   eco: eco2_patch changed 248 cells, 52 left for eco2_r1
   [INFO RSZ-0038] Inserted 11 buffers in 5 nets.
   eco setup pass 1: worst setup slack 16.3 ps as the repair times it
   eco: the round changes 48 cells against the frozen database, 52 left by the patch
   eco route: 185 changed nets, 0 unrouted, 0 open pins
   eco route: all checks passed
   final slow: worst setup slack -33.7 ps, setup TNS -87.8 ps, worst hold slack 9.1 ps
   final fast: worst setup slack 201.4 ps, setup TNS 0.0 ps, worst hold slack 3.3 ps
   eco: eco2_r1 changed 296 cells, 4 left for eco2_r2
   eco: setup repair resizes only cells that the start changed, 91479 other cells held
   eco setup pass 1: worst setup slack 21.0 ps with the extraction read again, target 10 ps, 0 12
   eco: the round changes 0 cells against the frozen database, 4 left by the patch
   eco route: 47 changed nets, 0 unrouted, 0 open pins
   eco route: all checks passed
   final slow: worst setup slack 14.2 ps, setup TNS 0.0 ps, worst hold slack 9.1 ps
   final fast: worst setup slack 201.4 ps, setup TNS 0.0 ps, worst hold slack 3.2 ps
   PASS budget: 296 changed cells of 300

The first round lost 50 ps between its repair's estimate and its route, since 37 of its 48 cells are new buffers (11 for slew, 25 for setup, 1 for hold) whose nets the repair timed from their placement. Only lane 2's refusal_count[8] to [10] missed after it. The second round resized 12 cells of the patch and the first round, which costs nothing, and the extraction read after its pass agreed with the repair within 0.5 ps. The revision changes 296 cells: 239 added, 46 removed, 11 resized. Its worst path at SS after the second round:

.. image:: images/run20_eco2_worst_path.png
   :alt: worst setup path of eco2_r2

Sign-off of eco2
----------------

``make handoff VARIANT=eco2 FINAL_VARIANT=eco2``, ``flow/frozen_except.py eco2 --write`` (46 removed cells, 7 moved, 56 added flops) and ``make views VARIANT=eco2`` wrote the views and the [frozen] list, and ``signoff run signoff/taveta_dmb-eco2.toml -j 8 --record`` ran at 9dab01a with them (31 min):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        36 of 36 items passed, 248 s
   PASS  frozen       7 of 7 items passed, 346 s
   FAIL  routing      5 of 6 items passed, 1738 s
           fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: _050059_ and inst:u_lane_gen[0].u_lane.u_evaluator.aged_ring[7]$_DFF_P_ at 106.553 164.331 um, inst:u_bank_crossbar.refusal_count[10]$_SDFFE_PP0P_ and net10334 at 86.465 148.635 um
   PASS  mutants      2 of 2 items passed, 1744 s
   PASS  drc          3 of 3 items passed, 1784 s
   SIGNOFF FAIL taveta_dmb-eco2 (not signed off): 29 passed; failed: routing; not applicable: antenna, levels, faults, record

Setup is +14.2 ps at SS, +140.5 at TT and +197.0 at FF, hold +9.1, +6.2 and +3.2 ps; 239 cells added, 46 removed and 11 resized (7 of them moved by legalization); IR drop 2.54%; power 139.3 mW; mutants 90% (control 90%). ``make check-models VARIANT=eco2 FINAL_VARIANT=eco2`` passed at all three corners (largest difference +2.54 ps at SS), and ``make revision-checks REVISION=eco2`` passed: skew 74.9, 57.3 and 49.8 ps, 2,903 hold cells (so the last row of signoff/pending, eco2's hold buffers, left it), the scan chains equal to the base's with the new flops after their neighbours, and the final slack check.

The two routing markers lie between a held wire and a new flop whose SDFH master has M2 obstructions. The patch route's own check reported corner spacing on changed nets as a type that untouched wiring also shows, and passed it. The route now releases held M2 wires that cross such a cell, but not those that end within spacing of its corner. The item stands in signoff/pending (taveta_dmb-eco2:routing:rules/Corner_Spacing/M2), and the next step is to release held M2 wires within the corner spacing of those cells, or to route the two nets again in a round of their own, and sign off again. With the row in place, ``signoff run signoff/taveta_dmb-eco2.toml --only routing`` (an --out of its own) ends ``open: routing``, so a full run would end SIGNOFF OPEN.

Function
--------

``signoff run signoff/taveta_dmb-eco2.toml --only lock,design,bench,mutants,coverage`` on the last RTL (an --out of its own) passed: bench 16 of 16, coverage 100% of lines and 98.9% of branches, mutants 27 of 30 and 18 of 20. The control survivors are the reset value of rotation_cycle, which the port-level benches cannot see and the crossbar bench's ``reset_aging`` catches, and bank 5's arbiter bank compare held true in its priority chain. That one lets the bank read the word of a lane at another bank, and a lane granted at bank 5 then gets that word's data; since the grants no longer come from the arbiters, only the data shows it, and no case of the sign-off benches reads unequal pyramid words at two banks in one cycle with the lanes in that order. It is listed in the README and on the eco2 page, and a case for it is still to be written.

Not run
-------

- ``make eco1`` and ``make eco2`` in one piece at the current commit. eco1's synthesis, patch and first round are run 19's; eco2's steps ran one after the other in this run, each with the make recipe of make eco2 (synthesis and patch, application, rounds).
- ``make revisions``, ``make final`` and ``make signoff``.
- The repair trial and placement-trial scripts of eco1's RSZ-0074 and of eco2's patches were run from a scratch folder and are not committed; the figures above are from their logs.
