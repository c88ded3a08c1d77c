==============================================
Tile: floorplan with spread pins, run 13
==============================================

Run 13 takes the tile from its floorplan again with three changes that the
routed tile and its first sign-off run called for ("Tile route, runs 11 and
12"; "Tile: final stage and sign-off, run 1"):

- pins at least three M4 tracks apart, with the core band reaching up to the
  clocks: its 492 pins now take 70.8 um of the east edge, against 47 um at
  two tracks' pitch;
- a BUFx2 on every port at placement (293 inputs, 240 outputs; the clocks,
  the scan ports, ``test_mode`` and the constant ``rd_req_addr[0]``, which
  have no load or driver yet, have none);
- slew and load repair after the tree, ahead of timing repair, since the
  scan chains and ``scan_en``'s net are built after the placement's repair.

The run has its own build folder, on the same netlist and settings
otherwise, and its clock-tree stage ran before the functional SDC gave the
ring chain's scan ports to ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - stage
     - run 5 / 11 (two tracks' pitch)
     - run 13
   * - placement, setup at SS (ideal clocks)
     - +40.1 ps
     - -262.4 ps, every miss from ``scan_en``
   * - cell area after placement
     - 12,469 um2 (53%)
     - 12,597 um2 (54%)
   * - tree: insertion and spread at SS
     - 378.7 ps, 79.1 ps
     - 359.8 ps, 74.5 ps
   * - tree: setup, hold SS, hold FF after repair
     - +54.3, +9.2, +5.5 ps
     - +40.3, +21.8, +5.8 ps
   * - hold buffers
     - 7,649 (5.58%), 73 on SRAM inputs
     - 6,904 (5.00%), 201 on SRAM inputs
   * - global route: overflow, extra rounds, time
     - none, 22 rounds, 9 minutes
     - none, 10 rounds, 2.5 minutes
   * - global route: setup SS, hold SS, hold FF
     - -124.9 (tns -4,017), -28.3, -52.0 ps
     - -116.4 (tns -19,661), -18.6, -34.7 ps
   * - global route: insertion and spread at SS
     - 442.5 ps, 117.5 ps
     - 404.1 ps, 95.4 ps

The global route's ten worst setup paths all run from ``scan_en``, through
a string of about twenty ``BUFx16f`` that repair builds one after another
from the port to the SE pins of the aggregator's queues::

   Startpoint: scan_en (input port clocked by core_clk) | Endpoint: u_aggregator.g_bank[2].u_queue.g_slot[2].key_q[11]$_DFF_P_ | -116.4

That bound (every scan enable within one ``core_clk`` period) is the flow's
own, so that repair buffers the net at all; sign-off holds ``scan_en`` by
case analysis in functional mode and times it at 100 MHz in shift mode. The
net still wants a tree rather than a string.

Detailed route
==============

The detailed route of run 13 started from this global route on six threads.
It was stopped during its fourth round, to give the top's sign-off run the
memory that it needs (its first attempt had been killed for memory beside
this route). The first three rounds against run 12's:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
   * - run 12 (two tracks' pitch, eight threads)
     - 35,296
     - 9,729
     - 9,273
   * - run 13 (spread pins, six threads)
     - 32,455
     - 8,201
     - 7,756

The global route of run 13 is kept, so its detailed route can start again
from it. Whether the south-east corner now clears is not known yet.
