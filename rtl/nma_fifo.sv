// Request FIFO of the crossbar. Space is guaranteed by the tile's credits.
module nma_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_pointer];

  // entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    nma_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer == POINTER_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == (POINTER_BITS + 1)'(DEPTH)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
