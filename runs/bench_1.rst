Bench and mutants, round 1
==========================

The sign-off command's function checks ran on the RTL with ``LANES`` = 6:
``signoff run signoff/nma_top.toml --only lock,design,bench`` and then
``--only mutants,coverage``, four and six cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        15 of 15 items passed, 57 s
   figures: bench_compare_lanes=6 bench_scan_values_per_cycle=5.9899 bench_agg_rows_per_cycle=1.99
            bench_agg_hot_rows_per_cycle=1.9903 bench_agg_two_keys_one_bank_rows_per_cycle=1.9915
            bench_agg_four_keys_one_bank_rows_per_cycle=1.9912 bench_scan_wide_values_per_cycle=5.9905
   PASS  coverage     3 of 3 items passed, 87 s
   FAIL  mutants      1 of 2 items passed, 824 s
         fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)

All eleven runs pass, and the three throughput goals hold: 5.99 values a
cycle against 0.99 x 6 = 5.94, and 1.99 rows a cycle in both aggregate cases
against 1.98. Line and branch coverage passes.

The mutation check catches 20 of 30 mutants in its general draw, against 26
required, and 15 of 20 in the control draw, against 14. Most survivors sit in
one instance of a unit that the bench drives on one tile or one bank only: a
combining queue's row count in bank 2 of the NE tile, the high bits of a
second measure on the NW tile, a free-entry search in bank 3 of the SE tile,
the write-credit logic of the SE tile, which only heavy write traffic with
rank stalls reaches. Two more change only timing that the specification left
open: the round-robin order of rank 2's arbiter and the exact release time of
the ring reset. The next round runs every aggregate and scan case on all four
tiles with keys that reach every bank, adds write traffic under rank stalls,
and states the reset release times in the interface description.
