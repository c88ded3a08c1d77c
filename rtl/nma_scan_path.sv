// Scan datapath of a tile: line buffer, unpacker, compare lanes, and either
// the bit-vector writer (scan job) or the row pairing (aggregate job). The
// pipeline from the windows to the compare register advances as a whole. It
// holds only while its last stage has a batch that the writer or the pairing
// cannot take, and the hold is decoded from flops so that it reaches the
// stage clock gates early in the cycle.
module nma_scan_path
  import nma_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic                 kind,
  input  logic [24:0]          rows,
  input  logic [5:0]           s0_width,
  input  logic [5:0]           s1_width,
  input  logic [3:0]           res_byte,
  input  logic [1:0]           pred_mode,
  input  logic [31:0]          pred_lo,
  input  logic [31:0]          pred_hi,
  input  logic [255:0]         pred_list,
  input  logic                 fill_valid,
  input  logic [SLOT_BITS-1:0] fill_slot,
  input  logic [LINE_BITS-1:0] fill_data,
  // release is a reserved word, hence the prefix
  output logic [1:0]           line_release,
  output logic                 word_valid,
  input  logic                 word_ready,
  output logic [WORD_BITS-1:0] word_data,
  output logic [15:0]          word_mask,
  output logic                 word_last,
  output logic [1:0]           row_valid,
  output logic [63:0]          row_key,
  output logic [63:0]          row_measure,
  input  logic                 row_ready,
  output logic                 rows_done,
  output logic [24:0]          qualified
);

  localparam int LANE_COUNT_BITS = $clog2(LANES + 1);

  // line buffer
  logic                       read_enable;
  logic [SLOT_BITS-1:0]       read_slot;
  logic [LINE_BITS-1:0]       read_data;
  logic [SLOTS-1:0]           filled;
  logic [SLOT_BITS-1:0]       release_slot0;
  logic [SLOT_BITS-1:0]       release_slot1;

  // unpacker output
  logic                       advance;
  logic                       batch_valid;
  logic                       batch_stream;
  logic                       batch_final;
  logic [LANES-1:0]           batch_lanes;
  logic [32*LANES-1:0]        batch_values;
  logic                       unpacker_idle;

  // compare register
  logic [LANES-1:0]           lane_qualify;
  logic                       compare_valid;
  logic                       compare_stream;
  logic                       compare_final;
  logic [LANES-1:0]           compare_lanes;
  logic [LANES-1:0]           compare_qualify;
  logic [LANE_COUNT_BITS-1:0] qualify_count;

  // consumers
  logic                       writer_blocked;
  logic                       writer_finished;
  logic                       pairing_blocked;
  logic                       pairing_empty;
  logic                       stall;
  logic                       running;
  logic                       finish;

  nma_line_buffer u_line_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_data    (fill_data),
    .release_valid(line_release),
    .release_slot0(release_slot0),
    .release_slot1(release_slot1),
    .filled       (filled),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_data    (read_data)
  );

  nma_unpacker u_unpacker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .kind         (kind),
    .rows         (rows),
    .s0_width     (s0_width),
    .s1_width     (s1_width),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_data    (read_data),
    .filled       (filled),
    .release_valid(line_release),
    .release_slot0(release_slot0),
    .release_slot1(release_slot1),
    .advance      (advance),
    .batch_valid  (batch_valid),
    .batch_stream (batch_stream),
    .batch_final  (batch_final),
    .batch_lanes  (batch_lanes),
    .batch_values (batch_values),
    .idle         (unpacker_idle)
  );

  // compare lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    nma_compare_lane u_lane (
      .value    (batch_values[32*j +: 32]),
      .pred_mode(pred_mode),
      .pred_lo  (pred_lo),
      .pred_hi  (pred_hi),
      .pred_list(pred_list),
      .qualify  (lane_qualify[j])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      compare_valid <= 1'b0;
    end else if (advance) begin
      compare_valid <= batch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && batch_valid) begin
      compare_stream <= batch_stream;
      compare_final <= batch_final;
      compare_lanes <= batch_lanes;
      compare_qualify <= lane_qualify & batch_lanes;
    end
  end

  // pipeline hold
  assign stall = kind ? (batch_valid && pairing_blocked) : (compare_valid && writer_blocked);
  assign advance = !stall;

  // qualified rows
  always_comb begin
    qualify_count = '0;
    for (int j = 0; j < LANES; j++) begin
      qualify_count = qualify_count + LANE_COUNT_BITS'(compare_qualify[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      qualified <= '0;
    end else if (advance && compare_valid && !compare_stream) begin
      qualified <= qualified + 25'(qualify_count);
    end
  end

  // scan results
  nma_bitvec_writer u_writer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .res_byte  (res_byte),
    .take      (advance && compare_valid && !kind),
    .bits      (compare_qualify),
    .lanes     (compare_lanes),
    .last_batch(compare_final),
    .blocked   (writer_blocked),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data (word_data),
    .word_mask (word_mask),
    .word_last (word_last),
    .finished  (writer_finished)
  );

  // aggregate rows
  // The measure batch is one stage behind its key batch, so it meets the key
  // batch's qualify bits in the compare register.
  nma_row_pairing u_pairing (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .capture_key    (advance && batch_valid && kind && !batch_stream),
    .capture_measure(advance && batch_valid && kind && batch_stream),
    .values         (batch_values),
    .qualify        (compare_qualify),
    .blocked        (pairing_blocked),
    .row_valid      (row_valid),
    .row_key        (row_key),
    .row_measure    (row_measure),
    .row_ready      (row_ready),
    .empty          (pairing_empty)
  );

  // end of rows
  assign finish = running && unpacker_idle && !compare_valid &&
                  (kind ? pairing_empty : (writer_finished || rows == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      rows_done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      rows_done <= 1'b0;
    end else if (finish) begin
      running <= 1'b0;
      rows_done <= 1'b1;
    end
  end

endmodule
