BIU specification
=================

BARCHAN-BIU (module ``biu``) is the bonded-chain interaction unit of a tile in
the dissipative particle dynamics chip. The chip simulates polymers and lipid
membranes on 64 tiles, and each tile owns a home box of 256 particles and one
instance of this block. In every step the block walks a topology table and
computes harmonic bond-stretch and cosine bending forces. It also takes the
nonbonded pair forces that the adjacent pair block sends, drops the excluded
pairs, and adds both kinds of force per particle. The sums leave as a stream
of force records. The chip's 256-bit halo ring, which moves particle records
between neighbouring tiles, passes through the block in exactly two cycles.

The block is one flat level of 90,007 standard cells at synthesis and nine
SRAM macros in ASAP7. What you see at the ports and registers is defined in
the `interface description <interface.rst>`__. The units, their internal
interfaces and the exact arithmetic are fixed in the `microarchitecture
description <microarchitecture.rst>`__, and the `integration notes
<integration.rst>`__ give the port budgets and the views that are handed over.

Targets
-------

===========================  ===================================================
target                       value
===========================  ===================================================
core clock ``core_clk``      1.0 GHz at SS (0.63 V, 100 C) with 5% OCV, hold
                             also at FF, uncertainty 30 ps setup and 8 ps hold
fabric clock ``fab_clk``     400 MHz, asynchronous to ``core_clk``, uncertainty
                             75 ps setup and 8 ps hold
scan shift                   100 MHz, 16 balanced chains, clock gating throughout
step time                    at most 448 cycles for the defined workload
                             (576 with one bonded lane)
size                         about 50,000 cells (an estimate, which the
                             planned size below replaces) and nine macros
outline                      1.5 times as tall as wide, 54% utilization after
                             the scan swap, 2 um macro halos
routing                      signals on M2 to M7, supply mesh on M8 and M9
static IR drop               at most 3% on each rail
Vt mix                       SLVT at most 25% of cells, RVT at least 35%, LVT
                             free
===========================  ===================================================

The locked limits in ``signoff/biu.limits.toml`` hold the figures that the
sign-off measures. No target is relaxed.

Step protocol
-------------

A step has three phases. The port-level rules, including the cycle in which
each ready falls, are in the interface description.

1. Load. You send the positions of the step on the ``pos_`` stream in any
   order, one per cycle, and mark the last one with ``pos_last``. Each
   position is written to all three position copies.
2. Compute. Compute starts once the load is complete and the previous step's
   last force record has been taken. The block walks topology words 0 to
   ``WORD_COUNT - 1`` and takes pair beats until the beat with ``pair_last``.
   Compute ends when the walk is done, the last beat has been taken and every
   update has reached its accumulator bank.
3. Drain. The block sends 256 force records in index order and clears each
   accumulator entry as it reads it.

The next load can overlap the drain. ``pos_ready`` stays low from the
``pos_last`` transfer until that step's compute has ended, so the positions of
a loaded step are never overwritten while it waits for the drain. The step
time runs from the first cycle of compute to the first cycle with
``force_valid`` high.

You configure the block over AHB-Lite before the first step: the type
constants, ``WORD_COUNT``, the topology table and the exclusion lists. An
access to ``WORD_COUNT``, the type constants or the tables while a step is
pending or computes ends with ERROR and changes nothing, so a step always
runs with one configuration. The exclusion lists
must be symmetric, because each pair is sent once and is checked only against
the list of its first particle. If particle p lists q, q must list p.

Units and rates
---------------

==========================  ======================  ==========================================
unit                        module                  rate
==========================  ======================  ==========================================
step control                ``biu_step_ctrl``       phase of the step
position intake             ``biu_pos_intake``      one position a cycle into three copies
topology streamer           ``biu_topo_streamer``   one word a cycle, with its three positions
bonded lane (one)           ``biu_bond_lane``       one word every two cycles, up to three
                                                    updates
pair intake                 ``biu_pair_intake``     one beat a cycle, up to three updates
scatter crossbar            ``biu_scatter_xbar``    six slots in, one update a bank a cycle out
accumulator bank (four)     ``biu_acc_bank``        one read-add-write a cycle
force drain                 ``biu_force_drain``     one record a cycle
halo ring                   ``biu_halo_ring``       256 bits a cycle, two stages
AHB-Lite slave              ``biu_ahb_slave``       one outstanding access
configuration crossing      ``biu_config_cdc``      one access at a time
configuration               ``biu_config``          registers and table ports
==========================  ======================  ==========================================

``BONDED_LANES`` sets the number of lanes. Two lanes take words alternately,
so together they match the streamer's word a cycle. The plan was two, and one
is accepted if trial synthesis runs over, in which case the step limit
becomes 576 cycles. There are never more than two, because the three position
copies deliver the three positions of one word per cycle.

Particle p lives in accumulator bank ``p[1:0]`` at entry ``p[7:2]``. The
crossbar adds updates to the same particle before they are queued, which is
exact because accumulation is modular. An update reaches its bank entry within
five cycles of leaving the crossbar when there is no contention, and the
banks' forwarding depth rests on that bound.

Planned size
------------

The block is built with one lane (``BONDED_LANES = 1``). Its planned size is
90,007 cells at synthesis (the size check on run 05's netlist, and the
netlist of runs 08 to 13), with 11,888 um2 of cells before the scan swap.
The estimate of 50,000 cells was low because it did not foresee that each
lane holds about twenty shared multipliers (12 to 21 bits, Booth partial
products and a carry-save tree) with their pipeline registers. Trial synthesis (run 01) gave 207,609 cells with two
lanes and 127,037 with one, synthesized with every submodule kept. Run 03
kept only the units as modules and flattened everything below them, which let
the multipliers simplify on constant and shared inputs, and gave 90,016 cells
on an RTL just before the freeze.

One lane comes nearest to the estimate, and the requirements accept it when
trial synthesis runs over. The lane takes a word every two cycles, so the
step limit is 576 cycles, and the testbench's workload run measures 547 (at
commit ``0390f93``). The trial figures and the choice are in the record `Run
01: trial synthesis and the number of bonded lanes
<../runs/r01_trial_synthesis.rst>`__.

The cells of each unit at synthesis are counted below on the synthesized
netlist of runs 08 to 13 (byte for byte the same in runs 08, 11 and 13), with
the area from the cells' LEF sizes.

==========================  ==========  ==========
unit                        cells       um2
==========================  ==========  ==========
bonded lane                 42,322      5,539
scatter crossbar            22,678      2,874
accumulator banks (four)    10,416      1,329
configuration               5,365       705
pair intake                 4,332       715
force drain                 1,732       262
halo ring                   1,024       172
topology streamer           794         118
configuration crossing      613         86
AHB-Lite slave              403         49
position intake             142         22
step control                25          3
top level and wrappers      161         14
total                       90,007      11,888
==========================  ==========  ==========

The scan swap, the clock tree, the hold buffers and the post-route repair add
to this. Run 12's final database holds 96,774 standard cells with 13,920 um2,
as its cell report counts them (fillers, decaps and taps left out).

Clocks
------

============  ===========  ===========  =====================================================
clock         func         shift        drives
============  ===========  ===========  =====================================================
``core_clk``  1.0 GHz      100 MHz      every core unit, the nine macros, the halo ring and
                                        the core half of the configuration crossing
``fab_clk``   400 MHz      100 MHz      the AHB-Lite slave and the fabric half of the
                                        crossing
============  ===========  ===========  =====================================================

In func mode the clocks are asynchronous. Only three things pass between
them: the configuration crossing (request and acknowledge toggles through
two-flop synchronizers, with the data held stable) and the two resets, each
through its own synchronizer. In shift mode both clocks come from one tester
clock and are timed together.

Resets
------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. Both clocks must therefore run while a reset is held.

================  ============  =========================================================
reset             active        use
================  ============  =========================================================
``core_rst_n``    low           asynchronous at the pin, passes a two-flop synchronizer,
                                then resets the core domain synchronously
``ahb_hresetn``   low           AHB-Lite HRESETn, released on ``fab_clk``, used directly
                                as the fabric domain's synchronous reset
================  ============  =========================================================

Each reset also reaches the other domain through a synchronizer, where it
clears that domain's half of the configuration crossing. Every clock-gate
enable is ORed with its domain's reset, so the reset reaches flops behind a
gate that was closed.

Minimum length
~~~~~~~~~~~~~~

A reset must be held low for both figures in its row.

================  ===================  ===================
reset             ``core_clk`` cycles  ``fab_clk`` cycles
================  ===================  ===================
``core_rst_n``    16                   4
``ahb_hresetn``   16                   4
================  ===================  ===================

In its own domain ``ahb_hresetn`` acts on the next ``fab_clk`` edge, and
``core_rst_n`` acts once it has passed its synchronizer and the clock gates'
latches, on the third ``core_clk`` edge after it falls or on the fourth when
the synchronizer resolves late (interface description, Resets). In the other
domain a reset passes a synchronizer of up to three cycles and clears that
half of the crossing on the next edge, four cycles in all. The figures in the table keep a
margin over these counts. At the nominal frequencies the core figure binds for
both resets, so you hold each one at least 16 ns.

One domain alone
~~~~~~~~~~~~~~~~

=============================  ============================================  ============================================
item                           ``core_rst_n`` alone                          ``ahb_hresetn`` alone
=============================  ============================================  ============================================
step in progress               abandoned                                     runs on untouched
``WORD_COUNT``, ``BOND``,      reset to zero                                 kept
``ANGLE``, status flags
topology table, exclusion      kept                                          kept
lists
position copies                kept as last written, including positions     kept
                               of an abandoned load
accumulators                   cleared after release (64 cycles)             kept
``pos_``, ``pair_``,           ``pos_ready``, ``pair_ready`` and             unaffected
``force_`` ports               ``force_valid`` low, ``pos_ready`` rises
                               after the clear
``ahb_`` port                  served by the fabric side (below)             ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY
configuration crossing         toggles and control state of both halves      toggles and control state of both halves
                               cleared, holding registers kept               cleared, holding registers kept
staging register               emptied                                       emptied
halo ring                      passes data (no reset)                        passes data
=============================  ============================================  ============================================

No port accepts a transfer while the logic behind it is in reset. During a
core reset the fabric side answers by itself: an access to core state ends
with ERROR, and a ``STATUS`` read ends with OKAY and reads ``0x00000100``,
including a read that was waiting on the crossing when the reset began. The
holding registers of the crossing are never reset. They change only after the
other half is known to have cleared, so a reset of one domain never changes
data that the other domain is sampling. After ``core_rst_n`` rises, wait until
``STATUS`` no longer shows ``CORE_RESET`` before you configure the block. The
first load waits for ``pos_ready``, which rises once the accumulators are
clear.

Modes
-----

=========  ===========  ======================================  =========================================
mode       ``scan_en``  clocks                                  timed
=========  ===========  ======================================  =========================================
``func``   0            1.0 GHz and 400 MHz, asynchronous       setup at SS, hold at SS and FF, port
                                                                budgets
``shift``  1            both 100 MHz from one tester clock      setup and hold of the chains, lockup
                                                                latches at the changes of domain
=========  ===========  ======================================  =========================================

Numerics
--------

The microarchitecture description gives every operation with its widths and
rounding points, and the reference model follows it bit for bit. The formats
are:

===============================  =================================================
quantity                         format
===============================  =================================================
position component               16-bit two's complement, LSB 1/1024 of the
                                 cutoff radius
bonded difference component      12-bit, saturated to -2047 to 2047
squared length                   24-bit unsigned
inverse square root              16-bit ``r`` and exponent ``e``, with
                                 ``s = r * 2^-(15+e)``
unit vector component, cosine    Q1.14, clamped to -1 to 1
pair force component             16-bit two's complement
bonded update, accumulator       21-bit two's complement, modular, in the LSB of
                                 the pair forces
bond constants                   ``k`` 16-bit and ``r0`` 12-bit unsigned (``r0``
                                 in the position LSB)
angle constant                   ``kt`` 16-bit unsigned
===============================  =================================================

The bond force is ``F_i = k (r0 s - 1) d`` with ``d = x_i - x_j`` and
``s = 1/|d|``, so no square root is needed. The bending energy is
``U = kt (1 - cos p)``, with p the angle between the successive bonds
``x_j - x_i`` and ``x_k - x_j``, so a straight chain has the least energy.

Saturation and flags. A difference component outside -2047 to 2047 is
saturated and sets ``OVERFLOW``, but only for a vector that an enabled term
uses. A used vector of zero length (a word that names one particle twice, or two beads at
one quantized position) has ``s = 0``, so every term that uses it is zero, and
sets ``ZERO_VECTOR``. Both flags are sticky and cleared by writing one, and a
flag set in the same cycle as its clear stays set.

Rounding. Every product is rounded half away from zero at the width that the
model states. Accumulators and updates wrap modulo ``2^21``, so the forces are
bit-exact in any order in which the updates reach the banks.

Inverse square root. ``rsqrt`` is a piecewise-linear table over the normalized
mantissa of the squared length, in 48 segments (the top six mantissa bits, 16
to 63), each with a 16-bit offset and an 11-bit slope. ``scripts/gen_rsqrt.py``
generates the constants into both ``rtl/biu_rsqrt_table.sv`` and
``model/rsqrt_table.py``, so the RTL and the model use the same table. Change
the table only through the script.

Type constants. The 16 bond types (``k``, ``r0``) and 16 angle types (``kt``)
are recoded to radix-4 Booth digits when they are written, in the scheme of
section 3.2 and table 1 of [Heubi]_. A 16-bit constant becomes nine digits and
``r0`` seven, each stored in three bits. The lanes' constant multipliers form
their partial products straight from the stored digits and need no Booth
encoder. A read of a type register decodes the digits back to binary.

Addressing. The streamer reads the topology table strictly in address order,
the sequential access of section 3.1 of [Heubi]_. Its address stays a binary
count, because the macro decodes a binary address. The shift-register
addressing of section 3.1.1 is used in the flop-based queues, whose rows are
selected directly.

Memories
--------

==========================  =======================  ================  ====================  =================================
instance                    macro                    size (um)         ports                 contents
==========================  =======================  ================  ====================  =================================
``u_pos_copy_a``, ``_b``,   ``fakeram_256x64``       16.72 x 42.0      single port           positions, read for ``i``, ``j``
``_c``                                                                                       and ``k``
``u_topo_table``            ``fakeram_256x64``       16.72 x 42.0      single port           topology words
``u_excl_list``             ``fakeram_256x64``       16.72 x 42.0      single port           six partners and valid bits per
                                                                                             particle
``u_acc_bank0`` to ``3``    ``fakeregfile_64x64``    8.36 x 28.0       one read, one write   three 21-bit components per entry
==========================  =======================  ================  ====================  =================================

Each port has one owner at a time. The intake writes the position copies only
during a load and the streamer reads them only during compute. The
configuration reaches the topology table and the exclusion lists only while no
step computes. The drain and the updates use the banks' ports in different
phases.

The project simulates both macros with its own models in ``sim/``. The shipped
``fakeram_256x64`` model stores the OR of the new and the old word and drives
X on a cycle without ``ce_in``, so a position moving from ``0x0200`` to
``0x01FF`` would read back as ``0x03FF``. The shipped ``fakeregfile_64x64``
model does not have the ports of its LEF. The project's models write plainly
and return the old word on a read during a write to the same address. No unit
relies on a macro holding its output, because read data is captured in flops.

The macros have typical-only Liberty (218 ps clock to output, 50 ps setup and
hold). Every figure through a macro is therefore an estimate, timed with a 10%
derate, and is marked so below.

Step time
---------

A step of 256 words and 512 pair forces makes 768 bonded updates (three per
word) and 768 pair updates (three per beat), 1,536 in all. Four banks take one
update each per cycle, so the updates need 384 cycles. The 448-cycle limit
leaves 64 cycles for the pipeline fill, the tail after the last update and
imbalance between the banks. With one lane the walk alone takes 512 cycles,
and the same 64 cycles give the 576-cycle limit. Adding updates to the same
particle before the queues is the designed margin on top of this. On a chain,
consecutive words share two particles, which removes about two of every three
bonded updates.

The defined workload is the one that the testbench's workload run applies and
that the step limit refers to:

=======================  ===========================================================
item                     value
=======================  ===========================================================
``WORD_COUNT``           256
word n                   ``i = n``, ``j = n + 1``, ``k = n + 2`` (mod 256), ``bond_a``,
                         ``bond_b`` and ``angle`` set, any types
exclusion list of p      p - 2, p - 1, p + 1 and p + 2 (mod 256)
beat b, b = 0 to 255     ``pair_first = b``, ``pair_second0`` drawn from bank
                         ``(b + 1) mod 4`` and ``pair_second1`` from bank
                         ``(b + 2) mod 4``, never within two of ``b`` along the
                         chain and never a repeated pair, ``pair_mask = 11``,
                         ``pair_last`` on b = 255
rates                    ``pair_valid`` high in every cycle of compute until
                         ``pair_last`` is taken, ``force_ready`` always high
positions, forces        any values, because they do not change the timing
=======================  ===========================================================

No pair of the workload is excluded, so all 512 pair forces are applied. The
three particles of each word and of each beat lie in three different banks,
and every bank receives the same number of updates over any four words or four
beats. The testbench's workload run prints ``FIGURE step_cycles N`` with the
longest step that it saw.

A topology of words that share no particle with the word before, with every
particle in one bank, makes that bank take 768 bonded updates and its 192
pair updates of the workload, so the step takes about 960 cycles plus the
fill. If the pair stream also lands in that bank, the step takes about 1,536
cycles. Nothing is lost in either case, because a full queue stalls the
bonded path or holds ``pair_ready`` low, and the results stay exact. Only
the time grows.

The cycle-level model ``model/biu_cycle.py`` sizes the crossbar queues. Its
step times for these cases, with the margin left against the limit, are
listed in the table below.

.. list-table:: Step time from ``python3 model/biu_cycle.py --lane-latency 17``
   :header-rows: 1

   * - case
     - lanes
     - limit
     - modelled step time
     - margin
   * - defined workload
     - 2
     - 448
     - 292
     - 156
   * - defined workload
     - 1
     - 576
     - 547
     - 29
   * - chain words, random second particles
     - 2
     - 448
     - 334
     - 114
   * - a chain with every particle in bank 0, workload pairs
     - 2
     - none
     - 473
     - not applicable
   * - every update in one bank
     - 2
     - none
     - 1,300
     - not applicable

Window combining cuts the workload's bank writes from 1,536 to 1,026. The
lane latency of 17 cycles is that of the RTL, and the testbench's workload run
measures the same 292 and 547 cycles. The block is built with one lane, so its step limit is 576 cycles.

Timing budget
-------------

At the slow corner an SDFHx1 takes about 80 ps from clock to Q and needs
42 ps of setup, and a full adder takes about 75 ps. After the uncertainty and
5% OCV a flop-to-flop stage has about 790 ps of logic, about ten full-adder
delays. The OCV of the clock paths assumes about 140 ps of tree that the
launching and capturing flops do not share.

=================================  ===============  ==================  ==================
item (ps, SS)                      flop to flop     macro to flop       flop to macro
=================================  ===============  ==================  ==================
period                             1,000            1,000               1,000
uncertainty                        30               30                  30
clock to output                    80               218 (estimate)      80
setup                              42               42                  55 (estimate)
data-path derate                   44               54 (estimate)       43
clock-path derate                  14               14                  14
logic                              about 790        about 640           about 780
                                                    (estimate)          (estimate)
=================================  ===============  ==================  ==================

The macro figures carry the 10% derate of a typical-only model, and the macro
setup of 50 ps becomes 55 ps. A general 16 x 16 multiplier needs two stages:
the partial products and their compression, then the carry-propagate add. The
lanes' constant multipliers start from stored Booth digits and fit the same
two stages. RTL stages are cut to these budgets before the first placement.

Hold. The macro inputs need about 55 ps of hold at every corner (estimate),
which is about five delay cells per pin. The driven inputs are 74 on each
256x64 macro (``ce_in``, ``we_in``, eight address and 64 data bits) and 78 on
each 64x64 macro (two enables, two six-bit addresses and 64 data bits, with
the mask tied high), at most 682 in all. Five BUFx2 cells (0.073 um2 each) per
pin come to about 250 um2, about 1.2% of the core. On one 256x64 macro they
fill a strip about 0.7 um wide along its 42 um pin edge, outside the halo.

Floorplan
---------

Outline and area
~~~~~~~~~~~~~~~~

Utilization is standard cells and macros over the core area, measured on the
netlist after the scan-flop swap. An SDFHx1 (0.3645 um2) is 0.073 um2 larger
than the DFFHQNx1 (0.2916 um2) that synthesis uses, so every 1,000 flops add
about 0.34 points of utilization at this size.

====================================================  ==========
item                                                  um2
====================================================  ==========
standard cells after the scan swap (first estimate)   7,100
five 256x64 macros, 16.72 x 42.0 each                 3,511
four 64x64 macros, 8.36 x 28.0 each                   936
cells and macros                                      11,548
core at 54%                                           21,385
====================================================  ==========

At 1.5 times as tall as wide this is a core of about 119 x 179 um. The first
synthesis replaced the cell estimate (see Planned size), and with its cells
after the scan swap the core is 146.2 x 220.3 um (run 03). Hold padding and
clock-tree buffers come on top of the 54%.

Bands and macros
~~~~~~~~~~~~~~~~

South is at y = 0.

=====================================  ===================================================================
band                                   contents
=====================================  ===================================================================
north, above about y = 92              ``u_pos_copy_a`` over ``u_pos_copy_b`` flush with the west edge,
                                       ``u_pos_copy_c`` over ``u_topo_table`` flush with the east edge,
                                       the streamer, the lanes and the AHB-Lite slave between them
middle, about y = 45 to 92             crossbar queues, with the four banks in a row below them in two
                                       facing pairs
south, below about y = 45              ``u_excl_list`` in the south-west corner, the pair intake and the
                                       drain's read logic
=====================================  ===================================================================

Every macro stands upright with its pins on one vertical edge facing the
logic, inside a 2 um halo. The LEF puts the pins on the west edge, so a macro
whose pins face east (the west column, ``u_excl_list`` and the west bank of
each pair) is placed mirrored (MY) and one whose pins face west is placed R0.
Two stacked 42 um macros with a 2 um gap take 86 um, which sets the height of
the north band. After the first placement the density map is read, and the bank
row or the lanes' region moves if one band is much fuller than the other.

Pins
~~~~

=========  ===========================================  ===================================
edge       pins                                         place
=========  ===========================================  ===================================
north      ``pos_``                                     over the west macro column
north      ``ahb_``, ``core_clk``, ``fab_clk``,         middle
           ``core_rst_n``
north      ``force_``                                   over the east macro column
west       ``ring_in``                                  at the bank row's height, on M6
east       ``ring_out``                                 at the bank row's height, on M6
south      ``pair_``, ``scan_``                         along the edge
=========  ===========================================  ===================================

The halo ring crosses the block at the bank row's height, where the crossbar
meets the banks. Its 256 wires run straight on M6 over the banks, which block
only M1 to M4. A 28 um bank row holds about 437 M6 tracks at 64 nm pitch, so
the ring takes about 60% of them. Stage 1 lies beside the west pins and stage
2 beside the east pins. The crossbar's slot buses take M4 and the rest of M6
above the banks. Bit n of ``ring_in`` and of ``ring_out`` sit at the same
height, so abutting tiles connect with straight wires.

Signals route on M2 to M7. M1 carries the cell pins, M1 and M2 carry the
rails, and M8 and M9 carry the supply mesh.

Clocking
--------

The ``core_clk`` tree starts at the north pin and runs a trunk to the centre
of the core, where it splits into branches for gated and free-running flops.
Each clock gate is placed at the middle of the flops that it clocks, so the
tree below it is local and sized for its fanout. The tree builder's own
balance works from its delay model, so the tree is then balanced by measured
arrival in two steps. After the tree is built, each gated branch and each
leaf of the free-running flops is brought to a common target at SS by delay
buffers in front of it, by a stronger or weaker gate or leaf buffer, or by
taking its clock one level higher in the tree. After a first global route,
the same is done for every leaf buffer, timed on the routes, because the
placement estimate of straight M5 wires missed the far south-west of release
1.0's tree by about 60 ps. A flop that hangs above the other leaves of its
tree gets a leaf buffer of its own first.

================================  =======================================
clock tree target                 limit, on the routed recovered database
================================  =======================================
skew over every flop and latch    60 ps at SS and at FF
clock pin of ``core_clk``
macro clock pins                  within 40 ps of the flops' mean
clock pin slew at TT              60 ps
port registers                    within 50 ps of their own mean
================================  =======================================

A macro clock pin loads like about 56 flop clock pins (25 fF), so each
macro clock pin gets its own leaf driver, balanced to the flops' insertion
delay by moving its input up the tree when it is late and by delay buffers
when it is early. On a shared leaf a bank's two clock pins would slow that
leaf enough to break hold on its other flops at FF.

The port budgets count from the mean clock arrival at the registers, so the
port registers are placed near their pins and their clock arrival is kept near
the mean. These are the two ring stages, the ``force_`` output register
beside the north pins and the ready flops of each stream.

The ``fab_clk`` tree is small. It serves the AHB-Lite slave and the fabric half
of the crossing, which sit in the north band next to the ``ahb_`` pins.

Power
-----

The grid has M1 and M2 rails, M5 straps that also reach the macros' M4 supply
pins, and a mesh on M8 and M9, where the block's ``VDD`` and ``VSS`` pins
are. The via arrays down to the banks are sized for their current.

=======================================  ===============================
item                                     value
=======================================  ===============================
five 256x64 macros at 2.0 mW             10.0 mW
four 64x64 macros at 1.2 mW              4.8 mW
whole block, first estimate              40 mW, about 1.9 W/mm2
supply current at 0.7 V (TT)             about 57 mA
static drop on each rail                 at most 3%, 21 mV at 0.7 V
=======================================  ===============================

The macro figures are fixed values, added to the cell power that the
workload run's activity gives. The drop is static only.

Scan and test
-------------

Every flop is swapped for an SDFH scan flop after the floorplan and stitched
by location after global placement into 16 chains, whose lengths differ by at
most one flop. The fabric flops form one segment of one chain, with a DLLx1
lockup latch where the chain enters the segment and another where it leaves,
so the chain shifts across the change of domain. Every clock gate is an ICG
with ``scan_en`` on its test enable, so every flop shifts while ``scan_en`` is
high. The platform marks the SDF and ICG cells as not to be used, and the
project's stages allow them.

The project's own scripts flush every chain in a shift simulation and run a
four-state Icarus simulation in which no control output is unknown after
reset.

Vt plan
-------

The mix is counted over all standard cells except taps, fillers and decaps:
SLVT at most 25%, RVT at least 35% and LVT free. Flops and clock buffers are
RVT. Closure may use LVT and SLVT where a path needs them, and the bonded
multiplier trees are where SLVT is expected at the slow corner.

After timing closes, a scripted recovery stage swaps flavors on the routed
database. The footprints are equal, so the layout does not move. Every setup
and hold slack stays non-negative in both modes at SS and FF. TT leakage is
recorded for the closed and the recovered database. The sign-off
configuration judges the recovered database, with the locked limits and a
``[frozen]`` table against the closed one (every cell, place, pin, wire and
via unchanged, only the flavors differing), and the block is done when it
signs off with the mix met.

References
----------

.. [Heubi] A. Heubi, M. Ansorge and F. Pellandini, *Architecture VLSI faible
   consommation pour le traitement numérique du signal* (low-power VLSI
   architecture for digital signal processing), Institut de Microtechnique,
   Université de Neuchâtel.
