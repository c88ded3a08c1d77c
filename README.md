# ZigzagHeron-NMA

ZigzagHeron-NMA is the near-memory scan and aggregation subsystem of a DDR5 DIMM
buffer chip, in ASAP7 at 800 MHz. In acceleration mode it owns the module's four
ranks through four rank ports. Four identical hardened tiles (`nma_tile`, 12
SRAMs each) scan bit-packed value-ID columns, test each value against a range or
an in-list, and either write a result bit vector or aggregate the qualifying rows
into a group-by table. The spine between them holds the rank crossbar, the
pipeline stations and the ring master through which a host loads each tile's
job registers.

<img src="runs/top_run_9.png" width="320" alt="routed top of top run 9: four tiles around the spine, the keep-out south of center">

The design is not signed off. The last clean-clone `make signoff` ran at `75d1878` and built tile run 28 and top run 9 ("make signoff at 75d1878: tile run 28 and top run 9"). Both sign-off verdicts read SIGNOFF OPEN, with every failing item in `signoff/pending`. The tile has routing (45 markers), LVS (10 shorts), hold at FF (-9.5 ps), port-register skew (71.3 ps) and one slew pin open. The top has DRC (the tile's own marker, seen in the top's GDS), hold at FF, slew and levels open. The flow in this commit adds three top changes (the south ring branch on a source buffer of its own, a padding step that cannot stand still, a fanout limit of 32 at the global-route repair), which top run 10 built by hand on tile run 28's views ("Top runs 10 and 11: ..."). Release 1.0 is commit `63d3a22` ("Release 1.0: make signoff at 63d3a22"). The full names of the records are in `runs/index.rst`; a name ending in "..." below is the start of a record's title.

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
| tile flops' clock spread | at most 60 ps of the 100 ps at SS | 102.8 ps at SS, 86.5 ps at FF at global route; 98.3 ps at sign-off | tile run 28 in "make signoff at 75d1878: ..." (`75d1878`) |
| SRAM clocks ahead of the flops | about 50 ps | 55.2 ps at SS, 35.5 ps at FF at global route | same |
| tile setup and hold, routed | met at SS and FF | sign-off: setup +7.2 ps, hold -9.5 ps at FF (29 endpoints); after the routing ECO (`TILE_ECO=1`) hold +2.9 ps at FF | same |
| tile port-register skew | at most 62.5 ps | 71.3 ps at SS (9 of 1,625 registers, on one leaf buffer) | same |
| tile slew, capacitance, fanout | no miss | 1 slew pin at SS (332.3 ps) | same |
| tile detailed route, DRC, LVS | no marker; DRC and LVS clean | 45 markers (32 in the port band's south-east corner), 25 after the routing ECO; DRC passes; 10 LVS shorts | same |
| tile hold buffers | under 8% of cell area | 2.91% (3,968) | same |
| IR drop, tile | at most 0.75% a rail | 0.688% (worst rail, passes) | same |
| IR drop, top | at most 2.25% a rail | VDD 1.890%, VSS 2.115% (passes) | top run 9 in "make signoff at 75d1878: ..." (`75d1878`); top run 10 reads the same |
| tap spread of the tile clock pins | at most 20 ps at SS | 3.2 ps at SS, 2.1 ps at FF | flat timing of top run 10 in "Top runs 10 and 11: ..." (`f13fdfa`) |
| stations against the tiles' port registers | within 10 ps at FF | -9.4 to +3.9 ps at FF; 12.7 to 35.3 ps late at SS | same |
| insertion delay | at most 600 ps to any flop at SS | 670.6 ps at SS (663.6 ps on top run 9; best 615.3 ps, top run 4) | same |
| skew across the hierarchy | at most 100 ps at SS and FF | 142.2 ps at SS, passes at FF (134.3 ps at SS on top run 9) | same |
| hold across the tile boundary | met at SS and FF with 5% OCV | station to tile met; tile to station down to -7.7 ps at SS and -7.4 ps at FF | same |
| tile `core_rst_n` budget | at most 300 ps | 350.6 ps at the NW tile (342.5 ps on top run 9; 202.6 to 276.4 ps on top run 8) | same |
| top setup and hold, routed | met at SS and FF | sign-off: setup met, hold -5.8 ps at SS, -15.5 ps at FF (11 endpoints, rank 0's response inputs); flat timing: setup -30.3 ps, hold -55.3 ps (SS), -38.2 ps (FF), ring_clk -0.4 ps (SS), -3.5 ps (FF) | same |
| top slew | no miss | 101 pins at SS, 3 at TT, 2 at FF (worst 385.5 ps); 161 at SS on top run 9 | same |
| top clocks (clock slew, port-register skew) | as the sign-off command | pass | same |
| top hold buffers | under 8% of cell area | 5.36% (3,622 buffers) | same |
| keep-out, 20 x 20 um on M1 to M7 | intact | no cell or shape inside (design checks) | same |
| top detailed route | no violation | 0 markers; the routing check and LVS pass; DRC fails on 8 markers from the tile's port band corner | same |
| scan chains | at most 1,000 flops, one clock each | tile 12 chains, longest 831, in leaf order; spine 12, longest 867; all 60 shift on the final databases | same, and top run 9 |
| control outputs after reset | none unknown (four-state simulation) | 14 of 14 known | "make signoff at 75d1878: ..." (`75d1878`) |
| mutants caught | every bar of the sign-off command | tile 29 of 30 and 19 of 20, top 27 of 30 and 18 of 20 | "Mutants, round 4" |

## Closed

- `make signoff` runs every step from a clean clone, in under three hours on this machine. Its last run, at `75d1878`, read SIGNOFF OPEN at both levels, with every failing item pending ("make signoff at 75d1878: ...").
- The tile's supply drop is under its 0.75% share (0.688% on tile run 28). The core grid gives the first row beside each macro's top and bottom edge its own via stacks.
- The top's supply drop is under its 2.25% share (2.115% on top run 9). Top run 8's 0.349% was measured without the tiles' power, because no run of the tile's sign-off was in that build folder.
- The tile's slew is down to one pin: a fanout limit of 64 for the flow's own repair splits the wide nets whose far pins rode on the wire.
- The top repairs setup, hold, slew and load at global route on an incremental route, and its detailed route ends with no marker.
- The top's clock checks pass: the ring reset's south flops and the interrupt registers have branches of their own, and the tile's core reset flops hang on their stations' branches.
- The tile's scan chains are ordered by leaf net after the clock tree, which halved its hold buffers ("Tile run 23: scan chains ordered by leaf net").
- Synthesis keeps the reset pipeline's five branch flops apart, where it had merged them into one flop for all four tiles.
- Flat timing measures the tile port budgets in both modes, and the integration notes carry them with their figures.
- The reason why flat timing and the views disagreed at the stations: the views' hold arcs came short by the shortest input path. The views carry the port registers' mean clock latency, and the top balances to it ("Tile views: the clock latency at the port registers, against flat timing").
- The cell count is the specification's corrected planned size (299,000 at first synthesis).
- The surviving mutant in the queue's row limit is caught by the `stalls` run, and the `wr_credit` reset mutant has a proof ("Mutants, round 4").
- `make handoff` collects every view that integration takes, with a manifest (run in the release build).

## Open

- Top clocks at SS (four attempts missed): insertion 670.6 ps against 600 and skew 142.2 ps at SS against 100 on top run 10 (best: 615.3 and 127.9 ps on top run 4). The tile's own tree reaches 381.2 ps after a tile pin at about 247 ps, and its root carries four delay buffers (about 110 ps at SS) from the tree builder's latency balancing.
- The tile's port-register skew (71.3 ps against 62.5): nine of bank 2's `entry_valid` registers hang on one leaf buffer whose driver stands about 75 um east, across the macros of banks 3 and 2, and which takes about 100 ps at SS.
- The tile's port band south-east corner: 32 of tile run 28's 45 markers, most of its 10 LVS shorts, and the top's eight DRC markers (the tile's own, seen in the top's GDS).
- Tile hold at FF (-9.5 ps) on the unpacker's line scan links. The routing ECO (`TILE_ECO=1`) meets it on tile run 28, but its wire check fails on 181 untouched nets (10 on tile run 26), so the ECO stays off by default.
- Hold at the top: -15.5 ps at FF at sign-off on rank 0's response inputs (`rk0_rsp_data[87]`), whose capture register's clock arrives 60.6 ps after the budget's reference at FF. A hold repair with 20 ps of margin at global route (top run 11) legalized to 9% more wire and was stopped.
- Flat timing fails 44 lines on top run 10, among them setup -30.3 ps at SS, the NW tile's `core_rst_n` at 350.6 ps against 300 (it passed on top run 8), the rd and wr output least delays, and the scan budgets at SS. The `ring_clk` hold is down to -0.4 ps (SS) and -3.5 ps (FF), from -24.6 and -12.2 ps on top run 9, with the south ring branch on a source buffer of its own (design review R32).
- Slew at the top: 101 pins at SS (worst 385.5 ps), down from 161 at SS and from 43 and 44 to 3 and 2 at TT and FF with the fanout limit of 32 (top run 10). One tile pin is over at 332.3 ps.
- The flow of top run 10 has not run as one `make signoff` from a clean clone; the last one ran at `75d1878`.
- Six mutants survive, each with a written argument checked by reasoning only ("Mutants, round 4").

The list of open sign-off items, each with its figure, is `signoff/pending`.

## Release 1.0

Release 1.0 is commit `63d3a22`. One `make signoff SIGNOFF_FLAGS=--record` built both levels from a clean clone and ran the sign-off command and the project's own checks; while it ran, the clone was moved on to `37330c8` in three steps, for pending rows and documents only. The release bars then ran on the same build (`signoff run signoff/NAME.toml --release`). The commits up to `8609d38` change documents and pending rows, the routing ECO stage (off by default, `TILE_ECO=1`), the checks' self-test and the generator of the port budget table, and none of them changes a file that `make signoff` builds by default. From `92932e0` on the flow changes, and its figures are those of the later runs in the table above.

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
