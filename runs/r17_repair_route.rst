Run 17: the repair's route of the changed nets, in sessions of its own
======================================================================

Run 15 stopped in the route of the changed nets. This run took its sized
database (``12_eco_placed.odb`` of run 15, from run 11's ``11_final``) and
ran the route again in separate sessions, on 4 threads, in a build folder of
its own, beside run 16. Its scripts (``eco_access.tcl``, ``eco_route.tcl``,
``eco_time.tcl`` and ``route_changed.tcl``) grew from those of ``9d51951``
and were not kept in the repository, so this record is what remains of
them. Release 1.0 keeps run 14's repair.

Pin access in a session of its own
----------------------------------

Pin access now runs in one session, which reads the database without
libraries, drops the wires of the 26 changed nets and writes the result. The
route reads that in a second session, also without libraries, and the third
session extracts and times. Pin access took 16.5 minutes (1.2 GB). The
route of the 26 nets, with the other 96,605 nets held, went as run 15's
trial did and ended clean::

   Number of violations = 418.   (pass 0)
   Number of violations = 9.
   Number of violations = 4.
   Number of violations = 0.
   Router violations: 0

It took 19.9 minutes with a peak of 17.0 GB, against 31 GB and 853
violations at 60% of pass 0 in run 15, where pin access and the route ran in
one session with the libraries loaded.

Slew after the route
--------------------

The third session found setup +6.3 ps at SS and hold +3.3 ps at FF, but
four scan-enable nets over the 320 ps limit, which stops the stage::

   Over the slew target: scan_en_buffer_1_855 drives a net at 363.1 ps
   Over the slew target: scan_en_buffer_1_842 drives a net at 355.1 ps
   Over the slew target: scan_en_buffer_1_860 drives a net at 349.4 ps
   Over the slew target: scan_en_buffer_1_861 drives a net at 330.6 ps

The global router had put most of these nets on M3 (``scan_en_1_855``:
110 of 196 um on M3, where run 11's route has 72 on M3 and 36 on M5), whose
resistance per um is 1.8 times that of M4 and M5. A second route with M2 and
M3 kept to a fifth of their capacity brought the layers back near run 11's
(81 um on M3, 29 on M5), and 0 violations in 22.3 minutes, but the slew
moved only a little::

   Over the slew target: scan_en_buffer_1_855 drives a net at 347.5 ps
   Over the slew target: scan_en_buffer_1_860 drives a net at 334.9 ps
   Over the slew target: scan_en_buffer_1_861 drives a net at 335.1 ps
   Over the slew target: scan_en_buffer_1_842 drives a net at 331.1 ps

So the layers are not the main cause. The sizing had estimated these nets
under 288 ps: ``scan_en_buffer_1_855`` read 311.6 ps before the repair and
310.1 ps after its first upsize.

Cause of the slew
-----------------

A probe (``flow/scripts/slew_probe.tcl`` and ``scripts/spef_net_rc.py``,
which were not kept either) timed the four drivers twice at SS and FF: on the
sized database with run 11's parasitics, as the sizing saw it, and on the
routed repair with its own extraction. The drivers' input and output slews
moved little, but the far loads of their nets came out 44 to 60 ps worse,
and each net's resistance in the SPEF rose by 10 to 32%:

==========================  ==============  ==============  ==========  ==========
driver                      output slew ps  worst load ps   net R ohm   net R ohm
                            sized / routed  sized / routed  run 11      repair
==========================  ==============  ==============  ==========  ==========
``scan_en_buffer_1_855``    154.5 / 158.2   286.8 / 347.5   7,301       8,029
``scan_en_buffer_1_842``    138.3 / 124.8   281.5 / 331.1   5,324       6,989
``scan_en_buffer_1_860``    145.4 / 140.5   277.8 / 334.9   6,080       7,263
``scan_en_buffer_1_861``    160.5 / 165.9   286.3 / 335.1   5,304       6,573
==========================  ==============  ==============  ==========  ==========

The input slews rose only from 53 to 69 ps to 60 to 81 ps, and these
drivers are fed by the tree's ``scan_en_buffer_2_2`` and ``_3``, not by the
new ``eco_slew_buffer_1``, so the missing parasitics of the new buffer's
nets are not the cause. The cause is the wire of each resized driver's own
net. Its slew is made mostly in the wire (about 150 ps at the driver, 330 to
350 ps at the far flop), the sizing judged it on run 11's wire, and the
route of the changed nets, with every other net held, laid a more resistive
one. A stronger driver barely helps such a net. The repair should split its
far loads behind a buffer, and judge the result on wires estimated for the
changed nets or on a second extraction, not on the old wire.

Not run: the recovery, the GDS and the sign-off run on this repair.
