Runs
====

Each row is one run of the flow or of sign-off on the full design. The
records beside this file give the cause and fix of each run that decided
something. The `history of the results <history.rst>`__ follows each figure
of the README through these runs and keeps the open items and the known
test weaknesses in full.

=====  ==========  ===============  ========  ========  ========  ========  =======  ============  ===============================
run    commit      stage reached    WNS ps    TNS ns    hold ps   overflow  DRC      area um2      record
=====  ==========  ===============  ========  ========  ========  ========  =======  ============  ===============================
01     635aa36     synthesis        n/a       n/a       n/a       n/a       n/a      29,483        r01_trial_synthesis.rst
02     4ed6490     detail place     +43       0         +20       n/a       n/a      20,532        r02_first_placement.rst
03     4bbe989+    detail place     +83       0         +21       n/a       n/a      16,353        r03_units_kept.rst
04     4ed6490+    global route     -1        -0.002    +10       0         n/a      n/a           r04_clock_tree_global_route.rst
05     5071368     detail route     +1        0         -53       0         2+       19,135        r05_first_full_pass.rst
06     913e3ad     clock tree       +7        0         +7        0         n/a      19,032        r06_gated_branch_balance.rst
07     913e3ad+    clock tree       +8        0         +7        n/a       n/a      18,459        r07_scan_reorder.rst
08     987138f     final            +13       0         +1        0         2        18,472        r08_routed.rst
09     c0e1271     final            +4        0         +1        0         2        18,502        r09_grid_repair_recovery.rst
10     f53a913     global route     -1        -0.001    +6        0         n/a      18,491        r09_grid_repair_recovery.rst
11     202f9fd     final            +5        0         +7        0         0        18,491        r11_clean_signoff.rst
12     e4a0b31     final            +5        0         +3        0         0        18,491        r12_port_skew_slew.rst
13     524b031     repair           +6        0         +3        0         0        18,491        r13_clean_checkout.rst
14     2536912     sign-off         +5        0         +3        0         0        18,491        r14_clean_signoff.rst
15     9d51951     repair, stopped  n/a       n/a       n/a       n/a       n/a      n/a           r15_repair_margin.rst
16     9d8e453     sign-off, cut    +5        0         +3        0         0        18,491        r16_release.rst
17     9d51951+    repair route     +6        0         +3        n/a       0        n/a           r17_repair_route.rst
18     8e1ec1c     route, stopped   n/a       n/a       n/a       0         n/a      n/a           r18_release_stopped.rst
19     b29ce48     sign-off         +5        0         +3        0         0        18,491        r19_signoff_tail.rst
20     ba9f085     sign-off         +5        0         +3        0         0        18,491        r20_release_build.rst
21     ba9f085     global route     -1        -0.001    +6        0         n/a      18,491        r21_release_1_0_tree.rst
22     ea110d5+    clock balance    -71       -1.113    -9        n/a       n/a      n/a           r22_tree_trials.rst
23     7a8d217     GDS              +1        0         -2        0         0        18,530        r23_routed.rst
24     3ecfe4a     shift repair     n/a       n/a       +10.0     0         0        n/a           r24_shift_hold.rst
25     f4fdf6c     sign-off FAIL    +1        0         +2        0         6        n/a           r25_signoff_routing.rst
26     172369f     ECO check, FAIL  n/a       n/a       n/a       0         1        n/a           r26_check_rounds.rst
27     c5c85ab     sign-off         +1        0         +2        0         0        n/a           r27_release_1_1.rst
=====  ==========  ===============  ========  ========  ========  ========  =======  ============  ===============================

A commit with ``+`` ran on that commit's tree with uncommitted edits, which
its record names. Figures before detailed routing use the flow's parasitic
estimates. Run 05 had not finished detailed routing when its row was
written, and its DRC figure is the router's count from its 4th iteration
on. Run 08's and run 09's timing is the flow's own on extracted wires, and
their DRC figure is the router's count at the end of detailed routing.
Run 09 ran the stages from the grid on with the tree of ``c0e1271``, whose
grid script was then in the working tree, over run 08's synthesis; run 10
ran on 4 threads. Run 11 ran from an empty build folder to the final
stage on ``8b191c8``, then the post-route repair, recovery and GDS on
``202f9fd``, whose inputs of the earlier stages are the same; its timing is the flow's on the
recovered ``biu_final`` (SS setup, FF hold), and its DRC figure is the
router's count at the end of detailed routing. Run 12 redid the post-route
repair, the recovery and the GDS from run 11's ``11_final`` on
``e4a0b31``; its routing is run 11's. Run 13 ran ``make signoff`` in a
fresh clone of ``524b031`` and was stopped in the recovery; its timing is
the flow's after the repair (SS setup, FF hold), equal to run 12's. Run 14
ran ``make signoff`` in one piece in a fresh clone of ``2536912`` to SIGNOFF
PASS; its figures are sign-off's, and every database equals run 12's. Run 15
tried the post-route repair with a slew target 10% under the limit on run
11's ``11_final`` in a build folder of its own, with the scripts of
``9d51951``; it was stopped in the route of the changed nets, and its record
gives what it reached. Run 16 ran ``make signoff`` with the record and the
release bars in a fresh clone of ``9d8e453``; its signoff step refused the
two flags in one run, and the recording run and the release run started by
hand on the same build had not ended when work stopped. Its databases equal
run 12's, so its figures are run 14's sign-off figures. Run 17 routed run 15's sized database again with scripts grown from
``9d51951`` that were not kept, so its row names that commit with a ``+``; its timing is the flow's after
the repair, and its DRC figure the router's count on the changed nets. Run 18
ran ``make signoff`` with the record and the release bars in a fresh clone
of ``8e1ec1c`` and was stopped in detailed routing. Its databases up to
global routing equal run 16's, and its overflow figure is global
routing's. Run 19 ran ``make signoff`` with the record and the release bars
but without the build (``SIGNOFF_BUILD=0``) in a fresh clone of ``b29ce48``,
on a copy of run 16's build folder; its figures are sign-off's, SIGNOFF
PASS in both signoff runs. Run 20 ran ``make signoff`` with the record and
the release bars in a fresh clone of ``ba9f085`` from an empty build folder
in two parts, stopped once after its build and resumed with the same
command; its figures are sign-off's, SIGNOFF PASS in both signoff runs, and
it is the release run of release 1.0.

Run 21 built release 1.0 from a clone of ``ba9f085`` up to global routing;
its figures are the flow's after the global route stage's repair. Run 22's
row is its trial of the new clock balance on the global route, before that
stage's repair, on the tree stage of the working tree that ``ea110d5`` then
took. Run 23 ran the release 1.1 flow of ``ea110d5`` and, for the post-route
repair, ``7a8d217`` in the main build folder through ``make final``; its
figures are the flow's on the recovered database, its hold figure is shift
mode's at FF (-1.6 ps; +1.8 ps in functional mode), and its DRC figure is
the router's count. Run 24 built ``087b5f1`` in a fresh clone from an empty
build folder to ``11_final`` and runs the post-route stages of
``3ecfe4a``, whose inputs of the earlier stages are the same; its hold
figure is shift mode's at FF after ``12_eco_shift``, before the route of
its buffers, and its DRC figure is the router's count. Run 25 ran
``make signoff`` on run 24's build folder at ``f4fdf6c``, whose flow
inputs are the same, and redid no stage; its figures are sign-off's, and
its DRC figure counts the routing check's corner spacing violations. Run 26
ran ``make final`` on ``172369f`` over run 24's build folder and stopped
in ``12_eco``; its DRC figure is the router's check's last marker. Run 27
ran ``make final`` and ``make signoff`` in a fresh clone of ``c5c85ab``
over the same build folder, redoing the stages from ``12_eco_access``;
its figures are sign-off's, SIGNOFF PASS in both signoff runs.

``signoff.csv`` holds the figures of the last whole sign-off run, written
by ``signoff run --record`` (``SIGNOFF_RECORD=1 make signoff``); it was
generated by run 27's ``make signoff`` (SIGNOFF PASS, at ``c5c85ab``).
