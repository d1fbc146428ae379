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

**Release 1.1 is signed off at `c5c85ab` by run 27**, and is not yet
declared a release. The commits after release 1.0 keep its RTL,
testbench, outline and limits, and rebuild the clock tree and the scan
enable distribution: every clock gate stands at its flops, the branches
and leaves are balanced by measured arrival at the clock tree stage and
again on a first global route, and the post-route repair aims at 288 ps
and 90% of every load limit with a route of the changed nets only, then
repairs hold in shift mode in a stage of its own (`12_eco_shift`). The
route of the changed nets grows the held nets' M2 and M3 line ends for the
corner spacing rule, and the router's own check of the routed nets
(`eco_check.tcl`) routes the nets of its markers again and fails on any
left. Run 27 ran `make final` and then `SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1
make signoff` in a fresh clone of `c5c85ab`, over the build folder of runs
24 to 26, whose stages up to `12_eco_shift` have the same inputs; it
redid the stages from `12_eco_access` on. Both signoff runs ended SIGNOFF
PASS (29 checks, and 30 under the release bars, record 16 of 16, lock
compared), with every project step passing (`9 passed, 0 failed`)
([run 27](runs/r27_release_1_1.rst)). A `make signoff` of release 1.1 from
an empty build folder has not run. The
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
The release 1.1 column holds sign-off's figures from run 27 (`c5c85ab`)
where a row names it, and otherwise the flow's own figures from run 27's
build, or from run 23 (`ea110d5`, and `7a8d217` for the repair) where a
row names run 23. Figures through
the SRAM macros rest on their typical-only Liberty and are estimates. The
[history](runs/history.rst) tells the story of each row.

| target | required | release 1.0 | release 1.1 work |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS from one `make signoff` | run 20: SIGNOFF PASS, 29 checks, and 30 under the release bars | run 27 (`c5c85ab`): SIGNOFF PASS, 29 checks, and 30 under the release bars; 9 of 9 project steps passed |
| `core_clk` skew, every flop and latch | at most 60 ps at SS and FF (release 1.1) | 114.5 and 91.1 ps (run 12) | run 27's clock check: 50.1 and 34.6 ps on the routed, recovered `biu_final`, `report_clocks.tcl` passed |
| macro clock pins | within 40 ps of the flops' mean (release 1.1) | -41.9 to +35.6 ps at SS (run 12) | run 27's clock check: within 17.0 ps (SS) and 11.1 ps (FF) |
| step time, workload | 576 cycles with one lane | 547 cycles | RTL and bench unchanged |
| die area at RTL freeze | at most 33,100 um2 | 33,014 um2 | 33,014 um2, outline unchanged |
| core clock at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +5.0 ps setup, worst mode and corner | run 27 sign-off: +1.1 ps, worst mode and corner; flow's record: +0.7 ps closed and +1.1 ps recovered, at SS |
| hold at SS and FF | met after extraction | +3.0 ps at FF | run 27 sign-off: +1.8 ps, every mode and corner; flow's record of run 27: shift mode +14.1 and +8.1 ps closed, +26.7 and +9.9 ps recovered (SS, FF) |
| fabric clock | 400 MHz, 75 ps uncertainty | met at every corner | not judged |
| scan | 16 balanced chains | 16 chains of 899 or 900 flops, all flushed | run 27: scan flush of 16 chains passed |
| port registers | within 50 ps of their mean | 30.5, 36.9 and 41.7 ps at SS, TT and FF | run 27's clock check: within 18.5 ps (SS) and 14.0 ps (FF), `report_clocks.tcl` |
| slew and load | at most 320 ps; 288 ps and 90% for release 1.1 | 319 ps at FF (`scan_en_buffer_2_45/A`) | run 27: 281.8 ps and 63% after the repair, both modes, SS to FF |
| routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | run 27: routing (6 of 6), DRC (3 of 3) and LVS (7 of 7) passed |
| bench, mutants, coverage | every run; 85% of mutants; 90% of lines and branches | 15 of 15; 29 of 30 and 19 of 20; 99.6% and 98.9% | RTL and bench unchanged; run 27's bench (15 of 15 items), mutants and coverage checks passed |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 1.8%, RVT 94.4% of 96,774 cells | run 27: SLVT 1.3%, RVT 95.3% of 97,776 cells |
| TT leakage | recorded, closed and recovered | 1.347 and 1.192 mW, of which macros 1.160 | run 27: 1.348 and 1.187 mW |
| hand-off views | built and read back | 11 views built and 9 of 9 check steps passed in run 20 | 11 views built and 9 of 9 check steps passed in run 27 |

## What is closed and what is open

Release 1.0 closed every target in its column, with `signoff/pending`
empty and the lock check passing. Release 1.1 closed every target in its
column in run 27, with `signoff/pending` empty and the lock check
passing. For release 1.1 these stay open or are noted:

- Shift-mode hold is repaired by the stage `12_eco_shift`, in a session
  with the shift constraints; every earlier hold repair reads
  `biu_func.sdc` alone. Run 27 met it (+26.7 and +9.9 ps recovered, SS
  and FF, in the flow's record; sign-off's worst hold over every mode and
  corner is +1.8 ps).
- The route of the changed nets holds every other net as a special wire,
  against which the router keeps only the minimum spacing; the growth of
  held line ends covers the corner spacing rule on M2 and M3 only. On M4
  to M7 the router's check of the real wiring and its routes again are
  what catch such a violation (run 27: one, on M5, cleared in one round).
- Release 1.1 was signed off over a build folder whose stages up to
  `11_final` came from run 24's fresh clone of `087b5f1`, and
  `12_eco_placed` and `12_eco_shift` from run 24's post-route stages of
  `3ecfe4a`, each with the same inputs as at `c5c85ab`; a `make signoff`
  from an empty build folder has not run for it.
- The tree is still balanced by delay buffers after the tree builder has
  built it: run 23's global route stage holds 1,063 of them, against 60 in
  release 1.0, and insertion delay rose from 481 to 506 ps at SS. The tree
  builder's own tree spreads its leaves from 447 to 549 ps on the global
  route.
- Detailed routing still starts from 20,519 violations (24,113 in release
  1.0). It ended clean in 114 minutes in run 23, and the stages from synthesis
  to `11_final` added up to about 3 hours, against about 5 hours for the
  same stages of release 1.0 in run 20, on a slower day of the machine.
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
