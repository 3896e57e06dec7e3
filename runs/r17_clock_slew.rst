Run 19: clock buffers for far clock pins, and the base signed off
================================================================

Run 18's base (the decoder's batch-end repair, two ECO rounds) failed sign-off on clock slew alone: 20 of 14,318 clock pins reached 77.1 ps at TT against 60, where the tree builder had left leaf buffers of lane 2's fetch unit 40 to 85 um from some of their flops, and a memory's delay stage 27 um from the memory's clock pin (Taveta-DMB runs, run 18). Moving those buffers to their far sinks cleared the 20 pins but gave the near sinks the long wire and raised skew at FF over its limit. Run 19 replaces the move by a split and runs it as a third round on run 18's second-round database. All figures come from the logs of this run.

The step
--------

flow/eco_repair.tcl, with ECO_CLOCK_SLEW set (commit cf5ba07): for each buffer that drives a clock pin over that slew by the extraction, the pins over it and every other sink of the same net that lies nearer their mean than the buffer form a far group. Where the far group is part of the net, a new buffer of the buffer's cell, fed from the buffer's own input net, drives the group from its mean, and the buffer keeps its near sinks where it stands. Where the group is the whole net, the buffer moves to the group's mean. The new and moved buffers are legalized with every other cell locked; the round then repairs hold and routes the changed nets as the other rounds do. No existing sink gets a longer wire from its buffer. ``make final`` runs it as a third round, base_round2 to base_eco, with ECO_CLOCK_SLEW=58 and the cell prefix eco_clock.

A copy of the script cut after the step (not committed) ran first on the second-round database, with the new nets estimated from placement: the eight drivers' sinks came to 18.6 to 27.4 ps of slew by that estimate.

The run
-------

In the clone of run 18 (commit 6062f2b, with flow/eco_repair.tcl of cf5ba07 copied in), on run 18's second-round database (renamed from base_eco to base_round2, with run 18's third and fourth round trials renamed base_trial3 and base_trial4):

``make -f flow/Makefile eco-repair ECO_BASE_VARIANT=base_round2 ECO_VARIANT=base_round3 ECO_CELL_PREFIX=eco_clock ECO_CLOCK_SLEW=58``, at the flow's NUM_CORES of 8 and 14 threads for the route, started 23:09:49 UTC, 24 min 53 s with its final report and GDS, 42.2 GB peak resident memory (the round's own session). The variant folders were then renamed base_round3 to base_eco, which is what ``make final`` of cf5ba07 names.

.. code-block:: text

   eco clock: worst clock pin slew 81.5 ps, 8 drivers with pins over the limit of 58 ps
   eco clock: eco_clock_clock_1 (BUFx12_ASAP7_75t_L) at (101.2, 275.0) takes 1 of delaybuf_25_clk's 2 sinks, 1 of them over the limit; delaybuf_25_clk stays at (81.5, 256.1)
   eco clock: clkbuf_3_5__f_u_bank_crossbar.u_bank_gen\[3\].u_write_gate.gated_clk from (119.6, 117.0) to (101.6, 153.5), all 7 sinks, 5 over the limit
   eco clock: clkbuf_4_15__f_u_lane_gen\[2\].u_lane.g_stage_gate\[4\].u_gate.gated_clk from (41.4, 80.6) to (65.4, 129.2), all 9 sinks, 8 over the limit
   eco clock: eco_clock_clock_2 (BUFx12_ASAP7_75t_L) at (54.5, 124.4) takes 7 of clkbuf_4_14__f_u_lane_gen\[2\].u_lane.g_stage_gate\[4\].u_gate.gated_clk's 8 sinks, 7 of them over the limit; clkbuf_4_14__f_u_lane_gen\[2\].u_lane.g_stage_gate\[4\].u_gate.gated_clk stays at (41.1, 81.1)
   eco clock: eco_clock_clock_3 (BUFx12_ASAP7_75t_L) at (57.7, 122.7) takes 5 of clkbuf_4_14__f_u_lane_gen\[2\].u_lane.g_stage_gate\[5\].u_gate.gated_clk's 7 sinks, 2 of them over the limit; clkbuf_4_14__f_u_lane_gen\[2\].u_lane.g_stage_gate\[5\].u_gate.gated_clk stays at (49.4, 78.4)
   eco clock: eco_clock_clock_4 (BUFx12_ASAP7_75t_L) at (65.9, 126.7) takes 8 of clkbuf_4_15__f_u_lane_gen\[2\].u_lane.g_stage_gate\[5\].u_gate.gated_clk's 9 sinks, 6 of them over the limit; clkbuf_4_15__f_u_lane_gen\[2\].u_lane.g_stage_gate\[5\].u_gate.gated_clk stays at (49.8, 77.9)
   eco clock: eco_clock_clock_5 (BUFx12_ASAP7_75t_L) at (95.6, 148.6) takes 5 of clkbuf_4_13__f_u_lane_gen\[2\].u_lane.g_stage_gate\[3\].u_gate.gated_clk's 8 sinks, 4 of them over the limit; clkbuf_4_13__f_u_lane_gen\[2\].u_lane.g_stage_gate\[3\].u_gate.gated_clk stays at (54.3, 112.5)
   eco clock: eco_clock_clock_6 (BUFx12_ASAP7_75t_L) at (95.0, 149.9) takes 6 of clkbuf_4_15__f_u_lane_gen\[2\].u_lane.g_stage_gate\[3\].u_gate.gated_clk's 7 sinks, 6 of them over the limit; clkbuf_4_15__f_u_lane_gen\[2\].u_lane.g_stage_gate\[3\].u_gate.gated_clk stays at (57.1, 109.8)
   eco clock: 6 buffers added, 2 moved
   eco: no slew or capacitance violation by the extraction, slew repair skipped
   [INFO RSZ-0046] Found 14 endpoints with hold violations.
   hold repair: after the pass with delay cells, hold cells by master HB4xp67_ASAP7_75t_L 2691 BUFx2_ASAP7_75t_L 210
   eco: 2 existing cells moved, 45 nets changed, 26 wires removed
   eco route: 30 held nets with M2 wires across a signal pin of a new or moved cell released
   eco route: 75 changed nets, 0 unrouted, 0 open pins
   eco route: 83550 held wires compared, 0 altered or lost, 30 released to the route
   eco route: all checks passed
   eco: 19 cells added and 0 resized in all, fillers excluded
   eco after slow: worst hold slack 10.4 ps, 0 hold endpoints below 0
   eco after fast: worst hold slack 4.9 ps, 0 hold endpoints below 0
   final slow: worst setup slack 38.6 ps, setup TNS 0.0 ps, worst hold slack 10.4 ps
   final fast: worst setup slack 202.0 ps, setup TNS 0.0 ps, worst hold slack 4.9 ps

The two scratch routes took 270 s (9.5 GB) and 94 s. The 19 added cells are the 6 clock buffers and 13 HB4xp67 delay cells; the two moved cells are the leaf buffers whose whole net was far.

Before the full sign-off, ``signoff run --only clocks,slack -D final=base_round3`` (a partial run, with an --out of its own) and ``make clock-report hold-buffers FINAL_VARIANT=base_round3`` ran on the round's database: clocks and slack passed (worst clock slew 49.4 ps at TT, on lane 2's fetch flop lost5), and the own skew check read 73.2, 57.0 and 48.8 ps at SS, TT and FF.

Sign-off
--------

``make handoff`` and ``make views`` wrote the base's views (the LEF view differs from run 18's only in obstruction rectangles: all 559 pins are the same), and they were committed with the new netlist checksum (6c2408bb..., commit cc6911b). The clone was brought to that commit and ran ``make -o final signoff SIGNOFF_ARGS="-j 10 --record"`` (23:51:08 to 00:21:57 UTC, 30 min 49 s with the hand-off, the model check and the own checks):

.. code-block:: text

   PASS freeze: build/flow/results/asap7/taveta_dmb/base_eco/6_final.v matches the recorded checksum 6c2408bb7d17964c01ff5d086057dbbbf667c27a97b624feb0948fe7e0ea5963
   PASS  clocks       10 of 10 items passed, 810 s
   PASS  slack        36 of 36 items passed, 285 s
   figures: ... cell_area_um2=12176 wire_length_um=7.8501e+05 power_mw=138.7 period_ns=1.0667 setup_slack_ns=0.035838 hold_slack_ns=0.004912 ...
   SIGNOFF PASS taveta_dmb: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   PASS model SS: taveta_dmb_SS.lib matches the block within 5 ps
   PASS model TT: taveta_dmb_TT.lib matches the block within 5 ps
   PASS model FF: taveta_dmb_FF.lib matches the block within 5 ps
   PASS clock-skew SS: 73.2 ps over flops and memories, limit 100 ps
   PASS clock-skew TT: 57.0 ps over flops and memories, limit 80 ps
   PASS clock-skew FF: 48.8 ps over flops and memories, limit 65 ps
   PASS final-slvt: SLVT 3583 of 85000 cells (4.2%), 387 of 12176 um2 (3.2%), at most 35% by count and by area
   PASS final-m7: 968 of 2886 M7 tracks reserved (33.5%) in 8 stripes, 0 of 2917 signal shapes on M7 inside them (83625 routed nets), at least a third and none
   PASS hold-buffers 2901 hold buffers, limit below 4000
   PASS scan-shift: all 16 chains shift, 950 cycles, seed 1

The xprop check passed on the RTL and the netlist. Setup is +35.8 ps at SS, +142.2 at TT and +197.4 at FF; hold +10.4, +7.05 and +4.9 ps; the worst signal slew 287.3 ps at SS; IR drop 2.53% (17.7 mV); power 138.7 mW; port skew 16.7 ps at SS. runs/signoff.csv holds this run's figures. Against run 18's second round, setup at SS rose by 3.3 ps and hold at FF fell by 0.1 ps.

.. list-table:: Clock figures before and after the third round (sign-off clocks at TT, own clock report)
   :header-rows: 1

   * - Database
     - Worst clock slew at TT
     - Pins over 60 ps
     - Skew SS / TT / FF (ps)
     - Latest arrival at FF (ps)
   * - run 18, second round
     - 77.1 ps
     - 20
     - 73.1 / 57.0 / 48.6
     - 283.6
   * - run 18, moved leaves (third and fourth rounds of 6cb3a44)
     - 81.2 ps
     - 1
     - 81.6 / 73.5 / 68.8
     - 303.8
   * - run 19, split leaves (third round of cf5ba07)
     - 49.4 ps
     - 0
     - 73.2 / 57.0 / 48.8
     - 283.8

The layout of base_eco, from ``make -f flow/Makefile layout-image``:

.. image:: images/run19_final.png
   :alt: placement and routing of run 19's base_eco

The bench's marker rule
-----------------------

Run 18 listed that no run caught a batch end released before the output port had sent the beats ahead of it. Such a release leaves the order of the beats as it is, but the marker can then wait in the output port right behind the batch's last record and leave at the next edge; a batch end held at the decoder until those beats have left has its marker still to pass the packer and the output port. The bench now fails a marker transferred at the edge right after another beat (commit dfdf7ff, tb/tb_taveta_dmb.sv), with ``signoff run --only lock,design,bench`` and an --out of its own for each:

.. list-table::
   :header-rows: 1

   * - Decoder
     - Result
   * - repaired (current RTL)
     - 16 of 16 bench items pass
   * - repaired, batch end released without the output-port condition (a copy of the tree)
     - ready_random, load_order, registers, random +seed=1 and random +seed=2 fail: marker sent at the edge right after another beat

``signoff run --only lock,design,bench,mutants,coverage`` then passed on the base, taveta_dmb-eco1 and taveta_dmb-eco2 with the new bench (mutants 27 of 30 on each; in control logic 20 of 20 on the base and eco1 and 17 of 20 on eco2; lines 100% on each, branches 258 of 260, 260 of 260 and 276 of 279), and so did ``make eco1-bench eco1-directed`` and ``make eco2-bench eco2-directed``. The sign-off run of the base above used the bench before this rule.

The late changes on the new freeze (started, not finished)
------------------------------------------------------------

After the sign-off, ``make eco2`` and then ``make eco1`` started in the same clone at commit cc6911b, on the new frozen database (ECO_CORES 14). Neither revision reached a database that meets timing.

taveta_dmb-eco2 (00:22:41 to 01:46:02 UTC, stopped by hand in its first timing round):

.. code-block:: text

   eco_diff: spares: 81 gates take a spare, at most 19.6 um from their place
   eco_diff: patch: 167 gates and 56 flops added (0 gated, 56 free), 56 removed, 372 reconnected, 137 cut points
   eco: against the base added 225 removed 56 resized 0 moved 0 total 281, budget 300
   final slow: worst setup slack -742.3 ps, setup TNS -10760.8 ps, worst hold slack 8.2 ps
   final fast: worst setup slack 137.9 ps, setup TNS 0.0 ps, worst hold slack 1.6 ps
   eco: eco2_patch changed 281 cells, 19 left for eco2_r1

The patch with its slew and hold repair and the route of its changed nets took 1 h 1 min at 45.1 GB, and its final report 9.6 min. On run 9's freeze the same patch engine gave 229 cells and -397.2 ps (Taveta-DMB runs, run 10). The worst path (``make path-detail`` on eco2_patch) runs from lane 0's request_word through 24 cells into refusal_count[4]: the aging gates of the patch and eight reused spare gates, with hops of 12 to 41 um between them, then the base's priority chain, then back through the patch's gates and a spare 38 um away. The first timing round had 19 cells of the budget left against 50 endpoints short of setup and was stopped, since its repair could not close -742 ps within them; it would have stopped on the budget before its route. The revision needs a patch with fewer changed cells and shorter hops on this freeze, or the structure with fewer levels that the arbitration aging page already names, before ``make eco2`` can end.

taveta_dmb-eco1 (from 01:46:04 UTC):

.. code-block:: text

   eco_diff: spares: 45 gates take a spare, at most 20.0 um from their place
   eco_diff: patch: 49 gates and 4 flops added (0 gated, 4 free), 22 removed, 297 reconnected, 80 cut points
   eco: against the base added 68 removed 22 resized 0 moved 0 total 90, budget 300
   final slow: worst setup slack -231.7 ps, setup TNS -5883.3 ps, worst hold slack 9.6 ps
   final fast: worst setup slack 201.8 ps, setup TNS 0.0 ps, worst hold slack 4.8 ps
   eco: eco1_patch changed 90 cells, 210 left for eco1_r1

The worst endpoint of the patch is lane 2's credit[8]. On run 9's freeze the patch gave 73 cells and -575.1 ps (run 10), and four timing rounds took it to +41.2 ps with 173 cells (run 12).

The first timing round (setup margin 25 ps) added 14 slew buffers and 8 setup buffers and resized 33 cells; its repair read +25.8 ps at SS, and after its route:

.. code-block:: text

   eco route: 150 changed nets, 0 unrouted, 0 open pins
   eco route: all checks passed
   FAIL final slack: final slow: worst setup slack -17.2 ps, setup TNS -101.6 ps, worst hold slack 8.7 ps
   PASS final slack: final fast: worst setup slack 201.2 ps, setup TNS 0.0 ps, worst hold slack 4.3 ps
   eco: eco1_r1 changed 122 cells, 178 left for eco1_r2

This is the course of run 11 on run 9's freeze (-23.6 ps after the first round). The second round (setup margin 50 ps) stopped in its setup repair, after 43 iterations, on an error of the repair's own routing estimate:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_110911_/Y' and net '_054747_' at grid (173565, 208335): found route to 1 pins, expected 2
   eco: round 2 of eco1 failed, the revision stays at eco1_r1

so ``make eco1`` ended at eco1_r1 with exit status 2 after 1 h 33 min (01:46:04 to 03:19:06 UTC, 45.6 GB peak resident memory). On run 9's freeze the same round ran without this error (run 11); the third round's settings (reading the extraction again after each pass, no pin swaps) are the next thing to try for it.

What this run does not show
---------------------------

- ``make final`` at cf5ba07 has not run in one piece. Its stock flow and first two rounds are those that run 18 ran at 90745a1 (between the two commits the files that they read changed only in the clock step of flow/eco_repair.tcl, which runs with ECO_CLOCK_SLEW alone; the second round's variant is now named base_round2, with the same cell prefix), and the third round ran here at cf5ba07's script, at the same thread counts. A rebuild from a clean checkout is expected to give the same database; it was not run.
- The limit of 58 ps is read by the flow's extraction, which read 81.5 ps where sign-off read 77.1 ps at TT on the same pin (lost4); it took in the 5 pins of bank 3's write gate at 58.3 to 62.0 ps, which sign-off had passed.
- The 13 hold cells of the round are not split out by cause; 14 endpoints were short of the 5 ps margin after the step by the repair's estimate.

Run time
--------

The third round took 24 min 53 s with its final report and GDS, the hand-off and views 4 min 44 s before the commit, and the sign-off run with the hand-off, model check and own checks 30 min 49 s.
