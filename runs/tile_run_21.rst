==========================================================
Tile run 21: the same flow without the clock group balance
==========================================================

Tile run 21 is tile run 20's flow with the clock group balance left out
(``1ba93ab``), from the clock-tree stage on run 20's placement, cores 0 to
7, eight threads: tree at 22:31, detailed route 22:50 to 23:19, final
database at 23:24. Its views were written by hand in four sessions, one a
corner, after a later edit of the tree stage would have made the view
target build the tile again. The sign-off command's whole run with
``--record`` followed (``-j 8``, 16 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (balance)
     - run 21 (no balance)
   * - tree: spread at SS (FF)
     - 80.6 ps (59.2)
     - 105.7 ps (82.0)
   * - tree, repaired (setup SS, hold SS, hold FF)
     - +54.3, +10.0, +6.8 ps
     - +59.4, +10.0, +4.3 ps; 6,890 hold buffers (4.98%)
   * - global route, before and after repair
     - -71.1 / +0.8 ps setup; -38.0 / -4.5 ps hold at FF
     - -45.8 / +6.5 ps setup; -25.9 / -11.2 ps hold at FF; 7,712 hold
       buffers (5.54%)
   * - detailed route, markers after round 12
     - 159 (115 in the port band's corner)
     - 225 (198 in the port band's corner, x 140 to 160 um, y 0 to 20 um;
       2 near the banks' lower edges)
   * - routed, extracted (setup SS, hold SS, hold FF)
     - -10.9, +14.6, -9.7 ps
     - -31.7 (tns -417.0), +12.9, -14.3 ps
   * - threshold-voltage ECO
     - +17.4, +20.7, -1.8 ps
     - 121 faster, 184 slower: +16.4, +18.3, -4.6 ps
   * - routed clocks at SS (FF): insertion, spread
     - 427.0, 94.7 ps (284.8, 87.8)
     - 431.1, 131.8 ps (281.3, 101.1); SRAM clocks 53.9 ps ahead at SS
   * - port registers' latency, late at SS / FF
     - 311.9 / 205.9 ps
     - 315.8 / 207.6 ps

On one floorplan and flow, the balance narrowed the routed spread by 37.1
ps at SS and 13.3 ps at FF, so the tree stage runs it again unless told
not to. Both runs route far wider than their tree stage read (run 21:
105.7 ps at the tree, 131.8 ps routed), and why was not looked into.

The port band's south-east corner holds most markers in both runs, and
more here. The layout picture is ``tile_run_21.png``.

Sign-off
========

::

   SIGNOFF FAIL nma_tile (not signed off): 22 passed; failed: clocks; open:
   routing, ir, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - group
     - tile run 21
   * - clocks
     - fails: port-register skew 67.3 ps at SS against 62.5
       (``u_aggregator.u_dispatch.update_valid[1]`` at 403 ps, mean 335.7
       ps), 62.6 ps at TT, and 128.8 ps of clock slew at TT on two pins
       (``u_aggregator.g_bank[3].u_bank.unplaced_rows[3]``); no pending row
       stood for it, and one is added
   * - slack
     - hold -4.6 ps at FF, 5 of 20,109 endpoints
   * - electrical
     - 25 slew pins at SS, 32 at TT, 38 at FF (worst 331.8 ps at SS)
   * - lvs
     - 35 shorts, at the port band's corner
   * - ir
     - VDD 1.003% against 0.75%, at a clock buffer of ``u_update_gate``
   * - routing
     - 4 of 25 rules pass
   * - drc, equiv, gatesim, parasitics, power
     - pass
   * - record
     - 20 figures written to ``runs/signoff.csv``

Against tile run 20, the balance's absence shows in the clocks group, and
the supply drop rose from 0.644% on run 19 to 1.003%; why the drop rose was
not looked into.

