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

# Model and units
step model python3 -m pytest -q model/test_model.py
step unit_bond_lane bash tests/unit/run_bond_lane.sh
step unit_scatter bash tests/unit/run_scatter.sh
step unit_pair_intake bash tests/unit/run_pair_intake.sh
step unit_config bash tests/unit/run_config.sh

# Proofs for the surviving mutants
step mutant_proofs bash tests/mutants/prove_survivors.sh

# Sign-off of the sources
step signoff_function signoff run signoff/biu.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# Flow through global placement, with the floorplan and scan targets
step flow make flow-ci

# Constraints and taps on the placed database
step signoff_early signoff run signoff/biu.toml --early "$BUILD/5_scan_stitch.odb" --out build/ci/early

if [ ${#failures[@]} -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
