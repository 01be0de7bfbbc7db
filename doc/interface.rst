.. ===========================================================================
.. interface.rst : ports, registers and observable behavior
.. ===========================================================================

==========================
Huqin-HAG interface
==========================

Huqin-HAG accepts rows of a 64-bit group key and a 64-bit value, keeps SUM
and COUNT per key in four hardened banks, and returns groups and spilled rows
on one output stream. This document states what is seen at the ports and
registers of the top ``huqin_hag`` and of the bank partition ``hag_bank``.
All numbers that a testbench needs are given here once.

1. Clocks and resets
====================

The table below lists the clock and reset ports of the top.

=============  ===  ======================================================
Port           Dir  Description
=============  ===  ======================================================
``clk``        in   Core clock, 1.0 GHz in function mode, 100 MHz in shift
``rst_n``      in   Core reset, active low, asserted asynchronously
``apb_clk``    in   APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``  in   APB reset, active low, asserted asynchronously
=============  ===  ======================================================

1.1 Minimum reset length
------------------------

``rst_n`` must stay low for at least 30 ns, so that the APB domain sees it
through its synchronizer, and for at least three ``clk`` rising edges, so
that the core's own reset synchronizer and reset registers act. ``apb_rst_n``
must stay low for at least 30 ns (three ``apb_clk`` periods). Both resets may
be asserted at any time, in any order, alone or together.

1.2 What each reset does
------------------------

The following table gives the outcome of each reset asserted alone.

==================================  ========================================  ==============================
Item                                ``rst_n`` alone                           ``apb_rst_n`` alone
==================================  ========================================  ==============================
Resident groups, spilled rows in    Lost. The initialization walk clears      Kept. The pass goes on.
flight, bloom filters               valid bits and bloom words after release
``s_axis_tready``                   Low while ``rst_n`` is low, falling       Not affected
                                    asynchronously with it
``m_axis_tvalid``                   Low while ``rst_n`` is low, falling       Not affected
                                    asynchronously with it. A beat that was
                                    offered and not taken is lost.
LEVEL (pending and active)          Cleared to 0                              Kept
PASS_COUNT, ROWS_IN, ROWS_SPILLED,  Cleared to 0                              Kept
GROUPS_OUT
CONTROL, STATUS.PASS_DONE,          Kept                                      Cleared to 0
STATUS.DROPPED
``apb_pready``                      Not affected                              Low while ``apb_rst_n`` is low
An APB access to a core register    Completes with ``apb_pslverr`` and        Dropped, and not completed
in flight or started during the     ``apb_prdata`` of 0, and sets             (the APB master is reset too).
reset                               STATUS.DROPPED, unless the core had       A LEVEL write that had reached
                                    already answered it                       the core still takes effect.
``irq``                             Follows STATUS and CONTROL                Low
==================================  ========================================  ==============================

No port accepts a transfer while the logic behind it is in reset. After
``rst_n`` is released, the engine runs the initialization walk and then raises
``s_axis_tready``. It rises no later than 140 ``clk`` cycles after the first
rising edge of ``clk`` at which ``rst_n`` is high. The first beat offered in
that cycle is accepted. A core-register access in flight when ``rst_n``
falls ends either normally or with ``apb_pslverr``, ``apb_prdata`` of 0 and
STATUS.DROPPED set. In the latter case a write may have reached the core,
whose reset then clears it. A pass that ends while ``apb_rst_n`` is low or
within three ``apb_clk`` cycles after its release, or less than two
``apb_clk`` cycles before ``rst_n`` falls, may leave STATUS.PASS_DONE clear.
An APB access may start in the first ``apb_clk`` cycle after ``apb_rst_n`` is
released. An access to a core register that
starts while the core is still in reset, or during its initialization walk,
completes with ``apb_pslverr`` only while ``rst_n`` is low, as seen through
the synchronizer (STATUS.CORE_RESET); once that bit is clear, the access is
answered normally.

2. Row input stream
===================

Rows arrive on an AXI4-Stream slave on ``clk``. Each beat carries up to four
rows.

=================  ===  =====  =================================================
Port               Dir  Width  Description
=================  ===  =====  =================================================
``s_axis_tdata``   in   512    Row slot ``r`` (0 to 3) in bits ``128r+127:128r``
``s_axis_tkeep``   in   64     Byte enables, 16 per row slot
``s_axis_tlast``   in   1      Last beat of a pass
``s_axis_tvalid``  in   1      Beat offered
``s_axis_tready``  out  1      Beat accepted when high with ``s_axis_tvalid``
=================  ===  =====  =================================================

Within a row slot, bits 63:0 are the key and bits 127:64 the value. A row is
present when the lowest keep bit of its slot, ``s_axis_tkeep[16r]``, is set.
The other keep bits are not read. Slots may be empty in any pattern.

``s_axis_tready`` is driven by a register, gated by the ``rst_n`` pin, and
falls within one ``clk`` period of an assertion of ``rst_n``. It is low during the
initialization walk, from the beat with ``s_axis_tlast`` until the pass has
ended (section 5), and while ``rst_n`` is low. It also falls when a bank
FIFO cannot take all rows of the next beat that go to it.

3. Output stream
================

Groups and spilled rows leave on one AXI4-Stream master on ``clk``.

=================  ===  =====  ============================================
Port               Dir  Width  Description
=================  ===  =====  ============================================
``m_axis_tdata``   out  512    Row slots or group records
``m_axis_tkeep``   out  64     Byte enables of the present slots or records
``m_axis_tuser``   out  20     Beat type, final marks, spill partitions
``m_axis_tlast``   out  1      Last beat of a pass
``m_axis_tvalid``  out  1      Beat offered
``m_axis_tready``  in   1      Beat taken when high with ``m_axis_tvalid``
=================  ===  =====  ============================================

The beat type is ``m_axis_tuser[0]``. The two beat formats are given below.

=================  ===============================  ==============================================
Field              Row beat (tuser[0] = 0)          Group beat (tuser[0] = 1)
=================  ===============================  ==============================================
Slot size          128 bits, 4 per beat             160 bits, 3 per beat, bits 511:480 zero
Slot ``s`` data    key ``128s+63:128s``,            key ``160s+63:160s``,
                   value ``128s+127:128s+64``       SUM ``160s+127:160s+64``,
                                                    COUNT ``160s+159:160s+128``
``m_axis_tkeep``   bytes ``16s`` to ``16s+15``      bytes ``20s`` to ``20s+19`` per present
                   per present slot                 record, bits 63:60 zero
``tuser[3:1]``     zero                             bit ``1+s``: record ``s`` is final
``tuser[19:4]``    bits ``4s+7:4s+4``: spill        zero
                   partition of slot ``s``
``m_axis_tlast``   zero                             set on the last beat of the pass
=================  ===============================  ==============================================

Present slots and records are packed from slot 0 upward with no gap. Unused
slots, records and ``tuser`` bits are zero. A row beat carries one to four
rows and a group beat zero to three records. Only the beat with
``m_axis_tlast`` may carry zero records.

A group record is partial when both bloom bits of its key (section 4.1) are
set in its bank's filter, and final otherwise. A group marked partial may or
may not have spilled rows, since the bloom filter can
give false positives but never false negatives. SUM wraps modulo 2^64 and
COUNT modulo 2^32.

The order of beats and of records is free, with two rules: spilled rows of
one bank leave in the order in which that bank received them, and every group
beat of a pass follows every row beat of that pass. The number of beats is
free, within the slot counts above. The egress does not wait to fill a beat.

While ``m_axis_tvalid`` is high and ``m_axis_tready`` is low, the beat holds
its value. While ``m_axis_tvalid`` is low the other output signals carry no
meaning. Back-pressure stops the input through the bank FIFOs. No row or
group is dropped, however long ``m_axis_tready`` stays low.

4. Hashing and aggregation
==========================

4.1 Hash fields
---------------

Each key is rotated left by ``13 * L`` bits, where ``L`` is the active
recursion level (0 to 3). The eight bytes of the rotated key, least
significant byte first, are then hashed twice with reflected CRCs:

======  ==========  ==============  ==============  =========
Hash    Polynomial  Reflected form  Initial value   Final XOR
======  ==========  ==============  ==============  =========
``h1``  CRC-32C     ``0x82F63B78``  ``SEED[L]``     all ones
``h2``  CRC-32      ``0xEDB88320``  ``0xFFFFFFFF``  all ones
======  ==========  ==============  ==============  =========

The seeds are ``SEED[0..3]`` = ``0xFFFFFFFF``, ``0x9E3779B9``,
``0x7F4A7C15`` and ``0xF39CC060``. At level 0, ``h1`` is the standard
CRC-32C of the eight bytes and ``h2`` the standard CRC-32. ``SEED[L]`` is
loaded as is into the shift-right register of the reflected form. The fields
are taken as follows.

=============  ===============  ===========================================
Field          Bits             Use
=============  ===============  ===========================================
bank           ``h1[1:0]``      bank that owns the key
bucket         ``h1[8:2]``      bucket within the bank
partition      ``h1[12:9]``     spill partition
bloom index 0  ``h2[12:0]``     word ``[12:6]``, bit ``[5:0]`` of array 0
bloom index 1  ``h2[25:13]``    word ``[25:19]``, bit ``[18:13]`` of array 1
=============  ===============  ===========================================

4.2 Order within a bank
-----------------------

Each bank takes its rows in arrival order: by beat, then by slot within the
beat. The outcome of every row is therefore fixed by the input, whatever the
stalls. Rows of different banks are independent.

4.3 Outcome of a row
--------------------

Each bank has 128 buckets of ``W`` ways (``W`` = 4). A row with key ``K``,
bucket ``b`` and partition ``p`` is handled as follows, in order:

1. Hit: a valid way of bucket ``b`` holds ``K``. Its SUM gains the value and
   its COUNT gains one, whether or not ``p`` is frozen.
2. Spill: ``p`` is frozen in this bank. The row leaves as a spilled row, and
   its two bloom bits are set in this bank's bloom filter.
3. Allocate: bucket ``b`` has a free way. The lowest free way takes ``K``,
   SUM = value, COUNT = 1, and the occupancy of ``p`` rises by one.
4. Freeze: bucket ``b`` is full. Partition ``p`` of this bank freezes, and
   the row spills as in case 2.

Frozen bits and occupancy counts are per bank. Consecutive rows of one key
never stall a bank, which takes one row per ``clk`` cycle.

4.4 Throughput
--------------

With ``m_axis_tready`` high, the engine accepts four rows per cycle when the
four keys of every beat go to four different banks ("spread evenly"), and one
row per cycle when all rows go to one bank. Each bank FIFO holds eight rows.
With uniformly random keys the accepted rate is about 3.47 rows per cycle,
reported as a bench figure and not bound.

5. Passes
=========

A pass is the run of beats up to and including the accepted beat with
``s_axis_tlast``. That beat may be empty. The engine states, as read in the
ENGINE register, are given below.

=====  ====  =================================================================
State  Code  Description
=====  ====  =================================================================
INIT   0     Initialization walk after ``rst_n``: 128 cycles
RUN    1     Rows accepted
DRAIN  2     tlast beat accepted, ``s_axis_tready`` low, rows still in flight
FLUSH  3     Banks stream out their groups, bloom filters are probed
CLEAR  4     Bloom arrays cleared (128 cycles), frozen bits and counts cleared
=====  ====  =================================================================

DRAIN ends when the ingress, the hash stage, every bank FIFO, every bank and
every bloom write stage are empty. Every spilled row of the pass has then set
its bloom bits. During FLUSH each bank scans its buckets in order and sends
each valid way as a group, clearing the valid bits behind it. After the last
group beat, which carries ``m_axis_tlast``, has been taken, CLEAR zeroes the bloom arrays and
the frozen bits and occupancy counts of every bank. The pending level then
becomes active, PASS_COUNT rises by one, STATUS.PASS_DONE is set, and the
engine returns to RUN. Each pass is flushed exactly once, after its last row.
A pass with no resident group ends with one group beat that has no record and
carries ``m_axis_tlast``.

6. APB registers
================

The APB slave runs on ``apb_clk``. Addresses are byte addresses of 32-bit
registers. Writes apply byte lanes whose ``apb_pstrb`` bit is set. Registers
held in the APB domain answer with no wait state, but for one wait state on
an access that starts in the first ``apb_clk`` cycle after ``apb_rst_n`` is
released. Registers held in the core domain are reached through a request
and acknowledge handshake and answer after four or five wait states with
``clk`` at 1.0 GHz. An address outside the table answers with
``apb_pslverr`` and ``apb_prdata`` of 0, and a write to it has no effect. A
write to a read-only register is ignored without error.

The register map is given below.

================  ============  ======  ====================================================
Address           Name          Domain  Fields
================  ============  ======  ====================================================
``0x000``         ID            APB     RO ``0x48414701``
``0x004``         CONTROL       APB     RW ``[0]`` IRQ_ENABLE
``0x008``         STATUS        APB     ``[0]`` PASS_DONE (W1C), ``[1]`` DROPPED (W1C),
                                        ``[2]`` CORE_RESET (RO)
``0x010``         LEVEL         core    W ``[1:0]`` pending level. R ``[1:0]`` pending,
                                        ``[9:8]`` active
``0x014``         ENGINE        core    RO ``[2:0]`` state code (section 5)
``0x018``         PASS_COUNT    core    RO passes ended since ``rst_n``
``0x01C``         ROWS_IN       core    RO rows accepted since ``rst_n``
``0x020``         ROWS_SPILLED  core    RO rows spilled since ``rst_n``
``0x024``         GROUPS_OUT    core    RO group records sent since ``rst_n``
``0x040+4b``      FROZEN        core    RO ``[15:0]`` frozen bits of bank ``b`` (0 to 3)
``0x100+64b+4p``  OCCUPANCY     core    RO ``[9:0]`` resident groups of partition ``p``
                                        in bank ``b``
================  ============  ======  ====================================================

Bits outside the listed fields read as 0, and writes to them are ignored.
Counters are 32 bits wide and wrap. ROWS_SPILLED and GROUPS_OUT count rows
and records as they are taken on ``m_axis``. ``irq`` is high while STATUS.PASS_DONE
and CONTROL.IRQ_ENABLE are both set, and is driven by a register on
``apb_clk``. STATUS.CORE_RESET is ``rst_n`` as seen through the APB
synchronizer.

6.1 Level changes
-----------------

A LEVEL write updates the pending level in the core. The active level changes
only at the end of a pass, in CLEAR, so every row of a pass is hashed at one
level. A write that completes in DRAIN or FLUSH, or in RUN after its first
four ``apb_clk`` cycles, applies to the next pass. A write that completes
during CLEAR, or in the first four ``apb_clk`` cycles of the RUN that
follows, applies either to the pass that begins when CLEAR ends or to the
pass after it, and LEVEL shows which. Writes to LEVEL while a
pass runs are allowed and never disturb it.

6.2 Requests that meet
----------------------

The table below gives the outcome where requests meet on one address or
resource.

============================================  =======================================================
Case                                          Outcome
============================================  =======================================================
Rows of one key in consecutive cycles         Each adds exactly once. No stall.
Two rows of one beat for one bank             Taken in slot order, one per cycle
A miss allocates while the next row hits the  The next row sees the new group and hits it
same bucket with the same key
A row freezes its partition                   Later misses of that partition in that bank spill,
                                              including the very next row
Two spilled keys set bits in one bloom word   Both bits are set
Flush against traffic                         Cannot meet: rows stop at tlast, and FLUSH starts only
                                              when every spilled row has set its bloom bits
LEVEL write against traffic                   Section 6.1
APB access to a core register during          ``apb_pslverr``, ``apb_prdata`` 0, STATUS.DROPPED set
``rst_n``                                     (section 1.2)
Two APB accesses                              APB serializes them. A core access holds ``apb_pready``
                                              low until the core answers.
OCCUPANCY read while the count changes        The count at one cycle during the access
A pass ends in the cycle of a STATUS write    PASS_DONE is set. The event wins over the clear.
that clears PASS_DONE
============================================  =======================================================

7. APB port
===========

The APB slave follows AMBA APB4 on ``apb_clk``.

===============  ===  =====  =================================================
Port             Dir  Width  Description
===============  ===  =====  =================================================
``apb_paddr``    in   12     Byte address, bits 1:0 ignored
``apb_psel``     in   1      Select
``apb_penable``  in   1      Access phase
``apb_pwrite``   in   1      Write when high
``apb_pwdata``   in   32     Write data
``apb_pstrb``    in   4      Byte lane strobes of a write
``apb_prdata``   out  32     Read data, valid in the cycle with ``apb_pready``
``apb_pready``   out  1      Access ends, low while ``apb_rst_n`` is low
``apb_pslverr``  out  1      Error, valid in the cycle with ``apb_pready``
===============  ===  =====  =================================================

8. Bank partition ports
=======================

``hag_bank`` runs on ``clk`` alone. Its ``rst_n`` is the top's synchronized
core reset and is used as a synchronous reset. The table lists every port.

=================  ===  =====  ====================================================
Port               Dir  Width  Description
=================  ===  =====  ====================================================
``clk``            in   1      Core clock
``rst_n``          in   1      Synchronized core reset, active low
``scan_en``        in   1      Scan shift enable, also the clock-gate test enable
``scan_in``        in   4      Scan chain inputs
``scan_out``       out  4      Scan chain outputs, low until chains are stitched
``row_valid``      in   1      Row offered
``row_ready``      out  1      Row taken when high with ``row_valid``
``row_key``        in   64     Key
``row_value``      in   64     Value
``row_bucket``     in   7      Bucket field
``row_part``       in   4      Partition field
``row_bloom``      in   26     Bloom indexes, index 1 in bits 25:13
``out_valid``      out  1      Spilled row or group offered
``out_ready``      in   1      Taken when high with ``out_valid``
``out_group``      out  1      1 for a group, 0 for a spilled row
``out_key``        out  64     Key
``out_sum``        out  64     SUM of a group, value of a spilled row
``out_count``      out  32     COUNT of a group, 0 for a spilled row
``out_part``       out  4      Partition of a spilled row, 0 for a group
``out_bloom``      out  26     Bloom indexes of the row or of the stored group
``ctl_flush``      in   1      One-cycle pulse that starts the flush scan
``ctl_occ_part``   in   4      Partition whose occupancy ``sts_occ_count`` shows
``sts_busy``       out  1      Initializing, flushing, or a row or output in flight
``sts_frozen``     out  16     Frozen bit of each partition
``sts_occ_count``  out  10     Occupancy of ``ctl_occ_part`` at the previous edge
=================  ===  =====  ====================================================

``row_ready`` and ``out_valid`` are driven by registers. ``row_ready`` is low
from the first edge at which ``rst_n`` is low, during the initialization walk
and during the flush scan. The top resets its side of ``row_*`` and ``out_*``
at the same edge as the bank or one cycle earlier, so a transfer at a reset
edge is dropped on both sides. ``sts_busy`` is high from reset until the walk ends,
from the cycle after a row is taken until that row's outcome has left
``out_*`` or been written, and from the cycle after ``ctl_flush`` until the
last group has left ``out_*``. When the flush scan ends, the frozen bits and
occupancy counts clear. ``ctl_flush`` is only pulsed while ``sts_busy`` is
low.

9. Scan and test ports
======================

=============  ===  =====  ==========================================================
Port           Dir  Width  Description
=============  ===  =====  ==========================================================
``scan_en``    in   1      Shift enable, also the clock-gate test enable
``test_mode``  in   1      Bypasses the reset synchronizers
``scan_in``    in   20     Chains 0 to 15: bank ``b`` owns chains ``4b`` to ``4b+3``.
                           Chains 16 to 18: top core logic. Chain 19: APB logic.
``scan_out``   out  20     Chain outputs, low until chains are stitched
``irq``        out  1      Interrupt, ``apb_clk`` domain
=============  ===  =====  ==========================================================

In function mode ``scan_en`` and ``test_mode`` are low.
