Run 06: gated branch balance
============================

Run 05 needed 11,457 hold buffers after the clock tree. The worst path was
a scan link from a flop behind ``u_pair_intake/g_row[4].u_row_gate`` to a
flop on the free tree, whose clock arrived 155 ps later at SS with derates.
Run 06 tested whether balancing the gated branches removes that cause. It
took run 05's placed database (``7_detail_place.odb``) through the clock
tree stage with ``flow/scripts/clock_balance.tcl`` on 4 threads, then
through global route. The scripts were those of commit ``913e3ad``.

The tree builder treats the 172 clock gates as sinks of one tree and the
1,044 free flops as sinks of another, and balances both from its own delay
estimates. The means of the two trees agreed within 5 ps, but the gated
branches spread widely. The new step delays each gate whose sinks arrive
early by BUFx4 buffers in front of its clock pin, in two passes::

   core_clk at ss: 14279 sinks, mean 488.7 ps, from 407.0 to 541.7 ps, free branches at 493.5 ps
     20 of 172 gated branches more than 15 ps early, 82 more than 15 ps late
   Round 1: delayed 35 gates, 35.5 ps a buffer
   core_clk at ss: 14279 sinks, mean 500.8 ps, from 439.4 to 541.7 ps, free branches at 493.5 ps
     21 of 172 gated branches more than 15 ps early, 33 more than 15 ps late
   Round 1: delayed 28 gates, 33.7 ps a buffer
   core_clk at ss: 14279 sinks, mean 506.7 ps, from 439.4 to 541.7 ps, free branches at 493.5 ps
     4 of 172 gated branches more than 15 ps early, 21 more than 15 ps late

========================================  ===========  ===========
figure (placement parasitics)             run 05       run 06
========================================  ===========  ===========
earliest sink at SS                       407.0 ps     439.4 ps
worst hold before repair, SS              -87.5 ps     -59.8 ps
hold TNS before repair, SS                -32.1 ns     -16.0 ns
hold TNS before repair, FF                -50.4 ns     -33.1 ns
hold buffers inserted                     11,457       10,748
setup / hold after repair, SS             +7.1 / +9.5  +7.4 / +19.6
========================================  ===========  ===========

The balance halved the hold TNS but saved only 6% of the buffers. Most
misses are scan links between branches that share only the top of the tree.
There the 5% derates on about 450 ps of unshared clock path cost about
45 ps by themselves, against a clock-to-QN of about 80 ps, so a link between
such branches needs a buffer however well their means agree. The cure is to
order each chain by clock leaf once the tree is built, so that consecutive
flops share their clock path. That step is not yet written into the flow.

Global route on run 06's tree first stopped in the setup repair::

   [INFO RSZ-0094] Found 56 endpoints with setup violations.
   [ERROR EST-0104] inconsistent parasitics state

The run had moved the clock slew repair ahead of the resizer's setup and
hold repair. Once the slew repair has edited the netlist by odb, the resizer
refuses the global-route parasitics, both inside and outside an incremental
step, and a fresh estimate does not help. ``global_route.tcl`` therefore
keeps run 05's order, with the clock slew repair last. The change to the
slew repair itself (no split below four loads, upsizing the driver instead)
ran in this stage without error. Run 06 was not routed in detail.
