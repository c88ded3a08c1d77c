#!/usr/bin/env bash
# Lint, build and run the aggregator unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/aggregator
mkdir -p "$build"
cd "$root"

if ! command -v verilator >/dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi

sources=(
  rtl/nma_pkg.sv
  rtl/nma_clock_gate.sv
  rtl/nma_sram_1r1w_128x64.sv
  rtl/nma_agg_search.sv
  rtl/nma_agg_queue.sv
  rtl/nma_agg_dispatch.sv
  rtl/nma_agg_bank.sv
  rtl/nma_aggregator.sv
)
models=(
  macros/fakeregfile_128x64.v
  tests/models/ICGx1_ASAP7_75t_R.v
)

# The package and the clock-gate model belong to other owners, so their
# warnings are waived here rather than in the sources.
cat > "$build/waivers.vlt" <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*nma_pkg.sv"
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_R.v"
VLT

verilator --lint-only -Wall --top-module nma_aggregator \
  "$build/waivers.vlt" "${sources[@]}" "${models[@]}"

verilator --binary --timing -j 2 -O2 -Wno-fatal \
  --top-module nma_aggregator_tb -Mdir "$build/obj" \
  "$build/waivers.vlt" "${sources[@]}" "${models[@]}" tests/unit/nma_aggregator_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "FAIL: build"; exit 1; }

status=0
timeout 120 "$build/obj/Vnma_aggregator_tb" "$@" | tee "$build/sim.log" || status=$?
if [ "$status" -ne 0 ]; then
  echo "FAIL: simulation exited with status $status"
  exit 1
fi
if grep -q "FAIL" "$build/sim.log" || ! grep -q "^PASS" "$build/sim.log"; then
  echo "FAIL: see $build/sim.log"
  exit 1
fi
