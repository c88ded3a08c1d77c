`timescale 1ns/1ps

// State common to the nma_top testbench modules and runs: DRAM, rank settings and scoreboards
package nma_bench_pkg;
  import nma_model_pkg::*;

  // Clocks, resets and irq live here so that the run sequences, which are
  // class methods, can wait on them and drive them.
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic core_reset_acted;
  logic ring_reset_acted;
  logic irq;
  bit stray_armed;

  int unsigned failures;
  bit irq_forbidden;
  int collisions;

  function automatic void fail(string message);
    failures++;
    if (failures <= 50)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // the four ranks' DRAM
  word_memory dram [4];

  // rank controller behaviour
  class rank_settings;
    int ready_percent = 100;
    int latency_min = 20;
    int latency_max = 60;
    int ack_latency_min = 4;
    int ack_latency_max = 40;
    int align_period = 0;
    int reorder_percent = 30;

    function void set(int ready, int low, int high, int align);
      ready_percent = ready;
      latency_min = low;
      latency_max = high;
      ack_latency_min = (low > 8) ? low / 2 : 4;
      ack_latency_max = (high > 8) ? high : 8;
      align_period = align;
    endfunction
  endclass

  rank_settings settings [4];

  // Checks one tile's rank traffic against the job that the bench started
  // on it, as each request, response and acknowledge is taken.
  class tile_scoreboard;
    int tile;
    bit armed;
    bit kind;
    job_config job;
    scan_result scan;
    aggregate_result aggregate;

    // read streams
    int streams;
    bit [1:0] stream_rank [2];
    bit [31:0] stream_base [2];
    longint unsigned stream_lines [2];
    longint unsigned stream_next [2];
    int slot_base [2];
    int slot_size [2];
    bit slot_waiting [128];
    int reads_waiting;
    int responses_taken;

    // result writes
    int writes_taken;
    int writes_waiting;
    bit [6:0] last_write_count;
    bit address_written [bit [31:0]];
    bit key_written [bit [31:0]];

    // measurement stamps (ns)
    bit response_seen;
    bit write_seen;
    real first_response;
    real first_write;
    real last_write;

    function new(int index);
      tile = index;
      armed = 0;
      clear_traffic();
    endfunction

    function void clear_traffic();
      streams = 0;
      reads_waiting = 0;
      responses_taken = 0;
      writes_taken = 0;
      writes_waiting = 0;
      response_seen = 0;
      write_seen = 0;
      first_response = 0.0;
      first_write = 0.0;
      last_write = 0.0;
      for (int s = 0; s < 128; s++)
        slot_waiting[s] = 0;
      address_written.delete();
      key_written.delete();
    endfunction

    function void add_stream(int stream, bit [1:0] rank, bit [31:0] address, int width, int base,
                             int size);
      stream_rank[stream] = rank;
      stream_base[stream] = line_base(address);
      stream_lines[stream] = line_count(job.rows, width);
      stream_next[stream] = 0;
      slot_base[stream] = base;
      slot_size[stream] = size;
    endfunction

    function void arm_scan(job_config settings_now, scan_result expected);
      clear_traffic();
      job = settings_now.copy();
      kind = 0;
      scan = expected;
      streams = 1;
      add_stream(0, job.s0_rank, job.s0_addr, job.s0_width, 0, 128);
      armed = 1;
    endfunction

    function void arm_aggregate(job_config settings_now, aggregate_result expected);
      clear_traffic();
      job = settings_now.copy();
      kind = 1;
      aggregate = expected;
      streams = 2;
      add_stream(0, job.s0_rank, job.s0_addr, job.s0_width, 0, 64);
      add_stream(1, job.s1_rank, job.s1_addr, job.s1_width, 64, 64);
      armed = 1;
    endfunction

    // a core reset drops every read and acknowledge still owed
    function void abort();
      armed = 0;
      reads_waiting = 0;
      writes_waiting = 0;
      for (int s = 0; s < 128; s++)
        slot_waiting[s] = 0;
    endfunction

    function longint unsigned lines_left();
      longint unsigned left;
      left = 0;
      for (int s = 0; s < streams; s++)
        left += stream_lines[s] - stream_next[s];
      return left;
    endfunction

    function int expected_writes();
      return kind ? int'(aggregate.groups) : scan.address.size();
    endfunction

    function void read_taken(int rank, bit [31:0] address, bit [6:0] slot);
      int stream;
      int expected_slot;
      if (!armed) begin
        fail($sformatf("tile %0d read rank %0d address 0x%08h with no job running", tile, rank,
                       address));
        return;
      end
      stream = -1;
      for (int s = streams - 1; s >= 0; s--)
        if (rank == stream_rank[s] && stream_next[s] < stream_lines[s]
            && address == stream_base[s] + 32'(2 * stream_next[s]))
          if (stream < 0 || (slot >= slot_base[s] && slot < slot_base[s] + slot_size[s]))
            stream = s;
      if (stream < 0) begin
        fail($sformatf("tile %0d read rank %0d address 0x%08h is no stream's next line (%s)",
                       tile, rank, address, stream_state()));
        return;
      end
      expected_slot = slot_base[stream] + int'(stream_next[stream] % slot_size[stream]);
      if (slot != expected_slot)
        fail($sformatf("tile %0d stream %0d line %0d in slot %0d, expected slot %0d", tile,
                       stream, stream_next[stream], slot, expected_slot));
      if (slot_waiting[slot])
        fail($sformatf("tile %0d reused slot %0d before its response", tile, slot));
      slot_waiting[slot] = 1;
      reads_waiting++;
      stream_next[stream]++;
    endfunction

    function string stream_state();
      string text;
      text = "";
      for (int s = 0; s < streams; s++)
        text = {text, $sformatf("stream %0d rank %0d next 0x%08h line %0d of %0d; ", s,
                                stream_rank[s], stream_base[s] + 32'(2 * stream_next[s]),
                                stream_next[s], stream_lines[s])};
      return text;
    endfunction

    function void response_taken(int rank, bit [6:0] slot);
      if (!slot_waiting[slot]) begin
        fail($sformatf("rank %0d response to tile %0d slot %0d, which waits for nothing", rank,
                       tile, slot));
        return;
      end
      slot_waiting[slot] = 0;
      reads_waiting--;
      responses_taken++;
      if (!response_seen) begin
        response_seen = 1;
        first_response = $realtime;
      end
    endfunction

    function void write_taken(int rank, bit [31:0] address, bit [127:0] data, bit [15:0] mask,
                              bit [6:0] write_count);
      if (!armed) begin
        fail($sformatf("tile %0d wrote rank %0d address 0x%08h with no job running", tile, rank,
                       address));
        return;
      end
      if (rank != job.res_rank)
        fail($sformatf("tile %0d wrote rank %0d, result rank is %0d", tile, rank, job.res_rank));
      if (kind)
        check_record(address, data, mask);
      else
        check_word(address, data, mask);
      if (writes_taken > 0 && write_count != last_write_count + 7'd1)
        fail($sformatf("tile %0d write tag count %0d follows %0d", tile, write_count,
                       last_write_count));
      last_write_count = write_count;
      address_written[address] = 1;
      writes_taken++;
      writes_waiting++;
      if (!write_seen) begin
        write_seen = 1;
        first_write = $realtime;
      end
      last_write = $realtime;
    endfunction

    function void check_word(bit [31:0] address, bit [127:0] data, bit [15:0] mask);
      bit [31:0] offset;
      bit [127:0] byte_mask;
      offset = address - job.res_addr;
      if (offset >= scan.address.size()) begin
        fail($sformatf("tile %0d result write at 0x%08h outside 0x%08h + %0d words", tile,
                       address, job.res_addr, scan.address.size()));
        return;
      end
      if (address_written.exists(address)) begin
        fail($sformatf("tile %0d wrote result word 0x%08h twice", tile, address));
        return;
      end
      if (offset != writes_taken)
        fail($sformatf("tile %0d result word 0x%08h written as word %0d, expected word %0d",
                       tile, address, writes_taken, offset));
      if (mask != scan.mask[offset])
        fail($sformatf("tile %0d result word 0x%08h mask 0x%04h, expected 0x%04h", tile,
                       address, mask, scan.mask[offset]));
      for (int b = 0; b < 16; b++)
        byte_mask[8*b +: 8] = {8{scan.mask[offset][b]}};
      if ((data & byte_mask) != (scan.data[offset] & byte_mask))
        fail($sformatf("tile %0d result word 0x%08h data %032h, expected %032h (mask %04h)",
                       tile, address, data & byte_mask, scan.data[offset] & byte_mask,
                       scan.mask[offset]));
    endfunction

    function void check_record(bit [31:0] address, bit [127:0] data, bit [15:0] mask);
      bit [31:0] offset;
      bit [31:0] key;
      offset = address - job.res_addr;
      key = data[31:0];
      if (offset >= aggregate.groups) begin
        fail($sformatf("tile %0d record write at 0x%08h outside 0x%08h + %0d records", tile,
                       address, job.res_addr, aggregate.groups));
        return;
      end
      if (address_written.exists(address)) begin
        fail($sformatf("tile %0d wrote record word 0x%08h twice", tile, address));
        return;
      end
      if (mask != 16'hFFFF)
        fail($sformatf("tile %0d record at 0x%08h has mask 0x%04h", tile, address, mask));
      if (!aggregate.count.exists(key)) begin
        fail($sformatf("tile %0d record for key 0x%08h, which the model did not place (%032h)",
                       tile, key, data));
        return;
      end
      if (key_written.exists(key))
        fail($sformatf("tile %0d wrote a second record for key 0x%08h", tile, key));
      key_written[key] = 1;
      if (data != aggregate.record(key))
        fail($sformatf("tile %0d record of key 0x%08h is %032h, expected %032h", tile, key,
                       data, aggregate.record(key)));
    endfunction

    function void acknowledge_taken(int rank);
      if (writes_waiting == 0) begin
        fail($sformatf("rank %0d acknowledge to tile %0d, which waits for none", rank, tile));
        return;
      end
      writes_waiting--;
    endfunction

    // Called once the tile's pending bit is seen: by then every line must have
    // been read and answered and every write made and acknowledged.
    function void check_complete();
      if (!armed) begin
        fail($sformatf("tile %0d is pending with no job running", tile));
        return;
      end
      for (int s = 0; s < streams; s++)
        if (stream_next[s] != stream_lines[s])
          fail($sformatf("tile %0d finished with stream %0d at line %0d of %0d", tile, s,
                         stream_next[s], stream_lines[s]));
      if (reads_waiting != 0)
        fail($sformatf("tile %0d finished with %0d reads unanswered", tile, reads_waiting));
      if (writes_taken != expected_writes())
        fail($sformatf("tile %0d finished after %0d writes, expected %0d", tile, writes_taken,
                       expected_writes()));
      if (writes_waiting != 0)
        fail($sformatf("tile %0d finished with %0d writes unacknowledged", tile,
                       writes_waiting));
      armed = 0;
    endfunction
  endclass

  tile_scoreboard boards [4];

  // words waiting for ring_in and messages returned from ring_out
  class ring_channel;
    bit [16:0] send_queue [$];
    bit [47:0] received [$];
    bit [15:0] partial [3];
    int partial_words;
    int out_ready_percent;
    int dropped_messages;
    int stray_words;

    function new();
      partial_words = 0;
      out_ready_percent = 100;
      dropped_messages = 0;
      stray_words = 0;
    endfunction

    function void post(bit [15:0] header, bit [31:0] data);
      send_queue.push_back({1'b1, header});
      send_queue.push_back({1'b0, data[15:0]});
      send_queue.push_back({1'b0, data[31:16]});
    endfunction

    function void post_word(bit first, bit [15:0] word);
      send_queue.push_back({first, word});
    endfunction

    // forget what a ring reset has lost
    function void flush();
      send_queue.delete();
      received.delete();
      partial_words = 0;
    endfunction
  endclass

  ring_channel ring;

  function automatic void create_bench_state();
    failures = 0;
    irq_forbidden = 0;
    collisions = 0;
    ring = new;
    for (int i = 0; i < 4; i++) begin
      dram[i] = new;
      settings[i] = new;
      boards[i] = new(i);
    end
  endfunction

endpackage
