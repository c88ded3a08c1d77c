// Round-robin arbiter: the grant after a taken grant starts one place later.
module nma_rr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // requests at or above the pointer first, then from the bottom
  assign masked = request & priority_mask;
  assign masked_grant = masked & ~(masked - 1'b1);
  assign plain_grant = request & ~(request - 1'b1);
  assign grant = (masked != '0) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && grant != '0) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
