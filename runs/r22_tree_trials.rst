Run 22: clock tree trials on the new placement
==============================================

Run 22 tried the clock tree of release 1.1 on its new placement, at the
clock tree stage and at global route, before any detailed routing. Each
trial started from the same ``7_detail_place.odb``, in which every clock
gate stands at the middle of its flops and the scan enable tree is built on
the placed loads (``ea110d5``'s placement scripts). The trials ran on 4 or
8 threads in scratch folders, with the scripts of the working tree at the
time, which ``ea110d5`` then took in their final form. The figures are at
SS with placement or global route parasitics, late rising arrival at the
14,279 flop and latch clock pins of ``core_clk``, in ps.

Gates at their flops
--------------------

Release 1.0's clock tree stage on the new placement, with no other change
(trial A), already narrowed the spread, and the hold repair needed fewer
buffers:

==================================  ===========  ===========
figure (placement parasitics)       release 1.0  trial A
==================================  ===========  ===========
earliest and latest sink            405 / 515    428 / 497
free flops, first to last           104          56
gated branch means                  440 to 481   446 to 492
hold TNS before repair, SS / FF     -10.7 / -16.9 ns  -5.4 / -9.3 ns
hold buffers                        3,026        2,363
setup / hold after repair, SS       +0.1 / +8.9  +8.9 / +23.4
==================================  ===========  ===========

Balance by measured arrival
---------------------------

A first balance aimed every branch (a gate with its flops, or a leaf of
the free flops) at the sinks' mean. It let the mean drift up as early
branches were delayed, and branches raised one level onto the same net
made that net's other branches later, up to 663 ps. The balance therefore
aims at a fixed target, raises at most one branch onto a net, and undoes
every raise of a round that leaves an unchanged branch later than the
latest before. A buffer that drove one early flop besides a subtree took a
delay for its flop and delayed the subtree with it, so only a buffer that
drives flops alone counts as a branch.

With the tree builder's dummy loads taken for buffers, 1,127 leaves looked
as if they drove buffers too. Once these loads were set aside, four leaves
really did, and each now gets a leaf buffer for its flops.

The report on the clock tree stage of that balance (trial B) still found
93.1 ps of skew at SS, from one lane flop at 423.8 ps that hangs a level
above the other leaves of its gate's tree, and ``u_pos_copy_b`` 52.5 ps
after the flops' mean. With global route parasitics the leaves then spread
from 447 to 549 ps.

Leaves on the global route
--------------------------

The new stage ``9_clock_balance`` routes globally, balances every one of
the 1,645 leaves on the routes to the arrival below which 95% of the
sinks lie (503.6 ps), and delays early macro clock pins. On trial B's tree
it took 8 rounds and left the leaves between 483 and 523 ps. The clock
report on its database::

   Target ss core_clk skew: 42.7 ps (g_lane[0].u_bond_lane/s11_vector[11]$_DFF_P_/CLK at 523.1, g_lane[0].u_bond_lane/s2_codes[48]$_DFF_P_/CLK at 480.4 ps), limit 60.0 ps, PASS
   Target ss core_clk macro clock pins: farthest -27.2 ps at u_excl_list/u_macro/clk, limit -40.0 to +40.0 ps of the flops' mean, 0 of 13 outside, PASS

At FF the skew is 28.0 ps, and the port registers lie within 19.1 ps (SS)
and 10.1 ps (FF) of their mean. Setup before the global route stage's
repair was -71.1 ps at SS, against -75.0 ps for release 1.0 at the same
point. These figures rest on global route parasitics; detailed routing,
extraction and the repairs after it move them.
