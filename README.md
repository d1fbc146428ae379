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
Run 21 built `ba9f085` again from a clone of its own through global
routing, with synthesis and the grid taken from a build whose flow inputs
are the same files.

**Release 1.1 is in progress and not signed off.** The commits after
release 1.0 keep its RTL, testbench, outline and limits, and rebuild the
clock tree and the scan enable distribution: every clock gate stands at
its flops, the branches and leaves are balanced by measured arrival at the
clock tree stage and again on a first global route, and the post-route
repair aims at 288 ps and 90% of every load limit with a route of the
changed nets only, then repairs hold in shift mode in a stage of its own
(`12_eco_shift`), and checks the routed nets with the router's own check
(`eco_check.tcl`). Run 25, the first `make signoff` of these commits
(`f4fdf6c`, on run 24's build), ended SIGNOFF FAIL on the routing and DRC
checks only, with six corner-to-corner spacing violations in the route of
the changed nets ([run 25](runs/r25_signoff_routing.rst)). The
[release notes](doc/release_notes.rst) list the changes and the figures
before and after.

![routed layout](runs/r23_routed.png)

Run 23's routed layout (`10_detail_route`, release 1.1 work) with the nine
macros named, the pin edges by group and the signal wires of M2 to M7
(`flow/scripts/save_routed_image.py`). Its clock tree is in
[runs/r23_clock.png](runs/r23_clock.png), and release 1.0's routed layout
in [runs/r14_routed.png](runs/r14_routed.png).

## Targets and results

The release 1.0 column holds sign-off's figures from run 20 (`ba9f085`).
The release 1.1 column holds the flow's own figures from run 23 (`ea110d5`,
and `7a8d217` for the repair), which are not sign-off's, except where a
row names run 24 (`3ecfe4a`) or run 25's sign-off (`f4fdf6c`, on run 24's
build). Figures through
the SRAM macros rest on their typical-only Liberty and are estimates. The
[history](runs/history.rst) tells the story of each row.

| target | required | release 1.0 | release 1.1 work |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS from one `make signoff` | run 20: SIGNOFF PASS, 29 checks, and 30 under the release bars | run 25 (`f4fdf6c`): SIGNOFF FAIL, routing and drc failed, 26 other checks passed (27 under the release bars), 7 of 7 project steps passed |
| `core_clk` skew, every flop and latch | at most 60 ps at SS and FF (release 1.1) | 114.5 and 91.1 ps (run 12) | 50.1 and 34.6 ps on the routed, recovered `biu_final`, `report_clocks.tcl` passed |
| macro clock pins | within 40 ps of the flops' mean (release 1.1) | -41.9 to +35.6 ps at SS (run 12) | within 17.0 ps (SS) and 11.1 ps (FF) |
| step time, workload | 576 cycles with one lane | 547 cycles | RTL and bench unchanged |
| die area at RTL freeze | at most 33,100 um2 | 33,014 um2 | 33,014 um2, outline unchanged |
| core clock at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +5.0 ps setup, worst mode and corner | +0.7 ps closed and +1.1 ps recovered, at SS |
| hold at SS and FF | met after extraction | +3.0 ps at FF | run 25 sign-off: +1.8 ps, every mode and corner; flow's record of run 24: shift mode +14.2 and +8.1 ps closed, +26.7 and +9.9 ps recovered (SS, FF) |
| fabric clock | 400 MHz, 75 ps uncertainty | met at every corner | not judged |
| scan | 16 balanced chains | 16 chains of 899 or 900 flops, all flushed | run 25: scan flush of 16 chains passed |
| port registers | within 50 ps of their mean | 30.5, 36.9 and 41.7 ps at SS, TT and FF | within 18.5 ps (SS) and 14.0 ps (FF), `report_clocks.tcl` |
| slew and load | at most 320 ps; 288 ps and 90% for release 1.1 | 319 ps at FF (`scan_en_buffer_2_45/A`) | 281.8 ps and 63% after the repair, both modes, SS to FF |
| routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | run 25: LVS passed; 6 corner spacing violations (routing check), 1 of them in DRC's sampled windows (`M2.S.6`) |
| bench, mutants, coverage | every run; 85% of mutants; 90% of lines and branches | 15 of 15; 29 of 30 and 19 of 20; 99.6% and 98.9% | RTL and bench unchanged; run 25's bench (15 of 15 items), mutants and coverage checks passed |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 1.8%, RVT 94.4% of 96,774 cells | run 25: SLVT 1.3%, RVT 95.3% of 97,776 cells |
| TT leakage | recorded, closed and recovered | 1.347 and 1.192 mW, of which macros 1.160 | 1.348 and 1.187 mW |
| hand-off views | built and read back | 11 views built and 9 of 9 check steps passed in run 20 | 11 views built and 9 of 9 check steps passed in run 25 |

## What is closed and what is open

Release 1.0 closed every target in its column, with `signoff/pending`
empty and the lock check passing. For release 1.1 these are open:

- Routing and DRC: run 25's sign-off found six corner-to-corner spacing
  violations (M2, M3, M5), each between a net of the route of the changed
  nets and a net that the route held as a special wire, against which the
  router keeps only the minimum spacing. `eco_check.tcl` now runs the
  router's own check with every net regular around each routed net,
  routes the nets of its markers again and fails on any marker left; on
  run 24's database it found the same six markers and failed under
  `BIU_ECO_PROBE=drc`. Sign-off has not yet judged a build with it.
- Shift-mode hold is met in run 25's sign-off timing and in the flow's
  record of run 24 (+9.9 ps at FF recovered), after the repair stage
  `12_eco_shift`; every earlier hold repair reads `biu_func.sdc` alone.
- Run 25 ran outside the folder of the locked limits, so its lock check
  printed N/A; release 1.0's run 20 compared them and passed.
- The new post-route repair (288 ps, 90% of every load limit, route of
  the changed nets only) has run once, in run 23: 7 nets over the target
  before it, 0 after, with 6 Vt swaps, 1 sized driver and 2 buffers, and
  a route of the 5 changed nets that ended with 0 violations. Sign-off has
  not judged its result.
- The tree is still balanced by delay buffers after the tree builder has
  built it: run 23's global route stage holds 1,063 of them, against 60 in
  release 1.0, and insertion delay rose from 481 to 506 ps at SS. The tree
  builder's own tree spreads its leaves from 447 to 549 ps on the global
  route.
- Detailed routing still starts from 20,519 violations (24,113 in release
  1.0). It ended clean in 114 minutes in run 23, and the stages from synthesis
  to `11_final` added up to about 3 hours, against about 5 hours for the
  same stages of release 1.0 in run 20, on a slower day of the machine. A clean `make signoff` of release 1.1 has not run.
- The supply pins are on M9 only; the M8 straps under them are not pins.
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
| `make routed-image`, `make clock-image` | pictures of the final layout and of its clock tree |
| `make final` | post-route repair in func and shift mode, leakage recovery and its record, GDS |
| `make views`, `make check-views` | the hand-off views in `build/flow/views/`, and their check |
| `make signoff` | all of the above, the project's scripts, and `signoff run` |

`make signoff` with the record and the release bars took 5 hours 34
minutes for the build and 62 minutes for the steps after it (run 20, release
1.0). A stage is
redone only when the content of its inputs changes; the flow runs on a
pinned 8 threads. The documents start at the [index](doc/index.rst), the
runs at the [run table](runs/README.rst).
