# ZigzagHeron-NMA

ZigzagHeron-NMA is the near-memory scan and aggregation subsystem of a DDR5 DIMM
buffer chip, in ASAP7 at 800 MHz. In acceleration mode it owns the module's four
ranks through four rank ports. Four identical hardened tiles (`nma_tile`, 12
SRAMs each) scan bit-packed value-ID columns, test each value against a range or
an in-list, and either write a result bit vector or aggregate the qualifying rows
into a group-by table. The spine between them holds the rank crossbar, the
pipeline stations and the ring master through which a host loads each tile's
job registers.

<img src="runs/top_run_4.png" width="320" alt="routed top of run 4: four tiles around the spine, the keep-out south of center">

The design is not signed off. `make signoff` has run from a clean clone to
its end (about 3 h 20 min): tile run 19 ("Tile run 19: scan-input hold
margin, and make signoff in one go") and top run 4 on it ("Top run 4: wide
H-tree wires, SLVT padding, and the whole sign-off run"), both to GDS, the
sign-off command's whole run at each level, scan shift, the four-state
reset simulation, flat timing and the design checks. The tile reads
SIGNOFF OPEN (run with `--record`): its DRC passes, and routing (61
markers, 31 at bank 0's SRAM corners), LVS (16 shorts), hold (-2.3 ps at
FF, 3 endpoints), slew and IR (0.66%) stay open. The top's whole run now
ends in memory; its judged DRC rules pass with the H-tree at 160 nm, and
hold (-19.7 ps at FF on rank inputs), slew and clock slew stay open. The
top's clocks miss at SS: balanced at FF, the spine's branches come 49 to
58 ps late at SS (insertion 615.3 ps, skew 158.6 ps), and flat timing
fails. Earlier runs: tile run 18 and top run 3. The list of what is open
is at the end of this page.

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
| tile utilization | 53% | 54% after placement, 58.3% routed with its 7,351 hold buffers (run 17) | "Tile runs 16 and 17: detailed route to the end, and the threshold-voltage ECO"; "Tile: sign-off, run 2" |
| channels between tiles | at most 12 um | 10.8 um; spine 69.984 um | "Top: first placement and trial global route", "Top: routing, run 3, and the spine's width" |
| keep-out, 20 x 20 um on M1 to M7 | intact | no cell inside; routing not yet run | same |
| top global route | no overflow | none, with the trees and 3,083 hold buffers (146 overflowed edges on the 60 um spine at placement) | "Top: routing, run 3, and the spine's width" (run 4) |
| macro power for the IR check | 1.5 mW a macro | 1.500 mW (estimate, typical view) | same |
| SLVT share | at most 25% of cells | tile 1.7% (1,311 of 75,437), top 1.2% (430 of 36,739), after the threshold-voltage ECOs | "Top: threshold-voltage ECO and sign-off on the routed tile" (design checks) |
| tile insertion delay, core_clk | at most 600 ps | 379 ps at SS (before routing) | "Tile clock tree and route, run 1" |
| tile flop arrival spread, core_clk | skew at most 100 ps across the hierarchy | 79 ps at SS inside the tile | same |
| SRAM clocks ahead of the flops | about 50 ps | 47.5 ps at SS, 29.0 ps at FF | same |
| tile setup and hold after the tree | met at SS; hold met at SS and FF | setup +54.3 ps (50 ps margin), hold +9.2 ps (SS) and +5.5 ps (FF), placement parasitics, stitched chains | "Tile clock tree and route, runs 5 to 7" |
| tile setup at global route | nearly met before detailed routing | -124.9 ps; routed in detail without repair, which the ECO stage takes | "Tile route, runs 8 to 10", "Tile route, runs 11 and 12" |
| tile flop arrival spread at global route | skew at most 100 ps across the hierarchy | 117.5 ps at SS (open) | "Tile clock tree and route, runs 5 to 7" |
| tile detailed route | no violation | run 18: 44 markers after rounds 0 to 12 (1 h 2 min), 28 of them at one corner of bank 0's sum memory; at sign-off 4 of 18 routing rules pass, 5 DRC markers in 3 rules at that corner, 9 LVS shorts (open). Run 17: 88 markers, in the east line-buffer gap | "Tile run 18: the wider line-buffer gap, from a clean checkout" |
| tile after detailed route, extracted | setup and hold met at SS and FF | run 18: setup -61.1 ps routed, met after the threshold-voltage ECO (+11.7 ps at SS); hold at sign-off -13.2 ps at SS (1 endpoint) and -14.4 ps at FF (36 endpoints), scan inputs at the chains' heads first (open) | "Tile run 18: the wider line-buffer gap, from a clean checkout" |
| tile insertion and spread, routed | at most 600 ps; skew at most 100 ps | run 18: 393.2 ps at SS, spread 100.5 ps at SS and 72.4 ps at FF (open); SRAM clocks 50.3 ps ahead at SS | "Tile run 18: the wider line-buffer gap, from a clean checkout" |
| tile hold buffers | under 8% of cell area | 4.99% (6,831 buffers, 114 on SRAM inputs), run 18 | "Tile run 18: the wider line-buffer gap, from a clean checkout" |
| tile scan chains | at most 1,000 flops, one clock each | 12 chains, longest 831; shift simulation passes | "Tile scan chains, run 1" |
| spine scan chains | same | 12 chains, longest 867, each through one clock branch at a time; all 60 chains of the top shift | "Top scan chains, run 1", "Top: clock trees, runs 4 and 5" |
| tile tap spread at the top | at most 20 ps at SS | flat timing on tile run 17: `core_clk` 4.2 ps (267.0 to 271.2 ps), `ring_clk` 3.7 ps at SS | "Top: threshold-voltage ECO and sign-off on the routed tile" |
| stations against the tiles' port registers | within 10 ps at FF | top run 3 through tile run 17's routed views: -8.3 to +0.7 ps at FF, but 38.9 to 54.5 ps late at SS; flat timing not run on run 3 (run 2: 49.7 to 53.0 ps early at FF, padded to global-route views) | "Top run 3: from the floorplan on the routed tile's views, and DRC" |
| insertion delay, top | at most 600 ps to any flop | top run 3: 632.7 ps at SS to the spine's latest register, 607.5 ps to the tiles' latest through tile run 17's views (open); run 2: 636.8 ps in flat timing | "Top run 3: from the floorplan on the routed tile's views, and DRC" |
| skew across the hierarchy | at most 100 ps | top run 3: port registers and spine 144.1 ps at SS, 51.7 ps at FF (open); run 2: 127.7 ps in flat timing | "Top run 3: from the floorplan on the routed tile's views, and DRC" |
| top hold buffers | under 8% of cell area | 3,000 buffers, 4.56% of cell area (run 3) | "Top run 3: from the floorplan on the routed tile's views, and DRC" |
| control outputs after reset | none unknown (four-state simulation) | 14 of 14 known | "Four-state reset simulation, run 1" (run 2) |
| top detailed route | no violation | 0 after rounds 0 to 5 (1 h 19 min, run 3); the DRC deck on run 3's GDS: 12 M6.W.3 markers (open) | "Top run 3: from the floorplan on the routed tile's views, and DRC" |
| top after detailed route, extracted | setup and hold met at SS and FF | run 3: setup -99.2 ps routed, +34.7 ps after the threshold-voltage ECO; hold -9.0 ps at SS and -5.8 ps at FF, rank inputs into their response registers (open); run 2: 1,389 pins over the slew limit at SS | "Top run 3: from the floorplan on the routed tile's views, and DRC"; "Top: threshold-voltage ECO and sign-off on the routed tile" |
| IR drop | tile 0.5%, top 2.5% a rail | tile VDD 0.64%, VSS 0.66% (run 18, open); top VDD 1.89%, VSS 2.11% (run 2 with tile run 17's GDS and power) | "Tile run 18: the wider line-buffer gap, from a clean checkout"; "Top: threshold-voltage ECO and sign-off on the routed tile" |
| scan shift on the final databases | every chain shifts | tile 12 of 12 chains; top 60 of 60 through both levels' final netlists | "Top: threshold-voltage ECO and sign-off on the routed tile" |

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
| `make tile-cts tile-groute tile-route tile-final` | the tile's clock tree, global and detailed routing, the threshold-voltage ECO (`tile-vt-eco`), fill, DEF, netlist and GDS; `TILE_ECO=1` puts the routing ECO (`tile-eco`) there instead, and `TILE_ECO=0` neither |
| `make tile-abstract` | the tile's LEF and its Liberty at SS, TT and FF, from the furthest stage reached |
| `make macro-lib` | the run-time copy of the SRAM's Liberty at 1.5 mW a macro |
| `make top-place top-scan-stitch` | the top through placement, and the spine's scan chains |
| `make top-cts top-route top-final` | the top's H-tree and trees, global and detailed routing, the threshold-voltage ECO (`top-vt-eco`), and its GDS with the four tiles; `TOP_ECO=1` puts the routing and clock ECO (`top-eco`) there instead, and `TOP_ECO=0` neither |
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
- The tile's detailed route of run 18 ends with 44 markers, 28 of them at
  the lower east corner of bank 0's sum memory, where its pins meet the
  bank's record bus; the DRC deck finds 5 there (M4.S.1, M4.S.2,
  V4.S.1-2-3) and LVS 9 shorts ("Tile run 18: the wider line-buffer gap,
  from a clean checkout").
- Hold buffers cannot be added after routing: the routing ECO's detailed
  route counted markers by the hundred thousand in its first round. With
  no edit, the router left a routed tile as it was and then stopped on a
  pin without access on an untouched net (`DRT-1231`), so the blow-up comes
  from what the ECO's edits touch ("Tile run 18: the wider line-buffer
  gap, from a clean checkout"). The threshold-voltage ECO meets setup at
  both levels but leaves hold at the tile (-14.4 ps at FF, 36 endpoints,
  scan inputs at the chains' heads first) and at the top (-5.8 ps at FF,
  rank inputs), and cannot mend slew (34 pins at SS at the tile). The flow
  now repairs the tile's scan inputs with 30 ps more hold margin than the
  SDC gives; no routed tile has that yet.
- The tile's supply drop is 0.64% (VDD) and 0.66% (VSS) against 0.5% (run
  18). A denser M5 grid would scale to about 0.47%, but cost M3 capacity and
  detailed-route markers in run 15.
- Clocks: the tile's flops spread over 100.5 ps at SS (run 18). At the top
  of run 3, the spine's branches are balanced at FF with pad cells whose
  delay grows more from FF to SS than the tile's wire-heavy tree does, so
  the stations are 38.9 to 54.5 ps late at SS, the insertion is 632.7 ps
  against 600 and the hierarchy's skew 144.1 ps against 100. The flow now
  pads with SLVT cells and aims a little early at FF; no top has been built
  with that yet. The H-tree's double-width wires broke the deck's M6.W.3;
  they are now five times the least width, also not yet run.
- Three of the tile's own mutants and five of the top's survive the
  bench (28 of 30 and 19 of 20 caught at the tile, 27 of 30 and 18 of 20 at
  the top, every bar met); "Mutants, round 3" says why each of the tile's
  stands.
- The sign-off command's whole run of the top was killed for memory (its
  own process grew to 44 GB of the machine's 47), so the top's groups are
  run one at a time with `--only`; that stands in `signoff/pending` as a
  fault of the command on this machine. On top run 4 the whole run ended
  in memory, and the row is gone.
- `make signoff` ran from a clean clone to its end (tile run 19, top run
  4); the README's table of targets still names runs 18 and 3 where run 19
  and run 4 have not been written into it; their records hold the newer
  figures.

The list of open sign-off items is `signoff/pending`.
