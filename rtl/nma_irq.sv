// Pending bits and irq in the core domain.
module nma_irq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_enable,
  input  logic [3:0] job_done,
  input  logic [3:0] clear_req,
  output logic [3:0] clear_ack,
  output logic [3:0] pending,
  output logic       irq
);

  logic [3:0] request_seen;
  logic [3:0] clear;
  logic       irq_q;

  nma_sync #(
    .WIDTH(4)
  ) u_clear_sync (
    .clk(clk),
    .d  (clear_req),
    .q  (request_seen)
  );

  // The acknowledge follows the request one cycle late, so each request
  // clears its bit in exactly one cycle. A finish in that cycle wins.
  assign clear = request_seen & ~clear_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_ack <= 4'd0;
      pending <= 4'd0;
      irq_q <= 1'b0;
    end else begin
      clear_ack <= request_seen;
      pending <= job_done | (pending & ~clear);
      irq_q <= |pending;
    end
  end

  assign irq = irq_q && port_enable;

endmodule
