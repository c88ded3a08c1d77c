===================================================================================
Tile run 20: clock group balance, repair at global route, and bank corner blockages
===================================================================================

Tile run 20 is the tile built from its floorplan at ``cb38864`` (cores 0 to
7, eight threads), after the rebuild of tile run 19 recorded in "Tile views:
the clock latency at the port registers, against flat timing". From the
floorplan at 20:24 to the views at 22:00, the detailed route 21:18 to 21:51.

What changed against run 19
===========================

- Soft placement blockages of 8 x 5.4 um at the lower pin-edge corner of
  every bank memory, where run 19 left 31 of its 61 detailed-route markers
  at bank 0.
- After the tree, a clock group balance: the flops are grouped by their
  clock gate, or without one by their leaf buffer; a late group takes its
  clock from the net ahead of its driving buffer, an early one gets delay
  buffers, and a round that widens the spread is taken back. A first form,
  which moved groups to other tree nets by their estimated arrival, did not
  converge (the worst group 47.0, 55.8, 53.1, 84.6, 100.8 and 80.3 ps off in
  six rounds) and was stopped; so was a second, which took back a widening
  round (97.3 to 86.0 ps, then 94.0 ps with the SRAM branch).
- Setup, hold and slew repaired on global-route parasitics, around an
  incremental reroute of the changed nets. With the clocks deleted around
  the reroute the session crashed (signal 11) on run 19's database; with
  them kept it ran in 8 minutes at four threads.
- The views carry the port registers' clock latency.

Figures
=======

.. list-table::
   :header-rows: 1

   * - stage
     - run 19
     - run 20
   * - tree: flops' spread at SS, before and after the balance
     - 90.0 ps (no balance)
     - 97.3, then 80.0 ps after round 1 (round 2 widened it to 112.3 ps and
       was taken back); 80.6 ps with the SRAM branch, 59.2 ps at FF
   * - tree, repaired (setup SS, hold SS, hold FF)
     - +39.6, +17.6, +7.6 ps; 6,845 hold buffers
     - +54.3, +10.0, +6.8 ps; 6,911 hold buffers (4.99%, 183 on SRAM inputs)
   * - global route, before repair
     - -41.7 (tns -240.9), +2.4, -7.3 ps
     - -71.1 (tns -2,150.5), -20.4, -38.0 ps; no overflow
   * - global route, repaired
     - no repair
     - +0.8 (tns 0), +15.9, -4.5 ps; 7,861 hold buffers (5.64%), 59%
       utilization; no slew, load or fanout miss; no overflow
   * - detailed route, markers after rounds 0 to 12
     - ... 67, 61, 61 (29 min)
     - 6,439, 5,127, 1,085, 738, 640, 603, 576, 437, 431, 334, 206, 159
       (33 min)
   * - routed, extracted (setup SS, hold SS, hold FF; flow's margins)
     - -59.4 (tns -236.4), +12.6, -11.7 ps
     - -10.9 (tns -189.5), +14.6, -9.7 ps
   * - threshold-voltage ECO
     - 140 faster, 726 slower: +12.1, +16.1, -11.7 ps
     - 406 faster, 151 slower: +17.4, +20.7, -1.8 ps
   * - routed clocks at SS (FF): insertion, spread
     - 393.0, 97.6 ps (244.9, 68.7)
     - 427.0, 94.7 ps (284.8, 87.8); SRAM clocks 56.4 ps ahead (34.1 at FF)
   * - port registers' latency, late (mid) at SS / FF
     - 331.2 (309.3) / 221.1 (206.6) ps
     - 311.9 (291.1) / 205.9 (192.4) ps

What it shows
=============

The repair at global route did what it was for: routed setup came out at
-10.9 ps against run 19's -59.4, hold at FF at -9.7 against -11.7, and the
threshold-voltage ECO left hold at -1.8 ps at FF with the flow's 30 ps scan
margin. The incremental reroute took the repair's new cells (950 hold
buffers, 53 others) without overflow.

The blockages cleared bank 0: no marker lies within 6 um of a bank
memory's lower edge (run 19: 31 at bank 0), and 9 lie near the lower banks'
upper edge (y 60 to 70 um). But the route ends with 159 markers,
115 of them in the port band's south-east corner (x 140 to 150 um, y 0 to
10 um), 61 of them ``Lef58EolKeepOut`` and 56 shorts in all. That corner
holds the core inputs' hold buffers, which the repair at global route added
(7,861 hold buffers against 6,845).

The clock group balance's effect is read against tile run 21, built right
after from the same floorplan and flow with the balance left out ("Tile run
21: the same flow without the clock group balance"). Routed, run 20's flops
spread over 94.7 ps at SS and 87.8 ps at FF, run 21's over 131.8 and 101.1
ps, with the latest flop at 427.0 and 431.1 ps. Against run 19 both are
wider and later: the soft blockages changed the placement, and run 21's
tree read 105.7 ps at SS before routing where run 19's read 90.0 ps.

The layout picture is ``tile_run_20.png``.

Not checked here: why the routed spread is so much wider than the tree
stage's estimate, and whether the port band's markers come from the hold
buffers' placement or from the pins' access.
