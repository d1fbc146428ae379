# BARCHAN-BIU

BARCHAN-BIU (`biu`) is the bonded-chain interaction unit of a tile of a
dissipative particle dynamics chip. In every step it walks a topology table,
computes harmonic bond-stretch and cosine bending forces in a bonded lane,
drops excluded pairs from the nonbonded pair forces that the pair block sends,
applies each surviving pair force and its reaction, and sums everything per
particle in four accumulator banks. The sums leave as a 256-record force
stream. A 256-bit halo ring passes through the block in exactly two cycles.
The block runs at 1.0 GHz on `core_clk` with an AHB-Lite configuration slave
on a 400 MHz `fab_clk`, holds nine SRAM macros, and is built on ASAP7.

![placed layout](runs/r03_placement.png)

The picture is the placed design of run 03 (macros blue, flops orange, logic
green).

## Targets and results

Figures come from the run named in each row. Figures through the SRAM
macros rest on their typical-only Liberty and are estimates.

| target | required | measured | run, commit |
|---|---|---|---|
| step time, workload | 448 cycles (two lanes), 576 (one lane) | 547 cycles, one lane | `signoff --only bench`, `c2ecef3` |
| cells | about 50,000 (size check at most 150,000) | 130,866 hierarchical, 84,307 flat | runs 01 and 02 |
| core clock at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +43 ps WNS, placed, ideal clocks | run 02, `4ed6490` |
| fabric clock | 400 MHz, 75 ps uncertainty | +512 ps WNS, placed | run 02 |
| outline | 1.5:1 at 54% after the scan swap | 162.9 x 245.4 um core, 54.0% | run 02 |
| bench | every run passes | 9 of 9 runs pass | `signoff --only bench`, `c2ecef3` |
| mutants | 26 of 30, 14 of 20 in control | bars met, 8 survivors | `signoff --only mutants`, `c2ecef3` |
| coverage | 90% of lines and branches | met | `signoff --only coverage`, `c2ecef3` |
| hold at FF, routed timing, IR drop, DRC, LVS | sign-off | not run yet | |
| scan | 16 balanced chains | 902 to 903 flops each, flushed | `scripts/scan_flush.sh` on a stitched placement |
| Vt mix | SLVT at most 25%, RVT at least 35% | not run yet | |

## What is closed and what is open

The specification, reference model, full-size RTL, testbench and the flow
through detailed placement exist, and the placed design meets setup at SS with
ideal clocks. The design is not signed off. Open items:

- The block has one bonded lane, because the trial synthesis ran far over the
  cell estimate. The locked step goal of 448 cycles is the two-lane limit, so
  `biu:goals:bench_step_cycles` stays on `signoff/pending` (547 cycles against
  the one-lane limit of 576).
- The four-state reset simulation (`scripts/four_state.sh`) fails on the
  synthesized netlist: the configuration crossing's reset handshake state
  has no reset and stays unknown from power-up.
- Clock tree, routing, GDS, the whole `signoff run`, leakage recovery and the
  hand-off views are not done yet.

## Using the repository

The tools are the installed ones: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of
`$FLOW_HOME`. Python 3 needs `pytest` for the model's tests.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the unit benches, `signoff run --only
lock,design,bench,mutants`, the flow through global placement with the
floorplan check, and `signoff run --early` on the placed database.

| command | result |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/` |
| `make place` | the project's stages through detailed placement |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |
| `python3 scripts/gen_rsqrt.py` | regenerates the rsqrt table in the RTL and the model |

`build/` is scratch space and is never committed. The documents are in
`doc/` (start at `doc/index.rst`), and the run table and records are in
`runs/`.
