==============================
ZigzagHeron-NMA specification
==============================

ZigzagHeron-NMA is the near-memory scan and aggregation subsystem of a DDR5
DIMM buffer chip. In acceleration mode it owns the module's four ranks through
four rank ports from the buffer's memory controllers. Four identical tiles
read bit-packed value-ID columns from the ranks, test each value against a
predicate, and either write one result bit per row or add the qualifying rows
into a group-by table. A spine between the tiles holds the rank crossbar and
the ring master, through which a host loads each tile's job registers. The
kit is ASAP7, ``core_clk`` runs at 800 MHz (1.25 ns), and the block has about
300,000 cells and 48 SRAM macros in 377.568 x 354.240 um.

Everything that can be seen at the block's ports and registers is in the
interface description, and the ports between the units inside a tile and
between a tile and the spine are in the unit port description. This page
explains how the design meets them, and how it is floorplanned, clocked and
powered.

What the block does
===================

A tile runs one job at a time. The host writes the job registers of a tile
over the ring and then writes ``START``. There are two kinds of job.

A scan job reads one column (stream 0), tests each value against a range
(``LO`` to ``HI``), an in-list of eight constants, or both, and writes a bit
vector with a 1 for each qualifying row. For example, a column of one million
17-bit values occupies ceil(17,000,000 / 256) = 66,407 lines of 32 bytes, and
its bit vector is 7,813 writes of 16 bytes. At six values a cycle the tile
scans it in 166,667 cycles (208 us).

An aggregate job reads a key column (stream 0) and a measure column
(stream 1), applies the predicate to the key, and keeps a row count and a
64-bit sum of the measures for each distinct key of the qualifying rows. The
table holds up to 512 keys, 128 in each of four banks. At the end the job
writes one 16-byte record per key and reports how many rows found no place in
the table. A job of one million rows with 64 distinct keys takes about
500,000 cycles at two rows a cycle, followed by 64 record writes.

A value is a value ID of 1 to 32 bits from a dictionary-encoded column,
packed without gaps, so a value may straddle two lines. The register map, the
packing, the result layouts and the completion rules are in the interface
description (sections Tile registers and Jobs).

Partitions
==========

The design has two levels. ``nma_tile`` is a hardened partition that is placed
four times (``u_tile_sw``, ``u_tile_se``, ``u_tile_nw`` and ``u_tile_ne``,
with ``tile_id`` 0 to 3 in that order). ``nma_top`` holds the spine and
places the four tile copies around it.

Tile
----

A tile is one job engine. Data flows from the response port through the line
buffer and the unpacker to the compare lanes, and from there either to the
bit-vector writer or, paired with the measures, to the aggregator. Results
leave through the write port.

.. list-table::
   :header-rows: 1
   :widths: 22 64 14

   * - unit
     - function
     - macros
   * - ring node
     - job registers, ``START``, ``STATUS`` and the result copies, on
       ``ring_clk``
     -
   * - job control
     - the core side of the start handshake, the job register copies and the
       end of a job
     -
   * - request generator
     - line reads of one or two streams, on demand, one a cycle at most
     -
   * - line buffer
     - 128 slots of 256 bits in which the read responses wait
     - 4
   * - unpacker
     - cuts the packed values out of the lines, three pipeline stages
     -
   * - compare lanes
     - ``LANES`` lanes (six), each testing one value a cycle
     -
   * - bit-vector writer
     - packs the result bits into 128-bit words with byte masks
     -
   * - row pairing
     - joins each qualifying key with its measure, two rows a cycle
     -
   * - aggregator
     - four hash banks with combining queues, and the flush
     - 8
   * - write port
     - result words or records towards the spine, counting acknowledges
     -

Request generator
~~~~~~~~~~~~~~~~~

The request generator walks each stream of the job in 32-byte lines. Line
``L`` of a stream is read at ``ADDR + 2L`` and lands in slot
``base + (L mod size)`` of the stream's slot range in the line buffer. A read
is sent only while the tile holds a read credit and the slot is free.

With two streams the reads are made on demand. The next read goes to the
stream whose next line starts at the lower row. Line ``L`` of a stream of
width ``w`` starts in row ``floor(256 L / w)``, so the generator compares
``L0 * w1`` with ``L1 * w0`` and needs no divider. Ties go to stream 0. This
keeps the key and measure lines at the same rows whatever their widths, which
is what the unpacker needs to pair them (design review R1).

Line buffer
~~~~~~~~~~~

The line buffer holds 128 slots of 256 bits in four 128 x 64 macros side by
side, one quarter of each line in each macro. A response is written into the
slot named by its tag, so responses may arrive in any order, and the tile
always accepts a response because its slot was reserved when the read was
sent. A valid bit per slot tells the unpacker that the line has arrived.

Each stream owns a circular range of slots. A scan job gives stream 0 all 128
slots, and an aggregate job gives 64 slots to each stream (0 to 63 and 64 to
127). A single free list shared by the two streams would not do. A stream that
runs ahead could take all the free slots while the unpacker waits for a line of
the other stream, which then could not be read. With fixed ranges,
the oldest slot of each stream always holds the next line that the unpacker
needs from that stream, so the on-demand order cannot deadlock. Both the
request generator and the unpacker count lines to find the slot, so no slot
numbers are passed between them.

Unpacker
~~~~~~~~

The unpacker keeps a window of two lines per stream and emits
min(``LANES``, floor(256 / w)) values a cycle. With w = 17 and six lanes
that is 6 values, 102 bits a cycle. The window is needed because a run of
values starts anywhere in a line and may end in the next one. The largest
start offset is 255 bits and the largest run is 256 bits, so 512 bits always
suffice. The cap at floor(256 / w) values keeps the read rate at one line a
cycle at most (design review R9). At six lanes it never applies, because six
32-bit values are only 192 bits. It would apply to wide values with nine or
ten lanes (ten 27-bit values would be 270 bits).

There are three stages. Stage 1 reads the next line from the line buffer into
the window when the current line is used up. Stage 2 shifts the window right
by the bit offset of the next value. Stage 3 cuts the shifted bits into the
values, lane ``i`` taking bits ``i*w`` to ``i*w + w - 1``, and zero-extends
them to 32 bits.

In an aggregate job the unpacker serves the key stream and the measure stream
on alternate cycles, with one window each. It frees a slot through
``release`` when the window no longer needs the line.

Compare lanes and bit-vector writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane compares its value with ``LO`` and ``HI`` and with the eight list
constants, and combines the tests that ``PRED`` turns on. The lanes count the
qualifying rows for ``QUALIFIED``.

In a scan job the bit-vector writer collects the result bits of each cycle,
starting at bit ``8 * RES_FORMAT[3:0]`` of the first word, and hands out a
128-bit word with its byte mask whenever a word is full or the last row is
done. At six lanes a word fills in 128 / 6 = 21.3 cycles, three words every
64 cycles.

Aggregator
~~~~~~~~~~

The aggregator takes up to two qualifying rows a cycle. Each key goes to a
bank and an index within it by direct mapping:

.. code-block:: text

   bank  = key[1:0]
   fold  = key[15:9] ^ key[22:16] ^ key[29:23] ^ {5'b0, key[31:30]}
   index = key[8:2] ^ fold

Dense value IDs below 512 have a fold of 0, so each of them has an entry of
its own and does not chain (design review R4). Keys 5, 517 and 1029, for
example, all go to bank 1. Key 5 has index 1, and 517 (fold 1) and 1029 (fold
2) have indices 0 and 3.

Each bank has two macros. The first holds the key (32 bits), the count (25
bits) and a chain link (7 bits) in one 64-bit word, and the second holds the
64-bit sum. The valid bits of the 128 entries are flops, so that ``clear``
empties the table in one cycle.

A queue of six entries in front of each bank holds the updates that wait for
it. Each entry holds one key with the number of rows gathered for it (5 bits)
and their partial sum (37 bits). An update for a key that is already waiting
in the queue is added into that entry instead of taking a new one, and two
rows with the same key in one cycle are combined before they enter. An entry
takes up to 31 rows. Once it holds 30 or more it is closed, and the next
update for its key takes a new entry, so the row count cannot wrap. The head
entry, which the bank is reading, is never added into. This keeps a bank at
two rows a cycle even when two or three busy keys share it (design review
R2).

A bank update runs in three stages:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - 1
     - read both macros at the entry's index
   * - 2
     - compare the key, forward from the last two updates, add count and sum
   * - 3
     - write both macros

The macro's read data is valid only in the cycle after the read, and a write
lands at the end of cycle 3, so an update to the same entry one or two cycles
later would read a stale word. Stage 2 therefore compares its index with the
two updates ahead of it and takes their results instead. The add and select
closes in one cycle from the stage 2 register back to itself, which is why
it sits beside the sum macro. A bank accepts an update every cycle, including
one to the key that it updated in the cycle before.

When the entry at the home index holds another key, the bank follows the
chain links within the bank (coalesced chaining). A new key takes its home
entry if that is free. Otherwise, once the chain has no match, it takes the
highest free entry of the bank and is linked to the end of the chain. A link
to the entry itself ends a chain. A chain walk or an insert stalls only
that bank, whose queue then fills while the other banks go on. Keys that
crowd one bank, or that are found down a chain (one re-read per link), can
hold a job below 2 rows a cycle.

When a bank holds 128 keys, a qualifying row with a new key for that bank is
counted in ``UNPLACED`` and otherwise dropped. Rows whose key is already
placed still count.

After the last row the aggregator flushes the table. It waits until the
queues and the bank pipelines have drained, then walks the banks in turn,
bank 0 first and the highest valid entry of each bank first, and hands out
one 128-bit record per entry in the format of the interface description
(section Aggregate job). ``GROUPS`` gives their number. Only one entry read is
in flight at a time, so the record buffer always has room, and at most one
record leaves every 4 cycles. A full table of 512 records therefore takes
about 2,050 cycles.

Ring node and job control
~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node holds the job registers in ``ring_clk`` flops without a reset,
behind its ring stage (`Ring protocol`_). Job control, on ``core_clk``, copies
them when a job starts, runs the job, and publishes ``core_busy``,
``core_ready`` and the result counts. The handshake between the two is
described under `Start handshake`_.

Spine
-----

The spine sits between the tile columns and holds everything that is shared.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - function
   * - rank ports
     - rank input and output registers in the south strip, one set per rank.
       They are skid buffers with a spare entry, so each rank pin is driven
       from or captured in a flop.
   * - crossbar
     - a read FIFO (8 entries) and a write FIFO (2 entries) per tile, returning
       a credit to the tile when an entry leaves. A round-robin arbiter per
       rank chooses among the eight FIFO heads (4 tiles, read and write) that
       target that rank.
   * - response routing
     - routes each response to the tile named by tag bits 8:7 and passes the
       slot (bits 6:0) with it. When several ranks answer one tile in the
       same cycle they are served round-robin and the others wait.
   * - acknowledge count
     - counts the write acknowledges of each tile in a cycle (0 to 4) and
       sends the count to the tile
   * - stations
     - one register stage on each signal between the crossbar and a tile,
       placed in a strip 15 um deep along the tile's port band
   * - ring master
     - the master's registers (``PENDING``, ``CLEAR``, ``ID``) at both ends
       of the ring, at the north end of the spine
   * - pending bits and ``irq``
     - one pending bit per tile in the core domain, set by ``job_done`` and
       cleared through the clear handshake, and their registered OR on ``irq``
   * - reset synchronizers
     - one ``nma_reset_sync`` per domain followed by a reset pipeline to the
       tiles and to the spine's logic

Pipeline and latency
====================

Read data from a rank reaches a tile's line buffer in 5 cycles without
contention, against a bound of 6. All four tiles see the same latency, because
the far tiles' long wires are covered by the crossbar output register and the
station, which sit at either end of them.

.. list-table:: Read response path
   :header-rows: 1
   :widths: 10 40 50

   * - edge
     - register
     - place
   * - 1
     - rank input register
     - south strip, behind the rank pins
   * - 2
     - crossbar output register
     - south end of the spine
   * - 3
     - station
     - spine, next to the tile's port band
   * - 4
     - tile input register
     - tile, at its port band
   * - 5
     - line buffer macro write
     - tile, next to the port band

Requests go the other way through the tile's port register, the station and
the FIFO in the crossbar to the rank output register. A read credit makes the
following loop, in cycles from the edge that loads the request into the
tile's port register:

.. list-table:: Credit loop
   :header-rows: 1
   :widths: 10 90

   * - edge
     - step
   * - 1
     - request in the tile's port register, credit count decremented
   * - 2
     - request in the station
   * - 3
     - request written into the tile's FIFO in the crossbar
   * - 4
     - request leaves the FIFO for a rank output register, credit register set
   * - 5
     - credit in the station
   * - 6
     - credit in the tile's input register
   * - 7
     - credit count incremented, so the credit can go with the request loaded
       at edge 8

A credit therefore comes back 7 cycles after it was spent. How many credits
that needs is derived under `Sizes and margins`_.

Throughput
==========

Scan jobs
---------

A tile scans min(``LANES``, floor(256 / w)) values a cycle. At six lanes that
is 6 values for every width from 1 to 32 bits, because floor(256 / 32) = 8.
A tile then needs 6 w / 256 lines a cycle from its rank, at most
6 x 32 = 192 bits (0.75 lines) a cycle, and writes one result word every
128 / 6 = 21.3 cycles to the rank named in ``RES_FORMAT``.

Each rank port takes one request a cycle, read or write. With all four tiles
busy, each reading from a different rank and writing its results to another,
a rank carries 6 w / 256 reads and 6 / 128 writes a cycle. That fits while
6 w / 256 + 6 / 128 <= 1, that is up to w = 40 bits, so the four tiles' full
rate holds at every width from 1 to 32 bits. At 32 bits a rank is 0.75 +
0.05 = 80% busy (design review R3).

Aggregate jobs
--------------

The unpacker serves the key and measure streams on alternate cycles, so it
delivers ``LANES`` / 2 = 3 rows a cycle. The aggregator takes 2 qualifying
rows a cycle, which bounds the job at 2 rows a cycle. At 32-bit keys and
measures that is 0.25 lines a cycle per stream.

How the testbench measures it
-----------------------------

The workload run of the top-level testbench (``+test=workload``) prints four
figures, which the limits hold to the values below.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - figure
     - measured as
     - goal
   * - ``compare_lanes``
     - the value of ``LANES``
     -
   * - ``scan_values_per_cycle``
     - the lowest over the four tiles of values scanned a cycle, from each
       tile's first value to its last, while all four scan 17-bit columns at
       once, each from its own rank
     - at least 0.99 x ``LANES``
   * - ``agg_rows_per_cycle``
     - the lowest over the tiles of rows aggregated a cycle, every row
       qualifying, keys 0 to 63, each on 1/64 of the rows in random order
     - at least 1.98
   * - ``agg_hot_rows_per_cycle``
     - the same with a single key
     - at least 1.98

With one key, all rows go to one bank, two of them a cycle. They are combined
into one update before the queue, and the next cycle's update is forwarded
from it in stage 2, so the bank keeps up.

Ring protocol
=============

The ring carries three-word messages (a header and a 32-bit value in two
words) through the ring master and the four tile nodes in the order
``ring_in``, master, NW, SW, SE, NE, master, ``ring_out``, with valid/ready
flow control between them. Each node is a ring stage, a word buffer of three
entries with a registered ready, and a word that passes a node takes one
cycle. The master's output stage only applies the framing rule and has two
entries. The addressed node carries out the request and marks the header as
done, and the others pass it on. The message format is in the interface
description (section Ring protocol).

A read is decided at its header. The node takes a copy of the register there
and puts it into the two data words as they pass. A write can only be decided
at its last word, because a ``ROWS`` value with any of bits 31:25 set is
refused and those bits come in the last word. The node therefore holds the
header of a write addressed to it until the last data word is in, sets
``refused`` if the write is refused, and then lets the header go. The header
and its two data words must fit behind one another, which is why a stage has
three entries. A held header whose message is cut short by a new header is
let go without a decision, and the host drops the fragment by the framing
rule.

Holding the header costs the addressed node one cycle per write, so writes to
one tile pass at three words in four cycles while other traffic passes at a
word a cycle. Loading a whole job takes 20 messages, 60 words, in about 80
``ring_clk`` cycles (320 ns).

Each word carries a ``first`` mark, set on the header. A node takes a
message only as three consecutive words that begin with a header. It drops
stray data words, drops an unfinished message when a new header arrives, and
applies a write only once the last word has been taken. Without the mark, a
ring reset in the middle of a message leaves the host's remaining data words
in the ring, each node takes the next word as a header, and the ring stays
out of step with the host from then on. With the mark, the ring finds the
framing again at the next header, and a partial message changes no register
(design review C3).

Start handshake
===============

The ring node and job control agree on a start through two levels,
``start_req`` from the ring node and ``core_busy`` from job control, each
synchronized by the receiving side. ``core_ready`` tells the ring node that
the engine is out of reset. The states and rules are in the unit port
description (section Ring node and engine). In short, the ring node raises
``start_req`` on an accepted ``START`` and holds it until it sees
``core_busy``, and job control starts only on a request that it has seen low
since the last job or since reset. Neither side can miss the other, and a
request left high across a reset cannot start a job.

The handshake answers three hazards.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - case
     - what would go wrong
     - how it is avoided
   * - ``STATUS`` read right after ``START``
     - ``core_busy`` reaches the ring only after the synchronizer, so the
       tile would read idle, the host would take old results, and a register
       write behind the ``START`` would land under the running job
     - the ring node's busy flag rises in the ring cycle in which ``START`` is
       accepted and stays up while the job runs
   * - ``START`` or register write during a core reset
     - a ``START`` would be lost, or a request left high would run the aborted
       job again
     - the synchronized ``core_ready`` is 0 during the reset, and ``START`` is
       refused while it is 0. Job control raises ``core_ready`` only after it
       has seen ``start_req`` low and the ring node's ``ready_ack`` high. A
       register write is harmless because the engine copies the registers
       only at a start.
   * - ring reset in the middle of a message
     - the ring falls out of step with the host
     - the framing rule above. The job registers have no reset and the engine
       holds its copies, so a running job carries on.

Resets
======

Each domain has one reset pin, asserted asynchronously and released through
an ``nma_reset_sync`` in the spine. The synchronizer's output goes through a
pipeline of plain flops to the tiles and to the spine's logic, with the same
depth on each branch, so the whole domain leaves reset on one edge. Tiles
and spine logic use synchronous resets, because the kit has no scan flop
with an asynchronous reset.

What each reset alone does at the ports is in the interface description
(section Resets). Inside the block it comes down to this:

* A core reset clears the engines, the crossbar, the stations, the credit
  counts and the pending bits. Job control drops ``core_busy`` and
  ``core_ready``, so the ring nodes read idle and refuse ``START``. The ring
  keeps running and the job registers keep their values.
* A ring reset clears the ring stages, the ring nodes' handshake state and
  result copies, and the master's clear requests. The job registers have no
  reset, and the engines carry on with their copies.

No port takes a transfer while the logic behind it is in reset. The ready
and valid outputs of the rank ports and the ring's host ports, and ``irq``,
are gated by a port enable, which is the synchronizer's output ANDed with
one more copy of the pipeline's last flop. The synchronizer's output falls
with the pin, so the ports shut at once although the pipelined reset reaches
the logic a few cycles later. The copy rises on the same edge as the branch
resets, so the ports open only when the logic behind them has left reset.
The two domains may be released in either order.

There is no minimum pulse length. A pulse shorter than a clock cycle still
clears both synchronizer flops, and the synchronizer's output rises on the
second edge after the pin rises. The pipeline flops have no asynchronous
reset, so after a pulse that holds no clock edge the branch flops still hold
1 until that edge. The logic then sees its reset on the third and fourth
edges and leaves reset on the fourth, as after a longer pulse. The port enable's copy
rises with the branches, so the ports stay shut through the fourth edge in
either case.

A core reset can be shorter than a ``ring_clk`` period, so job control holds
``core_ready`` low after it until the ring node answers with ``ready_ack``,
a level that the node holds high while it sees ``core_ready`` low. Without
the answer the ring node could miss the reset and keep the last job's
counts. ``core_ready`` therefore returns one round trip through the two
domains' synchronizers after the engine has left reset.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - clock
     - frequency
     - period
     - use
   * - ``core_clk``
     - 800 MHz
     - 1.25 ns
     - rank ports, engines, crossbar, pending bits and ``irq``
   * - ``ring_clk``
     - 250 MHz
     - 4.0 ns
     - ring master, ring nodes and job registers, asynchronous to ``core_clk``
   * - both, shift mode
     - 100 MHz
     - 10 ns
     - scan shift with ``scan_en`` = 1

Timing is closed at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 35 ps setup and 10 ps hold uncertainty and 5% OCV.

Crossings
---------

Every crossing goes through ``nma_sync`` (two flops without reset) or is a
qualified copy whose enable comes from such a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - signal
     - direction
     - scheme
   * - ``start_req``
     - ring to core
     - ``nma_sync``
   * - ``core_busy``, ``core_ready``
     - core to ring
     - ``nma_sync``
   * - ``ready_ack``
     - ring to core
     - ``nma_sync``, a level that answers ``core_ready`` low
   * - job registers
     - ring to core
     - qualified. Copied by job control on the synchronized ``start_req``.
       Writes are refused from the ``START`` on, so the registers are stable.
   * - ``result_qualified``, ``result_groups``, ``result_unplaced``
     - core to ring
     - qualified. Copied by the ring node when the synchronized ``core_busy``
       falls. Job control holds them while ``core_busy`` is 0.
   * - pending bits
     - core to ring
     - ``nma_sync`` per bit for ``PENDING`` reads, as the bits are independent
   * - clear request
     - ring to core
     - ``nma_sync``, a level per tile held by the master until acknowledged
   * - clear acknowledge
     - core to ring
     - ``nma_sync``, a level per tile
   * - ``core_rst_n``, ``ring_rst_n``
     - pin to domain
     - ``nma_reset_sync`` and the reset pipeline

The pending bits use a four-phase handshake per tile. A ``CLEAR`` raises the
tile's clear request in the master. The core side clears the pending bit in
the first cycle in which it sees the request, and raises the acknowledge one
cycle later, so each request clears the bit once. A job that finishes in that
cycle wins. The master drops the request when it sees the acknowledge, and
the core drops the acknowledge when it sees the request low. A ``CLEAR`` that
arrives while the tile's handshake is still running (the request up, or the
acknowledge not yet seen low) is absorbed, because the bit has been cleared
or is about to be. Starting a second handshake could clear a completion that
came after the first ``CLEAR``.

Note that ``PENDING`` reads the synchronized bits. A ``PENDING`` read sent
right behind a ``CLEAR`` can still return the bit as set, for about six
``ring_clk`` cycles and three ``core_clk`` cycles after the ``CLEAR``'s last
word, while the clear crosses to the core and the bit crosses back.

Clock gating
------------

Clock gates are ICG cells (``ICGx1_ASAP7_75t_R`` and its larger drives)
behind ``nma_clock_gate``. Each gate has its test enable on ``scan_en``, so
all flops are clocked during shift. We gate groups of flops that share an
enable and are idle for long stretches, such as the job register copies, the
FIFO entries, the stations' wide response and write registers, and the
engine's datapath between jobs.

Scan
----

The design has full scan with mux-D scan flops. Every flop is on a chain
except the first stage of each ``nma_sync``, which may go metastable, and the
two flops of each ``nma_reset_sync``, which have asynchronous resets and no
scan version in the kit. In ``test_mode`` the reset pins drive the resets
directly, so the tester controls them. Each chain lies in one clock domain
and has at most 1,000 flops, so a load takes at most 10 us at 100 MHz.

.. list-table:: Scan ports
   :header-rows: 1
   :widths: 20 30 50

   * - ``scan_in``, ``scan_out`` bits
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

A tile's ring domain (about 620 flops, mostly the job registers) fits in one
chain. The first synthesis gave a tile about 9,800 flops, so eleven core
chains of at most 1,000 flops hold its core domain with room to spare. The
spine's core domain has about 9,700 flops in its rank skid buffers, FIFOs,
crossbar output registers and stations, under 900 a chain over eleven chains.
The tile declares its twelve scan ports in the RTL, and the chains are
stitched after placement. Once the tile's clock tree is built, each chain
is ordered again so that the flops on one leaf net follow each other, since
a link between two branches of the tree keeps little common clock path and
needs hold buffers in shift mode. The chains keep their flops and lengths.

SRAM
====

Each SRAM is the kit's ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits,
8.36 x 33.6 um, pins on one long edge in M4) behind the wrapper
``nma_sram_1r1w_128x64``. The wrapper drives both macro clocks from one clock
and sets the write mask to all ones.

The macro takes a read address on a rising edge and returns the word 218 ps
later. The data is valid for that one cycle only, so the reader must register
it or use it in that cycle. A read and a write of the same address on the
same edge return the old word. Setup and hold at the inputs are 50 ps. The
kit has only a typical view of the macro, which is also used at SS and FF, so
any figure that rests on it (macro timing at the slow and fast corners,
macro power and the IR drop) is an estimate.

Floorplan
=========

Tile floorplan
--------------

The tile is 153.792 x 155.520 um (356 x 0.432 by 72 x 2.16) and is placed
at 53% utilization (cells, tap cells and macros over the core area). Its width
is a multiple of 0.432 um, the least common multiple of the 0.054 um site and
the 0.036 and 0.048 um pitches of M1 to M5. Its height is a multiple of
2.16 um, which is eight rows of 0.27 um and a whole number of M2 to M5
pitches. The even row count keeps the row orientation of the MX and R180
copies, and the track offsets of the pin layers are chosen so that a pin on a
track of the R0 copy is on a track of each mirrored copy. The outline is
derived from the synthesized netlist under `Tile area`_. The core is inset by
0.864 um at the sides and 1.08 um at the bottom and top, so it is
152.064 x 153.36 um.

In the tile's view (R0, the south-west copy) the spine is to the east and the
channel to the north. The floorplan places the macros and the pins, and the
placer puts the logic between them:

.. code-block:: text

            north: channel to the NW tile
      +--------------------------------------------------+
      |                                                  |
      |                                                  | ring and
      |     +------+    +------+                         | test pins
      |     |K    S|    |K    S|                         |
      |     |bank 2|    |bank 3|                         |
      |     +------+    +------+                         |
      |                             +--+          +--+   * core_clk, ring_clk
      |     +------+    +------+    |L |          | L|   |
      |     |K    S|    |K    S|    |  | unpacker |  |   |
      |     |bank 0|    |bank 1|    +--+          +--+   | port
      |     +------+    +------+    +--+          +--+   | band
      |                             |L |          | L|   |
      |                             |  |          |  |   |
      +--------------------------------------------------+
      west                                     east: spine

The twelve macros stand in six columns, which leave 152.064 - 6 x 8.36 =
101.9 um of the width to the strips between them. The five strips share it,
the one between the line-buffer columns taking a third more than the others,
so a strip is 101.9 / 5.33 = 19.1 um wide and the middle one 25.4 um.

The four banks fill the west half in two columns of two. Each bank's key
macro (K, pins west) and sum macro (S, pins east) stand back to back, with the
bank logic on both pin edges, so the add-and-select loop closes beside the
sum macro. The bank rows start at y = 29.7 and 92.1 um, which splits the
86.2 um of height that the macros leave into three gaps of 28.7 um.

The line buffer's four macros stand in two columns in the east half, from
the south edge of the core up to y = 87.8 um, with their pins facing each
other across the unpacker. The east column backs onto the strip of the port
band. A gap of 19.44 um between the lower and upper macro of each column lets
the response bus run west from the band. The macros block M1 to M4, so no
bus is planned across them.

All pins are on the east edge, on M4. The core-domain band at the south end
holds the 492 pins of the response, request, credit, acknowledge, ``job_done``
and ``core_rst_n`` ports, in data-flow order from the bottom with the
responses first. At one pin every three M4 tracks (0.144 um), so that two
tracks pass between neighbours, it runs from y = 2.1 to 72.8 um, up to the
clocks. At two tracks' pitch the band took only the south third of the
edge, and the tile's detailed route left most of its violations in that
corner ("Tile route, runs 11 and 12"). ``core_clk`` and ``ring_clk``
sit in the middle of the edge (y = 77.8 and 80.2 um), where the top's tree
taps, and the 67 ring and test pins are spread at 0.96 um from y = 87.1 to
150.5 um. With the clocks the tile has 561 signal pins (308 in, 253 out).
Because the band is at the end away from the channel, the near tiles' bands
face the crossbar at the south end of the spine, and only the far tiles'
buses pass the keep-out (design review R14).

Top floorplan
-------------

The top is 377.568 x 354.240 um. The four tiles sit in a 2x2 arrangement
mirrored about a north-south spine and an east-west channel: SW R0, SE MY,
NW MX and NE R180. One tile abstract serves all four.

.. code-block:: text

      north edge: ring, ring_clk, ring_rst_n, irq and test pins
      +-----------------+----------+-----------------+
      | NW (MX)    band | ring     | band   NE (R180)|
      |                 | master   |                 |
      |                 | stations |                 |
      +-----------------+          +-----------------+
      |     channel                       channel    |
      +-----------------+          +-----------------+
      |                 | keep-out |                 |
      | SW (R0)         |          |          SE (MY)|
      |                 | crossbar |                 |
      |            band | stations | band            |
      +-----------------+----------+-----------------+
      | south strip: rank input and output registers |
      +----------------------------------------------+
      south edge: ranks 0 and 1 | core_clk | ranks 2 and 3

.. list-table:: Top outline
   :header-rows: 1
   :widths: 30 30 40

   * - item
     - size (um)
     - derivation
   * - tile
     - 153.792 x 155.520
     - 356 x 0.432, 72 x 2.16 (`Tile area`_)
   * - spine
     - 69.984 wide
     - 162 x 0.432; at 60.048 the global route overflowed at the spine's
       south corners ("Top: routing, run 3, and the spine's width")
   * - channel
     - 10.80 high
     - 5 x 2.16, within the 12 um allowed
   * - south strip
     - 30.24 high
     - 14 x 2.16
   * - die width
     - 377.568
     - 2 x 153.792 + 69.984
   * - die height
     - 354.240
     - 30.24 + 2 x 155.52 + 10.80 + 2.16 at the north edge
   * - die area
     - 133,750 um2
     - 377.568 x 354.240, of which the tiles take 4 x 23,917.7 = 95,671 um2

The tiles' lower left corners are at (0, 30.24) for SW, (223.776, 30.24) for
SE, (0, 196.56) for NW and (223.776, 196.56) for NE, and the channel runs from
y = 185.76 to 196.56 um. The core stops 2.16 um short of the south and north
edges. The spine, the channel beside it and the south strip offer about
69.984 x 321.84 + 2 x 153.792 x 10.80 + 377.568 x 28.08 - 400 = 36,050 um2
of rows for the spine's logic. Its 4,508 um2 of cells at synthesis, about
5,200 um2 with scan flops, fill 14% of that, so the spine's width comes from
the keep-out and its two lanes (20 + 2 x 20 um) rather than from its area, and its last 10 um from the routing at its south
end.

The strip along the south edge holds the rank input and output registers, with
the rank pins spread along the whole edge (ranks 0 and 1 west, 2 and 3 east)
and ``core_clk`` and ``core_rst_n`` at the spine. The crossbar sits at the
south end of the spine and the ring master, the pending bits and ``irq`` at
the north end. The ring, ``irq`` and test pins are on the north edge.

The keep-out for the chip's thermal and process monitor is 20 x 20 um with no
cells or routing on M1 to M7. It sits on the spine 30 um south of the die's
center, so it is centered on (188.784, 147.12) um and spans x 178.8 to
198.8 um and y 137.1 to 157.1 um. That leaves two lanes of
(69.984 - 20) / 2 = 24.99 um between the keep-out and the tiles. The far
tiles' buses (about 490 wires a side) and the clock trunk pass through them.
The trial global route used 34% of each lane's vertical tracks on M3, M5
and M7 (43% and 42% with the 60 um spine).

Tiles route on M1 to M5 and the top up to M7, with the H-tree on M6 and M7.
M8 and M9 carry power. The rank pins are spread on M3, M5 and M7. Each rank
has a quarter of the south edge, (188.784 - 2) / 2 = 93.4 um wide, beside a
4 um gap at the spine's center line for ``core_clk`` and ``core_rst_n``. Its
465 pins are set 0.564 um apart on each of the three layers
(0.95 x 3 x 92.4 / 465 = 0.566, rounded down to 0.004 um), so that they fill
the quarter instead of bunching next to their registers.

Clock plan
==========

``core_clk`` is distributed by a scripted, buffered H-tree. The script places
buffers at computed points from the south clock pin up the spine, with a jog
around the keep-out, to the center of the tile array. There the tree splits
into an H whose vertical arms run inside the spine beside the tiles'
spine-facing edges, with one tap at each tile's clock pin. With the outline
above, the center is at (188.8, 191.2) um in the middle of the channel, and
the taps are at x 153.8 and 223.8 um, y 108.0 and 274.3 um (the tile's pin at
y = 77.8 um, mirrored for the north tiles). Each branch from the center to a
tap is 35.0 + 83.1 = 118.1 um long. The trunk runs 191.2 um from the pin at
x = 188.8 um to the center, and the keep-out lies on its line.

The spine's loads hang on the tree as taps. The four station branches hang on
the arms, and each also carries the core reset's branch flop for its tile, so
that ``core_rst_n`` leaves the spine with the tile's own port-register timing.
The south strip, the crossbar and the interrupt unit hang on a source buffer
of their own beside the center buffer, so that the bar drives only the arms
and the tile taps. On ``ring_clk`` the ring master side hangs on the trunk at
the north, and the ring reset's branch flops for the south tiles on a branch
of their own, fed by a source buffer beside the ring H's center so that the
trunk carries no long leg to the south. Dummy loads balance the arms so that
the four tile taps arrive within 20 ps at SS. Each station's branch is padded to the tile's
pin arrival plus the tile's mean clock latency at its port registers (the
registers within six cells of a core port), which the tile's Liberty view
carries at each corner, and matched within 10 ps at FF. The tile's tree is off the common path
of each boundary path, so only this balance keeps the boundary within skew
and hold (design review R12).

Inside the tile, clock tree synthesis builds the tree from the tile's clock
pin. Each branch may hand up to 90% of its sinks to one of its halves, in
place of the tree builder's 60%, because the tile's flops gather in the port
band and in strips beside the macro columns. That narrowed the flops' spread
at global route from 102.8 to 72.8 ps at SS, though the west strip's leaves
still hang on buffers in the middle of the tile (design review R41). The tree builder balances each clock gate's registers only among
themselves, so the flow then moves whole groups, a clock gate's registers or
an ungated leaf buffer's, towards the mean of all flops at SS: a late group
takes its clock from the net ahead of its driving buffer, and an early one
gets delay buffers in front of its gate or leaf buffer. A late group keeps
its net when a macro lies between it and the earlier buffer, because no
horizontal wire below M5 crosses an SRAM and the route would go round it. The SRAM clocks come from an early branch about 50 ps ahead of the
flops. That covers the macros' 50 ps input hold without buffers on about 960
macro inputs a tile, and gives the read data 50 ps more to reach stage 2
(design review R13).

``ring_clk`` enters at the north edge and is built by clock tree synthesis to
the ring master and each tile's ``ring_clk`` pin, to the same skew target. At
4 ns the ring hops have ample setup margin, and hold is checked as for
``core_clk``.

.. list-table:: Clock targets
   :header-rows: 1
   :widths: 50 50

   * - target
     - value
   * - arrival spread across the four tile taps
     - at most 20 ps at SS
   * - insertion delay to any flop
     - at most 600 ps, the latest ``core_clk`` arrival at any flop at SS in
       flat timing
   * - skew across the hierarchy
     - at most 100 ps at SS and FF: the spread of ``core_clk`` arrival over
       every flop of the four tiles and the spine in flat timing, SRAM clock
       pins reported beside it and not counted; the tile's own flops take at
       most 60 ps of it at SS, and the spine's registers the rest, within
       20 ps either side of the tiles' range
   * - hold on every tile-to-spine and spine-to-tile path
     - met at SS and FF with 5% OCV
   * - hold buffers
     - under 8% of cell area at each level

Power plan
==========

The tile grid has M1 rails along the rows and M2 and M5 straps over the whole
tile, macros included. Its M5 straps are its supply pins. The core grid keeps
1 um clear of the macros' pin edges but only 0.3 um of their top and bottom
edges, so that the first row beside a macro gets via stacks to M5 on its own
rail instead of being fed along the rail from beyond the macro's ends. The top adds M5 in
the spine, M6 and M7 straps that reach the tiles' M5 pins, and an M8 and M9
mesh fed at the chip's bumps. The bumps are modelled as 16 um pads at 50 um
per rail, about 7 x 7 of each rail over the die, with the source points
spread over each pad's footprint on the straps (design review R11).

The static drop limit of 3% per rail is shared as 0.75% in the tile and 2.25%
at the top, because the two levels' drops add. At the nominal 0.7 V that is
5.25 mV and 15.75 mV. The tile gets the larger share than its size suggests
because its M1 to M5 grid competes with its own signal routing, while the
top's M8 and M9 mesh has room for more straps.

Each SRAM counts 1.5 mW at full activity, 18 mW a tile and 72 mW for the 48
macros. The kit's Liberty gives 4.43 mW, from 1.345 pJ on each edge of each of
the two clock pins (4 x 1.345 pJ x 0.8 GHz = 4.30 mW) plus 0.13 mW of
leakage. The flow and sign-off therefore read a run-time copy of the macro's
Liberty, made by ``scripts/scale_macro_liberty.py``, with the clock-pin
energies scaled to 0.428 pJ so that a macro at full activity draws 1.5 mW, and
the timing unchanged (design review R10). All power and IR figures are
estimates.

Sizes and margins
=================

Tile area
---------

The outline is sized from the synthesized netlist by the floorplan step,
which counts the cells after it has removed the synthesis buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - cells
     - 7,987 um2, including 9,766 flops
   * - scan flops
     - 9,766 x (1.35 - 1.08) x 0.27 = 712 um2 more
   * - tap cells
     - 2%, so 1.02 x (7,987 + 712) = 8,873 um2
   * - macros
     - 12 x 8.36 x 33.6 = 3,371 um2
   * - core area at 53%
     - (8,873 + 3,371) / 0.53 = 23,102 um2, a square of 152.0 um
   * - outline
     - 152.0 + 2 x 0.864 rounded up to 356 x 0.432 = 153.792 um, and
       152.0 + 2 x 1.08 rounded up to 72 x 2.16 = 155.520 um, 23,918 um2
   * - core
     - 152.064 x 153.36 = 23,321 um2
   * - placed
     - 12,469 um2 of cells, taps and macros, 53.5%

The plan estimated 26,000 cells and 4,300 um2 of cells, which gave an outline
of 120.096 x 120.96 um. The synthesized tile has 2.6 times the cells and about
twice the cell area, because the registers that the design needs outnumber
the flops that the estimate assumed (`Sizing`_). Each further 1,000 um2 of
cells adds about 1.02 x 1,000 / 0.53 / (2 x 152.0) = 6.3 um to the side of
the tile and 12.7 um to the width and height of the top.

Four tiles and the spine come to 4 x 67,714 + 28,165 = 299,021 cells at
first synthesis.

Pins
----

.. list-table:: One rank port
   :header-rows: 1
   :widths: 40 60

   * - channel
     - pins
   * - request
     - 1 + 1 + 1 + 32 + 9 + 128 + 16 = 188
   * - read response
     - 1 + 1 + 9 + 256 = 267
   * - write acknowledge
     - 1 + 9 = 10
   * - rank port
     - 465

The south edge carries 4 x 465 = 1,860 rank pins plus ``core_clk`` and
``core_rst_n``.

Bandwidth
---------

A rank port carries one 32-byte response a cycle, 32 B x 800 MHz =
25.6 GB/s, which matches a DDR5-6400 subchannel (4 bytes at 6,400 MT/s). A
tile scanning 17-bit values at six a cycle reads 102 bits, 12.75 bytes a
cycle (10.2 GB/s). At 32-bit values it reads 24 bytes a cycle (19.2 GB/s),
75% of its rank port.

Line buffer coverage
--------------------

A slot is held from the read request until the unpacker releases the line, so
the slots bound the round trip that a stream can cover at a given rate.

.. list-table::
   :header-rows: 1
   :widths: 36 16 20 28

   * - case
     - slots
     - lines a cycle
     - round trip covered
   * - scan, 32-bit values
     - 128
     - 0.75
     - 171 cycles, 213 ns
   * - scan, 17-bit values
     - 128
     - 0.40
     - 321 cycles, 402 ns
   * - aggregate, 32-bit streams
     - 64 each
     - 0.25 each
     - 256 cycles, 320 ns

4 KB in flight (128 x 32 bytes) covers the read latency of the controllers
with room for bank conflicts. The shortest cover is 171 cycles, at 32-bit
scan values, and about 12 cycles of any round trip are spent inside the block
(the request path, the 5-cycle response path and the window).

Credit loop depth
-----------------

A credit returns 7 cycles after it is spent (`Pipeline and latency`_). The
8 read credits therefore let a tile send a read every cycle, with one to
spare, and the spine must not lengthen the loop beyond 8 cycles. A scan job
at six lanes reads at most 0.75 lines a cycle. The 2 write credits give at
most 2 writes in 7 cycles, one every 3.5 cycles. A scan job needs one every
21.3 cycles (12.8 at ten lanes). The flush gives at most one record every
4 cycles, so the write credits never hold it up, and a flush of 512 records
takes about 2,050 cycles, which is small against the rows that filled the
table.

Tile port budgets
-----------------

Each core port is a register on the tile side and a station register on the
spine side, so each boundary path spans one ``core_clk`` cycle that is split
between the route inside the tile and the route to the station. The tile's
functional constraints set the split as external delays, counted from the
clock's arrival at the tile's registers, and flat timing across both levels
must confirm it. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output carries 6 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 8 14 19 19

   * - ports
     - dir
     - clock
     - max delay (ps)
     - min delay (ps)
   * - ``rsp_valid``, ``rsp_slot``, ``rsp_data``, ``rd_credit``,
       ``wr_credit``, ``wack_count``
     - in
     - ``core_clk``
     - 500
     - 15
   * - ``rd_req_*``, ``wr_req_*``, ``job_done``
     - out
     - ``core_clk``
     - 500
     - -15
   * - ``core_rst_n``
     - in
     - ``core_clk``
     - 300
     - 15
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``,
       ``ring_out_ready``, ``tile_id``
     - in
     - ``ring_clk``
     - 2,000
     - 15
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_first``,
       ``ring_out_data``
     - out
     - ``ring_clk``
     - 2,000
     - -15
   * - ``ring_rst_n``
     - in
     - ``ring_clk``
     - 1,000
     - 15
   * - ``scan_in``
     - in
     - the chain's own clock
     - 2,000
     - 15
   * - ``scan_out``
     - out
     - the chain's own clock
     - 2,000
     - -15

The outside of a core port needs about 170 ps of its 500 ps at SS: 60 ps of
the station's clock to output, 80 ps for up to 30 um of wire with one buffer,
and 30 ps for the station branch's mismatch to the tile's insertion delay.
The inside gets 1,250 - 500 - 35 = 715 ps for one buffer and the wire to the
port register. The response inputs take about 650 ps from the pin to their
registers in the tile's placed timing view, because those registers sit by
the line buffer. For hold, an input changes no earlier than 15 ps after the
edge (the station's 25 ps clock to output at FF less 10 ps of branch
mismatch), and an output is given the station's hold time plus the mismatch,
less the wire, which comes to -15 ps.

The last flop of the core reset pipeline sits at the tile and the reset fans
out to every core flop inside, so ``core_rst_n`` leaves 1,250 - 300 - 35 =
915 ps to the inside. Ring ports connect to the next node, another tile or
the ring master up to about 150 um away, and half the 4 ns period is given to
the outside. ``tile_id`` is tied at the top. The shift mode keeps the same
delays against 10 ns clocks and times each chain's scan ports on that
chain's own clock, which puts the ring chains (tile chain 11, and top ports
11, 23, 35, 47 and 59) on ``ring_clk`` and the others on ``core_clk``.

Sizing
======

``LANES`` sets part of the tile's size. Eight lanes were planned and 6 to 10
are allowed, chosen from the first synthesis of both levels so that four
tiles and the spine come nearest 120,000 cells. Scan throughput scales with
it. The counts below are from that synthesis (run record "Sizing").

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - planned
     - LANES = 8
     - LANES = 6
   * - ``nma_tile`` cells
     - 26,000
     - 72,435
     - 67,714
   * - ``nma_tile`` flops
     - about 3,700
     - 10,237
     - 9,837
   * - ``nma_tile`` cell area, macros aside (um2)
     - 4,300
     - 8,970
     - 8,430
   * - ``nma_top`` spine cells
     - 16,000
     - 28,165
     - 28,165
   * - four tiles and the spine
     - 120,000
     - 318,000
     - 299,000

Every allowed value is far above the estimate, because the registers that the
design needs (unpacker windows, pairing buffers, job-register copies, the
aggregator's valid bits, queues and forwarding registers) outnumber the flops
that it assumed, and the aggregator alone is about 32,000 cells. Six lanes
come nearest, so ``LANES`` is 6. A tile then scans 6 values a cycle, and the
aggregate rate stays at 2 rows a cycle.

The planned size is therefore corrected to the first synthesis: about 68,000
cells a tile at ``LANES`` = 6, about 28,000 in the spine, and about 299,000
for the block. Nothing was added or cut to approach the estimate. The tile's
flops fall into its units as below (synthesis of the frozen RTL, 9,766 flops
and 67,775 cells; the spine has 9,788 flops).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - tile unit
     - flops
     - share
   * - ``u_aggregator`` (4 banks, queues, forwarding)
     - 4,489
     - 46%
   * - ``u_scan_path`` (line buffer, unpacker windows, lanes, bit-vector writer)
     - 3,300
     - 34%
   * - ``u_ring_node``
     - 629
     - 6%
   * - ``u_job_control``
     - 533
     - 5%
   * - ``u_request_gen``
     - 313
     - 3%
   * - port registers
     - 270
     - 3%
   * - ``u_write_port``
     - 232
     - 2%

The tile has about 6.9 cells a flop, so its count follows the registers that
the units above must hold.
