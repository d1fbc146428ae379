BIU microarchitecture
=====================

This document fixes the unit boundaries, the internal interfaces, the
memory wiring and the arithmetic of ``biu``. The user-level behaviour is in
the specification and in the interface description. Every RTL unit, the
reference model and the testbench follow the definitions here.

Naming and conventions
----------------------

The core domain runs on ``core_clk``. Its reset ``reset`` is active high and
synchronous, taken from the core reset synchronizer. The fabric domain runs on
``fab_clk`` with ``fab_reset`` (the inverse of ``ahb_hresetn``, used
directly). No flop has an asynchronous reset.

Every module file is ``rtl/<module>.sv`` and holds one module. Shared types and
constants are in ``rtl/biu_pkg.sv`` (package ``biu_pkg``). Every unit that
contains clock gates has an input ``scan_en``, which drives the test enable of
each gate. A gate's functional enable is always ORed with the domain's reset.

Particle ``p`` lives in accumulator bank ``p[1:0]`` at entry ``p[7:2]``.

Package ``biu_pkg``
-------------------

.. code-block:: systemverilog

   localparam int PARTICLE_W = 8;
   localparam int POS_W = 16;        // position component
   localparam int DIFF_W = 12;       // saturated difference component
   localparam int FORCE_W = 21;      // accumulator and update component
   localparam int PAIR_W = 16;       // pair force component
   localparam int LANE_FIFO_DEPTH = 16;

   typedef struct packed {
     logic                  valid;
     logic [PARTICLE_W-1:0] index;
     logic [FORCE_W-1:0]    z;
     logic [FORCE_W-1:0]    y;
     logic [FORCE_W-1:0]    x;
   } update_t;                       // 72 bits

Topology word
-------------

A table entry is 64 bits.

========  ==========  ===============================================
bits      field       meaning
========  ==========  ===============================================
7:0       ``i``       first particle
15:8      ``j``       middle particle
23:16     ``k``       last particle
24        ``bond_a``  bond i-j enabled
25        ``bond_b``  bond j-k enabled
26        ``angle``   angle i-j-k enabled
31:27     reserved    written as zero, ignored
35:32     type_a      bond type of i-j
39:36     type_b      bond type of j-k
43:40     type_t      angle type
63:44     reserved    written as zero, ignored
========  ==========  ===============================================

Exclusion entry
---------------

An exclusion entry is 64 bits: six partner indices in bits 47:0 (partner
``n`` in bits ``8n+7:8n``), six valid bits in bits 53:48 (bit ``48+n`` for
partner ``n``), bits 63:54 reserved. A pair (first, second) is excluded when
some valid partner of ``first`` equals ``second``.

Type constants and Booth digits
-------------------------------

Bond type ``t`` holds ``k`` (16-bit unsigned) and ``r0`` (12-bit unsigned,
position LSB). Angle type ``t`` holds ``kt`` (16-bit unsigned). The
configuration stores each constant as radix-4 Booth digits. An unsigned
constant of ``W`` bits is extended with two zero bits and recoded into
``(W+2)/2`` digits, so ``k`` and ``kt`` have 9 digits and ``r0`` has 7.
Digit ``n`` is ``-2 b[2n+1] + b[2n] + b[2n-1]`` with ``b[-1] = 0`` and is
stored in three bits ``{neg, two, one}``:

=======  ==========
digit    code
=======  ==========
0        ``000``
+1       ``001``
+2       ``010``
-1       ``101``
-2       ``110``
=======  ==========

A constant multiplier forms its partial products directly from these codes,
so the lanes have no Booth encoder. A read of a type register decodes the
digits back to the binary value.

Arithmetic
----------

All products round half away from zero, written ``rnd(x, n)`` for
``x / 2^n`` rounded so (``n = 0`` is exact). In two's complement this is
``(x + 2^(n-1) - (x < 0)) >>> n`` for ``n > 0``. All widths below are those of
the reference model. ``sat(x, lo, hi)`` clamps, and ``sat(x)`` alone clamps to
``[-16384, 16384]``.

Differences. For a word the lane forms ``a = pos(i) - pos(j)`` and
``b = pos(k) - pos(j)``, each component a 17-bit difference of two 16-bit
positions, saturated to ``[-2047, 2047]``. A component that does not fit sets
the overflow flag, but only for a vector that an enabled term uses (``a`` by
``bond_a`` or ``angle``, ``b`` by ``bond_b`` or ``angle``).

Squared length. ``q = x^2 + y^2 + z^2`` of the saturated vector, unsigned,
24 bits.

Inverse square root. For ``q = 0`` the result is ``r = 0, e = 0`` and the zero
flag is set (for a used vector). Otherwise ``e = floor(log4(q))`` (0 to 11),
``m = q << (2 (11 - e))`` (24 bits, ``m[23:22]`` not both zero),
``seg = m[23:18]`` (16 to 63), ``f = m[17:8]`` (10 bits) and
``r = C0[seg] - rnd(C1[seg] * f, 10)``. ``C0`` is 16-bit, ``C1`` 11-bit,
both unsigned, from ``scripts/gen_rsqrt.py``, which writes
``rtl/biu_rsqrt_table.sv`` and ``model/rsqrt_table.py``. Then
``s = r * 2^-(15+e)`` approximates ``1/sqrt(q)``.

Bond. For a vector ``v`` (``a`` with ``type_a``, or ``b`` with ``type_b``):

* ``g = sat(rnd(r0 * r, 3 + e) - 4096, -32768, 32767)``, which is
  ``(r0 s - 1)`` in units of ``2^-12``.
* ``h = rnd(k * g, 12)``, 21-bit signed (fits without clamping).
* ``F_bond = rnd(h * v_c, 8)`` for each component ``c``, kept modulo
  ``2^21``.

``F_bond(a)`` acts on ``i`` and ``F_bond(b)`` on ``k``; ``j`` receives the
negation of both.

Angle. Unit vectors and cosine in Q1.14, each clamped to
``[-16384, 16384]``:

* ``ua_c = sat(rnd(a_c * r_a, 1 + e_a))``, likewise ``ub_c``.
* ``cos = sat(rnd(ua . ub, 14))``, the dot product exact before rounding.
* ``vi_c = ub_c - rnd(cos * ua_c, 14)`` and ``vk_c = ua_c - rnd(cos * ub_c, 14)``
  (17-bit signed).
* ``ma = rnd(kt * r_a, 16)`` and ``mb = rnd(kt * r_b, 16)`` (16-bit unsigned).
* ``F_i,c = -rnd(ma * vi_c, 5 + e_a)`` and ``F_k,c = -rnd(mb * vk_c, 5 + e_b)``,
  modulo ``2^21``.

This is ``F_i = -kt s_a (ub - cos ua) * 2^8``, the force of
``U = kt (1 - cos p)`` with ``p`` the angle between the successive bonds
``x_j - x_i`` and ``x_k - x_j``, so a straight chain has the least energy.
A zero vector makes ``r = 0``, so every term that uses it is zero.

Updates of a word. ``F_i = bond(a) + angle_i`` and ``F_k = bond(b) + angle_k``
over the enabled terms, and ``F_j = -(F_i + F_k)``, all modulo ``2^21``.
The update of ``i`` is valid when ``bond_a`` or ``angle`` is set, that of ``k``
when ``bond_b`` or ``angle`` is set, and that of ``j`` when any is set. A valid
update may carry a zero force.

Pair beat. ``pair_force0`` and ``pair_force1`` hold x, y and z in bits 15:0,
31:16 and 47:32, two's complement, sign-extended to 21 bits. Pair ``n``
survives when ``pair_mask[n]`` is set and ``pair_second<n>`` is not excluded
for ``pair_first``. Then ``second<n>`` receives ``-F<n>`` and ``first``
receives the sum of the surviving forces. The update of ``first`` is valid
when any pair survives.

Units and internal interfaces
-----------------------------

All stream-like internal interfaces use valid and ready in the same cycle, as
the ports do, unless stated.

``biu_step_ctrl``
   Owns the step phase. Inputs: ``pos_last_xfer``, ``walk_done``,
   ``pair_done``, ``updates_idle`` (lanes, pair intake, crossbar and banks
   hold nothing), ``force_last_xfer``, ``clear_done``. Outputs: ``load_open``
   (the intake may accept), ``compute_start`` (one-cycle pulse),
   ``computing``, ``drain_start`` (one-cycle pulse), ``draining``.
   ``loaded`` is set by a ``pos_last`` transfer and cleared by
   ``compute_start``. ``compute_start`` fires when ``loaded``,
   ``clear_done`` and no drain is pending or running. Compute ends when
   ``walk_done``, ``pair_done`` and ``updates_idle`` hold in one cycle, which
   is also ``drain_start``. ``load_open`` is low from the ``pos_last``
   transfer until that step's compute ends, and while clearing.

``biu_pos_intake``
   The ``pos_`` ports. Writes the 48 position bits of each transfer to all
   three copies at ``pos_index`` (bits 63:48 of a copy word are zero).
   ``pos_ready`` is a flop, high when ``load_open`` and no ``pos_last``
   transfer happens in this cycle.

``biu_topo_streamer``
   On ``compute_start`` it walks addresses ``0`` to ``word_count - 1`` of the
   topology table, one read a cycle. One cycle after a word returns it reads
   position ``i`` from copy A, ``j`` from copy B and ``k`` from copy C, and
   one cycle later hands the word and the three positions to lane
   ``n mod BONDED_LANES`` for word ``n``. It keeps a count of words issued and
   not yet taken from a lane's output, and issues only while the count is
   below ``BONDED_LANES * LANE_FIFO_DEPTH``. The count includes words inside
   the lane pipelines, so a full walk rate needs a lane latency of at most
   ``2 * LANE_FIFO_DEPTH - 4`` cycles (28 with a depth of 16). ``walk_done`` rises once every
   word has been handed over and stays high until the next
   ``compute_start``. With ``word_count`` 0, ``walk_done`` rises in the
   cycle after ``compute_start``.

``biu_bond_lane``
   Input ``in_valid``, ``in_word[63:0]``, ``in_pos_i/j/k[47:0]`` (x, y, z in
   16-bit fields), never valid in two consecutive cycles, and the Booth type
   tables ``bond_k[16][26:0]``, ``bond_r0[16][20:0]`` and ``angle_kt[16][26:0]``.
   Output ``out_valid``, ``out_i``, ``out_j``, ``out_k`` (``update_t``),
   ``out_ready``, from an output FIFO of ``LANE_FIFO_DEPTH`` words, and the
   one-cycle pulses ``flag_overflow`` and ``flag_zero``. ``busy`` is high
   while any word is in the pipeline or the FIFO. The pipeline never stalls,
   because the streamer's count guarantees FIFO space.

``biu_pair_intake``
   The ``pair_`` ports, a read port on the exclusion list, and an output of
   three ``update_t`` slots (``first``, ``second0``, ``second1``) with
   ``out_valid`` and ``out_ready``. ``pair_ready`` is a flop, high only while
   computing and before ``pair_last`` has been taken, and low when the
   output cannot take more. ``pair_done`` rises once the ``pair_last`` beat
   has left the intake and stays high until the next ``compute_start``.
   ``busy`` is high while a beat is inside.

``biu_scatter_xbar``
   Six input slots: three bonded slots (``out_i``, ``out_j``, ``out_k`` of the
   lane whose turn it is, lanes taken strictly in word order) with valid and
   ready, and the three pair slots with valid and ready. Updates to the same
   particle are added before queueing. Four bank outputs, each ``bank_valid``,
   ``bank_entry[5:0]`` and ``bank_value[62:0]`` (z, y, x, 21 bits each), one
   per cycle; a bank takes every update that it is offered. ``busy`` is high
   while any queue holds an update.

``biu_acc_bank``
   Read-add-write of one update a cycle on a ``biu_regfile``, with forwarding
   from every update still in flight, so that consecutive updates to one
   entry are exact. An update is written within five cycles of leaving the
   crossbar. After ``reset`` the bank writes zero to its 64 entries
   (``clear_done`` when all four have). A drain port (``drain_req``,
   ``drain_entry``, with ``drain_data`` a fixed number of cycles later)
   reads an entry and writes zero to it. ``busy`` is high while an update is
   in flight.

``biu_force_drain``
   On ``drain_start`` it reads particles 0 to 255 from the banks in index
   order, through a prefetch buffer into an output register beside the
   ``force_`` pins. ``force_valid`` and the record come straight from flops.
   ``force_last`` is set on index 255. ``force_last_xfer`` is a pulse.

``biu_halo_ring``
   Two 256-bit flop stages, ``ring_in`` to ``ring_out``, no enable, no reset.

``biu_ahb_slave``, ``biu_config_cdc``, ``biu_config``
   The AHB-Lite slave on ``fab_clk``, the request and acknowledge toggle
   crossing, and the core-side registers (type constants, word count, status
   flags, table access). The register map is in the interface description.
   ``biu_config`` reaches the topology table and the exclusion list only
   while not computing, through the same macro ports as the streamer and the
   pair intake (muxed in ``biu``).

Wrappers
   ``biu_sram_sp`` wraps ``fakeram_256x64`` (``clk``, ``ce``, ``we``,
   ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``, read data one cycle after
   the access). ``biu_regfile`` wraps ``fakeregfile_64x64`` (``clk``,
   ``ren``, ``raddr[5:0]``, ``rdata[63:0]``, ``wen``, ``waddr[5:0]``,
   ``wdata[63:0]``; both clock pins on ``clk``, mask tied high).
   ``biu_clock_gate`` wraps ``ICGx1_ASAP7_75t_R`` (``clk``, ``enable``,
   ``test_enable``, ``gated_clk``). ``biu_sync`` is a two-flop synchronizer
   (``clk``, ``d``, ``q``).

Memories
--------

===================  =====================  ====================================
instance             macro                  wiring
===================  =====================  ====================================
``u_pos_copy_a``     ``fakeram_256x64``     intake writes, streamer reads ``i``
``u_pos_copy_b``     ``fakeram_256x64``     intake writes, streamer reads ``j``
``u_pos_copy_c``     ``fakeram_256x64``     intake writes, streamer reads ``k``
``u_topo_table``     ``fakeram_256x64``     configuration, streamer reads
``u_excl_list``      ``fakeram_256x64``     configuration, pair intake reads
``u_acc_bank0..3``   ``fakeregfile_64x64``  one per ``biu_acc_bank``
===================  =====================  ====================================

The macro instance names above are the hierarchical names of the wrapper
instances, and the wrapper's own macro instance is ``u_macro``.

Simulation models of both macros are in ``sim/``: a plain write, and a read
during a write to the same address returns the old word. A read with ``ce``
low (``ren_in`` low on the regfile) leaves the output unchanged. No unit relies on a macro holding its output.
