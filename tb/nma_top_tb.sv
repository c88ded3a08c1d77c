`timescale 1ns/1ps

// Self-checking testbench of nma_top
module nma_top_tb;
  import nma_bench_pkg::*;
  import nma_test_pkg::*;

  real core_period;

  // rank ports
  logic         req_valid [4];
  logic         req_ready [4];
  logic         req_write [4];
  logic [31:0]  req_addr [4];
  logic [8:0]   req_tag [4];
  logic [127:0] req_wdata [4];
  logic [15:0]  req_wmask [4];
  logic         rsp_valid [4];
  logic         rsp_ready [4];
  logic [8:0]   rsp_tag [4];
  logic [255:0] rsp_data [4];
  logic         wack_valid [4];
  logic [8:0]   wack_tag [4];

  // controller outputs, before the answers offered in the first cycle after a core reset
  logic         model_rsp_valid [4];
  logic [8:0]   model_rsp_tag [4];
  logic [255:0] model_rsp_data [4];
  logic         model_wack_valid [4];
  logic [8:0]   model_wack_tag [4];

  // ring, interrupt and test ports
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic        ring_in_first;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic        ring_out_first;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [nma_pkg::TOP_SCAN_CHAINS-1:0] scan_in;
  logic [nma_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  nma_top dut (
    .rk0_req_valid  (req_valid[0]),
    .rk0_req_ready  (req_ready[0]),
    .rk0_req_write  (req_write[0]),
    .rk0_req_addr   (req_addr[0]),
    .rk0_req_tag    (req_tag[0]),
    .rk0_req_wdata  (req_wdata[0]),
    .rk0_req_wmask  (req_wmask[0]),
    .rk0_rsp_valid  (rsp_valid[0]),
    .rk0_rsp_ready  (rsp_ready[0]),
    .rk0_rsp_tag    (rsp_tag[0]),
    .rk0_rsp_data   (rsp_data[0]),
    .rk0_wack_valid (wack_valid[0]),
    .rk0_wack_tag   (wack_tag[0]),
    .rk1_req_valid  (req_valid[1]),
    .rk1_req_ready  (req_ready[1]),
    .rk1_req_write  (req_write[1]),
    .rk1_req_addr   (req_addr[1]),
    .rk1_req_tag    (req_tag[1]),
    .rk1_req_wdata  (req_wdata[1]),
    .rk1_req_wmask  (req_wmask[1]),
    .rk1_rsp_valid  (rsp_valid[1]),
    .rk1_rsp_ready  (rsp_ready[1]),
    .rk1_rsp_tag    (rsp_tag[1]),
    .rk1_rsp_data   (rsp_data[1]),
    .rk1_wack_valid (wack_valid[1]),
    .rk1_wack_tag   (wack_tag[1]),
    .rk2_req_valid  (req_valid[2]),
    .rk2_req_ready  (req_ready[2]),
    .rk2_req_write  (req_write[2]),
    .rk2_req_addr   (req_addr[2]),
    .rk2_req_tag    (req_tag[2]),
    .rk2_req_wdata  (req_wdata[2]),
    .rk2_req_wmask  (req_wmask[2]),
    .rk2_rsp_valid  (rsp_valid[2]),
    .rk2_rsp_ready  (rsp_ready[2]),
    .rk2_rsp_tag    (rsp_tag[2]),
    .rk2_rsp_data   (rsp_data[2]),
    .rk2_wack_valid (wack_valid[2]),
    .rk2_wack_tag   (wack_tag[2]),
    .rk3_req_valid  (req_valid[3]),
    .rk3_req_ready  (req_ready[3]),
    .rk3_req_write  (req_write[3]),
    .rk3_req_addr   (req_addr[3]),
    .rk3_req_tag    (req_tag[3]),
    .rk3_req_wdata  (req_wdata[3]),
    .rk3_req_wmask  (req_wmask[3]),
    .rk3_rsp_valid  (rsp_valid[3]),
    .rk3_rsp_ready  (rsp_ready[3]),
    .rk3_rsp_tag    (rsp_tag[3]),
    .rk3_rsp_data   (rsp_data[3]),
    .rk3_wack_valid (wack_valid[3]),
    .rk3_wack_tag   (wack_tag[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .irq            (irq),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // A response and an acknowledge on every rank in the first cycle after a
  // core reset, when they must not be taken.
  logic stray_offer;

  initial stray_offer = 1'b0;

  always @(posedge core_rst_n)
    if (stray_armed) begin
      stray_offer = 1'b1;
      stray_armed = 1'b0;
      @(posedge core_clk);
      stray_offer <= 1'b0;
    end

  // The monitors sample the reset pin on core_clk. A pulse that holds no
  // rising edge is held low for them until the next edge, so that they drop
  // a request left waiting across it. The copy is driven from the pin's
  // edges rather than by a continuous assignment, which Verilator settled
  // only on the next clock edge.
  logic pulse_unseen;
  logic monitor_rst_n;

  initial begin
    pulse_unseen = 1'b0;
    monitor_rst_n = 1'b0;
  end

  always @(negedge core_rst_n) begin
    pulse_unseen = 1'b1;
    monitor_rst_n = 1'b0;
  end

  always @(posedge core_rst_n)
    if (!pulse_unseen)
      monitor_rst_n = 1'b1;

  always @(posedge core_clk)
    if (pulse_unseen) begin
      pulse_unseen <= 1'b0;
      if (core_rst_n)
        monitor_rst_n <= 1'b1;
    end

  // port outputs for the reset pulse checks
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rank_request_valid[r] = req_valid[r];
      rank_response_ready[r] = rsp_ready[r];
    end
    ring_input_ready = ring_in_ready;
    ring_output_valid = ring_out_valid;
  end

  // rank controllers and monitors
  for (genvar r = 0; r < 4; r++) begin : rank
    nma_rank_model #(
      .RANK (r)
    ) u_model (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .req_valid  (req_valid[r]),
      .req_ready  (req_ready[r]),
      .req_write  (req_write[r]),
      .req_addr   (req_addr[r]),
      .req_tag    (req_tag[r]),
      .req_wdata  (req_wdata[r]),
      .req_wmask  (req_wmask[r]),
      .rsp_valid  (model_rsp_valid[r]),
      .rsp_ready  (rsp_ready[r]),
      .rsp_tag    (model_rsp_tag[r]),
      .rsp_data   (model_rsp_data[r]),
      .wack_valid (model_wack_valid[r]),
      .wack_tag   (model_wack_tag[r])
    );

    nma_rank_monitor #(
      .RANK (r)
    ) u_monitor (
      .clk         (core_clk),
      .rst_n       (monitor_rst_n),
      .reset_acted (core_reset_acted),
      .req_valid   (req_valid[r]),
      .req_ready   (req_ready[r]),
      .req_write   (req_write[r]),
      .req_addr    (req_addr[r]),
      .req_tag     (req_tag[r]),
      .req_wdata   (req_wdata[r]),
      .req_wmask   (req_wmask[r]),
      .rsp_valid   (rsp_valid[r]),
      .rsp_ready   (rsp_ready[r]),
      .rsp_tag     (rsp_tag[r]),
      .wack_valid  (wack_valid[r]),
      .wack_tag    (wack_tag[r])
    );

    assign rsp_valid[r] = model_rsp_valid[r] | stray_offer;
    assign rsp_tag[r] = stray_offer ? {2'(r), 7'd5} : model_rsp_tag[r];
    assign rsp_data[r] = model_rsp_data[r];
    assign wack_valid[r] = model_wack_valid[r] | stray_offer;
    assign wack_tag[r] = stray_offer ? {2'(r), 7'd5} : model_wack_tag[r];
  end

  // ring host
  nma_ring_host u_host (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .reset_acted (ring_reset_acted),
    .in_valid    (ring_in_valid),
    .in_ready    (ring_in_ready),
    .in_first    (ring_in_first),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_ready   (ring_out_ready),
    .out_first   (ring_out_first),
    .out_data    (ring_out_data)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock is offset so that its edges never meet the core clock's.
  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // core-side rules across the four ranks
  logic core_was_in_reset;

  initial core_was_in_reset = 1'b1;

  always @(posedge core_clk) begin
    int offered [4];
    if (!core_rst_n || core_was_in_reset) begin
      if (core_reset_acted && irq)
        fail("irq high while the core is in reset");
    end else begin
      for (int t = 0; t < 4; t++)
        offered[t] = 0;
      for (int r = 0; r < 4; r++)
        if (rsp_valid[r])
          offered[rsp_tag[r][8:7]]++;
      for (int t = 0; t < 4; t++)
        if (offered[t] > 1)
          collisions++;
      if (irq_forbidden && irq)
        fail("irq rose for an aborted job");
    end
    core_was_in_reset <= !core_rst_n;
  end

  always @(negedge core_rst_n)
    if (core_reset_acted)
      for (int t = 0; t < 4; t++)
        if (boards[t] != null)
          boards[t].abort();

  // watchdog
  real watchdog_ns;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog at %0.0f ns", $realtime);
        $finish;
      end
    end
  end

  // main
  nma_test test;

  initial begin : main
    string name;
    int seed;
    create_bench_state();
    core_reset_acted = 1'b0;
    ring_reset_acted = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    stray_armed = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    watchdog_ns = 40_000.0;
    if (name == "workload")
      watchdog_ns = 100_000.0;
    else if (name == "registers" || name == "agg_table_full" || name == "stalls"
             || name == "core_reset")
      watchdog_ns = 60_000.0;

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    test = new(core_period);
    test.run(name);

    $display("run %s ended at %0.0f ns", name, $realtime);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", failures);
    $finish;
  end

endmodule
