Run 21: eco2's route beside its new flops, and eco2 signed off
==============================================================

Run 20 rebuilt taveta_dmb-eco2 on the fourth freeze, and its sign-off failed the routing check alone, on two M2 corner-spacing markers between held wires and new flops (Taveta-DMB runs, run 20). Run 21 widens the release of held M2 wires around those flops, rebuilds the revision in one ``make eco2``, and signs it off. It also adds the port-level case that run 20 left to be written for a surviving mutant, and rebuilds taveta_dmb-eco1 in one ``make eco1``. All figures come from the logs of this run, in the clone of run 18 (build under /var/cache), at the commits named below.

Cause
-----

Both markers lay at the left edge of an SDFHx1 flop that the patch adds (aged_ring[7] of lane 0 and refusal_count[10]). A script read the routed eco2_r2 database of run 20 in OpenROAD and printed the flops' boxes, their masters' M2 obstructions and the nets' M2 wires near them:

.. code-block:: text

   u_lane_gen\[0\].u_lane.u_evaluator.aged_ring\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L bbox 106542 164160 107892 164430 orient R0
     obs M2 (master) 16 144 900 162
     _050059_ M2 106488 164340 106542 164358
   u_bank_crossbar.refusal_count\[10\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L bbox 86454 148500 87804 148770 orient R0
     net10334 M2 85536 148608 86454 148626

Each held wire ends exactly on the flop's edge (x = 106542 and 86454 nm), 16 nm in x and 18 nm in y from the corner of the obstruction at 16 to 900 nm, where the kit's M2 corner spacing is 20 nm. The route of run 20 released held M2 wires that overlap such a flop's box, and a wire that only touches the edge does not overlap it.

Fix
---

Commit 40c87ba widens the box that ``flow/eco_route.tcl`` tests under ECO_ROUTE_M2_CELLS by the M2 end-of-line keepout (31 nm) along the track and the corner spacing (20 nm) across it. Only eco2 sets ECO_ROUTE_M2_CELLS, so eco1 and the base keep the route that built them. The patch's route then released 215 held nets against 211 in run 20, _050059_ and net10334 among them.

Rebuild
-------

``make eco2`` ran in one piece at 40c87ba, with the synthesis of run 20 in place and up to date (1 h 41 min, 46.8 GB at most in the first round's process). The patch is the same as run 20's (201 cells to add, 46 to remove). The route's check passed with 33 markers on changed nets, all of types that it also finds on untouched wiring. None of its 4 corner-spacing markers has a cell among its sources, where run 20's route had the two that sign-off later failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells against the frozen database
     - Setup at SS after the route, run 20 and run 21 (ps)
     - Hold at SS and FF, run 21 (ps)
     - Session time, run 20 and run 21
   * - patch
     - 248
     - -404.2 and -419.5
     - +8.8 and -0.6
     - 37 min 36 s and 32 min 37 s
   * - first round
     - 296
     - -33.7 and -34.5
     - +9.0 and +3.3
     - 22 min 3 s and 19 min 10 s
   * - second round
     - 296
     - +14.2 and +23.5
     - +8.9 and +3.3
     - 16 min 16 s and 15 min 48 s

Each step's final report took about 8 minutes more in this run. The first round added 37 cells (11 slew, 25 setup and 1 hold buffer) and resized 22, and the second resized 13 of the changed cells. The worst path at SS runs from lane 0's request_word[2] into lane 2's refusal_count[8]:

.. image:: images/run21_eco2_worst_path.png
   :alt: worst setup path of eco2_r2, run 21

Sign-off
--------

``make handoff VARIANT=eco2 FINAL_VARIANT=eco2``, ``flow/frozen_except.py eco2 --write`` (46 removed cells, 8 moved, 56 added flops) and ``make views VARIANT=eco2`` wrote the views and the [frozen] list, with the routing row taken out of signoff/pending. ``signoff run signoff/taveta_dmb-eco2.toml -j 8 --record`` then ran at 762e3ea with them (30 min):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 344 s
   PASS  routing      6 of 6 items passed, 1377 s
   PASS  mutants      2 of 2 items passed, 1378 s
   PASS  drc          3 of 3 items passed, 1595 s
   PASS  rtl          7 of 7 items passed, 1799 s
   SIGNOFF PASS taveta_dmb-eco2: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21
   * - setup at SS, TT and FF (ps)
     - +14.2, +140.5, +197.0
     - +23.5, +143.3, +196.9
   * - hold at SS, TT and FF (ps)
     - +9.1, +6.2, +3.2
     - +8.9, +6.2, +3.3
   * - cells added, removed, resized (moved)
     - 239, 46, 11 (7)
     - 239, 46, 11 (8)
   * - routing markers
     - 2 (Corner_Spacing/M2)
     - 0
   * - power, IR drop
     - 139.3 mW, 2.54%
     - 139.3 mW, 2.54%

``make check-models VARIANT=eco2 FINAL_VARIANT=eco2`` passed at SS, TT and FF (largest difference +2.54 ps at SS), and ``make revision-checks REVISION=eco2`` passed: skew 75.1, 57.3 and 49.8 ps, 2,903 hold cells, the scan chains equal to the base's with the 56 new flops in chains 6 to 9 and 12, and the final slack check. signoff/pending is empty.

Surviving mutant
----------------

Run 20's function checks left two control survivors in the revision's own logic. One was taken as bank 5's arbiter reading the word of a lane at another bank. The mutated netlist of sign-off (mutants/mutated.v) shows that the held term is lane 2's, whose request the chain masks behind lanes 0 and 1. Lane 2 comes last, so the term acts only when no other lane asks at bank 5, and then it adds a read that no lane is granted. The new case ``unequal_words`` (762e3ea) loads words that differ in every child bound and runs refined nodes in every lane at once. A copy of the revision's arbiter, with the bank compare of one lane held true at one bank chosen by plusargs, was built outside the tree and run on the case at each lane and bank:

.. code-block:: text

   lane 0 bank 5: BENCH FAIL cycle 4488: records of triangle 00000002 differ from the model
   lane 1 bank 5: BENCH FAIL cycle 4488: records of triangle 00000003 differ from the model
   lane 2 bank 5: BENCH PASS

All 16 mutants of lanes 0 and 1 failed, and all 8 of lane 2 passed. With lane 2's term held, the outputs of ``in_step``, ``second_review``, ``contention``, ``writer_rate``, ``unequal_words``, ``packer_rate`` and ``same_block`` matched the revision cycle for cycle. This is a simulation, not a proof of equivalence, and sign-off's mutant check did not try one (the design has a cell that its prover cannot model). The other control survivor, the reset value of rotation_cycle, only shifts the rotation windows. No port-level case was written for it, and ``reset_aging`` of the crossbar bench still catches it. Sign-off's mutant draw was the same as in run 20 (27 of 30 and 18 of 20 caught).

eco1 in one piece
-----------------

taveta_dmb-eco1's signed-off database was built by steps: synthesis, patch and first round in run 19, the second round in run 20. ``make eco1`` ran in one piece at 762e3ea in a second clone of the repository, whose build reads the same frozen base database (1 h 53 min). Its synthesis netlist equals run 19's except for the source paths in its attributes. The patch (90 cells, -231.7 ps at SS), the first round (-17.2 ps) and the second (+20.6 ps at SS, hold +4.2 ps at FF, 144 cells) gave the same figures, and the final netlist and SPEF equal those of the signed-off eco1_r2. ``make handoff VARIANT=eco1 FINAL_VARIANT=eco1`` in that clone wrote views equal byte for byte to views/eco1. ``signoff run signoff/taveta_dmb-eco1.toml --only lock,rebuilt,frozen`` passed on the rebuilt database. The full sign-off was not run on it again.

Not run
-------

- The full sign-off of the rebuilt eco1, and ``make revisions``, ``make final`` and ``make signoff``.
- The probe of the flops' boxes and the mutant copy of the arbiter were run from scratch folders and are not committed.
