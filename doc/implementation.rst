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

The clock mux u_clock_mux (an INVx2 and an AO22x2) selects scan_clk while test_mode is high, and its output is the root of the one tree. Clock gates are ICGx1 cells behind dmb_clock_gate, with SE tied to scan_en. rst_n clears the two flops of u_reset_sync asynchronously and is released through them. Every other register uses the synchronized reset synchronously, and test_mode holds the synchronized reset inactive.

The tree is built after placement from BUFx12 cells in LVT, with the M5 wire resistance and capacitance (19 ohm/um) in place of the platform's 51 ohm/um estimate. The memory clock pins (25 fF each, 25 pins at three lanes) are taken off their nets before the tree is built, because the tree builder would otherwise give them a tree of their own that clocks them well before the flops. Once the tree exists, each pin gets a BUFx12 leaf of its own, driven from the parent net of a register leaf, so that it sits at the depth of the flops. The parent is the one whose driver is nearest to the pin, and the new leaf is placed beside that driver, so that the strong leaf and not the parent drives the wire to the memory.

The port budgets count from the mean clock arrival at the registers, which exists only after the tree. The flow therefore reads the constraints again after the tree with ``clock_tree_built`` set, then repairs timing and legalizes. Hold is repaired at the slow and fast corners with a 10 ps margin.

Scan
----

Before the floorplan, every DFFHQN flop is replaced by the SDFH scan flop of the same drive strength, so that placement and timing see the scan mux and the scan flop area (14,123 flops at three lanes, 1,030 um2 more than without scan). SE is on scan_en. SI is looped back from the flop's own QN until the chains are stitched, so that every QN already carries its one scan load and no tie cells are added. The two flops of u_reset_sync have an asynchronous clear and no scan twin, and they stay as they are. The flow maps no flop to DFFHQx4, which has no scan twin.

The 16 chains (scan_in and scan_out) are stitched by placement in a later step. Until then scan_out is tied low in the RTL. The ASAP7 scan flop has only QN, so every chain inverts.

Registers kept for the early emit change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The box_width and box_height registers of every lane feed nothing until the early emit change, so the removal of dead logic at the floorplan would take them and their fan-in. They carry dont_touch through that step and lose it afterwards, since a dont_touch flop stops the tree builder. The floorplan check looks for them in every lane of the placed netlist.

Spare cells
-----------

After global placement, about 2% of the cells are added as spare gates in clusters of ten (NAND2x1, NOR2x1, NAND3x1, AND2x2, INVx2, BUFx4, AOI22x1, OAI22x1, AO22x1 and XOR2x1, all LVT). Each cluster has a TIELO cell on all of its inputs and one SDFHx1 spare flop on the core clock with its inputs tied low. The clusters are shared equally between the lane bands and the bank channel. In a lane band they sit at evenly spaced quantiles of the lane's own cells from north to south, and in the bank channel they are spread along its centre line. The gates, ties and tie nets are dont_touch, and the flops are not.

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
     - rst_n is asynchronous; its wire to the synchronizer is bounded to one core period
   * - set_false_path -hold from rst_n
     - all
     - the synchronizer releases the reset, so no hold relation exists
   * - logically exclusive groups clk and scan_clk
     - flow
     - the root mux passes one clock at a time

Flow
----

The flow runs OpenROAD-flow-scripts with the settings in ``flow/config.mk``, under ``build/flow`` by default, on 8 threads. Each stage saves its database, and a stage is started again from the database of the one before.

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
   * - timing
     - worst setup and hold slack and setup TNS at both corners of a placed database, with placement parasitics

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
   * - clock tree
     - flow/clock_pre.tcl, flow/clock_post.tcl, SKIP_CTS_REPAIR_TIMING 1, HOLD_SLACK_MARGIN 10
   * - reports
     - SKIP_REPORT_METRICS 1

The floorplan check passes when the utilization of the placed database is within 2 points of 46%, the core and die are 3:2, every memory is fixed inside the core on the site and row grid, apart from the others and with its pins on the expected side, every gap next to a memory holds no row, is at least 14 um wide or is blocked, every channel mouth in a column has its soft blockage, every signal pin is on its edge on a fitting layer up to M7, no signal wire is above M7, at least a third of the M7 tracks lie in evenly spread stripes that no supply metal enters, and the kept registers exist in every lane. The constraints check reads each of the three constraint files on the placed database and passes when no constraint names a missing object, no endpoint is unconstrained, every register has a clock and every supply pin is connected to a whole grid. OpenSTA passes no clock through a clock gate whose SE is held high, so for the endpoint count of the shift mode scan_en is left free and timed from scan_clk. The supplies are checked once, with the implementation constraints.

The CI run leaves out the placer's routability passes (GPL_ROUTABILITY_DRIVEN 0), which take most of its global placement time and change nothing that the checks read. It works in a folder of its own, so that it never replaces the databases of a full run.

Status
------

The flow has been run through the clock tree on the RTL at three lanes. Routing, the final stage, the drop analysis and the sign-off decks have not been run yet, and the scan chains are not stitched. The slack after placement uses placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - synthesis
     - 74,231 cells, 21,480 um2, of which 12,112 um2 memories
   * - utilization after placement
     - 46.9%
   * - SLVT share of the standard cells after placement
     - 5.5%
   * - worst setup slack at the slow corner after placement
     - +99.7 ps, no failing endpoint
   * - worst hold slack at the fast corner after placement
     - -15.0 ps, repaired after the tree
   * - congestion estimate of the global placer
     - 1.33
   * - mean clock arrival after the tree, slow and fast corners
     - 451 ps and 301 ps
   * - hold buffers after the tree
     - 7,779, mostly at memory inputs
   * - worst setup slack at the slow corner after the tree
     - -25.2 ps, from out_ready to the enable of the output port's clock gates
   * - run time to the end of placement, and of the tree
     - 18.7 min and 5.3 min more, on 8 threads
   * - run time of flow-ci, checks included
     - 14 min

The miss after the tree comes from the clock gates in dmb_output_port. The out_ready budget counts from the mean register arrival (518 ps on that path), while the gates' clock pins arrive at 274 ps, early in the tree, so the gating check loses about 240 ps of the 501 ps on-block time.
