Run 20: the release run of ba9f085, in two parts
================================================

``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff`` ran in a fresh ``git
clone`` of ``ba9f085`` with an empty build folder of its own, beside the
locked limits, on the pinned 8 threads, from 10:28. During part one nothing else ran on
the machine: no bench, proof or probe, and no second flow. The commit's flow
inputs are those of runs 12, 14 and 16, and its ``make signoff`` runs the
steps after the build in the order that run 19 tried.

Part one
--------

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
bars takes over seven hours.

Part two
--------

The run resumed at 16:18, 17 minutes after the stop, in the same clone and
build folder, with the same command. ``make`` redid no stage: the build
step passed in 1 s. The steps after the build then ran as in run 19 and
ended at 17:20, in 3,742 s (62 minutes), with ``9 passed, 0 failed``
(``r20_signoff_summary.txt``):

======================  ========  =========================================
step                    seconds   result
======================  ========  =========================================
views                   1,019     11 views and the manifest
view check              670       9 of 9 steps passed
clocks                  341       passed
cells                   171       passed
scan flush              185       passed
four-state reset        35        passed
signoff, with record    1,878     SIGNOFF PASS, 29 passed
signoff, release bars   1,863     SIGNOFF PASS, 30 passed, record 16 of 16
======================  ========  =========================================

The recording run wrote the same 14 figures as the committed
``runs/signoff.csv`` (setup +5.0 ps, hold +3.0 ps, 547 cycles, 33,014 um2,
60.7 mW), so the file is unchanged. The release run held the release bars,
where an open item fails, and compared its figures with that record::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS biu: 30 passed; not applicable: antenna, rebuilt, levels, faults

Beside part two ran formal proof jobs of one thread each, three at most,
in a scratch folder of their own; nothing else ran. The steps took less
time than in run 19 (views 1,019 s against 1,369, the recording run 1,878
against 2,454, the release run 1,863 against 2,772); the machine's speed
varies, as noted above.

Release
-------

Run 20 is the release run of release 1.0 on ``ba9f085``: ``make
signoff`` in a fresh clone with an empty build folder, with the record
and the release bars, ended SIGNOFF PASS in both signoff runs with every
project step passing and the views built and read back. It ran in two
parts, 20,032 s and 3,742 s, with the stop between them after the build
and before any later step had written anything.
