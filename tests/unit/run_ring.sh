#!/bin/bash
# Lint the ring units, then build and run the ring testbench.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/ring"
mkdir -p "$build"

cat > "$build/lint.vlt" <<'CONFIG'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*nma_pkg.sv"
CONFIG

rtl=(
  "$root/rtl/nma_pkg.sv"
  "$root/rtl/nma_sync.sv"
  "$root/rtl/nma_ring_stage.sv"
  "$root/rtl/nma_ring_node.sv"
  "$root/rtl/nma_ring_master.sv"
  "$root/rtl/nma_irq.sv"
)

for top in nma_ring_node nma_ring_master nma_irq; do
  verilator --lint-only -Wall "$build/lint.vlt" "${rtl[@]}" --top-module "$top"
done
echo "lint: clean"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$build/obj" --top-module nma_ring_tb -o ring_tb \
  "${rtl[@]}" "$root/tests/unit/nma_ring_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL: ring testbench did not build"
  exit 1
}

timeout 120 "$build/obj/ring_tb" | tee "$build/run.log"
grep -qx "PASS" "$build/run.log"
