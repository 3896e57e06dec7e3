Taveta-DMB early emit revision
==============================

The revision taveta_dmb-eco1 adds the small-node early emit to the frozen base design. A node whose screen box is smaller than a configured size in both directions is emitted to every tile it touches instead of being refined, which ends the subdivision of small nodes that straddle a tile edge. The size is the 4-bit field early_emit_size of the configuration register, and its reset value of 0 leaves the binning of the base design unchanged. The field must stay 0 in use until the customer has approved the image quality of the feature.

Everything in the Taveta-DMB specification and the Taveta-DMB interface holds for the revision except where this page changes it. The revision is built as a functional ECO on the routed base database, and its changed RTL modules replace their base copies in the revision's own design file.

Early emit
----------

The box width and height are taken from the node's screen box before culling and clamping (``box_x_lo`` to ``box_x_hi`` and ``box_y_lo`` to ``box_y_hi`` in the interface's Screen box section), in whole pixels rounded down:

- ``width = (box_x_hi - box_x_lo) >> 9`` and ``height = (box_y_hi - box_y_lo) >> 9``, saturated at 255.

A node is small when ``width < early_emit_size`` and ``height < early_emit_size``. Both comparisons are strict, so a field of 0 never makes a node small, and a box of exactly 4.0 pixels is not small at a field of 4.

A node that is not culled and straddles a tile edge is refined if it is below level 5 and not small. Every other node that is not culled is emitted, with one tile record for every tile of its clamped tile range, carrying the node's level, path, own bound and the triangle's tag as in the base design. A small node is less than 15 pixels wide and tall, so it touches at most 2 x 2 tiles and is emitted in one pass with up to four records. Culling is unchanged and comes first, and level-5 nodes are emitted as before whatever their size.

Configuration
-------------

The field is written by the configuration write packet and read back through CONFIG. Nothing else in the packet and register maps changes, and the ID register keeps version 1. Software can tell the revision from the base design by writing a non-zero field and reading CONFIG, since the base design reads the field as zero.

.. list-table::
   :header-rows: 1

   * - Where
     - Bits
     - Field
     - Reset
     - Access
   * - configuration write packet
     - 19:16
     - early_emit_size, node size in pixels below which a node is emitted without refinement
     -
     - written with width_tiles_m1 and height_tiles_m1
   * - CONFIG, address 0x01
     - 19:16
     - early_emit_size
     - 0 (CONFIG reads 0x00007F7F after reset)
     - read back as written

A configuration write is held at the decoder until every accepted triangle has been binned, as for the screen size. Triangles accepted ahead of the write are binned with the old field in full, and triangles behind it with the new one. A register read ahead of the write returns the old field, and a read behind it returns the new one. A reset clears the field to 0 with the rest of the configuration.

Pipeline
--------

The early emit changes only the refine-or-emit decision of stage 9, and adds no stage and no flop to the loop.

.. list-table::
   :header-rows: 1

   * - Stage
     - Early emit work
   * - 8
     - the box width and height are computed from the stage 8 box, by subtraction and saturation
   * - 8 to 9 edge
     - they are loaded into box_width and box_height, on the stage 9 clock with cull9 and straddle9
   * - 9
     - both are compared with early_emit_size, and a small node takes the emit branch of the decision

The registers u_lane_gen[n].u_lane.u_evaluator.box_width and box_height (8 bits each per lane) are those of the base design, which keeps them through synthesis for this change. They are stage 9 registers loaded from stage 8 logic, in the same way as straddle9. The specification's stage table (stage 8 computes the box width and height) is right, and its Late changes section, which places the computation in stage 9, is not.

The field is held in four flops of the decoder beside the screen size and reaches every lane along the route of width_tiles_m1. It changes only while every lane is empty, so no node in the loop sees it change.

Changes to the base text
------------------------

.. list-table::
   :header-rows: 1

   * - Document and section
     - Base text
     - Revision
   * - interface, Configuration write
     - early_emit_size is reserved, its written value is ignored and reads as zero
     - early_emit_size sets the size of the early emit and reads back
   * - interface, Registers
     - CONFIG bits 19:16 read zero
     - CONFIG bits 19:16 read early_emit_size
   * - interface, Refine or emit
     - a straddling node below level 5 is refined, and only level-5 nodes produce more than one record
     - a straddling node below level 5 that is small is emitted, so a node at any level can produce two or four records
   * - interface, Order and concurrency
     - triangles ahead of a configuration write use the old screen size, those behind it the new one
     - the same holds for early_emit_size
   * - interface, Throughput
     - the PASSES sum is fixed by the packets, one for every refined node plus the emit passes of every emitted node
     - unchanged in form, with one pass for every early-emitted node. The sum now depends on the field in force for each triangle.
   * - specification, Refine-or-emit loop
     - the base design does not read box_width and box_height
     - stage 9 compares them with early_emit_size
   * - specification, Late changes
     - a node is emitted when its box is at most the configured size, and the registers are computed in stage 9
     - a node is emitted when its box is below the size in both directions, and the registers are loaded from stage 8 into stage 9

Implementation
--------------

The revision's RTL lies in eco/eco1 and its design file in eco/eco1/design.json, which lists the base RTL without the four replaced modules.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - dmb_decoder
     - early_emit_flop (4 flops, reset to 0, on the ungated clock with the screen size), CONFIG bits 19:16, output early_emit_size
   * - taveta_dmb
     - early_emit_size from the decoder to every lane, in place of the constant 0
   * - dmb_lane
     - early_emit_size passed on to the node evaluator
   * - dmb_node_evaluator
     - the compare small_box, and small_box in emit_node and refine_node

Every register of the base design keeps its name, so the ECO script can find each changed register in the routed database by name. The registers whose next state changes are early_emit_flop and control_record_flop in the decoder, and in every lane rotation, credit, pass_count, emit_valid, emit_bank_enable, finish_refine, finish_consume and finish_advance.

The new logic maps to 25 cells per lane against 4 for the base decision (the decision alone, mapped with the slow LVT Liberty), and to about 16 cells in the decoder with its four flops, so the change adds about 80 cells at three lanes, within the 300-cell limit of a late change. A full synthesis of the revision gave 75,374 cells against 73,669 for the base with the same settings, but the difference lies in cells that ABC mapped to the other threshold voltage across the whole design, and not in the change. The whole fan-in cones of the changed registers hold 1,759 cells in the revision's netlist, because they include the pass counters, the credit counters and the register read multiplexer. The ECO script must therefore insert the compare at the emit_node and refine_node nets and the field at the read multiplexer, and must not copy whole cones.

``make eco1`` builds the revision on the frozen database of the base, the fourth netlist freeze (flow/eco.mk). The patch engine (flow/eco_diff.py) adds 49 gates and the 4 free-running flops of the field and removes 22 gates, and the patched netlist equals the revision on every endpoint in simulation and by the yosys-abc equivalence check. The four field flops join free-running clock leaves and scan chains, each after the nearest scan flop on its own leaf. On the routed database the patch and its slew and hold repair change 90 cells, and setup at SS is -231.7 ps (lane 2's credit[8]), because the patch's gates and the spares that it reuses lie along paths that cross the die.

Two timing rounds follow, each on the routed revision with its own extraction and every unchanged cell locked, each ending in a route of the changed nets and the final report. The first repairs slew, setup to 25 ps and hold, and comes out of its route at -17.2 ps. The second repairs setup to 50 ps in passes, reading the extraction again after each, since the repair times the nets that it touches from their placement, which reads better than their extraction. It swaps no pins, clones no gates and removes no buffers, because a pin swap leaves its nets' extraction unreadable and buffer removal stopped on a net whose stored route the repair could not rebuild (RSZ-0074). It resizes 22 cells, and its final report reads +20.6 ps at SS and +203.4 ps at FF, with hold at +8.4 and +4.2 ps. The revision changes 144 cells against the frozen database (90 added, 22 removed, 32 resized), and its sign-off passes (Taveta-DMB runs, run 20). The third and fourth rounds of flow/eco.mk run only when the second misses setup or hold.

The revision and the base were synthesized with the flow's settings and timed with OpenSTA at SS 0.63 V 100 C with the func mode constraints, ideal clocks and no wire load. The memories have a typical Liberty view only, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Path into the refine-or-emit decision
     - Worst endpoint
     - Revision slack (ps)
     - Base slack (ps)
   * - from early_emit_flop
     - u_lane_gen[2].u_lane.u_evaluator.pass_count[15]
     - 558.5
     - no path
   * - from box_width and box_height
     - u_lane_gen[2].u_lane.u_evaluator.pass_count[15]
     - 598.4
     - no path
   * - from cull9 and straddle9
     - pass_count of lane 0 (revision), lane 2 (base)
     - 641.9
     - 599.2
   * - whole design
     -
     - 174.1
     - 177.3

A placement of the revision (the flow through global placement, without its routability passes, timed at the slow corner with placement parasitics and ideal clocks) gave 190.5 ps from early_emit_flop to pass_count[8] of lane 2, 318.8 ps from the box registers, 394.7 ps from cull9 and straddle9, and 46.2 ps for the whole design. That placement is the revision's own, and the ECO will place its cells in the frozen database instead. There the field follows the route of width_tiles_m1, which in the base database after global routing (run 6) spends about 330 ps in wire and buffers, and whose decoder flops are clocked about 73 ps after the lane flops. The path from the field is therefore the one to watch in the ECO's own timing.

Verification
------------

The reference model of the revision is ``model/eco1.py``, a subclass of the base model that adds the field, its read-back and the early emit. Its own checks are in ``tests/eco1/test_eco1_model.py``: boxes of 63, 64 and 79 sixteenths of a pixel across an edge at field 4, a box small in one direction only, a box spread by the bound, a box that is small only after clamping, field 0 against the base model, level-5 leaves under large parents, read-back and reset.

``tests/eco1/generate_cases.py`` runs the base case generator with the revision's model and writes into ``tests/eco1/cases/`` every base case that then differs from its base file, together with the revision's directed cases. The base testbench runs them unchanged, by the case name ``../eco1/cases/NAME``. Nine base cases write only a zero field and come out equal to their base files, so the revision runs them from ``tests/cases``. Three (registers, random_1 and random_2) write non-zero fields, which the base design ignores, and have revised files.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``field_0``, ``field_1``, ``field_4``, ``field_15``
     - the field at 0, 1, 4 and 15, with boxes of 1, 4 and 15 pixels less a sixteenth, exact and plus 15 sixteenths across a column edge, a row edge and a corner, boxes small in one direction only, then 80 random triangles over two pyramids
     - every record, the PASSES sum of each batch, CONFIG after the boxes
   * - ``threshold``
     - field 4: boxes of 3.94, 4.00 and 4.94 pixels at level 0, triangles whose level-3 nodes are 3.99, 4.00 and 4.99 pixels, boxes spread by the bound across the corner of four tiles, and at field 15 a node 15 pixels tall of which 5 lie on the screen
     - every record and PASSES sum, CONFIG
   * - ``level5``
     - field 15: a triangle whose level-4 nodes are 29 pixels and level-5 nodes 14.5 pixels, and level-5 nodes of 5 x 5 tiles
     - every record and PASSES sum, equal to the base design
   * - ``tiles``
     - field 4 on a 10 x 8 tile screen: 3-pixel boxes touching one, two (across a column and across a row) and four tiles, at the last column and row edges, across the right screen edge and wholly beyond it
     - every record and PASSES sum
   * - ``in_flight``
     - the field set to 8, 0, 15, 1 and 0 behind triangles of 2.5 pixels across column edges and random triangles, each write with a CONFIG read on either side, with out_ready high and then high one cycle in 8
     - triangles ahead of each write binned with the old field and those behind with the new, the reads old and new

Level-0 boxes are made from the vertices, which are given in sixteenths of a pixel, so 3.99 pixels is taken as 63/16 (3.94) there. The level-3 nodes reach 3.99 and 4.99 pixels exactly to 1/128 pixel (511/128 and 639/128).

Results on the RTL at three lanes with Verilator 5.046, at 1.0667 ns. ``make eco1-bench``, ``make eco1-directed`` and ``make eco1-directed-base`` repeat them, and ``signoff run signoff/taveta_dmb-eco1.toml --only lock,design,bench`` runs the twelve base runs of the revision's design file.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision RTL
     - Base RTL
   * - nine base runs with unchanged cases
     - pass
     - pass
   * - ``registers``, revised case
     - pass
     - fail at the CONFIG read behind the first non-zero field (0x00090305 expected, 0x00000305 read)
   * - ``random +seed=1``, revised case
     - pass
     - fail at a tile record that the model does not list
   * - ``random +seed=2``, revised case
     - pass
     - fail at a tile record that the model does not list
   * - ``field_0``
     - pass
     - pass
   * - ``field_1``, ``field_4``, ``field_15``
     - pass
     - fail at a level-2 record of the first box (15/16 pixel across a column edge)
   * - ``threshold``
     - pass
     - fail at a level-2 record of the first 3.94-pixel box
   * - ``level5``
     - pass
     - pass
   * - ``tiles``
     - pass
     - fail at a level-2 record of the first box across a column edge
   * - ``in_flight``
     - pass
     - fail at the CONFIG read behind the first write

On the revision's RTL the base files of registers, random_1 and random_2 fail, as they must, at the first record or response that the non-zero field changes. With the field forced to 0 in their configuration writes, the base model and the revision's model write identical files for all three, and both RTLs pass them. The workload gives the same figures on the revision as on the base design (``node_rate_milli`` 966, ``node_rate_min_lane_milli`` 950, ``records_per_beat_milli`` 2807).

The sign-off tool's function checks on the revision's configuration (``signoff run signoff/taveta_dmb-eco1.toml --only lock,design,bench,mutants,coverage``) passed, with 100% of lines and branches, before the culled box was added to ``tiles``. Each mutant draw takes 50 over the whole design, 20 of them in the four changed modules with the default seed. With the default draw 27 of 30 and 20 of 20 control mutants were caught, with seed 3 the bars passed as well, and with seed 2 only 25 of 30, whose five survivors all lie in unchanged base modules. Of the 45 mutants drawn in the changed modules over the three draws, 43 were caught. The two survivors are a lane's triangle store enable held high and a lost reset of the decoder's marker flag, both in lines that the revision did not change. Six mutants fell on the three lines that the revision changed in the decision (the height compare held at 0, and terms of emit_node and refine_node inverted or held), and all six were caught.

Ten hand-made mutants of the early-emit lines were built and run on the directed runs and the three revised base runs, and each failed at least one run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failing runs
   * - compare at most instead of below (the first plan's rule)
     - every run but ``level5`` and ``tiles``, ``field_0`` among them
   * - width compared alone
     - ``field_1``, ``field_4``, ``field_15``, ``threshold``, revised base runs
   * - width or height below the field
     - the same
   * - low four bits of the box compared
     - the same and ``level5``
   * - small node not emitted
     - every run but ``field_0`` and ``level5``
   * - field taken from bits 18:15
     - every run but ``field_0``, ``level5`` and ``tiles``
   * - field reset to 1
     - ``registers`` (and the base ``reset`` run, which reads CONFIG after each reset)
   * - field not read back
     - ``field_1``, ``field_4``, ``field_15``, ``threshold``, ``in_flight``, revised base runs
   * - small node emitted before culling
     - ``tiles``, ``registers``, ``random_1``
   * - refinement blocked only when the emit pass is taken
     - ``in_flight``

Not run: the gate simulation, equivalence and layout checks of the revision, which need its ECO database.
