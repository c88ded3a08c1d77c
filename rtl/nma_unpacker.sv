// Unpacker: turns the packed lines of each stream into batches of up to
// LANES values. A step takes one batch from a stream's two-line window, and
// the batch is then aligned to the window's bit offset, split into pairs of
// lanes, and split into single lanes masked to w bits, one stage each. A scan
// job steps stream 0 every cycle, and an aggregate job steps the key stream
// and then the measure stream of the same rows in the next advancing cycle.
module nma_unpacker
  import nma_pkg::*;
#(
  localparam int LANE_COUNT_BITS = $clog2(LANES + 1)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     start,
  input  logic                     kind,
  input  logic [24:0]              rows,
  input  logic [5:0]               s0_width,
  input  logic [5:0]               s1_width,

  output logic                     read_enable,
  output logic [SLOT_BITS-1:0]     read_slot,
  input  logic [LINE_BITS-1:0]     read_data,
  input  logic [SLOTS-1:0]         filled,
  output logic [1:0]               release_valid,
  output logic [SLOT_BITS-1:0]     release_slot0,
  output logic [SLOT_BITS-1:0]     release_slot1,

  input  logic                     advance,
  output logic                     batch_valid,
  output logic                     batch_stream,
  output logic                     batch_final,
  output logic [LANES-1:0]         batch_lanes,
  output logic [32*LANES-1:0]      batch_values,
  output logic                     idle
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int QUADS = (LANES + 3) / 4;

  // job constants
  logic [LANE_COUNT_BITS-1:0]   batch_size;
  logic [8:0]                   step_bits0;
  logic [8:0]                   step_bits1;

  // sizing
  logic                         sizing;
  logic                         lines_valid;
  logic [30:0]                  multiplicand;
  logic [5:0]                   multiplier0;
  logic [5:0]                   multiplier1;
  logic [30:0]                  total0;
  logic [30:0]                  total1;

  // rows and steps
  logic [24:0]                  rows_left;
  logic                         final_step;
  logic [LANE_COUNT_BITS-1:0]   step_count;
  logic [LANES-1:0]             step_lanes;
  logic                         phase;
  logic                         step0;
  logic                         step1;
  logic                         step_any;
  logic                         row_step;
  logic                         drain;
  logic                         step_stream;

  // windows
  logic                         ready0;
  logic                         ready1;
  logic                         empty0;
  logic                         empty1;
  logic [2*LINE_BITS-1:0]       window0;
  logic [2*LINE_BITS-1:0]       window1;
  logic [7:0]                   offset0;
  logic [7:0]                   offset1;
  logic                         accept0;
  logic                         accept1;
  logic [SLOT_BITS-1:0]         fetch_slot0;
  logic [SLOT_BITS-1:0]         fetch_slot1;
  logic [SLOT_BITS-1:0]         fetch_slot_next0;
  logic [SLOT_BITS-1:0]         fetch_slot_next1;
  logic                         fetch_more0;
  logic                         fetch_more1;
  logic                         fetch_more_after0;
  logic                         fetch_more_after1;

  // line reads
  logic                         read_stream;
  logic                         read_valid;
  logic                         next_stream;
  logic                         next_accept;
  logic [SLOT_BITS-1:0]         next_slot;
  logic [SLOT_BITS-1:0]         next_slot_after;
  logic                         next_more;
  logic                         next_more_after;
  logic                         next_ok;
  logic                         next_after_ok;

  // stages
  logic [2*LINE_BITS-1:0]       step_window;
  logic [7:0]                   step_offset;
  logic [LINE_BITS-1:0]         aligned;
  logic                         s1_valid;
  logic                         s1_stream;
  logic                         s1_final;
  logic [LANES-1:0]             s1_lanes;
  logic [LINE_BITS-1:0]         s1_aligned;
  logic                         s2_valid;
  logic                         s2_stream;
  logic                         s2_final;
  logic [LANES-1:0]             s2_lanes;
  logic [5:0]                   s1_width_used;
  logic [128*QUADS-1:0]         quads;
  logic [64*PAIRS-1:0]          pairs;
  logic [64*PAIRS-1:0]          s2_pairs;
  logic [5:0]                   s2_width_used;
  logic [31:0]                  width_mask;
  logic                         s1_clk;
  logic                         s2_clk;
  logic                         s3_clk;

  function automatic logic [LANE_COUNT_BITS-1:0] values_per_line(input logic [5:0] width);
    values_per_line = LANE_COUNT_BITS'(1);
    for (int j = 2; j <= LANES; j++) begin
      if (j * int'(width) <= LINE_BITS) begin
        values_per_line = LANE_COUNT_BITS'(j);
      end
    end
  endfunction

  // job constants
  // The job fields are held from start to the next start, so these follow
  // them without an enable and are settled two cycles after start, well
  // before sizing ends.
  always_ff @(posedge clk) begin
    if (kind && values_per_line(s1_width) < values_per_line(s0_width)) begin
      batch_size <= values_per_line(s1_width);
    end else begin
      batch_size <= values_per_line(s0_width);
    end
    step_bits0 <= 9'(batch_size * s0_width);
    step_bits1 <= 9'(batch_size * s1_width);
  end

  // stream sizes
  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand <= 31'(rows);
      multiplier0 <= s0_width;
      multiplier1 <= kind ? s1_width : 6'd0;
      total0 <= 31'd255;
      total1 <= 31'd255;
    end else begin
      multiplicand <= multiplicand << 1;
      multiplier0 <= multiplier0 >> 1;
      multiplier1 <= multiplier1 >> 1;
      if (multiplier0[0]) begin
        total0 <= total0 + multiplicand;
      end
      if (multiplier1[0]) begin
        total1 <= total1 + multiplicand;
      end
    end
  end

  assign lines_valid = sizing && multiplier0 == '0 && multiplier1 == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sizing <= 1'b0;
    end else if (start) begin
      sizing <= 1'b1;
    end else if (lines_valid) begin
      sizing <= 1'b0;
    end
  end

  // step control
  assign final_step = rows_left[24:LANE_COUNT_BITS] == '0 && rows_left[LANE_COUNT_BITS-1:0] <= batch_size;
  assign step_count = final_step ? rows_left[LANE_COUNT_BITS-1:0] : batch_size;
  assign step0 = advance && !phase && rows_left != '0 && ready0 && (!kind || ready1);
  assign step1 = advance && phase;
  assign step_any = step0 || step1;
  assign row_step = kind ? step1 : step0;
  assign drain = rows_left == '0;
  assign step_stream = phase;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      step_lanes[j] = LANE_COUNT_BITS'(j) < step_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_left <= '0;
      phase <= 1'b0;
    end else if (start) begin
      rows_left <= rows;
      phase <= 1'b0;
    end else begin
      if (row_step) begin
        rows_left <= rows_left - 25'(step_count);
      end
      if (kind && step0) begin
        phase <= 1'b1;
      end else if (step1) begin
        phase <= 1'b0;
      end
    end
  end

  // windows
  nma_stream_window #(
    .STREAM(1'b0)
  ) u_window0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .kind            (kind),
    .lines_valid     (lines_valid),
    .lines           (total0[30:8]),
    .step            (step0),
    .step_bits       (step_bits0),
    .drain           (drain),
    .ready           (ready0),
    .empty           (empty0),
    .window          (window0),
    .offset          (offset0),
    .data_valid      (read_valid && !read_stream),
    .data            (read_data),
    .accept          (accept0),
    .fetch_slot      (fetch_slot0),
    .fetch_slot_next (fetch_slot_next0),
    .fetch_more      (fetch_more0),
    .fetch_more_after(fetch_more_after0),
    .release_pulse   (release_valid[0]),
    .release_slot    (release_slot0)
  );

  nma_stream_window #(
    .STREAM(1'b1)
  ) u_window1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .kind            (kind),
    .lines_valid     (lines_valid),
    .lines           (total1[30:8]),
    .step            (step1),
    .step_bits       (step_bits1),
    .drain           (drain),
    .ready           (ready1),
    .empty           (empty1),
    .window          (window1),
    .offset          (offset1),
    .data_valid      (read_valid && read_stream),
    .data            (read_data),
    .accept          (accept1),
    .fetch_slot      (fetch_slot1),
    .fetch_slot_next (fetch_slot_next1),
    .fetch_more      (fetch_more1),
    .fetch_more_after(fetch_more_after1),
    .release_pulse   (release_valid[1]),
    .release_slot    (release_slot1)
  );

  // line reads
  // A scan job reads stream 0 every cycle and an aggregate job alternates.
  // The address is chosen after this cycle's accept, so a window that takes
  // a line every cycle (w = 32) finds the following line in the next cycle.
  // This leaves a 2:1 select between the fetch counters and the macros.
  assign next_stream = kind && !read_stream;
  assign next_accept = next_stream ? accept1 : accept0;
  assign next_slot = next_stream ? fetch_slot1 : fetch_slot0;
  assign next_slot_after = next_stream ? fetch_slot_next1 : fetch_slot_next0;
  assign next_more = next_stream ? fetch_more1 : fetch_more0;
  assign next_more_after = next_stream ? fetch_more_after1 : fetch_more_after0;
  assign next_ok = next_more && filled[next_slot];
  assign next_after_ok = next_more_after && filled[next_slot_after];
  assign read_slot = next_accept ? next_slot_after : next_slot;
  assign read_enable = next_accept ? next_after_ok : next_ok;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_valid <= 1'b0;
      read_stream <= 1'b0;
    end else begin
      read_valid <= read_enable;
      read_stream <= next_stream;
    end
  end

  // stage 1: align the window by its bit offset
  assign step_window = step_stream ? window1 : window0;
  assign step_offset = step_stream ? offset1 : offset0;
  assign aligned = LINE_BITS'(step_window >> step_offset);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= step_any;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && step_any) begin
      s1_stream <= step_stream;
      s1_final <= final_step;
      s1_lanes <= step_lanes;
    end
  end

  nma_clock_gate u_s1_gate (
    .clk        (clk),
    .enable     (advance && step_any),
    .test_enable(scan_en),
    .gated_clk  (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_aligned <= aligned;
  end

  // stage 2: split into pairs of lanes
  // Lane j starts at j*w. We reach it by shifts of 4w, 2w and w that lanes
  // share, which costs about half the area of one shifter per lane.
  assign s1_width_used = s1_stream ? s1_width : s0_width;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      quads[128*q +: 128] = 128'(s1_aligned >> (4 * q * int'(s1_width_used)));
    end
    for (int p = 0; p < PAIRS; p++) begin
      pairs[64*p +: 64] = 64'(quads[128*(p/2) +: 128] >> (2 * (p % 2) * int'(s1_width_used)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_valid) begin
      s2_stream <= s1_stream;
      s2_final <= s1_final;
      s2_lanes <= s1_lanes;
    end
  end

  nma_clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (advance && s1_valid),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_pairs <= pairs;
  end

  // stage 3: split the pairs and mask to the stream's width
  assign s2_width_used = s2_stream ? s1_width : s0_width;
  assign width_mask = 32'((33'd1 << s2_width_used) - 33'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      batch_valid <= 1'b0;
    end else if (advance) begin
      batch_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      batch_stream <= s2_stream;
      batch_final <= s2_final;
      batch_lanes <= s2_lanes;
    end
  end

  nma_clock_gate u_s3_gate (
    .clk        (clk),
    .enable     (advance && s2_valid),
    .test_enable(scan_en),
    .gated_clk  (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    for (int j = 0; j < LANES; j++) begin
      batch_values[32*j +: 32] <= 32'(s2_pairs[64*(j/2) +: 64] >> ((j % 2) * int'(s2_width_used))) & width_mask;
    end
  end

  // The last release pulse leaves in the cycle in which this rises.
  assign idle = rows_left == '0 && empty0 && empty1 && !phase && !s1_valid && !s2_valid && !batch_valid;

endmodule
