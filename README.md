# ZigzagHeron-NMA

ZigzagHeron-NMA is the near-memory scan and aggregation subsystem of a DDR5 DIMM
buffer chip, in ASAP7 at 800 MHz. In acceleration mode it owns the module's four
ranks through four rank ports. Four identical hardened tiles (`nma_tile`, 12
SRAMs each) scan bit-packed value-ID columns, test each value against a range or
an in-list, and either write a result bit vector or aggregate the qualifying rows
into a group-by table. The spine between them holds the rank crossbar, the
pipeline stations and the ring master through which a host loads each tile's
job registers.

<img src="runs/top_route_5.png" width="320" alt="routed top of run 2: four tiles around the spine, the keep-out south of center">

The design is not signed off. Both levels have been routed to GDS and
through the sign-off command once ("Tile: final stage and sign-off, run 1";
"Top: detailed route, final stage and sign-off, run 1"). The top has since
been built again from its floorplan on views of a tile with its pins spread
along the edge, and routes clean; with its new supply mesh, scan-port
clocks and slew repair it misses setup by 27 ps and hold by 25 ps at a
handful of endpoints, its tiles' clock pins lie within 4 ps of each other,
and its stations within 8 ps of the tiles' port registers ("Top: sign-off
fixes on the routed top, and run 2 from the floorplan"). The tile is the
blocker: its detailed route does not finish within a session, since the
gaps between its line-buffer macros stay crowded ("Tile: detailed route of
run 13, and run 14's global route"), and without a routed tile the top has
no GDS, DRC, LVS or flat timing of its own run. The list of what is open is
at the end of this page.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| scan values a cycle per tile | at least 0.99 x `LANES` (5.94) | 5.99 | bench `workload`, sign-off run "Bench and coverage" |
| aggregate rows a cycle, 64 groups | at least 1.98 | 1.99 | same |
| aggregate rows a cycle, one key | at least 1.98 | 1.99 | same |
| compare lanes | 6 to 10, nearest 120,000 cells | 6 | "Sizing" |
| cells, four tiles and spine | about 120,000 (estimate) | 299,000 at first synthesis | "Sizing" (open) |
| tile setup at SS, placed | WNS no worse than -0.063 ns | +0.040 ns | "Tile placement, run 1" |
| top setup at SS, placed | WNS no worse than -0.063 ns | +0.091 ns (tile views from placement) | "Top: first placement and trial global route" |
| tile utilization | 53% | 53% | "Tile placement, run 1" |
| channels between tiles | at most 12 um | 10.8 um; spine 69.984 um | "Top: first placement and trial global route", "Top: routing, run 3, and the spine's width" |
| keep-out, 20 x 20 um on M1 to M7 | intact | no cell inside; routing not yet run | same |
| top global route | no overflow | none, with the trees and 3,083 hold buffers (146 overflowed edges on the 60 um spine at placement) | "Top: routing, run 3, and the spine's width" (run 4) |
| macro power for the IR check | 1.5 mW a macro | 1.500 mW (estimate, typical view) | same |
| SLVT share | at most 25% of cells | 0% (tile, placed) | "Tile placement, run 1" |
| tile insertion delay, core_clk | at most 600 ps | 379 ps at SS (before routing) | "Tile clock tree and route, run 1" |
| tile flop arrival spread, core_clk | skew at most 100 ps across the hierarchy | 79 ps at SS inside the tile | same |
| SRAM clocks ahead of the flops | about 50 ps | 47.5 ps at SS, 29.0 ps at FF | same |
| tile setup and hold after the tree | met at SS; hold met at SS and FF | setup +54.3 ps (50 ps margin), hold +9.2 ps (SS) and +5.5 ps (FF), placement parasitics, stitched chains | "Tile clock tree and route, runs 5 to 7" |
| tile setup at global route | nearly met before detailed routing | -124.9 ps; routed in detail without repair, which the ECO stage takes | "Tile route, runs 8 to 10", "Tile route, runs 11 and 12" |
| tile flop arrival spread at global route | skew at most 100 ps across the hierarchy | 117.5 ps at SS (open) | "Tile clock tree and route, runs 5 to 7" |
| tile detailed route | no violation | run 12: 2,169 violations after 13 rounds; at sign-off 4 of 26 routing rules pass, 72 DRC markers in 5 rules on 52 of 256 windows, 177 LVS shorts (open). Run 13 (pins spread): 877 after 12 rounds, in the gaps between the line-buffer macros, stopped unfinished | "Tile route, runs 11 and 12" (run 12); "Tile: final stage and sign-off, run 1"; "Tile: detailed route of run 13, and run 14's global route" |
| tile after detailed route, extracted | setup and hold met at SS and FF | setup -162.8 ps at SS (82 endpoints), hold -46.2 ps at FF, shift hold -224.1 ps at SS; no ECO (open) | "Tile: final stage and sign-off, run 1" (sign-off run 2) |
| tile insertion and spread, routed | at most 600 ps; skew at most 100 ps | 431.1 ps at SS, spread 107.2 ps at SS and 87.4 ps at FF (open); SRAM clocks 51.3 ps ahead at SS | same |
| tile hold buffers | under 8% of cell area | 5.58% (7,649 buffers, 73 on SRAM inputs) after the tree | same |
| tile scan chains | at most 1,000 flops, one clock each | 12 chains, longest 831; shift simulation passes | "Tile scan chains, run 1" |
| spine scan chains | same | 12 chains, longest 867, each through one clock branch at a time; all 60 chains of the top shift | "Top scan chains, run 1", "Top: clock trees, runs 4 and 5" |
| tile tap spread at the top | at most 20 ps at SS | `core_clk` 3.8 ps (248.5 to 252.3 ps), `ring_clk` 3.7 ps (181.5 to 185.2 ps) at SS, routed, through the tile's global-route views | "Top: sign-off fixes on the routed top, and run 2 from the floorplan" (run 2) |
| stations against the tiles' port registers | within 10 ps at FF | -8.1 to +4.7 ps at FF through the tile's global-route views (run 1: -52.4 ps); no flat timing of run 2, since its tile is not routed | "Top: sign-off fixes on the routed top, and run 2 from the floorplan" (run 2) |
| insertion delay, top | at most 600 ps to any flop | spine 615.3 ps at SS; tiles' latest register 590.2 ps through the views (open) | "Top: sign-off fixes on the routed top, and run 2 from the floorplan" (run 2) |
| skew across the hierarchy | at most 100 ps | spine 106.2 ps at SS; port registers and spine 143.3 ps at SS, 47.4 ps at FF (open) | "Top: sign-off fixes on the routed top, and run 2 from the floorplan" (run 2) |
| top hold buffers | under 8% of cell area | 3,027 buffers, 4.68% of cell area | "Top: sign-off fixes on the routed top, and run 2 from the floorplan" (run 2) |
| control outputs after reset | none unknown (four-state simulation) | 14 of 14 known | "Four-state reset simulation, run 1" (run 2) |
| top detailed route | no violation | 0 after 8 rounds (73 minutes) | "Top: sign-off fixes on the routed top, and run 2 from the floorplan" (run 2) |
| top after detailed route, extracted | setup and hold met at SS and FF | setup -27.2 ps at SS (7 endpoints), hold -25.3 ps (SS) and -10.6 ps (FF) at 5 endpoints; 1,394 pins over the slew limit at SS; no ECO (open) | "Top: sign-off fixes on the routed top, and run 2 from the floorplan" (run 2) |
| IR drop | tile 0.5%, top 2.5% a rail | tile VDD 0.74%, VSS 0.55% (open); top VDD 1.89%, VSS 2.12% (run 2, with run 12's tile GDS and power) | "Tile: final stage and sign-off, run 1"; "Top: sign-off fixes on the routed top, and run 2 from the floorplan" |
| scan shift on the final databases | every chain shifts | tile 12 of 12 chains; top 60 of 60 | same records |

Every figure names the run record under `runs/` that made it. The table of runs
is `runs/index.rst`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on the RTL (`lock`, `design`,
`bench`, `coverage` and `mutants`), takes the tile through placement and writes
its views, runs `signoff run --early` on both levels, and checks the placed
tile against the floorplan targets (`scripts/check_floorplan.py`). Other
targets:

| target | what it builds |
|---|---|
| `make synth-tile synth-top` | the synthesized netlists under `build/synth/` |
| `make tile-place` | the tile through floorplan, scan flops, grid, global placement and placement |
| `make tile-scan-stitch tile-scan-sim tile-scan-sim-final` | the tile's scan chains, and their shift simulation on the stitched and on the final database |
| `make tile-cts tile-groute tile-route tile-final` | the tile's clock tree, global and detailed routing, fill, DEF, netlist and GDS; with `TILE_ECO=1` the timing ECO (`tile-eco`) runs between routing and fill |
| `make tile-abstract` | the tile's LEF and its Liberty at SS, TT and FF, from the furthest stage reached |
| `make macro-lib` | the run-time copy of the SRAM's Liberty at 1.5 mW a macro |
| `make top-place top-scan-stitch` | the top through placement, and the spine's scan chains |
| `make top-cts top-route top-final` | the top's H-tree and trees, global and detailed routing, and its GDS with the four tiles; with `TOP_ECO=1` the timing and clock ECO (`top-eco`) runs before the final stage |
| `make top-scan-sim top-scan-sim-final four-state-sim` | the shift simulation of all 60 chains on the stitched and on the final databases, and the four-state reset simulation |
| `make flat-timing checks checks-selftest` | flat timing across both levels, the design checks, and their bad cases |
| `make bump-sources` | `signoff/nma_top_bumps.toml`, the top's supply sources at its bumps (generated) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each, and the checks above |

The make targets pin OpenROAD to cores with `CPUS` (front end) and the back-end
makefiles' own core lists, at a fixed thread count, so that runs repeat.

Unit benches run with `tests/unit/run_*.sh`, and the top-level bench alone with
`tests/run_bench.sh`.

## Tools

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, KLayout, Python 3 and the OpenROAD flow's ASAP7 platform
under `$FLOW_HOME`. Build results go under `build/`.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking and power plan
- `doc/interface.rst`: every port and register, and what happens where requests meet
- `doc/units.rst`: the ports between units
- `doc/integration.rst`: what chip integration must provide
- `doc/design_review.rst`: the review findings and the test or run that covers each

## RTL freeze

The RTL is frozen at commit `b199028` ("RTL: ring_out_first masked by valid"),
the last change that a run called for (the four-state simulation). A later
RTL change needs a reason from a report, a review or a failing test.

## Open

- The cell count is 2.5 times the estimate; the tile's outline (153.8 x 155.5 um)
  and the top's (377.6 x 354.2 um) follow from it.
- The tile's detailed route does not finish within a session. Run 12's
  stopped after 13 rounds with 2,169 violations, and its GDS fails DRC and
  has 177 shorts, one of them between VDD and VSS. Run 13, with its pins
  three tracks apart, fell to 877 after 12 rounds, at a quarter of an hour a
  round, with its markers in the gaps between each line-buffer column's two
  macros, which global placement had filled with logic ("Tile: detailed
  route of run 13, and run 14's global route"). The floorplan now puts a
  soft blockage over each gap; run 15, with that, a denser supply grid and
  the shift-period bound on `scan_en`, reached global route (setup -122.3 ps
  at SS from a 160 ps clock skew round the aggregator's SRAMs, spread
  134.2 ps), and its detailed route was stopped after its first round.
- The tile's IR drop is 0.74% on VDD against 0.5%. Straps every 2.7 um
  instead of 5.4 would scale to about 0.47%, but in run 15 their via stacks
  took 13% of M3's capacity, and the detailed route's first round counted
  42,183 markers against run 13's 32,455; the grid went back to 5.4 um.
  Sixteen clock pins in the tile's aggregator trees are over 60 ps of slew
  at TT, and four at the top's core reset synchronizer (76.9 ps).
- No timing repair runs after routing at either level: the ECO's detailed
  route takes the whole routed level as new work (394,717 markers at 20% of
  its first round on the clean top of run 2), so both levels go from routing
  to fill directly unless `TILE_ECO=1` or `TOP_ECO=1`. The routed tile of
  run 12 reads setup -162.8 ps at SS and hold -46.2 ps at FF; the top of run
  2 setup -27.2 ps and hold -25.3 ps, with 1,394 pins over the slew limit at
  SS and 38 ports without a buffer.
- The top's insertion is 615.3 ps at SS against 600, and its registers and
  the tiles' port registers spread over 143.3 ps at SS (47.4 ps at FF, where
  the stations are balanced) against 100.
- Three of the tile's own mutants and five of the top's survive the
  bench (28 of 30 and 19 of 20 caught at the tile, 27 of 30 and 18 of 20 at
  the top, every bar met); "Mutants, round 3" says why each of the tile's
  stands.
- The sign-off command's whole run of the top is killed for memory (its
  own process grew to 44 GB of the machine's 47), so the top's groups are
  run one at a time with `--only`; that stands in `signoff/pending` as a
  fault of the command on this machine (`nma_top:record`). Run alone again,
  the LVS group of the routed top of run 1 ended this time (near 44 GB): 9
  shorts, all of them the tile GDS's own (VDD to VSS inside two tiles, and
  pairs of `rsp_data` nets at the tiles' pins), its other six items passing.
  The whole run was not tried again, since the top of run 2 has no GDS.
- `make signoff` has not run from a clean checkout: the tile's detailed
  route alone takes over three hours.

The list of open sign-off items is `signoff/pending`.
