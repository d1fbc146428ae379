Run 26: rounds of check and route again that did not converge, and the grown line ends
=======================================================================================

Run
---

``make final`` ran in run 24's clone on ``172369f``, over run 24's build
folder. Only the stage ``12_eco`` was redone: the route of the 73 changed
nets (5 from the slew repair, 68 from the shift-mode hold repair), then up
to three rounds of the router's check (``eco_check.tcl``) and a route
again of the nets of its markers, then a last check that fails on any
marker.

=============  ========  ================  ===============================
step           nets      markers found     nets routed again
=============  ========  ================  ===============================
route          73        0 (router's own)  n/a
check 1        73        6                 10
check 2        10        5                 8
check 3        8         4                 8
last check     8         1                 stage failed
=============  ========  ================  ===============================

Every marker was a corner-to-corner spacing violation (``Corner
Spacing``) on M2 or M3, except one on M5 between the port wires
``ring_in[75]`` and ``ring_in[76]`` at the die edge in the first check.
The last one lay on M3 between ``g_lane[0].u_bond_lane/net9299`` and
``u_config/eco_slew_net13371`` at 119.934, 155.458 um. The stage removed
``12_eco.odb`` and ``make final`` stopped (exit 2), so no later stage and
no sign-off ran.

Each route again held every other net as a special wire, as the first
route does, and so left new corner spacing violations next to the nets
that it held: the markers moved to new places and new partner nets in
``u_config`` (x 106 to 128 um, y 147 to 202 um), while their count fell.

Trial: more rounds
------------------

The same stage, with eight rounds before the last check, ran in a
scratch build folder from run 26's ``12_eco_access.odb``. Rounds 1 to 3
gave run 26's figures again. The next checks found 1, 1, 2, 4 and 10
markers (the tenth set with end-of-line keep-out and spacing markers on
one net besides the corner spacing ones), and the last check failed. The
rounds do not converge: each route again moves the problem, and
a marker named ``net9299`` in each of the eight checks.

Cause
-----

The router keeps only the minimum spacing (18 nm on M2 and M3) to a held
net's special wires, not the 20 nm corner-to-corner spacing of the kit's
rules, and it reports no violation. On the next track (18 nm away), a new
line end is then legal to the router however close it lies to a held
line end along the track; the rule wants 20 nm along the track.

Trials: grown line ends
-----------------------

Each held line end gets a box 1 nm wider than the wire on each side and
L nm long beyond the end. A new line end on the next track then lies
17 nm across from the box, so the router keeps it sqrt(35) = 5.9 nm
beyond the box, which with L = 16 nm is 21.9 nm beyond the real end.

- Growth on M2 to M7 (35 nm on M4 to M7 for their 40 nm rule), with the
  router's markers still failing the route: the route of the 73 nets
  ended with 23 markers, end-of-line keep-out and spacing markers against
  grown boxes on M2 and spacing markers on M5 at the ports of the die's
  top edge, and failed.
- Growth on M2 and M3 only, with the router's markers counted but not
  failing the route, since they are measured against the grown boxes and
  not the real wires: the route took 24 minutes and ended with 17 such
  markers. The router's check of the real wiring in a session of its own
  then found 1 marker, on M5 between ``ring_in[75]`` and ``ring_in[76]``
  (the same place as in run 26's first check), and after one route again
  of those two nets the second check found none. The M2 and M3 markers
  of the route were not real violations.

Fix
---

``c5c85ab`` takes the second trial into ``route_changed.tcl``: held line
ends on M2 and M3 are grown by 1 nm on each side and 16 nm along, the
route's own markers are written to its report and summary and no longer
fail it, and the router's check in a session of its own decides, as
before, with three rounds of route again and a last check that fails on
any marker. Run 27 builds and signs off that commit.
