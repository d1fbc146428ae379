#!/usr/bin/env bash
# Pair intake unit test
#
# Usage: tests/unit/run_pair_intake.sh [--seeds N] [--corrupt]
# --corrupt flips one expected update bit, so the run must end with FAIL.

set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${SCATTER_BUILD:-$ROOT/build/scatter/unit}
SEEDS=5
CORRUPT=0

while [ $# -gt 0 ]; do
  case "$1" in
    --seeds) SEEDS=$2; shift 2 ;;
    --corrupt) CORRUPT=1; shift ;;
    *) echo "FAIL: pair intake, unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL: pair intake, $1"
  exit 1
}

cd "$ROOT" || fail "no checkout"
mkdir -p "$OUT" || fail "cannot create $OUT"
command -v verilator >/dev/null || fail "verilator not found"

# Build the testbench
echo "run_pair_intake: building with verilator"
RTL="rtl/biu_pkg.sv rtl/biu_clock_gate.sv rtl/biu_sram_sp.sv rtl/biu_pair_intake.sv"
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-WIDTHEXPAND \
  --top-module tb_pair_intake -Mdir "$OUT/obj_pair" -o tb_pair_intake \
  $RTL sim/cells/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv tests/unit/tb_pair_intake.sv \
  > "$OUT/build_pair.log" 2>&1 || { tail -20 "$OUT/build_pair.log"; fail "verilator build"; }

# Run each seed and keep the logs
for seed in $(seq 1 "$SEEDS"); do
  echo "run_pair_intake: seed $seed"
  timeout 600 "$OUT/obj_pair/tb_pair_intake" +seed="$seed" +corrupt="$CORRUPT" > "$OUT/pair_$seed.log"
  status=$?
  grep -E '^(tb_pair_intake|ERROR|PASS|FAIL)' "$OUT/pair_$seed.log"
  [ "$status" -eq 0 ] || fail "seed $seed exited with status $status"
  grep -q '^PASS: pair intake' "$OUT/pair_$seed.log" || fail "seed $seed, see $OUT/pair_$seed.log"
done
echo "PASS: pair intake, $SEEDS seeds"
