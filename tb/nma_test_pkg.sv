`timescale 1ns/1ps

// Run sequences of the nma_top testbench
package nma_test_pkg;
  import nma_model_pkg::*;
  import nma_bench_pkg::*;

  localparam real RING_PERIOD = 4.0;

  // port outputs sampled by the reset pulse checks, driven by nma_top_tb
  logic [3:0] rank_request_valid;
  logic [3:0] rank_response_ready;
  logic ring_input_ready;
  logic ring_output_valid;

  class nma_test;
    real core_period;
    int lanes;
    tile_registers registers [4];
    bit job_known [4][JOB_REGISTERS];
    bit tile_busy [4];
    bit tile_ready [4];
    bit [3:0] running;
    job_config plan [4];
    job_config started [4];
    scan_result expected_scan [4];
    aggregate_result expected_aggregate [4];
    bit [31:0] values [$];
    bit [31:0] key_set [$];
    int message_tag;
    bit [15:0] last_header;

    typedef struct {
      bit [15:0] header;
      bit [31:0] data;
      bit refused;
      bit done;
      bit zero;
    } message;

    message posted [$];

    function new(real period);
      core_period = period;
      lanes = 0;
      running = 0;
      message_tag = 0;
      last_header = 0;
      posted.delete();
      for (int t = 0; t < 4; t++) begin
        registers[t] = new;
        plan[t] = new;
        started[t] = new;
        tile_busy[t] = 0;
        tile_ready[t] = 0;
        for (int i = 0; i < JOB_REGISTERS; i++)
          job_known[t][i] = 0;
      end
    endfunction

    // ring host

    task host_collect(output bit [15:0] header_back, output bit [31:0] data_back);
      while (ring.received.size() == 0)
        @(posedge ring_clk);
      header_back = ring.received[0][15:0];
      data_back = ring.received[0][47:16];
      void'(ring.received.pop_front());
    endtask

    task host_wait_sent();
      while (ring.send_queue.size() > 0)
        @(posedge ring_clk);
    endtask

    // ring access

    task ring_post(bit read, int node, int index, bit [31:0] data, bit refused);
      message entry;
      entry.header = header(read, node, index, message_tag);
      entry.data = data;
      entry.done = node <= MASTER;
      entry.refused = entry.done && refused;
      entry.zero = read && (node == MASTER ? index > ID : index >= TILE_REGISTERS);
      message_tag = (message_tag + 1) % 32;
      posted.push_back(entry);
      ring.post(entry.header, data);
    endtask

    task ring_collect(output bit [31:0] value);
      message entry;
      bit [15:0] header_back;
      bit [31:0] data_back;
      host_collect(header_back, data_back);
      value = data_back;
      last_header = header_back;
      if (posted.size() == 0) begin
        fail($sformatf("ring returned header 0x%04h that nobody sent", header_back));
        return;
      end
      entry = posted.pop_front();
      if ((header_back & 16'h9FFF) != entry.header)
        fail($sformatf("ring returned header 0x%04h for 0x%04h", header_back, entry.header));
      if (header_back[HEADER_DONE] != entry.done)
        fail($sformatf("message 0x%04h returned with done = %0d", entry.header,
                       header_back[HEADER_DONE]));
      if (header_back[HEADER_REFUSED] != entry.refused)
        fail($sformatf("message 0x%04h returned with refused = %0d, expected %0d", entry.header,
                       header_back[HEADER_REFUSED], entry.refused));
      if ((!entry.header[HEADER_READ] && !entry.refused || !entry.done) && data_back != entry.data)
        fail($sformatf("message 0x%04h returned data 0x%08h, sent 0x%08h", entry.header,
                       data_back, entry.data));
      if (entry.zero && data_back != 0)
        fail($sformatf("refused read 0x%04h returned 0x%08h", entry.header, data_back));
    endtask

    task collect_all();
      bit [31:0] value;
      while (posted.size() > 0)
        ring_collect(value);
    endtask

    // tile registers
    task tile_post_write(int tile, int index, bit [31:0] value);
      bit refused;
      refused = registers[tile].write_refused(index, value, tile_busy[tile], tile_ready[tile]);
      ring_post(0, tile, index, value, refused);
      if (!refused) begin
        registers[tile].write(index, value);
        if (index < JOB_REGISTERS)
          job_known[tile][index] = 1;
        if (index == START)
          tile_busy[tile] = 1;
      end
    endtask

    task tile_write(int tile, int index, bit [31:0] value);
      bit [31:0] unused;
      tile_post_write(tile, index, value);
      ring_collect(unused);
    endtask

    task tile_read(int tile, int index, output bit [31:0] value);
      ring_post(1, tile, index, 0, registers[tile].read_refused(index));
      ring_collect(value);
    endtask

    task tile_expect(int tile, int index, bit [31:0] expected, string what);
      bit [31:0] value;
      bit [31:0] mask;
      tile_read(tile, index, value);
      mask = registers[tile].compare_mask(index);
      if ((value & mask) != (expected & mask))
        fail($sformatf("tile %0d %s (register %0d) reads 0x%08h, expected 0x%08h", tile, what,
                       index, value, expected));
    endtask

    task expect_status(int tile, bit busy, bit ready);
      tile_expect(tile, STATUS, status_value(busy, ready), "STATUS");
      tile_busy[tile] = busy;
      tile_ready[tile] = ready;
    endtask

    task expect_job_registers(int tile);
      for (int i = 0; i < JOB_REGISTERS; i++)
        if (job_known[tile][i])
          tile_expect(tile, i, registers[tile].job_register(i) & registers[tile].read_mask(i),
                      "job register");
    endtask

    // ring master
    task master_read(int index, output bit [31:0] value);
      ring_post(1, MASTER, index, 0, master_read_refused(index));
      ring_collect(value);
    endtask

    task master_write(int index, bit [31:0] value);
      bit [31:0] unused;
      ring_post(0, MASTER, index, value, master_write_refused(index));
      ring_collect(unused);
    endtask

    task expect_pending(bit [3:0] expected);
      bit [31:0] value;
      master_read(PENDING, value);
      if (value != {28'd0, expected})
        fail($sformatf("PENDING reads 0x%08h, expected 0x%01h", value, expected));
    endtask

    // PENDING reaches the ring through a synchronizer, so it can still read 0
    // for a few ring cycles after irq has risen.
    task wait_pending();
      bit [31:0] value;
      int polls;
      polls = 0;
      do begin
        master_read(PENDING, value);
        polls++;
      end while (value == 0 && polls < 10);
      if (value == 0)
        fail("PENDING reads 0 while irq is high");
    endtask

    task ring_cycles(int count);
      repeat (count) @(posedge ring_clk);
    endtask

    task core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    // column data and job settings

    function bit [31:0] width_mask(int width);
      return (width >= 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
    endfunction

    function void random_values(int rows, int width);
      values.delete();
      for (int i = 0; i < rows; i++)
        values.push_back($urandom & width_mask(width));
    endfunction

    // rows drawn evenly from key_set, at random or in turn
    function void key_values(int rows, bit in_turn);
      values.delete();
      for (int i = 0; i < rows; i++)
        values.push_back(in_turn ? key_set[i % key_set.size()]
                                 : key_set[$urandom_range(key_set.size() - 1)]);
    endfunction

    function void random_keys(int count, int width);
      bit [31:0] key;
      bit seen [bit [31:0]];
      key_set.delete();
      while (key_set.size() < count) begin
        key = $urandom & width_mask(width);
        if (!seen.exists(key)) begin
          seen[key] = 1;
          key_set.push_back(key);
        end
      end
    endfunction

    function void dense_keys(int count);
      key_set.delete();
      for (int i = 0; i < count; i++)
        key_set.push_back(i);
    endfunction

    function void bank_keys(int count, int bank);
      bit [31:0] key;
      bit seen [bit [31:0]];
      key_set.delete();
      while (key_set.size() < count) begin
        key = ($urandom & 32'hFFFF_FFFC) | 32'(bank);
        if (!seen.exists(key)) begin
          seen[key] = 1;
          key_set.push_back(key);
        end
      end
    endfunction

    // Rows in four blocks, each drawn at random from a few keys of one bank,
    // so that every bank's queue takes two rows a cycle in turn.
    function void bank_block_values(int tile, int block_rows, int keys_per_block);
      bit [31:0] column [$];
      for (int block = 0; block < 4; block++) begin
        bank_keys(keys_per_block, (tile + block) % 4);
        for (int i = 0; i < block_rows; i++)
          column.push_back(key_set[$urandom_range(key_set.size() - 1)]);
      end
      values = column;
    endfunction

    // In this design a key below 512 has its home entry at key[8:2] of bank
    // key[1:0]. We place one key in every other run of 2^level entries, so
    // that the flush meets each run with the run below it empty. The level
    // turns with tile, bank and job.
    function void sparse_keys(int tile, int job);
      int level;
      int size;
      key_set.delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        level = (job + tile + bank) % 7;
        size = 1 << level;
        for (int run = 1; run < BANK_ENTRIES / size; run += 2)
          key_set.push_back(32'(4 * (run * size + $urandom_range(size - 1)) + bank));
      end
    endfunction

    // Keys that differ in the same bits of key[8:2] and key[15:9] share
    // their home entry, so each group below forms one chain. The bank named
    // full also gets extra random keys, beyond its 128 entries.
    function void chain_keys(int chains, int links, int full_bank, int extra);
      bit [31:0] base;
      bit [31:0] key;
      bit seen [bit [31:0]];
      key_set.delete();
      for (int bank = 0; bank < BANKS; bank++)
        for (int chain = 0; chain < chains; chain++) begin
          base = ($urandom & 32'hFFFF_FFFC) | 32'(bank);
          for (int link = 0; link < links; link++) begin
            key = base ^ (32'(link) << 2) ^ (32'(link) << 9);
            if (!seen.exists(key)) begin
              seen[key] = 1;
              key_set.push_back(key);
            end
          end
        end
      for (int i = 0; i < extra; i++) begin
        key = ($urandom & 32'hFFFF_FFFC) | 32'(full_bank);
        if (!seen.exists(key)) begin
          seen[key] = 1;
          key_set.push_back(key);
        end
      end
    endfunction

    // A chain of links keys in one bank that share one home entry, then the
    // last of them in almost every row, so that each of its updates walks the
    // whole chain while the queue entries behind fill up to their row limit.
    // The odd row for the next bank keeps two updates a cycle coming.
    function void chain_tail_values(int bank, int links, int hot_rows);
      bit [31:0] base;
      bit [31:0] chain [$];
      values.delete();
      base = ($urandom & 32'hFFFF_FFFC) | 32'(bank);
      for (int link = 0; link < links; link++)
        chain.push_back(base ^ (32'(link) << 2) ^ (32'(link) << 9));
      bank_keys(4, (bank + 1) % 4);
      foreach (chain[i])
        values.push_back(chain[i]);
      for (int i = 0; i < hot_rows; i++)
        values.push_back(($urandom_range(7) == 0) ? key_set[$urandom_range(3)]
                                                  : chain[links - 1]);
    endfunction

    // list constants from key_set
    function void list_from_keys(job_config job);
      bit [31:0] pool [$];
      pool = key_set;
      pool.shuffle();
      for (int i = 0; i < 8; i++)
        job.list[i] = pool[i];
    endfunction

    function void store_values(int rank, bit [31:0] address, int width);
      store_column(dram[rank], address, width, values);
    endfunction

    // Range and list constants are drawn from the column, so that both tests
    // pass some rows and fail others.
    function void choose_predicate(job_config job, int mode, int width);
      bit [31:0] top;
      top = width_mask(width);
      job.pred = mode[1:0];
      job.lo = $urandom & (top >> 1);
      job.hi = job.lo + (top >> 1);
      for (int i = 0; i < 8; i++) begin
        if (i < 5 && values.size() > 0)
          job.list[i] = values[$urandom_range(values.size() - 1)];
        else
          job.list[i] = $urandom & top;
      end
    endfunction

    function job_config scan_config(int rows, int width, int rank, bit [31:0] address,
                                    int result_rank, bit [31:0] result_address,
                                    int first_byte);
      job_config job;
      job = new;
      job.kind = 0;
      job.rows = rows;
      job.s0_addr = address;
      job.s0_width = width;
      job.s0_rank = rank;
      job.s1_addr = $urandom;
      job.s1_width = 0;
      job.s1_rank = 2'($urandom);
      job.res_addr = result_address;
      job.res_byte = first_byte;
      job.res_rank = result_rank;
      job.pred = 0;
      job.lo = 0;
      job.hi = 32'hFFFF_FFFF;
      for (int i = 0; i < 8; i++)
        job.list[i] = $urandom;
      return job;
    endfunction

    function job_config aggregate_config(int rows, int key_width, int key_rank,
                                         bit [31:0] key_address, int measure_width,
                                         int measure_rank, bit [31:0] measure_address,
                                         int result_rank, bit [31:0] result_address);
      job_config job;
      job = scan_config(rows, key_width, key_rank, key_address, result_rank, result_address, 0);
      job.kind = 1;
      job.s1_addr = measure_address;
      job.s1_width = measure_width;
      job.s1_rank = measure_rank;
      job.res_byte = 4'($urandom);
      return job;
    endfunction

    // A scan job with its column stored and its predicate chosen.
    function job_config scan_job_with_data(int rows, int width, int rank,
                                           bit [31:0] address, int result_rank,
                                           bit [31:0] result_address, int first_byte,
                                           int mode);
      job_config job;
      job = scan_config(rows, width, rank, address, result_rank, result_address, first_byte);
      random_values(rows, width);
      store_values(rank, address, width);
      choose_predicate(job, mode, width);
      return job;
    endfunction

    // scan over twelve distinct values
    function job_config listed_scan_job(int rows, int width, int rank, bit [31:0] address,
                                        int result_rank, bit [31:0] result_address,
                                        int first_byte, int mode);
      job_config job;
      job = scan_config(rows, width, rank, address, result_rank, result_address, first_byte);
      random_keys(12, width);
      key_values(rows, 0);
      store_values(rank, address, width);
      choose_predicate(job, mode, width);
      list_from_keys(job);
      return job;
    endfunction

    // An aggregate job over key_set, with random measures.
    function job_config aggregate_job_with_data(int rows, int key_width, int key_rank,
                                                bit [31:0] key_address,
                                                int measure_width, int measure_rank,
                                                bit [31:0] measure_address,
                                                int result_rank,
                                                bit [31:0] result_address,
                                                bit in_turn, int mode);
      key_values(rows, in_turn);
      return aggregate_job_with_keys(key_width, key_rank, key_address, measure_width,
                                     measure_rank, measure_address, result_rank, result_address,
                                     mode);
    endfunction

    // An aggregate job over the keys in values, one row each, with random measures.
    function job_config aggregate_job_with_keys(int key_width, int key_rank,
                                                bit [31:0] key_address, int measure_width,
                                                int measure_rank, bit [31:0] measure_address,
                                                int result_rank, bit [31:0] result_address,
                                                int mode);
      job_config job;
      job = aggregate_config(values.size(), key_width, key_rank, key_address, measure_width,
                             measure_rank, measure_address, result_rank, result_address);
      store_values(key_rank, key_address, key_width);
      choose_predicate(job, mode, key_width);
      random_values(job.rows, measure_width);
      store_values(measure_rank, measure_address, measure_width);
      return job;
    endfunction

    // jobs

    // writes the registers of plan[t] that the tile does not hold yet
    task load_jobs(bit [3:0] tiles);
      for (int t = 0; t < 4; t++)
        if (tiles[t])
          for (int i = 0; i < JOB_REGISTERS; i++)
            if (!job_known[t][i]
                || registers[t].job_register(i) != plan[t].register_value(i))
              tile_post_write(t, i, plan[t].register_value(i));
      collect_all();
    endtask

    // Arms each scoreboard before its START is sent, since the tile may read
    // as soon as the message passes it.
    task post_starts(bit [3:0] tiles);
      job_config job;
      for (int t = 0; t < 4; t++) begin
        if (!tiles[t])
          continue;
        job = registers[t].job.copy();
        if (registers[t].write_refused(START, 0, tile_busy[t], tile_ready[t])) begin
          fail($sformatf("bench error: START of tile %0d would be refused", t));
          continue;
        end
        started[t] = job;
        if (job.kind) begin
          expected_aggregate[t] = aggregate_job(job, dram[job.s0_rank], dram[job.s1_rank]);
          boards[t].arm_aggregate(job, expected_aggregate[t]);
        end else begin
          expected_scan[t] = scan_job(job, dram[job.s0_rank]);
          boards[t].arm_scan(job, expected_scan[t]);
        end
        tile_post_write(t, START, $urandom);
        running[t] = 1'b1;
      end
    endtask

    task start_jobs(bit [3:0] tiles);
      post_starts(tiles);
      collect_all();
    endtask

    task check_result_registers(int t);
      if (started[t].kind) begin
        tile_expect(t, QUALIFIED, expected_aggregate[t].qualified, "QUALIFIED");
        tile_expect(t, GROUPS, expected_aggregate[t].groups, "GROUPS");
        tile_expect(t, UNPLACED, expected_aggregate[t].unplaced, "UNPLACED");
      end else begin
        tile_expect(t, QUALIFIED, expected_scan[t].qualified, "QUALIFIED");
      end
    endtask

    // one checker per result kind
    function void check_scan_memory(int t);
      scan_result expected;
      bit [127:0] word;
      bit [127:0] byte_mask;
      expected = expected_scan[t];
      for (int j = 0; j < expected.address.size(); j++) begin
        word = dram[started[t].res_rank].read(expected.address[j]);
        for (int b = 0; b < 16; b++)
          byte_mask[8*b +: 8] = {8{expected.mask[j][b]}};
        if ((word & byte_mask) != (expected.data[j] & byte_mask))
          fail($sformatf("tile %0d result word 0x%08h in DRAM is %032h, expected %032h", t,
                         expected.address[j], word & byte_mask, expected.data[j] & byte_mask));
      end
    endfunction

    function void check_aggregate_memory(int t);
      aggregate_result expected;
      bit [127:0] word;
      bit seen [bit [31:0]];
      expected = expected_aggregate[t];
      for (int i = 0; i < expected.groups; i++) begin
        word = dram[started[t].res_rank].read(started[t].res_addr + 32'(i));
        if (!expected.count.exists(word[31:0]) || seen.exists(word[31:0])) begin
          fail($sformatf("tile %0d record %0d in DRAM is %032h, not a record of the set", t, i,
                         word));
          continue;
        end
        seen[word[31:0]] = 1;
        if (word != expected.record(word[31:0]))
          fail($sformatf("tile %0d record %0d in DRAM is %032h, expected %032h", t, i, word,
                         expected.record(word[31:0])));
      end
    endfunction

    task finish_job(int t, bit clear);
      boards[t].check_complete();
      running[t] = 1'b0;
      expect_status(t, 0, 1);
      check_result_registers(t);
      if (started[t].kind)
        check_aggregate_memory(t);
      else
        check_scan_memory(t);
      if (clear)
        master_write(CLEAR, 32'd1 << t);
    endtask

    // Waits for irq, reads PENDING, and checks and clears each tile that has
    // finished, until every tile named has.
    task wait_jobs(bit [3:0] tiles);
      bit [31:0] pending;
      bit [3:0] left;
      bit [3:0] finished;
      left = tiles;
      while (left != 0) begin
        while (!irq)
          @(posedge core_clk);
        master_read(PENDING, pending);
        if ((pending[3:0] & ~running) != 0 || pending[31:4] != 0)
          fail($sformatf("PENDING reads 0x%08h with jobs running on 0b%04b", pending, running));
        finished = pending[3:0] & running & left;
        if (finished != 0 && !irq)
          fail("a pending bit is set while irq is low");
        for (int t = 0; t < 4; t++)
          if (finished[t]) begin
            finish_job(t, 1);
            left[t] = 1'b0;
          end
        if (finished == 0)
          ring_cycles(8);
      end
      if (running == 0) begin
        ring_cycles(12);
        if (irq)
          fail("irq still high after every pending bit was cleared");
      end
    endtask

    task run_jobs(bit [3:0] tiles);
      load_jobs(tiles);
      start_jobs(tiles);
      wait_jobs(tiles);
    endtask

    // measurement windows
    function real cycles_between(real first, real last);
      return (last - first) / core_period;
    endfunction

    // Values scanned a cycle, from the tile's first read response taken to its
    // last result write taken.
    function real scan_rate(int t);
      return real'(started[t].rows)
             / cycles_between(boards[t].first_response, boards[t].last_write);
    endfunction

    // Rows aggregated a cycle, from the first read response taken to the first
    // record write taken, which ends the row phase.
    function real aggregate_rate(int t);
      return real'(started[t].rows)
             / cycles_between(boards[t].first_response, boards[t].first_write);
    endfunction

    // resets

    task set_ranks(int ready, int low, int high, int align);
      for (int r = 0; r < 4; r++)
        settings[r].set(ready, low, high, align);
    endtask

    task initial_reset();
      core_reset_acted = 1'b0;
      ring_reset_acted = 1'b0;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      ring_cycles(10);
      core_reset_acted = 1'b1;
      ring_reset_acted = 1'b1;
      ring_cycles(4);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      for (int t = 0; t < 4; t++) begin
        tile_busy[t] = 0;
        tile_ready[t] = 0;
      end
    endtask

    // Releases the core reset at a falling edge. With stray set, every rank
    // offers a response and an acknowledge in the first cycle after release,
    // which the block must not take while its logic is still in reset.
    task release_core_reset(bit stray);
      @(negedge core_clk);
      stray_armed = stray;
      core_rst_n = 1'b1;
      @(posedge core_clk);
    endtask

    task wait_core_ready(int t);
      bit [31:0] status;
      int polls;
      polls = 0;
      do begin
        tile_read(t, STATUS, status);
        polls++;
        if (polls > 100) begin
          fail($sformatf("tile %0d core_ready not back after a core reset", t));
          return;
        end
      end while (!status[1]);
      if (status[0])
        fail($sformatf("tile %0d reads busy as its engine becomes ready", t));
      tile_busy[t] = 0;
      tile_ready[t] = 1;
    endtask

    task ready_all_tiles();
      for (int t = 0; t < 4; t++)
        wait_core_ready(t);
    endtask

    // reset pulses that hold no clock edge or a single one

    // The ports must stay closed from the fall of the pin through the fifth
    // rising edge after its release, here with no edge while the pin is low.
    task core_pulse_without_edge();
      int waited;
      set_ranks(100, 20, 60, 0);
      settings[0].ready_percent = 0;

      // a scan whose first read waits at rank 0
      plan[0] = scan_job_with_data(4096, 32, 0, 32'h0008_0000, 1, 32'h0380_0000, 0, 1);
      load_jobs(4'b0001);
      start_jobs(4'b0001);
      waited = 0;
      while (!rank_request_valid[0] && waited < 1000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!rank_request_valid[0])
        fail("tile 0 made no read at rank 0 before the core reset pulse");
      core_cycles(10);

      // The rank model draws req_ready again when the pin falls, so raising
      // its ready share here holds rk0_req_ready high from the fall on.
      @(posedge core_clk);
      settings[0].ready_percent = 100;
      irq_forbidden = 1'b1;
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      running = 0;
      tile_busy[0] = 0;
      #0.2;
      core_rst_n = 1'b1;

      // edges after the release
      for (int edge_index = 1; edge_index <= 5; edge_index++) begin
        @(posedge core_clk);
        if (rank_request_valid != 0 || rank_response_ready != 0 || irq)
          fail({$sformatf("edge %0d after a 0.2 ns core reset: ", edge_index),
                $sformatf("rk_req_valid 0b%04b, rk_rsp_ready 0b%04b, irq %0d", rank_request_valid,
                          rank_response_ready, irq)});
      end

      // A full reset follows before the sixth edge, which the rank monitors
      // would still count as inside the pulse.
      @(negedge core_clk);
      core_rst_n = 1'b0;
      ring_cycles(10);
      release_core_reset(0);
      ready_all_tiles();
      irq_forbidden = 1'b0;
    endtask

    task ring_pulse_without_edge();
      bit [31:0] value;
      int waited;
      collect_all();

      // A read of HI on tile 2, posted between edges so that the host raises
      // ring_in_valid on the last edge before the pulse and the block first
      // sees the header after the release.
      @(posedge ring_clk);
      #(RING_PERIOD * 0.25);
      ring_post(1, 2, HI, 0, 0);
      @(posedge ring_clk);
      #(RING_PERIOD * 0.4);
      ring_rst_n = 1'b0;
      #0.3;
      ring_rst_n = 1'b1;

      // edges after the release
      for (int edge_index = 1; edge_index <= 5; edge_index++) begin
        @(posedge ring_clk);
        if (ring_input_ready || ring_output_valid)
          fail($sformatf("edge %0d after a 0.3 ns ring reset: ring_in_ready %0d, ring_out_valid %0d",
                         edge_index, ring_input_ready, ring_output_valid));
      end

      // the offered read, then a write and a read sent afterwards
      waited = 0;
      while (ring.received.size() == 0 && waited < 200) begin
        @(posedge ring_clk);
        waited++;
      end
      if (ring.received.size() == 0) begin
        fail("the read offered across a ring reset pulse never returned");
        ring.flush();
        posted.delete();
      end else begin
        ring_collect(value);
        if (value != (registers[2].job_register(HI) & registers[2].read_mask(HI)))
          fail($sformatf("tile 2 HI reads 0x%08h across a ring reset pulse, expected 0x%08h",
                         value, registers[2].job_register(HI)));
      end
      value = $urandom;
      tile_write(3, HI, value);
      tile_expect(3, HI, value, "HI written after a ring reset pulse");
      master_read(ID, value);
      if (value != id_value(lanes))
        fail($sformatf("ID reads 0x%08h after a ring reset pulse", value));
    endtask

    // Core resets shorter than a ring_clk period, each around one rising edge
    // of core_clk, on an idle tile whose QUALIFIED count is not 0. Such a
    // reset can leave core_ready low for less than a ring_clk period, which
    // the ring node then misses at one phase in sixteen. The core_clk edge
    // inside the pulse therefore steps through all sixteen phases against
    // ring_clk, three times over.
    task core_pulses_against_ring_clk();
      bit [31:0] counts [3];
      bit [31:0] left;
      real ring_edge;
      real phase;
      real length;
      real lead;
      real lead_low;
      real lead_high;
      real longest;
      int bin;
      int waited;
      set_ranks(100, 20, 40, 0);
      plan[0] = scan_job_with_data(256, 32, 0, 32'h0009_0000, 1, 32'h0390_0000, 0, 0);
      longest = (2.0 * core_period - 0.1 < 2.4) ? 2.0 * core_period - 0.1 : 2.4;
      left = 0;
      for (int pulse = 0; pulse < 48; pulse++) begin

        // a job for the counts, unless the last pulse left them
        if (left == 0)
          run_jobs(4'b0001);
        ring_cycles(10);

        // Length, split around the edge and phase are stepped in turn. The
        // lead is the part of the pulse before the edge.
        length = 0.3 + (longest - 0.3) * real'(pulse) / 47.0;
        lead_low = (length - core_period + 0.05 > 0.05) ? length - core_period + 0.05 : 0.05;
        lead_high = (core_period - 0.05 < length - 0.05) ? core_period - 0.05 : length - 0.05;
        lead = lead_low + (lead_high - lead_low) * real'(pulse % 3 + 1) / 4.0;
        bin = (pulse * 5) % 16;

        // wait for the core_clk edge before the one in the bin
        @(posedge ring_clk);
        ring_edge = $realtime;
        waited = 0;
        do begin
          @(posedge core_clk);
          phase = $realtime + core_period - ring_edge;
          phase = phase - RING_PERIOD * $floor(phase / RING_PERIOD);
          waited++;
        end while (int'($floor(phase * 16.0 / RING_PERIOD)) != bin && waited < 64);

        #(core_period - lead);
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;

        // STATUS may still read 0x2 until the low core_ready has crossed
        // to ring_clk, so the polls start a few ring cycles later.
        ring_cycles(4);
        wait_core_ready(0);
        ring_post(1, 0, QUALIFIED, 0, 0);
        ring_post(1, 0, GROUPS, 0, 0);
        ring_post(1, 0, UNPLACED, 0, 0);
        for (int i = 0; i < 3; i++)
          ring_collect(counts[i]);
        if (counts[0] != 0 || counts[1] != 0 || counts[2] != 0)
          fail({$sformatf("tile 0 reads QUALIFIED %0d, GROUPS %0d, UNPLACED %0d", counts[0],
                          counts[1], counts[2]),
                $sformatf(" after a %0.3f ns core reset at ring_clk phase %0.3f ns",
                          length, phase)});
        left = counts[0];
      end
    endtask

    // runs

    task run_workload();
      real rate;
      real lowest;
      $display("FIGURE compare_lanes %0d", lanes);
      set_ranks(100, 30, 38, 0);

      // four 17-bit scans at once, each from its own rank
      for (int t = 0; t < 4; t++)
        plan[t] = scan_job_with_data(65536, 17, t, 32'h0004_0000, (t + 1) % 4,
                                     32'h0100_0000 + 32'h1_0000 * t, 0, 1);
      run_jobs(4'hF);
      lowest = 1.0e9;
      for (int t = 0; t < 4; t++) begin
        rate = scan_rate(t);
        $display("tile %0d scanned %0.4f values a cycle", t, rate);
        if (rate < lowest)
          lowest = rate;
      end
      $display("FIGURE scan_values_per_cycle %0.4f", lowest);

      // aggregates with every row qualifying, keys uniform over 64 groups
      dense_keys(64);
      for (int t = 0; t < 4; t++)
        plan[t] = aggregate_job_with_data(16384, 8, t, 32'h0020_0000, 32, t, 32'h0030_0000,
                                          (t + 1) % 4, 32'h0200_0000 + 32'h1000 * t, 0, 0);
      run_jobs(4'hF);
      lowest = 1.0e9;
      for (int t = 0; t < 4; t++) begin
        rate = aggregate_rate(t);
        $display("tile %0d aggregated %0.4f rows a cycle over 64 groups", t, rate);
        if (rate < lowest)
          lowest = rate;
      end
      $display("FIGURE agg_rows_per_cycle %0.4f", lowest);

      // the same with a single key
      for (int t = 0; t < 4; t++) begin
        key_set.delete();
        key_set.push_back(32'h2D + t);
        plan[t] = aggregate_job_with_data(16384, 8, t, 32'h0020_0000, 32, t, 32'h0030_0000,
                                          (t + 1) % 4, 32'h0200_0000 + 32'h1000 * t, 0, 0);
      end
      run_jobs(4'hF);
      lowest = 1.0e9;
      for (int t = 0; t < 4; t++) begin
        rate = aggregate_rate(t);
        $display("tile %0d aggregated %0.4f rows a cycle on one key", t, rate);
        if (rate < lowest)
          lowest = rate;
      end
      $display("FIGURE agg_hot_rows_per_cycle %0.4f", lowest);
    endtask

    task run_core_reset();
      bit [31:0] value;
      int waited;
      core_pulse_without_edge();

      set_ranks(80, 20, 60, 0);
      settings[0].set(80, 500, 600, 0);

      plan[0] = scan_job_with_data(8192, 32, 0, 32'h0010_0000, 1, 32'h0300_0000, 5, 1);
      dense_keys(200);
      plan[1] = aggregate_job_with_data(6000, 8, 1, 32'h0010_0000, 32, 2, 32'h0010_0000, 3,
                                        32'h0300_0000, 0, 0);
      plan[2] = scan_job_with_data(20000, 12, 2, 32'h0020_0000, 0, 32'h0300_0000, 0, 2);
      plan[3] = scan_job_with_data(40000, 5, 3, 32'h0020_0000, 2, 32'h0300_0000, 9, 3);
      load_jobs(4'hF);
      start_jobs(4'hF);

      // wait for a full line buffer on tile 0 and result writes on tile 2
      waited = 0;
      while ((boards[0].reads_waiting < 128 || boards[2].writes_taken < 2) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      $display("core reset with reads outstanding per tile: %0d %0d %0d %0d",
               boards[0].reads_waiting, boards[1].reads_waiting, boards[2].reads_waiting,
               boards[3].reads_waiting);
      if (boards[0].reads_waiting < 120)
        fail($sformatf("tile 0 had only %0d reads outstanding", boards[0].reads_waiting));
      if (irq)
        fail("a job finished before the core reset");

      // core reset alone, mid-cycle
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      irq_forbidden = 1'b1;
      running = 0;
      for (int t = 0; t < 4; t++)
        tile_busy[t] = 0;
      ring_cycles(30);
      for (int t = 0; t < 4; t++)
        expect_status(t, 0, 0);
      expect_pending(4'h0);
      tile_write(2, START, 0);
      core_cycles(200);
      set_ranks(80, 20, 60, 0);
      release_core_reset(1);

      // a new job on tile 0 as soon as its engine is ready, on the registers kept
      wait_core_ready(0);
      start_jobs(4'b0001);
      irq_forbidden = 1'b0;
      for (int t = 1; t < 4; t++)
        wait_core_ready(t);
      for (int t = 0; t < 4; t++) begin
        tile_expect(t, QUALIFIED, 0, "QUALIFIED after a core reset");
        tile_expect(t, GROUPS, 0, "GROUPS after a core reset");
        tile_expect(t, UNPLACED, 0, "UNPLACED after a core reset");
      end
      for (int t = 1; t < 4; t++)
        expect_job_registers(t);
      start_jobs(4'b0010);
      wait_jobs(4'b0011);

      // the aborted jobs of tiles 2 and 3 never resume
      core_cycles(3000);
      expect_pending(4'h0);
      expect_status(2, 0, 1);
      expect_status(3, 0, 1);
      if (irq)
        fail("irq high with no job running");

      core_pulses_against_ring_clk();
    endtask

    task run_ring_reset();
      bit [31:0] value;
      bit [31:0] low_value;
      set_ranks(80, 20, 60, 0);
      ring.out_ready_percent = 80;

      // a first job, so that QUALIFIED holds a count
      plan[0] = scan_job_with_data(1000, 9, 0, 32'h0040_0000, 1, 32'h0400_0000, 2, 1);
      run_jobs(4'b0001);
      plan[2] = scan_config(100, 7, 2, 32'h0040_0000, 3, 32'h0400_0000, 0);
      plan[3] = scan_config(100, 7, 3, 32'h0040_0000, 0, 32'h0400_0000, 0);
      load_jobs(4'b1100);

      // a long scan
      plan[0] = scan_job_with_data(40000, 20, 0, 32'h0050_0000, 1, 32'h0410_0000, 11, 3);
      load_jobs(4'b0001);
      start_jobs(4'b0001);
      while (boards[0].responses_taken < 100)
        @(posedge core_clk);

      // ring reset with a write half sent: header and first data word taken
      ring.post_word(1, header(0, 2, HI, 31));
      ring.post_word(0, 16'h5A5A);
      host_wait_sent();
      #(RING_PERIOD * 0.4);
      ring_rst_n = 1'b0;
      ring.flush();
      posted.delete();
      ring_cycles(12);

      // a write offered from the first cycle after release
      low_value = $urandom;
      tile_post_write(3, LO, low_value);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_collect(value);
      tile_expect(3, LO, low_value, "LO written right after a ring reset");
      tile_expect(2, HI, registers[2].job_register(HI), "HI under a discarded message");
      if (boards[0].lines_left() < 200)
        fail("the long scan ended too early for the ring reset checks");
      expect_status(0, 1, 1);
      tile_expect(0, QUALIFIED, 0, "QUALIFIED after a ring reset");
      expect_job_registers(0);
      for (int t = 1; t < 4; t++)
        expect_status(t, 0, 1);

      // a second ring reset with a message inside the ring, then a stray word
      ring_post(1, 1, STATUS, 0, 0);
      ring_cycles(3);
      #(RING_PERIOD * 0.7);
      ring_rst_n = 1'b0;
      ring.flush();
      posted.delete();
      ring_cycles(6);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring.post_word(0, 16'hFFFF);
      tile_expect(0, KIND, 0, "KIND after a stray word");
      expect_job_registers(0);

      // the scan carries on to its end
      wait_jobs(4'b0001);

      ring_pulse_without_edge();
    endtask

    task run_agg_widths();
      set_ranks(75, 20, 60, 0);
      ring.out_ready_percent = 75;
      random_keys(2, 1);
      plan[0] = aggregate_job_with_data(4096, 1, 0, 32'h0060_0000, 32, 1, 32'h0060_0000, 2,
                                        32'h0500_0000, 0, 0);
      random_keys(200, 32);
      plan[1] = aggregate_job_with_data(4100, 32, 1, 32'h0070_0000, 1, 1, 32'h0078_0000, 3,
                                        32'h0500_0000, 0, 1);
      dense_keys(256);
      plan[2] = aggregate_job_with_data(5001, 8, 2, 32'h0060_0000, 32, 3, 32'h0060_0000, 0,
                                        32'h0500_0000, 0, 0);
      random_keys(300, 17);
      plan[3] = aggregate_job_with_data(4500, 17, 3, 32'h0070_0000, 32, 0, 32'h0070_0000, 1,
                                        32'h0500_0000, 0, 3);
      run_jobs(4'hF);

      // the same widths on other tiles, with other predicates
      random_keys(40, 17);
      plan[0] = aggregate_job_with_data(3001, 17, 0, 32'h0080_0000, 32, 2, 32'h0080_0000, 3,
                                        32'h0510_0000, 1, 2);
      random_keys(2, 1);
      plan[1] = aggregate_job_with_data(3003, 1, 1, 32'h0080_0000, 32, 1, 32'h0088_0000, 0,
                                        32'h0510_0000, 0, 1);
      random_keys(64, 32);
      plan[2] = aggregate_job_with_data(3005, 32, 2, 32'h0090_0000, 1, 0, 32'h0090_0000, 1,
                                        32'h0510_0000, 1, 0);
      dense_keys(100);
      plan[3] = aggregate_job_with_data(3007, 8, 3, 32'h0080_0000, 32, 3, 32'h0088_0000, 2,
                                        32'h0510_0000, 0, 1);
      run_jobs(4'hF);
    endtask

    task run_agg_shared_bank();
      real rate;
      real lowest [2];
      int groups [4];
      set_ranks(100, 30, 36, 0);

      // two and four keys in one bank, drawn at random and in turn
      key_set = '{32'h10, 32'h24};
      plan[0] = aggregate_job_with_data(16384, 8, 0, 32'h00A0_0000, 32, 0, 32'h00B0_0000, 1,
                                        32'h0600_0000, 0, 0);
      key_set = '{32'h11, 32'h25, 32'h39, 32'h4D};
      plan[1] = aggregate_job_with_data(16384, 8, 1, 32'h00A0_0000, 32, 1, 32'h00B0_0000, 2,
                                        32'h0600_0000, 0, 0);
      key_set = '{32'h102, 32'h6};
      plan[2] = aggregate_job_with_data(16384, 12, 2, 32'h00A0_0000, 32, 2, 32'h00B0_0000, 3,
                                        32'h0600_0000, 1, 0);
      key_set = '{32'h103, 32'h207, 32'h30B, 32'h40F};
      plan[3] = aggregate_job_with_data(16384, 12, 3, 32'h00A0_0000, 32, 3, 32'h00B0_0000, 0,
                                        32'h0600_0000, 1, 0);
      groups = '{2, 4, 2, 4};
      run_jobs(4'hF);
      lowest = '{1.0e9, 1.0e9};
      for (int t = 0; t < 4; t++) begin
        rate = aggregate_rate(t);
        $display("tile %0d aggregated %0.4f rows a cycle over %0d keys in one bank", t, rate,
                 groups[t]);
        if (rate < lowest[t % 2])
          lowest[t % 2] = rate;
        if (rate < 1.98)
          fail($sformatf("tile %0d aggregated %0.4f rows a cycle over %0d keys in one bank", t,
                         rate, groups[t]));
      end
      $display("FIGURE agg_two_keys_one_bank_rows_per_cycle %0.4f", lowest[0]);
      $display("FIGURE agg_four_keys_one_bank_rows_per_cycle %0.4f", lowest[1]);

      // every bank of every tile, from blocks of three keys, first with every
      // row qualifying and then under the in-list test
      set_ranks(90, 20, 50, 0);
      for (int mode = 0; mode < 3; mode += 2) begin
        for (int t = 0; t < 4; t++) begin
          bank_block_values(t, 768, 3);
          plan[t] = aggregate_job_with_keys(32, t, 32'h00C0_0000, 32, (t + 1) % 4, 32'h00D0_0000,
                                            (t + 2) % 4, 32'h0610_0000, mode);
        end
        run_jobs(4'hF);
      end
    endtask

    task run_scan_wide();
      real rate;
      real target;
      set_ranks(100, 30, 40, 0);
      plan[0] = scan_job_with_data(65536, 32, 0, 32'h00C0_0000, 1, 32'h0700_0000, 0, 1);
      run_jobs(4'b0001);
      rate = scan_rate(0);

      // one 32-byte line a cycle holds eight 32-bit values
      target = (lanes < 8) ? lanes : 8;
      $display("FIGURE scan_wide_values_per_cycle %0.4f", rate);
      if (rate < 0.99 * target || rate > 1.01 * target)
        fail($sformatf("32-bit scan ran at %0.4f values a cycle, expected %0.1f", rate, target));
    endtask

    task run_scan_widths();
      int widths [4];
      int rows [4];
      int first_bytes [4];
      set_ranks(70, 20, 60, 0);
      ring.out_ready_percent = 70;

      // widths 1, 17, 31 and 32 under each predicate mode
      widths = '{1, 17, 31, 32};
      rows = '{1001, 2999, 777, 1234};
      first_bytes = '{0, 3, 14, 15};
      for (int t = 0; t < 4; t++)
        plan[t] = scan_job_with_data(rows[t], widths[t], t, 32'h00D0_0000, (t + 2) % 4,
                                     32'h0800_0000 + 32'h100 * t, first_bytes[t], t);
      run_jobs(4'hF);

      // short vectors, single words and the example of 20 rows from byte 14
      widths = '{17, 1, 32, 31};
      rows = '{20, 5, 1, 130};
      first_bytes = '{14, 15, 7, 0};
      for (int t = 0; t < 4; t++)
        plan[t] = scan_job_with_data(rows[t], widths[t], (t + 1) % 4, 32'h00E0_0000,
                                     (t + 3) % 4, 32'h0810_0000 + 32'h100 * t, first_bytes[t],
                                     3 - t);
      plan[0].pred = 0;
      if (scan_job(plan[0], dram[1]).mask.size() != 2
          || scan_job(plan[0], dram[1]).mask[0] != 16'hC000
          || scan_job(plan[0], dram[1]).mask[1] != 16'h0001)
        fail("model: 20 rows from byte 14 should write masks 0xC000 and 0x0001");
      run_jobs(4'hF);

      // addresses that wrap, an odd stream address, an empty range and a full one
      plan[0] = scan_job_with_data(600, 31, 0, 32'hFFFF_FF81, 1, 32'hFFFF_FFFF, 9, 1);
      plan[1] = scan_job_with_data(1027, 1, 1, 32'h00F0_0000, 2, 32'h0820_0000, 1, 2);
      plan[2] = scan_job_with_data(4093, 5, 2, 32'h00F0_0000, 3, 32'h0820_0000, 6, 1);
      plan[2].lo = 20;
      plan[2].hi = 10;
      plan[3] = scan_job_with_data(5000, 13, 3, 32'h00F0_0000, 0, 32'h0820_0000, 13, 1);
      plan[3].lo = 0;
      plan[3].hi = 32'h1FFF;
      run_jobs(4'hF);

      // Long 2-bit scans with short read latency. A line lasts about 21
      // cycles, so a freed slot is often filled again before the next slot
      // is freed.
      set_ranks(100, 4, 8, 0);
      for (int t = 0; t < 4; t++)
        plan[t] = scan_job_with_data(23400, 2, t, 32'h0200_0000, (t + 1) % 4,
                                     32'h0830_0000, 4 * t, t);
      run_jobs(4'hF);
    endtask

    task run_registers();
      bit [31:0] value;
      bit [31:0] status;
      bit [31:0] old_address;
      int unsigned first_qualified;
      set_ranks(80, 20, 60, 0);

      // ring master
      for (int index = 0; index < 32; index++)
        if (index != CLEAR) begin
          master_read(index, value);
          if (index == ID && value != id_value(lanes))
            fail($sformatf("ID reads 0x%08h", value));
        end
      master_write(PENDING, 32'hF);
      master_write(ID, 32'h0);
      master_write(5, 32'h1);
      master_read(CLEAR, value);

      // no such node
      for (int node = 5; node < 8; node++) begin
        ring_post(0, node, 3, 32'h1234_5678, 0);
        ring_post(1, node, 20, 32'hCAFE_F00D, 0);
      end
      collect_all();

      // the example write of the interface description
      message_tag = 5;
      tile_write(1, S0_ADDR, 32'h0000_0040);
      if (last_header != 16'h4445)
        fail($sformatf("the example write returned header 0x%04h", last_header));

      // every job register of every tile, with unused bits set
      for (int t = 0; t < 4; t++) begin
        for (int i = 0; i < JOB_REGISTERS; i++)
          tile_post_write(t, i, (i == ROWS) ? 32'h01FF_FFFF : ($urandom | 32'hFFFF_FC00));
        collect_all();
        expect_job_registers(t);
      end

      // row count limits
      tile_write(0, ROWS, 32'h0200_0000);
      tile_expect(0, ROWS, 32'h01FF_FFFF, "ROWS after a refused write");
      tile_write(0, ROWS, 32'h8000_0001);
      tile_write(0, ROWS, 32'h0000_0007);
      tile_write(0, ROWS, 32'h01FF_FFFF);
      tile_expect(0, ROWS, 32'h01FF_FFFF, "ROWS");

      // read-only, write-only and unknown registers
      for (int t = 0; t < 4; t++) begin
        for (int index = STATUS; index < 32; index++)
          tile_post_write(t, index, $urandom);
        for (int index = START; index < 32; index++)
          if (index != STATUS && index != QUALIFIED)
            ring_post(1, t, index, 0, registers[t].read_refused(index));
        collect_all();
      end

      // START with a width of 0 or 33 on a stream that the job uses
      plan[0] = scan_job_with_data(3000, 10, 0, 32'h0100_0000, 1, 32'h0900_0000, 4, 1);
      plan[0].s0_width = 0;
      load_jobs(4'b0001);
      tile_write(0, START, 0);
      tile_write(0, S0_FORMAT, {22'd0, 2'd0, 2'd0, 6'd33});
      tile_write(0, START, 0);
      plan[1] = aggregate_job_with_data(2000, 8, 1, 32'h0100_0000, 32, 2, 32'h0100_0000, 3,
                                        32'h0900_0000, 0, 0);
      plan[1].s1_width = 33;
      load_jobs(4'b0010);
      tile_write(1, START, 0);
      tile_write(1, S1_FORMAT, {22'd0, 2'd2, 2'd0, 6'd0});
      tile_write(1, START, 0);
      expect_status(0, 0, 1);
      expect_status(1, 0, 1);
      if (irq || running != 0)
        fail("a refused START started a job");

      // STATUS, START and a job register write directly behind START
      plan[0] = scan_job_with_data(30000, 10, 0, 32'h0100_0000, 1, 32'h0900_0000, 4, 1);
      plan[1].s1_width = 32;
      load_jobs(4'b0011);
      old_address = registers[0].job.res_addr;
      post_starts(4'b0001);
      ring_post(1, 0, STATUS, 0, 0);
      tile_post_write(0, START, 0);
      tile_post_write(0, RES_ADDR, 32'h0910_0000);
      ring_collect(value);
      ring_collect(status);
      if (status != status_value(1, 1))
        fail($sformatf("STATUS directly behind START reads 0x%08h", status));
      collect_all();

      // every job register write is refused while busy, and reads are carried out
      for (int i = 0; i < JOB_REGISTERS; i++)
        tile_post_write(0, i, $urandom & registers[0].read_mask(i));
      collect_all();
      expect_job_registers(0);
      tile_expect(0, RES_ADDR, old_address, "RES_ADDR after writes while busy");
      tile_expect(0, QUALIFIED, 0, "QUALIFIED while the first job runs");
      wait_jobs(4'b0001);

      // while a second job runs, QUALIFIED holds the first one's count
      first_qualified = expected_scan[0].qualified;
      plan[0].lo = plan[0].lo / 2;
      load_jobs(4'b0001);
      start_jobs(4'b0011);
      if (expected_scan[0].qualified == first_qualified)
        $display("both scans on tile 0 qualify %0d rows", first_qualified);
      tile_expect(0, QUALIFIED, first_qualified, "QUALIFIED of the last job");
      tile_expect(1, GROUPS, 0, "GROUPS before the first aggregate job ends");
      wait_jobs(4'b0011);

      // A header ends a message that has not got its three words, and a word
      // that continues no message is discarded. Neither may change a register.
      // Their words may still come back out of the ring, where the host drops
      // them in turn.
      ring.post_word(1, header(0, 2, LO, 30));
      ring.post_word(0, 16'hDEAD);
      tile_post_write(2, HI, 32'h0000_7777);
      ring.post_word(0, 16'hBEEF);
      ring.post_word(0, 16'hBEEF);
      tile_post_write(2, PRED, 32'h1);
      collect_all();
      tile_expect(2, LO, registers[2].job_register(LO), "LO under a cut message");
      tile_expect(2, HI, 32'h0000_7777, "HI after a cut message");

      // two writes to one register apply in order
      tile_post_write(2, LO, 32'h1111_1111);
      tile_post_write(2, LO, 32'h2222_2222);
      collect_all();
      tile_expect(2, LO, 32'h2222_2222, "LO after two writes");

      // jobs of no rows
      plan[2] = scan_config(0, 9, 2, 32'h0100_0000, 3, 32'h0920_0000, 3);
      plan[3] = aggregate_config(0, 9, 3, 32'h0100_0000, 20, 0, 32'h0100_0000, 1,
                                 32'h0920_0000);
      run_jobs(4'b1100);
    endtask

    task run_agg_table_full();
      set_ranks(80, 20, 60, 0);

      // 384 keys fill each bank to 96 of 128
      dense_keys(384);
      plan[0] = aggregate_job_with_data(6000, 9, 0, 32'h0150_0000, 32, 1, 32'h0150_0000, 2,
                                        32'h0C00_0000, 0, 0);
      random_keys(384, 24);
      plan[1] = aggregate_job_with_data(6000, 24, 1, 32'h0160_0000, 32, 2, 32'h0160_0000, 3,
                                        32'h0C00_0000, 0, 0);

      // 600 keys overflow the banks
      dense_keys(600);
      plan[2] = aggregate_job_with_data(8000, 10, 2, 32'h0170_0000, 32, 3, 32'h0170_0000, 0,
                                        32'h0C00_0000, 0, 0);
      random_keys(600, 32);
      plan[3] = aggregate_job_with_data(8000, 32, 3, 32'h0180_0000, 16, 0, 32'h0180_0000, 1,
                                        32'h0C00_0000, 0, 0);
      run_jobs(4'hF);
      for (int t = 0; t < 4; t++)
        $display("tile %0d: GROUPS %0d, UNPLACED %0d of %0d rows", t,
                 expected_aggregate[t].groups, expected_aggregate[t].unplaced, started[t].rows);
      if (expected_aggregate[2].groups != 512 || expected_aggregate[2].unplaced == 0)
        fail("the 600-key job should fill the table");

      // sparse tables, flushed to slow ranks so that the write queues fill
      set_ranks(20, 20, 60, 0);
      for (int job = 0; job < 7; job++) begin
        for (int t = 0; t < 4; t++) begin
          sparse_keys(t, job);
          key_values(2 * key_set.size(), 1);
          plan[t] = aggregate_job_with_keys(9, t, 32'h0190_0000, 32, t, 32'h0198_0000,
                                            (t + 1) % 4, 32'h0C10_0000, 0);
        end
        run_jobs(4'hF);
      end

      // chains of six keys in every bank, and on each tile one bank overfull
      set_ranks(70, 20, 60, 0);
      for (int t = 0; t < 4; t++) begin
        chain_keys(2, 6, t, 150);
        key_values(1500, 0);
        plan[t] = aggregate_job_with_keys(32, t, 32'h01A0_0000, 32, (t + 3) % 4, 32'h01A8_0000,
                                          (t + 2) % 4, 32'h0C20_0000, t % 2);
      end
      run_jobs(4'hF);
      for (int t = 0; t < 4; t++)
        if (started[t].pred == 0 && expected_aggregate[t].unplaced == 0)
          fail($sformatf("tile %0d: the overfull bank left no row unplaced", t));
    endtask

    task run_irq_race();
      bit [31:0] pending;
      set_ranks(90, 20, 60, 0);

      // SW ends first, SE ends between the PENDING read and the CLEAR of SW
      plan[0] = scan_job_with_data(2000, 11, 0, 32'h0110_0000, 2, 32'h0A00_0000, 0, 1);
      plan[1] = scan_job_with_data(30000, 16, 1, 32'h0110_0000, 3, 32'h0A00_0000, 0, 1);
      load_jobs(4'b0011);
      start_jobs(4'b0011);
      while (!irq)
        @(posedge core_clk);
      wait_pending();
      expect_pending(4'b0001);
      if (boards[1].lines_left() == 0)
        fail("SE finished too early for the race");
      finish_job(0, 0);
      while (boards[1].lines_left() != 0 || boards[1].reads_waiting != 0
             || boards[1].writes_taken != boards[1].expected_writes()
             || boards[1].writes_waiting != 0)
        @(posedge core_clk);
      core_cycles(40);
      master_write(CLEAR, 32'h1);
      ring_cycles(12);
      if (!irq)
        fail("irq fell although SE is pending");
      expect_pending(4'b0010);

      // only a CLEAR naming SE clears it
      master_write(CLEAR, 32'hD);
      master_write(CLEAR, 32'h0);
      ring_cycles(12);
      expect_pending(4'b0010);
      if (!irq)
        fail("irq fell after a CLEAR of other tiles");
      finish_job(1, 1);
      ring_cycles(12);
      expect_pending(4'b0000);
      if (irq)
        fail("irq high after both pending bits were cleared");
    endtask

    task run_rank_collision();
      int short_tile;
      set_ranks(50, 10, 150, 4);
      for (int r = 0; r < 4; r++)
        settings[r].reorder_percent = 80;
      ring.out_ready_percent = 60;
      collisions = 0;
      for (int t = 0; t < 4; t++) begin
        random_keys(40 + 30 * t, 8 + 4 * t);
        plan[t] = aggregate_job_with_data(3000 + 7 * t, 8 + 4 * t, t, 32'h0120_0000, 32 - 5 * t,
                                          (t + 1) % 4, 32'h0130_0000, (t + 2) % 4,
                                          32'h0B00_0000, t % 2, t);
      end
      run_jobs(4'hF);

      // then scans in which two tiles share each rank
      set_ranks(60, 5, 200, 2);
      for (int t = 0; t < 4; t++)
        plan[t] = scan_job_with_data(6000 + t, 24, t / 2, 32'h0140_0000 + 32'h1_0000 * t,
                                     2 + t / 2, 32'h0B10_0000 + 32'h1000 * t, t, t);
      run_jobs(4'hF);
      $display("cycles with two or more responses for one tile: %0d", collisions);
      if (collisions < 100)
        fail($sformatf("only %0d response collisions", collisions));

      // Three tiles stream 32-bit columns from one rank while the fourth reads
      // and writes a short job on the same rank. With round-robin grants the
      // short job ends long before the streams are half read.
      set_ranks(100, 20, 40, 0);
      for (int rank = 0; rank < 4; rank++) begin
        short_tile = (rank + 1) % 4;
        for (int t = 0; t < 4; t++)
          if (t == short_tile)
            plan[t] = scan_job_with_data(600, 8, rank, 32'h0150_0000, rank, 32'h0B20_0000, 0, 1);
          else
            plan[t] = scan_job_with_data(4000, 32, rank, 32'h0160_0000 + 32'h1_0000 * t,
                                         (rank + 2) % 4, 32'h0B30_0000 + 32'h1000 * t, 0, 1);
        load_jobs(4'hF);
        start_jobs(4'hF);
        while (!irq)
          @(posedge core_clk);
        for (int t = 0; t < 4; t++)
          if (t != short_tile && 2 * boards[t].stream_next[0] > boards[t].stream_lines[0])
            fail($sformatf("rank %0d: tile %0d ended a short job after tile %0d read %0d of %0d",
                           rank, short_tile, t, boards[t].stream_next[0],
                           boards[t].stream_lines[0]));
        wait_jobs(4'hF);
      end
    endtask

    task run_stalls();
      int widths [4];
      int rows [4];
      int first_bytes [4];
      int modes [4];
      int lines_before [4];
      int round_trip;
      real bank_rate [4][BANKS];
      real slowest;
      real fastest;
      real rate;
      real target;
      real resumed;
      bit [31:0] columns [4][$];

      // Every tile writes its bit vector to rank 3, which takes a request in
      // about one cycle of thirty, while the columns come from the other
      // ranks at full speed. The result words back up into the writers,
      // which then have to hold the scan.
      set_ranks(100, 20, 60, 0);
      settings[3].set(3, 20, 60, 0);
      widths = '{12, 9, 7, 20};
      rows = '{3000, 2941, 2100, 1700};
      first_bytes = '{0, 5, 2, 11};
      modes = '{2, 3, 1, 2};
      for (int t = 0; t < 4; t++)
        plan[t] = listed_scan_job(rows[t], widths[t], t % 3, 32'h01C0_0000 + 32'h1_0000 * t, 3,
                                  32'h0D00_0000 + 32'h100 * t, first_bytes[t], modes[t]);
      run_jobs(4'hF);
      for (int t = 0; t < 4; t++) begin
        rate = scan_rate(t);
        $display("tile %0d scanned %0.4f values a cycle behind the slow result rank", t, rate);
        if (rate > 0.5 * lanes)
          fail($sformatf("tile %0d scanned %0.4f values a cycle: its result writes never backed up",
                         t, rate));
      end

      // single words and short tails
      rows = '{50, 41, 90, 300};
      first_bytes = '{3, 0, 5, 1};
      modes = '{3, 2, 2, 0};
      for (int t = 0; t < 4; t++)
        plan[t] = listed_scan_job(rows[t], 4 + 5 * t, (t + 1) % 3,
                                  32'h01D0_0000 + 32'h1_0000 * t, 3, 32'h0D10_0000 + 32'h100 * t,
                                  first_bytes[t], modes[t]);
      run_jobs(4'hF);

      // hot chain ends per bank
      set_ranks(100, 20, 40, 0);
      for (int shift = 0; shift < 4; shift++) begin
        for (int t = 0; t < 4; t++) begin
          chain_tail_values((t + shift) % 4, 16, 1500);
          plan[t] = aggregate_job_with_keys(32, t, 32'h01E0_0000, 32, (t + 1) % 4,
                                            32'h01F0_0000, (t + 2) % 4, 32'h0D20_0000, 0);
        end
        run_jobs(4'hF);
        for (int t = 0; t < 4; t++)
          bank_rate[t][(t + shift) % 4] = aggregate_rate(t);
      end

      // The banks are alike, so each tile must take the same load at about
      // the same rate in every bank. The rates spread by up to 5% across
      // seeds, hence the bound of 8%.
      for (int t = 0; t < 4; t++) begin
        slowest = bank_rate[t][0];
        fastest = bank_rate[t][0];
        for (int bank = 1; bank < BANKS; bank++) begin
          slowest = (bank_rate[t][bank] < slowest) ? bank_rate[t][bank] : slowest;
          fastest = (bank_rate[t][bank] > fastest) ? bank_rate[t][bank] : fastest;
        end
        $display("tile %0d aggregated %0.4f, %0.4f, %0.4f and %0.4f rows a cycle in banks 0 to 3",
                 t, bank_rate[t][0], bank_rate[t][1], bank_rate[t][2], bank_rate[t][3]);
        if (fastest > 1.08 * slowest)
          fail($sformatf("tile %0d: chain ends ran at %0.4f to %0.4f rows a cycle across the banks",
                         t, slowest, fastest));
      end

      // A pause of every rank drains the line buffers, and a long round trip
      // follows. A stream's slots cover 128 lines in flight, so a round trip
      // of 70% of the time that the scan spends on 128 lines keeps the full
      // rate. The pause outlasts the lines held, so the rate after it counts
      // the rows of the lines not yet answered, eight to a line.
      target = (lanes < 8) ? lanes : 8;
      round_trip = int'(0.7 * 128.0 * 8.0 / target);
      set_ranks(100, 20, 40, 0);
      for (int t = 0; t < 4; t++)
        plan[t] = scan_job_with_data(20000, 32, t, 32'h0200_0000, (t + 1) % 4, 32'h0D30_0000, 0,
                                     1);
      load_jobs(4'hF);
      start_jobs(4'hF);
      while (boards[0].responses_taken < 400)
        @(posedge core_clk);
      set_ranks(0, 20, 40, 0);
      core_cycles(300);
      set_ranks(100, round_trip - 20, round_trip, 0);
      resumed = $realtime;
      for (int t = 0; t < 4; t++)
        lines_before[t] = boards[t].responses_taken;
      wait_jobs(4'hF);
      for (int t = 0; t < 4; t++) begin
        rate = real'(started[t].rows - 8 * lines_before[t])
               / cycles_between(resumed, boards[t].last_write);
        $display("tile %0d scanned %0.4f values a cycle after the pause", t, rate);
        if (rate < 0.9 * target)
          fail($sformatf("tile %0d scanned %0.4f values a cycle at a round trip of %0d cycles",
                         t, rate, round_trip));
      end

      // Chain ends again, now at a fixed read latency and with one column per
      // tile that only its keys' low bits move from bank to bank. The four
      // jobs of a tile then differ in the bank alone, and run within a few
      // cycles of each other. A queue entry that closes at 26 rows instead of
      // 30 in a single slot of one bank costs that bank about 2%, hence the
      // bound of 1%.
      set_ranks(100, 30, 30, 0);
      for (int r = 0; r < 4; r++)
        settings[r].reorder_percent = 0;
      for (int t = 0; t < 4; t++) begin
        chain_tail_values(0, 16, 1500);
        columns[t] = values;
      end
      for (int shift = 0; shift < 4; shift++) begin
        for (int t = 0; t < 4; t++) begin
          values = columns[t];
          foreach (values[i])
            values[i][1:0] = values[i][1:0] ^ 2'((t + shift) % 4);
          plan[t] = aggregate_job_with_keys(32, t, 32'h01E0_0000, 32, (t + 1) % 4,
                                            32'h01F0_0000, (t + 2) % 4, 32'h0D20_0000, 0);
        end
        run_jobs(4'hF);
        for (int t = 0; t < 4; t++)
          bank_rate[t][(t + shift) % 4] = aggregate_rate(t);
      end
      for (int r = 0; r < 4; r++)
        settings[r].reorder_percent = 30;

      for (int t = 0; t < 4; t++) begin
        slowest = bank_rate[t][0];
        fastest = bank_rate[t][0];
        for (int bank = 1; bank < BANKS; bank++) begin
          slowest = (bank_rate[t][bank] < slowest) ? bank_rate[t][bank] : slowest;
          fastest = (bank_rate[t][bank] > fastest) ? bank_rate[t][bank] : fastest;
        end
        $display("tile %0d aggregated %0.4f, %0.4f, %0.4f and %0.4f rows a cycle in banks 0 to 3 at a fixed latency",
                 t, bank_rate[t][0], bank_rate[t][1], bank_rate[t][2], bank_rate[t][3]);
        if (fastest > 1.01 * slowest)
          fail($sformatf("tile %0d: the same chain ends ran at %0.4f to %0.4f rows a cycle across the banks",
                         t, slowest, fastest));
      end
    endtask

    // dispatch

    task run(string test);
      bit [31:0] id;
      initial_reset();
      ready_all_tiles();
      master_read(ID, id);
      lanes = id[7:0];
      if (id[15:8] != MAP_VERSION || lanes < 6 || lanes > 10 || id[31:16] != 0)
        fail($sformatf("ID reads 0x%08h", id));
      $display("test %s, LANES %0d, core_clk %0.3f ns", test, lanes, core_period);

      case (test)
        "workload": run_workload();
        "core_reset": run_core_reset();
        "ring_reset": run_ring_reset();
        "agg_widths": run_agg_widths();
        "agg_shared_bank": run_agg_shared_bank();
        "scan_wide": run_scan_wide();
        "agg_table_full": run_agg_table_full();
        "registers": run_registers();
        "irq_race": run_irq_race();
        "scan_widths": run_scan_widths();
        "rank_collision": run_rank_collision();
        "stalls": run_stalls();
        default: fail($sformatf("no run named %s", test));
      endcase

      core_cycles(20);
      if (running != 0)
        fail($sformatf("jobs still running on 0b%04b", running));
      if (ring.dropped_messages + ring.stray_words != 0)
        $display("ring_out gave %0d unfinished messages and %0d stray words",
                 ring.dropped_messages, ring.stray_words);
    endtask
  endclass

endpackage
