===========================================================================
Top run 5: stations balanced to the port registers' latency, in flat timing
===========================================================================

Top run 5 is the top built from its floorplan at ``cb38864`` (the global
route stage at ``23216fc``), six threads on cores 8 to 13, on the tile
rebuilt in "Tile views: the clock latency at the port registers, against
flat timing" (the same database as tile run 19). Its views were written
again with the port registers' latency; the Liberty arcs are those of run
19. Floorplan at 21:18, tree 21:52, final database 23:07. Flat timing ran
at 23:13, one session per mode and corner on cores 8 to 11, with that
tile's netlist and SPEF. The sign-off command was not run on this top.

What changed against run 4
==========================

- The station and spine branches are padded to the tile's pin arrival plus
  the tile's mean late clock arrival at its port registers, which the view
  now carries (221.1 ps at FF and 331.2 ps at SS), in place of the hold-arc
  estimate (161.6 and 217.8 ps).
- A first try repaired hold, slew and setup at global route, around an
  incremental reroute, as the tile now does. It inserted 1,430 hold
  buffers, and the reroute left setup at -284.7 ps (from -29.4) and slews
  up to 999 ps on the rank request buses (``u_rank0.u_request.out_data``
  into ``rk0_req_wdata``), so the stage stopped at its floor. The global
  route was run again without repair, as in run 4.

Figures
=======

.. list-table::
   :header-rows: 1

   * - stage
     - run 4
     - run 5
   * - tree, repaired (setup SS, hold SS, hold FF)
     - +52.8, +9.6, +7.6 ps; 3,449 hold buffers (5.20%)
     - -12.8, +10.4, +7.6 ps; 4,124 hold buffers (6.15%)
   * - global route
     - +32.1, -31.7, -24.8 ps
     - -29.4, -20.9, -29.8 ps; no overflow
   * - detailed route
     - 0 markers after 8 rounds
     - 0 markers (21:52 to 23:02 with the first try)
   * - routed, extracted
     - -59.2, -21.2, -21.6 ps
     - -28.8 (tns -252.9), -5.4, -12.4 ps
   * - threshold-voltage ECO
     - 64 faster, 245 slower: +28.0, -3.5, -18.6 ps
     - 103 faster, 419 slower: -7.4 (tns -11.4), +6.0, -8.7 ps
   * - stations against the port registers at FF, views
     - -5.7 to -0.1 ps
     - -5.9 to 0.0 ps
   * - the same, flat timing
     - 55 to 60 ps early
     - -5.2, -0.1, -2.1 and -3.4 ps (sw, se, nw, ne)
   * - the same at SS, views / flat timing
     - 49.4 to 58.1 ps late / not read
     - 36.0 to 47.1 ps late / 29.5 to 38.9 ps late
   * - insertion at SS, flat timing
     - 615.3 ps
     - 722.3 ps (spine 593.2 to 722.3, tiles 491.5 to 592.9)
   * - skew across the hierarchy, flat timing
     - 127.9 ps at SS
     - 230.8 ps at SS, 117.8 ps at FF (SRAM clocks 492.3 to 524.4 ps at
       SS, beside it)
   * - tap spread, flat timing
     - 4.2 ps (run 2)
     - 3.9 ps at SS, 4.0 ps at FF

What it shows
=============

The views and flat timing now agree at the port registers: at FF the four
stations stand within 0.7 ps of the views' figures, against a disagreement
of about 55 ps on run 4. From here on the top can be balanced through its
views.

With the true latency the spine's branches are padded about 60 ps more at
FF than on run 4, and their padding grows from FF to SS faster than the
tile's path to its port registers does (the tile's path 1.50 times, a
padded branch about 1.6 to 1.7 times). The stations are therefore 30 to 39
ps late at SS in flat timing, the spine's latest register is at 722.3 ps
against 600, and the skew across the hierarchy is 230.8 ps at SS and 117.8
ps at FF. The spine's other branches (the south strip and the crossbar)
come latest: the tree stage read them 65 ps late at SS already. Balancing
at FF alone cannot meet the SS figures with cell padding. The tree stage
also read the tile pins at 281 to 287 ps at SS, where the routed top has
242 to 246 ps, because it does not model the H-tree's 160 nm wires.

Flat timing fails 39 lines. At SS: setup -65.5 ps, hold -50.6 ps, hold
from three tiles' write ports into their stations (-7.0 to -10.6 ps), and
the tiles' ``core_rst_n`` input budget (307.8 to 397.4 ps against 300,
since one merged reset flop drives all four tiles). At FF: hold -37.2 ps
from ``rk3_rsp_data[125]`` into ``u_rank3.u_response.spare_data[125]``,
and the tiles' output hold budgets (-17.8 to -46.1 ps against -15), which
the later stations take from the tiles' outputs. Shift mode fails hold
only (-47.0 ps at SS, -17.9 ps at FF).

The layout picture is ``top_run_5.png``.

Not run on this top: the sign-off command, scan shift, the four-state
simulation and the design checks.
