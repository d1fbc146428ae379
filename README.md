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

![layout at global route](runs/r11_global_route.png)

The picture is run 11's database after the clock tree and global route
(macros blue, flops orange, other cells green), with four rows between
the stacked memories on the left and right edges.

## Targets and results

Figures come from the run named in each row, and the run records in
`runs/` name the commits. Figures through the SRAM macros rest on their
typical-only Liberty and are estimates. Timing before detailed routing uses
the flow's parasitic estimates, not sign-off's extraction.

| target | required | measured | run |
|---|---|---|---|
| step time, workload | 448 cycles (two lanes), 576 (one lane) | 547 cycles, one lane | bench `+test=workload`, `0390f93` |
| cells | about 50,000 (size check at most 150,000) | 90,007 synthesized | `signoff --only size`, run 05's netlist |
| core clock at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | sign-off +5.0 ps setup at the worst mode and corner (run 12's recovered database); flow -4.2 ps after routing, -7.6 ps after the two clock buffer swaps for port skew, +6.4 ps after 27 data path Vt swaps, +5.0 ps after the recovery | run 12, whole sign-off run |
| hold at SS and FF | met after extraction | sign-off +3.0 ps at the worst mode and corner (run 12); flow +19.6 ps SS, +3.0 ps FF after the recovery | run 12, whole sign-off run |
| fabric clock at SS | 400 MHz, 75 ps uncertainty | met in sign-off at every corner | run 08 |
| outline | 1.5:1 at 54% after the scan swap | 146.2 x 220.3 um core, 54.0% placed, 57% routed (50.1% of the core outside the macros) | runs 03, 08 |
| scan | 16 balanced chains, flushed on the final netlist | 16 chains of 899 or 900 flops, 2 lockup latches; flush of all 16 chains passed on run 12's final netlist | run 12, `scripts/scan_flush.sh` |
| core clock tree | macro pins near the flops' mean, 60 ps slew at TT, port registers within sign-off's 50 ps | skew 114.5 ps SS, 91.1 ps FF; macro pins -41.9 to +35.6 ps from the flops' mean at SS; port registers within +29.7 ps (SS) and +41.6 ps (FF) of their mean (`u_pair_intake/pair_ready`, after two clock buffers went to SLVT; run 11: +79.5 ps); sign-off port skew 30.5 ps SS, 36.9 ps TT, 41.7 ps FF against 50, 0 of 826 over; no clock pin over its slew limit | `report_clocks.tcl` on run 12's `biu_final.odb`; run 12's whole sign-off run |
| hold buffers | | 11,457 (run 05), 10,748 with gated branch balance (run 06), 2,901 with chains reordered along the tree (run 07), 2,734 routed (run 08), 2,841 after the tree (run 09), 3,026 after the tree (runs 10 and 11) | runs 05 to 11 |
| logic checks | size, structure, equivalence, RTL match, crossings, gate-level bench | every item passes on run 12's final netlist, and frozen (recovered against closed) 24 of 24 | run 12's whole sign-off run |
| bench | every run passes | 11 of 11 runs pass | `signoff --only bench`, `df50bca` (and `3b197bc`) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors 4 and 92 proved to leave every output that the block reads unchanged by `tests/mutants/prove_survivors.sh` (run in CI) | `signoff --only mutants`, `df50bca` (and `3b197bc`); proofs at `c5b45c9` |
| coverage | 90% of lines and branches | 99.6% lines, 98.9% branches, in CI | `signoff --only coverage`, `df50bca` (and `3b197bc`) |
| four-state reset run | no control output unknown after reset | no unknown control output after reset on run 12's final netlist | `scripts/four_state.sh`, run 12 |
| detailed routing | no violation | 0 router violations after 158.9 minutes with the stacked memories four rows apart (runs 05, 08 and 09 left 2 M4 spacing violations with them abutted) | run 11 |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN in 36 minutes: all 28 checks that apply pass; the one open item is the locked step goal (`signoff/pending`). Run 11 had failed electrical and clocks | run 12, `SIGNOFF_RECORD=1 make signoff` at `e4a0b31` |
| Vt mix | SLVT at most 25%, RVT at least 35% | after leakage recovery 1.8% SLVT, 3.8% LVT, 94.4% RVT by count (closed: 19.1%, 6.1%, 74.7%); TT leakage 1.347 to 1.192 mW, of which the macros' 1.160 mW, so the standard cells' 0.187 to 0.032 mW | `13_leakage.txt` of run 12 |

## What is closed and what is open

The specification, reference model, full-size RTL, testbench and the flow
from synthesis to GDS are in place, and `make signoff` runs them in one
command. Run 08 was the first routed database, judged by a whole `signoff
run` (both modes, every corner). Run 11 built the level from an empty build
folder with `make signoff`; run 12 (`runs/r12_port_skew_slew.rst`) redid
its post-route repair and recovery with the fixes for its two failed
checks. The figures in this README come from run 12 at `e4a0b31` unless a
row names another run. The commits after it change no flow input that
alters a result: the bench, its cases and CI gained checks (their
`signoff run --only lock,design,bench,coverage,mutants,gatesim` passes
every item at `df50bca`), `make` stops on a thread count from its command
line, and one comment in the recovery script changed (its stamp with
it, so `make` redoes the recovery and the GDS). The design is not signed
off. Open items:

- Run 12's whole sign-off run ends SIGNOFF OPEN: every check that applies
  passes (28), and the one open item is the locked step goal below. The
  port registers are within 41.7 ps of their mean (limit 50) after the
  repair put the leaf and branch buffers above `u_pair_intake/pair_ready`
  on SLVT, and no pin is over the 320 ps slew limit now that the recovery
  keeps the repair's swaps and puts back any swap that raises a net over
  310 ps.
- Thin margins: `scan_en_buffer_2_45/A` is 1 ps under the slew limit at FF
  in sign-off (319 ps), and `pair_ready` 8.3 ps inside the port skew limit
  at FF. The flow's extraction reads the same 319 ps: the repair's slew
  target is the limit itself, and the recovery leaves nets that were over
  its 310 ps guard before it as they were. A target under the limit for the
  repair has not been tried.
- The repair's Vt swaps closed run 12's setup misses with no wire change.
  Where swaps do not suffice, the repair's resizer and new route of the
  changed nets remain: that route is a pass of the router over the die,
  which in run 11's first attempt took 41 minutes for one iteration and
  left 757 violations on a clean layout, and was stopped
  (`runs/r11_clean_signoff.rst`). The BIU_ECO_REROUTE setting is part of
  the repair's stamp, so a `make` without it redoes the repair.
- The clock slew repair at global route needed to upsize and split the
  drivers of two gated leaves whose buffers stand far from their flops (runs
  08 to 11). Moving such a buffer onto its loads has not been tried.
- `make signoff` from an empty build folder (run 11) did not run in one
  piece: it was stopped in the post-route repair, and after the fixes of
  `547daa8` (Vt swaps named no cell under a bracketed hierarchy) and
  `202f9fd` (the synthesis rule lost its stamp) the same command finished
  from the routed database. Its parts took 4 hours 47 minutes (synthesis
  to the stopped repair, of which 2 hours 39 minutes of detailed routing)
  and 1 hour 10 minutes (repair, recovery and GDS 24 minutes, the signoff
  run and the project's scripts 46 minutes). Run 13 ran `make signoff` in a
  fresh clone of `524b031`: every database from synthesis to the post-route
  repair was byte for byte equal to runs 11 and 12 (4 hours 9 minutes to
  there, beside other jobs); it was stopped in the recovery, so the clone's
  GDS and signoff run were not made (`runs/r13_clean_checkout.rst`).
  Run 12's repair, recovery and
  GDS took 30 minutes (11:05 to 11:35) and its sign-off run 36.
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
  request never meets an update in the same cycle is not proved there;
  `tests/unit/run_drain_update.sh` (in CI) checks it by simulation in each
  of the bench's 11 runs, with a checker bound into the four banks (about
  11,000 updates and 4,860 drain requests a bank, never in one cycle; its
  `--bad` build fails as it should). That is a test, not a proof. Mutant
  4 is proved equivalent at the crossbar's valid outputs by the same script,
  but the signoff command's own proof gives up on it.
- A second draw of mutants (`signoff run --only mutants --seed 2`) passes
  both bars (27 of 30 over all modules, 15 of 20 in control) but left 8
  survivors. Two showed bench gaps and are now caught. Mutant 102 (a write
  to any register at a high-half word offset empties the table staging
  register) by `test=ahb` (`staging_keeps`). Mutant 29 (the rounding of
  one component of `v = w - rnd(cos u, 14)` follows the sign of `cos`
  alone) by `test=edges`, whose `rounding` case now has, for each
  component and each of `ua` and `ub`, an angle where `cos u` is an exact
  half before it rounds, with that component of `u` negative. With both,
  `signoff run --only lock,design,bench,coverage,mutants,gatesim` passed
  every item, and the second draw left 6 survivors. Those have no better
  test yet: 0 (the topology streamer's lane valid follows the fetch stage
  in the first cycle of a core reset; by reasoning the lane is in reset
  then too, not proved), 4 (the crossbar survivor above), 96 (the fabric reset
  notice goes to REQUEST in place of CLEARED while the fabric is in reset),
  99 (the topology walk reports done one cycle after compute start;
  compute end also waits for the pair stream and the lane, and a trial
  with the empty-pairs case at full pair rate did not catch it either: by
  the latencies of the two pipelines the first word seems to reach the
  lane before a one-beat pair stream can be done, not proved), 100 (a power-saving
  clock enable of one lane entry held on while that entry is free; by
  reasoning its extra loads are overwritten before use, not proved) and
  104 (the high bit of bank 3's beat need inverted where it selects the
  crossbar's room).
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

It runs the model's tests, the unit benches, the drain and update check
over the bench, `signoff run --only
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
pinned 8 threads, so that a run repeats exactly (runs 10 and 11 gave equal
databases up to global route on 4 and 8 threads). The thread count is part
of every physical stage's stamp, so make stops on a `NUM_CORES` given on
its command line rather than redo the level. `make signoff` takes
about 5 hours 10 minutes from an empty build folder (run 11, whose parts
took 4 hours 47 minutes to the final stage and the stopped repair, 24
minutes for the repair, recovery and GDS, and 46 minutes for the signoff
run; 2 hours 39 minutes of it detailed routing). It ends with a line
`N passed, N failed` and leaves its log in `build/flow/signoff.log` and the
signoff report in `build/signoff/`.

`build/` is scratch space and is never committed. The documents are in
`doc/` (start at `doc/index.rst`), and the run table and records are in
`runs/`.
