Run 19: the sign-off steps after the build, with the release bars, on run 16's build
=====================================================================================

A fresh ``git clone`` of ``b29ce48``, beside the locked limits, was given a
copy of run 16's build folder without its views, and ran
``SIGNOFF_BUILD=0 SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff`` from
08:22. Run 16's databases are byte for byte those of runs 12 and 14, so
this run judges the block that release 1.0 is to carry. It tried the new
order of ``make signoff`` after the build: the views, the view check
and the project's scripts start together with the recording run, the view
check times its three corners at once, and the release run follows the
recording run. The commit also carries the bench's new checks for the
second mutant draw.

A first try (``b8530c3``) ran the recording run and the release run side
by side, with the three timing models written at once. After 10 minutes
the two signoff commands held 9 GB each, with 14 timing sessions of 2 GB
under them, and 410 MB of the 47 GB were left. That try was stopped before
any step ended, and ``b29ce48`` runs the two one after the other.

Result
------

======================  ========  =========================================
step                    seconds   result
======================  ========  =========================================
views                   1,369     11 views and the manifest
view check              919       9 of 9 steps passed (2,461 s in run 16,
                                  one corner after another)
clocks                  516       passed
cells                   250       passed
scan flush              301       passed
four-state reset        55        passed
signoff, with record    2,454     SIGNOFF PASS, 29 passed
signoff, release bars   2,772     SIGNOFF PASS, 30 passed
======================  ========  =========================================

The recording run's verdict::

   PASS  slack        36 of 36 items passed, 953 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  routing      6 of 6 items passed, 2136 s
   PASS  clocks       16 of 16 items passed, 2419 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS biu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 14 figures it wrote equal the committed ``runs/signoff.csv`` (setup
+5.0 ps, hold +3.0 ps, 547 cycles, 33,014 um2, 60.7 mW), so the file is
unchanged. The release run then passed under the release bars, where an
open item fails, and compared its figures with that record::

   PASS  exceptions   3 of 3 items passed, 2736 s
   PASS  sdc          21 of 21 items passed, 2739 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS biu: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` ended with ``8 passed, 0 failed`` in 5,226 s. The release
bars had not been judged to the end on this block before: run 16's release
run was stopped after 10 groups.

The steps after the build took 87 minutes. The two signoff runs make the
path (41 and 46 minutes), and the views and their check end inside the
first. The release run, which ran mostly alone, took 5 minutes longer than
the recording run, and the cause was not looked into. With run 14's build time
of 4 hours 11 minutes, a clean ``make signoff`` with the record and the
release bars should take about 5 hours 40 minutes when nothing else runs
beside it.

Not run
-------

This run is not the release run: the build was copied, not made in the
clone. Synthesis to GDS of these databases last ran from an empty build
folder in run 16.
