// Two-line window of one column stream, with its fetch and release counters.
// Lines enter from the line buffer's read port in stream order and leave from
// the low half when a step carries the bit offset past 256, or when the job's
// rows are exhausted. The fetch counters name the line that the window wants
// next, so the unpacker can read it a cycle ahead.
module nma_stream_window
  import nma_pkg::*;
#(
  parameter logic STREAM = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic                   kind,
  input  logic                   lines_valid,
  input  logic [22:0]            lines,

  input  logic                   step,
  input  logic [8:0]             step_bits,
  input  logic                   drain,
  output logic                   ready,
  output logic                   empty,
  output logic [2*LINE_BITS-1:0] window,
  output logic [7:0]             offset,

  input  logic                   data_valid,
  input  logic [LINE_BITS-1:0]   data,
  output logic                   accept,
  output logic [SLOT_BITS-1:0]   fetch_slot,
  output logic [SLOT_BITS-1:0]   fetch_slot_next,
  output logic                   fetch_more,
  output logic                   fetch_more_after,

  output logic                   release_pulse,
  output logic [SLOT_BITS-1:0]   release_slot
);

  localparam logic [SLOT_BITS-1:0] BASE = {STREAM, {(SLOT_BITS - 1){1'b0}}};

  logic                 low_valid;
  logic                 high_valid;
  logic [LINE_BITS-1:0] low_line;
  logic [LINE_BITS-1:0] high_line;
  logic [SLOT_BITS-1:0] low_slot;
  logic [22:0]          fetch_left;
  logic [8:0]           offset_sum;
  logic                 pop;
  logic                 low_load;
  logic                 high_load;
  logic                 low_clk;
  logic                 high_clk;

  // In an aggregate job each stream owns half of the slots, so the slot
  // counters wrap within that half.
  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot, input logic split);
    logic [SLOT_BITS-1:0] incremented;
    incremented = slot + 1'b1;
    next_slot = split ? {STREAM, incremented[SLOT_BITS-2:0]} : incremented;
  endfunction

  // step and refill
  // A final step adds a full batch even when fewer rows are left. The extra
  // pop that this may cause is harmless because the window drains next.
  // With no line left to fetch, the low line is the stream's last one, so a
  // step needs no high line.
  assign offset_sum = {1'b0, offset} + step_bits;
  assign pop = (step && offset_sum[8]) || (drain && low_valid);
  assign accept = data_valid && (!high_valid || pop);
  assign ready = low_valid && (high_valid || fetch_left == '0);
  assign empty = !low_valid;
  assign window = {high_line, low_line};

  assign low_load = pop || (accept && !low_valid);
  assign high_load = accept && (pop ? high_valid : low_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else if (pop) begin
      low_valid <= high_valid || accept;
      high_valid <= high_valid && accept;
    end else if (accept) begin
      low_valid <= 1'b1;
      high_valid <= low_valid;
    end
  end

  nma_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (low_load),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_line <= (pop && high_valid) ? high_line : data;
  end

  nma_clock_gate u_high_gate (
    .clk        (clk),
    .enable     (high_load),
    .test_enable(scan_en),
    .gated_clk  (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_line <= data;
  end

  // bit offset in the low line
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      offset <= '0;
    end else if (step) begin
      offset <= offset_sum[7:0];
    end
  end

  // fetch counters
  assign fetch_more = fetch_left != '0;
  assign fetch_more_after = fetch_left > 23'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_left <= '0;
    end else if (lines_valid) begin
      fetch_left <= lines;
    end else if (accept) begin
      fetch_left <= fetch_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_slot <= BASE;
      fetch_slot_next <= BASE + 1'b1;
    end else if (accept) begin
      fetch_slot <= fetch_slot_next;
      fetch_slot_next <= next_slot(fetch_slot_next, kind);
    end
  end

  // release of the low line
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      low_slot <= BASE;
      release_pulse <= 1'b0;
    end else begin
      release_pulse <= pop;
      if (pop) begin
        low_slot <= next_slot(low_slot, kind);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      release_slot <= low_slot;
    end
  end

endmodule
