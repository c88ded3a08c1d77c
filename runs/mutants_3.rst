Mutants, round 3: the tile's own draw
=====================================

The tile's first sign-off run drew its mutants from the tile's RTL alone and
ran only the ``workload`` run through the top's bench, since the tile's
configuration listed no other. It caught 20 of 30 (all, bar 85%) and 13 of
20 (control, bar 70%) ("Tile: final stage and sign-off, run 1").

Two changes followed. The tile's bench list now names every run of the top's
bench, and a new run, ``stalls``, holds the tiles back in four ways: a result
rank that takes a request about one cycle in thirty while the scans use all
eight in-list constants; single-word and short last bit-vector words from
first bytes 0 to 5; a hot key at the end of a 16-key chain in each bank in
turn, with the four banks' rates held within 8% of each other; and a
300-cycle pause of all ranks followed by a round trip of 70% of the
line-buffer's cover, after which each scan must reach 0.9 of its full rate.
All 12 runs take 27.9 s together at the tile, under the 40 s that the
command allows.

.. list-table::
   :header-rows: 1

   * - bench
     - tile, all
     - tile, control
     - top, all
     - top, control
   * - ``workload`` only (tile) / 11 runs (top)
     - 20 of 30
     - 13 of 20
     - 27 of 30
     - 18 of 20
   * - the 11 existing runs
     - 26 of 30
     - 16 of 20
     -
     -
   * - with ``stalls``
     - 28 of 30
     - 19 of 20
     - 27 of 30
     - 18 of 20

The runs were ``signoff run signoff/nma_tile.toml --only bench,mutants`` and
the same for the top, each with an out folder of its own. Only ``stalls``
catches four of the tile's mutants: the scan path's stall and compare valid, the request
generator's slot count after a pause, and a queue's row limit inverted in
one bank. At the top it adds nothing: the top's other runs already catch
the mutants of its own draw that ``stalls`` also catches.

Three mutants still survive at the tile:

- ``nma_agg_queue`` line 214, bit 2 of the row limit's constant (one slot
  closes at 26 rows instead of 30). It costs about 2% of one bank's rate,
  inside the spread between banks, and the specification gives no rate for
  chain walks.
- ``nma_agg_queue`` line 127, ``merge[8]`` stuck at 0. It looks equivalent:
  the slot that it records wrongly is always the free tail, or the head of
  a full queue, and neither can take a merge. This is reasoning, not a
  proof.
- ``nma_stream_window`` line 76, ``low_valid`` stuck at 1 in the high
  line's load. It changes only what the high half holds while it is marked
  empty, and only lanes past the last row read it, which are masked. Also
  reasoning only.

The tile's sign-off run of bench and mutants after the change is in
"Tile: final stage and sign-off, run 1".
