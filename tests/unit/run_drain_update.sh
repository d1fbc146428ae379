#!/usr/bin/env bash
# Drain against update in the accumulator banks, over the block's bench
#
# Builds the block's bench (design.json: RTL, bench files, macro models of
# sim/) with tests/unit/drain_update_check.sv bound into every bank, runs
# each of the bench's runs from design.json, and fails if a bank ever gets a
# drain request and an update in one cycle, if a run does not end with
# BENCH PASS, or if some bank saw no update or no drain request in all the
# runs together (a check that saw nothing proves nothing).
#
# Usage: tests/unit/run_drain_update.sh [--bad]
# --bad builds the check to fire on any update, so the script must FAIL.

set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${DRAIN_CHECK_BUILD:-$ROOT/build/drain_update}
DEFINES=()
NAME="drain and update"

while [ $# -gt 0 ]; do
  case "$1" in
    --bad) DEFINES=(+define+BAD_DRAIN_CHECK); NAME="drain and update (check built to fail)"; shift ;;
    *) echo "FAIL: $NAME, unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL: $NAME, $1"
  exit 1
}

cd "$ROOT" || fail "no checkout"
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
rm -rf "$OUT"
mkdir -p "$OUT" || fail "cannot create $OUT"

# Files and runs from design.json
mapfile -t RTL < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))') \
  || fail "cannot read the RTL list of design.json"
mapfile -t BENCH < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["files"]))') \
  || fail "cannot read the bench files of design.json"
mapfile -t RUNS < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["plusargs"]))') \
  || fail "cannot read the bench runs of design.json"
[ ${#RTL[@]} -gt 0 ] && [ ${#BENCH[@]} -gt 0 ] && [ ${#RUNS[@]} -gt 0 ] || fail "design.json lists no RTL, bench or runs"

echo "run_drain_update: building the bench with the check bound into every bank"
verilator --binary --timing --timescale 1ns/1ps -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY "${DEFINES[@]}" \
  --top-module biu_tb -Mdir "$OUT/obj" -o bench -Itb -Irtl \
  sim/fakeram_256x64.sv sim/fakeregfile_64x64.sv sim/cells/ICGx1_ASAP7_75t_R.sv \
  "${RTL[@]}" "${BENCH[@]}" tests/unit/drain_update_check.sv \
  > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; fail "verilator build"; }

index=0
for run in "${RUNS[@]}"; do
  index=$((index + 1))
  log="$OUT/run_$index.log"
  # shellcheck disable=SC2086
  timeout 600 "$OUT/obj/bench" $run +period_ns=1 > "$log" 2>&1
  status=$?
  if grep -q "DRAIN_UPDATE_CHECK FAIL" "$log"; then
    grep -m1 "DRAIN_UPDATE_CHECK FAIL" "$log"
    fail "run '$run' (log $log)"
  fi
  [ $status -eq 0 ] || fail "run '$run' ended with status $status (log $log)"
  grep -q "^BENCH PASS" "$log" || fail "run '$run' has no BENCH PASS (log $log)"
  echo "run_drain_update: '$run' passed"
done

# Every bank must have seen updates and drain requests
python3 - "$OUT" <<'PY' || fail "a bank saw no update or no drain request"
import glob, re, sys
totals = {}
for path in glob.glob(sys.argv[1] + "/run_*.log"):
    for line in open(path, errors="replace"):
        match = re.match(r"DRAIN_UPDATE_CHECK (\S+): (\d+) updates, (\d+) drain requests", line)
        if match:
            updates, drains = totals.get(match.group(1), (0, 0))
            totals[match.group(1)] = (updates + int(match.group(2)), drains + int(match.group(3)))
if len(totals) != 4:
    print("expected 4 banks, found %d" % len(totals))
    sys.exit(1)
for bank, (updates, drains) in sorted(totals.items()):
    print("run_drain_update: %s: %d updates, %d drain requests" % (bank, updates, drains))
    if not updates or not drains:
        sys.exit(1)
PY
echo "PASS: $NAME, ${#RUNS[@]} bench runs, no bank got a drain request and an update in one cycle"
