=====================================
Tile: final stage and sign-off, run 1
=====================================

The final stage took the routed tile of run 12 (``7_route.odb``, 2,169
detailed-route violations, setup -162.8 ps at SS, hold -46.2 ps at FF) as it
was. The ECO stage stays out of the default flow (``TILE_ECO = 0``), because
its detailed route routes the whole tile again and costs as much as the route
stage itself ("Tile route, runs 11 and 12", ECO run 1). This is the first
pass through fill, GDS, views and the sign-off command, dirty as it is.

Final stage and views
=====================

Fill placed 325,190 filler cells. The final checks passed (placement, every
net routed, no antenna rule on ASAP7, both supplies connected) and KLayout
wrote the GDS from the DEF with the SRAM as an empty abstract::

   final: placement, routing, antennas and supplies checked
   final: final.gds written, 127799338 bytes
   routing_layers: M2 110393.1 um, M3 212912.3 um, M4 118149.8 um, M5 69108.5 um

The LEF abstract and the Liberty views at SS, TT and FF were written from
``final.odb`` with ``7_route.spef``, each corner in a session of its own. A
view now replaces its file only when its content differs, so that the top's
stages follow content and not dates. The routed tile's LEF differs from the
clock-tree stage's only in its blockages, which start at x 0.724 um and y
0.001 um (fill reaches the edge) against 0.864 and 1.057; its pins are the
same, so the top's detailed route, which runs on the older LEF, stays valid.

The design checks on ``final.odb`` pass: utilization 57.8% of the core,
7,649 hold buffers (5.58% of cell area), SLVT 347 of 75,015 cells (0.5%),
outline, pin sides, macro orientation and pin faces, and routing on M2 to
M5. The scan shift simulation on the final database passes through all 12
chains (``make tile-scan-sim-final``), through the hold buffers that the
clock-tree stage put into them.

Sign-off
========

The first run (``signoff run signoff/nma_tile.toml -j 6``) failed. Three of
its failures were in the configuration, not the layout:

- structure: ``rd_req_addr[0]`` is constant (reads are 32-byte lines) and
  ``test_mode`` is unread in the tile. Both are listed under ``[[allow]]``
  with their reasons.
- crossings: 528 crossings between ``ring_clk`` and ``core_clk`` had no
  entry. The entries now follow the job handshake (three synchronized
  levels, the job registers and result counts qualified by them, and the
  ring chain's last flop towards ``scan_out``). A crossings run on its own
  passed 6 of 6.
- slack: the scan ports were timed in functional mode with their 2 ns shift
  budget (setup -2.09 ns from ``scan_in[11]``). The flow times them for hold
  only, and the same two false paths now stand in an SDC of their own that
  sign-off reads after the functional one.

The second run, with ``--record``, gave SIGNOFF FAIL with 18 checks passed.
What failed there, most of it in the layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - routing
     - 4 of 26 rules pass; the detailed route's 2,169 markers (Lef58EolKeepOut
       on M2 to M5 the most)
     - the south-east port corner ("Tile route, runs 11 and 12")
   * - drc
     - M4.AUX.3 (10), M4.S.1 (16), M4.S.2 (38), M5.S.2 (4), V4.S.1-2-3 (4),
       on the 52 of 256 windows that the deck ran
     - same corner, x 124 to 133 um, y 36 to 48 um
   * - lvs
     - 177 shorts, one of them joining VDD and VSS
     - the route's Short and Cut_Short markers, not traced one by one
   * - slack
     - setup -162.8 ps at SS (82 endpoints); hold -24.0 ps (SS), -39.9 (TT),
       -46.2 (FF) in func; hold -224.1 ps at SS in shift, from ``scan_in``
     - no ECO; shift hold was never repaired, since the flow repairs hold in
       functional mode only
   * - electrical
     - 268 pins over the 320 ps slew limit at SS (35 scan enables, 13 scan
       inputs); 42 ports meet logic with no buffer
     - no repair after scan stitching and the tree; no port buffers
   * - clocks
     - 16 of 9,766 clock pins over 60 ps of slew at TT (76.7 ps)
     - leaf nets of the aggregator's gated trees (``record_clk``,
       ``data_clk``, ``stage_clk``) with 7 to 11 sinks, routed round the SRAMs
   * - ir
     - VDD 0.74%, VSS 0.55% (at most 0.5%)
     - worst at the aggregator's gated clock buffers and an SRAM clock buffer
   * - mutants
     - 20 of 30 (all, bar 85%) and 13 of 20 (control, bar 70%)
     - the tile's own draw, tested through the top's bench with the
       ``workload`` run alone
   * - constrained
     - no bound on the path from ``scan_in[11]`` into the ring chain's first
       flop
     - the functional SDC timed every scan port on ``core_clk``, and the
       scan exceptions had taken away the setup bound

Passed: lock, size, design, structure, placement, crossings, grid, equiv,
coverage, bench, macros, parasitics, corners, exceptions, sdc, gatesim, rtl
(28 of 31,446 compare points rest on random cycles) and power (34.3 mW, an
estimate: the SRAM's power is the run-time copy's 1.5 mW a macro). The
record check wrote the tile's figures.

Two more runs followed, each with ``--only`` and ``--record``. The
functional SDC now times the ring chain's scan ports (chain 11) on
``ring_clk``; with it, sdc, constrained and exceptions pass, and the
crossing entry for the ring chain's scan output matches nothing any more
and was removed. With every bench run listed for the tile and the new
``stalls`` run, bench and mutants pass, 28 of 30 and 19 of 20 ("Mutants,
round 3: the tile's own draw").

What follows
============

The floorplan now puts the tile's pins at least three M4 tracks apart, with
the core band up to the clocks (70.8 um of edge against 47), the place stage
buffers every port, and the tree stage repairs slew and load after the
stitching. A run of those changes (tile run 13, under its own build folder)
is in "Tile: floorplan with spread pins, run 13". Shift-mode hold repair and
the clock leaf slew are still open.
