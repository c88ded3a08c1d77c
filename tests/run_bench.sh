#!/usr/bin/env bash
# Builds the nma_top testbench with Verilator and runs every run (or those named).
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
runs=(workload core_reset ring_reset agg_widths agg_shared_bank scan_wide agg_table_full
      registers irq_race scan_widths rank_collision stalls)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

rtl=(rtl/nma_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/nma_pkg.sv$'))
bench=(model/nma_model_pkg.sv tb/nma_bench_pkg.sv tb/nma_test_pkg.sv
       tb/nma_rank_model.sv tb/nma_rank_monitor.sv tb/nma_ring_host.sv tb/nma_top_tb.sv)

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module nma_top_tb -Mdir "$build/obj" -o nma_top_tb \
  "${rtl[@]}" macros/fakeregfile_128x64.v tests/models/ICGx1_ASAP7_75t_R.v "${bench[@]}" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "build failed"; exit 1; }

failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  timeout 300 "$build/obj/nma_top_tb" "+test=$run" +period_ns=1.25 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -1 || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    status=pass
  else
    status=FAIL
    failed=1
  fi
  printf '%-16s %-4s %6.1f s  %s\n' "$run" "$status" "$(echo "$end - $start" | bc)" \
    "$(grep -m1 'BENCH FAIL' "$log" || true)"
  grep '^FIGURE ' "$log" | sed 's/^/                 /' || true
done
exit $failed
