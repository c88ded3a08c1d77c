=================================
ZigzagHeron-NMA integration notes
=================================

ZigzagHeron-NMA is delivered as one hard block, ``nma_top``, of
377.6 x 354.2 um. On the chip it connects to the buffer's four memory controller
queues for the module's ranks through the rank ports on its south edge, and
to the host through the ring and ``irq`` on its north edge. This page lists
what the chip must provide at those pins. The ports and registers themselves
are in the interface description, and the design behind them is in the
specification.

Rank controllers
================

Each rank port connects to the queue that the rank's memory controller keeps
for this block. The block keeps no table of outstanding requests and does not
time out, so it relies on the controllers for the following:

* Every read gets one response and every write one acknowledge, on the port
  that took the request, carrying the request's tag.
* Responses and acknowledges may come in any order and after any delay.
* A response is held (valid, tag and data) until ``rkN_rsp_ready`` is high.
  The block may hold ``rkN_rsp_ready`` low for a cycle when two ranks answer
  one tile at once.
* A port carries at most one acknowledge a cycle. The block always takes it.
* The controllers reset their queues for this block with ``core_rst_n``.
  While it is low they drop all requests taken from the block and all
  responses and acknowledges still owed, and no response or acknowledge to a
  request from before a core reset arrives after it.

The last point matters because the tags repeat. A read tag is the tile and
the line-buffer slot, and a job that starts after a core reset uses the same
slots again. With up to 128 reads outstanding per tile when the reset comes,
a stale response would be written into a slot that a new read has reserved
and be scanned as data, and a stale acknowledge would end the new job before
its writes had landed (design review R6).

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - pin
     - edge
     - frequency
     - notes
   * - ``core_clk``
     - south, at the spine
     - 800 MHz
     - rank ports, engines and ``irq``
   * - ``core_rst_n``
     - south, at the spine
     -
     - active low, for the ``core_clk`` domain
   * - ``ring_clk``
     - north
     - 250 MHz
     - ring ports, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - north
     -
     - active low, for the ``ring_clk`` domain

The two clocks need no phase or frequency relation. In scan shift both run at
100 MHz.

Both resets are asserted asynchronously and released through synchronizers
inside the block, so the chip can drive them from any source. There is no
minimum pulse length, and either reset may be asserted alone at any time,
also in the middle of traffic. The two may be released in either order. The
block's logic leaves reset a few cycles after the pin rises, and until then
its ports take no transfer.

After a core reset the tiles refuse ``START`` until ``STATUS.core_ready``
reads 1, so host software should poll it, or retry a refused ``START``. A job
that was running when the reset came does not resume.

Interrupt
=========

``irq`` is a level in the ``core_clk`` domain. It is high while any of the
four per-tile pending bits is set, one cycle after the bit is set. A pending
bit is set when a job on that tile ends, and is cleared only by a ring write
to the master's ``CLEAR`` with a 1 in the tile's bit. Because the bits are
separate, a job that ends between the host's read of ``PENDING`` and its
``CLEAR`` of another tile keeps ``irq`` high (design review R8).

A handler would run as follows:

1. read ``PENDING`` from the ring master,
2. for each tile with its bit set, read ``QUALIFIED``, ``GROUPS`` and
   ``UNPLACED`` as needed,
3. write ``CLEAR`` with the bits that were handled,
4. return, and take the interrupt again if ``irq`` is still high.

``PENDING`` shows the pending bits through a synchronizer, so a ``PENDING``
read sent right behind a ``CLEAR`` can still show the cleared bit for a few
ring cycles (specification, section Crossings), and ``irq`` falls only after
the clear has reached the core. A handler that runs again at once may
therefore see a tile that it has just handled, and clearing it a second time
is harmless.

A core reset clears the pending bits and ``irq``. A ring reset leaves them
set, but a ``CLEAR`` that had not yet reached the core domain is lost, so the
host should read ``PENDING`` again after a ring reset.

Test pins
=========

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - pin
     - bits
     - use
   * - ``scan_en``
     - 1
     - shift enable of every chain and test enable of every clock gate
   * - ``test_mode``
     - 1
     - 1 makes the reset pins drive the logic's resets directly
   * - ``scan_in``
     - 60
     - chain inputs, 10 per tile and 12 for the spine
   * - ``scan_out``
     - 60
     - chain outputs

In functional use ``scan_en`` and ``test_mode`` must be tied to 0, and
``scan_in`` may be left at any value. Each chain stays within one clock
domain and holds at most 1,000 flops, and shift runs at 100 MHz on both
clocks. The assignment of chains to pins is in the specification (section
Scan).

Port budgets
============

The block meets its timing with the external delays below. They are counted
from the mean arrival of the clock at the block's port registers, so the
block's clock insertion delay is not part of them. The inputs are driven
by a ``BUFx4_ASAP7_75t_R`` and the outputs drive a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 18 20

   * - ports
     - clock
     - input delay
     - output delay
     - minimum
   * - ``rkN_*``
     - ``core_clk``
     - 500 ps
     - 500 ps
     - 0 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns
     - 0 ps
   * - ``irq``
     - ``core_clk``
     -
     - 600 ps
     - 0 ps

In other words, a rank input must be stable within 500 ps of the clock edge,
and the chip's logic behind a rank output may use 500 ps before the next
edge. The minimum of 0 means that inputs may change right after the edge
and that the chip needs no hold time on the block's outputs.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - pins
   * - south
     - ``rk0_*`` and ``rk1_*`` in the west half, ``rk2_*`` and ``rk3_*`` in
       the east half, ``core_clk`` and ``core_rst_n`` at the spine in the
       middle. 1,862 pins in all, on M5.
   * - north
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``, ``irq``,
       ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
   * - east, west
     - none

Ranks 0 and 1 are the two ranks of subchannel A and ranks 2 and 3 those of
subchannel B, so each subchannel's controller sits on one half of the south
edge.

Power
=====

The block routes signals up to M7 and takes its supply from an M8 and M9
mesh. Its power grid is designed for bumps of 16 um at 50 um per rail over
the block, and the static drop of 3% per rail is shared as 2.5% at the top
and 0.5% inside the tiles. The chip's grid must therefore deliver the
supply at the bumps without further drop taken from that budget. Power
figures rest on the macros' typical-only view and are estimates.
