=====================================================
make signoff at 00e5df2: tile run 22 and top run 6
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone at
``00e5df2``, with an empty build folder, from 00:21 to 03:24 (3 hours 2
minutes). Before any check step ran, the clone was moved on to ``ba115cf``,
which changes only the flat-timing script (budgets in shift mode too). The
layout stages read the same files at both commits. The run's tile is tile
run 22 and its top is top run 6. It is the first ``make signoff`` that went
through every step since tile run 19 and top run 4, and the first with the
reset pipeline's branch flops kept apart in synthesis.

The summary that make wrote::

   tile to GDS and views: pass
   signoff nma_tile: FAIL
   SIGNOFF FAIL nma_tile (not signed off): 21 passed; failed: clocks,
   electrical; open: routing, ir, lvs, slack
   top to GDS: pass
   four-state reset: pass
   tile scan shift: pass
   design checks: pass
   top scan shift: pass
   flat timing: FAIL
   signoff nma_top: FAIL
   SIGNOFF FAIL nma_top (not signed off): 23 passed; failed: drc; open:
   slack, clocks, electrical, levels

Tile run 22
===========

Tile run 22 reproduces tile run 20 to the figure: 7,861 hold buffers, 159
markers after round 12, setup +16.6 ps and hold -1.8 ps at FF after the
threshold-voltage ECO. The clock and electrical checks failed only because
nothing failed under their pending rows any more. The port-register skew
and the clock slew pass with the group balance. Open items:

* routing: 159 markers, 127 in the port band's south-east corner
* LVS: 36 shorts there
* hold: -1.8 ps at FF at 2 scan links into
  ``u_aggregator.g_bank[2].u_bank.compare_state[1]``
* IR: VDD 1.029% against 0.75%, at ``u_aggregator.u_dispatch.update_sum[40]``
  (60.1, 126.6 um)

Top run 6
=========

.. list-table::
   :header-rows: 1

   * - figure
     - top run 5 (by hand)
     - top run 6
   * - tree, repaired: setup SS, hold SS, hold FF
     -
     - +71.9, +10.1, +6.1 ps; 3,945 hold buffers (5.83%)
   * - routed (after the threshold-voltage ECO)
     - -7.4 ps setup, +6.0 (SS) and -8.7 (FF) ps hold
     - +41.2 ps setup, -16.1 (SS) and -15.5 (FF) ps hold; 0 markers
   * - sign-off hold
     - not run
     - -16.2 ps at SS (1 endpoint), -15.8 ps at FF (28), rank inputs into
       ``u_rankN.u_response``
   * - sign-off slew at SS
     - not run (1,348 pins on run 4)
     - 901 pins, worst 490.7 ps
   * - clock pins over 60 ps at TT
     - not run
     - 4, up to 143.7 ps at ``u_ring_reset.rst_n[1]``
   * - flat timing: insertion at SS, skew at SS and FF
     - 722.3, 230.8, 117.8 ps
     - 690.6, 169.3, 96.1 ps (FF passes)
   * - flat timing: tap spread at SS
     - 3.9 ps
     - 8.1 ps
   * - tiles' ``core_rst_n`` budget at SS (300 ps)
     - 307.8 to 397.4 ps
     - 265.1 to 330.0 ps (only ``u_tile_sw`` over)
   * - flat timing: setup and hold at SS, hold at FF
     - -65.5, -50.6, -37.2 ps
     - -11.0, -60.3, -28.1 ps

With its own branch flop for each tile, three of the four tiles' reset
inputs meet their 300 ps budget. ``u_tile_sw`` still reads 330.0 ps, and why
has not been looked into. Kept apart, the ring reset's branch flops sit
beside the tiles, away from the ring tree, and four of their clock pins
come in at up to 143.7 ps of slew at TT.

The top's DRC failed on 18 ``M4.S.2`` and 2 ``V4.S.1-2-3`` markers. They
lie in the tiles' port band corners (``(149.79, 37.32)`` in ``u_tile_sw``,
for one). These are the tile's own detailed-route markers, which the top's
deck sampled in the tiles' GDS.

Flat timing failed 27 lines in all. In shift mode, flat timing now judges
the tile budgets too. There, the scan ports' 2,000 ps budgets read 2,116.8
to 2,275.5 ps at SS, and the rank-facing inputs' least delay at FF 12.6 ps
against 15. The top's scan shift, the four-state reset simulation and the
design checks passed. The design checks found a tile utilization of 58.6%,
hold buffers at 5.64% of the tile and 5.83% of the top, an SLVT share of
1.0% and 1.5%, and no shape in the keep-out.

The flow of this run is superseded by release 1.0, whose tile orders the
scan chains by leaf net ("Release 1.0: make signoff at 63d3a22").
