=====================================================
make signoff at 18c07b3: tile run 29 and top run 12
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone at
``18c07b3``, with an empty build folder, from 17:50 to 20:55 (3 hours 5 minutes). Make ended with status 2, since
flat timing and both sign-off steps failed. It carries the
changes of "Tree builder's split and a second hold round" (the tile tree's
split of up to 90%, hold repaired last at global route with a second round
at both levels, and 10 ps more hold margin on the rank inputs) and those of
top runs 10 and 11 (the south ring source buffer, the padding search and
the fanout limit of 32). Its tile is tile run 29 and its top is top run 12.

The tile's sign-off, run by make, read SIGNOFF FAIL because three of its
pending rows had nothing left to cover:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 284 s
           fail pending/*: nothing fails under the pending row nma_tile:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 849 s
           fail pending/*: nothing fails under the pending row nma_tile:clocks: remove the row
   FAIL  electrical   13 of 14 items passed, 278 s
           fail pending/*: nothing fails under the pending row nma_tile:electrical: remove the row
   SIGNOFF FAIL nma_tile (not signed off): 22 passed; failed: slack, clocks, electrical; open: routing, lvs

The three rows were removed and the routing and LVS rows brought to tile
run 29's figures (commits ``629fbc0`` and ``2039ddd``, pending rows only).
The clone was moved on to ``2039ddd`` while the top was in its detailed
route, and the tile's sign-off ran again by hand with ``--record`` into the
same folder, before the top's sign-off started, so that the top's levels
item read it:

.. code-block:: text

   SIGNOFF OPEN nma_tile (not signed off): 25 passed; open: routing, lvs; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Tile run 29
===========

The tree's group balance ends at a spread of 68.9 ps at SS (placement
estimate) in four rounds, with 18 groups moved up a level and 108 delayed
in the first. The repair at global route inserts 663 hold buffers, and the
second round 134 more at 131 endpoints, which leaves 3,935 (2.88% of cell
area). The detailed route ends with 30 markers.

.. list-table::
   :header-rows: 1

   * - figure
     - tile run 28
     - tile run 29
   * - flop spread at global route (SS, FF)
     - 102.8, 86.5 ps
     - 72.8, 64.2 ps
   * - flop spread routed (SS, FF)
     - not read
     - 73.8, 55.2 ps
   * - insertion at global route, SS
     - 457.8 ps
     - 431.9 ps
   * - repaired at global route (setup SS, hold FF)
     - +0.4, -13.6 ps
     - -13.5, +10.1 ps
   * - routed, then threshold-voltage ECO (setup SS, hold FF)
     - -3.8 / +7.2, -17.6 / -9.5 ps
     - -5.8 / +15.1, +0.1 / +0.1 ps
   * - sign-off setup, hold (FF)
     - +7.2, -9.5 ps (29 endpoints)
     - +15.1, +5.2 ps
   * - sign-off clock skew, port-register skew
     - 98.3, 71.3 ps
     - 66.7, 37.3 ps
   * - sign-off slew misses
     - 1 pin (332.3 ps)
     - none
   * - detailed route markers
     - 45
     - 30
   * - LVS shorts
     - 10
     - 9
   * - supply drop, worst rail
     - 0.688%
     - 0.693%
   * - hold buffers
     - 3,968 (2.91%)
     - 3,935 (2.88%)
   * - power (sign-off)
     - 34.27 mW
     - 34.52 mW

Of the 30 markers, 19 sit at the north-east corner of the line buffer's
macro 2 (x 133.6 to 134.5 um, y 34.0 to 35.2 um), where the port band
meets it, 7 in the port band's south-east corner (32 on tile run 28), and
4 at the pin edges of bank 0's sum memory and the line buffer's macro 1.
The corner of macro 2 had none on tile run 28, so the cluster moved rather
than shrank. Why it gathers there has not been looked into. The LVS
shorts sit at the same markers.

The SRAM clock pins spread from 297.4 to 343.7 ps at SS once routed, as the
review foresaw (design review R42). The line buffer's macro 0 is clocked
at 280.0 ps at the tree stage against 315.8 ps for macro 2. No SRAM input
hold miss appears at sign-off.

.. image:: tile_run_29.png
   :width: 320
   :alt: routed tile of tile run 29

Top run 12
==========

.. list-table::
   :header-rows: 1

   * - figure
     - top run 10 (by hand)
     - top run 12
   * - global route, repaired (setup SS, hold SS, hold FF)
     - +10.2, +3.7, -5.6 ps
     - +46.8, -0.2, +5.0 ps
   * - hold buffers at global route (first round, second round)
     - 17
     - 56, 66
   * - routed, then threshold-voltage ECO (setup SS, hold FF)
     - -31.4 / +37.3, -15.7 / -15.7 ps
     - -52.1 / +22.7, -6.6 / +1.7 ps
   * - detailed route markers
     - 0
     - 1
   * - sign-off hold
     - -5.8 ps (SS), -15.5 ps (FF, 11 endpoints)
     - passes
   * - sign-off slew misses (SS, TT, FF)
     - 101, 3, 2 (worst 385.5 ps)
     - 97, 20, 15 (worst 367.4 ps)
   * - hold buffers
     - 3,622 (5.36%)
     - 3,551 (5.20%)
   * - tile's Liberty tree at SS
     - 381.2 ps
     - 355.1 ps
   * - spine insertion at SS, tree stage
     - 670.7 ps
     - 664.5 ps

The rank inputs meet hold at sign-off. The worst hold path after the ECO is
``rk0_rsp_data[170]`` into its spare register at +1.7 ps at FF. The one
detailed-route marker is an M6 spacing between ``clknet_0`` of the
crossbar's answer 3 response gate and the keep-out's obstruction on its east
edge, at (198.8, 147.3) um.

The tile's tree came down by 26 ps, but the spine's insertion stayed: the
stations are padded to the tile's pin plus its port registers' latency, and
the spine's latest register, not the tile, sets the insertion. At the tree
stage the tile's port registers stand at 600.6 ps at SS and the spine's
latest register at 664.5 ps.

The top's sign-off, run by make, read SIGNOFF FAIL:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 404 s
           fail pending/*: nothing fails under the pending row nma_top:slack: remove the row
   FAIL  routing      5 of 6 items passed, 1718 s
           fail rules/Metal_Spacing/M6: 1 in build/signoff/nma_top/routing/violations.txt: clknet_0_u_crossbar.g_answer[3].u_response_gate.gated_clk and obstruction: ... at 198.819 147.296 um
   FAIL  drc          3 of 4 items passed, 2244 s
           fail pending/*: nothing fails under the pending row nma_top:drc: remove the row
   OPEN  electrical   7 of 13 items passed, 402 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL nma_top (not signed off): 23 passed; failed: routing, drc, slack; open: electrical, levels

Hold, DRC (the tile's own markers no longer show in the top's GDS), LVS,
clocks and the supply drop pass: setup +22.7 ps, hold +4.9 ps at SS and
+1.7 ps at FF, drop 2.130% on the worst rail against 2.25%, power 148.07 mW,
port-register skew 42.5 ps. The stale slack and DRC rows were removed, and a
routing row for the one marker was added (commits ``a8c2cf8`` and
``352603a``, pending rows only), and the top's sign-off ran again by hand
into a folder of its own, without ``--record``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 735 s
   OPEN  routing      5 of 6 items passed, 2056 s
   PASS  drc          3 of 3 items passed, 2796 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN nma_top (not signed off): 26 passed; open: routing, electrical, levels

The rows of runs/signoff.csv for both levels come from the runs with
``--record``: make's for the top, and the tile's rerun.

Flat timing fails 42 lines (44 on top run 10):

.. list-table::
   :header-rows: 1

   * - figure
     - top run 10
     - top run 12
   * - setup at SS
     - -30.3 ps
     - +16.5 ps (passes)
   * - core_clk hold (SS, FF)
     - -55.3, -38.2 ps
     - -43.0 ps (``scan_in[57]`` into a crossbar read FIFO entry), -20.7 ps (rank inputs)
   * - ring_clk hold (SS, FF)
     - -0.4, -3.5 ps
     - -0.2, -1.5 ps
   * - tile to station hold (SS, FF)
     - down to -7.7, -7.4 ps
     - down to -7.1, -4.2 ps
   * - core_rst_n into the tiles at SS
     - up to 350.6 ps (NW), against 300
     - 253.0 to 294.9 ps (passes)
   * - insertion at SS, skew at SS and FF
     - 670.6, 142.2, 90.9 ps
     - 670.6, 143.8, 85.8 ps
   * - rd and wr output least delays at FF
     - down to -36.8 ps, against -15
     - down to -34.6 ps
   * - scan budgets at SS
     - up to 2,232.8 ps, against 2,000
     - up to 2,237.2 ps
   * - tap spread (SS, FF)
     - 3.2, 2.1 ps
     - 2.4, 1.2 ps
   * - stations against the tiles' port registers at FF
     - -9.4 to +3.9 ps
     - -6.1 to +1.9 ps

Flat timing reads the rank inputs' hold 22 ps worse than the top's
sign-off, because its budget counts from a register chosen among every flop
of the hierarchy. The core reset's budget passes without a change aimed at
it. On top run 12 the placement's repair put a BUFx2 (``place7244``) between
the NW branch's INVx1 and the tile pin, where top run 10's INVx1 drove the
pin and four other loads over about 50 um. The inverters of the other three
branches are still INVx1 under three to five loads, so the budget holds by
the placement's choice and not by a rule.

.. image:: top_run_12.png
   :width: 320
   :alt: routed top of top run 12
