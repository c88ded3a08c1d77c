=====================================================
Tree builder's split and a second hold round
=====================================================

These runs start from the databases of tile run 28 and top run 10 and
change the tile's clock tree and the repair at global route of both
levels. Each ran by hand in a worktree with four threads (tile) or three
(top), and stopped at global route unless said otherwise. The changes
then went into the flow for the next ``make signoff``.

Tile: the split of each tree branch
===================================

On tile run 28, the port-register skew at SS (71.3 ps against 62.5) came
from bank 2's entry_valid registers on ``clkbuf_leaf_34_core_clk_regs`` at
(5.5, 110.2) um, whose driver ``clkbuf_5_16__f_core_clk_regs`` stands at
(80.4, 108.5) um, across the SRAMs of banks 3 and 2. This is not a single
case. On the tree-stage database, 11 of the 32 last-level buffers of the
register tree stand more than 30 um from the centre of their loads, and
all of them drive the leaves of the west strip or of the south and north
ends from the middle of the tile:

.. code-block:: text

   clkbuf_5_21__f_core_clk_regs  L5 at 87.5 128.5 loads 12 centroid  9.4 131.7 off 81.3 dist min 67.7 max 90.9
   clkbuf_5_20__f_core_clk_regs  L5 at 84.3 123.7 loads  9 centroid 18.0 121.7 off 68.3 dist min  0.3 max 88.2
   clkbuf_5_1__f_core_clk_regs   L5 at 71.6  21.1 loads 12 centroid 13.8  15.0 off 63.8 dist min 54.4 max 78.0
   clkbuf_5_16__f_core_clk_regs  L5 at 80.4 108.5 loads  7 centroid 29.3 106.6 off 53.0 dist min  0.3 max 77.9

The tree builder splits the sinks of each branch between its two halves by
capacitated k-means. The kit's Liberty sets no fanout limit, so each half
may take at most 60% of the sinks (``-clustering_unbalance_ratio``). The
tile's flops lie in the port band and in strips beside the macro columns,
so an even split hands one half sinks from the far side of a macro column,
and its buffer is placed between them. A split of up to 90% was tried to
let each half keep the sinks near it. It does so only in part: at 90%,
``clkbuf_5_21`` still drives 17 leaves 63.7 to 86.8 um away, and bank 2's
entry_valid leaf hangs on a buffer 83.2 um away (design review R41).

Same placed database, tree stage and global route of the flow, only the
split changed (spread and insertion of the core_clk flops at global route,
before the repair):

.. list-table::
   :header-rows: 1

   * - split
     - spread SS
     - spread FF
     - insertion SS
     - last-level buffers over 30 um off
     - after repair: setup SS, hold FF
   * - 60% (tile run 28)
     - 102.8 ps
     - 86.5 ps
     - 457.8 ps
     - 11 of 32 (mean 22.6 um)
     - +0.4, -13.6 ps
   * - 75%
     - 81.0 ps
     - 71.8 ps
     - 448.7 ps
     - 7 of 32 (mean 18.6 um)
     - not read
   * - 90%
     - 72.8 ps
     - 64.2 ps
     - 431.9 ps
     - 7 of 32 (mean 18.0 um)
     - -19.7, -19.9 ps
   * - 98%
     - 79.6 ps
     - 70.1 ps
     - 426.9 ps
     - not read
     - not read

The 60% row repeats tile run 28's global route to the figure, with four
threads where tile run 28 had eight. The flow now splits up to 90%. The
setup miss after the repair at 90% is one path from bank 3's
``sum_older`` into ``write_sum_data[63]``. Against the same path at 60%, its
data path is 24.2 ps longer, 26.3 ps of it at a BUFx5 under 28 loads whose
net now routes round bank 3 on M2 and M3, so the route and not the clock
makes the miss (R43). The hold miss is on the unpacker's scan links between
window 1's low line and window 0's high line.

The review of these changes (design review R40 to R47) found more that this
record leaves open. The 90% tree has lopsided branches and needs 132 delay
buffers from the group balance against 31. The SRAM clock pins spread from
306.7 to 354.2 ps at SS, so one SRAM leads the flops by 31.4 ps and another
by 78.9 ps where the plan asks for about 50. The spread of 72.8 ps has not
been repeated at another thread count.

The 90% tree was routed in detail too, as a check of its figures once
routed, but that run was stopped once the clean-clone run below started,
since it did not carry the second hold round.

Tile: a second hold round at global route
=========================================

The repair at global route brings hold within its margin, and the route of
the repaired nets that follows takes it back: at 90%, hold at FF reads
-19.9 ps after the route against +10 ps aimed at. The hold repair now
comes after the second slew repair, and a second hold round follows the
route, around an incremental route of its own nets:

.. code-block:: text

   slack: global_rerouted setup SS -19.7 (tns -32.1), hold SS 2.5, hold FF -19.9
   [INFO RSZ-0046] Found 148 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 173 hold buffers.
   slack: global_repaired setup SS -19.6 (tns -32.1), hold SS 22.3, hold FF 9.5
   hold buffers: 4017, 292.8 um2 of 9971.1 um2 cell area (2.94%), 216 (5.4%) on SRAM inputs

Moving the first hold repair after the slew repair changed no figure on
this tile (-19.9 ps after the route either way).

Top: the rank inputs and a second hold round
============================================

The rank input that misses hold at sign-off on top runs 9 and 10,
``rk0_rsp_data[87]`` into ``u_rank0.u_response.spare_data[87]``, had a hold
buffer of 77.9 ps at FF (HB4xp67) at the tree stage and +54.7 ps of slack.
The setup repair at global route resized it to a BUFx2 of 21.5 ps, and the
second slew repair, which ran after the hold repair, put a wire buffer
(BUFx12f) on the same path. Its capture register is behind the response
unit's spare clock gate and is clocked 60.6 ps after the register that the
input budget counts from (402.2 against 341.6 ps at FF).

The top's repair at global route now runs hold last, with a second round
after the route of the repaired nets. For both rounds the rank inputs'
least input delay is 10 ps lower, which gives them 15 ps of margin where
the others have 5: from the repair to the extracted top they lost 21.3 ps
on top run 10 and 12.6 ps on top run 8, more than any other class.

The extra margin answers the loss of one path, whose two causes the new
order removes, and no figure by endpoint class shows that the rank inputs
lose more than the rest once hold is repaired last (R46). It stays because
it adds few buffers.

On top run 10's tree-stage database (the one-round try also carried the
reset limit described below, which set its setup figures):

.. list-table::
   :header-rows: 1

   * - global route
     - top run 10
     - hold last, one round
     - hold last, two rounds
   * - after the repair (setup SS, hold SS, hold FF)
     - +22.8, +9.5, +5.5 ps
     - -427.6, +9.5, +5.5 ps
     - +22.8, +9.5, +5.5 ps
   * - after the route of the repaired nets
     - +10.2, +3.7, -5.6 ps
     - -428.9, +2.6, -9.4 ps
     - +3.1, +2.2, -6.9 ps
   * - after the second round and its route
     - no second round
     - no second round
     - +2.2, +5.0, +3.9 ps
   * - hold buffers inserted at global route
     - 17
     - 38
     - 39 and 63

After the route of the repaired nets, the worst hold paths at FF of the
one-round try ran from the stations' write data into the crossbar's write
FIFOs (-9.4 ps), which the second round takes.

The two-round top was then routed in detail, extracted and given the
threshold-voltage ECO, still on tile run 28's views (the sign-off command
did not run on it):

.. code-block:: text

   slack: routed setup SS -49.2 (tns -481.6), hold SS 10.7, hold FF -4.0
   vt_eco: 340 cells faster for setup, 88 slower for hold
   slack: vt_eco setup SS 24.8, hold SS 10.7, hold FF 4.5

Top run 10 read -31.4 ps of setup and -15.7 ps of hold at FF at the same
two points before the ECO, and +37.3 and -15.7 ps after it. The worst
hold path after the ECO is ``rk0_rsp_data[58]`` into its spare register at
+4.5 ps. Setup before the ECO is 17.8 ps worse than on top run 10, as the
review feared (R45), and the ECO took it back.

The one-round try also carried a limit of 200 ps on the path from each
tile's core reset branch flop to the tile's ``core_rst_n`` pin, for the
300 ps budget that flat timing reads at 350.6 ps on the NW tile. The
limit combined with the tile view's recovery check on that pin, whose
setup time reads 515.7 ps, into a required time of -315.7 ps, so the
stage ended with setup at -428.9 ps. It was taken out again. Its repair
had sized the branch's INVx1 to an INVx8 behind a BUFx6f, which shows
what the path needs. The reset budget stays open.
