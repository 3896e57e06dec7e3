Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below was shown with a failing case, and the plan was fixed before the RTL was written. The last column names the testbench run (by its plusargs) or the flow run that covers the finding.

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
     - in_ready and out_valid are gated by the synchronized reset, which asserts asynchronously with rst_n. The interface gives a minimum reset length of 4 clock edges.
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
     - clock tree stage of the first full pass
   * - A dont_touch spare flop stops the tree builder.
     - minor
     - Spare gates are dont_touch, spare flops are left free.
     - clock tree stage of the first full pass
   * - Resetting the level-0 bounds while the bank words survive lets a triangle that names an old slot run with a zero root bound.
     - minor
     - Each slot has a resident flag that reset clears, and a triangle naming a non-resident slot is dropped and counted.
     - ``test=reset`` (old slot after reset)
