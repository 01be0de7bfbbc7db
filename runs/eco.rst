.. ===========================================================================
.. eco.rst : kit-update ECO of the bank, trial and first run
.. ===========================================================================

===================================
Run record: kit-update ECO of bank
===================================

Sections 1 to 4 record a trial on a copy of bank run 13's routed database,
with stand-ins for the kit-update copies. Section 5 records the first ECO
run on bank run 15, the bank's best routed database, with the project's own
kit-update copies and its sign-off run. Neither database is signed off.

The kit update bans every SLVT sequential cell, every full adder and every
majority cell, and raises wire capacitance per unit length by 10% on M2 and
M3 and by 5% on M4 and M5 (specification section 10). The ECO scripts
(``eco/hag_bank_eco.tcl`` with ``eco/eco_common.tcl``) were run through
``make eco-bank-round1`` of ``flow/eco.mk`` with 2 threads, the frozen input
pointed at the copy (``ECO_FROZEN_BANK``) and the output in a scratch folder
(``ECO_ROOT``).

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

The frozen database was timed on the stand-in rules twice: in the ECO
session (func SDC as read, and with the test pins free as the frozen flow's
ECO repairs them), and by ``signoff run signoff/hag_bank_eco.toml --only
timing,routing -j 2`` with the frozen copy named as the ECO result through
``-D``. Both read the same worst setup slack::

    before func SS setup wns     -14.3 tns      -74.8
    before free SS setup wns     -73.5 tns     -280.6
    FAIL  slack        35 of 36 items passed, 141 s
        fail setup/func/SS: -0.014283 ns (at least 0), c2_bypass$_SDFF_PN0_/QN to g_way[3].u_sum_sram.u_array/wdata_in[55]; 7 of 5704 endpoints miss, by 0.06797 ns in all

The same run passed routing (7 of 7 items, among them the check that the
database's layers, vias and cells are those of the configuration's
platform LEF), parasitics, electrical, corners, clocks, sdc, constrained and
exceptions. The table below compares it with bank run 13's sign-off on the
kit's rules. The ECO column stays empty because the trial did not reach a
routed result (section 3).

=============================  ====================  ====================  ==========
Figure                         Run 13, kit rules     Run 13, update rules  After ECO
=============================  ====================  ====================  ==========
Setup slack, func, SS          +3.2 ps               -14.3 ps (7 ends)     not reached
Setup slack, func, TT          +157.2 ps             +148.6 ps             not reached
Setup slack, func, FF          +237.4 ps             +230.3 ps             not reached
Hold slack, func, SS           +22.5 ps              +22.4 ps              not reached
Hold slack, func, FF           +5.2 ps               +5.8 ps               not reached
Slew and capacitance misses    0                     0                     not reached
Wire capacitance               20.25 pF              21.84 pF              not reached
Wire length M2                 22,107 um             22,107 um             not reached
Wire length M3                 44,606 um             44,606 um             not reached
Wire length M4                 36,106 um             36,106 um             not reached
Wire length M5                 11,137 um             11,137 um             not reached
=============================  ====================  ====================  ==========

The update adds 7.9% of wire capacitance and costs 17.5 ps of setup at SS.
Specification section 10 asks the frozen design for 40 ps of setup margin
at SS on the paths it names, and bank run 13 kept 3.2 ps. The worst path
runs from ``c2_bypass`` to an SRAM write-data pin.

3. Round 1
==========

Round 1 replaced the 108 majority cells, then repaired on the frozen
database's parasitics (the new nets on wire-load estimates). Figures from
its log::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
    [INFO RSZ-0051] Resized 48 instances: 23 up, 0 up match, 0 down, 25 VT
    [INFO RSZ-0043] Swapped pins on 4 instances.
    [INFO RSZ-0032] Inserted 1 hold buffers.

Setup repair ended at +7.9 ps on that estimate. The round's cell changes
are given in the table below. The 12 start cells that grew were moved by
detailed placement, and start cells that kept their width were locked, so
[frozen] placement would name those 12 besides the 108 replaced cells.

==========================  ======
Change                      Cells
==========================  ======
Removed (replaced)          108
Added (AO222x2)             108
Added (buffers)             8
Resized, larger             23
Resized, other flavor       25
Moved (new or grown)        128
==========================  ======

The incremental route of round 1 stopped in its third pass, on a pin that
no edit touched, in each of three runs: with the router's default access
points before and after same-width cells were locked, and with at least 5
access points a pin::

    [INFO DRT-0199]   Number of violations = 2375.
    [INFO DRT-0199]   Number of violations = 298.
    [ERROR DRT-1231] Pin c2_bloom\[7\]$_DFF_P_/D does not have access point

The router raises DRT-1231 when none of a pin's access points lies in a
worker's box although the pin does. The flop, its D net and its neighbours
are at the places of bank run 13, so the cause lies either in the frozen
database after fill or in the rerouted set, which the SRAM rule widens when
an edit touches an SRAM pin net. The round's count of rerouted nets was
lost with the error, since the report was not flushed before the route (it
is now). A fourth run, with at least 8
access points a pin, was stopped at the time limit before its third pass.
Each run took 35 to 45 minutes to reach the error at 2 threads.

4. Not reached or not checked
=============================

Round 2, fill, the final database, its extraction, the GDS and the ECO's
own checks (banned cells in the final netlist, SRAM positions and pins)
were not reached. No sign-off run was made on an ECO result, so the
[frozen] check and its list of replaced cells, DRC, LVS, equivalence, power
and drop of the ECO are not checked. The top's ECO and the bank's ECO views
were not run. The stand-in rules and banned list are not the project's kit
update, so the figures of section 2 must be taken again on its copies.

A next run should first route the frozen database incrementally with no
edit but the removed fill, which separates the two causes above.

The scripts changed after the trial in ways that leave the bank's steps
as run: the route's second attempt with more access points was taken out,
since it did not help at 5, and the top now applies the frozen flow's own
repair step of the top after its repair.

5. ECO of bank run 15
=====================

``make eco-bank FLOW_THREADS=6`` (commit c38c4c4) ran both rounds on bank
run 15's routed database with the copies of ``make kit-update`` and the 58
banned masters of ``make banned-list``. Every signal net was routed again
from the global route's guides, after the trial's DRT-1231 stops, and both
detailed routes ended with no violation. ``signoff run
signoff/hag_bank_eco.toml -j 3`` then ran every group.

The database held 108 MAJx2 cells (51 SLVT, 49 RVT, 8 LVT) and no SLVT
sequential cell or full adder. Each was rebuilt as an AO222x2 at its place
with the recipe that the truth-table check passes. The figures before and
after are listed below. "Before" is bank run 15 as frozen, timed on the
updated rules in the ECO's first session. "After" is sign-off on the ECO's
result.

==========================  ==================  ==================
Figure                      Before              After
==========================  ==================  ==================
Banned cells                108 MAJx2           0
Cells added                                     119
Cells removed                                   108
Cells resized                                   38
Setup at SS, func           -18.0 ps, TNS -57   -32.7 ps, 7 endpoints
Hold at FF, func            +3.7 ps             +5.4 ps
Hold at SS, func            +21.4 ps            +23.7 ps
Slew violations at SS       0                   0
Static IR drop (worst)      0.28%               0.28%
Wire length, M2 um          21,883              23,013
Wire length, M3 um          44,860              44,884
Wire length, M4 um          36,240              35,368
Wire length, M5 um          10,757              10,988
==========================  ==================  ==================

The "before" wire lengths are sign-off's on bank run 15. The second round
began at -8.4 ps in its own session and the reroute of every net left
-32.7 ps, so the round's repair does not survive the reroute. Sign-off's
lines::

    FAIL  frozen       5 of 6 items passed
        fail placement: 9 changes: _09853_ (was 103.356 28.62 R0, is 103.302 28.62 R0), ...
    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.032687 ns (at least 0), c2_read_select[1]$_SDFF_PN0_/QN to
             g_way[3].u_sum_sram.u_array/wdata_in[60]; 7 of 5704 endpoints miss

Bench, gate-level simulation, coverage, mutants, equivalence, LVS, DRC (36
of 120 windows), routing, crossings, clocks, electrical and ir pass. The
[frozen] check finds 9 cells moved that are not in its list of replaced
cells, start cells that grew in the repair and were moved by detailed
placement. The ECO's own SRAM check fails on 5 of the 12 SRAMs, whose
write-data pins now sit on nets of the repair's buffers::

    FAIL sram g_way\[3\].u_sum_sram.u_array 3 pins on other nets (wdata_in[28] ...
    FAIL check_sram_match: 5 of 12 SRAMs differ

The ECO must therefore keep its buffers off the SRAMs' pin nets, and its
repair must hold its slack through the reroute. The top's ECO, the bank's
ECO views and the ECO's hand-off half were not run.

