Run 01: trial synthesis and the number of bonded lanes
======================================================

The first synthesis of the full design (ORFS synthesis at the WC corner,
``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``,
hierarchical, RVT first) gave 207,609 cells with two bonded lanes, about four
times the planned 50,000. The lanes alone take 159,082 cells, because each one
holds about twenty 12- to 21-bit multipliers (Booth partial products and a
carry-save tree) with their pipeline registers and a 16-word output FIFO.

Cells per unit, ``synth_stat.txt`` of each run:

======================  ===========  ==========  ===================  ===================
unit                    two lanes    one lane    one lane, FA map     two lanes, FA map
======================  ===========  ==========  ===================  ===================
bonded lanes            159,082      79,308      50,812               101,564
``u_scatter_xbar``      23,353       22,700      26,175               24,459
``u_bank0..3``          10,564       10,416      9,016                9,016
``u_config``            5,253        5,247       4,539                4,524
``u_pair_intake``       4,302        4,332       4,525                4,550
``u_force_drain``       1,732        1,732       1,904                1,904
``u_halo_ring``         1,024        1,024       1,024                1,024
other units and glue    2,299        2,278       2,278                2,306
total cells             207,609      127,037     100,273              149,347
area (um2, macros in)   29,483       20,004      16,810               22,709
======================  ===========  ==========  ===================  ===================

The FA-map columns set ``ADDER_MAP_FILE`` to the platform's full-adder map.
It saves a fifth of the cells, but it also turns every carry-propagate adder
into a ripple chain of ``FAx1`` cells, which cannot meet 1.0 GHz at SS in the
multipliers' second stages. It was not taken.

Decision
--------

``BONDED_LANES`` is set to 1. One lane comes nearest to the estimate of 50,000
cells (127,037 against 207,609), and the requirements accept one lane when
trial synthesis runs over, with a step limit of 576 cycles. The workload run
then measures 547 cycles (``signoff run --only design,bench``, bench passes).
The locked goal ``bench_step_cycles`` of 448 cycles states the two-lane limit,
so it stays open on the pending list with this reason.

The size check allows 1.5 times the locked 100,000 cells. One lane passes it
with room for the tree, hold and repair buffers, while two lanes would not.

Not checked here: timing. The first placement of the one-lane netlist is the
next run.
