// Bit-vector writer: packs the result bits of each batch into 128-bit words.
// Bits are ORed into an assembly word at a running bit position that starts
// at the job's first byte. A batch that reaches bit 128 completes the word,
// which moves to the output register while the batch's overflow stays in the
// assembly word. The last partial word is flushed once the output is free.
module nma_bitvec_writer
  import nma_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic [3:0]           res_byte,

  input  logic                 take,
  input  logic [LANES-1:0]     bits,
  input  logic [LANES-1:0]     lanes,
  input  logic                 last_batch,
  output logic                 blocked,

  output logic                 word_valid,
  input  logic                 word_ready,
  output logic [WORD_BITS-1:0] word_data,
  output logic [15:0]          word_mask,
  output logic                 word_last,
  output logic                 finished
);

  localparam int LANE_COUNT_BITS = $clog2(LANES + 1);

  logic [6:0]                  position;
  logic [WORD_BITS-1:0]        assembly;
  logic                        first_word;
  logic                        flush_pending;
  logic [LANE_COUNT_BITS-1:0]  count;
  logic [WORD_BITS+LANES-1:0]  placed;
  logic [7:0]                  position_end;
  logic                        complete;
  logic                        flush;
  logic                        out_free;
  logic [15:0]                 start_mask;
  logic [4:0]                  end_bytes;
  logic [15:0]                 end_mask;
  logic                        assembly_clk;
  logic                        out_clk;

  always_comb begin
    count = '0;
    for (int j = 0; j < LANES; j++) begin
      count = count + LANE_COUNT_BITS'(lanes[j]);
    end
  end

  // placement
  assign placed = (WORD_BITS + LANES)'(bits) << position;
  assign position_end = {1'b0, position} + 8'(count);
  assign complete = take && position_end[7];
  assign out_free = !word_valid || word_ready;
  assign flush = flush_pending && out_free;

  // A completed word needs the output register in the same cycle. Holding
  // the pipeline whenever the output is full and one more batch could reach
  // bit 128 guarantees that without looking at word_ready.
  assign blocked = word_valid && position >= 7'(WORD_BITS - LANES);

  // byte masks
  assign start_mask = 16'hffff << res_byte;
  assign end_bytes = 5'((8'(position) + 8'd7) >> 3);
  assign end_mask = 16'((17'd1 << end_bytes) - 17'd1);

  // assembly word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      first_word <= 1'b0;
      flush_pending <= 1'b0;
    end else if (start) begin
      position <= {res_byte, 3'b000};
      first_word <= 1'b1;
      flush_pending <= 1'b0;
    end else begin
      if (take) begin
        position <= position_end[6:0];
        if (last_batch && position_end[6:0] != '0) begin
          flush_pending <= 1'b1;
        end
      end else if (flush) begin
        flush_pending <= 1'b0;
      end
      if (complete || flush) begin
        first_word <= 1'b0;
      end
    end
  end

  nma_clock_gate u_assembly_gate (
    .clk        (clk),
    .enable     (start || take),
    .test_enable(scan_en),
    .gated_clk  (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (start) begin
      assembly <= '0;
    end else if (complete) begin
      assembly <= WORD_BITS'(placed[WORD_BITS +: LANES]);
    end else begin
      assembly <= assembly | placed[WORD_BITS-1:0];
    end
  end

  // output word
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (complete || flush) begin
        word_valid <= 1'b1;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
      if (word_valid && word_ready && word_last) begin
        finished <= 1'b1;
      end
    end
  end

  nma_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (complete || flush),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (complete) begin
      word_data <= assembly | placed[WORD_BITS-1:0];
      word_mask <= first_word ? start_mask : 16'hffff;
      word_last <= last_batch && position_end[6:0] == '0;
    end else begin
      word_data <= assembly;
      word_mask <= (first_word ? start_mask : 16'hffff) & end_mask;
      word_last <= 1'b1;
    end
  end

endmodule
