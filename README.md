# ZigzagHeron-NMA

ZigzagHeron-NMA is the near-memory scan and aggregation subsystem of a DDR5 DIMM
buffer chip, in ASAP7 at 800 MHz. In acceleration mode it owns the module's four
ranks through four rank ports. Four identical hardened tiles (`nma_tile`, 12
SRAMs each) scan bit-packed value-ID columns, test each value against a range or
an in-list, and either write a result bit vector or aggregate the qualifying rows
into a group-by table. The spine between them holds the rank crossbar, the
pipeline stations and the ring master through which a host loads each tile's
job registers.

<img src="runs/top_run_7.png" width="320" alt="routed top of release 1.0 (top run 7): four tiles around the spine, the keep-out south of center">

The design is not signed off. Release 1.0 is commit `63d3a22`, built by one `make signoff` from a clean clone, whose tile is tile run 24 and whose top is top run 7 ("Release 1.0: make signoff at 63d3a22"). The tile's sign-off command reads SIGNOFF OPEN, with routing, LVS, slew and supply drop open, and the top's reads SIGNOFF FAIL, on one routing marker in the spine, with hold at FF, slew and clocks open. Under the release bars both levels read SIGNOFF FAIL. The full names of the records are in `runs/index.rst`; a name ending in "..." below is the start of a record's title.

## Targets and results

Each figure names the run record under `runs/` that made it and the commit of
the flow that the run used. The table of runs is `runs/index.rst`.

| target | required | measured | run (commit) |
|---|---|---|---|
| scan values a cycle per tile | at least 0.99 x `LANES` (5.94) | 5.99 | bench `workload`, sign-off of release 1.0 (`63d3a22`) |
| aggregate rows a cycle, 64 groups | at least 1.98 | 1.99 | same |
| aggregate rows a cycle, one key | at least 1.98 | 1.99 | same |
| compare lanes | 6 to 10, nearest the planned size | 6 | "Sizing" |
| cells, four tiles and spine | planned size, corrected to the first synthesis | 299,000 (estimate before: 120,000); tile 67,763 at synthesis | "Sizing"; "Release 1.0: ..." (`63d3a22`) |
| tile outline | 153.792 x 155.520 um | 153.792 x 155.520 um (goal passes) | "Release 1.0: ..." (`63d3a22`) |
| top outline | 377.568 x 354.240 um | 377.568 x 354.240 um (design checks) | "Release 1.0: ..." (`63d3a22`) |
| channels between tiles | at most 12 um | 10.8 um; spine 69.984 um | "Release 1.0: ..." (`63d3a22`) |
| SLVT share | at most 25% of cells | tile 0.9%, top 1.5% | design checks of "Release 1.0: ..." (`63d3a22`) |
| tile flops' clock spread | at most 60 ps of the 100 ps at SS | 89.6 ps at SS, 80.9 ps at FF | tile run 24 in "Release 1.0: ..." (`63d3a22`) |
| SRAM clocks ahead of the flops | about 50 ps | 47.2 ps at SS, 29.5 ps at FF | same |
| tile setup and hold, routed | met at SS and FF | met at sign-off: setup +17.2 ps, hold +4.2 ps | same |
| tile slew, capacitance, fanout | no miss | 85 slew pins at SS (worst 406.7 ps, the loads of one net) | same |
| tile detailed route, DRC, LVS | no marker; DRC and LVS clean | 61 markers (44 at bank 0's sum memory corner); DRC passes; 14 LVS shorts | same |
| tile hold buffers | under 8% of cell area | 2.67% (3,607) | same |
| IR drop, tile | at most 0.75% a rail | VDD 0.969% (over) | same |
| IR drop, top | at most 2.25% a rail | 2.112% (passes) | top run 7 in "Release 1.0: ..." (`63d3a22`) |
| tap spread of the tile clock pins | at most 20 ps at SS | 3.2 ps at SS and FF | flat timing of "Release 1.0: ..." (`63d3a22`) |
| stations against the tiles' port registers | within 10 ps at FF | -7.5 to +1.0 ps at FF; 23.9 to 39.5 ps late at SS | same |
| insertion delay | at most 600 ps to any flop at SS | 670.8 ps at SS (best 615.3 ps, top run 4) | same |
| skew across the hierarchy | at most 100 ps at SS and FF | 157.7 ps at SS, 85.3 ps at FF (FF passes) | same |
| hold across the tile boundary | met at SS and FF with 5% OCV | station to tile met; tile to station -7.7 ps at SS (`u_tile_nw`) | same |
| top setup and hold, routed | met at SS and FF | sign-off: setup +30.6 ps, hold met at SS, -4.6 ps at FF (7 endpoints); flat timing: setup -5.9 ps, hold -26.0 ps (SS), -15.0 ps (FF) | "Release 1.0: ..." (`63d3a22`) |
| top slew | no miss | 365 pins over the limit at SS (worst 466.2 ps) | same |
| top hold buffers | under 8% of cell area | 5.69% (3,830 buffers) | same |
| keep-out, 20 x 20 um on M1 to M7 | intact | no cell or shape inside (design checks) | same |
| top detailed route | no violation | 1 marker; sign-off DRC and LVS pass; the routing check fails on that marker | same |
| scan chains | at most 1,000 flops, one clock each | tile 12 chains, longest 831, in leaf order; spine 12, longest 867; all 60 shift on the final databases | same |
| control outputs after reset | none unknown (four-state simulation) | 14 of 14 known | same |
| mutants caught | every bar of the sign-off command | tile 29 of 30 and 19 of 20, top 27 of 30 and 18 of 20 | "Mutants, round 4" |

## Closed

- `make signoff` runs every step from a clean clone, in under three hours on this machine, and release 1.0 rests on one such run ("Release 1.0: make signoff at 63d3a22").
- The tile's setup and hold are met at sign-off (+17.2 ps and +4.2 ps on tile run 24), and its clock checks pass (port-register skew and clock slew, with the group balance).
- The tile's scan chains are ordered by leaf net after the clock tree. Links between branches of the tree had lost their common clock path to the derates, and held two thirds of the tile's hold buffers. The order halved the hold buffers (7,861 to 3,607) and cleared the port band's corner of detailed-route markers (127 to 1) ("Tile run 23: scan chains ordered by leaf net").
- Synthesis keeps the reset pipeline's five branch flops apart, where it had merged them into one flop for all four tiles.
- The stations agree with flat timing within 10 ps at FF, and skew across the hierarchy at FF passes (85.3 ps).
- Flat timing measures the tile port budgets in both modes, and the integration notes carry them with their figures.
- The reason why flat timing and the views disagreed at the stations: the views' hold arcs came short by the shortest input path. The views carry the port registers' mean clock latency, and the top balances to it ("Tile views: the clock latency at the port registers, against flat timing").
- The cell count is the specification's corrected planned size (299,000 at first synthesis).
- The surviving mutant in the queue's row limit is caught by the `stalls` run, and the `wr_credit` reset mutant has a proof ("Mutants, round 4").
- `make handoff` collects every view that integration takes, with a manifest (run in the release build: every view, both levels, with TT parasitics extracted again).

## Open

- Top clocks at SS (three attempts missed): the stations are balanced at FF to the tile's port-register latency and come 23.9 to 39.5 ps late at SS. Insertion is 670.8 ps against 600 and skew 157.7 ps at SS against 100 (best: 615.3 and 127.9 ps on top run 4). Cell padding grows faster from FF to SS than the tile's path does, and the tree stage does not model the H-tree's 160 nm wires. The tile's own flops spread over 89.6 ps at SS.
- Hold at the top: -4.6 ps at FF at 7 endpoints after the threshold-voltage ECO (station to crossbar write FIFO). No hold buffer is added after routing. The repair at global route made top run 5 worse and is out of the top's flow. The routing ECO (`TILE_ECO=1`), which routes only the nets that it touches and then compares every other net's wires, has not been shown to work: on tile run 22's database it stopped once on a pin of an untouched net without an access point (`DRT-1231`), and its second start was stopped by the kernel for memory.
- Slew at both levels: 85 pins at SS on the tile (one net's 121 loads, after the timing repair at global route changed them), 365 pins at SS on the top (worst 466.2 ps).
- The tile's detailed route ends with 61 markers, 44 at the upper pin corner of bank 0's sum memory and 16 at the line buffer's pin edges, and LVS finds 14 shorts there. The top routes with one marker, an M6 spacing in the spine, which the sign-off command counts; its DRC and LVS pass.
- The tile's supply drop is 0.969% against 0.75%, at the dispatch unit's flops and clock buffers.
- Three tiles' `core_rst_n` inputs miss their 300 ps budget in flat timing (up to 434.6 ps), although each tile now has a reset flop of its own; top run 6 read 265.1 to 330.0 ps, and the cause has not been looked into.
- Flat timing fails 28 lines in all, listed in the release record.
- Six mutants survive, each with a written argument checked by reasoning only ("Mutants, round 4").

The list of open sign-off items, each with its figure, is `signoff/pending`.

## Release 1.0

Release 1.0 is commit `63d3a22`. One `make signoff SIGNOFF_FLAGS=--record` built both levels from a clean clone and ran the sign-off command and the project's own checks; while it ran, the clone was moved on to `37330c8` in three steps, for pending rows and documents only. The release bars then ran on the same build (`signoff run signoff/NAME.toml --release`). The commits after the release change documents and pending rows, the routing ECO stage (off by default, `TILE_ECO=1`), the checks' self-test and the generator of the port budget table; none of them changes a file that `make signoff` builds by default.

| level | sign-off command | release bars |
|---|---|---|
| `nma_tile` (tile run 24) | SIGNOFF OPEN: routing, ir, lvs, electrical open | SIGNOFF FAIL: routing, ir, lvs, electrical |
| `nma_top` (top run 7) | SIGNOFF FAIL: routing (one marker); open: slack, clocks, electrical, levels | SIGNOFF FAIL: routing, slack, clocks, electrical, levels, record (the top's `--record` row was written by the run beside it) |

Every open item, with its figure, is listed under Open above and in `signoff/pending`. The run, the steps run again by hand and the figures are in "Release 1.0: make signoff at 63d3a22".

## Tools

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3
and the OpenROAD flow's ASAP7 platform under `$FLOW_HOME`. Build results go
under `build/`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on the RTL (`lock`, `design`,
`bench`, `coverage` and `mutants`), the unit proof (`tests/unit/run_proofs.sh`),
takes the tile through placement and writes its views, runs `signoff run
--early` on both levels, and checks the placed tile against the floorplan
targets (`scripts/check_floorplan.py`). Other targets:

| target | what it builds |
|---|---|
| `make synth-tile synth-top` | the synthesized netlists under `build/synth/` |
| `make tile-place` | the tile through floorplan, scan flops, grid, global placement and placement |
| `make tile-scan-stitch tile-scan-sim tile-scan-sim-final` | the tile's scan chains, and their shift simulation on the stitched database and, in the order that the tree stage gives them (`build/tile/chains.txt`), on the final one |
| `make tile-cts tile-groute tile-route tile-final` | the tile's clock tree and group balance, global routing with repair, detailed routing, the threshold-voltage ECO (`tile-vt-eco`), fill, DEF, netlist and GDS; `TILE_ECO=1` puts the routing ECO (`tile-eco`) there instead, and `TILE_ECO=0` neither |
| `make tile-abstract` | the tile's LEF and its Liberty at SS, TT and FF (with the port registers' clock latency), from the furthest stage reached |
| `make macro-lib` | the run-time copy of the SRAM's Liberty at 1.5 mW a macro |
| `make top-place top-scan-stitch` | the top through placement, and the spine's scan chains |
| `make top-cts top-route top-final` | the top's H-tree and trees, global routing with repair, detailed routing, the threshold-voltage ECO (`top-vt-eco`), and its GDS with the four tiles; `TOP_ECO=1` puts the routing and clock ECO (`top-eco`) there instead, and `TOP_ECO=0` neither |
| `make top-htree-report` | the H-tree's tap arrivals at SS and FF |
| `make top-scan-sim top-scan-sim-final four-state-sim` | the shift simulation of all 60 chains on the stitched and on the final databases, and the four-state reset simulation |
| `make flat-timing checks checks-selftest` | flat timing across both levels at SS and FF, the design checks, and their bad cases |
| `make bump-sources` | `signoff/nma_top_bumps.toml`, the top's supply sources at its bumps (generated) |
| `make handoff` | every view that chip integration takes, with a manifest, in `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each (with `SIGNOFF_FLAGS`, such as `--record`), and the checks above |
| `make signoff-release` | the release bars at both levels, on the layouts that `make signoff` built |

The make targets pin OpenROAD to cores with `CPUS` (front end) and the back-end
makefiles' own core lists, at a fixed thread count, so that runs repeat.

Unit benches run with `tests/unit/run_*.sh`, and the top-level bench alone with
`tests/run_bench.sh`.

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
