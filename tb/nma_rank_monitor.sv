`timescale 1ns/1ps

// Protocol checks of one rank port, feeding the tile scoreboards
module nma_rank_monitor #(
  parameter int RANK = 0
) (
  input logic         clk,
  input logic         rst_n,
  input logic         reset_acted,
  input logic         req_valid,
  input logic         req_ready,
  input logic         req_write,
  input logic [31:0]  req_addr,
  input logic [8:0]   req_tag,
  input logic [127:0] req_wdata,
  input logic [15:0]  req_wmask,
  input logic         rsp_valid,
  input logic         rsp_ready,
  input logic [8:0]   rsp_tag,
  input logic         wack_valid,
  input logic [8:0]   wack_tag
);
  import nma_bench_pkg::*;

  logic waiting;
  logic held_write;
  logic [31:0] held_addr;
  logic [8:0] held_tag;
  logic [127:0] held_wdata;
  logic [15:0] held_wmask;
  int response_wait;

  initial begin
    waiting = 1'b0;
    response_wait = 0;
  end

  // The core's logic leaves reset on the fourth edge after the pin rises, so
  // the ports stay closed on the first five edges.
  int edges_after_release = 0;

  always @(posedge clk) begin
    if (!rst_n)
      edges_after_release <= 0;
    else if (edges_after_release < 5)
      edges_after_release <= edges_after_release + 1;
  end

  always @(posedge clk) begin
    if (!rst_n || edges_after_release < 5) begin
      if (reset_acted && req_valid)
        fail($sformatf("rk%0d_req_valid high while the core is in reset", RANK));
      if (reset_acted && rsp_ready)
        fail($sformatf("rk%0d_rsp_ready high while the core is in reset", RANK));
      waiting <= 1'b0;
      response_wait <= 0;
    end else begin

      // request held until taken
      if (waiting) begin
        if (!req_valid)
          fail($sformatf("rk%0d_req_valid fell before the request was taken", RANK));
        else if (req_write != held_write || req_addr != held_addr || req_tag != held_tag
                 || req_wdata != held_wdata || req_wmask != held_wmask)
          fail($sformatf("rk%0d request changed while waiting for ready", RANK));
      end
      waiting <= req_valid && !req_ready;
      held_write <= req_write;
      held_addr <= req_addr;
      held_tag <= req_tag;
      held_wdata <= req_wdata;
      held_wmask <= req_wmask;

      // requests taken
      if (req_valid && req_ready) begin
        if (req_write) begin
          boards[req_tag[8:7]].write_taken(RANK, req_addr, req_wdata, req_wmask, req_tag[6:0]);
        end else begin
          if (req_addr[0])
            fail($sformatf("rk%0d read at odd address 0x%08h", RANK, req_addr));
          if (req_wdata != '0 || req_wmask != '0)
            fail($sformatf("rk%0d read with write data or mask", RANK));
          boards[req_tag[8:7]].read_taken(RANK, req_addr, req_tag[6:0]);
        end
      end

      // responses and acknowledges
      if (rsp_valid && rsp_ready)
        boards[rsp_tag[8:7]].response_taken(RANK, rsp_tag[6:0]);
      if (wack_valid)
        boards[wack_tag[8:7]].acknowledge_taken(RANK);

      // Only responses to the same tile from other ranks may hold one back,
      // and they are delivered a cycle apart.
      if (rsp_valid && !rsp_ready) begin
        if (response_wait >= 8)
          fail($sformatf("rk%0d response for tile %0d not taken for %0d cycles", RANK,
                         rsp_tag[8:7], response_wait + 1));
        response_wait <= response_wait + 1;
      end else begin
        response_wait <= 0;
      end
    end
  end

endmodule
