// Pipeline station next to a tile: one register stage on every signal
// between the tile and the crossbar, both ways.
module nma_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the tile
  input  logic         tile_rd_req_valid,
  input  logic [1:0]   tile_rd_req_rank,
  input  logic [31:0]  tile_rd_req_addr,
  input  logic [6:0]   tile_rd_req_slot,
  input  logic         tile_wr_req_valid,
  input  logic [1:0]   tile_wr_req_rank,
  input  logic [31:0]  tile_wr_req_addr,
  input  logic [127:0] tile_wr_req_data,
  input  logic [15:0]  tile_wr_req_mask,
  input  logic         tile_job_done,

  // to the crossbar
  output logic         spine_rd_req_valid,
  output logic [1:0]   spine_rd_req_rank,
  output logic [31:0]  spine_rd_req_addr,
  output logic [6:0]   spine_rd_req_slot,
  output logic         spine_wr_req_valid,
  output logic [1:0]   spine_wr_req_rank,
  output logic [31:0]  spine_wr_req_addr,
  output logic [127:0] spine_wr_req_data,
  output logic [15:0]  spine_wr_req_mask,
  output logic         spine_job_done,

  // from the crossbar
  input  logic         spine_rd_credit,
  input  logic         spine_wr_credit,
  input  logic         spine_rsp_valid,
  input  logic [6:0]   spine_rsp_slot,
  input  logic [255:0] spine_rsp_data,
  input  logic [2:0]   spine_wack_count,

  // to the tile
  output logic         tile_rd_credit,
  output logic         tile_wr_credit,
  output logic         tile_rsp_valid,
  output logic [6:0]   tile_rsp_slot,
  output logic [255:0] tile_rsp_data,
  output logic [2:0]   tile_wack_count
);

  logic write_clk;
  logic response_clk;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_rd_req_valid <= 1'b0;
      spine_wr_req_valid <= 1'b0;
      spine_job_done <= 1'b0;
      tile_rd_credit <= 1'b0;
      tile_wr_credit <= 1'b0;
      tile_rsp_valid <= 1'b0;
      tile_wack_count <= 3'd0;
    end else begin
      spine_rd_req_valid <= tile_rd_req_valid;
      spine_wr_req_valid <= tile_wr_req_valid;
      spine_job_done <= tile_job_done;
      tile_rd_credit <= spine_rd_credit;
      tile_wr_credit <= spine_wr_credit;
      tile_rsp_valid <= spine_rsp_valid;
      tile_wack_count <= spine_wack_count;
    end
  end

  // read request
  // Reads are 32-byte lines, so address bit 0 is always 0. It is not
  // registered, since the tile drives it as a constant that the spine's
  // synthesis cannot see.
  always_ff @(posedge clk) begin
    spine_rd_req_rank <= tile_rd_req_rank;
    spine_rd_req_addr[31:1] <= tile_rd_req_addr[31:1];
    spine_rd_req_slot <= tile_rd_req_slot;
  end

  assign spine_rd_req_addr[0] = 1'b0;

  // write request and response, loaded only with a valid beat
  nma_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (tile_wr_req_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    spine_wr_req_rank <= tile_wr_req_rank;
    spine_wr_req_addr <= tile_wr_req_addr;
    spine_wr_req_data <= tile_wr_req_data;
    spine_wr_req_mask <= tile_wr_req_mask;
  end

  nma_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (spine_rsp_valid),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    tile_rsp_slot <= spine_rsp_slot;
    tile_rsp_data <= spine_rsp_data;
  end

endmodule
