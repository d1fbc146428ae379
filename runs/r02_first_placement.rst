Run 02: first placement of the one-lane netlist
===============================================

The one-lane RTL (commit ``4ed6490``) was synthesized hierarchically as in
run 01 and taken through the project's stages to detailed placement: the
floorplan at 54% utilization counted after the scan swap, the swap of every
flop to ``SDFHx1``, the power grid, timing-driven global placement, repair and
detailed placement, all on 4 threads.

Floorplan, from ``2_floorplan.log``::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 165.078 247.590 ) um
   [INFO IFP-0102] Core area:                        39984.965 um^2
   Die 165.078 x 247.590 um, core 162.918 x 245.430 um, utilization 54.0%

Repair at global placement, from ``5_global_place.log``::

   [INFO RSZ-0034] Found 1008 slew violations.
   [INFO RSZ-0038] Inserted 2754 buffers in 1072 nets.

Setup at SS after detailed placement, ideal clocks, placement parasitics,
5% OCV, 10% on the macros and 30 ps uncertainty
(``flow/scripts/report_timing.tcl``)::

   wns max 0.00
   worst slack min 20.46
   core_clk: WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   fab_clk: WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   g_lane[0].u_bond_lane/s8_unit_codes[65]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  936.82  893.66   43.16 (MET)

The worst path runs from the unit-vector multiplier's carry-save register
through its carry-propagate add, the saturation and the Booth encoder of the
next stage. It meets with 43 ps to spare, inside the 50 ps bar for a placed
design. The picture ``r02_placement.png`` shows the bands of the floorplan:
the position copies and topology table in the north corners, the four banks
in a row across the middle, and the exclusion list in the south-west corner.
Flops (orange) gather around the banks and the crossbar in the south half,
and the lane's logic (green) fills the north half.

=========================  ==================
figure                     run 02
=========================  ==================
synthesized cells          130,866
core (um)                  162.9 x 245.4
utilization                54.0%
WNS at SS, placed          +43 ps
TNS at SS, placed          0
worst hold, ideal clocks   +20 ps
=========================  ==================

Not checked here: the clock tree, hold after the tree, routing and the scan
chains, which are stitched after global placement in later runs. Flat
synthesis of the same RTL gives 84,307 cells (``SYNTH_HIERARCHICAL = 0``)
and is the next candidate, because the multipliers' partial products then
simplify across module boundaries.
