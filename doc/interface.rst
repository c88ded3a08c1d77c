=======================================
ZigzagHeron-NMA ports and registers
=======================================

ZigzagHeron-NMA is reached through four rank ports, which carry column reads and
result writes to the module's DRAM, and a 16-bit ring, over which the host loads
each tile's job registers, starts jobs and reads their status. This page gives
everything that can be seen at those ports, in enough detail to verify the
block from it. Clocks, reset sequencing and timing budgets are in the
specification, and the rank controllers' obligations are in the integration
notes.

The block has two clocks. ``core_clk`` (800 MHz) runs the rank ports, the
tiles' engines and ``irq``. ``ring_clk`` (250 MHz) runs the ring. The two are
asynchronous.

Top-level ports
===============

Rank ports
----------

There are four identical rank ports, ``rk0_`` to ``rk3_``. Ranks 0 and 1 are
the two ranks of subchannel A and ranks 2 and 3 those of subchannel B. All rank
signals are sampled and driven on the rising edge of ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - bits
     - meaning
   * - ``rkN_req_valid``
     - out
     - 1
     - a request is offered
   * - ``rkN_req_ready``
     - in
     - 1
     - the controller takes the request in this cycle
   * - ``rkN_req_write``
     - out
     - 1
     - 1 for a 16-byte write, 0 for a 32-byte read
   * - ``rkN_req_addr``
     - out
     - 32
     - address in 16-byte units; always even for a read
   * - ``rkN_req_tag``
     - out
     - 9
     - ``{tile, slot}`` for a read, ``{tile, sequence}`` for a write
   * - ``rkN_req_wdata``
     - out
     - 128
     - write data, byte ``i`` in bits ``8i+7:8i``
   * - ``rkN_req_wmask``
     - out
     - 16
     - byte enables of a write, bit ``i`` for byte ``i``
   * - ``rkN_rsp_valid``
     - in
     - 1
     - a read response is offered
   * - ``rkN_rsp_ready``
     - out
     - 1
     - the block takes the response in this cycle
   * - ``rkN_rsp_tag``
     - in
     - 9
     - the tag of the read that this answers
   * - ``rkN_rsp_data``
     - in
     - 256
     - 32 bytes, the lower address in bits 127:0
   * - ``rkN_wack_valid``
     - in
     - 1
     - one write has completed; always accepted
   * - ``rkN_wack_tag``
     - in
     - 9
     - the tag of the write that completed

A transfer happens on a rising edge where valid and ready are both high. The
block never lowers ``rkN_req_valid`` or changes the request fields while a
request waits for ``rkN_req_ready``. ``rkN_req_wdata`` and ``rkN_req_wmask``
are 0 on reads.

Every read gets exactly one response and every write exactly one
acknowledge, on the port that took the request. Responses and acknowledges may
return in any order and after any delay, and the block keeps no table of
outstanding requests. The tag's two upper bits name the requesting tile
(``tile_id``, below) and route the answer back to it. For a read the lower
seven bits name the line-buffer slot that waits for the data. For a write they
are the tile's write count modulo 128 and carry no meaning for the block.

A tile reads its columns in 32-byte lines (one response beat) and writes its
results in 16-byte words with a byte mask. The block offers at most one request
per rank per cycle and takes at most one response per rank per cycle.

Clock, reset and interrupt
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - bits
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 800 MHz, south edge at the spine
   * - ``core_rst_n``
     - in
     - 1
     - active low, asynchronous assertion, for the ``core_clk`` domain
   * - ``ring_clk``
     - in
     - 1
     - 250 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - active low, asynchronous assertion, for the ``ring_clk`` domain
   * - ``irq``
     - out
     - 1
     - level, ``core_clk`` domain, high while any tile's pending bit is set

Ring ports
----------

The ring ports run on ``ring_clk``. Each word is a 16-bit data field and a
``first`` mark, which is high on the first word of a message and low on the
others. The block holds ``ring_out_valid``, ``ring_out_first`` and
``ring_out_data`` until ``ring_out_ready`` takes the word, except in a ring
reset.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - bits
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - the host offers a word
   * - ``ring_in_ready``
     - out
     - 1
     - the block takes the word in this cycle
   * - ``ring_in_first``
     - in
     - 1
     - the word is a message header
   * - ``ring_in_data``
     - in
     - 16
     - the word
   * - ``ring_out_valid``
     - out
     - 1
     - the block offers a word
   * - ``ring_out_ready``
     - in
     - 1
     - the host takes the word in this cycle
   * - ``ring_out_first``
     - out
     - 1
     - the word is a message header (0 while ``ring_out_valid`` is 0)
   * - ``ring_out_data``
     - out
     - 16
     - the word

Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - bits
     - meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable of every scan chain, and test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - 1 makes the reset pins drive the logic's resets directly, bypassing the synchronizers
   * - ``scan_in``
     - in
     - 60
     - chain inputs, listed in the specification
   * - ``scan_out``
     - out
     - 60
     - chain outputs

In functional use ``scan_en`` and ``test_mode`` are held at 0 and ``scan_in``
is ignored.

Ring protocol
=============

Messages
--------

Every message is exactly three words: a header (``first`` = 1) and two data
words (``first`` = 0) that carry a 32-bit value, low half first. The host
writes messages into ``ring_in``. Each passes the ring master and the four
tiles in the order NW, SW, SE, NE, and comes back out of ``ring_out`` with the
addressed node's answer. Messages never overtake one another, so they leave in
the order in which they entered, and each node acts on them in that order.

.. list-table:: Header word
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 15
     - ``read``
     - 1 for a read, 0 for a write
   * - 14
     - ``done``
     - set by the addressed node; 0 on entry
   * - 13
     - ``refused``
     - set by the addressed node when it did not carry out the request; 0 on entry
   * - 12:10
     - ``node``
     - 0 to 3 for the tile of that ``tile_id``, 4 for the ring master
   * - 9:5
     - ``register``
     - register index within the node
   * - 4:0
     - ``tag``
     - the host's own, returned unchanged

A write stores the two data words into the register when the node accepts it.
The message returns with ``done`` = 1 and ``refused`` = 0, and its data
unchanged. When the node refuses it, the register keeps its value and the
message returns with ``done`` = 1 and ``refused`` = 1.

A read returns with ``done`` = 1 and the register's value in place of the two
data words, which the host may fill with anything.

A refused write returns its data unchanged, a refused read (of ``START``,
``CLEAR`` or an index that the node does not define) returns 0 with
``refused`` = 1, and a write to an index that the node does not define, such
as tile indices 24 to 31, is refused.

A message whose ``node`` field names no node (5 to 7) returns unchanged, with
``done`` = 0.

Framing
-------

Each node, and the host, takes a message only as three consecutive words that
begin with a header. A word with ``first`` = 0 that does not continue a
message is discarded. A header that arrives before the message in progress has
its three words ends that message, which no node then acts on. Words of it
that had already passed a node travel on and leave ``ring_out`` as a
fragment, which the host drops by the same rule. A write
takes effect only when its last data word has been taken, so a discarded
message changes no register. This lets the ring find its framing again after
a ring reset in the middle of a message, at the next header.

Example: the host writes ``0x0040`` into register 2 of tile 1 with tag 5 by
sending ``0x0445`` (first), ``0x0040``, ``0x0000``. The message returns as
``0x4445``, ``0x0040``, ``0x0000``.

Tile registers
--------------

Each tile has the registers below. All are 32 bits wide. Bits that a register
does not use read as 0 and are ignored on write. The job registers (0 to 18)
have no reset value and are not changed by either reset.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 64

   * - index
     - name
     - access
     - fields
   * - 0
     - ``KIND``
     - read, write
     - bit 0: 0 for a scan job, 1 for an aggregate job
   * - 1
     - ``ROWS``
     - read, write
     - bits 24:0: the job's row count. A write with any of bits 31:25 set is refused.
   * - 2
     - ``S0_ADDR``
     - read, write
     - first line of stream 0, in 16-byte units; bit 0 is stored as 0
   * - 3
     - ``S0_FORMAT``
     - read, write
     - bits 5:0: value width in bits, 1 to 32; bits 9:8: rank
   * - 4
     - ``S1_ADDR``
     - read, write
     - first line of stream 1, as ``S0_ADDR``
   * - 5
     - ``S1_FORMAT``
     - read, write
     - as ``S0_FORMAT``
   * - 6
     - ``RES_ADDR``
     - read, write
     - first result word, in 16-byte units
   * - 7
     - ``RES_FORMAT``
     - read, write
     - bits 3:0: first byte of the bit vector within its first word; bits 9:8: rank
   * - 8
     - ``PRED``
     - read, write
     - bit 0: range test on; bit 1: in-list test on
   * - 9
     - ``LO``
     - read, write
     - lower bound of the range, inclusive
   * - 10
     - ``HI``
     - read, write
     - upper bound of the range, inclusive
   * - 11 to 18
     - ``LIST0`` to ``LIST7``
     - read, write
     - the in-list constants
   * - 19
     - ``START``
     - write
     - any value starts the job
   * - 20
     - ``STATUS``
     - read
     - bit 0: ``busy``; bit 1: ``core_ready``
   * - 21
     - ``QUALIFIED``
     - read
     - bits 24:0: rows of the last job that passed the predicate
   * - 22
     - ``GROUPS``
     - read
     - bits 9:0: records written by the last job, 0 after a scan job
   * - 23
     - ``UNPLACED``
     - read
     - bits 24:0: qualifying rows of the last job that found no table entry, 0 after a scan job

Writes to indices 0 to 18 are refused while ``busy`` is 1. Reads of every
register are always carried out. Writes to 20 to 23, and reads of 19, are
refused.

``busy`` rises in the ring cycle in which a ``START`` write is accepted, so a
``STATUS`` read directly behind the start returns 1. It falls after the job
has ended, or when a core reset has aborted it. ``core_ready`` is 1 when the
tile's engine is out of reset and can take a job. ``QUALIFIED``, ``GROUPS``
and ``UNPLACED`` are copied from the engine when a job ends, and hold their
values while the next job runs. After a core reset they read 0 once the engine
is ready again.

A ``START`` write is refused when ``busy`` is 1, when ``core_ready`` is 0, or
when a stream that the job uses has a width of 0 or above 32. A scan job uses
stream 0, and an aggregate job uses both.

Ring master registers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 64

   * - index
     - name
     - access
     - fields
   * - 0
     - ``PENDING``
     - read
     - bits 3:0: the pending bit of each tile, bit ``t`` for ``tile_id`` ``t``
   * - 1
     - ``CLEAR``
     - write
     - a 1 in bit ``t`` clears tile ``t``'s pending bit
   * - 2
     - ``ID``
     - read
     - bits 7:0: ``LANES``; bits 15:8: 1, the register map's version

Other reads and writes of the master are refused.

Jobs
====

Columns
-------

A column is stored as a stream of values of ``w`` bits (1 to 32), packed
without gaps from bit 0 of its first line. Row ``r``'s value occupies stream
bits ``r*w`` to ``r*w + w - 1``, where bit ``b`` of the stream is bit
``b mod 256`` of line ``floor(b / 256)``, and line ``L`` is the 32-byte read
at address ``ADDR + 2L``. A value may span two lines. A job with ``ROWS`` = N
reads lines 0 to ``ceil(N*w / 256) - 1`` of each stream that it uses, each
exactly once, in ascending order within the stream, and addresses wrap modulo
2^32.

Predicate
---------

Each value is taken as an unsigned 32-bit number. With ``PRED`` bit 0 set, a
row passes the range test when ``LO <= v <= HI``. With bit 1 set, it passes the
in-list test when ``v`` equals any of ``LIST0`` to ``LIST7``. A row qualifies
when it passes every test that is on, so with ``PRED`` = 0 every row
qualifies.

Scan job
--------

A scan job tests stream 0 and writes one result bit per row, 1 for a
qualifying row. Bit ``k = 8*RES_FORMAT[3:0] + r`` of the result vector is row
``r``'s bit, where vector bit ``k`` is bit ``k mod 128`` of the word at
``RES_ADDR + floor(k / 128)``. The job writes every word that holds a row's
bit exactly once, on the rank that ``RES_FORMAT`` names. A word's byte mask
covers just the bytes that hold some row's bit, so the first word leaves out
the bytes below the first byte and the last word the bytes after the last
row. Bits for rows past N within the last byte are 0. Words are written in
ascending address order. A job with N = 0 reads and writes nothing.

Example: N = 20 and a first byte of 14 give one write at ``RES_ADDR`` with a
mask of ``0xC000`` and one at ``RES_ADDR + 1`` with a mask of ``0x0001``, in
which bits 7:4 are 0.

Aggregate job
-------------

An aggregate job reads key values from stream 0 and measure values from
stream 1, and groups the qualifying rows by key, where the predicate is applied
to the key. For each group it keeps the row count (25 bits) and the sum of the
measures (64 bits, modulo 2^64). The table holds 512 groups in four banks of
128. A key goes to bank ``key[1:0]``, so each bank holds at most 128 keys. The
keys of a bank are placed in the order in which they first appear among the
qualifying rows. A qualifying row whose key is not placed because its bank is
full is counted in ``UNPLACED`` and otherwise dropped.

When the rows are done, the job writes one 16-byte record per placed group to
``RES_ADDR``, ``RES_ADDR + 1``, and so on, with a full byte mask, on the rank
that ``RES_FORMAT`` names. ``RES_FORMAT[3:0]`` is not used.

.. list-table:: Aggregate record
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - 31:0
     - key
   * - 56:32
     - count
   * - 63:57
     - 0
   * - 127:64
     - sum of the measures

The order of the records is free. ``GROUPS`` gives their number, and the set
of records is exact.

Completion
----------

A job ends when it has read every line that it needs and has received an
acknowledge for every write that it made. The tile's pending bit is then set,
``irq`` rises one ``core_clk`` cycle later, and ``busy`` falls within four
``ring_clk`` cycles after that. The host clears the pending bit by a write to
the master's ``CLEAR``.

Resets
======

Each domain has its own reset, and either may be asserted alone at any time,
for any number of cycles of its clock, including in the middle of traffic.
Both resets are asserted asynchronously and released through synchronizers in
the spine. Each domain's logic leaves reset on the fourth rising edge of its
clock after the pin rises, for a pulse of any length, also one that holds no
rising clock edge. ``rkN_wack_valid`` is ignored up to the fourth rising edge
after the pin rises, and no other port takes a transfer on the first five. No
port takes a transfer while the logic behind it is in reset.

Core reset
----------

While ``core_rst_n`` is low, and until every part of the ``core_clk`` domain
has left reset, the block holds every ``rkN_req_valid`` and ``rkN_rsp_ready``
low and ignores ``rkN_wack_valid``. ``irq`` and all pending bits are 0.
Running jobs are aborted, the writes that they had started may or may not
reach the DRAM, and the rank controllers drop every response and acknowledge
that they still owe (integration notes). The job registers keep their values.

The ring keeps running. A tile whose engine is in reset reads ``busy`` = 0 and
``core_ready`` = 0 and refuses ``START``. A ``START`` that reaches the tile
before its ring node has seen the reset (up to about three cycles of each
clock after ``core_rst_n`` falls) can come back accepted, and its job is
aborted like a running one. ``core_ready`` returns to 1 once the engine has
left reset, has seen that no start is pending, and has had the ring node's
answer that it saw ``core_ready`` low. That answer takes one round trip
through the synchronizers of both domains, so the ring node sees every core
reset, however short, and a ring node held in ring reset holds its engine's
``core_ready`` at 0 too. Only then is a new ``START`` accepted. A job aborted
by the reset never resumes.

Ring reset
----------

While ``ring_rst_n`` is low, and until every ring node has left reset, the
block holds ``ring_in_ready`` and ``ring_out_valid`` low. Messages inside the
ring are lost, and a message that the host had half sent is discarded under
the framing rule. A ``CLEAR`` that had not yet reached the core domain is lost
too. The job registers keep their values and running jobs carry on, so their
reads and writes are unaffected, and their completion sets the pending bit and
``irq`` as usual. After a ring reset ``STATUS`` reads the engine's state,
``busy`` included, and ``QUALIFIED``, ``GROUPS`` and ``UNPLACED`` read 0 until
the next job ends. The counts of a job that ends while ``ring_rst_n`` is low,
or within eight ``ring_clk`` cycles after it rises, read 0 or that job's
values.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two ranks answer one tile in the same cycle
     - both are taken and delivered one cycle apart, in an order that the
       block chooses; the later one waits in its rank's input buffer.
       ``rkN_rsp_ready`` may be low while a response of that rank waits for
       its tile, which takes one response a cycle
   * - responses or acknowledges out of request order
     - allowed; each is matched by its tag
   * - the same key in consecutive rows, or in both rows of a cycle
     - both rows count, exactly as if the rows were taken one at a time
   * - ``START`` while ``busy``
     - refused; the running job is not affected
   * - job register write while ``busy``
     - refused; the running job sees its registers unchanged
   * - register read while ``busy``
     - carried out; ``QUALIFIED``, ``GROUPS`` and ``UNPLACED`` give the last
       finished job's values
   * - two messages to one register
     - applied in the order in which they entered the ring
   * - a ``PENDING`` read as ``irq`` rises
     - may still show the new bit as 0 for a few ``ring_clk`` cycles, since
       the pending bits reach the ring through a synchronizer
   * - a ``PENDING`` read directly behind a ``CLEAR``
     - may still show the cleared bit, since the clear reaches the
       ``core_clk`` domain through a synchronizer; a read issued at least
       eight ``ring_clk`` cycles and three ``core_clk`` cycles after the
       ``CLEAR`` returned shows it cleared
   * - a ``CLEAR`` of a tile while an earlier ``CLEAR`` of it is still on its
       way to the ``core_clk`` domain
     - taken as the same clear; the bit is cleared once
   * - a job finishes in the same cycle as a ``CLEAR`` of its own tile
     - a ``CLEAR`` clears the bit whenever it reaches the core domain, also a
       bit set by a later job, so a tile's ``CLEAR`` must enter the ring
       before the ``START`` of its next job
   * - one tile finishes between the host's ``PENDING`` read and its ``CLEAR`` of
       another tile
     - the pending bits are separate, so ``irq`` stays high for the first tile
   * - several tiles request one rank in the same cycle
     - granted round-robin, each tile's read queue and write queue being one
       requester; a request that waits for a rank is granted before any
       other requester of that rank is granted twice
   * - reads of two streams of one job
     - interleaved in an order that the block chooses; each stream in
       ascending order
   * - a core reset with reads outstanding
     - the controllers drop the responses; the next job's tags may repeat
       those of the old reads
   * - a ring reset in the middle of a message
     - the message is discarded; the ring takes the next message that starts
       with a header
