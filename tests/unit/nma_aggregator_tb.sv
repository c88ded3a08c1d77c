`timescale 1ns / 1ps

// Unit testbench of the aggregator against a behavioural group table
module nma_aggregator_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         clear = 1'b0;
  logic [1:0]   row_valid = '0;
  logic [63:0]  row_key = '0;
  logic [63:0]  row_measure = '0;
  logic         row_ready;
  logic         flush = 1'b0;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [127:0] rec_data;
  logic         flush_done;
  logic [9:0]   groups;
  logic [24:0]  unplaced;

  always #1 clk = ~clk;

  nma_aggregator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .row_valid  (row_valid),
    .row_key    (row_key),
    .row_measure(row_measure),
    .row_ready  (row_ready),
    .flush      (flush),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .flush_done (flush_done),
    .groups     (groups),
    .unplaced   (unplaced)
  );

  localparam int RATE_ROWS = 20000;
  localparam real RATE_GOAL = 1.98;

  int errors = 0;
  int jobs_passed = 0;
  int jobs_failed = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // behavioural table
  int unsigned model_count [bit [31:0]];
  bit [63:0]   model_sum [bit [31:0]];
  int          bank_keys [4];
  int unsigned model_unplaced;

  function automatic void model_reset();
    model_count.delete();
    model_sum.delete();
    for (int bank = 0; bank < 4; bank++) begin
      bank_keys[bank] = 0;
    end
    model_unplaced = 0;
  endfunction

  function automatic void model_row(bit [31:0] key, bit [31:0] measure);
    if (model_count.exists(key)) begin
      model_count[key] = model_count[key] + 1;
      model_sum[key] = model_sum[key] + 64'(measure);
    end else if (bank_keys[key[1:0]] < 128) begin
      model_count[key] = 1;
      model_sum[key] = 64'(measure);
      bank_keys[key[1:0]] = bank_keys[key[1:0]] + 1;
    end else begin
      model_unplaced = model_unplaced + 1;
    end
  endfunction

  // key sets, picked at random or taken in turn
  bit [31:0] key_set [$];
  bit        in_turn = 1'b0;
  int        turn = 0;

  function automatic bit [6:0] home_index(bit [31:0] key);
    return key[8:2] ^ key[15:9] ^ key[22:16] ^ key[29:23] ^ {5'b0, key[31:30]};
  endfunction

  function automatic void set_list(bit [31:0] keys [$]);
    key_set = keys;
  endfunction

  function automatic void set_random(int size, bit [31:0] limit);
    bit seen [bit [31:0]];
    bit [31:0] key;
    key_set.delete();
    while (key_set.size() < size) begin
      key = (limit == 0) ? $urandom() : ($urandom() % limit);
      if (!seen.exists(key)) begin
        seen[key] = 1'b1;
        key_set.push_back(key);
      end
    end
  endfunction

  function automatic void set_dense(int size);
    key_set.delete();
    for (int key = 0; key < size; key++) begin
      key_set.push_back(32'(key));
    end
  endfunction

  function automatic void set_one_bank(int size, bit [1:0] bank);
    bit seen [bit [31:0]];
    bit [31:0] key;
    key_set.delete();
    while (key_set.size() < size) begin
      key = {$urandom() % 32'h0100_0000, 2'b00} | 32'(bank);
      if (!seen.exists(key)) begin
        seen[key] = 1'b1;
        key_set.push_back(key);
      end
    end
  endfunction

  // Keys of one bank that all share one home index, so they form one chain.
  function automatic void set_one_chain(int size, bit [1:0] bank, bit [6:0] home);
    bit seen [bit [22:0]];
    bit [22:0] high;
    bit [31:0] key;
    key_set.delete();
    while (key_set.size() < size) begin
      high = 23'($urandom());
      if (!seen.exists(high)) begin
        seen[high] = 1'b1;
        key = {high, 7'b0, bank};
        key[8:2] = home ^ home_index(key);
        key_set.push_back(key);
      end
    end
  endfunction

  // record collector
  bit [127:0] received [$];
  int         ready_percent = 100;
  int         stall_left = 0;
  longint     last_take = -1;
  longint     done_seen = -1;
  bit         collecting = 1'b0;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      rec_ready = 1'b0;
    end else if (ready_percent < 100 && $urandom_range(99) < 3) begin
      stall_left = $urandom_range(60, 1);
      rec_ready = 1'b0;
    end else begin
      rec_ready = $urandom_range(99) < ready_percent;
    end

    if (collecting) begin
      if (flush_done && done_seen < 0) begin
        done_seen = cycle;
      end
      if (rec_valid && flush_done) begin
        $display("FAIL: record offered while flush_done is high");
        errors = errors + 1;
      end
      if (rec_valid && rec_ready) begin
        received.push_back(rec_data);
        last_take = cycle;
      end
    end
  end

  // stimulus
  task automatic pulse_clear();
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    if (groups != 0 || unplaced != 0 || flush_done) begin
      $display("FAIL: clear left groups %0d, unplaced %0d, flush_done %0b", groups, unplaced, flush_done);
      errors = errors + 1;
    end
  endtask

  task automatic feed_rows(input int rows, input bit full_rate, input longint limit, output longint offer_cycles);
    int  sent = 0;
    bit  pending = 1'b0;
    bit [1:0] pattern;
    bit [31:0] key;
    bit [31:0] measure;
    longint start = cycle;
    offer_cycles = 0;
    while (sent < rows) begin
      @(negedge clk);
      if (!pending) begin
        pattern = full_rate ? 2'b11 : 2'($urandom_range(3));
        if (rows - sent == 1 && pattern == 2'b11) begin
          pattern = 2'b01;
        end
        for (int row = 0; row < 2; row++) begin
          if (in_turn) begin
            key = key_set[turn % key_set.size()];
            turn = turn + 1;
          end else begin
            key = key_set[$urandom_range(key_set.size() - 1)];
          end
          measure = $urandom();
          row_key[32*row +: 32] = key;
          row_measure[32*row +: 32] = measure;
        end
        row_valid = pattern;
        pending = pattern != 2'b00;
      end
      if (pending) begin
        offer_cycles = offer_cycles + 1;
      end
      if (pending && row_ready) begin
        for (int row = 0; row < 2; row++) begin
          if (row_valid[row]) begin
            model_row(row_key[32*row +: 32], row_measure[32*row +: 32]);
            sent = sent + 1;
          end
        end
        pending = 1'b0;
      end
      if (cycle - start > limit) begin
        $display("FAIL: watchdog, %0d of %0d rows taken", sent, rows);
        errors = errors + 1;
        break;
      end
    end
    @(negedge clk);
    row_valid = 2'b00;
  endtask

  task automatic flush_and_check(input string name, input longint limit);
    bit seen [bit [31:0]];
    bit [31:0] key;
    bit [24:0] count;
    bit [63:0] sum;
    longint start;

    received.delete();
    last_take = -1;
    done_seen = -1;
    collecting = 1'b1;
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    start = cycle;
    while (!flush_done) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        $display("FAIL: %s: watchdog, flush_done not seen", name);
        errors = errors + 1;
        break;
      end
    end
    repeat (4) @(negedge clk);
    collecting = 1'b0;

    if (received.size() > 0 && done_seen != last_take + 1) begin
      $display("FAIL: %s: flush_done at %0d, last record taken at %0d", name, done_seen, last_take);
      errors = errors + 1;
    end
    if (received.size() == 0 && done_seen - start > 20) begin
      $display("FAIL: %s: empty flush took %0d cycles", name, done_seen - start);
      errors = errors + 1;
    end

    foreach (received[index]) begin
      key = received[index][31:0];
      count = received[index][56:32];
      sum = received[index][127:64];
      if (received[index][63:57] != 0) begin
        $display("FAIL: %s: record of key %h has bits 63:57 set", name, key);
        errors = errors + 1;
      end
      if (seen.exists(key)) begin
        $display("FAIL: %s: key %h flushed twice", name, key);
        errors = errors + 1;
      end else if (!model_count.exists(key)) begin
        $display("FAIL: %s: key %h is not in the model", name, key);
        errors = errors + 1;
      end else if (count != 25'(model_count[key]) || sum != model_sum[key]) begin
        $display("FAIL: %s: key %h count %0d sum %h, expected %0d %h", name, key, count, sum, model_count[key], model_sum[key]);
        errors = errors + 1;
      end
      seen[key] = 1'b1;
    end
    if (seen.size() != model_count.size()) begin
      $display("FAIL: %s: %0d records, expected %0d", name, seen.size(), model_count.size());
      errors = errors + 1;
    end
    if (groups != 10'(model_count.size())) begin
      $display("FAIL: %s: groups %0d, expected %0d", name, groups, model_count.size());
      errors = errors + 1;
    end
    if (unplaced != 25'(model_unplaced)) begin
      $display("FAIL: %s: unplaced %0d, expected %0d", name, unplaced, model_unplaced);
      errors = errors + 1;
    end

    $display("flush %-28s %6d groups, %6d unplaced, %4d records", name, model_count.size(), model_unplaced, received.size());
  endtask

  task automatic run_job(input string name, input int rows, input bit full_rate, input int percent, input bit rate_check);
    longint offer_cycles;
    real    rate;
    int     job_errors = errors;
    pulse_clear();
    model_reset();
    ready_percent = percent;
    feed_rows(rows, full_rate, longint'(rows) * 600 + 10000, offer_cycles);
    if (full_rate) begin
      rate = real'(rows) / real'(offer_cycles);
      $display("rate  %-28s %6.4f rows/cycle (%0d rows, %0d cycles)", name, rate, rows, offer_cycles);
      if (rate_check && rate < RATE_GOAL) begin
        $display("FAIL: %s: %6.4f rows/cycle is below %4.2f", name, rate, RATE_GOAL);
        errors = errors + 1;
      end
    end
    flush_and_check(name, 20000);
    if (errors == job_errors) begin
      jobs_passed = jobs_passed + 1;
    end else begin
      jobs_failed = jobs_failed + 1;
      $display("FAIL  %s", name);
    end
  endtask

  // Rows of an abandoned job are dropped by clear.
  task automatic abandoned_job();
    longint offer_cycles;
    pulse_clear();
    model_reset();
    set_random(100, 0);
    feed_rows(500, 1'b1, 100000, offer_cycles);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // throughput with every row offered
    set_random(64, 512);
    run_job("uniform 64 groups", RATE_ROWS, 1'b1, 100, 1'b1);
    set_list('{32'h0000_2a41});
    run_job("single hot key", RATE_ROWS, 1'b1, 100, 1'b1);
    set_list('{32'd0, 32'd4});
    run_job("2 groups in one bank", RATE_ROWS, 1'b1, 100, 1'b1);
    set_list('{32'd0, 32'd4, 32'd8, 32'd12});
    run_job("4 groups in one bank", RATE_ROWS, 1'b1, 100, 1'b1);
    set_list('{32'd0, 32'd4, 32'd8});
    run_job("3 groups in one bank", RATE_ROWS, 1'b1, 100, 1'b1);
    set_random(64, 0);
    run_job("64 random 32-bit keys", RATE_ROWS, 1'b1, 100, 1'b0);

    // random offers and record stalls
    set_random(64, 0);
    run_job("random 64 groups, stalls", 6000, 1'b0, 30, 1'b0);
    set_list('{32'h8000_0003, 32'h8000_0007, 32'h8000_0004});
    run_job("repeated keys, both rows", 6000, 1'b0, 50, 1'b0);
    set_random(384, 0);
    run_job("384 distinct keys", 8000, 1'b0, 40, 1'b0);
    set_random(384, 0);
    run_job("384 distinct keys, full", 8000, 1'b1, 100, 1'b0);
    set_random(600, 0);
    run_job("600 distinct keys", 10000, 1'b0, 20, 1'b0);
    set_dense(600);
    run_job("600 dense keys", 10000, 1'b1, 60, 1'b0);
    set_one_chain(150, 2'd1, 7'd37);
    run_job("150 keys on one chain", 3000, 1'b0, 70, 1'b0);

    // new keys racing for the last entries of a bank
    in_turn = 1'b1;
    turn = 0;
    set_one_bank(161, 2'd0);
    key_set.push_front(key_set[0]);
    run_job("last entry, pairs", 486, 1'b1, 100, 1'b0);
    turn = 0;
    set_one_bank(163, 2'd2);
    run_job("last entry, random offers", 900, 1'b0, 100, 1'b0);
    turn = 0;
    set_one_chain(139, 2'd3, 7'd100);
    key_set.push_front(key_set[0]);
    run_job("last entry, one chain", 280, 1'b1, 100, 1'b0);

    // a hot key at the end of a full chain fills its waiting entries
    turn = 0;
    set_one_chain(128, 2'd1, 7'd9);
    repeat (600) key_set.push_back(key_set[127]);
    run_job("hot key at end of chain", 728, 1'b1, 100, 1'b0);
    in_turn = 1'b0;

    set_list('{32'd5});
    run_job("empty job", 0, 1'b0, 100, 1'b0);
    abandoned_job();
    set_random(200, 2048);
    run_job("job after abandoned job", 4000, 1'b0, 90, 1'b0);

    if (errors == 0 && jobs_failed == 0) begin
      $display("PASS: nma_aggregator, %0d passed, %0d failed", jobs_passed, jobs_failed);
      $finish;
    end else begin
      $display("FAIL: nma_aggregator, %0d passed, %0d failed", jobs_passed, jobs_failed);
      $fatal(1, "aggregator testbench failed");
    end
  end

  // overall watchdog
  initial begin
    #10_000_000;
    $display("FAIL: nma_aggregator, testbench watchdog");
    $fatal(1, "watchdog");
  end

endmodule
