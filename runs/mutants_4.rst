Mutants, round 4
================

This round answers the survivors of "Mutants, round 3" at the tile and of
"Mutants, round 2" at the top. A first run of the sign-off command's bench
and mutant check at each level, on the unchanged bench, drew the same
survivors as those records: at the tile numbers 4, 21 and 104 (28 of 30 and
19 of 20 caught), at the top numbers 6, 19, 20, 100 and 102 (27 of 30 and 18
of 20).

What changed
------------

The ``stalls`` run ends with a second pass over the hot chain ends, now at a
fixed read latency of 30 cycles, with every rank ready and answering in
order. Each tile gets one column, a 16-key chain in one bank with its last
key in about seven rows of eight, and the four jobs of a tile differ only in
the low two bits of every key, which move the column from bank to bank.
With nothing else different, the four rates of a tile come out equal to four
digits, so the run now fails when they spread by more than 1%. The
existing pass at random latencies and its bound of 8% stay as they were.

.. code-block:: text

   tile 0 aggregated 0.9451, 0.9451, 0.9451 and 0.9451 rows a cycle in banks 0 to 3 at a fixed latency
   tile 2 aggregated 0.9638, 0.9638, 0.9638 and 0.9638 rows a cycle in banks 0 to 3 at a fixed latency

On a scratch copy of the RTL with survivor 4 applied (slot 5 of bank 2's
queue closing at 26 rows), bank 2 falls behind by 1.9% in every tile whose
column sends a slot-5 entry there, two to four tiles depending on the seed,
and the run fails. It failed that way on the default seed and on seeds 2 to
6, while the unchanged RTL passed on all six:

.. code-block:: text

   tile 2 aggregated 0.9451, 0.9451, 0.9272 and 0.9451 rows a cycle in banks 0 to 3 at a fixed latency
   BENCH FAIL at 45794.300 ns: tile 2: the same chain ends ran at 0.9272 to 0.9451 rows a cycle across the banks

The pass adds about 4.6 us of simulated time to ``stalls`` (it ends at
45.6 us, under its watchdog of 60 us). The command's figure
``rtl_simulation_s`` for all 12 runs at the tile went from 9.35 s to 9.74 s,
well inside the 40 s that the bench may take.

A second check is new, ``tests/unit/run_proofs.sh``. It proves with
SymbiYosys (k-induction) that the tile's ``wr_credit`` input register and the
same register without its reset agree whenever the tile is out of reset,
behind the spine's core reset pipe and the tile's station, with
``test_mode`` at 0. With ``test_mode`` left free, the same proof fails at
step 4 (a core reset of a single edge), which is how the check was seen to
fail once.

Results
-------

.. list-table::
   :header-rows: 1

   * - bench
     - tile, all
     - tile, control
     - top, all
     - top, control
   * - before (this round's first run)
     - 28 of 30
     - 19 of 20
     - 27 of 30
     - 18 of 20
   * - with the fixed-latency chain ends
     - 29 of 30
     - 19 of 20
     - 27 of 30
     - 18 of 20

Both levels pass their bars (85% of all and 70% of control mutants) before
and after. The top's draw covers the whole design, and the new pass catches
none of its five survivors, which are argued below. The top's 12 runs took
9.48 s of simulation (``rtl_simulation_s``).

Survivors
---------

Tile 4, ``nma_agg_queue`` line 214, bit 2 of the row limit inverted for
slot 5 of bank 2 (the slot closes at 26 rows instead of 30). Caught by
``stalls`` in the run after the change. It changes no result, only how
many rows each bank update carries, so only a rate shows it.

Tile 21, ``nma_agg_queue`` line 127, ``merge[8]`` (row 1 into slot 2, bank 3)
stuck at 0 in the choice of ``landing``. Reasoning only, no proof.
``landing`` feeds nothing but ``prior_slot``, and ``prior_slot[1]`` is used
only for a row whose key equals update 1's in the cycle that update 1 is
placed. When update 1 merges into slot 2, slot 2 held that key and was
eligible in that cycle, so the row's own early compare already points at
slot 2. The wrong slot recorded is the tail, or the slot after it when
update 0 took the tail, and in the next cycle that slot is free or is the
head of a full queue. Neither is eligible, so the merge is the same.

Tile 104, ``nma_stream_window`` line 76, ``low_valid`` stuck at 1 in the
high line's load of the measure window. Reasoning only, no proof. The high
line then takes a copy of a line that enters an empty window, instead of
keeping an old line. The high half is marked empty in both cases, and a
window steps with an empty high half only when no line is left to fetch.
The values that a step takes from the high half then lie past the job's
last row, and their lanes are masked.

Top 6, ``nma_stream_window`` line 69, ``low_valid`` stuck at 1 in the pop
of tile NE's stream 0 window. Reasoning only, no proof. The extra pops come
only while no rows are left, after every line of the job has been taken
and released. They clear filled bits of slots that hold no line and count
the request generator's slots down, but that generator issues nothing
before the next ``start``, which resets the window and the slot counts.

Top 19, ``nma_agg_dispatch`` line 127, the valid terms of row 1's compare
against update 0 stuck at 1. Reasoning only, no proof. Rows always fill
row 0 first, so update 0 is invalid only when the update stage is empty.
Then the stale update 0 is the last update placed, and its slot still holds
that key (the early compare finds it too) or has been closed or popped
since, which makes it ineligible.

Top 20, the reset of a tile's ``wr_credit`` input register lost. Proved
equivalent in functional use by ``tests/unit/run_proofs.sh``: a core reset
reaches a tile for at least two edges, and the station's reset value has
replaced a stale credit by the second. The write port, the register's only
reader, sets its credit count to 2 while in reset. The proof covers the reset
pipe, the station and the register, with the rest of the tile cut away, and
takes the reset as acting in whole cycles (Yosys's ``async2sync``). In test
mode a single-edge reset lets a stale credit through, as the failing proof
shows, but the interface description holds ``test_mode`` at 0 in functional
use.

Top 100, ``nma_agg_bank`` line 174, tile NE bank 0's compare index taking
the read index when it should hold. Reasoning only, no proof. With no pop
and no walk, the compare stage either re-reads a link, where the read index
equals the compare index, or is empty in the next cycle, and a new compare
loads the read index anyway. The only other reader is the write address,
which changes only while the write enable is low.

Top 102, the reset of tile SW's key window ``fetch_left`` lost. Reasoning
only, no proof. After a core reset nothing is fetched until the next
``start``, which clears it. The line buffer's filled bits are reset, and the
rank controllers drop what they owe, so no line can be accepted before then.

Not checked
-----------

Only survivor 20 has a proof. The arguments for 21, 104, 6, 19, 100 and 102
were not checked by a proof or by simulation of the mutant, and the sign-off
command's own proofs did not decide them within their time. The scratch RTL
copies were run only for survivor 4. The README's list of open items still
gives the figures of round 3.

Commands
--------

.. code-block:: text

   taskset -c 12-14 signoff run signoff/nma_tile.toml --only bench,mutants -j 3 -v --out "$OUT/tile"
   taskset -c 12-14 signoff run signoff/nma_top.toml --only bench,mutants -j 3 -v --out "$OUT/top"
   BENCH_BUILD="$SCRATCH/build" taskset -c 12-14 "$SCRATCH/tests/run_bench.sh" stalls
   PROOF_BUILD="$OUT/proofs" taskset -c 12-14 tests/unit/run_proofs.sh

Each sign-off command ran once before and once after the change, with an out
folder of its own. ``$SCRATCH`` held a copy of ``rtl/`` with the mutant
applied, beside the checkout's ``tb/``, ``model/``, ``macros/`` and
``tests/``.
