Run 25: sign-off of run 24's build, and the router's check of the ECO route
============================================================================

Run
---

``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff`` ran in run 24's clone
on ``f4fdf6c``, whose flow inputs equal those of run 24's build, with
``signoff/pending`` empty. No stage was redone (``build passed (1 s)``).
The clone then lay outside the folder of the locked limits, so the lock
check printed N/A in both runs. The whole command took 4,541 s; the
excerpt is in `r25_signoff_summary.txt <r25_signoff_summary.txt>`__.

Both signoff runs ended SIGNOFF FAIL on two checks, routing and drc; the
other 26 checks passed, and 27 under the release bars. All seven project
steps passed: the views (11 built, 9 of 9 check steps), the clock check,
the Vt mix, the scan flush of 16 chains and the four-state run.

Shift-mode hold, the object of run 24, was met in sign-off's timing
(``slack``, ``corners``: 36 and 11 items passed; setup +1.1 ps, hold
+1.8 ps over every mode and corner).

What failed
-----------

Sign-off's routing check found six corner-to-corner spacing violations,
and its DRC deck, on its sampled windows, one of the same places
(``M2.S.6`` at 124.37, 152.49 um)::

   Corner Spacing/M5: ring_in[75] and ring_in[76] at 0.180 72.058 um
   Corner Spacing/M3: g_lane[0].u_bond_lane/_20724_ and net13388 at 82.143 201.791 um
   Corner Spacing/M3: g_lane[0].u_bond_lane/net9299 and u_config/eco_slew_net13371 at 123.291 154.786 um
   Corner Spacing/M3: net7185 and u_config/_1397_ at 118.575 181.963 um
   Corner Spacing/M3: u_config/_0640_ and u_config/_1397_ at 120.663 197.161 um
   Corner Spacing/M2: u_config/eco_slew_net13371 and u_config/net7602 at 124.374 152.487 um

Each names one net of the post-route route of the changed nets
(``12_changed_nets.txt`` or ``12_shift_nets.txt``) and one net that the
route held. At the M2 place the changed net's line end and the held net's
via enclosure lie 3 nm apart in x and 18 nm in y (18.2 nm), under the
20 nm corner-to-corner rule; 18 nm is the minimum spacing.

Cause
-----

The route of the changed nets (``route_changed.tcl``) holds every other
net as a special net, with copies of its shapes near the changed nets as
special wires. The router kept the minimum spacing to those shapes but did
not hold its corner spacing rule against them, and it reported no
violation. The router's own check (``drt::check_drc``) on the routed
database, with every net regular, finds the same markers: in a box of
3 um around ``u_config/eco_slew_net13371`` it gives the M2 and M3 markers
above, and around ``ring_in[75]`` the M5 one.

Run 23's route of 5 changed nets went through the same scheme; no
sign-off ran on it. Run 24's shift-mode repair added 68 nets to the
route, and with them the places where the scheme fails.

Two trials that were stopped
----------------------------

- A detailed route of the whole design with every net regular after the
  ECO route, so that the router repairs its markers itself: its first
  iteration grew to 25 GB at a fifth of the die, and was stopped.
- The held nets near the new guides made regular for the detailed route
  (10,602 nets): the first iteration took 24 minutes and ended with 714
  violations, most of them end-of-line keep-out and spacing markers
  against held shapes, and was stopped in the second.
- The router's check in the same session as the route found no marker:
  there it reuses the router's design, in which the held nets are still
  special. It has to run in a session of its own.

Fix
---

``flow/scripts/eco_check.tcl`` reads ``12_eco.odb`` in a new session and
runs the router's check in a box of 3 um around the wire of each routed
net, one box a net (two merged boxes over the same nets took over 40 GB).
Every marker that names a routed net is recorded. The regular nets that
the markers name are written out, and a second session rips them up and
routes them again as changed nets, without the filler cells, so that the
router sees each of them as a route; it then writes the database again.
The route cannot share the check's session either: there the router's
design holds every net regular and wired, and a first try grew to 29 GB
with 347 violations at a third of its first iteration before it was
stopped. ``make`` runs up to three rounds of check and route, each
checking the nets of the route before, and a last check that fails on any
marker. ``BIU_ECO_PROBE=drc`` fails the first check on any marker.

Probe
-----

With ``BIU_ECO_PROBE=drc``, the check of ``aca1004`` (the same check as
in the later commits) ran on run 24's recovered database, whose wiring
is that of its ``12_eco``, over the 73 routed nets in 12 minutes on 4
threads. It found the six places of sign-off's routing check and failed::

   Markers that name a checked net: 6
     Corner Spacing on M2: u_config/eco_slew_net13371, u_config/net7602 at 124.3720 152.4780 124.3750 152.4960
     Corner Spacing on M3: net7185, u_config/_1397_ at 118.5660 181.9630 118.5840 181.9630
     Corner Spacing on M3: u_config/_0640_, u_config/_1397_ at 120.6540 197.1590 120.6720 197.1620
     Corner Spacing on M3: g_lane\[0\].u_bond_lane/_20724_, net13388 at 82.1340 201.7900 82.1520 201.7930
     Corner Spacing on M3: g_lane\[0\].u_bond_lane/net9299, u_config/eco_slew_net13371 at 123.2820 154.7780 123.3000 154.7950
     Corner Spacing on M5: ring_in[75], ring_in[76] at 0.1680 72.0430 0.1920 72.0720
   Error: eco_check.tcl, 130 the router's check found 6 markers on the routed nets in round 1

Run 26, the post-route stages again with this check, is recorded in
`r26_check_rounds.rst <r26_check_rounds.rst>`__.
