#!/usr/bin/env bash
# Hand-off view check
#
# Usage: scripts/check_views.sh [--bad lef|liberty] [VIEWS]
# --bad checks a copy of the views with tests/cases/views/bad_NAME.sed
# applied to one file, in the steps that read that file, so the script must
# FAIL.

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
export BIU_ROOT=$root
export BIU_BUILD=${BIU_BUILD:-$root/build/flow}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${BIU_CHECK_THREADS:-2}
bad=""
if [[ ${1:-} == --bad ]]; then
  bad=$2
  shift 2
fi
views=${1:-$BIU_BUILD/views}
steps="manifest layout gds block_ss model_ss block_ff model_ff block_tt model_tt"
out=${BIU_CHECK_OUT:-$BIU_BUILD/views_check}
passed=0
failed=0
failures=()
start=$SECONDS

# Record the end of one step
finish() {
  local name=$1
  local status=$2
  local seconds=$3
  if [[ $status -eq 0 ]]; then
    passed=$((passed + 1))
    echo "check_views: ${name} passed (${seconds} s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "check_views: ${name} FAILED (${seconds} s)"
  fi
}

# Run one step with its log, and fail it on a crash or a missing verdict
run() {
  local name=$1
  shift
  [[ " $steps " == *" $name "* ]] || return 0
  local log=$out/$name.log
  local begin=$SECONDS
  echo "check_views: ${name}: $*"
  "$@" > "$log" 2>&1
  local status=$?
  awk '/^(ok|FAIL|note:)/ { shown = ($1 == "FAIL"); print "  " $0; next }
       shown && /^     / { print "  " $0; next }
       { shown = 0 }' "$log"
  if [[ $status -eq 0 ]] && ! grep -q '^check_views .*: [0-9]* passed, 0 failed$' "$log"; then
    echo "  no verdict in $log"
    status=1
  fi
  if [[ $status -ne 0 ]]; then
    grep -E '^(Error|\[ERROR)' "$log" | head -n 5 | sed 's/^/  /'
  fi
  finish "$name" "$status" $((SECONDS - begin))
}

# Copy the views with one file spoiled
if [[ -n $bad ]]; then
  edit=$root/tests/cases/views/bad_$bad.sed
  case $bad in
    lef) spoiled=biu.lef; steps="layout" ;;
    liberty) spoiled=biu_ss.lib; steps="layout block_ss model_ss" ;;
    *) echo "check_views: no bad view named $bad"; exit 2 ;;
  esac
  copy=$BIU_BUILD/views_bad_$bad
  rm -rf "$copy"
  mkdir -p "$copy"
  for file in "$views"/*; do
    ln -s "$(readlink -f "$file")" "$copy/$(basename "$file")"
  done
  rm -f "$copy/$spoiled"
  sed -f "$edit" "$views/$spoiled" > "$copy/$spoiled"
  if cmp -s "$views/$spoiled" "$copy/$spoiled"; then
    echo "check_views: $edit changes nothing in $spoiled"
    exit 2
  fi
  echo "check_views: $spoiled spoiled by $edit"
  views=$copy
  out=$copy/check
fi

rm -rf "$out"
mkdir -p "$out"
export BIU_CHECK_VIEWS=$views
export BIU_CHECK_OUT=$out
echo "check_views: views in $views, reports in $out"

# Check every file against the manifest
if [[ " $steps " == *" manifest "* ]]; then
  begin=$SECONDS
  echo "check_views: manifest: sha256sum -c manifest.sha256"
  if [[ -f $views/manifest.sha256 ]]; then
    (cd "$views" && sha256sum --quiet -c manifest.sha256) 2>&1 | sed 's/^/  /'
    finish manifest "${PIPESTATUS[0]}" $((SECONDS - begin))
  else
    echo "  $views/manifest.sha256 is missing"
    finish manifest 1 0
  fi
fi

# Read the layout views back
run layout env BIU_CHECK_STEP=layout openroad -exit -no_init -threads "$threads" flow/scripts/check_views.tcl
run gds klayout -b -r flow/scripts/check_gds.py

# Time the block and its model at each corner, the corners side by side.
# A corner whose log lacks a step's verdict fails that step.
pids=()
for corner in ss ff tt; do
  [[ " $steps " == *" block_$corner "* || " $steps " == *" model_$corner "* ]] || continue
  echo "check_views: corner $corner started, log in $out/corner_$corner.txt"
  (
    run "block_$corner" env BIU_CHECK_STEP=block BIU_CHECK_CORNER=$corner \
      openroad -exit -no_init -threads "$threads" flow/scripts/check_views.tcl
    run "model_$corner" env BIU_CHECK_STEP=model BIU_CHECK_CORNER=$corner \
      sta -no_init -exit -threads "$threads" flow/scripts/check_views.tcl
  ) > "$out/corner_$corner.txt" 2>&1 &
  pids+=($!)
done
wait "${pids[@]}"
for corner in ss ff tt; do
  [[ -f $out/corner_$corner.txt ]] || continue
  cat "$out/corner_$corner.txt"
  for name in "block_$corner" "model_$corner"; do
    [[ " $steps " == *" $name "* ]] || continue
    if grep -q "^check_views: $name passed ([0-9]* s)$" "$out/corner_$corner.txt"; then
      passed=$((passed + 1))
    else
      grep -q "^check_views: $name FAILED" "$out/corner_$corner.txt" || echo "check_views: $name has no verdict"
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
done

if [[ ${#failures[@]} -gt 0 ]]; then
  echo "check_views: failed steps: ${failures[*]}"
fi
echo "check_views: $((SECONDS - start)) s in all"
echo "${passed} passed, ${failed} failed"
[[ $failed -eq 0 ]]
