======================================================
Top tree and global-route repair, rebuilt on top run 7
======================================================

Top run 7 (release 1.0) ended with hold at -4.6 ps at FF, 365 slew pins at
SS, 12 clock pins over 60 ps of slew and one port register over the port
skew. Its tree stage and its global route were run again on its own
databases (the stitched placement and the tree, with the release tile's
views), each change on its own, before any of them went into a full top run.
All figures here are the stages' own, on placement or global-route
estimates. None of these databases was routed in detail or signed off.

Causes
======

Hold and slew were left to the detailed route. The top had no repair at
global route, so the route stage started at -24.6 ps of hold at FF, and the
ECO after routing can only swap threshold voltages. The slew misses sat on
two wide nets (105 and 74 loads under one BUFx10 each, 126 of the 365 pins)
and on long wires from single flops and gates between the ranks and the
crossbar.

The 12 clock pins were the ring reset's branch flops for the south tiles.
They sit by those tiles' ring pins, about 140 um south of the ring master,
but shared a branch with it, and the tree builder hung them on leaf nets
from the north (122 um of wire). The port register was ``u_irq.irq_q``, at
the spine's north end, two tree levels higher than the rest of its branch
(511.2 ps against a mean of about 580 ps at SS after routing).

The spine branches came late at SS. Every branch is padded at FF to the same
target, and delay cells grow more from FF to SS than the tile's wire-heavy
path. The spine south branch, fed from the trunk's first net, needed 8
coarse pads and came 61.2 ps later at SS than at FF against its target. The
tile's ``core_rst_n`` budget at ``u_tile_sw`` read 434.6 ps against 300 in
flat timing, because its branch flop was on that branch (634.8 ps of clock,
the stations at 562 to 580 ps), behind a 109 ps hold buffer and an INVx1.

Fixes
=====

The global-route stage now repairs slew, load, setup (20 ps margin) and hold
(5 ps margin, with the kit's hold buffers) on an incremental route, then
slew and load once more, because the fanout repair left BUFx2 buffers with
64 loads at 460 ps. The margins come from top run 7: setup lost 18 ps from
global route to extraction and hold gained 10 ps at FF. The clock nets other
than the H-tree's stay clock nets for the repair. Switched to signals around
it, the repair read them with other parasitics and left -24.6 ps unchanged.

The tree stage changes the branches:

- each tile's core reset branch flop joins that tile's station branch;
- the interrupt registers and the ring registers south of the keep-out get
  branches of their own;
- the spine's core_clk branches are fed by a source buffer of their own
  beside the H's center buffer, from the trunk's last net;
- the south ring branch is fed from the ring trunk's last net;
- a measured pad delay outside half to twice its guess is dropped, and a
  chain of coarse pads ends in a fine pad.

The design review of the branch change (R29 to R31) asked for the last three
items. Fed from the bar itself, the spine branches loaded it from 28.0 to
58.1 fF and put the tile pins 9.4 ps later at SS (R29). A pad delay read as
1.5 ps once made the loop ask for 15 fine pads, and the NW station's gated
branch swung by 105 to 140 ps from round to round.

Figures
=======

Tree stage on top run 7's stitched placement, placement estimate:

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - top run 7
     - branches from the bar
     - own spine source
   * - tile clock pins, mean
     - 280.2 ps
     - 289.6 ps
     - 271.3 to 274.2 ps
   * - spine insertion, spread
     - 679.1, 82.3 ps
     - 664.3, 56.7 ps
     - 645.7, 57.5 ps
   * - tiles' latest register (Liberty tree)
     - 634.4 ps
     - 643.0 ps
     - 626.1 ps
   * - port registers and spine, spread (SS, FF)
     - 92.2, 33.7 ps
     - 67.1, 31.7 ps
     - 65.4, 34.6 ps
   * - ring spine spread
     - 56.3 ps
     - 12.2 ps
     - 27.9 ps
   * - after repair: setup, hold SS, hold FF
     - +21.1, +10.7, +7.4 ps
     - +102.3, +11.2, +7.7 ps
     - +48.9, +11.1, +7.8 ps
   * - hold buffers
     - 3,830
     - 3,515
     - 3,608

The ring's tile pins moved from 221.1 to 256.1 ps at SS with the south ring
branch on the trunk's last net. The ring's ports have 2 ns budgets and its
port skew limit is 200 ps, so this was accepted.

Global route with repair, on the tree of the middle column (branches from
the bar):

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - after repair
   * - setup SS, hold SS, hold FF
     - +74.2, +6.8, -4.4 ps
     - +55.6, +11.0, -1.5 ps
   * - slew, load and fanout misses
     - 241 slew, 30 fanout
     - 0

Run on top run 7's own tree, the repair alone took hold at FF from -24.6 to
-1.4 ps at global route.

Not checked
===========

None of these databases was routed, so the keep-out's detour for the spine
south legs (at least 16.6 um, R29) and the shift of the H-tree from the tree
estimate to the routed wires were not measured here. The branch figures are
the placement estimate's, whose H-tree reads slower than routed.
