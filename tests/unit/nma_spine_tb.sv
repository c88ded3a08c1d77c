// Spine testbench: nma_top with stub tiles, rank models and a ring host.
`timescale 1ps / 1ps

module nma_spine_tb;

  localparam int CORE_PERIOD = 1250;
  localparam int RING_PERIOD = 4000;
  localparam int QUEUE = 512;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [51:0] scan_in = '0;
  logic [51:0] scan_out;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic        ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b1;
  logic        ring_out_first;
  logic [15:0] ring_out_data;

  // rank pins as arrays
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0]        req_write;
  logic [3:0][31:0]  req_addr;
  logic [3:0][8:0]   req_tag;
  logic [3:0][127:0] req_wdata;
  logic [3:0][15:0]  req_wmask;
  logic [3:0]        rsp_valid;
  logic [3:0]        rsp_ready;
  logic [3:0][8:0]   rsp_tag;
  logic [3:0][255:0] rsp_data;
  logic [3:0]        wack_valid;
  logic [3:0][8:0]   wack_tag;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  nma_top dut (
    .rk0_req_valid (req_valid[0]),
    .rk0_req_ready (req_ready[0]),
    .rk0_req_write (req_write[0]),
    .rk0_req_addr  (req_addr[0]),
    .rk0_req_tag   (req_tag[0]),
    .rk0_req_wdata (req_wdata[0]),
    .rk0_req_wmask (req_wmask[0]),
    .rk0_rsp_valid (rsp_valid[0]),
    .rk0_rsp_ready (rsp_ready[0]),
    .rk0_rsp_tag   (rsp_tag[0]),
    .rk0_rsp_data  (rsp_data[0]),
    .rk0_wack_valid(wack_valid[0]),
    .rk0_wack_tag  (wack_tag[0]),
    .rk1_req_valid (req_valid[1]),
    .rk1_req_ready (req_ready[1]),
    .rk1_req_write (req_write[1]),
    .rk1_req_addr  (req_addr[1]),
    .rk1_req_tag   (req_tag[1]),
    .rk1_req_wdata (req_wdata[1]),
    .rk1_req_wmask (req_wmask[1]),
    .rk1_rsp_valid (rsp_valid[1]),
    .rk1_rsp_ready (rsp_ready[1]),
    .rk1_rsp_tag   (rsp_tag[1]),
    .rk1_rsp_data  (rsp_data[1]),
    .rk1_wack_valid(wack_valid[1]),
    .rk1_wack_tag  (wack_tag[1]),
    .rk2_req_valid (req_valid[2]),
    .rk2_req_ready (req_ready[2]),
    .rk2_req_write (req_write[2]),
    .rk2_req_addr  (req_addr[2]),
    .rk2_req_tag   (req_tag[2]),
    .rk2_req_wdata (req_wdata[2]),
    .rk2_req_wmask (req_wmask[2]),
    .rk2_rsp_valid (rsp_valid[2]),
    .rk2_rsp_ready (rsp_ready[2]),
    .rk2_rsp_tag   (rsp_tag[2]),
    .rk2_rsp_data  (rsp_data[2]),
    .rk2_wack_valid(wack_valid[2]),
    .rk2_wack_tag  (wack_tag[2]),
    .rk3_req_valid (req_valid[3]),
    .rk3_req_ready (req_ready[3]),
    .rk3_req_write (req_write[3]),
    .rk3_req_addr  (req_addr[3]),
    .rk3_req_tag   (req_tag[3]),
    .rk3_req_wdata (req_wdata[3]),
    .rk3_req_wmask (req_wmask[3]),
    .rk3_rsp_valid (rsp_valid[3]),
    .rk3_rsp_ready (rsp_ready[3]),
    .rk3_rsp_tag   (rsp_tag[3]),
    .rk3_rsp_data  (rsp_data[3]),
    .rk3_wack_valid(wack_valid[3]),
    .rk3_wack_tag  (wack_tag[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .irq           (irq),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // rank models
  bit          ready_random [4];
  bit          hold_responses [4];
  int          response_delay = 4;
  bit          flush_ranks = 1'b0;
  bit          acknowledge_in_reset = 1'b0;
  logic [8:0]  read_tag [4][QUEUE];
  logic [31:0] read_addr [4][QUEUE];
  longint      read_due [4][QUEUE];
  int          read_head [4];
  int          read_tail [4];
  logic [8:0]  ack_tag [4][QUEUE];
  int          ack_head [4];
  int          ack_tail [4];
  logic [6:0]  next_write_tag [4];
  int          held_cycles [4];
  int          ready_low_with_valid [4];

  // accepted requests, for the arbitration checks
  int          grant_log_tile [QUEUE * 4];
  int          grant_log_count = 0;
  bit          log_rank0 = 1'b0;

  initial begin
    for (int r = 0; r < 4; r++) begin
      ready_random[r] = 1'b0;
      hold_responses[r] = 1'b0;
      read_head[r] = 0;
      read_tail[r] = 0;
      ack_head[r] = 0;
      ack_tail[r] = 0;
      held_cycles[r] = 0;
      ready_low_with_valid[r] = 0;
    end
    for (int t = 0; t < 4; t++) begin
      next_write_tag[t] = '0;
    end
  end

  logic [3:0]        last_valid;
  logic [3:0]        last_ready;
  logic [3:0][185:0] last_request;

  always @(posedge core_clk) begin
    for (int r = 0; r < 4; r++) begin
      logic [1:0] tile;
      tile = req_tag[r][8:7];

      // a request stays put until taken
      if (last_valid[r] && !last_ready[r]) begin
        if (!req_valid[r] || last_request[r] != {req_write[r], req_addr[r], req_tag[r], req_wdata[r], req_wmask[r]}) begin
          if (core_rst_n && dut.core_rst_n_branch == 5'h1f) begin
            fail($sformatf("rank %0d request changed before it was taken", r));
          end
        end
      end
      last_valid[r] <= req_valid[r];
      last_ready[r] <= req_ready[r];
      last_request[r] <= {req_write[r], req_addr[r], req_tag[r], req_wdata[r], req_wmask[r]};

      if (req_valid[r] && req_ready[r]) begin
        if (req_addr[r][31:30] != tile) begin
          fail($sformatf("rank %0d tag tile %0d for address %h", r, tile, req_addr[r]));
        end
        if (req_write[r]) begin
          if (req_tag[r][6:0] != next_write_tag[tile]) begin
            fail($sformatf("tile %0d write tag %0d, expected %0d", tile, req_tag[r][6:0], next_write_tag[tile]));
          end
          next_write_tag[tile] = next_write_tag[tile] + 1'b1;
          if (req_wdata[r] != {4{req_addr[r]}} || req_wmask[r] != (16'(req_addr[r][29:0]) | 16'h8001)) begin
            fail($sformatf("rank %0d write data or mask wrong at %h", r, req_addr[r]));
          end
          ack_tag[r][ack_tail[r] % QUEUE] = req_tag[r];
          ack_tail[r]++;
        end else begin
          if (req_wdata[r] != '0 || req_wmask[r] != '0 || req_addr[r][0]) begin
            fail($sformatf("rank %0d read fields wrong at %h", r, req_addr[r]));
          end
          if (req_tag[r][6:0] != 7'(req_addr[r][29:1])) begin
            fail($sformatf("rank %0d read slot %0d for address %h", r, req_tag[r][6:0], req_addr[r]));
          end
          read_tag[r][read_tail[r] % QUEUE] = req_tag[r];
          read_addr[r][read_tail[r] % QUEUE] = req_addr[r];
          read_due[r][read_tail[r] % QUEUE] = cycle + longint'(response_delay);
          read_tail[r]++;
        end
        if (r == 0 && log_rank0 && !req_write[r]) begin
          grant_log_tile[grant_log_count] = int'(tile);
          grant_log_count++;
        end
      end

      // responses in order of the requests, held until taken
      if (rsp_valid[r] && !rsp_ready[r]) begin
        held_cycles[r]++;
      end
      if (rsp_valid[r] && rsp_ready[r]) begin
        read_head[r]++;
      end
      if (flush_ranks) begin
        read_head[r] = read_tail[r];
        ack_head[r] = ack_tail[r];
      end
      if (read_head[r] != read_tail[r] && !hold_responses[r] && read_due[r][read_head[r] % QUEUE] <= cycle) begin
        rsp_valid[r] <= 1'b1;
        rsp_tag[r] <= read_tag[r][read_head[r] % QUEUE];
        rsp_data[r] <= {8{read_addr[r][read_head[r] % QUEUE]}};
      end else begin
        rsp_valid[r] <= 1'b0;
      end

      // acknowledges, one a cycle
      if (acknowledge_in_reset) begin
        wack_valid[r] <= !dut.u_core_reset.stage_n;
        wack_tag[r] <= 9'(r) << 7;
      end else if (ack_head[r] != ack_tail[r]) begin
        wack_valid[r] <= 1'b1;
        wack_tag[r] <= ack_tag[r][ack_head[r] % QUEUE];
        ack_head[r]++;
      end else begin
        wack_valid[r] <= 1'b0;
      end

      req_ready[r] <= ready_random[r] ? 1'($urandom_range(0, 1)) : 1'b1;
    end
  end

  always @(negedge core_clk) begin
    for (int r = 0; r < 4; r++) begin
      if (rsp_valid[r] && !rsp_ready[r]) begin
        ready_low_with_valid[r]++;
      end
    end
  end

  // ports stay low while any part of a domain is in reset
  always @(negedge core_clk) begin
    if (!core_rst_n || dut.core_rst_n_branch != 5'h1f) begin
      if (req_valid != '0 || rsp_ready != '0 || irq) begin
        fail("rank port or irq active during core reset");
      end
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n || dut.ring_rst_n_branch != 5'h1f) begin
      if (ring_in_ready || ring_out_valid) begin
        fail("ring port active during ring reset");
      end
    end
  end

  // ring host
  logic [15:0] received [QUEUE];
  bit          received_first [QUEUE];
  int          received_count = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid && ring_out_ready) begin
      received[received_count % QUEUE] = ring_out_data;
      received_first[received_count % QUEUE] = ring_out_first;
      received_count++;
    end
  end

  // Stimulus changes 1 ps after an edge, and the driver looks at the
  // handshake as it was sampled on the edge.
  bit word_taken;

  always @(posedge ring_clk) begin
    word_taken = ring_in_valid && ring_in_ready;
  end

  task automatic send_word(input bit first, input logic [15:0] data);
    ring_in_valid <= 1'b1;
    ring_in_first <= first;
    ring_in_data <= data;
    do begin
      @(posedge ring_clk);
      #1;
    end while (!word_taken);
    ring_in_valid <= 1'b0;
  endtask

  // one message, and the answer it comes back with
  task automatic transfer(input bit read, input int node, input int index, input logic [31:0] value, output logic [15:0] header, output logic [31:0] answer);
    int start;
    int timeout;
    #1;
    start = received_count;
    send_word(1'b1, {read, 2'b00, 3'(node), 5'(index), 5'd9});
    send_word(1'b0, value[15:0]);
    send_word(1'b0, value[31:16]);
    timeout = 0;
    while (received_count < start + 3 && timeout < 200) begin
      @(posedge ring_clk);
      timeout++;
    end
    if (timeout >= 200) begin
      fail($sformatf("ring message did not come back, %0d words", received_count - start));
    end
    header = received[start % QUEUE];
    answer = {received[(start + 2) % QUEUE], received[(start + 1) % QUEUE]};
    if (!received_first[start % QUEUE]) begin
      fail("ring answer does not start with a header");
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic clear_counters();
    for (int t = 0; t < 4; t++) begin
      stub_control::read_enable[t] = 1'b0;
      stub_control::write_enable[t] = 1'b0;
      stub_control::read_rank_rotate[t] = 1'b0;
      stub_control::done_pulse[t] = 1'b0;
      stub_control::read_limit[t] = 0;
      stub_control::write_limit[t] = 0;
      stub_control::responses[t] = 0;
      stub_control::acknowledges[t] = 0;
    end
  endtask

  task automatic wait_drained(input int reads, input int writes, input string name);
    int timeout;
    int responses;
    int acknowledges;
    timeout = 0;
    do begin
      core_cycles(1);
      timeout++;
      responses = 0;
      acknowledges = 0;
      for (int t = 0; t < 4; t++) begin
        responses += stub_control::responses[t];
        acknowledges += stub_control::acknowledges[t];
      end
    end while ((responses < reads || acknowledges < writes) && timeout < 20000);
    core_cycles(20);
    if (responses != reads || acknowledges != writes) begin
      fail($sformatf("%s: %0d of %0d responses, %0d of %0d acknowledges", name, responses, reads, acknowledges, writes));
    end
    for (int t = 0; t < 4; t++) begin
      if (stub_control::rd_credits[t] != 8 || stub_control::wr_credits[t] != 2) begin
        fail($sformatf("%s: tile %0d holds %0d read and %0d write credits", name, t, stub_control::rd_credits[t], stub_control::wr_credits[t]));
      end
    end
  endtask

  // the station input of tile t, by tile_id
  function automatic bit tile_rsp_valid(input int t);
    case (t)
      0: return dut.u_tile_sw.rsp_valid;
      1: return dut.u_tile_se.rsp_valid;
      2: return dut.u_tile_nw.rsp_valid;
      default: return dut.u_tile_ne.rsp_valid;
    endcase
  endfunction

  // watchdog
  initial begin
    #(400_000_000);
    $display("FAIL: watchdog");
    $finish;
  end

  initial begin
    logic [15:0] header;
    logic [31:0] answer;
    int reads;
    int writes;
    int taken_at;
    int seen_at;

    req_ready = '0;
    rsp_valid = '0;
    wack_valid = '0;
    clear_counters();

    // reset, with acknowledges offered up to the last cycle in reset
    acknowledge_in_reset = 1'b1;
    repeat (6) @(posedge ring_clk);
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (8) @(posedge ring_clk);
    acknowledge_in_reset = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (stub_control::acknowledges[t] != 0) begin
        fail($sformatf("tile %0d counted %0d acknowledges from reset", t, stub_control::acknowledges[t]));
      end
    end
    $display("reset holding: done");

    // ring through the top
    transfer(1'b1, 4, 2, 32'h0, header, answer);
    if (header[14:13] != 2'b10 || answer != 32'h0000_0108) begin
      fail($sformatf("ID read %h %h", header, answer));
    end
    for (int t = 0; t < 4; t++) begin
      transfer(1'b0, t, 9, 32'h1000_0000 + t, header, answer);
      if (header[14:13] != 2'b10) begin
        fail($sformatf("LO write to tile %0d: header %h", t, header));
      end
    end
    for (int t = 0; t < 4; t++) begin
      transfer(1'b1, t, 9, 32'h0, header, answer);
      if (header[14:13] != 2'b10 || answer != 32'h1000_0000 + t) begin
        fail($sformatf("LO read of tile %0d: %h %h", t, header, answer));
      end
    end
    $display("ring through top: done");

    // 3 register stages from the rank pins to every tile
    for (int t = 0; t < 4; t++) begin
      for (int r = 0; r < 4; r++) begin
        stub_control::read_rank[t] = 2'(r);
        stub_control::read_limit[t] = stub_control::reads_sent[t] + 1;
        stub_control::read_enable[t] = 1'b1;
        taken_at = -1;
        seen_at = -1;
        for (int c = 0; c < 60 && seen_at < 0; c++) begin
          @(posedge core_clk);
          #1;
          if (rsp_valid[r] && rsp_ready[r] && taken_at < 0) begin
            taken_at = c;
          end
          if (tile_rsp_valid(t) && seen_at < 0) begin
            seen_at = c;
          end
        end
        // taken at the edge after taken_at, seen by the tile at the edge after seen_at
        if (taken_at < 0 || seen_at - taken_at != 3) begin
          fail($sformatf("latency tile %0d rank %0d: taken %0d seen %0d", t, r, taken_at, seen_at));
        end
        stub_control::read_enable[t] = 1'b0;
        core_cycles(10);
      end
    end
    $display("read latency: done");

    // round-robin among four tiles on rank 0
    clear_counters();
    reads = 0;
    for (int t = 0; t < 4; t++) begin
      reads -= stub_control::reads_sent[t];
    end
    grant_log_count = 0;
    log_rank0 = 1'b1;
    for (int t = 0; t < 4; t++) begin
      stub_control::read_rank[t] = 2'd0;
      stub_control::read_limit[t] = stub_control::reads_sent[t] + 100;
      stub_control::read_enable[t] = 1'b1;
    end
    for (int t = 0; t < 4; t++) begin
      reads += stub_control::read_limit[t];
    end
    wait_drained(reads, 0, "round-robin");
    log_rank0 = 1'b0;
    if (grant_log_count != 400) begin
      fail($sformatf("round-robin: %0d grants", grant_log_count));
    end
    for (int i = 20; i + 4 <= 380; i++) begin
      bit [3:0] seen;
      seen = '0;
      for (int k = 0; k < 4; k++) begin
        seen[grant_log_tile[i + k]] = 1'b1;
      end
      if (seen != 4'hf) begin
        fail($sformatf("round-robin: grants %0d to %0d miss a tile", i, i + 3));
        break;
      end
    end
    $display("round-robin: done");

    // two ranks answer one tile in the same cycles
    clear_counters();
    hold_responses[0] = 1'b1;
    hold_responses[1] = 1'b1;
    stub_control::read_rank_rotate[0] = 1'b1;
    stub_control::read_limit[0] = stub_control::reads_sent[0] + 16;
    stub_control::read_enable[0] = 1'b1;
    core_cycles(60);
    for (int r = 0; r < 2; r++) begin
      held_cycles[r] = 0;
      ready_low_with_valid[r] = 0;
    end
    hold_responses[0] = 1'b0;
    hold_responses[1] = 1'b0;
    wait_drained(16, 0, "two ranks");
    // round-robin between the two: each rank loses at some point
    if (held_cycles[0] == 0 || held_cycles[1] == 0 || ready_low_with_valid[0] + ready_low_with_valid[1] == 0) begin
      fail($sformatf("two ranks: responses held back %0d and %0d cycles", held_cycles[0], held_cycles[1]));
    end
    $display("two ranks answering one tile: done (held %0d and %0d cycles)", held_cycles[0], held_cycles[1]);

    // credits under random traffic on every rank
    clear_counters();
    for (int r = 0; r < 4; r++) begin
      ready_random[r] = 1'b1;
    end
    response_delay = 7;
    reads = 0;
    writes = 0;
    for (int t = 0; t < 4; t++) begin
      stub_control::read_rank_rotate[t] = 1'b1;
      stub_control::read_limit[t] = stub_control::reads_sent[t] + 300;
      stub_control::write_rank[t] = 2'(3 - t);
      stub_control::write_limit[t] = stub_control::writes_sent[t] + 150;
      stub_control::read_enable[t] = 1'b1;
      stub_control::write_enable[t] = 1'b1;
      reads += 300;
      writes += 150;
    end
    wait_drained(reads, writes, "credits");
    $display("credits and mixed traffic: done");

    // pending bits, irq and CLEAR
    clear_counters();
    @(negedge core_clk);
    stub_control::done_pulse[2] = 1'b1;
    @(negedge core_clk);
    stub_control::done_pulse[2] = 1'b0;
    core_cycles(6);
    if (!irq) begin
      fail("irq did not rise");
    end
    repeat (3) @(posedge ring_clk);
    transfer(1'b1, 4, 0, 32'h0, header, answer);
    if (answer != 32'h4) begin
      fail($sformatf("PENDING reads %h", answer));
    end
    transfer(1'b0, 4, 1, 32'h4, header, answer);
    if (header[14:13] != 2'b10) begin
      fail($sformatf("CLEAR header %h", header));
    end
    repeat (10) @(posedge ring_clk);
    if (irq) begin
      fail("irq still high after CLEAR");
    end
    transfer(1'b1, 4, 0, 32'h0, header, answer);
    if (answer != 32'h0) begin
      fail($sformatf("PENDING reads %h after CLEAR", answer));
    end
    $display("irq and CLEAR: done");

    // core reset in the middle of traffic, then traffic again
    clear_counters();
    for (int t = 0; t < 4; t++) begin
      stub_control::read_rank_rotate[t] = 1'b1;
      stub_control::read_limit[t] = stub_control::reads_sent[t] + 1000;
      stub_control::write_limit[t] = stub_control::writes_sent[t] + 1000;
      stub_control::read_enable[t] = 1'b1;
      stub_control::write_enable[t] = 1'b1;
    end
    core_cycles(50);
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b0;
    #1;
    if (req_valid != '0 || rsp_ready != '0) begin
      fail("rank ports did not drop with the core reset pin");
    end
    flush_ranks = 1'b1;
    core_cycles(6);
    flush_ranks = 1'b0;
    clear_counters();
    for (int t = 0; t < 4; t++) begin
      stub_control::reads_sent[t] = 0;
      stub_control::writes_sent[t] = 0;
      next_write_tag[t] = '0;
    end
    core_rst_n <= 1'b1;
    for (int t = 0; t < 4; t++) begin
      stub_control::read_rank_rotate[t] = 1'b1;
      stub_control::read_limit[t] = 100;
      stub_control::write_limit[t] = 40;
      stub_control::read_enable[t] = 1'b1;
      stub_control::write_enable[t] = 1'b1;
    end
    wait_drained(400, 160, "after core reset");
    $display("core reset in traffic: done");

    // ring reset in the middle of a message, then a read at once
    ring_in_valid <= 1'b1;
    ring_in_first <= 1'b1;
    ring_in_data <= {1'b0, 2'b00, 3'd1, 5'd9, 5'd1};
    @(posedge ring_clk);
    ring_in_first <= 1'b0;
    ring_in_data <= 16'hdead;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    #(RING_PERIOD / 4);
    ring_rst_n = 1'b0;
    #1;
    if (ring_in_ready || ring_out_valid) begin
      fail("ring ports did not drop with the ring reset pin");
    end
    repeat (5) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    received_count = 0;
    transfer(1'b1, 1, 9, 32'h0, header, answer);
    if (header[14:13] != 2'b10 || answer != 32'h1000_0001) begin
      fail($sformatf("read after ring reset: %h %h", header, answer));
    end
    $display("ring reset in a message: done");

    if (errors == 0 && stub_control::errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors, %0d in the stub tiles", errors, stub_control::errors);
    end
    $finish;
  end

endmodule
