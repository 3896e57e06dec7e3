Run 18: the decoder's batch-end repair, and the base rebuilt with it
====================================================================

The decoder let packets behind a batch end act before the batch end's marker had been sent: it held them only while the marker sat in its own control slot, and the packer takes the marker from there as soon as the output port has room. A triangle for a non-resident slot right behind a batch end, with the record ahead of the marker waiting at the output, set cp_status bit 2 39 cycles before the marker was sent. The batch end itself was released once the binning units were empty, with the batch's records still in the output port. Run 18 repairs the decoder, adds the case to the bench, and rebuilds the base from a fresh clone with the repaired RTL. All figures come from the logs of this run.

The repair
----------

``rtl/dmb_decoder.v`` (commits 6002ac0 and 90745a1), and the same lines in the eco1 revision's copy:

- A flag set when a batch end is taken and cleared when the output port reports its marker's transfer holds every packet behind the batch end. The hold was the marker's presence in the control slot.
- A batch end waits until the output port is empty as well as the binning units, a cycle-old flag like the binning one.
- load_wait is not raised for a load at the head of the queue while that flag holds it, since the load is not decoded before the marker is sent.

The bench (commit 30c41b9) stamps the first dropped triangle since reset and each load with the number of batch ends accepted before them. cp_status bit 2 may not rise, and load_wait may not be high, while a marker of those batch ends is unsent. ``load_order`` gains the batch fence: the case of the failing report (a triangle of slot 0, zero words and bounds 0 and 0, one record at tile (3, 3); a batch end; the same triangle for block 7; a DROPPED read; out_ready low for 60 cycles), a root load right behind a batch end, and a batch end with the output otherwise empty, followed by a triangle and a load of its slot. Its earlier batch end with a marker that cannot leave no longer expects load_wait.

``signoff run --only lock,design,bench`` on copies of the tree, each with its own --out:

.. list-table::
   :header-rows: 1

   * - Decoder
     - Result
   * - before the repair (4717beb)
     - load_order and random +seed=1 fail: load_wait while every load that can wait is behind a batch end whose marker has not been sent
   * - before the repair, load_wait check held off
     - load_order fails: error set before the marker of batch end 6, which is ahead of the first dropped triangle, was sent
   * - repaired, load_wait not gated by the hold
     - load_order and random +seed=1 fail on load_wait
   * - repaired, with the earlier hold (marker in the control slot)
     - load_order fails on load_wait behind the batch end whose marker waits at an otherwise empty output
   * - repaired, batch end released without the output-port condition
     - passes every run: the marker still leaves after the records and nothing behind it acts earlier, so only in_ready's timing shows the change, and no run judges it
   * - repaired
     - 16 of 16 bench items pass

``signoff run --only lock,design,bench,mutants,coverage`` at 30c41b9: PASS. Mutants 27 of 30 over all modules and 20 of 20 in control logic, lines 602 of 602, branches 258 of 260. The same run on taveta_dmb-eco1 and taveta_dmb-eco2 passed, and so did ``make eco1-model eco1-check-cases eco1-bench eco1-directed`` and ``make eco2-model eco2-check-cases eco2-bench eco2-directed``. .ci/run passed on a fresh clone of f3a441a in an empty HOME.

The run
-------

The run started at 17:41:42 UTC from commit 90745a1, cloned into a new folder whose build/ links to an empty folder, in an empty environment (PATH, an empty HOME, TMPDIR, FLOW_HOME, PDK_ROOT, PYTHON_EXE), as ``make signoff SIGNOFF_ARGS="-j 10 --record"``. The machine was new to the project, with no build folder of earlier runs. Memory was sampled every 30 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
     - Result
   * - synthesis, floorplan, pins, power grid
     - 3.6 min
     - 1.1 GB
     -
   * - placement with scan stitching
     - 14.2 min
     - 1.9 GB
     -
   * - clock tree, setup repair, hold repair with delay cells
     - 8.5 min
     - 2.4 GB
     - 2,444 endpoints short of the 5 ps hold margin; 2,489 HB4xp67 cells, none left to the pass with buffers
   * - global route with repairs
     - 21.0 min
     - 3.5 GB
     - 1,178 slew buffers on 426 nets, 11 setup endpoints repaired, 210 hold buffers
   * - detailed route, 14 threads
     - 1 h 4 min 42 s
     - 37.8 GB
     - 21,012 violations after the first iteration, 0 at the end
   * - fill, stock final report, GDS
     - 9.4 min
     - 4.7 GB
     - setup +38.8 ps at SS and +202.3 ps at FF; hold -1.3 ps at SS and -13.2 ps at FF, left to the rounds
   * - first ECO round, with its final report
     - 46.4 min
     - 23.3 GB in its route
     - see below
   * - second ECO round, with its final report
     - 20.1 min
     - 6.2 GB in its route
     - see below

The make reached the second round's database (then named base_eco, ``make final`` of 90745a1 having two rounds) at 20:50:01, 3 h 8 min 19 s after its start. The machine's used memory peaked at 43.8 GB (20:20, in the first round's route). A watcher stopped the make there, when its signoff recipe began, and the rest of the recipe ran by hand in the clone: ``make handoff`` and ``make views``, the netlist's checksum and the views committed (7851a22), the clone brought to that commit, then ``make -o final signoff SIGNOFF_ARGS="-j 10 --record"``, which runs the recipe's freeze check, hand-off, model check, own checks and sign-off run without the final target. This was done so that the sign-off run compares the committed views with the build: run on the make's own, it reads the views of the previous freeze and fails ``rebuilt`` whenever the database changes.

The ECO rounds
--------------

.. code-block:: text

   first round (base to base_round1)
   eco before slow: worst hold slack -1.3 ps, 1 hold endpoints below 0
   eco before fast: worst hold slack -13.2 ps, 28 hold endpoints below 0
   eco before: 10 slew and 0 capacitance violations, worst slew slack -33.7 ps
   [INFO RSZ-0038] Inserted 47 buffers in 27 nets.
   [INFO RSZ-0046] Found 193 endpoints with hold violations.
   hold repair: after the pass with delay cells, hold cells by master HB4xp67_ASAP7_75t_L 2667 BUFx2_ASAP7_75t_L 210
   eco route: 319 held nets with M2 wires across a signal pin of a new or moved cell released
   eco route: 749 changed nets, 0 unrouted, 0 open pins
   eco route: 82846 held wires compared, 0 altered or lost, 319 released to the route
   eco route: all checks passed
   eco: slew buffers 47, slew resized 0, setup buffers 0, setup resized 0, hold buffers 178, hold resized 0
   eco after slow: worst hold slack 10.6 ps, 0 hold endpoints below 0
   eco after fast: worst hold slack -3.3 ps, 1 hold endpoints below 0
   eco after: 0 slew and 0 capacitance violations, worst slew slack 32.7 ps

   second round (base_round1 to base_eco)
   eco: no slew or capacitance violation by the extraction, slew repair skipped
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   hold repair: after the pass with delay cells, hold cells by master HB4xp67_ASAP7_75t_L 2678 BUFx2_ASAP7_75t_L 210
   eco route: 29 changed nets, 0 unrouted, 0 open pins
   eco route: 83577 held wires compared, 0 altered or lost, 7 released to the route
   eco route: all checks passed
   eco after slow: worst hold slack 10.6 ps, 0 hold endpoints below 0
   eco after fast: worst hold slack 5.0 ps, 0 hold endpoints below 0
   final slow: worst setup slack 39.2 ps, setup TNS 0.0 ps, worst hold slack 10.6 ps
   final fast: worst setup slack 202.4 ps, setup TNS 0.0 ps, worst hold slack 5.0 ps

The first round's route left one endpoint 3.3 ps short of hold at FF, which the second round repaired with 11 more delay cells; in run 17 the one round had left a slew miss instead. The scratch routes took 960 s (23.3 GB) and 395 s in the first round and 158 s and 75 s in the second.

The layout of base_eco, from ``make -f flow/Makefile layout-image``:

.. image:: images/run18_final.png
   :alt: placement and routing of run 18's base_eco

Sign-off of the second round's database
---------------------------------------

``make -o final signoff`` at 7851a22 (the freeze check passed on the recorded checksum; 33 min with the hand-off):

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 825 s
           fail slew/func/TT: 77.12 ps (at most 60), u_lane_gen[2].u_lane.u_fetch.lost4$_DFF_P_/CLK; 20 of 14318 pins over
           fail slew/shift/TT: 77.12 ps (at most 60), u_lane_gen[2].u_lane.u_fetch.lost4$_DFF_P_/CLK; 20 of 14318 pins over
   SIGNOFF FAIL taveta_dmb (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults, record

Every other check passed: setup +32.6 ps at SS, +141.7 at TT and +197.5 at FF; hold +10.6, +7.2 and +5.0 ps; no pin over the signal slew limit; IR drop 2.53%; power 138.7 mW. The model check passed at SS, TT and FF, and so did every own check (clock skew 73.1, 57.0 and 48.6 ps; hold cells 2,888; SLVT 4.2%; M7 0 of 2,911 shapes in the stripes; xprop on the RTL and the netlist; scan shift of all 16 chains).

The pins over the limit are flops of lane 2's fetch unit (lost4, bound4, request_word) and the clock pin of pyramid bank 0's memory. Their leaf buffers stood 40 to 85 um from the flops that they drive (clkbuf_4_14 of lane 2's stage gate 4 at (40.7, 81.0) um, its flops at (47 to 51, 121 to 127) and (83, 124)), and the memory's delay stage delaybuf_25 drove the memory's clock pin 27 um away and a further stage 20 um the other way. Slew there is set by the wire: it was 1.06 times larger at SS than at TT, and nearly the same at FF. Run 16 had 59.4 ps at TT, with the same tree builder; the new placement moved the leaves.

The third and fourth rounds
---------------------------

flow/eco_repair.tcl gained a clock step (commits d302fbb and 6cb3a44): with ECO_CLOCK_SLEW set, each buffer that drives a clock pin over that slew by the extraction moves to the mean of those pins and is legalized alone. It ran on the second round's database, as ``make -f flow/Makefile eco-repair ECO_BASE_VARIANT=base_eco ECO_VARIANT=base_clock ECO_CELL_PREFIX=eco_clock ECO_CLOCK_SLEW=58`` (58 ps at SS, about 55 at TT); the first attempt stopped on the mean's sum, and a second, which moved each buffer to the mean of all its sinks, was stopped after its legalization, since a memory's stage moved only 3 um that way. The variant folders were then renamed (base_eco to base_round2, base_clock to base_round3), which is what ``make final`` of commit 6cb3a44 names.

.. code-block:: text

   eco clock: worst clock pin slew 81.5 ps, 8 drivers to move, limit 58 ps
   eco clock: delaybuf_25_clk from (81.5, 256.1) to (101.2, 275.0), 1 sinks over the limit
   eco clock: clkbuf_4_14__f_u_lane_gen\[2\].u_lane.g_stage_gate\[4\].u_gate.gated_clk from (41.1, 81.1) to (54.5, 124.4), 7 sinks over the limit
   (six more leaf buffers of lane 2's fetch unit and bank 3's write gate, 18 to 41 um each)
   eco: 8 existing cells moved, 14 nets changed, 0 wires removed
   eco route: 33 changed nets, 0 unrouted, 0 open pins
   eco route: 83573 held wires compared, 0 altered or lost, 19 released to the route
   eco route: all checks passed
   eco after slow: worst hold slack -1.0 ps, 1 hold endpoints below 0
   eco after fast: worst hold slack -27.2 ps, 6 hold endpoints below 0
   final slow: worst setup slack 39.2 ps, setup TNS 0.0 ps, worst hold slack -1.0 ps

The round's hold repair found nothing before its route, since it times the moved buffers' nets from their placement; the route showed the later clock at the moved leaves. A fourth round (base_round3 to base_eco, as ``make final`` of commit 6cb3a44 ran it) repaired hold on the routed database:

.. code-block:: text

   [INFO RSZ-0046] Found 16 endpoints with hold violations.
   hold repair: after the pass with delay cells, hold cells by master HB4xp67_ASAP7_75t_L 2694 BUFx2_ASAP7_75t_L 210
   eco route: 50 changed nets, 0 unrouted, 0 open pins
   eco route: 83572 held wires compared, 0 altered or lost, 18 released to the route
   eco route: all checks passed
   eco after slow: worst hold slack 10.4 ps, 0 hold endpoints below 0
   eco after fast: worst hold slack 3.0 ps, 0 hold endpoints below 0
   final slow: worst setup slack 39.1 ps, setup TNS 0.0 ps, worst hold slack 10.4 ps
   final fast: worst setup slack 202.3 ps, setup TNS 0.0 ps, worst hold slack 3.0 ps

The third round took 25 min and the fourth 18 min, each with its final report and GDS.

``signoff run --only clocks -D final=base_round3`` with an --out of its own, on the third round's database (a partial run):

.. code-block:: text

   fail slew/func/TT: 81.226 ps (at most 60), u_lane_gen[2].u_lane.u_vertex.edge5_y1[11]$_DFF_P_/CLK; 1 of 14318 pins over

The 20 pins of the second round passed, and one other sink went over: the step moved clkbuf_4_14 of lane 2's stage gate 5 to the mean of its two sinks over the limit, (67.2, 122.7) um, which left its sink edge5_y1[11] near y 49 um, about 74 um away. The mean of the pins over the limit serves where they are most of a buffer's sinks, and fails where they are a few at one end. The centre of all sinks' bounding box, with a memory pin weighted so that its stage stays close, was not tried. The fourth round does not move clock buffers, so its database is expected to keep that pin.

``make -o final signoff SIGNOFF_ARGS="-j 10 --record"`` on the fourth round's database, at f70c208 with its views and checksum committed (the freeze check passed):

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 686 s
           fail slew/func/TT: 81.233 ps (at most 60), u_lane_gen[2].u_lane.u_vertex.edge5_y1[11]$_DFF_P_/CLK; 1 of 14318 pins over
   FAIL clock-skew FF: 68.8 ps over flops and memories, limit 65 ps
   PASS clock-skew SS: 81.6 ps over flops and memories, limit 100 ps
   PASS clock-skew TT: 73.5 ps over flops and memories, limit 80 ps

The moved leaves made their flops' clock later: the latest arrival at FF rose from 283.6 to 303.8 ps, and skew at FF went over the own check's limit (48.6 ps on the second round's database). Hold was met (the fourth round's final report: +10.4 ps at SS and +3.0 ps at FF), and every other check that had ended when this record was written passed.

Decision
--------

The clock step as it stands trades a clock slew miss for a skew miss, so ``make final`` stays at two rounds (base to base_round1 to base_eco), and the step stays in flow/eco_repair.tcl behind ECO_CLOCK_SLEW, off by default. The frozen netlist and the committed views are the second round's database again: runs/frozen_netlist.sha256 holds its checksum (0a4fb1ea...), views/base its views as written by ``make handoff`` (commit 7851a22), and runs/signoff.csv the figures of its sign-off run above, which failed the clock slew limit on 20 pins and passed every other check. ``make final`` at the landing commit rebuilds that database (the flow and RTL that built it are unchanged); ``make signoff`` there is expected to fail on the same clock pins.

Neither database is signed off. A fix has to shorten the wire from the leaf buffers to their far flops without making those flops' clock later: a leaf buffer placed by the tree builder close to its sinks (the cause lies in the tree stage, where the builder put these leaves at the lane's edge), or a second leaf buffer for the far sinks with the tree rebalanced. Neither was tried.

Run time
--------

From the clone's start to the second round's database: 3 h 8 min 19 s (run 17: 2 h 43 min to its stock final database and 1 h 10 min for one round). Hand-off and the sign-off run with the model check and own checks beside it: 33 min. The third and fourth rounds took 25 and 18 min, and the sign-off of the fourth round's database 33 min.
