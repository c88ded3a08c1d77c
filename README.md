# ZigzagHeron-NMA

ZigzagHeron-NMA is the near-memory scan and aggregation subsystem of a DDR5 DIMM
buffer chip, in ASAP7 at 800 MHz. In acceleration mode it owns the module's four
ranks through four rank ports. Four identical hardened tiles (`nma_tile`, 12
SRAMs each) scan bit-packed value-ID columns, test each value against a range or
an in-list, and either write a result bit vector or aggregate the qualifying rows
into a group-by table. The spine between them holds the rank crossbar, the
pipeline stations and the ring master through which a host loads each tile's
job registers.

<img src="runs/top_run_5.png" width="320" alt="routed top of run 5: four tiles around the spine, the keep-out south of center">

The design is not signed off. The newest runs are tile run 20 and 21 and top run 5, staged by hand, not through `make signoff`. Top run 5 sits on the rebuilt tile of run 19 with the new views, and its stations now agree with flat timing within 0.7 ps at FF, but its clocks miss insertion and skew at SS by far. The sign-off command's last whole runs of the tile read SIGNOFF FAIL: run 20 from a netlist naming fault since fixed, run 21 on its clocks; the top has no sign-off run since run 4. The full names of the records are in `runs/index.rst`; a name ending in "..." below is the start of a record's title.

## Targets and results

Each figure names the run record under `runs/` that made it and the commit of
the flow that the run used. The table of runs is `runs/index.rst`.

| target | required | measured | run (commit) |
|---|---|---|---|
| scan values a cycle per tile | at least 0.99 x `LANES` (5.94) | 5.99 | bench `workload` ("Bench and mutants, round 1") |
| aggregate rows a cycle, 64 groups | at least 1.98 | 1.99 | same |
| aggregate rows a cycle, one key | at least 1.98 | 1.99 | same |
| compare lanes | 6 to 10, nearest the planned size | 6 | "Sizing" |
| cells, four tiles and spine | planned size, corrected to the first synthesis | 299,000 (estimate before: 120,000) | "Sizing" |
| tile outline | 153.792 x 155.520 um | 153.792 x 155.520 um (goal passes) | "Tile run 20: ..." (`cb38864`) |
| top outline | 377.568 x 354.240 um | 377.568 x 354.240 um (floorplan; the goal is judged at sign-off, not run on run 5) | "Top run 5: ..." (`cb38864`) |
| channels between tiles | at most 12 um | 10.8 um; spine 69.984 um | "Top: first placement and trial global route" (`b199028`) |
| SLVT share | at most 25% of cells | tile 1.7%, top 1.2% (tile run 17 and top run 2; not counted on the runs since) | "Top: threshold-voltage ECO and sign-off on the routed tile" |
| tile flops' clock spread | at most 60 ps of the 100 ps at SS | 94.7 ps at SS, 87.8 ps at FF (run 20, with the group balance); 131.8 and 101.1 ps without it (run 21) | "Tile run 20: ..." (`cb38864`); "Tile run 21: ..." (`1ba93ab`) |
| SRAM clocks ahead of the flops | about 50 ps | 56.4 ps at SS, 34.1 ps at FF (run 20) | "Tile run 20: ..." (`cb38864`) |
| tile setup and hold, routed | met at SS and FF | run 20: setup +17.4 ps, hold -1.8 ps at FF (2 endpoints) after the threshold-voltage ECO, with repair at global route; run 19: hold -2.3 ps | "Tile run 20: ..." (`cb38864`) |
| tile slew, capacitance, fanout | no miss | run 20: passes at sign-off; run 21: 25 slew pins at SS (worst 331.8 ps); run 19: 39 | "Tile run 20: ..." (`cb38864`); "Tile run 21: ..." (`1ba93ab`) |
| tile detailed route, DRC, LVS | no marker; DRC and LVS clean | run 20: 159 markers, 115 in the port band's south-east corner, none at the banks' corners; DRC passes; 36 LVS shorts. Run 21: 225 markers, 35 shorts, DRC passes. Run 19: 61 markers, 16 shorts | "Tile run 20: ..." (`cb38864`); "Tile run 21: ..." (`1ba93ab`) |
| tile hold buffers | under 8% of cell area | 5.64% (7,861), run 20 | same |
| IR drop, tile | at most 0.75% a rail | run 21: VDD 1.003% (over); run 19: VDD 0.644%, VSS 0.657%; not measured on run 20 | "Tile run 21: ..." (`1ba93ab`); "Tile run 19: ..." (`f3c85fd`) |
| IR drop, top | at most 2.25% a rail | VDD 1.89%, VSS 2.11% (top run 2, with tile run 17) | "Top: threshold-voltage ECO and sign-off on the routed tile" |
| tap spread of the tile clock pins | at most 20 ps at SS | 3.9 ps at SS, 4.0 ps at FF | flat timing of "Top run 5: ..." (`cb38864`) |
| stations against the tiles' port registers | within 10 ps at FF | -5.2 to -0.1 ps at FF, within 0.7 ps of the views; 29.5 to 38.9 ps late at SS | flat timing of "Top run 5: ..." (`cb38864`) |
| insertion delay | at most 600 ps to any flop at SS | 722.3 ps at SS (best 615.3 ps, top run 4) | flat timing of "Top run 5: ..." (`cb38864`) |
| skew across the hierarchy | at most 100 ps at SS and FF | 230.8 ps at SS, 117.8 ps at FF (best 127.9 ps at SS, top run 4); SRAM clocks 492.3 to 524.4 ps at SS beside it | flat timing of "Top run 5: ..." (`cb38864`) |
| hold across the tile boundary | met at SS and FF with 5% OCV | station to tile met; tile to station -7.0 to -10.6 ps at SS | flat timing of "Top run 5: ..." (`cb38864`) |
| top setup and hold, routed | met at SS and FF | flow: setup -7.4 ps, hold +6.0 ps (SS), -8.7 ps (FF) after the threshold-voltage ECO; flat timing: setup -65.5 ps, hold -50.6 ps (SS), -37.2 ps (FF); not signed off | "Top run 5: ..." (`cb38864`) |
| top slew | no miss | 1,348 pins over the limit at SS on top run 4; not measured on run 5 | "Top run 5: ..." (`cb38864`) |
| top hold buffers | under 8% of cell area | 6.15% (4,124 buffers) | "Top run 5: ..." (`cb38864`) |
| keep-out, 20 x 20 um on M1 to M7 | intact | no cell or wire inside on top run 4 (design checks); not checked on run 5 | "Top: threshold-voltage ECO and sign-off on the routed tile" |
| top detailed route | no violation | 0 markers | "Top run 5: ..." (`cb38864`) |
| scan chains | at most 1,000 flops, one clock each | tile 12 chains, longest 831; spine 12, longest 867; all 60 shift | "Tile scan chains, run 1"; "Top scan chains, run 1" |
| control outputs after reset | none unknown (four-state simulation) | 14 of 14 known | "Four-state reset simulation, run 1" |
| mutants caught | every bar of the sign-off command | tile 29 of 30 and 19 of 20, top 27 of 30 and 18 of 20 | "Mutants, round 4" |

## Closed

- The reason why flat timing and the views disagreed at the stations: the top took the tile's latency from the views' hold arcs, which come short by the shortest input path (59.5 ps at FF, 113.4 ps at SS). The views now carry the port registers' mean clock latency, and the top balances to it ("Tile views: the clock latency at the port registers, against flat timing").
- The tile's slew, capacitance and fanout pass at sign-off on tile run 20, and its routed setup is +17.4 ps after the threshold-voltage ECO, because setup, hold and slew are repaired at global route around an incremental reroute ("Tile run 20: clock group balance, repair at global route, and bank corner blockages").
- The detailed-route markers at bank 0's memory corners (31 on tile run 19) are gone on tile run 20, with soft placement blockages at every bank memory's lower pin corner.
- The cell count is the specification's corrected planned size (299,000 at first synthesis), so the `cells_total` row is gone.
- The tile's supply drop on tile run 19 (0.644% and 0.657%) is under its new 0.75% share.
- The surviving mutant in the queue's row limit is caught by the `stalls` run, and the `wr_credit` reset mutant has a proof ("Mutants, round 4").
- `make handoff` collects the views that integration takes, with a manifest; its top half has not run yet.

## Open

- Top clocks at SS (three attempts missed): with the stations balanced at FF to the tile's true latency, the spine's padded branches come 30 to 39 ps late at SS at the stations and later still at the south strip; insertion is 722.3 ps against 600 and skew 230.8 ps at SS and 117.8 ps at FF against 100 (best: 615.3 and 127.9 ps on top run 4). Cell padding grows 1.6 to 1.7 times from FF to SS against the tile path's 1.50, and the tree stage does not model the H-tree's 160 nm wires. The tile's own flops spread over 94.7 ps at SS.
- Hold at the top is not repaired after routing. The repair at global route, which serves the tile, made the top worse on run 5 (setup -284.7 ps, slews up to 999 ps on the rank request buses after the incremental reroute of 1,430 hold buffers) and was taken out again.
- The tile's detailed route ends with 159 markers on run 20, 115 of them in the port band's south-east corner among the new hold buffers, and LVS finds 36 shorts there (run 19: 61 markers, 16 shorts).
- Tile run 20's netlist named its delay buffers' nets after the buffers, so Yosys refused it and the sign-off command's netlist checks failed on it; the flow now names them apart.
- The top's core reset leaves the spine from one flop for all four tiles, because synthesis merges the reset pipeline's equal branch flops. The tiles' 300 ps `core_rst_n` budget read 356.5 ps in flat timing on top run 4.
- Tile run 21, the tile now in the build folder, reads SIGNOFF FAIL: without the group balance its port registers spread 67.3 ps at SS against 62.5 and two clock pins have 128.8 ps of slew at TT, and its supply drop is 1.003% against 0.75% ("Tile run 21: the same flow without the clock group balance").
- Seven mutants survive, each with a written argument; one of them is proved ("Mutants, round 4").
- The hand-off's top half and release 1.0 have not been built.

The list of open sign-off items, each with its figure, is `signoff/pending`.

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
| `make tile-scan-stitch tile-scan-sim tile-scan-sim-final` | the tile's scan chains, and their shift simulation on the stitched and on the final database |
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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each, and the checks above |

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
