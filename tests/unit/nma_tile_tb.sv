// Tile testbench with a ring host, a rank and spine model and a reference
// check of every job's reads, writes and counts.
`timescale 1ps / 1ps

module nma_tile_tb;

  localparam int CORE_PERIOD = 1250;
  localparam int RING_PERIOD = 4000;
  localparam int TILE = 2;
  localparam int JOB_TIMEOUT = 200000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         rd_req_valid;
  logic [1:0]   rd_req_rank;
  logic [31:0]  rd_req_addr;
  logic [6:0]   rd_req_slot;
  logic         rd_credit = 1'b0;
  logic         wr_req_valid;
  logic [1:0]   wr_req_rank;
  logic [31:0]  wr_req_addr;
  logic [127:0] wr_req_data;
  logic [15:0]  wr_req_mask;
  logic         wr_credit = 1'b0;
  logic         rsp_valid = 1'b0;
  logic [6:0]   rsp_slot = '0;
  logic [255:0] rsp_data = '0;
  logic [2:0]   wack_count = '0;
  logic         job_done;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic         ring_in_first = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic         ring_out_first;
  logic [15:0]  ring_out_data;
  logic [nma_pkg::TILE_SCAN_CHAINS-1:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #333;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  nma_tile dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .tile_id       (2'(TILE)),
    .rd_req_valid  (rd_req_valid),
    .rd_req_rank   (rd_req_rank),
    .rd_req_addr   (rd_req_addr),
    .rd_req_slot   (rd_req_slot),
    .rd_credit     (rd_credit),
    .wr_req_valid  (wr_req_valid),
    .wr_req_rank   (wr_req_rank),
    .wr_req_addr   (wr_req_addr),
    .wr_req_data   (wr_req_data),
    .wr_req_mask   (wr_req_mask),
    .wr_credit     (wr_credit),
    .rsp_valid     (rsp_valid),
    .rsp_slot      (rsp_slot),
    .rsp_data      (rsp_data),
    .wack_count    (wack_count),
    .job_done      (job_done),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // DRAM, 16-byte words by {rank, address}
  logic [127:0] memory [logic [33:0]];

  function automatic logic [127:0] word_at(logic [1:0] rank, logic [31:0] addr);
    logic [33:0] key = {rank, addr};
    if (!memory.exists(key)) begin
      memory[key] = {$urandom, $urandom, $urandom, $urandom};
    end
    return memory[key];
  endfunction

  // job under test
  typedef struct {
    logic         kind;
    int           rows;
    logic [31:0]  addr [2];
    int           width [2];
    logic [1:0]   rank [2];
    logic [31:0]  res_addr;
    int           res_byte;
    logic [1:0]   res_rank;
    logic [1:0]   pred_mode;
    logic [31:0]  lo;
    logic [31:0]  hi;
    logic [31:0]  list [8];
  } job_t;

  job_t job;
  logic [31:0] values [2][$];

  function automatic int lines_of(int rows, int width);
    return int'((longint'(rows) * width + 255) / 256);
  endfunction

  // Store the job's columns, packed from bit 0 of the first line.
  function automatic void store_columns();
    for (int s = 0; s < 2; s++) begin
      int lines;
      if (s == 1 && !job.kind) begin
        break;
      end
      lines = lines_of(job.rows, job.width[s]);
      for (int line = 0; line < lines; line++) begin
        logic [255:0] bits = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int b = 0; b < 256; b++) begin
          longint position = longint'(line) * 256 + b;
          int row = int'(position / job.width[s]);
          int offset = int'(position % job.width[s]);
          if (row < job.rows) begin
            logic [31:0] value = values[s][row];
            bits[b] = value[offset];
          end
        end
        memory[{job.rank[s], job.addr[s] + 32'(2 * line)}] = bits[127:0];
        memory[{job.rank[s], job.addr[s] + 32'(2 * line + 1)}] = bits[255:128];
      end
    end
  endfunction

  function automatic logic passes(logic [31:0] value);
    logic hit = 1'b0;
    if (job.pred_mode[0] && !(value >= job.lo && value <= job.hi)) begin
      return 1'b0;
    end
    if (!job.pred_mode[1]) begin
      return 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      hit |= job.list[i] == value;
    end
    return hit;
  endfunction

  // expected results
  int           expect_qualified;
  int           expect_groups;
  int           expect_unplaced;
  int           expect_writes;
  logic [127:0] expect_data [$];
  logic [15:0]  expect_mask [$];
  logic [24:0]  group_count [logic [31:0]];
  logic [63:0]  group_sum [logic [31:0]];

  function automatic void build_expectation();
    int bank_size [4] = '{0, 0, 0, 0};
    expect_qualified = 0;
    expect_unplaced = 0;
    expect_data.delete();
    expect_mask.delete();
    group_count.delete();
    group_sum.delete();
    if (!job.kind) begin
      int first = 8 * job.res_byte;
      int words = job.rows == 0 ? 0 : (first + job.rows + 127) / 128;
      for (int w = 0; w < words; w++) begin
        expect_data.push_back('0);
        expect_mask.push_back('0);
      end
      for (int r = 0; r < job.rows; r++) begin
        int k = first + r;
        logic hit = passes(values[0][r]);
        expect_data[k / 128][k % 128] = hit;
        expect_mask[k / 128][(k % 128) / 8] = 1'b1;
        expect_qualified += int'(hit);
      end
      expect_writes = words;
      expect_groups = 0;
    end else begin
      for (int r = 0; r < job.rows; r++) begin
        logic [31:0] key = values[0][r];
        if (!passes(key)) begin
          continue;
        end
        expect_qualified++;
        if (group_count.exists(key)) begin
          group_count[key]++;
          group_sum[key] += 64'(values[1][r]);
        end else if (bank_size[key[1:0]] < 128) begin
          bank_size[key[1:0]]++;
          group_count[key] = 1;
          group_sum[key] = 64'(values[1][r]);
        end else begin
          expect_unplaced++;
        end
      end
      expect_groups = group_count.size();
      expect_writes = expect_groups;
    end
  endfunction

  // spine and rank model
  typedef struct {
    logic [6:0]   slot;
    logic [255:0] data;
    longint       due;
  } response_t;

  response_t responses [$];
  longint    read_credit_due [$];
  longint    write_credit_due [$];
  longint    ack_due [$];
  longint    cycle = 0;
  int        read_credits = 8;
  int        write_credits = 2;
  int        max_latency = 40;
  bit        slot_busy [128];
  int        lines_read [2];
  int        writes_seen;
  int        reads_total;
  longint    first_read;
  longint    last_read;
  logic [24:0] records_seen [logic [31:0]];
  int        job_done_count = 0;

  function automatic void clear_spine();
    responses.delete();
    read_credit_due.delete();
    write_credit_due.delete();
    ack_due.delete();
    read_credits = 8;
    write_credits = 2;
    for (int i = 0; i < 128; i++) begin
      slot_busy[i] = 1'b0;
    end
  endfunction

  function automatic void check_read();
    int s = -1;
    int expect_slot;
    reads_total++;
    if (first_read < 0) begin
      first_read = cycle;
    end
    last_read = cycle;
    if (read_credits == 0) begin
      fail("read request without a credit");
    end
    read_credits--;
    read_credit_due.push_back(cycle + 1 + longint'($urandom % 4));
    for (int i = 0; i < 2; i++) begin
      if ((i == 0 || job.kind) && rd_req_rank == job.rank[i] && rd_req_addr == job.addr[i] + 32'(2 * lines_read[i]) && s < 0 && lines_read[i] < lines_of(job.rows, job.width[i])) begin
        s = i;
      end
    end
    if (s < 0) begin
      fail($sformatf("unexpected read rank %0d addr %h", rd_req_rank, rd_req_addr));
      return;
    end
    expect_slot = job.kind ? 64 * s + lines_read[s] % 64 : lines_read[s] % 128;
    if (int'(rd_req_slot) != expect_slot) begin
      fail($sformatf("stream %0d line %0d in slot %0d, expected %0d", s, lines_read[s], rd_req_slot, expect_slot));
    end
    if (slot_busy[rd_req_slot]) begin
      fail($sformatf("slot %0d requested while still in flight", rd_req_slot));
    end
    slot_busy[rd_req_slot] = 1'b1;
    lines_read[s]++;
    responses.push_back('{rd_req_slot,
                          {word_at(rd_req_rank, rd_req_addr + 32'd1), word_at(rd_req_rank, rd_req_addr)},
                          cycle + 4 + longint'($urandom % max_latency)});
  endfunction

  function automatic void check_write();
    logic [33:0] key = {wr_req_rank, wr_req_addr};
    logic [127:0] old = word_at(wr_req_rank, wr_req_addr);
    logic [127:0] merged;
    if (write_credits == 0) begin
      fail("write request without a credit");
    end
    write_credits--;
    write_credit_due.push_back(cycle + 1 + longint'($urandom % 4));
    ack_due.push_back(cycle + 3 + longint'($urandom % 30));
    if (wr_req_rank != job.res_rank || wr_req_addr != job.res_addr + 32'(writes_seen) || writes_seen >= expect_writes) begin
      fail($sformatf("write %0d to rank %0d addr %h outside the result", writes_seen, wr_req_rank, wr_req_addr));
    end else if (!job.kind) begin
      if (wr_req_mask != expect_mask[writes_seen]) begin
        fail($sformatf("word %0d mask %h, expected %h", writes_seen, wr_req_mask, expect_mask[writes_seen]));
      end
      for (int b = 0; b < 16; b++) begin
        if (wr_req_mask[b] && wr_req_data[8*b +: 8] != expect_data[writes_seen][8*b +: 8]) begin
          fail($sformatf("word %0d byte %0d is %h, expected %h", writes_seen, b, wr_req_data[8*b +: 8], expect_data[writes_seen][8*b +: 8]));
        end
      end
    end else begin
      logic [31:0] group = wr_req_data[31:0];
      if (wr_req_mask != 16'hffff) begin
        fail($sformatf("record %0d mask %h", writes_seen, wr_req_mask));
      end
      if (!group_count.exists(group) || records_seen.exists(group)) begin
        fail($sformatf("record for key %h not expected or repeated", group));
      end else if (wr_req_data[56:32] != group_count[group] || wr_req_data[63:57] != 0 || wr_req_data[127:64] != group_sum[group]) begin
        fail($sformatf("record for key %h is %h", group, wr_req_data));
      end
      records_seen[group] = 1;
    end
    for (int b = 0; b < 16; b++) begin
      merged[8*b +: 8] = wr_req_mask[b] ? wr_req_data[8*b +: 8] : old[8*b +: 8];
    end
    memory[key] = merged;
    writes_seen++;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      clear_spine();
      rd_credit <= 1'b0;
      wr_credit <= 1'b0;
      rsp_valid <= 1'b0;
      wack_count <= '0;
    end else begin
      automatic int ready [$];
      automatic int acks = 0;

      if (rd_req_valid) begin
        check_read();
      end
      if (wr_req_valid) begin
        check_write();
      end

      // one response a cycle, any order
      foreach (responses[i]) begin
        if (responses[i].due <= cycle) begin
          ready.push_back(i);
        end
      end
      rsp_valid <= 1'b0;
      if (ready.size() != 0) begin
        automatic int pick = ready[$urandom % ready.size()];
        rsp_valid <= 1'b1;
        rsp_slot <= responses[pick].slot;
        rsp_data <= responses[pick].data;
        slot_busy[responses[pick].slot] = 1'b0;
        responses.delete(pick);
      end

      // credits, one a cycle each
      rd_credit <= 1'b0;
      if (read_credit_due.size() != 0 && read_credit_due[0] <= cycle) begin
        void'(read_credit_due.pop_front());
        read_credits++;
        rd_credit <= 1'b1;
      end
      wr_credit <= 1'b0;
      if (write_credit_due.size() != 0 && write_credit_due[0] <= cycle) begin
        void'(write_credit_due.pop_front());
        write_credits++;
        wr_credit <= 1'b1;
      end

      // write acknowledges, up to four a cycle
      for (int i = ack_due.size() - 1; i >= 0; i--) begin
        if (ack_due[i] <= cycle && acks < 4) begin
          ack_due.delete(i);
          acks++;
        end
      end
      wack_count <= 3'(acks);

      // nothing may be owed when the job ends
      if (job_done) begin
        job_done_count++;
        if (ack_due.size() != 0 || responses.size() != 0 || writes_seen != expect_writes) begin
          fail($sformatf("job_done with %0d acknowledges and %0d responses owed, %0d of %0d writes",
                         ack_due.size(), responses.size(), writes_seen, expect_writes));
        end
      end
    end
  end

  // ring host
  logic [15:0] received [$];
  logic        received_first [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid && ring_out_ready) begin
      received.push_back(ring_out_data);
      received_first.push_back(ring_out_first);
    end
  end

  // Inputs change on the falling edge, where ring_in_ready has settled for
  // the next rising edge.
  task automatic send_word(logic first, logic [15:0] data);
    logic taken = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
    while (!taken) begin
      taken = ring_in_ready;
      @(posedge ring_clk);
      if (!taken) begin
        @(negedge ring_clk);
      end
    end
  endtask

  task automatic ring_access(logic read, int register, logic [31:0] value, output logic [15:0] header, output logic [31:0] answer);
    logic [15:0] request = {read, 2'b00, 3'(TILE), 5'(register), 5'(register)};
    int waited = 0;
    received.delete();
    received_first.delete();
    send_word(1'b1, request);
    send_word(1'b0, value[15:0]);
    send_word(1'b0, value[31:16]);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (received.size() < 3 && waited < 1000) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received.size() < 3 || !received_first[0] || received[0][12:0] != request[12:0]) begin
      fail($sformatf("ring message for register %0d lost or changed", register));
      header = '0;
      answer = '0;
      return;
    end
    header = received[0];
    answer = {received[2], received[1]};
  endtask

  task automatic ring_write(int register, logic [31:0] value, logic expect_refused = 1'b0);
    logic [15:0] header;
    logic [31:0] answer;
    ring_access(1'b0, register, value, header, answer);
    if (!header[14] || header[13] != expect_refused) begin
      fail($sformatf("write of register %0d returned header %h", register, header));
    end
  endtask

  task automatic ring_read(int register, output logic [31:0] value);
    logic [15:0] header;
    ring_access(1'b1, register, '0, header, value);
    if (!header[14] || header[13]) begin
      fail($sformatf("read of register %0d returned header %h", register, header));
    end
  endtask

  task automatic wait_ready();
    logic [31:0] status = '0;
    int polls = 0;
    while (!(status[1] && !status[0]) && polls < 200) begin
      ring_read(nma_pkg::REG_STATUS, status);
      polls++;
    end
    if (polls >= 200) begin
      fail("engine never became ready");
    end
  endtask

  task automatic load_job();
    ring_write(nma_pkg::REG_KIND, 32'(job.kind));
    ring_write(nma_pkg::REG_ROWS, 32'(job.rows));
    ring_write(nma_pkg::REG_S0_ADDR, job.addr[0]);
    ring_write(nma_pkg::REG_S0_FORMAT, {22'd0, job.rank[0], 2'd0, 6'(job.width[0])});
    ring_write(nma_pkg::REG_S1_ADDR, job.addr[1]);
    ring_write(nma_pkg::REG_S1_FORMAT, {22'd0, job.rank[1], 2'd0, 6'(job.width[1])});
    ring_write(nma_pkg::REG_RES_ADDR, job.res_addr);
    ring_write(nma_pkg::REG_RES_FORMAT, {22'd0, job.res_rank, 4'd0, 4'(job.res_byte)});
    ring_write(nma_pkg::REG_PRED, {30'd0, job.pred_mode});
    ring_write(nma_pkg::REG_LO, job.lo);
    ring_write(nma_pkg::REG_HI, job.hi);
    for (int i = 0; i < 8; i++) begin
      ring_write(nma_pkg::REG_LIST0 + i, job.list[i]);
    end
  endtask

  task automatic begin_job();
    build_expectation();
    store_columns();
    lines_read = '{0, 0};
    writes_seen = 0;
    reads_total = 0;
    first_read = -1;
    last_read = -1;
    records_seen.delete();
    load_job();
    ring_write(nma_pkg::REG_START, 32'd1);
  endtask

  // Run one job through the ring and check its reads, writes and counts.
  task automatic run_job(string name, real min_read_rate = 0.0);
    int done_before = job_done_count;
    begin_job();
    finish_job(name, done_before, min_read_rate);
  endtask

  task automatic finish_job(string name, int done_before, real min_read_rate = 0.0);
    int waited = 0;
    int errors_before = errors;
    logic [31:0] status;
    logic [31:0] count;
    real rate;
    while (job_done_count == done_before && waited < JOB_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= JOB_TIMEOUT) begin
      fail($sformatf("%s: no job_done after %0d cycles (lines %0d/%0d, writes %0d/%0d)", name, waited, lines_read[0], lines_read[1], writes_seen, expect_writes));
    end
    status = 32'd1;
    for (int polls = 0; polls < 20 && status[0]; polls++) begin
      ring_read(nma_pkg::REG_STATUS, status);
    end
    if (status[1:0] != 2'b10) begin
      fail($sformatf("%s: status %h after the job", name, status));
    end
    for (int s = 0; s < 2; s++) begin
      int lines = (s == 1 && !job.kind) ? 0 : lines_of(job.rows, job.width[s]);
      if (lines_read[s] != lines) begin
        fail($sformatf("%s: stream %0d read %0d lines, expected %0d", name, s, lines_read[s], lines));
      end
    end
    if (writes_seen != expect_writes) begin
      fail($sformatf("%s: %0d writes, expected %0d", name, writes_seen, expect_writes));
    end
    if (ack_due.size() != 0) begin
      fail($sformatf("%s: job ended with %0d writes unacknowledged", name, ack_due.size()));
    end
    ring_read(nma_pkg::REG_QUALIFIED, count);
    if (count != 32'(expect_qualified)) begin
      fail($sformatf("%s: QUALIFIED %0d, expected %0d", name, count, expect_qualified));
    end
    ring_read(nma_pkg::REG_GROUPS, count);
    if (count != 32'(expect_groups)) begin
      fail($sformatf("%s: GROUPS %0d, expected %0d", name, count, expect_groups));
    end
    ring_read(nma_pkg::REG_UNPLACED, count);
    if (count != 32'(expect_unplaced)) begin
      fail($sformatf("%s: UNPLACED %0d, expected %0d", name, count, expect_unplaced));
    end
    rate = reads_total == 0 ? 0.0 : real'(reads_total) / real'(last_read - first_read + 1);
    if (rate < min_read_rate) begin
      fail($sformatf("%s: %0.3f reads a cycle, expected at least %0.2f", name, rate, min_read_rate));
    end
    $display("%-28s %s  rows %6d  reads %5d  writes %5d  qualified %6d  groups %3d  unplaced %4d  cycles %6d  reads a cycle %0.2f",
             name, errors == errors_before ? "ok  " : "FAIL", job.rows, reads_total, writes_seen,
             expect_qualified, expect_groups, expect_unplaced, waited, rate);
  endtask

  // job set-up
  function automatic void new_job(logic kind, int rows, int width0, int width1, int key_range, logic [1:0] pred_mode);
    job.kind = kind;
    job.rows = rows;
    job.width[0] = width0;
    job.width[1] = width1;
    job.addr[0] = {$urandom % 32'h100000, 1'b0} | 32'h00100000;
    job.addr[1] = {$urandom % 32'h100000, 1'b0} | 32'h00400000;
    job.rank[0] = 2'd1;
    job.rank[1] = 2'd2;
    job.res_addr = 32'h00800000 + ($urandom % 32'h10000);
    job.res_byte = int'($urandom % 16);
    job.res_rank = 2'd3;
    job.pred_mode = pred_mode;
    job.lo = key_range / 4;
    job.hi = key_range - key_range / 4;
    for (int i = 0; i < 8; i++) begin
      job.list[i] = $urandom % (key_range + 1);
    end
    for (int s = 0; s < 2; s++) begin
      int width = s == 0 ? width0 : width1;
      logic [31:0] mask = width >= 32 ? 32'hffffffff : (32'd1 << width) - 1;
      values[s].delete();
      for (int r = 0; r < rows; r++) begin
        logic [31:0] value = s == 0 && key_range > 0 ? $urandom % key_range : $urandom;
        values[s].push_back(value & mask);
      end
    end
  endfunction

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // abort a long job with a core reset, then run a new one at once
  task automatic abort_job();
    int done_before;
    logic [31:0] status;
    new_job(1'b0, 30000, 32, 1, 0, 2'b00);
    begin_job();
    done_before = job_done_count;
    repeat (600) @(posedge core_clk);
    if (responses.size() == 0) begin
      fail("abort: no reads outstanding at the reset");
    end
    core_reset(3);
    wait_ready();
    ring_read(nma_pkg::REG_QUALIFIED, status);
    if (status != 0 || job_done_count != done_before) begin
      fail("abort: counts not cleared or job_done given");
    end
    $display("%-28s %s", "core reset mid-scan", errors == 0 ? "ok" : "FAIL");
  endtask

  // a core reset while the start request crosses must not start a job
  task automatic abort_start();
    int done_before = job_done_count;
    int errors_before = errors;
    new_job(1'b0, 5000, 9, 1, 512, 2'b00);
    begin_job();
    core_reset(2);
    wait_ready();
    repeat (200) @(posedge core_clk);
    if (job_done_count != done_before || rd_req_valid) begin
      fail("abort at start: the engine ran on after the reset");
    end
    $display("%-28s %s", "core reset at start", errors == errors_before ? "ok" : "FAIL");
  endtask

  // a ring reset leaves the running job alone
  task automatic ring_reset_mid_job();
    int done_before = job_done_count;
    logic [31:0] count;
    new_job(1'b1, 3000, 8, 32, 64, 2'b00);
    begin_job();
    repeat (500) @(posedge core_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    finish_job("aggregate across ring reset", done_before);
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ready();

    // scan jobs
    new_job(1'b0, 20, 17, 1, 1000, 2'b00);
    job.res_byte = 14;
    run_job("scan 17b 20 rows byte 14");
    new_job(1'b0, 3000, 17, 1, 1 << 17, 2'b01);
    run_job("scan 17b range");
    new_job(1'b0, 4000, 1, 1, 2, 2'b10);
    run_job("scan 1b list");
    new_job(1'b0, 1500, 32, 1, 0, 2'b11);
    job.lo = 32'h1000_0000;
    job.hi = 32'hf000_0000;
    for (int i = 0; i < 8; i++) begin
      job.list[i] = values[0][i * 100];
    end
    run_job("scan 32b range and list");
    new_job(1'b0, 16000, 32, 1, 0, 2'b01);
    job.res_rank = 2'd0;
    run_job("scan 32b at full rate", nma_pkg::LANES >= 8 ? 0.95 : 0.95 * real'(nma_pkg::LANES) / 8.0);
    new_job(1'b0, 2000, 5, 1, 32, 2'b01);
    job.addr[0] = 32'hffff_fff0;
    run_job("scan 5b address wrap");
    new_job(1'b0, 0, 8, 1, 256, 2'b00);
    run_job("scan 0 rows");
    new_job(1'b0, 1, 3, 1, 8, 2'b00);
    run_job("scan 1 row");

    // aggregate jobs, widths that stall strict alternation
    new_job(1'b1, 3000, 8, 32, 64, 2'b00);
    run_job("aggregate 8/32");
    new_job(1'b1, 3000, 1, 32, 2, 2'b00);
    run_job("aggregate 1/32");
    new_job(1'b1, 3000, 32, 1, 64, 2'b01);
    run_job("aggregate 32/1");
    new_job(1'b1, 3000, 17, 32, 400, 2'b01);
    run_job("aggregate 17/32");
    new_job(1'b1, 3000, 16, 16, 1000, 2'b00);
    run_job("aggregate full table");
    new_job(1'b1, 0, 8, 8, 16, 2'b00);
    run_job("aggregate 0 rows");

    // core reset with reads outstanding, then a job at once
    abort_job();
    new_job(1'b0, 2500, 13, 1, 1 << 13, 2'b01);
    run_job("scan after core reset");

    abort_start();
    new_job(1'b1, 1000, 12, 20, 100, 2'b01);
    run_job("aggregate after core reset");
    ring_reset_mid_job();

    // late responses
    max_latency = 300;
    new_job(1'b1, 2000, 8, 32, 200, 2'b00);
    run_job("aggregate 8/32 slow ranks");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd3_000_000_000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
