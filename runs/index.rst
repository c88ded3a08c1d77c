=============
Table of runs
=============

Each row is a run that decided something, with its record beside this page.
Slacks are at SS with placement parasitics and ideal clocks unless the record
says otherwise, and every figure that rests on the SRAM's typical-only view or
on a tile view written from placement is an estimate.

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - route overflow
     - DRC
     - area
   * - Sizing: cell counts at first synthesis and the choice of LANES
     - synthesis, both levels
     -
     -
     -
     -
     -
     - tile 11,735 um2 with macros at LANES 6 (12,274 at 8); spine 4,508 um2
   * - Tile placement, run 1
     - tile placement with repair
     - +40.1
     - 0
     - +5.6 (ideal clocks)
     - not routed
     - not run
     - 12,469 um2 of instances, 53% utilization
   * - Top: first placement and trial global route
     - top trial global route
     - +90.6
     - 0
     - -16 (not repaired)
     - 146
     - not run
     - die 367.6 x 354.2 um
   * - Bench and mutants, round 1
     - function checks on the RTL
     -
     -
     -
     -
     -
     - bench 11 of 11 runs pass; mutants 20 of 30 and 15 of 20
   * - Mutants, round 2
     - function checks on the RTL
     -
     -
     -
     -
     -
     - bench 11 of 11 runs pass; mutants 27 of 30 and 18 of 20
   * - Tile scan chains, run 1
     - scan stitching on the placed tile
     -
     -
     -
     -
     -
     - 12 chains, longest 831 flops; shift simulation passes
   * - Tile clock tree and route, run 1
     - tile clock tree and repair; global route, ended with overflow
     - -95.7 after the tree; +9.7 after repair; not reported at global route
     - -469.5 after the tree; 0 after repair
     - +18.7 (SS), +3.8 (FF) after repair
     - 86
     - not run
     - 56% utilization after repair; 2,562 hold buffers (1.9% of cell area); insertion 379 ps at SS
   * - Tile global routing, runs 2 to 4
     - tile global route and its repair
     - -119.6 at global route; -42.4 after repair (run 4)
     - -4,207; -638.8
     - -0.6 (FF, run 4)
     - 2,039 in run 2; 0 in runs 3 and 4
     - not run
     - 3,132 hold buffers (2.4% of cell area)
   * - Tile clock tree and route, runs 5 to 7
     - tile clock tree on the stitched tile; global route
     - +54.3 after the tree; -124.9 and -202.1 at global route (runs 5 and 6)
     - 0 after the tree; not reported at global route
     - +5.5 (FF) after the tree; -52.0 and -94.2 (FF) at global route
     - 0
     - not run
     - 58% utilization; 7,649 hold buffers (5.58% of cell area)
   * - Top: clock trees, run 1
     - top H-tree and spine trees, before repair (tile views from the tile's tree)
     - +1.8
     - 0
     - -143.7 (SS), -84.1 (FF), not repaired
     - not routed
     - not run
     - tile pins within 4.9 ps at SS; spine insertion 631.5 ps at SS
   * - Top: routing, run 1
     - top global route, stopped in its overflow rounds
     - not run
     - not run
     - not run
     - not known
     - not run
     -
   * - Top scan chains, run 1
     - spine scan stitching; shift simulation of all 60 chains
     - +98.6 (ideal clocks, scan ports aside)
     - -28.2 ns, all on the scan ports in functional mode
     - -7.9 (ideal clocks)
     - not routed
     - not run
     - 12 spine chains (866 or 867 on core_clk, 137 on ring_clk); all 60 chains shift; cell area 101,576 um2
   * - Four-state reset simulation, run 1
     - synthesized netlists of both levels in Icarus
     -
     -
     -
     -
     -
     - run 1: 13 of 14 control outputs known after reset, ring_out_first unknown; run 2, after the fix: 14 of 14, passes
   * - Design checks and flat timing, run 1
     - checks and flat timing on development databases
     -
     -
     -
     -
     -
     - design checks 71 passed, 2 failed (no routed wire); self-test: all 11 bad cases fail; no final database yet
   * - Top: clock trees, run 2
     - top H-tree and spine trees on the stitched spine; run 3 with a larger repair limit
     - -46.1 before repair; +37.9 after (run 3)
     - 0 after repair (run 3)
     - -134.7 (SS), -83.8 (FF) before repair; +7.0 (SS), +5.6 (FF) after (run 3)
     - see "Top: routing, run 2"
     - not run
     - tile pins within 2.9 ps at SS; spine insertion 628.2 ps at SS; 14,646 hold buffers (14.73%)
   * - Tile route, runs 8 to 10
     - tile global route and repair; detailed route (run 10)
     - -124.9 at global route; +21.0 after setup repair
     - -4,017
     - -52.0 (FF) at global route, left to the ECO stage
     - 0 at the first global route; run 8's second ended in congestion
     - not run
     -
   * - Top: routing, run 2
     - top global route after run 3 of the tree, stopped in its overflow rounds
     - not run
     - not run
     - not run
     - not zero after 30 rounds; not known
     - not run
     - 14,646 hold buffers in the spine
   * - Top: clock trees, runs 4 and 5
     - top trees with a pad in front of each clock gate; chains by clock branch (run 5)
     - -37.6 before repair; +39.7 after (run 5)
     - 0 after repair
     - -122.2 (SS), -67.8 (FF) before repair; +6.5 (SS), +6.4 (FF) after (run 5)
     - 390 congested gcells in a two-round probe (run 5)
     - not run
     - spine insertion 575.3 ps, spread 82.9 ps at SS; 3,286 hold buffers (5.13%)
   * - Top: routing, run 3, and the spine's width
     - trial routes of two floorplans; the 70 um spine's tree and global route (run 4); detailed route stopped
     - +63.1 after the tree; -127.8 at global route
     - -1,006.6 at global route
     - +9.0 (SS), +8.0 (FF) after the tree; -25.9 (SS), -16.3 (FF) at global route
     - 0 on the 70 um spine (146 at placement on the 60 um spine)
     - 14,207 at 80% of round 0 (stopped); a probe 5,139 after round 2 (stopped)
     - die 377.568 x 354.240 um; 3,083 hold buffers (4.80%)
   * - Tile route, runs 11 and 12
     - tile global route; detailed route stopped after 13 rounds (run 12)
     - -124.9 at global route; -162.8 routed, extracted
     - -4,017 at global route; -5,093 routed
     - -52.0 (FF) at global route; -24.0 (SS), -46.2 (FF) routed
     - 0
     - 2,169, most at the south-east port corner
     - core_clk insertion 431.1 ps, spread 107.2 ps at SS, routed
   * - Tile: final stage and sign-off, run 1
     - fill, GDS and views of the routed tile (run 12); two sign-off runs
     - -162.8 at sign-off (82 endpoints)
     - -5,093
     - -46.2 (FF) functional; -224.1 (SS) shift
     - 0
     - 2,169 route markers; 72 DRC markers in 5 rules, on 52 of 256 windows; 177 LVS shorts
     - SIGNOFF FAIL, 18 checks pass; 57.8% utilization, 5.58% hold buffers
   * - Mutants, round 3: the tile's own draw
     - function checks on the tile's and the top's RTL
     -
     -
     -
     -
     -
     - tile 28 of 30 and 19 of 20 with the new stalls run (20 of 30 and 13 of 20 before); top 27 of 30 and 18 of 20; 12 runs in 27.9 s
   * - Top: detailed route, final stage and sign-off, run 1
     - detailed route, fill, GDS with the four tiles, flat timing
     - -162.3 (325 endpoints)
     - -10,893
     - -42.6 (SS), -38.5 (FF); -52.4 (FF) flat, stations into tiles
     - 0
     - route: 0 after 8 rounds; deck: not ended
     - spine insertion 568.8 ps, spread 126.9 ps at SS; 184.3 ps flat across the hierarchy; VSS drop 2.98%
   * - Tile: floorplan with spread pins, run 13
     - floorplan to global route; detailed route stopped after 3 rounds
     - -116.4 at global route (all from scan_en)
     - -19,661
     - -18.6 (SS), -34.7 (FF) at global route
     - 0
     - 7,756 after round 2 (run 12: 9,273)
     - 54% utilization; 6,904 hold buffers (5.00%); spread 95.4 ps at global route
   * - Tile: detailed route of run 13, and run 14's global route
     - run 13's detailed route, stopped after 12 rounds; run 14's global route; drop analysis of five grids; run 15 to global route
     - -932.9 at global route (run 14); -122.3 at global route (run 15)
     - -25,595 at global route (run 15)
     - -41.3 (SS), -61.9 (FF) at global route (run 15)
     - 0 (runs 14 and 15)
     - run 13: 877 after round 11, stopped in round 12; run 15: 42,183 after round 0, stopped
     - run 15: 58% utilization, 7,351 hold buffers (5.30%), spread 134.2 ps at global route
   * - Top: sign-off fixes on the routed top, and run 2 from the floorplan
     - SDC and bump fixes judged on run 1; run 2 from the floorplan to the final database on the tile's global-route views; sign-off groups
     - -27.2 (7 endpoints)
     - -53.6
     - -25.3 (SS), -10.6 (FF)
     - 0
     - 0 after 8 rounds; no GDS (the tile is not routed); run 1's LVS: 9 shorts, all into the tiles
     - tile pins within 3.8 ps; stations within 8.1 ps at FF; spine insertion 615.3 ps, spread 106.2 ps; 3,027 hold buffers (4.68%)
   * - Tile runs 16 and 17: detailed route to the end, and the threshold-voltage ECO
     - run 16: run 13's global route routed in detail to the end; run 17 from the floorplan with the gap blockages to the final database and views
     - run 17: -87.6 routed, +13.9 after the threshold-voltage ECO (run 16: -64.2 routed)
     - run 17: -5,523.2 routed, 0 after the ECO
     - run 17: -13.4 (SS), -16.3 (FF) routed; -8.6, -10.3 after the ECO (run 16: -25.8, -40.8 routed)
     - 0
     - run 17: 88 after rounds 0 to 12 in 1 h 32 min; run 16: 778 in 2 h 35 min
     - run 17: 58.3% utilization, 7,351 hold buffers (5.30%), spread 116.8 ps at SS routed (run 16: 90.6 ps)
   * - Tile: sign-off, run 2
     - the whole sign-off run on tile run 17: SIGNOFF FAIL (drc's stale pending row, record); again with --record: SIGNOFF OPEN on routing, LVS, slack, clocks, electrical, IR
     - +13.9
     - 0
     - -8.8 (SS), -10.3 (FF, 44 endpoints)
     - 0
     - deck: none; routing: 88 violations, 32 shorts; LVS: 18 shorts
     - IR VDD 0.59%, VSS 0.57%; 139 slew pins at SS; 34.3 mW
   * - Top: threshold-voltage ECO and sign-off on the routed tile
     - top run 2 on tile run 17's routed views: threshold-voltage ECO, final stage, GDS with four tile GDS; sign-off groups, flat timing, design checks, shift simulation
     - +28.4 (after the ECO; -27.2 before)
     - 0
     - +7.1 (SS), -22.0 (FF, one endpoint: scan_in[28] into a tile)
     - 0
     - routing check and LVS pass (the second ECO'd top); DRC not run
     - IR VDD 1.89%, VSS 2.11%; 146.6 mW; flat: insertion 636.8 ps, skew 127.7 ps, stations 49.7 to 53.0 ps early at FF
   * - Tile run 18: the wider line-buffer gap, from a clean checkout
     - the tile part of make signoff from a clean clone: synthesis to the final database, views and GDS in 2 h 3 min; the whole sign-off run: SIGNOFF FAIL (drc; clocks' stale pending row); open routing, LVS, slack, electrical, IR
     - -61.1 routed, +11.7 after the threshold-voltage ECO
     - -626.0 routed, 0 after the ECO
     - -11.2 (SS), -14.5 (FF) after the ECO; sign-off -13.2 (SS), -14.4 (FF, 36 endpoints), scan inputs first
     - 0
     - 44 after rounds 0 to 12 in 1 h 2 min; deck: 5 markers (M4.S.1, M4.S.2, V4.S.1-2-3) at bank 0's sum memory; LVS: 9 shorts
     - 6,831 hold buffers (4.99%); spread 100.5 ps at SS routed; IR VDD 0.64%, VSS 0.66%; 34 slew pins at SS
   * - Top run 3: from the floorplan on the routed tile's views, and DRC
     - top run 3 on tile run 17's routed views, floorplan to GDS in 2 h 10 min; the DRC group alone on its GDS
     - +34.7 after the threshold-voltage ECO (-99.2 routed)
     - -5,190.1 routed, 0 after the ECO
     - -9.0 (SS), -5.8 (FF) after the ECO
     - 0
     - 0 after rounds 0 to 5 (1 h 19 min); deck: 12 M6.W.3 markers
     - 3,000 hold buffers (4.56%); spine insertion 632.7 ps at SS, hierarchy spread 144.1 ps at SS; stations -8.3 to +0.7 ps at FF, 38.9 to 54.5 ps late at SS
   * - Tile run 19: scan-input hold margin, and make signoff in one go
     - the tile part of make signoff from a clean clone, about 50 minutes to the final database; the whole sign-off run: SIGNOFF FAIL (clocks' stale pending row; record); open routing, LVS, slack, electrical, IR; a run with --record started, its verdict not in the record
     - -59.4 routed, +12.1 after the threshold-voltage ECO
     - -236.4 routed, 0 after the ECO
     - +16.1 (SS), -11.7 (FF) after the ECO with the flow's scan margin; sign-off -2.3 (FF, 3 endpoints); the scan inputs pass
     - 0
     - 61 after rounds 0 to 12 (29 min); deck: passes; LVS: 16 shorts
     - 6,845 hold buffers (5.00%); spread 97.6 ps at SS routed; IR VDD 0.64%, VSS 0.66%
   * - Top run 4: wide H-tree wires, SLVT padding, and the whole sign-off run
     - the top part of the same make signoff, to GDS, the whole sign-off run (SIGNOFF FAIL on a stale pending row), scan, four-state, flat timing, design checks
     - +28.0 after the ECO (-59.2 routed)
     - -318.6 routed, 0 after the ECO
     - -3.5 (SS), -18.6 (FF) after the ECO; sign-off -4.3 (SS), -19.7 (FF, 27 endpoints)
     - 0
     - 0 after 8 rounds (35 min); deck: judged rules pass
     - 3,449 hold buffers (5.20%); insertion 615.3 ps, spread 158.6 ps at SS; stations 49 to 58 ps late at SS; flat timing fails
   * - Mutants, round 4
     - function checks on the tile's and the top's RTL
     -
     -
     -
     -
     -
     - tile 29 of 30 and 19 of 20 with the fixed-latency chain ends in stalls (28 of 30 before); top 27 of 30 and 18 of 20, its five survivors argued, one proved; 12 runs in 9.74 s at the tile
   * - Tile views: the clock latency at the port registers, against flat timing
     - tile rebuilt to its final database (the same figures as tile run 19), its port registers read one corner a session
     -
     -
     -
     -
     -
     - port registers 221.1 ps at FF and 331.2 ps at SS (late mean) against the views' 161.6 and 217.8
   * - Tile run 20: clock group balance, repair at global route, and bank corner blockages
     - tile to its views and the sign-off command's whole run (SIGNOFF FAIL: its netlist named the delay buffers' nets after the buffers)
     - +17.4 after the ECO (-10.9 routed, +0.8 at global route after repair)
     - 0 after the ECO (-189.5 routed)
     - +20.7 (SS), -1.8 (FF) after the ECO; sign-off -1.8 (FF, 2 endpoints)
     - 0
     - 159 after rounds 0 to 12 (33 min), none at the bank corners; deck: passes; LVS: 36 shorts
     - 7,861 hold buffers (5.64%), 59% utilization; spread 94.7 ps at SS, 87.8 ps at FF routed
   * - Top run 5: stations balanced to the port registers' latency, in flat timing
     - top to GDS on the rebuilt tile of run 19 with the new views, and flat timing; no sign-off run
     - -7.4 after the ECO (-28.8 routed)
     - -11.4 after the ECO (-252.9 routed)
     - +6.0 (SS), -8.7 (FF) after the ECO; flat -50.6 (SS), -37.2 (FF)
     - 0
     - 0; deck not run
     - 4,124 hold buffers (6.15%); stations within 0.7 ps of the views at FF in flat timing; insertion 722.3 ps, skew 230.8 ps at SS, 117.8 ps at FF
   * - Tile run 21: the same flow without the clock group balance
     - tile to its views from run 20's placement, without the balance
     - +16.4 after the ECO (-31.7 routed)
     - 0 after the ECO (-417.0 routed)
     - +18.3 (SS), -4.6 (FF) after the ECO
     - 0
     - 225 after rounds 0 to 12, 198 in the port band's corner
     - 7,712 hold buffers (5.54%); spread 131.8 ps at SS, 101.1 ps at FF routed
   * - Tile run 23: scan chains ordered by leaf net
     - tile to its final database from run 20's placement, with the chains ordered by leaf net after the tree
     - +17.2 after the ECO (-21.5 routed, -41.3 at global route after repair)
     - 0 after the ECO (-117.6 routed)
     - +8.5 (SS), +3.8 (FF) after the ECO
     - 0
     - 61 after rounds 0 to 12, 1 in the port band's corner (run 22, as run 20: 159)
     - 3,607 hold buffers (2.67%, against 7,861), 57% utilization; spread 89.6 ps at SS, 80.9 ps at FF routed
   * - make signoff at 00e5df2: tile run 22 and top run 6
     - both levels from a clean clone through the sign-off command and the own checks (tile SIGNOFF FAIL on two stale pending rows; top SIGNOFF FAIL on DRC in the tiles' GDS)
     - tile +16.6, top +41.2 after the ECOs; flat -11.0 (SS)
     - 0
     - tile -1.8 (FF); top -16.2 (SS), -15.8 (FF) at sign-off; flat -60.3 (SS), -28.1 (FF)
     - 0
     - tile 159; top 0 markers, deck: 20 in the tiles' port band corners; tile LVS: 36 shorts
     - tile 7,861 hold buffers (5.64%), top 3,945 (5.83%); insertion 690.6 ps, skew 169.3 ps (SS), 96.1 ps (FF)
   * - Release 1.0: make signoff at 63d3a22
     - both levels from a clean clone through the sign-off command, the release bars and the own checks, then the hand-off (tile SIGNOFF OPEN, top SIGNOFF FAIL on one routing marker; both FAIL under the release bars)
     - tile +17.2, top +30.6 at sign-off; flat -5.9 (SS)
     - 0
     - tile +4.2 at sign-off; top -4.6 (FF, 7 endpoints); flat -26.0 (SS), -15.0 (FF)
     - 0
     - tile 61, LVS 14 shorts, deck passes; top 1 marker, deck and LVS pass
     - tile 3,607 hold buffers (2.67%), top 3,830 (5.69%); insertion 670.8 ps, skew 157.7 ps (SS), 85.3 ps (FF); IR tile 0.969%, top 2.112%

   * - Top tree and global-route repair, rebuilt on top run 7
     - the top's tree stage and global route again on top run 7's databases, with repair at global route and new spine branches
     - +48.9 after the tree's repair (run 7: +21.1); +55.6 at global route after repair
     - 0
     - -1.5 (FF) at global route after repair (run 7: -24.6)
     - 0
     - not routed
     - spine insertion 645.7 ps and spread 57.5 ps at SS at the tree stage (run 7: 679.1, 82.3); 3,608 hold buffers
   * - Tile runs 25 to 27: corners, fanout, grid and balance
     - run 25 to detailed route, run 26 to sign-off and the routing ECO, run 27 to global route
     - run 26 +5.1 at sign-off (+5.2 after the routing ECO)
     - 0
     - run 26 -8.2 (FF) at sign-off, +2.9 after the routing ECO
     - 0
     - run 25 1,139; run 26 93 (72 after the ECO), LVS 19 shorts, deck passes
     - run 26: IR 0.500% (VDD), 0.688% (VSS); 3,968 hold buffers (2.91%); port skew 71.0 ps at SS
   * - Top run 8: repair at global route and the new branches
     - top to GDS on tile run 26's views, sign-off and the own checks by hand (SIGNOFF FAIL on the tile's DRC markers and two stale pending rows)
     - +33.2 at sign-off (+70.3 at global route after repair); flat +5.1 (SS)
     - 0
     - -1.8 (FF, 1 endpoint) at sign-off; flat -10.5 (SS), -19.6 (FF); ring -21.3 (SS)
     - 0
     - 0 markers; deck: 6 at the tiles' port band corner; LVS passes
     - 3,734 hold buffers (5.43%); insertion 667.0 ps, skew 139.4 ps (SS), 93.9 ps (FF); IR 0.349% without the tiles' power; 175 slew pins
   * - make signoff at 75d1878: tile run 28 and top run 9
     - both levels from a clean clone through the sign-off command and the own checks, and the routing ECO on tile run 28 (tile and top SIGNOFF OPEN)
     - tile +7.2, top +13.5 at sign-off; flat -20.4 (SS)
     - 0
     - tile -9.5 (FF, +2.9 after the routing ECO); top -14.4 (FF, 4 endpoints); flat -39.3 (SS), -31.4 (FF); ring -24.6 (SS)
     - 0
     - tile 45 (25 after the ECO), LVS 10 shorts, deck passes; top 0 markers, deck: 8 at the tiles' port band corner; LVS passes
     - tile 3,968 hold buffers (2.91%), port skew 71.3 ps; top 3,578 (5.30%); insertion 663.6 ps, skew 134.3 ps (SS); IR tile 0.688%, top 2.115%; 161 slew pins
   * - Top runs 10 and 11: the south ring source, padding search and fanout 32
     - run 10 to GDS on tile run 28's views, with its sign-off and the own checks by hand; run 11 stopped at global route
     - run 10 +37.3 at sign-off (+10.2 at global route after repair); flat -30.3 (SS)
     - 0
     - run 10 -15.5 (FF, 11 endpoints) at sign-off; flat -55.3 (SS), -38.2 (FF); ring -0.4 (SS), -3.5 (FF)
     - 0
     - run 10: 0 markers; deck: 8 at the tiles' port band corner; LVS passes
     - run 10: 3,622 hold buffers (5.36%); insertion 670.6 ps, skew 142.2 ps (SS); 101 slew pins at SS, 3 at TT, 2 at FF
   * - Tree builder's split and a second hold round
     - tile tree and global route at four splits from tile run 28's placement; top global route on top run 10's tree
     - tile at 90%: -19.7 after repair at global route; top +2.2 at global route
     - tile -32.1; top 0
     - tile at 90%: +9.5 (FF) after the second round; top +3.9 (FF)
     - 0
     -
     - tile spread 72.8 ps (SS) against 102.8, insertion 431.9 ps against 457.8 (global route); tile 4,017 hold buffers (2.94%)
   * - make signoff at 18c07b3: tile run 29 and top run 12
     - both levels from a clean clone through the sign-off command and the own checks; both sign-offs run again by hand after stale pending rows were removed
     - tile +15.1, top +22.7 at sign-off; flat +16.5 (SS)
     - 0
     - tile +5.2 (FF), top +1.7 (FF) at sign-off; flat -43.0 (SS), -20.7 (FF); ring -0.2 (SS), -1.5 (FF)
     - 0
     - tile 30 markers, LVS 9 shorts, deck passes; top 1 marker, deck passes, LVS passes
     - tile 3,935 hold buffers (2.88%), port skew 37.3 ps; top 3,551 (5.20%); insertion 670.6 ps, skew 143.8 ps (SS); IR tile 0.693%, top 2.130%; 97 slew pins at SS
   * - Tile run 30 and top run 13: the line buffer's back corners, and top slew
     - a repeat of make signoff at 208864e to the top's detailed route (stopped); tile run 30 to its eighth detailed-route round (stopped); top run 13 from the repeat's tree to GDS and the sign-off command's electrical group
     - tile run 30 +10.5 at global route after repair; top run 13 +46.7 at global route
     - tile run 30 0; top run 13 0
     - tile run 30 +3.0 (FF) at global route; top run 13 -1.3 (SS), +4.9 (FF) at global route
     - 0
     - repeat: tile 30 markers, as tile run 29; tile run 30: 673 markers after round 8 (206 for tile run 29)
     - tile run 30 3,990 hold buffers; top run 13: no slew miss at global route (17 on top run 12), 21 slew pins at SS and none at TT or FF at sign-off (electrical group only; 97, 20 and 15 on top run 12), 1 detailed-route marker as top run 12; setup +13.6, hold +0.6 (FF) after the ECO
   * - Reset repair: pulses without a clock edge, and short core resets
     - RTL: the top-level bench on the old and new RTL, and the sign-off command's lock, design, bench, coverage and mutants groups
     -
     -
     -
     -
     -
     - new tests fail 3 of 3 on the old RTL and pass on the new; mutants tile 29 of 30 and 19 of 20, top 27 of 30 and 18 of 20
   * - make signoff at 4f9303e: tile run 31 and top run 14
     - both levels to GDS and through the sign-off command (the top's detailed route started again from its global-route database); flat timing, scan shift, four-state and design checks
     - tile +20.4, top +35.2 at sign-off; flat timing +6.4
     - 0 at sign-off
     - tile -10.5 (FF), top -0.1 (FF) at sign-off; flat timing -29.4 (FF)
     - 0
     - tile 66 markers, 15 LVS shorts, DRC passes; top 0 markers, DRC and LVS pass
     - tile 4,337 hold buffers (3.16%), 19 slew pins at SS, SIGNOFF OPEN; top 4,666 hold buffers (6.78%), 35 slew pins at SS, insertion 705.6 ps, SIGNOFF OPEN
   * - Tile run 32 and top run 15: the tile tree's balance, and the core reset drivers
     - tile run 32 from tile run 31's placement to global route (five tries at its global route); top run 15 from top run 14's power grid on tile run 31's views to GDS, flat timing with tile run 31, and the sign-off command's parasitics, slack, clocks and electrical groups
     - top run 15 +29.3 after the threshold-voltage ECO; flat timing +20.5
     - 0
     - top run 15 -0.5 (FF, sign-off), flat timing -8.8 (SS), -19.5 (FF)
     - 0
     - top run 15 0 markers; DRC and LVS not run
     - tile run 32: flop spread 67.4 ps (SS) at the tree stage, 86.2 ps at its first global route; top run 15: ``core_rst_n`` 211.3 to 227.3 ps (all pass), insertion 674.8 ps, skew 150.9 and 94.3 ps, 18 slew pins at SS
   * - Top global route in two sessions, and the tile's second hold round
     - make signoff at 3f8a503 to the tile's global route (stopped, GRT-0232) and the top's on the tile's tree-stage views (stopped, GRT-0228); tile run 33 into its detailed route (round 14 of 20 the last seen) with the second hold round's overflow allowed; the top's global route on the tree-stage views in six tries, and the two-stage route to the detailed route
     - tile run 33 -9.3 at global route; top probe +4.6 at global route
     - tile run 33 -39.5 at global route; top probe 0
     - tile run 33 +15.4 (SS), -6.7 (FF) at global route; top probe +25.9 (SS), +3.7 (FF) at global route
     - 0 (both)
     - tile run 33: 1,087 violations after round 14 of 20, most at the port band's south-east corner; top probe 0 markers after 13 rounds
     - tile run 33 4,843 hold buffers (3.51%) at global route; top probe H-tree tile pins within 1.1 ps at SS at global route (24.3 ps with the rule assigned after the first route)
   * - make signoff at 9560209: tile run 34 and top run 16
     - make signoff from a build folder copied from the run at 3f8a503, every stage from the tile's tree stage on, every step through (status 2); tile run 34 and top run 16 to GDS, both sign-offs, flat timing, scan shift, four-state and design checks
     - tile run 34 +10.5, top run 16 +33.5 at sign-off; flat timing +17.3
     - 0 (both, sign-off)
     - tile run 34 +13.1 (SS), +6.0 (FF); top run 16 +10.7 (SS), -5.2 (FF) at sign-off; flat timing -28.4 (SS), -36.3 (FF)
     - 0 (both)
     - tile run 34 8 markers, 3 LVS shorts, DRC passes; top run 16 8 markers, 2 DRC markers, 1 LVS short
     - tile run 34 SIGNOFF OPEN (2,882 hold buffers, 2.94%); top run 16 SIGNOFF FAIL (routing, DRC, LVS), insertion 683.8 ps, skew 169.0 and 105.9 ps, every core_rst_n budget met
