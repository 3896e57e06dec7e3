Runs 2 to 4: placement of the full design
=========================================

The design was taken through synthesis, floorplan, power grid, scan swap, global and detailed placement with ``make place`` (8 threads), and timed with ``make timing``. The floorplan check (``make check-floorplan``) passed on runs 3 and 4.

.. image:: images/placed.png
   :width: 400

Run 4, placed. Triangle stores on the west edge, the stacks in the lane bands, the two pyramid bank columns around the 20 um channel, the staging banks near the east edge, and the eight reserved M7 stripes.

Run 2 (four lanes)
------------------

The worst paths all ended at the bound products of stage 6.

.. code-block:: text

   u_lane_gen[0].u_lane.u_evaluator.extent_high_y[15]$_DFF_P_/D  1001.57 1103.75 -102.19 (VIOLATED)
   u_lane_gen[0].u_lane.u_evaluator.extent_low_y[13]$_DFF_P_/D   1005.95 1087.81  -81.86 (VIOLATED)

Stage 6 compared the bound minimum with the maximum, chose the order of the two factors by the result and the sign of the direction, and only then multiplied. The compare and the factor multiplexers sat in front of the 8 x 8 multipliers. The fix registers both products in stage 6 with the order bit beside them, and stage 7 picks low and high with a 2:1 multiplexer ahead of its adder (commit 328adba). The same commit set the lane count to three (run 1).

Run 3 (three lanes, before the product change)
----------------------------------------------

.. code-block:: text

   slow: worst setup slack -1.3 ps, setup TNS -1.3 ps, worst hold slack 13.0 ps
   fast: worst setup slack 278.7 ps, setup TNS 0.0 ps, worst hold slack -15.0 ps

Run 4 (three lanes, four-entry emit queues)
-------------------------------------------

.. code-block:: text

   slow: worst setup slack 99.7 ps, setup TNS 0.0 ps, worst hold slack 12.6 ps
   fast: worst setup slack 269.6 ps, setup TNS 0.0 ps, worst hold slack -15.0 ps
   cells 77074 taps 8131 macros 18
   Design area 23414 um^2 47% utilization.

The worst setup path now runs from the output port's skid-valid flop through the packer's ready and the decoder's take logic into the distributor's free-entry map, 905 ps against 1005 ps required. The fast-corner hold misses are on ideal clocks before the tree and before hold repair.

The deeper emit queues (four entries instead of two, with four credits per queue) added about 4,900 synthesized cells, from 69,367 to 74,231. They were needed because a two-entry queue could not cover its four-cycle credit loop at three lanes, and 26 of the 1572 beats of the bench's full-rate window were short.

Run times on 8 threads for run 4: synthesis 1.5 min, floorplan with power grid 2.5 min, global placement 11 min, resizing 1 min, detailed placement 1.8 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
     - Run 4
   * - lanes
     - 4
     - 3
     - 3
   * - slow WNS (ps)
     - -102
     - -1.3
     - +99.7
   * - synthesized cells
     - 88,291
     - 69,367
     - 74,231

Not done: the clock tree, routing and the sign-off timing of the placed design. Placement timing uses placement parasitics and ideal clocks, so it is an estimate of the routed figure.
