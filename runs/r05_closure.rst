Run 7: balanced tree, scan order by clock leaf and the ECO round
================================================================

Run 7 rebuilt the frozen RTL (commit d12926e) from synthesis, since the databases of run 6 were lost with the machine that held them. It is the first run with the memory clock pins on the tree, the balancing step, the scan chains ordered by clock leaf after the tree, a 20% slew and capacitance margin in repair, and the ECO round on the routed database. Synthesis, floorplan and placement ran with the flow files of commit b95cd3f and the repair margins of commit ccada86, which do not change those stages' other inputs. Run 7 stopped after the tree, and run 7b took its placement on with the tree settings of commit 6861619 (memories clocked 40 ps ahead, hold margin 5 ps). All stages ran on 8 threads.

Placement
---------

.. code-block:: text

   synthesis                     73,669 cells
   scan                          14,162 flops, 16 chains of 885 or 886
   spares                        1520 gates and 152 flops in 152 clusters, for 74054 cells
   placed, slow corner           worst setup slack +25.5 ps, TNS 0 (ideal clocks, make timing)

Synthesis, floorplan and placement took 21.3 minutes at a peak of 1.9 GB, 11.6 minutes of it in global placement.

Clock tree
----------

The tree builder ran with the memory clock pins as sinks and without obstruction-aware buffer placement, and the balancing step then added delay stages. The figures below are the flow's own, at SS with placement parasitics and derates, as ``flow/clock_balance.tcl`` prints them.

.. code-block:: text

   scan chains ordered by clock leaf: 9018 links changed
   clock before balancing: 14341 sinks, arrival 415.0 to 548.0 ps, skew 133.0 ps
   run 7   clock after pass 3: 14341 sinks, arrival 511.8 to 545.4 ps, skew 33.5 ps
   run 7b  clock after pass 3: 14341 sinks, arrival 482.4 to 546.3 ps, skew 64.0 ps (memories 40 ps ahead)

.. list-table:: Hold buffers after the tree, by the pin that each chain of buffers ends on
   :header-rows: 1

   * - Kind
     - Run 6
     - Run 7 (margin 10 ps)
     - Run 7b (margin 5 ps, memories 40 ps ahead)
   * - scan links (SI)
     - not counted
     - 1,773
     - 1,115
   * - memory inputs
     - not counted
     - 1,756
     - 731
   * - other functional paths
     - not counted
     - 5,934
     - 3,251
   * - all, after the tree
     - 11,029
     - 9,463
     - 5,097

In run 7b, all 1,081 hold buffers on scan links sit on the 2,831 links that cross from one clock leaf to another, and none on the 11,315 links inside one leaf. Of the other functional paths, 547 chains start at an input port (in_data and the other west and east inputs, whose minimum input delay of 0 ps counts from the registers' mean clock arrival) and 2,068 at a register. Run 7 was stopped during global routing, and run 7b went on.

Global route
------------

.. list-table:: Global route of run 7b, with the stage's repair
   :header-rows: 1

   * - Layer
     - Usage
   * - M2
     - 32.8%
   * - M3
     - 38.3%
   * - M4
     - 14.2%
   * - M5
     - 24.7%
   * - M6
     - 7.3%
   * - M7
     - 16.6%
   * - all
     - overflow 0, 918,672 um of wire

The stage took 24.8 minutes at a peak of 3.5 GB. Its repair added 1,154 slew buffers on 400 nets, with the 20% margin, and 245 hold buffers, so the database holds 5,342 hold buffers (scan links 1,220, memory inputs 732, other 3,390). With global route parasitics the slow corner had +1.6 ps of setup slack and +8.3 ps of hold slack, and the fast corner +5.0 ps of hold slack. ``make check-route`` passed: no overflow, the eight M7 obstructions, no signal guide in a reserved stripe and none above M7.

Detailed route
--------------

The detailed route of run 7b started at 09:19 UTC and ended with 0 violations after 3 h 38 min on 8 threads, at a peak of 35.3 GB. The violations fell from 20,519 after the first iteration to 2,690, 1,735, 37, 1 and 0. Run 6 had 20,175 after its first iteration and took 2 h 42 min, so the smaller tree of hold buffers did not shorten the route. Where the first iteration's markers lie was not read, since the route wrote no marker report before its fifth iteration.

Final stage
-----------

``make -f flow/Makefile redo-fill redo-final`` on the routed database of run 7b took 11 minutes (the report 10.0 minutes at a peak of 4.8 GB). The flow's final report, with one SPEF read for both corners, gave:

.. code-block:: text

   final slow: worst setup slack 46.0 ps, setup TNS 0.0 ps, worst hold slack 3.0 ps
   final fast: worst setup slack 219.7 ps, setup TNS 0.0 ps, worst hold slack -6.1 ps
   Worstcase IR drop: 7.23e-03 V (VDD), 7.25e-03 V (VSS)

ECO round
---------

The ECO round (``make -f flow/Makefile eco-repair``, flow/eco_repair.tcl on 8 threads) read the extracted SPEF for each corner and found what the route had moved:

.. code-block:: text

   eco before slow: worst hold slack 3.0 ps, 0 hold endpoints below 0
   eco before fast: worst hold slack -6.1 ps, 44 hold endpoints below 0
   eco before: 44 slew and 0 capacitance violations, worst slew slack -70.7 ps
   [INFO RSZ-0038] Inserted 90 buffers in 50 nets.
   [INFO RSZ-0032] Inserted 194 hold buffers.
   eco: slow has 0 endpoints below the hold margin
   eco: fast has 0 endpoints below the hold margin
   eco: 0 existing cells moved, 849 nets changed, 400 wires removed

The repair itself took about two minutes, and the legalization moved only the 449 new and resized cells. The detailed route that followed did not stay incremental. Its iteration 0 visited every worker of the die, as a first route does, in 69 minutes at a peak of 37.3 GB, and left 3,731 violations where the repair had moved nothing; iteration 1 took another 68 minutes down to 1,426. Iteration 2 stopped with DRT-1231 on a pin that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane_gen\[2\].u_lane.u_scheduler.ring_cursor_y\[66\]$_DFF_P_/SE does not have access point
   eco: u_lane_gen\[2\].u_lane.u_scheduler.ring_cursor_y\[66\]$_DFF_P_/SE has no access point, its net net10483 is routed again

The script then removed that net's wires and began the whole route again, from the pin access on. That second route could not end inside the session, so it was stopped at 18:09 UTC, and base_eco was not written. The round as written costs about as much as the first detailed route on this design, so the ECO stages need a route that handles only the changed nets against the fixed wiring of the others, and that is the next change to the flow. The sign-off below is therefore of the stock final database of run 7b, with the routed hold and slew misses still in it.

Sign-off of the stock final database
------------------------------------

``signoff run signoff/taveta_dmb.toml -D final=base -j 8 --record`` ran on the stock final database and GDS of run 7b, after ``make handoff FINAL_VARIANT=base`` and ``make views``. It took 40.6 minutes at a peak of 12.4 GB and renewed runs/signoff.csv.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.006052 ns (at least 0), u_bank_crossbar.u_bank_gen[3].write_data[2]$_DFF_P_/QN
              to u_bank_crossbar.u_bank_gen[3].u_bank.u_macro/wd_in[2]; 44 of 30350 endpoints miss, by 0.08854 ns in all
         fail slew/func/SS: 44 pins over; worst u_emit_crossbar.u_bank_gen[2].u_lane_gen[2].u_queue.entries[2][17]$_DFF_P_/SI 0.3907 ns
   PASS  clocks       port_skew/func/SS/clk 0.017469 ns (at most 0.053334); slew/func/TT 58.17 ps (at most 60)
   PASS  ir           drop/VDD 2.5244 % (at most 3), drop/VSS 2.4493 %
   PASS  rtl          7 of 7 items passed (3 of 45252 compare points rest on 20000 random cycles)
   SIGNOFF OPEN taveta_dmb (not signed off): 27 passed; open: slack, electrical

.. list-table:: Closure by class, sign-off figures of run 6 and run 7b (stock final database, before the ECO round)
   :header-rows: 1

   * - Class
     - Run 6
     - Run 7b
   * - setup, SS / TT / FF
     - +27.6 / +103.3 / +133.4 ps
     - +47.2 / +159.1 / +220.9 ps (out_ready into the output register at every corner)
   * - hold, SS / TT / FF
     - -0.1 / -3.3 / -4.7 ps, 9 endpoints at FF
     - +3.0 / +2.1 / -6.1 ps, 44 endpoints at FF (88.5 ps in all)
   * - slew at SS
     - 74 pins over 320 ps, worst 455 ps
     - 44 pins over, worst 390.7 ps
   * - capacitance
     - met
     - met, worst 17.17 fF of 23.04
   * - port skew at SS
     - 44.4 ps
     - 17.5 ps
   * - clock slew at TT
     - met
     - 58.17 ps of 60
   * - router DRC
     - 0 after 2 h 42 min (20,175 after the first iteration)
     - 0 after 3 h 38 min (20,519 after the first iteration)
   * - DRC deck, LVS
     - pass
     - pass
   * - IR drop
     - 2.52%
     - 2.52% (VDD), 2.45% (VSS)
   * - power (workload, TT)
     - 137.7 mW
     - 139.1 mW
   * - hold buffers
     - 12,483
     - 5,342 (scan links 1,220, memory inputs 732, other 3,390)
   * - clock skew at SS / TT / FF (own check)
     - 211.3 / 155.3 / 132.4 ps
     - 74.3 / 54.1 / 45.8 ps

Own checks and late paths
-------------------------

``make -k own-checks FINAL_VARIANT=base`` took 9.2 minutes. Every check passed but the hold-buffer count:

.. code-block:: text

   SS  flops 469.8 to 520.0 ps, memories 445.7 to 515.3 ps, insertion 497.0 ps, skew 74.3 ps (limit 100)
   TT  flops 350.9 to 389.0 ps, memories 334.9 to 385.3 ps, insertion 370.8 ps, skew 54.1 ps (limit 80)
   FF  flops 284.4 to 318.5 ps, memories 272.7 to 312.6 ps, insertion 300.1 ps, skew 45.8 ps (limit 65)
   PASS final-slvt: SLVT 7110 of 87384 cells (8.1%), 780 of 12285 um2 (6.4%)
   PASS final-m7: 968 of 2886 M7 tracks reserved (33.5%) in 8 stripes, 0 of 3764 signal shapes on M7 inside them (86019 routed nets)
   PASS final-aspect: die 184.68 x 277.02 um, height over width 1.5000
   MISS hold-buffers 5342 hold buffers, limit below 4000 (scan links 1220, memory inputs 732, output ports 0, other 3390)
   PASS xprop-rtl, xprop-netlist: in_ready, out_valid and cp_status known in all 64 cycles after a 4-edge reset
   PASS scan-shift: all 16 chains shift, 950 cycles, seed 1

The clock report is without derates, with the memories' arrival 40 ps ahead of the flops by design in the tree step, so the memory rows start lower. The M7 reserve is now read from the routed wires. ``make late-paths`` gave the setup slack at SS of the paths that the late changes lengthen, all above the 100 ps asked for:

.. code-block:: text

   late decision lane 0 (straddle9, cull9)    384.2 ps
   late decision lane 1 (straddle9, cull9)    379.7 ps
   late decision lane 2 (straddle9, cull9)    319.1 ps
   late grant into grant_stage1               283.6 ps
   late bank 0 to 7 memory address and enable 259.2 to 385.3 ps (bank 3 least)

Its first line, ``worst slack max -387.41``, is not the design's worst slack: the report reads the SDC before it propagates the clock, so the port delays that the SDC takes from the mean clock arrival are wrong in that session. The late paths run from register to register and are not affected, and sign-off's own setup figure is the one above.

Pictures
--------

.. image:: images/run7b_final.png

The placement picture of the stock final database (the flow's final report, 0.25 um a pixel) shows the three lane columns between the store, stack and pyramid macros, and the emit and output logic by the east pins.

.. image:: images/run7b_congestion.png

The routing congestion map of the same report is hottest in the two channels of the pyramid bank field and beside the stack macros, as in run 6.

Open
----

Hold (44 endpoints at FF) and slew (44 pins at SS) stay open until the ECO round can route. The hold buffers (5,342) miss the 4,000 bar. Runs 6, 7 and 7b each cut them at a cause (12,483, then 9,463 after the tree, then 5,342), and what remains is mostly on functional paths between registers of different clock leaves and from the input ports, whose minimum input delay of 0 ps counts from the mean clock arrival. For the memory inputs, the 50 ps input hold and 8 ps of uncertainty, less the 40 ps by which the tree clocks the memories ahead, leave 18 ps that the data must take past its register's clock edge, which a flop's clock-to-output at FF alone covers. The floor of that kind is therefore set by the spread of the leaves (34.1 ps over the flops and 39.8 ps over the memories at FF) and not by the hold itself: 732 buffers sit on the 2,386 connected memory inputs. The ECO route, the netlist freeze and a clean ``make signoff`` are not done.
