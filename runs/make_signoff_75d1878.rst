=====================================================
make signoff at 75d1878: tile run 28 and top run 9
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone at
``75d1878``, with an empty build folder, from 12:11 to 14:52 (2 hours 41
minutes). The clone was not moved while it ran. Its tile is tile run 28 and
its top is top run 9. This is the flow of tile run 26 and top run 8, whose
stages had run in worktrees and partly by hand, now in one run from the
committed files. It also carries the final stage that drops the tile's
placement blockages before the DEF and GDS, so the top's sign-off judges the
same tile GDS that the tile's sign-off judged.

The summary that make wrote::

   tile to GDS and views: pass
   signoff nma_tile: FAIL
   SIGNOFF OPEN nma_tile (not signed off): 22 passed; open: routing, lvs,
   slack, clocks, electrical; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   top to GDS: pass
   four-state reset: pass
   tile scan shift: pass
   design checks: pass
   top scan shift: pass
   flat timing: FAIL
   signoff nma_top: FAIL
   SIGNOFF OPEN nma_top (not signed off): 24 passed; open: drc, slack,
   electrical, levels; not applicable: lock, frozen, antenna, rebuilt,
   faults, record

Both verdicts are OPEN: every item that fails has its pending row. The
run wrote both levels' figures to runs/signoff.csv.

Tile run 28
===========

Through global route, tile run 28 repeats tile run 26 to the figure: the
group balance ends at a spread of 63.4 ps (placement estimate), the repair
at global route inserts 510 hold buffers and leaves 3,968, and global route
reads a spread of 102.8 ps at SS and 86.5 ps at FF. The detailed route then
differs. It ends with 45 markers where tile run 26 ended with 93, and the
routed setup reads -3.8 ps against -14.5 ps. The first stages of tile run 26
came from another build folder, and which input made the detailed route
differ was not looked into.

.. list-table::
   :header-rows: 1

   * - figure
     - tile run 26
     - tile run 28
   * - detailed route markers
     - 93 (65 in the port band's south-east corner)
     - 45 (32 there, 13 at macro pin corners, 4 of them shorts to VDD on M4)
   * - LVS shorts
     - 19
     - 10
   * - setup, hold at FF (sign-off)
     - +5.1, -8.2 ps (23 endpoints)
     - +7.2, -9.5 ps (29 endpoints, the unpacker's high to low line scan
       links)
   * - port-register skew at SS
     - 71.0 ps, 9 registers
     - 71.3 ps, the same 9 registers (bank 2's ``entry_valid``)
   * - slew misses at SS
     - 1 (340.6 ps)
     - 1 (332.3 ps at ``_103020_/Y``)
   * - IR drop (worst rail)
     - 0.688%
     - 0.688%
   * - DRC deck
     - pass
     - pass

Why the nine port registers are late
------------------------------------

The late registers hang on ``clkbuf_leaf_34_core_clk_regs``, a BUFx8 with 7
loads and 3.9 fF at (5.5, 110.2) um. Its driver, ``clkbuf_5_16__f``, stands
at (80.4, 108.5) um, so the leaf's input wire runs about 75 um west, and the
leaf buffer alone takes 97.8 ps (early) to 112.2 ps (late) at SS on the
routed parasitics. Its registers arrive at 448.3 to 448.9 ps at SS, where
bank 2's other ``entry_valid`` registers arrive at 410.6 to 424.1 ps, and
banks 0, 1 and 3 at 361.9 to 400.3 ps. The driver's net reaches six leaf buffers between x 5.5 and
47.3 um from x 80.4 um, across the macros of banks 3 and 2 (x 55.8 to 72.6
um and 20.0 to 36.7 um, y 92.1 to 125.7 um). No horizontal wire below M5
crosses an SRAM, so the route goes round them, where the tree builder and
the placement estimate count a straight wire. The group balance found no
macro in the thin box between the leaf and its driver, and left the leaf
where it is. A tree that keeps each level's net on one side of a macro row,
or a repeater on such a net, is the next thing to try. Neither has run.

The tile's input hold buffers in the south-east corner serve
``rsp_data``. Its 256 registers arrive at 223.6 to 240.1 ps at FF on tile
run 26, 2.8 ps after the port registers' mean of 228.9 ps, at x 137 to 151
um and y 2 to 72 um, with at least 11.9 ps of hold slack after the buffers.
The constraints give these inputs a least input delay of 15 ps.

The routing ECO on tile run 28
------------------------------

The routing ECO (``TILE_ECO=1``) ran once on tile run 28's database, outside
make, on three cores. One net (``net2690``) reported a pin without access
point and lost its wires for a second start, as the stage allows.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after the ECO
   * - setup, hold at SS, hold at FF
     - +7.2, +5.0, -9.5 ps
     - +7.2, +16.7, +2.9 ps
   * - detailed route markers
     - 45
     - 25
   * - nets routed again
     - 
     - 87
   * - untouched nets whose wires changed
     - 
     - 181 of 72,705 (``eco_route_check: FAIL``); 10 on tile run 26

Hold passes and the markers fall, but the wire check fails on more nets
than on tile run 26, so the ECO stays out of the default flow. The ECO'd
tile was not signed off, and no top was built on it.

Top run 9
=========

Top run 9 is top run 8's flow on tile run 28's views.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 8
     - top run 9
   * - global route, repaired (setup SS, hold FF)
     - +70.3, -6.5 ps
     - +15.2, -10.8 ps
   * - routed, then threshold-voltage ECO (setup SS, hold FF)
     - +1.7 / +33.2, -7.6 / -1.7 ps
     - -42.9 / +13.5, -13.7 / -13.7 ps
   * - detailed route markers
     - 0
     - 0
   * - hold buffers
     - 3,734 (5.43%)
     - 3,578 (5.30%)
   * - sign-off hold at FF
     - -1.8 ps, 1 endpoint
     - -14.4 ps, 4 endpoints (``rk0_rsp_data[87]`` into
       ``u_rank0.u_response.spare_data[87]``, -0.5 ps at SS)
   * - sign-off slew at SS
     - 175 pins, worst 382.9 ps
     - 161 pins, worst 448.2 ps
   * - sign-off DRC
     - 6 markers at the tile's port band corner
     - 8 markers (M4.S.2) at (149.3, 38.4) um in ``u_tile_sw`` and
       ``u_tile_se``, the tile's own marker at (149.3, 8.1) um
   * - sign-off LVS, routing, clocks
     - pass
     - pass
   * - sign-off IR (VDD, VSS)
     - 0.313%, 0.349%
     - 1.890%, 2.115%
   * - levels
     - open (the tile's GDS was written after its sign-off)
     - open: the tile's own verdict is OPEN

Top run 9's drop is back near top run 7's (2.112%), with its worst points at
the tiles (``u_tile_sw`` and ``u_tile_se``, at y = 108 um). Top run 8 had put
its worst point at an H-tree tap buffer in the spine (0.313% at
``htree_core_clk_tile_se``), and why it read so much less was not looked
into. Both pass the 2.25% share.

Flat timing
-----------

Flat timing fails 45 lines (39 on top run 8). The figures that moved:

.. list-table::
   :header-rows: 1

   * - figure
     - top run 8
     - top run 9
   * - setup at SS
     - +5.1 ps
     - -20.4 ps
   * - hold (SS, FF)
     - -10.5, -19.6 ps
     - -39.3, -31.4 ps (``rk0_rsp_data[87]`` into the rank response's
       spare register)
   * - ring_clk hold (SS, FF)
     - -21.3, -10.9 ps
     - -24.6, -12.2 ps
   * - core_rst_n into the tiles at SS
     - 202.6 to 276.4 ps
     - up to 342.5 ps (``u_tile_nw``), against 300
   * - insertion at SS, skew (SS, FF)
     - 667.0 ps, 139.4 ps, 93.9 ps
     - 663.6 ps, 134.3 ps, passes at FF
   * - tile to station hold at SS
     - down to -10.5 ps
     - down to -8.4 ps
   * - rd and wr output least delays at FF
     - down to -36.0 ps against -15
     - down to -36.7 ps
   * - scan budgets at SS
     - up to 2,286.9 ps against 2,000
     - up to 2,223.8 ps

The core_rst_n budget passed on top run 8 and misses here at the NW tile,
on a layout whose tree and placement stages match within a few picoseconds.
It depends on where the repair at global route puts its buffers on the
reset path, which this run did not trace.
