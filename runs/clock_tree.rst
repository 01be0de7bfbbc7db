.. ===========================================================================
.. clock_tree.rst : clock tree and SRAM clock runs of the bank
.. ===========================================================================

=============================
Run record: bank clock tree
=============================

1. SRAM clock pins (runs 5a to 5d)
==================================

The tree builder puts the twelve SRAMs of a bank on a macro tree of their
own, clocked well ahead of the registers. The clock stage therefore takes
their ``rclk`` and ``wclk`` pins off the builder and hangs them on the
register tree afterwards. The first three ways of doing that failed.

Run 5a hung each pin on the leaf net whose arrival was nearest the mean
register arrival. Every leaf arrived about 50 ps early, so the choice fell on
arrival alone and the pins went to far leaves. Run 5b put all 24 pins on two
leaf nets, whose buffers then drove 300 fF each::

     865.91 network latency g_way[2].u_sum_sram.u_array/rclk
     ...
    wns max -258.64
    worst slack min -432.86

Run 5c gave each group of SRAM clock pins within 20 um a buffer of its own
(BUFx8). A group held three SRAMs, 154 fF, and the buffer took 138 ps with a
260 ps slew::

     6  154.0  259.9  138.1  403.1 ^ clkbuf_macro_2/Y (BUFx8_ASAP7_75t_L)
              206.7   35.7  438.9 ^ g_way[3].u_key_sram.u_array/rclk

The late SRAM clock cost 42 ps of setup on the read path, and hold repair at
FF put 3,912 buffers into the pin channels, where global routing then
overflowed (542 gcells, all in the SRAM row).

Run 5d gives every SRAM one BUFx12f for its two pins (50 fF), fed from the
tree net that switches 70 ps ahead of the mean register arrival (30 ps for
the buffer, 40 ps of lead). The SRAM's 50 ps input hold is then mostly
covered by the lead, and the read path into the key compare gains the same
40 ps. The global-route layer adjustments were lowered at the same time to
0.30 on M2, 0.25 on M3 and 0.20 above.

=====  ==================  ================  =========  ============  ========
Run    SRAM rclk at SS     WNS at CTS (ps)   Hold (ps)  Hold buffers  Overflow
=====  ==================  ================  =========  ============  ========
5a     455 ps              -98               -13.6      about 4,600   n/m
5b     866 ps              -259              -433       136           n/m
5c     439 ps              -42               +9.9       3,912         542
5d     186 to 358 ps       0                 +10.6      2,722         0
=====  ==================  ================  =========  ============  ========

Run 5d routed with no router violation after 58 iterations and reached GDS.
The mean register latency of the bank is 257 ps at SS with placement
parasitics (``reports/clock_latency.txt``), which the top reads to time the
buffer that feeds each bank's clock pin.
