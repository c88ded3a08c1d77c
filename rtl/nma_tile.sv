// One job engine: ring node, job control, request generator, scan datapath,
// aggregator and write port. The spine ports are registered on both sides
// (input registers here, output registers in the request generator, write
// port and job control), and the ring ports belong to the ring node.
module nma_tile
  import nma_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        ring_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_rst_n,
  input  logic [1:0]                  tile_id,
  output logic                        rd_req_valid,
  output logic [1:0]                  rd_req_rank,
  output logic [31:0]                 rd_req_addr,
  output logic [6:0]                  rd_req_slot,
  input  logic                        rd_credit,
  output logic                        wr_req_valid,
  output logic [1:0]                  wr_req_rank,
  output logic [31:0]                 wr_req_addr,
  output logic [127:0]                wr_req_data,
  output logic [15:0]                 wr_req_mask,
  input  logic                        wr_credit,
  input  logic                        rsp_valid,
  input  logic [6:0]                  rsp_slot,
  input  logic [255:0]                rsp_data,
  input  logic [2:0]                  wack_count,
  output logic                        job_done,
  input  logic                        ring_in_valid,
  output logic                        ring_in_ready,
  input  logic                        ring_in_first,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_out_valid,
  input  logic                        ring_out_ready,
  output logic                        ring_out_first,
  output logic [15:0]                 ring_out_data,
  input  logic                        scan_en,
  // Chains are stitched after synthesis, so scan_in and test_mode have no
  // load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // input registers
  logic         rd_credit_q;
  logic         wr_credit_q;
  logic         rsp_valid_q;
  logic [6:0]   rsp_slot_q;
  logic [255:0] rsp_data_q;
  logic [2:0]   wack_count_q;

  // ring node and job control
  logic         job_kind;
  logic [24:0]  job_rows;
  logic [31:0]  job_s0_addr;
  logic [5:0]   job_s0_width;
  logic [1:0]   job_s0_rank;
  logic [31:0]  job_s1_addr;
  logic [5:0]   job_s1_width;
  logic [1:0]   job_s1_rank;
  logic [31:0]  job_res_addr;
  logic [3:0]   job_res_byte;
  logic [1:0]   job_res_rank;
  logic [1:0]   job_pred_mode;
  logic [31:0]  job_lo;
  logic [31:0]  job_hi;
  logic [255:0] job_list;
  logic         start_req;
  logic         core_busy;
  logic         core_ready;
  logic         ready_ack;
  logic [24:0]  result_qualified;
  logic [9:0]   result_groups;
  logic [24:0]  result_unplaced;

  // copied job fields
  logic         start;
  logic         kind;
  logic [24:0]  rows;
  logic [31:1]  s0_addr;
  logic [5:0]   s0_width;
  logic [1:0]   s0_rank;
  logic [31:1]  s1_addr;
  logic [5:0]   s1_width;
  logic [1:0]   s1_rank;
  logic [31:0]  res_addr;
  logic [3:0]   res_byte;
  logic [1:0]   res_rank;
  logic [1:0]   pred_mode;
  logic [31:0]  pred_lo;
  logic [31:0]  pred_hi;
  logic [255:0] pred_list;

  // datapath
  logic [1:0]   line_release;
  logic         word_valid;
  logic         word_ready;
  logic [127:0] word_data;
  logic [15:0]  word_mask;
  logic         word_last;
  logic [1:0]   row_valid;
  logic [63:0]  row_key;
  logic [63:0]  row_measure;
  logic         row_ready;
  logic         rows_done;
  logic [24:0]  qualified;
  logic         flush;
  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic         flush_done;
  logic [9:0]   groups;
  logic [24:0]  unplaced;
  logic         last_word_taken;
  logic         writes_settled;

  assign scan_out = '0;

  // spine inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_credit_q <= 1'b0;
      wr_credit_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      wack_count_q <= '0;
    end else begin
      rd_credit_q <= rd_credit;
      wr_credit_q <= wr_credit;
      rsp_valid_q <= rsp_valid;
      wack_count_q <= wack_count;
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_slot_q <= rsp_slot;
    rsp_data_q <= rsp_data;
  end

  nma_ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .tile_id         (tile_id),
    .in_valid        (ring_in_valid),
    .in_ready        (ring_in_ready),
    .in_first        (ring_in_first),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_ready       (ring_out_ready),
    .out_first       (ring_out_first),
    .out_data        (ring_out_data),
    .job_kind        (job_kind),
    .job_rows        (job_rows),
    .job_s0_addr     (job_s0_addr),
    .job_s0_width    (job_s0_width),
    .job_s0_rank     (job_s0_rank),
    .job_s1_addr     (job_s1_addr),
    .job_s1_width    (job_s1_width),
    .job_s1_rank     (job_s1_rank),
    .job_res_addr    (job_res_addr),
    .job_res_byte    (job_res_byte),
    .job_res_rank    (job_res_rank),
    .job_pred_mode   (job_pred_mode),
    .job_lo          (job_lo),
    .job_hi          (job_hi),
    .job_list        (job_list),
    .start_req       (start_req),
    .ready_ack       (ready_ack),
    .core_busy       (core_busy),
    .core_ready      (core_ready),
    .result_qualified(result_qualified),
    .result_groups   (result_groups),
    .result_unplaced (result_unplaced)
  );

  nma_job_control u_job_control (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .job_kind        (job_kind),
    .job_rows        (job_rows),
    .job_s0_addr     (job_s0_addr),
    .job_s0_width    (job_s0_width),
    .job_s0_rank     (job_s0_rank),
    .job_s1_addr     (job_s1_addr),
    .job_s1_width    (job_s1_width),
    .job_s1_rank     (job_s1_rank),
    .job_res_addr    (job_res_addr),
    .job_res_byte    (job_res_byte),
    .job_res_rank    (job_res_rank),
    .job_pred_mode   (job_pred_mode),
    .job_lo          (job_lo),
    .job_hi          (job_hi),
    .job_list        (job_list),
    .start_req       (start_req),
    .ready_ack       (ready_ack),
    .core_busy       (core_busy),
    .core_ready      (core_ready),
    .result_qualified(result_qualified),
    .result_groups   (result_groups),
    .result_unplaced (result_unplaced),
    .start           (start),
    .kind            (kind),
    .rows            (rows),
    .s0_addr         (s0_addr),
    .s0_width        (s0_width),
    .s0_rank         (s0_rank),
    .s1_addr         (s1_addr),
    .s1_width        (s1_width),
    .s1_rank         (s1_rank),
    .res_addr        (res_addr),
    .res_byte        (res_byte),
    .res_rank        (res_rank),
    .pred_mode       (pred_mode),
    .pred_lo         (pred_lo),
    .pred_hi         (pred_hi),
    .pred_list       (pred_list),
    .rows_done       (rows_done),
    .qualified       (qualified),
    .flush           (flush),
    .flush_done      (flush_done),
    .groups          (groups),
    .unplaced        (unplaced),
    .last_word_taken (last_word_taken),
    .writes_settled  (writes_settled),
    .job_done        (job_done)
  );

  nma_request_gen u_request_gen (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (start),
    .kind        (kind),
    .rows        (rows),
    .s0_addr     (s0_addr),
    .s0_width    (s0_width),
    .s0_rank     (s0_rank),
    .s1_addr     (s1_addr),
    .s1_width    (s1_width),
    .s1_rank     (s1_rank),
    .line_release(line_release),
    .rd_credit   (rd_credit_q),
    .rd_req_valid(rd_req_valid),
    .rd_req_rank (rd_req_rank),
    .rd_req_addr (rd_req_addr),
    .rd_req_slot (rd_req_slot)
  );

  nma_scan_path u_scan_path (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .kind       (kind),
    .rows       (rows),
    .s0_width   (s0_width),
    .s1_width   (s1_width),
    .res_byte   (res_byte),
    .pred_mode  (pred_mode),
    .pred_lo    (pred_lo),
    .pred_hi    (pred_hi),
    .pred_list  (pred_list),
    .fill_valid (rsp_valid_q),
    .fill_slot  (rsp_slot_q),
    .fill_data  (rsp_data_q),
    .line_release(line_release),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_mask  (word_mask),
    .word_last  (word_last),
    .row_valid  (row_valid),
    .row_key    (row_key),
    .row_measure(row_measure),
    .row_ready  (row_ready),
    .rows_done  (rows_done),
    .qualified  (qualified)
  );

  nma_aggregator u_aggregator (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .clear      (start),
    .row_valid  (row_valid),
    .row_key    (row_key),
    .row_measure(row_measure),
    .row_ready  (row_ready),
    .flush      (flush),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .flush_done (flush_done),
    .groups     (groups),
    .unplaced   (unplaced)
  );

  nma_write_port u_write_port (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start          (start),
    .kind           (kind),
    .res_addr       (res_addr),
    .res_rank       (res_rank),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_mask      (word_mask),
    .word_last      (word_last),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .wr_credit      (wr_credit_q),
    .wack_count     (wack_count_q),
    .wr_req_valid   (wr_req_valid),
    .wr_req_rank    (wr_req_rank),
    .wr_req_addr    (wr_req_addr),
    .wr_req_data    (wr_req_data),
    .wr_req_mask    (wr_req_mask),
    .last_word_taken(last_word_taken),
    .writes_settled (writes_settled)
  );

endmodule
