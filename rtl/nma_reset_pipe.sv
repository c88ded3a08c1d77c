// Reset synchronizer followed by two plain flops, with the last flop
// repeated for each branch so that every branch sees the same depth.
module nma_reset_pipe #(
  parameter int BRANCHES = 5
) (
  input  logic                clk,
  input  logic                rst_pin_n,
  input  logic                test_mode,
  output logic                port_enable,
  output logic [BRANCHES-1:0] rst_n
);

  logic synced_n;
  logic stage_n;

  nma_reset_sync u_sync (
    .clk      (clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(test_mode),
    .rst_n    (synced_n)
  );

  always_ff @(posedge clk) begin
    stage_n <= synced_n;
    rst_n <= {BRANCHES{stage_n}};
  end

  // Low from the moment the pin falls, unlike the pipelined branches.
  assign port_enable = synced_n;

endmodule
