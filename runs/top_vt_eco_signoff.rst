==========================================================
Top: threshold-voltage ECO and sign-off on the routed tile
==========================================================

The top of run 2 ("Top: sign-off fixes on the routed top, and run 2 from
the floorplan") was built on tile run 13's global-route views. Tile run 17
("Tile runs 16 and 17: detailed route to the end, and the
threshold-voltage ECO") has the same LEF, byte for byte, so run 2's routed
top stands on it; only the timing views differ. This record takes run 2's
routed database (``5_route.odb``) through the new threshold-voltage ECO
against run 17's routed views, the final stage and the GDS with run 17's
tile GDS, and then through the sign-off command, in a work tree of the
project at ``8456360`` whose build folder held those databases.

The routing ECO, once more
==========================

The routing ECO's detailed route had counted 394,717 markers at 20% of its
first round on run 2's clean top ("Top: sign-off fixes on the routed top,
and run 2 from the floorplan"). Its log showed the track assignment
working on every net's guides (189,063 vertical wires, as many as the
first route's), since the incremental global route writes guides for all
nets. A second attempt (top ECO run 2, one thread, on the global-route
views) took the guides off every net that kept its wires (37,748 of them)
before the detailed route, so that only the 757 changed nets were
assigned (11,411 vertical wires); it also repaired slew first, which
inserted 439 buffers in 306 nets. The first round still counted 383,710
markers at 20% and 946,344 at 30%, after 36 minutes, and was stopped. The
blow-up does not come from the track assignment of unchanged nets, and its
cause is not known. The guides stay as they were, and the routing ECO stays
out of the default flow (``TILE_ECO=1``, ``TOP_ECO=1``).

The threshold-voltage ECO
=========================

``flow/top/vt_eco.tcl`` reads the routed top, renames the nets that share a
cell's name, reads its SPEF, and swaps flavours on failing paths as at the
tile (``scripts/vt_swap.tcl``). The SPEF comes from a session of its own
(``flow/top/extract.tcl``), for the reason below. On the tile's global-route views (a trial,
before the tile was routed) it took setup from -27.2 to +16.7 ps with 45
cells one flavour faster, and hold from -25.3 (SS) and -10.6 ps (FF) to
+0.5 and +0.8 ps with 12 cells slower; a new session on the written
database read the same figures. In that trial the timer's own
``worst_slack`` read -1,201.2 ps of setup right after the swaps, where its
paths read +16.7 ps; the stage reports from the paths since.

On tile run 17's routed views:

::

   slack: routed setup SS -27.2 (tns -53.6), hold SS -25.3, hold FF -22.1
   vt_swap: setup round 1, 102 cells faster, setup 28.4 ps
   vt_swap: hold round 1, 28 cells slower (0 put back for setup), hold -22.1 ps, setup 28.4 ps
   vt_swap: hold round 2, 1 cells slower (0 put back for setup), hold -22.1 ps, setup 28.4 ps
   vt_eco: 102 cells faster for setup, 29 slower for hold
   slack: vt_eco setup SS 28.4, hold SS 7.1, hold FF -22.1

The hold miss left is ``scan_in[28]`` into ``u_tile_nw``'s scan input at
FF: a port straight into a tile pin, with no cell on the path that has a
slower flavour to give. It needs a delay cell, so a working routing ECO.

Final stage and GDS
===================

The final stage placed fill and passed its checks (placement, routing,
antennas, supplies, keep-out) and wrote the DEF, netlist and SPEF. Its
clock report on run 17's views:

::

   clocks: core_clk SS tiles: pins 248.2 to 251.9 ps, latest register 617.0 ps (Liberty tree 365.0 ps), port registers 502.4 ps
   clocks: core_clk SS hierarchy: port registers and spine from 498.6 to 615.3 ps, spread 116.6 ps
   clocks: core_clk FF hierarchy: port registers and spine from 316.8 to 364.2 ps, spread 47.4 ps
   clocks: FAIL core_clk SS insertion 617.0 ps is over 600 ps
   htree: FAIL core_clk branch sw is -18.6 ps off its target at FF (limit 10)
   htree: FAIL ring_clk branch ring is +27.8 ps off its target at FF (limit 10)

The tile pins stay within 3.7 ps of each other, but the stations were
padded to the global-route views' port-register latency, and the routed
views put those registers 15.7 to 18.6 ps later at FF (the ring branch
27.8 ps earlier): the same kind of drift that 'signoff help closing'
reports for views taken before routing. The latest tile register is now
617.0 ps from the top's clock pin at SS, over the 600 ps limit.

``scripts/top_gds_merge.py`` placed the four copies of run 17's tile GDS
(R0, MX, MY, R180 as the floorplan gives them, on the grid) into the top's
GDS: 254,374,960 bytes.

The first ECO'd top, and the router's patches
=============================================

The first pass of this record extracted the top inside the ECO stage and
then wrote the database. The routing check of the sign-off command then
failed on a top that had routed clean in run 2 (5 of 20 rules passing):
3,637 corner-spacing violations on M3, 1,989 on M4, 626 on M2, 210 on M5
and 3,154 minimum-area ones on M3, among others, all over the spine.
Extraction drops the router's patches from the database in memory (the
tile's route stage had already been written round that, by writing its
database before extracting), and the ECO had written the database after
it. The ECO now reads a SPEF made in a session that writes no database, and
the top was taken through the ECO, final stage and GDS again (same swaps,
same slacks). The routing ECO had also extracted before its detailed
route and written its database after; it now reads the same SPEF instead.
Whether the lost patches are what made its first round count markers by
the hundred thousand on the top was not tried: it has not run since (the
tile's routing ECO never extracted in its session, and blew up too).

Sign-off groups
===============

The sign-off command ran in the work tree, with ``--only`` and an out
folder of its own for each invocation, since a whole run of the top has
been killed for memory before (``nma_top:record``).

On the first ECO'd top (the one without patches), the groups that the
patches do not touch:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - size, structure, crossings, placement, grid, macros, corners,
       parasitics, constrained, exceptions, sdc
     - pass
   * - antenna
     - not applicable (no antenna rules in the kit)
   * - slack
     - 32 of 36 items pass: setup is met in both modes at every corner
       (+28.4 ps at SS); hold misses at one endpoint, ``scan_in[28]`` into
       ``u_tile_nw/scan_in[4]``, -22.0 ps at FF and -3.2 ps at TT, in both
       modes
   * - electrical
     - 1,389 pins over the slew limit at SS (worst 652.5 ps at
       ``_26270_/C1``); 38 ports with no buffer
   * - clocks
     - 14 of 16 items pass; 4 clock pins over 60 ps of slew at TT (76.9 ps
       at ``u_core_reset.u_sync.stage1``)
   * - ir
     - pass: VDD 1.89%, VSS 2.11% (at most 2.5%), with tile run 17's GDS
       and power
   * - power
     - pass: 146.6 mW on the workload at TT (the macros 137.0 mW of it, an
       estimate on the SRAM's run-time view; each tile with the 34.26 mW of
       its own run)
   * - routing
     - fail (the lost patches, above)

The project's own checks on the same databases:

- ``make checks``: 75 passed, 0 failed (utilization, hold buffers, SLVT
  share, keep-out on M1 to M7, routing layers, outlines, channel, pin
  sides, macro orientation). Tile 58.3% utilization, 7,351 hold buffers
  (5.30%), 1,311 SLVT cells of 75,437 (1.7%); top 3,027 hold buffers
  (4.68%), 430 SLVT of 36,739 (1.2%).
- ``make flat-timing`` (both final netlists, each tile copy with its SPEF,
  SS and FF, func and shift, 5% OCV): the tile pins within 4.2 ps
  (``core_clk``) and 3.7 ps (``ring_clk``) at SS; setup met; the port
  budgets' maxima met. Misses: insertion 636.8 ps at SS against 600 and
  skew across the hierarchy 127.7 ps against 100; the stations reach their
  clock 49.7 to 53.0 ps before the tiles' port registers at FF (limit 10),
  so the tiles' input hold budgets read down to -25.2 ps at FF (15 wanted),
  though hold from station to tile register is met (2.8 ps at the least);
  hold -14.3 ps at SS from ``ring_in_data`` into the ring master, and
  -7.2 ps at FF inside each tile between the unpacker's window registers,
  where the tile alone meets it. Four sessions, all run to their end.
- Shift simulation of all 60 chains through both levels' final netlists
  (Icarus, 1,735 s): 60 of 60 pass. The tile's 12 chains on its own final
  database: 12 of 12.

These ran first on the first ECO'd top, whose netlist the second one
repeats (the same 102 and 29 swaps). The design checks and flat timing ran
again on the second: 75 checks pass, and flat timing gives the same lines
(insertion 636.8 ps, skew 127.7 ps, hold -14.3 ps at SS on ``ring_clk``,
-7.2 ps at FF inside the tiles, -0.6 ps at FF in shift mode from a tile's
``rsp_data_q`` register into a line-buffer SRAM). The shift simulation was
not run again; the netlist is the same.

On the second ECO'd top (``--only routing,parasitics,slack,electrical``):

::

   PASS  parasitics   3 of 3 items passed, 502 s
   OPEN  electrical   6 of 13 items passed, 502 s
   OPEN  slack        32 of 36 items passed, 503 s
   PASS  routing      6 of 6 items passed, 1158 s

The routing check passes again, with every rule holding; slack and
electrical read as on the first. The LVS group followed, alone
(``--only lvs``, 848 s, the machine under 10 GB this time):

::

   FAIL  lvs          7 of 8 items passed, 848 s
           fail pending/*: nothing fails under the pending row nma_top:lvs: remove the row
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: nma_tile

Every item of the top's own LVS passes; the tiles are traced to their pins
and not checked inside (the tile's 18 shorts stand under ``nma_tile:lvs``).
The pending row for the top's LVS is gone. The DRC group was not run on
this top (``nma_top:drc``).
