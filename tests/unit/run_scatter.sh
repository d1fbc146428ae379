#!/usr/bin/env bash
# Crossbar, bank and drain unit test
#
# Usage: tests/unit/run_scatter.sh [--seeds N] [--corrupt]
# --corrupt flips one expected force bit, so the run must end with FAIL.

set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${SCATTER_BUILD:-$ROOT/build/scatter/unit}
SEEDS=5
CORRUPT=0

while [ $# -gt 0 ]; do
  case "$1" in
    --seeds) SEEDS=$2; shift 2 ;;
    --corrupt) CORRUPT=1; shift ;;
    *) echo "FAIL: scatter, unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL: scatter, $1"
  exit 1
}

cd "$ROOT" || fail "no checkout"
mkdir -p "$OUT" || fail "cannot create $OUT"
command -v verilator >/dev/null || fail "verilator not found"

# Build the testbench
echo "run_scatter: building with verilator"
RTL="rtl/biu_pkg.sv rtl/biu_clock_gate.sv rtl/biu_regfile.sv rtl/biu_scatter_xbar.sv
     rtl/biu_acc_bank.sv rtl/biu_force_drain.sv"
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-WIDTHEXPAND \
  --top-module tb_scatter -Mdir "$OUT/obj" -o tb_scatter \
  $RTL sim/cells/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_64x64.sv tests/unit/tb_scatter.sv \
  > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; fail "verilator build"; }

# Run each seed and keep the logs
for seed in $(seq 1 "$SEEDS"); do
  echo "run_scatter: seed $seed"
  timeout 600 "$OUT/obj/tb_scatter" +seed="$seed" +corrupt="$CORRUPT" > "$OUT/run_$seed.log"
  status=$?
  grep -E '^(tb_scatter|ERROR|PASS|FAIL)' "$OUT/run_$seed.log"
  [ "$status" -eq 0 ] || fail "seed $seed exited with status $status"
  grep -q '^PASS: scatter' "$OUT/run_$seed.log" || fail "seed $seed, see $OUT/run_$seed.log"
done
echo "PASS: scatter, $SEEDS seeds"
