===========================================================================
Tile run 32 and top run 15: the tile tree's balance, and the core reset drivers
===========================================================================

Both levels were laid out again from the reset repair's RTL, each in a clone
of its own that took the earlier stages' databases of "make signoff at
4f9303e: tile run 31 and top run 14": the tile from tile run 31's placement,
on CPUs 0 to 7 with 8 threads, and the top from top run 14's power grid, on
tile run 31's views, on CPUs 8 to 13 with 6 threads. The RTL and both
netlists are those of tile run 31 and top run 14. The aim was to mend the
causes that made tile run 31 and top run 14 worse than tile run 29 and top
run 12: the tile tree's balance, and the drivers of the ``core_rst_n``
branches.

Tile run 32
===========

Where tile run 31's spread came from
------------------------------------

On tile run 31's routed database, with its extracted parasitics, the
core_clk flops fall into groups by their clock gate, or without one by their
leaf buffer. The groups' mean arrivals at SS run from 349.0 to 422.8 ps, on a
flop mean of 375.9 ps. The late end is the north-west corner's leaves (x 2
to 16 um, y 106 to 137 um, 408 to 412 ps) and the queue data gates of banks
1 and 2 (412 to 418 ps). The early end is the leaves at x 134 to 151 um
(349 to 352 ps). At the tree stage's own estimate the same north-west
leaves stood 55 to 60 ps after the mean. The balance had moved no group
there, because its only move for a late group was to the net ahead of the
driving buffer, which lay across a macro.

The tree stage
--------------

The balance (now ``flow/tile/clock_balance.tcl``) gives a late group a new
choice: any earlier net of the tree within 40 um, with no macro between, whose
arrival plus the group's own delay comes nearest the mean. Each edit is
measured after its round is legalized and taken back if its group came no
nearer the mean, and a net takes one moved group a round. On tile run 31's
placement, the spread after the balance and the tree stage's repair:

.. code-block:: text

   cts: balance target 342.1 ps, spread 118.2 ps
   cts: balance round 1, 31 groups moved to earlier nets, 141 delayed, 17 edits taken back, spread 110.6 ps
   cts: balance round 2, 56 groups moved to earlier nets, 10 delayed, 23 edits taken back, spread 92.5 ps
   cts: balance round 3, 62 groups moved to earlier nets, 9 delayed, 27 edits taken back, spread 86.4 ps
   cts: balance round 4, 63 groups moved to earlier nets, 10 delayed, 33 edits taken back, spread 69.2 ps
   clocks: core_clk SS flops 9139 insertion 389.4 ps (mean 348.4, least 322.0) spread 67.4 ps
   clocks: core_clk FF flops 9139 insertion 233.1 ps (mean 203.5, least 188.0) spread 45.1 ps

Tile run 31 left 77.2 ps at SS and 74.1 ps at FF at the same point.

Two other tries were taken out again:

- The balance's rounds, run again on global-route parasitics with an
  incremental route between rounds, took the spread from 99.0 to 112.8 ps
  at SS in their first round. Taken back whole, the round still left
  105.1 ps: the routes of the nets it had touched came back different, and
  which groups moved with them was not traced.
- The tree built and balanced on the mean wire of M2 to M5 (``set_wire_rc
  -clock -layers``) in place of M5's ended the tree stage at 85.4 ps and
  read 112.0 ps at global route. On that try a group moved onto a delay
  buffer that a take-back then removed, and 7 flops lost their clock. Each
  round now reads its taps before its edits, and the tree stage fails when a
  clock pin has no path to a clock port; that check failed on that database
  (7 pins) and passed on tile run 31's.

Global route
------------

Measured on the same tree in a session of its own (the stage's global
route, then the global-route and the placement estimate in turn), the groups
gain 18 to 60 ps from the tree stage to global route. The gain grows from
east to west: about 20 ps for the leaves east of x 130 um, 35 to 56 ps for
those west of x 35 um. So the spread that the tree stage leaves grows at
global route whatever the balance did, and a balance on the placement
estimate cannot see it.

One more try at global route was taken out again: delay buffers in one pass,
with no move, for each group earlier than the mean, routed before the
repair. They raised the earliest flop by 18.5 ps, as meant, but the latest
came 21.7 ps later too (the spread went from 86.2 to 89.3 ps at SS), and the
repair after them stopped at once with EST-0104 (inconsistent parasitics
state):

.. code-block:: text

   clocks: core_clk SS flops 9139 insertion 434.2 ps (mean 377.9, least 348.0) spread 86.2 ps
   groute: flops' mean 377.9 ps, spread 86.2 ps; 141 groups delayed by 143 buffers
   clocks: core_clk SS flops 9139 insertion 455.9 ps (mean 390.0, least 366.5) spread 89.3 ps
   [ERROR EST-0104] inconsistent parasitics state

Without the delays, the stage was tile run 31's with the repair's fanout
limit at 32, to split the net that gave 17 of tile run 31's 19 slew pins.
Its first route reads 86.2 ps of spread at SS on this tree, against 97.5 ps
on tile run 31's and 72.8 ps on tile run 29's. The fanout
limit split 436 nets with 669 buffers. After the first repair's incremental
route, hold stood at -55.6 ps at FF with 731 endpoints missing; the repair
had found 363 before it and inserted 298 hold buffers. Tile run 31 read
-30.4 ps at the same point. The run was stopped in its second hold round:

.. code-block:: text

   slack: global setup SS -31.9 (tns -1199.6), hold SS -36.2, hold FF -44.4
   slack: global_rerouted setup SS -1.4 (tns -2.7), hold SS -35.4, hold FF -55.6
   tile run 31:
   slack: global_rerouted setup SS -52.3 (tns -826.7), hold SS 5.6, hold FF -30.4

In that route the legalizer was free to move the tree's buffers, clock gates
and flops around the repairs' new cells. Run again with the clock network's
cells held in place (FIRM) while the repairs' cells were legalized, the
stage gave the same figures to the tenth after that route (setup -1.4 ps,
hold -35.4 ps at SS and -55.6 ps at FF), so holding them changed nothing.
The fanout limit's 669 buffers are the likelier one; that was not measured
on its own. Both changes were taken out, and the tree was routed globally
with tile run 31's stage:

.. code-block:: text

   slack: global setup SS -31.9 (tns -1199.6), hold SS -36.2, hold FF -44.4
   slack: global_rerouted setup SS -9.3 (tns -39.4), hold SS -6.8, hold FF -32.1
   tile run 31:
   slack: global setup SS -48.2 (tns -3497.4), hold SS -31.1, hold FF -40.0
   slack: global_rerouted setup SS -52.3 (tns -826.7), hold SS 5.6, hold FF -30.4

After the first repair's route it stands near tile run 31 in hold and well
ahead in setup. The stage was in its second hold round when the session's
runs had to stop, so tile run 32 has no global-route database yet.

Tile run 32 has no detailed route, so no sign-off figure, in this record.

Top run 15
==========

The core reset drivers
----------------------

The placement now gives each cell on the way back from a tile's
``core_rst_n`` pin to its reset branch flop the size x4 of its kind, and the
flop DFFHQNx3, which the scan swap keeps as SDFHx3:

.. code-block:: text

   place: _21803_ INVx1_ASAP7_75t_L -> INVx4_ASAP7_75t_L for u_tile_sw/core_rst_n
   place: u_core_reset.rst_n\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L -> DFFHQNx3_ASAP7_75t_L for u_tile_sw/core_rst_n

and the same at the other three tiles. On top run 14's final database with
its parasitics, the south-west path had run from the flop's clock pin at
570.8 ps through its QN (8 loads, 198.6 ps of slew, 143.9 ps) and an INVx1
(4 loads, 181.6 ps of slew, 127.9 ps) to the pin at 849.7 ps. From the
flop's clock pin to the tile's pin, at SS on each run's tree-stage database
(placement estimates, both read in the same way):

.. list-table::
   :header-rows: 1

   * - tile
     - top run 14
     - top run 15
   * - south-west
     - 234.1 ps
     - 144.6 ps
   * - south-east
     - 221.1 ps
     - 141.7 ps
   * - north-west
     - 226.6 ps
     - 150.9 ps
   * - north-east
     - 210.6 ps
     - 141.4 ps

The flops' clock arrivals are the same on both (612.0 to 618.6 ps).

Slew at global route
--------------------

Top run 14's 16 slew nets had met the last slew repair's 20% aim at global
route and read up to 389.7 ps at SS once extracted. A 40% aim was tried for
that repair, and then setup repaired after it. The repair put 1,715 wire
buffers on 847 nets; once they were routed, setup stood at -68.2 ps at two
rank request registers and 14 pins over the slew limit (worst 474.6 ps),
against one on top run 14. The aim went back to 20%, and the global route
was run again from the same tree:

.. code-block:: text

   first try, 40%:  slack: global_repaired setup SS -68.2 (tns -97.6), hold SS 7.9, hold FF -5.1
   kept, 20%:       slack: global_repaired setup SS 16.2 (tns 0.0), hold SS 8.0, hold FF 3.3
   top run 14:      slack: global_repaired setup SS -12.1 (tns -38.9), hold SS 7.8, hold FF 0.9

With 20% no pin is over the slew limit at global route.

Detailed route and the threshold-voltage ECO
--------------------------------------------

The detailed route ran its 12 rounds on six threads (23,917 markers after
the first, 5,475 after the second) and ended with none. The ECO then brought
setup and hold up by flavour alone:

.. code-block:: text

   route: 0 DRC markers after detailed routing
   vt_swap: hold round 1, 25 cells slower (0 put back for setup), hold 0.5 ps, setup 29.3 ps
   slack: final setup SS 29.3 (tns 0.0), hold SS 11.1, hold FF 0.5
   clocks: core_clk SS tiles: pins 230.9 to 235.3 ps, latest register 617.8 ps (Liberty tree 382.6 ps), port registers 557.2 ps
   clocks: core_clk SS hierarchy: port registers and spine from 552.8 to 674.8 ps, spread 122.0 ps

.. image:: top_run_15.png
   :width: 320
   :alt: routed top of top run 15

The sign-off command, on part of its groups
-------------------------------------------

With tile run 31's views, in a folder of its own (``--only
parasitics,slack,clocks,electrical``); DRC, LVS, routing, the supply drop,
power and the project groups were not run on top run 15:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 18 pins over; worst place5512/A 0.3432 ns (at most 0.32), _32351_/A 0.3354 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.000464 ns (at least 0), rk0_rsp_tag[6] to u_rank0.u_response.spare_data[262]$_DFF_P_/D; 1 of 20634 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 63.415 ps (at most 60), u_crossbar.wr_credit[2]$_SDFF_PN0_/CLK; 1 of 9694 pins over
   SIGNOFF FAIL nma_top (not signed off): 1 passed; failed: clocks; open: slack, electrical

Top run 14 read 35 slew pins at SS (worst 389.7 ps) and hold -0.1 ps at FF
at another rank input, and its clocks group passed. On top run 15 one clock
pin of the crossbar misses the 60 ps clock slew at TT by 3.4 ps, which no
pending row covers, so the verdict of these groups is FAIL.

Flat timing
-----------

``make flat-timing`` on top run 15's and tile run 31's final netlists and
parasitics, the pair that top run 15 was built on:

.. list-table::
   :header-rows: 1

   * - figure
     - top run 14 (tile run 31)
     - top run 15 (tile run 31)
     - target
   * - lines that fail
     - 45
     - 42
     -
   * - setup, functional, SS
     - +6.4 ps
     - +20.5 ps
     - at least 0
   * - core_clk hold, functional, SS and FF
     - -22.9, -29.4 ps
     - -8.8 ps (``rk3_wack_valid``), -19.5 ps (rank 0's response registers)
     - at least 0
   * - ring_clk hold, SS and FF
     - -2.1, -1.2 ps
     - passes, -0.1 ps
     - at least 0
   * - tile to station hold, SS and FF
     - down to -6.0, -1.2 ps
     - down to -5.4, -2.2 ps
     - at least 0
   * - ``core_rst_n`` budget, SS
     - 275.6 to 330.3 ps (two miss)
     - 211.3 to 227.3 ps (all pass)
     - at most 300 ps
   * - insertion, SS
     - 705.6 ps
     - 674.8 ps
     - at most 600 ps
   * - skew across the hierarchy, SS and FF
     - 182.5, 122.4 ps
     - 150.9, 94.3 ps (FF passes)
     - at most 100 ps
   * - core_clk tap spread, SS
     - 5.2 ps
     - 4.5 ps
     - at most 20 ps
   * - rd and wr output least delays, FF
     - down to -34.8 ps
     - down to -36.2 ps (``wr_req_addr[22]``, u_tile_ne)
     - at least -15 ps
   * - scan budgets, SS; least scan input delay, FF
     - up to 2,254.6 ps; 5.9 ps
     - up to 2,260.2 ps; 4.9 ps (``scan_in[9]``, u_tile_ne)
     - at most 2,000 ps; at least 15 ps

The shift sessions add core_clk hold of -17.8 ps at SS and -12.5 ps at FF.
The ``core_rst_n`` budgets pass at all four tiles with the new drivers. The
rest moved by chance: the netlist of the spine differs from top run 14's
only in the sizes of eight cells, but the placement, the tree's padding and
the repairs all ran again.
