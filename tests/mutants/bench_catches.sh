#!/usr/bin/env bash
# Bench runs against the mutants they were written for
#
# Builds the block's bench on a copy of the RTL with one mutation applied
# and runs the bench run that should catch it. Each run must end with BENCH
# FAIL from the named check. The copy and the builds go under build/, so
# rtl/ is never touched. Not in CI: each build takes over a minute.

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
out=${BENCH_CATCHES_BUILD:-$root/build/bench_catches}
status=0

fail() {
  echo "bench_catches: FAIL: $1"
  status=1
}

cd "$root" || exit 1
command -v verilator >/dev/null || { echo "bench_catches: verilator not found"; echo "FAIL"; exit 1; }

mapfile -t rtl_files < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["files"]))')
if [ ${#rtl_files[@]} -eq 0 ] || [ ${#bench_files[@]} -eq 0 ]; then
  echo "bench_catches: design.json lists no RTL or bench"
  echo "FAIL"
  exit 1
fi

# Build the bench on a mutated copy and run the run that should catch it
catch() {
  local mutant=$1
  local file=$2
  local run=$3
  local check=$4
  local dir=$out/mutant_$mutant
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -f "$here/survivor_$mutant.sed" "rtl/$file" > "$dir/rtl/$file"
  local changed
  changed=$(diff "rtl/$file" "$dir/rtl/$file" | grep -c '^>')
  echo "bench_catches: mutant $mutant: $changed line changed in $file"
  if [ "$changed" -ne 1 ]; then
    fail "survivor_$mutant.sed did not change exactly one line"
    return
  fi

  local sources=()
  for source in "${rtl_files[@]}"; do
    sources+=("$dir/$source")
  done
  echo "bench_catches: mutant $mutant: building the bench"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
       --top-module biu_tb -Mdir "$dir/obj" -o bench -Itb -I"$dir/rtl" \
       sim/fakeram_256x64.sv sim/fakeregfile_64x64.sv sim/cells/ICGx1_ASAP7_75t_R.sv \
       "${sources[@]}" "${bench_files[@]}" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    fail "mutant $mutant: verilator build"
    return
  fi

  echo "bench_catches: mutant $mutant: running $run"
  # shellcheck disable=SC2086
  timeout 600 "$dir/obj/bench" $run +period_ns=1 > "$dir/run.log" 2>&1
  if grep -q "^BENCH PASS" "$dir/run.log"; then
    fail "mutant $mutant passed '$run' (log $dir/run.log)"
  elif ! grep -q "^BENCH FAIL $check" "$dir/run.log"; then
    fail "mutant $mutant: '$run' did not fail in $check (log $dir/run.log)"
  else
    grep -m 1 "^BENCH FAIL $check" "$dir/run.log"
    echo "bench_catches: mutant $mutant caught by '$run'"
  fi
}

catch 96 biu_config_cdc.sv "+test=resets +seed=4" fabric_reset_first_wait_states
catch 104 biu_scatter_xbar.sv "+test=streams +seed=1" forces

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
