=====================================================
Tile runs 25 to 27: corners, fanout, grid and balance
=====================================================

Tile run 24 (release 1.0) failed its sign-off on four items. It had 61
routing markers, 44 of them at the upper pin corner of bank 0's sum memory
and 12 at the lower pin corner of the line buffer's upper east macro. LVS
found 14 shorts. Slew failed at 85 pins on one net, and VDD dropped 0.969%
against 0.75%. Runs 25 to 27 took the fixes below from the same synthesis,
each on eight threads. Run 25 started at 06:11 and was stopped after its
detailed route. Run 26 started from run 25's placement at its tree stage at
06:58 and ran to its sign-off. Run 27 started from the same placement at
07:42 and was stopped after its global route.

Causes and fixes
================

The markers sat where wires turn round a macro's pin corner. The lower pin
corners of the bank memories already had soft placement blockages. Run 25
adds them at the upper pin corners and at both pin corners of the four line
buffer macros (``7b323b6``, ``3593921``).

The slew misses were the 121 loads of one BUFx10 at the tile's south edge.
Its driver's output slew was 57.7 ps, but its far pins read 406.7 ps once
extracted, because a net that wide rides on its wire's resistance (13 kohm
in all). The estimates at global route read it as met. The flow now sets a
fanout limit of 64 for its own slew repair at placement, after the tree and
at global route, and repairs slew once more after the timing repair at
global route. The Liberty and the sign-off constraints set no fanout limit.

The drop sat on the first row above bank 3's memories and below bank 1's, at
0.83 to 0.95 um from the macro. The macro grid's halo of 1 um kept the core
grid's via stacks off that rail, so it was fed along 0.018 um of M1 and M2
from beyond the macro's ends. The halo is now 0.3 um on the top and bottom
edges and stays 1 um on the pin edges, and the rail gets a via stack under
each M5 strap.

Run 25 then showed a new fault. Its clock group balance moved 67, 74 and
107 late groups up a level in its three rounds, and one second-level net of
the tree ended with 39 loads, from (73.8, 122.3) um to leaf buffers at the
tile's west edge, across both banks of its row. Routed round the macros, the
wire to one leaf buffer took 152 ps at FF::

     39  103.1   25.2   27.3  169.6 ^ clkbuf_2_2_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
      8    6.2   19.8  152.0  321.6 ^ clkbuf_leaf_43_core_clk_regs/Y (BUFx8_ASAP7_75t_L)

Hold at FF fell to -61.3 ps at global route, the repair added 1,191 hold
buffers, and the port band's south-east corner (x 140 to 154 um, y 0 to
15 um) got 546 of them against 402 in run 24. The detailed route ended with
1,139 markers, about 1,100 in that corner. Run 26 keeps a late group on its
net when a macro lies in the box between the group and the earlier driver
(``6e03b85``). Run 27 relaxed that to the two L-shaped ways between them,
one of which must keep its horizontal leg clear of every macro.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 25
     - run 26
     - run 27
   * - balance moves up a level, rounds 1 to 3
     - 48, 31 (round 3 taken back)
     - 67, 74, 107
     - 0, 1, 0
     - 44, 51, 69
   * - tree, repaired (setup SS, hold SS, hold FF); hold buffers
     - +53.7, +10.0, +6.8 ps; 3,150
     - +51.4, +13.4, +6.4 ps; 3,531
     - +53.6, +16.8, +6.7 ps; 3,458
     - +54.5, +19.4, +6.7 ps
   * - global route, first and repaired: setup SS, hold FF
     - -59.7 / -41.3, -19.9 / -4.6 ps
     - -72.0 / -19.7, -61.3 / -20.3 ps
     - -51.1 / +0.4, -30.2 / -13.6 ps
     - -54.8 / -17.0, -32.8 / -17.0 ps
   * - clocks at global route, SS: insertion, spread (FF spread)
     - 429.1, 92.6 ps (82.4)
     - 502.7, 147.7 ps (140.0)
     - 457.8, 102.8 ps (86.5)
     - 474.6, 113.4 ps (87.2)
   * - hold buffers after global route; in the south-east corner
     - 3,607; 402 (96.3 um2 of cells)
     - 4,722; 546 (113.6 um2)
     - 3,968; 447 (105.3 um2)
     - 4,122; 445 (104.8 um2)
   * - detailed route markers
     - 61
     - 1,139
     - 93 (65 in the south-east corner, 11 at the east lower macro's upper pin corner)
     - not run
   * - routed, after the threshold-voltage ECO (setup SS, hold FF)
     - +17.2, +3.8 ps
     - -15.6, -15.8 ps before it
     - +5.1, -8.2 ps
     - not run

Run 26's sign-off (``signoff run signoff/nma_tile.toml``, pending rows of
release 1.0) read SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - item
     - run 24 (release 1.0)
     - run 26
   * - IR drop, VDD and VSS
     - 0.969% (VDD)
     - 0.500% and 0.688%, met (the item failed only on its stale pending row)
   * - slew at SS
     - 85 pins, worst 406.7 ps
     - 1 pin, 340.6 ps at ``_103020_/Y``
   * - setup SS, hold FF
     - +17.2, +4.2 ps
     - +5.1, -8.2 ps (23 endpoints, the unpacker's high to low line scan links)
   * - port skew at SS
     - met
     - 71.0 ps against 62.5 ps, 9 of 1,625 port registers (bank 2's ``entry_valid``)
   * - routing rules, LVS
     - 61 markers, 14 shorts
     - 32 shorts among the rules, 19 LVS shorts
   * - DRC
     - pass
     - pass

The upper corner blockages cleared bank 0's sum memory corner, and the
grid's via stacks took the drop under its share. The balance rule of run 26
was too strict. It kept the 152 ps wire out but blocked almost every move,
so bank 2's ``entry_valid`` group stayed late at the port registers and the
unpacker's two line groups stayed 77 ps apart at FF. Of the hold buffers in the
south-east corner, 328 sit between the ``rsp_data`` pins and their port
buffers on run 26, against 283 on run 24 (103 and 105 on other D pins, 16
and 11 on scan links). These inputs' hold counts from the tile's mean clock
arrival, so a later ``rsp_data_q`` group needs more buffers at the pins. That
group's arrival on the two runs was not compared. Run 27's looser rule gave the
corner no relief (445 hold buffers), so it was stopped. The picture of run
26's routed tile is beside this record.

Routing ECO on run 26
=====================

The routing ECO (``flow/tile/eco.tcl``) ran on a copy of run 26's database
after the threshold-voltage ECO, on cores 8 to 14 with eight threads, from
08:27 to 08:41. It added 38 hold buffers, routed 76 nets again, and the
detailed route went from 116 to 72 markers over its four rounds without
stopping on a pin (DRT-1231 did not occur). Extracted, setup read +5.2 ps
and hold +16.6 ps at SS and +2.9 ps at FF.

The wire check (``scripts/eco_route_check.py``) failed: of 72,540 untouched
nets, 72,530 kept their wires and 10 changed. Eight of the ten
(``net9720``, ``net9827``, ``net9855``, ``clknet_leaf_249_core_clk_regs`` and
others) were in the route stage's markers, so the detailed route repaired
them. Two (``u_aggregator.bank_record[470]`` and ``[500]``) were in no
marker and were moved as neighbours. So the ECO routes its own nets and
leaves almost all the others, but not all, as they were.

The final stage and the sign-off then ran on the ECO's database (08:43 to
09:04). Slack passes at every corner and mode: setup +5.2 ps at SS, hold
+16.6 ps at SS and +2.9 ps at FF. The rest reads as before the ECO: IR met
(the item fails on its stale pending row), port skew 71.0 ps at SS on the
same 9 registers, one slew pin at 340.6 ps, 27 shorts among the routing
rules and 18 LVS shorts. The verdict was SIGNOFF FAIL on ir and clocks, with
routing, lvs and electrical open.

The ECO stays off by default (``TILE_ECO=1`` puts it in), because its wire
check fails and stops the stage.

Not checked
===========

Run 27 was not routed, so its markers and sign-off are unknown. Runs 25 and
27 had no sign-off. Top run 8 was built on run
26's views from before the routing ECO.
