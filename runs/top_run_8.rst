======================================================
Top run 8: repair at global route and the new branches
======================================================

Top run 8 is the flow of release 1.0 with the changes of "Top tree and
global-route repair, rebuilt on top run 7" (``d2d75d9``). It was built on
tile run 26's views, before that tile's routing ECO, from 08:14 to 09:17 on
cores 0 to 5 with six threads. The tile's GDS was then written again without
its placement blockages (``d0f33e3``), because those below the lower line
buffer macros reached 1.044 um past the tile's outline and the top's GDS
merge stopped on them. The final phase of ``make signoff`` (the top's
sign-off, both shift simulations, the four-state simulation, flat timing and
the design checks) ran by hand from 09:42 to 10:12, with the pending rows of
release 1.0.

Results
=======

The repair at global route did what top run 5's first try did not. That try
had left setup at -284.7 ps and slews up to 999 ps. Here the clock nets stay
clock nets while the repair reads the parasitics, slew and load are repaired
again after the timing repair, and the HB cells are free for hold. The
detailed route ended with no marker. Top run 7 ended with one.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 7 (release 1.0)
     - top run 8
   * - tree, repaired (setup SS, hold SS, hold FF)
     - +21.1, +10.7, +7.4 ps
     - +127.7, +10.5, +7.6 ps
   * - global route: first, repaired (setup SS, hold FF)
     - +12.3, -24.6 ps, no repair
     - +101.1 / +70.3, -13.7 / -6.5 ps; 6 slew misses left
   * - detailed route markers
     - 1
     - 0
   * - routed, then threshold-voltage ECO (setup SS, hold FF)
     - -5.8 / +30.6, -14.2 / -4.6 ps
     - +1.7 / +33.2, -7.6 / -1.7 ps
   * - hold buffers
     - 3,830 (5.69%)
     - 3,734 (5.43%)
   * - sign-off hold at FF
     - -4.6 ps, 7 endpoints
     - -1.8 ps, 1 endpoint (``rk0_rsp_data[81]`` into ``u_rank0.u_response.spare_data[81]``)
   * - sign-off slew at SS
     - 365 pins, worst 466.2 ps
     - 175 pins, worst 382.9 ps
   * - sign-off clocks
     - 12 clock pins over 60 ps, 1 port register over the skew
     - pass
   * - sign-off routing, DRC, LVS
     - 1 marker; DRC and LVS pass
     - routing passes; DRC fails on 6 markers (M5.S.2, V4.S.1-2-3) at the tiles' own port band corner; LVS passes
   * - sign-off IR (VDD, VSS)
     - 2.112% (worst rail)
     - 0.313%, 0.349%, without the tiles' power (see below)
   * - flat timing: insertion, skew at SS (FF)
     - 670.8, 157.7 ps (85.3)
     - 667.0, 139.4 ps (93.9)
   * - flat timing: ``core_rst_n`` budgets
     - 269.0 to 434.6 ps against 300
     - 202.6 to 276.4 ps, met
   * - flat timing: lines that fail
     - 28
     - 39

The sign-off command read SIGNOFF FAIL: routing and clocks failed only on
their stale pending rows, DRC on the tile's markers, and record for want of
a ``--record`` row; slack, electrical and levels are open. Levels is open
because the tile's GDS was written again after its own sign-off. The six DRC
markers sit at (149.30, 38.02) and (228.26, 38.02) um, which is the point
(149.3, 7.8) um in tiles ``u_tile_sw`` and ``u_tile_se``. There the tile's
route left an M5 and V4 spacing marker in its port band corner (tile run
26). The change of IR drop from 2.112% was not looked into.

Shift simulations of both levels, the four-state simulation and the design
checks passed.

Still open
==========

- Slew: 58 of the 175 pins are on three nets of 48 to 61 loads under BUFx3
  and BUFx5 cells in the south strip, which the fanout limit of 64 leaves
  whole. Most of the rest are on rank response flops (``out_data``) that
  drive 60 to 90 um to the crossbar alone. Both met the repair's estimate
  with its 20% margin.
- Flat timing reads ``ring_clk`` hold at -21.3 ps at SS and -10.9 ps at FF,
  from ``ring_in_data`` into the ring master's input stage (top run 7:
  +28.9 and +6.6 ps). The south ring branch on the ring trunk's last net
  made the ring H later (the ring tile pins 256.1 ps against 221.1 ps at SS
  at the tree stage), and the ring master's registers with it.
- Flat timing still reads core_clk hold at -10.5 ps (SS) and -19.6 ps (FF),
  tile to station hold down to -10.5 ps at SS, the tiles' ``rd_*`` and
  ``wr_*`` output least delays down to -36.0 ps at FF against -15, and the
  scan ports' 2,000 ps budgets at up to 2,286.9 ps at SS. The stations stand
  -2.9 to +2.6 ps from the tiles' port registers at FF and 22.8 to 33.9 ps
  late at SS.
- In the tree stage's padding, the rule that a chain of coarse pads ends in
  a fine one held the spine south gates at 2 + 1 pads for eight rounds, and
  the last round left them 15.5 ps early at FF before the gate trim (review
  R31).

Note on the supply drop
=======================

The sign-off run of top run 8 had no run of the tile's sign-off in its
build folder, so it counted no power for the four tiles (10.0 mW in all)
and its drop figures leave them out. With the tile's sign-off output in
place, top runs 9 and 10 read 1.890% (VDD) and 2.115% (VSS), under the
2.25% share ("make signoff at 75d1878: tile run 28 and top run 9").
