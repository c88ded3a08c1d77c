Reset repair: pulses without a clock edge, and short core resets
================================================================

Two reset faults were found in the RTL that tile run 29 and top run 12 were
built from (commit ``f7eb2c3``). Both are mended in ``4f9303e``, and the
top-level testbench has a test for each. This record covers the RTL runs:
the bench on the old and new RTL, and the sign-off command's function groups
on the new one. The layout built from the new RTL has a record of its own.

Causes and fixes
----------------

The reset pipeline gated the ports with the synchronizer's output alone. Its
two plain flops have no asynchronous reset, so after a pulse that held no
rising clock edge they still held 1. The synchronizer's output rose on the
second edge after the release, the branch resets fell only then and acted on
edges 3 and 4, and on edge 3 the ports were open while the logic behind them
still held its state from before the reset. The port enable is now the
synchronizer's output ANDed with ``port_open``, one more copy of the branch
flop, which rises on the same edge as the branch resets. Every output that
the enable gates (rank request valid, response ready, the ring's ready and
valid, and ``irq``) follows from this one change in ``nma_reset_pipe``.

Job control's ``core_ready`` was low for about three ``core_clk`` cycles
after a core reset, less than one ``ring_clk`` period. The ring node samples
it through a synchronizer and loads the counts on its rise, so it could miss
the reset and keep the last job's counts. ``core_ready`` now stays low until
the ring node answers with ``ready_ack``, a level that it holds high while it
sees ``core_ready`` low, synchronized into the core domain as the start
request is. The other crossings were read for the same fault. ``start_req``
and ``core_busy`` are held until the other side has seen them, the clear
request and acknowledge are a four-phase handshake, and the result counts are
qualified by ``core_busy``, so none of them carries a short event.

The bench
---------

``core_reset`` now begins with a 0.2 ns core reset between two edges while a
scan read waits at rank 0, and ends with 48 core resets of 0.30 to 2.40 ns
around one ``core_clk`` edge each, stepped through all 16 phases against
``ring_clk``. ``ring_reset`` ends with a 0.3 ns ring reset between two edges
while the host offers a read. Built with the old RTL (``f7eb2c3``), the runs
print::

    BENCH FAIL at 675.625 ns: edge 3 after a 0.2 ns core reset: rk_req_valid 0b0001, rk_rsp_ready 0b1111, irq 0
    BENCH FAIL at 11146.300 ns: edge 3 after a 0.3 ns ring reset: ring_in_ready 1, ring_out_valid 0
    BENCH FAIL at 11954.300 ns: the read offered across a ring reset pulse never returned
    BENCH FAIL at 24670.300 ns: tile 0 reads QUALIFIED 256, GROUPS 0, UNPLACED 0 after a 0.926 ns core reset at ring_clk phase 1.575 ns

The last line repeats for the 1.640 and 2.355 ns pulses at the same phase,
one phase in sixteen. On the new RTL all twelve runs pass, in about 27 s
together; ``core_reset`` takes 3.7 s instead of 1.2 s.

The rank monitors sample the reset pin on ``core_clk``, so they never saw the
0.2 ns pulse and then flagged a request that the correct design dropped. They
now take their reset from a copy of the pin that stays low until the next
edge.

The mutated model
-----------------

The sign-off command's mutants group first failed with no mutant on::

    error run: with no mutant on, run test=ring_reset of nma_top_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL at 11146.300 ns: edge 2 after a 0.3 ns ring reset: ring_in_ready 1, ring_out_valid 0

In the model, the clear of the ring synchronizer's first flop is a net ORed
with a mutant's select bit. A display added to a copy of the model shows that
net falling with the pin while the flop keeps its 1, and the second flop,
whose clear is the pin itself, is cleared::

    SPY 11139900 rst 0 gated 0 stage1 1 stage2 1
    SPY 11139900 rst 0 gated 0 stage1 1 stage2 0
    SPY 11140200 rst 1 gated 1 stage1 1 stage2 0

A pulse through a gated clear was taken in small test cases of the same
Verilator, so the cause inside the model's schedule was not found. The top's
configuration now keeps ``nma_reset_sync`` as written in the mutated model
(``[[mutants.keep]]``), so the synchronizer has no mutants of its own. The
tile's configuration puts its mutants in the tile, where no such gate sits
on the pins' clears, and it passes unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - check
     - before (``f7eb2c3``)
     - after (``cd2e0eb`` and the new tests)
   * - new tests on the bench
     - 3 of 3 fail
     - pass
   * - tile mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - top mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - top coverage
     - passes
     - passes

Not run here: the gate-level runs of the bench (``gatesim``), which need the
new layout, and the four-state simulation of the new netlists.
