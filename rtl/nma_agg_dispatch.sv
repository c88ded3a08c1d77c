// Input stages of the aggregator. Rows are taken into a dispatch stage behind
// a one-pair skid register, so that row_ready comes from a flop. In the
// dispatch stage two rows with the same key are combined, the queues compare
// both keys with their waiting entries, and the pair moves on as up to two
// updates with distinct keys. The updates are placed when every queue that
// receives one has a free slot for it.
module nma_agg_dispatch (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 scan_en,

  input  logic [1:0]           row_valid,
  input  logic [1:0][31:0]     row_key,
  input  logic [1:0][31:0]     row_measure,
  output logic                 row_ready,

  // dispatch stage
  output logic [1:0]           compare_valid,
  output logic [1:0][31:0]     compare_key,
  output logic [3:0]           compare_prior,
  output logic                 compare_load,

  // updates
  output logic [1:0]           update_valid,
  output logic [1:0][31:0]     update_key,
  output logic [1:0][1:0]      update_rows,
  output logic [1:0][32:0]     update_sum,
  output logic                 update_apply,
  input  logic [3:0]           bank_space,

  output logic                 idle
);

  logic                  ready_q;
  logic [1:0]            skid_valid;
  logic [1:0][31:0]      skid_key;
  logic [1:0][31:0]      skid_measure;
  logic [1:0]            stage_valid;
  logic [1:0][31:0]      stage_key;
  logic [1:0][31:0]      stage_measure;

  // Rows offered in the cycle of clear are refused rather than lost.
  assign row_ready = ready_q & !clear;

  // handshakes
  logic taken;
  logic skid_busy;
  logic stage_busy;
  logic update_busy;
  logic stage_free;
  logic stage_fill;
  logic skid_fill;
  logic pair;

  assign taken = row_ready & (|row_valid);
  assign skid_busy = |skid_valid;
  assign stage_busy = |stage_valid;
  assign update_busy = |update_valid;
  assign update_apply = update_busy & (&bank_space);
  assign compare_load = stage_busy & (!update_busy | update_apply);
  assign stage_free = !stage_busy | compare_load;
  assign stage_fill = stage_free & (skid_busy | taken);
  assign skid_fill = !stage_free & taken;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ready_q <= 1'b1;
      skid_valid <= '0;
      stage_valid <= '0;
      update_valid <= '0;
    end else begin
      if (stage_free) begin
        stage_valid <= skid_busy ? skid_valid : (taken ? row_valid : 2'b00);
        skid_valid <= 2'b00;
        ready_q <= 1'b1;
      end else if (skid_fill) begin
        skid_valid <= row_valid;
        ready_q <= 1'b0;
      end

      if (compare_load) begin
        update_valid <= {stage_valid[1] & !pair, stage_valid[0]};
      end else if (update_apply) begin
        update_valid <= 2'b00;
      end
    end
  end

  // skid and dispatch registers
  logic skid_clk;
  logic stage_clk;
  logic update_clk;

  nma_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_fill),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_key <= row_key;
    skid_measure <= row_measure;
  end

  nma_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_fill),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_key <= skid_busy ? skid_key : row_key;
    stage_measure <= skid_busy ? skid_measure : row_measure;
  end

  // pair combine and compares
  assign pair = (&stage_valid) & (stage_key[0] == stage_key[1]);
  assign compare_valid = stage_valid;
  assign compare_key = stage_key;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int update = 0; update < 2; update++) begin
        compare_prior[2*row+update] = stage_valid[row] & update_valid[update] & (stage_key[row] == update_key[update]);
      end
    end
  end

  nma_clock_gate u_update_gate (
    .clk        (clk),
    .enable     (compare_load),
    .test_enable(scan_en),
    .gated_clk  (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_key <= stage_key;
    update_rows[0] <= pair ? 2'd2 : 2'd1;
    update_rows[1] <= 2'd1;
    update_sum[0] <= pair ? 33'(stage_measure[0]) + 33'(stage_measure[1]) : 33'(stage_measure[0]);
    update_sum[1] <= 33'(stage_measure[1]);
  end

  assign idle = !skid_busy & !stage_busy & !update_busy;

endmodule
