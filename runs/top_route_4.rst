=====================================================
Top: detailed route, final stage and sign-off, run 1
=====================================================

The detailed route started from the global route of run 4 ("Top: routing,
run 3, and the spine's width": 70 um spine, no overflow, 3,083 hold
buffers), at 12 rounds on six threads. It ended clean after eight rounds
and 84 minutes, where the probe of that run had been stopped after three:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 23,954
     - 5,925
     - 5,139
     - 385
     - 22
     - 1
     - 1
     - 0

Round 2's markers had been 88% within x 150 to 225 um and y 0 to 75 um, the
crossbar at the spine's south end, so the crowding there costs rounds but
does not stop the route.

Final stage
===========

The final stage took ``5_route.odb`` as it was (``TOP_ECO = 0``): the ECO's
detailed route would route the top again, and its clock ECO only removes
padding, while the branches now need more (below). The first try of the
sign-off command's netlist reader on the routed top stopped on a net and a
cell of one name (``cpad_core_clk_spine_north_0``): the tree's buffers
drive nets named after themselves. The final stage now renames such nets
(241) before it writes anything.

Fill placed 897,199 filler cells, the checks passed (placement, routing,
supplies, keep-out), and the GDS merge put the four routed tiles in::

   top_gds_merge: u_tile_sw at (0.0, 30.24) N: placed, on the grid
   top_gds_merge: u_tile_se at (223.776, 30.24) FN: placed, on the grid
   top_gds_merge: u_tile_nw at (0.0, 196.56) FS: placed, on the grid
   top_gds_merge: u_tile_ne at (223.776, 196.56) S: placed, on the grid
   top_gds_merge: build/top/final.gds written, 260656110 bytes

Timing on the extracted top with the routed tile's views (SS and FF each
from ``final.spef``)::

   slack: final setup SS -162.3 (tns -10893.1), hold SS -42.6, hold FF -38.5
   clocks: core_clk SS spine: 9537 registers, insertion 568.8 ps (mean 526.8, least 441.8), spread 126.9 ps
   clocks: core_clk SS tiles: pins 237.8 to 239.6 ps, latest register 608.3 ps (Liberty tree 368.7 ps)
   clocks: ring_clk SS hierarchy: port registers and spine from 312.6 to 348.2 ps, spread 35.6 ps

The worst setup path is the one seen at global route (-127.8 ps there): an
unbuffered ``AO21x1`` in the crossbar drives 31 fF with a 301 ps slew into
``u_rank0.u_request.out_data``. Nothing repairs timing after the tree at
the top yet, since repair then needs the ECO's second detailed route.

The tree was built on the tile's clock-tree views, and the routed tile's
views put its port registers 50 ps later (267.6 ps at SS and 176.4 ps at FF
behind the pin). The four station branches now arrive about 50 ps ahead of
those registers at FF, where the tree's own limit is 10 ps::

   core_clk: tile latency at the port registers 267.6 ps SS, 176.4 ps FF (Liberty hold arcs)
   FAIL core_clk branch sw is -52.4 ps off its target at FF (limit 10)
   FAIL ring_clk tile pins spread by 31.3 ps at SS (limit 20)

This is the case that the ASAP7 notes warn of: a top balanced to a block's
clock-tree view misses on its routed view. The tree must be built again on
the routed tile's views. The tiles' ``core_clk`` pins stay within 1.8 ps of
each other at SS.

The layout picture is ``top_route_4.png``.

Sign-off
========

See "Top: sign-off, run 1" below once the run has ended.
