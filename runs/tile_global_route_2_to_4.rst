=================================
Tile global routing, runs 2 to 4
=================================

These runs started from the clock-tree database of run 1 and stopped at
global routing or at the timing check after it. Each changed one thing in
``flow/tile/route.tcl`` (or, at the end, in ``flow/tile/cts.tcl``), and
together they set how the tile is derated and repaired before detailed
routing.

Derating by region (run 2)
==========================

Run 1 overflowed in the strip east of the line buffer, where the core band's
pins come in on M4. The first attempt kept the usual 25% on every layer and
set the strip to 0% with ``set_global_routing_region_adjustment``. The router
only lowers capacity in a region, so the tile stayed at 25%. The second
attempt set no layer derating and derated the rest of the tile by 25% as a
region. Over the macros, where the capacity is already 0, the router printed
470 warnings like this one::

   [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65514

The wrapped values opened the macros to routing, and global routing ended
with 2,039 overflows, most of them over the west line-buffer column
(x = 94 to 98 um). Region derating is therefore not used.

Derating by layer (run 3)
=========================

The overflow in run 1 was horizontal, and M4 carried only 27% of its tracks
over the whole tile. M4 now keeps its full capacity, M2 is derated by 15%,
and M3 and M5 keep 25%. Global routing then ended without overflow after 14
extra iterations:

.. list-table::
   :header-rows: 1

   * - layer
     - derating
     - usage
     - overflow
   * - M2
     - 15%
     - 40.6%
     - 0
   * - M3
     - 25%
     - 48.9%
     - 0
   * - M4
     - 0
     - 19.1%
     - 0
   * - M5
     - 25%
     - 20.1%
     - 0

Timing on global-route parasitics was much worse than on the placement
estimate the tree was repaired with: setup -119.6 ps at SS (TNS -4,207 ps on
153 endpoints) and hold -12.3 ps at FF. The clock tree got slower too, with
the latest ``core_clk`` flop at 428 ps and a spread of 102 ps at SS (379 and
79 ps before). Repair then added 113 buffers for slew, 18 for setup and 570
for hold. After detailed placement, the incremental reroute of the touched
nets ran single-threaded in the maze router for over 40 minutes, and the run
was stopped.

Routing afresh (run 4)
======================

With the incremental reroute replaced by a second full global route, the run
got through, but the new routes gave back part of the setup repaired on the
old ones, and the check before detailed routing stopped the run::

   slack: repaired setup SS -42.4 (tns -638.8), hold SS 17.6, hold FF -0.6
   route: timing at global route is too far off to route

The worst path runs from the unpacker's ``phase`` flop through its select
buffers into ``s1_aligned``. An AO21x1 there drives 29 fF with a 289 ps
slew and loses 102 ps in the wire to the next gate, on a route that differed
from the one it was repaired for.

Margins at the tree, for run 5
==============================

Both runs point to one cause. The tree was repaired to exactly 0 on
placement parasitics, so the repair at global route had to make up about
130 ps of setup and 16 ps of hold. The 700 cells that this took moved enough
of the placement that neither an incremental nor a fresh reroute kept the
repaired timing. The tree stage now repairs with 50 ps of setup margin and
10 ps of hold margin (20 ps cost 10,000 hold buffers, which crowded the
core band's corner until global routing overflowed). The route stage keeps
the fresh global route after its repair, repairs setup there with 20 ps to
spare, and routes in detail from -40 ps, since setup on this kit reads 20 to
45 ps better after extraction than at global route. Run 5 has a record of
its own.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
     - run 4
   * - global-route overflow
     - 86
     - 2,039
     - 0
     - 0
   * - setup WNS at SS, global route, before repair
     -
     -
     - -119.6 ps
     - -119.6 ps
   * - setup WNS at SS, global route, after repair
     -
     -
     - not reached
     - -42.4 ps
   * - hold WNS at FF, global route, after repair
     -
     -
     - not reached
     - -0.6 ps
   * - hold buffers after repair
     - 2,562
     -
     -
     - 3,132 (2.4% of cell area)

Not checked
===========

None of these runs reached detailed routing. Runs 3 and 4 were the only
ones with the same starting database, so the two columns for them share
their first figures.
