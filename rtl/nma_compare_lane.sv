// One compare lane: range and in-list tests of a value against the predicate.
module nma_compare_lane (
  input  logic [31:0]  value,
  input  logic [1:0]   pred_mode,
  input  logic [31:0]  pred_lo,
  input  logic [31:0]  pred_hi,
  input  logic [255:0] pred_list,
  output logic         qualify
);

  logic       in_range;
  logic [7:0] list_match;
  logic       in_list;

  assign in_range = value >= pred_lo && value <= pred_hi;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      list_match[i] = value == pred_list[32*i +: 32];
    end
  end

  assign in_list = |list_match;
  assign qualify = (!pred_mode[0] || in_range) && (!pred_mode[1] || in_list);

endmodule
