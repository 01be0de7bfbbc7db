.. ===========================================================================
.. bank_ir.rst : static IR drop of the bank partition
.. ===========================================================================

===============================
Run record: bank IR drop
===============================

1. The miss at bank run 13
==========================

Sign-off's ir check on bank run 13 (``signoff run signoff/hag_bank.toml``,
commit f621949) read 0.64% on VDD and 0.68% on VSS against the bank's 0.5%
share, with the grid fed over its 25 M6 pin shapes per rail::

    fail drop/VDD: 0.64371 % (at most 0.5), 4.51 mV at clkbuf_macro_9 (128.736, 66.69)
    fail drop/VSS: 0.68157 % (at most 0.5), 4.77 mV at clkbuf_macro_9 (128.736, 66.42)

The twenty lowest voltages in ``ir/VDD.voltage.csv`` are all in the top row
of the pin channels (y = 66.69 um), at the SRAM clock buffers
(``clkbuf_macro_*``, BUFx12f, two in each channel) and the fill beside them.
The average drop over the bank is 0.1 mV, so the loss is local.

2. Cause
========

Each pin channel is 6.05 um wide between the SRAM pairs, of which 3.83 um
hold rows. The core grid's M5 straps stop at the SRAM row, so a channel's
rails above it are fed only by the one or two M5 pairs that fall inside
the channel. In the channel of ``clkbuf_macro_9`` (x = 125.5 to 129.3 um) the
only VDD strap stands at 126.8 um, 1.9 um from the buffer, and
``ir/VDD.current.csv`` shows the buffer's row drawing its current through
that strap's single stack::

    M2,126.8190,66.6900,M3,126.8520,66.6900,8.860e-05
    M3,126.8520,66.6900,M4,126.8520,66.6900,8.860e-05
    M4,126.8520,66.6900,M5,126.8520,66.6900,8.860e-05

The stack's vias (three V2 cuts, two V3 and two V4 at 17.2, 17.2 and
11.8 ohm a cut) and the M1 and M2 rail to the buffer account for the
4.5 mV.

3. Fix
======

The bank grid (``flow/bank_pdn.tcl``) now copies each channel's first M5
pair, with its via stacks, twice into free tracks of the channel over the
upper half of the SRAM row, where the clock buffers stand. Each copy is
placed as far from the pairs already there as the channel allows. The
channels' lower half and mouth keep their single pairs.

A first attempt (bank run 14, commit bb2a48c) added two full-length M5 pairs
to each channel. Its global route overflowed 24 gcells, all at the channels'
mouths just below the SRAM row, where the read-data nets leave the channels::

    violation type: Vertical congestion
        comment: capacity:21 usage:22 overflow:1
        bbox = (79.8000, 34.2000) - (80.3700, 34.7700) on Layer -

4. Trials on bank run 13's database
===================================

Each trial rebuilt the grid on a copy of bank run 13's routed database (the
supply wires removed, the new ``bank_pdn.tcl`` run on it) and ran
``signoff run --only ir`` on it with a scratch configuration. The signal
wiring was left as it was, so these figures are estimates until a routed run
confirms them. The copies' global route was tried on bank run 14's placement.

The results are listed below.

===================================================  =========  =========  ==================
Grid                                                 VDD drop   VSS drop   Global route
===================================================  =========  =========  ==================
Bank run 13, one or two pairs per channel            0.64%      0.68%      no overflow
Two more full-length pairs per channel (run 14)      0.22%      0.34%      24 gcells overflow
Two copies over the upper half, first free tracks    0.47%      0.44%      no overflow
Two copies over the upper half, spread (run 15)      0.28%      0.24%      no overflow
===================================================  =========  =========  ==================

The routed figures of bank run 15 are in section 5.

5. Bank run 15
==============

Bank run 15 (``make bank-views FLOW_THREADS=6`` on commit 477a55a) was
routed with the strap copies, and its global route had no overflow. The whole sign-off
run (``signoff run signoff/hag_bank.toml -j 4``) passes the ir check::

    Worstcase IR drop: 1.98e-03 V
    Percentage drop  : 0.28 %        (VDD)
    Worstcase IR drop: 1.68e-03 V
    Percentage drop  : 0.24 %        (VSS)

The worst node is still a clock buffer in a channel's top row
(``clkbuf_macro_6``, 0.698016 V), so that is where any further margin
would come from. The same run misses setup by 0.39 ps on one endpoint of
the bypass loop, which is listed in ``signoff/pending`` and is not related
to the grid.

The figures before and after are listed below.

===========  ==============  ==============
Rail         Bank run 13     Bank run 15
===========  ==============  ==============
VDD          4.51 mV, 0.64%  1.98 mV, 0.28%
VSS          4.77 mV, 0.68%  1.68 mV, 0.24%
===========  ==============  ==============
