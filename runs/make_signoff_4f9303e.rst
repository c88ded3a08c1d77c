=====================================================
make signoff at 4f9303e: tile run 31 and top run 14
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone at
``4f9303e``, the reset repair ("Reset repair: pulses without a clock edge,
and short core resets"), with an empty build folder, from 16:57 until it was
stopped at 22:25 in the top's detailed route. Its tile is tile run 31 and
its top is top run 14. The RTL change adds three flops to each tile
(``ready_ack`` and its synchronizer) and two to the spine (the reset
pipelines' ``port_open``). The flow is that of ``b505545``, which no
``make signoff`` had run before. While the tile was in its global route, the
clone was moved on to ``75f8f4b`` for the bench's new tests, the top's
``[[mutants.keep]]`` entry, documents and records, none of them a file that
make builds a layout from, so that the tile's sign-off ran the new tests.

Tile run 31
===========

The tile came out worse than tile run 29 on nearly every layout figure,
from a wider clock tree. The tree's group balance ended at a spread of 81.3
ps at SS (placement estimate; 68.9 ps on tile run 29), its fourth round
wider than the third and taken back. At global route the flops spread over
97.5 ps at SS (72.8 ps on tile run 29), and the repair left setup at -52.3
ps and hold at -16.3 ps at FF. The threshold-voltage ECO brought setup to
+20.4 ps, and hold at FF stayed at -17.7 ps. The detailed route ended with
66 markers after 13 rounds.

.. code-block:: text

   cts: balance round 4, spread 93.9 ps, wider than 81.3: round 3 taken back
   slack: global_repaired setup SS -52.3 (tns -826.7), hold SS 17.0, hold FF -16.3
   slack: routed setup SS -57.0 (tns -1084.0), hold SS 8.0, hold FF -18.8
   slack: vt_eco setup SS 20.4, hold SS 8.0, hold FF -17.7

The tile's sign-off, run by make:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.010478 ns (at least 0), u_scan_path.u_unpacker.u_window0.low_line[191]$_DFF_P_/QN to u_scan_path.u_unpacker.u_window1.low_line[179]$_DFF_P_/SI; 3 of 20113 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 145.72 ps (at most 60), u_aggregator.g_bank[2].u_bank.entry_valid[83]$_SDFFE_PP0P_/CLK; 1 of 9769 pins over
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 19 pins over; worst _102999_/Y 0.3922 ns (at most 0.32), _083127_/A2 0.3654 ns (at most 0.32)
           fail slew/func/FF: 18 pins over; worst _083127_/A2 0.3827 ns (at most 0.32), _083086_/A2 0.3827 ns (at most 0.32)
   OPEN  lvs          6 of 7 items passed
   OPEN  routing      4 of 21 items passed
   SIGNOFF FAIL nma_tile (not signed off): 22 passed; failed: slack, clocks, electrical; open: routing, lvs

The bench, its gate-level runs (24 of 24, with the new reset tests),
coverage, mutants (29 of 30 and 19 of 20), equivalence, crossings (with
``ready_ack``), DRC, the supply drop and the port-register skew pass.

.. list-table::
   :header-rows: 1

   * - figure
     - tile run 29
     - tile run 31
   * - flop spread, balance estimate (SS)
     - 68.9 ps
     - 81.3 ps
   * - flop spread at global route (SS, FF)
     - 72.8, 64.2 ps
     - 97.5, 90.8 ps
   * - flop spread after the threshold-voltage ECO (SS, FF)
     - 73.8, 55.2 ps
     - 108.0, 89.4 ps
   * - repaired at global route (setup SS, hold FF)
     - -13.5, +10.1 ps
     - -52.3, -16.3 ps
   * - routed, then threshold-voltage ECO (setup SS, hold FF)
     - -5.8 / +15.1, +0.1 / +0.1 ps
     - -57.0 / +20.4, -18.8 / -17.7 ps
   * - sign-off setup, hold (FF)
     - +15.1, +5.2 ps
     - +20.4, -10.5 ps (3 endpoints)
   * - sign-off clock skew, port-register skew (SS)
     - 66.7, 37.3 ps
     - 100.4, 45.5 ps
   * - sign-off slew misses (SS, TT, FF)
     - none
     - 19, 17, 18 (worst 392.2 ps); one clock pin at 145.7 ps (TT)
   * - detailed route markers
     - 30
     - 66
   * - LVS shorts
     - 9
     - 15
   * - supply drop, worst rail
     - 0.693%
     - 0.534%
   * - hold buffers
     - 3,935 (2.88%)
     - 4,337 (3.16%)
   * - power (sign-off)
     - 34.52 mW
     - 34.66 mW

Of the 66 markers, 58 sit at x 125 to 140 um and y 30 to 40 um, around the
north-east corner of the line buffer's macro 2, where tile run 29 had 19 of
its 30. They are shorts and cut, end-of-line and metal spacing on M2 to M4
among the response registers' wires (``rsp_data_q``, ``read_data``,
``read_slot``) and the unpacker's clock leaves. The LVS shorts sit at the
markers. The three hold misses are scan links into the unpacker's window
registers, where the tree is widest, and the clock pin at 145.7 ps is one
leaf of bank 2. The slew misses are worse at FF than at SS, which a cell's
own drive would not give, and they have not been traced to their nets.

The two tiles' netlists differ by three flops, and by 78 cells in all
(67,685 against 67,763 at synthesis), so the placement, the tree's balance
and everything after them moved by chance. Tile run 29's spread of 72.8 ps
was itself never repeated at another thread count (design review R47).

.. image:: tile_run_31.png
   :width: 320
   :alt: routed tile of tile run 31

Top run 14
==========

Top run 14 was placed and globally routed on tile run 31's views. Its H-tree taps
the four tile pins within 1.4 ps at SS (0.8 ps at FF) at global route, and
the stations sit within -1.0 to +4.8 ps of the tiles' port registers at FF.
The two hold rounds at global route leave setup at -12.1 ps (top run 13:
+46.7 ps) and hold at +7.8 ps (SS) and +0.9 ps (FF), with 4,666 hold buffers
(6.78% of cell area), and one pin over the slew limit.

.. code-block:: text

   slack: global_repair setup SS 27.9 (tns 0.0), hold SS 10.9, hold FF 5.0
   slack: global_rerouted setup SS 29.7 (tns 0.0), hold SS 7.8, hold FF -16.4
   slack: global_repaired setup SS -12.1 (tns -38.9), hold SS 7.8, hold FF 0.9
   clocks: core_clk SS hierarchy: port registers and spine from 523.4 to 671.0 ps, spread 147.6 ps
   FAIL ring_clk branch ring is +27.9 ps off its target at FF (limit 10)

The insertion delay (671.0 ps at SS) and the spread across the hierarchy
(147.6 ps at SS) stay where top run 12 had them (670.6 and 143.8 ps in its
flat timing), and stay open.

The detailed route started at about 21:00 on six threads. Its first round took
about 40 minutes and ended with 25,095 markers, the next two with 6,024 and
5,494. The run was stopped at 22:25, at 60% of the fourth round (2,990
markers), so that the work could land. Top run 14 has no routed database, GDS or sign-off, and flat
timing, the scan shift simulations, the four-state simulation and the design
checks of this run did not start. The clone keeps the top's global-route
database, from which the detailed route can start again.

What this run settles
=====================

The reset repair passes the tile's sign-off function groups, its crossing
check and its equivalence check on the routed tile. It does not yet have a
routed top. The tile's layout figures fell back with a clock tree that came
out wider on a netlist that differs by three flops, which shows that tile
run 29's spread did not come from a stable cause. The next tile run needs a
tree balance that holds its spread when the placement moves, before the
routing hot spot at the line buffer's macro 2 can be judged again.
