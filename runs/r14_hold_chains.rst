Run 16: hold chains merged into delay cells, and the base frozen again
====================================================================

The closure bar of fewer than 4,000 hold buffers was still missed on the frozen base of run 9 (5,701: scan links 1,311, memory inputs 737, other functional paths 3,653). Run 16 met it in the base's ECO rounds, without a new tree or placement, and froze the netlist again on the result. All figures come from the logs of this run, which ran with the flow of commit b515d93 in the working build folder, on the stock final database that run 13 rebuilt from RTL (its DEF is run 9's byte for byte).

Cause
-----

Every hold buffer of the base was a BUFx2_ASAP7_75t_L, 12 to 14 ps at FF. The platform's dont-use list bars all cells named ``*xp*``, and with them the library's HB delay cells, so repair_timing picks the buffer with the best delay per area among the rest. A scratch count on run 9's base_eco (not committed) found 3,740 chains of hold buffers in series: 2,395 of one buffer, 797 of two, 483 of three, 62 of four and 3 of five. 1,341 chains therefore held 3,306 buffers for what one delay cell gives:

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Delay at FF, 10 ps input slew, 0.7 to 1.4 fF (ps)
     - Delay at SS, same conditions (ps)
   * - BUFx2_ASAP7_75t_L
     - 0.0729
     - 12.1 to 14.6
     - 20.6 to 26.2
   * - HB2xp67_ASAP7_75t_L
     - 0.0729
     - 18.2 to 22.8
     - 32.3 to 43.7
   * - HB3xp67_ASAP7_75t_L
     - 0.0875
     - 24.5 to 31.1
     - 43.6 to 61.4
   * - HB4xp67_ASAP7_75t_L
     - 0.1021
     - 31.6 to 40.5
     - 56.1 to 80.8

(The delays were read from the kit's LVT Liberty tables by a scratch script, not committed; BUFx2's are at 1.44 to 2.88 fF.)

Fix
---

``flow/hold_chains.tcl``, run by the base's first ECO round (ECO_HOLD_CHAINS) after its hold repair, merges each chain of two to five hold buffers into HB3xp67 (two), HB4xp67 (three), or HB4xp67 followed by HB2xp67 or HB3xp67 (four or five), unless the chain's end has less than 50 ps of setup slack. The chain's first buffer keeps its name and takes the delay cell, and the rest go with their nets. It then removes the single hold buffers whose output still has 25 ps of hold slack at every corner, and repair_timing repairs hold again. The own check hold-buffers counts the delay cells that the rounds add for hold as well as the hold<N> buffers, so a merged cell is still counted.

A trial on run 9's base_eco in a scratch session (no route) first used remove_buffers. It gave 3,834 hold cells after the merge and 3,691 after trimming and repair, with setup unchanged at +45.1 ps (SS) and hold +5.0 ps at FF by the placement estimate. In the round itself remove_buffers stopped on GRT-0703, since the incremental global router cannot follow its net merge, so the script rewires by connection instead.

The first round (variant base_hold)
-----------------------------------

``make -f flow/Makefile eco-repair ECO_BASE_VARIANT=base ECO_VARIANT=base_hold`` with the merge on, 8 threads for the repairs and 14 for the route:

.. code-block:: text

   [INFO RSZ-0038] Inserted 90 buffers in 50 nets.
   [INFO RSZ-0032] Inserted 194 hold buffers.
   hold chains: 1341 chains of two or more hold buffers, 1341 merged into 1396 delay cells, 1867 buffers removed, 0 held for setup slack under 50 ps
   hold chains: 21 single hold buffers removed with 25 ps of hold slack or more
   [INFO RSZ-0046] Found 104 endpoints with hold violations.
   eco: 1151 existing cells moved, 3220 nets changed, 2909 wires removed
   eco route: 1417 held nets with M2 wires across a signal pin of a new or moved cell released
   eco route: 79967 held wires compared, 0 altered or lost, 1424 released to the route
   eco route: all checks passed
   eco after fast: worst hold slack 2.0 ps, 0 hold endpoints below 0
   eco after: 15 slew and 0 capacitance violations, worst slew slack -21.8 ps

It took 1 h 26 min 28 s for the round (1 h 35 min with the final report and GDS), at a peak of 46.3 GB. The route of the changed nets took two groups (3,546 and 1,109 nets); the second group needed a second scratch session after 7 held nets had been found in violation with changed nets. The final report gave setup +44.8 ps at SS and hold +7.7 ps at SS and +2.0 ps at FF, and hold-buffers counted 3,856.

``signoff run signoff/taveta_dmb.toml -D final=base_hold -j 10`` (28 min, 12.3 GB) failed on electrical alone. slack, drc, lvs, routing, ir and every other check passed.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 325 s
           fail slew/func/SS: 15 pins over; worst _102498_/C 0.3418 ns (at most 0.32), _102444_/C 0.3417 ns (at most 0.32)
   SIGNOFF FAIL taveta_dmb (not signed off): 29 passed; failed: electrical

All 15 pins are loads of net7622, whose BUFx5 drives 63 OR3 gates. The round had not changed that net. It was released because its M2 wires crossed a pin of a moved delay cell, and its new route raised the slew at SS to 342 ps, where no pin of run 9's base_eco had been over 293 ps (worst slew slack +27.0 ps). Moving each merged cell to the chain's middle, rather than leaving it where the first buffer stood, is what moved 1,151 cells and released 1,417 nets. That choice was not tried the other way in this run.

The second round (base_eco)
---------------------------

A second round without the merge repairs what the first one's route leaves, in the same way as the round after the stock final stage. ``make final`` now runs both. On base_hold it added 3 slew buffers on 3 nets and 17 hold buffers, changed 40 nets, released 28 held ones and routed 68 nets in two groups (413 s and 233 s). Its session was killed at 48.98 GB during the extraction that follows ``write_db``, at 56 min 18 s. Only its after-report was lost: the database had been written at that point. The after-report (extraction, SPEF read for each corner, hold and slew counts) now runs in a session of its own, ``flow/eco_report.tcl``. That script, then the copy of the constraints and scan chains and the stock final report and GDS, ran on the written database by hand (``make`` has no target for that tail alone). The after-report took 2 min 31 s.

.. code-block:: text

   eco after slow: worst hold slack 7.5 ps, 0 hold endpoints below 0
   eco after fast: worst hold slack 3.5 ps, 0 hold endpoints below 0
   eco after: 0 slew and 0 capacitance violations, worst slew slack 34.6 ps
   final slow: worst setup slack 44.7 ps, setup TNS 0.0 ps, worst hold slack 7.5 ps
   final fast: worst setup slack 219.0 ps, setup TNS 0.0 ps, worst hold slack 3.5 ps

The folder of run 9's base_eco was renamed base_eco_run9 in the build folder, and this round's result became base_eco.

Hold buffers by kind
--------------------

.. list-table::
   :header-rows: 1

   * - Database
     - Scan links
     - Memory inputs
     - Other functional paths
     - Total
   * - run 9 base_eco (previous freeze)
     - 1,311
     - 737
     - 3,653
     - 5,701
   * - run 16 base_hold (first round)
     - 840
     - 668
     - 2,348
     - 3,856
   * - run 16 base_eco (second round, new freeze)
     - 844
     - 668
     - 2,361
     - 3,873

The memory inputs need 50 ps of hold at every corner and are clocked 40 ps ahead of the flops that drive them, so most of their 668 cells are single delay cells or buffers that no merge can remove. The merged cells add the same delay with fewer cells: 1,396 delay cells stand for 3,263 BUFx2 cells.

``make hold-groups`` on the new base_eco gives the largest groups by the unit that drives each chain: 668 on memory inputs after unnamed logic, 414 on other paths from unnamed logic, 311 from input ports (773 on run 9's database), 289 on scan links from the emit crossbar and 285 from the lane fetch units.

Sign-off of the new freeze
--------------------------

``signoff run signoff/taveta_dmb.toml -j 10 --record`` on the new base_eco (27 min 32 s, 11.2 GB) ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 385 s
   PASS  slack        36 of 36 items passed, 395 s
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=12219 wire_length_um=7.7271e+05 power_mw=139.09 period_ns=1.0667
     setup_slack_ns=0.04388 hold_slack_ns=0.003504 timed_endpoints=61258 ...
   SIGNOFF PASS taveta_dmb: 29 passed; not applicable: frozen, antenna, levels, faults, record

The handoff views were written again from it (``make handoff``, ``make views``), and ``signoff run --only rebuilt,lock`` then passed on them. ``make check-models`` passed at SS, TT and FF (largest differences +2.80, +2.62 and +2.88 ps, on cp_status[2]), and ``make -k own-checks`` passed every check.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 9's base_eco (release 1.0)
     - Run 16's base_eco
   * - setup at SS, TT and FF (sign-off)
     - +45.2, +159.1, +219.4 ps
     - +43.9, +159.0, +219.5 ps (SS: out_ready to u_output_port.main_data[28])
   * - hold at SS, TT and FF (sign-off)
     - +8.5, +6.1, +2.9 ps
     - +7.5, +5.9, +3.5 ps
   * - slew at SS
     - no pin over 320 ps
     - no pin over; worst 285.4 ps
   * - port skew at SS
     - 17.7 ps
     - 18.2 ps
   * - clock skew at SS, TT and FF (own clock-report)
     - 75.2, 54.1, 45.7 ps
     - 75.5, 54.1, 45.7 ps, insertion 498.2, 371.6, 300.8 ps
   * - hold cells (own hold-buffers)
     - 5,701
     - 3,873
   * - cell area, power, IR drop
     - 12,324 um2, 139.2 mW, 2.52%
     - 12,219 um2, 139.1 mW, 2.52%
   * - DRC, LVS, routing (sign-off)
     - pass
     - pass
   * - SLVT share, M7 reserve (own check-final)
     - 8.1% of cells, 0 of 3,656 M7 signal shapes in the stripes
     - 8.3% of 86,008 cells, 0 of 3,747 M7 signal shapes in the stripes

The layout of the new frozen database, from ``make -f flow/Makefile layout-image``:

.. image:: images/run16_final.png
   :alt: placement and routing of run 16's base_eco

Setup at SS fell by 1.3 ps. The worst path starts at out_ready, the input with the least budget. Whether it passes through a merged cell was not looked at.

Netlist freeze
--------------

runs/frozen_netlist.sha256 now holds the checksum of run 16's base_eco netlist (65bb5acf...f318), and ``make check-freeze`` passes on it. Run 9's netlist (6760fce6...a9e) is the freeze of release 1.0. ``make final`` rebuilds the new database through the stock final stage and both rounds. In this run the rounds started from run 13's stock final database, which ``make signoff`` rebuilds byte for byte (run 13). The second round was finished by hand after its kill, as above. ``make signoff`` has not run in one piece with the new rounds.

Open
----

- The two revisions were built on run 9's freeze. ``make eco1`` and ``make eco2`` have not run on the new one, so their databases, views and sign-off are release 1.0's, and their own hold-buffer count is still 5,701.
- ``make signoff`` in one piece from a clean checkout, with both rounds, has not run.
- The first round moves each merged cell to its chain's middle, which released 1,417 held nets to the route. Leaving the cell in place might release fewer; not tried.
- A merged cell's delay at FF is taken from the library tables and not from the chain that it replaces. The repair after the merge makes up any shortfall (104 endpoints in the first round), so some chains end as a delay cell plus a buffer.
