Sizing: cell counts at first synthesis and the choice of LANES
===============================================================

The tile and the spine were synthesized with ``flow/synth/synth.tcl``
(Yosys, LVT, flops mapped to DFFHQNx1, no placement) on the RTL of
2026-12-20, once with ``LANES`` = 8 and once with 6. The counts below come
from ``scripts/cell_count.sh`` on each stat report. Buffers are the ones that
the flow's ``insbuf`` and ABC add.

.. list-table::
   :header-rows: 1

   * - level
     - LANES
     - cells
     - of which buffers
     - flops
     - cell and macro area (um2)
   * - ``nma_tile``
     - 8
     - 72,435
     - 6,702
     - 10,237
     - 12,274
   * - ``nma_tile``
     - 6
     - 67,714
     - 6,231
     - 9,837
     - 11,735
   * - ``nma_top`` (spine, tiles as black boxes)
     - any
     - 28,165
     - about 2,500
     - 9,788
     - 4,508

Four tiles and the spine come to 318,000 cells at ``LANES`` = 8 and 299,000
at 6, against the plan's estimate of about 120,000. Each lane costs about
2,400 cells a tile, while the aggregator alone is about 32,000 cells (4,500
flops), so the lane count moves the total by under 7%. The estimate took a
quarter of the tile's cells as flops, about 3,700, while the registers that
the specification fixes (two 512-bit unpacker windows, the pairing buffers,
the job-register copies, the aggregator's valid bits, queues and forwarding
registers, and the port registers) already come to about 9,800.

The rule is to pick ``LANES`` within 6 to 10 so that four tiles and the spine
come nearest 120,000 cells. Every choice is far above it, and 6 is the
nearest, so ``LANES`` is 6. The scan rate scales with it: 6 values a cycle per
tile, and 6 x 32 = 192 bits a cycle at the widest values. The aggregate rate
is held by the aggregator at 2 rows a cycle, since the unpacker gives 3 rows
a cycle at ``LANES`` = 6.

Both levels stay under the limits' ceilings (52,000 tile cells planned at
twice the estimate, with 1.5 times that allowed in the synthesized netlist,
and 32,000 for the spine). The tile's outline follows from its area at 53%
utilization and is larger than the plan's 120 x 120 um.
