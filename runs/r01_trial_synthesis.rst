Run 1: trial synthesis and the lane count
=========================================

The full RTL (commit 0bcb00a, ``LANES = 4``) was synthesized with the project flow (``make synth``, ASAP7 LVT first with SLVT allowed, slow-corner libraries, scan flops not yet swapped in). The plan asked for the lane count within 3 to 6 that comes nearest 50,000 placed cells.

.. code-block:: text

   LANES = 4:  88291 cells   Chip area 24877.9 um2   15599 DFFHQNx1   13466 INVx1
   LANES = 3:  69367 cells   Chip area 20776.1 um2

About 13,500 of the cells at four lanes are the output inverters of the DFFHQNx1 flops, because every ASAP7 flop has only QN, and about 3,800 are buffers from mapping. A lane is about 10,400 mapped cells and the rest of the block about 46,000.

Growth from synthesis to a placed and repaired netlist was allowed at 15 to 25%: the scan swap replaces every DFFHQNx1 by SDFHx1 one for one and adds no cells, repair and the clock tree add buffers, and hold repair at the macro inputs adds about five buffers a pin. That puts four lanes near 105,000 placed cells, three lanes near 83,000, and no lane count within 3 to 6 near 50,000.

Decision: ``LANES = 3``, the count nearest 50,000 placed cells. The block then has 18 macros (3 triangle stores, 3 stacks, 8 pyramid banks, 4 staging banks). The bench reads the lane count from the ID register, and the workload at three lanes gave node_rate_milli 959 (lowest lane 950) in the sign-off bench check.

Not done: no attempt was made to shrink the block toward 50,000 cells by changing the function. The cell count stays below the sign-off ceiling of 100,000, and the planned figure of 50,000 was an estimate.
