Top: first placement and trial global route
===========================================

The top was taken through floorplan, power grid, placement and a trial
global route with ``make top-groute``, on the spine netlist of the first
synthesis (28,165 cells, tiles as black boxes) and on the tile's placed
abstract and SS Liberty (153.792 x 155.52 um, written from the tile's first
placement). The first rounds ran on stand-in tile views of 120.096 x 120.96
um with the same pins, which is where the station and pin problems below were
found. Both tile views come from placement, so every figure here is an
estimate.

.. list-table:: Floorplan as built
   :header-rows: 1

   * - item
     - value (um)
   * - die
     - 367.632 x 354.240, core from y = 2.16 to 352.08
   * - tiles (lower left)
     - SW (0, 30.24) R0, SE (213.84, 30.24) MY, NW (0, 196.56) MX, NE (213.84, 196.56) R180
   * - spine, channel, south strip
     - 60.048 wide, 10.8 high, y = 2.16 to 30.24
   * - keep-out
     - x = 173.816 to 193.816, y = 137.12 to 157.12
   * - lanes beside it
     - 20.02 each

Stations and pins
-----------------

Timing-driven placement alone did not keep the stations at their tiles. On
the stand-in views the NE station's read-request flops (72 of its 493 cells)
were pulled up to 165 um south towards the crossbar, which puts the long haul
on the tile's own 500 ps port budget. Each station is now fenced into a strip
15 um wide along its tile's core port band (``TOP_STATION_DEPTH``). Distances
are Manhattan, from the middle of the band, in um:

.. list-table::
   :header-rows: 1

   * - station
     - mean, no fence
     - 90%, no fence
     - max, no fence
     - mean, fenced
     - 90%, fenced
     - max, fenced
   * - ``u_station_sw``
     - 26.0
     - 44.3
     - 53.3
     - 20.2
     - 31.1
     - 37.5
   * - ``u_station_se``
     - 29.1
     - 44.9
     - 204.5
     - 20.7
     - 31.8
     - 37.4
   * - ``u_station_nw``
     - 37.6
     - 48.4
     - 191.2
     - 18.2
     - 28.4
     - 36.9
   * - ``u_station_ne``
     - 46.8
     - 164.8
     - 203.0
     - 16.9
     - 26.4
     - 32.1

The first column set is from the stand-in views and the second from the
tile's own views.

The rank pins had the same problem. With the default spacing, ``place_pins``
packed each rank's 465 pins next to its registers in a block of about 15 um,
and with a fixed spacing of 0.44 um rank 1 still left 45 um of its quarter
empty on the wider die. The spacing on each of M3, M5 and M7 is now worked
out from the quarter's width (0.548 um here), so every rank fills its
quarter. That costs setup slack on the rank paths:

.. list-table::
   :header-rows: 1

   * - rank pins
     - worst setup slack (ps)
     - overflow
   * - packed at their registers
     - +133.2
     - 109
   * - spread over each quarter
     - +90.6
     - 146

Timing is read at placement (SS, ideal clocks, after ``repair_design`` and
``repair_timing``), with no failing setup endpoint. Hold reads -16 ps and is
left to the stage after the clock tree.

Trial global route
------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              988974        239902           24.26%             0 /  0 /  0
   M3             1239560        470789           37.98%             0 /  4 / 74
   M4              947007        174898           18.47%             0 /  0 /  0
   M5              912441        211313           23.16%             0 /  4 / 34
   M6             1273815         65068            5.11%             1 /  0 /  2
   M7             2139809         57472            2.69%             0 /  2 / 36
   Total          7501606       1219442           16.26%             1 / 10 / 146

The lanes are read at the keep-out's middle row (y = 147.12 um). Each net
with a guide on a vertical layer there counts once, against the free tracks
of that layer across the lane (tracks less those under supply straps). A net
belongs to a tile when it reaches the tile, its station or its queues in the
crossbar, through repair buffers too.

.. list-table::
   :header-rows: 1

   * - lane
     - M3
     - M5
     - M7
     - all
     - far tiles' nets
     - near tiles' nets
     - other
   * - west
     - 285 of 556
     - 213 of 393
     - 47 of 286
     - 44%
     - 220
     - 30
     - 295
   * - east
     - 290 of 556
     - 174 of 385
     - 28 of 273
     - 41%
     - 366
     - 14
     - 112

The lanes carry a little under half their capacity, as the design review
expects (R14). The near tiles' nets there are their ring and test ports,
which run north to the ring master, and the rest are crossbar nets that the
count cannot give to one tile. None of the 146 overflowed gcell edges lies
beside the keep-out. All 68 of them sit where the spine meets the south strip
(x = 150 to 210 um, y = 30 um), between the bottom of the near stations'
fences, the crossbar and the rank registers. That corner is the one to watch.
Starting the near stations' fences a few microns higher, or moving the tile's
port band up, are the first things to try.

Runtime and settings
--------------------

Routability-driven placement ran for over 20 minutes on the stand-in views
without finishing and was left off, since it cannot move the buses that the
floorplan sends past the keep-out. Timing-driven placement with repair takes
7 to 12 minutes. Each round of the global router's rip-up took about half a
minute, so the trial stops after 10 rounds instead of 50 and reports what is
left (4 minutes).

Macro power
-----------

``make macro-lib`` writes the macro's Liberty copy and reads it back in a
one-instance ``report_power`` (both clocks at 1.25 ns, data pins still):

.. list-table::
   :header-rows: 1

   * - view
     - clock energy per edge (pJ)
     - power (mW)
   * - kit's ``fakeregfile_128x64.lib``
     - 1.345
     - 4.433
   * - run-time copy
     - 0.42847
     - 1.500

Not run
-------

The clock tree, detailed routing, drop analysis and the shift mode were not
run, and hold was not repaired. The tile's views come from its placement,
not its routed layout. ``signoff run --early`` on the placed database failed
in its ``sdc`` group only, on port entries that the limits do not give yet
(scan outputs, the clock ports' driver, and every port in the shift mode).
Run again after the configuration began to name a TT view of the tile, it
stopped in ``sdc``, ``constrained`` and ``exceptions`` because
``build/tile/nma_tile_TT.lib`` is not written yet.
