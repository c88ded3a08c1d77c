// Line reads for the job's streams, at most one a cycle. After start we size
// each stream by shift and add (ceil(rows * width / 256) lines), then issue
// reads while a read credit and a free slot in the stream's slot range are
// held. With two streams the next read goes to the stream whose next line
// starts at the lower row, which keeps key and measure lines level and avoids
// filling one stream's slots while the datapath waits for the other.
module nma_request_gen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        kind,
  input  logic [24:0] rows,
  input  logic [31:1] s0_addr,
  input  logic [5:0]  s0_width,
  input  logic [1:0]  s0_rank,
  input  logic [31:1] s1_addr,
  input  logic [5:0]  s1_width,
  input  logic [1:0]  s1_rank,

  input  logic [1:0]  line_release,
  input  logic        rd_credit,
  output logic        rd_req_valid,
  output logic [1:0]  rd_req_rank,
  output logic [31:0] rd_req_addr,
  output logic [6:0]  rd_req_slot
);

  localparam int CREDITS = 8;

  // The start rows of the two streams are compared as L0 * w1 against
  // L1 * w0, which needs 28 bits for L below 2^23 and w up to 32; one more
  // holds the sign of their difference.
  localparam int ORDER_BITS = 29;
  localparam logic [ORDER_BITS-1:0] ORDER_START = '1;

  // sizing
  logic                  sizing;
  logic [30:0]           multiplicand;
  logic [5:0]            multiplier0;
  logic [5:0]            multiplier1;
  logic [30:0]           total0;
  logic [30:0]           total1;
  logic                  sized;

  // stream state
  logic                  wanted0;
  logic                  wanted1;
  logic [22:0]           remaining0;
  logic [22:0]           remaining1;
  logic [31:0]           addr0;
  logic [31:0]           addr1;
  logic [6:0]            line0;
  logic [6:0]            line1;
  logic [7:0]            in_use0;
  logic [7:0]            in_use1;
  logic [ORDER_BITS-1:0] order;

  // selection
  logic [3:0]            credits;
  logic                  stream0_lower;
  logic                  pick1;
  logic                  slot_free0;
  logic                  slot_free1;
  logic                  issue;
  logic                  issue0;
  logic                  issue1;
  logic [6:0]            slot0;
  logic [6:0]            slot1;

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

  assign sized = multiplier0 == '0 && multiplier1 == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sizing <= 1'b0;
    end else if (start) begin
      sizing <= 1'b1;
    end else if (sized) begin
      sizing <= 1'b0;
    end
  end

  // choice of stream
  assign stream0_lower = order[ORDER_BITS-1];
  assign pick1 = wanted1 && !(wanted0 && stream0_lower);
  assign slot_free0 = kind ? in_use0 < 8'd64 : in_use0 < 8'd128;
  assign slot_free1 = in_use1 < 8'd64;
  assign issue = credits != '0 && (pick1 ? slot_free1 : wanted0 && slot_free0);
  assign issue0 = issue && !pick1;
  assign issue1 = issue && pick1;

  assign slot0 = kind ? {1'b0, line0[5:0]} : line0;
  assign slot1 = {1'b1, line1[5:0]};

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
    end else begin
      rd_req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    rd_req_rank <= pick1 ? s1_rank : s0_rank;
    rd_req_addr <= pick1 ? addr1 : addr0;
    rd_req_slot <= pick1 ? slot1 : slot0;
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(CREDITS);
    end else begin
      credits <= credits + 4'(rd_credit) - 4'(issue);
    end
  end

  // lines still to read
  // wanted0 and wanted1 are kept in flops, so the choice of stream does not
  // wait for a 23-bit zero test.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wanted0 <= 1'b0;
      wanted1 <= 1'b0;
    end else if (start) begin
      wanted0 <= 1'b0;
      wanted1 <= 1'b0;
    end else if (sizing && sized) begin
      wanted0 <= total0[30:8] != '0;
      wanted1 <= total1[30:8] != '0;
    end else if (issue0) begin
      wanted0 <= remaining0 != 23'd1;
    end else if (issue1) begin
      wanted1 <= remaining1 != 23'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sizing) begin
      remaining0 <= total0[30:8];
      remaining1 <= total1[30:8];
    end else if (issue0) begin
      remaining0 <= remaining0 - 23'd1;
    end else if (issue1) begin
      remaining1 <= remaining1 - 23'd1;
    end
  end

  // slots held by each stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use0 <= '0;
      in_use1 <= '0;
    end else if (start) begin
      in_use0 <= '0;
      in_use1 <= '0;
    end else begin
      if (issue0 && !line_release[0]) begin
        in_use0 <= in_use0 + 8'd1;
      end else if (!issue0 && line_release[0]) begin
        in_use0 <= in_use0 - 8'd1;
      end
      if (issue1 && !line_release[1]) begin
        in_use1 <= in_use1 + 8'd1;
      end else if (!issue1 && line_release[1]) begin
        in_use1 <= in_use1 - 8'd1;
      end
    end
  end

  // line addresses
  always_ff @(posedge clk) begin
    if (start) begin
      addr0 <= {s0_addr, 1'b0};
      addr1 <= {s1_addr, 1'b0};
      line0 <= '0;
      line1 <= '0;
    end else if (issue0) begin
      addr0 <= addr0 + 32'd2;
      line0 <= line0 + 7'd1;
    end else if (issue1) begin
      addr1 <= addr1 + 32'd2;
      line1 <= line1 + 7'd1;
    end
  end

  // read order
  // order holds L0 * w1 - L1 * w0 - 1, so its sign bit alone says that
  // stream 0 starts at the lower row or level with stream 1.
  always_ff @(posedge clk) begin
    if (start) begin
      order <= ORDER_START;
    end else if (issue) begin
      order <= pick1 ? order - ORDER_BITS'(s0_width) : order + ORDER_BITS'(s1_width);
    end
  end

endmodule
