History of the results
======================

This page keeps the longer story behind the short table in the README: how
each figure came about, run by run, what is still open and why, and the
known weaknesses of the tests. The table of runs and the record of each run
are in the `run table <README.rst>`__. Figures come from the run that each
sentence names. Figures through the SRAM macros rest on their typical-only
Liberty and are estimates, and timing before detailed routing uses the
flow's parasitic estimates, not sign-off's extraction.

Results by target
-----------------

Picture. The README shows run 16's final GDS on the signal layers M2 to
M7, made by ``make routed-image``.

Main steps. Run 08 was the first routed database, judged by a whole
``signoff run`` (both modes, every corner). Run 11 built the level from an
empty build folder with ``make signoff``, and run 12 (`Run 12: port register
skew and the recovery's slew <r12_port_skew_slew.rst>`__) redid its
post-route repair and recovery with the fixes for its two failed checks.

Cells. ``signoff --only size`` on run 05's netlist counted 90,007 cells at
synthesis. The size check allows at most 150,000.

Core clock at SS. The flow's own timing was -4.2 ps of setup after
routing (run 11), -7.6 ps after the two clock buffer swaps for port skew,
+6.4 ps after 27 data path Vt swaps and +5.0 ps after the leakage recovery
(run 12). Run 12's whole sign-off run found +5.0 ps at the worst mode and
corner on the recovered database.

Hold at SS and FF. Sign-off found +3.0 ps at the worst mode and corner in
run 12. The flow's figures after the recovery are +19.6 ps at SS and
+3.0 ps at FF.

Fabric clock. Sign-off met 400 MHz with 75 ps of uncertainty at every
corner in run 08.

Outline. The core is 146.2 x 220.3 um, 54.0% placed and 57% routed (50.1%
of the core outside the macros), from runs 03 and 08. Run 03 ran on
``4bbe989`` with edits and run 08 on ``987138f``.

Scan. There are 16 chains of 899 or 900 flops and 2 lockup latches. The
flush of all 16 chains (``scripts/scan_flush.sh``) passed on run 12's
final netlist.

Core clock tree. From ``report_clocks.tcl`` on run 12's ``biu_final.odb``
the skew is 114.5 ps at SS and 91.1 ps at FF, and the macro clock pins lie
-41.9 to +35.6 ps from the flops' mean at SS. The port registers are
within +29.7 ps (SS) and +41.6 ps (FF) of their mean, the farthest being
``u_pair_intake/pair_ready`` after two clock buffers went to SLVT (run 11:
+79.5 ps). Sign-off's port skew in run 12 is 30.5 ps at SS, 36.9 ps at TT
and 41.7 ps at FF against 50 ps, with 0 of 826 port registers over, and no
clock pin is over its slew limit. The target is macro pins near the flops'
mean, 60 ps of slew at TT and port registers within sign-off's 50 ps.

Hold buffers. The count was 11,457 in run 05, 10,748 with gated branch
balance (run 06), 2,901 with the chains reordered along the tree (run 07),
2,734 routed (run 08), 2,841 after the tree (run 09) and 3,026 after the
tree in runs 10 and 11.

Logic checks. Size, structure, equivalence, RTL match, crossings and the
gate-level bench pass on run 12's final netlist, and the frozen check
(recovered against closed) passes 24 of 24 items.

Bench, mutants and coverage. At ``df50bca`` (and ``3b197bc``) the bench
passes 11 of 11 runs, the mutant run kills 29 of 30 over all modules and
19 of 20 in control (bars 26 of 30 and 14 of 20), and coverage is 99.6% of
lines and 98.9% of branches (bar 90%), in CI. Survivors 4 and 92 are proved
to leave every output that the block reads unchanged by
``tests/mutants/prove_survivors.sh`` (run in CI, proofs at ``c5b45c9``).
At ``ce2fc6b`` the default draw gives the same figures, and the second
draw's survivors are answered under Test weaknesses below.

Four-state reset run. ``scripts/four_state.sh`` found no unknown control
output after reset on run 12's final netlist.

Detailed routing. Run 11 ended with 0 router violations after 158.9
minutes, with the stacked memories four rows apart. Runs 05, 08 and 09
left 2 M4 spacing violations with them abutted.

Whole sign-off. Run 12 (``SIGNOFF_RECORD=1 make signoff`` at ``e4a0b31``)
ended SIGNOFF OPEN in 36 minutes. All 28 checks that apply passed, and the
one open item was the step goal, then locked at the two-lane 448 cycles.
Run 11 had failed the electrical and clocks checks. The step goal is now
locked at 576 cycles, the one-lane limit, with a die area goal of at most
33,100 um2, and ``signoff/pending`` is empty. A run of the bench,
placement and goals checks on run 12's build passes both goals (547 cycles,
33,014 um2). The whole sign-off run has not been repeated under the new
limits.

Vt mix. In ``13_leakage.txt`` of run 12 the recovered database is 1.8%
SLVT, 3.8% LVT and 94.4% RVT by count, against 19.1%, 6.1% and 74.7% for the
closed one. TT leakage fell from 1.347 to 1.192 mW, of which the macros take
1.160 mW, so the standard cells went from 0.187 to 0.032 mW. Run 12's
recovery counted only cells of LEF class CORE in that report, which left out
the 403 tie cells. The cell report of run 12's sign-off run counts them and
gives 1.8% SLVT, 3.7% LVT and 94.4% RVT of 96,774 cells, and the recovery now
counts the mix in the same way.

Since run 12
------------

Runs 14 and 16 rebuilt run 12's databases byte for byte, so where this
page names run 12's figures they are also theirs. The commits after run 12 change no flow input that alters a
result. The bench, its cases and CI gained checks, and their ``signoff run
--only lock,design,bench,coverage,mutants,gatesim`` passes every item at
``df50bca``. ``make`` stops on a thread count from its command line. One
comment in the recovery script changed, its stamp with it, so ``make``
redid the recovery and the GDS, and the database came out byte for byte
equal. The locked limits then took the one-lane step limit and the die
area goal, and the cell report fails ``make signoff`` when the Vt mix is
missed. The recovery stage now also writes the leakage record (below).

Release 1.0
-----------

Run 16 (`Run 16: the release run <r16_release.rst>`__) ran
``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff`` in a fresh clone of
``9d8e453`` with an empty build folder, beside the locked limits. Its
databases are byte for byte those of runs 12 and 14, so the figures of the
README are the same as theirs. Its record gives what each step and each
signoff run ended with.

Run 18 (`Run 18: the release run of 8e1ec1c, stopped in detailed routing
<r18_release_stopped.rst>`__) ran the same in a fresh clone of ``8e1ec1c``.
Every stage ran 20 to 75% slower than in run 16, and it was stopped in
detailed routing, since it could not end before work stopped. Its
databases up to global routing equal run 16's. Other jobs ran beside it,
but run 20, alone, was as slow in the early stages, so the machine's speed
accounts for much of the delay.

Run 19 (`Run 19: the sign-off steps after the build <r19_signoff_tail.rst>`__)
ran the steps after the build of ``b29ce48`` on a copy of run 16's build.
Both signoff runs ended SIGNOFF PASS, the recording run with 29 checks
passed and the release run under the release bars with 30, its record
check included, and the views, the view check and the project's four
scripts passed. The steps took 87 minutes. This is the release bars' first
whole run on the block, but not the release: the build was copied, not
made in the clone.

Run 20 (`Run 20: the release run of ba9f085, in two parts
<r20_release_build.rst>`__) ran ``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make
signoff`` in a fresh clone of ``ba9f085`` with an empty build folder and
nothing else on the machine. Its build passed in 20,032 s, and every
database is byte for byte run 16's. Detailed routing took 215 minutes
against run 16's 194, and the run was stopped after the build, before the
steps after it, which could not have ended before work stopped. It resumed
in the same clone and build folder with the same command: ``make`` redid
no stage, and the steps after the build passed in 3,742 s with ``9 passed,
0 failed``. Both signoff runs ended SIGNOFF PASS, the recording run with 29
checks and the release run under the release bars with 30, its record
check (16 of 16) included, and the views were built and read back. Run 20
is the release run of release 1.0 on ``ba9f085``.

Before the release the post-route repair went back to run 14's: the repair
aiming 10% under the slew limit (runs 15 and 17) had not yet passed its own
route and timing stages. Its scripts are those of ``9d51951``, and run 17's
changes to them were not kept.

Release 1.1 work
----------------

Run 21 (`Run 21: release 1.0's clock tree, measured branch by branch
<r21_release_1_0_tree.rst>`__) built release 1.0 again from a clone of
``ba9f085`` to global routing and measured its tree with the new clock
report. Its skew is 110.0 ps at SS after the tree and 157.0 ps on the
global route. The free-running flops spread over 104 ps by wire, the far
south-west being the latest, and the clock gates sat 34 um on average from
their flops.

Run 22 (`Run 22: clock tree trials on the new placement
<r22_tree_trials.rst>`__) tried the new placement and the balance by
measured arrival at the clock tree stage and on the global route. Gates at
their flops alone took the spread from 110 to 69 ps and the hold buffers
from 3,026 to 2,363. The balance of every leaf on the global route then
left 42.7 ps of skew at SS and 28.0 ps at FF on global route parasitics.

Run 23 (`Run 23: release 1.1's flow through routing <r23_routed.rst>`__)
ran the flow of ``ea110d5`` and ``7a8d217`` in the main build folder from
the clock tree on. Detailed routing ended with 0 violations in 114 minutes, and the clock
report on the routed database passed every target: 50.1 ps of skew at SS
and 34.6 ps at FF, the macro clock pins within 17.0 ps of the flops' mean,
against 114.5 and 91.1 ps for release 1.0 (run 12). The new post-route
repair took 7 nets over 288 ps to none, with a route of 5 changed nets
that ended clean, and the recovery left +1.1 ps of setup at SS, 1.3% SLVT
and 1.187 mW of TT leakage. Shift-mode hold is missed by 1.6 ps at FF on
the recovered database (6.6 ps on the closed one) in the leakage record,
and stands in ``signoff/pending``. The balance still pads the tree with
1,063 delay buffers, and the views and sign-off of this run have not run.

Run 24 (`Run 24: shift-mode hold repair and the release 1.1 build
<r24_shift_hold.rst>`__) gives the true cause of run 23's shift-mode miss:
every hold repair of the flow read ``biu_func.sdc`` alone. A new stage
``12_eco_shift`` repairs hold with the shift constraints after the
functional post-route repair, and the stage, the post-route timing and the
leakage record fail on a shift-mode hold miss. A trial on the global
route took shift-mode hold from -5.4 and -4.0 ps (SS, FF) to +14.4 and
+10.1 ps with 38 buffers. The misses were on halo ring input flops and the
core reset synchronizer, none on the scan path. Run 24 then built release
1.1 in a fresh clone and routed it to the same database as run 23. Its
post-route stages met shift-mode hold: +14.2 and +8.1 ps (SS, FF) closed,
+26.7 and +9.9 ps recovered.

Run 25 (`Run 25: sign-off of run 24's build, and the router's check of the
ECO route <r25_signoff_routing.rst>`__) ran ``make signoff`` on that build:
timing met in every mode and corner (+1.1 ps setup, +1.8 ps hold), every
project step passed, and both signoff runs failed on six corner-to-corner
spacing violations between nets of the route of the changed nets and nets
that the route held as special wires. The router keeps only the minimum
spacing to such wires. The post-route repair now runs the router's own
check on the routed nets, with every net regular, in a session of its
own, routes the nets of its markers again in another, and fails on any
marker left after three rounds.

Run 26 (`Run 26: rounds of check and route again that did not converge,
and the grown line ends <r26_check_rounds.rst>`__) ran that stage: the
checks found 6, 5, 4 and 1 markers, and the stage failed on the last. Each
route again held the other nets the same way and left new corner spacing
violations; eight rounds in a trial went on to 10 markers. The route now
grows the held line ends on M2 and M3 (1 nm on each side, 16 nm along),
so that the router's minimum spacing to them gives the 20 nm corner
spacing; in a trial the check then found only one marker, between two
port wires on M5, which one route again cleared.

Run 27 (`Run 27: release 1.1 sign-off with the grown line ends
<r27_release_1_1.rst>`__) built ``c5c85ab`` in a fresh clone over the same
build folder and ran ``make signoff`` with the record and the release bars:
SIGNOFF PASS in both signoff runs, with the lock compared, routing and DRC
clean, +1.1 ps setup and +1.8 ps hold over every mode and corner, and
shift-mode hold in the flow's record +26.7 and +9.9 ps (SS, FF) on the
recovered database.

Leakage record
--------------

The recovery stage writes ``build/flow/reports/13_leakage_record.rst``. It
gives, for the closed database (``12_eco``) and the recovered one
(``13_recover``), the TT leakage in total, of the macros and of the
standard cells, the Vt mix by count and by area (fillers, decaps and taps
left out, tie cells in), and the worst setup and hold slack in both modes
at SS and FF. The functional figures come from the recovery's own session.
A second session times both databases with the shift constraints. It gives
each cell of the closed database its recovered flavor rather than loading
the libraries and parasitics again. The stage fails, and removes the
recovered database, when a slack that was not negative before the recovery
is negative after it, or a negative one is worse, and on any shift-mode
hold slack below zero at SS or FF. A figure that cannot be
read fails the stage too. ``BIU_RECORD_PROBE=hold`` raises the hold
uncertainty of the recovered database in shift mode to show the failure.

Open items in detail
--------------------

Port skew and slew. Run 12's repair put the leaf and branch buffers above
``u_pair_intake/pair_ready`` on SLVT, which brought the port registers
within 41.7 ps of their mean (limit 50). No pin is over the 320 ps slew
limit, because the recovery keeps the repair's swaps and puts back any swap
that raises a net over 310 ps.

Thin margins. ``scan_en_buffer_2_45/A`` is 1 ps under the slew limit at FF
in sign-off (319 ps), and ``pair_ready`` is 8.3 ps inside the port skew
limit at FF. The flow's extraction reads the same 319 ps. The released
repair's slew target is the limit itself, and the recovery leaves nets that
were over its 310 ps guard before it as they were. A repair aiming at 288 ps
(`run 15 <r15_repair_margin.rst>`__, `run 17 <r17_repair_route.rst>`__)
clears every net by its own estimate, and its route of the changed nets
ends clean when pin access runs in a session of its own, but after the
route four scan-enable nets read 331 to 348 ps. A probe of those four nets
showed why: their drivers' slews hardly changed, but each net's new route
is 10 to 32% more resistive than run 11's, on which the sizing had judged
it, and the slew of such a net is made mostly in the wire. The next repair
should split those nets' far loads and judge them on new wires.

Repair by route. The repair's Vt swaps closed run 12's setup misses with no
wire change. Where swaps do not suffice, the repair's resizer and a new
route of the changed nets remain. That route is a pass of the router over
the die, which in run 11's first attempt took 41 minutes for one iteration
and left 757 violations on a clean layout, and was stopped (`Run 11: make
signoff from an empty build folder <r11_clean_signoff.rst>`__). The
``BIU_ECO_REROUTE`` setting is part of the repair's stamp, so a ``make``
without it redoes the repair.

Clock slew at global route. The repair needed to upsize and split the
drivers of two gated leaves whose buffers stand far from their flops (runs
08 to 11). Moving such a buffer onto its loads has not been tried.

``make signoff`` in one piece. Run 11 did not run in one piece from an
empty build folder, and run 13 was stopped in the recovery. Run 14 did, in
a fresh clone, in 4 hours 41 minutes, 166 of them in the detailed route.
Run 16's ran every step in a fresh clone (the build 4 hours 49 minutes, 194
of them in the detailed route beside run 17), but its signoff step refused
``--record`` and ``--release`` in one run, so the two signoff runs ran by
hand on the same build after it; ``0b793d5`` runs them one after the
other. Run 20, the release run, ran in a fresh clone from an empty build
folder in two parts, stopped after its build and resumed with the same
command (20,032 s and 3,742 s). A run in one piece with the record and the
release bars has not been made; at run 20's speed it takes about 6 hours
40 minutes.

One bonded lane. Trial synthesis ran far over the cell estimate, so the
block has one lane. Its step limit is 576 cycles, and the workload run
measures 547.

Test weaknesses
---------------

The signoff command's mutant run counts mutants 4 and 92 as survivors.

Mutant 92 (reset inverted in a bank's add-stage clock enable) changes
``force_data`` only while ``force_valid`` is low, where the interface
leaves it undefined, so no bench check can catch it.
``tests/mutants/prove_survivors.sh`` proves by induction that it leaves the
bank's macro ports, flags and, once a drain has loaded it, its drained value
unchanged (seen to fail on ``tests/mutants/bad_92.sed``). That a drain
request never meets an update in the same cycle is not proved there.
``tests/unit/run_drain_update.sh`` (in CI) checks it by simulation in each
of the bench's 11 runs, with a checker bound into the four banks (11,131 to
12,157 updates and about 5,050 drain requests a bank at ``ce2fc6b``, never
in one cycle, and its ``--bad`` build fails as it should).

Two proofs in the same script now prove that condition on the block's RTL
by induction, with scan_en low. ``drain_phase`` shows that the drain unit
issues a request only in the step's drain phase, with the step control and
the drain unit and every other input free. ``drain_idle`` shows that no
bank gets an update in the drain phase, on the block with its streamer,
lane, pair intake, crossbar and banks, and with free models of the SRAM
macros, the configuration, the position intake and the drain unit.
``tests/mutants/ungate.py`` gives each register behind a clock gate the
gate's enable, so both run on one clock; the 42 registers inside the lane's
multipliers and reciprocal square root stay on their stage clocks and are
cut to free values. Both passed in 24 s at ``ba9f085``'s RTL. ``--bad``
ends the drain phase at the fourth force word and lets compute end before
the updates are done, and each search found a counterexample (1 s and 73
s, at depths of at most 24 and 90 cycles); ``ungate.py`` refused a drain
unit whose output register had lost its gate. So mutant 92 is harmless at
every output that the block reads, by proof.

Mutant 4 is proved equivalent at the crossbar's valid outputs by the same
script, but the signoff command's own proof gives up on it.

A second draw of mutants (``signoff run --only mutants --seed 2``) passes
both bars (27 of 30 over all modules, 15 of 20 in control) but left 8
survivors. Two showed bench gaps and are now caught:

- Mutant 102 (a write to any register at a high-half word offset empties
  the table staging register), by ``test=ahb`` (``staging_keeps``).
- Mutant 29 (the rounding of one component of ``v = w - rnd(cos u, 14)``
  follows the sign of ``cos`` alone), by ``test=edges``, whose ``rounding``
  case now has, for each component and each of ``ua`` and ``ub``, an angle
  where ``cos u`` is an exact half before it rounds, with that component of
  ``u`` negative.

With both, ``signoff run --only lock,design,bench,coverage,mutants,gatesim``
passed every item, and the second draw left 6 survivors (0, 4, 96, 99, 100
and 104). Two of them now fail the bench, and three more have proofs in
``tests/mutants/prove_survivors.sh`` (in CI):

==========  ==============================================  ==============================================
mutant      change                                          answer
==========  ==============================================  ==============================================
96          The fabric reset notice goes to REQUEST in      Caught by ``test=resets``
            place of CLEARED while the fabric is in         (``fabric_reset_first_wait_states``). The first
            reset, so after a fabric reset the crossing     write after a minimum-length fabric reset is
            links one fabric cycle late.                    repeated at the same phase of the two clocks
                                                            once the crossing has settled, and both must
                                                            take the same wait states, because the reset
                                                            is answered within its minimum length. The
                                                            mutant takes 6 against 5.
104         The high bit of bank 3's beat need is           Caught by ``test=streams`` with the new case
            inverted where it selects the crossbar's        ``bank_rows``, whose three steps all drain
            room. A beat needing two or three rows of       wrong forces. The crossbar unit test already
            bank 3 is then taken while that queue is        failed on it (its ``particle`` step), but the
            empty and its reserved rows are still on        draw runs only the block's bench.
            their way, and the count of reserved rows
            wraps.
99          The topology walk reports done from the         Equivalent. ``pair_done_age.sby`` proves that
            cycle after compute start.                      pair_done never rises before the fifth cycle of
                                                            compute, and ``walk_done.sby`` proves with
                                                            that that compute end, the flag's only reader,
                                                            is the same with the mutated walk. The first
                                                            word reaches the lane in that same cycle, so
                                                            the margin is zero cycles.
100         The head register of lane entry 4 loads         Equivalent. ``lane_alloc.sby`` proves that the
            whenever the allocation pointer rests on it,    entry under the allocation pointer is free, or
            not only when a word arrives.                   leaving in that cycle, and that no free entry
                                                            is marked done. ``lane_head.sby`` proves with
                                                            the mutant beside the lane that every busy
                                                            entry holds the same head in both, so every
                                                            word leaves with the same valid flags and
                                                            particle numbers, and a cone check shows that
                                                            the force fields read no head register.
0           The topology streamer's lane valid follows      Equivalent. ``lane_reset.sby`` proves that the
            the fetch stage in the first cycle of a core    two valids differ only while reset is high
            reset.                                          (held two cycles or more, where the
                                                            specification asks 16) and that the lane's
                                                            valid and busy outputs never differ.
                                                            ``lane_reset_data.ys`` proves that a lane whose
                                                            input valid may also be high while reset is
                                                            high keeps every register and output, data
                                                            and flags included, equal to the lane's.
4           The crossbar survivor above.                    Unchanged.
==========  ==============================================  ==============================================

``lane_reset_data.ys`` matches the two lanes' registers and wires by name
with Yosys (``equiv_make``) and proves all 88,828 equal by induction
(``equiv_simple``, ``equiv_induct``), leaving out only the input valid and
``stage_valid``, which differ while reset is high. The induction takes
every register as loading on each edge; those behind the multipliers'
stage clocks load on the same edges in both lanes, since each gate's
enable is among the signals proved equal. ``equiv_induct`` shows that the
two lanes never part once they have agreed for two cycles; from one state
they agree until reset has been high for an edge, since only then can the
valids differ. The check took 193 s.
Its ``--bad`` form lets the extra valid in outside reset too, and 767
signals were left unproven.

``lane_head.sby`` reads the single-clock copies of the lane and of the
mutant that ``tests/mutants/ungate.py`` writes. It passed in 48 s, and its
``--bad`` form, with entry 4's head loading on every cycle, found words
leaving with other heads. Its cone check was seen to fail when taken from
``head_word``, which does read the heads.

Each proof runs on the real RTL of the step control, the walk, the lane
and the pair intake, with the crossbar, the banks and the memories as free
inputs. The walk's and the lane's registers behind clock gates hold only
data there and are cut to free values. The pair intake's gated registers
decide pair_done, so ``pair_done_age.sby`` reads a copy in which each is
written as a register with its gate's enable (``pair_intake_enables.sed``),
and the script checks each enable against its gate in the RTL.
``walk_done.sby`` takes as assumptions the walk and lane invariants that
``lane_alloc.sby`` proves. The signoff command's own proof gives up on
mutants 0, 99 and 100, so the draw still counts them as survivors.

==========================  ============  ===============  ===============  ========================
draw                        commit        all modules      control          survivors
==========================  ============  ===============  ===============  ========================
``--seed 2``, before        ``8e1ec1c``   28 of 30 (93%)   16 of 20 (80%)   0, 4, 96, 99, 100, 104
``--seed 2``, after         ``ce2fc6b``   28 of 30 (93%)   18 of 20 (90%)   0, 4, 99, 100
default, after              ``ce2fc6b``   29 of 30 (97%)   19 of 20 (95%)   4, 92
==========================  ============  ===============  ===============  ========================

Both draws after the change ran as ``signoff run signoff/biu.toml --only
lock,design,bench,coverage,mutants`` (with ``--seed 2`` for the second) and
passed every group, with 15 of 15 bench items, 99.6% of lines and 98.9% of
branches. The 11 bench runs simulate 577 us in all against 557 us before,
the streams run growing from 108 to 128 us, and sign-off timed them at
27.6 s against its 40 s. ``prove_survivors.sh`` passed in 2 minutes 7
seconds on one core, 43 s of it in the new proofs. ``prove_survivors.sh
--bad`` searches each new claim against a broken design or assumption (the
fetch stage's reset also taken away, pair_done one cycle earlier, one
credit more than the lane has entries) and found a counterexample for
each. ``tests/mutants/bench_catches.sh`` builds the bench on a mutated copy
of the RTL and fails on mutants 96 and 104 as above. With these bench
changes, ``signoff run --only gatesim`` at ``455fd4a`` on run 16's final
netlist passed 22 of 22 items in 681 s.

Closed: configuration unit test
-------------------------------

The configuration unit test's ERROR response after 8 wait states (against
the specified 6 or 7) came from its late synchronizer model, not the RTL.
Where a core edge falls on a fabric edge (core phase 2250 ps), the simulator
can order the edge before the change, which already takes the change one
edge late, and the model then drew a second time at the next edge. No
two-flop synchronizer takes a change two edges late. The model now gives
each change one draw, the bench checks each access kind against its own
range in the interface description (register accesses and table writes 5 or
6, where it allowed 7), and ``run_config.sh`` runs the 2250 ps phase. With
the old model the tightened bench fails at that phase (ERROR after 8,
register accesses after 7). With the new one a sweep of 357 core phases (3
to 2,495 ps in steps of 7) with 6 seeds each passed all 2,142 runs.

RTL freeze
----------

The RTL is frozen at commit ``8fbf7a3``, the last change to ``rtl/``. The
first full pass (run 05) called for no RTL change. On the netlist after the
clock tree, ``signoff run --only size,structure,crossings,equiv,rtl,gatesim``
passed every item, and the timing misses that remained after routing were
left to the flow and its post-route repair. Run 08's whole sign-off run on
the routed netlist called for none either. Every logic, bench and
gate-level item passed, and its misses lay in the grid and the constraints.
A later RTL change needs a reason from a report, a review finding or a
failing test, and is listed in this section with it.

Building and testing in full
----------------------------

CI runs ``make ci`` through ``.ci/run``. It runs the model's tests, the unit
benches, the drain and update check over the bench, ``signoff run --only
lock,design,bench,coverage,mutants``, and beside them the flow through
global placement and scan stitching with the floorplan and scan check, and
``signoff run --early`` on the stitched database. It ends with a line
``N passed, N failed``.

==================================  ===========================================================
command                             result
==================================  ===========================================================
``make synth``                      ORFS synthesis into ``build/flow/``
``make place``                      the project's stages through detailed placement
``make cts``                        the clock tree, with timing repair at SS, FF and TT
``make route``                      global and detailed routing
``make final``                      filler, the post-route repair (Vt swaps first, the resizer
                                    and a new route only for what they leave), the leakage
                                    recovery with its record, and ``biu_final.odb``, ``.v``
                                    and ``.gds``
``make signoff``                    all of the above, the clock, cell, scan flush and
                                    four-state reports, then ``signoff run signoff/biu.toml``
                                    (``SIGNOFF_RECORD=1`` also writes ``runs/signoff.csv``,
                                    ``SIGNOFF_BUILD=0`` judges the build folder as it is)
``make views``                      the hand-off views from ``biu_final.odb``: LEF, netlist,
                                    SDC, SPEF and a Liberty model per corner, in
                                    ``build/flow/views/``
``make check-floorplan``            floorplan and scan targets on the placed design
``python3 model/gen_cases.py``      regenerates the bench cases in ``tests/cases/``
``python3 scripts/gen_rsqrt.py``    regenerates the rsqrt table in the RTL and the model
==================================  ===========================================================

To compare grids before routing, this gives a static drop estimate of the
VDD grid on a placed database::

   BIU_IR_DB=7_detail_place.odb openroad -exit -no_init flow/scripts/ir_estimate.tcl

Each stage of the flow depends on a stamp of its inputs' content
(``scripts/stamp.sh``), so a stage is redone when a script, the constraints
or a setting changes, not when a file is merely newer. ``build/`` is scratch
space and is never committed. ``make signoff`` ends
with a line ``N passed, N failed`` and leaves its log in
``build/flow/signoff.log`` and the signoff report in ``build/signoff/``.

Times. ``make ci`` took 19 minutes on 15 cores in a fresh clone of ``8da48f9`` (9
passed, 0 failed), beside a detailed route on 8 threads. Alone it took 15
minutes at ``3fbe3d6``. The flow step is most of that time.

``make signoff`` takes about 5 hours 10 minutes from an empty build folder.
In run 11 its parts took 4 hours 47 minutes to the final stage and the
stopped repair, 24 minutes for the repair, recovery and GDS, and 46 minutes
for the signoff run, with 2 hours 39 minutes of detailed routing.

The flow runs on a pinned 8 threads, so that a run repeats exactly. Runs 10
and 11 gave equal databases up to global route on 4 and 8 threads. The
thread count is part of every physical stage's stamp, so ``make`` stops on a
``NUM_CORES`` given on its command line rather than redo the level.
