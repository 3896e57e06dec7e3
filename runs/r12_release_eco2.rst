Run 14: Liberty views against the block, a repeatable patch engine, and taveta_dmb-eco2 rebuilt from a clean checkout
=====================================================================================================================

Run 14 set out to rebuild both late changes from a clean checkout on run 13's frozen database, as release 1.0 asks. Its first two tries stopped on two causes that would have kept a rebuild from repeating the recorded revisions: the revisions' make target ran on another thread count than the one that built them, and the patch engine's result depended on the process. Both are fixed, and taveta_dmb-eco2 was then rebuilt by ``make eco2`` alone. Beside the runs, a new check times the block against its Liberty views. All figures come from the logs of this run.

Liberty views against the block
-------------------------------

The corrected closing notes of the sign-off tool say that a block's timing view must be written in a session of its own for each corner, because with several corners loaded the fast view gets the slow clock-to-output and hides hold misses at the top. The views of this block were already written so (flow/write_model.tcl, one OpenROAD session a corner, from the functional constraints without set_driving_cell), but nothing checked a view against the block since run 6, which compared two figures.

``make check-models`` (flow/check_model.tcl, new) loads one corner's Liberty, the routed database and its SPEF, the functional constraints without set_driving_cell, propagated clock, no derates and no clock uncertainty, and compares the view of that corner with the block: every output's clock-to-output arc, rise and fall, read at the constraints' 4 fF plus the view's pin capacitance (as a chip's timing reads it), against the latest arrival at the port; every data and scan input's setup and hold constraint for an input delay of 0; and the clock pin's min and max clock tree paths against the earliest and latest clock arrival at the flops and memories. It fails over 5 ps, or where a figure cannot be read. The view writer and the check load the Liberty by the same procedure (flow/view_liberty.tcl); ``make handoff`` with it wrote the base's views byte for byte as committed.

A first form of the check set other loads on the outputs (1.44, 11.52 and 92.16 fF) and read the arrival. It read figures up to 16 ps off at 1.44 fF, because the timing engine keeps a port's extracted wire where the set load is below the wire's capacitance and replaces the wire by the load where it is above (in_ready: 13.05 fF and 10.7 ps of wire delay at 0, 4 and 11.52 fF; 20.00 fF and no wire delay at 20 fF). write_timing_model builds its table from the driver's delay at the net's total capacitance and gives the wire to the pin as the pin's capacitance, so the check reads the view at the constraints' load plus that capacitance and keeps the constraints' load in the block.

.. list-table:: make check-models (ps; a positive difference is a view earlier than the block)
   :header-rows: 1

   * - Database
     - Corner
     - Figures
     - Outputs
     - Inputs and clock tree paths
     - Verdict
   * - base, run 9's base_eco
     - SS
     - 1,654
     - +0.14 to +2.83 (median 0.30)
     - within 0.001
     - PASS
   * -
     - TT
     - 1,654
     - +0.15 to +2.65 (median 0.29)
     - within 0.001
     - PASS
   * -
     - FF
     - 1,654
     - +0.15 to +2.89 (median 0.30)
     - within 0.001
     - PASS
   * - eco1, run 12's eco1_r4
     - SS, TT, FF
     - 1,654 each
     - largest +2.83, +2.64, +2.89
     -
     - PASS
   * - eco2, run 12's eco2_r2
     - SS, TT, FF
     - 1,654 each
     - largest +2.84, +2.65, +2.89
     -
     - PASS

The outputs over 1 ps are those with the longest wires from their buffers to their pins: cp_status[2], in_ready and scan_out[10] to [14]. Every output arc of the views is early, so a chip that times the block by its views should allow 3 ps on the block's outputs for setup (doc/integration.rst, Views). ``make check-models-bad`` reads the SS view at FF, as a view written with several corners loaded would be: the check fails with every output 223 to 376 ps off (out_valid 772.5 ps in the view against 454.4 ps in the block) and the clock tree paths 156 and 190 ps off.

The revisions' thread count
---------------------------

The first try, ``make revisions REVISIONS=eco1 SIGNOFF_ARGS="-j 7 --release"`` in the clone of run 13 (commit dc7b07c), ran the patch's route on 4 threads: the first of its two route groups took 1,932 s at 9.6 GB. The logs of runs 10 to 12 read 14 threads for every patch and round of both revisions, and the route gives the same wires only at the same count, so that run could not repeat the recorded revisions. It was stopped after 55 minutes, and flow/eco.mk now defaults ECO_CORES to 14 (commit 978070f).

The patch engine's hash seed
----------------------------

The second try, ``make eco2`` in the same clone at commit 978070f, wrote a different patch from run 10's out of the same inputs: 29 cells removed and 153 pins reconnected, against 30 and 165, because its rewiring search chose 13 base nets where run 10's chose 14 (``rewire _050042_ (8 loads) to revision net _051614_`` was missing). The synthesized netlists were the same once their src attributes, which name the checkout's path, were taken out, and so were the frozen netlist and DEF. flow/eco_diff.py walks sets of net and register names in the order of their string hashes, and Python draws a new hash seed for every process. The run was stopped in its route.

The engine now runs itself under a fixed hash seed (PYTHONHASHSEED=0), and flow/eco.mk names its interpreter, /usr/bin/python3 (3.13.5), which is the one that the clean environment of the release and of CI finds; an interactive shell here finds another (3.11.7). ``make -f flow/eco.mk eco-diff-repeat`` runs the engine twice under outer hash seeds 1 and 2 and fails unless both patches are the same, and ``eco-diff-repeat-bad`` runs the engine's main() by import, which skips the fixed seed, and passes only if the two patches differ.

.. list-table:: eco-diff-repeat (commit 10c37bd, /usr/bin/python3)
   :header-rows: 1

   * - Target
     - Revision
     - Result
   * - eco-diff-repeat
     - eco2
     - PASS: both patches the same, and equal in every cell, net, flop, reconnection and removal to run 10's patch (193 added, 30 removed, 165 reconnected)
   * - eco-diff-repeat
     - eco1
     - PASS: both patches the same, and equal to run 10's patch (44 added, 19 removed, 247 reconnected)
   * - eco-diff-repeat-bad
     - eco2
     - the engine without its seed wrote different patches under seeds 1 and 2, as the check must see

So the fixed seed gives the patches of run 10 for both revisions, and the revisions as recorded can be rebuilt from committed files.

taveta_dmb-eco2 rebuilt by make eco2
------------------------------------

The third try ran ``make eco2`` alone in the clone of run 13 (its build/ holds run 13's frozen database) at commit 216e8e4, in an empty environment (PATH, an empty HOME, TMPDIR, FLOW_HOME, PDK_ROOT, PYTHON_EXE), with the aborted variants' folders removed and memory sampled every 30 s. The engine ran under /usr/bin/python3, which that environment finds for python3; commit 10c37bd names it in flow/eco.mk without changing what ran.

.. code-block:: text

   env -i PATH=... HOME=<empty> TMPDIR=/tmp FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 \
     /usr/bin/time -v make eco2

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
     - Against run 12's eco2 (working build folder)
   * - synthesis of the revision
     - 2.1 min
     - 0.8 GB
     - the same netlist once the src attributes, which name the checkout's path, are taken out
   * - patch engine
     - 340 s
     - not measured (0.6 GB when sampled in eco-diff-repeat)
     - the patch of run 10: 193 cells added, 30 removed, 165 pins reconnected
   * - patch on the frozen database, hold and slew repair, route of the changed nets (eco2_patch)
     - 1 h 21 min 42 s, then 11.7 min final report and GDS
     - 44.0 GB
     - 229 cells against the frozen database; 6_final.def, 6_final.v and scan_chains.txt byte for byte those of run 10
   * - first timing round (eco2_r1)
     - 37 min 20 s, then 10.6 min
     - 45.7 GB
     - 71 cells changed (4 slew buffers, 1 slew resize, 35 setup buffers, 50 setup resizes), 300 cells in all; setup -35.2 ps at SS in the final report, as in run 11; DEF and netlist byte for byte those of run 11
   * - second timing round (eco2_r2, resizes only)
     - 36 min 15 s, then 10.5 min
     - 35.5 GB
     - 29 cells resized, none added; 300 cells (238 added, 30 removed, 32 resized); final report setup +10.8 ps at SS, hold +8.9 and +1.3 ps at SS and FF, as in run 12
   * - make eco2 in all
     - 3 h 18 min 29 s
     - 45.7 GB
     - exit 0; eco2 links to eco2_r2

eco2_r2's 6_final.def, 6_final.v and scan_chains.txt are byte for byte those of run 12's eco2_r2, so its layout and worst paths are those pictured in runs/r10_path_placement.rst, and its GDS differs from run 12's in 996 bytes, the date fields of its headers. ``make handoff VARIANT=eco2 FINAL_VARIANT=eco2`` (5.6 min, 1.5 GB) wrote LEF, Liberty and SDC views byte for byte as committed in views/eco2.

Release sign-off of eco2
------------------------

In the same clone, with the same empty environment, ``signoff run signoff/taveta_dmb-eco2.toml -j 10 --release`` ran on the rebuilt database after ``make handoff`` (33 min 27 s, 14.8 GB) and ended:

.. code-block:: text

   SIGNOFF PASS taveta_dmb-eco2: 30 passed; not applicable: lock, antenna, levels, faults

lock was not applicable because the clone has no locked limits beside it. The record check passed all 21 items, so the figures equal run 12's row in runs/signoff.csv (bench_node_rate_milli 969, lowest lane 961). rebuilt passed, because the views written in the clone are the committed ones, and frozen passed with the committed exception list (45 placement changes and 56 new flops on the clock tree).

Beside the sign-off, in the clone:

- ``make check-models VARIANT=eco2 FINAL_VARIANT=eco2`` passed at SS, TT and FF. The largest differences were +2.84, +2.65 and +2.89 ps.
- ``make -k revision-checks REVISION=eco2`` passed every check but hold-buffers. Clock skew is 75.9, 58.5 and 49.3 ps at SS, TT and FF. SLVT is 8.1% of cells. The M7 stripes hold no signal shape (0 of 4,078). All 16 chains shift. The 14,162 base flops stay in their base chains and order, and 56 flops are added. The final slack is +10.8 ps at SS. The hold-buffer miss is 5,701 against 4,000, as on the base, so make exits 2 on that miss alone.

What is open
------------

- taveta_dmb-eco1 has not been rebuilt from a clean checkout. Its patch under the fixed seed equals run 10's (above), so ``make eco1`` on 14 threads is expected to repeat run 12's eco1_r4; that takes about four and a half hours (the patch about 1 h 20 min and four rounds of 26 to 46 minutes with their reports) and its release sign-off about 45 minutes, the next session's run.
- Release 1.0 waits for that rebuild and its sign-off.
- The hold-buffer bar of the closure issue is still missed (5,701 against 4,000), for the base and both revisions.
- eco2 keeps 10.8 ps of setup at SS with its 300-cell budget spent.
