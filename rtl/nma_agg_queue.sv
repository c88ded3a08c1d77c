// Queue of updates in front of one bank. A waiting entry holds one key with
// the rows and measure sum gathered for it so far, and an update whose key
// already waits is added into that entry instead of taking a slot. The key
// compares run a cycle early on the rows in the dispatch stage, so the merge
// cycle only selects, adds and writes back, through one adder per update. The
// head entry is being read by the bank and is never a merge target.
module nma_agg_queue #(
  parameter int BANK = 0,
  parameter int DEPTH = 6,
  parameter int SLOT_BITS = 3,
  parameter int ROWS_BITS = 5,
  parameter int PART_BITS = 37
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 scan_en,

  // rows in the dispatch stage
  input  logic [1:0]           compare_valid,
  input  logic [1:0][31:0]     compare_key,
  input  logic [3:0]           compare_prior,
  input  logic                 compare_load,

  // updates being placed
  input  logic [1:0]           update_valid,
  input  logic [1:0][31:0]     update_key,
  input  logic [1:0][1:0]      update_rows,
  input  logic [1:0][32:0]     update_sum,
  input  logic                 update_apply,
  output logic                 space,

  // head entry and the one behind it
  output logic                 head_valid,
  output logic [31:0]          head_key,
  output logic [ROWS_BITS-1:0] head_rows,
  output logic [PART_BITS-1:0] head_sum,
  output logic [6:0]           head_index,
  output logic                 next_valid,
  output logic [6:0]           next_index,
  input  logic                 pop,
  output logic                 empty
);

  localparam logic [ROWS_BITS-1:0] OPEN_LIMIT = ROWS_BITS'(2 ** ROWS_BITS - 2);

  function automatic logic [SLOT_BITS-1:0] following(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  function automatic logic [6:0] home_index(input logic [31:2] key);
    return key[8:2] ^ key[15:9] ^ key[22:16] ^ key[29:23] ^ {5'b0, key[31:30]};
  endfunction

  logic [DEPTH-1:0]     slot_valid;
  logic [DEPTH-1:0]     slot_open;
  logic [31:0]          slot_key  [DEPTH];
  logic [ROWS_BITS-1:0] slot_rows [DEPTH];
  logic [PART_BITS-1:0] slot_sum  [DEPTH];
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS:0]   occupancy;
  logic [DEPTH-1:0]     eligible;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      eligible[slot] = slot_valid[slot] & slot_open[slot] & (SLOT_BITS'(slot) != head);
    end
  end

  // early compares
  // Only eligible slots are compared, so at most one slot matches a key.
  logic [1:0]                compare_here;
  logic [1:0][DEPTH-1:0]     compare_match;
  logic [1:0][DEPTH-1:0]     early_match;
  logic [3:0]                prior_equal;
  logic [1:0][SLOT_BITS-1:0] prior_slot;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      compare_here[row] = compare_valid[row] & (compare_key[row][1:0] == 2'(BANK));
      for (int slot = 0; slot < DEPTH; slot++) begin
        compare_match[row][slot] = compare_here[row] & eligible[slot] & (slot_key[slot] == compare_key[row]);
      end
    end
  end

  // A row with the key of an update placed in the same cycle follows that
  // update to its slot through prior_equal and prior_slot.
  always_ff @(posedge clk) begin
    if (compare_load) begin
      early_match <= compare_match;
      prior_equal <= compare_prior;
    end
  end

  // merge or allocate
  logic [1:0]                update_here;
  logic [1:0][DEPTH-1:0]     target;
  logic [1:0][DEPTH-1:0]     merge;
  logic [1:0]                hit;
  logic [1:0]                allocate;
  logic [1:0][SLOT_BITS-1:0] allocate_slot;
  logic [1:0][SLOT_BITS-1:0] landing;
  logic [SLOT_BITS:0]        needed;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      update_here[row] = update_valid[row] & (update_key[row][1:0] == 2'(BANK));
      for (int slot = 0; slot < DEPTH; slot++) begin
        target[row][slot] = early_match[row][slot]
                          | (prior_equal[2*row] & (prior_slot[0] == SLOT_BITS'(slot)))
                          | (prior_equal[2*row+1] & (prior_slot[1] == SLOT_BITS'(slot)));
        merge[row][slot] = update_here[row] & eligible[slot] & target[row][slot];
      end
      hit[row] = |merge[row];
      allocate[row] = update_here[row] & !hit[row];
    end

    allocate_slot[0] = tail;
    allocate_slot[1] = allocate[0] ? following(tail) : tail;

    for (int row = 0; row < 2; row++) begin
      landing[row] = allocate_slot[row];
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (merge[row][slot]) begin
          landing[row] = SLOT_BITS'(slot);
        end
      end
    end

    needed = (SLOT_BITS+1)'(allocate[0]) + (SLOT_BITS+1)'(allocate[1]);
  end

  assign space = ((SLOT_BITS+1)'(DEPTH) - occupancy) >= needed;
  assign empty = occupancy == '0;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (update_apply & update_here[row]) begin
        prior_slot[row] <= landing[row];
      end
    end
  end

  // merge adders
  // A new entry goes through the adder too, with an operand of zero, so each
  // slot only chooses between the two adder results.
  logic [1:0][ROWS_BITS-1:0] target_rows;
  logic [1:0][PART_BITS-1:0] target_sum;
  logic [1:0][ROWS_BITS-1:0] merged_rows;
  logic [1:0][PART_BITS-1:0] merged_sum;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      target_rows[row] = '0;
      target_sum[row] = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        target_rows[row] = target_rows[row] | (slot_rows[slot] & {ROWS_BITS{merge[row][slot]}});
        target_sum[row] = target_sum[row] | (slot_sum[slot] & {PART_BITS{merge[row][slot]}});
      end
      merged_rows[row] = target_rows[row] + ROWS_BITS'(update_rows[row]);
      merged_sum[row] = target_sum[row] + PART_BITS'(update_sum[row]);
    end
  end

  // slots
  logic [DEPTH-1:0] fill_first;
  logic [DEPTH-1:0] fill_second;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                 key_clk;
    logic                 data_clk;
    logic                 grow_first;
    logic                 grow_second;
    logic                 from_second;
    logic [31:0]          key_q;
    logic [ROWS_BITS-1:0] rows_q;
    logic [PART_BITS-1:0] sum_q;
    logic                 open_q;
    logic [ROWS_BITS-1:0] rows_next;
    logic [PART_BITS-1:0] sum_next;

    assign fill_first[slot] = update_apply & allocate[0] & (allocate_slot[0] == SLOT_BITS'(slot));
    assign fill_second[slot] = update_apply & allocate[1] & (allocate_slot[1] == SLOT_BITS'(slot));
    assign grow_first = update_apply & merge[0][slot];
    assign grow_second = update_apply & merge[1][slot];

    assign from_second = grow_second | fill_second[slot];
    assign rows_next = from_second ? merged_rows[1] : merged_rows[0];
    assign sum_next = from_second ? merged_sum[1] : merged_sum[0];

    nma_clock_gate u_key_gate (
      .clk        (clk),
      .enable     (fill_first[slot] | fill_second[slot]),
      .test_enable(scan_en),
      .gated_clk  (key_clk)
    );

    nma_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (fill_first[slot] | fill_second[slot] | grow_first | grow_second),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= fill_second[slot] ? update_key[1] : update_key[0];
    end

    always_ff @(posedge data_clk) begin
      rows_q <= rows_next;
      sum_q <= sum_next;
      open_q <= rows_next < OPEN_LIMIT;
    end

    assign slot_key[slot] = key_q;
    assign slot_rows[slot] = rows_q;
    assign slot_sum[slot] = sum_q;
    assign slot_open[slot] = open_q;
  end

  // pointers
  logic [SLOT_BITS:0]   added;
  logic [SLOT_BITS-1:0] behind_head;

  assign added = update_apply ? needed : '0;
  assign behind_head = following(head);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_valid <= '0;
      head <= '0;
      tail <= '0;
      occupancy <= '0;
    end else begin
      slot_valid <= (slot_valid | fill_first | fill_second) & ~(DEPTH'(pop) << head);
      if (pop) begin
        head <= behind_head;
      end
      if (added == (SLOT_BITS+1)'(2)) begin
        tail <= following(following(tail));
      end else if (added == (SLOT_BITS+1)'(1)) begin
        tail <= following(tail);
      end
      occupancy <= occupancy + added - (SLOT_BITS+1)'(pop);
    end
  end

  assign head_valid = slot_valid[head];
  assign head_key = slot_key[head];
  assign head_rows = slot_rows[head];
  assign head_sum = slot_sum[head];
  assign head_index = home_index(slot_key[head][31:2]);
  assign next_valid = slot_valid[behind_head];
  assign next_index = home_index(slot_key[behind_head][31:2]);

endmodule
