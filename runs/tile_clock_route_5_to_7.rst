======================================
Tile clock tree and route, runs 5 to 7
======================================

Run 5 was the first with the scan chains stitched before the tree. It
started from ``build/tile/scan/5_scan.odb`` and used the margins set at the
end of runs 2 to 4 (50 ps of setup and 10 ps of hold at the tree). Runs 6
and 7 changed the route stage and the tree builder's options. None reached
detailed routing.

Scan ports in the flow
======================

The first tree of run 5 read a setup slack of -2,063 ps before repair. The
worst path came from a scan port::

   Startpoint: scan_in[11] (input port clocked by core_clk)
   Endpoint: u_ring_node.job_res_addr[17]$_DFFE_PP_ (ring_clk)
   2000.0 5750.0 ^ input external delay
   -1844.8   slack (VIOLATED)

The flow frees ``scan_en`` so that the shift paths get hold repair, and the
scan ports then carry their 2 ns shift budget into the 1.25 ns functional
clock. The flow now times the scan ports for hold only
(``flow/tile/scan_ports.tcl``), and sign-off times them in shift mode at
100 MHz. The stage was restarted with that change.

Tree and repair
===============

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - run 1 (unstitched)
     - run 5 (stitched)
   * - core_clk insertion, latest flop
     - 379 ps
     - 378.7 ps
   * - core_clk flop spread
     - 79 ps
     - 79.1 ps
   * - SRAM clocks ahead of the mean flop
     - 47.5 ps
     - 47.5 ps (29.0 at FF)
   * - setup after repair
     - +9.7 ps
     - +54.3 ps (margin 50)
   * - hold after repair, SS / FF
     - +18.7 / +3.8 ps
     - +9.2 / +5.5 ps
   * - hold buffers
     - 2,562 (1.9% of cell area)
     - 7,649 (557.6 um2, 5.58% of 9,995 um2), 73 on SRAM inputs
   * - utilization
     - 53% (placed)
     - 58%

Most of the new hold buffers sit on the chains' flop-to-flop shift paths,
whose neighbours by location can hang on different leaves of the tree.

Global route
============

Both runs routed without overflow (M2 42%, M3 51%, M4 20%, M5 21% used), but
the tree came out much slower than it was built for:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - run 5
     - run 6
   * - clock nets the router found
     - 0
     - 1,548
   * - core_clk insertion, latest flop, SS
     - 442.5 ps
     - 476.6 ps
   * - core_clk flop spread, SS
     - 117.5 ps
     - 154.4 ps
   * - setup WNS, SS
     - -124.9 ps
     - -202.1 ps
   * - hold WNS, FF
     - -52.0 ps
     - -94.2 ps

In run 5 the SDC was read only after global routing, so the router found no
clock nets (GRT-0019) and routed the tree as signals. Run 6 read it first, and
the tree then stayed on M4 and M5 as intended, which made it slower still.
A probe of the latest flop on global-route parasitics showed why::

   Fanout  Cap   Slew  Delay   Time
       12  52.9  25.6   40.1  929.4 v clkbuf_2_2_0_u_scan_path.u_unpacker.u_window0.high_clk/Y (BUFx12f)
        5  15.7  40.6  169.2 1098.5 v clkbuf_leaf_22_u_scan_path.u_unpacker.u_window0.high_clk/Y (BUFx8)

The branch net ``clknet_2_2_0`` of the unpacker's gated clock has its driver
at x = 122.8 um and leaf buffers from x = 110 to 139 um, on both sides of the
line-buffer macro at x = 125.4 to 133.8 um. Below M5 the macros block every
layer, and M5 runs vertically, so no horizontal wire can cross a macro in the
tile. The router took the branch around the macro. The placement estimate,
which ignores the macro, had that leaf 130 ps earlier.

Run 7 built the tree with ``-obstruction_aware``, so that its branches would
go around the macros as the router does. The tree came out exactly as in run
5 (insertion 381.4 ps and spread 77.6 ps before repair), so the option has no
effect on this tile. Its global route let the clock use M2 to M5 and buffered
long branches with ``repair_clock_nets``; the tree then read 534.7 ps of
insertion and 198.9 ps of spread at SS (setup -109.8 ps, hold -118.6 ps at
FF), and the run was stopped.

Of the three ways tried, the tree routed as signals (run 5) kept closest to
what it was built for. The router takes its clock nets from the timer, so
run 8 deletes the clocks while the router runs and reads the SDC back after
it.

Early sign-off on the tree
==========================

``signoff run signoff/nma_tile.toml --early build/tile/6_cts.odb`` on the
stitched tile with its tree (run 5's database) passed every check that an
early run makes::

   PASS  placement    2 of 2 items passed, 22 s
   PASS  exceptions   3 of 3 items passed, 380 s
   PASS  constrained  19 of 19 items passed, 380 s
   PASS  sdc          21 of 21 items passed, 381 s
   figures: timed_endpoints=41656 exceptions=16 excepted_endpoints=2108 max_delays_ns=1.25

Not checked
===========

No run reached detailed routing. Runs 6 and 7 were stopped during their
repair at global route, since their starting point was known to be wrong.
