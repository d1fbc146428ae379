Design review
=============

The plan of ``biu`` was checked against its requirements before design work
began. Concrete cases were worked through it step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Every finding was shown with a
failing case, and the plan was changed or the finding answered.

Testbench runs are named by their plusargs (``+test=workload``), and a run
prints a ``CHECK`` line named after each finding that it covers. Flow runs are
named by the report that shows the result.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - R1
     - high
     - The bending force was written as the gradient of
       ``kt (1 - cos t)`` with t the angle at j, whose minimum is a folded
       chain. For ``x_i = (-512, 50, 0)``, ``x_j = (0, 0, 0)`` and
       ``x_k = (512, 0, 0)`` it pushed i and k further up and j down. A model
       and RTL written from the same formula agree, so no comparison catches
       it.
     - The energy is ``kt (1 - cos p)`` with p the angle between the
       successive bonds, so a straight chain is the minimum. The
       microarchitecture gives the restoring forces on i and k.
     - Bend case in ``model/test_model.py``: ``F_i,y < 0`` and ``F_k,y < 0``,
       checked against a hand calculation. ``+test=review``,
       ``CHECK R1 bend_restoring``.
   * - R2
     - high
     - Pair forces went to ``pair_first`` only. A beat with first particle 5,
       second particles 9 and 12 and forces (+100, 0, 0) and (0, +40, 0) left a
       net force of (+100, +40, 0) over all particles, so momentum drifted.
     - The pair intake also sends -F0 and -F1 to the second particles. The
       crossbar has six slots, adds updates to one particle before queueing,
       and has queues sized with the cycle model. The 1,536 updates of a step
       need 384 cycles of four banks, within the 448-cycle limit.
     - ``+test=workload``, ``CHECK R2 momentum``: every force component sums
       to zero modulo ``2^21`` over a step. ``FIGURE step_cycles`` at most
       448.
   * - R3
     - medium
     - The shipped ``fakeram_256x64`` model writes the OR of the new and the
       old word and drives X when ``ce_in`` is low. A position moving from
       ``0x0200`` to ``0x01FF`` read back as ``0x03FF``, and a stalled read
       returned X.
     - The project's own models of both macros write plainly. No unit relies
       on a macro holding its output.
     - ``+test=review``, ``CHECK R3 two_steps``: two consecutive steps
       with new positions for the same particles, compared with the model.
   * - R4
     - high
     - With HRESETn behind a two-flop synchronizer, the slave was still in
       reset at the first address phase after HRESETn rose. A write there
       ended OKAY and was lost, and ``ahb_hreadyout`` could stay low during
       reset.
     - ``ahb_hresetn`` is the fabric domain's synchronous reset directly, and
       only the core's copy is synchronized. ``ahb_hreadyout`` comes from a
       flop that resets high.
     - ``+test=resets``, ``CHECK R4 first_cycle_after_fabric_reset``: release ``ahb_hresetn``,
       write a table word in the first cycle and read it back.
   * - R5
     - medium
     - A synchronous reset does not reach flops behind a closed clock gate.
       With ``force_ready`` low during a drain, a core reset left
       ``force_valid`` high and a stale record went out after the reset.
     - Every clock-gate enable is ORed with its domain's reset. The gates'
       latches count in each reset's minimum length.
     - ``+test=resets``, ``CHECK R5 drain_reset_force_valid``: a core reset of minimum
       length mid-drain with ``force_ready`` low, and ``force_valid`` low
       within the specified cycles.
   * - R6
     - medium
     - ``pos_ready`` was low only during compute. After ``pos_last``, while
       ``force_ready`` held the drain, further positions overwrote the waiting
       step's, and a second ``pos_last`` started an undefined step.
     - ``pos_ready`` is low from the ``pos_last`` transfer until that step's
       compute ends. The step time counts from the start of compute.
     - ``+test=review``, ``CHECK R6 load_after_last``: ``force_ready`` low for 500
       cycles at the start of the drain while the next step loads with
       ``pos_valid`` held high. ``pos_ready`` stays low after ``pos_last`` and
       no copy changes.
   * - R7
     - medium
     - A word that names one particle twice, or two beads at one quantized
       position, takes the inverse square root of zero. The angle force then
       scaled with an undefined s, so the model and the RTL had no defined
       result.
     - A zero vector gives ``s = 0``, so every term that uses it is zero, and
       sets ``ZERO_VECTOR``.
     - ``+test=review``, ``CHECK R7 repeat_particle``: words (5, 5, 9),
       (5, 9, 9) and (5, 9, 5), bit-exact against the model.
   * - R8
     - high, partly rejected
     - The output budgets at SS seemed to leave no room for the clock
       insertion delay. ``ring_out`` at 550 ps left 295 ps for the tree.
     - Rejected in part, because the sign-off counts port budgets from the
       mean clock arrival at the registers, so the insertion delay is outside
       them. Kept: the port registers sit near their pins and near the mean
       arrival, and the ``force_`` output register is placed beside the north
       pins, about 135 um from the drain logic.
     - Sign-off timing at SS on the routed database: port slack of
       ``ring_out`` and ``force_``, and the port registers' arrival against
       the mean.
   * - R9
     - medium
     - The ring's 256 wires and about 280 crossbar slot wires crossing one cut
       needed 536 horizontal tracks in a 13 um strip. The strip has 473 on M4
       and M6, and M4 cannot pass over the banks.
     - The ring's pins and wires are on M6, straight over the bank row, where
       they take about 60% of the tracks. The crossbar keeps M4 and the rest
       of M6.
     - Global route with the ring pins on M6: the congestion report shows no
       M4 or M6 overflow in the middle band.
   * - R10
     - medium
     - A bank's two clock pins (50 fF) on a 20-flop leaf raised its delay by
       80 ps at SS and 34 ps at FF. That left about -21 ps of hold on the
       neighbouring flops and a clock slew outside the macro's table.
     - Each macro clock pin gets its own leaf driver, balanced to the flops'
       insertion delay.
     - Clock-tree report at SS and FF: skew including the macro clock pins,
       and the clock slew at every macro clock pin.
   * - R11
     - medium
     - 54% utilization was sized on the synthesized netlist, but the scan swap
       adds 0.073 um2 per flop, so the placed design would sit at 55 to 58%.
     - 54% is measured on the netlist after the scan swap. Hold padding and
       clock-tree buffers come on top.
     - CI floorplan check: utilization after the scan swap.

Lesser points
-------------

These points also changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - change
   * - access to core state during compute
     - ends with ERROR at once, instead of waiting for the step to end
   * - ``WORD_COUNT`` above 256
     - ends with ERROR and changes nothing
   * - flag set in the cycle of its clear
     - stays set
   * - beat with ``pair_mask`` 00
     - makes no update, so an empty pair stream is one such beat with
       ``pair_last``
   * - fabric segment of the scan chain
     - a lockup latch at both ends
   * - step-time limit
     - stated for a defined workload, with the one-bank worst case given
   * - exclusion lists
     - must be symmetric, because a pair is checked only against its first
       particle's list
   * - ready and valid outputs
     - come straight from flops
   * - SDFH and ICG cells
     - allowed in the project's stages, though the platform marks them as not
       to be used
   * - SDFHx1 clock to Q
     - about 80 ps at SS in the stage budget
   * - bank supply
     - via arrays sized for the banks' current
   * - band density
     - read from the density map after the first placement, and the bank row
       or the lanes' region moved if one band is much fuller

Configuration and resets
------------------------

A second check of the plan covered the configuration path and the resets and
found three more cases. Each is resolved in the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 32 39 24

   * - id
     - failing case
     - resolution
     - covered by
   * - S1
     - A low-half table write that ended with ERROR left an older low half in
       the staging register. A following high-half write then committed that
       stale low half.
     - The staging register holds a valid bit with the entry's table and
       index. A high-half write commits only when they match, and otherwise
       ends with ERROR. The register is emptied by a commit, by any table
       write that ends with ERROR and by either reset.
     - ``+test=ahb``, ``CHECK staging_stale_low``. ``tests/unit/run_config.sh``.
   * - S2
     - A reset of one domain changed the crossing's held data while the other
       domain was sampling it.
     - A reset clears only the crossing's toggles and control state. The
       holding registers have no reset, and they do not change until the
       other half is known to have cleared.
     - ``+test=reset_sweep``, the ``CHECK reset_sweep_*`` lines (a reset at
       every cycle of a commit, a table read and a STATUS read).
       ``tests/unit/run_config.sh``.
   * - S3
     - ``STATUS`` reads were to be served at all times, but their only path
       ran through the core half, which is cleared during a core reset.
     - The fabric side completes ``STATUS`` reads during a core reset by
       itself, including one that was waiting when the reset began, with
       OKAY and ``0x00000100``.
     - ``+test=resets``, ``CHECK status_in_core_reset`` and
       ``CHECK status_read_in_flight_reset``.
       ``tests/unit/run_config.sh``.
