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

The design is not signed off. Both levels have been placed, and the tile has
its clock tree and scan chains. Routing, GDS, the top's H-tree and the full
sign-off runs are the next work.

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
| channels between tiles | at most 12 um | 10.8 um | "Top: first placement and trial global route" |
| keep-out, 20 x 20 um on M1 to M7 | intact | no cell inside; routing not yet run | same |
| top trial global route | no overflow | 146 overflowed edges, none beside the keep-out | same (open) |
| macro power for the IR check | 1.5 mW a macro | 1.500 mW (estimate, typical view) | same |
| SLVT share | at most 25% of cells | 0% (tile, placed) | "Tile placement, run 1" |
| tile insertion delay, core_clk | at most 600 ps | 379 ps at SS (before routing) | "Tile clock tree and route, run 1" |
| tile flop arrival spread, core_clk | skew at most 100 ps across the hierarchy | 79 ps at SS inside the tile | same |
| SRAM clocks ahead of the flops | about 50 ps | 47.5 ps at SS, 29.0 ps at FF | same |
| tile setup and hold after the tree | met at SS; hold met at SS and FF | setup +9.7 ps, hold +18.7 ps (SS) and +3.8 ps (FF), placement parasitics | same |
| tile hold buffers | under 8% of cell area | 1.9% (2,562 buffers, none on SRAM inputs) | same |
| tile scan chains | at most 1,000 flops, one clock each | 12 chains, longest 831; shift simulation passes | "Tile scan chains, run 1" |
| tap spread, skew across the hierarchy, top hold, IR drop | see the specification | not run yet | |

Every figure names the run record under `runs/` that made it. The table of runs
is `runs/index.rst`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on the RTL (`lock`, `design`,
`bench` and `mutants`), takes the tile through placement and writes its views,
runs `signoff run --early` on both levels, and checks the placed tile against
the floorplan targets (`scripts/check_floorplan.py`). Other targets:

| target | what it builds |
|---|---|
| `make synth-tile synth-top` | the synthesized netlists under `build/synth/` |
| `make tile-place` | the tile through floorplan, scan flops, grid, global placement and placement |
| `make tile-abstract` | the placed tile's LEF and its Liberty at SS, TT and FF |
| `make macro-lib` | the run-time copy of the SRAM's Liberty at 1.5 mW a macro |
| `make top-place top-groute` | the top through placement and a trial global route |
| `make check-floorplan` | the floorplan checks of both levels |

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

## Open

- The cell count is 2.5 times the estimate; the tile's outline (153.8 x 155.5 um)
  and the top's (367.6 x 354.2 um) follow from it.
- Five mutants survive the bench (27 of 30 and 18 of 20 caught, both bars
  met); the record "Mutants, round 2" says why each survives.
- The top's trial route has 146 overflowed edges where the spine meets the
  south strip.
- The tile's second global route has no overflow but reads -119.6 ps of
  setup at SS, and repair at that stage was still running; the tile has no
  detailed route, GDS or extraction yet. The chains
  are stitched on the placed tile, but the clock-tree stage still reads the
  unstitched placement. The top has no clock tree yet, and no IR drop or full
  sign-off run has been made.

The list of open sign-off items is `signoff/pending`.
