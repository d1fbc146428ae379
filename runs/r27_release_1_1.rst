Run 27: release 1.1 sign-off with the grown line ends
=====================================================

Run
---

In a fresh clone of ``c5c85ab``, beside the locked limits, over the build
folder of runs 24 to 26, ``make final`` redid the stages whose inputs had
changed (``12_eco_access``, ``12_eco``, ``13_recover`` and the GDS; the
stages up to ``12_eco_shift`` have the same inputs as in run 24), in 85
minutes. ``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff`` then redid no
stage (``build passed (1 s)``) and took 4,301 s. The excerpt is in
`r27_signoff_summary.txt <r27_signoff_summary.txt>`__.

Post-route repair
-----------------

- Route of the 73 changed nets with the held M2 and M3 line ends grown:
  28 minutes, 17 router markers against the grown shapes, no open net.
- Router's check of the real wiring, round 1: one marker, ``Corner
  Spacing`` on M5 between the port wires ``ring_in[75]`` and
  ``ring_in[76]`` at the die edge; the two nets were routed again.
- Round 2: no marker.
- Timing after the route (``eco_time.tcl``), both modes: no net over
  288 ps or 90% of its load limit (worst slew 281.8 ps, worst load 63%);
  functional hold +10.5 ps at SS and +1.8 ps at FF; shift-mode hold
  +14.1 ps at SS and +8.1 ps at FF.
- Leakage record: setup at SS +0.7 ps closed and +1.1 ps recovered;
  shift-mode hold +14.1 and +8.1 ps closed, +26.7 and +9.9 ps recovered
  (SS, FF); TT leakage 1.348 mW closed and 1.187 mW recovered.

Sign-off
--------

Both signoff runs ended SIGNOFF PASS: the recording run with 29 checks
passed and the release run with 30 (``record`` 16 of 16). The lock check
compared the locked limits and passed (3 of 3). Routing passed (6 of 6)
and DRC passed (3 of 3). Sign-off's worst slack over every mode and
corner is +1.1 ps setup and +1.8 ps hold. The project's seven steps
passed: the views (9 of 9 check steps), the clock check (skew 50.1 ps at
SS), the Vt mix (SLVT 1.3%, RVT 95.3% of 97,776 cells), the scan flush of
16 chains and the four-state run. ``runs/signoff.csv`` was written by the
recording run.
