.. ===========================================================================
.. placement.rst : placement runs of both levels
.. ===========================================================================

=============================
Run record: placement
=============================

1. Reset path into the banks (run A to run 1)
=============================================

The first top placement missed by 286 ps, all of it on paths from the core
reset. The worst path ran from the reset synchronizer through the reset tree
of the strip, which serves about 10,000 flops, across the channel into a bank
(about 600 ps to bank 0), through the bank's combinational gating of
``out_valid`` and ``row_ready`` with its ``rst_n`` (about 490 ps in the bank's
SS view), and back into the bloom read enables and the distributor's FIFO
pointers.

Both ends were in the RTL. The bank no longer gates ``row_ready`` and
``out_valid`` with its reset, because the top resets its side of those buses
at the same edge or earlier. Each bank now takes its reset from its own
register in the top, so the reset tree of the strip and the bank's tree each
get a full cycle. After the change the top met timing at placement.

======  ===============  ==============
Level   WNS before (ps)  WNS after (ps)
======  ===============  ==============
top     -286             0
bank    0                0
======  ===============  ==============

2. Scan enable at 1 GHz (runs 1 to 3)
=====================================

Run 1 timed ``scan_en`` with a four-cycle multicycle path in the function
mode. That path rests on the tester's protocol and cannot be proved from the
design, so run 2 removed it, and the top missed by 143 ps on ``scan_en`` into
the banks' ``scan_en`` pins::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
               117.3    3.1  509.3 ^ u_bank3/scan_en (hag_bank)
                     -603.4  366.6   library setup time
                            -142.8   slack (VIOLATED)

Function mode runs with scan disabled, so run 3 holds ``scan_en`` and
``test_mode`` low by case analysis in the function-mode SDC. Run 3 met timing, but
the held nets were left out of the electrical repair, and the bank's
``scan_en`` net reached a slew of 28 ns. Run 4 frees the test pins for
``repair_design`` alone and holds them again for timing repair. The bank then
has no slew, capacitance or fanout miss.

3. Worst paths of run 4
=======================

The bank's closest paths are the synchronized reset into the COUNT SRAMs'
enables (the wrapper holds the enables low in reset) at +1.0 ps, and the C2
loop from the bypass register through the SUM adder into the SUM SRAM's write
data at +107 ps. The top's closest paths run from the active level register
through the rehash at the FIFO heads into the registers that drive
``row_bloom`` (+4.0 ps), and from the reset synchronizer to
``s_axis_tready`` (+5.7 ps).

======  ===================================================  =========
Level   Path                                                 Slack ps
======  ===================================================  =========
bank    ``rst_n`` to ``g_way[3].u_count_sram.u_array``       1.0
bank    ``c2_bypass`` to ``g_way[3].u_sum_sram.u_array``     107.0
top     ``u_ctrl.level_active_q[1]`` to ``row_bloom_q[6]``   4.0
top     ``u_core_reset_sync.stage2_q`` to ``s_axis_tready``  5.7
======  ===================================================  =========

These figures rest on ideal clocks and on the SRAM's typical-only view with
10% derate, so they are estimates until the clock tree and extraction.

4. Open after run 4
===================

- The top has 33 slew misses of up to 17 ps over the 320 ps limit, on the
  buffers that drive the ``m_axis`` output ports across bank 0 and bank 1.
- A trial global route of the bank (outside the flow) had no overflow at
  22.6% usage. A trial global route of the top was still overflowing after
  25 minutes and was stopped, so the top's routability is not known.
- Hold was not repaired, and no clock tree was built.
- Scan flops are in place at both levels, but no chain is stitched.
- The bank's starting utilization is 32.4% against 53% (signoff/pending).
