# ZigzagHeron-NMA

ZigzagHeron-NMA is the near-memory scan and aggregation subsystem of a DDR5 DIMM
buffer chip, in ASAP7 at 800 MHz. In acceleration mode it owns the module's four
ranks through four rank ports. Four identical hardened tiles (`nma_tile`, 12
SRAMs each) scan bit-packed value-ID columns, test each value against a range or
an in-list, and either write a result bit vector or aggregate the qualifying rows
into a group-by table. The spine between them holds the rank crossbar, the
pipeline stations and the ring master through which a host loads each tile's
job registers.

<img src="runs/top_placement.png" width="320" alt="placed top: four tiles around the spine, the keep-out south of center">

The design is not signed off. Both levels are placed, with their scan
chains stitched and their clock trees built; the top's tree is the scripted
H-tree. The tile is routed in detail with 2,169 violations left after 13 rounds;
its timing ECO repaired setup and hold on estimates, but its detailed route
reroutes the whole tile and did not finish, so the tile has no fill or GDS
yet. The top
(now with a 70 um spine) routes globally without overflow; its detailed
route has not finished. Neither level has had a whole sign-off run. The list
of what is open is at the end of this page.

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
| tile detailed route | no violation | 2,169 violations after 13 rounds, most at the south-east port corner (open) | "Tile route, runs 11 and 12" (run 12) |
| tile after detailed route, extracted | setup and hold met at SS and FF | setup -162.8 ps at SS, hold -24.0 ps (SS) and -46.2 ps (FF), before the ECO (open) | same |
| tile insertion and spread, routed | at most 600 ps; skew at most 100 ps | 431.1 ps at SS, spread 107.2 ps at SS and 87.4 ps at FF (open); SRAM clocks 51.3 ps ahead at SS | same |
| tile hold buffers | under 8% of cell area | 5.58% (7,649 buffers, 73 on SRAM inputs) after the tree | same |
| tile scan chains | at most 1,000 flops, one clock each | 12 chains, longest 831; shift simulation passes | "Tile scan chains, run 1" |
| spine scan chains | same | 12 chains, longest 867, each through one clock branch at a time; all 60 chains of the top shift | "Top scan chains, run 1", "Top: clock trees, runs 4 and 5" |
| tile tap spread at the top | at most 20 ps at SS | 4.9 ps at SS after the tree (284.1 to 289.0 ps); 1.5 ps at global route (223.0 to 224.5 ps) | "Top: routing, run 3, and the spine's width" (run 4) |
| stations against the tiles' port registers | within 10 ps at FF | -7.9 to -2.4 ps at FF at global route | same |
| insertion delay, top | at most 600 ps to any flop | spine 581.4 ps at SS after the tree; tiles' latest register 606.9 ps through the tile's clock-tree view (open) | "Top: clock trees, runs 4 and 5"; run 6 in "Top: routing, run 3, and the spine's width" |
| skew across the hierarchy | at most 100 ps | 87.3 ps at SS after the tree; 130.1 ps at SS at global route, before the clock ECO (open) | same |
| top hold buffers | under 8% of cell area | 3,083 buffers, 4.80% of cell area, after the tree (before the ECO) | same |
| control outputs after reset | none unknown (four-state simulation) | 14 of 14 known | "Four-state reset simulation, run 1" (run 2) |
| IR drop, flat timing, DRC, LVS | see the specification | not run yet | |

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
| `make tile-scan-stitch tile-scan-sim` | the tile's scan chains and their shift simulation |
| `make tile-cts tile-groute tile-route tile-eco tile-final` | the tile's clock tree, global and detailed routing, timing ECO, fill, DEF, netlist and GDS |
| `make tile-abstract` | the tile's LEF and its Liberty at SS, TT and FF, from the furthest stage reached |
| `make macro-lib` | the run-time copy of the SRAM's Liberty at 1.5 mW a macro |
| `make top-place top-scan-stitch` | the top through placement, and the spine's scan chains |
| `make top-cts top-route top-eco top-final` | the top's H-tree and trees, global and detailed routing, timing and clock ECO, and its GDS with the four tiles |
| `make top-scan-sim four-state-sim` | the shift simulation of all 60 chains, and the four-state reset simulation |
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
- Five mutants survive the bench (27 of 30 and 18 of 20 caught, both bars
  met); the record "Mutants, round 2" says why each survives.
- The tile's clock tree comes out slower at global route than built (latest
  flop 442.5 ps against 378.7, spread 117.5 ps), because its branches must go
  round the SRAMs below M5.
- The tile's detailed route stops after 13 rounds with 2,169 violations,
  most of them in its south-east corner (88% after round 10), where the port band's
  pins come in on M4 at two tracks' pitch ("Tile route, runs 11 and 12").
  The band needs a longer stretch of the east edge; that changes the tile's
  floorplan. Routed and extracted, the tile reads setup -162.8 ps at SS and
  hold -46.2 ps at FF. The ECO stage's detailed route reroutes the whole
  tile even for a few thousand changed nets, so an ECO costs a full detailed
  route; the ECO, fill, GDS and views from the routed tile have not
  finished.
- The top routes globally without overflow on the 70 um spine, with the
  trees and 3,083 hold buffers (4.80%). Its detailed route has not finished
  ("Top: routing, run 3, and the spine's width"). The routed H-tree reaches
  the tiles 60 ps earlier than estimated, which leaves the spine's branches
  late (130.1 ps of spread at SS); the clock ECO that pads them again is
  written and not yet run. The top's tree was built on the tile's
  clock-tree views and must be built again on the routed tile's.
- No whole sign-off run at either level yet. `make signoff`, flat timing
  and the design checks have not run on final databases; IR drop, DRC and
  LVS have not been run.

The list of open sign-off items is `signoff/pending`.
