// Result writes towards the spine. A scan job writes the bit-vector words and
// an aggregate job the flushed records, both at consecutive addresses from
// res_addr, one per cycle while a write credit is held. We count every write
// until it is acknowledged so that job control knows when the job has landed.
module nma_write_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         kind,
  input  logic [31:0]  res_addr,
  input  logic [1:0]   res_rank,

  // scan result words
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [127:0] word_data,
  input  logic [15:0]  word_mask,
  input  logic         word_last,

  // aggregate records
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,

  // spine side
  input  logic         wr_credit,
  input  logic [2:0]   wack_count,
  output logic         wr_req_valid,
  output logic [1:0]   wr_req_rank,
  output logic [31:0]  wr_req_addr,
  output logic [127:0] wr_req_data,
  output logic [15:0]  wr_req_mask,

  output logic         last_word_taken,
  output logic         writes_settled
);

  localparam int CREDITS = 2;

  // A scan job of 2^25 - 1 rows writes up to 262,145 words.
  localparam int OUTSTANDING_BITS = 19;

  logic [1:0]                  credits;
  logic                        credit_held;
  logic                        issue;
  logic [31:0]                 next_addr;
  logic [OUTSTANDING_BITS-1:0] outstanding;

  assign credit_held = credits != '0;
  assign word_ready = !kind && credit_held;
  assign rec_ready = kind && credit_held;
  assign issue = (word_valid && word_ready) || (rec_valid && rec_ready);

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(CREDITS);
    end else begin
      credits <= credits + 2'(wr_credit) - 2'(issue);
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req_valid <= 1'b0;
    end else begin
      wr_req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    wr_req_rank <= res_rank;
    wr_req_addr <= next_addr;
    wr_req_data <= kind ? rec_data : word_data;
    wr_req_mask <= kind ? 16'hffff : word_mask;
  end

  // address of the next write
  always_ff @(posedge clk) begin
    if (start) begin
      next_addr <= res_addr;
    end else if (issue) begin
      next_addr <= next_addr + 32'd1;
    end
  end

  // writes in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      last_word_taken <= 1'b0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_BITS'(issue) - OUTSTANDING_BITS'(wack_count);
      if (start) begin
        last_word_taken <= 1'b0;
      end else if (word_valid && word_ready && word_last) begin
        last_word_taken <= 1'b1;
      end
    end
  end

  assign writes_settled = outstanding == '0;

endmodule
