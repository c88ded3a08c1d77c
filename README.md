# ZigzagHeron-NMA

ZigzagHeron-NMA is the near-memory scan and aggregation subsystem of a DDR5 DIMM
buffer chip, in ASAP7 at 800 MHz. In acceleration mode it owns the module's four
ranks through four rank ports. Four identical hardened tiles (`nma_tile`, 12
SRAMs each) scan bit-packed value-ID columns, test each value against a range or
an in-list, and either write a result bit vector or aggregate the qualifying rows
into a group-by table. The spine between them holds the rank crossbar, the
pipeline stations and the ring master through which a host loads each tile's
job registers.

<img src="runs/top_run_16.png" width="320" alt="routed top of top run 16: four tiles around the spine, the keep-out south of center"> <img src="runs/tile_run_34.png" width="240" alt="routed tile of tile run 34">

The design is not signed off. `make signoff` at `9560209` ("make signoff at 9560209: tile run 34 and top run 16") ran in a clone whose build folder began as a copy of the run at `3f8a503`; make compares stage inputs by content, so it redid every stage from the tile's tree stage on, and it is not yet a run from an empty build folder. The tile's hold repairs now use the kit's hold cells, which cleared the port band's south-east corner, where the `rsp_data` inputs' BUFx2 chains had stopped the tile's global route at `3f8a503` (GRT-0232) and then held most of its detailed route's markers. Tile run 34 routes to 8 markers, and its sign-off, run again with the new pending rows, reads SIGNOFF OPEN: setup +10.5 ps, hold +13.1 ps at SS and +6.0 ps at FF, clock checks and port-register skew pass; open are 18 slew pins at SS, the 8 markers and 3 LVS shorts. Top run 16, built on tile run 34's views, routes to 8 markers (top run 14: none). Its sign-off reads SIGNOFF FAIL on routing, DRC and LVS (8 markers, 2 DRC markers at one of them, 1 short), which had no pending rows when it ran (run again with their rows, routing, DRC and LVS read OPEN), with slack (hold -5.2 ps at FF at four rank inputs), slew (66 pins at SS) and the tile's verdict open; flat timing fails 35 lines (45 on top run 14), among them insertion (683.8 ps at SS) and skew (169.0 ps), hold at the rank inputs and `scan_in[57]`, and the rd and wr outputs' least delays, and meets every `core_rst_n` budget. The design checks, both scan shifts, the four-state reset simulation and setup pass. The hand-off views are still those of tile run 31 and top run 14 (`make signoff` at `4f9303e`). Release 1.0 is commit `63d3a22` ("Release 1.0: make signoff at 63d3a22"). The full names of the records are in `runs/index.rst`; a name ending in "..." below is the start of a record's title.

## Targets and results

Each figure names the run record under `runs/` that made it and the commit of
the flow that the run used. The table of runs is `runs/index.rst`.

| target | required | measured | run (commit) |
|---|---|---|---|
| scan values a cycle per tile | at least 0.99 x `LANES` (5.94) | 5.99 | bench `workload` in the tile's sign-off of "make signoff at 9560209: ..." (`9560209`) |
| aggregate rows a cycle, keys 0 to 63, each on 1/64 of the rows in random order | at least 1.98 | 1.99 | same |
| aggregate rows a cycle, one key | at least 1.98 | 1.99 | same |
| compare lanes | 6 to 10, nearest the planned size | 6 | "Sizing" |
| cells, four tiles and spine | planned size, corrected to the first synthesis | 299,000 (estimate before: 120,000); tile 67,685 at synthesis (tile run 31) | "Sizing"; "make signoff at 4f9303e: ..." (`4f9303e`) |
| tile outline | 153.792 x 155.520 um | 153.792 x 155.520 um (goal passes) | "Release 1.0: ..." (`63d3a22`) |
| top outline | 377.568 x 354.240 um | 377.568 x 354.240 um (design checks) | "Release 1.0: ..." (`63d3a22`) |
| channels between tiles | at most 12 um | 10.8 um; spine 69.984 um | "Release 1.0: ..." (`63d3a22`) |
| SLVT share | at most 25% of cells | tile 0.9%, top 1.5% | design checks of "Release 1.0: ..." (`63d3a22`) |
| tile flops' clock spread | at most 60 ps of the 100 ps at SS | 86.4 ps at SS, 62.8 ps at FF at global route; 103.3 and 82.7 ps after the threshold-voltage ECO; 91.9 ps at sign-off (72.8 ps at global route and 66.7 ps at sign-off on tile run 29) | tile run 34 in "make signoff at 9560209: ..." (`9560209`) |
| SRAM clocks ahead of the flops | about 50 ps | 40.2 ps at SS, 21.4 ps at FF at global route (mean); the pins spread from 308.7 to 356.5 ps at SS (design review R42) | same |
| tile setup and hold, routed | met at SS and FF | sign-off: setup +10.5 ps, hold +13.1 ps at SS and +6.0 ps at FF (tile run 29: +15.1 and +5.2 ps at FF) | same |
| tile port-register skew | at most 62.5 ps | 42.8 ps (passes; 37.3 ps on tile run 29) | same |
| tile slew, capacitance, fanout | no miss | 18 pins at SS, 16 at TT, 17 at FF (worst 357.5 ps); clock pins pass (worst 44.3 ps); none on tile run 29 | same |
| tile detailed route, DRC, LVS | no marker; DRC and LVS clean | 8 markers (6 around the north-east corner of the line buffer's macro 2; 30 on tile run 29); DRC passes; 3 LVS shorts | same |
| tile hold buffers | under 8% of cell area | 2.94% (2,882) | same |
| IR drop, tile | at most 0.75% a rail | 0.64% (worst rail, passes) | same |
| IR drop, top | at most 2.25% a rail | 2.13% on the worst rail (passes) | top run 16 in "make signoff at 9560209: ..." (`9560209`) |
| tap spread of the tile clock pins | at most 20 ps at SS | 3.0 ps at SS, 2.9 ps at FF (5.2 and 3.7 ps on top run 14) | flat timing of top run 16 in "make signoff at 9560209: ..." (`9560209`) |
| stations against the tiles' port registers | within 10 ps at FF | -4.1 to +0.2 ps at FF; 18.7 to 27.8 ps late at SS | same |
| insertion delay | at most 600 ps to any flop at SS | 683.8 ps at SS (705.6 ps on top run 14, 670.6 ps on top runs 10 and 12; best 615.3 ps, top run 4) | same |
| skew across the hierarchy | at most 100 ps at SS and FF | 169.0 ps at SS, 105.9 ps at FF (182.5 and 122.4 ps on top run 14; 143.8 and 85.8 ps on top run 12) | same |
| hold across the tile boundary | met at SS and FF with 5% OCV | station to tile met; tile to station down to -4.8 ps at SS and -4.0 ps at FF | same |
| tile `core_rst_n` budget | at most 300 ps | 224.9 to 247.1 ps at SS (all four pass; 330.3 ps at the south-west tile on top run 14) | same |
| top setup and hold, routed | met at SS and FF | sign-off: setup +33.5 ps, hold +10.7 ps at SS and, hold -5.2 ps at FF at four rank 0 response inputs (top run 14: -0.1 ps at one); flat timing: setup +17.3 ps, hold -28.4 ps (SS, `scan_in[57]`), -36.3 ps (FF, rank inputs), ring_clk -0.2 ps (SS) | top run 16 in "make signoff at 9560209: ..." (`9560209`) and its flat timing |
| top slew | no miss | 66 pins at SS, 4 at TT, 2 at FF (worst 381.2 ps); 35 pins at SS on top run 14 | top run 16 in "make signoff at 9560209: ..." (`9560209`) |
| top clocks (clock slew, port-register skew) | as the sign-off command | pass (port-register skew 58.2 ps; clock slew at most 54.0 ps) | same |
| top hold buffers | under 8% of cell area | 5.72% (3,935 buffers, at global route; the threshold-voltage ECO adds none; 6.78% on top run 14) | same |
| keep-out, 20 x 20 um on M1 to M7 | intact | no cell or shape inside (design checks, 75 of 75 pass) | same |
| top detailed route | no violation | 8 markers after 20 rounds (shorts and spacing on M3 and M4 in the spine's south half; none on top run 14); LVS: 1 short; DRC: 2 markers (M4.S.1) at one of them, on 274 of 1,368 windows | same |
| scan chains | at most 1,000 flops, one clock each | tile 12 chains, longest 831, in leaf order; spine 12, longest 867; all 60 shift on the final databases | same |
| control outputs after reset | none unknown (four-state simulation) | 14 of 14 known | "make signoff at 4f9303e: ..." (`4f9303e`) |
| mutants caught | every bar of the sign-off command | tile 29 of 30 and 19 of 20, top 27 of 30 and 18 of 20 | "Reset repair: pulses without a clock edge, and short core resets" (`75f8f4b`); "Mutants, round 4" |

## Closed

- Tile run 34 meets setup, hold, the clock checks and its port-register skew at sign-off; its slew, routing and LVS stay open (see Open). The tile's hold repairs use the kit's hold cells HB1xp67 to HB4xp67, which took the port band's south-east corner from 1,302 cells to 988 at the tree stage and its detailed route from about 1,100 violations to 8 markers ("make signoff at 9560209: ..."). The tree builder may now hand up to 90% of a branch's sinks to one half, which narrowed the tile's flop spread at global route from 102.8 to 72.8 ps at SS, and both levels repair hold last at global route, with a second round after the route of the repaired nets ("Tree builder's split and a second hold round").
- The top's detailed route ends with no marker, and its DRC and LVS pass (top run 14). The rank inputs get 10 ps more hold margin at global route (design review R46); top run 12 met hold at sign-off with them, top run 14 misses by 0.1 ps at one (see Open).
- Flat timing meets setup on top run 14 (+6.4 ps at SS) and top run 12 (+16.5 ps).
- The tile's supply drop is under its 0.75% share (0.64% on tile run 34), and the top's under its 2.25% share (2.14% on top run 14). Top run 8's 0.349% was measured without the tiles' power, because no run of the tile's sign-off was in that build folder.
- The top repairs setup, hold, slew and load at global route on an incremental route.
- The top's clock checks pass: the ring reset's south flops and the interrupt registers have branches of their own, and the tile's core reset flops hang on their stations' branches.
- The tile's scan chains are ordered by leaf net after the clock tree, which halved its hold buffers ("Tile run 23: scan chains ordered by leaf net").
- Synthesis keeps the reset pipeline's five branch flops apart, where it had merged them into one flop for all four tiles.
- Resets: a reset pulse that holds no clock edge no longer opens the ports before the logic behind them is reset, and a core reset shorter than a `ring_clk` period no longer leaves the last job's counts. The port enable follows the branch resets, and `core_ready` waits for the ring node's `ready_ack`. The bench tests both on each domain, and its new tests fail on the RTL before the repair ("Reset repair: pulses without a clock edge, and short core resets").
- The `core_rst_n` budgets are met at all four tiles on top run 16 (224.9 to 247.1 ps at SS in flat timing, against 300): the placement gives each tile's `core_rst_n` path x4 inverters and buffers and its reset branch flop the largest size ("make signoff at 9560209: ...").
- Flat timing measures the tile port budgets in both modes, and the integration notes carry them with their figures.
- The reason why flat timing and the views disagreed at the stations: the views' hold arcs came short by the shortest input path. The views carry the port registers' mean clock latency, and the top balances to it ("Tile views: the clock latency at the port registers, against flat timing").
- The cell count is the specification's corrected planned size (299,000 at first synthesis).
- The surviving mutant in the queue's row limit is caught by the `stalls` run, and the `wr_credit` reset mutant has a proof ("Mutants, round 4").
- `make handoff` collects every view that integration takes, with a manifest; it ran on the layout of tile run 31 and top run 14, whose figures the integration notes give under Hand-off figures.

## Open

- `make signoff` has not run from an empty build folder on the current flow. At `9560209` it ran from a build folder copied from the run at `3f8a503`, whose syntheses and tile placement have the same inputs, redid every stage from the tile's tree stage on and ran every step through; it ends with status 2, since the tile's sign-off (run on tile run 31's pending rows), the top's sign-off and flat timing read FAIL ("make signoff at 9560209: ..."). At `3f8a503` it stopped at the tile's global route (GRT-0232) and, on the tile's tree-stage views, at the top's (GRT-0228) ("Top global route in two sessions, and the tile's second hold round"). The last run in one go from an empty build folder, at `18c07b3`, built tile run 29 and top run 12 ("make signoff at 18c07b3: ...").
- Top clocks (four attempts missed): insertion 683.8 ps at SS against 600, and skew 169.0 ps at SS and 105.9 ps at FF against 100, on top run 16 (705.6, 182.5 and 122.4 ps on top run 14; best 615.3 and 127.9 ps at SS on top run 4) ("make signoff at 9560209: ..."). The routed H-tree is slower than its global-route estimate (tile pins 198.9 to 201.4 ps at global route, 227.3 to 230.5 ps routed), and the stations are padded to the tile's pin plus its port registers' latency, so the spine's latest register sets the insertion. The tree report also puts the ring_clk branch ring 27.4 ps off its target at FF at global route.
- Top hold at sign-off: -5.2 ps at FF at 4 of 20,634 endpoints on top run 16, all rank 0 response data inputs (`rk0_rsp_data[75]` the worst) into their response registers; top run 14 missed by 0.1 ps at one rank input. The flow's own timer read -4.8 ps after the threshold-voltage ECO, whose hold round had no slower flavour left for them; the routing ECO, which could add a buffer, has not been shown to work at the top ("make signoff at 9560209: ...").
- The tile's clock tree is still wider than its share: on tile run 34 the flops spread over 86.4 ps at SS at global route, 103.3 ps after the threshold-voltage ECO and 91.9 ps at sign-off, against 60 ps of the 100 ps at SS (72.8 and 66.7 ps on tile run 29). The tree balance does not hold its spread once the placement moves (design review R47): the flop groups gain 18 to 60 ps from the tree stage's estimate to global route, the western ones the most, and three tries to balance on global-route parasitics or on a mean clock wire widened the spread and were taken out ("Tile run 32 and top run 15: ..."). Tile run 34's setup at global route is -22.3 ps (tile run 33: -9.3 ps), on a path whose launch register is clocked 98 ps after its capture register; the threshold-voltage ECO brings it to +10.5 ps at sign-off ("make signoff at 9560209: ...").
- Tile slew: 18 pins at SS, 16 at TT and 17 at FF on tile run 34 (worst 357.5 ps). 15 are loads of one net that a BUFx10 from the placement's repair drives into 38 loads, as on tile run 31; 3 are a hold cell (HB4xp67) and its two loads, since the hold cells drive weakly and the repair's slew pass runs before the hold repair ("make signoff at 9560209: ...").
- Tile routing and LVS: 8 detailed-route markers on tile run 34, 6 of them around the north-east corner of the line buffer's macro 2 (x 125 to 134 um, y 32 to 37 um), and 3 LVS shorts at markers; tile run 29 had 30 markers and 9 shorts ("make signoff at 9560209: ..."). With the hold cells the port band's south-east corner, where the `rsp_data` inputs' BUFx2 chains had gathered most of tile run 33's markers, routes clean.
- Flat timing fails 35 lines on top run 16 (45 on top run 14): hold -28.4 ps at SS (`scan_in[57]` into a crossbar read FIFO entry) and -36.3 ps at FF (rank inputs, whose budget in flat timing counts from a register of the whole hierarchy), the tiles' rd and wr output least delays (down to -37.3 ps at FF against -15), tile to station hold (down to -4.8 ps at SS), ring_clk hold (-0.2 ps at SS), the scan budgets (up to 2,260.7 ps at SS against 2,000), insertion and skew ("make signoff at 9560209: ...").
- Slew at the top: 66 pins at SS, 4 at TT and 2 at FF (worst 381.2 ps, the D pin of a crossbar answer register) on top run 16, against 35 at SS on top run 14 and 97, 20 and 15 on top run 12; the nets have not been traced on top run 16 ("make signoff at 9560209: ..."). On top run 14 the 35 pins lay on 16 nets that small cells drive in the spine and the rank strip, on wires of up to 156 um. A 40% aim for the last slew repair at global route (top run 15's first try) left 14 pins over the limit there and setup at -68.2 ps, and was taken back ("Tile run 32 and top run 15: ...").
- Top routing, DRC and LVS: top run 16 ends its detailed route with 8 markers in the spine's south half (x 174 to 196 um, y 22 to 67 um), each between a signal wire and a VDD or VSS shape; the DRC deck finds 2 M4 spacing markers at one of them, and LVS 1 short (VDD to three signal nets); top run 14 routed clean and passed both ("make signoff at 9560209: ...").
- The review of the tree split and the hold rounds (design review R40 to R47) leaves open the SRAM clock pins' spread (306.5 to 356.9 ps at SS at global route, R42), the lopsided branches and the balance's 132 delay buffers (R40), and a repeat of the 72.8 ps spread at another thread count (R47).
- The routing ECOs stay in the tree, outside the default build and CI (`TILE_ECO=1`, `TOP_ECO=1`). The tile's last ran at `75d1878` on tile run 28, where its wire check failed on 181 untouched nets, and the top's was last tried at `8456360` on top run 2, where its detailed route was stopped at over 380,000 markers in its first round ("Top: threshold-voltage ECO and sign-off on the routed tile").
- Six mutants survive, each with a written argument checked by reasoning only ("Mutants, round 4").
- The top's mutants keep `nma_reset_sync` as written, so the reset synchronizer has no mutants of its own: in the mutated model a 0.3 ns ring reset through a mutant's gate on its clear did not clear the flop, and `ring_reset` failed with no mutant on. The cause inside the model's simulation was not found ("Reset repair: ...").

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
