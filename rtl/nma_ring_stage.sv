// One ring position: a small word FIFO with registered ready that applies the
// framing rule and answers the messages addressed to its node. We decide a
// read at its header, take a 32-bit snapshot there and substitute it into the
// two data words as they enter. A write header addressed to us is held in the
// FIFO until the last data word has entered, because the refusal of a ROWS
// write depends on the upper half of the value.
module nma_ring_stage #(
  parameter bit ADDRESSABLE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  node_id,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic [15:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic [15:0] out_data,

  // register access of the owner
  output logic [4:0]  read_index,
  input  logic [31:0] read_value,
  input  logic        read_refused,
  output logic        write_strobe,
  output logic [4:0]  write_index,
  output logic [31:0] write_value,
  input  logic        write_refused
);

  import nma_pkg::HDR_READ;
  import nma_pkg::HDR_DONE;
  import nma_pkg::HDR_REFUSED;

  // The held header and its two data words must fit behind each other.
  localparam int DEPTH = ADDRESSABLE ? 3 : 2;
  localparam int FILL_BITS = $clog2(DEPTH + 1);

  logic [16:0]          entry [DEPTH];
  logic [DEPTH-1:0]     entry_hold;
  logic [FILL_BITS-1:0] count;
  logic [16:0]          entry_next [DEPTH];
  logic [DEPTH-1:0]     hold_next;

  logic [1:0]  position;
  logic        mine;
  logic        reading;
  logic [4:0]  index;
  logic [31:0] store;

  logic                 accept;
  logic                 addressed;
  logic                 continuing;
  logic                 last_word;
  logic                 push;
  logic                 pop;
  logic                 release_hold;
  logic                 hold_new;
  logic [15:0]          word;
  logic [FILL_BITS-1:0] count_next;
  logic [FILL_BITS-1:0] write_slot;

  // message decode
  assign accept = in_valid && in_ready;
  assign addressed = ADDRESSABLE && (in_data[12:10] == node_id);
  assign continuing = !in_first && (position != 2'd0);
  assign last_word = !in_first && (position == 2'd2);

  assign read_index = in_data[9:5];
  assign write_index = index;
  assign write_value = {in_data, store[15:0]};
  assign write_strobe = accept && last_word && mine && !reading;

  // word as it leaves this node
  always_comb begin
    word = in_data;
    hold_new = 1'b0;
    if (in_first && addressed) begin
      word[HDR_DONE] = 1'b1;
      word[HDR_REFUSED] = in_data[HDR_READ] && read_refused;
      hold_new = !in_data[HDR_READ];
    end else if (continuing && mine && reading) begin
      word = (position == 2'd1) ? store[15:0] : store[31:16];
    end
  end

  // A new header also lets go of a held header whose message was cut short.
  assign release_hold = write_strobe || (accept && in_first);

  // framing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd0;
      mine <= 1'b0;
      reading <= 1'b0;
    end else if (accept) begin
      if (in_first) begin
        position <= 2'd1;
        mine <= addressed;
        reading <= in_data[HDR_READ];
      end else if (position == 2'd1) begin
        position <= 2'd2;
      end else begin
        position <= 2'd0;
      end
    end
  end

  // header index and value store
  always_ff @(posedge clk) begin
    if (accept && in_first) begin
      index <= in_data[9:5];
    end
    if (accept && in_first && addressed && in_data[HDR_READ]) begin
      store <= read_value;
    end else if (accept && !in_first && position == 2'd1 && mine && !reading) begin
      store[15:0] <= in_data;
    end
  end

  // word FIFO
  assign out_valid = (count != '0) && !entry_hold[0];
  assign out_first = entry[0][16];
  assign out_data = entry[0][15:0];

  assign pop = out_valid && out_ready;
  assign push = accept && (in_first || continuing);
  assign write_slot = pop ? count - 1'b1 : count;
  assign count_next = count + FILL_BITS'(push) - FILL_BITS'(pop);

  // shift on pop, then release, then write the new word behind the others
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = entry[i];
      hold_next[i] = entry_hold[i];
      if (pop) begin
        entry_next[i] = (i + 1 < DEPTH) ? entry[(i + 1) % DEPTH] : entry[i];
        hold_next[i] = (i + 1 < DEPTH) ? entry_hold[(i + 1) % DEPTH] : 1'b0;
      end
      if (release_hold && hold_next[i]) begin
        hold_next[i] = 1'b0;
        if (write_strobe) begin
          entry_next[i][HDR_REFUSED] = write_refused;
        end
      end
      if (push && write_slot == FILL_BITS'(i)) begin
        entry_next[i] = {in_first, word};
        hold_next[i] = hold_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= entry_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      entry_hold <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      entry_hold <= hold_next;
      in_ready <= count_next != FILL_BITS'(DEPTH);
    end
  end

endmodule
