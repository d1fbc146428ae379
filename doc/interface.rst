BIU interface
=============

``biu`` has two clock domains. Everything except the AHB-Lite slave runs on
``core_clk`` at 1.0 GHz. The slave runs on ``fab_clk`` at 400 MHz, which is
asynchronous to ``core_clk``. In func mode the block supports these
frequencies only, and in shift mode both clocks run at 100 MHz. This page
gives what you see at every port and register, and the outcome wherever two
requests can meet on one address or resource.

Ports
-----

=====================  =====  =====  ===========  ==============================================
port                   dir    width  clock        function
=====================  =====  =====  ===========  ==============================================
``core_clk``           in     1                   core clock
``core_rst_n``         in     1      async        core reset, active low
``fab_clk``            in     1                   fabric clock
``ahb_hresetn``        in     1      fab_clk      fabric reset, active low, released on ``fab_clk``
``pos_valid``          in     1      core_clk     position transfer valid
``pos_index``          in     8      core_clk     particle index
``pos_data``           in     64     core_clk     x, y, z in bits 15:0, 31:16, 47:32; 63:48 ignored
``pos_last``           in     1      core_clk     last position of the step
``pos_ready``          out    1      core_clk     position transfer ready
``pair_valid``         in     1      core_clk     pair beat valid
``pair_first``         in     8      core_clk     first particle of both pairs
``pair_second0``       in     8      core_clk     second particle of pair 0
``pair_second1``       in     8      core_clk     second particle of pair 1
``pair_force0``        in     48     core_clk     force of pair 0 on ``pair_first``, x, y, z in 16-bit fields
``pair_force1``        in     48     core_clk     force of pair 1 on ``pair_first``
``pair_mask``          in     2      core_clk     bit n set when pair n is present
``pair_last``          in     1      core_clk     last beat of the step
``pair_ready``         out    1      core_clk     pair beat ready
``force_valid``        out    1      core_clk     force record valid
``force_index``        out    8      core_clk     particle index
``force_data``         out    64     core_clk     x, y, z in bits 20:0, 41:21, 62:42; bit 63 zero
``force_last``         out    1      core_clk     set on index 255
``force_ready``        in     1      core_clk     force record ready
``ring_in``            in     256    core_clk     halo ring input
``ring_out``           out    256    core_clk     halo ring output, ``ring_in`` two cycles later
``ahb_hsel``           in     1      fab_clk      AHB-Lite slave select
``ahb_haddr``          in     16     fab_clk      byte address
``ahb_htrans``         in     2      fab_clk      transfer type
``ahb_hwrite``         in     1      fab_clk      write
``ahb_hsize``          in     3      fab_clk      transfer size, only ``010`` is legal
``ahb_hburst``         in     3      fab_clk      ignored
``ahb_hprot``          in     4      fab_clk      ignored
``ahb_hmastlock``      in     1      fab_clk      ignored
``ahb_hready``         in     1      fab_clk      previous transfer complete
``ahb_hwdata``         in     32     fab_clk      write data
``ahb_hreadyout``      out    1      fab_clk      transfer done
``ahb_hresp``          out    1      fab_clk      ``1`` for ERROR
``ahb_hrdata``         out    32     fab_clk      read data
``scan_en``            in     1                   scan shift enable, ``0`` in functional mode
``scan_in``            in     16                  scan chain inputs
``scan_out``           out    16                  scan chain outputs
=====================  =====  =====  ===========  ==============================================

A stream transfer happens in a ``core_clk`` cycle in which valid and ready are
both high. Every ready and valid output comes straight from a flop.

Step
----

A step has three phases.

1. Load. Positions arrive in any order, one per cycle, and are written at
   ``pos_index``. A second transfer to the same index in one load overwrites
   the first. ``pos_ready`` falls in the cycle after a ``pos_last`` transfer
   and stays low until that step's compute has ended.
2. Compute. Compute starts in the later of the cycle after the ``pos_last``
   transfer and the cycle after the previous step's ``force_last`` transfer.
   The block walks topology words 0 to ``WORD_COUNT - 1`` and takes pair
   beats. ``pair_ready`` is high only during compute and until the beat with
   ``pair_last`` has been taken. Compute ends when the walk is done, the
   ``pair_last`` beat has been taken and every update has been added.
3. Drain. The block sends 256 force records in index order, ``force_last``
   on index 255, and clears each accumulator entry as it is read. The next
   load may overlap the drain. Once ``force_valid`` is high, it stays high
   and ``force_index``, ``force_data`` and ``force_last`` hold until the
   record is taken. While ``force_ready`` is high, a record leaves in every
   cycle from the first to ``force_last``, also after a stall.

A particle's force is the sum of every bonded and pair update to it in the
step, modulo ``2^21`` in each component, so the result does not depend on the
order in which updates reach the banks. A beat with ``pair_mask`` ``00`` makes
no update. An empty pair stream is one such beat with ``pair_last``.

Exclusion lists must be symmetric, because a pair is sent once and is
checked against its first particle's list only. A load that leaves out a
particle keeps that particle's position from the previous load.

The step time runs from the first cycle of compute to the first cycle with
``force_valid`` high. For the workload in the specification it is at most
576 cycles with one bonded lane, as built, and 448 with two.

Registers
---------

The slave takes 32-bit accesses (``ahb_hsize`` = ``010``) at word-aligned
addresses. Any other size, an unaligned address or an unmapped address ends
with an ERROR response and changes nothing, except that a table write also
empties the staging register (below). An ERROR response is two cycles long,
as AHB-Lite requires. IDLE and BUSY transfers get an OKAY response with no
wait state. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored.
The slave has one access outstanding at a time.

=============  ==============  ======  ==============================================
address        name            access  contents
=============  ==============  ======  ==============================================
``0x0000``     ``ID``          R       ``0x42495501``
``0x0004``     ``STATUS``      R/W1C   flags and phase, below
``0x0008``     ``WORD_COUNT``  R/W     bits 8:0, words walked per step (0 to 256)
``0x0100+4t``  ``BOND[t]``     R/W     bits 15:0 ``k``, bits 27:16 ``r0``, t = 0 to 15
``0x0200+4t``  ``ANGLE[t]``    R/W     bits 15:0 ``kt``, t = 0 to 15
``0x1000+8n``  ``TOPO[n]``     R/W     topology word n, low half, n = 0 to 255
``0x1004+8n``  ``TOPO[n]``     R/W     topology word n, high half
``0x2000+8n``  ``EXCL[n]``     R/W     exclusion entry n, low half, n = 0 to 255
``0x2004+8n``  ``EXCL[n]``     R/W     exclusion entry n, high half
=============  ==============  ======  ==============================================

Unused bits of ``STATUS``, ``WORD_COUNT``, ``BOND`` and ``ANGLE`` read as
zero and are ignored on writes. The reserved bits of a table entry are stored
and read back as written, and the block ignores them. An address between or
beyond the table entries is unmapped and leaves the staging register as it
is. A write to ``ID`` ends with ERROR. ``WORD_COUNT``, ``BOND`` and
``ANGLE`` reset to zero with the core domain. Table contents are not reset.

Accesses to core state (every register but ``ID``) go through the
clock-domain crossing and take wait states. At 400 MHz and 1 GHz you see the
following, where the larger figures occur when a synchronizer resolves late:

+----------------------------------------------------+-------------+
| access                                             | wait states |
+====================================================+=============+
| IDLE or BUSY, ``ID`` read, ``STATUS`` read during  | 0           |
| a core reset                                       |             |
+----------------------------------------------------+-------------+
| ERROR decided by the slave (address, ``ID``        | 1           |
| write, core reset, size or alignment of any        |             |
| access but a table write)                          |             |
+----------------------------------------------------+-------------+
| register access or table write, OKAY               | 5 or 6      |
+----------------------------------------------------+-------------+
| table read, OKAY                                   | 5 to 7      |
+----------------------------------------------------+-------------+
| table write of the wrong size or alignment, or     | 6 or 7      |
| access to core state ending with ERROR otherwise   |             |
+----------------------------------------------------+-------------+

``STATUS`` bits:

=====  ===============  ======  ===================================================
bit    name             access  meaning
=====  ===============  ======  ===================================================
0      ``OVERFLOW``     R/W1C   a used bonded difference component was outside
                                -2047 to 2047 and was saturated
1      ``ZERO_VECTOR``  R/W1C   a used bonded vector had zero length
4      ``COMPUTING``    R       a step computes
5      ``DRAINING``     R       force records are being sent
6      ``LOADED``       R       ``pos_last`` taken, compute not yet started
7      ``CLEARING``     R       the accumulators are being cleared after reset
8      ``CORE_RESET``   R       the core domain is in reset
=====  ===============  ======  ===================================================

A flag that is set in the same cycle as a write of one to its bit stays set.
A ``STATUS`` read that meets a flag being set may or may not show it, and the
next read does.

Rules for core state:

* An access to ``WORD_COUNT``, ``BOND``, ``ANGLE``, ``TOPO`` or ``EXCL`` ends
  with ERROR and changes nothing while a step is pending or computes (from
  the ``pos_last`` transfer until compute ends, which is exactly while a step
  holds ``pos_ready`` low) or while the core domain is in reset. The core half
  of the crossing judges and performs an access in one ``core_clk`` cycle, so
  an access is never split by a compute start.
* Until ``STATUS.CORE_RESET`` reads 0 after a core reset, the fabric treats
  the core domain as in reset.
* A table write that is waiting on the crossing when a core reset begins ends
  with ERROR. The entry then holds either its old or its new contents, so you
  must write it again.
* A write of more than 256 to ``WORD_COUNT`` ends with ERROR and changes
  nothing. The whole 32-bit value counts, so ``0x00001000`` is refused. A new
  ``WORD_COUNT`` applies from the next compute start.
* A table entry is written as its low half and then its high half. The low
  half is held in a staging register together with the entry's table and
  index. A high-half write commits both halves in one write only when the
  staging register is valid and holds the same table and index, and ends with
  ERROR otherwise. The staging register is emptied by a commit, by any table
  write that ends with ERROR (including one of the wrong size or alignment
  and one refused during a step), and by either reset. A read does not change
  it, and a second low-half write replaces it.
* A read of a table half reads the table itself.
* ``STATUS`` reads are always served. While the core domain is in reset, a
  ``STATUS`` read ends with OKAY and reads ``0x00000100``, and that includes a
  read that was waiting when the reset began. A ``STATUS`` write during core
  reset ends with ERROR.

Resets
------

``core_rst_n`` passes a two-flop synchronizer. ``pos_ready``, ``pair_ready``
and ``force_valid`` fall on the third rising edge of ``core_clk`` after
``core_rst_n`` falls, or on the fourth when the first stage resolves late,
and a step in progress is abandoned. A transfer up to and including that
edge belongs to the abandoned step. A position taken after ``core_rst_n``
falls may or may not be written to the position copies. After ``core_rst_n``
rises the block clears the four accumulator banks and raises ``pos_ready``
on the 67th rising edge of ``core_clk``, so the first position can be taken
on the 68th. Both are one edge later when the synchronizer resolves late.

``ahb_hresetn`` is the fabric domain's synchronous reset. From the first
``fab_clk`` edge at which it is low, ``ahb_hreadyout`` is high and
``ahb_hresp`` is OKAY. The slave takes the first address phase after
``ahb_hresetn`` rises.

A reset of either domain clears both halves of the configuration crossing
and the staging register. A fabric reset alone leaves the core domain, its
registers, the tables and any step in progress untouched. An access that it
interrupts ends without a response, and its write may or may not have taken
effect. A committing high-half write writes both halves or neither. A core
reset alone leaves the fabric domain running: an access waiting on the
crossing ends at once (a ``STATUS`` read with OKAY, anything else with
ERROR).

===============  ==================================================
reset            minimum low time
===============  ==================================================
``core_rst_n``   16 ``core_clk`` cycles and 4 ``fab_clk`` cycles
``ahb_hresetn``  4 ``fab_clk`` cycles and 16 ``core_clk`` cycles
===============  ==================================================

Within these times each domain's reset reaches the other one and is
answered, so the first access after ``ahb_hresetn`` rises has the usual wait
states. A shorter fabric reset still clears the crossing, but the first
access to core state after it can take up to five more wait states.
