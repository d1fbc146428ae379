Run 23: release 1.1's flow through routing
==========================================

Run 23 ran the flow of ``ea110d5`` (placement, clock tree, clock balance
and global route) and ``7a8d217`` (post-route repair) in the main build
folder on the pinned 8 threads. Synthesis and the grid are release 1.0's
(their inputs did not change). The placement stages ran on the placement
scripts of ``ea110d5``, and every later stage on its own commit's scripts
through ``make``.

Placement
---------

The scan enable tree is built first for the placer and then again on the
placed loads (1,044 leaf buffers of at most 16 loads in 10 um bins, then
105, 24, 6, 2 and 1 above them in bins twice as wide at each level). The
172 clock gates moved 34.2 um on average to the middle of their flops, and
the repair after placement, aiming 20% under the slew and capacitance
limits, inserted 47 buffers in 27 nets. The design area after placement is
17,557 um2, against 17,564 um2 for release 1.0.

Clock tree and clock balance
----------------------------

At the clock tree stage the balance brought the 309 branches (gates, and
leaves of the free flops) from 419 to 499 ps down to 465 to 503 ps at SS,
with 310 delay buffers, 14 resized gates or leaves and 21 branches raised
a level. Hold repair then inserted 2,758 buffers, against 3,026 in release
1.0. The stage took 19.2 minutes.

``9_clock_balance`` routed globally and found the 1,645 leaves between
469 and 538 ps at SS on the routes. Eight rounds took them to 483 to
525 ps about a target of 506 ps, and four early macro clock pins got a
delay buffer. The stage took 16.2 minutes.

Global route
------------

The global route has no overflow. With 55% of M2 and 45% of M3 kept back,
the wire moved up from M2 and M3 (demand in route units):

=====  ===========  ===========
layer  release 1.0  run 23
=====  ===========  ===========
M2     272,345      193,870
M3     482,601      372,614
M4     187,253      240,292
M5     123,022      196,993
M6     55,643       78,675
M7     2,304        11,155
=====  ===========  ===========

The flow's timing after the stage's repair is -9.2 ps of setup at SS (one
endpoint) and +16.9 and +9.2 ps of hold at SS and FF, against -0.9, +21.5
and +5.6 ps for release 1.0 at the same point. The design area is
18,530 um2.

The clock report on ``9_global_route.odb`` (global route parasitics)::

   Target ss core_clk skew: 42.9 ps (g_lane[0].u_bond_lane/entry[15].force_i[10]$_DFF_P_/CLK at 525.0, u_force_drain/buffer_row[31]$_DFF_P_/CLK at 482.2 ps), limit 60.0 ps, PASS
   Target ss core_clk macro clock pins: farthest -15.2 ps at u_acc_bank1/u_macro/wclk, limit -40.0 to +40.0 ps of the flops' mean, 0 of 13 outside, PASS
   Target ff core_clk skew: 33.8 ps (u_bank0/written_valid$_SDFF_PP0_/CLK at 291.7, u_force_drain/buffer_row[31]$_DFF_P_/CLK at 257.9 ps), limit 60.0 ps, PASS
   Target ff core_clk macro clock pins: farthest +8.3 ps at u_pos_copy_c/u_macro/clk, limit -40.0 to +40.0 ps of the flops' mean, 0 of 13 outside, PASS

===========================================  ===============  ===============
figure at global route                       release 1.0      run 23
===========================================  ===============  ===============
``core_clk`` mean insertion delay, SS / FF   481.3 / 259.9    506.2 / 270.8
skew at SS / TT / FF                         157.0 / 129.0 /  42.9 / 36.3 /
                                             111.1            33.8
port registers from their mean, SS / FF      +90.0 at SS      -16.9 / +14.2
tree buffers                                 2,239            2,267
delay buffers (``clock_delay_*``)            60               1,063
clock gates, macro leaf drivers              172, 13          172, 13
clock network power at TT (Clock group)      20.079 mW        19.768 mW
===========================================  ===============  ===============

Release 1.0's figures are run 21's. The balance raised the mean insertion
delay by 25 ps at SS and added 1,063 delay buffers over the 1,645 leaves
and 172 gates, and the clock network's power still fell by 0.3 mW.

Detailed route
--------------

Detailed routing ended with 0 violations and 0 antenna violations after
seven iterations, in 108.8 minutes of routing and 114.3 minutes for the
stage, with a peak of 33.5 GB. Release 1.0's stage took 215 minutes in run
20 on a slower machine, so the two times do not compare directly, but each
iteration left fewer violations:

=========  ===========  ===========  =================
iteration  release 1.0  run 23       run 23 minutes
=========  ===========  ===========  =================
0          24,113       20,519       23.5
1          3,555        3,140        36.4
2          2,541        2,116        21.9
3          110          70           13.2
4          4            9            2.4
5          0            9            0.1
6                       0            11.3
=========  ===========  ===========  =================

The flow's own extraction of ``10_detail_route`` gives +0.7 ps of setup at
SS and +10.5 and +1.8 ps of hold at SS and FF, with TNS 0, before the
post-route repair. ``11_final`` (filler and extraction) has the same
timing.

The clock report on ``10_detail_route.odb``, extracted from the routed
wires::

   Target ss core_clk skew: 50.1 ps (g_lane[0].u_bond_lane/entry[15].force_i[50]$_DFF_P_/CLK at 483.6, g_lane[0].u_bond_lane/bond[0].u_mult.u_mult.sum_q[18]$_DFF_P_/CLK at 433.6 ps), limit 60.0 ps, PASS
   Target ss core_clk macro clock pins: farthest -17.0 ps at u_pos_copy_a/u_macro/clk, limit -40.0 to +40.0 ps of the flops' mean, 0 of 13 outside, PASS
   Target ff core_clk skew: 34.6 ps (u_bank0/written_valid$_SDFF_PP0_/CLK at 266.3, g_lane[0].u_bond_lane/bond[0].u_mult.u_mult.sum_q[18]$_DFF_P_/CLK at 231.7 ps), limit 60.0 ps, PASS
   Target ff core_clk macro clock pins: farthest +11.1 ps at u_acc_bank3/u_macro/rclk, limit -40.0 to +40.0 ps of the flops' mean, 0 of 13 outside, PASS
   Clock check of 10_detail_route.odb passed

The mean insertion delay is 460.3 ps at SS and 246.9 ps at FF, the port
registers lie within 18.5 ps (SS) and 14.0 ps (FF) of their mean, no clock
pin is over its slew limit, and the clock network takes 18.970 mW at TT
(internal 10.329 mW, switching 8.639 mW). The routed layout and its clock
tree are ``r23_routed.png`` and ``r23_clock.png``.

Post-route repair
-----------------

The repair of ``7a8d217`` then ran on ``11_final`` through ``make``, its
first run on this block's routed database. From the stage's summary::

   Before the repair: 7 nets over target, worst slew 326.7 ps at u_config/place7611/A, worst load 63% of its limit at g_lane[0].u_bond_lane/_53395_/Y
   Before the route: 0 nets over target with the reroute margin, worst slew 282.4 ps, worst load 63% of its limit
   Cells swapped: 0 clock buffers to SLVT, 6 Vt swaps
   Cells sized: 1, buffers inserted: 2, nets with route violations: 0
   Nets routed: 5, router violations: 0
   After the route, func mode: 0 nets over target, worst slew 281.8 ps at u_halo_ring/stage1[180]$_DFF_P_/D, worst load 63% of its limit at g_lane[0].u_bond_lane/_53395_/Y
   After the route, shift mode: 0 nets over target, worst slew 281.8 ps at u_halo_ring/stage1[180]$_DFF_P_/D, worst load 63% of its limit at g_lane[0].u_bond_lane/_53395_/Y

Pin access took 4.4 minutes (1.2 GB) and the route of the five changed
nets 1.2 minutes (5.8 GB peak), from 14 violations to 0, with every other
net held. The extracted timing after the repair is unchanged: +0.7 ps of
setup at SS and +1.8 ps of hold at FF. The repair touched no clock cell,
and the clock report on the closed database ``12_eco.odb`` gives the same
figures as on ``10_detail_route.odb`` and passes (50.1 and 34.6 ps of
skew). The worst slew of 326.7 ps before
the repair was over the 320 ps limit itself, on a net of the global route
stage's repair in the configuration unit.

Leakage recovery
----------------

The recovery then ran on ``12_eco`` with its new guard of 90% of every
slew and load limit::

   TT leakage closed 1.348 mW, recovered 1.187 mW (11.9% less)
   Worst setup slack closed 0.7 ps, recovered 1.1 ps
   Worst hold slack closed 1.8 ps, recovered 1.8 ps
   Vt mix closed:    SLVT 18517 (18.9%), LVT 5838 (6.0%), RVT 73386 (75.1%)
   Vt mix recovered: SLVT 1259 (1.3%), LVT 3325 (3.4%), RVT 93157 (95.3%)

These are the flow's figures at SS and FF in functional mode. Release
1.0's recovery (run 12) gave 1.347 and 1.192 mW, +6.4 and +5.0 ps of
setup and 1.8% SLVT. The leakage record then timed shift mode too, and
found its hold missed on both databases (``reports/13_leakage_record.rst``)::

   shift hold at SS (ps)                        -7.1              +5.2
   shift hold at FF (ps)                        -6.6              -1.6

The record's own check passed, since it failed only on a result that the
recovery made worse. No stage of this flow repairs hold in shift mode.
Every stage opens its database with ``biu_func.sdc``, which holds
``scan_en`` at 0 by case analysis, so the scan input of every scan flop,
the lockup latches and ``scan_out`` are untimed in each hold repair (the
tree stage, the global route stage and the post-route repair). The shift
constraints were read only to measure, in the post-route timing and in
this record. Release 1.0 met shift-mode hold without a repair aimed at it.
The miss stood in ``signoff/pending`` with its figure, and the GDS
(``biu_final.gds``) was written. Run 24 gives the repair.

``report_clocks.tcl`` on the recovered ``biu_final.odb`` gives the same
figures as on the routed database and passes every target (50.1 ps of
skew at SS, 34.6 ps at FF, macro pins within 17.0 ps), and
``report_cells.tcl`` passes the Vt mix (SLVT 1.3%, RVT 95.3% of 97,741
cells).

Not run
-------

The views, their check, the project's scan flush and four-state scripts
and the sign-off run did not run before work stopped, so no figure of this
run is sign-off's, and the shift-mode hold miss has not been judged by
sign-off.
