#!/usr/bin/env bash
# Sign-off of the level: builds it from the sources to GDS, then runs the
# project's scripts on the final netlist and layout, and the signoff
# command on the whole configuration. Every step runs; the script fails if
# any of them fails.

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/flow}
out=${SIGNOFF_OUT:-build/signoff}
passed=0
failed=0
failures=()
start=$SECONDS

step() {
  local name=$1
  shift
  echo "signoff: ${name}: $*"
  local begin=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: ${name} passed ($((SECONDS - begin)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: ${name} FAILED ($((SECONDS - begin)) s)"
  fi
}

mkdir -p "$BUILD/reports"

# The level, from the sources to GDS. Nothing after it can run without it.
step build make --no-print-directory final
if [[ ! -f $BUILD/biu_final.gds ]]; then
  echo "signoff: no GDS was built, so nothing else runs"
  echo "0 passed, 1 failed"
  exit 1
fi

# Own scripts on the final netlist and database
openroad_run() {
  BIU_CHECK_ODB=biu_final.odb openroad -exit -no_init -threads 8 "$1" 2>&1 | tee "$2"
}
step clocks openroad_run flow/scripts/report_clocks.tcl "$BUILD/reports/biu_final_clocks.txt"
step cells openroad_run flow/scripts/report_cells.tcl "$BUILD/reports/biu_final_cells.txt"
step scan_flush bash scripts/scan_flush.sh "$BUILD/biu_final.v" "$BUILD/scan_chains.txt"
step four_state bash scripts/four_state.sh "$BUILD/biu_final.v"

# The signoff command on the whole configuration, both modes, every corner
step signoff signoff run signoff/biu.toml --out "$out"

if [ ${#failures[@]} -gt 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: $((SECONDS - start)) s in all"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
