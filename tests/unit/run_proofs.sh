#!/usr/bin/env bash
# Proves that the tile's wr_credit input register needs no reset of its own
# in functional use (test_mode at 0), and that the proof fails once test_mode
# is left free, where a core reset can last a single edge.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PROOF_BUILD:-$root/build/unit/proofs}
mkdir -p "$build"

if ! command -v sby >/dev/null; then
  echo "FAIL: sby not found"
  exit 1
fi

# async2sync models each reset assertion as lasting at least one cycle
cat > "$build/credit_reset.sby" <<SBY
[tasks]
kept
free

[options]
mode prove
depth 24

[engines]
smtbmc yices

[script]
kept: read_verilog -sv nma_credit_reset_proof.sv
free: read_verilog -sv -DTEST_MODE_FREE nma_credit_reset_proof.sv
read_verilog -sv nma_reset_sync.sv nma_reset_pipe.sv nma_station.sv nma_clock_gate.sv nma_proof_icg.v
prep -flatten -top nma_credit_reset_proof
setundef -init -zero

[files]
$root/tests/unit/nma_credit_reset_proof.sv
$root/tests/unit/nma_proof_icg.v
$root/rtl/nma_reset_sync.sv
$root/rtl/nma_reset_pipe.sv
$root/rtl/nma_station.sv
$root/rtl/nma_clock_gate.sv
SBY

cd "$build"
timeout 600 sby -f credit_reset.sby > credit_reset.log 2>&1 || true
kept=$(cat credit_reset_kept/status 2>/dev/null || echo missing)
free=$(cat credit_reset_free/status 2>/dev/null || echo missing)
echo "credit register, test_mode 0:    $kept (expected PASS)"
echo "credit register, test_mode free: $free (expected FAIL)"
if [ "${kept%% *}" = PASS ] && [ "${free%% *}" = FAIL ]; then
  echo PASS
else
  echo "FAIL: see $build/credit_reset.log"
  exit 1
fi
