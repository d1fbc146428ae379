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
| step time, workload | 448 cycles (two lanes), 576 (one lane) | 547 cycles, one lane | bench `+test=workload`, `0390f93` |
| cells | about 50,000 (size check at most 150,000) | 90,016 | run 03 |
| core clock at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +83 ps WNS, placed, ideal clocks | run 03 |
| fabric clock at SS | 400 MHz, 75 ps uncertainty | met, placed, ideal clocks | run 03 |
| outline | 1.5:1 at 54% after the scan swap | 146.2 x 220.3 um core, 54.02% | run 03, floorplan check |
| scan | 16 balanced chains | 16 chains of 899 or 900 flops, 2 lockup latches | run 03, stitch stage |
| crossings | every crossing listed and of its scheme | 6 of 6 items pass | `signoff --only crossings` on run 03 |
| bench | every run passes | 10 of 10 runs pass | `signoff --only bench`, `0390f93` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants`, `0390f93` |
| coverage | 90% of lines and branches | 99.3% lines, 98.0% branches | `signoff --only coverage`, `0390f93` |
| four-state reset run | no control output unknown after reset | passes on the synthesized netlist | `scripts/four_state.sh`, `8fbf7a3` |
| clock tree and global route | no overflow, setup and hold met at SS and FF | 0 overflow, -1 ps setup at SS, hold +19 ps SS and +10 ps FF | run 04, on run 02's placement |
| core clock skew | built tree, macro pins near the flops' mean | 113 ps SS, 68 ps FF; macro pins within 38 ps of the mean | run 04 |
| detailed routing, IR drop, DRC, LVS, whole sign-off | sign-off | not run yet | |
| Vt mix | SLVT at most 25%, RVT at least 35% | not run yet | |

## What is closed and what is open

The specification, reference model, full-size RTL, testbench and the flow
through detailed placement with scan stitching are in place, and the placed
design meets setup at SS with ideal clocks. The design is not signed off.
Open items:

- The block has one bonded lane, because the trial synthesis ran far over the
  cell estimate. The locked step goal of 448 cycles is the two-lane limit, so
  `biu:goals:bench_step_cycles` stays on `signoff/pending` (547 cycles against
  the one-lane limit of 576).
- The clock tree and global route stages have run once, on run 02's
  placement (run 04). They, and the detailed routing, filler and GDS stages
  that are written but not yet run, are not part of `make` yet, so no routed
  database, whole `signoff run`, leakage recovery or hand-off view exists.
- Seven clock pins of the force drain's output register see 61 ps of slew at
  TT after the tree, over the 60 ps limit (run 04).
- Known test weaknesses: the mutants' three survivors are argued, not proved,
  to change no output; one phase of the configuration unit test (core clock
  edges coinciding with fabric edges, with late synchronizers) shows an ERROR
  response after 8 wait states against the stated 7.

## Using the repository

The tools are the installed ones: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of
`$FLOW_HOME`. Python 3 needs `pytest` for the model's tests.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement and
scan stitching with the floorplan and scan check, and `signoff run --early`
on the stitched database. It ends with a line `N passed, N failed`, and
takes about 40 minutes on 15 cores (8 passed, 0 failed in a fresh clone of
commit `1a561ff`).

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
