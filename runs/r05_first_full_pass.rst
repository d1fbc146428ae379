Run 05: first full pass to GDS
==============================

Run 05 is the first run of ``make signoff`` from an empty build folder. It
took run 03's configuration (one bonded lane, units kept, 54% utilization)
through synthesis, placement, scan stitching, the clock tree, global and
detailed routing, filler, the post-route repair and the GDS. Synthesis to
global route ran on commit ``5071368``; the detailed routing, final and
repair stages ran on ``3f20c5e``, whose only change is that those stages
keep a dirty route and go on. The flow ran on 8 threads.

Stage times
-----------

``make signoff`` started at 08:20 and was still in detailed routing five
and a half hours later, so its whole time is not known. The stages took:

==================  ========  =====================================
stage               minutes   note
==================  ========  =====================================
synthesis           15
floorplan to PDN    4
global placement    9         timing driven
scan stitch         0.1       16 chains of 899 or 900 flops
resize, legalize    4
clock tree          41        hold repair 25 minutes
global route        28
detailed route      over 230      not finished, see below
final               not run
post-route repair   not run
GDS                 not run
==================  ========  =====================================

Clock tree
----------

The tree builder roots a tree for the 172 clock gates and one for the 1,044
free flops at the ``core_clk`` pin, and ``cts.tcl`` hangs each of the 13 macro
clock pins on its own driver::

   core_clk trunk through 10 buffers, then 2 branches centred at 97.8 119.0 um, 31.3 um from the core centre
   u_pos_copy_a/u_macro         clk   from the input of clkbuf_leaf_6_core_clk_regs, 99.0 um away
   Clock slew round 4: 0 drivers over 52.0 ps at tt

Timing at SS, FF and TT with placement parasitics, from ``8_cts.log``::

   Timing after the tree, before repair
     corner  setup worst    setup TNS   hold worst     hold TNS
     ss           -250.1      -2501.3        -87.5     -32070.9
     ff            241.0          0.0        -78.6     -50414.1
     tt            130.7          0.0        -82.0     -37407.6
   [INFO RSZ-0046] Found 6278 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11457 hold buffers.
   Timing after the tree and repair
     ss              7.1          0.0          9.5          0.0
     ff            240.7          0.0          7.3          0.0
     tt            170.3          0.0         13.9          0.0

The setup misses after the tree were the clock gates' enables (worst
``g_lane[0].u_bond_lane/u_output_gate/u_icg/ENA``, -119 ps), because a gate
is clocked about 250 ps before the flops that launch its enable. Repair met
them.

The hold repair is the main finding of this run. 11,457 hold buffers (4.5%
of the area) went in, most of them on scan inputs. The worst path before
repair is a scan link::

   launch  u_pair_intake/fifo_row[877]   via g_row[4].u_row_gate   366.1 ps (early)
   capture u_pair_intake/fill[2]/SI      via core_clk_regs         521.7 ps (late)
   library hold time 4.0, uncertainty 8.0, slack -86.0 ps

Its launch branch passes a clock gate and its capture branch is the free
tree, so the two share only the clock pin. Their nominal arrivals differ by
about 110 ps, and the 5% derates on 500 ps of unshared clock path add about
50 ps more. A clock-to-QN of 80 ps cannot cover that. Scan chains are
stitched by location before the tree exists, so about half the links join
flops on different branches.

Global route
------------

``9_congestion_summary.txt``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              699253        263595           37.70%             0 /  0 /  0
   M3              986516        480941           48.75%             0 /  0 /  0
   M4              755539        177377           23.48%             0 /  0 /  0
   M5              775609        120270           15.51%             0 /  0 /  0
   M6              596862         54334            9.10%             0 /  0 /  0
   M7              607833          2834            0.47%             0 /  0 /  0
   Total          4421612       1099351           24.86%             0 /  0 /  0
   Congested places on M4 in the middle band (62.7 to 95.3 um): 0
   Congested places on M6 in the middle band (62.7 to 95.3 um): 0

Timing from ``9_global_route.log``::

   Timing at global route, before repair
     ss            -54.2       -635.2         -5.1         -9.9
     ff            238.9          0.0         -6.2        -52.5
   [INFO RSZ-0032] Inserted 662 hold buffers.
   Clock slew round 5: 6 drivers over 57.0 ps at tt
   Timing at global route, after repair
     ss              1.1          0.0        -19.9       -103.4
     ff            236.4          0.0        -52.8       -812.6
     tt            191.0          0.0        -38.7       -387.6

The clock slew repair ran after the hold repair and broke hold again (-53 ps
at FF). It also did not converge. One leaf of
``g_lane[0].u_bond_lane/stage_clk[3]`` was already the largest buffer, so the
repair split it five times, down to buffers with no load, while its slew
stayed high. Its input slew was the cause. The post-route repair is left to
meet hold on this database.

Detailed route
--------------

The router ran on 8 threads and needed up to 34 GB. Its counts after each
iteration, from ``10_detail_route.log``::

   pin access                 12.5 minutes
   0th iteration   22,820 violations   51.2 minutes
   1st iteration    3,275 violations   71.5 minutes
   2nd iteration    2,486 violations   44.1 minutes
   3rd iteration      115 violations   29.2 minutes
   4th iteration        2 violations    4.5 minutes
   5th to 16th          2 violations   about 1 to 6 minutes each

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V6     M7
   CutSpcTbl            0      0      0      0     48      0     38      0      2      0
   EOL                  0    186      0     29      0     13      0      0      0      0
   Metal Spacing       43     71      0    422      0     34      0     17      0      1
   Recheck              1    107      0     82      0      9      0      0      0      0
   Short                0    119      1     97      0     10      0      3      0      0
   eolKeepOut           0    984      0    108      0     55      0      6      0      0
   (after the 2nd iteration)

   Viol/Layer          M4
   Metal Spacing        2
   (after the 4th iteration)

After the 2nd iteration most of what was left was M2 end-of-line keep-out
and M3 spacing in the standard-cell area, where 594,000 vias land on M2.
The 3rd and 4th iterations cleared all but two M4 spacing violations,
which the router's later iterations (guide tiles and stubborn tiles) did
not clear. The router goes on to its iteration limit while any violation
is left, at one to six minutes an iteration, so the stage had not ended
when this record was written, 3.9 hours after it started. Its database,
the extracted timing, filler, the GDS and the whole ``signoff run`` are
therefore not part of run 05. The 11,457 hold buffers of the clock tree
stage added to the pin density that the router fought here, and run 07's
reordered chains remove most of them.

Sign-off
--------

No whole ``signoff run`` ran on run 05. On a trial clock tree run of the
same configuration, ``signoff run --only size,structure,crossings,equiv,rtl,gatesim``
passed every item (size 2, structure 7, equivalence 6, crossings 6,
gate-level bench 20, RTL match 6), and ``placement``, ``grid`` and
``macros`` passed on the unrouted database. The timing checks need a
routed database and did not run.

Fixes that followed
-------------------

* ``clock_slew.tcl`` splits a buffer only when it has four loads or more, and
  otherwise upsizes the buffer's own driver.
* ``cts.tcl`` balances the gated branches before repair (run 06).
* ``cts.tcl`` reorders the scan chains along the built tree before repair
  (run 07).

Still open from this run: an iteration limit for the detailed route, so
that two stubborn violations cannot hold the stage for an hour or more, and
the macro leaf drivers, which take their input from a leaf buffer up to
99 um away and so clock the macros 30 to 66 ps after the flops at SS.
