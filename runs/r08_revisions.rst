Run 10: both late changes routed on the frozen database, and neither signed off
==============================================================================

Run 10 built both revisions from the frozen database of the base (run 9's base_eco) with ``make eco1 ECO_CORES=14`` and then ``make eco2 ECO_CORES=14``, one at a time with nothing else on the machine, in the checkout at commit 3bbfd11. Both routed to the end within the 300-cell budget, and both failed sign-off on setup at SS and on slew. This record gives what each step measured and the causes found in the reports. The figures come from the logs of this run (make, sign-off and own checks), and the two pictures from the flow's final report of each revision.

The ECO runs
------------

.. list-table::
   :header-rows: 1

   * - Step
     - taveta_dmb-eco1
     - taveta_dmb-eco2
   * - patch (flow/eco_diff.py)
     - 44 cells added, 19 removed, 247 pins reconnected, 0 endpoints differ over 4,096 patterns
     - 193 cells added, 30 removed, 165 pins reconnected
   * - slew repair (repair_design, 10% margin)
     - 10 buffers in 5 nets
     - 6 buffers in 3 nets
   * - hold repair (2 ps margin)
     - none needed at SS or FF
     - none needed at SS or FF
   * - cells against the frozen database (flow/eco_count.tcl)
     - 54 added, 19 removed, 0 resized, 0 moved: 73 of 300
     - 199 added, 30 removed, 0 resized, 0 moved: 229 of 300
   * - new flops, clock leaves and chains
     - 4 early_emit_flop on clknet_leaf_213 and clknet_leaf_327, in chains 10 and 8
     - 56 (aged_first 3, refusal_count 12, rotation_cycle 5, aged_ring 36) on 17 leaves, 25 of them on clknet_leaf_104; chains 6 to 11 grow to 892, 915, 898, 886, 889 and 887 flops (spread 30, allowed 57)
   * - route of the changed nets (flow/eco_route.tcl, 14 threads)
     - 320 nets in 2 groups. Group 1: 625 s, its check found net7496 against a changed net, which was released and routed again (744 s), then clean. Group 2: 586 s, net18599 released, 471 s, clean
     - 651 nets in 2 groups. Group 1: 828 s, 2 held nets released, 845 s, clean. Group 2: 493 s, 4 held nets released, 352 s, clean; 660 changed nets at the end, none unrouted
   * - final check of the route (drt::check_drc over the changed nets' area)
     - 586 markers: 3 on changed nets (Min Width, Lef58EolKeepOut, Corner Spacing), accepted because the same types also stand on untouched wiring; 583 between other shapes only
     - 900 markers: 27 on changed nets, accepted for the same reason; 873 between other shapes only
   * - held wires
     - 86,227 compared, 0 altered or lost, 91 released to the route
     - 86,006 compared, 0 altered or lost, 244 released to the route
   * - make wall time and peak memory
     - 1 h 19 min 35 s, 47.2 GB (ECO stage 59 min)
     - 1 h 14 min 16 s, 43.8 GB (ECO stage 61 min)

The peak of 47.2 GB for eco1 is the whole memory of the machine, so a revision still cannot share the machine with anything. The hand-off views of each were then written (``make handoff VARIANT=ecoN FINAL_VARIANT=ecoN``, 6 minutes and 1.5 GB each) and committed (``make views``).

The frozen check
----------------

Each revision's sign-off configuration now has a [frozen] table against the frozen database: ports, pins, pin order, outline, placement and clock tree kept, with the patch's removed cells and new flops as the only exceptions, printed from the patch by flow/frozen_except.py. Before the exceptions were added, ``signoff run ... --only frozen`` on eco1 failed with 19 removed cells in placement and 4 added flops in the clock tree, as it must. With them it passes on both: 7 of 7 items, with 19 and 4 changes allowed for eco1 and 30 and 56 for eco2.

Sign-off
--------

``signoff run signoff/taveta_dmb-ecoN.toml -j 7 --record`` ran on both revisions side by side (45 and 47 minutes, 12.4 and 11.5 GB). Both ended SIGNOFF FAIL. The figures that --record wrote to runs/signoff.csv were not committed, since they are those of failed runs.

.. code-block:: text

   taveta_dmb-eco1: SIGNOFF FAIL, 28 passed; failed: slack, electrical
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 7 pins over; worst eco1_c198/B 0.5315 ns (at most 0.32), eco1_c198/A 0.5005 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst eco1_c198/B 0.419 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst eco1_c198/B 0.3665 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.57507 ns (at least 0), u_decoder.early_emit_flop[3]$_SDFFE_PN0P_/QN to u_lane_gen[2].u_lane.u_evaluator.pass_count[11]$_SDFFE_PN0P_/D; 93 of 30359 endpoints miss, by 25.54 ns in all
           fail setup/func/TT: -0.16697 ns (at least 0), same path; 32 of 30359 endpoints miss, by 3.014 ns in all

   taveta_dmb-eco2: SIGNOFF FAIL, 27 passed; failed: mutants, slack, electrical
   ERROR mutants      0 of 1 items passed
           error run: the bench does not build: %Error: tests/eco2/tb_eco2.sv:16:39: Can't find definition of 'reset' in dotted variable/method: 'tb.dut.reset'
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 38 pins over; worst u_bank_crossbar.aged_first[0]$_SDFFE_PN1P_/SE 0.3631 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.39722 ns (at least 0), u_lane_gen[0].u_lane.u_fetch.request_word[1]$_DFF_P_/QN to u_bank_crossbar.refusal_count[2]$_SDFFE_PP0P_/D; 19 of 30463 endpoints miss, by 4.06 ns

Everything else passed on both: lock, rebuilt (the committed views equal the built ones), design, bench (bench_node_rate_milli 966 for eco1 and 969 for eco2), coverage, gatesim, equiv, rtl, structure, crossings, frozen, size, placement, macros, grid, routing (no router marker in the tiles checked), power (139.2 and 139.8 mW), ir (2.52% and 2.54%), drc (sampled windows), lvs, corners, parasitics, clocks (clock slew 57.7 and 57.9 ps), sdc, constrained and exceptions. Hold: eco1 +7.8, +5.6 and +3.4 ps at SS, TT and FF; eco2 +8.5, +7.1 and +1.4 ps. Setup at FF passes on both (+66.6 and +218.4 ps), and eco2's at TT too (+49.4 ps).

The own checks (``make revision-checks REVISION=ecoN``, 11 and 10 minutes) pass on both except hold-buffers, which reads the base's 5,701 buffers on each revision and is listed in signoff/pending under each revision's name. Clock skew at SS, TT and FF is 75.2, 53.5 and 45.2 ps on eco1 and 75.7, 58.4 and 49.2 ps on eco2; SLVT 8.1%; no M7 signal shape in the stripes (3,692 and 3,892 M7 shapes read); the scan chains keep every base flop in its base chain and order and shift a random pattern; no control output is unknown after reset, in RTL and netlist.

Slack of the changed paths
--------------------------

``make late-paths FINAL_VARIANT=ecoN`` at SS with each revision's SPEF, against run 7b's figures for the base (README, late-change paths):

.. list-table::
   :header-rows: 1

   * - Path
     - eco1 (ps)
     - eco2 (ps)
   * - into the refine-or-emit decision, lanes 0, 1 and 2
     - +221.3, +156.2, -132.9
     - +365.1, +353.5, +323.7
   * - through the grants into grant_stage1
     - +281.3
     - -311.4
   * - at the bank addresses, banks 0 to 7
     - +258.4 to +379.0
     - -20.6 to +138.5 (from aged_first)
   * - worst of the design
     - -575.1 (from early_emit_flop)
     - -457.0

These are the project's own timing (flow/late_paths.tcl). Its worst figure for eco2 lies 59.8 ps below sign-off's, and the cause of that difference was not looked into; the sign-off figures above are the ones that count.

Causes
------

**eco1, setup.** ``make path-detail`` (flow/path_detail.tcl, new in this run) lists each stage of the worst path with its cell's place. The path leaves the field's flop in the decoder at (103.5, 133.9) um and reaches lane 2's pass_count near (140, 227) um, but on the way it goes to a spare AO22 at (110.8, 20.5), back to a new OA221 at (102.4, 101.0), down to base cells near (110, 55), up to (126.3, 135.8), down to the base inverter _115881_ at (123.4, 62.9), and up to the new OR2 eco1_c198 at (139.2, 198.2), which drives 18 loads. About 700 um of Manhattan distance lie between the stages, and the stages at the long hops (the wire into each pin and the slow output of each cell that drives one) take about 740 ps of the 1.52 ns from the field's clock pin to the endpoint. The patch engine reused base gates where they stand and took spare gates up to 80 um from the cells that they connect, and the ECO round has no setup repair, so nothing weighed the path. Lane 2's decision from straddle9 (-132.9 ps) runs through the same eco1_c198 and fails for the same reason. eco1_c198 is the OR of lane 2's refine_pass and the base net _058585_, whose driver _115881_ stands at (123.4, 62.9) um in the frozen placement, and the ECO placed it between the two; the net from _115881_ to it is 151 um of unbuffered wire from an INVx1.

**eco1, slew.** The 7 pins over the limit are the same net's: the base inverter _115881_ (INVx1) now drives eco1_c198 151 um away. The ECO round repairs slew before the route, with the changed nets estimated from their placement (est::set_parasitics_src placement in flow/eco_apply.tcl) and the others taken from the frozen database's SPEF. That estimate did not show the slew that the routed net has, and the round times nothing after the route: the flow's final report of eco1 printed -575.1 ps of setup at SS, and make eco1 went on to its count and passed. Why the estimate fell short of the routed net was not looked into.

**eco2, setup.** The worst path runs from a lane's request_word through the aged-first select, the base priority chain, the grant and the refusal count's next state: about 24 cell stages, each 15 to 113 ps, from 0.69 ns to 1.88 ns, and its picture stays within about 60 um. Depth of logic sets it more than wire does. The revision's trial (doc/eco2.rst) had estimated 210 ps of slack at grant_stage1 from a synthesis and the base database, and it did not time refusal_count, whose next state takes the grant of the same cycle.

**eco2, slew.** The 38 pins over lie on one branch of the scan-enable tree beside the bank crossbar: the SE pins of 25 new flops (aged_first, refusal_count[11] and 21 of the aged_ring flops, all on clknet_leaf_104), the SE pins of 10 base flops on the same branch, and 3 pins of its buffers. The cause is the one of eco1's slew: the repair before the route did not see it, and nothing repairs after the route.

**eco2, mutants.** tests/eco2/tb_eco2.sv reads signals inside the design (tb.dut.u_bank_crossbar...), which sign-off's benches may not (signoff help function, bench), and the mutants check builds its benches on a flattened design, where those names do not exist. The revision's [[extra_bench]] now runs the four aging cases on the top-level bench (tb/tb_taveta_dmb.sv), which checks every record and response through the ports; the arbitration monitor stays in ``make eco2-directed``. ``signoff run signoff/taveta_dmb-eco2.toml --only bench,mutants,coverage`` then passes (bench 16 of 16, mutants 2 of 2, coverage 3 of 3).

.. image:: images/run10_eco1_worst_path.png
   :alt: worst path of eco1 in the flow's final report

The flow's final report of eco1 draws its worst path (launch in cyan, signal in red, capture in green) going up and down the die between the decoder, the spare gates and lane 2.

.. image:: images/run10_eco2_worst_path.png
   :alt: worst path of eco2 in the flow's final report

eco2's worst path stays near the bank crossbar.

Repair trials on the routed revisions
-------------------------------------

After the sign-offs, ``make -f flow/Makefile repair-trial TRIAL_BASE_VARIANT=ecoN NUM_CORES=4`` (flow/repair_trial.tcl, new in this run) read each routed revision with its own SPEF and ran repair_design (10% slew margin) and then repair_timing -setup, with the nets that the repairs change estimated from their placement, as in the ECO rounds. It routes nothing and writes no database, so its figures only say whether a repair round on the routed revision is worth a route.

.. list-table::
   :header-rows: 1

   * - Step
     - eco1
     - eco2
   * - before (the signed-off figures)
     - setup -575.1 ps at SS, +66.6 at FF; 7 slew violations
     - setup -397.2 ps at SS, +219.3 at FF; 38 slew violations
   * - slew repair
     - 4 buffers in 3 nets, 2 cells resized; no slew violation; setup -464.2 ps at SS
     - 4 buffers in 3 nets, 1 cell resized; no slew violation; setup -397.2 ps at SS
   * - setup repair (repair_timing -setup, no margin)
     - 93 endpoints repaired: 16 buffers inserted, 2 removed, 95 instances resized (34 larger, 61 to another threshold voltage), pins swapped on 11; setup +6.2 ps at SS and +220.4 at FF
     - 19 endpoints repaired: 32 buffers inserted, 72 instances resized (25 larger, 47 to another threshold voltage), pins swapped on 5; setup +0.3 ps at SS and +219.3 at FF
   * - cells against the routed revision
     - 18 added, 53 resized
     - 36 added, 49 resized
   * - hold (placement estimate of the changed nets)
     - +7.8 ps at SS, +3.4 at FF, unchanged
     - +8.5 ps at SS, +1.4 at FF, unchanged
   * - time and memory
     - 9.6 min, 3.4 GB
     - 5.9 min, 3.4 GB

Both revisions reach met setup at SS in the trial, eco2 by 0.3 ps only. With the 73 and 229 cells of the patch, the trial's cells bring eco1 to at most 144 and eco2 to at most 314 counted changes, if every resized instance is a base cell, so eco2 would exceed the budget unless fewer cells are resized or buffered. A routed result can differ from the trial's, since the trial saw the new nets only by their placement, and that estimate is the one that missed eco1's slew before.

The trial's setup repair changes the masters of base cells. A change of threshold voltage keeps the footprint, but a larger size does not, and its legalization would move neighbours, which the frozen placement does not allow without exceptions; both count against the 300-cell budget.

What comes next
---------------

Each revision needs another ``make ecoN`` and sign-off once its cause is fixed. Apart from the repair trials above, none of the following was written or run in run 10.

- In the ECO round: a repair round on the routed revision with its own SPEF, as the base's ECO round does (make final, base_eco), repairing setup as well as slew and hold with a setup margin, with its cells counted against the 300-cell budget, followed by the route of the changed nets; and make ecoN failing when the revision's final timing misses, instead of going on to the count. The trials above say that this may close both revisions.
- In the patch engine: take a spare gate or keep a base gate only near the cells that it connects, and place every new gate beside its loads and drivers.
- eco1: if the repair round does not close it, the field changes only while every lane is empty (doc/eco1.rst, Configuration; the decoder takes a configuration packet only with every lane idle and the distributor empty), so a path from early_emit_flop into the lanes could take two cycles. That needs an assertion in a bench that no lane decides in the cycle of a change and the next, and a written reason in the revision's SDC. A copy of the field in each lane is the other choice.
- eco2: the trial leaves it 0.3 ps above the limit at SS and about 14 cells over the budget if every resized cell counts. If the repair round cannot close it within 300 cells, the aging rule needs a structure with fewer levels (the refusal count from the registered grant, or the aged-first select a cycle earlier), written first into the specification and the model.
