.. ===========================================================================
.. eco.rst : kit-update ECO of the bank, trial and runs
.. ===========================================================================

===================================
Run record: kit-update ECO of bank
===================================

Sections 1 to 4 record a trial on a copy of bank run 13's routed database,
with stand-ins for the kit-update copies. Section 5 records the first ECO
run on bank run 15, with the project's own kit-update copies and its
sign-off run. Section 6 records the ECO of bank run 16, whose sign-off
leaves only the die-area goal open, as for the frozen bank.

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


6. ECO of bank run 16
=====================

The ECO scripts changed after section 5 (commit 4a03fa6, and 9b6a386 for
round 2):

* Every start cell is set LOCKED around detailed placement and PLACED
  again after it, so that only the replacements and new buffers move.
* Setup is repaired by flavor swaps alone (``repair_timing -sequence
  vt_swap`` with ``-sizing_area_limit 1.0``), so that no start cell grows.
* Every net on an SRAM pin is set dont_touch during repair, so that each
  SRAM pin keeps its frozen net.
* Round 2 judges setup in function mode only, and reroutes only the nets
  whose pins changed or moved. With the test pins freed, its session timed
  shift paths at the core clock (-67 ps), which no mode does, and its
  needless reroute stopped with DRT-1231 on a pin that no edit had touched.
* The ECO reads the SPEF before it times, as the routed ECO of the frozen
  flow now does.

``make eco-bank FLOW_THREADS=3`` ran on bank run 16 (rebuilt at commit
20592db), then ``signoff run signoff/hag_bank_eco.toml -j 3 --record``.
The first round rerouted all 15,854 signal nets from the global route's
guides and its detailed route ended with no violation. The second round
found nothing to repair. The ECO's own checks pass:
``check_banned`` finds 0 banned cells of 39,008 instances in the final
netlist, and ``check_sram_match`` finds all 12 SRAMs at their frozen place
and orientation with 212 pins each on their frozen nets. The same ECO run on
the first build of run 16 (commit 4a03fa6 with the round-2 change
uncommitted) gave the same figures.

"Before" is the frozen bank run 16: its timing on the updated rules is the
ECO's first session (``reports/eco1.txt``), and its wire, drop, area and
power are sign-off's on the frozen database. "After" is sign-off on the
ECO's result.

============================  =====================  =====================
Figure                        Before                 After
============================  =====================  =====================
Banned cells                  108 MAJx2 (51 SLVT,    0
                              49 RVT, 8 LVT)
Cells added                                          111
Cells removed                                        108
Cells resized                                        38 (flavor swaps)
Start cells moved                                    0 of 14,888 held
Setup at SS, func             -10.3 ps, TNS -18 ps   +1.3 ps (sign-off
                              (updated rules)        +1.25 ps)
Setup at FF, func             +246.3 ps              +248.1 ps
Hold at FF, func              +4.9 ps                +5.2 ps
Hold at SS, func              +21.7 ps               +22.2 ps
Slew and capacitance misses   0                      0
Clock-pin slew                51.9 ps                55.3 ps
Static IR drop, VDD and VSS   0.283%, 0.240%         0.284%, 0.240%
Wire length, M2 um            21,900                 23,017
Wire length, M3 um            44,871                 44,818
Wire length, M4 um            36,230                 35,256
Wire length, M5 um            10,728                 10,925
Wire length, all um           113,729                114,015
Wire capacitance, pF          20.26                  22.00
Cell area um2                 2,061.7                2,066.7
Power at the workload, mW     81.63                  81.74
============================  =====================  =====================

The setup figures at SS and FF after the ECO are sign-off's except where
the ECO's own figure is given too. The wire capacitance rises by 8.6%,
from the updated rules and from 1,117 um more M2, since each MAJx2 became
an AO222x2 with its inverters and new wires.

Sign-off's verdict is SIGNOFF OPEN hag_bank_eco, 28 groups passed, with the
die-area goal alone open, as it is for the frozen bank. The [frozen] check
passes on ports, pins, pin order, outline and placement, with the 108
replaced cells listed as its exceptions. DRC (every window), LVS,
equivalence, gate-level simulation and mutants pass. The tool's own lines::

    PASS  frozen       6 of 6 items passed, 105 s
    PASS  slack        36 of 36 items passed, 375 s
    PASS  drc          3 of 3 items passed, 1400 s
    OPEN  goals        0 of 1 items passed, 0 s
        fail die_area_um2: 9932 (at most 7850) [open: ...]
    SIGNOFF OPEN hag_bank_eco (not signed off): 28 passed; open: goals; ...

``make eco-bank-views`` then wrote the bank's ECO abstract and its Liberty
views at SS, TT and FF, one corner a session, and ``make
handoff-frozen-bank`` and ``make handoff-eco-bank`` wrote both hand-off
halves of the bank. The top's ECO was not run then: the top of section 3
of ``closure.rst`` had not reached sign-off.

7. ECO of top run 21
====================

Top run 21 (``closure.rst``, section 5) is not signed off: it leaves
setup, hold, one output budget, slew and port-register skew open. Its ECO
was run on it all the same, on bank run 16's ECO views, as the first run of
the top's ECO scripts, with ``make eco-top FLOW_THREADS=6`` at commit
309f51a. Round 1 routes every signal net again from a full global route
(``flow/full_global_route.tcl``), and round 2 only the nets whose pins
changed or moved, from the incremental global route.

The ECO's own figures, from ``reports/eco1.txt`` and ``reports/eco2.txt``
(timing on the updated rules, in ps; "free" has the test pins freed, so
that shift paths are timed at the core clock, which no mode does):

==============================  =====================  =====================
Figure                          Round 1 (frozen run    Round 2 (round 1's
                                21, updated rules)     result)
==============================  =====================  =====================
Setup at SS, func               -80.8, TNS -3,800.9    -146.1, TNS -1,563.7
Hold at FF, func                -31.5, TNS -995.4      -11.2, TNS -26.9
Hold at SS, func                +17.1                  -1.5
Slew misses                     221                    208
Banned cells                    5 MAJx2 (3 SLVT,       none
                                2 RVT)
Replaced, swapped               5 replaced, 0 swapped
Slew buffers of repair_design   90                     60
Flavor swaps for setup          288                    143
Hold buffers                    385                    273
Slow nets buffered by           29 of 29               27 of 27
``eco_top.tcl``
Port and skid hold buffers      98                     123
Start cells held, grown, moved  54,204, 0, 0           54,811, 0, 0
Nets rerouted                   56,291                 921
Full global route               878,129 um, no
                                overflow
Detailed route                  764,244 um, 0
                                violations
==============================  =====================  =====================

The frozen run 21 reads -65.8 ps of setup at SS in sign-off on the kit's
rules and -80.8 ps here on the updated rules, and the same hold at FF
(-31.3 and -31.5 ps). The updated rules cost about 15 ps at the worst
endpoint and 2.5 ns of TNS at SS. Round 2's start, -146.1 ps, is round
1's full reroute, as in the frozen flow (``closure.rst``, section 5).
Round 2's route of the 921 touched nets passed pin access, which the trial
of a last frozen round on 2,460 nets did not (``closure.rst``, section 5).

Round 2 did not finish. Its detailed route of the 921 touched nets, with
every other wire kept, ended its first pass at 3,867 violations and its
second at 245, and stopped at the start of the third with the tool's
line::

    [ERROR DRT-1231] Pin u_bloom0.stage2_q\[146\]$_DFF_P_/SE does not have access point

``u_bloom0.stage2_q[146]`` is a start cell that the ECO neither moved nor
resized. It is the failure of the frozen trial (a register pin, not an
SRAM pin), here in a later pass of the router rather than at pin access.
The round left ``eco2_failed.odb`` for a look at its cause. In it,
the register stands at (216.378, 84.78) um; in the row below, at the same
x, stands ``wire11463``, a BUFx2 of repair_design, with a hold buffer and
another repair_design buffer within 2.2 um. The SE pin's net (``net2627``,
25 pins of the scan-enable tree) kept its frozen wire, since none of its
pins moved. No final
database, GDS or sign-off of the top's ECO exists, so the top's half of
the ECO comparison, its own checks (banned cells, SRAM match) on a final
netlist and the ECO hand-off of the top are not reached.

Both failures point the same way: at the top, a route that keeps the
untouched wires round new cells can leave a neighbouring pin with no
access. Round 2 can route every signal net again from a full global
route, as round 1 does, at the cost of round 1's timing drift; or clear
the wires of every net with a pin within a few rows of a new or moved
cell. Neither was run.


**Round 2 again, with pin access.** ``flow/incremental_route.tcl`` (see
``closure.rst``, section 6) makes round 2 run ``pin_access`` before its
incremental global route ends, and runs a detailed route that stops with
DRT-1231 again with the named pin's cell's nets cleared. Round 2 was run
once more by hand on this round 1's result (``eco/huqin_hag_eco.tcl`` with
``ECO_STEP=round2`` at 6 threads, the make target's environment) as a test
of that file: its route of the same 921 nets ended with 0 violations and
763,233 um of wire after 1 h 43 min, with no DRT-1231 and so no second
route. Its database was not carried on, since the frozen top has moved on
(``closure.rst``, sections 6 and 7). A run of ``make eco-top`` on top run
22 was started and stopped in its round 1 when run 22's sign-off called
for a further fix of the frozen top; the top's ECO is to be run on the
frozen top that closure signs off.


8. ECO of top run 26
====================

``make eco-top ECO_FROZEN_TOP=DIR FLOW_THREADS=6`` was started on the
final database that ``flow/finish.tcl`` wrote from the polish trial of
``closure.rst``, section 8, in a folder outside the build tree. That
database holds the same 159,035 instances, masters and places as top run
26's final database (odb comparison), since run 26 reproduced the trial
in the flow; the bank's ECO views are those of section 6.

**Banned cells.** The frozen top holds no SLVT sequential cell and no
full adder; it holds five majority cells, ``MAJx2`` at SLVT (3) and RVT
(2), which round 1 replaced by their gates of allowed cells
(``reports/edits.txt``).

**Timing of the frozen top on the updated rules** (round 1's first
reading, extraction with the updated rules, ps):

============================  ==================
Figure                        Frozen top, updated
============================  ==================
Setup, func, SS               -19.7 (TNS -149.4)
Hold, func, SS / FF           +21.1 / +8.8
Slew pins over limit          66
Capacitance pins over limit   0
============================  ==================

**Round 1** (full reroute of every signal net, as in section 7): the five
replacements, one slew buffer, 34 hold buffers, every start cell held in
place; detailed route 0 violations, 762,633 um, 67 min at 6 threads.
**Round 2** read round 1's routed result at -80.1 ps of setup at SS (TNS
-701.7 ps), -1.0 ps of hold at FF and 155 slew pins, the same drift from a
full reroute as in section 7; it buffered 15 slew nets, added 29 hold
buffers and routed 297 nets again (0 violations, 761,548 um, 71 min at
6 threads). ``make eco-top`` then wrote the final database and GDS, and
the ECO's own checks passed: ``scripts/check_banned.py``, 0 banned cells
of 159,283 instances; ``scripts/check_sram_match.tcl``, all 8 SRAMs at
their frozen place and orientation with the same pin connections. The
final reading of ``eco/eco_common.tcl`` on the updated rules
(``reports/final.txt``):

============================  ==================
Figure                        ECO final, ps
============================  ==================
Setup, func, SS               -34.9 (TNS -154.6)
Hold, func, SS / FF           +25.3 / +7.2
Slew pins over limit          28
Capacitance pins over limit   0
Cells added / removed /       252 / 5 / 152
resized
============================  ==================

The frozen top's closure needed a stage after the route that reads the
routed wires (``closure.rst``, section 8), and round 2's setup after a
full reroute points the same way for the ECO. The ECO's sign-off is
below.

**Sign-off of the top's ECO, in part** (``signoff run
signoff/huqin_hag_eco.toml --only slack,electrical,frozen,routing -j 8``):
the frozen comparison (ports, pins, pin order, outline, placement but the
replaced instances) and routing pass; hold passes at every corner; setup
at SS misses by 34.9 ps on 13 endpoints (TNS -155.3 ps, worst
``u_ctrl.level_active_q[0]`` to ``u_distributor.g_bank[0].row_bloom_q[15]``),
as the ECO's own reading gave; slew misses on 28 pins at SS and one at TT
and FF (``holdport11541/A``, 394.5 ps at SS). Both stand in
``signoff/pending``. The whole sign-off run of the ECO, its hand-off views
and the comparison tables of this record for the top were not run.

9. The top's ECO with polish and round 3
========================================

Section 8's ECO ends with round 2, whose last reading was on placement
estimates for the nets it had routed. Three stages now follow round 2
(commit b1dd7cc): a first polish (``eco/huqin_hag_polish.tcl``, on the
swaps of ``flow/polish_swaps.tcl`` that the frozen top's polish stage
uses), round 3 (``eco/huqin_hag_round3.tcl``) and a second polish. A polish
extracts the routed result on the updated rules in a session of its own,
reads it at SS and FF, and changes only threshold flavors, so no wire
moves; no swap takes a banned master. Round 3 mends setup paths whose
cells have no faster flavor left by new cells alone (``repair_timing``
with the moves ``vt_swap``, ``split`` and ``buffer``), then slew
(``repair_design``) and hold; every start cell is locked while detailed
placement places the new cells, a start cell whose footprint changed
would go back to its own master (none did), and only the new cells' nets
are routed again, with pin access first and a retry on DRT-1231
(``flow/incremental_route.tcl``). The stages were run by hand, with the
make targets' environment, on copies outside the build tree of section
8's round 2 result (``route2.odb``), at 6 threads for the first polish
and 8 for the rest.

**First polish** on round 2's result (``reports/polish_trial.txt``):

============================  ===========  ===========
Figure, ps                    Before       After
============================  ===========  ===========
Setup, func, SS               -34.9        -34.9
TNS, func, SS                 -154.6       -140.2
Hold, free, FF                +7.2         +7.2
Slew pins over limit          28           11
Cells swapped                              13 (5 setup steps, 11 slew)
============================  ===========  ===========

Its setup swaps reached only port hold buffers; the worst path, from
``u_ctrl.level_active_q[0]`` through three BUFx3 that each drive ten loads
and about 41 fF (slews of 155 to 174 ps) to ``u_distributor.g_bank[0].
row_bloom_q[15]``, has only SLVT cells, and its launch clock arrives 134
ps after its capture clock, which passes the bank-0 row clock gate.

**Round 3, first run** (setup margin 20 ps, the ECO's): 47 buffers (23 to
split loads), 3 slew buffers, 7 hold buffers; 2 flavor swaps; 54,960 start
cells held, none grown or moved; 103 nets routed again. Its first route
stopped with DRT-1231 on ``u_bloom1.u_array0.u_array/rdata_out[60]``, an
SRAM pin, with ``eco_common.tcl``'s route alone; with
``flow/incremental_route.tcl`` it ended with 0 violations (29,562 after
the first pass, 763,430 um) and no retry. Its own reading on estimates was
+20.4 ps of setup at SS and +10.1 ps of hold at FF; the second polish read
the routed result at -37.6 ps (TNS -93.8 ps), hold +6.4 ps and 7 slew
pins, and found no swap. The worst path now runs through
``_60665_`` and ``_60666_`` (BUFx2, SLVT, 26 and 36 fF, slews of 148 and
201 ps) and an XNOR2x1 that drives 15 fF to ``row_bloom_q[23]``: the
routes of the nets that the round had split run longer than their
placement estimates, by about 58 ps on the worst path.

**Sign-off of round 3's first run** (``signoff run
signoff/huqin_hag_eco.toml -j 4`` with ``-D eco=`` and ``-D frozen=``
naming the copies, 92 min): SIGNOFF FAIL, 25 groups pass. Frozen
comparison, placement, equivalence, crossings, LVS, parasitics, corners,
bench, macros, power, coverage, exceptions, constraints, clocks, SDC,
routing, gate-level simulation, RTL, mutants and DRC (every window) pass.
Setup misses at SS by 37.6 ps on 4 of 22,034 endpoints (TNS -93.8 ps),
as the second polish read; hold passes at every corner (+6.4 ps at FF).
Slew misses on 7 pins at SS in both modes, worst the SE pins of the
bank-2 distributor FIFO clock gates (348.8 ps). The IR group stopped on
the sign-off configuration: its bump sources were those of an earlier
grid (``power.sources: ['M9', 6.16, 19.0] lies on no wire of VDD``). The
ECO's configuration now carries the frozen top's sources of the present
grid, and ``--only ir`` on the same database passes: 1.49% on VDD and
1.28% on VSS. The goals group fails on the die-area goal, which had no
pending row for the ECO (one is now listed, as for the frozen top); the
record group has no row, since the run was not recorded; the levels
group carries the bank's die-area row up. The tool's own lines::

    PASS  frozen       6 of 6 items passed, 217 s
            note: placement: frozen.except allows 5 changes
    OPEN  slack        41 of 42 items passed, 963 s
            fail setup/func/SS: -0.03758 ns (at least 0), u_ctrl.level_active_q[0]$_SDFFE_PN0P_/QN to u_distributor.g_bank[0].row_bloom_q[23]$_DFF_P_/D; 4 of 22034 endpoints miss, by 0.09375 ns in all
    OPEN  electrical   11 of 13 items passed, 958 s
            fail slew/func/SS: 7 pins over; worst u_distributor.g_bank[2].u_fifo.g_entry[2].u_clock_gate.u_icg/SE 0.3488 ns (at most 0.32)
    ERROR ir           0 of 2 items passed, 1372 s
            error drop/VDD: power.sources: ['M9', 6.16, 19.0] lies on no wire of VDD
    PASS  drc          3 of 3 items passed, 5475 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 79191 (at most 58100)
    SIGNOFF FAIL huqin_hag_eco (not signed off): 25 passed; failed: ir, goals, record; open: slack, electrical, levels
    PASS  ir           2 of 2 items passed, 749 s   (--only ir, present sources)

**Round 3 at a 60 ps setup margin** (commit 2fde1da, the form in the
flow; same input, a copy of its own, 8 threads): 125 buffers (52 to split
loads), 213 flavor swaps, 3 slew and 8 hold buffers, +38.8 ps of setup on
its estimates; 54,960 start cells held, none grown or moved; 241 nets
routed again, 0 violations, 765,221 um. The second polish read -5.8 ps of
setup (1 endpoint), +8.0 ps of hold and 19 slew pins, swapped 2 drivers
of slew pins and left -5.9 ps and 8 slew pins. The drift from the
estimates to the routed wires was 44.6 ps on the worst path, against 58
ps in the first run. The worst path is the same fan-out of
``u_ctrl.level_active_q[0]`` to ``u_distributor.g_bank[0].row_bloom_q[11]``,
through a BUFx4f that drives 45.7 fF and two BUFx2 that drive about 26
fF each (slews of 131 to 157 ps), every cell SLVT. ``check_banned``: 0
banned cells of 159,408 instances; ``check_sram_match``: all 8 SRAMs in
place with their frozen connections. ``signoff run
signoff/huqin_hag_eco.toml --only slack,electrical,frozen,routing -j 4``
on it reads as the polish did: frozen passes; setup misses by 5.9 ps at
SS on 1 of 22,034 endpoints; hold passes at every corner; slew misses on
8 pins at SS in both modes (worst 352.9 ps at the SE pin of
``u_distributor.g_bank[2].u_fifo.g_entry[2].u_clock_gate.u_icg``)::

    PASS  frozen       6 of 6 items passed, 152 s
    OPEN  electrical   11 of 13 items passed, 510 s
            fail slew/func/SS: 8 pins over; worst u_distributor.g_bank[2].u_fifo.g_entry[2].u_clock_gate.u_icg/SE 0.3529 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed, 513 s
            fail setup/func/SS: -0.005877 ns (at least 0), u_ctrl.level_active_q[0]$_SDFFE_PN0P_/QN to u_distributor.g_bank[0].row_bloom_q[11]$_DFF_P_/D; 1 of 22034 endpoints miss, by 0.005877 ns in all
    FAIL  routing      6 of 8 items passed, 969 s
            fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and net5138 at 143.103 118.551 um
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and net5138 at 143.103 118.551 um

The routing group found one marker on M4 between a VDD strap and
``net5138`` (``wire5138`` to ``wire5137``, a net that exists before round
3), where the router's last pass had reported 0 violations; round 3 at 20
ps passed that group. Why that wire meets the strap is not yet traced.

The top's ECO figures before and after, in ps where not named. "Before"
is the frozen top on the updated rules (round 1's first reading, section
8) and, for wire and IR drop, sign-off of top run 26 on the kit's rules;
"Round 3, 20 ps" is sign-off of round 3's first run (IR from ``--only
ir``); "Round 3, 60 ps" is the second polish's own reading, which matched
sign-off within 0.1 ps on the first run and on this one, and the finish
step's reading (``reports/final.txt``).

=============================  =================  =================  =================
Figure                         Before             Round 3, 20 ps     Round 3, 60 ps
=============================  =================  =================  =================
Banned cells                   5 MAJx2 (3 SLVT,   0 of 159,327       0 of 159,408
                               2 RVT)
Cells added / removed /                           309 / 5 / 162      388 / 5 / 362
resized
Setup, func, SS (TNS)          -19.7 (-149.4)     -37.6 (-93.8)      -5.9 (-5.9)
Setup, func, FF                not read           +214.1             +230.8
Hold, FF / SS                  +8.8 / +21.1       +6.4 / +25.5       +8.0 / +25.6
Slew pins over limit, SS       66                 7                  8
Static IR drop VDD / VSS       1.49% / 1.28%      1.49% / 1.28%      not run
Wire, all um                   759,844            763,430            765,221
Wire M2 / M3 um                124,086 / 195,231  118,589 / 196,611  119,316 / 198,053
Wire M4 / M5 um                184,224 / 75,267   183,038 / 76,574   182,872 / 76,492
Wire M6 / M7 um                93,841 / 87,192    100,991 / 87,625   101,094 / 87,391
Power at the workload, mW      407.8              408.7              not run
=============================  =================  =================  =================

Wire lengths per layer are the detailed router's totals at the end of the
last route of each database (the frozen fix stage's route, and round 3's).
The "before" IR drop and power are sign-off's on top run 26 with the kit's
rules, since the IR group was not run on the frozen top with the updated
rules.

What stays open on the top's ECO: setup at SS (-5.9 ps on round 3 at the
60 ps margin), slew at SS (8 pins) and the one routing marker. The slew pins are the SE and ENA
pins of distributor clock gates, a scan-flop SI pin and three other
loads; ``repair_design`` in round 3 found 4 slew violations on its
parasitics where the extraction read 11, which is not yet traced. The
setup path is one fan-out tree whose BUFx2 and BUFx4f drivers are
already SLVT: their drive strength is what is left, and a start cell that
grows may move.

**make eco-top on top run 27** (``make top-views`` then ``make eco-top``
at ``FLOW_THREADS=6``, on the build tree, with the scripts of commit
2fde1da): the frozen top of run 27 on the updated rules, round 1, round 2,
the first polish, round 3 at 60 ps, the second polish, finish and GDS all
ran from the make targets. Every reading equals that of section 8 and of
the trials above: the frozen top -19.7 ps (TNS -149.4 ps) and 66 slew pins
on the updated rules; round 2 -80.1 ps before its repair and 761,548 um
after its route; the first polish -34.9 ps before and 13 cells swapped; round 3 +38.8 ps on
its estimates, 241 nets routed again, 765,221 um; the second polish -5.8
ps before and -5.9 ps after, hold +8.0 ps, 8 slew pins; the finish 388
cells added, 5 removed, 362 resized. ``make eco-top-check``: 0 banned
cells of 159,408 instances, all 8 SRAMs in place. ``signoff run
signoff/huqin_hag_eco.toml --only slack,electrical,frozen -j 6`` on the
build tree's result reads as on the trial: frozen passes, setup -5.9 ps
at SS on 1 of 22,034 endpoints, hold passes (+8.0 ps at FF), 8 slew pins
at SS (worst 352.9 ps). Its routing group, and the whole sign-off with
``--record``, were not run in this session; the trial's routing marker
is expected on it too, since its routed wire length is the same.

10. Round 4: sizing in place on the routed extraction
=====================================================

Round 3 repairs setup by new cells alone, whose nets it estimates from
placement; its estimates ran 44.6 ps short of the routed wires (section
9). Round 4 (``eco/huqin_hag_round4.tcl``, commit 73e6552) reads the
second polish's result (now ``polish2.odb``) on round 3's routed
extraction and leaves every routed wire's extracted network in place: no
estimate from placement is set, so a resized cell, which keeps its pin
names, keeps its nets' extracted parasitics (OpenROAD warns EST-0027 for
the few new nets, which have none until they are routed). It then

- runs ``repair_design`` with the test pins freed, and puts a BUFx4f at
  the driver of each net that the extraction still reads over the slew
  limit (``repair_design`` judges its own buffering on estimated wires,
  which is why round 3 found 4 misses where the extraction read 11);
- repairs setup with the moves ``sizeup`` and ``vt_swap`` alone. A cell
  of the frozen database keeps its origin: it may take a larger master
  only where the free sites to its right hold the growth. One that grew
  beyond them goes back to its own master and is held (``dont_touch``),
  and the repair runs again, up to four passes;
- repairs hold as round 3 does, legalizes with every frozen cell locked
  (the script stops if one moves), and routes again the nets of new,
  resized or moved cells, and ``net5138``, the net of section 9's routing
  marker, with an M4 keep-out of 0.25 um round the marker during the
  route (removed after it).

``make eco-top`` on the build tree (top run 27's ECO, ``FLOW_THREADS=8``;
the polish stage's result kept as ``polish2.odb`` with its own stamp,
since its inputs are unchanged) ran round 4, finish, GDS and the ECO's
own checks (``reports/round4.txt``, ``reports/final.txt``):

- ``repair_design`` split one net (``net2677``, the scan-enable fan-out
  of 24 loads at 50 fF behind ``fanout2677``, which held 4 of the 8 slew
  pins); two slew buffers went on ``_08772_`` (a FIFO entry register's QN
  that runs 33 um to ``u_bloom0.stage1_q[150]/SI``) and on the enable of
  ``u_distributor.g_bank[1].u_fifo.g_entry[4].u_clock_gate`` (an AO21x1
  that drives 26 fF over 55 um). The session's own count stays at 2,
  since the extraction knows no new net and still gives the old load to
  the driver;
- four setup passes: 16 sizings of frozen cells had no room (among them
  the BUFx2 and BUFx3 of the ``u_ctrl.level_active_q[0]`` fan-out, all
  abutted) and went back; 4 frozen cells kept larger masters in place
  (``_60468_`` BUFx2 to BUFx4f, ``_60517_`` BUFx2 to BUFx3, ``_63120_`` and
  ``_63372_`` XNOR2x1 to XNOR2x2, the last the driver of
  ``row_bloom_q[11]/D``). Setup at SS went from -5.9 ps to +2.0 ps on the
  session's reading, where the worst path (``level_active_q[0]`` to
  ``u_distributor.g_bank[2].row_part_q[0]``) has no changed cell; 13 hold
  buffers; 0 frozen cells moved;
- 43 nets routed again, 0 violations after 16 iterations, 765,177 um
  (M2 119,478, M3 198,285, M4 182,597, M5 76,434, M6 101,241, M7 87,139);
- the finish step's reading on the final extraction: setup +8.8 ps at
  SS, hold +8.9 ps at FF, 7 slew pins at SS (``reports/final_limits.txt``,
  321.2 to 326.1 ps), 0 capacitance misses; 404 cells added, 5 removed,
  366 resized against the frozen top; ``make eco-top-check``: 0 banned
  cells, all 8 SRAMs in place with their frozen connections.

Every slew pin of round 3 is gone, and seven others are over the limit by
1.2 to 6.1 ps: three loads of ``_07106_`` (``u_hash.out_key[195]``'s QN,
8 loads), ``u_bloom2.stage1_q[153]/D`` and its driver ``_35111_``,
``output675/A`` and ``u_distributor.g_bank[1].row_value_q[13]/D``. None
of these nets changed pins or wires in round 4.

**Sign-off of round 4**: the release run (``runs/release.rst``, ``make
-k -j2 signoff`` from a clean checkout of commit 73e6552) signed off the
build tree's result with ``--record``. ``huqin_hag_eco``: SIGNOFF FAIL,
24 groups pass, among them frozen comparison, DRC, LVS, equivalence,
gate-level simulation, mutants, IR drop and routing (no marker: the
keep-out cleared section 9's). Setup passes at every corner (+8.8 ps at
SS, on the path to ``u_distributor.g_bank[2].row_part_q[0]`` that round 4
left unchanged), hold passes (+8.9 ps at FF), output budgets pass. The
slack and routing groups failed only on their pending rows, which nothing
fails under any more (both rows are now taken out); slew misses on the 7
pins above at SS in both modes (worst 326.1 ps), none at TT or FF; the
levels group carries the bank's OPEN, and the goals group the die area.
``make flat-sta-eco`` passed all 12 sessions in the same run, and ``make
scan-sim-eco`` (commit 279cabf) 20 of 20 top chains. With the two rows
taken out, ``signoff run signoff/huqin_hag_eco.toml --only
slack,routing,electrical -j 6`` on the same database reads slack PASS (42
of 42), routing PASS (7 of 7) and electrical OPEN on the restated slew row
alone. The ECO's hand-off
views were written (``make handoff-eco``, stream pin order PASS).

The top's ECO figures before and after, in ps where not named. "Before"
is the frozen top on the updated rules (section 8) and, for wire, IR drop
and power, sign-off of top run 27 in the release run on the kit's rules;
"Round 3" is section 9's result at the 60 ps margin; "Round 4" is the
release run's sign-off.

=============================  =================  =================  =================
Figure                         Before             Round 3            Round 4
=============================  =================  =================  =================
Banned cells                   5 MAJx2 (3 SLVT,   0 of 159,408       0 of 159,421
                               2 RVT)
Cells added / removed /                           388 / 5 / 362      404 / 5 / 366
resized
Setup, func, SS (TNS)          -19.7 (-149.4)     -5.9 (-5.9)        +8.8 (0)
Setup, func, FF                not read           +230.8             +229.7
Hold, FF                       +8.8               +8.0               +8.9
Slew pins over limit, SS       66                 8                  7
Static IR drop VDD / VSS       1.49% / 1.28%      not run            1.49% / 1.29%
Wire, all um                   760,745            765,221            765,178
Power at the workload, mW      407.8              not run            408.8
Routing markers                0                  1                  0
=============================  =================  =================  =================

Round 4's own per-layer wire lengths are given above; the FF setup figure
of round 4 is the finish step's reading.

**Trial of a slew margin** (not in the flow): round 4 run again on a copy
of ``polish2.odb`` with ``set_max_transition 300 [current_design]`` after
the SDC, so that nets 20 ps under the limit get buffers. The session read
134 slew pins at 300 ps, and ``repair_design`` inserted 41 buffers in 85
nets; the script then stopped with "no pin scan_out[5] in the slew
report". The design-wide limit also bound the output ports, which the
SDC's own limits leave out (``scan_out[5]`` read 1,061 ps at the port),
and the script's parser of the slew report takes every entry as a cell
pin. A limit on the cells' pins alone is the next form to try; the
parser's want of port entries is a weakness of ``eco/huqin_hag_round4.tcl``
(it stops with that message rather than skip the entry).
