Run 13: the base rebuilt in one make signoff from a fresh clone, and release sign-off of the frozen databases
==============================================================================================================

Run 13 is the first ``make signoff`` in one piece. It rebuilt the base from RTL to the frozen database in a fresh clone with an empty build folder, checked the netlist against the checksum recorded at the netlist freeze, wrote the hand-off views, and ran sign-off and the own checks. Beside it, ``signoff run --release`` ran on the frozen base and on taveta_dmb-eco1 as they stand in the working build folder. All figures come from the logs of this run.

What make signoff covers
------------------------

Before this run, ``make signoff`` also built both late changes (synthesis, patch and up to four timing rounds each), their views and their sign-off. Each timing round needs 35 to 48 GB at its final route check, so the rounds of the two revisions run one at a time. From the times of runs 8 to 12 that build takes about twelve hours: about five for the base and seven for the two revisions. A session on this machine ends at eight hours. Commit 7e0f46f therefore splits the target:

- ``make signoff``: the base from RTL to GDS with the ECO round (``make final``), ``make check-freeze``, ``make handoff``, ``signoff run signoff/taveta_dmb.toml`` and ``make -k own-checks``. Each step runs whatever the others give, and the target fails if any of them fails.
- ``make revisions``: ``make eco1`` and ``make eco2`` on the frozen database that make signoff or make final wrote, each with its hand-off views, its sign-off and ``make revision-checks``, one after the other.
- ``make release``: both targets, with ``--release`` on every ``signoff run``.

SIGNOFF_ARGS passes options to each ``signoff run``.

The run
-------

The run started from commit 7e0f46f, cloned into a new folder whose build/ links to an empty folder. It ran in an empty environment: PATH, an empty HOME, TMPDIR, and the tool paths FLOW_HOME, PDK_ROOT and PYTHON_EXE. Memory was sampled every 30 s.

.. code-block:: text

   env -i PATH=... HOME=<empty> TMPDIR=/tmp FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 \
     /usr/bin/time -v make signoff SIGNOFF_ARGS="-j 7 --record"

The stages, from the flow's logs (elapsed time and peak memory of each step):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
     - Result against the working build folder
   * - synthesis
     - 2.5 min
     - 0.8 GB
     - the netlist differs from the working folder's only in its src attributes, which name the clone's path
   * - floorplan, pins, power grid
     - 3.4 min
     - 1.1 GB
     - DEF of 2_floorplan.odb byte for byte the same
   * - placement with scan stitching
     - 18.1 min (global placement 12.2)
     - 1.9 GB
     - DEF of 3_place.odb byte for byte the same
   * - clock tree
     - 15.6 min
     - 2.4 GB
     - DEF of 4_cts.odb byte for byte the same
   * - global route
     - 30.0 min
     - 3.5 GB
     - route.guide byte for byte the same
   * - detailed route, 14 threads
     - 1 h 54 min 48 s
     - 38.2 GB
     - 20,519 violations after the first iteration, then 2,690, 1,735, 37, 2, 1 and 0, as in run 8
   * - fill, stock final report, GDS
     - 12.7 min
     - 4.8 GB
     - 6_final.v and 6_final.def byte for byte those of run 8's stock final database; the SPEF differs only in its date line
   * - ECO round (hold and slew repair, route of the changed nets, fill)
     - 1 h 22 min 15 s
     - 44.9 GB
     - 90 slew buffers and 359 hold buffers, 449 cells added, 1,472 nets routed in 2 groups, as in run 9; 6_final.def byte for byte that of run 9's base_eco

The detailed route took 1 h 54 min, against 1 h 36 min in run 8 at the same thread count. Its first iteration took 31 minutes, against 25, while the release sign-off of taveta_dmb-eco1 (below) ran beside it. That sign-off ran at the lowest priority (nice 19) from its twentieth minute on, and an own guard would have ended it had the machine's free memory fallen under 5 GB.

Netlist freeze
--------------

``make check-freeze`` in the run:

.. code-block:: text

   PASS freeze: build/flow/results/asap7/taveta_dmb/base_eco/6_final.v matches the recorded checksum 6760fce61daf2d755e283d578f93feb6d38d9d5ea0bbdb23b6b8829584fa5a9e

The frozen database is therefore rebuilt from committed files. Its DEF is byte for byte that of run 9's base_eco. The SPEF differs only in its date line. The GDS differs in 159 records, all of them headers of the library (1) or of a structure (158), which carry the dates of writing; the comparison read every record of both files with a short script that was not committed. The odb files differ by 504 bytes in size, and were not compared further.

Sign-off and own checks
-----------------------

``make handoff`` wrote the base's views, and the LEF, the three Liberty views and both SDC files are byte for byte those committed in views/base. ``signoff run signoff/taveta_dmb.toml -j 7 --record`` then ran in the clone, in 42 minutes (its last check ended at 2,539 s):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   figures: ... synth_cells=73651 die_area_um2=51160 core_area_um2=49970 cell_area_um2=12324 wire_length_um=7.7297e+05
     power_mw=139.19 period_ns=1.0667 setup_slack_ns=0.045249 hold_slack_ns=0.002905 timed_endpoints=61258 ...
   SIGNOFF PASS taveta_dmb: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every figure is run 9's, and the figures that --record wrote leave runs/signoff.csv unchanged. lock was not applicable in the clone, since no locked copy of the limits lies beside it; it passed in the release runs below, which ran in the working checkout. record was not applicable because the run wrote the figures instead of comparing them.

``make -k own-checks`` then gave the figures of run 9: clock skew 75.2, 54.1 and 45.7 ps at SS, TT and FF; SLVT 8.1% of cells; 968 of 2,886 M7 tracks reserved with 0 of 3,656 signal shapes in the stripes; aspect 1.5000; the four-state simulation on RTL and netlist and the shift of all 16 chains pass. hold-buffers misses:

.. code-block:: text

   MISS hold-buffers 5701 hold buffers, limit below 4000 (scan links 1311, memory inputs 737, output ports 0, other 3653)

Because of that miss, make signoff ends with an error (exit status 2), as it must while the bar is missed.

.. list-table::
   :header-rows: 1

   * - make signoff, run 13
     - Figure
   * - commit
     - 7e0f46f
   * - wall time
     - 5 h 51 min 55 s (03:40:28 to 09:32:23 UTC)
   * - peak memory
     - 44.9 GB in one process (the ECO round's session, by /usr/bin/time); 44.2 GB used on the machine at most, sampled every 30 s, at 08:20, in the ECO round's final route check
   * - verdict
     - SIGNOFF PASS from signoff run; make exits 2 on the own hold-buffer miss
   * - netlist
     - matches the freeze checksum (make check-freeze)

The layout is run 9's (DEF byte for byte), so the picture of runs/r07_frozen_base.rst stands for it:

.. image:: images/run9_routing.png
   :alt: routing of run 9's base_eco, the same DEF as run 13's

Release sign-off of the frozen databases
----------------------------------------

``signoff run --release`` runs every check, and fails if anything is open. It was not known whether the project's own row in signoff/pending (hold-buffers, a bar of the closure issue) would count as open. It ran on the databases of the working build folder, which runs 9 and 12 wrote (the same base_eco as above, byte for byte in DEF and netlist), at commits 7e0f46f (the base) and c74ee42 (the revisions). The eco2 run went beside the end of the ECO round and the sign-off of make signoff, at nice 19 and under the same memory guard:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Database
     - Time
     - Verdict
   * - signoff/taveta_dmb.toml --release -j 7
     - base_eco (run 9)
     - 46.5 min
     - SIGNOFF PASS, 30 checks passed, release bars on; setup +45.2 ps and hold +2.9 ps as in run 9
   * - signoff/taveta_dmb-eco1.toml --release -j 7
     - eco1_r4 (run 12)
     - 41 min
     - SIGNOFF PASS, 31 checks passed, release bars on; setup +41.2 ps and hold +3.5 ps as in run 12
   * - signoff/taveta_dmb-eco2.toml --release -j 7
     - eco2_r2 (run 12)
     - 40 min
     - SIGNOFF PASS, 31 checks passed, release bars on; setup +10.8 ps and hold +1.3 ps as in run 12

So the own rows of signoff/pending do not stop a release, and the release bars add no failure to the frozen base or to either revision as they stand. These runs are not the release: the issue asks for every level and revision rebuilt from a clean checkout, and the two revisions were not rebuilt in this run.

What this run leaves open
-------------------------

- The revisions have not been rebuilt from a clean checkout. ``make revisions`` on this run's frozen database needs about seven hours, with its timing rounds one at a time: eco1 (synthesis, patch and four rounds) about four, eco2 (patch and two rounds) about three, and a sign-off of about 45 minutes each. That is longer than what is left of a session after ``make signoff``, so the release run will take the frozen database that this run wrote and build the revisions in sessions of their own.
- Release 1.0 is therefore not made.
- The hold-buffer bar of the closure issue is still missed: 5,701 against 4,000. The row stays in signoff/pending. Sign-off does not judge it, and the release bars do not count it.
