// Request generator testbench, with a datapath model that consumes a row only
// when both streams have its lines.
`timescale 1ps / 1ps

module nma_request_gen_tb;

  localparam int PERIOD = 1250;
  localparam int JOB_TIMEOUT = 100000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        kind = 1'b0;
  logic [24:0] rows = '0;
  logic [31:0] s0_addr = '0;
  logic [5:0]  s0_width = '0;
  logic [1:0]  s0_rank = '0;
  logic [31:0] s1_addr = '0;
  logic [5:0]  s1_width = '0;
  logic [1:0]  s1_rank = '0;
  logic [1:0]  line_release = '0;
  logic        rd_credit = 1'b0;
  logic        rd_req_valid;
  logic [1:0]  rd_req_rank;
  logic [31:0] rd_req_addr;
  logic [6:0]  rd_req_slot;

  always #(PERIOD / 2) clk = !clk;

  nma_request_gen dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .kind        (kind),
    .rows        (rows),
    .s0_addr     (s0_addr[31:1]),
    .s0_width    (s0_width),
    .s0_rank     (s0_rank),
    .s1_addr     (s1_addr[31:1]),
    .s1_width    (s1_width),
    .s1_rank     (s1_rank),
    .line_release(line_release),
    .rd_credit   (rd_credit),
    .rd_req_valid(rd_req_valid),
    .rd_req_rank (rd_req_rank),
    .rd_req_addr (rd_req_addr),
    .rd_req_slot (rd_req_slot)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // model state
  int      lines [2];
  int      requested [2];
  int      released [2];
  longint  arrival [2][$];
  int      frontier;
  int      credits;
  longint  credit_due [$];
  int      credit_delay;
  int      latency;
  int      rows_per_cycle;
  longint  cycle = 0;
  longint  first_request;
  longint  last_request;
  bit      running = 1'b0;

  function automatic longint line_end_row(int s, int line);
    int width = s == 0 ? int'(s0_width) : int'(s1_width);
    return (longint'(line + 1) * 256 + width - 1) / width;
  endfunction

  // a row can be used once every line holding part of it has arrived
  function automatic bit row_ready(int row);
    for (int s = 0; s < 2; s++) begin
      int width = s == 0 ? int'(s0_width) : int'(s1_width);
      int last_line;
      if (s == 1 && !kind) begin
        continue;
      end
      last_line = int'((longint'(row) * width + width - 1) / 256);
      if (last_line >= requested[s] || arrival[s][last_line] > cycle) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rd_credit <= 1'b0;
    line_release <= '0;
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credits++;
      rd_credit <= 1'b1;
    end
    if (running) begin
      automatic int used = 0;

      if (rd_req_valid) begin
        automatic int s = -1;
        automatic int width [2] = '{int'(s0_width), int'(s1_width)};
        if (credits == 0) begin
          fail("read without a credit");
        end
        credits--;
        credit_due.push_back(cycle + longint'(credit_delay));
        for (int i = 0; i < 2; i++) begin
          if ((i == 0 || kind) && rd_req_addr == (i == 0 ? s0_addr : s1_addr) + 32'(2 * requested[i]) && rd_req_rank == (i == 0 ? s0_rank : s1_rank)) begin
            s = i;
          end
        end
        if (s < 0 || requested[s] >= lines[s]) begin
          fail($sformatf("unexpected read %h rank %0d", rd_req_addr, rd_req_rank));
        end else begin
          automatic int other = 1 - s;
          automatic int size = kind ? 64 : 128;
          if (int'(rd_req_slot) != (kind ? 64 * s : 0) + requested[s] % size) begin
            fail($sformatf("stream %0d line %0d in slot %0d", s, requested[s], rd_req_slot));
          end
          if (requested[s] - released[s] >= size) begin
            fail($sformatf("stream %0d line %0d without a free slot", s, requested[s]));
          end
          // the other stream's next line must not start at a lower row
          if (kind && requested[other] < lines[other]
              && longint'(requested[other]) * width[s] < longint'(requested[s]) * width[other]) begin
            fail($sformatf("stream %0d line %0d read ahead of stream %0d line %0d", s, requested[s], other, requested[other]));
          end
          arrival[s].push_back(cycle + 2 + longint'($urandom % latency));
          requested[s]++;
          if (first_request < 0) begin
            first_request = cycle;
          end
          last_request = cycle;
        end
      end

      // consume rows in order, then free the lines left behind
      while (used < rows_per_cycle && frontier < int'(rows) && row_ready(frontier)) begin
        frontier++;
        used++;
      end
      for (int s = 0; s < 2; s++) begin
        if (released[s] < requested[s] && (frontier >= int'(rows) || line_end_row(s, released[s]) <= longint'(frontier))
            && arrival[s][released[s]] <= cycle) begin
          line_release[s] <= 1'b1;
          released[s]++;
        end
      end
    end
  end

  task automatic run(string name, logic job_kind, int job_rows, int width0, int width1, int job_latency, int rate, real min_rate,
                     int return_delay = 0);
    int waited = 0;
    int errors_before = errors;
    real measured;
    @(negedge clk);
    kind = job_kind;
    rows = 25'(job_rows);
    s0_width = 6'(width0);
    s1_width = 6'(width1);
    s0_addr = $urandom;
    s1_addr = $urandom;
    s0_rank = 2'($urandom);
    s1_rank = 2'($urandom);
    lines[0] = int'((longint'(job_rows) * width0 + 255) / 256);
    lines[1] = job_kind ? int'((longint'(job_rows) * width1 + 255) / 256) : 0;
    requested = '{0, 0};
    released = '{0, 0};
    arrival[0].delete();
    arrival[1].delete();
    frontier = 0;
    latency = job_latency;
    credit_delay = return_delay;
    rows_per_cycle = rate;
    first_request = -1;
    last_request = -1;
    start = 1'b1;
    running = 1'b1;
    @(negedge clk);
    start = 1'b0;
    s0_addr[0] = 1'b0;
    s1_addr[0] = 1'b0;
    while ((frontier < job_rows || released[0] < lines[0] || released[1] < lines[1]) && waited < JOB_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    running = 1'b0;
    if (waited >= JOB_TIMEOUT) begin
      fail($sformatf("%s: stalled at row %0d with lines %0d/%0d and %0d/%0d", name, frontier, requested[0], lines[0], requested[1], lines[1]));
    end
    if (requested[0] != lines[0] || requested[1] != lines[1]) begin
      fail($sformatf("%s: read %0d and %0d lines, expected %0d and %0d", name, requested[0], requested[1], lines[0], lines[1]));
    end
    measured = last_request > first_request ? real'(lines[0] + lines[1]) / real'(last_request - first_request + 1) : 1.0;
    if (measured < min_rate) begin
      fail($sformatf("%s: %0.3f reads a cycle, expected at least %0.2f", name, measured, min_rate));
    end
    $display("%-26s %s  lines %5d %5d  reads a cycle %0.3f  cycles %0d", name, errors == errors_before ? "ok  " : "FAIL",
             lines[0], lines[1], measured, waited);
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    credits = 8;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    run("scan 32b full rate", 1'b0, 16000, 32, 1, 4, 8, 0.98);
    run("scan 17b slow credits", 1'b0, 9000, 17, 1, 30, 8, 0.0, 25);
    run("scan 1b", 1'b0, 30000, 1, 1, 30, 8, 0.0);
    run("scan 0 rows", 1'b0, 0, 9, 1, 30, 8, 0.0);
    run("scan last row", 1'b0, 1, 32, 1, 30, 8, 0.0);
    run("aggregate 1/32", 1'b1, 6000, 1, 32, 60, 4, 0.0);
    run("aggregate 32/1", 1'b1, 6000, 32, 1, 60, 4, 0.0);
    run("aggregate 8/32", 1'b1, 6000, 8, 32, 60, 4, 0.0);
    run("aggregate 17/32", 1'b1, 6000, 17, 32, 60, 4, 0.0);
    run("aggregate 31/3", 1'b1, 6000, 31, 3, 200, 4, 0.0);
    run("aggregate 32/32 full rate", 1'b1, 8000, 32, 32, 4, 8, 0.98);
    run("aggregate 0 rows", 1'b1, 0, 5, 7, 30, 4, 0.0);

    // a reset in the middle of a job leaves nothing behind
    fork
      run("aggregate cut by reset", 1'b1, 6000, 8, 32, 60, 4, 0.0);
      begin
        repeat (300) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
      end
    join_any
    disable fork;
    running = 1'b0;
    credit_due.delete();
    credits = 8;
    repeat (40) @(negedge clk);
    if (rd_req_valid) begin
      fail("reads after the reset");
    end
    run("aggregate after reset", 1'b1, 3000, 8, 32, 60, 4, 0.0);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
