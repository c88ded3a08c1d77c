// Clock gate for the proofs: the clock passes ungated, so that the design
// has one clock. No asserted signal comes from a gated flop.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  assign GCLK = CLK;

endmodule
