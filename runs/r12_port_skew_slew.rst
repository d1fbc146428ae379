Run 12: port register skew and the recovery's slew
===================================================

Run 11 (``r11_clean_signoff.rst``) ended SIGNOFF FAIL on two checks:
clocks (``u_pair_intake/pair_ready`` 77.6 ps after the port registers'
mean at SS, limit 50 ps) and electrical (two scan-enable buffer inputs at
325.7 ps against 320 ps). Run 12 redoes the post-route repair, the
leakage recovery and the GDS from run 11's ``11_final`` with the fixes of
``e4a0b31``, and then the whole sign-off run, on 8 threads. Every stage up
to ``11_final`` kept its stamp and was not redone.

Port skew: cause
----------------

The clock path to ``pair_ready`` at SS, from a session on run 11's
``12_eco.odb`` with its extracted parasitics (ps)::

   clkbuf_2_0_0_core_clk_regs/Y     6 loads    48.0  343.4
   clkbuf_4_2_0_core_clk_regs/A     slew 79.7  21.8  365.2   (wire)
   clkbuf_4_2_0_core_clk_regs/Y    10 loads    49.3  414.5
   clkbuf_leaf_132_core_clk_regs/A  slew 99.9  30.1  444.6   (wire)
   clkbuf_leaf_132_core_clk_regs/Y  9 loads    65.5  510.1
   u_pair_intake/pair_ready$_SDFF_PP0_/CLK           510.7

The branch buffer ``clkbuf_4_2_0`` stands at x = 74.6 um and drives ten
leaves, three of them (130 to 132, the pair intake's registers) near the
west edge at x = 13 to 16 um, about 60 um away. The wire adds 30 ps and
a 100 ps input slew, which makes the leaf slow as well. The other
registers on those leaves and the bank control registers under the same
branch arrive as late (``u_pair_intake/check_valid`` +80 ps,
``u_bank0/rf_ren`` +76 ps from the flops' mean of 431 ps at SS), but only
``pair_ready`` is on a port path.

A trial on run 11's ``12_eco.odb`` swapped clock buffers on that path to
SLVT (offsets from the mean of 872 port registers, this session's
extraction)::

   before                    SS +80.6   FF +63.6
   leaf 132 SLVT             SS +53.7   FF +51.1
   and clkbuf_4_2_0 SLVT     SS +29.9   FF +41.9   setup SS -7.4 ps (1 endpoint)
   and clkbuf_2_0_0 SLVT     SS +12.6   FF +34.9   setup SS -26.2 ps

A flavor keeps the footprint and pins, so no wire changes.

Fixes (``e4a0b31``)
-------------------

- ``flow/scripts/port_skew.tcl``: the port registers (followed through
  six cells from each port by odb; the clock report now uses the same
  set) and a repair that swaps, for each register more than 45 ps after
  the port registers' mean at SS or FF, the lowest clock buffer above it
  that is not yet SLVT, then times again. The 5 ps under the limit cover
  the difference between this session's extraction and sign-off's (run
  11: 1.6 ps at FF, 3.0 ps at SS for this register). ``eco.tcl`` runs it
  before the data path swaps, which then repair the setup that the earlier
  clock costs.
- ``flow/scripts/recover.tcl``: the cells that the repair swapped
  (``reports/12_swaps.txt``) keep their flavor; after each round, swapped
  cells that drive a net with a pin over a slew guard of 310 ps go back;
  and the stage fails if a net is over the guard that was not before the
  recovery. With ``BIU_RECOVER_PROBE=unguarded`` (run 11's behavior) on
  run 12's ``12_eco.odb`` the stage failed as it should::

     Error: recover.tcl, 240 the recovery left 1 nets over the slew guard of 310.0 ps: u_scatter_xbar/place7050 (310.1 ps)

Repair and recovery
-------------------

From ``12_eco.log`` (5.8 minutes)::

   ss u_pair_intake/pair_ready$_SDFF_PP0_: +80.6 ps from the port registers' mean of 430.0 ps
   ff u_pair_intake/pair_ready$_SDFF_PP0_: +63.6 ps from the port registers' mean of 234.9 ps
   Port skew round 1: 1 late port registers, 1 clock buffers to SLVT
   Port skew round 2: 1 late port registers, 1 clock buffers to SLVT
     ss port registers of core_clk: mean 430.0 ps, farthest +29.7 ps at u_pair_intake/pair_ready$_SDFF_PP0_
     ff port registers of core_clk: mean 234.9 ps, farthest +41.6 ps at u_pair_intake/pair_ready$_SDFF_PP0_
   Before the swaps: 2 3 0 (slew drivers, setup and hold endpoints)
   Swap round 1: 27 faster, 0 slower; left 0 slew drivers, 0 setup and 0 hold endpoints
   The swaps left nothing to repair and the route has no violation, so no cell moves and no wire changes

The two clock buffers were ``clkbuf_leaf_132_core_clk_regs`` (BUFx8) and
``clkbuf_4_2_0_core_clk_regs`` (BUFx12f). The earlier clock took setup at
SS to -7.6 ps (3 endpoints); the 27 data path swaps closed it. Timing
(ps)::

                          SS setup   SS hold   FF hold
   11_final                  -4.2      15.5       3.8
   after the clock swaps     -7.6      15.4       3.3
   12_eco                    +6.4      15.4       3.3
   13_recover                +5.0      19.6       3.0

``13_leakage.txt`` (19.4 minutes; 1 cell put back for slew in each of
the rounds at 150, 70, 50 and 35 ps)::

   Cells swapped 35665, put back 3737
   TT leakage closed 1.347 mW, recovered 1.192 mW (11.6% less)
   of which the nine macros 1.160 mW; standard cells closed 0.187 mW, recovered 0.032 mW (83.2% less)
   Worst setup slack closed 6.4 ps, recovered 5.0 ps
   Worst hold slack closed 3.3 ps, recovered 3.0 ps
   Vt mix closed:    SLVT 18446 (19.1%), LVT 5917 (6.1%), RVT 72008 (74.7%)
   Vt mix recovered: SLVT 1760 (1.8%), LVT 3624 (3.8%), RVT 90987 (94.4%)

``scan_en_buffer_3_2`` stays LVT, as the repair left it.

Whole sign-off run
------------------

``SIGNOFF_RECORD=1 make signoff`` on the build folder (``make final`` found
it up to date), after the electrical and clocks rows left
``signoff/pending``: 36.4 minutes, 11:37 to 12:14. ``runs/signoff.csv``
was written::

   SIGNOFF OPEN biu (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passes; the one open item is the locked step goal
(``biu:goals:bench_step_cycles``, 547 cycles with one lane against the
two-lane 448; the requirements accept 576 with one lane). The former
failures::

   port_skew/func/SS/core_clk: 0.030509 ns (at most 0.05), u_pair_intake/pair_ready$_SDFF_PP0_/CLK at 0.4285, mean 0.398; 0 of 826 port registers over
   port_skew/func/TT/core_clk: 0.036892 ns (at most 0.05), ... 0 of 826 port registers over
   port_skew/func/FF/core_clk: 0.041685 ns (at most 0.05), ... 0 of 826 port registers over
   slew/func/SS: 0 pins over; worst g_lane[0].u_bond_lane/s11_vector[2]$_DFF_P_/SE 0.3138 ns (at most 0.32)
   slew/func/FF: 0 pins over; worst scan_en_buffer_2_45/A 0.319 ns (at most 0.32)

(shift mode alike). Slack: setup +5.0 ps, hold +3.0 ps at the worst mode
and corner (``signoff.csv``). Project scripts: scan flush of 16 chains
passed (235 s), four-state run passed (48 s), cells (50.13% of the core
outside the macros; RVT 94.4%, LVT 3.7%, SLVT 1.8%) and clocks::

   ss flops: insertion delay mean 431.0, min 371.9, max 486.4 ps, skew 114.5 ps
   ss port registers: 783, mean 430.0 ps, 0 more than 30 ps from it, farthest +29.7 ps at u_pair_intake/pair_ready$_SDFF_PP0_/CLK
   ff flops: insertion delay mean 233.2, min 198.7, max 289.9 ps, skew 91.1 ps
   ff port registers: 783, mean 234.9 ps, 1 more than 30 ps from it, farthest +41.6 ps at u_pair_intake/pair_ready$_SDFF_PP0_/CLK

The worst paths are in ``r12_worst_paths.txt`` (from sign-off's own
reports). Setup at SS: ``s13_m[13]`` to ``total[1].u_mult.sum_q[18]`` in
the bonded lane, +5.0 ps. Hold at FF: the scan path from ``pair_ready``
to ``write_pointer[0]/SI``, +3.0 ps (run 11: +6.8 ps at the worst
endpoint). ``pair_ready`` now launches from the SLVT leaf 132, and
``write_pointer[0]`` captures on leaf 131, which stayed RVT, 50 ps later
at FF; the chain link is a direct wire from QN to SI. Run 11's global route congestion
summary, whose route run 12 kept, is in ``r11_congestion_summary.txt``.

Skew at SS fell from 139.4 to 114.5 ps, since the latest flops were under
the swapped branch buffer. Macro clock pins lie -41.9 to +35.6 ps from the
flops' mean at SS.

Margins left
------------

- ``scan_en_buffer_2_45/A`` is 1 ps under the slew limit at FF in
  sign-off (319 ps). The flow's own extraction of the recovered database
  reads the same: 319.0 ps at FF, 313.8 ps at SS, 310.0 ps at TT (a session
  on ``biu_final.odb`` with ``13_recover.spef``). The repair's slew target
  is the limit itself, so it leaves a net just under it, and the recovery
  keeps the nets that were over its 310 ps guard before it (3 here) as
  they were. Sign-off's extraction gives the cut layers the platform's via
  resistances; a trial that did the same before the flow's extraction
  changed no slew and no slack, so the two extractions agree on these
  nets.
- ``pair_ready`` is 41.7 ps from the mean at FF against 50.

Recovery repeated
-----------------

After the recovery script's comment on its slew guard changed (its stamp
with it), ``make final`` redid the recovery and the GDS from run 12's
``12_eco`` (14:09 to 14:34, alongside other jobs): ``13_recover.odb``,
``.v`` and ``.def`` are byte for byte equal to run 12's, and the GDS
differs only in the date fields of its library and structure records
(1,230 bytes).
