Run 24: shift-mode hold repair and the release 1.1 build
========================================================

Run 23 wrote its GDS with shift-mode hold at -6.6 ps (FF) on the closed
database and -1.6 ps on the recovered one. Every stage of that flow opened
its database with ``biu_func.sdc`` alone, so each hold repair (the tree
stage, the global route stage and the post-route repair) ran without the
shift constraints. The shift constraints were read only to measure, after
the post-route repair and in the leakage record, and the leakage record
failed only on a result that the recovery made worse.

Fix
---

A new stage ``12_eco_shift`` (``flow/scripts/eco_shift.tcl``) reads the
functional repair's database with ``biu_shift.sdc`` and ``biu_scan.sdc``
and the final stage's extraction. It repairs every shift-mode endpoint to
zero, then to 10 ps wherever a hold buffer costs func mode nothing: the
scan path, endpoints that func mode does not time, and endpoints with at
least 100 ps of functional setup slack in the record that the functional
repair now writes (``reports/12_func_setup.txt``). The new buffers are
legalized with every other cell locked, and their nets join the route of
the changed nets. The stage fails when shift-mode hold is below zero at SS
or FF after its repair. The post-route timing (``eco_time.tcl``) fails on
the same after the route and extraction, and the leakage record fails on
any shift-mode hold miss of the recovered database.

Trial on the global route
-------------------------

Before the routed database existed, the stage ran as a copy on this run's
``9_global_route`` database with global route parasitics, which decided
the second pass. It found four endpoints below zero, none on the scan
path::

   -5.4 ps  u_halo_ring/stage1[231]$_DFF_P_/D
   -4.6 ps  u_core_reset_sync/stage1$_DFF_P_/D
   -1.2 ps  u_halo_ring/stage1[249]$_DFF_P_/D
   -0.0 ps  u_halo_ring/stage1[252]$_DFF_P_/D

These are halo ring input flops, whose functional hold slack on the same
database is +10.7 ps for the first of them, and the first flop of the core
reset synchronizer, whose hold func mode does not check. The first pass
inserted 4 buffers and left +0.3 ps at FF. The margin pass then found 34
endpoints within 10 ps, each with at least 100 ps of functional setup
slack, and inserted 34 buffers::

   Shift-mode hold repair: 38 buffers, 75 nets to route; worst hold -5.4 ps
   at SS and -4.0 ps at FF before, +14.4 and +10.1 after

Build
-----

The build ran in a fresh clone of ``087b5f1`` with an empty build folder
(``make build/flow/11_final.odb``) on the pinned 8 threads. The inputs of
the stages up to ``11_final`` are the same files in every later commit
of this work, so ``make`` keeps them at the fix's commit. The stage times
were about twice run 23's on the same inputs, since the machine ran
slower:

=================  ==========  ==========
stage              run 23      run 24
=================  ==========  ==========
clock tree         19.2 min    34.6 min
clock balance      16.2 min    33.1 min
global route       8.1 min     17.2 min
detailed route     114 min     217 min
=================  ==========  ==========

Detailed routing went through the same violation counts as run 23
(20,519, 3,140, 2,116, 70, 9, 9, 0), so the routed database equals run 23's.

Post-route stages
-----------------

The post-route stages ran on ``3ecfe4a`` through ``make final`` in the
same clone. The functional repair (``12_eco_placed``, 13.3 minutes) wrote
the functional setup record of 30,050 endpoints. ``12_eco_shift`` then
found three endpoints below zero, all halo ring input flops, and repaired
them in 3.6 minutes (``build/flow/logs/12_eco_shift.log``)::

   Before the repair: 3 endpoints below zero in shift mode, 0 of them on the scan path
         -8.2 ps  u_halo_ring/stage1[106]$_DFF_P_/D
         -7.1 ps  u_halo_ring/stage1[245]$_DFF_P_/D
         -6.6 ps  u_halo_ring/stage1[88]$_DFF_P_/D
   Shift-mode hold repair: 35 buffers, 68 nets to route; worst hold -7.1 ps
   at SS and -8.2 ps at FF before, +14.1 and +10.0 after

The worst path runs from ``ring_in[106]`` through its port buffer and two
repeaters (one of them a slew buffer of the functional repair) to a flop
whose clock arrives 36.8 ps after the mean arrival that the input delay
takes at FF. The first pass inserted 3 buffers (+1.6 ps), and the margin
pass 32 more at endpoints with at least 100 ps of functional setup slack,
none of which was left out.

``BIU_SHIFT_PROBE=unrepaired`` ran the stage on the same
``12_eco_placed`` without the repair, and its check failed as it must::

   Error: eco_shift.tcl, 176 shift-mode hold is -7.1 ps at SS after the repair

The route of the functional repair's 5 nets and of the 68 nets of the
shift-mode repair routed 73 nets with 0 router violations. The post-route
timing (``12_eco_time_func.log`` and ``12_eco_time_shift.log``) then read
the extracted ``12_eco``::

   After the route, func mode: worst hold +10.5 ps at SS, +1.8 ps at FF
   After the route, shift mode: worst hold +14.2 ps at SS, +8.1 ps at FF
   0 nets over target in both modes, worst slew 281.8 ps, worst load 63%

Func-mode setup was +0.7 ps at SS. The recovery (22.1 minutes) swapped
37,031 cells and put back 2,794, and the leakage record
(``13_leakage_record.log``) gives, closed and recovered:

===============================  ==========  ==========
figure                           closed      recovered
===============================  ==========  ==========
TT leakage, total (mW)           1.348       1.187
SLVT cells                       18.9%       1.3%
RVT cells                        75.1%       95.3%
func setup at SS (ps)            +0.7        +1.1
func hold at SS / FF (ps)        +10.5/+1.8  +10.5/+1.8
shift hold at SS / FF (ps)       +14.2/+8.1  +26.7/+9.9
===============================  ==========  ==========

The GDS was written at 23:12, 68 minutes after the post-route stages
began.

With ``BIU_ECO_MODE=shift BIU_ECO_PROBE=hold``, which sets a hold
uncertainty of 208 ps on ``core_clk``, the post-route timing failed as it
must::

   After the route, shift mode: worst hold -185.8 ps at SS, -191.9 ps at FF
   Error: eco_time.tcl, 116 shift-mode hold is -185.8 ps at SS after the route; shift-mode hold is -191.9 ps at FF after the route

Sign-off of this build is recorded below once it has run.
