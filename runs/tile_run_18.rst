=====================================================================
Tile run 18: the wider line-buffer gap, from a clean checkout
=====================================================================

Tile run 18 is the tile part of ``make signoff`` started on a fresh clone
of the project at ``78c89e9``, with an empty build folder, pinned to cores
0 to 7 at eight threads (``CPUS``, ``TILE_BACK_CPUS`` and ``TOP_BACK_CPUS``
0-7, ``SIGNOFF_THREADS`` 8). From synthesis to the views it took 2 h 3
min (05:13 to 07:16, the detailed route 1 h 2 min).

What changed against run 17
===========================

Three changes, each from a figure of run 17:

- The gap between each line-buffer column's two macros grows from 12.96 to
  19.44 um. Read from run 17's routed DEF, 442 nets crossed the middle of
  the east column inside the 12.8 um gap, 225 on M4 (of 267 tracks there)
  and 217 on M2, and 73 of the detailed route's last 88 markers stood at
  the gap's west mouth, by the macro corners, where that bus turns among
  the macros' read-data pins. The upper macros now reach y = 87.8 um.
- Each scan port gets its own buffer when the chains are stitched (24
  BUFx2 at RVT): on run 17 four scan ports met their flops with no buffer
  (``scan_in[6]``, ``scan_out[3]``, ``[8]``, ``[11]``).
- The tree stage's slew repair has a 20% margin instead of 10%: run 17 had
  139 pins over the 320 ps limit at SS after routing, the worst 39% over.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - run 17
     - run 18
   * - placement (setup SS)
     - +7.3 ps
     - +23.4 ps, 54% utilization
   * - tree, repaired (setup SS, hold SS, hold FF)
     - +10.1, +12.6, +7.6 ps
     - +39.6, +17.6, +7.6 ps
   * - tree: insertion and spread at SS; hold buffers
     - 381.8, 82.0 ps; 7,351 (5.30%)
     - 364.8, 90.0 ps; 6,831 (4.99%, 114 on SRAM inputs)
   * - global route (setup SS, hold SS, hold FF)
     - -96.7 (tns -4,154.5), -12.4, -17.9 ps
     - -46.1 (tns -406.0), +1.6, -6.2 ps; no overflow
   * - global route: insertion and spread at SS
     - 441.5, 120.2 ps
     - 405.8, 103.9 ps
   * - detailed route: markers after rounds 0 to 12
     - 22,234 ... 88 (1 h 32 min, 6 threads)
     - 30,228, 4,841, 4,218, 646, 328, 238, 154, 122, 120, 116, 59, 46, 44
       (1 h 2 min, 8 threads)
   * - routed, extracted (setup SS, hold SS, hold FF)
     - -87.6, -13.4, -16.3 ps
     - -61.1 (tns -626.0), -11.2, -14.5 ps
   * - routed: insertion and spread at SS (FF)
     - 430.4, 116.8 ps (277.7, 91.5)
     - 393.2, 100.5 ps (247.2, 72.4); SRAM clocks 50.3 ps ahead
   * - threshold-voltage ECO
     - 930 faster, 1,044 slower: setup +13.9, hold -8.6, -10.3 ps
     - 213 faster, 873 slower: setup +11.7, hold -11.2, -14.5 ps

The east gap cleared: of the 44 markers left, 28 stand in one spot at the
lower east corner of bank 0's sum memory (x 33 to 38 um, y 27 to 31 um),
where that macro's pin edge meets the bank's record bus (``bank_record``)
and its write data, 5 more round that macro, 5 by the east line-buffer
column and the rest in ones and twos by other macros.
The hold misses that the ECO cannot mend are ``scan_in[1]`` into the line
buffer's ``filled[72]`` scan input (-14.5 ps at FF) and ``scan_in[4]``
into ``wr_req_data[62]`` (-11.2 ps): the new port buffers are there, but
the flops at the chains' heads are clocked late, and the ports' hold
budgets count from the mean arrival.

Sign-off
========

``make signoff`` then ran the sign-off command on the tile. Its first
attempt found no macro Liberty copy (``build/macro``), which only the top's
stages had made, and ten groups ended in errors; the target now builds it
with the tile's views (``8fc3ab4``), and the run was started again on the
same build folder, which found the tile up to date. Verdict, 45 minutes at
``-j 8``::

   SIGNOFF FAIL nma_tile (not signed off): 20 passed; failed: drc, clocks;
   open: routing, ir, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - tile run 17 ("Tile: sign-off, run 2")
     - tile run 18
   * - clocks
     - open: port skew 69.3 ps at SS, 6 clock pins over 60 ps at TT
     - every item passes; the pending row failed because nothing failed
       under it, and is gone
   * - drc
     - the deck found nothing
     - 5 markers in 3 rules (M4.S.1, M4.S.2, V4.S.1-2-3) at (33.51, 27.55)
       and (37.06, 28.63) um, the same corner of bank 0's sum memory
   * - routing
     - 4 of 20 rules pass; 88 violations, 32 shorts
     - 4 of 18 rules pass; the detailed route's 44 markers, 21 of them
       shorts
   * - lvs
     - 18 shorts
     - 9 shorts (VSS to one signal, VDD to a chain of three, the rest
       between signals; VDD and VSS stand in different groups)
   * - slack
     - hold -8.8 ps (SS), -10.3 ps (FF, 44 endpoints)
     - setup met; hold -13.2 ps (SS, 1 endpoint), -14.4 ps (FF, 36
       endpoints), ``scan_in[1]`` first
   * - electrical
     - 139 slew pins at SS; 4 unbuffered scan ports
     - 34 slew pins at SS, 82 at FF (worst 345.5 ps at SS); every port
       buffered
   * - ir
     - VDD 0.59%, VSS 0.57%
     - VDD 0.64%, VSS 0.66%, worst at a clock delay buffer and an SRAM
       clock buffer

Pending rows now name run 18's figures. The tile's GDS, views and sign-off
folder are those that the top of the same ``make signoff`` uses.

A routing ECO with no edit
==========================

The routing ECO had counted hundreds of thousands of markers in its first
round. To learn whether the router treats a routed tile as new work even
with nothing changed, run 17's routed database was read and given
``global_route -start_incremental``, ``global_route -end_incremental`` and
one round of ``detailed_route`` with no edit between them (three threads).
After 22 minutes of pin access the round counted 0 violations at 10% and
20%, 8 at 30% and 9 at 70%, so an unchanged tile is not rerouted; then it
stopped with ``DRT-1231`` (``u_request_gen.remaining0[22]``'s scan enable
has no access point), on a net that nothing had touched, as 'signoff help
closing' describes for ECOs on routed blocks, where destroying those
nets' wires too and running again served. The blow-up is therefore in what
the ECO's edits touch, not in the router reading routed wires; the ECO has
not been run again since.

The layout picture is ``tile_run_18.png``.
