#!/usr/bin/env bash
# Configuration path unit test

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${CONFIG_BUILD:-$root/build/config}
rtl=${CONFIG_RTL:-$root/rtl}
bench=${CONFIG_BENCH:-$root/tests/unit/tb_config.sv}

fail() {
  echo "run_config: $1"
  echo "FAIL"
  exit 1
}

# Check the tool and the sources
command -v verilator >/dev/null || fail "verilator not found"
common=(
  "$rtl/biu_pkg.sv"
  "$root/sim/cells/ICGx1_ASAP7_75t_R.sv"
  "$rtl/biu_clock_gate.sv"
  "$rtl/biu_ahb_slave.sv"
  "$rtl/biu_config_cdc.sv"
  "$rtl/biu_config.sv"
  "$bench"
)
for file in "${common[@]}" "$rtl/biu_sync.sv" "$root/tests/unit/biu_sync_late.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# Build one bench with the real synchronizer and one with late resolution
build() {
  local name=$1
  local sync=$2
  echo "run_config: building $name in $out/$name"
  mkdir -p "$out/$name"
  verilator --binary --timing -j 4 --timescale 1ns/1ps --no-sched-zero-delay \
    --x-assign unique --x-initial unique --top-module tb_config \
    -Mdir "$out/$name" -o tb_config "$sync" "${common[@]}" \
    > "$out/$name/build.log" 2>&1 || { tail -n 40 "$out/$name/build.log"; fail "build of $name failed"; }
}

build sync "$rtl/biu_sync.sv"
build late "$root/tests/unit/biu_sync_late.sv"

# Run at several clock phases, each from a random start state. At 2250 ps
# every fifth core edge falls on a fabric edge.
status=0
for name in sync late; do
  for phase in 137 391 612 883 2250; do
    for seed in 1 2; do
      log="$out/$name/phase${phase}_seed${seed}.log"
      echo "run_config: $name, core phase ${phase} ps, seed ${seed}"
      timeout 600 "$out/$name/tb_config" +core_phase_ps=$phase \
        +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1
      grep -E "^config: (wait states [a-z]|first write|[0-9]+ passed)|FAIL|time-out" "$log" | head -n 12
      if ! grep -q "^config: PASS" "$log"; then
        status=1
      fi
    done
  done
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
