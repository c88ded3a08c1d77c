==============================
Top: clock trees, runs 4 and 5
==============================

Both runs start from the top's placement with tile views written from the
tile's clock-tree database (``6_cts.odb``), as in "Top: clock trees, run 2",
and change the tree below the taps (run 4) and then the spine's scan chains
(run 5). The H-tree itself is unchanged: the four ``core_clk`` tile pins are
within 2.9 ps at SS (279.4 to 282.3 ps) and 2.5 ps at FF, and the ring
pins within 2.8 ps at SS.

Run 4: a pad in front of each clock gate
========================================

Cause, from run 3: the gates of one group shared a branch, and the tree
builder does not balance the trees behind different clock gates against each
other, so the gated registers of one branch spread by about 90 ps.

Change (``flow/top/cts.tcl``): a gated branch is padded until its latest
gate meets the target (the tiles' pin arrival plus their latency at the port
registers), and then every earlier gate gets delay cells and small buffers
of its own in front of its clock pin, placed beside it, until its registers
are within 5 ps of the target at FF. The first try of this run gave each
gate a tap of its own on the trunk; 65 tap inputs on the first trunk net
slowed the whole H-tree (station registers at 508 ps at FF against 242), so
it was stopped and replaced by the pads in front of the gates.

Hold repair may now also use the kit's hold cells HB1xp67 to HB4xp67, which
the platform's ``*xp*`` pattern bars. HB4xp67 gives about 45 ps at FF for
1.4 times the area of a BUFx2, which gives about 12.

The gates after each round of trimming, against the target at FF::

   cts: trim round 1, gates -66.5 to +3.8 ps at FF, 57 changed
   cts: trim round 2, gates -17.4 to +7.3 ps at FF, 43 changed
   cts: trim round 3, gates -6.6 to +6.2 ps at FF, 7 changed
   cts: trim round 6, gates -5.0 to +6.8 ps at FF, 1 changed

Run 5: chains that keep to one clock branch
===========================================

Cause, from run 4: ``scripts/hold_buffer_ends.tcl`` counts each hold buffer
by the pin at the end of its chain. Of run 4's 7,026 hold buffers, 4,097 sat
on scan inputs (SI). The spine's chains were stitched by location alone, so
neighbours on a chain hung on different gates or branches, with little
common clock path and no logic between them.

Change (``flow/top/scan.tcl``): each chain runs through one clock branch's
flops (a gate's, a station's, or the ungated spine south or north of the
keep-out's middle) before it moves to the next; inside a branch the order
stays serpentine by location. The 9,537 ``core_clk`` flops fall into 74
branches over 11 chains of 866 or 867 flops; the ``ring_clk`` chain keeps
its 137 flops.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 3 (before)
     - run 4
     - run 5
   * - spine insertion at SS (latest register)
     - 600 ps
     - 628.2 ps
     - 574.7 ps
     - 575.3 ps
   * - spine spread at SS / FF
     - 100 ps
     - 136.5 / 88.4 ps
     - 82.3 / 40.9 ps
     - 82.9 / 40.8 ps
   * - spread of spine and tile port registers at SS
     - 100 ps
     - 138.8 ps
     - 85.3 ps
     - 85.9 ps
   * - latest tile register at SS (pin plus the Liberty tree of 318.0 ps)
     - 600 ps
     - 600.3 ps
     - 600.3 ps
     - 600.3 ps
   * - hold endpoints before repair
     -
     - 7,450 (run 2)
     - 8,350
     - 4,255
   * - slack before repair, setup SS / hold SS / hold FF
     -
     - -46.1 / -134.7 / -83.8 ps
     - -33.7 / -122.2 / -67.8 ps
     - -37.6 / -122.2 / -67.8 ps
   * - hold buffers (share of cell area)
     - under 8%
     - 14,646 (14.73%)
     - 7,026 (10.38%)
     - 3,286 (5.13%)
   * - slack after repair, setup SS / hold SS / hold FF
     -
     - +37.9 / +7.0 / +5.6 ps
     - +19.0 / +6.2 / +6.4 ps
     - +39.7 / +6.5 / +6.4 ps

Hold buffers by the pin that their chain ends on (``hold_buffer_ends.tcl``):

.. list-table::
   :header-rows: 1

   * - end
     - run 4
     - run 5
   * - rank registers, D
     - 120
     - 112
   * - rank registers, SI
     - 1,118
     - 122
   * - stations, SI
     - 113
     - 19
   * - rest of the spine, SI
     - 2,866
     - 209
   * - rest of the spine, A / A1 / A2 / B / D
     - 1,215 / 25 / 1,440 / 127 / 2
     - 1,255 / 25 / 1,440 / 102 / 2

The rest, about 2,800 buffers on logic inputs, stays. Most of them are on
the rank input paths, whose minimum delay of 0 from the registers' mean
arrival has no common clock path with the outside, so every input needs
about 0.1 of the insertion plus the 10 ps of uncertainty.

Open
====

The figures rest on placement parasitics and on tile views written from the
tile's clock tree. The tile's latest register reads 600.3 ps at SS through
its Liberty view, and the tile's own tree is slower after routing (see
"Tile route, runs 11 and 12"), so the insertion across the hierarchy is expected
over 600 ps on the routed views. A global route of run 5 (one thread, two
extra rounds, as a probe) left 390 congested gcells with an overflow of
869, all at the spine's south corners (x 145 to 165 um and 200 to 220 um,
y 20 to 50 um), mostly on vertical layers; run 4's probe left 446 gcells
and 1,001.
