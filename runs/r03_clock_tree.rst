Run 5: clock tree on the run 4 placement
========================================

The placed database of run 4 was taken through ``make cts`` (8 threads, 5.3 minutes): memory clock pins off the nets before the tree, a BUFx12 tree in LVT with M5 wire parasitics, a BUFx12 leaf per memory clock pin after the tree, the constraints read again with ``clock_tree_built`` set, then setup and hold repair at the slow and fast corners with a 10 ps hold margin.

.. code-block:: text

   mean clock arrival, slow and fast       451 ps and 301 ps
   worst setup slack, slow, after the tree -25.2 ps (out_ready to the clock-gate enables of dmb_output_port)
   clock skew                              325 ps
   hold buffers added                      7,779, mostly at memory inputs

The out_ready budget counts from the mean register arrival, 518 ps on that path, while the clock pins of the output port's clock gates arrive at 274 ps, early in the tree. The gating check at those gates therefore loses about 240 ps of the 501 ps on-block time of the east input. The skew of 325 ps comes from gated branches that the tree builder balances coarsely, with memories behind gates clocked early, and the hold buffers follow from it.

Fixes that follow, for the next run: drive the output register's load from a multiplexer enable rather than a clock gate (an RTL change in dmb_output_port), or delay those gates' clock pins with useful skew, and balance the gated branches and the memory leaves before hold repair.

Not done: routing, the final stage, IR drop, DRC, LVS, scan stitching and the sign-off timing of this database. The figures come from the flow's own timing after the tree.
