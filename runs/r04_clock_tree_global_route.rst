Run 04: clock tree and global route
===================================

Run 02's placed database (its RTL and the flow scripts of the time, before
they were committed) was taken through the clock tree and global routing
stages (``flow/scripts/cts.tcl``, ``flow/scripts/global_route.tcl``) on 4
threads. This is a trial of the stages on the hierarchical netlist of run 02,
not yet on run 03's configuration, and its scan chains are not stitched.

Clock tree, from ``flow/scripts/report_clocks.tcl`` on ``8_cts.odb``::

   core_clk: 2283 nets, 2110 buffers, 14323 flop and latch clock pins, 13 macro clock pins
     ss flops: insertion delay mean 495.8, min 433.2, max 546.4 ps, skew 113.1 ps
     ff flops: insertion delay mean 270.6, min 232.2, max 299.9 ps, skew 67.8 ps
     ss slew: worst 166.0 ps at clkbuf_0_core_clk/A, 0 pins over their limits
     tt: 7 clock pins over 60.0 ps
   fab_clk: 10 nets, 9 buffers, 112 flop and latch clock pins, 0 macro clock pins
     ss flops: insertion delay mean 107.4, min 102.8, max 111.8 ps, skew 9.0 ps

Every macro clock pin lies within 38 ps of the flops' mean arrival at SS.
The report fails, as it should, on seven ``u_force_drain`` output flops whose
clock pins see 61 ps of slew at TT against the 60 ps limit.

Global route, from ``9_global_route.log``::

   Overflow Total 0
   Congested places on M4 in the middle band: 0
   Congested places on M6 in the middle band: 0
     corner  setup worst    setup TNS   hold worst     hold TNS
     ss           -138.1      -1220.6         24.2          0.0
     ff            223.6          0.0          1.0          0.0
   [INFO RSZ-0032] Inserted 301 hold buffers.
     corner  setup worst    setup TNS   hold worst     hold TNS
     ss             -1.0         -2.0         18.8          0.0
     ff            224.6          0.0         10.0          0.0

The ring's M6 wires over the bank row leave the middle band without overflow
(design review finding R9). Repair at global route took setup at SS from
-138 ps to -1 ps with hold met at both corners.

=========================  ==================  ==================
figure                     after the tree      after global route
=========================  ==================  ==================
WNS at SS                  -138 ps             -1 ps
TNS at SS                  -1.22 ns            -0.002 ns
worst hold (SS, FF)        +24, +1 ps          +19, +10 ps
overflow                   n/a                 0
=========================  ==================  ==================

Open after this run: the TT clock slew at the force drain's output flops,
detailed routing, filler, the GDS and the whole sign-off run. The stages are
not yet part of ``make``.
