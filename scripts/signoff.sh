#!/usr/bin/env bash
# Sign-off of the level: builds it from the sources to GDS, then runs the
# project's scripts on the final netlist and layout beside the signoff
# command on the whole configuration. Every step runs; the script fails if
# any of them fails.

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/flow}
out=${SIGNOFF_OUT:-build/signoff}
logs=$BUILD/reports/signoff_steps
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
    echo "signoff: ${name} passed (${seconds} s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: ${name} FAILED (${seconds} s)"
  fi
}

# Build the level from the sources to GDS, unless SIGNOFF_BUILD=0 asks to
# judge the build folder as it is. Nothing after it can run without the GDS.
if [[ ${SIGNOFF_BUILD:-1} != 0 ]]; then
  echo "signoff: build: make final"
  begin=$SECONDS
  make --no-print-directory final
  finish build $? $((SECONDS - begin))
else
  echo "signoff: build: skipped, judging $BUILD as it is"
fi
if [[ ! -f $BUILD/biu_final.gds ]]; then
  echo "signoff: no GDS was built, so nothing else runs"
  echo "0 passed, 1 failed"
  exit 1
fi

# Start the hand-off views and their check, and the project's scripts on
# the final netlist and database, beside the signoff runs. With
# SIGNOFF_BUILD=0 the final stage is taken as it is.
rm -rf "$logs"
mkdir -p "$logs"
keep=()
if [[ ${SIGNOFF_BUILD:-1} == 0 ]]; then
  keep=(-o "$BUILD/biu_final.gds")
fi
names=(views check_views clocks cells scan_flush four_state)
commands=(
  "make --no-print-directory views ${keep[*]}"
  "bash scripts/check_views.sh $BUILD/views"
  "BIU_CHECK_ODB=biu_final.odb openroad -exit -no_init -threads 4 flow/scripts/report_clocks.tcl"
  "BIU_CHECK_ODB=biu_final.odb openroad -exit -no_init -threads 2 flow/scripts/report_cells.tcl"
  "bash scripts/scan_flush.sh $BUILD/biu_final.v $BUILD/scan_chains.txt"
  "bash scripts/four_state.sh $BUILD/biu_final.v"
)

# Run one step in the background with its log and status. The view check
# waits for the views, and fails at once when they failed.
start_step() {
  local index=$1
  local name=${names[$index]}
  echo "signoff: ${name}: ${commands[$index]} (log in $logs/$name.log)"
  local begin=$SECONDS
  bash -c "${commands[$index]}" > "$logs/$name.log" 2>&1
  echo "$? $((SECONDS - begin))" > "$logs/$name.status"
}
pids=()
(
  start_step 0
  read -r status seconds < "$logs/views.status"
  if [[ $status -eq 0 ]]; then
    start_step 1
  else
    echo "the views failed, so they were not checked" > "$logs/check_views.log"
    echo "1 0" > "$logs/check_views.status"
  fi
) &
pids+=($!)
for index in 2 3 4 5; do
  start_step "$index" &
  pids+=($!)
done

# Run the signoff command on the whole configuration, both modes, every
# corner. SIGNOFF_RECORD=1 also writes the run's figures to runs/signoff.csv.
# SIGNOFF_RELEASE=1 then applies the release bars, under which an open item
# fails, in a second run on the same build. The command refuses to write the
# record in a release run, and two runs side by side overrun the memory, so
# the release run follows the recording run.
signoff_run() {
  local name=$1
  shift
  echo "signoff: ${name}: signoff run signoff/biu.toml $* (log in $logs/$name.log)"
  local begin=$SECONDS
  signoff run signoff/biu.toml "$@" > "$logs/$name.log" 2>&1
  echo "$? $((SECONDS - begin))" > "$logs/$name.status"
}
runs=(signoff)
if [[ ${SIGNOFF_RECORD:-0} == 1 ]]; then
  signoff_run signoff --out "$out" --record
else
  signoff_run signoff --out "$out"
fi
if [[ ${SIGNOFF_RELEASE:-0} == 1 ]]; then
  runs+=(release)
  signoff_run release --release --out "${out}_release"
fi

# Collect the signoff runs, then the scripts
wait "${pids[@]}"
for name in "${runs[@]}" "${names[@]}"; do
  if [[ -f $logs/$name.status ]]; then
    read -r status seconds < "$logs/$name.status"
  else
    status=1
    seconds=0
  fi
  if [[ $name == signoff || $name == release ]]; then
    cat "$logs/$name.log"
  else
    tail -n 5 "$logs/$name.log"
  fi
  finish "$name" "$status" "$seconds"
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: $((SECONDS - start)) s in all"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
