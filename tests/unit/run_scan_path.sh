#!/usr/bin/env bash
# Build and run the scan datapath bench.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/scan_path
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module nma_scan_path_tb -Mdir "$build/obj" -o nma_scan_path_tb \
  "$root/rtl/nma_pkg.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.v" "$root/macros/fakeregfile_128x64.v" \
  "$root/rtl/nma_clock_gate.sv" "$root/rtl/nma_sram_1r1w_128x64.sv" \
  "$root/rtl/nma_line_buffer.sv" "$root/rtl/nma_stream_window.sv" "$root/rtl/nma_unpacker.sv" \
  "$root/rtl/nma_compare_lane.sv" "$root/rtl/nma_bitvec_writer.sv" "$root/rtl/nma_row_pairing.sv" \
  "$root/rtl/nma_scan_path.sv" "$root/tests/unit/nma_scan_path_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; echo "FAIL: scan path bench did not build"; exit 1; }

seed=${SEED:-1}
timeout 60 "$build/obj/nma_scan_path_tb" +seed="$seed" | tee "$build/run.log"
grep -qx PASS "$build/run.log"
