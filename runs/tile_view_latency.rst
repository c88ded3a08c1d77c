========================================================================
Tile views: the clock latency at the port registers, against flat timing
========================================================================

Top run 4 balanced its station branches to within 6 ps of the tiles' port
registers at FF through the tile's views, while flat timing on the same
databases put the stations 55 to 60 ps early at FF ("Top run 4: wide H-tree
wires, SLVT padding, and the whole sign-off run"). This record finds the
cause.

How it was measured
===================

The tile was built again from a clean build folder at ``020abd3`` (cores 0
to 7, eight threads). The flow is deterministic, and every stage figure
repeated tile run 19's: global route -41.7 ps of setup (tns -240.9), 61
detailed-route markers. On its final database and SPEF, one OpenSTA session
a corner, as the views are written (no driving cell on the clocks), read
the clock arrival at the tile's port registers. Those are the registers
within six cells of a core port, the set that flat timing compares with the
stations (the script now shared as ``scripts/port_registers.tcl``).

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - FF
     - SS
   * - view's estimate (largest hold arc less the flop's hold time)
     - 161.6
     - 217.8
   * - port registers (490), mean late arrival
     - 221.1
     - 331.2
   * - port registers (490), mean of late and early
     - 206.6
     - 309.3
   * - the view's own ``max_clock_tree_path``
     - 220.0
     - 331.7
   * - 40 ps of slew at the clock pin (six scalar ports' registers)
     - +4.2
     -

Cause
=====

The top took the tile's latency from the largest hold arc of an input, less
the port flop's hold time. That arc is the capture clock's latency less the
shortest data path from the pin to the register, and on the routed tile the
inputs carry the input buffer, wire and hold buffers (the flow repairs hold
against a 15 ps input delay). So the estimate was short by the shortest
input data path: 59.5 ps at FF and 113.4 ps at SS against the late arrival. The
stations, balanced to it, came about 58 ps early at FF in flat timing, as
flat timing read. The estimate also grew less from FF to SS (1.35 times)
than the true latency (1.50 times at the late arrival), which made the branches look late at SS
through the views ("the tile's latency ... grows only 1.35 times" in top run
4's record): that SS lateness was the same error, not the padding.

Fix
===

The tile's Liberty view at each corner now carries, in a comment written
with it, the mean late arrival and the mean of late and early at its port
registers, for each clock. The top's tree balances its branches to the
tile's pin arrival plus that late mean, and its clock reports print it. The
first run with the fix is the next tile and top run; this record has no
figures from flat timing after the fix.

Not checked here: how much of the remaining difference comes from the top
side (the clock pin's real slew and load against the view's), and whether
the register sets of the view and of flat timing are the same.
