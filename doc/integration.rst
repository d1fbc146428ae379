BIU integration notes
=====================

``biu`` is delivered as one hard block in ASAP7, closed at 1.0 GHz on
``core_clk`` and 400 MHz on ``fab_clk``. It has one instance in every tile,
where it sits between the pair block, the tile's position and force streams,
the fabric's AHB-Lite bus and the halo ring. The function of each port is in
the `interface description <interface.rst>`__ and the plan behind the
figures here is in the `specification <specification.rst>`__.

Interfaces and budgets
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 40 8 10 10

   * - interface
     - edge
     - clock
     - ports
     - pins
     - input (ps)
     - output (ps)
   * - ``pos_``
     - north, over the west macro column
     - ``core_clk``
     - ``pos_valid``, ``pos_index[7:0]``, ``pos_data[63:0]``, ``pos_last`` in,
       ``pos_ready`` out
     - 75
     - 500
     - 500
   * - ``force_``
     - north, over the east macro column
     - ``core_clk``
     - ``force_valid``, ``force_index[7:0]``, ``force_data[63:0]``,
       ``force_last`` out, ``force_ready`` in
     - 75
     - 400
     - 400
   * - ``ahb_``
     - north, middle
     - ``fab_clk``
     - ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hready``,
       ``ahb_hwdata[31:0]`` in, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata[31:0]`` out
     - 99
     - 1,250
     - 1,250
   * - clocks and reset
     - north, middle
     - none
     - ``core_clk``, ``fab_clk``, ``core_rst_n``
     - 3
     - asynchronous
     - none
   * - ``pair_``
     - south
     - ``core_clk``
     - ``pair_valid``, ``pair_first[7:0]``, ``pair_second0[7:0]``,
       ``pair_second1[7:0]``, ``pair_force0[47:0]``, ``pair_force1[47:0]``,
       ``pair_mask[1:0]``, ``pair_last`` in, ``pair_ready`` out
     - 125
     - 450
     - 450
   * - ``scan_``
     - south
     - shift clocks
     - ``scan_en``, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - 33
     - 4,000 (shift), 500 (func)
     - 4,000 (shift), 500 (func)
   * - ``ring_in``
     - west, at the bank row, M6
     - ``core_clk``
     - ``ring_in[255:0]``
     - 256
     - 550
     - none
   * - ``ring_out``
     - east, at the bank row, M6
     - ``core_clk``
     - ``ring_out[255:0]``
     - 256
     - none
     - 550

An input budget is the time after the clock edge at which the input may
arrive at the pin. An output budget is the time that your logic takes after
the pin, so the block delivers that output by the period less the budget.
Both count from the mean clock arrival at the block's port registers, which is
the sign-off's convention. The insertion delay from the ``core_clk`` pin to
those registers is therefore outside the budgets. The Liberty views carry it
in their arcs, so time the tile with them. Run 12's models give the
insertion delay of ``core_clk`` as 297 to 451 ps at SS and 167 to 276 ps at
FF (their clock tree path arcs, from the earliest to the latest register).

The budgets above are the specification's for ``func`` mode. In ``shift``
mode every port is timed against the 10 ns tester clock, the ``scan_`` ports
with 4 ns outside the block on each side and the other ports with their
``func`` budgets. In ``func`` mode ``scan_en`` is held low, and
``scan_in`` and ``scan_out`` take the loosest core budget of 500 ps so that
they stay constrained.

Every ready and valid output comes straight from a flop, and every stream port
is on ``core_clk``. For two abutting tiles the ring budgets leave 100 ps for
the wires between them and the skew between their clocks, since ``ring_out``
is valid 450 ps after the edge and the next tile's ``ring_in`` may arrive at
550 ps. The AHB-Lite budgets give each side half of the 2.5 ns period.

Clocks
------

============  ======  ============  =========================================
clock         edge    func          shift
============  ======  ============  =========================================
``core_clk``  north   1.0 GHz       100 MHz, from the same tester clock as
                                    ``fab_clk``
``fab_clk``   north   400 MHz       100 MHz, from the same tester clock as
                                    ``core_clk``
============  ======  ============  =========================================

The block supports the frequencies in the table only, because its wait
states, minimum reset lengths and crossing are derived for them. In func mode
the two clocks are asynchronous, and you may derive them from unrelated
sources. The block is timed with 30 ps of setup and 8 ps of hold
uncertainty on ``core_clk`` and 75 ps and 8 ps on ``fab_clk``, so the jitter
of your clocks must fit in those figures. Only the configuration crossing and
the two reset synchronizers pass between the domains. In shift mode both
clocks must come from one tester clock, because the chains are timed with the
two clocks together.

Resets and start-up
-------------------

Both resets are synchronous inside the block, so both clocks must run while
either reset is held. ``core_rst_n`` is asynchronous at the pin and is
synchronized inside. ``ahb_hresetn`` is the AHB-Lite HRESETn and must be
released synchronously to ``fab_clk``. It is timed as an AHB-Lite input.

Each reset must be held for 16 ``core_clk`` cycles and 4 ``fab_clk`` cycles,
which is 16 ns at the nominal frequencies. You can release the two resets in
either order. A start-up runs as follows:

1. Hold ``core_rst_n`` and ``ahb_hresetn`` low for at least 16 ns with both
   clocks running.
2. Release ``ahb_hresetn`` on a ``fab_clk`` edge. The slave takes an address
   phase in the first cycle after the release.
3. Release ``core_rst_n``. The block then clears its four accumulator banks
   (64 ``core_clk`` cycles).
4. Read ``STATUS`` until ``CORE_RESET`` (bit 8) is zero. Until then an access
   to core state ends with ERROR.
5. Write the type constants, ``WORD_COUNT``, the topology table and the
   exclusion lists.
6. Start the first load on the ``pos_`` stream. ``pos_ready`` rises once the
   clear is done and ``CLEARING`` (bit 7) has fallen.

Either reset can also be applied alone at any time. A core reset abandons the
step in progress and leaves the fabric side serving ``STATUS``. A fabric reset
leaves a running step untouched. The specification lists what each does.

Reset or flush the pair source and the force consumer together with
``core_rst_n``. After a core reset the block takes the next beats into the
next step, and a drain in progress ends without ``force_last``.

Halo ring
---------

``ring_out`` is ``ring_in`` delayed by exactly two ``core_clk`` cycles. The
ring has no enable and no reset, so it moves data in every cycle, including
while either reset is held. For its first two cycles after power-up
``ring_out`` is unknown. In shift mode the ring flops are part of the scan
chains, so ``ring_out`` carries scan data and the ring contents are lost.

Both ring edges have their 256 pins on M6 at the height of the bank row. Bit n
of ``ring_in`` on the west edge and bit n of ``ring_out`` on the east edge are
at the same height, so the tiles of a row connect with straight M6 wires when
they abut.

Pins
----

The block is 148.392 x 222.48 um (run 12's die, 0 to 148.392 in x and 0 to
222.48 in y). Every signal pin is a small shape on the die edge, 0.024 x
0.084 um on M5 for the north and south pins and 0.128 x 0.032 um on M6 for
the ring. The positions below are run 12's, and the LEF view gives every
shape.

===========================  ======  =====  ====================================
pins                         edge    layer  position along the edge (um)
===========================  ======  =====  ====================================
``pos_``                     north   M5     x = 12.62 to 19.73
``ahb_``                     north   M5     x = 84.43 to 94.13
``core_clk``                 north   M5     x = 85.10
``fab_clk``                  north   M5     x = 87.12
``core_rst_n``               north   M5     x = 87.89
``force_``                   north   M5     x = 128.59 to 135.70
``pair_``                    south   M5     x = 10.13 to 39.89
``scan_``                    south   M5     x = 0.72 to 146.16
``ring_in``                  west    M6     y = 62.400 + 0.128 n for bit n
``ring_out``                 east    M6     y = 62.400 + 0.128 n for bit n
``VDD``, ``VSS``             none    M9     straps over the die, see Power
===========================  ======  =====  ====================================

The abstract blocks every routing layer from M1 to M9 over the whole outline,
so nothing of the tile may route over the block. Connect each pin at the die
edge on its own layer, and the supplies on M9 over their pins.

Views
-----

``make views`` writes the hand-off views of the final database (the routed
block after the post-route repair and the leakage recovery,
``biu_final.odb``) to ``build/flow/views``, and ``make check-views`` reads
them back against that database. ``make release`` does both, and ``make
signoff`` runs both as steps of its own. The views described here are run
12's.

==================  ==================  =======  ===========================================
file                corner              mode     how it is made
==================  ==================  =======  ===========================================
``biu.gds``         none                none     the final stage's stream of the database
``biu.lef``         none                none     ``write_abstract_lef`` with every used
                                                 layer blocked over the outline
``biu.v``           none                none     ``write_verilog`` of the stitched netlist,
                                                 without fillers and taps
``biu_func.sdc``    all three           func     the functional constraints read on the
                                                 database with its SPEF at all three
                                                 corners, then written out
``biu_shift.sdc``   all three           shift    the shift and scan-port constraints, read
                                                 and written the same way
``biu_ss.spef``     SS, 0.63 V, 100 C   both     the extraction of the routed wires
``biu_ff.spef``     FF, 0.77 V, 0 C     both     the same extraction
``biu_tt.spef``     TT, 0.70 V, 25 C    both     the same extraction
``biu_ss.lib``      SS, 0.63 V, 100 C   func     ``write_timing_model``, SS alone loaded
``biu_ff.lib``      FF, 0.77 V, 0 C     func     ``write_timing_model``, FF alone loaded
``biu_tt.lib``      TT, 0.70 V, 25 C    func     ``write_timing_model``, TT alone loaded
==================  ==================  =======  ===========================================

The folder also holds ``manifest.txt``, which repeats this table with the
database and commit that the views came from, and ``manifest.sha256`` with
the checksum of every file.

ASAP7 has one extraction rule set, so the three SPEF files hold the same
extraction. It was made by the post-route repair, and the leakage recovery
after it changes no wire, only the Vt flavor of cells of equal footprint.
Each SPEF is named for the corner whose model was written from it, so that
your flat runs read the parasitics of each corner from a file of that
corner.

The SDC views contain no procedure and no file of the project. Their port
delays refer to the register clock pin nearest the mean arrival at all three
corners, so they serve the netlist with its SPEF at any corner. Their driving
cell (``BUFx4_ASAP7_75t_R``) and their 4 fF output loads are the block's own
assumptions at the pins. Their port delays do not apply to the Liberty
models.

The models describe ``func`` mode only, and shift mode has its SDC view and
no model. Each Liberty model is written in a session that has loaded its
corner alone.
With several corners loaded, the model writer gives every model the slow
corner's clock to output times, which would hide hold misses in the tile.
The models are written from the functional constraints without their driving
cells, because the writer counts the clock pin's driver into every arc, and
without their 4 fF output loads, which the writer would keep in every clock
to output time beneath your own load. Every pin therefore sees an ideal edge
and no outside load, and you time your own drivers and loads with the model.
The writer also leaves out the on-chip variation derates (5% on cells and
wires, 10% on the macros) and the clock uncertainty, so you apply your own
derates and uncertainty as for any other cell.

Time the tile with propagated clocks. Each model carries the block's clock
insertion delay in the clock tree path arcs of ``core_clk`` and ``fab_clk``,
and with an ideal clock OpenSTA takes that delay out of every clock to output
time (420 ps at SS in run 12's model).

The setup and hold arcs are single values, one for a rising and one for a
falling pin. A clock to output arc is a table over the load and holds the late
arrival of its corner only. Check hold in the tile with ``biu_ff.lib``, and
allow for the early arrival, which in run 12 lies up to 17.0 ps before the
late one at FF and 36.6 ps at SS (both on a ``scan_out`` pin).

The capacitance of an output pin is the block's own wire and pins on that
port's net, mostly under 1 fF but up to 23.6 fF (``force_index[5]``), and the
tables count it as part of the load. With no load of yours they give the
block's own arrival. With a load they treat the port's wire as one lump at
the driver and miss its resistance in series with your load, so with 4 fF on
every output run 12's models give clock to output times up to 5.8 ps (SS) and
7.9 ps (FF) earlier than the block's own, both at ``force_index[0]``. The
models contain no power data, and the supplies are power pins (``pg_pin``)
with the corner's nominal voltage.

Checking the views
~~~~~~~~~~~~~~~~~~

``scripts/check_views.sh`` reads every view back and fails on any mismatch,
and on any view that is missing or that a tool cannot read:

* Every file matches its checksum in the manifest.
* The LEF, read into the final database in OpenROAD, has the die's size and
  exactly the database's pins, directions, uses, layers and shapes, and blocks
  M1 to M9 over the outline.
* The GDS, read in KLayout, holds the block ``biu`` on the die and a label for
  every pin on that pin's layer and shape.
* The netlist, linked in OpenROAD, has the database's ports, directions and
  cells. Each corner's SPEF annotates every net of it, and both SDC views
  read on it without a warning.
* Each Liberty model loads in OpenSTA with exactly the netlist's ports.
* At SS and FF, every setup, hold and clock to output figure of the model
  lies within 2 ps of the block's own timing on the netlist and SPEF of that
  corner, for a rising and a falling pin. The block is timed as the model
  writer times it, with no driving cells, derates, uncertainty or outside
  load. The block's setup figure is the data delay from the pin, less the
  capture clock's latency, plus the register's setup time, and its hold
  figure the reverse. The model's figures are read from its arcs in a netlist
  around it, with propagated clocks. A port that has a figure on one side
  only fails.

The model writer keeps figures to 0.01 fs and builds every arc from the
block's own timing at that corner, so the two should agree to rounding. In
run 12 no figure differs by more than 0.001 ps. A driver left on the clock
pin (about 25 ps) or another corner's figures (over 100 ps) lie far outside
the 2 ps.

On run 12's views the check passed all 9 steps in 26 minutes on 2 threads,
with sessions of at most 1.6 GB. Each corner of the block takes about 10
minutes, most of it in one path search for each port and edge. The script
now checks the three corners at once, 2 threads each, and on run 19's views
it passed all 9 steps in 919 s beside the recording signoff run, and on
the release views of run 20 in 670 s. The check
fails on a spoiled copy: ``scripts/check_views.sh --bad lef`` moves
``ring_in[0]`` to M4 and fails on the pin layers (8 s). ``--bad liberty``
changes the SS setup of a rising ``pos_data[0]`` to -100 ps. Its model step,
run alone on the block figures of the passing run, fails on the setup arcs
(model -100.00 ps, block -150.99 ps). The whole ``--bad liberty`` run, which
times the block again, was run on run 16's views. It passed the layout and
SS block steps and failed the SS model step on the same arc with the same
figures, so the script ended with 2 passed and 1 failed (1,006 s on 2
threads). The script that checks the corners at once did the same on run
19's views (1,003 s), and its ``--bad lef`` run failed on the pin layers
in 11 s.

``make views`` on run 12 was run in parts, which add up to about 16
minutes on 2 threads: the functional session (abstract, netlist and SDC) 5
minutes, the shift session 4, the GDS and SPEF copies under a minute, and the
three timing models 6 minutes together. The SDC sessions, with all three
corners loaded, took at most 4.1 GB, and a model session 2.0 GB.

Power
-----

The grid is a mesh on M8 and M9 over M7 to M5 straps and the M1 and M2 rails.
The block's supply pins are its M9 straps, seven for each supply, 1.6 um wide
and 21.6 um apart, running from y = 1.071 to 221.409 um (run 12):

=========  =====  ==========================================
pin        layer  straps at x (um, left edge, each 1.6 wide)
=========  =====  ==========================================
``VSS``    M9     2.28 + 21.6 k, k = 0 to 6
``VDD``    M9     5.48 + 21.6 k, k = 0 to 6
=========  =====  ==========================================

The M8 straps of the mesh run across them underneath at the same width and
pitch, but they are not pins, and the abstract blocks M8 like every other
layer. Run your M9 supply straps onto the block's M9 pins, along their
length, since the block has no M9 of its own elsewhere.

The block keeps its own static drop within 3% of the supply on each rail,
counted from those pins. The drops of the levels add, so your grid must
deliver the supply at the block's pins within what remains of the chip's
budget after that 3%. The block's power comes from the sign-off's power check
on the final netlist with the activity of the testbench's ``+test=workload``
run, at TT in func mode: 60.7 mW in run 16, against the first estimate of
40 mW, with each 256x64 macro counted at 2.0 mW and each 64x64 macro at
1.2 mW. The sign-off's static drop check passed on that power.

Scan
----

==============  ======  ========================================================
port            dir     hookup
==============  ======  ========================================================
``scan_en``     in      low in func mode, high to shift
``scan_in``     in      16 chain inputs
``scan_out``    out     16 chain outputs
==============  ======  ========================================================

The block has 16 chains whose lengths differ by at most one flop. Inside, the
block also drives the test enable of every clock gate from ``scan_en``, so you
connect nothing else for the gates. Hold ``scan_en`` low in func mode. The
fabric flops form one segment of one chain, with a lockup latch at each end.
The chain lengths come from the scan stage of the routed run.

In a capture cycle, pulse one clock domain at a time, or mask the core-side
capture flops of the configuration crossing, because the paths between the
domains are not timed.

What the views rest on
----------------------

* The nine SRAM macros (``fakeram_256x64`` and ``fakeregfile_64x64``) have a
  typical-only Liberty, which the block's sign-off times with a 10% derate at
  every corner. Every figure through a macro is therefore an estimate, in the
  sign-off as in the block's own timing. No port figure of run 12's models
  starts or ends at a macro (the view check notes 0 such ports at SS and FF),
  so the port arcs rest on the kit's cells alone, while the internal paths
  through the macros are estimates. The models leave out the 10% derate,
  like every other on-chip variation derate.
* The macros have no layout in the kit. In ``biu.gds`` they are empty cells,
  so the GDS shows their place and pins only through the block's wiring and
  cannot serve DRC or LVS inside a macro.
* The netlist has no supply connections, so it serves simulation and timing,
  not LVS.
* The views are run 16's final database, byte for byte run 14's, whose
  whole sign-off run (SIGNOFF PASS) met every setup, hold, slew and port
  skew check in both modes at every corner (setup +5.0 ps, hold +3.0 ps at
  the worst mode and corner). The hold margin at FF and the slew margin (319 ps against 320 at
  FF) are thin.
* The SPEF comes from the flow's extraction, and the sign-off extracts
  afresh. On the worst slew pin (``scan_en_buffer_2_45/A``) of run 12,
  whose database run 16 rebuilt byte for byte, both read
  319 ps at FF.

What is not verified
--------------------

* The macros' timing and power are estimates from typical-only models.
* The macros' function is simulated with the project's own models, not with
  a view from a memory compiler.
* No test patterns are generated and no fault coverage is measured. Capture
  cycles are not timed as a mode of their own. With ``scan_en`` low they
  follow the func paths, where the crossings between the domains are not
  timed.
* Only static IR drop is checked. Dynamic drop, current density and
  electromigration are not.
* ASAP7 has no antenna rules, so antennas are not checked.
* Crosstalk is not analysed.
* The step time is measured only for the workload that the specification
  defines.
