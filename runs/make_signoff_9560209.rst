=====================================================
make signoff at 9560209: tile run 34 and top run 16
=====================================================

``make signoff`` ran at ``9560209`` in a clone of its own (``r8``), on the
default cores and threads, from 14:47. Its build folder started as a copy of
the build folder of the run at ``3f8a503`` (tile run 33, "Top global route
in two sessions, and the tile's second hold round"), which held the
libraries, both syntheses and the tile up to its detailed route. Make
compares each stage's inputs by content, and no input of the tile's stages
up to placement has changed since, so the run began at the tile's tree
stage, whose script had changed, and redid every later stage of both
levels. It is therefore not a run from an empty build folder; that run is
still open (see the end).

The tile's port band corner and its hold cells
==============================================

Tile run 33's detailed route stopped converging at about 1,100 violations,
most of them at the port band's south-east corner (x 140 to 154 um, y 0 to
20 um). A probe on its tree-stage database counted the cells there: 1,302,
of them 730 BUFx2 (500 RVT hold buffers), and 1,552 with 973 BUFx2 on its
global-route database. The corner holds the 256 ``rsp_data`` inputs and
their registers ``rsp_data_q``, which write the line buffer's SRAMs.

Each of those inputs needs 20 to 30 ps of hold at FF. The input's least
delay is 15 ps from the register nearest the mean clock arrival, taken at
its early arrival, while the capture register is timed at its late
arrival; with 5% OCV on a tree of about 200 ps at FF that alone is about
20 ps, before the 10 ps of uncertainty and the repair's 10 ps of margin
(``rsp_data[100]``: reference register at 180.7 ps early, ``rsp_data_q[100]``
at 202.3 ps late, at FF). BUFx2 gives 12 to 13 ps at FF, so each input took
two or three of them, and three per bit was the common case:

.. code-block:: text

   rsp_data[100] (in)            197.4
   hold15038/Y (BUFx2_ASAP7_75t_R) 209.7
   hold12441/Y (BUFx2_ASAP7_75t_R) 222.7
   input10913/Y (BUFx2_ASAP7_75t_L) 234.2
   hold12442/Y (BUFx2_ASAP7_75t_R) 247.3
   rsp_data_q[100]$_DFF_P_/D       247.4

The probe took the hold buffers on those paths out of the tree-stage
database and repaired hold again at FF with the stage's margin, once as the
flow did and once with the kit's hold cells HB1xp67 to HB4xp67 free (the
top's repairs already use them):

.. list-table::
   :header-rows: 1

   * - repair
     - endpoints
     - cells inserted
     - cells in the corner
   * - BUFx2 (as the flow)
     - 373
     - 647
     - 374 BUFx2 (RVT)
   * - hold cells free
     - 373
     - 373 (HB4xp67)
     - 150 HB4xp67 and 70 BUFx2

The tile's hold repairs at the tree stage and at global route now free the
hold cells (``9560209``).

Tile run 34
===========

The tree stage repeats tile run 33 up to its repair (balance target 342.1
ps, spread 67.4 ps at SS and 45.1 ps at FF). Its repair then inserts hold
cells instead of BUFx2 chains:

.. code-block:: text

   slack: repaired setup SS 53.2 (tns 0.0), hold SS 16.0, hold FF 5.6
   hold buffers: 1992, 203.3 um2 of 9876.8 um2 cell area (2.06%), 3 (0.2%) on SRAM inputs

against 3,413 hold buffers (2.51%) and hold +1.9 ps at FF on tile run 33.
The corner holds 988 cells after the tree stage (1,302 on tile run 33), 194
of them HB4xp67, and no BUFx2 RVT.

At global route:

.. code-block:: text

   slack: global setup SS -57.7 (tns -5669.7), hold SS -22.5, hold FF -32.2
   clocks: core_clk SS flops 9139 insertion 431.9 ps (mean 374.1, least 345.5) spread 86.4 ps
   route: first global route leaves 0 congested gcells
   slack: global_rerouted setup SS -22.4 (tns -178.0), hold SS -31.6, hold FF -53.0
   route: hold global route leaves 0 congested gcells
   slack: global_repaired setup SS -22.3 (tns -176.6), hold SS 19.9, hold FF 7.5
   hold buffers: 2882, 294.0 um2 of 9996.3 um2 cell area (2.94%), 3 (0.1%) on SRAM inputs

Against tile run 33 (setup -9.3 ps, hold +15.4 and -6.7 ps, 4,843 hold
buffers, 3.51%), hold now passes at both corners and setup is 13 ps worse.
The worst setup path runs from bank 0's queue head through ``place8155``, a
BUFx10 with 38 loads, into ``sum_q[34]`` of the bank's slots; its launch
register is clocked 98 ps after the capture register (a delay buffer of the
tree balance on the launch side), and it holds no hold cell.

The detailed route converged, where tile run 33's had not:

.. code-block:: text

   violations by round: 22023 5551 ... 173 140 97 64 64 28 25 24 24 ... 10 10
   route: 8 DRC markers after detailed routing
   slack: routed setup SS -25.2 (tns -238.9), hold SS 8.9, hold FF 2.1
   clocks: core_clk SS flops 9139 insertion 438.9 ps (mean 369.6, least 335.5) spread 103.3 ps
   vt_eco: 127 cells faster for setup, 17 slower for hold
   slack: vt_eco setup SS 10.5, hold SS 13.1, hold FF 6.0

Tile run 33's rounds 0 and 1 had 35,254 and 7,432 violations. The 8 markers
lie around the north-east corner of the line buffer's macro 2 (x 125 to
134 um, y 32 to 37 um; 6) and at x 36.6 um, y 48.6 um (2); none is in the
port band's corner. The tile's detailed route ran from 15:47 to 16:37.

.. image:: tile_run_34.png
   :width: 320

Tile sign-off
-------------

Run by make, with the pending rows of tile run 31:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 18 pins over; worst u_aggregator.g_bank[1].u_bank.prior_sum_data[23]$_DFF_P_/SI 0.3575 ns (at most 0.32), _074379_/A 0.3541 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row nma_tile:slack: remove the row
   OPEN  lvs          6 of 7 items passed
           fail shorts: 3 shorts: VSS to net9597, VDD to net9713, _043086_ to u_scan_path.read_data[182]
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row nma_tile:clocks: remove the row
   OPEN  routing      4 of 8 items passed
   SIGNOFF FAIL nma_tile (not signed off): 23 passed; failed: slack, clocks; open: routing, lvs, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Hold and the clock checks now pass, so their rows were taken out, and the
rows of routing, LVS and slew now give tile run 34's figures. With those
rows the whole tile sign-off ran again by hand on the same build
(``signoff run signoff/nma_tile.toml -j 8``, CPUs 0 to 7), before the top's
sign-off, which reads its verdict:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  routing      4 of 8 items passed
   SIGNOFF OPEN nma_tile (not signed off): 25 passed; open: routing, lvs, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable in that clone, since it has no lock beside it.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - tile run 29
     - tile run 31
     - tile run 34
   * - setup, hold at SS, hold at FF
     - +15.1, -, +5.2 ps
     - +20.4, +8.0, -10.5 ps
     - +10.5, +13.1, +6.0 ps
   * - clock skew, port-register skew
     - 66.7, 37.3 ps
     - 100.4, 45.5 ps
     - 91.9, 42.8 ps
   * - clock pins over 60 ps at TT
     - none
     - 1 (145.7 ps)
     - none (worst clock slew 44.3 ps)
   * - slew pins over 320 ps (SS, TT, FF)
     - none
     - 19, 17, 18
     - 18, 16, 17 (worst 357.5 ps)
   * - detailed-route markers, LVS shorts
     - 30, 9
     - 66, 15
     - 8, 3
   * - hold buffers (area share)
     - -
     - 3.16%
     - 2.94%
   * - supply drop (limit 0.75%)
     - -
     - 0.534%
     - 0.64%

Of the 18 slew pins at SS, 15 are loads of ``net8155``, the BUFx10
``place8155`` from the placement's repair with 38 loads, as on tile run 31.
The other 3 are new: the hold cell ``hold12192`` (HB4xp67) drives an INVx1
and the scan input of ``u_aggregator.g_bank[1].u_bank.prior_sum_data[23]``,
and its output and both loads read up to 357.5 ps at SS. The hold cells'
weak drive is the cost of the change here; the repair's slew pass runs
before the hold repair and does not see them.

The bench, gate-level runs (24 of 24), coverage, mutants, crossings,
equivalence, DRC, the supply drop and the power checks pass.

Top run 16
==========

The top was built on tile run 34's views from the floorplan on (6 threads,
CPUs 8 to 13). Its tree stage read insertion 663.1 ps at SS. The first
global route and the repair ran as two stages, each in a session of its
own, and routed through:

.. code-block:: text

   route: first global route leaves 0 congested gcells
   slack: global setup SS 101.5 (tns 0.0), hold SS -18.0, hold FF -26.0
   slack: global_rerouted setup SS 13.7 (tns 0.0), hold SS 7.6, hold FF -6.9
   slack: global_repaired setup SS 13.6 (tns 0.0), hold SS 7.9, hold FF 5.0
   hold buffers: 3935, 401.4 um2 of 7014.0 um2 cell area (5.72%), 0 (0.0%) on SRAM inputs
   htree: FAIL ring_clk branch ring is +27.4 ps off its target at FF (limit 10)
   clocks: core_clk SS tiles: pins 198.9 to 201.4 ps, latest register 573.9 ps (Liberty tree 372.5 ps), port registers 522.4 ps
   clocks: FAIL core_clk SS insertion 644.9 ps is over 600 ps

The detailed route (20 rounds, 17:22 to 19:00) did not end clean, where top
run 14's ended with none:

.. code-block:: text

   violations by round: 40056 16584 14754 3066 1398 924 658 548 361 285 161 116 89 38 37 16 15 15 12 11 8
   route: 8 DRC markers after detailed routing
   slack: routed setup SS -33.1 (tns -181.4), hold SS 10.7, hold FF -8.1
   vt_swap: hold round 1, 196 cells slower (0 put back for setup), hold -4.8 ps, setup 33.5 ps
   slack: final setup SS 33.5 (tns 0.0), hold SS 10.7, hold FF -4.8
   clocks: core_clk SS tiles: pins 227.3 to 230.5 ps, latest register 603.0 ps (Liberty tree 372.5 ps), port registers 551.5 ps
   clocks: FAIL core_clk SS insertion 683.8 ps is over 600 ps

The 8 markers (4 shorts on M3, 3 spacing on M3 and M4, one end-of-line
keep-out on M4), each between a signal wire and a VDD or VSS shape, lie in
the spine's south half, at x 174 to 196 um and y 22
to 67 um. As on top run 14, the routed H-tree is slower than its
global-route estimate: the tile pins come 28 to 29 ps later at SS.

.. image:: top_run_16.png
   :width: 320
   :alt: routed top of top run 16

Flat timing of both final netlists (``make flat-timing``) fails 35 lines,
against 45 on top run 14:

.. code-block:: text

   func SS hold core_clk to core_clk -28.4 ps (scan_in[57]; -20.6 ps in shift mode)
   func FF hold core_clk to core_clk -36.3 ps (rk0_rsp_data[75]; -29.7 ps in shift mode)
   func SS hold ring_clk to ring_clk -0.2 ps (2.0 ps at FF, passes)
   func SS hold tile to station down to -4.8 ps (u_tile_ne), -4.0 ps at FF
   func SS core_clk insertion to the latest of 46098 flops 683.8 ps, at most 600
   func SS core_clk skew across the hierarchy 169.0 ps (105.9 ps at FF), at most 100
   func FF rd_* and wr_* output min budgets down to -37.3 ps (wr_req_addr[8], u_tile_ne), at least -15
   shift SS scan_* budgets up to 2,260.7 ps (scan_out[7], u_tile_sw), at most 2,000

Setup passes in all four sessions (+17.3 ps at SS in functional mode). Every
``core_rst_n`` budget is met (224.9 to 247.1 ps at SS; 330.3 and 322.5 ps
at the southern tiles on top run 14), as are the scan inputs' least delays
at FF. The core_clk taps spread 3.0 ps at SS (245.5 to 248.5 ps) and 2.9 ps
at FF, and the stations sit -4.1 to +0.2 ps from their tiles' port
registers at FF. The design checks pass 75 of 75, the tile's scan shift
passes on its final database, and the four-state reset simulation passes
(14 of 14 outputs known).

Top sign-off
------------

The top's sign-off, run by make, read the tile's verdict from the tile's
second sign-off (SIGNOFF OPEN):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 66 pins over; worst u_crossbar.g_answer[2].data_q[24]$_DFF_P_/D 0.3812 ns (at most 0.32), u_station_nw.tile_rsp_data[103]$_DFF_P_/D 0.3749 ns (at most 0.32)
           fail slew/func/TT: 4 pins over; fail slew/func/FF: 2 pins over
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.005187 ns (at least 0), rk0_rsp_data[75] to u_rank0.u_response.spare_data[75]$_DFF_P_/D; 4 of 20634 endpoints miss, by 0.01366 ns in all
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VDD to net15475 to net6548 to net6569
   FAIL  routing      4 of 9 items passed
           fail shorts: 4 shorts: VDD to net6897 on M3 at 179.847 24.570 um, VDD to net15475 on M3 at 190.647 24.030 um, VDD to net6548 on M3 at 190.737 63.450 um, VDD to net6569 on M3 at 196.137 59.670 um
   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (179.94, 22.93) in nma_top, (179.94, 22.94) in nma_top; stock blocks have none
           note: the deck ran on 274 of the die's 1368 windows; --seed draws others
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL nma_top (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, electrical, levels

Setup is +33.5 ps at SS, hold +10.7 ps at SS; the four hold misses at FF
are rank 0's response data inputs ``rk0_rsp_data[75]``, ``[85]``,
``[125]`` and ``[180]`` (-5.2 to -2.1 ps). The clock checks pass
(port-register skew 58.2 ps, clock slew at most 54.0 ps), as do the supply
drop (2.13% on the worst rail, against 2.25%), power (148.40 mW), mutants
(27 of 30 and 18 of 20), the bench, equivalence, crossings and the rest.
The slew pins were not traced to their nets. Routing, DRC and LVS had no
pending rows, since top run 14 passed them; they now have rows. Run again
with them (``--only slack,electrical,lvs,levels``, in a folder of its own),
the four groups read OPEN, and so did routing and DRC, each in a run of
its own (``--only routing``, ``--only drc``). Every group of the top's
sign-off has therefore read PASS or OPEN with the present rows, though not
in one run.

``make signoff`` ended at 19:47 with its summary:

.. code-block:: text

   tile to GDS and views: pass
   signoff nma_tile: FAIL
   top to GDS: pass
   four-state reset: pass
   tile scan shift: pass
   design checks: pass
   flat timing: FAIL
   top scan shift: pass
   signoff nma_top: FAIL

and status 2.

What stays open
===============

- A ``make signoff`` from an empty build folder on the current flow.
- The tile: its tree spread (91.9 ps at sign-off against the 60 ps share),
  18 slew pins at SS (3 of them a hold cell and its loads), 8 routing
  markers and 3 LVS shorts.
- The top: 8 routing markers against the supply, 2 DRC markers and 1 LVS
  short (top run 14 had none), hold at four rank inputs at FF (-5.2 ps),
  66 slew pins at SS, insertion (683.8 ps) and skew (169.0 and 105.9 ps),
  and flat timing's hold and least-delay misses. The hand-off views are
  still those of tile run 31 and top run 14.
