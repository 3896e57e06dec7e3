Taveta-DMB interface
====================

Taveta-DMB takes base triangles, pyramid loads, configuration writes, register reads and batch-end markers on a 256-bit valid/ready stream at its west edge. It returns 64-bit tile records, register read responses and batch-end markers as 256-bit beats on a valid/ready stream at its east edge, and shows its state on a 4-bit sideband to the command processor. Everything on this page is seen at the ports and through the registers, and is enough to check the block from outside.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - clk
     - in
     - 1
     - south
     - core clock, 937.5 MHz (1066.67 ps)
   * - rst_n
     - in
     - 1
     - south
     - reset, asserted low, sampled on clk (see Reset)
   * - scan_clk
     - in
     - 1
     - south
     - scan shift clock, 100 MHz, asynchronous to clk
   * - test_mode
     - in
     - 1
     - south
     - selects scan_clk for every register, holds the reset synchronizer inactive
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable
   * - scan_in
     - in
     - 16
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - south
     - scan chain outputs
   * - in_valid
     - in
     - 1
     - west
     - input beat valid
   * - in_data
     - in
     - 256
     - west
     - input packet
   * - in_ready
     - out
     - 1
     - west
     - input beat accepted when high with in_valid
   * - out_valid
     - out
     - 1
     - east
     - output beat valid
   * - out_data
     - out
     - 256
     - east
     - output beat, four 64-bit records
   * - out_ready
     - in
     - 1
     - east
     - output beat taken when high with out_valid
   * - cp_status
     - out
     - 4
     - east
     - idle and done sideband

Both streams follow the usual valid/ready rules. A beat is transferred at a rising edge of clk where valid and ready are both high. The sender holds valid and the beat until the transfer, and ready may change at any time. out_valid never depends on out_ready in the same cycle, and in_ready never depends on in_valid. With out_ready held high and work available, the block sends one beat in every cycle.

In functional use test_mode and scan_en are low. Scan ports have no function outside test_mode.

Reset
-----

rst_n is asserted low and is sampled by two register stages on clk, for assertion as well as release. rst_n must stay low for at least 4 rising edges of clk. That covers an edge at which the first stage may not yet take a change of rst_n that falls close to it, the two synchronizer stages and one edge at which every register of the block is cleared. Longer resets are allowed.

Let e1 be the first rising edge at which the first stage takes rst_n low. The block works as normal at e1 and at the next edge e2, and a transfer on either port at those edges is a normal transfer. From just after e2, in_ready, out_valid and cp_status are low, and every register is cleared at e3 and at each later edge until the release. A beat accepted at e1 or e2 is lost with the rest of the block's work unless it was already sent on, and the done pulse of a marker taken at e2 is not shown. in_ready and out_valid change only just after a rising edge of clk. Release takes the same path. The first input beat can be accepted at the third rising edge of clk after rst_n rises, counting the edge at which the first stage takes it high.

A reset clears every packet queue, every triangle in the stores and lanes, every record not yet sent, the counters, the configuration (back to its reset values) and the resident flags of all six pyramid slots. It does not clear the contents of the pyramid banks. A triangle that names a slot after a reset is dropped until a new load with the root flag marks that slot resident again (see Triangle).

Packets
-------

Every input beat is one packet. Bits 255:252 give the packet type.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
   * - 1
     - triangle
   * - 2
     - pyramid load
   * - 3
     - configuration write
   * - 4
     - register read
   * - 5
     - batch end
   * - 0, 6 to 15
     - ignored: accepted and dropped without effect

Bits that a format does not name are ignored.

Triangle
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - v0_x
     - vertex 0 x, unsigned, 1/16 pixel
   * - 31:16
     - v0_y
     - vertex 0 y
   * - 47:32
     - v1_x
     - vertex 1 x
   * - 63:48
     - v1_y
     - vertex 1 y
   * - 79:64
     - v2_x
     - vertex 2 x
   * - 95:80
     - v2_y
     - vertex 2 y
   * - 103:96
     - dir_x
     - displacement direction x, signed, 1/16 pixel per displacement unit
   * - 111:104
     - dir_y
     - displacement direction y, signed
   * - 127:112
     - tag
     - copied into every record of the triangle
   * - 130:128
     - block
     - pyramid slot, 0 to 5
   * - 255:252
     - type
     - 1

A triangle whose block is 6 or 7, or names a slot whose resident flag is clear, is dropped when it is decoded. It produces no record, the DROPPED counter is raised and cp_status bit 2 is set. Every other triangle is accepted into one of the lanes and produces the records described under Binning.

Pyramid load
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - word0
     - written at offset
   * - 127:64
     - word1
     - written at offset + 1
   * - 191:128
     - word2
     - written at offset + 2
   * - 199:192
     - root_min
     - level-0 bound minimum, signed
   * - 207:200
     - root_max
     - level-0 bound maximum, signed
   * - 208
     - root
     - 1 writes root_min and root_max and sets the slot's resident flag
   * - 211:210
     - count
     - number of words written, 0 to 3
   * - 224:216
     - offset
     - word offset inside the slot, 0 to 340
   * - 230:228
     - block
     - pyramid slot, 0 to 5
   * - 255:252
     - type
     - 2

A word whose offset (offset, offset + 1 or offset + 2) is above 340 is not written. A load whose block is 6 or 7 is accepted and has no effect. A load with root set to 0 writes words only and leaves the resident flag as it is.

Configuration write
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - width_tiles_m1
     - screen width in tiles, minus one
   * - 14:8
     - height_tiles_m1
     - screen height in tiles, minus one
   * - 19:16
     - early_emit_size
     - reserved, written value is ignored and reads as zero
   * - 255:252
     - type
     - 3

Register read
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - address
     - register address
   * - 23:8
     - tag
     - copied into the response
   * - 255:252
     - type
     - 4

Batch end
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - tag
     - copied into the marker
   * - 255:252
     - type
     - 5

Output beats and records
------------------------

An output beat holds four 64-bit records, record k in bits 64k+63:64k. Bits 63:62 of a record give its kind. A null record is all zeros and fills slots that carry nothing.

.. list-table::
   :header-rows: 1

   * - Kind
     - Record
   * - 0
     - null
   * - 1
     - tile record
   * - 2
     - register response
   * - 3
     - batch-end marker

Tile record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - bound_min
     - the node's own bound minimum, signed
   * - 15:8
     - bound_max
     - the node's own bound maximum, signed
   * - 18:16
     - zero
     -
   * - 28:19
     - path
     - child index of level k in bits 2k-1:2k-2 of the field, zero above the node's level
   * - 31:29
     - level
     - node level, 0 to 5
   * - 38:32
     - tile_x
     - tile column
   * - 45:39
     - tile_y
     - tile row
   * - 61:46
     - tag
     - the triangle's tag
   * - 63:62
     - kind
     - 1

A beat of tile records may hold one to four of them in any slots, with null records in the rest.

Register response and batch-end marker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each is sent alone in record 0 of a beat, with null records 1 to 3.

.. list-table::
   :header-rows: 1

   * - Bits
     - Register response
     - Batch-end marker
   * - 31:0
     - register value
     - number of tile records sent since the previous marker or reset
   * - 39:32
     - register address
     - zero
   * - 45:40
     - zero
     - zero
   * - 61:46
     - tag of the read
     - tag of the batch end
   * - 63:62
     - 2
     - 3

Binning
-------

Pyramid
~~~~~~~

A pyramid slot holds the displacement bounds of one subdivision hierarchy: a level-0 bound in a register, and 341 words for levels 1 to 5. Word offset ``(4**L - 1) / 3 + p`` holds the bounds of the four children of the level-L node with path index p (0 to ``4**L - 1``), so offset 0 holds the four level-1 nodes and offsets 85 to 340 hold the level-5 nodes. The path index of a node is its child indices read as base-4 digits, level 1 most significant. Child c's bound is in bits 16c+15:16c of the word, minimum in the low byte and maximum in the high byte, both signed. A minimum above its maximum is not checked and is used as given.

Subdivision
~~~~~~~~~~~

Node evaluation is exact integer arithmetic. The level-0 node is the whole triangle, with its vertices scaled to 1/512 pixel (``V = v << 5``), path 0 and the slot's level-0 bound. A node at level L below 5 has four children with vertices made from its own (P0, P1, P2) and the midpoints ``M01 = (P0 + P1) >> 1``, ``M12 = (P1 + P2) >> 1`` and ``M20 = (P2 + P0) >> 1``:

.. list-table::
   :header-rows: 1

   * - Child
     - Vertices
   * - 0
     - P0, M01, M20
   * - 1
     - M01, P1, M12
   * - 2
     - M20, M12, P2
   * - 3
     - M12, M20, M01

The midpoints are exact at every level up to 5, because the vertices start with five zero fraction bits.

Screen box
~~~~~~~~~~

For a node with vertices P0 to P2 (1/512 pixel) and bound (bmin, bmax), with the triangle's direction (dx, dy):

- ``ex_lo = min(bmin * dx, bmax * dx)`` and ``ex_hi = max(bmin * dx, bmax * dx)``, in 1/16 pixel, and the same for y.
- ``box_x_lo = min(P0x, P1x, P2x) + (ex_lo << 5)`` and ``box_x_hi = max(P0x, P1x, P2x) + (ex_hi << 5)``, signed, and the same for y.
- The screen limit is ``limit_x = ((width_tiles_m1 + 1) << 14) - 1`` and ``limit_y = ((height_tiles_m1 + 1) << 14) - 1``. A tile is 32 pixels, which is ``1 << 14`` in 1/512 pixel.

A node is culled when ``box_x_hi < 0``, ``box_x_lo > limit_x``, ``box_y_hi < 0`` or ``box_y_lo > limit_y``. It produces no record and its children are not visited. Otherwise each edge of the box is clamped to the range 0 to the limit, and the tile range is ``tile_x_lo = box_x_lo >> 14`` to ``tile_x_hi = box_x_hi >> 14`` (clamped values), and the same for y.

Refine or emit
~~~~~~~~~~~~~~

A node straddles when ``tile_x_lo != tile_x_hi`` or ``tile_y_lo != tile_y_hi``. A straddling node below level 5 is refined: its four children are evaluated in turn. Any other node that is not culled is emitted: it produces one tile record for every tile in its range, each with the node's level, path, own bound and the triangle's tag. A node that does not straddle touches one tile, so only level-5 nodes produce more than one record.

The records of one triangle are exactly those of this recursion. No record is produced twice, and none is left out.

Order and concurrency
---------------------

Packets are decoded one at a time in arrival order. A packet can be held at the decoder, and the packets behind it then wait in order.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Tile records of one batch
     - order is free, within a beat and between beats, across and within triangles
   * - Batch end
     - held at the decoder until every triangle accepted before it has been binned and all its records have left the block. The marker is then the next beat after those records. No packet behind the batch end is decoded before the marker has been sent.
   * - Pyramid load and a triangle naming the same slot
     - a load is held at the decoder until every accepted triangle that names its slot has finished. A triangle behind the load waits behind it and is binned with the new contents. A triangle ahead of the load is binned with the old contents.
   * - Pyramid load and a lane read of the same bank in one cycle
     - the load is written and the lane's request is refused. The lane retries, so the outcome is the same as with no meeting.
   * - Lanes reading equal words of one bank in one cycle
     - one read serves all of them
   * - Lanes reading unequal words of one bank in one cycle
     - the lowest-numbered lane is served and the others retry. Records do not change.
   * - Configuration write and triangles in flight
     - the write is held at the decoder until every accepted triangle has been binned. Triangles ahead of it use the old screen size and triangles behind it use the new one.
   * - Register read and tile records
     - the read is answered when it is decoded, with the register's value at that time. On an idle block with out_ready high, a response or batch-end marker is transferred at the third rising edge after the one that accepted its packet. Its response beat may come before, between or after beats of tile records of triangles accepted ahead of it. Responses and batch-end markers leave in the order of their packets.
   * - Triangle naming a non-resident slot
     - dropped at the decoder, DROPPED raised, cp_status bit 2 set
   * - Ignored packet type
     - accepted and dropped without effect
   * - Reset in mid-transfer
     - see Reset

Registers
---------

Registers are 32 bits. An address not listed reads as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Contents
   * - 0x00
     - ID
     - 0x7DB00100 + LANES
     - bits 7:0 give the lane count, bits 15:8 the version (1)
   * - 0x01
     - CONFIG
     - 0x00007F7F
     - width_tiles_m1 in bits 6:0, height_tiles_m1 in bits 14:8, early_emit_size in bits 19:16 (reads zero)
   * - 0x02
     - RESIDENT
     - 0
     - resident flag of slot s in bit s, 5:0
   * - 0x03
     - TRIANGLES
     - 0
     - triangles accepted into lanes, counted when decoded, wraps
   * - 0x04
     - DROPPED
     - 0
     - triangles dropped for a non-resident slot, wraps
   * - 0x05
     - RECORDS
     - 0
     - tile records sent, counted when their beat is formed, up to two beats before its transfer, wraps
   * - 0x06
     - STATUS
     - 0
     - the value of cp_status in bits 3:0; bit 0 reads 0, since the read itself is in the block
   * - 0x10 + n
     - PASSES_n
     - 0
     - passes of lane n that refined a node or emitted records, wraps (n below LANES)

Sideband
--------

cp_status is driven from registers and is low in reset.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - idle
     - high when no packet is held at the decoder, no triangle is in a store or lane, and no record or beat is waiting in the block
   * - 1
     - done
     - high for one cycle after each batch-end marker is taken at the output
   * - 2
     - error
     - set when a triangle is dropped for a non-resident slot, cleared by reset
   * - 3
     - load_wait
     - high while a pyramid load is held at the decoder for triangles of its slot. A load behind a batch end is not decoded, so not shown, before the marker has been sent.

Throughput
----------

Each lane evaluates one node in every cycle while it has work. One pass emits the records of a group of up to 2 x 2 tiles, starting at the low corner of the node's tile range and stepping by two tiles in x, then in y, so a node with a range of nx by ny tiles takes ``ceil(nx / 2) * ceil(ny / 2)`` passes to emit. The PASSES registers count the passes that refined a node or emitted records, so their sum over the lanes is fixed by the packets: one for every refined node plus the emit passes of every emitted node. A node that is refined needs its children word from a pyramid bank, and the request can be refused by the bank's arbiter, in which case the node is evaluated again twelve cycles later. A triangle written into a lane's store also costs that lane one pass, and a node that lost its pass this way has priority over the next write, so it loses at most one pass in two. For triangles of 40 or more nodes, none culled, whose records stay below the output's four a cycle, the sustained rate with every lane busy is at least 900 passes per lane per thousand cycles, averaged over the lanes. The output carries up to four records a beat and one beat a cycle.
