=====================================================
Top: detailed route, final stage and sign-off, run 1
=====================================================

The detailed route started from the global route of run 4 ("Top: routing,
run 3, and the spine's width": 70 um spine, no overflow, 3,083 hold
buffers), at 12 rounds on six threads. It ended clean after eight rounds
and 84 minutes, where the probe of that run had been stopped after three:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 23,954
     - 5,925
     - 5,139
     - 385
     - 22
     - 1
     - 1
     - 0

Round 2's markers had been 88% within x 150 to 225 um and y 0 to 75 um, the
crossbar at the spine's south end, so the crowding there costs rounds but
does not stop the route.

Final stage
===========

The final stage took ``5_route.odb`` as it was (``TOP_ECO = 0``): the ECO's
detailed route would route the top again, and its clock ECO only removes
padding, while the branches now need more (below). The first try of the
sign-off command's netlist reader on the routed top stopped on a net and a
cell of one name (``cpad_core_clk_spine_north_0``): the tree's buffers
drive nets named after themselves. The final stage now renames such nets
(241) before it writes anything.

Fill placed 897,199 filler cells, the checks passed (placement, routing,
supplies, keep-out), and the GDS merge put the four routed tiles in::

   top_gds_merge: u_tile_sw at (0.0, 30.24) N: placed, on the grid
   top_gds_merge: u_tile_se at (223.776, 30.24) FN: placed, on the grid
   top_gds_merge: u_tile_nw at (0.0, 196.56) FS: placed, on the grid
   top_gds_merge: u_tile_ne at (223.776, 196.56) S: placed, on the grid
   top_gds_merge: build/top/final.gds written, 260656110 bytes

Timing on the extracted top with the routed tile's views (SS and FF each
from ``final.spef``)::

   slack: final setup SS -162.3 (tns -10893.1), hold SS -42.6, hold FF -38.5
   clocks: core_clk SS spine: 9537 registers, insertion 568.8 ps (mean 526.8, least 441.8), spread 126.9 ps
   clocks: core_clk SS tiles: pins 237.8 to 239.6 ps, latest register 608.3 ps (Liberty tree 368.7 ps)
   clocks: ring_clk SS hierarchy: port registers and spine from 312.6 to 348.2 ps, spread 35.6 ps

The worst setup path is the one seen at global route (-127.8 ps there): an
unbuffered ``AO21x1`` in the crossbar drives 31 fF with a 301 ps slew into
``u_rank0.u_request.out_data``. Nothing repairs timing after the tree at
the top yet, since repair then needs the ECO's second detailed route.

The tree was built on the tile's clock-tree views, and the routed tile's
views put its port registers 50 ps later (267.6 ps at SS and 176.4 ps at FF
behind the pin). The four station branches now arrive about 50 ps ahead of
those registers at FF, where the tree's own limit is 10 ps::

   core_clk: tile latency at the port registers 267.6 ps SS, 176.4 ps FF (Liberty hold arcs)
   FAIL core_clk branch sw is -52.4 ps off its target at FF (limit 10)
   FAIL ring_clk tile pins spread by 31.3 ps at SS (limit 20)

This is the case that the ASAP7 notes warn of: a top balanced to a block's
clock-tree view misses on its routed view. The tree must be built again on
the routed tile's views. The tiles' ``core_clk`` pins stay within 1.8 ps of
each other at SS.

The layout picture is ``top_run_1.png``.

Sign-off
========

The whole run (``signoff run signoff/nma_top.toml --record``) did not end
either time it was started. The first, beside the tile's detailed route of
run 13, and the second, on the machine almost alone, were both killed for
memory: the command's own process had grown to 32 GB and then to 44 GB of
the machine's 47::

   Out of memory: Killed process 22174 (python3) total-vm:48765360kB, anon-rss:44223792kB

No whole run has therefore written the top's figures to the run record,
which stands in the pending list as a fault of the command on this machine.
The checks that had printed their verdict by then, and the groups run
afterwards one at a time with ``--only``, each with an out folder of its
own:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, equiv, crossings, coverage, bench,
       placement, grid, gatesim, power, rtl, parasitics, corners, mutants
     - pass (mutants 27 of 30 and 18 of 20)
   * - routing (alone)
     - pass, 6 of 6
   * - slack
     - setup -162.3 ps at SS (325 endpoints); hold -42.6 ps (SS), -26.4 ps
       (TT), -38.5 ps (FF, 1,030 endpoints, stations into the tiles) in
       functional mode; hold -145.9 ps (SS) and -99.0 ps (FF) in shift mode,
       at the tiles' scan inputs
   * - electrical
     - 4,011 pins over the 320 ps slew limit at SS, one output over its
       capacitance limit (26.6 fF against 23.0); no repair after the tree
   * - macros
     - the tile's LEF differs from the one the layout was made with, in its
       blockages (the clock-tree stage's LEF against the routed tile's)
   * - ir
     - VDD passes; VSS drops 2.98% against 2.5%. Each VSS bump covers one
       M9 VSS strap where each VDD bump covers two (392 source points to
       784), so the bump plan and the M9 pitch must be set together.
   * - sdc (alone, with clocks, constrained, exceptions, levels and goals)
     - pass, 21 of 21
   * - clocks
     - 5 of 9,684 clock pins over 60 ps of slew at TT (104.3 ps), at
       ``u_irq``'s pending-bit registers
   * - constrained
     - no bound on the paths from ``scan_in`` into the ring_clk chains'
       first flops (chain 11 of each tile, the spine's chain 59): the top's
       SDC times every scan port on ``core_clk``
   * - exceptions
     - the two false paths from the reset pins to the handshake outputs
       match no path in the routed top
   * - levels
     - fails: the tile's own run says FAIL
   * - goals
     - not judged: a run with ``--only`` and without the bench measures
       none of the bench figures that the goals name
   * - lvs (alone)
     - killed for memory as well, its process at 43 GB after about 40
       minutes
   * - drc (alone)
     - not ended when the session closed

Flat timing and the own checks
==============================

Flat timing across both levels (``make flat-timing``, four OpenSTA
sessions, each level's final netlist and SPEF) passed 152 figures and
failed 51. Its first run read the scan ports against their 2 ns shift budget
in functional mode; it now reads the scan ports' SDC as sign-off does, and
every bad case of ``make checks-selftest`` still fails. The hierarchy's
clock figures at SS, and the station branches at FF::

   func SS core_clk insertion to the latest of 46085 flops 626.2 ps, at most 600, FAIL
   func SS core_clk skew across the hierarchy 184.3 ps, at most 100, FAIL
   func SS core_clk tap spread 1.9 ps, at most 20, PASS
   func FF u_station_sw branch against u_tile_sw port registers -110.2 ps, within +- 10, FAIL
   func FF hold u_station_se to u_tile_se (from u_station_se.tile_rsp_data[5]$_DFF_P_) -52.4 ps, at least 0, FAIL

Flat timing puts the stations 110 ps ahead of the tiles' port registers at
FF, where the top's own report through the tile's views reads 50 ps; the
difference between the view and the flat tile has not been traced yet. The
tiles' port budgets hold at SS except ``core_rst_n`` (366.1 to 465.5 ps
against 300 in three tiles), and at FF the minimum input budgets fail by up
to 67 ps, for the same early stations.

The design checks on both final databases pass (utilization, hold-buffer
area, SLVT share, keep-out on M1 to M7, tile layers, outlines, channel,
pin sides and order, port bands, macro orientation, routing layers). The
shift simulation runs through all 60 chains of the final netlists. Its
chain trace first failed on the 12 spine chains, because it did not follow
the kit's hold buffers (``HB4xp67``) between flops; with that fixed it
passes.
