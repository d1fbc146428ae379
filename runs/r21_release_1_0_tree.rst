Run 21: release 1.0's clock tree, measured branch by branch
==========================================================

Run 21 built release 1.0 again from its own checkout, a fresh clone of
``ba9f085``, up to global routing on the pinned 8 threads, to measure its
clock tree with the new clock report and to find where its skew comes
from. Synthesis to the grid was taken from a build of ``1578bad``, whose
flow inputs are the same files, so the stamps matched and ``make`` went on
from global placement. The clock tree stage took 12 minutes and global
routing 9.4 minutes. Hold repair inserted 3,026 buffers and the design
area at global route is 18,491 um2, as in runs 10 to 20, and the global
route's congestion table is run 11's line for line. Detailed routing was
started and stopped at 60% of its first iteration (25.6 GB), so that the
memory went to the next release's route. Release 1.0 therefore has no
routed clock record from this run. Its routed figures stay those of run
12 (114.5 ps of skew at SS and 91.1 ps at FF).

Clock record
------------

``report_clocks.tcl`` with the release 1.1 targets, on the run's
databases (late rising arrival at the 14,279 flop and latch clock pins of
``core_clk``, in ps)::

   stage            corner   mean     min      max      skew
   8_cts            ss       464.7    404.8    514.8    110.0
   8_cts            ff       249.6    216.0    281.6     65.6
   9_global_route   ss       481.3    419.2    576.2    157.0
   9_global_route   ff       259.9    223.8    334.9    111.1

Both stages have 2,239 tree buffers, 60 delay buffers of the gated branch
balance, 13 macro leaf drivers and 172 clock gates. The Clock group of
the power report at TT gives 19.551 mW at the clock tree stage and
20.079 mW at global route (both clocks, the tool's default activity). The
skew target of 60 ps fails at both corners and both stages, and the macro
pins pass at 39.9 ps (SS) against 40.

Where the skew comes from
-------------------------

Grouping the sinks by branch (each clock gate with its flops, and each
leaf buffer of the free flops) on ``8_cts`` at SS shows:

- The gated branches are tight inside (most under 15 ps from first to
  last flop), and their means lie between 440 and 481 ps.
- The 1,044 free flops spread over 104 ps (411 to 515 ps). All their
  leaves sit at the same depth of 12 buffers, so the spread is wire: the
  leaves in the far south-west (ring input stage, x 12 to 18 um, y 58 to
  67 um) arrive at 514 ps and those near the core centre at 445 ps.
- The tree builder puts the 172 clock gates on a tree of their own, as if
  they were macros, and pads the free flops' tree with a trunk of six
  delay buffers to match it, which adds about 180 ps of insertion delay.
- With global route parasitics the south-west leaves move to 576 ps, about
  60 ps later than the placement estimate, while the rest move about
  20 ps. The estimate takes every clock wire as straight M5.

The clock gates sat 34 um on average from the middle of the flops that
they clock, some beside the clock pin, so the tree below a gate often
began with a trunk of its own. These findings set the changes of release
1.1: gates placed at their flops, the branches balanced by measured
arrival after the tree is built, and balanced again on the global route.
