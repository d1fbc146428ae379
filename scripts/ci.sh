#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/flow}
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: ${name} passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: ${name} FAILED ($((SECONDS - start)) s)"
  fi
}

# Start the flow through global placement, with the floorplan and scan
# targets and the early sign-off on its database, beside the other steps.
# Its output goes to a log that is printed when it ends.
mkdir -p build/ci
flow_log=build/ci/flow.log
(
  step flow make flow-ci BUILD="$BUILD"
  step signoff_early signoff run signoff/biu.toml --early "$BUILD/5_scan_stitch.odb" --out build/ci/early
  echo "flow_counts ${passed} ${failed} ${failures[*]}"
) > "$flow_log" 2>&1 &
flow_pid=$!

# Model and units
step model python3 -m pytest -q model/test_model.py
step unit_bond_lane bash tests/unit/run_bond_lane.sh
step unit_scatter bash tests/unit/run_scatter.sh
step unit_pair_intake bash tests/unit/run_pair_intake.sh
step unit_config bash tests/unit/run_config.sh
step drain_update bash tests/unit/run_drain_update.sh

# Proofs for the surviving mutants
step mutant_proofs bash tests/mutants/prove_survivors.sh

# Sign-off of the sources
step signoff_function signoff run signoff/biu.toml --only lock,design,bench,coverage,mutants --out build/ci/function


# Collect the flow's steps
wait "$flow_pid"
cat "$flow_log"
counts=$(grep '^flow_counts ' "$flow_log" | tail -n 1)
if [ -z "$counts" ]; then
  echo "ci: flow FAILED (the flow's steps left no counts)"
  failed=$((failed + 1))
  failures+=("flow")
else
  read -r _ flow_passed flow_failed flow_failures <<<"$counts"
  passed=$((passed + flow_passed))
  failed=$((failed + flow_failed))
  if [ -n "${flow_failures:-}" ]; then
    failures+=($flow_failures)
  fi
fi

if [ ${#failures[@]} -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
