Design review
=============

The plan was reviewed against the requirements before the RTL was written. Each finding below came with a failing case, and the plan was fixed before the RTL. The last column names the testbench run (by its plusargs) or the flow run that covers the finding. The runs that cover findings 1 to 5 also passed in the sign-off gate simulation of run 6, on the synthesized netlist and on the netlist after global routing, from three random starts and from all ones.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Four lanes each asking for a uniformly spread word every cycle get 3.31 grants of 4, lane 3 only 0.67 of its own, and two lanes starting triangles of one block together collide on every sibling. A throughput figure that divided by unrefused cycles read about 1000 whatever the arbiters did.
     - serious
     - A node fetches only its children word, level-5 nodes make no request, a refusal costs a replay only for a refined node, and equal words in one cycle share one read. The figure counts every cycle of the steady window, and the lowest lane and records per beat are printed too.
     - ``test=workload`` (figures and total pass count), ``test=same_block``
   * - With out_ready only registered, the packer learns of a transfer a cycle late and either repeats a beat or drops valid after each beat, halving the rate.
     - serious
     - out_ready drives the output register's load enable and skid select within the cycle. Only in_valid and in_data go straight into flops.
     - ``test=ready_toggle``, ``test=ready_random``, ``test=packer_rate``
   * - Staging banks chosen by tile parity: a strip inside one tile row fills two of four banks, a packer that waits for all four never forms a beat, and the batch never ends.
     - serious
     - Each lane deals its records over the four banks in rotation, and the packer sends whatever records are present, padding with null records. A batch end is answered after its last record leaves.
     - ``test=strip`` (strip and a single small triangle)
   * - A triangle waiting between the decoder and a full store names slot 2, and a load of slot 2 sees no pending triangle and overwrites the words that the triangle will read.
     - serious
     - A per-slot count rises when the decoder accepts a triangle and falls when its context retires it. A load waits for that count to reach zero.
     - ``test=load_order`` (stores empty and full)
   * - With in_ready a synchronously reset flop, a transfer can complete at the first edge of reset and the beat is lost when the input flops reset at the same edge.
     - serious
     - in_ready and out_valid are gated by the synchronized reset, which samples rst_n on clk for assertion and release (Taveta-DMB interface, Reset). The interface gives a minimum reset length of 4 clock edges.
     - ``test=reset``
   * - Nothing reads the box width and height in the base design, so synthesis removes them, and the early-emit change would rebuild two subtractors and compares per lane, 350 to 420 cells at four lanes, over the 300-cell limit.
     - serious
     - The decision stage computes the box width and height into registers with a keep attribute, counted in the cell budget.
     - floorplan check of the placed database (kept registers present)
   * - Six triangle stores stacked need 280.8 um of height against a core of 277 to 290 um.
     - serious
     - At five or six lanes the stores form two columns of three, drawn in the floorplan script before the lane count was chosen.
     - floorplan script and the floorplan check (macro legality, channels)
   * - Sideband budget written as 480 ps. 1066.67 - 587 - 32 = 447.67 ps.
     - minor
     - Corrected, with about 15 ps of OCV on the launching clock noted.
     - sign-off port timing
   * - A quarter of a record (16 bits) cannot carry a node descriptor across the emit crossbar.
     - minor
     - 71 bits per lane, one record's width instead of four, counted in the routing budget around the banks.
     - global route congestion around the bank field
   * - Hanging the 28 macro clock pins (about 25 fF each) onto leaves after balancing slows those leaves and risks the 60 ps clock slew limit.
     - minor
     - The macro clock pins are sinks of the same tree, each with a leaf sized for its load.
     - clock tree of run 6 (runs, first full pass): each of the 25 memory clock pins has a BUFx12 leaf of its own at flop depth, and sign-off clock slew (the sign-off clocks check, clock pin slew included, passes on run 6)
   * - A dont_touch spare flop stops the tree builder.
     - minor
     - Spare gates are dont_touch, spare flops are left free.
     - clock tree of run 6: the 152 spare flops are free, and the tree was built with them on it
   * - Resetting the level-0 bounds while the bank words survive lets a triangle that names an old slot run with a zero root bound.
     - minor
     - Each slot has a resident flag that reset clears, and a triangle naming a non-resident slot is dropped and counted.
     - ``test=reset`` (old slot after reset)

Second review
-------------

A second set of cases was found by reading the plan and the requirements, after the RTL existed. Each was turned into a test or a rule and run on the RTL as it stood.

.. list-table::
   :header-rows: 1
   :widths: 30 10 32 28

   * - Failing case
     - Outcome
     - Fix
     - Covered by
   * - Triangles that each fit one tile arrive every cycle, so each lane's store is written every third cycle, in step with the 12-cycle ring. The contexts whose stage 1 meets the writes lose the store port on every pass, while the others keep up with the stream, and their records and batch end are delayed for as long as the stream lasts.
     - fixed. The case held only in part. A stream of one-tile triangles alone lost few passes, because the distributor's choice of the emptiest store moves the write phase, but with a longer triangle after every 15 a copy waited 78 cycles.
     - A context that lost the store port has it on its next pass, and the triangle write waits one cycle in the distributor (specification, Loop).
     - ``test=strip`` (the stream at its end, each copy timed against a bound of 72 cycles)
   * - The synchronizer output asserted with rst_n, asynchronously, and gated in_ready and out_valid, so a reset falling 200 ps before an edge dropped in_ready inside the west sender's 427 ps window. A sender that shares clk and is not reset could see a transfer in some flops and not in others.
     - fixed
     - rst_n is synchronized for assertion as well as release, and the one synchronized reset gates the ports and clears the logic. The 4-edge minimum reset covers the synchronizer (interface, Reset).
     - every run (in_ready and out_valid change only at a rising edge), ``test=reset`` and ``test=reset_short``
   * - A per-lane or per-bank aging counter never sees 8 refusals in a row when a lane's other contexts are granted at other banks, so a token refused on every pass starves even with the late aging change.
     - fixed in the arbitration aging revision
     - Aging is defined per token: a request refused on the token's previous pass wins over fixed priority (specification, Late changes). The revision keeps this rule beside the requirement's lane count (Late-change review below).
     - ``second_review`` and ``in_step`` of the arbitration aging revision

Late-change review
------------------

The plan of the two late changes was read for faults as the specification, interface and RTL stood after the first full pass, without running anything. Each failing case became a rule of its revision and a test of it. The runs named here are those of each revision's own case folder (Taveta-DMB early emit revision and Taveta-DMB arbitration aging revision, sections Verification).

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Early emit: box width and height are whole pixels rounded down, and a node was emitted when its box was at most the field. At the field's reset value of 0, a level-0 node 0.5 pixel wide that straddles x = 32 is emitted at level 0 instead of refined to level 5, so the revision changes the records before the feature is enabled. A 4.9-pixel box at field 4 is emitted as well, where the requirement says below.
     - serious
     - A node is small only when its width and its height are both below the field, so a field of 0 never fires (early emit revision, section Early emit).
     - the twelve base runs on the revision, nine of them with their base cases unchanged, ``field_0``, and ``threshold`` (3.94 and 3.99, 4.00, 4.94 and 4.99 pixels at field 4). The compare written as at most fails both.
   * - The box width and height registers are loaded at the edge from stage 8 to stage 9, and the specification placed them in stage 8 in one place and in stage 9 in another.
     - minor
     - Settled from the RTL: stage 8 logic computes them, they are loaded on the stage 9 clock beside straddle9, and the stage 9 decision compares them (early emit revision, section Pipeline).
     - trial synthesis timing from the box registers into the stage 9 decision
   * - The base interface no longer holds for the revision where only level-5 nodes give several records and where the PASSES sum is fixed by the packets alone, and nothing said that early_emit_size must stay 0 until the feature is approved.
     - minor
     - The revision lists every line of the base text that it changes, gives the PASSES sum with one pass for each early-emitted node, and says that the field stays 0 until the image quality is approved.
     - ``tiles`` (two and four records from level-0 nodes) and the PASSES sum of every batch in the directed runs
   * - Aging: the specification let an aged request lose only to another aged request, while a load cannot be refused once the decoder has taken it. An aged lane request in the cycle in which a load writes word 342 in bank 5 takes the port, the word is never written, and later triangles read stale bounds.
     - serious
     - Aging orders lane requests only. A load stays above all of them, and a lane or token refused by a load stays aged (arbitration aging revision, section Bank arbitration).
     - ``load_write`` (a lane aged by its count and an aged token, each in a load's write cycle, and the loaded words read back) and ``contention`` (aged requests refused by loads of slot 5 and granted later, with every record of slot 5 after the loads)
   * - Aging: the requirement ages a lane refused for 8 consecutive cycles, and the per-token rule differs from it both ways. A lane refused in cycles 200 to 207 by eight different contexts is not served first at 208, and a token refused once is served first 12 cycles later.
     - serious
     - Both rules are built: a count of consecutive refused cycles per lane, aged at 8 and kept until a grant, beside the aged bit of each token, which serves a token that asks only once in 12 cycles (arbitration aging revision, section Aged requests).
     - ``eight_refusals`` (granted at the ninth request, twice, and not after a gap) and ``second_review`` (word 5 served over word 341 at cycle 443, where the base RTL keeps the node waiting 23 passes)
   * - Aging: an aged bit per ring position, set on a refusal and cleared on the next pass, is lost when the node makes no request on that pass (it lost the store port, as it may on every second pass), and is passed on when an emitted node, which needed no word, was refused.
     - serious
     - The bit is set when a node that must be refined is replayed for want of a grant, kept through passes that lost the store port, and cleared on a grant or when the node leaves (arbitration aging revision, section Aged requests).
     - ``in_step`` (one-tile triangles in step with the ring against refined nodes on bank 5, every wait within 7 passes, 15 on the base RTL) and the next token of every refused emitted node checked as a fresh request in every monitored run
   * - Aging: with three lanes, lanes 0 and 1 can take turns as the newly aged request at one bank. Under fixed priority among aged requests lane 2 then loses on every pass and its wait has no bound.
     - serious
     - Aged requests are served in rotation, whose start moves on one lane every 24 cycles, so a node is granted within 2 x LANES + 1 passes of its first refusal, 7 at three lanes (arbitration aging revision, section Wait bounds).
     - ``three_lanes`` (lane 2 granted within 5 passes from all 72 phases of the rotation, never on the base RTL) and the model's bound search, which finds no bound with fixed priority among aged requests
   * - Aging: the aged-first select adds logic ahead of the bank address and the equal-word compare.
     - minor
     - Slack from the trial synthesis at the slow corner: 558.0 ps from the aged bit to a bank address and 485.3 ps to grant_stage1, against 595.8 and 545.4 ps for the base request path, and an estimated 152 and 210 ps in the routed design (arbitration aging revision, section Implementation).
     - ``make eco2-trial``
   * - Aging: the new flops sit in one or two scan strips, so chain lengths can differ by more than one, and hold buffers on their scan links count towards the 300 cells.
     - minor
     - Not fixed in the RTL. The revision adds 56 flops (36 in the lane bands, 20 in the bank channel) and about 280 cells of logic, so the chain rule and the hold buffers are left to the ECO script with about 20 cells to spare.
     - the ECO's scan check and cell count, not run yet
   * - Aging: the base interface says that the lowest-numbered lane is served when lanes ask for unequal words of one bank.
     - minor
     - The revision lists the base lines it changes: the arbiter in the specification's Units and Late changes, and that outcome in the interface (arbitration aging revision, section Changes to the base text).
     - the arbitration check of every monitored run
   * - A staging writer's round-robin pointer held still was listed as changing only the order of records. Held at lane 0, it serves lane 1, then lane 2, then lane 0, so sustained emission by lane 1 into that bank starves lane 0.
     - minor
     - Rates change: with every lane emitting groups of 2 x 2 tiles, lane 0 falls to 70% of the lane average. ``writer_rate`` bounds the lowest lane at 85% of the average (arbitration aging revision, section Verification).
     - ``writer_rate`` (98.6% on the base and the revision), and ``make eco2-writer-bad``, which fails with the pointer held
