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

![layout at global route](runs/r09_global_route.png)

The picture is run 09's database after the clock tree and global route
(macros blue, flops orange, other cells green).

## Targets and results

Figures come from the run named in each row, and the run records in
`runs/` name the commits. Figures through the SRAM macros rest on their
typical-only Liberty and are estimates. Timing before detailed routing uses
the flow's parasitic estimates, not sign-off's extraction.

| target | required | measured | run |
|---|---|---|---|
| step time, workload | 448 cycles (two lanes), 576 (one lane) | 547 cycles, one lane | bench `+test=workload`, `0390f93` |
| cells | about 50,000 (size check at most 150,000) | 90,007 synthesized | `signoff --only size`, run 05's netlist |
| core clock at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | sign-off +4.6 ps setup at the worst mode and corner (run 09's recovered database); flow +4.4 ps before and +4.6 ps after the recovery | run 09, whole sign-off run |
| hold at SS and FF | met after extraction | sign-off +3.4 ps at the worst mode and corner (run 09); flow +13.9 ps SS, +3.4 ps FF after the recovery | run 09, whole sign-off run |
| fabric clock at SS | 400 MHz, 75 ps uncertainty | met in sign-off at every corner | run 08 |
| outline | 1.5:1 at 54% after the scan swap | 146.2 x 220.3 um core, 54.0% placed, 57% routed (50.1% of the core outside the macros) | runs 03, 08 |
| scan | 16 balanced chains, flushed on the final netlist | 16 chains of 899 or 900 flops, 2 lockup latches; flush of all 16 chains passed on run 08's final netlist | run 08, `scripts/scan_flush.sh` |
| core clock tree | macro pins near the flops' mean, 60 ps slew at TT | skew 89.4 ps SS, 54.6 ps FF; macro pins -22.1 to +25.6 ps from the mean at SS; 6 of 645 port registers more than 30 ps from the mean at SS (worst +42.0 ps); no clock pin over 60 ps at TT | `report_clocks.tcl` on run 09's `biu_final.odb` |
| hold buffers | | 11,457 (run 05), 10,748 with gated branch balance (run 06), 2,901 with chains reordered along the tree (run 07), 2,734 routed (run 08), 2,841 after the tree (run 09) | runs 05 to 09 |
| logic checks | size, structure, equivalence, RTL match, crossings, gate-level bench | every item passes on run 09's final netlist, and frozen (recovered against closed) 24 of 24 | run 09's whole sign-off run |
| bench | every run passes | 11 of 11 runs pass | `signoff --only bench`, `3b197bc` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors 4 and 92 proved to leave every output that the block reads unchanged by `tests/mutants/prove_survivors.sh` (run in CI) | `signoff --only mutants`, `3b197bc`; proofs at the commit of this row |
| coverage | 90% of lines and branches | 99.6% lines, 98.9% branches, in CI | `signoff --only coverage`, `3b197bc` |
| four-state reset run | no control output unknown after reset | 1,219 core cycles, no unknown control output, on run 09's final netlist | `scripts/four_state.sh`, run 09 |
| detailed routing | no violation | 2 router violations (M4 spacing at the upper memories' `rd_out[0]`, over the abutted memory below; the floorplan of `f53a913` moves them apart), no open net; sign-off's drc and lvs pass on run 09's repaired GDS; 184 minutes | runs 08, 09 |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN in 40 minutes: 27 checks passed, open only routing (the router's 2 M4 markers) and goals (step cycles), both on `signoff/pending`; the first whole run (51 minutes) failed routing, drc and lvs on wires stripped by the repair's extraction, fixed in `92cf62d` | run 09, `SIGNOFF_RECORD=1 make signoff` at `7d92ac7` |
| Vt mix | SLVT at most 25%, RVT at least 35% | after leakage recovery 9.8% SLVT, 2.7% LVT, 87.5% RVT by count (closed: 19.1%, 6.2%, 74.7%); TT leakage 1.347 to 1.259 mW, of which the macros' 1.160 mW, so the standard cells' 0.187 to 0.099 mW | `13_leakage.txt` of run 09 |

## What is closed and what is open

The specification, reference model, full-size RTL, testbench and the flow
from synthesis to GDS are in place, and `make signoff` runs them in one
command. Run 08 was the first routed database, judged by a whole `signoff
run` (both modes, every corner). Run 09 (`runs/r09_grid_repair_recovery.rst`)
takes the flow from the power grid on with the fixes for run 08's misses.
The design is not signed off. Open items:

- Run 09's repaired database ends SIGNOFF OPEN in a whole sign-off run
  (`runs/r09_grid_repair_recovery.rst`): 27 checks passed, among them ir
  (the new grid), electrical, drc and lvs; routing is open on the router's
  two M4 markers and goals on the step-cycle row, both on
  `signoff/pending`. An earlier whole run failed routing, drc and lvs on
  wires that the post-route repair's extraction had stripped of the
  router's patches (fixed in `92cf62d`).
- Run 09's repair swapped nothing, and with `BIU_ECO_REROUTE=0` it did not
  route the two violating nets again. The BIU_ECO_REROUTE setting is part
  of the repair's stamp, so a `make` without it redoes the repair.
- Detailed routing of runs 05, 08 and 09 left 2 M4 spacing violations, between
  `rd_out[0]` of the upper memory of each stack, 48 nm above its bottom
  edge, and the memory abutted below. The floorplan now leaves four rows
  between them (`f53a913`, checked by `check_floorplan.tcl`), which takes
  effect from the next run from the floorplan; run 09 keeps the old one.
- The clock slew repair at global route needed to upsize and split the
  drivers of two gated leaves whose buffers stand far from their flops (runs
  08 and 09). Moving such a buffer onto its loads has not been tried.
- A whole `make signoff` from an empty build folder has not run in one
  piece. Its stages add up to about 5 hours on this machine, most of it in
  detailed routing, plus the sign-off run.
- The block has one bonded lane, because the trial synthesis ran far over the
  cell estimate. The locked step goal of 448 cycles is the two-lane limit, so
  `biu:goals:bench_step_cycles` stays on `signoff/pending` (547 cycles against
  the one-lane limit of 576).
- Known test weaknesses: the signoff command's mutant run counts mutants 4
  and 92 as survivors. Mutant 92 (reset inverted in a bank's add-stage clock
  enable) changes `force_data` only while `force_valid` is low, where the
  interface leaves it undefined, so no bench check can catch it;
  `tests/mutants/prove_survivors.sh` proves by induction that it leaves the
  bank's macro ports, flags and, once a drain has loaded it, its drained
  value unchanged (seen to fail on `tests/mutants/bad_92.sed`). That a drain
  request never meets an update in the same cycle is not proved there. Mutant
  4 is proved equivalent at the crossbar's valid outputs by the same script,
  but the signoff command's own proof gives up on it.
- Closed: the configuration unit test's ERROR response after 8 wait states
  (against the specified 6 or 7) came from its late synchronizer model, not
  the RTL. Where a core edge falls on a fabric edge (core phase 2250 ps),
  the simulator can order the edge before the change, which already takes
  the change one edge late, and the model then drew a second time at the
  next edge; no two-flop synchronizer takes a change two edges late. The
  model now gives each change one draw, the bench checks each access kind
  against its own range in the interface specification (register accesses
  and table writes 5 or 6, where it allowed 7), and `run_config.sh` runs
  the 2250 ps phase. With the old model the tightened bench fails at that
  phase (ERROR after 8, register accesses after 7); with the new one a
  sweep of 357 core phases (3 to 2,495 ps in steps of 7) with 6 seeds each
  passed all 2,142 runs.

## RTL freeze

The RTL is frozen at commit `8fbf7a3`, the last change to `rtl/`. The first
full pass (run 05) called for no RTL change: on the netlist after the clock
tree, `signoff run --only size,structure,crossings,equiv,rtl,gatesim`
passed every item, and the timing misses that remain after routing are
left to the flow and its post-route repair. Run 08's whole sign-off run
on the routed netlist called for none either: every logic, bench and
gate-level item passed, and its misses lie in the grid and the constraints.
A later RTL change needs a
reason from a report, a review finding or a failing test, and is listed in
this section with it.

## Using the repository

The tools are the installed ones: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of
`$FLOW_HOME`. Python 3 needs `pytest` for the model's tests.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants`, and beside them the flow through global
placement and scan stitching with the floorplan and scan check, and
`signoff run --early` on the stitched database. It ends with a line
`N passed, N failed`, and took 19 minutes on 15 cores in a fresh clone of
commit `8da48f9` (9 passed, 0 failed), beside a detailed route on 8
threads; alone it took 15 minutes at `3fbe3d6`. The flow step is most of
that time.

| command | result |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/` |
| `make place` | the project's stages through detailed placement |
| `make cts` | the clock tree, with timing repair at SS, FF and TT |
| `make route` | global and detailed routing |
| `make final` | filler, the post-route repair (Vt swaps first; the resizer and a new route only for what they leave), the leakage recovery and `biu_final.odb`, `.v` and `.gds` |
| `make signoff` | all of the above, the clock, cell, scan flush and four-state reports, then `signoff run signoff/biu.toml` (`SIGNOFF_RECORD=1` also writes `runs/signoff.csv`, `SIGNOFF_BUILD=0` judges the build folder as it is) |
| `make views` | the hand-off views from `biu_final.odb`: LEF, netlist, SDC, SPEF and a Liberty model per corner, in `build/flow/views/` |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `BIU_IR_DB=7_detail_place.odb openroad -exit -no_init flow/scripts/ir_estimate.tcl` | a static drop estimate of the VDD grid on a placed database, to compare grids before routing |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |
| `python3 scripts/gen_rsqrt.py` | regenerates the rsqrt table in the RTL and the model |

Each stage of the flow depends on a stamp of its inputs' content
(`scripts/stamp.sh`), so a stage is redone when a script, the constraints
or a setting changes, not when a file is merely newer. The flow runs on a
pinned 8 threads, so that a run repeats exactly. `make signoff` takes hours
(the stages of runs 05 and 08 add up to about 5.4 hours to GDS). It ends with a line
`N passed, N failed` and leaves its log in `build/flow/signoff.log` and the
signoff report in `build/signoff/`.

`build/` is scratch space and is never committed. The documents are in
`doc/` (start at `doc/index.rst`), and the run table and records are in
`runs/`.
