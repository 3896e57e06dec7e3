Run 17: hold repaired with delay cells in the flow, and one make signoff that stopped in its ECO round
======================================================================================================

Run 16 met the closure's hold-buffer bar by merging chains of hold buffers into delay cells on the routed database, in a first ECO round whose route then needed a second round. With both rounds, ``make signoff`` came to about seven hours (run 13's 5 h 52 min and about 70 minutes more), longer than a working session on this machine, so it could not run in one piece. Run 17 moves the fix to its cause: hold repair at the tree stage and in the ECO round may use the library's delay cells, and ``make final`` is back to one ECO round. It ran as one ``make signoff`` from a fresh clone with an empty build folder, and stopped after 3 h 18 min in the ECO round, on a wire code that the round's route did not copy. The round then ran again with that fixed, by hand on the run's stock final database. All figures come from the logs of this run.

Cause and change
----------------

The platform's dont-use list bars every cell named ``*xp*``, and with them the library's HB delay cells, so repair_timing took BUFx2_ASAP7_75t_L, 12 to 14 ps at FF, and strung two to five of them in a row where an endpoint needed more (1,341 of the 3,740 chains of run 9's database, run 16's record).

``flow/hold_repair.tcl`` (commit d4b066d) frees the cells named in HOLD_DELAY_CELLS (HB1xp67 to HB4xp67, LVT) for one hold repair, bars them again, and repairs hold a second time with the buffers for any endpoint where no delay cell fits the setup slack. The tree stage (``flow/clock_post.tcl``: setup repair first, then this hold repair) and the ECO round use it. Setup and slew repair never see the delay cells, and the global route stage keeps the stock repair with buffers. repair_timing takes one cell for all its insertions, the one with the most hold delay per area. That is HB4xp67: 32 to 40 ps at FF and 56 to 81 ps at SS, against 12 to 15 and 21 to 26 ps for BUFx2 (run 16's record).

The same commit runs ``make final`` with one ECO round (base to base_eco, no merge of chains), and ``make signoff`` runs the model check and the own checks beside the signoff run, each into its own log under build/signoff-logs.

A probe of the tree and global route stages on the working build folder's placement (variant probe_hb, not kept as a result) ran ahead of the clean build and gave the same tree stage, and its global route was judged before the detailed route started: worst setup slack -2.1 ps at SS on global route parasitics (out_ready to u_output_port.main_data[110], the same endpoint as in the stock flow, where run 7b had +1.6 ps), hold met at both corners, and no overflow in the global route (913,906 um of wire).

The run
-------

The run started from commit d4b066d, cloned into a new folder whose build/ links to an empty folder, in an empty environment (PATH, an empty HOME, TMPDIR, FLOW_HOME, PDK_ROOT, PYTHON_EXE). Memory was sampled every 30 s.

.. code-block:: text

   env -i PATH=... HOME=<empty> TMPDIR=/tmp FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 \
     /usr/bin/time -v make signoff SIGNOFF_ARGS="-j 10 --record"

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
     - Result
   * - synthesis
     - 1.6 min
     - 0.7 GB
     - as run 13
   * - floorplan, pins, power grid
     - 1.9 min
     - 1.0 GB
     - as run 13
   * - placement with scan stitching
     - 13.2 min
     - 1.8 GB
     - as run 13
   * - clock tree, setup repair, hold repair with delay cells
     - 11.4 min
     - 2.3 GB
     - scan chains ordered by clock leaf, the listing byte for byte that of run 16's base_eco; 2,683 endpoints short of the 5 ps hold margin; 2,513 HB4xp67 cells, none left to the pass with buffers (the stock flow: 5,097 BUFx2)
   * - global route with repairs
     - 23.9 min
     - 3.5 GB
     - 1,172 slew buffers on 409 nets, 15 setup endpoints repaired, 158 hold buffers for 148 endpoints (stock: 245 for 236)
   * - detailed route, 14 threads
     - 1 h 31 min 50 s
     - 37.1 GB
     - 20,787 violations after the first iteration, then 2,346, and 0 at the end
   * - fill, stock final report, GDS
     - 17 min
     - 4.7 GB
     - setup +43.1 ps at SS; hold -1.4 ps at SS and -5.6 ps at FF, left to the ECO round
   * - ECO round
     - stopped at 35 min 45 s
     - 23.8 GB
     - see below

The run ended at 3 h 17 min 40 s with exit status 2 (06:52 UTC). The peak was 38.0 GB in one process, the detailed route (by /usr/bin/time); the machine's used memory, sampled every 30 s, peaked at 37.9 GB (05:26, in the detailed route).

The ECO round
-------------

The round's repairs, on the stock final database with its extraction read for each corner:

.. code-block:: text

   eco before slow: worst hold slack -1.4 ps, 1 hold endpoints below 0
   eco before fast: worst hold slack -5.6 ps, 29 hold endpoints below 0
   eco before: 47 slew and 0 capacitance violations, worst slew slack -57.4 ps
   [INFO RSZ-0038] Inserted 70 buffers in 39 nets.
   [INFO RSZ-0046] Found 237 endpoints with hold violations.
   hold repair: after the pass with delay cells, hold cells by master HB4xp67_ASAP7_75t_L 2749 BUFx2_ASAP7_75t_L 158
   [INFO RSZ-0033] No hold violations found.
   eco: 0 existing cells moved, 580 nets changed, 274 wires removed
   eco route: 413 held nets with M2 wires across a signal pin of a new or moved cell released
   eco route: 994 nets in 2 groups

(RSZ-0032's count of inserted hold buffers is lower than the cells that the repair adds: the tree stage reported 1,943 and added 2,513, and in the stock flow it reported 3,715 and added 5,097, counted by name in the databases after the stage. The record counts cells.)

The first group's scratch route (720 nets, 14 threads) ended with 0 violations after 1,690 s at 23.8 GB, and the copy of its wires back into the round's database then stopped:

.. code-block:: text

   Error: eco_route.tcl, 734 eco route: net clknet_0_u_emit_crossbar.u_bank_gen\[3\].u_lane_gen\[0\].u_queue.slot_gen\[1\].entry_clk has wire code 11, which is not copied

Code 11 is the decoder's RULE, the non-default rule that begins a path of a clock net. The round had released this clock net to the route because one of its M2 wires crossed a pin of a new cell; no clock net had been released in runs 9 and 16, so the copy had never met the code. Commit fcf4da3 copies it: the scratch session writes the rule's name and layer after the path or branch that it begins, and the round's session begins that path with the same layer rule of the database (``newPath`` with the rule), so that the copied wire's data has the same length as the scratch route's, which the round already checks for every copied wire.

The round again, by hand
------------------------

With fcf4da3 the round ran again in the clone, on the run's stock final database and in the same environment, as ``make -f flow/Makefile eco-repair ECO_BASE_VARIANT=base ECO_VARIANT=base_eco`` (1 h 10 min 10 s with its after-report, final report and GDS; 44.6 GB at its peak by /usr/bin/time, 44.3 GB used on the machine at most, sampled every 30 s, at 07:52). Its repairs were the same as above, cell for cell in the log. The first group's scratch route took 1,338 s at 23.0 GB and its 720 wires were copied, the clock net's among them; the second group (274 nets) took 628 s at 12.0 GB.

.. code-block:: text

   eco route: 994 changed nets, 0 unrouted, 0 open pins
   eco route: 82678 held wires compared, 0 altered or lost, 413 released to the route
   eco route: all checks passed
   eco: slew buffers 70, slew resized 0, setup buffers 0, setup resized 0, hold buffers 236, hold resized 0, delay cells 0 (HB1xp67_ASAP7_75t_L)
   eco after slow: worst hold slack 7.0 ps, 0 hold endpoints below 0
   eco after fast: worst hold slack 3.7 ps, 0 hold endpoints below 0
   eco after: 1 slew and 0 capacitance violations, worst slew slack -40.9 ps
   final slow: worst setup slack 43.2 ps, setup TNS 0.0 ps, worst hold slack 7.0 ps
   final fast: worst setup slack 209.4 ps, setup TNS 0.0 ps, worst hold slack 3.7 ps

``signoff run signoff/taveta_dmb.toml --only slack,electrical -j 12`` on that database (4 min 54 s, 2.3 GB, with --out of its own; a partial run, which is no sign-off):

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 291 s
           fail slew/func/SS: 1 pins over; worst place8593/A 0.3609 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place8593/A 0.3202 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 292 s
   figures: period_ns=1.0667 setup_slack_ns=0.043602 hold_slack_ns=0.003662

The pin over the limit is the input of place8593 (BUFx5) on net8577, which a BUFx2 (place8594) drives to nine loads: eight data inputs of the emit crossbar's queue entries and the BUFx5, with 27.0 fF of wire by the extraction. The round had not changed that net. It released it because one of its M2 wires crossed a pin of a new cell, and the new route came out longer, as a 63-load net did in run 16's first round. ``make final`` therefore runs a second round again, base to base_round1 and base_round1 to base_eco (the commit after this record); the second round's slew repair reads the extraction, which shows the miss. That second round has not run with this flow.

Own checks on the round's database
----------------------------------

``make -k hold-buffers check-final clock-report`` in the clone, on the round's database:

.. code-block:: text

   hold buffers 2907: scan links 777, memory inputs 77, output ports 0, other functional paths 2053, unloaded 0
   PASS hold-buffers 2907 hold buffers, limit below 4000
   PASS final-slvt: SLVT 7108 of 85037 cells (8.4%), 780 of 12201 um2 (6.4%), at most 35% by count and by area
   PASS final-m7: 968 of 2886 M7 tracks reserved (33.5%) in 8 stripes, 0 of 3520 signal shapes on M7 inside them (83672 routed nets), at least a third and none
   PASS final-aspect: die 184.68 x 277.02 um, height over width 1.5000 (core 1.5000), 1.5 within 1% with the long edges west and east
   PASS clock-skew SS: 77.5 ps over flops and memories, limit 100 ps
   PASS clock-skew TT: 54.0 ps over flops and memories, limit 80 ps
   PASS clock-skew FF: 42.1 ps over flops and memories, limit 65 ps

Mean insertion was 507.2, 380.3 and 309.1 ps at SS, TT and FF. xprop, scan-shift and the model check were not run on this database, and neither were the views nor the full sign-off.

Hold cells by kind:

.. list-table::
   :header-rows: 1

   * - Database
     - Scan links
     - Memory inputs
     - Other functional paths
     - Total
   * - run 9 base_eco (release 1.0's freeze)
     - 1,311
     - 737
     - 3,653
     - 5,701
   * - run 16 base_eco (the frozen database)
     - 844
     - 668
     - 2,361
     - 3,873
   * - run 17, after its one round (not signed off)
     - 777
     - 77
     - 2,053
     - 2,907

Of the 2,907, 2,749 are HB4xp67 (2,513 from the tree stage and 236 from the round) and 158 are BUFx2 from the global route stage. The memory inputs need 50 ps of hold at every corner, which two BUFx2 cells and a bit did not give but one or two HB4xp67 cells do, so that kind fell the most.

Against run 16's frozen database, by class (run 17's figures on its first round's database, from the round's final report and the partial sign-off above):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 16 base_eco (frozen)
     - Run 17 after one round
   * - setup at SS and FF
     - +43.9, +219.5 ps (sign-off)
     - +43.6 ps (sign-off slack); +43.2 and +209.4 ps (final report)
   * - hold at SS and FF
     - +7.5, +3.5 ps (sign-off)
     - +3.7 ps worst (sign-off slack); +7.0 and +3.7 ps (final report)
   * - slew
     - no pin over
     - place8593/A, 360.9 ps at SS
   * - hold cells
     - 3,873
     - 2,907
   * - clock skew at SS, TT, FF
     - 75.5, 54.1, 45.7 ps
     - 77.5, 54.0, 42.1 ps
   * - SLVT, M7 signal shapes in the stripes
     - 8.3%, 0 of 3,747
     - 8.4%, 0 of 3,520
   * - ECO work
     - 1,867 buffers removed, 1,396 delay cells, 4,662 nets routed in the first round
     - 306 cells added, 994 nets routed

The layout of the round's database, from ``make -f flow/Makefile layout-image``:

.. image:: images/run17_round1.png
   :alt: placement and routing of run 17's database after one ECO round

Run time
--------

To the end of the stock final stage the run took 2 h 43 min, against 3 h 17 min in run 13 (where a sign-off ran beside its detailed route): the detailed route took 1 h 31 min 50 s against 1 h 54 min 48 s, and the tree and global route stages together 35 min against 46. One round with its final report took 1 h 10 min here and 1 h 35 min in run 16's first round. With two rounds, ``make signoff`` is expected to take about five and a half hours; it has not run in one piece.

Open
----

- ``make signoff`` at the current commit, with two rounds, in one piece from a clean checkout. If it ends SIGNOFF PASS, its base_eco becomes the third freeze (checksum into runs/frozen_netlist.sha256, views written again). Until then the frozen database is run 16's.
- A round releases hundreds of held nets to its route and does not time them before the route, so a weak driver on a released net can leave a slew miss that only a further round repairs. Releasing fewer nets, or sizing the drivers of released nets with little slew margin before the route, was not tried.
- The pass with buffers in ``flow/hold_repair.tcl`` placed no cell in this run, at the tree stage or in the round, so it has not been seen to work. repair_timing takes HB4xp67 for every endpoint, also where a smaller cell would do, which costs setup at SS; the worst setup slack at SS stayed within 1 ps of run 16's.
- The revisions are still release 1.0's on run 9's freeze.
