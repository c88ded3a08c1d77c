======================
Tile placement, run 1
======================

This is the first pass of ``nma_tile`` through our own flow on the full RTL:
synthesis, floorplan, scan swap, power grid, global placement and placement
with repair, timed at SS with placement parasitics and ideal clocks. It ran as
``make synth-tile ci-tile tile-place tile-abstract tile-picture``, with the RTL
as it stood in the working tree during the run, and ``make synth-top`` for the
spine's count.

.. image:: tile_place_1.png
   :width: 480

Synthesis
=========

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - macros
     - area (um2, macros included)
   * - ``nma_tile``, first synthesis
     - 72,469
     - 10,237
     - 12
     - 12,279
   * - ``nma_tile``, this run
     - 67,763
     - 9,853
     - 12
     - 11,744
   * - ``nma_top`` (spine, tiles as black boxes)
     - 28,165
     - 9,788
     - 0
     - 4,508

Both levels are mapped to LVT only, so SLVT is 0% at synthesis. The tile is
2.6 times the plan's 26,000 cells and over the locked ceiling of 52,000. Four
tiles and the spine come to about 300,000 cells against the 120,000 planned.
Most of the excess is flops: the aggregator alone holds about 4,500 (queue
slots, record buffers and a valid bit per entry), the scan path about 3,700.
Every flop without an enable-capable cell also costs a mux (13,000 AO21 cells).

Floorplan
=========

The outline follows from the synthesized area at 53% utilization, with the
flops at their scan size and 2% for taps: 153.792 x 155.520 um (356 x 0.432
by 72 x 2.16), against the plan's 120 x 120 um. The banks fill the west half in
two columns of two, key and sum memory back to back. The line buffer's four
macros stand in two columns in the east half with their pins facing each other
across the unpacker, the east column backing onto the port strip. All pins are
on the east edge: the core band at the south end, the clocks at mid-height and
the ring and test pins in the north part.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - placement
   * - setup WNS at SS
     - +42.5 ps
     - +40.1 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS at SS (ideal clocks)
     -
     - +5.6 ps
   * - utilization (cells, taps, macros)
     -
     - 53%
   * - instance area
     - 9,957 um2 of cells
     - 12,469 um2
   * - SLVT cells
     - 0
     - 1 of 64,937
   * - slew, capacitance and fanout violations
     -
     - 0

``ci-tile`` passed in both modes. The worst path is in the aggregator::

   40.1 ps  depth 15  u_aggregator.flush_state[1]$_DFF_P_ ->
                      u_aggregator.g_bank[3].u_bank.entry_valid[124]$_SDFFE_PP0P_/D

It runs from the flush state through ``scanning`` into the bank's free and
valid search over all 128 entries (``nma_agg_search``) and back into the
write of one valid bit, 15 cells deep. It meets here, but with ideal clocks,
and the RTL owner may want to register the search result before the tree is
built. The 256 response inputs show about 650 ps from the pin to their input
registers in the Liberty view, since the registers sit by the line buffer
rather than at the pins. That is within the inside share of 715 ps.

Problems found on the way
=========================

Global placement first took 16 minutes, most of it spent by the timing-driven
passes in removing and redoing ABC's 6,230 buffers. They are now removed at
the floorplan, and global placement takes 4.4 minutes.

The first placed database had scan_en unbuffered, with a slew of 69.6 ns at
about 9,800 scan-enable pins. Repair leaves a net alone when case analysis
holds it constant, and both modes hold scan_en. The flow now frees the test
controls and bounds scan_en by one core_clk period (``test_controls.tcl``),
while the committed SDCs keep the case analysis for sign-off.

``ci-tile`` then failed with 4,716 unconnected supply pins, which were the
buffers added during global placement. Each stage that adds cells now runs
``global_connect`` before it writes its database.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - global placement run time
     - 16 min
     - 4.4 min
   * - worst slew on scan_en
     - 69,599 ps
     - within the 320 ps limit
   * - unconnected supply pins after global placement
     - 4,716
     - 0
   * - ``ci-tile`` from the netlist (synthesis adds about 3 min)
     - about 19 min
     - 9.8 min

Not checked
===========

No clock tree was built, so hold is ideal and SS only, and no routing,
extraction, IR drop or power was run. ``signoff run --early`` was not run,
since the tile has no sign-off configuration yet. The tap rule beside the
macros was not measured by us. The macro timing rests on the typical-only
view and is an estimate. The Liberty views were written from the placed
database at SS and FF, without a tree.
