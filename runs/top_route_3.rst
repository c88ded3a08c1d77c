==========================================
Top: routing, run 3, and the spine's width
==========================================

Run 3 of the route stage started from run 5 of the tree (see "Top: clock
trees, runs 4 and 5": 3,286 hold buffers, chains within one clock branch)
on the 60 um spine. Its first global route did not clear the overflow in 30
rounds, and the router then took the double-width rule off one H-tree net
and started its rounds again, as in run 2::

   [INFO GRT-0102] Start extra iteration 30/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: htree_core_clk_west

It was stopped there.

Where the overflow sits
=======================

A probe of the same global route on one thread with two extra rounds
(``flow/top/route.tcl`` up to its first global route) wrote the congestion
report: 390 congested gcells with an overflow of 869, 223 of them vertical.
Every one lies at the spine's south corners, x 145 to 165 um and 200 to
220 um, y 0 to 50 um, and the vertical ones at y 30 to 40 um, where the
spine leaves the south strip between the two south tiles. The nets through
the vertical ones, by name, are mostly the response buses from the
crossbar to the south stations and on to the tiles (``spine_rsp_data``
973, ``tile_rsp_data`` 1,423 gcell crossings) and the rank request buses
(``rank_req_wdata`` 406, ``rank_req_addr`` 282). The probe of run 4's tree
(7,026 hold buffers) left 446 gcells and an overflow of 1,001 in the same
places.

The trial global route at placement (``flow/top/groute.tcl``, ten rounds)
already overflows there, on all three vertical layers, though M6 and M7 are
under 5% used over the whole die:

.. code-block:: text

   M3             1239560        494044           39.86%             0 /  4 / 73
   M5              912441        224672           24.62%             0 /  3 / 43
   M7             2139809         50697            2.37%             0 /  3 / 30
   Total          7501663       1253876           16.71%             0 / 10 / 146

Two floorplans were placed and routed on trial side by side (three threads
each, tile views from the tile's clock tree), each changing one setting:

.. list-table::
   :header-rows: 1

   * - floorplan
     - die (um)
     - trial route overflow (M3 / M5 / M7)
     - lanes beside the keep-out, vertical use
   * - spine 60.048 um, strip 30.24 um (as built)
     - 367.632 x 354.240
     - 146 (73 / 43 / 30)
     - 43% and 42%
   * - strip 40.5 um
     - 367.632 x 365.040
     - 125 (59 / 43 / 23)
     - not read
   * - spine 69.984 um
     - 377.568 x 354.240
     - 0
     - 34% and 34%

A taller strip gives the rank buses more room to turn but leaves the
vertical tracks at the spine's mouth as they were; a wider spine adds them.
The spine is therefore 69.984 um wide from here on (``TOP_SPINE_WIDTH`` in
``flow/top.mk``), and the die 377.568 x 354.240 um.

The route stage no longer repairs at global route (see "Tile route, runs
11 and 12"): it routes in detail from its first global route when that has no
overflow, and the ECO stage (``flow/top/eco.tcl``) repairs on extracted
parasitics.

Run 4: the 70 um spine
======================

The top was placed again on the 70 um spine, its chains stitched by branch
and its tree built (run 6 of the tree: 3,083 hold buffers, 4.80% of cell
area; setup +63.1 ps, hold +9.0 ps at SS and +8.0 ps at FF on placement
parasitics). Its global route reached no overflow (16 extra rounds, 9
minutes)::

   Total          7799835       1391537           17.84%             0 /  0 /  0
   route: first global route leaves 0 congested gcells
   slack: global_routed setup SS -127.8 (tns -1006.6), hold SS -25.9, hold FF -16.3

Three starts of the stage ended after the global route on faults of the
stage itself: the router writes no congestion report when nothing is
congested, the tap report stopped the stage on a miss, and the congestion
map was empty without a window (``GUI-0072``). Each is mended, and global
routing is now a stage of its own (``flow/top/route_global.tcl``,
``5_route_global.odb``).

The worst setup path at global route runs from a crossbar read pointer to
rank 0's request register in the west of the strip, through an unbuffered
AO21x1 driving 38 fF (slew 498 ps); the ECO stage is to repair it.

With routed wires the H-tree is faster than the tree stage's estimate: the
``core_clk`` tile pins arrive at 223.0 to 224.5 ps at SS (284.1 to 289.0 at
placement) and 139.9 to 140.9 ps at FF. The stations follow, since they hang
on the arms (-7.9 to -2.4 ps at FF against their target), but the spine's
branches fed near the root are now late against the tiles' port registers:
the spine's registers spread by 130.1 ps at SS and 69.0 ps at FF, and the
``ring_clk`` spine branch is 24.5 ps late at FF. The ECO stage now pads the
branches again on extracted parasitics (``flow/top/clock_eco.tcl``); it has
not run yet.

The detailed route's first round had reached 80% with 14,207 violations
after 20 minutes when it was stopped, since 20 rounds could not end within
the session. A probe of three rounds (``TOP_ROUTE_ROUNDS=3``) was started
from the saved global route.

The probe's rounds, from ``5_route_global.odb``: 23,954 violations after
round 0, 5,925 after round 1 and 5,139 after round 2, the first two about
20 minutes each. It was stopped in round 3 at the session's end, with
nothing written.
