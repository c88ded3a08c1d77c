// Registers of one rank port in the south strip.
module nma_rank_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,

  // crossbar side
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [31:0]  req_addr,
  input  logic [8:0]   req_tag,
  input  logic [127:0] req_wdata,
  input  logic [15:0]  req_wmask,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [8:0]   rsp_tag,
  output logic [255:0] rsp_data,
  output logic         wack_valid,
  output logic [1:0]   wack_tile,

  // pins
  output logic         rk_req_valid,
  input  logic         rk_req_ready,
  output logic         rk_req_write,
  output logic [31:0]  rk_req_addr,
  output logic [8:0]   rk_req_tag,
  output logic [127:0] rk_req_wdata,
  output logic [15:0]  rk_req_wmask,
  input  logic         rk_rsp_valid,
  output logic         rk_rsp_ready,
  input  logic [8:0]   rk_rsp_tag,
  input  logic [255:0] rk_rsp_data,
  input  logic         rk_wack_valid,
  // only the tile field of an acknowledge is needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   rk_wack_tag
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic request_valid;
  logic response_ready;

  // The port enable comes from the reset synchronizer and drops with the pin,
  // a few cycles before the pipelined reset reaches these flops.
  assign rk_req_valid = request_valid && port_enable;
  assign rk_rsp_ready = response_ready && port_enable;

  // request
  nma_skid_buffer #(
    .WIDTH(1 + 32 + 9 + 128 + 16)
  ) u_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (req_valid),
    .in_ready (req_ready),
    .in_data  ({req_write, req_addr, req_tag, req_wdata, req_wmask}),
    .out_valid(request_valid),
    .out_ready(rk_req_ready && port_enable),
    .out_data ({rk_req_write, rk_req_addr, rk_req_tag, rk_req_wdata, rk_req_wmask})
  );

  // response
  nma_skid_buffer #(
    .WIDTH(9 + 256)
  ) u_response (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (rk_rsp_valid && port_enable),
    .in_ready (response_ready),
    .in_data  ({rk_rsp_tag, rk_rsp_data}),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data ({rsp_tag, rsp_data})
  );

  // write acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wack_valid <= 1'b0;
    end else begin
      wack_valid <= rk_wack_valid && port_enable;
    end
  end

  always_ff @(posedge clk) begin
    wack_tile <= rk_wack_tag[8:7];
  end

endmodule
