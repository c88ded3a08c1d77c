`timescale 1ns/1ps

// Ring host of the testbench
module nma_ring_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_acted,
  output logic        in_valid,
  input  logic        in_ready,
  output logic        in_first,
  output logic [15:0] in_data,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic        out_first,
  input  logic [15:0] out_data
);
  import nma_bench_pkg::*;

  initial begin
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
  end

  // sender
  always @(posedge clk) begin
    if (in_valid && in_ready && ring.send_queue.size() > 0)
      void'(ring.send_queue.pop_front());
    if (ring.send_queue.size() > 0) begin
      in_valid <= 1'b1;
      in_first <= ring.send_queue[0][16];
      in_data <= ring.send_queue[0][15:0];
    end else begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data <= '0;
    end
  end

  // Receiver. A header ends any message in progress, which is dropped, and a
  // word that continues no message is discarded. Words seen before the first
  // reset has acted are ignored.
  always @(posedge clk) begin
    if (reset_acted && rst_n && out_valid && out_ready) begin
      if (out_first) begin
        if (ring.partial_words != 0)
          ring.dropped_messages++;
        ring.partial[0] = out_data;
        ring.partial_words = 1;
      end else if (ring.partial_words == 0) begin
        ring.stray_words++;
      end else begin
        ring.partial[ring.partial_words] = out_data;
        ring.partial_words++;
        if (ring.partial_words == 3) begin
          ring.received.push_back({ring.partial[2], ring.partial[1], ring.partial[0]});
          ring.partial_words = 0;
        end
      end
    end
    out_ready <= $urandom_range(99) < ring.out_ready_percent;
  end

  // reset rule
  // The ring's logic leaves reset on the fourth edge after the pin rises, so
  // the ports stay closed on the first five edges.
  int edges_after_release = 0;

  always @(posedge clk) begin
    if (reset_acted && (!rst_n || edges_after_release < 5)) begin
      if (in_ready)
        fail("ring_in_ready high while the ring is in reset");
      if (out_valid)
        fail("ring_out_valid high while the ring is in reset");
    end
    if (!rst_n)
      edges_after_release <= 0;
    else if (edges_after_release < 5)
      edges_after_release <= edges_after_release + 1;
  end

endmodule
