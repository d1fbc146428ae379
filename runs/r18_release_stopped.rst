Run 18: the release run of 8e1ec1c, stopped in detailed routing
================================================================

``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff`` ran in a fresh ``git
clone`` of ``8e1ec1c`` with an empty build folder, beside the locked
limits, from 04:42. Its flow inputs are those of runs 14 and 16, and its
``scripts/signoff.sh`` (from ``0b793d5``) runs the release bars in a second
signoff run after the recording run. A bench and proof job (the tests of
the second mutant draw, at most 4 threads, ``nice 19``) and two short
timing probes ran beside it for its first two hours.

Result
------

The run was stopped at 08:09, in the second iteration of detailed routing
(70% done, 13,215 violations), because it could not have ended before work
had to stop. Every database it wrote, ``1_synth`` through
``9_global_route``, is byte for byte run 16's. The stages took longer than
in run 16, although the flow runs on the same 8 threads:

====================================  ========  ========
stage                                 run 16    run 18
====================================  ========  ========
synthesis to global placement (min)   15        23
clock tree (min)                      18        32
global route (min)                    14        19
detailed route, pin access (min)      7.1       11.0
detailed route, iteration 0 (min)     46.7      55.2
detailed route, iteration 1 (min)     60.1      over 65
====================================  ========  ========

Run 16 had run 17's route (4 threads) beside it for about an hour of its
detailed route and was 4 hours 48 minutes to the GDS. Run 14, alone, took
4 hours 11. Jobs beside the build were taken to cost it 20 to 75% on every
stage. Run 20 later ran alone and was as slow in the early stages (clock
tree 34 minutes), so the machine's own speed accounts for much of the
delay, and the jobs explain at most part of it
(``r20_release_build.rst``). A release run still runs alone.

What follows
------------

From an empty build folder, the build alone takes over four hours, and
``0b793d5`` then ran the views (21 minutes), the view check (41 minutes,
beside the recording run) and the two signoff runs (about 31 minutes each)
one after the other. ``b8530c3`` starts the views, the view check, the
project's scripts and both signoff runs together once the GDS is written,
writes the three timing models at once (``make -j3 views``) and times the
view check's three corners at once. Run 19 tried that on run 16's build.
