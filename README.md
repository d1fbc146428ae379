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

![routed layout](runs/r14_routed.png)

Run 14's final GDS, signal layers M2 to M7 (`make routed-image`).

## Targets and results

Each row names its run. Figures through the SRAM macros rest on their
typical-only Liberty and are estimates. The [history of the
results](runs/history.rst) tells the longer story of each row.

| target | required | measured | run, commit |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS from one `make signoff` | SIGNOFF PASS, 28 checks pass, 6 of 6 steps | run 14, `2536912` |
| step time, workload | 576 cycles with one lane (448 with two) | 547 cycles | run 14, `2536912` |
| cells | about 50,000 (an estimate) | 90,007 at synthesis | run 14, `2536912` |
| die area at RTL freeze | at most 33,100 um2 | 33,014 um2 | run 14, `2536912` |
| core clock at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +5.0 ps setup, worst mode and corner | run 14, `2536912` |
| hold at SS and FF | met after extraction | +3.0 ps at FF, worst mode | run 14, `2536912` |
| fabric clock | 400 MHz, 75 ps uncertainty | met at every corner | run 14, `2536912` |
| outline | 1.5:1, 54% after the scan swap | 146.2 x 220.3 um core, 54.0% placed | runs 03 and 08, `987138f` |
| scan | 16 balanced chains | 16 chains of 899 or 900 flops, all flushed | run 14, `2536912` |
| port registers | within 50 ps of their mean | 30.5, 36.9 and 41.7 ps at SS, TT and FF | run 14, `2536912` |
| slew | at most 320 ps | 319 ps at FF (`scan_en_buffer_2_45/A`) | run 14, `2536912` |
| detailed routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | run 14, `2536912` |
| bench | every run passes | 15 of 15 items | run 14, `2536912` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | function checks, `df50bca` |
| coverage | 90% of lines and branches | 99.6% lines, 98.9% branches | function checks, `df50bca` |
| four-state reset run | no control output unknown | none unknown | run 14, `2536912` |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 1.8%, RVT 94.4% of 96,774 cells | run 14, `2536912` |
| TT leakage | recorded, closed and recovered | 1.347 and 1.192 mW, of which macros 1.160 | run 14, `2536912` |

## What is closed and what is open

Run 14 ran `SIGNOFF_RECORD=1 make signoff` in one piece in a fresh clone of
`2536912` with an empty build folder and ended SIGNOFF PASS, with every
project script passing and `signoff/pending` empty ([record](runs/r14_clean_signoff.rst)).
The figures above come from that run. Its lock check was N/A in the clone,
which has no locked copy beside it; `signoff lock` passes in this checkout.

Later commits add the hand-off views and their check, the leakage record,
and a repair that aims 10% under the slew limit and routes only the changed
nets. No `make signoff` has run on them yet. Open items:

- Thin margins in run 14's database: 319 ps at `scan_en_buffer_2_45/A`
  against the 320 ps slew limit at FF, and +3.0 ps of hold at FF on the
  scan link from `pair_ready`. The new repair targets 288 ps
  ([run 15](runs/r15_repair_margin.rst)). Its sizing leaves 0 nets over the
  target, and a trial route of 24 changed nets ended with 0 violations, but
  the repair's own route stage was stopped unfinished (853 violations at 60%
  of the router's first pass), so `make signoff` at the current commit is
  not known to pass the repair. Recovery, GDS and sign-off have not run on it.
- Clock tree, first to improve: in the worst setup path the launch clock
  reaches `g_lane[0].u_bond_lane/s13_m[13]` at 444 ps through a delay
  buffer before the stage 12 clock gate, and the capture clock reaches
  `total[1].u_mult.sum_q[18]` at 358 ps, so the path loses about 86 ps to
  skew between two gated branches of the lane (114.5 ps of `core_clk` skew
  at SS).
- The signoff command's mutant run counts mutants 4 and 92 as survivors.
  Both are proved harmless at the outputs that the block reads, but the
  drain-against-update condition under mutant 92 is only simulated. A
  second draw leaves mutants 0, 4, 96, 99, 100 and 104 with no better test.
  Mutants 0, 99 and 100 are argued to be harmless, not proved.
- The view check was run on run 12's views, not in `make signoff`; release
  1.0 is not declared.

The [history](runs/history.rst) gives each item in full.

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
| `make views` | GDS, LEF, netlist, SDC of both modes, SPEF and a Liberty model per corner in `build/flow/views/` |
| `make check-views` | reads every view back and checks the models against the block's timing |
| `make routed-image` | the layout picture above, from the final GDS |
| `make check-floorplan` | floorplan and scan targets on the placed design |

`make signoff` took 4 hours 41 minutes from an empty build folder (run
14). A stage is redone only when the content of its inputs changes. The
flow runs on a pinned 8 threads, which are part of every stage's inputs, so
`make` stops on a `NUM_CORES` from its command line. The documents start at the
[document index](doc/index.rst), and the runs at the [run table](runs/README.rst).
