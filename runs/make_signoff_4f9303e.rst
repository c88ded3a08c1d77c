=====================================================
make signoff at 4f9303e: tile run 31 and top run 14
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone at
``4f9303e``, the reset repair ("Reset repair: pulses without a clock edge,
and short core resets"), with an empty build folder, from 16:57 until it was
stopped at 22:25 in the top's detailed route. In the next session the same
clone went on from the top's global-route database: the top's later stages,
its sign-off, the scan shift and four-state simulations, flat timing and the
design checks ran by their make targets, and the tile's sign-off ran once
more by hand with the pending rows that the first run had led to. Its tile
is tile run 31 and its top is top run 14. The RTL change adds three flops to each tile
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
leaf of bank 2. Traced on the final database in the next session, 17 of the
19 slew pins at SS are OA222 inputs on one net, ``net8155``, which a
BUFx10 that the placement's repair inserted (``place8155``) drives into 38
loads over a box of 38 x 29 um. The other two are the outputs of the INVx1
cells that drive ``rsp_data_q[147]`` and ``rsp_data_q[128]``, one load
each. Why the misses are worse at FF than at SS was not looked into.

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

The first detailed route started at about 21:00 on six threads. Its first
round took about 40 minutes and ended with 25,095 markers, the next two with
6,024 and 5,494, and it was stopped at 22:25, at 60% of the fourth round
(2,990 markers). Started again from the global-route database at 00:12 the
next day, on the same six cores and threads, its rounds gave the same counts
(25,095, 6,024, 5,494), then 337, 72, 28, 24, 16, 10, 6, 6 and 0: the
detailed route ended after 12 rounds in 1 h 28 min with no marker.

.. code-block:: text

   slack: routed setup SS -66.0 (tns -1338.3), hold SS 10.3, hold FF -7.3
   vt_swap: setup round 1, 322 cells faster, setup 35.2 ps
   vt_swap: hold round 1, 172 cells slower (0 put back for setup), hold 0.1 ps, setup 35.2 ps
   slack: final setup SS 35.2 (tns 0.0), hold SS 10.3, hold FF 0.1
   clocks: core_clk SS tiles: pins 230.2 to 235.2 ps, latest register 617.8 ps (Liberty tree 382.6 ps), port registers 557.1 ps
   clocks: core_clk SS hierarchy: port registers and spine from 552.1 to 705.6 ps, spread 153.5 ps
   clocks: FAIL core_clk SS insertion 705.6 ps is over 600 ps

The routed H-tree is slower than its global-route estimate: the tile pins
moved from 201.5 to 202.9 ps at SS to 230.2 to 235.2 ps, and the spine's
latest register from 671.0 to 705.6 ps. The ring branch, which the tree
report had put 27.9 ps late at FF at global route, ends 9.5 ps late.

Flat timing of both final netlists with their parasitics (``make
flat-timing``) fails 45 lines:

.. code-block:: text

   func SS hold core_clk to core_clk -22.9 ps (scan_in[57] into a crossbar read FIFO entry)
   func FF hold core_clk to core_clk -29.4 ps (rk0_rsp_tag[1] into u_rank0.u_response.spare_data[257])
   func SS hold ring_clk to ring_clk -2.1 ps (ring_in_data[2]), -1.2 ps at FF
   func SS hold u_tile_se to u_station_se -6.0 ps (three tiles' links, -1.0 to -6.0 ps; -1.2 ps at FF)
   func SS core_rst_n input max budget 330.3 ps at u_tile_sw, 322.5 at u_tile_se (275.6 and 283.7 in the north)
   func SS core_clk insertion to the latest of 46098 flops 705.6 ps, at most 600
   func SS core_clk skew across the hierarchy 182.5 ps (122.4 ps at FF), at most 100
   func FF rd_* and wr_* output min budgets down to -34.8 ps (wr_req_addr[27], u_tile_ne), at least -15
   shift SS scan_* budgets up to 2,254.6 ps, at most 2,000; shift FF scan_in[9] 5.9 ps, at least 15

Setup passes in all four sessions (+6.4 ps at SS in functional mode). The
core_clk taps spread 5.2 ps at SS (249.3 to 254.5 ps) and 3.7 ps at FF. The
``core_rst_n`` budget, which top run 12 met (253.0 to 294.9 ps), is missed
again at the two southern tiles; why the reset's branches moved has not
been looked into.

The design checks pass 75 of 75, the keep-out with no shape or cell in its
box. Scan shift passes through both final netlists: the tile's 12 chains
(628 to 831 flops) and the top's 60, whose spine chains hold 866 or 867
flops on ``core_clk`` and 142 on ``ring_clk``. The four-state reset
simulation of the synthesized netlists passes. ``make handoff`` collected
every view from this layout, with its manifest.

The top's sign-off, run by make (``signoff-top``, with ``--record``) after
the pending rows had been brought to this run:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 35 pins over; worst place5165/A 0.3897 ns (at most 0.32), _29939_/Y 0.3771 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -9.6e-05 ns (at least 0), rk0_rsp_tag[1] to u_rank0.u_response.spare_data[257]$_DFF_P_/D; 1 of 20634 endpoints miss
   OPEN  levels       0 of 1 items passed
           fail nma_tile: build/signoff/nma_tile/report.json says FAIL
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 4886 s
   SIGNOFF OPEN nma_top (not signed off): 25 passed; open: slack, electrical, levels

Routing, DRC, LVS, the supply drop (VDD 1.91%, VSS 2.14%, against 2.25%),
the clock checks (port-register skew 57.4 ps), power (148.74 mW, each tile
counted with its own 34.66 mW), mutants and the rest pass. Setup is +35.2
ps at SS. The one hold miss is the rank input that flat timing also finds,
29.4 ps short there: its path holds the input port, a hold buffer
(HB4xp67) and a wire buffer (BUFx12f), both RVT, so the threshold-voltage
ECO, which its own timer put at +0.1 ps, had no slower flavour left. The
slew misses are at SS alone. Traced on the final database after the run,
the 35 pins lie on 16 nets, each driven by a small cell in the spine or the rank strip:
OAI21x1 and INVx1 gates of the crossbar's answer data and the ranks' request
data, BUFx2 cells from the placement's repair on wires of 139 and 156 um,
and the QN of rank and station registers on wires of up to 100 um.

The tile's sign-off in make read SIGNOFF FAIL, because its failing items had
no pending rows yet. Run again by hand on the same database with those rows
(``signoff run signoff/nma_tile.toml --record``, in a folder of its own), it
read the same figures and ``SIGNOFF OPEN nma_tile (not signed off): 22
passed; open: routing, lvs, slack, clocks, electrical``. The top's levels
group had read the first run's report.


.. image:: top_run_14.png
   :width: 320
   :alt: routed top of top run 14

What this run settles
=====================

The reset repair is laid out at both levels and through the sign-off command
at each. Neither level is signed off. The tile reads SIGNOFF OPEN on
routing, LVS, hold, one clock pin and slew, which all come with a clock tree
that came out wider than tile run 29's on a netlist that differs by three
flops, so tile run 29's spread did not come from a stable cause. The top
reads SIGNOFF OPEN on 0.1 ps of hold at one rank input, 35 slew pins and the
tile's verdict; its detailed route ended clean and its DRC, LVS and supply
drop pass. The top's clock targets moved further away: the routed H-tree is
slower than the global route's estimate, and insertion reads 705.6 ps. The
next tile run needs a tree balance that holds its spread when the placement
moves, and the top needs the H-tree's routed delay at the tree stage.
