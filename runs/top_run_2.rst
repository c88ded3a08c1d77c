===================================================================
Top: sign-off fixes on the routed top, and run 2 from the floorplan
===================================================================

Fixes judged on the routed top of run 1
=======================================

Three of the routed top's failures (constrained, exceptions and ir) ("Top: detailed route, final stage and
sign-off, run 1") lay in its constraints or its supply model, not in its
layout, so they were judged again on the same routed top, each group with
``--only`` and an out folder of its own.

Scan ports. The SDCs gave every scan port to both clocks. In functional
mode the ring chains' inputs (ports 11, 23, 35 and 47, the tiles' last
chains, and 59, the spine's) then reached ring_clk flops from a core_clk
budget, a crossing with no bound; in shift mode the core chains' inputs
were timed against ring_clk's early mean arrival, which is where the
tile's -224.1 ps and the top's -145.9 ps of shift hold came from. Each
chain's ports now go to its own clock, in the tile's shift SDC and in both
of the top's. The top's crossing entry for the ring chains' last flops
towards ``scan_out`` then matched nothing and went.

Reset exceptions. The two false paths from the reset pins to the handshake
outputs matched nothing in functional mode: there the synchronizers stand
in the path, and the timer does not follow a flop's clear-to-output arc.
They went from the functional SDC; the shift SDC, where the reset bypass
makes the path combinational, keeps them.

.. list-table::
   :header-rows: 1

   * - group (routed top of run 1)
     - before
     - after
   * - constrained
     - fail: no bound from the ring chains' scan inputs
     - pass (19 of 20, the last item being its pending row)
   * - exceptions
     - fail: two false paths match nothing
     - pass (3 of 4, the last item being its pending row)
   * - sdc
     - pass
     - pass, 21 of 21
   * - crossings
     - pass
     - one entry matched nothing; without it, pass, 5 of 5

Supply. Each VSS bump had covered one M9 VSS strap where each VDD bump
covered two: the bump array was centred on the die, and the strap pairs
repeat every 12.5 um, so the VSS pads, half a bump pitch away, fell between
straps. The bump script now moves the whole array by the least step
(0.1 um) at which the fewest straps under any pad of either rail is the
largest: -2.0 um in x on that grid, two straps under every pad. On the same
routed top the ir group then read::

   fail drop/VSS: 2.6157 % (at most 2.5), 18.3 mV at u_tile_se (300.804, 108)

against 2.98% before; VDD passed. The mesh itself had to carry less
resistance. M8 and M9 allow no strap wider than 2 um (PDN-0107 at 3.2 um),
so the pairs of 1.6 um straps now come every 6.25 um instead of 12.5
(at a spacing of 1.6 um the pitch must be at least 6.4 um, PDN-0175, so the
spacing is 1.5 um), and every pad covers three
straps of its rail. That grid came with run 2 below.

Run 2 from the floorplan
========================

Run 2 built the top again from its floorplan, in a build folder of its own,
on tile run 13's views written from its global route: each view's session
routes the tile globally again and estimates the wires from that route.
Their first writing, with the SDC read before the route and its clocks
deleted for it, crashed the timer in all three sessions (signal 11 in
``enqueueRefPinInputDelays``); the route now comes before any clock is
defined, as in the route stage, and each corner took about four minutes on
one thread. Against the routed run 12's views, the outputs' clock to output
reads 31 ps later on average; run 13 added a buffer on every output port,
which lies on that path, and the rest was not taken apart. The abstract's
blockages now cover the tile's whole outline, so the LEF is the same
whatever stage of the tile it comes from. The tree stage repairs slew and
load before timing.

Stages, on seven threads (cores 8 to 14), beside the tile's detailed route:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - floorplan, grid, placement, scan
     - 12 spine chains stitched; die 377.568 x 354.240 um as before
   * - clock trees (12 minutes)
     - before repair setup -15.3 ps, hold -123.1 (SS) and -71.8 (FF); after
       slew, load, setup and hold repair +48.1, +8.7 and +7.6 ps; 3,027 hold
       buffers (4.68% of cell area); tile pins at 278.0 to 282.0 ps (SS)
   * - global route (6 minutes)
     - no overflow; setup +40.6 ps, hold -14.8 (SS) and -12.3 (FF); tile
       pins 219.2 to 220.9 ps (core_clk) and 183.6 to 184.3 ps (ring_clk)
   * - detailed route (73 minutes)
     - 22,234, 4,729, 3,863, 214, 24, 2, 2 and 0 markers in rounds 0 to 7

Run 1's global route had read -127.8 ps of setup; the slew and load repair
after the tree took most of that away.

On the extracted top (``final.spef``, SS and FF) with the tile's
global-route views::

   slack: final setup SS -27.2 (tns -53.6), hold SS -25.3, hold FF -10.6
   clocks: core_clk SS spine: 9537 registers, insertion 615.3 ps (mean 576.4, least 509.1), spread 106.2 ps
   clocks: core_clk SS tiles: pins 248.5 to 252.3 ps, latest register 590.2 ps (Liberty tree 337.9 ps), port registers 475.7 ps
   clocks: core_clk SS hierarchy: port registers and spine from 472.0 to 615.3 ps, spread 143.3 ps
   clocks: core_clk FF hierarchy: port registers and spine from 316.8 to 364.2 ps, spread 47.4 ps
   clocks: ring_clk SS tiles: pins 181.5 to 185.2 ps, latest register 293.4 ps (Liberty tree 108.2 ps), port registers 264.9 ps
   clocks: FAIL core_clk SS insertion 615.3 ps is over 600 ps

The four tiles' clock pins now lie within 3.8 ps (core_clk) and 3.7 ps
(ring_clk) of each other at SS, against the limit of 20. The station
branches arrive within -8.1 to +4.7 ps of the tiles' port registers at FF,
against -52 ps in run 1, now that the views come from the tile's global
route. The spine's own registers still spread over 106 ps at SS, and reach
615.3 ps.

ECO
===

The ECO stage first renamed the nets that share a cell's name (279): in
its first attempt the SPEF reader had dropped the H-tree nets' inner nodes
(``STA-1652 ... pin htree_core_clk_0:19 not found``), so that the trunk
was timed without its wires. Its clock ECO removed one pad each from three
spine branches, setup repair fixed the seven endpoints (+9.65 ps, two
threshold swaps, a buffer and a pin swap), and hold repair the four left
(three hold buffers), 22 nets in all. Its detailed route then counted
394,717 markers at 20% of its first round, on a top that had routed clean,
as if the whole routed top were new work, as on the tile ("Tile
route, runs 11 and 12", ECO run 1). It was stopped, and the final stage took
``5_route.odb`` as it was. An ECO that only swaps threshold flavours needs no
routing, but the hold buffers do.

Sign-off groups
===============

The tile of run 13 has no routed database, so there is no tile GDS, SPEF or
final netlist of it, and the top has no GDS, DRC, LVS or flat timing in this
run. The groups below ran from a work tree of the project whose build folder
held the top's final database and the tile's global-route views, each run
with ``--only`` and an out folder of its own:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - crossings, placement, grid, parasitics, corners
     - pass
   * - macros
     - pass (the pending row for the LEF's blockages is no longer needed)
   * - slack
     - setup -27.2 ps at SS (7 endpoints, a crossbar read pointer into
       ``u_rank0.u_request.out_data``); hold -25.3 (SS, 5 endpoints),
       -13.1 (TT) and -10.6 ps (FF, 4 endpoints), a south-east station into
       the crossbar's write FIFO; shift mode has the same hold endpoints and
       none at the tiles' scan inputs any more (run 1: -145.9 ps)
   * - electrical
     - 1,394 pins over the 320 ps slew limit at SS (run 1: 4,011), the worst
       652 ps at ``_26270_/C1``; 38 ports (``ring_in_data`` and others) meet
       logic with no buffer
   * - design checks (own)
     - hold buffers 4.68%, SLVT 0.9% of cells, keep-out empty on M1 to M7,
       only M6 and M7 over the tiles, outline, channel 10.8 um and pin sides
       pass

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - sdc, constrained, exceptions, routing
     - pass (21 of 21, 19 of 19, 3 of 3, 6 of 6)
   * - clocks
     - 4 of 9,684 clock pins over 60 ps of slew at TT (76.9 ps at
       ``u_core_reset.u_sync.stage1``); run 1 had 5 at ``u_irq`` (104.3 ps)
   * - ir
     - pass: VDD 1.89% at ``u_tile_se``, VSS 2.12% at ``u_tile_sw`` (at most
       2.5%), 1,176 source points a rail, 147 mW in all

The work tree first held no tile sign-off run, and the ir group then counted
each tile's power as 0 (9.6 mW in all; VSS 0.44%). That figure stands for
nothing. With the tile's own run linked in, that of "Tile: final stage and
sign-off, run 1" (34.3 mW a tile, the same netlist as run 13), the drop is
the one above. The tile GDS in that run is run 12's, which has run 13's
supply grid; the top's own grid and bumps are run 2's.

LVS of run 1, tried again
=========================

The LVS group of the routed top of run 1 (its GDS with run 12's tiles) had
been killed for memory when run alone. Run alone again, with nothing else
on the machine, it ended after 36 minutes, the machine near 44 GB of its
47::

   OPEN  lvs  6 of 7 items passed, 2165 s
     fail shorts: 9 shorts: VDD to VSS to the inside of u_tile_se to the inside of u_tile_sw,
       tile_rsp_data[832] to tile_rsp_data[899], tile_rsp_data[866] to tile_rsp_data[877], ...

Wires, cells, wells, device layers, port labels and opens (0 of 38,092 nets)
pass. Every short runs into a tile: they are the routed tile's own shorts
(177 in run 12, "Tile: final stage and sign-off, run 1"), seen through its
pins. The pending row for the top's LVS now holds these figures instead of
the command's fault; the whole run of the top was not tried again.

The layout picture is ``top_run_2.png``.
