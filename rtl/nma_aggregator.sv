// Group-by aggregator of the tile. Rows enter through the dispatch stages
// into one combining queue per bank, and each of the four banks keeps 128
// keys with their counts and 64-bit sums. After flush the queues and bank
// pipelines drain, then the banks are scanned one after the other and every
// valid entry leaves as a record through a one-entry buffer.
module nma_aggregator
  import nma_pkg::BANKS;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         clear,
  input  logic [1:0]   row_valid,
  input  logic [63:0]  row_key,
  input  logic [63:0]  row_measure,
  output logic         row_ready,
  input  logic         flush,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,
  output logic         flush_done,

  output logic [9:0]   groups,
  output logic [24:0]  unplaced
);

  localparam int QUEUE_DEPTH = 6;
  localparam int ROWS_BITS = 5;
  localparam int PART_BITS = 32 + ROWS_BITS;

  // dispatch
  logic [1:0]       compare_valid;
  logic [1:0][31:0] compare_key;
  logic [3:0]       compare_prior;
  logic             compare_load;
  logic [1:0]       update_valid;
  logic [1:0][31:0] update_key;
  logic [1:0][1:0]  update_rows;
  logic [1:0][32:0] update_sum;
  logic             update_apply;
  logic [BANKS-1:0] bank_space;
  logic             dispatch_idle;

  nma_agg_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_key      (row_key),
    .row_measure  (row_measure),
    .row_ready    (row_ready),
    .compare_valid(compare_valid),
    .compare_key  (compare_key),
    .compare_prior(compare_prior),
    .compare_load (compare_load),
    .update_valid (update_valid),
    .update_key   (update_key),
    .update_rows  (update_rows),
    .update_sum   (update_sum),
    .update_apply (update_apply),
    .bank_space   (bank_space),
    .idle         (dispatch_idle)
  );

  // queues and banks
  logic                 scanning;
  logic [BANKS-1:0]     scan_read;
  logic [BANKS-1:0]     scan_any;
  logic [127:0]         bank_record [BANKS];
  logic [BANKS-1:0]     queue_empty;
  logic [BANKS-1:0]     bank_idle;
  logic [BANKS-1:0]     placed;
  logic [ROWS_BITS-1:0] unplaced_rows [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                 head_valid;
    logic [31:0]          head_key;
    logic [ROWS_BITS-1:0] head_rows;
    logic [PART_BITS-1:0] head_sum;
    logic [6:0]           head_index;
    logic                 next_valid;
    logic [6:0]           next_index;
    logic                 pop;

    nma_agg_queue #(
      .BANK     (bank),
      .DEPTH    (QUEUE_DEPTH),
      .SLOT_BITS($clog2(QUEUE_DEPTH)),
      .ROWS_BITS(ROWS_BITS),
      .PART_BITS(PART_BITS)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .scan_en      (scan_en),
      .compare_valid(compare_valid),
      .compare_key  (compare_key),
      .compare_prior(compare_prior),
      .compare_load (compare_load),
      .update_valid (update_valid),
      .update_key   (update_key),
      .update_rows  (update_rows),
      .update_sum   (update_sum),
      .update_apply (update_apply),
      .space        (bank_space[bank]),
      .head_valid   (head_valid),
      .head_key     (head_key),
      .head_rows    (head_rows),
      .head_sum     (head_sum),
      .head_index   (head_index),
      .next_valid   (next_valid),
      .next_index   (next_index),
      .pop          (pop),
      .empty        (queue_empty[bank])
    );

    nma_agg_bank #(
      .ROWS_BITS(ROWS_BITS),
      .PART_BITS(PART_BITS)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .scan_en      (scan_en),
      .head_valid   (head_valid),
      .head_key     (head_key),
      .head_rows    (head_rows),
      .head_sum     (head_sum),
      .head_index   (head_index),
      .next_valid   (next_valid),
      .next_index   (next_index),
      .pop          (pop),
      .scanning     (scanning),
      .scan_read    (scan_read[bank]),
      .scan_any     (scan_any[bank]),
      .record       (bank_record[bank]),
      .placed       (placed[bank]),
      .unplaced_rows(unplaced_rows[bank]),
      .idle         (bank_idle[bank])
    );
  end

  // result counts
  logic [2:0] placed_total;
  logic [7:0] unplaced_total;

  always_comb begin
    placed_total = '0;
    unplaced_total = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      placed_total = placed_total + 3'(placed[bank]);
      unplaced_total = unplaced_total + 8'(unplaced_rows[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      groups <= '0;
      unplaced <= '0;
    end else begin
      groups <= groups + 10'(placed_total);
      unplaced <= unplaced + 25'(unplaced_total);
    end
  end

  // flush sequence
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_SCAN,
    FLUSH_DONE
  } flush_state_t;

  flush_state_t flush_state;
  logic         read_stage_valid;
  logic [1:0]   read_stage_bank;
  logic         data_stage_valid;
  logic [1:0]   data_stage_bank;
  logic         record_full;
  logic         record_take;
  logic         scan_finished;
  logic [1:0]   scan_bank;

  assign scanning = flush_state == FLUSH_SCAN;
  assign record_take = rec_valid & rec_ready;

  always_comb begin
    scan_bank = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (scan_any[bank]) begin
        scan_bank = 2'(bank);
      end
    end
  end

  // One read is in flight at a time, so the record buffer always has room.
  assign scan_read = (scanning & !read_stage_valid & !data_stage_valid & !record_full & (|scan_any)) ? (BANKS'(1) << scan_bank) : '0;
  assign scan_finished = scanning & !(|scan_any) & !read_stage_valid & !data_stage_valid & (!record_full | record_take);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      flush_state <= FLUSH_IDLE;
      read_stage_valid <= 1'b0;
      data_stage_valid <= 1'b0;
      record_full <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (dispatch_idle & (&queue_empty) & (&bank_idle)) begin
            flush_state <= FLUSH_SCAN;
          end
        end
        FLUSH_SCAN: begin
          if (scan_finished) begin
            flush_state <= FLUSH_DONE;
          end
        end
        default: begin
        end
      endcase

      read_stage_valid <= |scan_read;
      data_stage_valid <= read_stage_valid;
      record_full <= data_stage_valid | (record_full & !record_take);
    end
  end

  always_ff @(posedge clk) begin
    read_stage_bank <= scan_bank;
    data_stage_bank <= read_stage_bank;
  end

  assign flush_done = flush_state == FLUSH_DONE;

  // record buffer
  logic record_clk;

  nma_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (data_stage_valid),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_data <= bank_record[data_stage_bank];
  end

  assign rec_valid = record_full;

endmodule
