========================================
Release 1.0: make signoff at 63d3a22
========================================

Release 1.0 rests on one ``make signoff SIGNOFF_FLAGS=--record``. It ran
from a clean clone at ``63d3a22``, with an empty build folder and a HOME of
its own, from 01:41 to 04:27 (2 hours 46 minutes). Its tile is tile run 24
and its top is top run 7. While it ran, the clone was moved on three times,
to ``4545a5b``, ``2eabbe8`` and ``37330c8``. These commits change only the
pending rows and documents, which no layout stage reads, so a clean
``make signoff`` at the last of them builds the same files. The first move
came before any sign-off step, and the third before the top's sign-off.

Three steps were run again by hand in the same build folder:

* The tile's sign-off command read FAIL only because nothing failed under
  the pending row ``nma_tile:slack`` (tile run 24 meets setup and hold). The
  row was removed (``2eabbe8``), and a second whole run with ``--record``
  read OPEN.
* The top's sign-off command ran out of memory and was stopped by the
  kernel, since the release runs and a tile experiment ran beside it. It was
  run again alone with ``--record``.
* The release bars (``signoff run NAME.toml --release``) ran once for each
  level, beside the second runs.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - level
     - sign-off command
     - release bars
   * - ``nma_tile``
     - SIGNOFF OPEN: 23 passed; open: routing, ir, lvs, electrical
     - SIGNOFF FAIL: 24 passed; failed: routing, ir, lvs, electrical
   * - ``nma_top``
     - SIGNOFF FAIL: 23 passed; failed: routing; open: slack, clocks, electrical, levels
     - SIGNOFF FAIL: 23 passed; failed: routing, slack, clocks, electrical, levels, record

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tile to GDS and views, top to GDS
     - pass
   * - tile scan shift (final database, 12 chains in leaf order)
     - pass
   * - top scan shift (final databases, all 60 chains, Icarus, 1,380 s)
     - pass
   * - four-state reset simulation
     - pass
   * - design checks (cells, hold buffers, SLVT share, keep-out, tile
       layers, floorplans)
     - pass
   * - flat timing
     - FAIL, 28 lines (below)

Tile run 24
===========

Tile run 24 is the flow of tile run 23 and reproduces it to the figure:
3,607 hold buffers (2.67%), 61 markers after round 12, setup +17.2 ps and
hold +8.5 ps (SS) and +3.8 ps (FF) after the threshold-voltage ECO. The
sign-off command reads setup +17.2 ps and hold +4.2 ps, and the clock
checks pass. The items left open:

* routing: 61 markers, 44 at the upper pin corner of bank 0's sum memory
  and 16 at the line buffer's pin edges
* LVS: 14 shorts, at the same places (one clock leaf net, VDD and VSS among
  the nets)
* electrical: 85 pins over the 320 ps slew limit at SS, worst 406.7 ps, the
  121 loads of one net (``net7701``, a BUFx10), after the timing repair at
  global route had changed the loads' flavours and sizes
* IR: VDD 0.969% against 0.75%, at ``u_aggregator.u_dispatch.update_sum[8]``
  (60.4, 126.6 um)

The layout is the one pictured in ``tile_run_23.png``, which the release
build's own picture matches byte for byte.

Top run 7
=========

.. list-table::
   :header-rows: 1

   * - figure
     - top run 6 (make signoff at 00e5df2)
     - top run 7 (release 1.0)
   * - tree, repaired: hold buffers
     - 3,945 (5.83%)
     - 3,830 (5.69%)
   * - detailed route
     - 0 markers
     - 1 marker
   * - after the threshold-voltage ECO: setup SS, hold SS, hold FF
     - +41.2, -16.1, -15.5 ps
     - +30.6, +7.5, -4.6 ps
   * - sign-off: hold
     - -16.2 ps at SS, -15.8 ps at FF
     - met at SS; -4.6 ps at FF (7 endpoints, station to crossbar write FIFO)
   * - sign-off: slew pins over 320 ps at SS
     - 901 (worst 490.7 ps)
     - 365 (worst 466.2 ps)
   * - flat timing: insertion at SS; skew at SS and FF
     - 690.6; 169.3 and 96.1 ps
     - 670.8; 157.7 and 85.3 ps
   * - flat timing: setup SS, hold SS and FF
     - -11.0, -60.3, -28.1 ps
     - -5.9, -26.0, -15.0 ps
   * - flat timing: tap spread at SS
     - 8.1 ps
     - 3.2 ps
   * - flat timing: stations against the port registers at FF
     -
     - -7.5 to +1.0 ps (within 10)
   * - tiles' ``core_rst_n`` budget at SS (300 ps)
     - 265.1 to 330.0 ps
     - 269.0 to 434.6 ps

The H-tree report of the final stage (``build/top/reports/final_htree.rpt``,
written by ``scripts/htree_report.tcl``) reads::

   core_clk: tile latency at the port registers 309.0 ps SS, 203.3 ps FF
     tile       pin SS     pin FF
     ne          230.2      153.2
     nw          232.3      155.4
     se          229.8      153.2
     sw          232.9      156.2
     spread SS 3.1 ps (mean 231.3)
     spread FF 3.0 ps (mean 154.5)
     branch  flops         SS  target SS         FF  target FF    miss FF
     sw        490      568.5      542.0      353.2      359.5       -6.3
     se        490      562.7      538.8      348.8      356.5       -7.8
     nw        490      580.8      541.3      359.5      358.7       +0.8
     ne        490      566.9      539.2      350.4      356.5       -6.1
   ring_clk: tile latency at the port registers 106.1 ps SS, 68.5 ps FF
     spread SS 6.7 ps (mean 183.8)
     spread FF 6.3 ps (mean 120.5)
     branch  flops         SS  target SS         FF  target FF    miss FF
     ring      151      286.8      289.9      182.0      189.0       -7.0

The stations are balanced at FF and come 23.9 to 39.5 ps late at SS, as on
the runs before. The spine's flops reach 670.8 ps at SS, so insertion and
skew at SS stay open.

Flat timing failed 28 lines. Functional mode:

* setup -5.9 ps and hold -26.0 ps at SS, hold -15.0 ps at FF
* hold -7.7 ps at SS from ``u_tile_nw`` into its station
* the ``core_rst_n`` budget at three tiles
* insertion 670.8 ps and skew 157.7 ps at SS
* at FF, ``rsp_*`` least delays of 11.9 and 12.0 ps against 15, and
  ``wr_*`` outputs down to -23.5 ps against -15

Shift mode:

* hold -21.5 ps at SS and -3.7 ps at FF
* the ``core_rst_n`` budget
* the scan ports' 2,000 ps budgets, read 2,114.0 to 2,266.0 ps at SS
* ``wack_count*`` at 13.4 ps at FF

The tile port budgets, with their figures in both modes, are in the
integration notes.

The top's sign-off command reads::

   SIGNOFF FAIL nma_top (not signed off): 23 passed; failed: routing; open:
   slack, clocks, electrical, levels

Its DRC, LVS and supply drop pass (IR 2.112% against 2.25%). The routing
check fails on the detailed route's one marker, an M6 spacing between the
clock leaf net of ``u_crossbar.g_answer[2].u_response_gate`` and an
obstruction at (198.8, 142.9 um), which no pending row named. Hold misses
by 4.6 ps at FF at 7 endpoints, from ``u_station_se.spine_wr_req_mask[12]``
into ``u_crossbar.g_tile[1].u_write_fifo``. The clock check finds 12 clock
pins over 60 ps of slew at TT, up to 229.3 ps at the ring reset's branch
flops, and ``u_irq.irq_q`` 68.7 ps off the port registers' mean at SS
against 62.5.

Under the release bars the top read SIGNOFF FAIL on routing, slack, clocks,
electrical, levels and record. The record item failed because the release
run read ``runs/signoff.csv`` before the second run beside it wrote the
top's row.

The hand-off ran in the release build afterwards. ``make handoff`` wrote
every view of both levels with its manifest, including the TT parasitics,
which it extracts again from each final database. Its top half ran here
for the first time.

The routing ECO was started twice on tile run 22's database, with two
threads. It inserted 2 hold buffers and routed 4 nets again. The first
start read 0 violations at 10% and 20% of the first round, then stopped
with ``DRT-1231`` on a scan-enable pin of an untouched net (``net2725``).
The second start, which would give that net new wires, was stopped by the
kernel for memory during pin access. So the ECO has not yet been shown to
leave the untouched routing as it was.

The layout picture is ``top_run_7.png``.
