#!/usr/bin/env bash
# Scan chain flush

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
netlist=${1:-$root/build/flow/biu_final.v}
chains=${2:-$root/build/flow/scan_chains.txt}
work=${SCAN_FLUSH_WORK:-$root/build/scan/flush}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
start=$SECONDS

fail() {
  echo "FAIL: scan flush: $*"
  exit 1
}

# Check tools and inputs
for tool in yosys verilator; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[[ -f $netlist ]] || fail "no netlist at $netlist"
[[ -f $chains ]] || fail "no chain description at $chains"
rm -rf "$work"
mkdir -p "$work"
echo "scan flush: netlist $netlist"
echo "scan flush: chains $chains"

# Take the chain summary for the testbench
awk '$1 == "chain" { print $2, $5, $6 }' "$chains" > "$work/chains.dat"
count=$(wc -l < "$work/chains.dat")
[[ $count -eq 16 ]] || fail "the description lists $count chains, not 16"

# Generate cell models from the typical Liberty of each Vt in the netlist
libraries=()
for vt in $(grep -oE '_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u | sed 's/.*_//'); do
  for library in AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
    OA_${vt}VT_TT_nldm_211120.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib; do
    libraries+=("$platform/lib/NLDM/asap7sc7p5t_$library")
  done
done
[[ ${#libraries[@]} -gt 0 ]] || fail "no ASAP7 cell in $netlist"
echo "scan flush: cell models from ${#libraries[@]} Liberty files"
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" \
  || fail "yosys could not read the Liberty files"

# Write the clock gate models, which read_liberty leaves out
for cell in $(grep -oE '\bICG[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u); do
  cat <<EOF
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done > "$work/clock_gates.v"

# Give the physical-only cells (taps, fillers, decaps) empty models
for cell in $(grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u); do
  echo "module $cell (); endmodule"
done >> "$work/clock_gates.v"

# Build the simulation. The C++ is compiled without optimization, which
# takes a tenth of the time, because the run itself lasts seconds.
echo "scan flush: building with Verilator"
verilator --binary --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_flush_tb --Mdir "$work/obj" \
  "$root/tests/scan/scan_flush_tb.sv" "$netlist" "$work/cells.v" "$work/clock_gates.v" \
  "$root/sim/fakeram_256x64.sv" "$root/sim/fakeregfile_64x64.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "Verilator build failed (see $work/build.log)"; }
echo "scan flush: built in $((SECONDS - start)) s"

# Shift every chain
stdbuf -oL "$work/obj/Vscan_flush_tb" +chains="$work/chains.dat" | tee "$work/flush.log" \
  || fail "the simulation stopped"
grep -q '^scan_flush: 16 passed, 0 failed$' "$work/flush.log" || fail "a chain did not flush"
echo "PASS: scan flush of 16 chains in $((SECONDS - start)) s"
