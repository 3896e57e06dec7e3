Taveta-DMB specification
========================

Taveta-DMB is the displacement micro-map binner of the tiler. It takes base triangles from the geometry front end, subdivides each one barycentrically up to level 5 against a pyramid of displacement bounds, and sends every node that no longer straddles a 32 x 32 pixel tile edge as tile records to the memory fabric. The block runs on one 937.5 MHz clock (1066.67 ps) in ASAP7 and is implemented flat. The ports, packets, records, registers and the binning arithmetic are given in the interface page, and this page describes how the block does it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Per
     - Function
   * - input port
     - dmb_input_port
     - block
     - two-entry skid buffer behind flops at the west pins, in_ready from a flop
   * - input decoder
     - dmb_decoder
     - block
     - decodes one packet a cycle, holds loads, configuration writes and batch ends until their condition is met, owns the registers, level-0 bounds and resident flags
   * - triangle distributor
     - dmb_distributor
     - block
     - keeps a free-entry list for every lane's triangle store and writes each triangle into the lane with the most free entries (lowest index on a tie)
   * - lane
     - dmb_lane
     - lane
     - triangle store, pending queue, context scheduler, subdivision stack, vertex pipeline and node evaluator
   * - bank crossbar
     - dmb_bank_crossbar
     - block
     - request network, one fixed-priority arbiter per bank (pyramid load first, then lane 0 highest), equal-word merging, the eight pyramid banks and the return path
   * - emit crossbar
     - dmb_emit_crossbar
     - block
     - a four-entry queue for every lane and staging bank, and one writer per staging bank that forms records
   * - staging bank
     - dmb_staging_bank
     - 4
     - a 128-record ring in a two-port register file
   * - packer
     - dmb_packer
     - block
     - forms output beats from the staging banks, register responses and batch-end markers
   * - output port
     - dmb_output_port
     - block
     - output register and skid register at the east pins, loaded by out_ready within the cycle

Lane count is the parameter ``LANES`` of the top (3 to 6, default 3). Every lane unit and memory is replicated by it, and the crossbar widths follow it. There are always eight pyramid banks and four staging banks.

Memories
--------

Every macro sits behind a wrapper. The behavioural models of all four macros are the project's own, because the kit ships none with the right ports for three of them.

.. list-table::
   :header-rows: 1

   * - Role
     - Count
     - Macro
     - Words x bits
     - Ports
     - Wrapper
   * - triangle store
     - LANES
     - fakeram7_64x256
     - 64 x 256
     - 1RW
     - dmb_triangle_store
   * - subdivision stack
     - LANES
     - fakeregfile_64x64
     - 64 x 64
     - 1R1W
     - dmb_stack_memory
   * - pyramid bank
     - 8
     - fakeram_256x64
     - 256 x 64
     - 1RW
     - dmb_pyramid_memory
   * - staging bank
     - 4
     - fakeregfile_128x64
     - 128 x 64
     - 1R1W
     - dmb_staging_memory

Every macro registers its read data, so a read issued in one cycle is available in the next. A read of a word that is written in the same cycle returns the old word.

Pyramid word w of the global layout (slot times 341 plus the word's offset) lives in bank ``w mod 8`` at index ``w div 8``. Six slots need 2046 of the 2048 words. Three consecutive words lie in three different banks, so a pyramid load writes its words in one cycle.

Refine-or-emit loop
-------------------

Each lane holds 12 contexts. A context owns one slot in every 12 cycles, chosen by a barrel counter, and has at most one node in the loop. The node travels the 12 stages as a token and returns to its context's next slot. No stall reaches the loop. A token that cannot finish comes round again unchanged and is evaluated again in the next slot of its context. This replay is the only back-pressure inside a lane.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - context select, a free context takes the oldest pending triangle, stack read of the top frame
   * - 1
     - child select, the child's bound from the frame, address of the child's children word, triangle store read
   * - 2
     - request flops towards the bank field, vertex level 1
   * - 3
     - bank arbitration and bank read, vertex level 2
   * - 4
     - bank data flops at the bank field, vertex level 3
   * - 5
     - return crossbar, data flops in the lane, vertex level 4
   * - 6
     - bound times direction products, vertex level 5, stack write of the children word
   * - 7
     - box assembly from the vertex extremes and the products
   * - 8
     - culling, clamping, tile indices of the box edges, the straddle test, box width and height
   * - 9
     - refine, emit or replay decision, credits, rotation, pass count
   * - 10
     - emit queue write, next context state
   * - 11
     - context state loaded, retire

A frame is the 64-bit pyramid word that holds the bounds of four siblings. A node takes its own bound from its frame (the level-0 node from the slot's level-0 register), and the bank request of stages 2 to 5 fetches the node's children word, which becomes the next frame if the node is refined. A level-5 node makes no request. A refused request matters only when the node is then refined, since an emitted node needs no children word.

Frames are kept per context in a fixed region of five stack entries (entry ``5 * context + level - 1``, 60 of the 64), so the stack cannot overflow. Each context keeps in flops its busy flag, store entry, pyramid slot, depth, path, the pending-child mask of each of its five frames and the tile cursor of a leaf that takes several passes. One stack read and at most one stack write therefore happen per slot. A consumed child clears its bit in the mask, and a frame whose mask is empty is popped in the same update, so the next slot reads the new top frame.

A token is replayed when its store read lost the store port to a triangle write, when it would refine but its request was refused, or when its emit needs a queue that has no credit. The lane keeps one credit counter for each of its four emit queues, so the decision in stage 9 is exact.

A triangle write takes the store port from the token in stage 1, which is then replayed. Writes can arrive in step with the ring (every third cycle at three lanes, when triangles that fit one tile arrive every cycle), so the same contexts would lose the port on every pass for as long as the stream lasts. Each context therefore carries a lost flag around the ring. It is set when the context's token loses the store port and cleared on its next pass, and a token whose flag is set has the port in stage 1. A triangle write that meets such a token waits one cycle in the distributor, which takes no triangle in that cycle. The distributor learns of the claim from a flop one cycle ahead, so the hold adds no path from the lanes to the decoder. A write can wait at most 12 cycles, and a token loses the port at most once in two passes.

The children word is written into the stack in stage 6, as soon as it arrives, at the entry of the next level's frame. That entry is unused until the node is refined, so a write for a node that is then emitted or replayed does no harm, and the word need not be carried to stage 10.

The vertex pipeline runs beside stages 2 to 6. It keeps corner 0 and the two base edges, and applies one level of the path in each stage as one carry-save add (``P0' = 2 P0 + s (c0 E1 + c1 E2)``, with the sign s changing at every child 3), so that a level costs one adder instead of three midpoints. The box extremes are then corner 0 plus the lowest and highest base edge combinations, scaled by ``2**(5 - level)``, which gives the same box as the midpoint construction of the interface page. A macro output is always registered before a long wire, and the request and return crossbars each have a full cycle.

Stage 8 also computes the box width and height in pixels, saturated to 8 bits, into registers that carry a keep attribute. The base design does not read them. They are the hook for the small-node early emit, which compares them with the configuration field early_emit_size, and they are kept so that change stays within its cell budget.

Emit path
---------

A pass emits a group of up to 2 x 2 tiles. The lane sends one descriptor (tag, level, path, bound and the group's origin tile, 59 bits) with a bank enable and a 2-bit tile select for each staging bank, 71 bits in all. The touched tiles of a pass are dealt to the staging banks in rotation from a pointer that each lane advances by the number of records, so the records of one pass go to different banks and a strip of triangles along one tile row still fills all four banks. The writer of each staging bank takes one entry a cycle from the lane queues in round-robin order, adds the tile offset to the origin and writes the record into its ring.

The packer keeps the head record of every staging bank in a register. Whenever the output can take a beat, it sends the records present, one from each bank that has one, in that bank's slot, with null records in the others. It never waits for all four banks. Register responses and batch-end markers come from the decoder in their own beats and go ahead of tile records. A batch-end marker is released by the decoder only when every lane, queue, ring and head register and the output port are empty, so it follows the last record of its batch.

Decoder
-------

The decoder takes one packet a cycle from the input port. A triangle is checked against its slot's resident flag, then passed to the distributor, which writes it into a lane's store and raises the slot's triangle count. The count falls when a context retires the triangle. A pyramid load is held while its slot's count is above zero and is then written, taking precedence over lane reads at each bank it writes. A configuration write is held until every lane is empty. A batch end is held until every triangle accepted before it has been binned and all its records have left the block. Its marker is then the next beat after those records, and no packet behind the batch end is decoded before the marker has been sent.

Clocks, reset and test
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - clk
     - clk
     - 1066.67 ps
     - every register and macro in functional mode
   * - scan_clk
     - scan_clk
     - 10 ns
     - every register in scan shift, asynchronous to clk

A clock mux wrapper at the root selects scan_clk when test_mode is high. Clock gates are wrapper instances of the kit's integrated clock gate, one for each register group with its own enable, with the test enable tied to scan_en. rst_n passes through a two-stage synchronizer on clk, for assertion as well as release, and the synchronizer output resets every other register synchronously, because no ASAP7 scan flop has an asynchronous reset. In test_mode the synchronizer output is held inactive. in_ready and out_valid are gated by the synchronizer output, so neither port offers or accepts a transfer while the logic behind it is in reset. The port gates and the registers change only just after a clock edge, so a neighbour that is not reset never sees in_ready or out_valid move in mid-cycle. Asserting the reset asynchronously would drop in_ready inside the west sender's 427 ps window and could corrupt a sender that shares clk and is not reset.

The clock must reach every flop and memory clock pin within 100 ps at SS, 80 ps at TT and 65 ps at FF, measured as the spread of nominal arrivals with extracted parasitics. The bar is set by hold at FF. There a flop to flop link without logic, such as a scan link, absorbs about 28 ps of late capture clock (clock-to-QN about 31 ps and hold time about -5 ps, less the 8 ps hold uncertainty), and each BUFx2 hold buffer adds about 13 ps, so 65 ps of skew costs at most three buffers on such a link. The TT and SS bars follow from the FF bar in proportion to the tree's insertion delay, which is about 1.2 and 1.6 times larger there.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks timed
   * - func
     - test_mode 0, scan_en 0
     - clk
   * - shift
     - test_mode 1, scan_en 1
     - scan_clk

Full scan is inserted after synthesis into 16 chains stitched by placement. The scan ports are declared in the RTL and tied off there.

Outline
-------

The outline was fixed at RTL freeze. The core holds the synthesized standard cells with their scan flops (10,637 um2), the tap and end cap cells (about 240 um2) and the 18 memories (12,112 um2) at 46% utilization, as a 3:2 rectangle with its long edges west and east. Its width is a whole number of ten-site steps, so that its height is a whole number of rows. The die adds 1.08 um west and east and 1.62 um south and north, and is 3:2 as well.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - core
     - 182.52 x 273.78 um (49,970 um2)
   * - die
     - 184.68 x 277.02 um
   * - die_area_um2
     - 51,160

Late changes
------------

Two changes are planned after sign-off, each as a script on the routed database with its own revision.

Early emit (taveta_dmb-eco1) emits a refinable node at once when its box is at most the configured size in pixels in both directions. The size is the reserved 4-bit field of the configuration map, which reads as zero until then. The box width and height are computed in stage 9 of every lane into registers that synthesis keeps, so the change adds only a compare per lane.

The Taveta-DMB early emit revision specifies this change in full and holds where it differs from the paragraph above. A node is emitted early only when its width and its height are both below the field, so the reset value of 0 changes nothing, and the box registers are computed in stage 8 and loaded into stage 9.

Arbitration aging (taveta_dmb-eco2) is defined per token. A bank request that was refused on the token's previous pass, 12 cycles earlier, wins over fixed priority at its bank. Each lane keeps a 12-bit shift register in step with its ring that holds the refused bit of every context, about 36 flops at three lanes. Counters per lane or per bank would not serve, because a lane whose other contexts are granted at other banks is never refused in consecutive cycles, while one of its tokens can be refused on every pass. When two aged requests meet at one bank, fixed priority decides between them and the loser stays aged, so an aged request loses only to another aged request.

The Taveta-DMB arbitration aging revision specifies this change in full and holds where it differs from the paragraph above. It keeps the requirement's lane count (a lane refused in 8 consecutive cycles wins its next request) beside the aged bit of each token, sets that bit only for a node that must be refined and keeps it through passes without the store port. A pyramid load stays above every lane request, and aged requests at one bank are served in rotation, which bounds every wait.

Throughput
----------

Each lane issues one node a cycle while its contexts have work. A pass is lost when a refined node's request was refused and when a triangle write takes the store port. If every lane asked for a different, uniformly spread word in every cycle, only ``8 (1 - (7/8)**4) = 3.31`` of 4 requests would be granted, and lane 3 would get 0.67 of its own. That is why a node fetches only its children word, level-5 nodes make no request, a refusal matters only for a refined node, and equal words share one read. With about half of the nodes requesting and half of those refined, the loss is a few percent, plus 2.5% for store writes at 40 nodes a triangle. The goal is a sustained bench_node_rate_milli of at least 900.
