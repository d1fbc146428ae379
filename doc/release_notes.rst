Release notes
=============

Release 1.1 (in progress)
-------------------------

Release 1.1 keeps the RTL, the testbench, the outline and the limits of
release 1.0, and rebuilds the clock and scan enable distribution so that
the block can be handed to the tile without a comment on its clock tree or
its electrical margins. It is not yet declared. Run 27 signed off
``c5c85ab`` (SIGNOFF PASS in both signoff runs) over a build folder whose
stages up to ``12_eco_shift`` had the same inputs; a ``make signoff`` from
an empty build folder has not run. The figures below name the run that
made them.

What changed
~~~~~~~~~~~~

- Each clock gate is placed at the middle of the flops that it clocks
  before the tree is built, so the tree below it is local. In release 1.0
  the gates stood 34 um on average from their flops.
- After the tree is built, every gated branch and every leaf of the
  free-running flops is brought to a common arrival by delay buffers, a
  stronger or weaker gate or leaf buffer, or a level up the tree. A new
  stage (``9_clock_balance``) does the same for every leaf buffer on a
  first global route, and delays early macro clock pins.
- The scan enable tree is built again on the placed loads, with bins that
  double at each level, and the repair after placement aims 20% under the
  slew and capacitance limits.
- The global route keeps 55% of M2 and 45% of M3 for the detailed router.
- ``report_clocks.tcl`` fails ``make signoff`` when ``core_clk`` has more
  than 60 ps of skew at SS or FF, or a macro clock pin lies more than 40 ps
  from the flops' mean, and writes a clock record with the TT power of the
  clock network.
- The routed picture names the macros and labels the pin edges, and a
  clock tree picture is made by ``make clock-image``.
- The post-route repair repairs hold in shift mode in a stage of its own
  (``12_eco_shift``) with the shift constraints. It fails when shift-mode
  hold stays below zero at SS or FF, and so do the post-route timing and
  the leakage record. Every earlier hold repair reads ``biu_func.sdc``
  alone.
- The route of the changed nets after the post-route repair holds every
  other net, and grows the held line ends on M2 and M3 so that the
  router's minimum spacing to them gives the 20 nm corner-to-corner
  spacing. The router's own check of the routed nets then runs in a
  session of its own, routes the nets of its markers again, and fails the
  stage on any marker left after three rounds.

Figures
~~~~~~~

Release 1.0's figures are sign-off's from run 20, or the flow's from run
21 where the stage is named. Release 1.1's are the flow's from run 23,
which is not a sign-off run. Shift-mode hold is missed in run 23 by 1.6 ps
at FF on the recovered database, which had no shift-mode repair.

===========================================  ======================  ======================
figure                                       release 1.0             release 1.1 (run 23)
===========================================  ======================  ======================
``core_clk`` skew at SS / FF, recovered      114.5 / 91.1 ps         50.1 / 34.6 ps
skew at SS / FF, global route                157.0 / 111.1 ps        42.9 / 33.8 ps
macro clock pins, global route, SS           within +39.5 ps         within -15.2 ps
mean insertion delay at SS, global route     481.3 ps                506.2 ps
delay buffers in the tree                    60                      1,063
clock network power at TT, global route      20.079 mW               19.768 mW
hold buffers after the clock tree            3,026                   2,758
setup slack at SS, closed database           +6.4 ps (run 12)        +0.7 ps
setup slack at SS, recovered database        +5.0 ps, sign-off       +1.1 ps
TT leakage, closed and recovered             1.347 / 1.192 mW        1.348 / 1.187 mW
Vt mix after recovery, SLVT / RVT            1.8% / 94.4%            1.3% / 95.3%
router violations after the first pass       24,113                  20,519
detailed route, whole stage                  215 min (run 20)        114 min
worst slew                                   319 ps at FF, sign-off  281.8 ps after the repair
worst load, share of its limit               68% (run 15)            63% after the repair
===========================================  ======================  ======================

Release 1.0's closed database (``12_eco``, before the leakage recovery)
had +6.4 ps of setup at SS in the flow's timing, and its recovered
database +5.0 ps in sign-off.

Release 1.0
-----------

Release 1.0 is ``ba9f085``, signed off by run 20. Its figures are in the
README of that commit and in the run records.
