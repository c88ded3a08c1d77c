===========================
Tile and spine unit ports
===========================

This page fixes the ports between the units inside a tile and between a tile
and the spine, so that each unit can be written and tested on its own. The
block's own ports and registers are in the interface description. All
signals are active high unless their name ends in ``_n``. Resets inside tiles
and the spine are synchronous and active low (``rst_n``), already
synchronized and pipelined by the spine. ``scan_en`` goes to the test enable
of every clock gate.

Tile boundary (``nma_tile``)
============================

Every output of the tile comes straight from a flip-flop (its port register)
and every input goes straight into one (its input register), so that the
spine's stations see a whole cycle on each side.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - bits
     - meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     - the two clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     - synchronous resets from the spine
   * - ``tile_id``
     - in
     - 2
     - 0 to 3 for SW, SE, NW, NE; tied at the top
   * - ``rd_req_valid``
     - out
     - 1
     - a 32-byte read request; one credit is spent
   * - ``rd_req_rank``, ``rd_req_addr``, ``rd_req_slot``
     - out
     - 2, 32, 7
     - its rank, address (16-byte units) and line-buffer slot
   * - ``rd_credit``
     - in
     - 1
     - one read credit returns (8 after reset)
   * - ``wr_req_valid``
     - out
     - 1
     - a 16-byte write request; one credit is spent
   * - ``wr_req_rank``, ``wr_req_addr``, ``wr_req_data``, ``wr_req_mask``
     - out
     - 2, 32, 128, 16
     - its rank, address, data and byte mask
   * - ``wr_credit``
     - in
     - 1
     - one write credit returns (2 after reset)
   * - ``rsp_valid``, ``rsp_slot``, ``rsp_data``
     - in
     - 1, 7, 256
     - a read response for a slot; always taken
   * - ``wack_count``
     - in
     - 3
     - write acknowledges for this tile in this cycle, 0 to 4
   * - ``job_done``
     - out
     - 1
     - one-cycle pulse when a job ends (not when it is aborted)
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 
     - the tile's ring node, with ``valid``, ``ready``, ``first`` and 16-bit ``data``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - the tile's scan chains; ``scan_out`` is 0 in the RTL

Credits count the entries of the tile's read and write FIFOs in the crossbar.
A tile sends a request only while it holds a credit, and the crossbar returns
a credit when it passes the request on to a rank. Both sides reset their
counts with the core reset.

Ring node and engine
====================

The ring node (``nma_ring_node``) runs on ``ring_clk`` and holds the job
registers. The engine's job control (``nma_job_control``) runs on
``core_clk``. Each side synchronizes what it receives from the other with
``nma_sync``.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - signal
     - from
     - meaning
   * - ``job_*``
     - ring node
     - the job registers, stable while ``busy``
   * - ``start_req``
     - ring node
     - level; raised on an accepted ``START``
   * - ``core_busy``
     - job control
     - 1 from the start of a job until the job has ended and ``start_req`` is seen low
   * - ``core_ready``
     - job control
     - 0 in reset; 1 once ``start_req`` has been seen low and ``ready_ack``
       high after reset
   * - ``ready_ack``
     - ring node
     - level; 1 while the node sees ``core_ready`` low
   * - ``result_qualified``, ``result_groups``, ``result_unplaced``
     - job control
     - the counts of the current or last job; held while ``core_busy`` is 0

The job registers reach the engine as ``job_kind``, ``job_rows[24:0]``,
``job_s0_addr[31:0]``, ``job_s0_width[5:0]``, ``job_s0_rank[1:0]``, the same
for stream 1, ``job_res_addr[31:0]``, ``job_res_byte[3:0]``,
``job_res_rank[1:0]``, ``job_pred_mode[1:0]``, ``job_lo``, ``job_hi`` and
``job_list[255:0]`` (``LIST i`` in bits ``32i+31:32i``).

The handshake runs as follows. The ring node has three states. In ``IDLE`` it
accepts a ``START`` only when the synchronized ``core_ready`` is 1 and the
synchronized ``core_busy`` is 0, then raises ``start_req`` and enters
``REQUEST``. In ``REQUEST`` it drops ``start_req`` and enters ``RUN`` when it
sees ``core_busy``, or drops it and returns to ``IDLE`` when it sees
``core_ready`` low, which means that the engine went through a reset. In
``RUN`` it returns to ``IDLE`` when ``core_busy`` falls. ``STATUS.busy`` is 1
in ``REQUEST`` and ``RUN`` and whenever the synchronized ``core_busy`` is 1,
so it is right after a ring reset too. The node copies the three result counts
into its own registers when the synchronized ``core_busy`` falls.

On the engine side, a job starts when ``core_ready`` is 1, ``core_busy`` is 0
and the synchronized ``start_req`` is 1 while it was 0 at the last job's end or
since reset. Job control then copies the job registers into ``core_clk``
registers (the enable comes from the synchronizer, so this is a qualified
crossing), raises ``core_busy`` and gives the units a one-cycle ``start``.
``core_busy`` falls when the job has ended and ``start_req`` is seen low.
Because ``start_req`` stays high until the ring node has seen ``core_busy``,
neither side can miss the other, and a request left high across a core reset
is never taken as a new start. In the same way ``core_ready`` stays low after
a reset until the synchronized ``ready_ack`` is 1, so the ring node sees
every core reset and copies the counts of 0 when ``core_ready`` rises.

Aggregator (``nma_aggregator``)
===============================

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - ``core_clk`` and its reset
   * - ``clear``
     - in
     - 1
     - one-cycle pulse at job start; the table is empty and the counts 0 from the next cycle
   * - ``row_valid``
     - in
     - 2
     - rows offered; row 0 comes before row 1 in the column
   * - ``row_key``, ``row_measure``
     - in
     - 64, 64
     - row ``i`` in bits ``32i+31:32i``
   * - ``row_ready``
     - out
     - 1
     - the offered rows are taken in this cycle
   * - ``flush``
     - in
     - 1
     - one-cycle pulse after the last row was taken
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - out, in, out
     - 1, 1, 128
     - the flushed records, in the record format of the interface description
   * - ``flush_done``
     - out
     - 1
     - 1 from the cycle after the last record was taken until the next ``clear``
   * - ``groups``, ``unplaced``
     - out
     - 10, 25
     - records in the table and rows that found no entry

Line buffer, unpacker and lanes
===============================

The line buffer (``nma_line_buffer``) has 128 slots of 256 bits in four
macros. A scan job gives stream 0 all 128 slots. An aggregate job gives stream
0 slots 0 to 63 and stream 1 slots 64 to 127. Within its range each stream
uses its slots in turn, so line ``L`` of a stream lands in slot
``base + (L mod size)``, and the request generator and the unpacker both count
lines to find it.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - signal
     - from
     - meaning
   * - ``fill_valid``, ``fill_slot``, ``fill_data``
     - tile input register
     - a response written into its slot
   * - ``release``
     - unpacker
     - 2 bits, one per stream: the stream's oldest line is no longer needed and its slot is free
   * - ``bits_valid``, ``bits_count``, ``bits``
     - lanes
     - scan job: result bits of the next ``bits_count`` rows, row order from bit 0
   * - ``word_valid``, ``word_ready``, ``word_data``, ``word_mask``
     - bit-vector writer
     - the next 128-bit result word and its byte mask, in address order
   * - ``word_last``
     - bit-vector writer
     - marks the job's last result word
   * - ``row_valid``, ``row_key``, ``row_measure``, ``row_ready``
     - row pairing
     - aggregate job: the qualifying rows, to the aggregator
   * - ``rows_done``
     - unpacker side
     - 1 once every row of the job has been evaluated and handed on
   * - ``qualified``
     - lanes
     - the count of qualifying rows, 25 bits
