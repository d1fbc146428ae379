#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
if [[ $# -gt 0 ]]; then
  netlist=$1
elif [[ -f $root/build/flow/biu_final.v ]]; then
  netlist=$root/build/flow/biu_final.v
else
  netlist=$root/build/flow/1_synth.v
fi
work=${FOUR_STATE_WORK:-$root/build/scan/fourstate}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
start=$SECONDS

fail() {
  echo "FAIL: four state: $*"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[[ -f $netlist ]] || fail "no netlist at $netlist"
models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v)
for model in "${models[@]}"; do
  [[ -f $model ]] || fail "no cell model $model"
done
rm -rf "$work"
mkdir -p "$work"
echo "four state: netlist $netlist"

# Wrap the LVT and SLVT cells around the kit's RVT models, which have the
# same function; the kit ships Verilog for RVT only.
grep -oE '\b[A-Za-z0-9_]+_ASAP7_75t_(L|SL)\b' "$netlist" | sort -u > "$work/flavors.txt" || true
awk -v wanted="$work/flavors.txt" '
  BEGIN {
    while ((getline name < wanted) > 0) {
      base = name
      sub(/_(L|SL)$/, "_R", base)
      flavors[base] = flavors[base] " " name
    }
  }
  /^module / {
    cell = $2
    inside = cell in flavors
    if (inside) {
      header = $0
      sub(/^module [^ ]+ /, "", header)
      ports = header
      gsub(/[();]/, "", ports)
      declarations = ""
      found[cell] = 1
    }
    next
  }
  inside && /^[ \t]*(input|output)/ {
    declarations = declarations "  " $0 "\n"
    next
  }
  inside && /^endmodule/ {
    count = split(ports, list, /, */)
    connections = ""
    for (i = 1; i <= count; i++) {
      connections = connections (i > 1 ? ", " : "") "." list[i] "(" list[i] ")"
    }
    split(substr(flavors[cell], 2), names, " ")
    for (n in names) {
      printf "module %s %s\n%s  %s u_cell (%s);\nendmodule\n\n", names[n], header, declarations, cell, connections
    }
    inside = 0
  }
  END {
    for (cell in flavors) {
      if (!(cell in found)) {
        print "no RVT model for" flavors[cell] > "/dev/stderr"
        exit 1
      }
    }
  }
' "${models[@]}" > "$work/flavors.v" || fail "a cell has no model in $cells"
echo "four state: $(wc -l < "$work/flavors.txt") LVT and SLVT cells wrapped"

# Give the physical-only cells (taps, fillers, decaps) empty models
for cell in $(grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u); do
  echo "module $cell (); endmodule"
done > "$work/physical.v"

# Compile
echo "four state: compiling with Icarus"
iverilog -g2012 -o "$work/sim.vvp" -s four_state_tb \
  "$root/tests/fourstate/four_state_tb.sv" "$netlist" "${models[@]}" "$work/flavors.v" "$work/physical.v" \
  "$root/sim/fakeram_256x64.sv" "$root/sim/fakeregfile_64x64.sv" \
  > "$work/compile.log" 2>&1 || { grep -v sorry "$work/compile.log" | tail -20; fail "Icarus could not compile (see $work/compile.log)"; }
echo "four state: compiled in $((SECONDS - start)) s"

# Run
stdbuf -oL vvp -n "$work/sim.vvp" | tee "$work/run.log" || fail "the simulation stopped"
grep -q '^four_state: 1 passed, 0 failed$' "$work/run.log" || fail "a control output was unknown after reset"
echo "PASS: four state, no unknown control output after reset ($((SECONDS - start)) s)"
