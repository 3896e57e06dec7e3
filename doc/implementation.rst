Taveta-DMB implementation
=========================

Taveta-DMB is implemented flat in ASAP7 with OpenROAD-flow-scripts, driven by ``flow/Makefile``. The floorplan follows the data flow from the west stream to the east stream in five columns, the memories sit at fixed places derived from the core size and their own sizes, and every register is a scan flop from the floorplan on. All figures on this page that rest on the memories are estimates, because the four memories have only a typical Liberty view.

Floorplan
---------

Outline
~~~~~~~

The core is a 3:2 rectangle with its long edges west and east (height 1.5 times width). Its area is set for 46% utilization, counting the standard cells after the scan swap, the tap and end cap cells, and the memories. The width is a whole number of ten-site steps (0.54 um), so that 1.5 times the width is a whole number of rows. The die adds 1.08 um on the west and east sides and 1.62 um on the south and north sides, which keeps the die at 3:2 as well.

.. list-table:: Sizing at three lanes
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after synthesis, dead logic removal and scan swap
     - 10,663 um2
   * - memories (18)
     - 12,112 um2
   * - taps and end caps (4,907 placed)
     - about 240 um2
   * - core
     - 182.52 x 273.78 um (49,970 um2)
   * - die
     - 184.68 x 277.02 um
   * - utilization after the tap cells
     - 46.1%

Columns
~~~~~~~

The memory widths (103.41 um with one column of stores) leave 79.11 um of the core width for logic. Each of the four logic columns gets the 14 um minimum channel, and the remaining 23.11 um is shared out 0.3, 0.3, 0.2 and 0.2 in the order of the table. The bank field channel is 20 um.

.. list-table:: Columns, west to east, at three lanes
   :header-rows: 1

   * - Column
     - x (um)
     - Contents
   * - triangle stores
     - 1.08 to 34.33
     - one fakeram7_64x256 per lane, flush with the west edge, pins facing east; the input port and decoder in the store gap nearest the middle of the edge
   * - lane logic
     - 34.33 to 55.24
     - context scheduler, vertex pipeline and node evaluator of each lane band
   * - subdivision stacks
     - 55.24 to 63.60
     - one fakeregfile_64x64 per lane at the middle of its band, pins facing west
   * - fetch
     - 63.60 to 84.51
     - bank request flops and the lane side of the return path
   * - pyramid banks, west
     - 84.51 to 101.23
     - four fakeram_256x64, pins facing east
   * - bank channel
     - 101.23 to 121.23
     - bank arbiters, bank-side flops and return muxes
   * - pyramid banks, east
     - 121.23 to 137.95
     - four fakeram_256x64, pins facing west
   * - emit
     - 137.95 to 156.55
     - emit queues and record writers
   * - staging banks
     - 156.55 to 164.91
     - four fakeregfile_128x64, pins facing west
   * - packer
     - 164.91 to 183.60
     - packer, output register and the out_ready buffer tree

The lane bands run north to south, lane 0 at the north edge, each 1/LANES of the core height. The stores and the banks are flush with the north and south edges with even gaps between them, and the staging banks have even gaps that include the two at the edges.

.. list-table:: Gaps between the memories of a column, three lanes
   :header-rows: 1

   * - Column
     - Gap (um)
   * - triangle stores
     - 66.69
   * - pyramid banks
     - 35.26
   * - staging banks
     - 27.88

At five or six lanes the stores no longer fit one column. They are then placed in two columns of up to three, with a 28 um channel between the columns, because the west column's pins face into it. Lane i then sits in row floor(i x rows / LANES), in the west column for even lanes and the east column for odd ones, and the stack of every lane stays at the middle of its band, at least 14 um from the core edge. The two store columns raise the memory widths to 164.66 um, so the core must then be at least 220.66 um wide, which at 46% and 3:2 needs about 33,600 um2 of cells, taps and memories. The floorplan script stops with an error when the core is narrower.

Rules
~~~~~

Every memory is on a row boundary and on the site grid, at the nearest such place where its M4 pins also land on the M4 tracks. This puts the memories on a 2.16 um vertical grid, and the outer ones lie up to 2.16 um inside the core edge. Rows stop 2.16 um above and below a memory and 1.08 um beside it, so such a sliver holds no row. Gaps between memories are at least 14 um and hold rows and taps.

A soft placement blockage covers the mouth of each channel between two stores, two pyramid banks or two staging banks of a column, 3.5 um to each side of the pin edge. It keeps logic out of the place where the pin escapes of both memories meet, and still lets repair buffers in. The stacks have none, since lane logic fills the space between them.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Span
   * - in_valid, in_data, in_ready
     - west
     - M4, M6
     - the store gap nearest the middle of the edge
   * - out_valid, out_data, out_ready, cp_status
     - east
     - M4, M6
     - the height of the staging column
   * - clk, scan_clk
     - south
     - M5
     - 4 um at the middle of the edge
   * - rst_n, test_mode, scan_en, scan_in, scan_out
     - south
     - M5
     - the whole edge

The pin placer orders the pins within each span after a first placement of the cells, and keeps two tracks between pins.

Routing layers
--------------

Signals and clocks route on M2 to M7. M8 and M9 carry only the supply grid. One third of the M7 tracks is kept free for the buses that pass over the block, as routing obstructions in eight vertical stripes of equal width spread evenly across the die. At three lanes the stripes hold 968 of the 2,886 M7 tracks (33.5%), at a pitch of 23.09 um.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - one VDD and VSS pair in each gap between the reserved stripes
     - 0.544
     - the stripe pitch
   * - M8
     - straps and supply pins
     - 1.6
     - 10.8
   * - M9
     - straps and supply pins
     - 1.6
     - 10.8
   * - M5 over each memory
     - memory grid, down to the M4 supply pins
     - 0.12
     - 2.16

The M6 to M8 via stacks exist only where the M7 pairs are, so no supply metal enters the reserved stripes. The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, since pdngen's default arrays break the cut spacing rules of the kit's deck. The platform gives M8 and M9 no resistance, and the flow sets 8.4e-3 and 8.9e-3 for them so that the drop analysis can run.

The static drop limit is 3% of the supply on each rail, counted from the M9 pins, with 2 mW drawn by every memory in every cycle.

Clocks and clock tree
---------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - clk
     - clk
     - 1066.67 ps
     - func
   * - scan_clk
     - scan_clk
     - 10 ns
     - shift

The clock mux u_clock_mux (an INVx2 and an AO22x2) selects scan_clk while test_mode is high, and its output is the root of the one tree. Clock gates are ICGx1 cells behind dmb_clock_gate, with SE tied to scan_en. The synchronizer u_reset_sync samples rst_n on clk, for assertion and release, with no asynchronous clear. Every other register uses the synchronized reset synchronously, and test_mode holds the synchronized reset inactive.

The tree is built after placement from BUFx12 cells in LVT, with the M5 wire resistance and capacitance (19 ohm/um) in place of the platform's 51 ohm/um estimate. The memory clock pins stay on their nets and are sinks of the tree builder like the flops. The builder runs with sink clustering and clock net repair, and without obstruction-aware buffer placement (``-no_obstruction_aware`` in CTS_ARGS). With obstruction awareness it moved leaf buffers out of the memory columns and the channel blockages, up to 98 ps of wire away from their flops, and skew over flops and memory pins was 177.6 ps at SS on the placement of run 6. Without it the same placement gave 141 ps. The builder's level balancing option (``-balance_levels``) is obsolete in this OpenROAD and has no effect, and ``-no_insertion_delay`` and other cluster sizes and distances gave no better skew in scratch runs.

The tree builder treats the clock pin of a clock gate as a macro pin, since it is no register clock in the Liberty view, so the gates hang on a shallow tree of their own, and nothing balances the gated branches against each other or against the free flops and memories. ``flow/clock_balance.tcl`` therefore balances the built tree. It traces the tree from the clk port through buffers, inverters, the clock mux and the clock gates, takes the latest sink arrival at SS on placement parasitics as the target (CLOCK_BALANCE_QUANTILE 1.0), and puts BUFx2 delay stages in front of the input pin of a buffer or clock gate, as high up the tree as the whole branch below still needs them and at that pin's location, so that the parent's wire does not change. A memory clock pin gets its stages behind a BUFx12 leaf of its own, because a BUFx2 cannot drive the 25 fF pin within the clock slew limit. The first pass counts 40 ps a stage, more than a stage gives, so that no branch overshoots, and two more passes count the measured stage delay. test_mode is held at 0 while the tree is measured, since the implementation constraints leave it free.

The port budgets count from the mean clock arrival at the registers, which exists only after the tree. The flow therefore reads the constraints again after the tree with ``clock_tree_built`` set, orders the scan chains by clock leaf (below), balances the tree, then repairs timing and legalizes. Hold is repaired at the slow and fast corners with a 5 ps margin, since the ECO round on the routed database repairs what routing moves.

The memories need 50 ps of hold on every input at every corner, so the balancing aims their clock pins 40 ps ahead of the flops (CLOCK_MEMORY_ADVANCE). Their input paths lose that much setup and their read paths gain it. On the placement of run 7 this and the smaller hold margin together cut the hold buffers after the tree from 9,463 to 5,097, of which those ending at memory inputs fell from 1,756 to 731 (run 7 and run 7b in the runs table).

Scan
----

Before the floorplan, every DFFHQN flop is replaced by the SDFH scan flop of the same drive strength, so that placement and timing see the scan mux and the scan flop area. SE is on scan_en. SI is looped back from the flop's own QN until the chains are stitched, so that every QN already carries its one scan load and no tie cells are added. The flow maps no flop to DFFHQx4, which has no scan twin. The flops of the reset synchronizer are kept out of the swap by instance name (SCAN_EXCLUDED, u_reset_sync), because a chain through them would shift into the reset of the whole block. They are therefore in no chain, and no chain can end on the synchronizer's first stage.

The 16 chains are stitched by ``flow/scan_stitch.tcl`` right after the first global placement, which is made without the pins. The pin placer then sees the chain ends and puts scan_in and scan_out next to them on the south edge, and the full global placement sees the chain nets. The scan flops are those whose SI is still looped to their own QN, so the spare flops, whose SI is tied, stay out. They are sorted by x and cut into 16 vertical strips of equal count, chain 0 in the west. A chain runs north through the west half of its strip, sorted by y, and back south through the east half, so that both of its ends lie near the south edge. scan_in[i] drives the SI of the first flop, each QN drives the SI of the next flop, and the last QN drives scan_out[i]. The tie and buffer that held scan_out low in the RTL are removed. Every ASAP7 scan flop has only QN, so every chain inverts.

.. list-table:: Chains of the new RTL at three lanes
   :header-rows: 1

   * - Item
     - Value
   * - scan flops
     - 14,162
   * - chains
     - 16, of 885 or 886 flops
   * - plain flops
     - the two of u_reset_sync

The stitching writes ``scan_chains.txt`` into the results folder, one line per flop with the chain, its position from scan_in (0 first), the instance and the chain length.

Once the tree is built, ``flow/scan_order.tcl`` orders each chain again by clock leaf net. The flops of one leaf become consecutive, and the leaves follow the mean position of their flops in the stitched order, so that a chain keeps its flops and its ends near its ports. A QN to SI link then mostly stays under one leaf buffer, with no clock skew to be made up by hold buffers. Buffers left driving no load by the restitching are removed, the port buffer of scan_out is moved to the new last flop, the listing of placement is kept as ``scan_chains_place.txt``, and ``scan_chains.txt`` is written again with a header that says it is ordered by clock leaf. The shift simulation reads it. The implementation constraints leave scan_en and test_mode free, so that the QN to SI paths are timed at both corners and get hold repair together with the functional paths.

``make check-scan`` traces each chain on a database (SCAN_ODB, by default the final one) from scan_in[i] through buffers and inverters to the SI pins it reaches, and passes when each chain reaches exactly one SI at every step and ends at its own scan_out, every scan flop is in exactly one chain, the lengths differ by at most one, the registers under SCAN_EXCLUDED are in no chain, and the chains agree with ``scan_chains.txt``. ``make check-scan-bad`` loops the SI of the first flop of chain 0 back to its QN on a copy and fails unless the check reports the broken chain.

Registers kept for the early emit change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The box_width and box_height registers of every lane feed nothing until the early emit change, so the removal of dead logic at the floorplan would take them and their fan-in. They carry dont_touch through that step and lose it afterwards, since a dont_touch flop stops the tree builder. The floorplan check looks for them in every lane of the placed netlist.

Spare cells
-----------

After global placement, about 2% of the cells are added as spare gates in clusters of ten (NAND2x1, NOR2x1, NAND3x1, AND2x2, INVx2, BUFx4, AOI22x1, OAI22x1, AO22x1 and XOR2x1, all LVT). Each cluster has a TIELO cell on all of its inputs and one SDFHx1 spare flop on the core clock with its inputs tied low. The clusters are shared equally between the lane bands and the bank channel. In a lane band they sit at evenly spaced quantiles of the lane's own cells from north to south, and in the bank channel they are spread along its centre line. The gates, ties and tie nets are dont_touch, and the flops are not.

Routing
-------

Global routing keeps back part of each layer's capacity for pin access and vias: 0.5 on M2, 0.3 on M3 and 0.15 on M4 to M7. These adjustments are set in ``flow/route_layers.tcl`` before global routing and not through ROUTING_LAYER_ADJUSTMENT, because the placer reads that variable too and would inflate the cells by it. Signals route on M2 to M7, clocks on M4 to M7. The reserved M7 stripes are routing obstructions in the database, so the global router takes their tracks out of its capacity and the detailed router treats them as blockages. The stage then repairs slew, setup and hold on global route parasitics. The kit's LEF has no antenna rules and the platform no diode cell, so the antenna repair of the flow finds nothing to do.

Routing is judged at global route, on the overflow, the congestion around the bank field and the slack at both corners. The soft blockages at the channel mouths come from the floorplan, and no others were needed, since the global route has no overflow.

.. list-table:: Global route of the run 5 tree (old RTL), 4 threads
   :header-rows: 1

   * - Layer
     - Usage
   * - M2
     - 31.9%
   * - M3
     - 34.2%
   * - M4
     - 13.3%
   * - M5
     - 18.4%
   * - M6
     - 4.7%
   * - M7
     - 5.7%
   * - all, with overflow
     - 18.6%, overflow 0

The congestion map is busiest in the bank field channel and in the lane logic beside the stacks, where some routing cells are close to full, and no cell is over its capacity. The global route took 1.5 minutes and the stage 23.6 minutes with its repairs (11 slew buffers, 2 setup buffers and 293 hold buffers), at a peak of 3.2 GB. With global route parasitics the slow corner then had +21.4 ps of setup slack and +15.5 ps of hold slack, and the fast corner +10.0 ps of hold slack. The balanced tree on the same placement also routed without overflow (18.8% usage, 781,554 um of wire, 172 hold buffers at global route, 30.6 minutes on 3 threads), with -13.9 ps of setup slack (TNS -18.7 ps) and +12.1 ps of hold slack at the slow corner and +10.0 ps of hold slack at the fast corner.

``make check-route`` passes on a database after global or detailed routing (ROUTE_ODB, by default the global route, with its log in ROUTE_LOG) when the last congestion report of the global route shows no overflow, the eight M7 obstructions exist, no signal guide lies wholly inside a reserved stripe and no signal wire touches one, and no signal guide or wire is above M7. A guide covers a whole routing cell, so one that only overlaps a stripe's edge is not counted. The odb Tcl interface has no getShapes on a wire, so the wires are read with its wire decoder. A segment is taken at its width and end extensions, a via at its metal boxes and a patch (a RECT in the route) at its offsets. The decoder does not return these offsets, so they are read from the raw encoding of the wire, and a patch count that differs from the decoder's fails the check as unread. ``make check-route-bad`` puts a guide on M7 inside a stripe and one on M8 on a copy, or two 1 um wires in the same places when the database holds a detailed route, and fails unless the check reports both. On the detailed route of run 6 the check read 2,367 signal shapes on M7 in 96,220 routed nets, none in a stripe and none above M7.

Detailed routing, filling and the final stage follow the stock flow. The final report reads the M8 and M9 resistance from ``flow/parasitics.tcl``, which every stage reads before its hooks, so the drop analysis runs. It extracts the parasitics once, and ``flow/final_timing.tcl`` then reads the SPEF for each corner and reports setup and hold at both, since the stock report reads it for one corner only. ``make redo-final`` also writes the GDS.

ECO round
~~~~~~~~~

The last hold and slew misses appear only with the routed wires, so ``flow/eco_repair.tcl`` repairs them on the routed database after the final stage (``make final`` runs it three times as ``make -f flow/Makefile eco-repair``, at a pinned NUM_CORES). It reads the final database and its SPEF for each corner and removes the fillers. repair_design then works to a 10% slew and capacitance margin and repair_timing to a 5 ps hold margin, with the changed nets estimated from placement and the others keeping their extracted parasitics. An endpoint that repair_timing leaves short (RSZ-0064) gets an HB1xp67 delay cell by insert_buffer, if its setup slack is at least 50 ps. Every unchanged cell is LOCKED around detailed_placement, so only new and resized cells move. The nets whose pins were added, removed, resized or moved lose their wires, and ``flow/eco_route.tcl`` routes them alone against the wires of every other net, which it holds unchanged. A plain detailed_route on the routed database reroutes the whole die from its first iteration (run 7b: 69 minutes an iteration at 37.3 GB) and stopped there on a pin that the round had not touched (DRT-1231).

Hold repair at the tree stage and in the ECO round may use the library's HB delay cells (``flow/hold_repair.tcl``, with the cells named in HOLD_DELAY_CELLS in ``flow/config.mk``). The platform's dont-use list bars them together with its other xp67 cells, and the stock repair strung BUFx2 cells of 12 to 14 ps each at FF instead: on the database of run 9, 1,341 of the 3,740 chains of hold buffers held two to five of them. The procedure frees HB1xp67 to HB4xp67 (LVT) for one hold repair, bars them again, and then repairs hold a second time with the buffers, for any endpoint where no delay cell fits within the setup slack. repair_timing takes one cell for all of its insertions, the buffer with the most hold delay per area, and among these that is HB4xp67 (32 to 40 ps at FF, 56 to 81 ps at SS). Setup and slew repair never see the delay cells, and the global route stage's repair keeps the stock buffers. On the placement of runs 13 and 17 the tree stage placed 2,513 HB4xp67 cells where the stock repair had placed 5,097 BUFx2 cells (counted by name in the databases after the stage), and left no endpoint to the pass with buffers. The global route stage then added 158 buffers, where it had added 245 (run 17).

Run 16 reached the hold-buffer bar in another way, on the routed database: a first ECO round merged each chain of buffers into one or two delay cells (``flow/hold_chains.tcl``, ECO_HOLD_CHAINS), and its route released 1,424 held nets, one of which came back over the slew limit, so a second round was needed. The two rounds made ``make signoff`` about seven hours long, longer than a working session on this machine. The merge remains in the flow as an option of the round, and ``make final`` does not use it. A round's route releases the held nets whose M2 wires cross a pin of a new or moved cell (413 in run 17's round, 1,424 in run 16's first), and a rerouted net can come out longer: in run 17 net8577, a BUFx2 with nine loads, went to 361 ps of slew at SS, and in run 16 a 63-load net went to 342 ps. ``make final`` therefore runs a second round (base_round1 to base_round2), which repairs such misses on the routed database in the same way and changes few nets (run 18: 11 delay cells). The chains are rewired by connecting pins and not by remove_buffers, because the round's incremental global router stops on remove_buffers' net merge (GRT-0703). The revisions' rounds never merge, since every cell that they change counts against their budget.

``flow/eco_route.tcl`` writes the design as DEF and starts a scratch OpenROAD session from it (a session started from the database crashed). The scratch session removes the cells outside a box around the changed nets' pins with a 5 um margin (ECO_ROUTE_MARGIN), shrinks the die to that box and the cells kept, cuts the supply wires to it, and turns every routed net into a special net whose shapes are its wire shapes in the die, so that the router keeps them. The patches of a wire (RECT in the DEF, such as minimum-area patches) are read from its wire data and kept too, because odb's path iterator leaves them out; without them the route of run 8 put 91 line ends and corners of changed nets within spacing of held patches, which sign-off found (Taveta-DMB runs, run 9). It runs pin access, a global route that may go over capacity, and detailed_route without its own pin access, and writes the changed nets' wires as decoded. The main session encodes them into the database again. Before the first scratch session two kinds of held nets are released to the route, since the router cannot move a held wire: those whose M1 or V1 shapes lie on a new or moved cell (the caller lists these cells in ECO_ROUTE_CELLS), and those whose M2 wires cross a signal pin of such a cell and so take its via positions. The changed nets are grouped by tiles of ECO_ROUTE_GROUP_UM (185 um, so two rows), each group routed in a scratch session of its own with the groups before it held. A scratch route stops after 10 iterations (ECO_ROUTE_END_ITER), since a short against a held wire does not go by iterations; in run 8 one such route stayed at 6 M2 shorts from its fifth iteration on.

Each group's result is checked in a separate session (the router keeps the design of its first check in a session): every changed net has a wire that joins all its pins, every held wire has the same encoding as before the route (length and CRC of its data), no net but those of later groups lacks a wire, the changed nets have no antenna violation, and drt::check_drc around each changed net's pins and wires, in boxes one micron larger, finds no marker on a changed net of a type that it does not also report between held wires alone in the same boxes. drt::check_drc reports end-of-line, spacing and corner markers on wiring that the router finished clean (run 8: 387 in the boxes of one group), so markers of those types on a changed net are listed and do not fail; this is weaker than a clean check, and the sign-off DRC deck on the GDS is what judges them. A held net in a violation with a changed net, in the scratch route or in that check, is released and routed again, at most three sessions a group. The check was seen to fail on a copy with one held wire altered and on one with a changed net cut, in the test that came with the script (117 nets in a 20 x 20 um cluster of run 7b, 26 minutes at 5.0 GB; that build is not kept). On the kit's asap7 example design (gcd) it passed a route of 16 new buffers in four groups, with only the check_drc markers that the example's stock final database also has, where the first version without the release of held pin-access shapes left M1 shorts against the new cells. On a copy of that result with one new buffer moved a micron onto its neighbours, the check failed on 8 markers on changed nets (shorts and minimum area) and 2 open pins. Each round then fills, connects the supplies and writes ``6_1_fill.odb`` of its variant (base_round1, base_round2, then base_eco for the base), and the stock final report and GDS follow there. The final database of the base is that of base_eco.

The third round of ``make final`` (base_round2 to base_eco) also mends clock pins that the tree builder left far from their leaf buffer (ECO_CLOCK_SLEW, 58 ps by the extraction). The builder can place a leaf buffer at one end of its cluster: in run 18, leaves of lane 2's fetch unit drove flops 40 to 85 um away, and 20 clock pins reached 77.1 ps of slew at TT against sign-off's 60. For each buffer that drives a clock pin over the limit, the pins over it and every other sink of the net that lies nearer their mean than the buffer form a far group. Where that group is only part of the net, a new buffer of the same cell, fed from the buffer's own input net, drives the group from its mean, and the buffer keeps the near sinks; where the group is the whole net, the buffer moves to the group's mean (a memory's pin, not the memory's middle). The new and moved buffers are legalized with every other cell locked, and the round then repairs hold and routes the changed nets like the others. No existing sink gets a longer wire from its buffer, so the tree's latest arrival does not grow: in run 19 six buffers were added and two moved, the worst clock slew at TT fell to 49.4 ps, and skew stayed within 0.2 ps of the second round's. Moving each shared leaf to its far sinks instead (run 18's third round) gave the near sinks the long wire, left one of them at 81.2 ps and raised skew at FF from 48.6 to 68.8 ps.

Constraints
-----------

The constraints are in ps and fF. Every port budget is set through ``at_mean_arrival``, so that it counts from the mean clock arrival at the registers once the tree exists.

.. list-table::
   :header-rows: 1

   * - File
     - Use
     - Clocks
     - Case analysis
   * - constraints/taveta_dmb_func.sdc
     - sign-off, mode func
     - clk
     - test_mode 0, scan_en 0
   * - constraints/taveta_dmb_shift.sdc
     - sign-off, mode shift
     - scan_clk
     - test_mode 1, scan_en 1
   * - constraints/taveta_dmb_flow.sdc
     - implementation
     - clk and scan_clk, logically exclusive
     - none

The implementation constraints leave test_mode and scan_en free and time them from scan_clk, so that one run repairs the shift paths as well as the functional ones.

Port budgets
~~~~~~~~~~~~

The on-block time of a port path is the period less the outside delay and the 32 ps setup uncertainty. About 15 ps of it goes to OCV on the launching clock (5% of about 300 ps of insertion delay).

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay (ps)
     - On-block time (ps)
   * - in_valid, in_data (in), in_ready (out)
     - 427
     - 1066.67 - 427 - 32 = 607
   * - out_valid, out_data (out), out_ready (in)
     - 533
     - 1066.67 - 533 - 32 = 501
   * - cp_status (out)
     - 587
     - 1066.67 - 587 - 32 = 447
   * - scan_in (in), scan_out (out) in func
     - 533
     - half a cycle
   * - all data ports in shift
     - 5000
     - half a scan cycle

The minimum delay of every port is 0 ps. The neighbour is taken as a BUFx4 (LVT) driving every input, clock ports included, and 4 fF on every output, which is a buffer input and about 20 um of wire.

Variation
~~~~~~~~~

Cell and net delays carry 5% derates, early and late. The four memories carry 10% on their cell arcs, because only a typical view exists.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Files
     - Reason
   * - case analysis on test_mode and scan_en
     - func, shift
     - the mode's settings
   * - set_max_delay 1066.67 -ignore_clock_latency from rst_n
     - all
     - rst_n comes from any domain and the synchronizer samples it on clk; its wire to the synchronizer is bounded to one core period
   * - set_false_path -hold from rst_n
     - all
     - the synchronizer releases the reset, so no hold relation exists
   * - logically exclusive groups clk and scan_clk
     - flow
     - the root mux passes one clock at a time

Flow
----

The flow runs OpenROAD-flow-scripts with the settings in ``flow/config.mk``, under ``build/flow`` by default (WORK_HOME and FLOW_VARIANT move it), on 8 threads unless NUM_CORES says otherwise. Each stage saves its database, and a stage is started again from the database of the one before.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - synth, floorplan, place, cts, route, final
     - run the flow up to the end of that stage
   * - redo-floorplan, redo-place, redo-cts, redo-route, redo-final
     - run that stage again from the saved database of the stage before
   * - global-place
     - run the flow through global placement and the spare cells
   * - check-floorplan, check-constraints
     - hold a placed database (CHECK_ODB, by default the global placement) to the floorplan targets, and to the constraints and supplies
   * - check-floorplan-bad, check-constraints-bad
     - run each check on a bad input (a triangle store turned to R0, and a constraint on a port that does not exist), and fail unless the check fails for that reason
   * - flow-ci
     - global-place and all four checks, under ``build/flow-ci``
   * - redo-global-route, redo-detail-route, redo-fill
     - run global routing, detailed routing, or filling again from the saved database of the step before
   * - timing
     - worst setup and hold slack and setup TNS at both corners, by TIMING_STAGE: after placement with ideal clocks (place), after the tree with propagated clocks (cts), or with global route parasitics (route)
   * - check-scan, check-scan-bad
     - trace the scan chains of a database, and fail on a copy with a broken chain
   * - check-route, check-route-bad
     - hold a routed database to the overflow, the M7 stripes and the signal layers, and fail on a copy with a guide or wire in a stripe and one on M8
   * - layout-image
     - write a picture of a database (IMAGE_ODB, IMAGE_FILE) and, with IMAGE_CONGESTION, the congestion map of its global route

.. list-table:: Settings by stage
   :header-rows: 1

   * - Stage
     - Settings
   * - synthesis
     - CORNER WC, ASAP7_USE_VT LVT SLVT (LVT for flops and clock buffers), empty ADDER_MAP_FILE, ABC_AREA 1, SYNTH_ARGS -noabc, DFFHQx4 in DONT_USE_CELLS
   * - every stage
     - CORNERS slow and fast, each with the memory views, M8 and M9 resistance
   * - floorplan
     - flow/size.tcl (kept registers, dead logic, scan swap, core size), flow/floorplan.tcl (memories, blockages, M7 stripes), flow/kept.tcl, flow/pdn.tcl
   * - placement
     - flow/pins.tcl, density 0.55, flow/spares.tcl after global placement, flow/place_repair.tcl (setup repair on placement parasitics) after detailed placement
   * - placement, scan
     - flow/scan_stitch.tcl after the first global placement, SCAN_CHAINS 16, SCAN_EXCLUDED u_reset_sync
   * - clock tree
     - flow/clock_pre.tcl, flow/clock_post.tcl, SKIP_CTS_REPAIR_TIMING 1, HOLD_SLACK_MARGIN 5
   * - global route
     - flow/route_layers.tcl (layer adjustments, signal and clock layers)
   * - final report
     - flow/final_timing.tcl (SPEF for each corner)
   * - reports
     - SKIP_REPORT_METRICS 1

The floorplan check passes when the utilization of the placed database is within 2 points of 46%, the core and die are 3:2, every memory is fixed inside the core on the site and row grid, apart from the others and with its pins on the expected side, every gap next to a memory holds no row, is at least 14 um wide or is blocked, every channel mouth in a column has its soft blockage, every signal pin is on its edge on a fitting layer up to M7, no signal wire is above M7, at least a third of the M7 tracks lie in evenly spread stripes that no supply metal enters, and the kept registers exist in every lane. The constraints check reads each of the three constraint files on the placed database and passes when no constraint names a missing object, no endpoint is unconstrained, every register has a clock and every supply pin is connected to a whole grid. OpenSTA passes no clock through a clock gate whose SE is held high, so for the endpoint count of the shift mode scan_en is left free and timed from scan_clk. The supplies are checked once, with the implementation constraints.

The CI run leaves out the placer's routability passes (GPL_ROUTABILITY_DRIVEN 0), which take most of its global placement time and change nothing that the checks read. It works in a folder of its own, so that it never replaces the databases of a full run.

Own checks
----------

The ``signoff`` command leaves a few targets to the project. The scripts below measure them on the final database and netlist of the flow (``6_final.odb`` and ``6_final.v`` under ``build/flow``), and ``FINAL_ODB``, ``XPROP_NETLIST`` and ``SCAN_NETLIST`` point them at another database or netlist. While a figure misses its bar, its check keeps one row under its own key in ``signoff/pending`` with the figure and the bar, and the row is removed when the check passes. A check that cannot run (a missing database or netlist, a crash, a time-out, a log without a verdict) fails and leaves the row with "not measured". ``make -k own-checks`` runs all four, on two threads at most, and ``make own-checks-bad`` their twins.

.. list-table::
   :header-rows: 1

   * - Target
     - Key
     - Figure
     - Bar
   * - clock-report
     - clock-skew
     - skew and insertion delay of clk over the flop and memory clock pins at SS, TT and FF
     - skew at most 100 ps at SS, 80 ps at TT and 65 ps at FF (SKEW_LIMIT_SS, SKEW_LIMIT_TT, SKEW_LIMIT_FF)
   * - check-final
     - final-slvt
     - SLVT share of the standard cells, by count and by area
     - at most 35% by each
   * - check-final
     - final-m7
     - M7 tracks inside the reserved stripes, and signal metal inside them
     - at least one third, and none
   * - check-final
     - final-aspect
     - height over width of the die
     - 1.5 within 1%, height the larger
   * - xprop
     - xprop-rtl, xprop-netlist
     - cycles after reset in which in_ready, out_valid or cp_status is unknown
     - none of 64
   * - scan-shift
     - scan-shift
     - chains whose pattern does not emerge
     - none of 16

Each target has a twin with the suffix ``-bad`` that runs the check on a broken input and fails unless the check fails for that reason. The broken inputs are a copy of the database with one memory clock pin taken off its net, a copy with every second cell that has an SLVT twin swapped to it, a copy with a 1 um signal wire on M7 inside a reserved stripe (``check-final-m7-bad``, the second twin of check-final), a copy of the RTL in which the sideband error flag has no reset, and a copy of the netlist in which the scan input of the middle flop of chain 5 is tied low.

Clock report
~~~~~~~~~~~~

``flow/report_clock.tcl`` runs once per corner, each time in a new OpenROAD session with only that corner's Liberty of the threshold voltages in use. The memories have a single typical view, which is used at every corner. The session reads the functional constraints, removes their derates so that the arrivals are nominal, propagates the clock and reads ``6_final.spef`` next to the database. Where no SPEF exists it estimates placement parasitics and says so. The sinks are the clock pins of every flop (spares and the reset synchronizer included) and every memory clock pin. Clock gates are part of the tree and are not sinks. The arrival of the rising edge at each sink gives the minimum, maximum and mean, separately for flops and memories and together. Skew is the maximum less the minimum, and the insertion delay is the mean. A sink without a clk arrival fails the corner.

The bars are those of the specification (Clocks, reset and test), which derives them from hold at FF. They were 150 ps at every corner until run 6, when the tree was not balanced.

Final database
~~~~~~~~~~~~~~

``flow/check_final.tcl`` reads only the database. Standard cells are the cells with a signal pin, so taps, end caps, fillers and decaps are left out of the SLVT share. The utilization counts the standard cells, the taps and end caps and the memories over the core area. It has no bar here, since the 46% target is a starting utilization that the floorplan check holds on the placed database. The M7 tracks are counted as in the floorplan check (inside obstructions that span the die), and every signal segment, via box and patch on M7 is looked for inside the stripes, with the wires read as in the route check. A database without routed signal wires, or one whose wires cannot be read, fails final-m7. The final stage writes its database before it deletes the routing obstructions, so the stripes are still there. The DEF beside it is written after the deletion and holds no M7 obstruction, so the check reads the database and not the DEF.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

Icarus Verilog runs ``tests/xprop/tb_xprop.v`` on the RTL and on a netlist, with the behavioural memory models and cell models that Yosys writes from the kit's LVT and SLVT Liberty (``read_liberty`` without ``-lib``) into ``build/scripts/cells``. ``read_liberty`` leaves out the clock gates, whose latch is a statetable, so the model of ICGx1 is written by hand. Every register starts unknown. rst_n falls between two edges, stays low for exactly 4 rising edges of clk, the minimum in the interface specification (section Reset), and rises half a cycle after the fourth. During and after the reset in_valid, test_mode and scan_en are low, out_ready is high and in_data is unknown. in_ready, out_valid and cp_status are then sampled in each of the next 64 cycles, and a single unknown or floating bit fails the run.

Scan shift
~~~~~~~~~~

``tests/scan/trace_chains.py`` traces every chain of a netlist from scan_out[i] back to scan_in[i] through the QN to SI links of the scan flops, and through the buffers and inverters that hold repair may place between them. The flop count is the chain length. Every ASAP7 scan flop inverts, so the chain inverts when the flops and inverters together are odd in number. A chain that ends anywhere else (a tie, another chain, a loop, any other cell) is not traced and fails. Where the stitching has written its chain list (``scan_chains.txt`` beside the final database, or SCAN_CHAIN_LIST), every chain must also hold exactly the listed flops in the listed order, which catches a flop that a rewired link skips. The script also counts the scan flops that no chain reaches and names the first ten of them.

``tests/scan/tb_scan.v`` then holds clk low, sets test_mode and scan_en, and shifts a random pattern (seed SCAN_SEED) into all chains at once for the longest chain plus 64 scan_clk cycles at a 100 ns period. Each chain passes when every bit sampled at its scan_out after its length in edges equals the bit shifted in that many edges earlier, inverted where the chain inverts. For a failing chain the testbench also reports after how many edges the pattern does emerge, if it does at all.

Results so far
~~~~~~~~~~~~~~

The own checks last ran on run 19's base_eco, the database of the fourth netlist freeze, with its extracted SPEF, its netlist and its scan chain file (``make -k own-checks`` inside ``make -o final signoff``). The memory figures rest on the typical memory views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock-report, SS
     - skew 73.2 ps (flops 73.2, memories 64.5), mean insertion 446.4 ps, within the 100 ps bar
   * - clock-report, TT
     - skew 57.0 ps, mean insertion 332.9 ps, within 80 ps
   * - clock-report, FF
     - skew 48.8 ps, mean insertion 269.7 ps, within 65 ps
   * - check-final
     - SLVT 4.2% of 85,000 cells (3.2% of the area), 968 of 2,886 M7 tracks reserved (33.5%) with none of 2,917 routed M7 signal shapes in them, height over width 1.5000
   * - hold-buffers
     - 2,901 (scan links 762, memory inputs 201, other 1,938), within the 4,000 bar; 3,873 on run 16's database and 5,701 on run 9's
   * - xprop
     - no unknown control output in 64 cycles, RTL and final netlist
   * - scan-shift
     - all 16 chains shift a random pattern

Status
------

Run 7b took the frozen RTL (commit d12926e) with the balanced tree, the scan order by clock leaf and the memory clock advance to a routed database with 0 router violations, and run 8 rebuilt it on 14 threads for the detailed route (1 h 36 min). Its stock final database left hold (-6.1 ps at FF on 44 endpoints) and slew (44 pins at SS) to the ECO round. Run 9's ECO round, with the route of the changed nets alone against the held wiring and its patches, wrote base_eco, which ended SIGNOFF PASS (setup +45.2 ps at SS, hold +2.9 ps at FF) and was the frozen database of release 1.0 (Taveta-DMB runs, run 9). Run 16 added the merge of hold chains in a first round and a second round after it (Taveta-DMB runs, run 16). Run 17 replaced the merge by hold repair with delay cells at the tree stage and in the rounds (Taveta-DMB runs, run 17). Run 18 rebuilt the base with the decoder's batch-end repair in one make from a fresh clone; after two rounds 20 clock pins of lane 2's fetch unit and a memory reached 77.1 ps of slew at TT against 60, where the tree builder left their leaf buffers 27 to 85 um away (Taveta-DMB runs, run 18). Run 19 ran the third round, which gives such pins a buffer of their own, on that database; its base_eco ended SIGNOFF PASS (setup +35.8 ps at SS, hold +4.9 ps at FF, clock slew 49.4 ps at TT) and is the fourth netlist freeze (Taveta-DMB runs, run 19). The figures below are those of run 7b's flow up to the stock final database, which runs 8 and 9 repeated.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - synthesis
     - 73,669 cells, 21,451 um2, of which 12,112 um2 memories
   * - scan
     - 14,162 scan flops in 16 chains of 885 or 886, ordered by clock leaf after the tree (9,018 links changed)
   * - worst setup slack at the slow corner after placement
     - +25.5 ps with ideal clocks
   * - clock tree
     - skew 64.0 ps in the flow's SS view with placement parasitics, memories 40 ps ahead by design, 893 balancing delay cells
   * - hold buffers
     - 5,097 after the tree, 5,342 after global route (scan links 1,220, memory inputs 732, other 3,390)
   * - global route
     - overflow 0, 918,672 um, +1.6 ps setup and +5.0 ps hold (FF) on global route parasitics
   * - detailed route
     - 0 violations after 20,519 in the first iteration
   * - sign-off slack
     - setup +47.2 ps at SS, hold -6.1 ps at FF on 44 endpoints on the stock final database; +45.2 ps and +2.9 ps on run 9's base_eco
   * - sign-off slew
     - 44 pins over 320 ps at SS, worst 390.7 ps, on the stock final database; none on run 9's base_eco
   * - IR drop and power
     - 2.52% of the supply, 139.1 mW in the workload
   * - run times on 8 threads
     - synthesis to placement 21.3 min, tree 11 min, global route with repair 24.8 min, detailed route 3 h 38 min at 35.3 GB, final stage 11 min, full sign-off 40.6 min on 8 jobs at 12.4 GB (run 7b); detailed route 1 h 36 min at 38.9 GB on 14 threads and the ECO round 1 h 30 min with its route of the changed nets (run 8)

The hold cells that remain sit mostly on functional paths between registers of different clock leaves and from the input ports, and after run 16's merge most of them are single buffers or delay cells. The ECO round no longer repeats the detailed route over the whole die: it routes the changed nets alone against the held wiring of the others.
