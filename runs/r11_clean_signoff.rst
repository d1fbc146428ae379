Run 11: ``make signoff`` from an empty build folder
===================================================

Run 10 (``build/r10``, 4 threads) had reached global route with the stacked
memories four rows apart (``f53a913``). Run 11 is ``SIGNOFF_RECORD=1 make
signoff`` started in an empty ``build/flow`` on a checkout of ``8b191c8``
on the pinned 8 threads: synthesis, every flow stage to GDS, the project's
scripts and ``signoff run signoff/biu.toml`` in one command. It did not
run in one piece: it was stopped in the post-route repair, and the same
command was started again after two fixes (below), keeping the stages up
to ``11_final``.

Repeatability
-------------

Synthesis gave the same netlist as run 08's (``1_synth.v`` byte for byte
equal). Every database from the floorplan to global route
(``2_floorplan`` to ``9_global_route.odb``) is byte for byte equal to run
10's, which ran the same scripts on 4 threads: the thread count did not
change the flow's results up to global route. Detailed routing was not
compared, since run 10 stopped before it.

Stages
------

==================  ========  ==========================================
stage               minutes   note
==================  ========  ==========================================
synthesis           3.5       04:19 to 04:23
floorplan to grid   2
placement           11        global placement 8.3, stitching, resize, legalization
clock tree          18.1      3,026 hold buffers; +0.1 ps setup, +8.9 ps hold at SS, +4.3 ps hold at FF
global route        11.8      0 overflow, 805,543 um; -0.9 ps setup at SS on 1 endpoint, +21.5 / +5.6 ps hold SS / FF
detailed route      158.9     iterations 0 to 4: 38, 53, 36, 19, 4 minutes; 0 violations
final               6         444,142 fillers, 0 antenna violations
==================  ========  ==========================================

Macro clock pins after the tree, from the flops' mean at SS: -1.2 ps
(``u_pos_copy_c``) to +33.8 ps (``u_excl_list``).

Detailed route
--------------

The router's violations by iteration: 24,113, 3,555, 2,541, 110, 4, then
0 after the 5th (guides tiles) iteration. The two M4 spacing markers of
runs 05, 08 and 09 at ``rd_out[0]`` of the upper memories are gone with
the four rows between the stacked memories. The flow's extracted timing of
``11_final`` (ps)::

     corner  setup worst    setup TNS   hold worst     hold TNS
     ss             -4.2         -4.4         15.5          0.0
     ff            246.4          0.0          3.8          0.0

Two endpoints missed setup at SS, ``sum_q[15]`` and ``sum_q[17]`` of
``g_lane[0].u_bond_lane/perpendicular[2].u_mult``, launched by
``second_q[11]``; most cells on the path were RVT.

Post-route repair, first attempt
--------------------------------

The repair's Vt swaps changed only the two slew drivers
(``place9966``, ``scan_en_buffer_3_2``) and left both setup endpoints::

   Before the swaps: 2 2 0 (slew drivers, setup and hold endpoints)
   Swap round 1: 2 faster, 0 slower; left 0 slew drivers, 2 setup and 0 hold endpoints

The resizer then resized 2 cells (1 up, 1 Vt; +4.8 ps), legalization moved
one by 0.1 um, and 6 nets were to be routed again. That route is a pass of
the detailed router over the die: iteration 0 took 40.8 minutes (37 GB)
and left 757 violations on a layout that had none, and iteration 1 still
had 730 at 40% after 15 minutes. It was stopped (09:06); ``make`` stopped
with it.

Cause: the repair names cells by the timer's names, which drop the escapes
of hierarchical names with brackets, so ``findInst`` found none of the
path's cells under ``g_lane[0]`` and the swaps skipped them. The leakage
recovery skipped the same cells, since it looked up their slack under the
database's names. Fixed in ``547daa8`` (``db_name`` in ``vt_swap.tcl``).

Starting the command again then began a new synthesis: ORFS's
``clean_synth``, which the synthesis rule runs first, removes every
``1_*`` file of the build folder, the synthesis stamp too, so the second
make found no stamp. It was stopped before Yosys wrote anything, the
synthesis files were restored from run 09's build folder (the same netlist,
and a stamp with the same digest), and the rule now keeps its stamp aside
while ``clean_synth`` runs (``202f9fd``). Run 11's own
synthesis logs were removed by ``clean_synth``.

Post-route repair
-----------------

The same command, ``SIGNOFF_RECORD=1 make signoff``, started again at
09:20 and redid the repair from ``11_final`` (5.4 minutes). From
``12_eco.log``::

   Before the swaps: 2 2 0 (slew drivers, setup and hold endpoints)
   Swap round 1: 15 faster, 0 slower; left 0 slew drivers, 0 setup and 0 hold endpoints
   The swaps left nothing to repair and the route has no violation, so no cell moves and no wire changes

The 15 swaps (``12_swaps.txt``): 12 cells of the two paths one flavor
faster (``_44780_``, ``_45417_``, ``_45420_`` and the others under
``g_lane[0].u_bond_lane``, 10 RVT to LVT, 2 LVT to SLVT), the path's
``place9670`` (BUFx10, LVT to SLVT) and the two slew drivers. Timing after
the repair (ps): SS +6.4 setup, +15.5 hold; FF +3.8 hold.

Leakage recovery
----------------

``13_leakage.txt``::

   Cells swapped 35632, put back 3707
   TT leakage closed 1.347 mW, recovered 1.192 mW (11.6% less)
   of which the nine macros 1.160 mW; standard cells closed 0.187 mW, recovered 0.032 mW (83.1% less)
   Worst setup slack closed 6.4 ps, recovered 5.0 ps
   Worst hold slack closed 3.8 ps, recovered 6.8 ps
   Vt mix closed:    SLVT 18444 (19.1%), LVT 5905 (6.1%), RVT 72022 (74.7%)
   Vt mix recovered: SLVT 1778 (1.8%), LVT 3605 (3.7%), RVT 90988 (94.4%)

Run 09's recovery left standard-cell leakage at 0.099 mW and 9.8% SLVT:
it could not see the cells under ``g_lane[0]``. Rounds at 150, 100, 70,
50 and 35 ps swapped 15,349, 15,282, 2,781, 1,521 and 699 cells and put
back 0, 598, 570, 1,056 and 1,483 (13.4 minutes). Recovered timing (ps):
SS +5.0 setup, +19.6 hold; FF +6.8 hold; TT +14.1 hold. The GDS has
1,619,507 instances.

Whole sign-off run
------------------

The command started again at 09:46, after the pending row
of the two M4 markers was taken out (the router left none), and judged
the build folder: ``make final`` found every stage up to date, and the
signoff run and the project's scripts took 46 minutes (2,758 s), 09:46
to 10:32. It wrote ``runs/signoff.csv``::

   SIGNOFF FAIL biu (not signed off): 26 passed; failed: clocks, electrical; open: goals; not applicable: antenna, rebuilt, levels, faults, record

routing passed (6 of 6), and so did drc (3 of 3), lvs (7 of 7), ir,
slack (36 of 36; setup +5.0 ps, hold +6.8 ps at the worst mode and
corner, from ``signoff.csv``), frozen (24 of 24) and every logic and
bench check. The two failures::

   fail slew/func/SS: 2 pins over; worst scan_en_buffer_2_45/A 0.3257 ns (at most 0.32), scan_en_buffer_2_44/A 0.3248 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.077596 ns (at most 0.05), u_pair_intake/pair_ready$_SDFF_PP0_/CLK at 0.4757, mean 0.3981; 3 of 826 port registers over

(and the same pins at FF and in shift, and the same register at TT and FF).

Slew: the two pins are on the net of ``scan_en_buffer_3_2``, which the
repair swapped from RVT to LVT to meet this limit (``12_swaps.txt``). In
``13_recover.v`` it is RVT again: the recovery swapped it back, and it
checks setup slack after each round but no slew. Its guard reads each
candidate's own output slew, and the slew that the repair had just brought
under 320 ps did not keep it out. The fix, for the next run: the recovery
leaves alone the cells that the repair swapped faster, and checks the slew
limit after each round as it checks setup.

Port skew: ``pair_ready`` of the pair intake arrives 77.6 ps after the
mean of the port registers at SS (the project's ``report_clocks.tcl``:
+79.5 ps, 1 of 620 of its port registers more than 30 ps from the mean).
Run 09, with the memories abutted, passed this item (worst +42.0 ps by
the same script). The global route log of run 11 shows the pair intake's
gated leaves late as well (``u_pair_intake/check_valid`` at 334.9 ps of
source latency in its setup skew report); the cause in the tree is not
yet traced.

Both are on ``signoff/pending`` with their figures. The project's scripts
passed (5 of 6 steps; the 6th is the signoff command): scan flush of 16
chains (276 s), four-state run (55 s), clocks (core_clk skew 139.4 ps SS
and 100.3 ps FF, macro pins -42.0 to +35.5 ps from the flops' mean at SS,
no clock pin over its slew limit; 574 s) and cells (50.13% of the core
outside the macros; RVT 94.4%, LVT 3.7%, SLVT 1.8%; TT leakage 1.192 mW,
SS 1.457 mW; 280 s).

Time of ``make signoff``
------------------------

==============================================  ==========  ==============
part                                            wall time   clock
==============================================  ==========  ==============
synthesis to the stopped repair                 4 h 47 min  04:19 to 09:06
repair, recovery and GDS                        24 min      09:20 to 09:44
signoff run and the project's scripts           46 min      09:46 to 10:32
==============================================  ==========  ==============

Without the stopped repair (about 45 minutes of it) and the gaps, the
command takes about 5 hours 10 minutes on this machine. The run that
made the GDS had begun the signoff command at 09:44 with the old pending
row; it was stopped a minute later and the command started again.

