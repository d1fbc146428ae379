Run 20: the release run of ba9f085, stopped after its build
===========================================================

``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff`` ran in a fresh ``git
clone`` of ``ba9f085`` with an empty build folder of its own, beside the
locked limits, on the pinned 8 threads, from 10:28. Nothing else ran on the
machine: no bench, proof or probe, and no second flow. The commit's flow
inputs are those of runs 12, 14 and 16, and its ``make signoff`` runs the
steps after the build in the order that run 19 tried.

Result
------

The build (synthesis to the GDS, with the leakage record) passed at
16:01, in 20,032 s (5 hours 34 minutes). The run was stopped a second
later, when the steps after the build had started but written nothing (no
views folder and no signoff output folder existed), because those steps take about 87 minutes (run 19) and
could not have ended before work had to stop. Every database it wrote is
byte for byte run 16's, and so runs 12's and 14's:

- ``1_synth`` through ``13_recover`` and ``biu_final``: equal md5 sums;
- ``biu_final.v``: equal md5 sum;
- ``biu_final.gds``: the same length, and compared record by record only
  its 205 date records (the library's and each structure's header) differ.

The leakage record (``reports/13_leakage_record.rst``) is the same file as
run 16's. Its detailed route ended with 0 violations, and every iteration left the
same count as run 16's (24,113, 3,555, 2,541, 110, 4 and 0).

The stages took longer than in run 16, on the same 8 threads, with
nothing beside them:

====================================  ========  ========  ========
stage                                 run 16    run 18    run 20
====================================  ========  ========  ========
synthesis to global placement (min)   15        23        22
clock tree (min)                      18        32        34
global route (min)                    14        19        21
detailed route, pin access (min)      7.1       11.0      9.3
detailed route, iteration 0 (min)     46.7      55.2      63.9
detailed route, iteration 1 (min)     60.1      over 65   75.3
detailed route, whole stage (min)     194       stopped   215
====================================  ========  ========  ========

Run 20 ran alone and was as slow as run 18 in the early stages, and
slower in the first two iterations of detailed routing; its later
iterations ran faster than run 16's (the third in 40 minutes against
50, the fourth in 19 against 23). The machine's own speed varies by a third or more from hour to
hour, so the jobs beside run 18 explain at most part of its delay. At
run 20's speed a whole ``make signoff`` with the record and the release
bars takes over seven hours, more than one working period.

What follows
------------

The run resumes in the same clone and build folder with the same command,
``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff``. ``make`` decides by
the content of each stage's inputs, so it redoes no stage whose database
exists; the build step then ends at once, and the views, the view check,
the project's scripts, the recording run and the release run follow. If
both signoff runs end SIGNOFF PASS and the scripts pass, that run of
``ba9f085`` is the release run, made from an empty build folder in two
parts, and its record names both parts. If the clone or its build folder
is lost, the release run starts again from an empty build folder.

Not run
-------

The views, the view check, the project's four scripts and both signoff
runs of this clone have not run yet. The timing of these databases at
sign-off is run 14's (``r14_clean_signoff.rst``), since they are the same
files.
