.. ===========================================================================
.. top_route.rst : clock tree and global route runs of the top
.. ===========================================================================

=============================
Run record: top clock tree
=============================

1. Partition clock pins (runs 9 and 10)
=======================================

The top's first clock run hung each bank's clock pin on a buffer fed from the
tree net with the nearest wanted switching time, weighing each micron from
the net's driver as two ps. Banks 1 and 3 then went to leaf nets that switch
at 252 and 256 ps against a wanted 109 ps::

    u_bank1  clk  buffer clkbuf_macro_1  on clknet_leaf_10_clk  arrives 251.6 target 108.7 ps, 24.3 um
    u_bank3  clk  buffer clkbuf_macro_3  on clknet_leaf_9_clk   arrives 256.4 target 108.7 ps, 12.3 um

With half a ps a micron for partition pins (top run 10) every bank's feed
switches within 23 ps of the wanted time::

    u_bank0  clk  buffer clkbuf_macro_0  on net2821      arrives 101.1 target 108.7 ps, 73.5 um
    u_bank1  clk  buffer clkbuf_macro_1  on clknet_0_clk arrives 131.7 target 108.7 ps, 91.4 um

2. Hold buffers and global route
================================

After the tree, top run 10 met hold at FF with 10,469 hold buffers (7,234
endpoints before repair), about as many as the first run's 10,877, so the
partition clocks were not their main cause. The worst endpoint before repair
was a bloom SRAM of bank 3, whose clock buffer is fed from a leaf that
switches 87 ps after the wanted time::

    0 |  0 |  0 |  0 | +0.0% | -84.638 | -35340.688 | u_bloom3.u_array0.u_array/waddr_in[3]

The first top global route, on the run before these changes, cycled through
congestion rounds for over 80 minutes without converging and was stopped.
The router disabled the clock nets' non-default rules around the
distributor's FIFO entries of banks 1 and 3 to relieve congestion. The strip
holds the top's 44,000 placed cells, the hold buffers and eight bloom SRAMs
in 48 um of height. The global route of top run 10 asks for at most 30
congestion rounds and fails on overflow, so that its congestion map can be
read. Its log still counts extra iterations to 100 and starts them again
after each set of disabled rules, so the setting did not bound the run,
which had not ended when this record was written.

Not done yet at the top: routing, GDS, the ECO stage, flat timing across
the hierarchy and the sign-off run.
