#!/usr/bin/env bash
# Bonded lane unit test

set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${LANE_BUILD:-$ROOT/build/lane}
WORDS=4000
SEED=1
CORRUPT=-1

while [ $# -gt 0 ]; do
  case "$1" in
    --words) WORDS=$2; shift 2 ;;
    --seed) SEED=$2; shift 2 ;;
    --corrupt) CORRUPT=$2; shift 2 ;;
    *) echo "usage: $0 [--words N] [--seed S] [--corrupt WORD]"; echo "FAIL: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL: bond lane, $1"
  exit 1
}

cd "$ROOT" || fail "no checkout"
mkdir -p "$OUT" || fail "cannot create $OUT"
command -v verilator >/dev/null || fail "verilator not found"

# Generate vectors from the reference model
echo "run_bond_lane: generating $WORDS words, seed $SEED"
python3 tests/unit/gen_lane_vectors.py --out "$OUT" --words "$WORDS" --seed "$SEED" --corrupt "$CORRUPT" \
  || fail "vector generation"

# Build the testbench
echo "run_bond_lane: building with verilator"
RTL="rtl/biu_pkg.sv rtl/biu_booth_encode.sv rtl/biu_csa_tree.sv rtl/biu_booth_mult.sv rtl/biu_mult.sv
     rtl/biu_round_shift.sv rtl/biu_rsqrt_table.sv rtl/biu_rsqrt.sv rtl/biu_clock_gate.sv rtl/biu_bond_lane.sv"
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -j 4 -O2 \
  --top-module bond_lane_tb -Mdir "$OUT/obj" -o bond_lane_tb \
  $RTL sim/cells/ICGx1_ASAP7_75t_R.sv tests/unit/bond_lane_tb.sv > "$OUT/build.log" 2>&1 \
  || { tail -20 "$OUT/build.log"; fail "verilator build"; }

# Run and keep the log
echo "run_bond_lane: running"
timeout 1200 "$OUT/obj/bond_lane_tb" +vectors="$OUT" +verilator+seed+"$SEED" | tee "$OUT/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -q '^PASS: bond lane' "$OUT/run.log" || fail "see $OUT/run.log"
echo "PASS: bond lane, $WORDS words"
