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

Digit ``n`` occupies bits ``3n+2:3n`` of a code word. ``biu_config`` exports
the code words as packed arrays indexed by type: ``bond_k[15:0][26:0]``,
``bond_r0[15:0][20:0]`` and ``angle_kt[15:0][26:0]``, so ``bond_k[t][2:0]`` is
digit 0 of ``k`` for bond type ``t``. A constant multiplier forms its partial
products directly from these codes, so the lanes have no Booth encoder. A read
of a type register decodes the digits back to the binary value. After a core
reset every code is zero.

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
   tables ``bond_k[15:0][26:0]``, ``bond_r0[15:0][20:0]`` and
   ``angle_kt[15:0][26:0]``.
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
   flags, table access). They are described under the configuration path
   below, and the register map is in the interface description.

Wrappers
   ``biu_sram_sp`` wraps ``fakeram_256x64`` (``clk``, ``ce``, ``we``,
   ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``, read data one cycle after
   the access). ``biu_regfile`` wraps ``fakeregfile_64x64`` (``clk``,
   ``ren``, ``raddr[5:0]``, ``rdata[63:0]``, ``wen``, ``waddr[5:0]``,
   ``wdata[63:0]``; both clock pins on ``clk``, mask tied high).
   ``biu_clock_gate`` wraps ``ICGx1_ASAP7_75t_R`` (``clk``, ``enable``,
   ``test_enable``, ``gated_clk``). ``biu_sync`` is a two-flop synchronizer
   (``clk``, ``d``, ``q``).

Configuration path
------------------

An AHB-Lite access passes three units. ``biu_ahb_slave`` decodes each
transfer on ``fab_clk`` and answers by itself everything that needs no core
state: ``ID`` reads, IDLE and BUSY transfers, every ERROR of size, alignment
or address, and every access while the core domain is in reset. Each other
access becomes one request through ``biu_config_cdc``, which carries one
request and one response at a time. ``biu_config`` performs the request in
the core domain, holds the registers and drives the table ports.

Slave
~~~~~

The slave takes an address phase when ``ahb_hready``, ``ahb_hsel`` and
``ahb_htrans[1]`` are high and its own data phase is over.
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` come from flops, and
``ahb_hreadyout`` resets high. An access to core state spends its first data
phase cycle waiting, so that ``ahb_hwdata`` is valid, and launches the request
at the end of that cycle or of the first later cycle with ``link_up``. A table
write of the wrong size or alignment is sent across as an illegal request,
because it must empty the staging register. ``req_addr`` is ``ahb_haddr[13:2]``.
``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock`` and ``ahb_htrans[0]`` are
not used.

=================  ===  =====  ==============================================
port               dir  width  function
=================  ===  =====  ==============================================
``clk``            in   1      ``fab_clk``
``reset``          in   1      ``fab_reset``
``ahb_hsel``       in   1      as at the block's ports, with ``ahb_haddr``,
                               ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
                               ``ahb_hready`` and ``ahb_hwdata``
``ahb_hreadyout``  out  1      as at the block's ports, with ``ahb_hresp``
                               and ``ahb_hrdata``
``req_valid``      out  1      launch the request in this cycle
``req_write``      out  1      write
``req_illegal``    out  1      table write of the wrong size or alignment
``req_addr``       out  12     word address
``req_wdata``      out  32     ``ahb_hwdata``
``link_up``        in   1      the crossing can take a request
``core_in_reset``  in   1      the core domain is in reset, seen from the
                               fabric
``rsp_valid``      in   1      the response has arrived
``rsp_error``      in   1      the response is ERROR
``rsp_rdata``      in   32     read data of the response
=================  ===  =====  ==============================================

Crossing
~~~~~~~~

``biu_config_cdc`` has a fabric half on ``fab_clk`` and a core half on
``core_clk``. Six signals cross, each through a ``biu_sync``: the request
toggle, the reset notice and the reply of the fabric half, and the
acknowledge toggle, the reset notice and the reply of the core half. The
holding registers cross without a synchronizer. They have no reset.

==========================  ===  =====  =========================================
port                        dir  width  function
==========================  ===  =====  =========================================
``fab_clk``, ``fab_reset``  in   1      fabric clock and reset
``fab_req_valid``           in   1      launch, from the slave's ``req_valid``
``fab_req_write``           in   1      request payload, loaded on a launch,
``fab_req_illegal``                     from the slave
``fab_req_addr``                   12
``fab_req_wdata``                  32
``fab_link_up``             out  1      the fabric half is linked
``fab_core_reset``          out  1      the core notice or the fabric reply is
                                        high
``fab_rsp_valid``           out  1      a response has arrived
``fab_rsp_error``           out  1      response payload, the core half's
``fab_rsp_rdata``           out  32     holding registers
``core_clk``,               in   1      core clock and reset
``core_reset``
``core_link_down``          out  1      the core half is not linked
``core_req_valid``          out  1      a request for ``biu_config``, one cycle
``core_req_write``          out  1      request payload, captured in the core
``core_req_illegal``        out  1      domain, stable until the next request
``core_req_addr``           out  12
``core_req_wdata``          out  32
``core_rsp_valid``          in   1      the response, from ``biu_config``
``core_rsp_error``          in   1
``core_rsp_rdata``          in   32
==========================  ===  =====  =========================================

An access runs as follows.

1. The fabric half loads the request holding registers (46 bits) and inverts
   ``req_toggle`` on the same ``fab_clk`` edge.
2. The core half compares the synchronized toggle with ``req_seen``. On the
   edge after they differ it captures the holding registers into its own
   flops, updates ``req_seen`` and raises ``core_req_valid`` for one cycle.
3. ``biu_config`` raises ``rsp_valid`` in that cycle, or in the next one for
   a table read. On that edge the core half loads the response holding
   registers (33 bits) and inverts ``ack_toggle``.
4. The fabric half compares the synchronized toggle with ``ack_seen`` and, in
   the cycle in which they differ, hands the response to the slave and
   updates ``ack_seen``.

A holding register is sampled at least two periods of the sampling clock
after its toggle changed. It changes only on the next launch or answer, which
the single outstanding access keeps apart.

Each reset is carried to the other half by a notice and a reply. A half's
notice follows this sequence, driven by its own domain's reset:

============  ======  ========================================================
state         notice  next
============  ======  ========================================================
``IDLE``      0       ``REQUEST`` on an edge with the own reset high
``REQUEST``   1       ``CLEARED`` once the other half's reply is seen and the
                      notice has been high for its age. The half clears its
                      own toggle and seen bit on this edge.
``CLEARED``   1       ``IDLE`` once the own reset is low
============  ======  ========================================================

Every edge with the own reset high sets the notice and leaves the half in
``REQUEST``, or in ``CLEARED`` if it takes the reply on that edge, whatever
its state was. The notice flop takes the reset and the present state only,
never the reply. The handshake flops therefore need no reset value of their
own, and the reset defines them from any start state, including the unknown
start of a four-state simulation.

The age is the number of edges of its own clock that a notice must have been
high before its reply counts. Each half shifts its notice through a chain of
flops and takes the reply only when the notice and the whole chain are high.
The age covers the longest round trip of a notice change with both
synchronizers resolving one edge late. The reply changes within four periods
of the other clock, the own synchronizer samples it at the next own edge or
one edge later, and the state takes it two edges after that:

======  ============  ====================  ========
half    clock         reply changes within  age
======  ============  ====================  ========
fabric  ``fab_clk``   4 ns                  5 edges
core    ``core_clk``  10 ns                 14 edges
======  ============  ====================  ========

Both ages fit in the minimum resets. A fabric reset of 16 ns spans at least
six ``fab_clk`` edges, and a core reset of 16 ``core_clk`` cycles spans at
least 15 edges after the core reset synchronizer. When both resets are held
together from power-up, each notice is known from its first reset edge, each
reply one round trip later, and each half's state from the edge that takes
the reply, before either reset ends.

The other half answers. Its reply is the synchronized notice, registered
once. While the synchronized notice or the reply is high, that half clears
its own toggle and seen bit on every edge and takes nothing, so it has
cleared before it replies. A half is linked, and may launch, take or answer,
in ``IDLE`` while its own reset, the other half's synchronized notice and its
own reply are all low.

These rules keep a reset of one domain from misleading the other:

* A half moves its own toggle because of a reset only after the other half
  has replied to the present notice, when the other half is known to be
  holding. A reset never shows the other half a toggle edge that it could
  take as a request or a response.
* A half lowers its notice at least one edge after clearing its toggle.
  Both signals pass equal synchronizers, and the other half compares toggles
  only from the edge after its reply falls, so it compares the settled value.
* A reset raises the notice at once, even when the previous notice fell
  only a few edges before and its reply may still be high. The age keeps
  such a reply from being taken, so every reply that a half takes answers
  its present notice. The other half may see the notice low for a
  few edges in between, or not at all. It may take or answer in that gap,
  and it clears its toggle and seen bit again before it replies.
* The holding registers load only on a launch or an answer, which need a
  linked half. After a fabric reset the fabric half loads no new request
  until the core half has replied, which means the core half is holding and
  not sampling. After a core reset the core half answers no request until
  the fabric half has replied and the fabric notice, if any, has fallen.

The fabric half reports ``fab_core_reset`` while the core notice or its own
reply is high. The slave then answers a waiting access and every new one by
itself (a ``STATUS`` read with OKAY and ``0x00000100``, anything else with
ERROR), and the fabric half withdraws the request by clearing its toggle. A
fabric reset resets the slave, so the access in progress ends without a
response. In both cases ``biu_config`` may already have performed the
request.

The paths from a holding register to the flops that sample it are
qualified by a toggle, and the paths into the first stage of each
``biu_sync`` carry a single changing bit. Both kinds need a
``set_max_delay -datapath_only`` of one ``core_clk`` period (1.0 ns), which
keeps them within the two sampling edges that the protocol allows.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

``biu_config`` performs one request in the cycle of ``req_valid``. It judges
the request and writes a register, the staging register or a table, or
starts a table read, in that cycle. ``busy`` is ``loaded`` or ``computing``.
While it is high, accesses to ``WORD_COUNT``, ``BOND``, ``ANGLE`` and the
tables are refused, so a table port is used only in a cycle in which both are
low. A table read returns the macro's ``rdata`` one cycle later. A
high-half write is a single 64-bit write of the staged low half and the new
high half. Each of the 32 type registers is written through its own
``biu_clock_gate``, enabled by its write or by ``reset``.

``biu`` must route each of ``biu_config``'s table ports to its macro whenever
``computing`` is low, and the macro's read data to ``biu_config`` at all
times. ``flag_overflow`` and ``flag_zero`` are the ORs of the lanes' pulses.

=====================  ===  ===========  ==========================================
port                   dir  width        function
=====================  ===  ===========  ==========================================
``clk``, ``reset``     in   1            ``core_clk`` and the core reset
``scan_en``            in   1            test enable of the clock gates
``link_down``          in   1            from ``core_link_down``, abandons a table
                                         read and empties the staging register
``req_valid``          in   1            request, from the core half of the
``req_write``          in   1            crossing
``req_illegal``        in   1
``req_addr``           in   12
``req_wdata``          in   32
``rsp_valid``          out  1            response, in the cycle of ``req_valid``
``rsp_error``          out  1            or, for a table read, one cycle later
``rsp_rdata``          out  32
``computing``          in   1            phase bits for ``STATUS`` and ``busy``
``draining``           in   1
``loaded``             in   1
``clearing``           in   1
``flag_overflow``      in   1            set ``OVERFLOW``
``flag_zero``          in   1            set ``ZERO_VECTOR``
``word_count``         out  9            ``WORD_COUNT``
``bond_k``             out  16 x 27      Booth codes of ``k`` by bond type
``bond_r0``            out  16 x 21      Booth codes of ``r0`` by bond type
``angle_kt``           out  16 x 27      Booth codes of ``kt`` by angle type
``topo_req``           out  1            topology table access, with
``topo_we``            out  1            ``topo_addr[7:0]``, ``topo_wdata[63:0]``
``topo_rdata``         in   64           read data one cycle after a read
``excl_req``           out  1            exclusion list access, with
``excl_we``            out  1            ``excl_addr[7:0]``, ``excl_wdata[63:0]``
``excl_rdata``         in   64           read data one cycle after a read
=====================  ===  ===========  ==========================================

Latency
~~~~~~~

At 400 MHz and 1 GHz an access to core state takes five wait states. A
synchronizer that resolves late adds one cycle of its clock, so a register
access or a table write takes five or six and a table read five to seven.
The unit testbench measures exactly these ranges with a synchronizer model
that takes a change one edge late at random.

=============================================  ====================================
step                                           edges
=============================================  ====================================
address phase to launch                        1 ``fab_clk``, more while not linked
launch to the end of ``core_req_valid``        4 ``core_clk``, 5 if late
``core_req_valid`` to ``ack_toggle``           the same edge, 1 more for a table read
``ack_toggle`` to ``fab_rsp_valid``            2 ``fab_clk``, 3 if late
``fab_rsp_valid`` to ``ahb_hreadyout`` high    1 ``fab_clk``, 2 for ERROR
=============================================  ====================================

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
