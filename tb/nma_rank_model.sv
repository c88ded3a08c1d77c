`timescale 1ns/1ps

// Rank controller of the testbench
module nma_rank_model #(
  parameter int RANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [31:0]  req_addr,
  input  logic [8:0]   req_tag,
  input  logic [127:0] req_wdata,
  input  logic [15:0]  req_wmask,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [8:0]   rsp_tag,
  output logic [255:0] rsp_data,
  output logic         wack_valid,
  output logic [8:0]   wack_tag
);
  import nma_bench_pkg::*;

  typedef struct {
    bit [8:0] tag;
    bit [255:0] data;
    longint unsigned due;
  } read_entry;

  typedef struct {
    bit [8:0] tag;
    longint unsigned due;
  } ack_entry;

  read_entry reads [$];
  ack_entry acks [$];
  longint unsigned cycle;

  function automatic bit ready_draw();
    return $urandom_range(99) < settings[RANK].ready_percent;
  endfunction

  // Mostly the oldest answer that is due goes first, otherwise any due one.
  // A purely random pick can starve one line for hundreds of cycles, which no
  // controller does.
  function automatic int pick_read();
    int oldest;
    int choices [$];
    if (settings[RANK].align_period > 0 && cycle % settings[RANK].align_period != 0)
      return -1;
    oldest = -1;
    foreach (reads[i])
      if (reads[i].due <= cycle) begin
        choices.push_back(i);
        if (oldest < 0)
          oldest = i;
      end
    if (choices.size() == 0)
      return -1;
    if ($urandom_range(99) >= settings[RANK].reorder_percent)
      return oldest;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic int pick_ack();
    int choices [$];
    foreach (acks[i])
      if (acks[i].due <= cycle)
        choices.push_back(i);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  // controller
  always @(posedge clk or negedge rst_n) begin
    int index;
    if (!rst_n) begin
      reads.delete();
      acks.delete();
      cycle = 0;
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
      rsp_data <= '0;
      wack_valid <= 1'b0;
      wack_tag <= '0;
      req_ready <= ready_draw();
    end else begin
      cycle++;

      // requests
      if (req_valid && req_ready) begin
        if (req_write) begin
          dram[RANK].write(req_addr, req_wdata, req_wmask);
          acks.push_back('{tag: req_tag,
                           due: cycle + longint'($urandom_range(settings[RANK].ack_latency_max,
                                                                settings[RANK].ack_latency_min))});
        end else begin
          reads.push_back('{tag: req_tag,
                            data: dram[RANK].read_line(req_addr),
                            due: cycle + longint'($urandom_range(settings[RANK].latency_max,
                                                                 settings[RANK].latency_min))});
        end
      end
      req_ready <= ready_draw();

      // read responses
      if (!rsp_valid || rsp_ready) begin
        index = pick_read();
        if (index >= 0) begin
          rsp_valid <= 1'b1;
          rsp_tag <= reads[index].tag;
          rsp_data <= reads[index].data;
          reads.delete(index);
        end else begin
          rsp_valid <= 1'b0;
        end
      end

      // write acknowledges
      index = pick_ack();
      if (index >= 0) begin
        wack_valid <= 1'b1;
        wack_tag <= acks[index].tag;
        acks.delete(index);
      end else begin
        wack_valid <= 1'b0;
      end
    end
  end

endmodule
