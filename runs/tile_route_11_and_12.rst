===========================
Tile route, runs 11 and 12
===========================

Both runs start from the clock-tree database of run 5 (stitched chains,
7,649 hold buffers, setup +54.3 ps) with the route split into two stages:
global routing (``flow/tile/groute.tcl``, ``7_groute.odb``) and detailed
routing from it (``flow/tile/route.tcl``, ``7_route.odb``). Nothing is
repaired at global route any more (see "Tile route, runs 8 to 10"); the ECO
stage repairs setup and hold on extracted parasitics.

Run 11: global route, then detailed route at 64 rounds
======================================================

The global route came out as in runs 8 to 10 (22 extra rounds, no
overflow, 9 minutes)::

   Total          2551906        867443           33.99%             0 /  0 /  0
   slack: global setup SS -124.9 (tns -4017.4), hold SS -28.3, hold FF -52.0
   clocks: core_clk SS flops 9137 insertion 442.5 ps (mean 371.4, least 325.0) spread 117.5 ps

The first start of the detailed route stopped at once on a deprecated
argument (``DRT-0509``: ``-bottom_routing_layer``); the layers come from
``set_routing_layers`` now. Restarted from the saved global route, the
detailed route's violations by round:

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
     - 35,296
     - 9,729
     - 9,273
     - 4,495
     - 3,714
     - 3,415
     - 3,246
     - 3,183

After round 4, by layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    126      0     72      0
   EOL                  0    128      0     70      0     99      0      6
   Metal Spacing        2    120      0    107      0     98      0      6
   Short                0    711     35    204      4    392      4     11
   eolKeepOut           0    589      0    282      0    598      0     30

The rounds took 14 minutes at first and 5 to 7 minutes from round 3 on,
and from round 4 the count fell by about 5% a round. At that rate the 64
rounds would not have ended within the session, so the run was stopped
after round 7, with nothing written.

Run 12: detailed route at 12 rounds
===================================

The detailed route started again from ``7_groute.odb``, to stop after 12
rounds and write its markers every second round. It repeated run 11 round
for round, and went on falling slowly:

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
     - 35,296
     - 9,729
     - 9,273
     - 4,495
     - 3,714
     - 3,415
     - 3,246
     - 3,183
     - 3,106
     - 2,870
     - 2,530
     - 2,390

The route stopped after its thirteenth round (numbered 12) with 2,169
violations, and the last rounds spent most of their time on one thread at
the end of the round (rounds 11 and 12 took about 15 and 30 minutes). On the
extracted parasitics of the routed tile (``7_route.spef``)::

   route: 2169 DRC markers after detailed routing
   slack: routed setup SS -162.8 (tns -5093.1), hold SS -24.0, hold FF -46.2
   clocks: core_clk SS flops 9137 insertion 431.1 ps (mean 367.5, least 323.9) spread 107.2 ps
   clocks: core_clk FF flops 9137 insertion 277.8 ps (mean 222.0, least 190.4) spread 87.4 ps
   clocks: SRAM SS pins 24 arrival 307.1 to 327.6 ps, 51.3 ps ahead of the core_clk flops (mean)
   clocks: SRAM FF pins 24 arrival 182.5 to 200.9 ps, 31.9 ps ahead of the core_clk flops (mean)
   hold buffers: 7649, 557.6 um2 of 9995.0 um2 cell area (5.58%), 73 (1.0%) on SRAM inputs

Setup came out 38 ps worse than at global route, not better as on smaller
blocks of this kit; the wires round the crowded corner are longer than
their guides. The routed tile without its supply grid is
``tile_run_12.png`` beside this record (ports on the east edge, the
crowded band at the lower right).

.. image:: tile_run_12.png
   :width: 480

Where the violations sit
========================

The markers after round 2 (``route_drc.rpt-2.rpt``, 9,273 markers), counted
in 10 um squares, crowd into the tile's south-east corner: x 120 to 150 um,
y 0 to 50 um holds 3,994 of them (the squares at (140, 10), (120, 40),
(140, 0), (130, 30) and (120, 30) alone 3,458). That is the port band at the
end of the spine-facing east edge, where the ports come in on M4 at two
tracks' pitch, and where at the usual derating the global route had
overflowed a few microns inside the edge (route run 1). The global route
now passes there only because M4 keeps its full capacity and M2 is derated
by 10% (``flow/tile/groute.tcl``), and the detailed router cannot fit those
wires. Smaller groups sat near SRAM pins, such as x 30 um, y 60 to 80 um
(723), and the later rounds cleared them. After round 10
(``route_drc.rpt-10.rpt``, 2,530 markers) 2,230 of them, 88%, lie in
x 120 to 155 um, y 0 to 50 um; by layer M2 1,186, M4 740 and M3 393; by kind
end-of-line keep-out 1,029, shorts 891, end-of-line spacing 231 and metal
spacing 224.

The cause to mend is the band's density: the same ports spread over a
longer stretch of the east edge, at three or more tracks' pitch, with the
global route derated as usual. That changes the tile's floorplan and
everything after it, so it is left for the next run of the tile.

ECO, run 1 (stopped)
====================

The ECO stage (``flow/tile/eco.tcl``) was started on the routed tile at the
end of the session, and stopped unfinished at the session's end. What it
showed:

- Setup repair on the extracted parasitics found 90 endpoints and, by its
  own estimate, took the worst slack from -162.8 to +13.7 ps with 48
  resized cells and 2 buffers.
- Hold repair found 1,051 endpoints at FF (worst -46.2 ps, total -9,532 ps,
  the worst on a scan input in the unpacker) and reported them repaired
  (worst +3.0 ps by its estimate) with ``Inserted 6 hold buffers`` and 0.7%
  more cell area. The two counts do not agree, and the cell count between
  its two legalizations rose by 113; the buffers it added were not counted
  here.
- The repair legalizes the whole tile itself (75,050 and 75,163 cells), so
  locking the untouched cells afterwards held less than intended: 1,218
  cells were new, resized or moved, and 2,303 nets lost their wires.
- The incremental global route of those nets ended at once.
- The detailed route then worked on the whole tile, as a fresh route does:
  track assignment took all 588,612 wires, and its first round stood at 40%
  with 14,515 violations after 6 minutes, and ended with 57,589 (the first
  round of the route stage ended with 35,296). With only a few thousand nets
  changed, the router still rerouted everything, so an ECO costs a whole
  detailed route here.
