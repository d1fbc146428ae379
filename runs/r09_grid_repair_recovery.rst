Run 09: grid with M6 and M7 straps, Vt-swap repair, leakage recovery
=====================================================================

Run 08's whole sign-off run failed drc (123 M6.W.2 and 20 V7.M7.EN.1
markers) and ir (4.48% VDD, 3.46% VSS at ``u_acc_bank3``, limit 3%), both
in the grid, and its post-route repair had never run on a routed database.
Run 09 takes the flow from the power grid on (``make
build/flow/11_final.odb`` over run 08's synthesis, on 8 threads) with a new
grid, and the post-route repair and a leakage recovery stage were tried on
run 08's routed database while it ran.

Grid
----

The M6 width markers are 0.054 x 1.536 um slivers of M6 and the V7
markers sit at the M8 strap edges: both are the landings of the via stacks
from the 0.12 um M5 straps straight to the 1.6 um M8 straps. The deck's
rule, from the drc check's ``deck.drc``::

   m6.sized(0, -320.nm).sized(0, 320.nm).output("M6.W.2", "M6.W.2 : Max. vertical width of M6 : 640nm")

The drop: sign-off's solver feeds each macro's current through its supply
pin shapes, the M4 stripes of the memory. From there it runs up the 0.12
um M5 straps (3.9 ohm per um) for up to 10.8 um to the nearest M8 strap.
Sign-off gave each bank 6.7 mW (9.6 mA at 0.7 V), so a few ohms of M5
explain the 31 mV. The standard cells' worst terminal was 13 mV (1.9%).

The new grid puts straps of their own on every layer from M5 up, so that
each via joins two straps: M6 0.288 um at a 5.4 um pitch, M7 0.544 um at
10.8 um, the M8 and M9 straps as before, and M5 straps at 1.08 um over each
macro. Routing resources fall by 10% on M6 and 11% on M7, where run 08's
global route used 9.7% and 0.4%.

The grids were compared on placed databases with
``flow/scripts/ir_estimate.tcl`` (and its trial form before it was
committed), which solves VDD with OpenSTA's default activity: run 08's grid
on run 08's placement, the other two on their own placements from the same
scripts, since the grid is built before placement. Its power is
about four times the workload's in the logic, so only the macros' figures
compare with sign-off's (26.7 mV here, 31.4 mV in sign-off, for bank 3 on
run 08's grid):

================================================  ============  ============
grid (drop at the macros' VDD terminals, mV)      banks         memories
================================================  ============  ============
run 08: M5, M8, M9; stacks M5 to M8                 15.9 - 26.7    3.8 - 6.8
sparse: M6 10.8, M7 21.6, macro M5 2.16 um          22.0 - 27.8    7.1 - 33.2
run 09: M6 5.4, M7 10.8, macro M5 1.08 um            9.7 - 10.5    2.6 - 11.6
================================================  ============  ============

The sparse grid was the first attempt of run 09 (its clock tree ran: 34.9
minutes, 2,511 hold buffers, +5.4 ps setup at SS); it was stopped at
global route once the estimate showed it no better at the banks, and the
run started again from the grid. The estimate's figures for run 09's grid
come from ``ir_estimate.tcl`` on run 09's ``7_detail_place.odb``.

Before any signal was routed, ``signoff run --only drc`` judged a GDS
streamed from run 09's global-route database (``9_global_route.odb``, the
grid and the cells): nothing failed under the M6.W.2 and V7.M7.EN.1
pending rows on the 69 of 345 windows that the check drew, and no other
judged rule failed, so both rows were removed (``a1d4981``).

Clock tree and global route
---------------------------

============================================  ==========  ==========
figure                                        run 08      run 09
============================================  ==========  ==========
clock tree stage, minutes                     46          23.5
macro clock pins, ps from the flops' mean     -40 .. +27  -4.6 .. +27.5
hold buffers                                  2,734       2,841
setup / hold after the tree, SS (ps)          +5.2 / +11.8  +2.5 / +14.1
hold after the tree, FF (ps)                  n/a         +6.8
global route overflow                         0           0
M6 / M7 usage at global route                 9.7% / 0.4%  11.0% / 1.0%
============================================  ==========  ==========

The macro clock drivers now move up the tree together (``f2413fc``), which
took 2.8 minutes against 22. Two gated leaves again needed their drivers
upsized and split to meet the 52 ps clock slew target at TT.

Detailed route and final
------------------------

==================  ========  ==========================================
stage               minutes   note
==================  ========  ==========================================
grid                2         ``4_pdn``
placement           15        global placement, stitching, resize, legalization
clock tree          23.5
global route        15.2      0 overflow, +1.9 ps setup at SS after repair
detailed route      184       pin access 8, iterations 0 to 3: 42, 56, 49, 22
final               6         445,267 fillers, 0 antenna violations
==================  ========  ==========================================

The router's violations by iteration: 23,675, 3,681, 2,769, 145, 5, then 2
from the 5th to the 11th. At iteration 0 three fifths lay on M2
(end-of-line keep-out 6,753, shorts 2,211, rechecks 2,899), the layer of
the cells' pin access. The 2 left are the same two M4 spacing markers as
in runs 05 and 08, at ``rd_out[0]`` of the upper memory of each stack, from
``10_route_drc.rpt``::

   violation type: Metal Spacing
   	srcs: net:copy_rdata_a\[0\] inst:u_pos_copy_b/u_macro
   	bbox = (17.7760, 179.4240) - (17.8000, 179.4720) on Layer M4

The floorplan of ``f53a913`` leaves four rows between the memories of a
stack; run 09 still has them abutted.

The flow's extracted timing of ``11_final`` (ps):

========  ============  ============
corner    setup worst   hold worst
========  ============  ============
SS        +4.4          +11.8
FF        +238.3        +1.1
========  ============  ============

Design area 18,502 um2 (57% of the core).

Post-route repair and leakage recovery of run 09
------------------------------------------------

``make -o build/flow/11_final.odb BIU_ECO_REROUTE=0
build/flow/biu_final.gds`` ran the repair, the recovery and the GDS
(01:40 to 02:00). ``BIU_ECO_REROUTE=0`` kept the repair from routing the
two nets with router violations again, which costs a router pass over the
die. The repair found nothing to do (its log lines, read while it ran)::

   Before the swaps: 0 0 0 (slew drivers, setup and hold endpoints)
   Swap round 1: 0 faster, 0 slower; left 0 slew drivers, 0 setup and 0 hold endpoints
   BIU_ECO_REROUTE=0: nets with route violations are not routed again

so ``12_eco`` equals ``11_final``. Its log file was then overwritten by a
``make views`` started without ``BIU_ECO_REROUTE=0``: the setting is part
of the stage's stamp, so that make began the repair again, and it was
stopped while it loaded. The views were then made with the repair,
recovery and GDS held as they were (``-o``).

The recovery's report (``13_leakage.txt``)::

   Cells swapped 21472, put back 601
   TT leakage closed 1.347 mW, recovered 1.259 mW (6.5% less)
   of which the nine macros 1.160 mW; standard cells closed 0.187 mW, recovered 0.099 mW (46.9% less)
   Worst setup slack closed 4.4 ps, recovered 4.6 ps
   Worst hold slack closed 1.1 ps, recovered 3.4 ps
   Vt mix closed:    SLVT 18465 (19.1%), LVT 5989 (6.2%), RVT 72034 (74.7%)
   Vt mix recovered: SLVT 9410 (9.8%), LVT 2627 (2.7%), RVT 84451 (87.5%)

Recovered timing (ps): SS +4.6 setup, +13.9 hold; FF +3.4 hold; TT +11.6
hold. The GDS has 1,615,547 instances.

Whole sign-off run of run 09
----------------------------

``SIGNOFF_BUILD=0 SIGNOFF_RECORD=1 make signoff`` judged run 09's
``biu_final`` as it was at 02:00 (51 minutes; it wrote
``runs/signoff.csv``). SIGNOFF FAIL, 23 checks passed (lock, size,
structure, design, bench, coverage, mutants, grid, equiv, frozen, gatesim,
placement, macros, crossings, power, rtl, parasitics, slack, corners,
exceptions, constrained, clocks, sdc; goals open on the pending step-cycle
row). ir and electrical failed only because nothing failed under their
pending rows any more (the new grid's drop is within 3%, and run 09 has
no slew miss), and record only because of its own pending row; all three
rows were removed. The project's scripts passed: scan flush of 16 chains,
four-state run, clocks (core_clk skew 89.4 ps SS and 54.6 ps FF, macro
pins -22.1 to +25.6 ps from the flops' mean at SS, 6 of 645 port
registers more than 30 ps from the mean, worst +42.0 ps), cells (50.17%
of the core outside the macros; 9.7% SLVT, 87.6% RVT; TT leakage 1.259
mW).

routing, drc and lvs failed on the database and GDS that the repair had
written after extracting in its own session, which rewrote every wire and
dropped the router's 159,964 patch rectangles: routing found corner
spacing on M2 to M6 (744, 5,768, 1,106, 78, 1) and end-of-line keep-out
markers, drc 20,704 V1.M2.EN.2, 1,341 M3.S.6 and 195 M2.S.6 markers, and
lvs 12 database wires missing from the GDS. The repair now reads the
final stage's SPEF (``92cf62d``); its new ``12_eco.def`` keeps all
159,964 patches, and the repair, recovery and GDS were made again (same
leakage report, 02:35 to 02:50).

``signoff run --only drc,lvs,routing,antenna,frozen`` then judged the
database and GDS made again (02:53 to 03:21): drc passed (3 of 3), lvs
passed (7 of 7), frozen passed (24 of 24), antenna is not applicable (the
kit has no antenna rules), and routing is open with exactly the router's
two M4 markers, which stand on ``signoff/pending``::

   fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: copy_rdata_a[0] and inst:u_pos_copy_b/u_macro at 17.788 179.448 um,
        copy_rdata_c[0] and inst:u_topo_table/u_macro at 130.604 179.448 um [open: ...]

A second whole run, ``SIGNOFF_BUILD=0 SIGNOFF_RECORD=1 make signoff`` on
the repaired database (03:21 to 04:01, 40 minutes), ended::

   SIGNOFF OPEN biu (not signed off): 27 passed; open: routing, goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passed (ir, electrical, drc and lvs among them) except routing
(the two pending M4 markers) and goals (the pending step-cycle row), and
the project's scan flush, four-state run, clock and cell reports passed
(5 passed, 0 failed). It rewrote ``runs/signoff.csv``.

``make views`` wrote LEF, netlist, SPEF, SDC and the three Liberty models
from the repaired ``biu_final.odb`` (02:59 to 03:14, 4 threads). The
stage's copy of the GDS (``views/biu.gds``) had been made from the first
GDS, since ``make -o`` held the GDS as old, and was copied again by hand
from the new ``biu_final.gds``.

Post-route repair, tried on run 08
----------------------------------

One pass of the detailed router over the die, which any new route costs,
had reached 20% of its first iteration after 25 minutes and 38 GB on 4
threads when it was stopped. The repair now swaps Vt flavors first; a
swap keeps footprint and pins, so no cell moves and no wire changes. On
run 08's ``11_final.odb``, from ``eco.log``::

   Before the swaps: 1 0 0 (slew drivers, setup and hold endpoints)
   Swap round 1: 1 faster, 0 slower; left 0 slew drivers, 0 setup and 0 hold endpoints
   Nets with route violations: 0

The one swap was ``place9858`` from ``BUFx2_ASAP7_75t_L`` to ``_SL``, the
driver of the halo ring input whose slew was 2.4 ps over the limit.

Leakage recovery, tried on run 08
---------------------------------

``recover.tcl`` (stage ``13_recover``) swaps logic cells outside the clock
network one flavor slower where their setup slack is at least 150, 100, 70,
50 and 35 ps in turn, and puts back the swapped cells on every path that
falls under the floor (5 ps, or the closed database's own worst slack if
less). Its report on run 08's database::

   TT leakage closed 1.347 mW, recovered 1.258 mW (6.6% less)
   of which the nine macros 1.160 mW; standard cells closed 0.187 mW, recovered 0.098 mW (47.6% less)
   Worst setup slack closed 13.0 ps, recovered 5.2 ps
   Worst hold slack closed 0.7 ps, recovered 0.7 ps
   Vt mix closed:    SLVT 18475 (19.2%), LVT 6004 (6.2%), RVT 71649 (74.5%)
   Vt mix recovered: SLVT 9290 (9.7%), LVT 2599 (2.7%), RVT 84239 (87.6%)

``signoff run --only frozen`` with the recovered database as final and run
08's database as the start passed 24 of 24 items (logic, placement, clock
tree, pins, outline and every metal and via layer unchanged).

Views, tried on run 08
----------------------

``write_views.tcl`` and ``write_liberty.tcl`` (one session for each corner)
ran on run 08's recovered database as ``biu_final.odb``, the first routed
database they saw: LEF (144 kB, 0.8 minutes), netlist, SPEF of the routed
wires (4.6 minutes) and SDC (6.0 minutes), then ``biu_ss.lib``,
``biu_ff.lib`` and ``biu_tt.lib`` (720 kB each, 2 to 3 minutes each).
The Liberty models were not read back or compared with the netlist's
timing.

Shift-mode constraints
----------------------

With the two ``core_rst_n`` exceptions taken out of ``biu_shift.sdc``,
``signoff run --only exceptions,constrained`` on run 08's database passed
every exception item (9 exceptions, 231 excepted endpoints) and 19 of 19
constrained items; the pending row was removed (``f7ee114``).

CI in a fresh clone of ``402dbdc`` then failed ``signoff run --early`` on
sdc (8 passed, 1 failed, 16 minutes)::

   fail input_delay/shift: core_rst_n: [0, 0] ns as written at SS (min at most 0, max at least 0.4)

Without its exceptions the port is judged against the shift mode's port
budget. It now takes ``port_budget`` like every other input, and ``signoff
run --early`` on run 09's stitched database passed all five of its checks
(sdc 21 of 21).

Run 10, prepared to global route
--------------------------------

While run 09 was in detailed routing, run 10 took the same scripts with the
stacked memories four rows apart (``f53a913``) from the floorplan to global
route in ``build/r10`` on 4 threads (``make BUILD=build/r10 NUM_CORES=4``),
since 8 more threads would have oversubscribed the machine. The floorplan
check passed 13 of 13 on its placement. Its clock tree took 19.7 minutes
(3,026 hold buffers, macro clock pins -20.1 to +41.6 ps from the flops'
mean at SS, +0.1 ps setup after repair); global route had no overflow and
left -0.9 ps setup at SS on one endpoint (+21.5 ps hold at SS, +5.6 ps at
FF). A run from it was thought to need ``NUM_CORES=4`` up to global
route, or a new start from the floorplan; run 11 then made every database
from the floorplan to global route on 8 threads byte for byte equal to run
10's (``r11_clean_signoff.rst``).
