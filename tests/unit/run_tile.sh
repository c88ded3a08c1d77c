#!/usr/bin/env bash
# Build and run the request generator and tile benches. Files given on the
# command line stand in for units that are not yet in rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/tile
seed=${SEED:-1}
mkdir -p "$build"

# request generator alone
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module nma_request_gen_tb -Mdir "$build/request_gen" -o bench \
  "$root/rtl/nma_request_gen.sv" "$root/tests/unit/nma_request_gen_tb.sv" > "$build/request_gen.build.log" 2>&1 \
  || { tail -40 "$build/request_gen.build.log"; echo "FAIL: request generator bench did not build"; exit 1; }
timeout 60 "$build/request_gen/bench" +seed="$seed" | tee "$build/request_gen.log"
grep -qx PASS "$build/request_gen.log"

# whole tile; units are found in rtl/ by module name
# The C++ is built without optimization: the build is three times faster,
# which outweighs the slower run.
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module nma_tile_tb -Mdir "$build/tile" -o bench \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -y "$root/rtl" +libext+.sv \
  "$root/rtl/nma_pkg.sv" "$root/tests/models/ICGx1_ASAP7_75t_R.v" "$root/macros/fakeregfile_128x64.v" \
  "$@" "$root/tests/unit/nma_tile_tb.sv" > "$build/tile.build.log" 2>&1 \
  || { tail -40 "$build/tile.build.log"; echo "FAIL: tile bench did not build"; exit 1; }
timeout 120 "$build/tile/bench" +seed="$seed" | tee "$build/tile.log"
grep -qx PASS "$build/tile.log"
