Run 9: patches held in the ECO route, the frozen base and the two late changes
=============================================================================

Run 9 took the routed stock final database of run 8 (build/flow/results/asap7/taveta_dmb/base, unchanged) and ran the ECO round again with the route of the changed nets fixed so that it sees the patches of the held wires. Its database, base_eco, is the frozen database of the netlist freeze, and the two late changes were built on it.

Sign-off of run 8's base_eco
----------------------------

The hand-off views of run 8's base_eco were written (``make handoff``, 7.6 minutes) and ``signoff run signoff/taveta_dmb.toml -j 8`` ran on it in 44 minutes. It ended SIGNOFF FAIL: 25 checks passed, and routing, drc, slack and electrical failed.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 438 s
           fail pending/slew/*: nothing fails under the pending row taveta_dmb:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 445 s
           fail pending/hold/*: nothing fails under the pending row taveta_dmb:slack:hold/*: remove the row
   FAIL  routing      5 of 13 items passed, 2345 s
           fail rules/Lef58EolKeepOut/M4: 15 in .../routing/violations.txt: _000698_ and net9774 at 115.385 89.136 um, ...
   FAIL  drc          3 of 4 items passed, 2386 s
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (115.37, 89.15) in taveta_dmb, (115.40, 89.15) in taveta_dmb; stock blocks have none

Hold and slew had closed: the worst hold slack was +3.1 ps at FF (+5.9 at TT, +8.2 at SS) and no pin was over the slew limit, so only the two pending rows failed, as rows under which nothing fails. Setup at SS was +45.1 ps. The routing check found 91 router markers in the tiles that it checks (36 corner spacing on M2 to M4, 45 end-of-line keep-out on M3 to M5, 10 end-of-line spacing), and every one was between a net that the ECO round routed and a held net. The DRC deck found one pair of M4 spacing markers in the 107 of 532 windows that it ran, at the same place as one of the router markers.

At that place the held net _000698_ has an M4 patch, written ``( 115452 89148 ) RECT ( -55 -12 0 12 )`` in the DEF, which covers x 115.397 to 115.452 um. The ECO round had routed net9774 on the same track to x 115.353 um, 24 nm short of the patch, where the rule asks for 40. The scratch route makes every held net special and copies its shapes from odb's path iterator, and that iterator leaves out the patches. The route therefore never saw 137,997 patches on 58,914 held nets of the design, and put the changed nets' wires and line ends beside them. The ECO route's own check ran drt::check_drc on the final database, which has the patches, and reported 162 markers on changed nets; it accepted them because markers of the same types also stood between held wires alone (902 there).

The route now reads each held wire's patches from its wire data (commit f8b47d4): the offsets of every patch code, placed at the point that the wire decoder gives before it, on the decoder's layer. On the platform's gcd example the ECO route test still passes. Run 8's base_eco was set aside, and the ECO round ran again on the same stock final database.

The ECO round again
-------------------

``make -f flow/Makefile eco-repair ECO_BASE_VARIANT=base ECO_VARIANT=base_eco`` ran on the stock final database of run 8 with the flow of commit f8b47d4, alone on the machine, with the route on 14 threads. The repairs were those of run 8: 44 hold endpoints below 0 at FF (worst -6.1 ps) and 44 slew violations at SS before, 90 slew buffers and 359 hold buffers added, no cell moved, 849 nets changed. The route then held the patches:

.. code-block:: text

   eco route: 84996 nets held as special nets, 1591058 of their shapes kept (132816 patches), 1153 nets to route
   eco route: scratch session 1 of group 1 took {1742.28 s, 25566216 kB}
   eco route: scratch session 1 of group 2 took {Command exited with non-zero status 1} {816.37 s, 13017496 kB}
   eco route: scratch session 2 of group 2 took {828.25 s, 15720500 kB}
   eco route: 1476 changed nets, 0 unrouted, 0 open pins
   eco route: 84995 held wires compared, 0 altered or lost, 624 released to the route
   eco route: 59 markers on changed nets (0 failing, 59 of types also on untouched wiring), 901 between other shapes only (Corner Spacing 54, Metal Spacing 148, Lef58EolKeepOut 617, Lef58SpacingEndOfLine 61, Min Width 21)

The first group (1,153 nets) routed clean in one session of 10 iterations, where run 8 needed two. The second group ended its first session with 4 violations, released 4 held partners and routed clean in its second. The drt::check_drc markers on changed nets fell from 162 to 59 (41 end-of-line keep-out, 8 end-of-line spacing, 8 metal spacing, 2 minimum width), while those between held wires alone stayed at 901 (902 in run 8). The round took 1 h 29 min with a peak of 44.2 GB in its final check, and the whole make target, with the final report, 1 h 42 min.

.. list-table:: ECO round, run 8 and run 9
   :header-rows: 1

   * - Figure
     - Run 8 (patches not held)
     - Run 9 (patches held)
   * - scratch sessions (group 1, group 2)
     - 2 and 2
     - 1 and 2
   * - check_drc markers on changed nets
     - 162
     - 59
   * - held nets released to the route
     - 622
     - 624
   * - flow report, setup at SS
     - +45.9 ps
     - +45.7 ps
   * - flow report, hold at SS and FF
     - +8.2 and +3.1 ps
     - +8.5 and +2.9 ps
   * - flow report, slew violations
     - 0 (worst slack +26.2 ps)
     - 0 (worst slack +27.0 ps)

The netlist of run 9's base_eco is byte for byte that of run 8's (sha256 6760fce6...), and so is its scan chain listing, since the repairs were the same and only the route of the changed nets differs.

Sign-off of the frozen base
---------------------------

With the hold and slew rows taken off the pending list, ``make handoff``, ``make views`` and ``signoff run signoff/taveta_dmb.toml -j 8 --record`` ran on run 9's base_eco. Sign-off took 40.9 minutes at a peak of 12.0 GB and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 451 s
   PASS  electrical   13 of 13 items passed, 437 s
   PASS  routing      6 of 6 items passed, 1736 s
   PASS  drc          3 of 3 items passed, 2144 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 59681 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF PASS taveta_dmb: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Sign-off by class, run 7b stock final, run 8 base_eco and run 9 base_eco
   :header-rows: 1

   * - Class
     - Run 7b stock final
     - Run 8 base_eco
     - Run 9 base_eco
   * - setup at SS, TT and FF (ps)
     - +47.2, +159.1, +220.9
     - +45.1, +158.9, +220.5
     - +45.2, +159.1, +219.4
   * - hold at SS, TT and FF (ps)
     - +3.0, +2.1, -6.1 (44 endpoints)
     - +8.2, +5.9, +3.1
     - +8.5, +6.1, +2.9
   * - slew over 320 ps at SS
     - 44 pins (worst 390.7 ps)
     - 0
     - 0
   * - router markers in the checked tiles
     - 0
     - 91, all between a changed and a held net
     - 0
   * - DRC deck in 107 of 532 windows
     - 0
     - 2 (M4.S.2)
     - 0
   * - LVS, IR drop
     - pass, 2.52%
     - pass, 2.52%
     - pass, 2.52% (17.7 mV)
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF FAIL
     - SIGNOFF PASS

Both the DRC deck and the routing check judge a sample of the die (107 of 532 windows for the deck). ``signoff run signoff/taveta_dmb.toml --only drc,routing --seed 2 --out build/signoff/seed2`` drew another sample and passed both (37 minutes, 11.3 GB), with 53,144 markers in rules that stock blocks break too. The rest of the die has not been run through the deck.

Port skew is 17.7 ps at SS, clock slew 57.8 ps, power 139.2 mW in the workload, and 87,833 cells are placed. runs/signoff.csv holds the figures of this run.

The netlist is frozen on this database (README, Netlist freeze): runs/frozen_netlist.sha256 holds the checksum of its 6_final.v, and ``make check-freeze`` passes on it.

.. image:: images/run9_routing.png
   :alt: routing of run 9's base_eco, from the flow's final report

The picture is the flow's final routing image of run 9's base_eco (final_routing.webp.png of its final report), with the placement and tree of run 7b.

Own checks of the frozen base
-----------------------------

``make -k own-checks`` on run 9's base_eco (9.6 minutes):

.. code-block:: text

   PASS clock-skew SS: 75.2 ps over flops and memories, limit 100 ps
   PASS clock-skew TT: 54.1 ps over flops and memories, limit 80 ps
   PASS clock-skew FF: 45.7 ps over flops and memories, limit 65 ps
   PASS final-slvt: SLVT 7110 of 87833 cells (8.1%), 780 of 12324 um2 (6.3%), at most 35% by count and by area
   PASS final-m7: 968 of 2886 M7 tracks reserved (33.5%) in 8 stripes, 0 of 3656 signal shapes on M7 inside them (86468 routed nets), at least a third and none
   PASS final-aspect: die 184.68 x 277.02 um, height over width 1.5000 (core 1.5000), 1.5 within 1% with the long edges west and east
   MISS hold-buffers 5701 hold buffers, limit below 4000 (scan links 1311, memory inputs 737, output ports 0, other 3653)
   PASS scan-shift: all 16 chains shift, 950 cycles, seed 1
   PASS xprop-rtl: in_ready, out_valid and cp_status known in all 64 cycles after a 4-edge reset
   PASS xprop-netlist: in_ready, out_valid and cp_status known in all 64 cycles after a 4-edge reset

The hold buffers are those of run 8's base_eco, since the netlist is the same: 5,342 from the flow and 359 from the ECO round, over the 4,000 bar of the closure issue. That miss stays on the pending list.

The two late changes on the frozen base
---------------------------------------

``make eco1 ECO_CORES=4`` and ``make eco2 ECO_CORES=4`` were started side by side from a clean clone of commit f999d56, whose build folder was the link to the cache that holds run 9's base_eco. Both patches were proven equal to their revisions (yosys-abc on 16,841 and 16,893 endpoints) and placed within the 300-cell budget with no existing cell moved:

.. list-table:: Changed cells before the route
   :header-rows: 1

   * - Revision
     - After the patch
     - After slew and hold repair
     - New flops
     - Chain lengths
   * - eco1, early emit
     - 44 added, 19 removed (63)
     - 54 added, 19 removed (73)
     - 4 (early_emit_flop), each after the nearest scan flop on its own clock leaf
     - 885 to 888, spread 3, allowed 5
   * - eco2, arbitration aging
     - 193 added, 30 removed (223)
     - 199 added, 30 removed (229)
     - 56 (aged_first, refusal_count, rotation_cycle, aged_ring), each on its own leaf's chain
     - 885 to 915, spread 30, allowed 57

A first attempt chained each new flop after the nearest scan flop whatever its clock leaf, and repaired hold to 5 ps. The new scan links then missed hold by up to 37.8 ps (eco2, refusal_count[6] SI) and the repair took eco2 to 309 cells, over the budget. With the flop before it on the same leaf and a 2 ps margin, under the base's +2.9 ps, hold repair added no cell to either revision (commits f8b47d4 and f999d56).

Neither revision finished. Routed on 4 threads each, the first group's scratch route took 29 and 40 minutes and ended clean, but the check sessions of both first groups and then eco1's main session (36.7 GB, in its final drt::check_drc) were killed for memory, since two revisions and a sign-off run were on the machine together. The route took a killed check as a failed one with no partners and went on. eco2 reached its final check, which found 2 shorts on changed nets beside the clock leaves clknet_leaf_99 and clknet_leaf_101, in the first group, whose partners had never been released:

.. code-block:: text

   eco route: 42 markers on changed nets (2 failing, 40 of types also on untouched wiring), 873 between other shapes only (...)
   Error: eco_apply.tcl, 915 eco route: check failed: 2 design rule violations on changed nets
   make eco2: 6545.76 s, 43618912 kB

A check session that ends without a verdict now stops the round (commit 5f64270). The final check of a revision needs about 40 GB however small the change, because drt::check_drc loads the whole design, so the revisions must run one at a time on this machine. ``make eco1 ECO_CORES=14`` was started again at 08:46 UTC. Its first group routed clean in 11.5 minutes on 14 threads, but its check session was killed for memory again, because a dry run of ``make revision-checks`` (``make -n``, which still runs the recursive make lines) started the own checks beside it. The new rule then stopped the round with a clear error instead of going on (29 minutes, 39.5 GB in the killed check session). The revisions therefore have no routed database yet, and must be built alone on the machine.
