Run 07: scan chains reordered along the clock tree
==================================================

Run 06 showed that the hold buffers of runs 05 and 06 come from scan links
between clock branches that share only the top of the tree. Run 07 took run
05's placed database through the clock tree stage with a new step,
``flow/scripts/scan_restitch.tcl``, between the clock slew repair and the
timing repair, on 4 threads. It is the clock tree stage of commit
``913e3ad`` plus that step, run from a copy of ``cts.tcl`` with extra
reporting of the hold misses.

The step traces each chain from ``scan_in[n]`` to ``scan_out[n]`` and groups
its flops by the driver of their clock net. Each segment between lockup
latches keeps its flops, its first and its last flop, so chain lengths,
ports, lockup latches, the fabric segment and the chain ends do not change.
Inside a segment a greedy walk prefers the next flop on the same leaf. A
step to another leaf costs its distance plus 2 um for each ps by which its
estimated hold slack falls short (late arrival at the capturing leaf less
early arrival at the launching one, after common path credit, against
allowances of 50 ps at SS and 10 ps at FF)::

   scan: before: 11115 links between clock leaves, 125470 ps of hold slack short, 21049 um of scan wire
   scan: after: 4701 links between clock leaves, 7631 ps of hold slack short, 42534 um of scan wire
   scan: 12674 scan inputs relinked, 2 link buffers removed

======================================  ===================  ===================
figure (placement parasitics)           run 06               run 07
======================================  ===================  ===================
setup WNS / TNS after the tree, SS      -211.8 / -2,194 ps   -304.0 / -4,495 ps
hold WNS / TNS after the tree, SS       -59.8 / -16,006 ps   -59.8 / -10,045 ps
hold WNS / TNS after the tree, FF       -63.3 / -33,050 ps   -62.7 / -16,857 ps
hold endpoints found by repair          7,136                1,333
hold buffers inserted                   10,748               2,901
setup / hold after repair, SS           +7.4 / +19.6 ps      +7.5 / +19.4 ps
hold after repair, FF                   +7.1 ps              +7.1 ps
design area                             19,032 um2 (59%)     18,459 um2 (57%)
clock tree stage                        51 minutes           32 minutes
======================================  ===================  ===================

The reorder cut the hold buffers by 73% at the same slack after repair. The
buffers that remain serve functional paths and macro inputs. The costs are
twice the scan wire (estimated from cell centres) and worse setup before
repair, because the longer scan wires load some critical QN pins
(``u_scatter_xbar/beat_in_valid`` from 1.6 to 12.2 fF). Setup repair met
that with 18 buffers and 86 resized cells. 128 links are longer than 20 um
and the longest is 148 um, where the walk leaves flops at a segment's tail.

Checks on the result: ``check_floorplan.tcl`` passed 10 of 10 on the
database, and failed as it should on a copy with one flop dropped from
chain 3. ``scripts/scan_flush.sh`` on its netlist passed 16 of 16 chains.
The chain files before and after hold the same flops, segment ends and
lockup neighbours. Global and detailed routing were not run on this tree.

The floorplan check covers balance, membership and port-to-port reach of
the chains, but not the lockup latches or the rule that no chain ends on a
synchronizer's first stage. Those were compared by a scratch script only.
