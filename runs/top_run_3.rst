===================================================================
Top run 3: from the floorplan on the routed tile's views, and DRC
===================================================================

Top run 3 took the top from its floorplan to its final database and GDS
with the committed flow at ``bcf12b0`` (``make top-final
top-final-picture`` in a work tree of its own), on tile run 17's routed
views: its LEF, its Liberty at SS, TT and FF and its GDS ("Tile runs 16 and
17: detailed route to the end, and the threshold-voltage ECO"). Run 2 had
been placed and its stations padded on run 13's global-route views. Six
threads on cores 8 to 13; 2 h 10 min from the floorplan to the GDS, of
which 1 h 19 min was the detailed route.

What the flow does that run 2 did not: every port of the top gets a buffer
at placement (742 input and 820 output buffers; the top scan stage then
drives 12 of them from its chains), and the station branches are padded
to the routed tile's latency at its port registers (250.5 ps at SS, 171.3
ps at FF, from the Liberty hold arcs).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - run 2 (tile run 13's global-route views)
     - run 3 (tile run 17's routed views)
   * - clock tree, repaired (setup SS, hold SS, hold FF; ps)
     - +37.9, +7.0, +5.6 (run 2's tree record)
     - +57.5, +15.8, +7.9; 3,000 hold buffers (4.56% of cell area)
   * - global route
     - no overflow
     - no overflow; setup +0.9, hold -20.8 (SS), -15.8 (FF)
   * - detailed route
     - 0 markers after 8 rounds, 73 min
     - 0 markers after rounds 0 to 5 (21,501, 4,449, 3,812, 166, 18, 0),
       1 h 19 min
   * - routed, extracted
     - setup -27.2, hold -25.3 (SS), -10.6 (FF)
     - setup -99.2 (tns -5,190.1), hold -21.8 (SS), -13.2 (FF)
   * - after the threshold-voltage ECO
     - setup +28.4, hold +7.1 (SS), -22.0 (FF)
     - setup +34.7 (638 cells faster), hold -9.0 (SS), -5.8 (FF) (162
       slower)

The FF hold miss of run 2 (``scan_in[28]`` straight into a tile's scan
input) is gone: that port now has its buffer. What misses now are the
rank inputs into their response registers (``rk3_rsp_data[14]`` into
``u_rank3.u_response.spare_data[14]``, -5.8 ps at FF, and a few more of
rank 3 and rank 1 within 6 ps), where no cell of the path has a slower
flavour left; only a hold buffer mends those.

Clocks
======

The final stage's report through the routed views (``final.log``)::

   clocks: core_clk SS spine: 9537 registers, insertion 632.7 ps (mean 596.7, least 521.9), spread 110.8 ps
   clocks: core_clk SS tiles: pins 238.1 to 242.5 ps, latest register 607.5 ps (Liberty tree 365.0 ps), port registers 493.0 ps
   clocks: core_clk SS hierarchy: port registers and spine from 488.5 to 632.7 ps, spread 144.1 ps
   clocks: core_clk FF hierarchy: port registers and spine from 316.8 to 368.5 ps, spread 51.7 ps
   clocks: FAIL core_clk SS insertion 632.7 ps is over 600 ps
   htree: FAIL ring_clk branch ring is -12.8 ps off its target at FF (limit 10)

Balanced to the routed views, the four ``core_clk`` stations now stand
within -8.3 to +0.7 ps of the tiles' port registers at FF (run 2: 15.7 to
18.6 ps off). At SS, though, the same stations are 38.9 to 54.5 ps late
(531.7 to 544.1 ps against 488.5 to 493.0), and the spine's other branches
later still. The cause is in how the branches are padded: every branch is
brought to its target at FF with cells (HB4xp67 delay cells and BUFx2
buffers, whose delay grows 1.78 and 1.75 times from FF to SS in the kit's
tables at a light load), while the tile's path to its port registers
grows 1.46 times (250.5 ps at SS against 171.3 at FF), its wires not at
all. A branch that needs more padding is therefore later at SS: the
stations' register branches carry 3 delay cells and 2 buffers after
their arm and their gated branches 6 or 7 buffers, and the spine's south
register branch, hung on the trunk next to the clock pin, 5 delay cells and
4 buffers (the stage's last balancing round). So the hierarchy's spread at
SS (144.1 ps) and the insertion (632.7 ps) come from the padding, and from
the tile's own spread, which reaches 607.5 ps at its latest register. A
tree that meets both corners needs branches that want little padding
(hung later on the H, as the plan has each station on its own tile's tap)
or padding with the tile's mix of wire and cells. That is not yet built;
the rows ``top_insertion_delay`` and ``top_clock_skew`` stay open.

GDS and picture
===============

``scripts/top_gds_merge.py`` placed the four copies of tile run 17's GDS:
257,588,448 bytes. The picture is ``top_run_3.png``.

DRC
===

The sign-off command's DRC group had never run to its end on a top. On run
3's GDS, alone (``signoff run signoff/nma_top.toml --only drc -j 4``, cores
8 to 11), it ran 274 of the die's 1,368 windows in 6,748 s (an earlier
start at ``-j 1`` on run 2's top did about 1.5 minutes a window and was
stopped)::

   OPEN  drc  3 of 4 items passed, 6748 s
     fail rule/M6.W.3: 12 of 'M6 vertical width may not be an even integer
       multiple of its minimum width' at (188.63, 3.17) in nma_top,
       (188.74, 3.17) in nma_top, (157.91, 304.42) in nma_top and 9 more;
       stock blocks have none

The first two places stand on an H-tree net: (188.6, 3.2) um is the
``core_clk`` trunk's first buffer above the south clock pin (placed at
(188.2, 3.0) um in the routed DEF). The third, (157.9, 304.4) um, is not on
the straight line of the ``ring_clk`` trunk (its pin at (222.3, 354.2) um,
its first two buffers at (220.4, 351.0) and (205.0, 273.2) um), and which
net it stands on was not read. Only the H-tree nets are routed with the
double-width rule ``htree_2w2s`` on M6 and M7. The deck's rule takes the M6
pieces narrower than 641 nm and flags their upright edges whose length is
a multiple of 64 nm, twice the layer's least width; a double-width M6 wire
(64 nm) gives such an edge wherever it ends. This reading is from the deck
and the first two coordinates, not from the markers' own shapes: the ten
other places were not looked at. The flow's H-tree rule is now five times
the least width (``htree_5w2s``, 160 nm, the next entry of the layers'
width table), not yet run. The row ``nma_top:drc`` says so.
