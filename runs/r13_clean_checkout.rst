Run 13: ``make signoff`` in a fresh clone
==========================================

``make signoff`` started at 12:19 in a fresh ``git clone`` of ``524b031``
with an empty build folder of its own, on the pinned 8 threads, while
other jobs (sign-off function checks, mutant draws, a recovery) ran beside
it for part of the time. It was stopped at 16:27 in the leakage recovery,
before the GDS and the signoff run, to end the session's work in time.

Every database it wrote is byte for byte equal to runs 11 and 12 (built in
the working checkout, partly on other commits with the same stage inputs):

=====================  =================================================
stage                  compared with run 11 / 12
=====================  =================================================
synthesis              ``1_synth.v`` equal
floorplan to CTS       ``2_floorplan`` to ``8_cts.odb`` equal
global route           ``9_global_route.odb`` equal
detailed route         ``10_detail_route.odb`` equal (violations 24,113,
                       3,555, 2,541, 110, 4, then 0, as in run 11); its
                       SPEF differs only in the ``*DATE`` line
final                  ``11_final.odb`` equal
post-route repair      ``12_eco.odb``, ``.v``, ``.def`` and
                       ``12_swaps.txt`` equal (2 clock buffers, 27 other
                       swaps)
=====================  =================================================

The recovery from an equal ``12_eco`` was shown to give an equal
``13_recover`` database in run 12's repeat (``r12_port_skew_slew.rst``),
so the clone would have reached run 12's final database, which run 12's
whole sign-off run judged. That last step was not run here.

Times: synthesis to global route 45 minutes (12:19 to 13:04), detailed
route 184 minutes (13:04 to 16:08, slower than run 11's 159 with other
jobs beside it), final 2 minutes, repair 6 minutes.
