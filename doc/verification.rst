Taveta-DMB verification
=======================

Taveta-DMB is verified at its ports by one self-checking testbench, ``tb_taveta_dmb``, written from the interface specification alone. A reference model in Python turns packet lists into expected outputs, a case generator writes those expectations into text files, and the testbench drives the packets into the block and checks every output beat against the files. The testbench never looks inside the design, and it takes the lane count from the ID register.

Reference model
---------------

``model/dmb_model.py`` is written from the interface specification (sections Packets, Binning and Registers) and uses the Python standard library only. It decodes packets one at a time in arrival order, which is the order the block decodes them. A triangle is therefore binned with the pyramid contents and screen size left by every packet ahead of it, which is the outcome the specification gives for loads and configuration writes that meet triangles in flight.

The model holds six slots of 341 words, the level-0 bounds, the resident flags and the configuration. A reset clears the flags, the counters and the configuration and keeps the words. It bins a triangle by the exact integer recursion of the specification (midpoints, bound times direction, culling, clamping, tile range, straddle test) and returns the records, the refined, emitted and culled node counts, and the loop passes: one for each refined node and ``ceil(nx / 2) * ceil(ny / 2)`` for each emitted node. It raises an error when a triangle would read a pyramid word that no load has written, so a case can never depend on memory contents left from power-up.

For each register read the model gives the expected response with a mask. ID, CONFIG, RESIDENT, TRIANGLES and DROPPED are exact, and a read of an unlisted address expects zero. The other registers depend on timing inside the block and are checked as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Check
   * - ID
     - bits 31:8 equal 0x7DB001 and bits 7:0 equal the lane count read at the start of the run
   * - RECORDS
     - exact when no triangle has been sent since the last batch end, otherwise between the count at that batch end and the count after the pending records
   * - STATUS
     - bits 31:4 zero, bit 2 exact once the last dropped triangle is three or more packets back, bits 0, 1 and 3 not checked in the response
   * - PASSES_n
     - zero for n at or above the lane count, and the sum over the lanes equal to the model's pass total wherever a case asks for it

The model's own checks are in ``tests/test_dmb_model.py``, worked by hand: a triangle inside one tile, a root that straddles with children that do not, a point on a tile corner refined to 1024 level-5 nodes of 2 x 2 tiles (1365 passes, 4096 records), a leaf of 3 x 3 tiles (four passes), culling, clamping at both screen edges, loads past offset 340, blocks 6 and 7, root-only loads, counters, marker and response encodings, and a load behind a triangle.

Case files
----------

``tests/generate_cases.py`` writes every case file into ``tests/cases/`` from fixed seeds, so two runs of it give identical files. Each file starts with a comment line naming the command. A file is read one line at a time, and the first letter of a line gives its meaning.

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
     - Meaning
   * - ``p``
     - type, body, records, hash, listed, flags
     - one input packet (type in bits 255:252, body in 251:0), followed by its listed records and, for a read or batch end, a ``c`` line
   * - ``r``
     - record bits 45:0
     - one expected tile record of the triangle above, whose tag fills bits 61:46
   * - ``c``
     - record, mask, low, high, check
     - the expected response or marker of the packet above
   * - ``L``
     - slot, seed, low, high, spread, root
     - 114 loads that fill a whole slot from a xorshift64* sequence that model and testbench share
   * - ``F``
     - count, packet, record
     - copies of one small triangle with tags counting up, each with one record
   * - ``D``
     - count, flags, packet
     - copies of one packet that produces no output, such as a dropped triangle
   * - ``o``, ``v``, ``w``
     - mode and value
     - out_ready pattern, percentage of cycles in which a packet is offered, idle cycles
   * - ``q``, ``e``
     -
     - wait until every expected output has arrived and the block is idle, then go on (``q``) or end the run (``e``)
   * - ``s``
     - mode, value, lanes
     - read PASSES_0 to PASSES_7: window start, window end, or a check of the sum
   * - ``R``, ``X``
     - trigger, argument, phase, length
     - arm a reset and mark the point in the stream where traffic resumes after it
   * - ``f``
     - skip, count
     - tile beats of the current batch that must be full and in consecutive cycles
   * - ``k``, ``K``
     - lanes
     - end of the workload stream for one lane count, and the start of that lane count's batch end
   * - ``a``
     - bound
     - time every copy of the ``F`` lines that follow, up to the next ``q``, against a bound in cycles
   * - ``l``, ``m``, ``h``, ``t``
     -
     - a held load must show on load_wait, model statistics, a hash self-check, the cycle limit

Triangles with up to 24 records list them, and every triangle carries the count and the 64-bit sum of the splitmix64 hash of its records. The hash sum checks a large triangle's records as a multiset without listing them, and the ``h`` lines make each run first check that the testbench computes the same hash as the model.

Testbench
---------

The testbench instantiates ``taveta_dmb dut`` with no parameter override. It drives clk from ``+period_ns`` (1.0667 ns by default), holds test_mode, scan_en, scan_clk and scan_in low, and reads the case named by ``+test=NAME`` (with ``+seed=N``, the file ``NAME_N``). All inputs change 1 ps after a rising edge, and all outputs are sampled just before the next one. A run starts with rst_n high, asserts it for 8 edges, reads ID, and then follows the case file.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - tile records
     - each record belongs to a triangle of the batch now leaving, with records still owed, and matches the listed records where there are some. At the marker every triangle of the batch has sent all its records and its hash sum matches.
   * - responses and markers
     - in packet order, alone in record 0 of their beat with null records 1 to 3, equal to the model under its mask. A marker is never transferred at the edge right after another beat: its batch end is held at the decoder until every beat ahead of it has left the block (Taveta-DMB interface, Order and concurrency), and the marker then still passes the packer and the output port
   * - beats
     - no beat of four null records, no unknown bits, no record of kind 0 that is not all zero
   * - handshake
     - a beat offered and not taken stays offered and unchanged. in_ready and out_valid change value only in the time step of a rising edge of clk, in reset too. cp_status, and out_data while out_valid is high, keep the value they had 1 ps after an edge until the next edge.
   * - reset
     - the first two edges after rst_n falls are normal edges, and transfers at them are checked and counted like any other. in_ready and out_valid are low from the third edge of the reset to the second edge after rst_n rises. cp_status is zero from the fourth edge of the reset to the second edge after it.
   * - latency
     - every timed copy sends its record within the bound after the edge at which it was accepted. At the next quiet point at least one copy has been timed and every timed copy has finished, and the run prints the longest latency.
   * - done
     - high exactly in the cycle one or two edges after each marker is taken. The delay is learned at the first marker and must then stay the same.
   * - error
     - low until a triangle for a non-resident slot has been sent since reset, and until the marker of every batch end accepted ahead of the first such triangle has been transferred (it may rise just after that edge). Never falls without a reset, and equals that condition when the block is quiet
   * - load_wait
     - low until a load has been sent since reset, low when the block is quiet, and seen high where a case says a load was held. High only while some load sent since the last idle point has every batch end ahead of it sent as a marker and no later marker sent
   * - idle
     - low after 8 edges in which records or responses were owed and no packet was accepted, and high within 4000 cycles once nothing is owed

A run prints BENCH FAIL with the cycle and the reason at the first mismatch and stops there. It fails on its cycle limit, after 20000 cycles without a transfer while work is owed, on a reset trigger that is never met, and on an unreadable or missing case file. Otherwise its last line is BENCH PASS.

Resets are asserted at a phase of the clock period given in the case and held for a given number of edges, 4 at the least. A reset is triggered after a number of cycles, in a given cycle of an output beat being held, in a given cycle of an input beat being offered while in_ready is low, or in a cycle in which in_valid and in_ready are both high, so that the transfer completes at the first edge of the reset. The testbench goes on driving through the first edge, so a further packet can be taken at the second, and it stops reading the case at the reset point. At the third edge it drops every expectation and the rest of the stream up to the reset point, because the block has lost that work, and a packet still on offer then stays on in_valid through the reset and is not counted. Each reset prints the number of transfers at its first two edges. When rst_n rises, the first packet after the reset is offered at once, so it meets the third edge, the first at which it can be accepted. Traffic cut by a reset contains no loads, because a load taken at the first two edges may have written some of its words and the model could not know which.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Drives
     - Checks
     - Review finding
   * - ``+test=workload``
     - six slots loaded, then triangles over all six slots and a 60 x 34 tile screen, 44.8 node evaluations each on average, out_ready high
     - figures over the steady window, every record, PASSES sum equal to the model at the end
     - bank contention and the throughput figure
   * - ``+test=reset``
     - reset in cycles 0 to 3 of an output beat held, in cycles 0 to 2 of an input beat offered against a low in_ready, and in cycles where an input transfer is about to complete, at five phases and lengths 4 to 13
     - transfers at the first two edges of each reset counted, none from the third edge to the release, RESIDENT 0, registers at reset values, a triangle for an old slot dropped, the surviving words used again after root-only loads
     - west port during reset, reset assertion in mid-cycle, level-0 bounds after reset
   * - ``+test=reset_short``
     - 15 resets of 4 edges at random cycles and phases in mixed traffic, some back to back
     - as ``reset``
     - west port during reset, reset assertion in mid-cycle
   * - ``+test=ready_toggle``
     - out_ready toggling every cycle, input offered every cycle and half of the cycles
     - no lost or repeated beat, every record and response
     - registered out_ready
   * - ``+test=ready_random``
     - out_ready high in 50, 90 and 15 percent of cycles
     - as ``ready_toggle``
     - registered out_ready
   * - ``+test=packer_rate``
     - 48 triangles on tile corners whose dense branch ends in 64 level-5 nodes of 2 x 2 tiles, the branch placed differently in each slot, out_ready high from the start
     - 1572 consecutive full beats from the tenth to the sixtieth percentile of the batch's beats
     - registered out_ready
   * - ``+test=strip``
     - 48 triangles inside tile row 7, then one triangle with a single record and its batch end, then 1600 triangles inside one tile offered in every cycle, with a triangle of 8 to 24 passes after every 15
     - every record, marker counts 10127 and 1, the done pulse, idle afterwards, the latency of every one-tile triangle of the stream
     - staging banks by tile parity, triangle writes against store reads
   * - ``+test=same_block``
     - bursts of 24 equal triangles in one slot, then equal triangles with reads between them
     - every record, PASSES sum per burst
     - bank contention
   * - ``+test=load_order``
     - a triangle followed at once by a load of its slot, first with the stores empty, then after 1100 small triangles while out_ready is high one cycle in 16, and a load behind a batch end while out_ready is low. Then the batch fence, each time with out_ready low for 60 cycles: a triangle of slot 0 (zero words, bounds 0 and 0; one record, tile (3, 3)), a batch end, the same triangle for block 7 and a DROPPED read; a triangle, a batch end and a root load right behind it; a batch end with the output empty, then a triangle and a load of its slot
     - triangles ahead of the load binned with the old root and words, those behind with the new, load_wait seen high where the load waits for a triangle. Behind a batch end, cp_status bit 2 and load_wait stay low until the marker has been sent, and DROPPED and RESIDENT read as the model
     - pyramid load against a queued triangle; packets behind a batch end acting before its marker was sent
   * - ``+test=registers``
     - every register, configuration writes behind triangles in flight, ignored types 0 and 6 to 15, loads with root clear and set, offsets 339 to 511, blocks 6 and 7, minimum above maximum, culled and clamped nodes, extreme directions, twelve triangles whose level-5 nodes cover tiles 68 to 72 in x and y, 2100 dropped triangles
     - responses, records and pass sums, DROPPED past 2048
     -
   * - ``+test=random +seed=1``, ``+seed=2``
     - a random mix of every packet type under changing out_ready and input patterns
     - everything above except the figures
     -

The packer_rate run keeps out_ready high from the start, so the staging rings hold little reserve and every beat of the window is full only if each staging bank receives a record in every cycle. With two-entry emit queues, three lanes missed that in 26 of the 1572 beats of the window, because the credit loop of a queue is about four cycles long. The queues were deepened to four entries, and the run passes with its window unchanged.

The twelve triangles at tile 70 in ``registers`` follow a pyramid in which only one path spreads, so each has four level-5 nodes of 5 x 5 tiles. Each of those nodes is emitted in nine passes that step the tile group past tile 64 in x and in y and end with groups one tile wide or tall. The twelve copies are sent back to back with the stores empty, so that they spread over the lanes at any lane count.

The stores-full part of ``load_order`` does not need the lane count. With out_ready high one cycle in 16, about four triangles leave per 16 cycles, the stores stay full, and the triangle ahead of the load reaches the distributor when a store entry has just been taken.

The handshake check of in_ready and out_valid runs in every run, from time zero, and so covers the power-up reset and every reset of ``reset`` and ``reset_short``.

The stream at the end of ``strip`` writes each lane's store every third cycle at three lanes, in step with the 12-cycle context ring. Alone, it seldom gives a copy to a context whose store read falls on a write. In a run of 1600 plain copies only two lost the store port, once each, on the RTL before and after the store-port priority was added. The triangle of 8 to 24 passes after every 15 copies holds a context for a while, so later copies go to other contexts, some of them in step with the writes.

Each copy is timed from the edge at which it is accepted to the edge at which its record leaves, and the bound is 72 cycles, six trips of the loop (Taveta-DMB specification, section Refine-or-emit loop). One trip is the copy's pass. A second covers the one replay that the store-port priority allows. A held triangle write waits at most 12 cycles, and a free context's slot comes round within 12, which makes two more. A fifth covers the path from the west pins to the store and from the emit queue to the east pins, about seven cycles in the runs. The sixth is margin. A context that lost the port on every pass would hold its copy until the stream ends, more than 1600 cycles later.

Figures
-------

The workload run opens its steady window once the input has been held off for 16 cycles, which happens when the triangle stores are full, and closes it 2500 cycles later while triangles are still being sent. At each end it reads PASSES_0 to PASSES_7, and the window of lane n runs from the response of its first read to that of its second.

.. list-table::
   :header-rows: 1

   * - Figure
     - Computed as
   * - ``node_rate_milli``
     - for every lane, the PASSES_n difference times 1000 over the lane's window in cycles, averaged over the lanes
   * - ``node_rate_min_lane_milli``
     - the lowest lane of the same
   * - ``records_per_beat_milli``
     - tile records times 1000 over beats transferred in the window
   * - ``steady_start_ns``, ``steady_end_ns``
     - the window in simulation time, for the power analysis
   * - ``cycles``
     - clock cycles of the whole run, printed by every run

The workload stream is cut at a length chosen for the lane count (168 triangles a lane plus 30), and the run fails if the stream ends before the window closes.

Results
-------

Results on the RTL at its default of three lanes, built with Verilator 5.046 (``--binary --timing``), at 1.0667 ns, from ``signoff run --only lock,design,bench`` at commit 30c41b9.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Result
   * - ``workload``
     - 10704
     - pass
   * - ``reset``
     - 8720
     - pass
   * - ``reset_short``
     - 10762
     - pass
   * - ``ready_toggle``
     - 5156
     - pass
   * - ``ready_random``
     - 10958
     - pass
   * - ``packer_rate``
     - 4180
     - pass
   * - ``strip``
     - 8122
     - pass
   * - ``same_block``
     - 5467
     - pass
   * - ``load_order``
     - 19552
     - pass
   * - ``registers``
     - 23171
     - pass
   * - ``random +seed=1``
     - 14841
     - pass
   * - ``random +seed=2``
     - 15158
     - pass

All twelve runs take about 3 s together. At three lanes with four-entry emit queues and the store-port priority, the workload gives ``node_rate_milli`` 966, ``node_rate_min_lane_milli`` 950 and ``records_per_beat_milli`` 2807. The runs also pass with every register and memory started at random values and at all ones. The strip stream's longest latency is 40 cycles, and the resets of ``reset`` and ``reset_short`` make 7 input and 2 output transfers at their first two edges.

On the RTL before the synchronized reset assertion and the store-port priority, every run fails at the power-up reset, because in_ready falls 267 ps after the edge. With the check of in_ready and out_valid held off, ``reset`` and ``reset_short`` fail at the second reset of their case, where cp_status changes in mid-cycle. With that check held off too, they fail there because out_valid falls before the beat on offer is taken. The strip stream fails when a copy sends its record 78 cycles after it was accepted. A copy of the RTL with a third synchronizer stage fails every run at the third edge of the power-up reset, where in_ready is still high.

On the decoder before the batch-end repair (commit 4717beb), ``load_order`` and ``random +seed=1`` fail where load_wait rises for a load behind a batch end whose marker has not been sent, and with that check held off ``load_order`` fails on the batch fence: error set before the marker of the batch end ahead of the drop was sent. The repaired decoder with load_wait not gated by the marker hold fails the same two runs, and with the earlier marker hold (only while the marker sits in the decoder's control slot) ``load_order`` fails on the batch end whose marker waits with the output otherwise empty. A copy of the repaired decoder that releases a batch end without waiting for the output port to empty passed every run until the marker rule of the responses and markers row was added (run 19); with it, ``ready_random``, ``load_order``, ``registers`` and both ``random`` runs fail on a marker sent at the edge right after another beat.

The twelve runs also passed on copies of the RTL with ``LANES`` set to 4, 5 and 6, with the earlier two-entry emit queues and the earlier packer_rate case that held out_ready low at first. The workload figures there were as follows, and were not measured again after the queue change.

.. list-table::
   :header-rows: 1

   * - Lanes
     - ``node_rate_milli``
     - ``node_rate_min_lane_milli``
     - ``records_per_beat_milli``
   * - 4
     - 946
     - 926
     - 3652
   * - 5
     - 829
     - 813
     - 3998
   * - 6
     - 685
     - 670
     - 3998

At five and six lanes the output carries four records in almost every beat of the window, so the lanes wait for it and their rate falls below 900.

With the synchronized reset assertion, the store-port priority and the present cases, the twelve runs pass at 4, 5 and 6 lanes as well, and the strip stream's longest latency there is 35, 34 and 34 cycles.

In the sign-off gate simulation of run 6 (``signoff run --only gatesim`` on the global-route database), the twelve runs passed on the synthesized netlist and on the netlist after global routing, each from three random starts and from all ones, in 382 s on 6 cores. The netlist after detailed routing has the same cells, and its own gate simulation belongs to the full sign-off run.

Running
-------

From the repository root, with the kit's three cells used by the wrappers (ICGx1_ASAP7_75t_L, INVx2_ASAP7_75t_L and AO22x2_ASAP7_75t_L) given as behavioural models in ``CELLS``::

    python3 tests/test_dmb_model.py
    python3 tests/generate_cases.py
    verilator --binary --timing -Wno-fatal -Irtl -Itb --top-module tb_taveta_dmb \
        tb/tb_taveta_dmb.sv rtl/*.v rtl/models/*.v $CELLS -o tb_taveta_dmb
    obj_dir/tb_taveta_dmb +test=workload +period_ns=1.0667

``+show_tag=HEX`` prints the records of one triangle as they leave, and ``+show_beats`` prints the record count of every tile beat.

Not checked
-----------

- Scan: test_mode, scan_en and the scan chains are held inactive in every run.
- The order of tile records within a batch, which the specification leaves free.
- STATUS bits 0, 1 and 3 as read through the register, and bit 2 directly behind a drop, because their value depends on cycles inside the block. The pins are checked instead.
- Which lane bins a triangle, bank arbitration, equal-word merging and the order in which the lanes are served at the staging banks, which the specification makes invisible in the records. They show only in the figures and in PASSES_n.
- A fall of rst_n that the first synchronizer stage misses. rst_n never falls within 2 ps of an edge and the simulation has no metastability, so the first stage always takes the fall at the next edge.
- Whether in_ready and out_valid at the first two edges of a reset are what they would have been without it. Transfers there are checked and counted, but their number depends on cycles inside the block.
- Whether the first packet after a reset is accepted at the third edge. The specification allows it there and the testbench accepts any later edge.
- The workload cut points rest on an estimate of the store capacity, checked only by the runs at 3 to 6 lanes above.
- A mutation of the node fetch that moves its child-index part-select outside the 16-bit vector. Verilator keeps only the low four bits of a part-select index, so the mutated select reads the same bits and no run can tell it apart.
- Two further mutants survived the sign-off mutant run (three lanes, four-entry emit queues, before the store-port priority), and two in the run after it. A pyramid bank's write-data clock gate held enabled loads the write register in cycles where no write follows. The round-robin pointer of staging bank 1's writer held still was first listed as changing only the order of records. It changes rates as well: held at lane 0, the writer serves lane 1, then lane 2, then lane 0, and with every lane emitting groups of 2 x 2 tiles into that bank lane 0 falls to 70% of the lane average. The run ``writer_rate`` of the arbitration aging revision bounds the lowest lane at 85% of the average (98.6% on the base RTL), and ``make eco2-writer-bad`` fails with the pointer held, so the mutant is now killed by that run, which the base mutant run does not yet include. A lane's triangle store enable held high reads the store in cycles where no token uses the data. The other three change no port, no run tells them apart, and the sign-off tool could not try them for equivalence because the design holds memory cells that its prover cannot model.
