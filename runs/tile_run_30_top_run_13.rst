=========================================================================
Tile run 30 and top run 13: the line buffer's back corners, and top slew
=========================================================================

These runs began on a new machine with an empty build folder. Three
things were run: ``make signoff SIGNOFF_FLAGS=--record`` again at
``208864e``, from a clean clone, as the source of the databases for the
other two; tile run 30, which tried soft blockages at the line buffer's
back corners; and top run 13, which repairs slew once more at global
route. Each probe ran by hand in a worktree of its own, on a copy of the
first run's build folder.

The repeat at 208864e
=====================

The clone's ``make signoff`` ran from 22:30 to 02:05, when it was stopped
in the top's detailed route to free the cores for the two probes. Up to
there it repeated tile run 29 and top run 12 figure for figure, on the
new machine, at the same thread counts:

.. code-block:: text

   tile, global route:  slack: global_repaired setup SS -13.5 (tns -19.8), hold SS 26.4, hold FF 10.1
                        hold buffers: 3935, 286.9 um2 of 9965.3 um2 cell area (2.88%), 216 (5.5%) on SRAM inputs
   tile, detailed route: route: 30 DRC markers after detailed routing
   tile, sign-off:       SIGNOFF OPEN nma_tile (not signed off): 25 passed; open: routing, lvs; ...
   top, global route:   slack: global_repaired setup SS 46.8 (tns 0.0), hold SS -0.2, hold FF 5.0

Its ``--record`` wrote the tile's 20 figures to ``runs/signoff.csv``
unchanged. The tile's 30 markers sit where tile run 29's did (19 at the
north-east corner of the line buffer's macro 2, 7 in the port band's
south-east corner, 4 at macro pin edges where a signal meets a supply
net).

The markers at macro 2's corner
===============================

Macro 2 is the lower macro of the line buffer's east column (R0, pins on
its west edge, x 125.44 to 133.80 um, y 1.12 to 34.72 um). The corner with
the markers is its back, upper corner, at the gap's east mouth. Of its 19
markers, 7 are shorts or spacing against the macro's own obstruction on
M2 to M4, and the rest shorts and end-of-line markers between nets within
a micron of the corner: ``rsp_slot_q[6]``, ``rsp_data_q[148]``,
``rsp_data_q[151]``, ``rsp_data_q[156]`` and two of the unpacker's clock
leaves (``clknet_leaf_26_u_scan_path.u_unpacker.u_window0.low_clk``,
``clknet_2_2_0_u_scan_path.u_unpacker.u_window1.low_clk``). The response
registers stand in the port band south of the gap, so their wires run
north along the macro's east edge and turn west into the gap round that
corner. Global placement had kept only the pin-edge corners clear.

Tile run 30: soft blockages at the back corners
-----------------------------------------------

Tile run 30 added the same 8 x 5.4 um soft blockages as at the pin-edge
corners at both corners of every line buffer macro's back edge
(``flow/tile/floorplan.tcl``), and let the detailed route run 20 rounds.
Up to global route it did as well as tile run 29 or better:

.. list-table::
   :header-rows: 1

   * - figure
     - tile run 29 (repeat)
     - tile run 30
   * - tree stage, flop spread (SS)
     - 64.8 ps
     - 58.8 ps
   * - global route, repaired (setup SS, hold SS, hold FF)
     - -13.5, +26.4, +10.1 ps
     - +10.5, +10.8, +3.0 ps
   * - hold buffers
     - 3,935
     - 3,990
   * - detailed route markers after round 8
     - 206
     - 673

Its detailed route was stopped after round 8, since it was three times
worse than tile run 29 at the same round. Of its 673 markers, 549 lay in
the port band's south-east corner (x 147 to 151 um, y 0 to 16 um), 66 at
macro 2's west mouth (x 124.6 to 125.8 um, y 34.7 to 37.9 um), and 25
still at macro 2's north-east corner. The blockage below macro 2's lower
back corner pushed cells into the port band's corner: the window x 144 to
149 um, y 0 to 4 um held 170 cells (66% of its area) against 110 (40%).
The change is not kept.

What fills the port band's south-east corner
--------------------------------------------

On the repeat's global-route database, the part of the port band east of
x = 144 um and south of y = 16 um holds 606 BUFx2. Of them, 406 are hold
buffers and 136 input buffers, and 527 lie on paths from the ``rsp_data``
ports. The response bus's inputs are timed at a least input delay of
15 ps from the register nearest the mean arrival, and their registers at
the band's south end are clocked later than that, so each input gets a
chain of hold buffers next to its pin. That pile is where tile runs 28
(32 markers) and 29 (7) and tile run 30 (549) gathered markers, and it
moves with every change of placement there. The next attempt should take
the cause away, with an earlier clock for the response registers or
fewer, larger delay cells on those inputs, and not move cells round it.

The router's round limit
------------------------

The detailed route stops after 12 rounds (``TILE_ROUTE_ROUNDS``), and the
repeat's count still fell by a quarter in its last round (41 to 30), at
about a minute a round. A copy of the repeat's global route was started
with 24 rounds, to learn whether the 30 markers are the limit's or the
layout's. The router gave the same counts at 4 and 8 threads
on that global route (30,685 and 5,881 markers after its first two
rounds, in a 4-thread try that was stopped there), so such a run
tells something new only from round 13 on; beside the top's probe it
was still in its first round after 21 minutes, and it was stopped so
that the top's probe could finish in the time left. The question is
open.

Top run 13: slew repaired again at global route
===============================================

The repeat's global route of the top left 17 pins over the 320 ps slew
limit at SS after all its repairs (329.0 ps at worst), although the slew
repair that ran last had ended with none remaining. They lie on nets that
this repair created: the worst, ``net16328``, is a fanout buffer's BUFx3
under 32 loads spread from y = 55 to y = 106 um in the spine's south
half, with 26 fF of wire. Inside an incremental global route the new nets
have no route, so the repair sizes them on an estimate, and the routes
that the incremental route then gives them run longer.

Top run 13 runs ``repair_design`` once more at the start of the second
hold round, on the routes of the first incremental route
(``flow/top/route_global.tcl``). It found 44 slew violations and added 80
buffers in 44 nets, and the global-route electrical report then lists
none:

.. code-block:: text

   slack: global_rerouted setup SS 46.8 (tns 0.0), hold SS 8.3, hold FF -1.7
   [INFO RSZ-0034] Found 44 slew violations.
   [INFO RSZ-0038] Inserted 80 buffers in 44 nets.
   [INFO RSZ-0032] Inserted 66 hold buffers.
   slack: global_repaired setup SS 46.7 (tns 0.0), hold SS -1.3, hold FF 4.9

Top run 13 was then routed in detail, extracted, given the
threshold-voltage ECO and written out with its GDS, by hand in the
stages' own scripts. Beside the other probes its detailed route took
1 hour 13 minutes, and it ended with one marker, the same as top run
12's: M6 spacing between ``clknet_0_u_crossbar.g_answer[3].u_response_gate.gated_clk``
and the keep-out's obstruction at its east edge (x 198.784 to 198.853 um,
y 147.280 to 147.312 um). It stood from round 8 to round 20 unchanged,
so it comes from the layout there, not from the round limit; its cause
has not been traced.

.. code-block:: text

   route: 1 DRC markers after detailed routing
   slack: routed setup SS -33.9 (tns -38.5), hold SS 5.5, hold FF -3.7
   vt_eco: 63 cells faster for setup, 179 slower for hold
   slack: vt_eco setup SS 13.6, hold SS 5.5, hold FF 0.6

Top run 12 read -52.1 ps of setup and -6.6 ps of hold at FF before its
ECO, and +22.7 and +1.7 ps after it.

The sign-off command's electrical group alone (``--only electrical``)
was then run on top run 13's final database:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 642 s
           fail slew/func/SS: 21 pins over; worst u_crossbar.g_answer[2].data_q[136]$_DFF_P_/D 0.3495 ns (at most 0.32), _32374_/A 0.349 ns (at most 0.32)
           fail slew/shift/SS: 21 pins over; (the same pins)

Slew at TT and FF passes, where top run 12 had 20 and 15 pins over, and
at SS 21 pins remain against 97 (worst 349.5 ps against 367.4). Where the
21 sit, and why the detailed route still adds slew over the global
route's estimate there, has not been read yet.

Not run
=======

The repeat's top was stopped in its detailed route, so the repeat has no
top sign-off, scan shift, four-state simulation, flat timing or design
checks of its own; tile run 29 and top run 12 ("make signoff at 18c07b3:
tile run 29 and top run 12") stay the figures of record. Neither probe
ran through ``make signoff``. Of the sign-off command, only its
electrical group ran on top run 13, and the top's scan shift, flat
timing and design checks did not run on it. Top run 13 rests on the
repeat's tile, which is tile run 29 figure for figure.

.. image:: top_run_13.png
   :width: 320
   :alt: routed top of top run 13, drawn by scripts/top_picture.tcl
