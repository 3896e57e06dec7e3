Taveta-DMB integration
======================

Taveta-DMB is a flat hard block in ASAP7, placed in the tiler between the geometry front end (west) and the memory fabric and command processor (east). It runs on one clock, clk at 937.5 MHz, and takes a 256-bit valid/ready stream at its west edge and sends one at its east edge. Signals use M1 to M7, and M8 and M9 carry only its supply straps, which are its supply pins. A third of the M7 tracks is left free for chip buses that pass over the block.

The behaviour at the ports is specified in the Taveta-DMB interface. Figures are read from the frozen database of the base (run 19's base_eco) and its sign-off run, which ended SIGNOFF PASS, except where a table names another run.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 184.68 x 277.02 um (51,160 um2), origin at the lower left corner
   * - core
     - 1.08 to 183.60 um in x, 1.62 to 275.40 um in y
   * - long edges
     - west and east
   * - signal layers
     - M1 to M7
   * - supply layers
     - M8 and M9, straps over the whole core

The outline was fixed at RTL freeze and does not change in the closure run or the late changes.

Ports and pins
--------------

Every pin sits on the die edge. The positions below are those of run 18, whose base was placed anew with the decoder's batch-end repair; run 19's third ECO round added clock buffers inside the block and left every pin as it was (its LEF view differs from run 18's only in obstruction rectangles): every port keeps its edge, but against run 16's views 546 of the LEF view's 559 pins moved along their edge, some to another layer, and the spans of cp_status and of the south edge's pins other than the clocks changed. Each position is the centre of the pin shape along the edge, printed by flow/pin_tables.py from the LEF view. A late-change revision keeps every pin of the base it starts from. The exact shapes are in the LEF view.

.. list-table:: Pins (run 18)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Layers
     - Span along the edge (um)
   * - in_valid
     - in
     - 1
     - west
     - M4
     - y 221.96
   * - in_data
     - in
     - 256
     - west
     - M4 (156 bits), M6 (100 bits)
     - y 161.29 to 226.76
   * - in_ready
     - out
     - 1
     - west
     - M4
     - y 222.16
   * - out_valid
     - out
     - 1
     - east
     - M6
     - y 225.30
   * - out_data
     - out
     - 256
     - east
     - M4 (187 bits), M6 (69 bits)
     - y 30.25 to 247.40
   * - out_ready
     - in
     - 1
     - east
     - M6
     - y 224.53
   * - cp_status
     - out
     - 4
     - east
     - M4 (1 bit), M6 (3 bits)
     - y 185.39 to 226.19
   * - clk
     - in
     - 1
     - south
     - M5
     - x 94.19
   * - scan_clk
     - in
     - 1
     - south
     - M5
     - x 94.28
   * - rst_n
     - in
     - 1
     - south
     - M5
     - x 115.79
   * - test_mode
     - in
     - 1
     - south
     - M5
     - x 113.77
   * - scan_en
     - in
     - 1
     - south
     - M5
     - x 27.66
   * - scan_in
     - in
     - 16
     - south
     - M5
     - x 30.16 to 156.68
   * - scan_out
     - out
     - 16
     - south
     - M5
     - x 41.87 to 158.32

The west and east spans are set by the floorplan (the store gap nearest the middle of the west edge, and the height of the staging column on the east edge), and the clock pins by the middle of the south edge.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
     - Relation
   * - clk
     - clk
     - 1066.67 ps (937.5 MHz)
     - func
     - the memory side's LPDDR5X-7500 command clock, no crossing at the block's ports
   * - scan_clk
     - scan_clk
     - 10 ns (100 MHz)
     - shift
     - asynchronous to clk

A clock mux at the root of the block's tree selects scan_clk while test_mode is high, so exactly one of the two clocks reaches the registers at a time.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Constraints
   * - func
     - 0
     - 0
     - taveta_dmb_func.sdc
   * - shift
     - 1
     - 1
     - taveta_dmb_shift.sdc

The block's registers see clk well after its clk pin. The Liberty views carry this as the clock tree path arcs of clk, and the chip's tree must feed the clk pin early by about this much, because the port budgets assume that the neighbour's registers and the block's registers see the same mean clock arrival.

.. list-table:: Insertion delay from the clk pin to the flop and memory clock pins, rising edge, no derates (run 19, own clock report)
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
   * - SS
     - 390.7
     - 463.9
     - 446.4
   * - TT
     - 290.5
     - 347.6
     - 332.9
   * - FF
     - 235.0
     - 283.8
     - 269.7

Reset
-----

rst_n is asserted low and is sampled on clk by a two-stage synchronizer, for assertion as well as release (Taveta-DMB interface, section Reset), so with clk stopped a pulse on rst_n does nothing. It must stay low for at least 4 rising edges of clk. The block is not reset by any other port, and in test_mode the synchronizer output is held inactive.

The neighbours must allow for the synchronizer. At the first two rising edges of clk after rst_n falls, in_ready and out_valid can still be high, and a transfer at either edge is a normal transfer on both sides. A beat that the block accepts then is lost with the rest of its work, and a beat it sends then has left the block. in_ready, out_valid and cp_status are low from just after the second edge, and the done pulse of a marker taken at the second edge is not shown. in_ready and out_valid change only just after a rising edge of clk, so a neighbour that is not reset never sees them move in mid-cycle. After release, the first input beat can be accepted at the third rising edge of clk after rst_n rises.

The wire from the rst_n pin to the synchronizer is bounded to one clk period inside the block, with no hold relation, so the chip can drive rst_n from any domain.

Port budgets and the assumed neighbour
--------------------------------------

Each budget is the time that the block leaves to the outside part of the path, counted from the mean clock arrival at the registers at each corner. The minimum outside delay of every port is 0 ps, so the outside part of every path must also take at least that.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Outside part of the path
     - Budget (ps)
   * - in_valid, in_data
     - in
     - from the neighbour's clock edge to the west pin
     - 427
   * - in_ready
     - out
     - from the west pin to the neighbour's register, setup included
     - 427
   * - out_valid, out_data
     - out
     - from the east pin to the neighbour's register, setup included
     - 533
   * - out_ready
     - in
     - from the neighbour's clock edge to the east pin
     - 533
   * - cp_status
     - out
     - from the east pin to the command processor's register, setup included
     - 587
   * - scan_in, scan_out (func)
     - in, out
     - either side of the south pins
     - 533
   * - every data port (shift)
     - in, out
     - either side of the pins, from scan_clk
     - 5000

The block was closed with a BUFx4_ASAP7_75t_L driving every input, clock pins included, and 4 fF on every output, which is a buffer input and about 20 um of wire. A stronger driver and a smaller load are safe. A chip that puts a longer wire or a weaker driver on a port must check that path at the chip level.

Supply
------

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Position
   * - VDD
     - M9
     - 17 vertical
     - 1.6
     - 10.8
     - first at x 5.88, y 1.61 to 275.41
   * - VSS
     - M9
     - 17 vertical
     - 1.6
     - 10.8
     - first at x 2.28, y 1.61 to 275.41
   * - VDD
     - M8
     - 25 horizontal
     - 1.6
     - 10.8
     - first at y 6.42, x 1.08 to 183.60
   * - VSS
     - M8
     - 26 horizontal
     - 1.6
     - 10.8
     - first at y 2.82, x 1.08 to 183.60

The chip connects to the M9 straps. The block's static drop limit is 3% of the supply on each rail, counted from its M9 pins, with every memory drawing 2 mW in every cycle. The drops of the levels add, so the chip's grid must deliver the supply at the M9 pins within the chip's own budget less the block's 3%. Sign-off of run 19 measured at most 2.53% (17.7 mV) with the M9 straps as ideal sources, and a power of 138.7 mW in the sustained workload.

Reserved M7 stripes
-------------------

Eight vertical stripes of M7 over the whole die height are routing obstructions in the database and in the LEF view. No block metal lies inside them, supply included, so the chip's buses that pass over the block may use every M7 track inside a stripe. Between the stripes the block uses M7 for signals and for one VDD and VSS strap pair in each gap. M8 and M9 above are fully taken by the block's supply straps.

.. list-table:: Stripes (x in um, y over the whole die)
   :header-rows: 1

   * - Stripe
     - x from
     - x to
   * - 0
     - 7.664
     - 15.408
   * - 1
     - 30.768
     - 38.512
   * - 2
     - 53.808
     - 61.552
   * - 3
     - 76.912
     - 84.656
   * - 4
     - 100.016
     - 107.760
   * - 5
     - 123.120
     - 130.864
   * - 6
     - 146.160
     - 153.904
   * - 7
     - 169.264
     - 177.008

The stripes hold 968 of the 2,886 M7 tracks (33.5%), 121 tracks each. They are derived from the die and do not move between runs.

Scan
----

The block has 16 scan chains, shifted by scan_clk with test_mode and scan_en high. Every scan flop is an SDFH cell with only a QN output, so a chain of an odd number of flops inverts. The two flops of the reset synchronizer and the spare flops are in no chain. The chains were stitched by placement and ordered by clock leaf in run 18, and run 19's third ECO round kept them, so the members and ends below (flow/pin_tables.py, from scan_chains.txt) are those of the base's views. A late-change revision keeps every pin and adds its new flops to existing chains. The ordered list of every chain is ``scan_chains.txt`` beside the final database.

.. list-table:: Chains (run 18)
   :header-rows: 1

   * - Chain
     - scan_in x (um)
     - scan_out x (um)
     - Flops
     - Inverts
     - First flop (from scan_in)
     - Last flop
   * - 0
     - 30.16
     - 41.87
     - 885
     - yes
     - ``u_lane_gen[1].u_lane.u_vertex.corner3_x[9]$_DFF_P_``
     - ``u_lane_gen[2].u_lane.u_vertex.edge3_x2[13]$_DFF_P_``
   * - 1
     - 43.31
     - 46.48
     - 885
     - yes
     - ``u_lane_gen[2].u_lane.u_vertex.edge3_x1[0]$_DFF_P_``
     - ``u_lane_gen[2].u_lane.u_fetch.tag3[11]$_DFF_P_``
   * - 2
     - 49.64
     - 54.16
     - 885
     - yes
     - ``u_lane_gen[2].u_lane.u_fetch.direction3[1]$_DFF_P_``
     - ``u_lane_gen[2].u_lane.u_fetch.direction3[11]$_DFF_P_``
   * - 3
     - 56.75
     - 59.53
     - 886
     - no
     - ``u_lane_gen[2].u_lane.u_fetch.direction3[15]$_DFF_P_``
     - ``u_lane_gen[2].u_lane.u_fetch.direction5[13]$_DFF_P_``
   * - 4
     - 65.10
     - 73.16
     - 885
     - yes
     - ``u_lane_gen[2].u_lane.u_vertex.order6[6]$_DFF_P_``
     - ``u_lane_gen[2].u_lane.u_evaluator.scaled_min_y[9]$_DFF_P_``
   * - 5
     - 76.04
     - 80.94
     - 885
     - yes
     - ``u_lane_gen[2].u_lane.u_evaluator.scaled_min_y[6]$_DFF_P_``
     - ``u_lane_gen[2].u_lane.u_fetch.tag5[2]$_DFF_P_``
   * - 6
     - 82.76
     - 86.51
     - 885
     - yes
     - ``u_lane_gen[2].u_lane.u_fetch.direction6[7]$_DFF_P_``
     - ``u_lane_gen[2].u_lane.u_vertex.split5[2]$_DFF_P_``
   * - 7
     - 95.82
     - 104.08
     - 886
     - no
     - ``u_lane_gen[2].u_lane.u_scheduler.ring_path[67]$_SDFF_PN0_``
     - ``u_bank_crossbar.u_bank_gen[3].read_flops[4]$_DFF_P_``
   * - 8
     - 105.61
     - 111.47
     - 885
     - yes
     - ``u_lane_gen[2].u_lane.u_evaluator.bound7[7]$_DFF_P_``
     - ``u_bank_crossbar.u_bank_gen[7].read_flops[17]$_DFF_P_``
   * - 9
     - 113.10
     - 111.56
     - 885
     - yes
     - ``u_lane_gen[2].u_lane.u_evaluator.tag7[8]$_DFF_P_``
     - ``u_bank_crossbar.u_bank_gen[7].write_data[31]$_DFF_P_``
   * - 10
     - 119.44
     - 130.19
     - 885
     - yes
     - ``u_bank_crossbar.u_bank_gen[7].read_flops[6]$_DFF_P_``
     - ``u_lane_gen[2].u_lane.u_scheduler.ring_mask[152]$_DFF_P_``
   * - 11
     - 139.50
     - 141.71
     - 886
     - no
     - ``u_lane_gen[2].u_lane.u_evaluator.tag9[15]$_DFF_P_``
     - ``u_lane_gen[2].u_lane.u_evaluator.emit_bound[7]$_DFF_P_``
   * - 12
     - 141.61
     - 144.40
     - 885
     - yes
     - ``u_emit_crossbar.u_bank_gen[3].u_lane_gen[2].u_queue.entries[0][21]$_DFF_P_``
     - ``u_emit_crossbar.u_bank_gen[3].u_lane_gen[2].u_queue.entries[2][25]$_DFF_P_``
   * - 13
     - 145.36
     - 149.00
     - 885
     - yes
     - ``u_emit_crossbar.u_bank_gen[3].u_lane_gen[2].u_queue.entries[3][30]$_DFF_P_``
     - ``u_emit_crossbar.u_bank_gen[3].u_lane_gen[2].u_queue.entries[2][51]$_DFF_P_``
   * - 14
     - 149.87
     - 152.94
     - 885
     - yes
     - ``u_emit_crossbar.u_bank_gen[3].u_writer.record_flops[23]$_DFF_P_``
     - ``u_output_port.skid_data[221]$_DFFE_PP_``
   * - 15
     - 156.68
     - 158.32
     - 886
     - no
     - ``u_packer.head_record[212]$_DFF_P_``
     - ``u_output_port.main_data[202]$_DFFE_PP_``

The scan shift simulation runs on the final netlist of each level (``make scan-shift``).

Memories
--------

The block holds 18 memories (three fakeram7_64x256 triangle stores, three fakeregfile_64x64 stacks, eight fakeram_256x64 pyramid banks and four fakeregfile_128x64 staging banks). Each has one typical Liberty view, which the block's sign-off uses at every corner with a 10% derate on its arcs. The block's Liberty views are written with the same typical memory view at SS, TT and FF, so every arc that passes through a memory is an estimate at every corner.

Views
-----

``make handoff`` writes the views from a final database into ``build/handoff/VARIANT``. FINAL_ODB names the database (by default the flow's ``6_final.odb`` of the base), and its SPEF, netlist and GDS are taken from beside it. VARIANT names the revision (base, eco1 or eco2). ``make views`` then copies the small views into ``views/VARIANT``, where they are committed, and sign-off holds the committed copies to the build ([[rebuilt]] in each configuration). The LEF, Liberty and SDC views start with a line that says that they are generated.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
     - Committed
   * - taveta_dmb.gds
     - layout, copied from the final GDS
     - none
     - no
   * - taveta_dmb.lef
     - abstract from write_abstract_lef, with the supply pins, the M7 stripes and every other shape as obstructions
     - none
     - yes
   * - taveta_dmb_SS.lib, _TT.lib, _FF.lib
     - timing model from write_timing_model, cell taveta_dmb
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - yes
   * - taveta_dmb.v
     - final netlist
     - none
     - no
   * - taveta_dmb_SS.spef, _TT.spef, _FF.spef
     - extracted parasitics
     - one file per corner, all from the kit's single set of extraction rules
     - no
   * - taveta_dmb_func.sdc, taveta_dmb_shift.sdc
     - the block's sign-off constraints
     - func, shift
     - yes

Each timing model is written in an OpenROAD session of its own with only that corner's Liberty loaded, from the functional constraints without set_driving_cell, because write_timing_model would count the driver of the clock port into every arc. It sets the port delays, loads and derates aside, so its arcs are nominal and the chip's own derates apply to them. The clock-to-output arcs hold the latest arrival only, so a hold check at the chip on the block's outputs reads them late. The outputs are guaranteed by the block's own hold checks against the 0 ps minimum outside delay, not by the model.

``make check-models`` (flow/check_model.tcl) times the block against each model in the model's own conditions: one OpenROAD session per corner with only that corner's Liberty, the routed database with its extraction, the functional constraints without set_driving_cell, propagated clock, no derates and no clock uncertainty. It compares

- every output's clock-to-output arc, rise and fall, read at the constraints' 4 fF plus the model's pin capacitance (as a chip's timing reads the model, since write_timing_model gives the block's wire to the pin as the pin's capacitance), with the latest arrival at the port under 4 fF;
- every data and scan input's setup and hold constraint, rise and fall, with the period less the setup slack and the negated hold slack for an input delay of 0;
- the clock pin's min and max clock tree path with the earliest and latest clock arrival at the flops and memories.

It fails where a figure differs by more than 5 ps or cannot be read. ``make signoff`` and ``make revisions`` run it after ``make handoff``. It was seen to fail on the SS model read at FF (``make check-models-bad``): out_valid reads 772.5 ps in that model against 454.4 ps in the block, and the outputs are 223 to 376 ps off, which is the error that a model written with several corners loaded would carry.

.. list-table:: Liberty views of the base against the block (run 19, make check-models on its base_eco, ps)
   :header-rows: 1

   * - Corner
     - Figures compared
     - Largest difference, block later than the model
     - Result
   * - SS
     - 1,654
     - 2.54 (scan_out[7] rising)
     - within 5 ps
   * - TT
     - 1,654
     - 2.14 (scan_out[7] rising)
     - within 5 ps
   * - FF
     - 1,654
     - 2.46 (scan_out[7] falling)
     - within 5 ps

The per-figure listing of this run was not kept; on run 9's views (run 14) every output arc was 0.14 to 2.89 ps early with a median of 0.3 ps, and the input constraints and clock tree paths agreed within 0.001 ps.

Every output arc of the models is early, never late: write_timing_model reads the output driver's delay table at the net's total capacitance, where the block's own timing reduces the extracted wire to the pin to an effective load. The largest differences are on the outputs with the longest wires to their pins; in_ready's output buffer drives about 9 fF of wire to its pin, with 10.7 ps of wire delay at FF. A chip that times the block by its models should allow 3 ps on the block's outputs for setup. Hold at the chip is not affected, since the outputs' hold is guaranteed by the block's own checks (above).

The clock tree paths of run 19's FF model are 217.2 ps (min) and 276.4 ps (max), rising, to the flops and memories; the model's clk pin carries them as min_clock_tree_path and max_clock_tree_path, and a chip balancing its tree against the block should read them at each corner from that corner's model.

This check replaces the comparison of two figures (clk to out_valid and in_valid setup) made on run 6's views, which was not repeated on later views.

Open points
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - database
     - The views of the base are written from run 19's base_eco, the database of the fourth netlist freeze: run 18's base, which carries the decoder's batch-end repair, with a third ECO round that gave the clock pins left far from their leaf buffers buffers of their own (Taveta-DMB runs, runs 18 and 19). Its outline and the edges of its ports are those of earlier runs, but its pins moved along their edges in run 18 (Ports and pins). Its sign-off run ended SIGNOFF PASS.
   * - Liberty check
     - ``make check-models`` passes on the base's views at SS, TT and FF (run 19). The output arcs of the models are up to 2.5 ps earlier than the block; allow 3 ps on the outputs for setup at the chip.
   * - supply pins in the Liberty views
     - write_timing_model lists VDD and VSS as plain input pins of no capacitance, where the LEF has them as supply pins.
   * - clock-to-output arcs
     - Latest arrival only, as above.
   * - shift mode
     - No timing model is written for scan shift. The chip times scan_clk paths to the block's scan ports from the shift constraints.
   * - constraints
     - Both SDC views source the sign-off helper that provides at_mean_arrival, so a chip flow that reads them needs that helper or the budgets written against its own clock.
   * - late changes
     - The early emit and arbitration aging revisions get their own views from ``make handoff VARIANT=eco1`` and ``VARIANT=eco2`` on their databases, committed under views/eco1 and views/eco2. Both are built on run 19's freeze (Taveta-DMB runs, runs 20 and 21), so their outline, pins and scan ports are the base's. eco1 adds 4 flops to scan chain 7 and eco2 adds 56 flops to chains 6 to 9 and 12, each after the nearest scan flop on its own clock leaf, so those chains are longer than the base's. Setup at SS is +20.6 ps for eco1 and +23.5 ps for eco2, and hold at FF +4.2 and +3.3 ps. Both are signed off.
   * - release
     - Release 1.0 (Taveta-DMB runs, run 15) is the base and both revisions as rebuilt from a clean checkout in runs 13 to 15, each ending SIGNOFF PASS under ``signoff run --release``. Its decoder lets a packet behind a batch end act before the batch end's marker has been sent (cp_status bit 2, load_wait, the counters and loads), and it misses the hold-buffer bar of the closure (5,701 hold buffers against 4,000). A chip that takes release 1.0 must not rely on the done pulse as a fence for the packets behind a batch end.
