Tile scan chains, run 1
=======================

``make tile-scan-stitch tile-scan-sim`` stitched the placed tile (stage 5 of
"Tile placement, run 1") and shifted a pattern through every chain.

.. list-table::
   :header-rows: 1

   * - domain
     - chains
     - flops
     - length per chain
     - stitch wire per chain (um)
   * - ``core_clk``
     - 0 to 10
     - 9,136
     - 830 or 831
     - 1,411 to 1,884
   * - ``ring_clk``
     - 11
     - 627
     - 627
     - 1,042

The three synchronizer first stages of the tile stay plain flops and are on
no chain. Chains follow a serpentine over bands of eight rows. The shift
simulation (Verilator, on the stitched netlist with cell models made from the
kit's Liberty, ``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns)
shifted 895 random bits through each chain for 1,726 cycles, and every chain
showed its pattern after exactly its listed length with the inversion that
its QN stages imply. The script also traced each chain in the netlist from
``scan_in`` to ``scan_out`` against the chain list. With the case
``tests/cases/scan_skip_flop.tcl``, which makes chain 4 skip one flop, the
script exits 1 (829 flops against 830 listed).

Not yet done: the clock-tree stage still reads the unstitched placement, so
the routed tile has no chains; there is no reordering after the tree, no
timing or hold repair on the scan connections, and no shift-mode timing or
crossings check on the stitched tile. The simulation has no delays, so it
shows connectivity and order only.
