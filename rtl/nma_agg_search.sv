// Index of the highest set bit, by a balanced tree of pairwise picks
module nma_agg_search #(
  parameter int WIDTH = 128,
  parameter int INDEX_BITS = 7
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0]      level_found [INDEX_BITS+1];
  logic [INDEX_BITS-1:0] level_index [INDEX_BITS+1][WIDTH];

  always_comb begin
    for (int level = 0; level <= INDEX_BITS; level++) begin
      level_found[level] = '0;
      for (int node = 0; node < WIDTH; node++) begin
        level_index[level][node] = '0;
      end
    end

    level_found[0] = bits;

    for (int level = 1; level <= INDEX_BITS; level++) begin
      for (int node = 0; node < (WIDTH >> level); node++) begin
        level_found[level][node] = level_found[level-1][2*node] | level_found[level-1][2*node+1];
        if (level_found[level-1][2*node+1]) begin
          level_index[level][node] = level_index[level-1][2*node+1];
          level_index[level][node][level-1] = 1'b1;
        end else begin
          level_index[level][node] = level_index[level-1][2*node];
        end
      end
    end
  end

  assign found = level_found[INDEX_BITS][0];
  assign index = level_index[INDEX_BITS][0];

endmodule
