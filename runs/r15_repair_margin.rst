Run 15: repair to 10% under the slew limit, with a route of the changed nets only
=================================================================================

Run 12's repair aimed at the slew limit itself, so its sign-off run found
``scan_en_buffer_2_45/A`` at 319 ps against 320 at FF. This run gives the
post-route repair a slew target of 288 ps and a capacitance margin of 10%,
fixes the nets that miss the target by sizing or buffering their drivers, and
routes only the nets whose pins changed. It started from run 11's
``11_final`` (the database that runs 13 and 14 rebuilt byte for byte) in a
build folder of its own, on 4 threads, beside run 14.

Cause
-----

Timing run 12's recovered database on its SPEF with a 288 ps limit showed 31
nets over the target at SS, TT or FF (the capacitance was at most 68% of its
limit, so only the slew needed work):

===============================  =====  ===============================================
nets                             count  driver and load
===============================  =====  ===============================================
scan enable leaf branches        5      ``BUFx4`` for 16 flops over 125 to 172 um
scan enable root branch          1      ``BUFx12f`` for 16 buffers over 153 um
halo ring input buffers          20     ``BUFx2`` for one flop 110 to 136 um away
force output buffer              1      ``BUFx2`` 91 um from its pin
functional nets                  4      ``INVx8`` for 49 loads, ``BUFx6f`` and ``BUFx10``
                                        for 41 to 46 loads, an ``OA211x2`` for 27
===============================  =====  ===============================================

The scan enable tree is built by location at the first placement, and the
timing-driven placement then moves its flops, so a leaf group of 16 flops can
end up spread over 150 um. The ring's input buffers were LVT after the repair
and under 288 ps, and the recovery took them back to RVT up to its guard of
310 ps (309 ps on the worst). A stronger driver alone did not bring the scan
enable root or the ``INVx8`` net under the target in a sizing trial (still
over at ``BUFx24`` and ``INVx13``).

Fix
---

The repair (``eco.tcl`` with ``slew_repair.tcl``) now sizes up, in rounds,
the driver of every net with a pin or port over 288 ps at SS or FF. A driver
at its strongest size gets a ``BUFx12f`` for the half of its loads that lies
away from it, at their centroid. The recovery's slew guard is the same 288 ps,
so it keeps the margin. The repair's log::

   Slew round 1: 13 nets over 288 ps
   Slew round 2: 7 nets over 288 ps
   Slew round 3: 4 nets over 288 ps
     u_config/_5199_        292.2 ps  half of its loads behind eco_slew_buffer_0
     scan_en_buffer_3_2     313.9 ps  half of its loads behind eco_slew_buffer_1
   Slew round 4: 0 nets over 288 ps
   Swap round 1: 25 faster, 0 slower; left 0 slew drivers, 0 setup and 0 hold endpoints
   Nets to route again: 26

Route of the changed nets
-------------------------

Run 11's repair routed its 6 changed nets with a pass of the detailed router
over the whole design. Iteration 0 took 40.8 minutes and 37 GB and left 757
violations on a layout that had none. The new route (``eco_route.tcl``) drops
the changed nets' wires, finds pin access for the whole design (so that the
resized cells get access points), and then holds every other net: its wire is
detached, so that the router can neither rip it up nor delete it when it
writes its result, and the net is made special for the routing, with the
shapes near the changed nets copied as special wires for the router to avoid.
After the route the wires go back to their nets. It fails if the router leaves
a violation or an open net, or if a new wire leaves its net's pin box grown by
20 um.

A trial with the drivers of the same 31 nets sized by hand (24 changed nets)
gave, on 4 threads beside run 14's detailed route::

   Held nets: 96607, copied as obstacles: 96607, shapes: 1787509
   [INFO DRT-0199]   Number of violations = 281.     (iteration 0, 6.5 min)
   [INFO DRT-0199]   Number of violations = 7.       (iteration 1, 7.5 min)
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.       (iteration 5)
   Router violations: 0
   Total wire length = 1991 um.

Pin access took 17 minutes on 4 shared threads (6 on 8 in run 11's detailed
route), the route 15 minutes with a peak of 13.6 GB. A comparison of the DEF
of the result with ``11_final.def`` found the routing of all 96,710 other
signal nets unchanged.

The whole repair in one session, with its timing data and both corners'
parasitics loaded, reached 34 GB in the route and was stopped by the kernel
beside run 14's sign-off run (the trials run with a raised OOM score, so
that run 14 kept its memory). The repair is therefore two stages: ``eco.tcl``
sizes, swaps and legalizes, and writes ``12_eco_placed.odb`` with the list
of nets to route; ``eco_route.tcl`` routes them in a session of its own,
fills the rows, extracts and checks the slew against the target and the
limit.

Two earlier trials failed and shaped the method: with the held nets' wires
left attached, the router's write-back deletes every net's wire that is not
of type FIXED; and with pin access computed in the same call as the route of
a design whose other nets were special, the router crashed (signal 11) in
``dbITerm::setAccessPoint`` while writing access points. The cause of the
crash was not traced further. Computing pin access
first, with every net regular, and routing with ``-no_pin_access`` avoids
both.

The two-stage repair on run 11's database
-----------------------------------------

With the stages split, the repair ran on run 11's ``11_final`` on 8 threads
with nothing else beside it. The first stage took 6.9 minutes::

   Slew round 1: 13 nets over 288 ps
   Slew round 2: 7 nets over 288 ps
   Slew round 3: 4 nets over 288 ps
   Slew round 4: 0 nets over 288 ps
   Swap round 1: 25 faster, 0 slower; left 0 slew drivers, 0 setup and 0 hold endpoints
   Nets to route again: 26

In the route stage, pin access took 8.4 minutes, and the router's first
iteration went far slower than in the trial above and with more violations::

   Held nets: 96605, 86991 of them as 1593369 special shapes
   Completing 50% with 518 violations.   (elapsed 00:14:18, 31.4 GB)
   Completing 60% with 853 violations.   (elapsed 00:20:47, 31.5 GB)

It was stopped there, unfinished, to end the work in time. Two things differ
from the trial that routed clean: this session has the libraries and
constraints loaded and runs 8 threads (the trial had neither and ran 4, at
13.6 GB), and its 26 nets include the two new buffers' nets and drivers that
the sizing rounds chose (``BUFx3`` on the ring, ``BUFx24`` and ``INVx13``
before the split) in place of the trial's hand-picked sizes. Which of these
makes the difference is not known yet. Until the route stage is shown to end
clean, ``make signoff`` at this commit is not known to pass the repair; the
next step is to run the route stage alone on this ``12_eco_placed.odb``
with 4 threads and without the libraries loaded before the router runs.

Not run: the recovery, the GDS and the sign-off run on the new repair, so
the new slew margin has no sign-off figure yet. Run 17
(`r17_repair_route.rst <r17_repair_route.rst>`__) continued from this
database. The repair's scripts are those of ``9d51951``, and release 1.0
keeps run 14's repair.
