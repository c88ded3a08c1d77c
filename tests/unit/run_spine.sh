#!/bin/bash
# Lint the spine and top, then build and run the spine testbench with stub tiles.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/spine"
stubs="$build/stubs"
mkdir -p "$build"

# Stub tiles: the real ring node with an idle engine, and a request
# generator that the testbench steers through stub_control.
mkdir -p "$stubs"
cat > "$stubs/stub_control.sv" <<'STUB'
// Knobs and counters shared between the spine testbench and the stub tiles.
package stub_control;
  bit        read_enable [4];
  bit [1:0]  read_rank [4];
  bit        read_rank_rotate [4];
  bit        write_enable [4];
  bit [1:0]  write_rank [4];
  int        read_limit [4];
  int        write_limit [4];
  bit        done_pulse [4];
  int        reads_sent [4];
  int        writes_sent [4];
  int        responses [4];
  int        acknowledges [4];
  int        errors;
  int        rd_credits [4];
  int        wr_credits [4];
endpackage
STUB

cat > "$stubs/nma_tile.sv" <<'STUB'
// Stand-in for the tile in the spine testbench: the real ring node with an
// idle engine, and a request generator driven by stub_control.
module nma_tile
  import nma_pkg::TILE_SCAN_CHAINS;
(
  input  logic                        core_clk,
  input  logic                        ring_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_rst_n,
  input  logic [1:0]                  tile_id,
  output logic                        rd_req_valid,
  output logic [1:0]                  rd_req_rank,
  output logic [31:0]                 rd_req_addr,
  output logic [6:0]                  rd_req_slot,
  input  logic                        rd_credit,
  output logic                        wr_req_valid,
  output logic [1:0]                  wr_req_rank,
  output logic [31:0]                 wr_req_addr,
  output logic [127:0]                wr_req_data,
  output logic [15:0]                 wr_req_mask,
  input  logic                        wr_credit,
  input  logic                        rsp_valid,
  input  logic [6:0]                  rsp_slot,
  input  logic [255:0]                rsp_data,
  input  logic [2:0]                  wack_count,
  output logic                        job_done,
  input  logic                        ring_in_valid,
  output logic                        ring_in_ready,
  input  logic                        ring_in_first,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_out_valid,
  input  logic                        ring_out_ready,
  output logic                        ring_out_first,
  output logic [15:0]                 ring_out_data,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  logic         rd_credit_q;
  logic         wr_credit_q;
  logic         rsp_valid_q;
  logic [6:0]   rsp_slot_q;
  logic [255:0] rsp_data_q;
  logic [2:0]   wack_count_q;
  int           read_credits;
  int           write_credits;
  int           read_count;
  int           write_count;
  bit           slot_busy [128];
  logic [31:0]  slot_addr [128];
  logic [31:0]  expected_addr;

  assign scan_out = '0;

  nma_ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .tile_id         (tile_id),
    .in_valid        (ring_in_valid),
    .in_ready        (ring_in_ready),
    .in_first        (ring_in_first),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_ready       (ring_out_ready),
    .out_first       (ring_out_first),
    .out_data        (ring_out_data),
    .job_kind        (),
    .job_rows        (),
    .job_s0_addr     (),
    .job_s0_width    (),
    .job_s0_rank     (),
    .job_s1_addr     (),
    .job_s1_width    (),
    .job_s1_rank     (),
    .job_res_addr    (),
    .job_res_byte    (),
    .job_res_rank    (),
    .job_pred_mode   (),
    .job_lo          (),
    .job_hi          (),
    .job_list        (),
    .start_req       (),
    .ready_ack       (),
    .core_busy       (1'b0),
    .core_ready      (core_rst_n),
    .result_qualified('0),
    .result_groups   ('0),
    .result_unplaced ('0)
  );

  // input registers, as in the tile
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_credit_q <= 1'b0;
      wr_credit_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      wack_count_q <= '0;
    end else begin
      rd_credit_q <= rd_credit;
      wr_credit_q <= wr_credit;
      rsp_valid_q <= rsp_valid;
      wack_count_q <= wack_count;
    end
    rsp_slot_q <= rsp_slot;
    rsp_data_q <= rsp_data;
  end

  // requests, spending credits
  always_ff @(posedge core_clk) begin
    int read_next;
    int write_next;
    if (!core_rst_n) begin
      read_credits <= 8;
      write_credits <= 2;
      read_count <= 0;
      write_count <= 0;
      rd_req_valid <= 1'b0;
      wr_req_valid <= 1'b0;
      job_done <= 1'b0;
      for (int i = 0; i < 128; i++) begin
        slot_busy[i] <= 1'b0;
      end
    end else begin
      read_next = read_credits + int'(rd_credit_q);
      write_next = write_credits + int'(wr_credit_q);
      rd_req_valid <= 1'b0;
      wr_req_valid <= 1'b0;
      job_done <= stub_control::done_pulse[tile_id];
      if (stub_control::read_enable[tile_id] && read_next > 0 && read_count < stub_control::read_limit[tile_id] && !slot_busy[read_count % 128]) begin
        rd_req_valid <= 1'b1;
        rd_req_rank <= stub_control::read_rank_rotate[tile_id] ? 2'(read_count) : stub_control::read_rank[tile_id];
        rd_req_addr <= {tile_id, 30'(read_count * 2)};
        rd_req_slot <= 7'(read_count);
        slot_busy[read_count % 128] <= 1'b1;
        slot_addr[read_count % 128] <= {tile_id, 30'(read_count * 2)};
        read_next = read_next - 1;
        read_count <= read_count + 1;
        stub_control::reads_sent[tile_id] <= read_count + 1;
      end
      if (stub_control::write_enable[tile_id] && write_next > 0 && write_count < stub_control::write_limit[tile_id]) begin
        wr_req_valid <= 1'b1;
        wr_req_rank <= stub_control::write_rank[tile_id];
        wr_req_addr <= {tile_id, 30'(write_count)};
        wr_req_data <= {4{tile_id, 30'(write_count)}};
        wr_req_mask <= 16'(write_count) | 16'h8001;
        write_next = write_next - 1;
        write_count <= write_count + 1;
        stub_control::writes_sent[tile_id] <= write_count + 1;
      end
      if (read_next > 8 || write_next > 2) begin
        $display("ERROR tile %0d credit overflow read %0d write %0d", tile_id, read_next, write_next);
        stub_control::errors <= stub_control::errors + 1;
      end
      read_credits <= read_next;
      write_credits <= write_next;
      stub_control::rd_credits[tile_id] <= read_next;
      stub_control::wr_credits[tile_id] <= write_next;
      if (rsp_valid_q) begin
        expected_addr = slot_addr[rsp_slot_q];
        if (!slot_busy[rsp_slot_q] || rsp_data_q != {8{expected_addr}}) begin
          $display("ERROR tile %0d bad response slot %0d data %h", tile_id, rsp_slot_q, rsp_data_q[31:0]);
          stub_control::errors <= stub_control::errors + 1;
        end
        slot_busy[rsp_slot_q] <= 1'b0;
        stub_control::responses[tile_id] <= stub_control::responses[tile_id] + 1;
      end
      stub_control::acknowledges[tile_id] <= stub_control::acknowledges[tile_id] + int'(wack_count_q);
    end
  end

endmodule
STUB

cat > "$build/lint.vlt" <<'CONFIG'
`verilator_config
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_R.v"
lint_off -rule UNUSEDPARAM -file "*nma_pkg.sv"
lint_off -rule UNDRIVEN -file "*shell/nma_tile.sv"
lint_off -rule UNUSEDSIGNAL -file "*shell/nma_tile.sv"
CONFIG

rtl=(
  "$root/rtl/nma_pkg.sv"
  "$root/rtl/nma_sync.sv"
  "$root/rtl/nma_reset_sync.sv"
  "$root/rtl/nma_clock_gate.sv"
  "$root/rtl/nma_reset_pipe.sv"
  "$root/rtl/nma_skid_buffer.sv"
  "$root/rtl/nma_fifo.sv"
  "$root/rtl/nma_rr_arbiter.sv"
  "$root/rtl/nma_rank_port.sv"
  "$root/rtl/nma_crossbar.sv"
  "$root/rtl/nma_station.sv"
  "$root/rtl/nma_irq.sv"
  "$root/rtl/nma_ring_stage.sv"
  "$root/rtl/nma_ring_node.sv"
  "$root/rtl/nma_ring_master.sv"
  "$root/rtl/nma_top.sv"
)
model="$root/tests/models/ICGx1_ASAP7_75t_R.v"

# lint of the spine with a black-box tile
mkdir -p "$build/shell"
cat > "$build/shell/nma_tile.sv" <<'SHELL'
module nma_tile (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [1:0]   tile_id,
  output logic         rd_req_valid,
  output logic [1:0]   rd_req_rank,
  output logic [31:0]  rd_req_addr,
  output logic [6:0]   rd_req_slot,
  input  logic         rd_credit,
  output logic         wr_req_valid,
  output logic [1:0]   wr_req_rank,
  output logic [31:0]  wr_req_addr,
  output logic [127:0] wr_req_data,
  output logic [15:0]  wr_req_mask,
  input  logic         wr_credit,
  input  logic         rsp_valid,
  input  logic [6:0]   rsp_slot,
  input  logic [255:0] rsp_data,
  input  logic [2:0]   wack_count,
  output logic         job_done,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic         ring_in_first,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic         ring_out_first,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);
endmodule
SHELL
verilator --lint-only -Wall "$build/lint.vlt" "${rtl[@]}" "$model" "$build/shell/nma_tile.sv" \
  --top-module nma_top
echo "lint: clean"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$build/obj" --top-module nma_spine_tb -o spine_tb \
  "$stubs/stub_control.sv" "${rtl[@]}" "$model" "$stubs/nma_tile.sv" \
  "$root/tests/unit/nma_spine_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL: spine testbench did not build"
  exit 1
}

timeout 120 "$build/obj/spine_tb" | tee "$build/run.log"
grep -qx "PASS" "$build/run.log"
