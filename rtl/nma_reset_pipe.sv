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
  logic port_open;

  nma_reset_sync u_sync (
    .clk      (clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(test_mode),
    .rst_n    (synced_n)
  );

  // port_open is one more copy of the branch flop. The pipeline flops have
  // no asynchronous reset, so after a pulse that holds no clock edge they
  // still hold 1 until the second edge after the release.
  always_ff @(posedge clk) begin
    stage_n <= synced_n;
    rst_n <= {BRANCHES{stage_n}};
    port_open <= stage_n;
  end

  // Low from the moment the pin falls until the branches have left reset.
  assign port_enable = synced_n && port_open;

endmodule
