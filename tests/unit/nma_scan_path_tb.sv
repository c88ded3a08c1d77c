// Scan datapath bench: fill model, scan word and aggregate row checks, rates.
`timescale 1ps / 1ps

module nma_scan_path_tb;

  import nma_pkg::*;

  localparam int PERIOD = 1250;
  localparam int JOB_TIMEOUT = 200000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         kind = 1'b0;
  logic [24:0]  rows = '0;
  logic [5:0]   s0_width = 6'd1;
  logic [5:0]   s1_width = 6'd1;
  logic [3:0]   res_byte = '0;
  logic [1:0]   pred_mode = '0;
  logic [31:0]  pred_lo = '0;
  logic [31:0]  pred_hi = '0;
  logic [255:0] pred_list = '0;
  logic         fill_valid = 1'b0;
  logic [6:0]   fill_slot = '0;
  logic [255:0] fill_data = '0;
  logic [1:0]   line_release;
  logic         word_valid;
  logic         word_ready = 1'b0;
  logic [127:0] word_data;
  logic [15:0]  word_mask;
  logic         word_last;
  logic [1:0]   row_valid;
  logic [63:0]  row_key;
  logic [63:0]  row_measure;
  logic         row_ready = 1'b0;
  logic         rows_done;
  logic [24:0]  qualified;

  always #(PERIOD / 2) clk = !clk;

  nma_scan_path dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .kind        (kind),
    .rows        (rows),
    .s0_width    (s0_width),
    .s1_width    (s1_width),
    .res_byte    (res_byte),
    .pred_mode   (pred_mode),
    .pred_lo     (pred_lo),
    .pred_hi     (pred_hi),
    .pred_list   (pred_list),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_data   (fill_data),
    .line_release(line_release),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data),
    .word_mask   (word_mask),
    .word_last   (word_last),
    .row_valid   (row_valid),
    .row_key     (row_key),
    .row_measure (row_measure),
    .row_ready   (row_ready),
    .rows_done   (rows_done),
    .qualified   (qualified)
  );

  // random numbers
  int unsigned seed_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 17;
    seed_state ^= seed_state << 5;
    return seed_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random() % limit;
  endfunction

  // job state shared with the models
  int           errors = 0;
  longint       cycle = 0;
  bit           job_active = 1'b0;
  bit           fast = 1'b0;
  logic [255:0] key_lines [$];
  logic [255:0] measure_lines [$];
  int           lines_total [2];
  int           requested [2];
  int           delivered [2];
  int           released [2];
  int           pending_stream [$];
  int           pending_line [$];
  longint       pending_due [$];
  bit           qualify_model [$];
  logic [31:0]  key_model [$];
  logic [31:0]  measure_model [$];
  logic [127:0] word_model [$];
  logic [15:0]  mask_model [$];
  int           words_seen = 0;
  int           rows_seen = 0;
  longint       first_take = -1;
  longint       last_take = -1;
  longint       taken_values = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [255:0] stream_line(int stream, int line);
    return stream == 0 ? key_lines[line] : measure_lines[line];
  endfunction

  function automatic logic [31:0] stream_value(int stream, longint position, int width);
    logic [31:0]  value = '0;
    logic [255:0] line;
    for (int b = 0; b < width; b++) begin
      longint bit_index = position + b;
      line = stream_line(stream, int'(bit_index / 256));
      value[b] = line[int'(bit_index % 256)];
    end
    return value;
  endfunction

  function automatic bit predicate(logic [31:0] value);
    bit in_range = value >= pred_lo && value <= pred_hi;
    bit in_list = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (value == pred_list[32*i +: 32]) begin
        in_list = 1'b1;
      end
    end
    return (!pred_mode[0] || in_range) && (!pred_mode[1] || in_list);
  endfunction

  function automatic logic [31:0] width_mask(int width);
    return 32'((33'd1 << width) - 33'd1);
  endfunction

  function automatic int slot_of(int stream, int line);
    if (kind) begin
      return 64 * stream + line % 64;
    end
    return line % 128;
  endfunction

  // fill model
  // Line L of a stream is requested only once the line that last used its
  // slot has been released, as the request generator does.
  always @(posedge clk) begin
    int due [$];
    int pick;
    int size;
    int candidates [$];

    fill_valid <= 1'b0;
    if (job_active) begin
      for (int s = 0; s < 2; s++) begin
        if (line_release[s]) begin
          released[s]++;
          if (released[s] > delivered[s]) begin
            fail($sformatf("stream %0d released line %0d before its fill", s, released[s] - 1));
          end
        end
      end

      due = {};
      for (int i = 0; i < pending_due.size(); i++) begin
        if (pending_due[i] <= cycle) begin
          due.push_back(i);
        end
      end
      if (due.size() > 0) begin
        pick = fast ? due[0] : due[random_below(due.size())];
        fill_valid <= 1'b1;
        fill_slot <= 7'(slot_of(pending_stream[pick], pending_line[pick]));
        fill_data <= stream_line(pending_stream[pick], pending_line[pick]);
        delivered[pending_stream[pick]]++;
        pending_stream.delete(pick);
        pending_line.delete(pick);
        pending_due.delete(pick);
      end

      size = kind ? 64 : 128;
      candidates = {};
      for (int s = 0; s < (kind ? 2 : 1); s++) begin
        if (requested[s] < lines_total[s] && requested[s] - released[s] < size) begin
          candidates.push_back(s);
        end
      end
      if (candidates.size() > 0 && (fast || random_below(4) != 0)) begin
        pick = candidates[random_below(candidates.size())];
        pending_stream.push_back(pick);
        pending_line.push_back(requested[pick]);
        pending_due.push_back(cycle + (fast ? 1 : 1 + random_below(40)));
        requested[pick]++;
      end
    end
  end

  // consumer readiness
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SPARSE = 2;

  int readiness = READY_RANDOM;

  always @(posedge clk) begin
    if (readiness == READY_SPARSE) begin
      word_ready <= random_below(8) == 0;
      row_ready <= random_below(8) == 0;
    end else begin
      word_ready <= fast || random_below(3) != 0;
      row_ready <= fast || random_below(3) != 0;
    end
  end

  // scan words
  logic         held_word_valid = 1'b0;
  logic [127:0] held_word_data;
  logic [15:0]  held_word_mask;

  always @(posedge clk) begin
    if (held_word_valid && (!word_valid || word_data != held_word_data || word_mask != held_word_mask)) begin
      fail("word changed while it waited for word_ready");
    end
    held_word_valid <= word_valid && !word_ready;
    held_word_data <= word_data;
    held_word_mask <= word_mask;

    if (word_valid && word_ready && rst_n) begin
      if (!job_active || kind) begin
        fail("word outside a scan job");
      end else if (words_seen >= word_model.size()) begin
        fail($sformatf("extra word %0d", words_seen));
      end else begin
        logic [127:0] byte_bits;
        for (int b = 0; b < 16; b++) begin
          byte_bits[8*b +: 8] = {8{mask_model[words_seen][b]}};
        end
        if (word_mask != mask_model[words_seen]) begin
          fail($sformatf("word %0d mask %h, expected %h", words_seen, word_mask, mask_model[words_seen]));
        end
        if ((word_data & byte_bits) != (word_model[words_seen] & byte_bits)) begin
          fail($sformatf("word %0d data %h, expected %h", words_seen, word_data & byte_bits,
                         word_model[words_seen] & byte_bits));
        end
        if (word_last != (words_seen == word_model.size() - 1)) begin
          fail($sformatf("word %0d last %0d", words_seen, word_last));
        end
      end
      words_seen++;
    end

    if (job_active && !kind && dut.compare_valid && dut.advance) begin
      if (first_take < 0) begin
        first_take = cycle;
      end
      last_take = cycle;
      taken_values += $countones(dut.compare_lanes);
    end
  end

  // aggregate rows
  logic         held_row_valid = 1'b0;
  logic [1:0]   held_rows;
  logic [63:0]  held_key;
  logic [63:0]  held_measure;

  always @(posedge clk) begin
    if (held_row_valid && (row_valid != held_rows || row_key != held_key || row_measure != held_measure)) begin
      fail("rows changed while they waited for row_ready");
    end
    held_row_valid <= row_valid != 2'b00 && !row_ready;
    held_rows <= row_valid;
    held_key <= row_key;
    held_measure <= row_measure;

    if (row_valid == 2'b10) begin
      fail("row 1 offered without row 0");
    end
    if (row_valid != 2'b00 && row_ready && rst_n) begin
      if (!job_active || !kind) begin
        fail("row outside an aggregate job");
      end
      for (int i = 0; i < 2; i++) begin
        if (row_valid[i]) begin
          if (rows_seen >= key_model.size()) begin
            fail($sformatf("extra row %0d", rows_seen));
          end else if (row_key[32*i +: 32] != key_model[rows_seen] ||
                       row_measure[32*i +: 32] != measure_model[rows_seen]) begin
            fail($sformatf("row %0d: key %h measure %h, expected %h %h", rows_seen,
                           row_key[32*i +: 32], row_measure[32*i +: 32],
                           key_model[rows_seen], measure_model[rows_seen]));
          end
          rows_seen++;
        end
      end
      if (first_take < 0) begin
        first_take = cycle;
      end
      last_take = cycle;
      taken_values += $countones(row_valid);
    end
  end

  // job list
  typedef struct {
    bit  aggregate;
    int  width0;
    int  width1;
    int  row_count;
    int  first_byte;
    int  readiness;
    real rate_floor;
    int  abort_after;
  } job_t;

  job_t jobs [$];

  function automatic void add_job(bit aggregate, int width0, int width1, int row_count, int first_byte,
                                  int readiness, real rate_floor);
    job_t job;
    job.aggregate = aggregate;
    job.width0 = width0;
    job.width1 = width1;
    job.row_count = row_count;
    job.first_byte = first_byte;
    job.readiness = readiness;
    job.rate_floor = rate_floor;
    job.abort_after = 0;
    jobs.push_back(job);
  endfunction

  // one job
  task automatic run_job(job_t job);
    bit   aggregate = job.aggregate;
    int   width0 = job.width0;
    int   width1 = job.width1;
    int   row_count = job.row_count;
    int   first_byte = job.first_byte;
    bit   fast_mode = job.readiness == READY_ALWAYS;
    real  rate_floor = job.rate_floor;
    int   expected_qualified = 0;
    int   widths [2];
    int   wait_cycles;
    int   last_bit;
    real  rate;
    logic [31:0] sample;

    widths[0] = width0;
    widths[1] = width1;

    // column data
    key_lines = {};
    measure_lines = {};
    for (int s = 0; s < 2; s++) begin
      lines_total[s] = 0;
      if (s == 0 || aggregate) begin
        lines_total[s] = int'((longint'(row_count) * widths[s] + 255) / 256);
      end
      for (int l = 0; l < lines_total[s]; l++) begin
        logic [255:0] line;
        for (int i = 0; i < 8; i++) begin
          line[32*i +: 32] = next_random();
        end
        if (s == 0) begin
          key_lines.push_back(line);
        end else begin
          measure_lines.push_back(line);
        end
      end
      requested[s] = 0;
      delivered[s] = 0;
      released[s] = 0;
    end

    // predicate over the key values
    pred_mode = fast_mode ? 2'd0 : 2'(random_below(4));
    pred_lo = next_random() & width_mask(width0);
    pred_hi = next_random() & width_mask(width0);
    if (pred_lo > pred_hi && random_below(4) != 0) begin
      sample = pred_lo;
      pred_lo = pred_hi;
      pred_hi = sample;
    end
    for (int i = 0; i < 8; i++) begin
      if (row_count > 0 && random_below(2) != 0) begin
        pred_list[32*i +: 32] = stream_value(0, longint'(random_below(row_count)) * width0, width0);
      end else begin
        pred_list[32*i +: 32] = next_random() & width_mask(width0);
      end
    end

    // expected results
    qualify_model = {};
    key_model = {};
    measure_model = {};
    for (int r = 0; r < row_count; r++) begin
      logic [31:0] key = stream_value(0, longint'(r) * width0, width0);
      bit pass = predicate(key);
      qualify_model.push_back(pass);
      if (pass) begin
        expected_qualified++;
        if (aggregate) begin
          key_model.push_back(key);
          measure_model.push_back(stream_value(1, longint'(r) * width1, width1));
        end
      end
    end

    word_model = {};
    mask_model = {};
    if (!aggregate && row_count > 0) begin
      last_bit = 8 * first_byte + row_count - 1;
      for (int w = 0; w <= last_bit / 128; w++) begin
        logic [127:0] data = '0;
        logic [15:0]  mask = '0;
        for (int b = 0; b < 128; b++) begin
          int k = 128 * w + b;
          if (k >= 8 * first_byte && k <= last_bit) begin
            data[b] = qualify_model[k - 8 * first_byte];
            mask[b / 8] = 1'b1;
          end
        end
        word_model.push_back(data);
        mask_model.push_back(mask);
      end
    end

    // start
    words_seen = 0;
    rows_seen = 0;
    first_take = -1;
    last_take = -1;
    taken_values = 0;
    fast = fast_mode;
    readiness = job.readiness;
    @(negedge clk);
    kind = aggregate;
    rows = 25'(row_count);
    s0_width = 6'(width0);
    s1_width = 6'(width1);
    res_byte = 4'(first_byte);
    start = 1'b1;
    job_active = 1'b1;
    @(negedge clk);
    start = 1'b0;
    @(posedge clk);

    // A core reset aborts the job, and the spine drops its outstanding fills.
    if (job.abort_after > 0) begin
      repeat (job.abort_after) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      job_active = 1'b0;
      pending_stream = {};
      pending_line = {};
      pending_due = {};
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
      if (rows_done || word_valid || row_valid != 2'b00 || line_release != 2'b00) begin
        fail("outputs active after a core reset");
      end
      return;
    end

    wait_cycles = 0;
    while (!rows_done && wait_cycles < JOB_TIMEOUT) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (!rows_done) begin
      fail("rows_done never rose");
    end
    if (row_count == 0 && wait_cycles > 20) begin
      fail($sformatf("rows_done took %0d cycles for an empty job", wait_cycles));
    end
    if (qualified != 25'(expected_qualified)) begin
      fail($sformatf("qualified %0d, expected %0d", qualified, expected_qualified));
    end

    // quiet after the job
    repeat (10) @(posedge clk);
    if (words_seen != word_model.size()) begin
      fail($sformatf("%0d words, expected %0d", words_seen, word_model.size()));
    end
    if (rows_seen != key_model.size()) begin
      fail($sformatf("%0d rows, expected %0d", rows_seen, key_model.size()));
    end
    for (int s = 0; s < 2; s++) begin
      if (released[s] != lines_total[s] || delivered[s] != lines_total[s]) begin
        fail($sformatf("stream %0d: %0d lines, %0d filled, %0d released", s, lines_total[s],
                       delivered[s], released[s]));
      end
    end
    job_active = 1'b0;

    if (rate_floor > 0.0) begin
      if (!aggregate) begin
        rate_floor = rate_floor * real'(LANES < 256 / width0 ? LANES : 256 / width0);
      end
      rate = real'(taken_values) / real'(last_take - first_take + 1);
      if (aggregate) begin
        $display("aggregate widths %0d/%0d rows %0d: %.3f rows a cycle", width0, width1, row_count, rate);
      end else begin
        $display("scan width %0d rows %0d: %.3f values a cycle", width0, row_count, rate);
      end
      if (rate < rate_floor) begin
        fail($sformatf("rate %.3f below %.3f", rate, rate_floor));
      end
    end
  endtask

  // watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("FAIL: watchdog");
    $finish;
  end

  // test sequence
  initial begin
    int unsigned seed_value;
    int scan_widths [7] = '{1, 2, 7, 8, 17, 31, 32};
    int row_counts [5] = '{1, 5, 13, 203, 1999};
    int key_widths [6] = '{1, 32, 8, 17, 32, 5};
    int measure_widths [6] = '{32, 1, 32, 32, 32, 13};

    if ($value$plusargs("seed=%d", seed_value)) begin
      seed_state = seed_value * 32'h9e37_79b9 + 1;
    end

    // scan results
    for (int w = 0; w < 7; w++) begin
      for (int r = 0; r < 5; r++) begin
        add_job(1'b0, scan_widths[w], 1, row_counts[r], int'(random_below(16)), READY_RANDOM, 0.0);
      end
    end
    add_job(1'b0, 9, 1, 20, 14, READY_RANDOM, 0.0);
    add_job(1'b0, 4, 1, 128, 0, READY_RANDOM, 0.0);
    add_job(1'b0, 4, 1, 120, 1, READY_RANDOM, 0.0);
    add_job(1'b0, 4, 1, 8, 15, READY_RANDOM, 0.0);
    add_job(1'b0, 4, 1, 9, 15, READY_RANDOM, 0.0);
    add_job(1'b0, 9, 1, 0, 3, READY_RANDOM, 0.0);
    add_job(1'b0, 32, 1, 1025, 15, READY_RANDOM, 0.0);
    add_job(1'b0, 3, 1, 3001, 7, READY_SPARSE, 0.0);
    add_job(1'b0, 32, 1, 999, 1, READY_SPARSE, 0.0);

    // core reset in the middle of a job, then a full job
    add_job(1'b0, 13, 1, 3000, 2, READY_RANDOM, 0.0);
    jobs[$].abort_after = 150;
    add_job(1'b0, 13, 1, 777, 9, READY_RANDOM, 0.0);
    add_job(1'b1, 8, 32, 3000, 0, READY_RANDOM, 0.0);
    jobs[$].abort_after = 200;
    add_job(1'b1, 8, 32, 501, 0, READY_RANDOM, 0.0);

    // scan rate with fills always available
    // The floor is 0.99 of min(LANES, 256 / w), 7.92 at eight lanes.
    add_job(1'b0, 17, 1, 8000, 0, READY_ALWAYS, 0.99);
    add_job(1'b0, 32, 1, 8000, 5, READY_ALWAYS, 0.99);
    add_job(1'b0, 1, 1, 8000, 0, READY_ALWAYS, 0.99);

    // aggregate pairing
    for (int p = 0; p < 6; p++) begin
      add_job(1'b1, key_widths[p], measure_widths[p], 1 + int'(random_below(10)), 0, READY_RANDOM, 0.0);
      add_job(1'b1, key_widths[p], measure_widths[p], 1500 + int'(random_below(8)), 0, READY_RANDOM, 0.0);
    end
    add_job(1'b1, 8, 8, 0, 0, READY_RANDOM, 0.0);
    add_job(1'b1, 17, 32, 777, 0, READY_SPARSE, 0.0);

    // aggregate rate with every row qualifying
    add_job(1'b1, 32, 32, 4000, 0, READY_ALWAYS, 1.98);
    add_job(1'b1, 17, 32, 4001, 0, READY_ALWAYS, 1.98);
    add_job(1'b1, 1, 32, 4003, 0, READY_ALWAYS, 1.98);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    foreach (jobs[i]) begin
      run_job(jobs[i]);
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
