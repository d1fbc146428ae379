Run 14: ``make signoff`` in one piece from a fresh clone
=========================================================

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh ``git clone`` of
``2536912`` with an empty build folder of its own, on the pinned 8 threads,
from 16:54 to 21:35, 4 hours 41 minutes. That commit copies the new locked limits (step time at
most 576 cycles, die area at most 33,100 um2), empties the pending list, and
makes the cell report fail on the Vt mix. Its flow inputs are run 12's. Other
jobs ran beside it for part of the time (trials of the post-route repair of
run 15, and the view and leakage record scripts on copies of run 12's build).

Result
------

The signoff command ended ``SIGNOFF PASS biu: 28 passed; not applicable:
lock, antenna, rebuilt, levels, faults, record``, and ``make signoff``
ended ``6 passed, 0 failed`` with exit status 0. The check lines are in
``r14_signoff_summary.txt`` and the figures in ``signoff.csv``.

Every database is byte for byte equal to run 12's, from ``1_synth.v``
through ``10_detail_route``, ``11_final``, ``12_eco`` (with the same 29 swaps
in ``12_swaps.txt``) to ``13_recover`` and ``biu_final`` (``.odb`` and
``.v``). So run 12's figures and run 14's are the same wherever both were
measured.

=====================  ========  ============================================
stage                  minutes   note
=====================  ========  ============================================
synthesis              4
floorplan, placement   13
clock tree             22
global route           14
detailed route         166       violations 24,113, 3,555, 2,541, then down
                                 to 0, as in runs 11 and 13
final                  5
post-route repair      8         2 clock buffers and 27 other cells swapped
recovery               18
GDS                    1
project scripts and    31        beside each other
signoff run
=====================  ========  ============================================

Figures
-------

==================================  ==================  ==================
figure                              run 12              run 14
==================================  ==================  ==================
verdict                             SIGNOFF OPEN        SIGNOFF PASS
checks passed                       28 of 28 applying   28 of 28 applying
worst setup, every mode and corner  +5.0 ps             +5.0 ps (SS)
worst hold                          +3.0 ps (FF)        +3.0 ps (FF)
port skew SS / TT / FF              30.5 / 36.9 /       30.5 / 36.9 /
                                    41.7 ps             41.7 ps
worst slew                          319 ps (FF)         319 ps (FF)
step time                           547 cycles          547 cycles
die area                            33,014 um2          33,014 um2
Vt mix by count                     SLVT 1.8%,          SLVT 1.8%,
                                    RVT 94.4%           RVT 94.4%
TT leakage closed / recovered       1.347 / 1.192 mW    1.347 / 1.192 mW
==================================  ==================  ==================

The project's scripts passed: clock slew and skew, the cell report with the
Vt mix check (SLVT 1.8% of 96,774 cells, at most 25%; RVT 94.4%, at least
35%), the scan flush through all 16 chains, and the four-state reset run.

The Vt mix check is seen to fail on a bad input: ``BIU_CELLS_PROBE=slvt``
swaps every logic cell of ``biu_final.odb`` to SLVT in memory before
counting::

   Vt mix FAILED: SLVT 100.0% of 96774 cells is over 25%
   Vt mix FAILED: RVT 0.0% of 96774 cells is under 35%

What it did not run
-------------------

The lock check is N/A in the clone, since the clone has no locked copy
beside it to compare; ``signoff lock`` in the working checkout passes on the
same ``signoff/biu.limits.toml``. The antenna check is N/A (the kit has no
antenna rules). The views, their check, the leakage record and the new
post-route repair came in later commits and are not part of this run. The
thin margins of run 12 are still in this database: 319 ps of slew at
``scan_en_buffer_2_45/A`` at FF against 320, and +3.0 ps of hold at FF.
