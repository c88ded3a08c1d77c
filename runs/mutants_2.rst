Mutants, round 2
================

The bench was extended after round 1 (record "Bench and mutants, round 1")
and the check ran again on the same draw:
``signoff run signoff/nma_top.toml --only bench,mutants -j 6``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 69 s
   FAIL  mutants      2 of 3 items passed, 588 s
         fail pending/*: nothing fails under the pending row nma_top:mutants: remove the row

Both bars now hold, and the only failure was the pending row, which has been
removed.

.. list-table::
   :header-rows: 1

   * - draw
     - round 1
     - round 2
     - bar
   * - all modules
     - 20 of 30
     - 27 of 30
     - 26
   * - control logic
     - 15 of 20
     - 18 of 20
     - 14

The new cases run every aggregate case on all four tiles with keys that reach
every bank, with 32-bit measures and under the in-list test; fill sparse
tables and chains of six keys in every bank; send results to ranks that are
ready one cycle in five, so that the crossbar's write queues fill; refill a
freed line-buffer slot within a few cycles in long 2-bit scans; check that a
short job on a shared rank is not starved by three streaming tiles; and check
that no port opens on the first five clock edges after a reset pin rises,
which the interface description now states. The bench takes 23.7 s in all.

Five mutants survive. For each, no input was found that changes an output,
so each is listed here as a weakness of the bench rather than proved
equivalent:

- 6, the stream window's ``low_valid`` stuck at 1 in ``pop``: the extra pops
  come only once every line of the job has been taken and released, and the
  next ``start`` resets the window.
- 19, a queue's early key compare of row 1 against update 0 forced on: it
  matters only when the update stage is empty, and the slot that it finds is
  then the right one or no longer eligible.
- 20, the reset of a tile's ``wr_credit`` input register lost: every reset
  lasts at least two edges, and the station's reset value of 0 replaces the
  stale credit before release.
- 100, a bank's compare index held: it differs only in cycles after which no
  compare is valid, or in a re-read of the same index.
- 102, the reset of a window's ``fetch_left`` lost: nothing reads it before
  the next ``start``, which loads it.
