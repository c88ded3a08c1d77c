=============================================================================
Tile runs 16 and 17: detailed route to the end, and the threshold-voltage ECO
=============================================================================

Two tiles were routed in detail side by side, each in a build folder of its
own, from the committed flow at ``f05d744``:

- Run 16 took run 13's global-route database (pins three tracks apart, no
  blockage over the line-buffer gaps, the 5.4 um supply grid) through the
  route stage again, on eight threads (cores 0 to 7).
- Run 17 took the tile from its floorplan with what the flow now holds: the
  soft placement blockages over each line-buffer column's macro gap, the
  5.4 um grid, and ``scan_en`` bound by the shift period. Six threads
  (cores 8 to 13).

Both route stages ran to their end (``TILE_ROUTE_ROUNDS`` 12, which is
rounds 0 to 12). The machine showed about a quarter of its processor time
stolen by its host during the runs, so the minutes below are long.

Run 17 to global route
======================

Placement and the tree gave run 15's figures to the picosecond (the grid
does not enter them): 54% utilization after placement; after the tree's
repair setup +10.1 ps, hold +12.6 (SS) and +7.6 ps (FF), 7,351 hold buffers
(5.30% of cell area, 187 on SRAM inputs), insertion 381.8 ps and spread
82.0 ps at SS. The global route needed 9 extra rounds and ended without
overflow (M2 42%, M3 49%, M4 19%, M5 20% of capacity used):

.. list-table::
   :header-rows: 1

   * - global route
     - run 13
     - run 15 (2.7 um grid)
     - run 17
   * - setup SS, hold SS, hold FF (ps)
     - -116.4 (all ``scan_en``), -18.6, -34.7
     - -122.3, -41.3, -61.9
     - -96.7 (tns -4,154.5), -12.4, -17.9
   * - insertion and spread at SS (ps)
     - 404.1, 95.4
     - 466.0, 134.2
     - 441.5, 120.2

The worst setup path is still the one of clock skew round the aggregator's
SRAMs that run 15 showed: ``u_aggregator.g_bank[0].u_queue.head[1]``
launches at 434.2 ps and the slot register ``g_slot[0].sum_q[36]``
captures at 242.5 ps (1,492.5 - 1,250), so 192 ps of the period go to the
tree.

Detailed route
==============

Violations after each round (``Completing 100%``), and the stage's own
count from its marker report at the end:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - report
   * - run 16
     - 23,513
     - 7,748
     - 7,504
     - 2,415
     - 1,867
     - 1,699
     - 1,543
     - 1,437
     - 1,370
     - 1,217
     - 991
     - 848
     - 763
     - 778
   * - run 17
     - 22,234
     - 5,930
     - 5,151
     - 1,003
     - 536
     - 439
     - 341
     - 283
     - 229
     - 212
     - 134
     - 97
     - 88
     - 88

Run 16 took 2 h 35 min after 7.4 min of pin access (rounds of 17, 19, 12,
11, 7, 5, 5, 6, 9, 13, 16, 15 and 20 minutes); run 17, on two threads
fewer, 1 h 32 min after 9.4 min of pin access (19, 20, 14, 7, 3, 2, 2, 3,
5, 4, 4, 3 and 3 minutes). Run 16's first rounds did not repeat run 13's
(32,455, 8,201, 7,756 there), though the database and thread count were
the same.

Where the markers stand, in bins of 10 um:

- run 16, 778 markers (306 end-of-line keep-out, 261 shorts, 85 spacing,
  70 end-of-line spacing, 28 cut spacing): x 120-130 um, y 30-50 um 492;
  x 90-100 um, y 30-50 um 166; the rest under 40 a bin. These are the
  gaps between the line-buffer macros, as in run 13.
- run 17, 88 markers (39 shorts, 21 end-of-line keep-out, 18 spacing, 5
  end-of-line spacing, 4 cut spacing, 1 cut short; M4 30, M2 26, M3 25):
  x 120-130 um, y 30-50 um 73, and no other bin over 3. The west gap
  cleared; the east gap, whose macros face their pins west into it, keeps
  most of what is left.

The blockages over the gaps therefore cut the markers by nine tenths and
the time by two fifths. Timing after the route, on the extracted
parasitics (``7_route.spef``):

.. list-table::
   :header-rows: 1

   * - routed
     - run 16
     - run 17
   * - setup SS (ps)
     - -64.2 (tns -3,060.3)
     - -87.6 (tns -5,523.2)
   * - hold SS, FF (ps)
     - -25.8, -40.8
     - -13.4, -16.3
   * - ``core_clk`` insertion and spread at SS (ps)
     - 403.6, 90.6
     - 430.4, 116.8
   * - at FF
     - 254.5, 66.9
     - 277.7, 91.5
   * - SRAM clocks ahead of the flops, SS / FF (ps)
     - 54.2 / 36.2
     - 45.1 / 29.0
   * - hold buffers
     - 6,904 (5.00%)
     - 7,351 (5.30%)

Run 16's worst setup paths run from the unpacker's ``phase`` register to
``s1_aligned`` (-64.2 ps) and from the queue's ``prior_slot`` to the slot
sums (-42.3 ps); its worst hold paths are scan hops from the aggregator's
``entry_valid`` flops into the unpacker's window (-40.8 ps at FF).

The threshold-voltage ECO
=========================

The routing ECO routes the whole level again (below, and "Top:
threshold-voltage ECO and sign-off on the routed tile"), so a new stage
(``flow/tile/vt_eco.tcl`` on ``scripts/vt_swap.tcl``) repairs timing by
swapping cells between the kit's LVT, RVT and SLVT flavours, which share
their outline and pins: no cell moves and no wire changes, and the route
stage's SPEF still holds. Cells on failing setup paths go one flavour
faster; then cells on failing hold paths go one flavour slower where the
setup slack through their output is at least 30 ps. The targets are +10 ps
of setup and +5 ps of hold. The make variable ``TILE_ECO`` is now ``vt``
by default.

Run 16's ECO, in its first form, took setup to +10.1 ps with 1,250 faster
cells, and then its 446 hold swaps, each checked alone, added up on shared
paths and took setup back to -12.3 ps (hold -11.4 ps SS, -31.7 ps FF). The
hold step now puts back any hold swap that leaves a setup path under the
floor (zero, or the setup slack before the step if that was worse), and
the stage reads the SDC after the SPEF, as the route stage does, since the
port budgets count from the registers' mean clock arrival on the extracted
wires (read before it, run 17's hold had read -18.3 and -18.9 ps instead
of -13.4 and -16.3). Run 17 with both:

::

   slack: routed setup SS -87.6 (tns -5523.2), hold SS -13.4, hold FF -16.3
   vt_swap: setup round 1, 930 cells faster, setup 14.0 ps
   vt_swap: hold round 1, 1022 cells slower (0 put back for setup), hold -10.3 ps, setup 13.9 ps
   vt_swap: hold round 2, 17 cells slower (0 put back for setup), hold -10.3 ps, setup 13.9 ps
   vt_swap: hold round 3, 5 cells slower (0 put back for setup), hold -10.3 ps, setup 13.9 ps
   vt_eco: 930 cells faster for setup, 1044 slower for hold
   slack: vt_eco setup SS 13.9, hold SS -8.6, hold FF -10.3

923 LVT cells went to SLVT and 7 RVT to LVT for setup; 1,041 LVT went to
RVT and 3 SLVT back to LVT for hold. What hold is left sits where no cell
of the path has a slower flavour to give: ``scan_in[4]`` into the writer's
``word_data[59]`` (-10.3 ps at FF) and two short paths inside the writer
(-8.3 and -7.2 ps). Only a hold buffer mends those, and that needs the
routing ECO.

Final stage and views
=====================

Run 17's final stage took ``8_vt.odb``: its checks passed (placement, every
net routed, antennas, both supplies) and KLayout wrote the GDS (125,322,446
bytes). Wire length by layer: M2 111,149 um, M3 206,000 um, M4 114,702 um,
M5 62,578 um, 494,429 um in all, nothing above M5. The LEF and the Liberty
views at SS, TT and FF were written from ``final.odb`` with the route
stage's SPEF, each corner in a session of its own; the LEF is the same
file, byte for byte, as run 13's global-route LEF that the top of run 2 was
built on, so that top's routing stands on this tile. The layout picture is
``tile_run_17.png``.

Run 16 went through the same final stage and views (from its first ECO
form), and stays as the comparison.
