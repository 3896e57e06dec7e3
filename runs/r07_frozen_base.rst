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
