// A tile's wr_credit input register with and without its reset, behind the
// spine's core reset pipe and the tile's station. With TEST_MODE_FREE
// defined, test_mode is an input instead of 0.
module nma_credit_reset_proof (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode_pin,
  input  logic         scan_en,
  input  logic         spine_wr_credit,
  input  logic         spine_rd_credit,
  input  logic         spine_rsp_valid,
  input  logic [2:0]   spine_wack_count
);

  logic       test_mode;
  logic       port_enable;
  logic [4:0] branch_rst_n;
  logic       tile_rst_n;

`ifdef TEST_MODE_FREE
  assign test_mode = test_mode_pin;
`else
  assign test_mode = 1'b0;
`endif

  nma_reset_pipe #(
    .BRANCHES(5)
  ) u_core_reset (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .test_mode  (test_mode),
    .port_enable(port_enable),
    .rst_n      (branch_rst_n)
  );

  assign tile_rst_n = branch_rst_n[0];

  // station
  logic         tile_wr_credit;
  logic         tile_rd_credit;
  logic         tile_rsp_valid;
  logic [2:0]   tile_wack_count;

  nma_station u_station (
    .clk               (core_clk),
    .rst_n             (tile_rst_n),
    .scan_en           (scan_en),
    .tile_rd_req_valid (1'b0),
    .tile_rd_req_rank  (2'd0),
    .tile_rd_req_addr  (32'd0),
    .tile_rd_req_slot  (7'd0),
    .tile_wr_req_valid (1'b0),
    .tile_wr_req_rank  (2'd0),
    .tile_wr_req_addr  (32'd0),
    .tile_wr_req_data  (128'd0),
    .tile_wr_req_mask  (16'd0),
    .tile_job_done     (1'b0),
    .spine_rd_req_valid(),
    .spine_rd_req_rank (),
    .spine_rd_req_addr (),
    .spine_rd_req_slot (),
    .spine_wr_req_valid(),
    .spine_wr_req_rank (),
    .spine_wr_req_addr (),
    .spine_wr_req_data (),
    .spine_wr_req_mask (),
    .spine_job_done    (),
    .spine_rd_credit   (spine_rd_credit),
    .spine_wr_credit   (spine_wr_credit),
    .spine_rsp_valid   (spine_rsp_valid),
    .spine_rsp_slot    (7'd0),
    .spine_rsp_data    (256'd0),
    .spine_wack_count  (spine_wack_count),
    .tile_rd_credit    (tile_rd_credit),
    .tile_wr_credit    (tile_wr_credit),
    .tile_rsp_valid    (tile_rsp_valid),
    .tile_rsp_slot     (),
    .tile_rsp_data     (),
    .tile_wack_count   (tile_wack_count)
  );

  // tile input registers, as in nma_tile and with the reset lost
  logic       credit_kept;
  logic       credit_lost;
  logic [2:0] wack_count_q;

  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      credit_kept <= 1'b0;
      wack_count_q <= '0;
    end else begin
      credit_kept <= tile_wr_credit;
      wack_count_q <= tile_wack_count;
    end
  end

  always_ff @(posedge core_clk) begin
    credit_lost <= tile_wr_credit;
  end

  // The write port, the register's only reader, sets its credit count to 2
  // while rst_n is low, so the register is compared only out of reset.
  always_comb begin
    if (tile_rst_n) begin
      assert (credit_kept == credit_lost);
    end
  end

endmodule
