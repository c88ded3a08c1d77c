==============
Design review
==============

Rows from R15 on come from a review of the tile's clock group balance and of
the target to which the top balances its station branches. Rows from R21 on
come from a review of a draft early branch for the tile's input port
registers, which was not adopted: the hold buffers that it would take off the
inputs would move to the line buffer's write pins (R23). Rows from R29 on come
from a review of the spine's branch changes at the top (each tile's core
reset flop on its station branch, branches of their own for the interrupt
unit and the south ring flops, the spine south branch moved off the trunk's
first net) and of the rule that keeps the tile's clock group moves off the
macros. Rows from R32 on come from a review of three later changes at the top:
the south ring branch on a source buffer of its own, a padding step that
cannot repeat the present padding, and a fanout limit of 32 at the
global-route repair. Rows from R40 on come from a review of the tile tree's
split of up to 90% of a branch's sinks to one half, of the second hold round
at global route at both levels, and of the rank inputs' extra hold margin,
worked on the databases of the tests in "Tree builder's split and a second
hold round".

Before the design work, the plan was reviewed from the requirements and the
plan alone. Each finding below was worked through as a concrete case, and the
plan was changed where the case failed. Rows R1 to R14 come from that review,
and rows C1 to C3 from a second review of the plan that looked at the start
handshake and the resets.

Severity is one of: blocks (a target or a function fails), costs margin (the
target is met with less room than planned), and minor. A testbench run is
named by its ``+test=`` plusarg. The status is covered once the named run or
check has passed, and it names the run record that shows the pass. Partly
covered means that only part of the check has run, open that it has run and
missed, and planned that it has not run yet. The bench's runs first passed
in "Bench and mutants, round 1", and they pass again on the frozen RTL in the
sign-off run of "Top: detailed route, final stage and sign-off, run 1".

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 22 18 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Reading key and measure lines strictly in turn hangs an aggregate job
       whose widths differ. With 8-bit keys and 32-bit measures, key lines
       waiting for their measures fill all 128 slots by about row 1,400 and
       the next measure line finds no slot. Widths 1/32 hang at row 1,048 and
       32/1 at row 1,056.
     - blocks
     - Reads on demand (the stream whose next line starts at the lower row
       goes next), a two-line window per stream, and a fixed range of 64
       slots per stream in place of a shared free list.
     - ``agg_widths``: key/measure widths 1/32, 32/1, 8/32 and 17/32 under
       the watchdog, checked against the model
     - covered ("Bench and mutants, round 1")
   * - R2
     - Two busy keys in one bank, arriving as pairs, give that bank two
       updates a cycle and cut the rate to 1.33 rows a cycle. Four groups
       with three in one bank give 1.52.
     - blocks
     - Direct mapping of keys to bank and index, and a queue per bank that
       adds an update into a waiting one with the same key.
     - ``agg_shared_bank`` with 2 and 4 groups in one bank, and ``workload``
       with ``agg_rows_per_cycle`` at least 1.98
     - covered: 1.99 rows a cycle in ``workload``, 1.9915 and 1.9912 with
       two and four keys in one bank ("Bench and mutants, round 1")
   * - R3
     - A tile cannot scan 8 values a cycle at 31 and 32 bits when reads,
       result writes and acknowledges share one request port and one
       response beat a cycle (16/17 x 8 = 7.53).
     - blocks
     - Separate read and write request channels per tile, acknowledges on
       their own channel, and the result vector on another rank. The full
       rate with all four tiles busy is claimed up to 30 bits only
       (specification, section Throughput).
     - ``scan_wide``: a 32-bit column on one tile with its result on another
       rank, ``scan_wide_values_per_cycle`` equal to ``LANES`` within 1%
     - covered: 5.9905 values a cycle at ``LANES`` = 6 ("Bench and mutants,
       round 1")
   * - R4
     - With hashed placement, chain walks take the aggregate rate under 2
       rows a cycle once the banks are half full: 1.65 on average at 384
       groups and 1.41 for the worst hashes.
     - costs margin, blocks above 300 groups
     - Direct mapping, so value IDs below 512 each have an entry of their
       own and never chain. A full bank counts the rows that it cannot
       place in ``UNPLACED``.
     - ``agg_table_full``: 600 distinct keys, ``UNPLACED`` and the records
       checked against the model
     - covered ("Bench and mutants, round 1")
   * - R5
     - The 25-bit count of a group wraps silently when one job has more than
       2^25 rows of that key.
     - minor
     - ``ROWS`` holds at most 2^25 - 1, and a larger value is refused.
     - ``registers``: a write of 2^25 to ``ROWS`` is refused
     - covered ("Bench and mutants, round 1")
   * - R6
     - A core reset alone in the middle of traffic leaves up to 128 reads in
       a controller. The next job reuses their tags, so stale lines are
       scanned and stale acknowledges end the job early.
     - blocks
     - The controllers reset their queues for the block with ``core_rst_n``
       (integration notes, section Rank controllers), and the testbench's
       rank models drop what they owe on that reset. The ring side reads the
       engine's busy through a synchronizer, so an aborted job reads idle.
     - ``core_reset``: ``core_rst_n`` pulsed with 128 reads outstanding,
       then a new job at once, checked against the model
     - covered ("Bench and mutants, round 1")
   * - R7
     - A ring reset alone clears the job registers under a running job. The
       result address reads 0 and the writes land outside the result
       buffer. The ring input also cannot refuse a word in the first cycles
       after the release.
     - blocks
     - The job registers have no reset and are written only while the tile
       is idle, and the start is a level request taken when it rises. The
       ring ports gained ``ring_in_ready`` and ``ring_out_ready``, and the
       block holds ``ring_in_ready`` and ``ring_out_valid`` low until every
       ring node has left reset.
     - ``ring_reset``: ``ring_rst_n`` pulsed while a tile scans, a monitor
       failing on any write outside the result range, and a register write
       in the first ring cycle after the release
     - covered ("Bench and mutants, round 1")
   * - R8
     - With a single ``irq`` level set by any finish and cleared by one ring
       write, a job that ends between the host's status read and its clear
       is lost.
     - blocks
     - One pending bit per tile in the core domain, set by that tile's
       finish and cleared only by a ``CLEAR`` that names it. ``irq`` is the
       registered OR of the bits.
     - ``irq_race``: SE finishes between the ``PENDING`` read and the
       ``CLEAR`` of SW, and ``irq`` stays high
     - covered ("Bench and mutants, round 1")
   * - R9
     - At 9 or 10 lanes the two-line window cannot hold ``LANES`` values of
       27 to 31 bits, and more than 256 bits a cycle cannot be read.
     - minor at 8 lanes
     - The unpacker emits min(``LANES``, floor(256 / w)) values a cycle,
       stated in the specification.
     - ``scan_widths``: the chosen ``LANES`` at widths 1, 17, 31 and 32,
       checked against the model
     - covered ("Bench and mutants, round 1")
   * - R10
     - The kit's Liberty gives 4.43 mW a macro (1.345 pJ on each clock
       edge), three times the 1.5 mW that the power plan allows, and the
       IR check reads it.
     - blocks IR
     - The flow and sign-off read a run-time copy of the macro's Liberty
       made by ``scripts/scale_macro_liberty.py``, with the clock energies
       scaled to 1.5 mW at full activity and the timing unchanged. Its
       figures are marked as estimates.
     - a one-instance ``report_power`` on the copy, then the tile's power
       check with ``macro_power_mw`` about 18 mW at full activity
     - partly covered: the copy reads 1.500 mW a macro against the kit's
       4.433 mW ("Top: first placement and trial global route"), and the
       tile's power check passes at 34.3 mW with the copy ("Tile: sign-off,
       run 2"). No record gives ``macro_power_mw``, so the 18 mW is not
       checked. The tile's drop on tile run 19 was 0.64% (VDD) and 0.66%
       (VSS), over the tile's former 0.5% and under its present 0.75%
       ("Tile run 19: scan-input hold margin, and make signoff in one go").
   * - R11
     - One source point per bump at 50 um gives about 3% of drop at the top
       alone, over the top's share.
     - blocks
     - Bumps modelled as 16 um pads at 50 um per rail with the source points
       spread over each pad, an M8 and M9 mesh, and the 3% shared between
       the levels, now as 0.75% in the tile and 2.25% at the top (first
       0.5% and 2.5%).
     - the top's IR check, ``ir_drop_pct`` per rail
     - partly covered: VDD 1.89% and VSS 2.11% on top run 2, under 2.25%,
       with tile run 17's GDS and power ("Top: threshold-voltage ECO and
       sign-off on the routed tile"). On top run 4 the ir group is not among
       the failed or open groups of the whole run, whose record gives no
       drop figure ("Top run 4: wide H-tree wires, SLVT padding, and the
       whole sign-off run"), so the top's figure has to be read again on
       the final top. The tile read VDD 0.64%, VSS 0.66% on tile run 19,
       under its 0.75% ("Tile run 19: scan-input hold margin, and make
       signoff in one go").
   * - R12
     - Stations clocked from the tile's tap run ahead of the tile's port
       registers by 110 to 140 ps, because the tile's tree is off the common
       path. The skew exceeds 100 ps, and hold at FF fails on about 1,060
       inbound bits.
     - blocks
     - Each station's branch is padded to the tile's insertion delay at its
       port registers, taken from the tile's Liberty at SS and FF and
       matched within 10 ps at FF.
     - the top's tap report after its tree, and flat timing with both
       levels' SPEF: stations within 10 ps of the tiles' port registers at
       FF, and hold met on the inbound bits
     - open: through the tile's views, top run 4's stations stand -5.7 to
       -0.1 ps from the tiles' port registers at FF but 49.4 to 58.1 ps
       late at SS. Flat timing puts them 55 to 60 ps early at FF, and its
       worst hold at FF is -10.2 ps ("Top run 4: wide H-tree wires, SLVT
       padding, and the whole sign-off run"). Why flat timing and the views
       differ by about 55 ps was not looked into.
   * - R13
     - The macros' 50 ps input hold (typical view, also used at FF) needs one
       or two buffers on each of about 960 macro inputs a tile, and scan
       shift hold then takes over 6% of the cell area against a limit of 8%.
     - costs margin
     - The SRAM clocks come from an early branch of the tile's tree, about
       50 ps ahead of the flops.
     - the tile's clock tree and hold repair at FF, and the routed tile:
       SRAM clocks about 50 ps ahead, hold buffers under 8% of the cell
       area with the scan chains stitched
     - covered on the routed tile run 19: SRAM clocks 50.5 ps ahead at SS
       and 30.2 ps at FF, 6,845 hold buffers (5.00% of the cell area), 114
       of them on SRAM inputs ("Tile run 19: scan-input hold margin, and
       make signoff in one go"). Sign-off hold still misses by 2.3 ps at FF
       on 3 endpoints, the worst from ``u_job_control`` into
       ``u_write_port``. The macros' hold rests on the SRAM's typical-only
       view.
   * - R14
     - With the port bands at the channel end of the tiles, the near tiles'
       buses pass the keep-out too, and each 20 um lane beside it is at 94
       to 106% of its capacity.
     - costs margin
     - The port bands sit at the end of each tile away from the channel. The
       near tiles' bands face the crossbar, and only the far tiles' buses
       pass the keep-out, at about half the lanes' capacity.
     - the top's trial global route (``flow/top/groute.tcl``) with the tile
       abstracts and the keep-out, overflow per layer beside the keep-out,
       recorded under ``runs/``
     - covered: the trial global route used 44% and 41% of the lanes beside
       the keep-out, and none of its 146 overflowed edges lay there ("Top:
       first placement and trial global route"). On the 70 um spine the
       lanes read 34% and 34% ("Top: routing, run 3, and the spine's
       width"), and top run 4 routed in detail to 0 markers ("Top run 4:
       wide H-tree wires, SLVT padding, and the whole sign-off run").
   * - R15
     - The group balance can hang a clock gate or a leaf buffer on a net
       that another leaf buffer drives. That buffer's group counts only the
       flops on its own net, so a later move of it carries the hung group
       along unmeasured, and 33 to 44 moves a round change the loads of
       shared nets at once. On the first start of the tile run with the
       balance, the worst group stood 47.0, 55.8, 53.1, 84.6, 100.8 and
       80.3 ps off the 332.3 ps target before rounds 1 to 6, and nothing was
       measured after round 6. The flops then spread over 237.9 ps at SS
       (insertion 521.1 ps) and 138.5 ps at FF, against 90.0 ps at SS on
       tile run 19's tree. Before repair the tree read -215.8 ps of setup
       (tns -75,778) and -183.8 ps (SS) and -121.4 ps (FF) of hold.
     - blocks
     - A group is every flop below the pin that moves, and gates and leaf
       buffers are hung only on nets that drive buffers. A net that lost or
       gained a load in a round is not taken again in that round. The flops
       are measured after the last round, the round with the narrowest
       spread is kept, and the stage fails when that spread is wider than
       the tree builder's.
     - the clock-tree stage's log, with the spread after each round and
       each move (group, old and new net, predicted shift), and
       ``cts_clocks.rpt``: the spread at SS no wider than before the balance
     - partly covered: the balance now moves a late group one level up the
       tree or puts delay buffers in front of an early one, and takes back
       a round that widens the spread (97.3 to 80.0 ps at SS on tile run
       20). Routed, tile run 20 spread over 94.7 ps at SS and 87.8 ps at FF
       with it, tile run 21 over 131.8 and 101.1 ps without it ("Tile run
       20: clock group balance, repair at global route, and bank corner
       blockages"; "Tile run 21: the same flow without the clock group
       balance")
   * - R16
     - Group means within 3 ps of the mean of all flops do not bound the
       spread of the flops, which the clock targets hold to 60 ps at SS for
       the tile's own flops. Each group keeps its own spread (up to 15 ps on
       tile run 19's tree), a group with no better net within 40 um stays
       where it is, and the SRAM branch loads the tree's nets after the
       balance without being measured against it. A second start of the
       same run, whose flow takes back a round that widens the spread, kept
       round 1 only. Its flops spread over 97.3 ps before the balance,
       86.0 ps after it and 94.0 ps in the stage's clock report, with the
       SRAM branch built in between.
     - blocks the skew across the hierarchy
     - The SRAM branch is built before the balance, so that its buffers are
       loads the balance measures. The balance works on the latest and
       earliest groups until the spread stops shrinking, and the stage
       lists the groups that no net within reach could move. Those groups
       get pads in front of their gate or buffer, as the top's gates do.
     - ``cts_clocks.rpt`` after the clock-tree stage, and the routed tile's
       clock report: the tile's flops within 60 ps at SS
     - open: tile run 20 routed its flops over 94.7 ps at SS with the
       balance, tile run 21 over 131.8 ps without it ("Tile run 21: the
       same flow without the clock group balance")
   * - R17
     - Pulling a gate's clock pin onto an earlier net takes the same time
       from the setup of its enable (the gate's clock-gating check), and the
       balance picks nets by the group's mean alone. The gating checks are
       the tile's worst setup endpoints. On tile run 19, as rebuilt for "Tile
       views: the clock latency at the port registers, against flat
       timing", ``u_aggregator.u_dispatch.u_update_gate`` is the worst
       endpoint at every stage, with +39.6 ps after the tree's repair (50 ps
       margin), -41.7 ps at global route and -59.4 ps routed, at SS. Its gate
       is clocked at 174.4 ps against 364.9 ps at the launching flop, and
       the ICG's setup time is 94.2 ps.
     - costs margin, blocks if that gate moves earlier
     - A gate moves earlier by no more than its enable's setup slack at SS
       less the tree's 50 ps setup margin. A late gated group that needs
       more stays late and is listed. The log gives each moved gate with its
       shift and its enable's slack before and after the move.
     - the setup reports of the clock-tree stage and of global route: no
       gating check worse than on tile run 19
     - planned
   * - R18
     - The top now pads each station to the tile's pin arrival plus the
       mean late arrival at the tile's port registers. The tile's port
       budgets (15 ps in, -15 ps out) count instead from the register
       nearest the mean of all its flops, and leave the station 10 ps of
       mismatch. The port registers are ungated (the spine inputs'
       registers in ``nma_tile`` and the request and ``job_done`` registers
       on the plain clock) and move with their leaf buffers in the balance,
       so their mean can stand off the budgets' reference by whatever the
       balance leaves. No view, report or check gives that offset. The
       padding settles the stations within -9 and +5 ps of their target at
       FF, which leaves about 1 ps of the 10 ps on the inbound side. Hold
       across the boundary at FF with 5% OCV is met by construction only
       while the offset stays within that.
     - costs margin
     - The view carries the latency of the budgets' reference register
       beside the port registers' mean at each corner. The top pads its
       stations to the reference, and its tap report fails when the port
       registers' mean stands more than 3 ps from it at FF.
     - the top's tap report (``cts_htree.rpt``) with the offset at SS and FF,
       and flat timing's hold at FF on the boundary bits, with the top's hold
       buffers on those paths counted
     - planned
   * - R19
     - A moved gate or buffer gets a new wire of up to 40 um (Manhattan
       distance to a load of its new net), and nothing keeps that wire clear
       of the SRAMs. The balance reads placement estimates with the tree on
       M5 (0.019 kohm/um), while global route takes the tree's nets as
       signals on M2 to M5 (0.046 kohm/um on M2). A branch of the unpacker's
       gated tree that spanned a line-buffer macro once routed 130 ps slower
       than estimated. One gate carries up to 464 flops
       (``u_job_control.job_clk``), so a single detour moves its whole group,
       against a balance tolerance of 3 ps. Tile run 19's flops came out
       28.2 ps later and 7.6 ps wider routed than at the tree (393.0 and
       97.6 ps against 364.8 and 90.0 ps at SS).
     - costs margin
     - A net is taken only if the box between the instance and the load it
       is measured to clears every macro and its halo. The groups are
       measured again on global-route parasitics, and a group that moved
       more than 10 ps from its figure at the tree is reported.
     - ``route_global_clocks.rpt`` with each moved group's mean at the tree
       and at global route, and the routed tile's spread
     - planned
   * - R20
     - The SRAMs' 50 ps lead is aimed at the mean of all flops, but the
       macros' input hold and the read data's setup run to the registers
       around each SRAM, which the balance moves. Nothing compares each
       SRAM's clock with its own registers. On the first start of the tile
       run with the balance, flops were clocked from 283.2 ps at SS while
       SRAM clocks reached 304.1 ps, so the lead at a given SRAM can be
       negative.
     - costs margin
     - Each SRAM's branch is aimed 50 ps ahead of the mean of the registers
       within six cells of its pins, found as the port registers are, and
       the clock report gives that lead for each SRAM at SS and FF.
     - ``cts_clocks.rpt`` with each SRAM's lead against its own registers,
       and the hold buffers on SRAM inputs after repair (114 on tile run 19)
     - planned
   * - R21
     - The branch names each register by its timer name (``get_full_name``),
       which carries no escapes, and looks it up in the database by that
       name (``findInst``). The database keeps the netlist's escapes
       (``rsp_data_q\[12\]$_DFF_P_``), so 266 of the 269 registers
       (``rsp_data_q``, ``rsp_slot_q`` and ``wack_count_q``) come back as
       NULL and the stage stops in the binning loop on ``NULL getLocation``.
       Two other cases stop with a message that does not name the cause. If
       no register qualifies, the stage stops on ``min`` of an empty list
       after the rounds. A cluster with no tree net within 40 um stops the
       stage after its flops have been taken off their leaves.
     - blocks
     - Each register is mapped with ``sta::sta_to_db_inst`` from the clock
       pin already held in ``register_clock``, and a register that maps to
       nothing stops the stage with its name. An empty set stops the stage
       with its own message, since this netlist has 269 such registers.
       Every cluster's tap is found before any flop is moved.
     - the clock-tree stage's log with the number of registers moved (269)
       and of clusters, and one start on a made-up register name, seen to
       stop with that name
     - planned: the draft was not adopted and has not run
   * - R22
     - A lead of 10 ps at SS leaves about 6 ps at FF, and the inputs' hold
       is repaired at FF. The input delay's reference register and the port
       register share no clock path in the check (no reconvergence credit in
       the hold report of ``rsp_data[211]`` on tile run 19 as rebuilt for
       "Tile views: the clock latency at the port registers, against flat
       timing"). The hold slack at FF is then about d + L - 27 ps, where d
       is the data path and L the register's lead on the mean. The 27 ps are
       14 ps of derate on each side, 10 ps of uncertainty and 4.4 ps of hold
       time, less the 15 ps input delay. At L = -39 ps an input needs 66 ps
       of path, or 76 ps with the repair's 10 ps margin, which is the input
       buffer and four hold buffers, as measured. At L = 6 ps it needs 31 ps
       with the margin, against the 15.5 ps of the pin and its input
       buffer, so one or two hold buffers stay on each of the 269 inputs.
       At SS the slack is about L - 8.5 ps and is met at L = 10 ps. A register left on its old leaf
       (gated, or also feeding an output) would keep its four buffers, but
       on tile run 19's tree all 269 were ungated and none lay within six
       cells of an output. That tree read the 269 registers only 12.3 ps
       after the mean at FF (9.5 ps at SS), against the 39 ps measured
       routed, so most of the lateness arises after the stage that sets the
       lead.
     - costs margin
     - The lead is aimed and reported at FF. About 22 ps at FF (37 ps at SS,
       at the 0.60 ratio of the SRAM lead on tile run 20) takes every hold
       buffer off the inputs, but R23 limits it. The input registers' lead
       is read again at global route and on the routed tile.
     - the hold buffer report after the tree and after global route, with
       the buffers on core inputs counted (837 in the port band's corner
       before the change), and the routed clock report with the input
       registers' lead at SS and FF
     - planned: the draft was not adopted and has not run
   * - R23
     - The moved registers drive the line buffer's write pins directly: 288
       macro inputs (64 data bits, 7 address bits and the enable on each of
       the four macros), with 50 ps of hold. On tile run 20 the SRAM clocks
       stood 56.4 ps ahead of the mean at SS and 34.1 ps at FF. With about
       5 ps of derate on each side beyond the shared clock path, the hold
       slack at FF is about cq + d - L - 36 ps, where cq is the register's
       clock to output and d its wire. At L = -39 ps this is met for every
       path. At L = 6 ps a path needs 42 ps, or 52 ps with the repair
       margin, against 25 to 45 ps of clock to output, so many of the 288
       pins get a hold buffer. These buffers are placed at the line buffer's
       pin edges and in the 19.44 um gap between its macros, where
       "Tile: sign-off, run 2" found 88 violations and 32 shorts. At the
       22 ps that R22 asks for, nearly every write pin needs one. Each
       picosecond of lead moves a picosecond of hold from the core inputs to
       the write pins. At SS (80 to 110 ps of clock to output) the write
       pins keep over 40 ps. The paths to the flops at the mean (the slots'
       filled bits, the credit and acknowledge counters) pass through at
       least one gate and keep about cq + d - L - 29 ps at FF, so only a
       direct link could need a buffer. Setup on every path out of the
       moved registers gains the move, and the inputs' setup loses L out of
       the 715 ps inside budget.
     - costs margin
     - The lead is chosen with both ends in view. The stage reports the
       hold buffers on the line buffer's write pins beside those on the
       core inputs, and the lead is the one with the fewer buffers in total
       and none in the line-buffer gap. R20's fix aims each SRAM at its own
       registers, which would pull the line-buffer SRAMs along with these
       registers, so the two are settled together.
     - the hold buffer report split into core inputs and SRAM write pins,
       after the tree and at global route
     - planned: the draft was not adopted and has not run
   * - R24
     - The branch runs after the group balance and before the SRAM branch.
       Taking up to 16 flops (about 10 fF of clock pins) off a leaf makes
       the leaf's other flops earlier, in a group that the balance has just
       put within 6 ps of the target. The leaves left empty are removed only
       after the branch's three rounds, so the rounds read a tree that
       changes afterwards. Each new buffer adds 0.82 fF to the tree net it
       takes, and 26 buffers are built on tile run 19's placement (269
       registers in 17 bins). Nothing measures the other groups again, as
       R16 found for the SRAM branch. The rounds correct each buffer by its
       delay in the round before, but nothing checks where a cluster lands,
       and each cluster is measured at its first flop only.
     - costs margin
     - The branch is built before the balance, and the empty leaves are
       removed before the balance starts, so that the balance measures the
       new buffers and the leaves they left. After the last round the
       earliest and latest flop of each cluster are read, and the stage
       fails when a cluster lands more than 10 ps from its target at SS.
     - the clock-tree stage's log with each cluster's tap, target and
       arrival at SS and FF in each round, and ``cts_clocks.rpt`` with the
       spread no wider than before the branch
     - planned: the draft was not adopted and has not run
   * - R25
     - The views give the top one latency for the 490 port registers, 269
       input and 221 output registers. On tile run 19's tree the inputs
       stood 12.3 ps and the outputs 4.6 ps after the mean at FF. The change
       moves the inputs only, to about 6 ps ahead of the mean, so the two
       groups stand about 11 ps apart at the tree. With the 39 ps measured
       routed, the views' figure falls by about 269 / 490 x 45 = 25 ps at
       FF. A top padded to the new figure puts each station between the two
       groups. That helps hold on both sides, but the figure no longer says
       where either group is, and R18's planned 3 ps check on the mean would
       pass on that tree with neither group within 3 ps of the station. A
       top left on the earlier views keeps its output hold (-17.8 to
       -46.1 ps against -15 ps at FF in top run 5) and gains hold at its inputs.
     - costs margin
     - The views carry the latency of the input and of the output registers
       apart, late and mid. The top's tap report checks each station at FF
       against the window from the input registers' mean less 10 ps to the
       output registers' mean plus 10 ps (the budgets' mismatch), and at SS
       against the setup budgets. R18's fix is changed to match.
     - the views' latency comments, the top's ``cts_htree.rpt`` with both
       groups, and flat timing's boundary hold at FF
     - planned: the draft was not adopted and has not run
   * - R26
     - The moved clusters stay well within the sign-off command's
       port-register skew (62.5 ps from the mean at every corner). At 10 ps
       ahead of the mean at SS, and even 25 ps off their target, they are
       at most 35 ps from it. Moving 269 of 9,137 flops about 65 ps earlier
       at SS lowers the mean by about 2 ps, which puts tile run 21's worst
       register (``u_aggregator.u_dispatch.update_valid[1]``, 67.3 ps after
       the mean) about 2 ps further out.
     - minor
     - none in the branch
     - the sign-off command's clocks group on the next tile run
     - no action: the registers over the limit are late aggregator groups,
       which R16 covers, and the branch moves them by about 2 ps
   * - R27
     - A cluster may take any tree net within 40 um (Manhattan distance),
       and nothing keeps that wire off the macros. On tile run 19's
       placement the 269 registers lie at x 135.1 to 151.5 um, in the port
       band's strip east of the east line-buffer column (x about 125.5 to
       133.8 um), so no bin straddles a macro there. The unpacker's strip
       west of the column is 10 to 30 um away, however, and a net there that
       wins on arrival reaches the buffer over the macro (M1 to M4 blocked)
       or through the 19.44 um gap that carries the response bus. R19
       records a branch across a line-buffer macro that routed 130 ps slower
       than estimated. Also, 140 of the registers lie in the port band's
       south-east corner (x 140 to 160 um, y 0 to 20 um), so 10 of the 26
       buffers and their nets go where tile runs 20 and 21 left 115 and 198
       markers.
     - costs margin
     - A tap is taken only if the box between it and the buffer clears
       every macro and its halo, as in R19's fix. The bins are laid in the
       strip rather than on the die's grid, and the port leaf nets' arrival
       at global route is compared with the tree stage's.
     - the clock-tree stage's log with each cluster's tap and distance,
       ``route_global_clocks.rpt``, and the detailed route's markers in the
       port band's corner
     - planned: the draft was not adopted and has not run
   * - R28
     - The chains are ordered by leaf after the branch, so each cluster's
       registers follow each other, and each chain that passes a cluster
       gains one link from it into a leaf at the mean. In shift mode at FF
       such a link launches about 6 ps early with little shared clock path
       (about 20 ps of derate on a link between branches, as the chain
       reorder found). It needs about 31 to 41 ps of clock to output and
       wire, against 25 to 45 ps, so one hold buffer at most. Links into a
       cluster gain hold, and the core inputs' D pins are not timed in shift
       mode.
     - minor
     - none
     - the hold buffer report after the tree, and the shift simulation on
       the new chain order
     - no action: one link per cluster and chain, a few dozen on tile run
       19's placement, each with one buffer at most
   * - R29
     - The change hangs three more branch legs on the H's bar, the net of
       the center buffer that also drives both arms and so every tile tap.
       They are the spine south branch and its gates, whose first pads sit
       at about x 187.1 um and y 78.6 and 81.8 um, and the interrupt branch
       at about (169, 268) um. On the rebuild of top run 7 (tree stage, SS,
       placement estimate) the center buffer drives 58.1 fF instead of
       28.0 fF, with an output slew of 58.6 ps instead of 32.9 ps and a
       delay of 44.0 ps instead of 32.7 ps. The tile pins move from 280.2 to
       289.6 ps (mean) and every branch target with them, so the tiles'
       latest register goes from 634.4 to 643.0 ps and the padded spine
       branches follow, against the 600 ps insertion limit. Routed, top run
       7's tiles reached 584.8 ps, and the same shift would leave them about
       6.6 ps under the limit. The two
       south legs also cross the keep-out, since any route from the center
       buffer at x 188.2 um down to pads at x 187.1 um passes through it
       (x 178.8 to 198.8 um, y 137.1 to 157.1 um, M1 to M7). Taken round it
       on M6 and M7, their route is at least 16.6 um longer than the 113 um
       that the padding loop estimates.
     - costs margin
     - The spine branches that the change puts on the bar get a source
       buffer of their own (BUFx16f) beside the center buffer, driven from
       the trunk's last net, so that the tile taps keep the released load.
       Its output comes at about the bar's time, so the branches keep their
       few pads and their small SS to FF difference.
     - the tree stage's tile pins, rebuilt on top run 7 with the spine's
       own source (271.3 to 274.2 ps at SS, against 280.2 ps on run 7)
     - covered at the tree stage ("Top tree and global-route repair,
       rebuilt on top run 7"); the routed figures are in "Top run 8"
   * - R30
     - The south ring branch leaves the ring H's bar about 21 um west of the
       ring center, since its two flops stand at x 162.4 and 177.4 um. Its
       74 um leg (about 13 fF) therefore loads the west half of the bar
       only, which at the estimate's M5 wire (0.0193 kohm/um) is about
       5.5 ps on the west arm. On the rebuild the west ring pins come 8.7 ps
       after the east ones at SS before any dummy load, against 2.3 ps on
       top run 7. The tile tap balance adds one dummy load (about 0.35 ps)
       to each east tap a round and stops at its sixth round still adding,
       with 12 dummies placed and the ring pins 7.2 ps apart (2.9 ps on top
       run 7). This stays within the 20 ps of the requirements, and the ring
       ports' 2.0 ns budgets do not feel it.
     - minor
     - The south ring branch is fed first from the ring trunk's last net,
       ahead of the ring center buffer, which loads every tile's path alike.
       The extra pad that this takes costs nothing at 4 ns.
     - the tree stage's ring pins, rebuilt on top run 7 (256.1 to 259.1 ps
       at SS, 3.0 ps apart)
     - covered at the tree stage ("Top tree and global-route repair,
       rebuilt on top run 7")
   * - R31
     - The padding always ends in its fine pads, so a branch whose fine
       count reaches 0 has a coarse pad (HB4xp67) driving its tap, which is
       slower than an inner one (69.5 against 54 ps at SS on top run 7's
       spine south branch). Each step of the fine count to or from 0 is then
       about 9 ps off at FF. On the rebuild, removing the last fine pad of
       the NW station gates moved them by 1.5 ps, and removing two at the
       SW, SE and NE station gates by 5.6 ps a pad, against about 10 ps for
       a fine pad elsewhere. The new bound drops these figures, but the
       next step across 0 is still predicted with the full pad delay. When
       fine pads came back in front of the taps, the SW, SE and NE station
       gates went from +3.8 to +5.5 ps against their target to -15.7 to
       -24.5 ps (round 4), and the NW gates from +2.5 to -16.5 ps (round 5),
       about 9 ps of each swing coming from the tap's driver. These four
       branches settled only at rounds 5 and 6. The change's comment takes
       the figures for noise of the tree's legalization.
     - minor
     - Every padded chain ends in a fine pad (at least one fine pad while
       there are coarse ones), so that the tap sees the same driver at every
       count.
     - the stage's padding log, with no fine count at 0 behind coarse pads
       and each kept pad figure within 2 ps of the mean for its kind
     - open: on top run 8 the rule held the spine south gates at 2 + 1 pads
       for eight rounds while the loop asked to drop the last fine pad, and
       the last round left them 15.5 ps early at FF before the gate trim.
       Where the split now repeats the present padding, the loop takes the
       nearest other mix (R34), and the spine south gates settled at 1 + 3
       in round 4 at the tree stage of the test run on tile run 26's views
   * - R32
     - The south ring branch now hangs on a BUFx16f of its own beside the ring
       H's center, fed from the ring trunk's last net. That net loses its leg
       of about 140 um to the branch (about 25 fF at the 0.18 fF/um of R30's
       estimate) and gains one buffer input (2.26 fF in the kit's SS Liberty)
       3 um below the ring center buffer. At the tree stage of the test run on
       tile run 26's views the tile ring pins come at 226.4 to 229.3 ps at SS
       and 154.2 to 157.0 ps at FF, against 258.3 to 261.2 and 179.8 to 182.7
       ps on top run 8, and they stay 2.9 ps apart. The north branch drops
       from 3 + 1 to 2 + 2 pads and stands +11.2 ps at SS and -7.6 ps at FF
       against its target, where top run 8 had +29.5 and -2.3 ps. The ring
       master's input stage, the latest ring register, now comes 11.5 ps after
       the tiles' port registers at SS and 7.6 ps before them at FF (348.1
       against 336.6 ps, 218.6 against 226.2 ps), against 29.8 ps after and
       2.4 ps before on top run 8. If the rest of the path stays as on top run
       8, the ``ring_in_data`` hold into the ring master gains about 18 ps at
       SS and 5 ps at FF, which leaves it near -3 ps at SS and -6 ps at FF
       against -21.3 and -10.9 ps. The master's ring output into the NW tile
       loses the same 18 and 5 ps of hold. These figures come from the tree
       stage's logs and reports alone, since no flat timing has run on the
       change.
     - blocks
     - Keep the source buffer, and run flat timing on a routed top with the
       change before the open ring hold is counted as fixed, on
       ``ring_in_data`` into the ring master and on the master's output into
       the NW tile, at SS and FF. Top run 8's own sign-off met hold on these
       inputs at both corners, so the top's hold repair will not add what flat
       timing asks for. A remaining miss therefore needs a change to the ring
       branch's target or a hold margin that the top's repair can see. The
       specification's clock plan, R30's fix and the README's open hold item
       still describe the branch on the trunk net.
     - flat timing of the next routed top run, ring_clk hold on both paths at
       SS and FF
     - open
   * - R33
     - The new buffer's point is 3 um east and 1.92 um south of the core_clk
       center, and the core_clk spine source's point is 2 um south of that
       center, so the two BUFx16f cells (1.188 um wide) stand 3 um apart
       center to center, in one row or the next, with 1.8 um between them. The
       ring center buffer is 3 um above the new one. The tree's placement
       counts every placed tree cell as taken, so a clash would move the cell
       to the next free site and never overlap. The leg to the branch's two
       flops (x 162.4 and 177.4 um) can run west and then south without
       entering the keep-out (x 178.8 to 198.8 um), unlike the spine south
       legs of R29. Global routing takes the net as a signal on M2 to M7, as
       it does the core_clk spine source's net, since only the H-tree's own
       nets get the M6 and M7 rule.
     - minor
     - none
     - the tree stage's placement check
     - no action: the cells cannot overlap, and the leg needs no detour
   * - R34
     - The new search weighs mixes by the loop's pad figures, and a round that
       changes both counts measures neither. In all four cases where the
       search ran on the test run, the fine figure was still the starting
       guess of 12.5 ps, and in three of them the coarse figure was still 28.0
       ps. The test run's own rounds measured 31.1 to 32.1 ps for a coarse pad
       and 8.8 to 10.9 ps for a fine pad at FF. At round 3 the NW station (5 +
       1, -9.5 ps at FF, -5.5 ps against its aim) got its present padding back
       from the split, since half a guessed fine pad is 6.25 ps. The search
       then took 4 + 4, predicted 0.4 ps from the aim, and it landed at -12.2
       ps, 2.7 ps further from the target. On top run 8 the old one-pad step
       had given 5 + 2 at +0.8 ps. While the fine figure is over 10 ps, any
       branch between 5 ps and half a fine pad from its aim gets its padding
       back from the split and goes to the search. The mixes that the search
       then finds nearer are trades of one coarse pad for two or three fine
       ones, whose predicted effect is a small difference of two figures, so
       an error of about 3 ps in the fine figure, counted three times,
       outweighs the band (4 + 4 was predicted 5.9 ps later than 5 + 1 and
       came 2.7 ps earlier). The search did clear the case it was written for.
       The spine south gates went from 2 + 1 (9.9 ps late against the aim) to
       1 + 2 and settled at 1 + 3 in round 4 (-7.1 ps at FF, +20.1 ps at SS),
       where top run 8 held them at 2 + 1 for eight rounds (R31).
     - minor
     - Start the pad figures from the FF values measured here (about 31.5 and
       9.7 ps). With them the split alone gives 5 + 2 for the NW station at
       round 3 and 1 + 3 for the spine south gates at round 2, and the search
       is left to the case where the one-fine-pad rule hands back the present
       padding.
     - the stage's padding log, with no branch further from its aim after a
       search than before it
     - open
   * - R35
     - The south ring branch still reaches its target, since it starts 70.6 ps
       early at FF and 111.3 ps at SS, but it never settles. From round 3 to
       round 10 of the test run it alternates between 1 + 3 and 1 + 4 pads.
       One fine pad moves it by 8.8 to 10.9 ps at FF and 13.7 to 18.4 ps at
       SS, and the aim follows the SS lateness from about -1 ps at 1 + 3 to -4
       ps at 1 + 4. Against the aim a step is therefore 11.2 to 14.0 ps, and
       the settling band of 5 ps either side is 10 ps wide. At 1 + 3 the
       branch reads -5.1 to -6.9 ps against its aim, and at 1 + 4 +5.3 to +8.1
       ps. The band holds a branch only where one count happens to fall inside
       it, and a fine pad of 8 to 12 ps with the aim's share leaves targets
       that no count reaches. The other 13 branches had settled by round 5, so
       this branch alone keeps the loop running to round 10, and round 10
       leaves a change that the loop never measures (1 + 3, which read -6.5 to
       -7.6 ps at FF and -3.7 to -6.3 ps at SS in rounds 3 to 9). On top run 8
       the same branch, then on the trunk net, settled at 2 + 2 (-1.9 ps at
       FF, +5.3 ps at SS).
     - minor
     - The loop keeps for each branch the paddings it has measured with their
       misses against the aim. When the split or the search offers one of them
       again, the branch takes the best measured one and counts as settled.
       Here that ends the south ring branch at round 4 on 1 + 4, stops the
       search from swinging between two mixes, and leaves no branch on an
       unmeasured change.
     - the stage's padding log, with every branch settled before round 10
     - open
   * - R36
     - The core_clk insertion at the tree stage rose from 663.3 ps on top run
       8 to 670.2 ps on the test run at SS (663.4 and 668.1 ps after the
       stage's repair), while the spine mean moved from 640.5 to 641.7 ps. The
       change reaches core_clk only through the padding search and one more
       tree cell near the center. Of the twelve core_clk branches only the NW
       station ends on other padding (4 + 5 in place of 5 + 2), and its 490
       registers average 638.6 against 639.1 ps at SS. By the script's rule
       the spine south gates end at 1 + 3 in both runs, measured on the test
       run and set unmeasured in top run 8's last round. The gate trim after
       the padding did not settle in either run, with 15 and 11 gates still
       changing in round 6 (from -19.4 to +15.6 ps and from -19.7 to +13.0 ps
       at FF). The logs read for this review do not show which register sets
       the insertion, so the 6.9 ps cannot be put down to the change, and it
       lies within the trim's swing.
     - minor
     - None for this change. The run record gives both figures and says that
       they are not tied to it. The insertion stays open against 600 ps.
     - the tree stage's clock report of the next top run
     - no action for this change
   * - R37
     - A fanout limit of 32 reaches no clock, scan, tile port or rank port
       net. The resizer leaves every net whose driver is in a clock network,
       and in top run 8's final netlist no clock net has more than 23 loads.
       ``scan_en`` is held at 0 by case analysis in the functional constraints
       that the stage reads, and the repair leaves constant nets alone. Its
       widest net there has 33 loads, and the chain links have one each. Of
       the 118 nets that reach a tile pin, the widest has 22 loads, on
       ``scan_en``. Every rank port drives one cell, an input or hold buffer,
       so the hold-critical rank inputs are never split at the port. A split
       deeper in the logic delays the loads behind the new buffer, which helps
       their hold, and the loads left on the driver come a little earlier. The
       stage's first repair comes before its hold repair, which sees the
       split.
     - minor
     - none
     - top run 8's final netlist, counted by net and load
     - no action: the limit reaches only data nets
   * - R38
     - In top run 8's final netlist 153 data nets have 33 to 64 loads, and the
       new limit splits all of them, where sign-off's slew report names three.
       Their loads are mostly inputs of AO21, NOR2 and OA222 gates, as on the
       three slew nets. The path through one of the three (47 loads under a
       BUFx5) has 299.0 ps of setup slack at SS in top run 8's sign-off
       parasitics, so its split costs nothing there, but the other 150 nets
       were not traced. The limit is set in this stage only. The placement,
       scan, tree and routing ECO stages repair with no fanout limit, the
       limit is not kept in the database, and neither the top's constraints
       nor the kit's Liberty set one, so sign-off does not hold the design to
       32 and a net that the routing ECO widens stays wide. The new comment's
       59 pins count one pin that sign-off's slew report lists twice (58
       distinct pins, as top run 8's record has it), and its 48 to 61 loads
       are pin counts with the driver, since the three nets have 47 to 60
       loads. The comment after the hold repair still speaks of buffers of 64
       loads each. The ``scan_en`` net of 33 loads will now appear in the
       stage's fanout violator report. The test run's global-route log ends
       before the repair, so no figure for the new limit exists yet.
     - minor
     - Keep 32, and give in the run record the number of nets split, the cells
       added, and setup and hold at global route before and after the repair.
       Correct the comment to 58 pins on nets of 47 to 60 loads, and bring the
       later comment to the new limit.
     - the next top run's global-route log and sign-off slew report
     - open
   * - R39
     - With no ring register south of the keep-out the new condition skips the
       source buffer, so no unloaded buffer hangs on the ring trunk. The
       search's candidate list is never empty, because one fine pad more on
       the present coarse count always qualifies. Its new names (``best``,
       ``error``, ``best_error`` and the candidate counts) are set at the
       script's top level and not read after the loop, and the variable
       ``best`` in the tree placement procedure is local to it. The south
       branch keeps the trunk's last net as its fallback source, so a branch
       late with no pads would move its tap there and leave the new buffer
       driving nothing, as the core_clk spine branches would leave their own
       source. On the test run the branch is 70.6 ps early at FF before
       padding, so this cannot arise here.
     - minor
     - none
     - the stage's branch list and padding log
     - no action
   * - R40
     - At 90% the tree has lopsided branches. One level-4 buffer feeds two
       level-5 buffers of 4 and 23 leaves that stand 1.1 um apart, and a
       whole level-4 branch carries 4 leaves. The builder's own spread is
       wider before the group balance (99.1 against 86.0 ps at SS in its
       first round), and the balance moves 18 groups and delays 108 in that
       round against 0 and 21, ending with 132 delay buffers against 31.
     - minor
     - none yet
     - the tree stage's balance log
     - open: the stage should report the least load count per level and
       the delay buffer count beside the spread
   * - R41
     - The split does not take the west strip's leaves off the far side of
       the macros. At 90%, ``clkbuf_5_21`` still drives 17 leaves 63.7 to
       86.8 um away, and bank 2's entry_valid leaf now hangs on a buffer
       83.2 um away (76.5 um before). Its registers read 419.9 to 427.7 ps
       at SS at global route, against 428.3 to 475.5 ps, only because their
       driver comes earlier.
     - costs margin
     - none yet; the specification no longer says that the split keeps a
       strip's leaves near their buffer
     - the tile's sign-off clocks item (port-register skew)
     - covered: 37.3 ps on tile run 29 ("make signoff at 18c07b3: tile
       run 29 and top run 12"), with the long wire still in place
   * - R42
     - With the new tree the SRAM clock pins spread from 306.7 to 354.2 ps
       at SS at global route (320.3 to 334.8 ps before), so one SRAM leads
       the flops' mean by 31.4 ps and another by 78.9 ps, where the plan
       asks for about 50 (R13). Hold buffers on SRAM inputs rise from 170 to
       216 at the tree stage. Line buffer macro 0 taps the tree's first
       level, and bank 2's sum macro a leaf 52 um away across bank 3.
     - costs margin
     - none yet: the tap rounds should stop only with each SRAM within a
       set error
     - the tree stage's SRAM report
     - open
   * - R43
     - The setup miss after the repair at global route on the 90% tree
       (-19.7 ps, bank 3's ``sum_older`` into ``write_sum_data[63]``) comes
       mostly from the route, not the clock. Against the same path at 60%
       the launch is 2.6 ps and the capture 8.8 ps earlier, but the data
       path is 24.2 ps longer, 26.3 ps of it at one BUFx5 under 28 loads
       whose net now goes round bank 3 on M2 and M3. Tile run 28 went from
       +0.4 ps at global route to +7.2 ps after its threshold-voltage ECO.
     - costs margin
     - none
     - the tile's sign-off slack item
     - covered: setup +15.1 ps at sign-off on tile run 29
   * - R44
     - The tile's second hold round adds 173 buffers, 11 of them in the port
       band's south-east corner, but its legalization moves 364 cells, 306
       of them in the port band south of y = 40 um, by 1.4 um on average and
       8.2 um at most. That corner held 32 of tile run 28's 45 markers, and
       no slew or setup repair follows the round.
     - minor
     - none
     - the routed tile's markers in that corner and its electrical report
     - partly covered: tile run 29 has 7 markers in that corner (32 on tile
       run 28) and no slew miss, but 19 at the line buffer's macro 2. The
       corner holds 606 BUFx2, 527 of them on paths from the ``rsp_data``
       ports (406 hold buffers), and tile run 30, whose back-corner
       blockages pushed more cells there, had 549 markers in it after
       eight rounds ("Tile run 30 and top run 13: the line buffer's back
       corners, and top slew")
   * - R45
     - At the top, setup at global route falls from +22.8 ps after the
       first repair to +3.1 ps after its route and +2.2 ps after the second
       round, against +10.2 ps on top run 10, which then lost 41.6 ps to the
       detailed route before its ECO. One cell moves 15.4 um in the second
       legalization.
     - costs margin
     - none
     - the routed top's setup before the ECO, against top run 10's -31.4 ps
     - partly covered: top run 12 read -52.1 ps before the ECO and +22.7 ps
       after it
   * - R46
     - The rank inputs' 10 ps of extra margin answers the loss of one path
       (``rk0_rsp_data[87]``), whose causes (a hold buffer resized by the
       setup repair and a wire buffer from the later slew repair) the new
       order removes. No figure by endpoint class shows that the rank inputs
       lose more than the rest once hold is repaired last. The path's capture
       register is clocked through two trim buffers ahead of the spare
       gate, 60.6 ps after the register that the input budget counts from.
     - minor
     - kept, since it adds few buffers (39 and 63 in the two rounds)
     - the rank inputs' loss from global route to extraction with the new
       order
     - open: measure the loss by class, then look at the spare gate's trim
   * - R47
     - The tile's flops still spread 72.8 ps at SS at global route against
       the plan's 60 ps share. The 90% and 98% trees start alike (the same
       moves and delays in the balance's first round) and still read 72.8
       and 79.6 ps, so differences of that size between settings lie within
       the balance's and legalization's own variation.
     - minor
     - none
     - a second run of the 90% tree at another thread count
     - open
   * - C1
     - A tile still reads idle just after a ``START``, because the engine's
       busy reaches the ring only through the synchronizer. A polling host
       reads the old results, and a register write right behind the
       ``START`` lands under the running job.
     - blocks
     - The ring node's busy flag rises in the ring cycle in which the
       ``START`` is accepted (unit port description, section Ring node and
       engine).
     - ``registers``
     - covered ("Bench and mutants, round 1")
   * - C2
     - A ``START`` given while the core is in reset is lost, or a request
       left high across the reset runs the aborted job again.
     - blocks
     - ``core_ready`` is synchronized into the ring node and ``START`` is
       refused while it is 0. The engine takes a request only after it has
       seen it low after the reset.
     - ``core_reset``
     - covered ("Bench and mutants, round 1")
   * - C3
     - A ring reset in the middle of a message leaves the ring out of step
       with the host from then on, as each node takes the next stray data
       word for a header.
     - blocks
     - A first-word mark on every message (``ring_in_first``,
       ``ring_out_first``). Words are discarded until a header, and an
       unfinished message is dropped when a new header arrives.
     - ``ring_reset``
     - covered ("Bench and mutants, round 1")
