.. ===========================================================================
.. eco.rst : kit-update ECO trial on bank run 13
.. ===========================================================================

==========================================
Run record: kit-update ECO trial on bank
==========================================

**This is a trial on a copy of bank run 13's routed database. It is not the
signed-off database, and no figure below is a sign-off figure of the ECO.**

The kit update bans every SLVT sequential cell, every full adder and every
majority cell, and raises wire capacitance per unit length by 10% on M2 and
M3 and by 5% on M4 and M5 (specification section 10). The ECO scripts
(``eco/hag_bank_eco.tcl`` with ``eco/eco_common.tcl``) were run through
``make eco-bank-round1`` and the following targets of ``flow/eco.mk`` with
2 threads, the frozen input pointed at the copy (``ECO_FROZEN_BANK``) and
the output in a scratch folder (``ECO_ROOT``).

The kit-update copies and the banned-cell checks were not yet in the
repository, so scratch stand-ins took their place. The stand-in rules scale
the coupling and fringe columns of every M2 and M3 table of the kit's
extraction rules by 1.10 and of every M4 and M5 table by 1.05. The stand-in
technology LEF is an unchanged copy of the kit's, which states no wire
capacitance. The stand-in banned list holds the 33 cells of the SLVT
sequential Liberty and FAx1, MAJIxp5, MAJx2 and MAJx3 at each flavor (45
cells). Figures from the project's own kit-update script may differ.

1. Banned cells in bank run 13
==============================

The frozen bank holds no SLVT sequential cell (its 2,376 scan flops are
LVT and its 12 clock gates RVT) and no full adder. Its banned cells are
majority cells of the adders, listed in the table below.

=====================  =========
Cell                   Instances
=====================  =========
MAJx2_ASAP7_75t_L      8
MAJx2_ASAP7_75t_R      49
MAJx2_ASAP7_75t_SL     51
=====================  =========

Each MAJx2 is rebuilt as one AO222x2 of the same flavor, with its inputs
paired (A B, A C, B C). The recipes for FAx1 (XNOR2x2 and XOR2x2 for the
inverted sum SN, AO222x2 and INVx2 for the inverted carry CON), MAJIxp5 and
MAJx3 were checked but not used. Each recipe is compared in the ECO session,
before any edit, with the banned cell by an exhaustive truth table of their
Liberty functions at every flavor::

    truth tables of FAx1, MAJIxp5, MAJx2, MAJx3 at every flavor: exact

The same check stops the ECO on a recipe with a plain sum in place of SN
(``make eco-check-case``, test case ``tests/cases/eco_wrong_full_adder.tcl``)::

    eco: FAx1_ASAP7_75t_L row 0 output SN differs from its replacement

2. Timing of the frozen bank on the updated rules
=================================================

The frozen database extracted with the stand-in rules and timed in the ECO
session reads 17.5 ps of setup worse at SS than bank run 13's sign-off on
the kit's rules. The ECO session times the func SDC as read (func) and with
the test pins free (free), as the frozen flow's ECO does::

    before func SS setup wns     -14.3 tns      -74.8
    before func FF hold  wns       4.9 tns        0.0
    before free SS setup wns     -73.5 tns     -280.6

3. Round 1
==========

After the 108 replacements, repair_design found 5 slew misses and put in 7
buffers. Setup repair resized 48 cells (23 larger, 25 of another flavor)
and swapped pins on 4, and hold repair added one buffer. Detailed placement
moved 128 cells by at most 6.6 um: the 108 new AO222x2, the 8 new buffers
and the 12 start cells that grew. Start cells that kept their width were
locked.

The incremental route of round 1 stopped in its third pass with DRT-1231 on
a pin that no edit touched, first with the router's default access points
and again after the cells that grew were left in place::

    [INFO DRT-0199]   Number of violations = 2391.
    [INFO DRT-0199]   Number of violations = 261.
    [ERROR DRT-1231] Pin c2_bloom\[7\]$_DFF_P_/D does not have access point

The router raises it when none of a pin's access points lies in a worker's
box although the pin does, so the ECO's route now asks for at least 5
access points a pin, and 8 on a second attempt.
