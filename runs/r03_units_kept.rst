Run 03: units kept, submodules flattened
========================================

Run 02 kept every submodule as a module of its own. The lane's multipliers
then could not simplify their partial products on constant and shared
inputs across the module boundaries, and flat synthesis of the same RTL gave
84,307 cells against 130,866. Run 03 keeps only the units and wrappers as
modules (``flow/scripts/synth_keep.tcl``, ``SYNTH_HIERARCHICAL = 0``), so the
cells of each unit can still be counted, and flattens everything below them.
Same stages as run 02. The RTL is that of commit ``4bbe989`` with the
configuration crossing part-way through the rework that ``8fbf7a3`` commits,
which touches about 170 flops of 90,016 cells.

Setup at SS after detailed placement, ideal clocks, placement parasitics::

   wns max 0.00
   worst slack min 20.67
   core_clk: WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   u_scatter_xbar/row_value[740]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  918.58  835.13   83.45 (MET)

The worst path moved from the lane to the crossbar's combining window
(match flop, select, 21-bit add into a queue row).

=========================  =================  =================
figure                     run 02             run 03
=========================  =================  =================
synthesized cells          130,866            90,016
core (um)                  162.9 x 245.4      146.2 x 220.3
WNS at SS, placed          +43 ps             +83 ps
worst hold, ideal clocks   +20 ps             +21 ps
=========================  =================  =================

This is the configuration that the flow keeps. The picture is
``r03_placement.png``. Not checked here: everything after placement.
