// One bank of the group table: 128 entries in a key/count/link macro and a
// sum macro, with the valid bits in flops. The queue head is read at its home
// index, compared, forwarded and added in the next cycle, and written in the
// cycle after, so a new update can enter every cycle. A key found further
// down its chain costs a re-read per link, and a new key appended to a chain
// writes the predecessor's link first and its own entry one cycle later.
module nma_agg_bank #(
  parameter int ROWS_BITS = 5,
  parameter int PART_BITS = 37
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 scan_en,

  // queue head
  input  logic                 head_valid,
  input  logic [31:0]          head_key,
  input  logic [ROWS_BITS-1:0] head_rows,
  input  logic [PART_BITS-1:0] head_sum,
  input  logic [6:0]           head_index,
  input  logic                 next_valid,
  input  logic [6:0]           next_index,
  output logic                 pop,

  // flush
  input  logic                 scanning,
  input  logic                 scan_read,
  output logic                 scan_any,
  output logic [127:0]         record,

  output logic                 placed,
  output logic [ROWS_BITS-1:0] unplaced_rows,
  output logic                 idle
);

  typedef enum logic [1:0] {
    EVALUATE,
    REREAD,
    LINK
  } compare_state_t;

  logic [127:0]         entry_valid;

  logic                 read_active;
  logic                 read_head;
  logic [6:0]           read_index;
  logic [63:0]          key_word;
  logic [63:0]          sum_word;

  logic                 compare_valid;
  compare_state_t       compare_state;
  logic [31:0]          compare_key;
  logic [ROWS_BITS-1:0] compare_rows;
  logic [PART_BITS-1:0] compare_sum;
  logic [6:0]           compare_index;

  logic                 write_key_enable;
  logic                 write_sum_enable;
  logic [6:0]           write_index;
  logic [63:0]          write_key_data;
  logic [63:0]          write_sum_data;

  logic [63:0]          prior_key_data;
  logic [63:0]          prior_sum_data;

  logic                 key_recent;
  logic                 key_older;
  logic                 sum_recent;
  logic                 sum_older;

  // macros
  nma_sram_1r1w_128x64 u_key_memory (
    .clk         (clk),
    .read_enable (read_active),
    .read_addr   (read_index),
    .read_data   (key_word),
    .write_enable(write_key_enable),
    .write_addr  (write_index),
    .write_data  (write_key_data)
  );

  nma_sram_1r1w_128x64 u_sum_memory (
    .clk         (clk),
    .read_enable (read_active),
    .read_addr   (read_index),
    .read_data   (sum_word),
    .write_enable(write_sum_enable),
    .write_addr  (write_index),
    .write_data  (write_sum_data)
  );

  // free entry and flush search
  logic       search_found;
  logic [6:0] search_index;

  nma_agg_search #(
    .WIDTH     (128),
    .INDEX_BITS(7)
  ) u_search (
    .bits (scanning ? entry_valid : ~entry_valid),
    .found(search_found),
    .index(search_index)
  );

  assign scan_any = scanning & search_found;

  // forwarded entry
  logic [63:0] entry_word;
  logic [63:0] entry_total;

  always_comb begin
    if (key_recent) begin
      entry_word = write_key_data;
    end else if (key_older) begin
      entry_word = prior_key_data;
    end else begin
      entry_word = key_word;
    end

    if (sum_recent) begin
      entry_total = write_sum_data;
    end else if (sum_older) begin
      entry_total = prior_sum_data;
    end else begin
      entry_total = sum_word;
    end
  end

  // compare
  logic [31:0] entry_key;
  logic [24:0] entry_count;
  logic [6:0]  entry_link;
  logic        entry_used;
  logic        evaluating;
  logic        rereading;
  logic        linking;
  logic        key_match;
  logic        chain_end;
  logic        hit;
  logic        fresh;
  logic        walk;
  logic        append;
  logic        overflow;
  logic        hold;

  assign entry_key = entry_word[31:0];
  assign entry_count = entry_word[56:32];
  assign entry_link = entry_word[63:57];
  assign entry_used = entry_valid[compare_index];

  assign evaluating = compare_valid & (compare_state == EVALUATE);
  assign rereading = compare_valid & (compare_state == REREAD);
  assign linking = compare_valid & (compare_state == LINK);
  assign key_match = entry_key == compare_key;
  assign chain_end = entry_link == compare_index;

  assign hit = evaluating & entry_used & key_match;
  assign fresh = evaluating & !entry_used;
  assign walk = evaluating & entry_used & !key_match & !chain_end;
  assign append = evaluating & entry_used & !key_match & chain_end & search_found;
  assign overflow = evaluating & entry_used & !key_match & chain_end & !search_found;

  // The head moves into the compare stage once its read has been done and
  // the stage is free in the next cycle.
  assign hold = walk | append | rereading;
  assign pop = read_head & !hold;

  // next compare index
  logic [6:0] compare_index_next;
  logic       write_key_next;
  logic       write_sum_next;

  assign compare_index_next = walk ? entry_link : append ? search_index : pop ? read_index : compare_index;
  assign write_key_next = hit | fresh | append | linking;
  assign write_sum_next = hit | fresh | linking;

  // control
  logic [6:0] valid_index;

  assign valid_index = fresh ? compare_index : search_index;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      read_active <= 1'b0;
      read_head <= 1'b0;
      compare_valid <= 1'b0;
      compare_state <= EVALUATE;
      write_key_enable <= 1'b0;
      write_sum_enable <= 1'b0;
      key_recent <= 1'b0;
      key_older <= 1'b0;
      sum_recent <= 1'b0;
      sum_older <= 1'b0;
      placed <= 1'b0;
      unplaced_rows <= '0;
    end else begin
      if (fresh | append | scan_read) begin
        entry_valid[valid_index] <= !scan_read;
      end

      read_head <= !scan_read & !walk & (pop ? next_valid : head_valid);
      read_active <= scan_read | walk | (pop ? next_valid : head_valid);

      compare_valid <= hold | pop;
      if (walk) begin
        compare_state <= REREAD;
      end else if (append) begin
        compare_state <= LINK;
      end else begin
        compare_state <= EVALUATE;
      end

      // An evaluation in the next cycle reads at read_index, whether it takes
      // the head or follows a link, so the forwarding flags compare against
      // it. That keeps the macro data off their path.
      write_key_enable <= write_key_next;
      write_sum_enable <= write_sum_next;
      key_recent <= write_key_next & (compare_index == read_index);
      sum_recent <= write_sum_next & (compare_index == read_index);
      key_older <= write_key_enable & (write_index == read_index);
      sum_older <= write_sum_enable & (write_index == read_index);

      placed <= fresh | append;
      unplaced_rows <= overflow ? compare_rows : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read) begin
      read_index <= search_index;
    end else if (walk) begin
      read_index <= entry_link;
    end else if (pop) begin
      read_index <= next_index;
    end else begin
      read_index <= head_index;
    end
    compare_index <= compare_index_next;
  end

  // compare stage
  logic compare_clk;

  nma_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_key <= head_key;
    compare_rows <= head_rows;
    compare_sum <= head_sum;
  end

  // write stage
  logic [63:0] insert_word;
  logic [63:0] update_word;
  logic [63:0] relink_word;

  assign insert_word = {compare_index, 25'(compare_rows), compare_key};
  assign update_word = {entry_link, entry_count + 25'(compare_rows), compare_key};
  assign relink_word = {search_index, entry_count, entry_key};

  always_ff @(posedge clk) begin
    write_index <= compare_index;
  end

  logic write_key_clk;
  logic write_sum_clk;
  logic prior_key_clk;
  logic prior_sum_clk;

  nma_clock_gate u_write_key_gate (
    .clk        (clk),
    .enable     (write_key_next),
    .test_enable(scan_en),
    .gated_clk  (write_key_clk)
  );

  nma_clock_gate u_write_sum_gate (
    .clk        (clk),
    .enable     (write_sum_next),
    .test_enable(scan_en),
    .gated_clk  (write_sum_clk)
  );

  always_ff @(posedge write_key_clk) begin
    if (hit) begin
      write_key_data <= update_word;
    end else begin
      write_key_data <= append ? relink_word : insert_word;
    end
  end

  always_ff @(posedge write_sum_clk) begin
    if (hit) begin
      write_sum_data <= entry_total + 64'(compare_sum);
    end else begin
      write_sum_data <= 64'(compare_sum);
    end
  end

  nma_clock_gate u_prior_key_gate (
    .clk        (clk),
    .enable     (write_key_enable),
    .test_enable(scan_en),
    .gated_clk  (prior_key_clk)
  );

  nma_clock_gate u_prior_sum_gate (
    .clk        (clk),
    .enable     (write_sum_enable),
    .test_enable(scan_en),
    .gated_clk  (prior_sum_clk)
  );

  always_ff @(posedge prior_key_clk) begin
    prior_key_data <= write_key_data;
  end

  always_ff @(posedge prior_sum_clk) begin
    prior_sum_data <= write_sum_data;
  end

  assign record = {sum_word, 7'b0, key_word[56:0]};
  assign idle = !read_head & !compare_valid & !write_key_enable & !write_sum_enable & !placed & (unplaced_rows == '0);

endmodule
