# BARCHAN-BIU

BARCHAN-BIU (`biu`) is the bonded-chain interaction unit of a tile of a
dissipative particle dynamics chip. In every step it walks a topology table,
computes harmonic bond-stretch and cosine bending forces, drops excluded
pairs from the nonbonded pair forces, and sums both per particle in four
accumulator banks. The sums leave as a force stream, and a 256-bit halo ring
passes through in two cycles. It runs at 1.0 GHz on `core_clk` with an
AHB-Lite slave on a 400 MHz `fab_clk`, holds nine SRAM macros, and is built
on ASAP7 with one bonded lane (90,007 cells at synthesis, a step limit of
576 cycles).

**Release 1.0 is `ba9f085`**, signed off by run 20: `SIGNOFF_RECORD=1
SIGNOFF_RELEASE=1 make signoff` in a fresh clone with an empty build
folder ended SIGNOFF PASS in the recording run (29 checks) and in the
release run under the release bars (30 checks, record 16 of 16), with the
views built and read back and every project step passing (`9 passed, 0
failed`). The run was stopped once after its build and resumed with the
same command, which redid no stage ([run 20](runs/r20_release_build.rst)).
Later commits change only tests, run records and documents.

![routed layout](runs/r14_routed.png)

The final layout of runs 14, 16 and 20, whose databases are the same, signal layers M2 to M7 (`make routed-image`).

## Targets and results

Figures are sign-off's from run 20 (`ba9f085`, release 1.0), whose
databases are byte for byte those of runs 14 and 16. Figures through the
SRAM macros rest on their typical-only Liberty and are estimates. The
[history](runs/history.rst) tells the story of each row.

| target | required | measured |
|---|---|---|
| whole sign-off | SIGNOFF PASS from one `make signoff` | run 20: SIGNOFF PASS, 29 checks, and 30 under the release bars |
| step time, workload | 576 cycles with one lane | 547 cycles |
| die area at RTL freeze | at most 33,100 um2 | 33,014 um2 |
| core clock at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +5.0 ps setup, worst mode and corner |
| hold at SS and FF | met after extraction | +3.0 ps at FF |
| fabric clock | 400 MHz, 75 ps uncertainty | met at every corner |
| scan | 16 balanced chains | 16 chains of 899 or 900 flops, all flushed |
| port registers | within 50 ps of their mean | 30.5, 36.9 and 41.7 ps at SS, TT and FF |
| slew | at most 320 ps | 319 ps at FF (`scan_en_buffer_2_45/A`) |
| routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass |
| bench, mutants, coverage | every run; 85% of mutants; 90% of lines and branches | 15 of 15; 29 of 30 and 19 of 20; 99.6% and 98.9% |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 1.8%, RVT 94.4% of 96,774 cells |
| TT leakage | recorded, closed and recovered | 1.347 and 1.192 mW, of which macros 1.160 |
| hand-off views | built and read back | 11 views built and 9 of 9 check steps passed in run 20 |

## What is closed and what is open

Closed: every target above, with `signoff/pending` empty and the lock
check passing. Open:

- Thin margins: 319 ps of slew against 320 at FF and +3.0 ps of hold at FF.
  A repair aiming at 288 ps is on the branch `repair-margin`; its route of
  the changed nets now ends clean, but four scan-enable nets came out over
  the limit after it, because their new routes are 10 to 32% more
  resistive than the wires the sizing judged them on
  ([run 17](runs/r17_repair_route.rst)).
- The supply pins are on M9 only; the M8 straps under them are not pins.
- Clock tree: the worst setup path loses about 86 ps to skew between two
  gated branches of the lane (114.5 ps of `core_clk` skew at SS).
- Mutants 4 and 92 survive; the project's proofs show both harmless at
  the outputs the block reads. A second draw (`--seed 2`) leaves 0, 4, 99
  and 100, which the project's own proofs show equivalent.

The [history](runs/history.rst) gives each item in full.

## Building and testing

Tools: `signoff`, the sign-off command (`signoff help`; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, and Python 3 with `pytest`.

CI runs `make ci`: the model's tests, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants`, and the flow through global placement
with the floorplan check and `signoff run --early`. It ends with a line
`N passed, N failed`.

| command | result |
|---|---|
| `make synth`, `place`, `cts`, `route` | the flow up to that stage in `build/flow/` |
| `make final` | post-route repair, leakage recovery and its record, GDS |
| `make views`, `make check-views` | the hand-off views in `build/flow/views/`, and their check |
| `make signoff` | all of the above, the project's scripts, and `signoff run` |

`make signoff` with the record and the release bars took 5 hours 34
minutes for the build and 62 minutes for the steps after it (run 20). A stage is
redone only when the content of its inputs changes; the flow runs on a
pinned 8 threads. The documents start at the [index](doc/index.rst), the
runs at the [run table](runs/README.rst).
