Run 15: taveta_dmb-eco1 rebuilt from a clean checkout, and release 1.0
=====================================================================

Run 15 rebuilt taveta_dmb-eco1 by ``make eco1`` alone from a clean checkout, on the frozen database that run 13 rebuilt from RTL, and ran its release sign-off. With run 13 (the base, ``make signoff`` in one piece) and run 14 (``make eco2`` alone), every level and revision has now been rebuilt from committed files and ends SIGNOFF PASS under ``signoff run --release``. All figures come from the logs of this run.

The run
-------

The clone of runs 13 and 14 (its build/ holds run 13's frozen database base_eco and run 14's eco2) was brought to commit 0818a8a, the main of run 14's end, with no eco1 folder in its build. ``make eco1`` ran there in an empty environment (PATH, an empty HOME, TMPDIR, FLOW_HOME, PDK_ROOT, PYTHON_EXE), with memory sampled every 30 s and nothing else running on the machine:

.. code-block:: text

   env -i PATH=... HOME=<empty> TMPDIR=/tmp FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 \
     /usr/bin/time -v make eco1

.. list-table::
   :header-rows: 1

   * - Step
     - Time (stage, then final report and GDS)
     - Peak memory of the stage's session
     - Final report at SS (setup, hold) and cells against the frozen database
   * - synthesis of the revision
     - 2.0 min
     - 0.8 GB
     - (the netlist is not compared; the patch below equals run 10's)
   * - patch on the frozen database, hold and slew repair, route of the changed nets (eco1_patch)
     - 57 min 55 s, then 10.3 min
     - 47.2 GB
     - -575.1 ps, +7.8 ps; 73 cells (54 added, 19 removed)
   * - first timing round (eco1_r1)
     - 31 min 1 s, then 10.6 min
     - 45.5 GB
     - -23.6 ps, +9.0 ps; 122 cells
   * - second timing round (eco1_r2)
     - 20 min 59 s, then 9.0 min
     - 45.3 GB
     - -18.3 ps, +9.0 ps; 133 cells
   * - third timing round (eco1_r3)
     - 33 min 30 s, then 10.2 min
     - 47.4 GB
     - -3.0 ps, +9.0 ps; 173 cells
   * - fourth timing round, changed cells moved along the worst paths (eco1_r4)
     - 19 min 57 s, then 9.9 min
     - 41.2 GB
     - +41.2 ps, +9.0 ps (FF: +223.6 ps, +3.5 ps); 173 cells (79 added, 19 removed, 75 resized)
   * - make eco1 in all
     - 3 h 44 min 41 s (16:02:46 to 19:47:28 UTC)
     - 47.4 GB in one process (eco1_r3's session, by /usr/bin/time); 46,863 MB of the machine's 48,327 MB used at most, sampled every 30 s, at 17:07 in the patch's route
     - exit 0; the final slack check fails on eco1_patch to eco1_r3 and passes on eco1_r4, and eco1 links to eco1_r4

The slacks and cell counts of every stage are those of runs 10 to 12. At its peak the run left about 1.4 GB of the machine's memory free, so it needs a machine of this one's 48 GB or more, with no other job beside it.


Against the recorded revision
-----------------------------

The working build folder holds the databases that runs 10 to 12 wrote (eco1_patch in run 10, eco1_r1 to eco1_r3 in run 11, eco1_r4 in run 12). Every stage of the rebuild equals them:

- 6_final.def, 6_final.v and scan_chains.txt of eco1_patch, eco1_r1, eco1_r2, eco1_r3 and eco1_r4 are byte for byte those of the working folder (cmp).
- eco1_r4's GDS differs from run 12's in 172 of its 13,120,440 records: the library header and 171 structure headers, which carry the dates of writing. It was read record by record with a short script that is not committed.
- ``make handoff VARIANT=eco1 FINAL_VARIANT=eco1`` (5 min 41 s, 1.5 GB) wrote the LEF, the Liberty views at SS, TT and FF and both SDC files byte for byte as committed in views/eco1.

So the revision as signed off in run 12 is rebuilt from committed files by one make command. Its layout and worst path are those pictured in the record of run 12 (Run 12: cells placed along eco1's worst paths, and a sizing round for eco2, section eco1: sign-off):

.. image:: images/run12_eco1_worst_path.png
   :alt: worst path of eco1 after its fourth round, the same DEF as this run's eco1_r4


Release sign-off of eco1
------------------------

In the same clone and environment, after ``make handoff``, ``signoff run signoff/taveta_dmb-eco1.toml -j 10 --release`` ran on the rebuilt database (30 min 10 s, 11.6 GB), beside the base's release sign-off below, and ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 479 s
           note: placement: frozen.except allows 35 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  slack        36 of 36 items passed, 446 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_node_rate_milli=966 bench_node_rate_min_lane_milli=950 ... synth_cells=75356 cell_area_um2=12337
     power_mw=139.24 setup_slack_ns=0.041247 hold_slack_ns=0.00348 timed_endpoints=61274 ...
   SIGNOFF PASS taveta_dmb-eco1: 30 passed; not applicable: lock, antenna, levels, faults

The record check passed all 21 items, so the figures equal run 12's row of taveta_dmb-eco1 in runs/signoff.csv: setup +41.2 ps at SS, hold +3.5 ps at FF, bench_node_rate_milli 966 with the lowest lane at 950. rebuilt passed, because the views written in the clone are the committed ones, and frozen passed with the committed exception list. lock was not applicable, because the clone has no locked limits beside it; ``signoff run --only lock`` in the working checkout at the same commit passed on all three configurations, so the limits file of the commit is the locked one.

Beside the sign-off, in the clone:

- ``make check-models VARIANT=eco1 FINAL_VARIANT=eco1`` passed at SS, TT and FF, with the largest differences +2.83, +2.64 and +2.89 ps (cp_status[2]), as in run 14.
- ``make -k revision-checks REVISION=eco1`` passed every check but hold-buffers: clock skew 75.1, 54.5 and 46.0 ps at SS, TT and FF; SLVT 8.2% of cells; 0 of 3,701 M7 signal shapes in the stripes; the four-state simulations on RTL and netlist; all 16 chains shift, the 14,162 base flops stay in their base chains and order, 4 flops are added, lengths 885 to 888; the final slack check. hold-buffers misses with 5,701 against 4,000, as on the base, so the target exits 2 on that miss alone.

Release sign-off of the rebuilt base
------------------------------------

Run 13 ran ``make signoff`` with ``--record`` in this clone, and ``--release`` only on the base_eco of the working build folder, which has the same DEF and netlist. This run ran ``signoff run signoff/taveta_dmb.toml -j 4 --release --out build/signoff/taveta_dmb-release`` on the clone's own base_eco, the database that run 13 rebuilt from RTL, beside eco1's sign-off, and it ended:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 979 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_node_rate_milli=966 bench_node_rate_min_lane_milli=950 ... synth_cells=73651 cell_area_um2=12324
     power_mw=139.19 setup_slack_ns=0.045249 hold_slack_ns=0.002905 timed_endpoints=61258 ...
   SIGNOFF PASS taveta_dmb: 29 passed; not applicable: lock, frozen, antenna, levels, faults

It took 53 min 8 s at 11.3 GB. The record check passed all 21 items, so the figures are run 9's row in runs/signoff.csv (setup +45.2 ps at SS, hold +2.9 ps at FF). lock was not applicable in the clone, as above, and frozen is not applicable to the base, which freezes nothing. ``make check-models`` on the clone's base views (15 min 22 s) passed at SS, TT and FF with the largest differences +2.83, +2.65 and +2.89 ps (cp_status[2]). The base's own checks were run by run 13's ``make signoff`` on the same database and pass except hold-buffers (5,701 against 4,000).


Release 1.0
-----------

The release asks for every level and revision rebuilt from a clean checkout, with ``signoff run --release`` passing on each. The three runs that made it:

.. list-table::
   :header-rows: 1

   * - Level or revision
     - Run and commit
     - Make command, from a clean checkout
     - Time and peak memory of the make
     - Rebuilt result
     - signoff run --release
   * - base (frozen database base_eco)
     - run 13, 7e0f46f
     - ``make signoff SIGNOFF_ARGS="-j 7 --record"`` (RTL to GDS, ECO round, freeze check, views, sign-off, own checks)
     - 5 h 51 min 55 s, 44.9 GB
     - netlist matches the freeze checksum; DEF byte for byte run 9's; views as committed
     - SIGNOFF PASS, 29 checks, in the clone on the rebuilt database (this run, at 0818a8a)
   * - taveta_dmb-eco2
     - run 14, 216e8e4
     - ``make eco2``, then ``make handoff VARIANT=eco2 FINAL_VARIANT=eco2``
     - 3 h 18 min 29 s, 45.7 GB
     - DEF, netlist and scan chains byte for byte run 12's; views as committed
     - SIGNOFF PASS, 30 checks, in the clone on the rebuilt database
   * - taveta_dmb-eco1
     - run 15, 0818a8a (this record)
     - ``make eco1``, then ``make handoff VARIANT=eco1 FINAL_VARIANT=eco1``
     - 3 h 44 min 41 s, 47.4 GB
     - DEF, netlist and scan chains of every stage byte for byte those of runs 10 to 12; views as committed
     - SIGNOFF PASS, 30 checks, in the clone on the rebuilt database

The three rebuilds ran at three commits. Between 7e0f46f (the base's rebuild) and 0818a8a, the committed files changed in the revisions' make target (flow/eco.mk: ECO_CORES 14, the patch engine's interpreter), the patch engine (flow/eco_diff.py: its fixed hash seed), the Liberty loading of the view writer (flow/view_liberty.tcl, with views byte for byte unchanged), and the new ``make check-models``, which ``make signoff`` and ``make revisions`` now run. Nothing that ``make final`` runs changed, and eco2's rebuild at 216e8e4 used the same make target and patch engine as eco1's at 0818a8a, since commit 10c37bd only named the interpreter that the clean environment already found. ``make release`` at the release commit therefore runs what these three runs ran, with the model check added; it was not run in one piece, because it takes about fifteen hours on this machine, longer than a session: make signoff 5 h 52 min in run 13 and about 15 min more for its model check; make eco1 with its views and sign-off about 4 h 21 min in this run, make eco2 with its about 3 h 57 min in run 14, and each revision's model check and own checks about 26 min more, since make revisions runs them one after the other.

The release's hand-off is views/base, views/eco1 and views/eco2 (LEF, Liberty at SS, TT and FF, SDC for func and shift, committed and held to the build by sign-off's rebuilt check), and the GDS, netlist and SPEF that ``make handoff`` writes from each final database, with the integration notes (Taveta-DMB integration).

What is open
------------

- The hold-buffer bar of the closure issue is missed on the base and both revisions: 5,701 hold buffers against 4,000 (scan links 1,311, memory inputs 737, other functional paths 3,653). It stays in signoff/pending. Meeting it needs a change of the base's clock tree or placement and a new netlist freeze, which would rebuild the base and both revisions (about fifteen hours on this machine); release 1.0 ships with the miss listed.
- Where the hold buffers sit, for that work: ``make hold-groups`` (new, flow/hold_groups.tcl, a report and not a check) on the frozen base_eco groups them by the unit that drives each chain of buffers. Of the 3,653 on other functional paths, 773 start at input ports, 551 at gates that synthesis left without a unit's name, 327 at the lanes' fetch units, 322 at the emit crossbar, 273 at the distributor and 195 each at bank 5 of the crossbar and the lanes' evaluators. Of the 1,311 on scan links, 425 leave emit crossbar flops, 187 lane schedulers and 156 lane evaluators. All 737 on memory inputs follow gates without a unit's name. The input ports' share points at the port budgets' hold side against the tree's insertion, and the emit crossbar's at its clock leaves; neither was examined further in this run.
- taveta_dmb-eco2 keeps 10.8 ps of setup at SS with its 300-cell budget spent.
- The memories have only a typical Liberty view, so the figures that rest on them at SS and FF are estimates.
