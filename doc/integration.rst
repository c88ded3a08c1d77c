=================================
ZigzagHeron-NMA integration notes
=================================

ZigzagHeron-NMA is delivered as one hard block, ``nma_top``, of
377.568 x 354.240 um, which holds four copies of the hardened tile
``nma_tile`` around a spine. On the chip it connects to the buffer's four
memory controller queues for the module's ranks through the rank ports on its
south edge, and to the host through the ring and ``irq`` on its north edge.
This page lists what the chip must provide at those pins and what it must
respect around the block. The ports and registers themselves are in the
interface description, and the design behind them is in the specification.

Rank controllers
================

Each rank port connects to the queue that the rank's memory controller keeps
for this block. The block keeps no table of outstanding requests and does not
time out, so it relies on the controllers for the following:

* Every read gets one response and every write one acknowledge, on the port
  that took the request, carrying the request's tag.
* Responses and acknowledges may come in any order and after any delay.
* A response is held (valid, tag and data) until ``rkN_rsp_ready`` is high.
  ``rkN_rsp_ready`` may be low while a response of that rank waits for its
  tile, which takes one response a cycle.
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

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - pin
     - edge
     - frequency
     - notes
   * - ``core_clk``
     - south, at the spine
     - 800 MHz
     - rank ports, engines and ``irq``
   * - ``ring_clk``
     - north
     - 250 MHz
     - ring ports, asynchronous to ``core_clk``

The two clocks need no phase or frequency relation. In scan shift both run at
100 MHz.

``core_clk`` enters in a 4 um gap at the middle of the south edge, on the
spine's center line (x = 188.784 um), which it shares with ``core_rst_n``.
A buffered H-tree carries it up the spine, around the keep-out, to the center
of the tile array at (188.8, 191.2) um, and from there to one tap at each
tile's clock pin, at x 153.8 and 223.8 um and y 108.0 and 274.3 um. The four
taps must arrive within 20 ps of each other at SS, because the tiles' trees
are off the common path of every path between a tile and the spine. Their
arrivals on the delivered layout are under `Hand-off figures`_.

The port budgets below count from the mean arrival of the clock at the
block's port registers, not from the pin. The chip should therefore balance
its rank controllers' clock against that arrival. The block's insertion delay
to any flop is planned at 600 ps at most. The delivered layout misses it
(`Hand-off figures`_), so this target is still open.

``ring_clk`` enters at the north edge and is distributed by clock tree
synthesis to the ring master and each tile's ``ring_clk`` pin. At 4 ns the
ring's paths have ample setup margin.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - pin
     - edge
     - notes
   * - ``core_rst_n``
     - south, at the spine
     - active low, for the ``core_clk`` domain
   * - ``ring_rst_n``
     - north
     - active low, for the ``ring_clk`` domain

Both resets are asserted asynchronously and released through synchronizers
inside the block, so the chip can drive them from any source. There is no
minimum pulse length, and either reset may be asserted alone at any time,
also in the middle of traffic. The two may be released in either order. The
block's logic leaves reset a few cycles after the pin rises, and until then
its ports take no transfer. In ``test_mode`` the reset pins drive the logic's
resets directly, so that the tester controls them.

The rank controllers must reset their queues for this block with
``core_rst_n`` (see `Rank controllers`_). After a core reset the tiles refuse
``START`` until ``STATUS.core_ready`` reads 1, so host software should poll
it, or retry a refused ``START``. A job that was running when the reset came
does not resume.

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

Flat timing across both levels checks these budgets.

Tile port budgets
-----------------

Each tile port group has the budget below outside the tile, counted from
the mean clock arrival at the tile's own registers: the largest delay at SS
and the least at FF. The table under `Hand-off figures`_ gives each
budget beside the worst figure over the four tiles on the delivered layout.


Outline and pins
================

The block is 377.568 x 354.240 um. Its four tiles sit in a 2 x 2
arrangement, mirrored about the north-south spine (69.984 um wide) and an
east-west channel (10.80 um high), with a strip of 30.24 um along the south
edge for the rank registers.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - tile
     - orientation
     - lower left corner (um)
   * - ``u_tile_sw``
     - R0
     - (0, 30.24)
   * - ``u_tile_se``
     - MY
     - (223.776, 30.24)
   * - ``u_tile_nw``
     - MX
     - (0, 196.56)
   * - ``u_tile_ne``
     - R180
     - (223.776, 196.56)

A tile is 153.792 x 155.520 um. All its 561 signal pins are on the edge that
faces the spine, on M4, and its supply pins are its M5 straps. The tiles'
pins connect only to the spine, so the chip sees the top's pins alone:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - pins
   * - south
     - ``rk0_*`` and ``rk1_*`` in the west half, ``rk2_*`` and ``rk3_*`` in
       the east half, each rank in its own quarter of 93.4 um,
       ``core_clk`` and ``core_rst_n`` in the 4 um gap at the spine's center
       line. The 1,860 rank pins are spread on M3, M5 and M7, 0.564 um
       apart on each layer, 1,862 pins in all.
   * - north
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``, ``irq``,
       ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
   * - east, west
     - none

Ranks 0 and 1 are the two ranks of subchannel A and ranks 2 and 3 those of
subchannel B, so each subchannel's controller sits on one half of the south
edge.

Keep-out
========

The block leaves a box of 20 x 20 um for the chip's thermal and process
monitor. It sits on the spine 30 um south of the die's center, so it is
centered on (188.784, 147.12) um and spans x 178.8 to 198.8 um and y 137.1 to
157.1 um. No cell, wire, via or pin of the block lies in the box on M1 to
M7. The H-tree's trunk and the far tiles' buses pass it in the two lanes of
about 25 um between the box and the tiles. The design checks, the keep-out
among them, are under `Hand-off figures`_.

Layers
======

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - signals
     - supply
   * - ``nma_tile``
     - M1 to M5, pins on M4
     - M1 rails, M2 and M5 straps, pins on M5
   * - ``nma_top``
     - up to M7, the H-tree on M6 and M7, only M6 and M7 over the tiles
     - M5 in the spine, M6 and M7 straps to the tiles' M5 pins, M8 and M9
       mesh

The block thus uses every layer up to M9 over its whole outline, so the chip
should not route its own wires across it.

Power
=====

The block takes its supply from an M8 and M9 mesh fed at the chip's bumps.
Its grid is designed for bumps of 16 um at 50 um per rail, about 7 x 7 of
each rail over the die. The bump positions that sign-off assumes are the
supply sources in the top's sign-off configuration, which is generated from
the top's grid (``make bump-sources``).

The static drop limit of 3% per rail is shared as 0.75% inside the tile and
2.25% at the top, because the two levels' drops add. At the nominal 0.7 V
that is 5.25 mV and 15.75 mV. The tile takes more than its size would
suggest, because its M1 to M5 grid competes with its own signal routing,
while the top's M8 and M9 mesh has room for more straps. The chip's grid
must deliver the supply at the bumps without taking any further drop from
this budget. The drops and the power of the delivered layout are under
`Hand-off figures`_.

Scan and test pins
==================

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
     - chain inputs, 12 per tile and 12 for the spine
   * - ``scan_out``
     - 60
     - chain outputs

In functional use ``scan_en`` and ``test_mode`` must be tied to 0, and
``scan_in`` may be left at any value. Each chain stays within one clock
domain and holds at most 1,000 flops, so a load takes at most 10 us at
100 MHz on both clocks. Bit n of ``scan_in`` and ``scan_out`` belongs to the
same chain:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - bits
     - chains
     - clock
   * - 11:0
     - ``u_tile_sw`` chains 0 to 11
     - chains 0 to 10 ``core_clk``, chain 11 ``ring_clk``
   * - 23:12
     - ``u_tile_se`` chains 0 to 11
     - as ``u_tile_sw``
   * - 35:24
     - ``u_tile_nw`` chains 0 to 11
     - as ``u_tile_sw``
   * - 47:36
     - ``u_tile_ne`` chains 0 to 11
     - as ``u_tile_sw``
   * - 59:48
     - spine chains 0 to 11
     - chains 0 to 10 ``core_clk``, chain 11 ``ring_clk``

The chains' lengths and their shift simulation on the delivered layout are
under `Hand-off figures`_. The tile's clock-tree stage orders each tile
chain by leaf net, so the order of the flops in a chain is the one that the
stage writes (``build/tile/chains.txt``), not the placement's.

Estimates
=========

The kit has only a typical view of the SRAM macro (``fakeregfile_128x64``),
and the flow and sign-off use it at SS and FF too. Every figure that rests on
it is an estimate: the macros' timing at SS and FF, and with it the tile's
Liberty at those corners, the power figures, whose macro part comes from a
run-time copy of the view scaled to 1.5 mW a macro, and the supply drops
under Hand-off figures below.

Hand-off figures
================

The hand-off is built from tile run 31 and top run 14, the layout that
``make signoff`` made from this RTL ("make signoff at 4f9303e: tile run 31
and top run 14"). The figures below are that layout's: clocks and port
budgets from flat timing of both levels' final netlists and parasitics,
drops and power from the sign-off command at each level, and the project's
design checks and scan shift simulation on the final databases.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - SS
     - FF
     - target
   * - ``core_clk`` at the four tile clock pins
     - 249.3 to 254.5 ps
     - 176.6 to 180.3 ps
     - within 20 ps at SS
   * - ``core_clk`` insertion to the latest flop
     - 705.6 ps
     - 459.2 ps
     - 600 ps, missed
   * - ``core_clk`` skew across the hierarchy
     - 182.5 ps
     - 122.4 ps
     - 100 ps, missed
   * - ``ring_clk`` at the four tile clock pins
     - 190.1 to 198.4 ps
     - 126.9 to 133.9 ps
     - within 20 ps at SS
   * - ``ring_clk`` insertion to the latest flop
     - 334.5 ps
     - 207.7 ps
     - 600 ps

Flat timing also misses hold against the least input delay of 0:
``rk0_rsp_tag[1]`` reaches its response register 29.4 ps too early at FF,
``ring_in_data[2]`` its input register 2.1 ps too early at SS, and
``scan_in[57]``, which functional use leaves unused, 22.9 ps at SS in
functional mode. Through the tiles' views the sign-off command reads the
same rank input 0.1 ps short. Inside the block, the links from three tiles
to their stations miss hold by up to 6.0 ps at SS.

The table below gives each tile port budget with the worst figure over the
four tiles in functional and in shift mode. An input's figure is its arrival at the first
pins inside the tile, and an output's is the time that the outside leaves
it. In shift mode ``scan_en`` holds every scan mux on SI, so an input that
reaches only D pins has no timed path there, and the scan ports are timed
in shift mode only.

.. include:: tile_port_budgets.rst

The reset input of two tiles misses its 300 ps at SS, up to 330.3 ps at
``u_tile_sw``, while the two northern tiles read 275.6 and 283.7 ps. At FF
some read-request outputs leave up to 20.0 ps early and write-request
outputs up to 34.8 ps, against 15 ps. The scan links between the spine and
the tiles take up to 2,254.6 ps at SS against the scan ports' 2,000 ps
budgets, and one scan input of ``u_tile_ne`` arrives 5.9 ps after the edge
at FF against 15 ps. The 10 ns shift clock leaves the scan links a wide
margin, but the budgets are missed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - delivered layout
   * - design checks (outlines, channel, pin sides, macros, cells, layers,
       keep-out)
     - 75 of 75 pass; no shape or cell in the keep-out box on M1 to M7
   * - supply drop, ``nma_tile`` (limit 0.75%)
     - VDD 0.511%, VSS 0.534%
   * - supply drop, ``nma_top`` (limit 2.25%)
     - VDD 1.91%, VSS 2.14%
   * - power at TT on the workload
     - 148.74 mW for the block, each tile counted with the 34.66 mW of its
       own sign-off run
   * - scan chains
     - tile chains of 628 (``ring_clk``) to 831 flops; spine chains of 866
       or 867 flops on ``core_clk`` and 142 on ``ring_clk``; all 60 shift
       in simulation through both final netlists

Hand-off views
==============

``make handoff`` builds both levels to their final databases, and the tile's
views from the final tile, before it collects the views below in
``build/handoff``. It fails when any of them is missing. ``MANIFEST.txt``
beside them gives each file's size and SHA-256, the stage database that it
was written from with that database's date, and the commit, marked
``-dirty`` when the working tree had changes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``nma_tile.lef``
     - the tile's abstract
   * - ``nma_tile.gds``
     - the tile's layout
   * - ``nma_tile_SS.lib``, ``nma_tile_TT.lib``, ``nma_tile_FF.lib``
     - the tile's timing views
   * - ``nma_top.gds``
     - the block's layout, with the four tiles' layout merged in
   * - ``nma_tile.v``, ``nma_top.v``
     - each level's final netlist, without fill and tap cells
   * - ``nma_tile_SS.spef``, ``nma_tile_TT.spef``, ``nma_tile_FF.spef``,
       ``nma_top_SS.spef``, ``nma_top_TT.spef``, ``nma_top_FF.spef``
     - each level's parasitics at each corner
   * - ``nma_tile_func.sdc``, ``nma_tile_func_scan.sdc``,
       ``nma_tile_shift.sdc``, ``nma_top_func.sdc``,
       ``nma_top_func_scan.sdc``, ``nma_top_shift.sdc``
     - each level's constraints by mode; the functional mode reads
       ``*_func.sdc`` and then ``*_func_scan.sdc``

The kit's extraction rules hold a single process corner, so each level's
parasitics are the same at every corner. The SS and FF files are the SPEF
that the flow times both corners with, and the TT file is extracted again
from the final database with the same rules.
