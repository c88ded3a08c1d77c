==========================================================
Tile: detailed route of run 13, and run 14's global route
==========================================================

Run 14: a global route with more derating
=========================================

The detailed route of run 12 had ended with most of its markers on M2
(end-of-line keep-out, spacing and shorts) all over the core, not only at
the port corner ("Tile: floorplan with spread pins, run 13"): its global
route, with M2 derated by 10% and M4 not at all, had packed M2. With the
pins three tracks apart the east edge has room, so run 14 took run 13's
clock-tree database through the global route again, with M2 derated by 35%
and M4 by 15% (M3 and M5 at 25% as before). Its own build folder, eight
threads:

.. list-table::
   :header-rows: 1

   * - global route
     - run 13 (M2 10%, M4 0%)
     - run 14 (M2 35%, M4 15%)
   * - extra rounds to clear overflow, time
     - 10, 2.5 minutes
     - 21, 10 minutes
   * - M2 / M3 / M4 / M5 demand
     - 247,530 / 349,919 / 142,310 / 100,544
     - 217,047 / 375,386 / 179,730 / 131,457
   * - wire length
     - 623,121 um
     - 669,372 um
   * - setup at SS, hold SS, hold FF
     - -116.4 (all from ``scan_en``), -18.6, -34.7 ps
     - -932.9, -114.3, -127.1 ps

The route moved an eighth of M2's wiring up, but at the cost of detours:
its worst path runs through a ``BUFx5`` of 481 ps and an ``AO21x1`` of
763 ps behind the unpacker's ``phase`` register, on nets that the router
had sent round the crowding::

   Startpoint: u_scan_path.u_unpacker.phase$_SDFFE_PP0P_
   Endpoint: u_scan_path.u_unpacker.s1_aligned[110]$_DFF_P_
    481.3 1271.4 v place8046/Y (BUFx5_ASAP7_75t_L)
    763.2 2034.7 v _094169_/Y (AO21x1_ASAP7_75t_L)
   -932.9   slack (VIOLATED)

The stage stopped at its floor of -150 ps, as it should, and the derating
went back to run 13's. The adjustments now stand in one file that the
route stages and the views share (``flow/tile/route_layers.tcl``).

Run 13: detailed route
======================

Run 13's global route was routed in detail again, from its saved
database, on eight threads and with up to 24 rounds
(``TILE_ROUTE_ROUNDS``). The first three rounds repeated the stopped run's
to the marker (32,455, 8,201 and 7,756).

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
     - 8
     - 9
     - 10
     - 11
   * - violations
     - 32,455
     - 8,201
     - 7,756
     - 2,443
     - 1,868
     - 1,700
     - 1,544
     - 1,453
     - 1,376
     - 1,217
     - 994
     - 877
   * - minutes
     - 17
     - 17
     - 13
     - 11
     - 8
     - 5
     - 6
     - 7
     - 9
     - 11
     - 15
     - 14

(Round 0's 17 minutes follow 8 minutes of pin access.) The first rounds
fell faster than run 12's (2,443 after round 3, where run 12 had 4,495
after its fourth), but from round 5 on the count fell by 5 to 20% a round
while the rounds grew to a quarter of an hour each, on about two of the
eight threads (a processor time of twice the elapsed). With eleven rounds
to go, about two and a half hours more, the route was stopped during round
12, so that a tile with the fixes below could take the cores; the route
writes nothing until it ends, so run 13 has no routed database.

Round 6's markers (1,544: 630 end-of-line keep-out, 527 shorts, 152
spacing, 139 end-of-line spacing, 80 cut spacing) lay almost all in two
places, in bins of 10 um::

   x 120-130 um, y 30-50 um: 729      x 90-100 um, y 30-50 um: 382
   x 140-150 um, y 0-20 um: 181       x 130-140 um, y 30-50 um: 108

These are the gaps between each line-buffer column's two macros (the west
column at x 91.6 to 100.0 um with its pins facing east, the east column at
x 125.4 to 133.8 um with its pins facing west, the lower macros' tops at
y 34.7 um and the upper macros' bottoms at y 47.5 um) and the mouths of
those gaps at the macros' pin edges, where the response bus (``rsp_data_q``
among the shorted nets) runs west from the port band. Global placement had
filled the gaps with logic: 496 cells (42% of the gap's area) in the west
one and 490 (52%) in the east one, on run 13's clock-tree database. The
floorplan now puts a soft placement blockage over each gap.

Run 15: the fixes from the floorplan
====================================

Run 15 took the tile from its floorplan again, in a build folder of its
own, with what runs 13 and 14 and the first sign-off run called for: the
soft blockages over the line-buffer gaps, M5 supply straps of 0.216 um every
2.7 um (below), and ``scan_en`` bound by the 100 MHz shift period in the
flow instead of one ``core_clk`` period. Eight threads:

.. list-table::
   :header-rows: 1

   * - stage
     - run 13
     - run 15
   * - placement, setup and hold at SS (ideal clocks)
     - -262.4 ps (all from ``scan_en``), hold not read
     - +7.3 ps, +25.1 ps; 54% utilization
   * - tree, before repair
     - setup -60.4 ps, hold -53.5 (SS), -47.6 (FF)
     - setup -349.9 ps (tns -338,572), hold -75.5 (SS), -69.4 (FF)
   * - tree, after repair
     - +40.3, +21.8, +5.8 ps; 6,904 hold buffers (5.00%)
     - +10.1, +12.6, +7.6 ps; 7,351 hold buffers (5.30%), 187 on SRAM inputs
   * - insertion and spread at SS after the tree
     - 359.8 ps, 74.5 ps
     - 381.8 ps, 82.0 ps
   * - global route: extra rounds, time
     - 10, 2.5 minutes
     - 16, 6.4 minutes; no overflow
   * - M3 / M5 capacity after derating
     - 705,151 / 519,969
     - 614,097 / 446,730
   * - global route: setup SS, hold SS, hold FF
     - -116.4 (all from ``scan_en``), -18.6, -34.7 ps
     - -122.3 (functional), -41.3, -61.9 ps
   * - global route: insertion and spread at SS
     - 404.1 ps, 95.4 ps
     - 466.0 ps, 134.2 ps

``scan_en`` no longer appears among the worst paths. The worst is now one
of clock skew: a queue head register of the aggregator's bank 0 launches at
457.9 ps and its slot register captures at 298.3 ps, 160 ps apart, on the
gated branches round the aggregator's SRAMs. The denser supply grid puts a
via stack from M2 to M5 on every rail every 2.7 um, and took 13% of M3's and
14% of M5's capacity; the tree's branches, routed as signals on M2 to M5,
went further round, and the spread grew by 39 ps. The denser grid's cost
in routing must be weighed against its gain in drop before it stays.

Run 15's detailed route started from that global route on eight threads
and was stopped after its first round, to give the machine to the top's
LVS group. That round counted 42,183 markers against run 13's 32,455, with
the growth on M3 (shorts 2,480 against 696, spacing 3,257 against 1,271),
V3 (cut spacing 640 against 381) and M4 (shorts 1,063 against 694), the
layers that the supply grid's via stacks cross. No marker report was
written before the stop (the route writes one every second round), so
whether the gaps between the line-buffer macros cleared is not known. The
grid went back to run 13's (below).

Supply drop, and the next tile grid
===================================

The routed tile of "Tile: final stage and sign-off, run 1" dropped 0.74%
(VDD) and 0.55% (VSS) against 0.5%, with 0.12 um M5 straps every 5.4 um
over M1 and M2 rails joined to M5 at each crossing. OpenROAD's own analysis
(``analyze_power_grid``, SS, its default activity, so that only the ratios
count) on run 13's clock-tree database, with the grid built again each
time (``scripts/tile_grid_drop.tcl``):

.. list-table::
   :header-rows: 1

   * - M5 straps
     - VDD
     - VSS
   * - 0.12 um every 5.4 um (run 13)
     - 0.98%
     - 1.17%
   * - 0.216 um every 5.4 um
     - 0.92%
     - 1.09%
   * - 0.12 um every 2.7 um
     - 0.66%
     - 0.76%
   * - 0.12 um every 1.8 um
     - 0.65%
     - 0.80%
   * - 0.216 um every 2.7 um
     - 0.62%
     - 0.71%
   * - 0.312 um every 2.7 um
     - 0.62%
     - 0.70%

The strap's width matters little and the rails' length to the next strap
ends mattering at 2.7 um. Run 15 built 0.216 um straps every 2.7 um, which
would scale to about 0.47% (VDD) and 0.33% (VSS) at sign-off, but its via
stacks cost the routing above. Routing is the tile's blocker, so the flow
is back at run 13's grid, and the drop stays open until a grid that costs
less routing is found (for example stacks on every other rail, which was
not tried).
