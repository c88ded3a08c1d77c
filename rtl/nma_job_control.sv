// Core side of the start handshake with the ring node. After a reset,
// core_ready rises once the ring node has acknowledged seeing it low. When
// the synchronized start request is high while the engine is ready and idle,
// we copy the job registers through a gated clock, raise core_busy and give
// the units a one-cycle start. The job ends once every row is handed on, the aggregator has
// flushed (aggregate jobs only) and every write is acknowledged, and core_busy
// falls when start_req has also been seen low.
module nma_job_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ring node, ring_clk domain
  input  logic         job_kind,
  input  logic [24:0]  job_rows,
  // Bit 0 of a stream address is taken as 0, so it is not copied.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  job_s0_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   job_s0_width,
  input  logic [1:0]   job_s0_rank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  job_s1_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   job_s1_width,
  input  logic [1:0]   job_s1_rank,
  input  logic [31:0]  job_res_addr,
  input  logic [3:0]   job_res_byte,
  input  logic [1:0]   job_res_rank,
  input  logic [1:0]   job_pred_mode,
  input  logic [31:0]  job_lo,
  input  logic [31:0]  job_hi,
  input  logic [255:0] job_list,
  input  logic         start_req,
  input  logic         ready_ack,
  output logic         core_busy,
  output logic         core_ready,
  output logic [24:0]  result_qualified,
  output logic [9:0]   result_groups,
  output logic [24:0]  result_unplaced,

  // job fields for the units
  output logic         start,
  output logic         kind,
  output logic [24:0]  rows,
  output logic [31:1]  s0_addr,
  output logic [5:0]   s0_width,
  output logic [1:0]   s0_rank,
  output logic [31:1]  s1_addr,
  output logic [5:0]   s1_width,
  output logic [1:0]   s1_rank,
  output logic [31:0]  res_addr,
  output logic [3:0]   res_byte,
  output logic [1:0]   res_rank,
  output logic [1:0]   pred_mode,
  output logic [31:0]  pred_lo,
  output logic [31:0]  pred_hi,
  output logic [255:0] pred_list,

  // unit status
  input  logic         rows_done,
  input  logic [24:0]  qualified,
  output logic         flush,
  input  logic         flush_done,
  input  logic [9:0]   groups,
  input  logic [24:0]  unplaced,
  input  logic         last_word_taken,
  input  logic         writes_settled,
  output logic         job_done
);

  typedef enum logic [1:0] {
    PHASE_ROWS,
    PHASE_FLUSH,
    PHASE_ENDED
  } phase_t;

  logic   start_seen;
  logic   ack_seen;
  logic   load;
  logic   job_clk;
  phase_t phase;
  logic   rows_finished;
  logic   scan_written;
  logic   scan_end;
  logic   aggregate_end;
  logic   job_end;

  // start request crossing
  nma_sync #(
    .WIDTH(1)
  ) u_start_sync (
    .clk(clk),
    .d  (start_req),
    .q  (start_seen)
  );

  // The ring node samples core_ready on the slower ring_clk, so after a reset
  // core_ready stays low until the node answers that it has seen it low.
  nma_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .d  (ready_ack),
    .q  (ack_seen)
  );

  assign load = core_ready && !core_busy && start_seen;

  // job registers, copied once per job
  nma_clock_gate u_job_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  always_ff @(posedge job_clk) begin
    kind <= job_kind;
    rows <= job_rows;
    s0_addr <= job_s0_addr[31:1];
    s0_width <= job_s0_width;
    s0_rank <= job_s0_rank;
    s1_addr <= job_s1_addr[31:1];
    s1_width <= job_s1_width;
    s1_rank <= job_s1_rank;
    res_addr <= job_res_addr;
    res_byte <= job_res_byte;
    res_rank <= job_res_rank;
    pred_mode <= job_pred_mode;
    pred_lo <= job_lo;
    pred_hi <= job_hi;
    pred_list <= job_list;
  end

  // end of job
  // The units clear their status at start, so a level left from the last job
  // is still visible in the start cycle and must be ignored there.
  assign rows_finished = rows_done && !start;
  assign scan_written = last_word_taken || (rows == '0);
  assign scan_end = !kind && rows_finished && scan_written && writes_settled;
  assign aggregate_end = flush_done && writes_settled;
  assign job_end = core_busy && ((phase == PHASE_ROWS && scan_end) || (phase == PHASE_FLUSH && aggregate_end));

  // handshake and phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      core_busy <= 1'b0;
      phase <= PHASE_ROWS;
      start <= 1'b0;
      flush <= 1'b0;
      job_done <= 1'b0;
    end else begin
      start <= load;
      flush <= 1'b0;
      job_done <= job_end;

      if (!start_seen && ack_seen) begin
        core_ready <= 1'b1;
      end

      if (load) begin
        core_busy <= 1'b1;
        phase <= PHASE_ROWS;
      end else if (core_busy) begin
        case (phase)
          PHASE_ROWS: begin
            if (kind && rows_finished) begin
              flush <= 1'b1;
              phase <= PHASE_FLUSH;
            end else if (scan_end) begin
              phase <= PHASE_ENDED;
            end
          end
          PHASE_FLUSH: begin
            if (aggregate_end) begin
              phase <= PHASE_ENDED;
            end
          end
          default: begin
            if (!start_seen) begin
              core_busy <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // counts of the last finished job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_qualified <= '0;
      result_groups <= '0;
      result_unplaced <= '0;
    end else if (job_end) begin
      result_qualified <= qualified;
      result_groups <= kind ? groups : '0;
      result_unplaced <= kind ? unplaced : '0;
    end
  end

endmodule
