// Two-entry buffer whose ready comes straight from a flop.
module nma_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             head_free;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;

  assign accept = in_valid && in_ready;
  assign head_free = !out_valid || out_ready;
  assign head_load = head_free && (spare_valid || accept);
  assign spare_load = accept && !head_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= spare_valid || accept;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (head_free) begin
        spare_valid <= 1'b0;
      end
      in_ready <= !(spare_load || (spare_valid && !head_free));
    end
  end

  // data, through clock gates
  nma_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  nma_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_load),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
