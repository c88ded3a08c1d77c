=========================================================================
Top run 4: wide H-tree wires, SLVT padding, and the whole sign-off run
=========================================================================

Top run 4 is the top part of the same ``make signoff`` as tile run 19
("Tile run 19: scan-input hold margin, and make signoff in one go"), on
that tile's routed views, at ``f325a9f``: six threads on cores 8 to 13.
Floorplan at 14:44, final database at 15:40 (detailed route 15:00 to
15:35), then the sign-off command's whole run, and the scan, four-state,
flat-timing and design-check steps. ``make signoff`` ran from the empty
build folder to its end, about 3 h 20 min in all.

What changed against run 3
==========================

- The H-tree nets route at 160 nm on M6 and M7 (``htree_5w2s``), five
  times the least width and the next entry of the layers' width table,
  since run 3's double width broke M6.W.3 twelve times.
- The spine's branch padding is SLVT (HB4xp67 and BUFx2), and the FF aim
  moves up to 4 ps early by half of a branch's SS excess.

Figures
=======

.. list-table::
   :header-rows: 1

   * - stage
     - run 4
   * - tree, repaired (setup SS, hold SS, hold FF)
     - +52.8, +9.6, +7.6 ps; 3,449 hold buffers (5.20% of cell area)
   * - global route
     - no overflow; setup +32.1, hold -31.7 (SS), -24.8 (FF)
   * - detailed route
     - 22,742, 4,669, 3,940, 196, 9, 1, 1, 0 markers (35 min)
   * - routed, extracted
     - setup -59.2 (tns -318.6), hold -21.2 (SS), -21.6 (FF)
   * - threshold-voltage ECO
     - 64 faster, 245 slower: setup +28.0, hold -3.5 (SS), -18.6 (FF)
   * - clocks, final (through the views)
     - tile pins 238.8 to 242.7 ps at SS; spine insertion 615.3 ps,
       hierarchy spread 158.6 ps at SS, 65.7 ps at FF; stations -5.7 to
       -0.1 ps at FF, 49.4 to 58.1 ps late at SS; ring branch +9.1 ps at FF

The padding change did not cure the SS lateness: at the tree stage the
stations read 41 to 61 ps late at SS after balancing at FF, and the spine's
south branches 70 ps. The tile's latency to its port registers grows only
1.35 times from FF to SS on tile run 19's Liberty (161.6 to 217.8 ps),
less than any padded branch of cells, SLVT too. The tree stage also
balanced on placement estimates that do not know the H-tree's wide wires:
the tile pins read 281 to 287 ps at SS there and 239 to 243 ps routed.

Sign-off
========

The sign-off command's whole run of the top ran to its end in memory this
time (``-j 8``; DRC 2,071 s), beside nothing else::

   SIGNOFF FAIL nma_top (not signed off): 23 passed; failed: drc; open:
   slack, clocks, electrical, levels, record

- drc: the deck's judged rules pass on 274 of 1,368 windows; the group
  fails only because the pending row ``nma_top:drc`` had nothing under it,
  and the row is gone. The M6.W.3 markers of run 3 are not there.
- slack: hold -4.3 ps at SS, -12.6 at TT, -19.7 at FF (27 endpoints),
  ``rk3_rsp_data[163]`` into ``u_rank3.u_response.spare_data[163]``.
- clocks: 15 clock pins over 60 ps of slew at TT (81.5 ps).
- electrical: 1,348 slew pins at SS (worst 642.7 ps).
- record: no row for the top in ``runs/signoff.csv``; a run with
  ``--record`` was started and had not ended at this record's writing.

Project steps of ``make signoff``: tile and top scan shift pass, the
four-state reset simulation passes, the design checks pass (75 of 75).
Flat timing fails (162 figures pass, 31 lines fail): at SS setup -38.9 ps
and hold -10.4 ps, insertion 615.3 ps, skew 127.9 ps, the tiles'
``core_rst_n`` input budget 356.5 ps against 300; at FF hold -10.2 ps and
the stations 55 to 60 ps early against the tiles' port registers, where the
views read -5.7 to -0.1 ps. Why flat timing and the views differ by about
55 ps at the stations was not looked into.

The layout picture is ``top_run_4.png``.
