// Rank crossbar. Each tile's read and write requests wait in their own FIFO,
// and a round-robin arbiter per rank picks among the eight FIFO heads that
// target it. A credit goes back to the tile when its entry leaves. Responses
// are routed by the tile field of their tag, with a round-robin choice when
// several ranks answer one tile, and write acknowledges are counted per tile.
module nma_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // tiles, through their stations
  input  logic [3:0]        rd_req_valid,
  input  logic [3:0][1:0]   rd_req_rank,
  input  logic [3:0][31:0]  rd_req_addr,
  input  logic [3:0][6:0]   rd_req_slot,
  input  logic [3:0]        wr_req_valid,
  input  logic [3:0][1:0]   wr_req_rank,
  input  logic [3:0][31:0]  wr_req_addr,
  input  logic [3:0][127:0] wr_req_data,
  input  logic [3:0][15:0]  wr_req_mask,
  output logic [3:0]        rd_credit,
  output logic [3:0]        wr_credit,
  output logic [3:0]        rsp_valid,
  output logic [3:0][6:0]   rsp_slot,
  output logic [3:0][255:0] rsp_data,
  output logic [3:0][2:0]   wack_count,

  // rank ports
  output logic [3:0]        rank_req_valid,
  input  logic [3:0]        rank_req_ready,
  output logic [3:0]        rank_req_write,
  output logic [3:0][31:0]  rank_req_addr,
  output logic [3:0][8:0]   rank_req_tag,
  output logic [3:0][127:0] rank_req_wdata,
  output logic [3:0][15:0]  rank_req_wmask,
  input  logic [3:0]        rank_rsp_valid,
  output logic [3:0]        rank_rsp_ready,
  input  logic [3:0][8:0]   rank_rsp_tag,
  input  logic [3:0][255:0] rank_rsp_data,
  input  logic [3:0]        rank_wack_valid,
  input  logic [3:0][1:0]   rank_wack_tile
);

  localparam int READ_DEPTH = 8;
  localparam int WRITE_DEPTH = 2;

  logic [3:0]        read_head_valid;
  logic [3:0][1:0]   read_head_rank;
  logic [3:0][31:0]  read_head_addr;
  logic [3:0][6:0]   read_head_slot;
  logic [3:0]        write_head_valid;
  logic [3:0][1:0]   write_head_rank;
  logic [3:0][31:0]  write_head_addr;
  logic [3:0][127:0] write_head_data;
  logic [3:0][15:0]  write_head_mask;
  logic [3:0][6:0]   write_count;

  logic [3:0][7:0]   request;
  logic [3:0][7:0]   grant;
  logic [3:0]        read_pop;
  logic [3:0]        write_pop;

  logic [3:0][3:0]   answer;
  logic [3:0][3:0]   answer_grant;
  logic [3:0]        answer_any;
  logic [3:0]        response_clk;

  // request FIFOs
  for (genvar t = 0; t < 4; t++) begin : g_tile
    nma_fifo #(
      .WIDTH(2 + 32 + 7),
      .DEPTH(READ_DEPTH)
    ) u_read_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (rd_req_valid[t]),
      .push_data ({rd_req_rank[t], rd_req_addr[t], rd_req_slot[t]}),
      .head_valid(read_head_valid[t]),
      .head_data ({read_head_rank[t], read_head_addr[t], read_head_slot[t]}),
      .pop       (read_pop[t])
    );

    nma_fifo #(
      .WIDTH(2 + 32 + 128 + 16),
      .DEPTH(WRITE_DEPTH)
    ) u_write_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (wr_req_valid[t]),
      .push_data ({wr_req_rank[t], wr_req_addr[t], wr_req_data[t], wr_req_mask[t]}),
      .head_valid(write_head_valid[t]),
      .head_data ({write_head_rank[t], write_head_addr[t], write_head_data[t], write_head_mask[t]}),
      .pop       (write_pop[t])
    );
  end

  // Requester 2t is tile t's read FIFO and 2t + 1 its write FIFO.
  for (genvar r = 0; r < 4; r++) begin : g_rank
    for (genvar t = 0; t < 4; t++) begin : g_head
      assign request[r][2*t] = read_head_valid[t] && read_head_rank[t] == 2'(r);
      assign request[r][2*t+1] = write_head_valid[t] && write_head_rank[t] == 2'(r);
    end

    nma_rr_arbiter #(
      .WIDTH(8)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(request[r]),
      .advance(rank_req_ready[r]),
      .grant  (grant[r])
    );

    assign rank_req_valid[r] = request[r] != '0;
  end

  // granted request
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rank_req_write[r] = (grant[r] & 8'b1010_1010) != '0;
      rank_req_addr[r] = '0;
      rank_req_tag[r] = '0;
      rank_req_wdata[r] = '0;
      rank_req_wmask[r] = '0;
      for (int t = 0; t < 4; t++) begin
        if (grant[r][2*t]) begin
          rank_req_addr[r] = rank_req_addr[r] | read_head_addr[t];
          rank_req_tag[r] = rank_req_tag[r] | {2'(t), read_head_slot[t]};
        end
        if (grant[r][2*t+1]) begin
          rank_req_addr[r] = rank_req_addr[r] | write_head_addr[t];
          rank_req_tag[r] = rank_req_tag[r] | {2'(t), write_count[t]};
          rank_req_wdata[r] = rank_req_wdata[r] | write_head_data[t];
          rank_req_wmask[r] = rank_req_wmask[r] | write_head_mask[t];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      read_pop[t] = 1'b0;
      write_pop[t] = 1'b0;
      for (int r = 0; r < 4; r++) begin
        read_pop[t] = read_pop[t] | (grant[r][2*t] & rank_req_ready[r]);
        write_pop[t] = write_pop[t] | (grant[r][2*t+1] & rank_req_ready[r]);
      end
    end
  end

  // credits and write tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_credit <= '0;
      wr_credit <= '0;
      write_count <= '0;
    end else begin
      rd_credit <= read_pop;
      wr_credit <= write_pop;
      for (int t = 0; t < 4; t++) begin
        if (write_pop[t]) begin
          write_count[t] <= write_count[t] + 1'b1;
        end
      end
    end
  end

  // response routing
  for (genvar t = 0; t < 4; t++) begin : g_answer
    for (genvar r = 0; r < 4; r++) begin : g_rank
      assign answer[t][r] = rank_rsp_valid[r] && rank_rsp_tag[r][8:7] == 2'(t);
    end

    nma_rr_arbiter #(
      .WIDTH(4)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(answer[t]),
      .advance(1'b1),
      .grant  (answer_grant[t])
    );

    assign answer_any[t] = answer[t] != '0;

    nma_clock_gate u_response_gate (
      .clk        (clk),
      .enable     (answer_any[t]),
      .test_enable(scan_en),
      .gated_clk  (response_clk[t])
    );

    logic [6:0]   slot;
    logic [255:0] data;
    logic [6:0]   slot_q;
    logic [255:0] data_q;

    always_comb begin
      slot = '0;
      data = '0;
      for (int r = 0; r < 4; r++) begin
        if (answer_grant[t][r]) begin
          slot = slot | rank_rsp_tag[r][6:0];
          data = data | rank_rsp_data[r];
        end
      end
    end

    always_ff @(posedge response_clk[t]) begin
      slot_q <= slot;
      data_q <= data;
    end

    assign rsp_slot[t] = slot_q;
    assign rsp_data[t] = data_q;
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rank_rsp_ready[r] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        rank_rsp_ready[r] = rank_rsp_ready[r] | answer_grant[t][r];
      end
    end
  end

  // crossbar output registers and acknowledge counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      wack_count <= '0;
    end else begin
      rsp_valid <= answer_any;
      for (int t = 0; t < 4; t++) begin
        logic [2:0] count;
        count = '0;
        for (int r = 0; r < 4; r++) begin
          count = count + 3'(rank_wack_valid[r] && rank_wack_tile[r] == 2'(t));
        end
        wack_count[t] <= count;
      end
    end
  end

endmodule
