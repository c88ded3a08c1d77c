=======================================================================
Top runs 10 and 11: the south ring source, padding search and fanout 32
=======================================================================

Top runs 10 and 11 start from top run 9's placed and stitched database
(tile run 28's views) and change three things in the tree and route
stages. Both ran by hand in worktrees, outside make, with six threads, and
their sign-off and the project's own checks ran by hand too.

* The south ring branch (the ring reset's branch flops for the south tiles)
  gets a source buffer of its own, ``csrc_ring_clk_south``, beside the ring
  H's center, in place of a tap on the ring trunk's last net. On top run 8
  that tap's wire ran about 140 um south from the trunk's middle, the
  tiles' ring pins came 35 ps later at SS, and the ring branch's padding
  followed them. Flat timing then read ``ring_clk`` hold at -21.3 ps at SS,
  from ``ring_in_data`` into the ring master (design review R30, R32).
* The padding loop takes the nearest other mix of coarse and fine pads when
  the split gives the present padding again. On top run 8 the rule that a
  chain of coarse pads ends in a fine one held the spine south gates at 2 +
  1 pads for eight rounds (R31, R34).
* The repair at global route splits nets of more than 32 loads, in place of
  64. Of top run 8's 175 slew misses at SS, 58 sat on three south strip nets
  of 47 to 60 loads, whose routed wire added up to 111 ps from the driver to
  the far pins (R37, R38).

Top run 11 also moves the global-route hold repair after the second slew
repair and raises its margin from 5 to 20 ps. From the repair to the
extracted database, hold at FF fell by 12.6 ps on top run 8 (+5.0 to -7.6
ps) and by 21.3 ps on top run 10 (+5.5 to -15.7 ps).

A try with a wire limit of 50 um in the repair, for the rank response flops
that drive 55 to 125 um alone, kept the repair on one core for more than 15
minutes, and was stopped and taken out.

Tree stage
==========

The same changes ran first at the tree stage on tile run 26's views, where
the ring spine's registers came 50 ps earlier at SS (mean 346.1 ps against
396.2 ps on top run 8). On tile run 28's views:

.. list-table::
   :header-rows: 1

   * - figure (tree stage)
     - top run 9
     - top run 10
   * - tiles' ring pins at SS
     - 256.6 to 259.5 ps
     - 226.3 to 229.2 ps
   * - ring spine registers at SS (mean, insertion)
     - 396.7, 400.0 ps
     - 347.7, 350.7 ps
   * - ring hierarchy spread at SS
     - 36.3 ps
     - 17.3 ps
   * - core_clk spine insertion at SS
     - 670.7 ps
     - 670.7 ps
   * - ring branch against its target at FF, global route
     - +47.0 ps
     - +26.9 ps
   * - ring branch against its target at FF, routed
     - +25.7 ps
     - +10.3 ps

The south ring branch still does not settle. It swings between 1 + 3 and 1
+ 4 pads from round 3 to round 10, since one fine pad moves it by 11 to 14
ps against its aim while the settling band is 10 ps wide (R35). The padding
search runs on the starting pad figures, 28.0 and 12.5 ps, where the rounds
measured about 31.5 and 9.7 ps (R34). Both stay open.

Top run 10
==========

.. list-table::
   :header-rows: 1

   * - figure
     - top run 9
     - top run 10
   * - global route, repaired (setup SS, hold FF)
     - +15.2, -10.8 ps
     - +10.2, -5.6 ps
   * - first repair at global route (fanout and slew)
     - 48 fanout misses, 482 buffers in 266 nets
     - 222 fanout misses, 785 buffers in 427 nets
   * - routed, then threshold-voltage ECO (setup SS, hold FF)
     - -42.9 / +13.5, -13.7 / -13.7 ps
     - -31.4 / +37.3, -15.7 / -15.7 ps
   * - detailed route markers
     - 0
     - 0
   * - sign-off hold (SS, FF)
     - -0.5 ps, -14.4 ps at 4 endpoints
     - -5.8 ps, -15.5 ps at 11 endpoints
   * - sign-off slew misses (SS, TT, FF)
     - 161, 43, 44 (worst 448.2 ps)
     - 101, 3, 2 (worst 385.5 ps)
   * - sign-off DRC
     - 8 markers (M4.S.2), the tile's own
     - the same 8
   * - sign-off LVS, routing, clocks
     - pass
     - pass

The worst hold miss is the same path in both runs,
``rk0_rsp_data[87]`` into ``u_rank0.u_response.spare_data[87]``. Its capture
register's clock arrives 60.6 ps after the clock network delay that the
input's budget counts from (402.2 against 341.6 ps at FF), and the data path
holds one BUFx2 hold buffer and one BUFx12f buffer from an earlier repair.
The threshold-voltage ECO slowed 343 cells for hold and left this path
where it was.

The first sign-off run of top run 10 found no run of the tile in its build
folder, so it counted no power for the tiles (9.9 mW in all), and its drop
and levels figures left them out. Top run 8's sign-off had the same gap,
which is why it read 0.349% of drop. Power, drop and levels ran again with
the tile's sign-off output in place (see the end of this record).

Flat timing of top run 10 fails 44 lines (45 on top run 9):

.. list-table::
   :header-rows: 1

   * - figure
     - top run 9
     - top run 10
   * - setup at SS
     - -20.4 ps
     - -30.3 ps
   * - core_clk hold (SS, FF)
     - -39.3, -31.4 ps
     - -55.3, -38.2 ps (the same rank input)
   * - ring_clk hold (SS, FF)
     - -24.6, -12.2 ps
     - -0.4, -3.5 ps
   * - tile to station hold at SS
     - down to -8.4 ps
     - down to -7.7 ps
   * - core_rst_n into the NW tile at SS
     - 342.5 ps
     - 350.6 ps, against 300
   * - insertion at SS, skew at SS
     - 663.6, 134.3 ps
     - 670.6, 142.2 ps
   * - rd and wr output least delays at FF
     - down to -36.7 ps
     - down to -36.8 ps, against -15
   * - scan budgets at SS
     - up to 2,223.8 ps
     - up to 2,232.8 ps, against 2,000

The ring hold, the reason for the source buffer, comes within 3.5 ps. The
fanout limit took 60 of the slew misses at SS and nearly all at TT and FF.
The rank input's hold got worse, and so did the core hold lines that it
sets.

Top run 11
==========

Top run 11 started from top run 10's tree-stage database with the hold
repair moved after the second slew repair and its margin at 20 ps. The
repair found 7,501 endpoints within the margin and brought hold at FF from
-8.6 ps to +12.6 ps (RSZ-0064: not all within the margin), with 21 hold
buffers reported and 0.7% more cell area. The legalization that follows
then moved cells by up to 25.9 um and raised the wire length estimate by 9%
(1% on top run 10), over 44,324 cells against 37,721. The stage had run for
70 minutes, against 8 on top run 10, when it was stopped in its incremental
global route. Where the extra cells came from was not looked into. The
flow keeps the hold repair where it was, with 5 ps of margin, and the rank
input's hold stays open.

What was not run
================

Neither run went through ``make``, and neither top's GDS was judged by a
``make signoff``. The first sign-off run of top run 10 had no run of the
tile in its build folder. Its power, drop and levels groups ran again with
tile run 28's sign-off output in place: power 146.98 mW, drop 1.890% (VDD)
and 2.115% (VSS), both under 2.25%, and levels open because the tile's own
verdict is OPEN. Its record item failed against the figures of top run 8.
The routing ECO was not tried at the top.
