// Ring testbench: the ring master, four ring nodes, the pending bits and a
// simple engine model per tile, driven by a host on ring_in and ring_out.
`timescale 1ps / 1ps

module nma_ring_tb;

  localparam int CORE_PERIOD = 1250;
  localparam int RING_PERIOD = 4000;
  localparam int QUEUE = 1024;

  // tile_id of the node after link i: NW, SW, SE, NE
  localparam int ORDER [4] = '{2, 0, 1, 3};

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic        ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b1;
  logic        ring_out_first;
  logic [15:0] ring_out_data;

  // link i enters the node at position i, link 4 returns to the master
  logic [4:0]       link_valid;
  logic [4:0]       link_ready;
  logic [4:0]       link_first;
  logic [4:0][15:0] link_data;

  logic [3:0] pending;
  logic [3:0] clear_req;
  logic [3:0] clear_ack;
  logic [3:0] job_done;
  logic       irq;

  // node outputs and engine inputs, indexed by tile_id
  logic [3:0]        job_kind;
  logic [3:0][24:0]  job_rows;
  logic [3:0][31:0]  job_s0_addr;
  logic [3:0][5:0]   job_s0_width;
  logic [3:0][1:0]   job_s0_rank;
  logic [3:0][31:0]  job_s1_addr;
  logic [3:0][5:0]   job_s1_width;
  logic [3:0][1:0]   job_s1_rank;
  logic [3:0][31:0]  job_res_addr;
  logic [3:0][3:0]   job_res_byte;
  logic [3:0][1:0]   job_res_rank;
  logic [3:0][1:0]   job_pred_mode;
  logic [3:0][31:0]  job_lo;
  logic [3:0][31:0]  job_hi;
  logic [3:0][255:0] job_list;
  logic [3:0]        start_req;
  logic [3:0]        core_busy;
  logic [3:0]        core_ready;
  logic [3:0][24:0]  result_qualified;
  logic [3:0][9:0]   result_groups;
  logic [3:0][24:0]  result_unplaced;

  nma_ring_master u_master (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .port_enable   (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data),
    .send_valid    (link_valid[0]),
    .send_ready    (link_ready[0]),
    .send_first    (link_first[0]),
    .send_data     (link_data[0]),
    .return_valid  (link_valid[4]),
    .return_ready  (link_ready[4]),
    .return_first  (link_first[4]),
    .return_data   (link_data[4]),
    .pending       (pending),
    .clear_req     (clear_req),
    .clear_ack     (clear_ack)
  );

  for (genvar i = 0; i < 4; i++) begin : g_node
    localparam int T = ORDER[i];

    nma_ring_node u_node (
      .clk             (ring_clk),
      .rst_n           (ring_rst_n),
      .tile_id         (2'(T)),
      .in_valid        (link_valid[i]),
      .in_ready        (link_ready[i]),
      .in_first        (link_first[i]),
      .in_data         (link_data[i]),
      .out_valid       (link_valid[i+1]),
      .out_ready       (link_ready[i+1]),
      .out_first       (link_first[i+1]),
      .out_data        (link_data[i+1]),
      .job_kind        (job_kind[T]),
      .job_rows        (job_rows[T]),
      .job_s0_addr     (job_s0_addr[T]),
      .job_s0_width    (job_s0_width[T]),
      .job_s0_rank     (job_s0_rank[T]),
      .job_s1_addr     (job_s1_addr[T]),
      .job_s1_width    (job_s1_width[T]),
      .job_s1_rank     (job_s1_rank[T]),
      .job_res_addr    (job_res_addr[T]),
      .job_res_byte    (job_res_byte[T]),
      .job_res_rank    (job_res_rank[T]),
      .job_pred_mode   (job_pred_mode[T]),
      .job_lo          (job_lo[T]),
      .job_hi          (job_hi[T]),
      .job_list        (job_list[T]),
      .start_req       (start_req[T]),
      .ready_ack       (),
      .core_busy       (core_busy[T]),
      .core_ready      (core_ready[T]),
      .result_qualified(result_qualified[T]),
      .result_groups   (result_groups[T]),
      .result_unplaced (result_unplaced[T])
    );
  end

  nma_irq u_irq (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .port_enable(core_rst_n),
    .job_done   (job_done),
    .clear_req  (clear_req),
    .clear_ack  (clear_ack),
    .pending    (pending),
    .irq        (irq)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // expected register contents, as read back
  logic [31:0] expected [4][24];

  function automatic logic [31:0] read_mask(input int index);
    case (index)
      0: return 32'h0000_0001;
      1: return 32'h01ff_ffff;
      2, 4: return 32'hffff_fffe;
      3, 5: return 32'h0000_033f;
      7: return 32'h0000_030f;
      8: return 32'h0000_0003;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  // engine model, after job control
  bit          engine_rst_n [4];
  int          job_length [4];
  int          jobs_started [4];
  logic [1:0]  start_stage [4];
  int          remaining [4];
  bit          ended [4];

  initial begin
    for (int t = 0; t < 4; t++) begin
      engine_rst_n[t] = 1'b0;
      job_length[t] = 20;
      jobs_started[t] = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int t = 0; t < 4; t++) begin
      logic seen;
      seen = start_stage[t][1];
      start_stage[t] <= {start_stage[t][0], start_req[t]};
      if (!engine_rst_n[t] || !core_rst_n) begin
        core_ready[t] <= 1'b0;
        core_busy[t] <= 1'b0;
        ended[t] <= 1'b0;
        job_done[t] <= 1'b0;
        result_qualified[t] <= '0;
        result_groups[t] <= '0;
        result_unplaced[t] <= '0;
      end else begin
        job_done[t] <= 1'b0;
        if (!seen) begin
          core_ready[t] <= 1'b1;
        end
        if (core_ready[t] && !core_busy[t] && seen) begin
          core_busy[t] <= 1'b1;
          ended[t] <= 1'b0;
          remaining[t] <= job_length[t];
          jobs_started[t]++;
          if (job_rows[t] != expected[t][1][24:0] || job_lo[t] != expected[t][9] || job_list[t][255:224] != expected[t][18] || job_s0_addr[t] != expected[t][2]) begin
            fail($sformatf("tile %0d job registers differ at start", t));
          end
        end else if (core_busy[t] && !ended[t]) begin
          if (remaining[t] > 1) begin
            remaining[t] <= remaining[t] - 1;
          end else begin
            ended[t] <= 1'b1;
            job_done[t] <= 1'b1;
            result_qualified[t] <= 25'(1000 * t + jobs_started[t]);
            result_groups[t] <= 10'(10 * t + jobs_started[t]);
            result_unplaced[t] <= 25'(100 * t + jobs_started[t]);
          end
        end else if (core_busy[t] && ended[t] && !seen) begin
          core_busy[t] <= 1'b0;
        end
      end
    end
  end

  // host
  logic [15:0] received [QUEUE];
  bit          received_first [QUEUE];
  int          received_count = 0;
  bit          out_ready_random = 1'b0;
  bit          word_taken;

  always @(posedge ring_clk) begin
    word_taken = ring_in_valid && ring_in_ready;
    if (ring_out_valid && ring_out_ready) begin
      received[received_count % QUEUE] = ring_out_data;
      received_first[received_count % QUEUE] = ring_out_first;
      received_count++;
    end
    ring_out_ready <= out_ready_random ? 1'($urandom_range(0, 1)) : 1'b1;
  end

  // ports stay low in reset
  always @(negedge ring_clk) begin
    if (!ring_rst_n && (ring_in_ready || ring_out_valid)) begin
      fail("ring port active in reset");
    end
  end

  // Stimulus changes 1 ps after an edge, and the driver looks at the
  // handshake as it was sampled on the edge.
  bit gaps_random = 1'b0;

  task automatic send_word(input bit first, input logic [15:0] data);
    if (gaps_random) begin
      repeat ($urandom_range(0, 2)) @(posedge ring_clk);
      #1;
    end
    ring_in_valid <= 1'b1;
    ring_in_first <= first;
    ring_in_data <= data;
    do begin
      @(posedge ring_clk);
      #1;
    end while (!word_taken);
    ring_in_valid <= 1'b0;
  endtask

  function automatic logic [15:0] header(input bit read, input int node, input int index, input int tag);
    return {read, 2'b00, 3'(node), 5'(index), 5'(tag)};
  endfunction

  task automatic send_message(input bit read, input int node, input int index, input logic [31:0] value);
    send_word(1'b1, header(read, node, index, index));
    send_word(1'b0, value[15:0]);
    send_word(1'b0, value[31:16]);
  endtask

  task automatic wait_words(input int count);
    int timeout;
    timeout = 0;
    while (received_count < count && timeout < 400) begin
      @(posedge ring_clk);
      #1;
      timeout++;
    end
    if (received_count < count) begin
      fail($sformatf("%0d words came back, expected %0d", received_count, count));
    end
  endtask

  // the answer to the message that came back at word position start
  task automatic answer_at(input int start, output logic [15:0] head, output logic [31:0] value);
    head = received[start % QUEUE];
    value = {received[(start + 2) % QUEUE], received[(start + 1) % QUEUE]};
    if (!received_first[start % QUEUE] || received_first[(start + 1) % QUEUE] || received_first[(start + 2) % QUEUE]) begin
      fail($sformatf("answer at word %0d is not framed", start));
    end
  endtask

  task automatic transfer(input bit read, input int node, input int index, input logic [31:0] value, output logic [15:0] head, output logic [31:0] answer);
    int start;
    start = received_count;
    send_message(read, node, index, value);
    wait_words(start + 3);
    answer_at(start, head, answer);
    if (head[12:0] != header(read, node, index, index)[12:0]) begin
      fail($sformatf("answer header %h for %h", head, header(read, node, index, index)));
    end
  endtask

  // The host process below owns ring_in and carries out one request at a
  // time. The test posts requests through small tasks, which keeps the
  // generated model small.
  localparam int SEND_WORD = 0;
  localparam int SEND_MESSAGE = 1;
  localparam int EXCHANGE = 2;

  int          posted = 0;
  int          finished = 0;
  int          request_kind;
  bit          request_first;
  logic [15:0] request_word;
  bit          request_read;
  int          request_node;
  int          request_index;
  logic [31:0] request_value;
  bit          request_check;
  logic [31:0] request_answer;
  bit          request_refused;
  logic [15:0] last_head;
  logic [31:0] last_answer;

  initial begin
    forever begin
      wait (finished != posted);
      #1;
      case (request_kind)
        SEND_WORD: send_word(request_first, request_word);
        SEND_MESSAGE: send_message(request_read, request_node, request_index, request_value);
        default: begin
          transfer(request_read, request_node, request_index, request_value, last_head, last_answer);
          if (request_check && (last_head[14] != 1'b1 || last_head[13] != request_refused || last_answer != request_answer)) begin
            fail($sformatf("%s node %0d index %0d: header %h data %h, expected %h refused %0d", request_read ? "read" : "write", request_node, request_index, last_head, last_answer, request_answer, request_refused));
          end
        end
      endcase
      finished++;
    end
  end

  task automatic post(input int kind, input bit read, input int node, input int index, input logic [31:0] value);
    request_kind = kind;
    request_read = read;
    request_node = node;
    request_index = index;
    request_value = value;
    posted++;
    wait (finished == posted);
  endtask

  task automatic put_word(input bit first, input logic [15:0] word);
    request_first = first;
    request_word = word;
    post(SEND_WORD, 1'b0, 0, 0, 32'h0);
  endtask

  task automatic put_message(input bit read, input int node, input int index, input logic [31:0] value);
    post(SEND_MESSAGE, read, node, index, value);
  endtask

  task automatic exchange(input bit read, input int node, input int index, input logic [31:0] value);
    request_check = 1'b0;
    post(EXCHANGE, read, node, index, value);
  endtask

  // done = 1 and refused as given
  task automatic expect_write(input int node, input int index, input logic [31:0] value, input bit refused);
    request_check = 1'b1;
    request_answer = value;
    request_refused = refused;
    post(EXCHANGE, 1'b0, node, index, value);
    if (!refused && node < 4 && index < 19) begin
      expected[node][index] = value & read_mask(index);
    end
  endtask

  task automatic expect_read(input int node, input int index, input logic [31:0] value, input bit refused);
    request_check = 1'b1;
    request_answer = value;
    request_refused = refused;
    post(EXCHANGE, 1'b1, node, index, 32'h5a5a_a5a5);
  endtask

  function automatic logic [31:0] status(input int t);
    return {30'd0, core_ready[t], 1'b0};
  endfunction

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
    #1;
  endtask

  task automatic wait_idle(input int t);
    int timeout;
    timeout = 0;
    while ((core_busy[t] || start_req[t]) && timeout < 2000) begin
      ring_cycles(1);
      timeout++;
    end
    ring_cycles(6);
  endtask

  // watchdog
  initial begin
    #(200_000_000);
    $display("FAIL: watchdog");
    $finish;
  end

  initial begin
    logic [15:0] head;
    logic [31:0] answer;
    int start;
    logic [31:0] value;
    logic [31:0] answers [30];

    repeat (4) @(posedge ring_clk);
    #1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int t = 0; t < 4; t++) begin
      engine_rst_n[t] = 1'b1;
    end
    ring_cycles(6);

    // master registers
    expect_read(4, 2, 32'h0000_0108, 1'b0);
    expect_read(4, 0, 32'h0, 1'b0);
    expect_read(4, 1, 32'h0, 1'b1);
    expect_read(4, 3, 32'h0, 1'b1);
    expect_write(4, 0, 32'h1, 1'b1);
    expect_write(4, 2, 32'h1, 1'b1);
    exchange(1'b1, 5, 0, 32'h1234_5678);
    if (last_head[14:13] != 2'b00 || last_answer != 32'h1234_5678) begin
      fail($sformatf("message to node 5 came back as %h %h", last_head, last_answer));
    end
    $display("master registers: done");

    // every job register of every tile
    for (int t = 0; t < 4; t++) begin
      for (int index = 0; index < 19; index++) begin
        value = $urandom();
        if (index == 1) begin
          value[31:25] = '0;
        end
        expect_write(t, index, value, 1'b0);
      end
    end
    for (int t = 0; t < 4; t++) begin
      for (int index = 0; index < 19; index++) begin
        expect_read(t, index, expected[t][index], 1'b0);
      end
      expect_read(t, 20, status(t), 1'b0);
      expect_read(t, 19, 32'h0, 1'b1);
      expect_read(t, 24, 32'h0, 1'b1);
      expect_read(t, 31, 32'h0, 1'b1);
      for (int index = 20; index < 24; index++) begin
        expect_write(t, index, 32'h1, 1'b1);
      end
      expect_write(t, 27, 32'h1, 1'b1);
      if (job_lo[t] != expected[t][9] || job_list[t][31:0] != expected[t][11] || job_res_addr[t] != expected[t][6]) begin
        fail($sformatf("tile %0d job outputs differ from the registers", t));
      end
    end
    $display("register writes and reads: done");

    // ROWS limit
    expect_write(1, 1, 32'h0200_0000, 1'b1);
    expect_read(1, 1, expected[1][1], 1'b0);
    expect_write(1, 1, 32'h01ff_ffff, 1'b0);
    expect_write(1, 1, 32'h8000_0005, 1'b1);
    expect_write(1, 1, 32'd5, 1'b0);
    $display("ROWS limit: done");

    // widths
    expect_write(2, 0, 32'h0, 1'b0);
    expect_write(2, 3, 32'h0000_0100, 1'b0);
    expect_write(2, 19, 32'h0, 1'b1);
    expect_write(2, 3, 32'h0000_0121, 1'b0);
    expect_write(2, 19, 32'h0, 1'b1);
    expect_write(2, 3, 32'h0000_0120, 1'b0);
    expect_write(2, 0, 32'h1, 1'b0);
    expect_write(2, 5, 32'h0000_0000, 1'b0);
    expect_write(2, 19, 32'h0, 1'b1);
    expect_write(2, 5, 32'h0000_0021, 1'b0);
    expect_write(2, 19, 32'h0, 1'b1);
    expect_write(2, 0, 32'h0, 1'b0);
    if (jobs_started[2] != 0) begin
      fail("a refused START started a job");
    end
    $display("stream widths: done");

    // START with a STATUS read directly behind it
    expect_write(0, 3, 32'h0000_0008, 1'b0);
    expect_write(0, 0, 32'h0, 1'b0);
    job_length[0] = 400;
    #1;
    start = received_count;
    put_message(1'b0, 0, 19, 32'h0);
    put_message(1'b1, 0, 20, 32'h0);
    wait_words(start + 6);
    answer_at(start, head, answer);
    if (head[14:13] != 2'b10) begin
      fail($sformatf("START answered %h", head));
    end
    answer_at(start + 3, head, answer);
    if (head[14:13] != 2'b10 || answer != 32'h3) begin
      fail($sformatf("STATUS behind START reads %h %h", head, answer));
    end

    // while busy
    expect_write(0, 9, 32'hffff_0000, 1'b1);
    expect_write(0, 19, 32'h0, 1'b1);
    expect_read(0, 9, expected[0][9], 1'b0);
    expect_read(0, 20, 32'h3, 1'b0);
    expect_read(0, 21, 32'h0, 1'b0);
    wait_idle(0);
    if (jobs_started[0] != 1) begin
      fail($sformatf("tile 0 started %0d jobs", jobs_started[0]));
    end
    expect_read(0, 20, 32'h2, 1'b0);
    expect_read(0, 21, 32'd1, 1'b0);
    expect_read(0, 22, 32'd1, 1'b0);
    expect_read(0, 23, 32'd1, 1'b0);
    $display("start, busy and results: done");

    // pending bits; tile 3 ends between the PENDING read and the CLEAR of tile 0
    if (!irq) begin
      fail("irq low after a job ended");
    end
    expect_read(4, 0, 32'h1, 1'b0);
    job_length[3] = 10;
    expect_write(3, 3, 32'h0000_0010, 1'b0);
    expect_write(3, 0, 32'h0, 1'b0);
    expect_write(3, 19, 32'h0, 1'b0);
    wait_idle(3);
    expect_write(4, 1, 32'h1, 1'b0);
    ring_cycles(10);
    if (!irq) begin
      fail("irq fell although tile 3 is pending");
    end
    expect_read(4, 0, 32'h8, 1'b0);
    expect_write(4, 1, 32'h8, 1'b0);
    ring_cycles(10);
    if (irq) begin
      fail("irq high after both CLEARs");
    end
    expect_read(4, 0, 32'h0, 1'b0);

    // CLEAR twice in a row, and a CLEAR of all tiles
    job_length[1] = 5;
    expect_write(1, 3, 32'h0000_0001, 1'b0);
    expect_write(1, 0, 32'h0, 1'b0);
    expect_write(1, 19, 32'h0, 1'b0);
    wait_idle(1);
    expect_write(4, 1, 32'h2, 1'b0);
    expect_write(4, 1, 32'h2, 1'b0);
    expect_write(1, 19, 32'h0, 1'b0);
    wait_idle(1);
    ring_cycles(10);
    expect_read(4, 0, 32'h2, 1'b0);
    expect_write(4, 1, 32'hf, 1'b0);
    ring_cycles(10);
    expect_read(4, 0, 32'h0, 1'b0);
    $display("pending and clear: done");

    // engine in reset
    engine_rst_n[2] = 1'b0;
    ring_cycles(4);
    expect_read(2, 20, 32'h0, 1'b0);
    expect_write(2, 3, 32'h0000_0008, 1'b0);
    expect_write(2, 19, 32'h0, 1'b1);
    engine_rst_n[2] = 1'b1;
    ring_cycles(4);
    expect_read(2, 20, 32'h2, 1'b0);

    // core reset of one engine in the middle of a job
    job_length[2] = 2000;
    expect_write(2, 19, 32'h0, 1'b0);
    ring_cycles(20);
    expect_read(2, 20, 32'h3, 1'b0);
    engine_rst_n[2] = 1'b0;
    ring_cycles(3);
    engine_rst_n[2] = 1'b1;
    ring_cycles(6);
    expect_read(2, 20, 32'h2, 1'b0);
    expect_read(2, 21, 32'h0, 1'b0);
    job_length[2] = 10;
    expect_write(2, 19, 32'h0, 1'b0);
    wait_idle(2);
    expect_read(2, 21, 32'(1000 * 2 + jobs_started[2]), 1'b0);
    expect_write(4, 1, 32'h4, 1'b0);
    $display("engine reset: done");

    // ring reset in the middle of a message, with a job running
    job_length[1] = 600;
    expect_write(1, 19, 32'h0, 1'b0);
    value = expected[1][9];
    put_word(1'b1, header(1'b0, 1, 9, 3));
    put_word(1'b0, 16'hbeef);
    ring_rst_n = 1'b0;
    ring_cycles(3);
    ring_rst_n = 1'b1;
    #1;
    start = received_count;
    put_word(1'b0, 16'hdead);
    put_word(1'b0, 16'hdead);
    expect_read(1, 9, value, 1'b0);
    expect_read(1, 20, 32'h3, 1'b0);
    expect_read(1, 21, 32'h0, 1'b0);
    if (received_count != start + 9) begin
      fail($sformatf("%0d words came back after the ring reset", received_count - start));
    end
    if (job_lo[1] != value || job_rows[1] != expected[1][1][24:0]) begin
      fail("job registers changed in the ring reset");
    end
    wait_idle(1);
    expect_read(1, 21, 32'(1000 + jobs_started[1]), 1'b0);
    expect_write(4, 1, 32'h2, 1'b0);
    $display("ring reset in a message: done");

    // a header cuts the message before it short
    #1;
    start = received_count;
    put_word(1'b1, header(1'b0, 3, 10, 1));
    put_word(1'b0, 16'h1111);
    put_message(1'b0, 3, 10, 32'h2222_3333);
    put_message(1'b1, 3, 10, 32'h0);
    wait_words(start + 8);
    answer_at(start + 2, head, answer);
    if (head[14:13] != 2'b10 || answer != 32'h2222_3333) begin
      fail($sformatf("write after a cut message answered %h %h", head, answer));
    end
    answer_at(start + 5, head, answer);
    if (answer != 32'h2222_3333) begin
      fail($sformatf("HI reads %h after a cut message", answer));
    end
    expected[3][10] = 32'h2222_3333;
    $display("cut message: done");

    // back-pressure and gaps, with writes held for their last word
    out_ready_random = 1'b1;
    gaps_random = 1'b1;
    #1;
    start = received_count;
    for (int i = 0; i < 30; i++) begin
      if (i % 3 == 0) begin
        put_message(1'b0, i % 4, 10, 32'h0101_0101 * i);
        expected[i % 4][10] = 32'h0101_0101 * i;
        answers[i] = 32'h0101_0101 * i;
      end else begin
        put_message(1'b1, i % 4, i % 19, 32'h0);
        answers[i] = expected[i % 4][i % 19];
      end
    end
    wait_words(start + 90);
    for (int i = 0; i < 30; i++) begin
      answer_at(start + 3 * i, head, answer);
      if (head[14:13] != 2'b10 || head[12:10] != 3'(i % 4) || answer != answers[i]) begin
        fail($sformatf("message %0d under back-pressure: %h %h", i, head, answer));
      end
    end
    out_ready_random = 1'b0;
    gaps_random = 1'b0;
    $display("back-pressure and gaps: done");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
