# BARCHAN-BIU

BARCHAN-BIU (`biu`) is the bonded-chain interaction unit of a tile of a
dissipative particle dynamics chip. In every step it walks a topology table,
computes harmonic bond-stretch and cosine bending forces, drops excluded
pairs from the nonbonded pair forces that the pair block sends, and sums
both per particle in four accumulator banks. The sums leave as a force
stream, and a 256-bit halo ring passes through in exactly two cycles. The
block runs at 1.0 GHz on `core_clk` with an AHB-Lite slave on a 400 MHz
`fab_clk`, holds nine SRAM macros, and is built on ASAP7.

Each bonded lane holds about twenty shared multipliers with their pipeline
registers, which the estimate of 50,000 cells did not foresee, and trial
synthesis gave 207,609 cells with two lanes (run 01). The block therefore has
one lane, a planned size of 90,007 cells at synthesis (run 05) and a step
limit of 576 cycles, of which the workload takes 547.

![layout at global route](runs/r11_global_route.png)

Run 11's database after the clock tree and global route (macros blue, flops
orange, other cells green).

## Targets and results

Each row names its run. Figures through the SRAM macros rest on their
typical-only Liberty and are estimates. The [history of the
results](runs/history.rst) tells the longer story of each row.

| target | required | measured | run, commit |
|---|---|---|---|
| step time, workload | 576 cycles with one lane (448 with two) | 547 cycles | bench `+test=workload`, `0390f93` |
| cells | about 50,000 (an estimate) | 90,007 at synthesis | run 05, `5071368` |
| core clock at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +5.0 ps setup, worst mode and corner | run 12, `e4a0b31` |
| hold at SS and FF | met after extraction | +3.0 ps, worst mode and corner | run 12, `e4a0b31` |
| fabric clock | 400 MHz, 75 ps uncertainty | met at every corner | run 08, `987138f` |
| outline | 1.5:1, 54% after the scan swap | 146.2 x 220.3 um core, 54.0% placed | runs 03 and 08, `987138f` |
| scan | 16 balanced chains | 16 chains of 899 or 900 flops, all flushed | run 12, `e4a0b31` |
| port registers | within 50 ps of their mean | 41.7 ps at FF, 0 of 826 over | run 12, `e4a0b31` |
| detailed routing | no violation | 0 violations | run 11, `202f9fd` |
| logic checks | every item passes | every item passes | run 12, `e4a0b31` |
| bench | every run passes | 11 of 11 | function checks, `df50bca` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | function checks, `df50bca` |
| coverage | 90% of lines and branches | 99.6% lines, 98.9% branches | function checks, `df50bca` |
| four-state reset run | no control output unknown | none unknown | run 12, `e4a0b31` |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 1.8%, RVT 94.4% by count | run 12, `e4a0b31` |
| TT leakage | recorded, closed and recovered | 1.347 and 1.192 mW, of which macros 1.160 | run 12, `e4a0b31` |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, step goal (then 448) open | run 12, `e4a0b31` |

## What is closed and what is open

The specification, reference model, RTL (frozen at `8fbf7a3`), testbench
and the flow from synthesis to GDS are in place, and `make signoff` runs
them in one command. The design is not signed off.

- Run 12's whole sign-off run ended SIGNOFF OPEN. Every check that applies
  passed, and the one open item was the step goal, then locked at the
  two-lane 448 cycles. The goal is now the one-lane 576 cycles and `signoff/pending` is
  empty. The bench, placement and goals checks pass on run 12's build, but
  no whole sign-off run has been made under the new limits.
- Thin margins: `scan_en_buffer_2_45/A` is 1 ps under the 320 ps slew limit
  at FF (319 ps), and `pair_ready` is 8.3 ps inside the port skew limit at
  FF.
- Not tried: a slew target under the limit for the post-route repair, and
  moving far clock buffers onto their loads. A repair that routes again
  costs a router pass over the die (41 minutes in run 11).
- `make signoff` has not run in one piece from an empty build folder. Run
  11 was restarted after two fixes, and run 13 was stopped in the recovery.
- The signoff command's mutant run counts mutants 4 and 92 as survivors.
  Both are proved harmless at the outputs that the block reads, but the
  drain-against-update condition under mutant 92 is only simulated. A
  second draw leaves mutants 0, 4, 96, 99, 100 and 104 with no better test.
  Mutants 0, 99 and 100 are argued to be harmless, not proved.

The history gives each item in full.

## Building and testing

You need the installed tools: `signoff`, the sign-off command (read
`signoff help`, and note that only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and Python 3
with `pytest`.

CI runs `make ci`, which runs the model's tests, the
unit benches, `signoff run --only lock,design,bench,coverage,mutants`, and
the flow through global placement with the floorplan and scan check and
`signoff run --early`. It ends with a line `N passed, N failed` and took 15
minutes on its own at `3fbe3d6`.

| command | result |
|---|---|
| `make synth`, `place`, `cts`, `route` | the flow up to that stage in `build/flow/` |
| `make final` | filler, post-route repair, leakage recovery and its record, `biu_final.odb` and `.gds` |
| `make signoff` | everything above, the project's reports and scripts, then `signoff run signoff/biu.toml` |
| `make views` | LEF, netlist, SDC, SPEF and a Liberty model per corner in `build/flow/views/` |
| `make check-floorplan` | floorplan and scan targets on the placed design |

`make signoff` takes about 5 hours 10 minutes from an empty build folder
(run 11). A stage is redone only when the content of its inputs changes. The
flow runs on a pinned 8 threads, which are part of every stage's inputs, so
`make` stops on a `NUM_CORES` from its command line. The documents start at the
[document index](doc/index.rst), and the runs at the [run table](runs/README.rst).
