====================================================
Tile run 23: scan chains ordered by leaf net
====================================================

Tile run 23 is tile run 20's flow with one change in the clock-tree stage:
after the tree, the group balance and the SRAM branch, each scan chain is
ordered again so that the flops on one leaf net follow each other
(``2b16e0c``). It started from the stitched placement that runs 20 and 21
share, on cores 7 to 14 with eight threads: tree 00:45, global route 00:53,
detailed route 00:59 to 01:34, final database 01:39. Tile run 22, the tile of
the ``make signoff`` run at ``00e5df2``, reproduces run 20 exactly (7,861 hold
buffers, 159 markers, setup +16.6 ps and hold -1.8 ps at FF after the
threshold-voltage ECO), so it is the baseline here.

Cause
=====

Of run 20's 7,861 hold buffers, 5,292 sat on scan links, from one flop's QN
to the next flop's SI. Only 869 of the 9,751 links in run 21's routed tile
had a capturing flop clocked more than 5 ps after the launching one, yet
3,254 buffers sat on links within 5 ps. The hold report of one such link
shows why::

   190.0 ^ u_aggregator.g_bank[0].u_bank.write_key_data[56]$_DFF_P_/CLK
    30.2 v .../QN (SDFHx1_ASAP7_75t_L)
    15.2 v hold17159/Y   11.4 v hold11918/Y   11.5 v hold17160/Y
   220.3 ^ u_aggregator.g_bank[0].u_bank.key_recent$_SDFF_PP0_/CLK
    10.0   clock uncertainty
     0.0   clock reconvergence pessimism
    23.4   slack (MET)

The launching flop sits on a gated branch and the capturing one on the free
tree, so the two clock paths part at the root. With no common path, the 5%
derates cost about 20 ps at FF on a link whose late arrivals agree, and the
chains, stitched by place, cross from branch to branch at almost every link.

Fix
===

The chains keep their flops and their places in the chain plan, and only the
order inside each chain changes. The flops of one leaf net are linked in
their place order, and the leaf nets come in the order in which the placed
chain first reached them. Each chain passes 76 to 154 leaf nets, and 6,253
links changed. The stage writes the new order to ``build/tile/chains.txt``,
which the shift simulations of the final databases now read.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 22 (place order, as run 20)
     - run 23 (leaf order)
   * - tree, repaired (setup SS, hold SS, hold FF)
     - +54.3, +10.0, +6.8 ps; 6,911 hold buffers (4.99%)
     - +53.7, +10.0, +6.8 ps; 3,150 hold buffers (2.34%)
   * - global route, before and after repair
     - -71.1 / +0.8 ps setup; -38.0 / -4.5 ps hold at FF
     - -59.7 / -41.3 ps setup (tns -333.3); -19.9 / -4.6 ps hold at FF
   * - hold buffers after global route: all, on scan links, in the east
       strip below y 75 um
     - 7,861 (5.64%), 5,292, 1,604
     - 3,607 (2.67%), 1,102, 1,347
   * - utilization after global route
     - 59%
     - 57%
   * - detailed route: markers after round 12, wire length
     - 159 (127 in the port band's south-east corner), 505.7 mm
     - 61 (1 in that corner; 44 at bank 0's sum memory, 16 at the line
       buffer's pin edges), 516.3 mm
   * - routed, extracted (setup SS, hold SS, hold FF)
     - -9.2 (tns -165.6), +1.2, -9.7 ps
     - -21.5 (tns -117.6), +8.5, -3.9 ps
   * - threshold-voltage ECO
     - 406 faster, 145 slower: +16.6, +8.0, -1.8 ps
     - 278 faster, 95 slower: +17.2, +8.5, +3.8 ps
   * - routed clocks at SS (FF): insertion, spread
     - 427.0, 94.7 ps (284.8, 87.8)
     - 414.3, 89.6 ps (273.4, 80.9)

The order halved the hold buffers and took the port band's corner from 127
markers to 1, and hold at FF is met after the threshold-voltage ECO. The
remaining markers moved to the upper pin corner of bank 0's sum memory (x 36
to 37 um, y 63 to 64 um), which has no soft blockage, and to the mouth of the
line buffer's east gap. Setup after the repair at global route was worse
than run 22's (-41.3 ps on the unpacker's ``phase`` fan-out) but met after
the threshold-voltage ECO.

Not checked on this run: the sign-off command, the views, LVS, the shift
simulation of the reordered chains and the supply drop. These come with the
tile of the next ``make signoff`` run, at the commit that carries the order.
The layout picture is ``tile_run_23.png``.
