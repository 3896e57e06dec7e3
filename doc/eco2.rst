Taveta-DMB arbitration aging revision
=====================================

The revision taveta_dmb-eco2 adds pyramid arbitration aging to the frozen base design. A lane request that has waited at a pyramid bank is served ahead of the fixed lane priority, so that no lane and no refined node can be held off a bank for as long as other lanes keep asking for it. Nothing seen at the ports changes except timing. Records, responses, markers, register values and the PASSES sum are those of the base design for every packet stream, and the ID register keeps version 1.

Everything in the Taveta-DMB specification and the Taveta-DMB interface holds for the revision except where this page changes it. The revision is built as a functional ECO on the routed base database, and its changed RTL modules replace their base copies in the revision's own design file.

Aged requests
-------------

A lane asks for at most one pyramid word in each cycle, from the token in its stage 3. The request is refused when its bank serves a pyramid load or another word in that cycle. A request is aged when either of two rules holds for it, and the two are kept side by side.

The lane rule is the requirement's. Each lane counts the consecutive cycles in which its request was refused. A granted request clears the count, and so does a cycle without a request while the count is below 8. At 8 the lane is aged, and it stays aged, with or without requests, until one of its requests is granted. A lane refused in 8 consecutive cycles therefore wins its next request over fixed priority.

The token rule makes aging effective for a node that is replayed. A token asks once in 12 cycles, and its lane's requests in the cycles between come from other contexts, which may be granted at other banks. Such a lane is never refused in 8 consecutive cycles, while one of its tokens can be refused on every pass (a level-2 node of slot 0 that needs word 5 in bank 5 while lane 0 runs one-tile triangles of slot 1 that ask for word 341 in the same slot of the ring). The lane rule alone would leave that token waiting for as long as the other lane has such triangles. The token rule alone would in turn differ from the requirement, since eight different contexts refused in cycles 200 to 207 would not make the request at 208 aged.

Each context has one aged bit. The bit is set in stage 9 of a pass in which the node must be refined (it is not culled, straddles a tile edge and is below level 5) and its request was refused, so that the pass is replayed for want of a grant. Every other pass that had the store port clears it, whether the node was refined after a grant, emitted or culled. A pass that lost the store port to a triangle write made no request and keeps the bit. An emitted node needs no children word, so its refusal never sets the bit, and the next token of its context (its sibling or the next node of the walk) starts without it. A replay for want of an emit queue credit happens only to emitted nodes, whose bit is clear.

Bank arbitration
----------------

Each bank serves at most one word in a cycle, chosen in this order.

.. list-table::
   :header-rows: 1

   * - Order
     - Request
     - Outcome
   * - 1
     - a pyramid load that writes the bank in this cycle
     - the word is written and every lane request at the bank is refused. A lane or token refused by a load stays aged, and its count goes on rising.
   * - 2
     - aged lane requests, from the rotation start upwards and then from lane 0 up to the lane below the start
     - the first is served
   * - 3
     - the other lane requests, from lane 0 upwards
     - the first is served

Every request at the bank for the served word is granted by the same read, aged or not.

The rotation start is lane 0 in the 24 cycles that follow the release of reset, lane 1 in the next 24, and so on up to lane LANES - 1, after which it returns to lane 0. A window of 24 cycles holds exactly two passes of any token, and a token never loses the store port on two passes in a row, so every aged token asks at least once in every window.

A reset clears every aged bit and lane count and puts the rotation start back at lane 0. Records do not change with the arbitration, because a refused node is evaluated again with the same state.

Wait bounds
-----------

The bounds count passes of 12 cycles and assume that no pyramid load writes the bank in a cycle in which the waiting request asks. Each such load can add one turn of the rotation, 24 x LANES cycles.

.. list-table::
   :header-rows: 1

   * - Waiting request
     - Bound
   * - a node that must be refined, from the pass of its first refusal
     - granted at the latest in pass 2 x LANES + 1 after it, pass 7 (84 cycles) at three lanes
   * - a lane aged by its count
     - granted at its first request inside a window whose rotation starts at the lane, and at once when no aged lane ahead of it asks the bank for another word
   * - an emitted node
     - none needed, because a refused emitted node is emitted all the same
   * - a pyramid load
     - never refused

The first bound follows from the rotation. From the pass after its first refusal the token is aged, and in the window that starts at its lane it is first among the aged requests and ahead of every other request, so the request that it makes there is granted. That window recurs every 24 x LANES cycles. The worst case is a token refused just as such a window began, which lost the store port in its next pass and so asks again in a window that starts at its lane only 2 x LANES passes later. An exhaustive search over the start cycle and every pattern of lost store-port passes, with every other lane always holding an aged request at the same bank, reaches exactly this bound at three and four lanes (``tests/eco2/test_eco2_model.py``).

With three lanes, lanes 0 and 1 can take turns as the newly aged request at a bank. Under fixed priority among aged requests lane 2 would then lose on every pass, and the rotation gives it the bank within the first bound.

Changes to the base text
------------------------

.. list-table::
   :header-rows: 1

   * - Document and section
     - Base text
     - Revision
   * - specification, Units
     - one fixed-priority arbiter per bank, pyramid load first, then lane 0 highest
     - pyramid load first, then aged lane requests in rotation, then lane 0 highest
   * - specification, Late changes
     - a request refused on the token's previous pass wins over fixed priority, and fixed priority decides between two aged requests
     - the aged bit is set only for a node that must be refined, kept through passes without the store port and cleared on a grant or when the node leaves. The lane count of the requirement ages a request as well, a load stays above every lane request, and aged requests go by rotation.
   * - interface, Order and concurrency
     - lanes reading unequal words of one bank in one cycle: the lowest-numbered lane is served and the others retry
     - the first aged lane in rotation order is served, and without aged requests the lowest-numbered lane. The others retry, and records do not change.

Implementation
--------------

The revision's RTL lies in eco/eco2 and its design file in eco/eco2/design.json, which lists the base RTL without the five replaced modules.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - dmb_node_evaluator
     - aged_ring, updated in stage 9 from decide_busy, lost9, refine_node and granted9, with output request_aged from its stage 3 bit
   * - dmb_lane
     - request_aged passed out
   * - taveta_dmb
     - request_aged of every lane to the bank crossbar
   * - dmb_bank_crossbar
     - refusal_count, rotation_cycle and aged_first, the lane order of the cycle (lane_ahead) to every arbiter, and the grants. A lane is granted when no load writes its bank and either no other lane asking at that bank is ahead of it or it asks for the same bank and word as such an unbeaten lane
   * - dmb_bank_arbiter
     - a request that another lane asking at the same bank is ahead of is masked before the base priority chain, which picks the word that the bank reads. The arbiter no longer gives the grants

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Bits
     - Reset
     - Contents
   * - aged_ring
     - dmb_node_evaluator, every lane
     - 12
     - none
     - aged bit of the token in stage k at bit k, held inverted in the odd bits. Bit 9 is updated into bit 10, and bit 3 goes to the bank field beside request_valid.
   * - refusal_count
     - dmb_bank_crossbar
     - 4 per lane
     - 0
     - consecutive refused cycles of lane n in bits 4n+3:4n, held at 8 (bit 4n+3 set) until a grant
   * - rotation_cycle
     - dmb_bank_crossbar
     - 5
     - 0
     - cycle within the window of 24
   * - aged_first
     - dmb_bank_crossbar
     - LANES
     - all ones
     - lanes at or above the rotation start, shifted up by one lane at the end of each window and refilled after the last lane

That is 56 flops at three lanes, all on the ungated clock. aged_ring has no reset. Every context passes stage 9 before a reset's first token is taken in stage 0, and a context without a token clears its bit there, so every aged bit is clear when its context first asks after a reset, as the reset rule requires. A token is taken 4 cycles after a reset at the earliest, and the ring needs 3. The directed run reset_aging drives request_aged directly and does not test this. The contention run, with three resets while requests are aged, gives the same log as the revision with the reset did. Every register of the base design keeps its name. The changed fan-in cones are those of grant_stage1 and of the address pins of the eight pyramid banks, besides the new registers, and the lane order reaches every bank from the crossbar.

The arbiters keep the base request decode and priority chain for the bank address and feed the decode with the unbeaten requests. The grants are made in the crossbar from the unbeaten requests and the word compares between lanes, so they do not wait for the chains. Kit buffers (BUFx2) on the masked requests and on the grant_stage1 input hold those nets through synthesis, so that the patch engine finds them in the base netlist and rewires them instead of copying the arbiters. On the fourth netlist freeze the engine adds 145 gates and the 56 flops and removes 46 gates, and 73 gates take a spare, 14 of them base gates that the patch leaves without loads (``--spare-swept``). The patched netlist equals the revision on every endpoint in simulation and by the yosys-abc equivalence check. The engine reuses the base arbiters' chains and word compares wherever they give a grant once the requests are rewired, so the worst path at SS runs from a request flop through the aging mask (5 cells) and 11 cells of a base chain into lane 2's refusal_count, within about 30 um of the bank channel. The patch's route releases the held M2 wires over each new flop, whose master has M2 obstructions, and those that end within the M2 end-of-line keepout (31 nm) of it along the track or within the corner spacing (20 nm) across it (ECO_ROUTE_M2_CELLS). A held wire that ends at the flop's edge lies 16 nm from the obstruction's corner, within that spacing. With its hold repair the patch changes 248 cells, and setup at SS is -419.5 ps. The first timing round repairs slew, setup to 15 ps and hold within the 52 cells left, adds 37 buffers (11 for slew, 25 for setup, 1 for hold) and resizes 22 cells (296 in all), and comes out of its route at -34.5 ps. The second resizes only cells that the patch and the first round changed, which costs nothing more, and reads the extraction again after each pass. It resizes 13 cells, and its final report reads +23.5 ps at SS and +201.5 ps at FF, with hold at +8.9 and +3.3 ps. The worst path at SS ends at lane 2's refusal_count[8]. The revision changes 296 cells against the frozen database (239 added, 46 removed, 11 resized), 4 within the limit, and its sign-off passes every check (Taveta-DMB runs, run 21).

The new logic was mapped piece by piece with the flow's Liberty and cell exclusions: 9 cells for the winner of each bank, 115 cells for the lane counts, rotation and lane order with their 20 flops, and 31 cells for the aged bits of each lane. That is about 280 cells at three lanes, near the 300-cell limit of a late change. A full synthesis of the revision gives 75,787 cells against 73,669 for the base with the same settings, and a synthesis of the bank crossbar alone gives 208 cells for each arbiter against 160, because ABC maps the whole arbiter again. The ECO script must therefore insert the winner at the selects of the existing priority chain and must not copy whole cones. Hold buffers on the scan links of the new flops count towards the limit and are not in this estimate.

The revision and the base design were synthesized with the flow's settings (``make eco2-trial``) and timed with OpenSTA at SS 0.63 V 100 C with the func mode constraints, ideal clocks and no wire load. The memories have a typical Liberty view only, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoint
     - Revision slack (ps)
     - Base slack (ps)
   * - request flops in the lanes
     - pyramid bank address
     - 584.7
     - 595.8
   * - aged bit of the lanes
     - pyramid bank address
     - 558.0
     - no path
   * - lane counts
     - pyramid bank address
     - 549.1
     - no path
   * - rotation start
     - pyramid bank address
     - 548.3
     - no path
   * - request flops in the lanes
     - grant_stage1, through the equal-word compare
     - 507.0
     - 545.4
   * - aged bit of the lanes
     - grant_stage1
     - 485.3
     - no path
   * - lane counts
     - grant_stage1
     - 480.0
     - no path
   * - rotation start
     - grant_stage1
     - 475.6
     - no path

In the routed base database of run 6, with its extracted parasitics and propagated clocks at the slow corner, the path from a lane's request_valid to a bank address has 189.8 ps of slack, and the path to grant_stage1 270.3 ps. Most of it is the wire from the lane band to the bank channel, and the memory clock arrives about 114 ps before the flop clock. The aged bit leaves a flop in the lane band and crosses the same wire as request_valid, and in the trial it is 37.8 ps slower to the bank address and 60.1 ps slower to grant_stage1 than the base design's request path. That leaves an estimated 152 ps and 210 ps in the routed design. The lane counts and the rotation sit in the bank channel and have no long wire. These are estimates from the trial and the base database, and the ECO's own timing replaces them.

Verification
------------

The reference model of the revision is ``model/eco2.py``. Its port behaviour is the base model's, and it adds the bank arbitration cycle by cycle (lane counts, aged bits, rotation, loads and equal words). Its checks in ``tests/eco2/test_eco2_model.py`` are worked by hand: 8 refusals and a grant at the ninth, a gap before the eighth, a lane that stays aged through a cycle without a request, a load against an aged request, equal aged words, the rotation over three windows, the aged bit, reset, and the bound search above. The same search with fixed priority among aged requests finds a lane that is never granted.

Two testbenches are written from this page. ``tests/eco2/tb_eco2.sv`` instantiates the base testbench, which drives the ports from a case file and checks every output, and beside it checks the arbitration of every bank in every cycle. It follows the aged bits from the outcome of stage 9 in each lane, counts refusals, runs the rotation from the reset, computes the grants of this page from the requests and load writes at the bank crossbar, and compares them with the crossbar's lane_grant. It also times every refused node that must be refined from its first refusal to its grant against the bound, counts the situations that each run must reach, and fails when one is missing. ``tests/eco2/tb_eco2_crossbar.sv`` drives the bank crossbar alone with requests, aged bits and loads in exact cycles, and checks the grants and the words read. Its base build leaves out the aged-bit port, which the base design does not have.

``tests/eco2/generate_cases.py`` writes the case files of ``tests/eco2/cases/`` with the base case generator and the revision's model.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``in_step``
     - 1200 one-tile triangles of slot 1, one a cycle, so that each lane's store is written in step with the ring, with a triangle of 8 to 24 passes of slot 0 after every 15
     - every record and latency as in the base strip run, the arbitration, waits within the bound, an aged token served over fixed priority, and the next token of a refused emitted node refused as a fresh request
   * - ``second_review``
     - the same stream, with slot 0 loaded so that only the path through child 0 spreads, and a triangle around a tile corner after every 11 copies
     - the arbitration and waits, and lane 2 asking for word 5 served over lane 0 asking for word 341
   * - ``contention``
     - 360 small refined triangles over slots 0, 2 and 3 with 240 loads of slot 5 among them, triangles of slot 5 after the loads, then three resets among refined triangles
     - every record of both slots, the arbitration, an aged contest at one bank, aged requests refused by a load write and granted later, and a reset with aging state
   * - ``writer_rate``
     - 330 triangles on tile corners whose dense branch ends in 16 level-5 nodes of 2 x 2 tiles, in every lane, with the pass counts sampled over a window once the stores are full
     - the lowest lane's pass rate at least 85% of the lane average, and the arbitration
   * - ``unequal_words``
     - all six slots loaded with words that differ in every child bound, then 90 triangles without direction whose legs cross a tile corner, 30 to 120 passes each, over the slots in turn
     - every record, so that a word read at another index than the granted request's shows in the children's bounds, and the arbitration
   * - ``eight_refusals``
     - crossbar: lane 2 refused by lane 0 at bank 5 in 8 cycles, twice, then 7 refusals and a gap, then 8 refusals and a cycle without a request
     - lane 2 granted at the ninth request, not after the gap, and still aged after the idle cycle
   * - ``three_lanes``
     - crossbar: lanes 0 and 1 aged at bank 6 in every cycle in which lane 2's aged token asks, from each of the 72 start cycles of the rotation, with the store port lost on every other pass and without
     - lane 2 granted within 7 passes
   * - ``load_write``
     - crossbar: a lane aged by its count, and then a token-aged request, each meeting a load write at its bank
     - both refused in the load's cycle, granted in the next, and the loaded words read back
   * - ``equal_word``
     - crossbar: two aged requests for one word against a fresh and then an aged lane 0, in each rotation window
     - both granted together, or lane 0 alone where the rotation starts at lane 0
   * - ``reset_aging``
     - crossbar: a lane aged by its count and an aged contest with the rotation at lane 1, a reset with the lane aged again, then requests in cycles 0, 1, 23 and 24 after the reset
     - after the reset the lane is fresh, and the rotation starts at lane 0 and moves on at cycle 24

Results with Verilator 5.046 at three lanes and 1.0667 ns. ``make eco2-bench`` runs the twelve base runs with the base testbench on the revision, ``make eco2-directed`` the directed runs, ``make eco2-directed-base`` the same runs on the base RTL, where every run of the aging must fail and ``writer_rate`` and ``unequal_words`` must pass without the arbitration check, and ``make eco2-writer-bad`` the writer run with the round-robin pointer of staging bank 1's writer held still.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision RTL
     - Base RTL
   * - twelve base runs
     - pass
     - pass
   * - ``in_step``
     - pass, longest wait 2 passes
     - fail: 46 grants differ from the rule, the first at cycle 627, and a node of lane 2 waited 15 passes
   * - ``second_review``
     - pass, longest wait 2 passes, word 5 served over word 341 at cycle 443
     - fail: lane 0 served word 341 at cycle 443, 172 grants differ, and a node waited 23 passes
   * - ``contention``
     - pass, longest wait 4 passes, 11 aged requests refused by loads and granted later
     - fail: 34 grants differ, the first at cycle 576
   * - ``writer_rate``
     - pass, lowest lane 589 passes per 1000 cycles, 98.6% of the average
     - pass without the arbitration check, 596 per 1000 cycles
   * - ``unequal_words``
     - pass, longest wait 1 pass
     - pass without the arbitration check
   * - ``eight_refusals``
     - pass
     - fail: lane 0 served at the ninth request
   * - ``three_lanes``
     - pass, within 5 passes
     - fail: lane 2 not granted in 7 passes
   * - ``load_write``
     - pass
     - fail: lane 0 served after the load
   * - ``equal_word``
     - pass
     - fail: lane 0 served over two aged requests
   * - ``reset_aging``
     - pass
     - fail: lane 0 served over the aged contest before the reset

The workload gives ``node_rate_milli`` 969, ``node_rate_min_lane_milli`` 961 and ``records_per_beat_milli`` 2816 on the revision, against 966, 950 and 2807 on the base design.

The writer run answers the surviving mutant of the base design in which the round-robin pointer of staging bank 1's writer is held still. The pointer then stays at lane 0, so the writer serves lane 1, then lane 2, then lane 0. When every lane emits groups of 2 x 2 tiles, lane 1 has an entry for that bank in almost every cycle, lane 0's queue fills and its credit runs out, and its passes wait. Lane 0 falls to 419 passes per 1000 cycles, 70% of the lane average, while lanes 1 and 2 stay near 820. A held pointer therefore changes the lanes' rates and not only the order of records, and the run fails on it.

Twelve hand-made mutants of the aging logic were built and run on the directed runs and on the workload, same_block and load_order runs under the arbitration check, and each failed at least one run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failing runs
   * - aged bit dropped on a pass without the store port
     - ``second_review``, ``contention``, ``writer_rate``, ``workload``
   * - aged bit set by every refused node below level 5
     - ``in_step``, ``second_review``, ``contention``, ``writer_rate``, ``workload``, ``same_block``
   * - aged bit read in stage 4
     - the same
   * - lane count cleared by a cycle without a request once aged
     - ``eight_refusals``, ``load_write``, ``reset_aging``
   * - lane count ignored
     - the same
   * - lane count aged at 4
     - the same
   * - aged bit ignored
     - every directed run but ``eight_refusals``, and ``workload`` and ``same_block``
   * - rotation held at lane 0
     - ``second_review``, ``contention``, ``workload``, ``three_lanes``, ``equal_word``
   * - rotation moved on in every cycle
     - the same and ``reset_aging``
   * - rotation order reversed above the start
     - ``second_review``, ``contention``, ``workload``, ``three_lanes``, ``equal_word``
   * - load no longer refusing the lanes
     - ``contention``, ``load_write``
   * - equal words not shared
     - every run under the arbitration check, and ``equal_word``

The sign-off tool runs the design, bench, coverage and mutant checks on the revision's configuration (signoff/taveta_dmb-eco2.toml), with the five port-level cases as an extra bench. In run 21 they pass, with 100% of lines and 98.9% of branches covered, and 27 of 30 and 18 of 20 mutants caught. The port-level benches cannot see the arbitration, which only moves records in time. Three survivors lie in base lines or in lines copied from the base design, and are those of the base run: the node fetch's part-select, a bank's write-data clock gate held enabled and a lane's triangle store enable held high (Taveta-DMB verification, Not checked). Two control survivors are the revision's own. The reset value of rotation_cycle only shifts the rotation windows, which no port shows, and ``reset_aging`` checks the move at cycle 24 and fails on it. The other is lane 2's bank compare in bank 5's priority chain held true. Lane 2 comes last in the chain, so the mutated term acts only when no other lane asks at that bank, and then it adds a read of the bank that no lane is granted. The revision's outputs stayed the same cycle for cycle on ``in_step``, ``second_review``, ``contention``, ``writer_rate``, ``unequal_words``, ``packer_rate`` and ``same_block`` with it, which is a simulation and not a proof. The same compare held true for lane 0 or lane 1, at any of the eight banks, hands a granted lane the word of another lane's index, and ``unequal_words`` fails on each of those 16 mutants, as do ``contention`` and ``in_step`` at bank 5.

The project's four-state check (``tests/xprop/tb_xprop.v`` with Icarus) passes on the revision's RTL: in_ready, out_valid and cp_status are known in all 64 cycles after a 4-edge reset.

