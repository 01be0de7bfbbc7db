.. ===========================================================================
.. closure.rst : bank run 16, top runs 19 to 29
.. ===========================================================================

==========================================
Run record: bank run 16, top runs 19 to 29
==========================================

Bank run 15 and top run 18 left the misses listed in section 1. Each was
taken back to its cause on the routed databases of those runs, and the
fixes went into one bank run and one top run. The bank was rerun from its
routed ECO (``make bank-views FLOW_THREADS=6``, commit 60c2167), since the
stages before it are unchanged for the bank. The top was rerun from
synthesis on the bank's new views (``make top-views FLOW_THREADS=8``).

1. Misses before
================

The misses of bank run 15 and top run 18 are given below, as sign-off read
them.

==========================================  ======================================
Miss                                        Figure
==========================================  ======================================
Bank setup at SS                            -0.39 ps, 1 endpoint
Top setup at SS                             -13.8 ps, 6 endpoints
Top output budget at SS                     -66.9 ps, ``m_axis_tkeep[9]``
Top hold at FF                              -9.8 ps, scan inputs
Top slew at SS                              28 pins, worst 358 ps
Top clock-pin slew at TT                    111.1 ps on 5 pins
Top port-register skew at SS                77.8 ps
==========================================  ======================================

2. Routed ECO: parasitics ahead of the SDC, and its setup margin
================================================================

The SDCs take the port budgets from the registers' mean clock arrival
(``at_mean_arrival``). ``flow/eco.tcl`` and ``flow/finish.tcl`` read the
SDC before the SPEF, so the budgets were set on arrivals without wire
parasitics. Both now read the SPEF first. At the bank, the first ECO
round's starting figure moved from -53.8 ps to -48.9 ps with this change
alone (the figure there includes shift paths timed at the core clock).

The bank's second ECO round of run 15 ended its repair at +8.7 ps in its own
session, and the reroute of the touched nets took the worst path to
-0.39 ps. Setup repair now aims 15 ps past zero at the bank and 20 ps at
the top (``eco_setup_margin``), while hold keeps its 5 ps and 10 ps margins.
In run 16 the second round ended at +15.0 ps and sign-off read +6.8 ps.

``flow/cut_resistance.tcl`` was removed. With and without it, the
extraction of bank run 15's final database gave the same SPEF byte for byte
(only the date line differs), so the via resistances it set were never
read by the extractor.

==========================  ===================  ===================
Bank figure, sign-off       Run 15 (477a55a)     Run 16 (60c2167)
==========================  ===================  ===================
Setup at SS                 -0.39 ps, 1 end      +6.8 ps
Hold at FF                  +3.1 ps              +3.9 ps
IR drop VDD, VSS            0.28%, 0.24%         0.28%, 0.24%
Cell area                   2,061.4 um2          2,061.7 um2
Verdict                     OPEN: slack, goals   OPEN: goals
==========================  ===================  ===================

The whole ``signoff run signoff/hag_bank.toml`` on run 16 gives SIGNOFF
OPEN with 27 groups passed and the die-area goal open. Flat timing of the
bank passes in both modes at SS, TT and FF (setup +6.8 ps at SS, hold
+3.7 ps at FF in func), the clock report passes at every corner, the scan
shift passes on 4 of 4 chains and the floorplan check passes.

The build folder was later lost with its machine, and the bank was built
again from synthesis at commit 20592db (``make bank-views
FLOW_THREADS=6``, every stage run). The routed ECO began at -48.9 ps as
before, and the whole sign-off run gave the same verdict and the same
figures to the last digit: setup +6.849 ps at SS, hold +3.896 ps at FF,
cell area 2,061.7 um2, wire 113,730 um, power 81.634 mW, 15,008 cells
(12 SRAMs among them) besides 2,075 taps and the fill. The bank's own
checks on that rebuild: flat timing passes in both modes at SS, TT and FF
(setup +6.8 ps at SS, hold +3.7 ps at FF in func), the clock report
passes at SS, TT and FF, the scan shift passes on 4 of 4 chains (594
flops each), and the floorplan check passes with its utilization row
open. The top of section 3 stands on these views.

3. Top: the causes of run 18's misses, and the fixes of run 19
==============================================================

Each miss of top run 18 was traced on its routed database, and each fix
went into ``flow/`` at commit 60c2167.

* **Output budget of ``m_axis_tkeep``.** The placer left the stream output
  buffers beside the egress registers, up to 180 um east of their pins. A
  stream pin below a partition reaches the strip over the partition on M7,
  where no cell can stand, so the unbuffered wire from the buffer to the
  pin missed the 400 ps budget by 67 ps. ``flow/place_global.tcl`` now puts
  each stream port buffer at the strip's edge straight above its pin
  (1,118 buffers).
* **Clock-pin slew and port-register skew.** A register that finds no
  cluster within the tree builder's diameter gets no leaf buffer, and the
  builder hangs it on the branch net above. There it is clocked one buffer
  ahead of its neighbours and takes the branch's slew (111 ps at TT at
  ``u_distributor.g_bank[3].u_fifo.read_ptr_q[0]``, and
  ``u_bloom2.skid_valid_q`` 78 ps ahead of the mean). The gated trees also
  had leaves that ran across whole regions (one round a bloom SRAM to
  three registers 77 um from its buffer). ``flow/cts_top.tcl`` moves each
  lone register onto the nearest leaf below its branch, and cuts each leaf
  whose sinks span more than twice the cluster diameter at its widest gap,
  with a buffer of the same cell for the far part on the same parent net.
  Its report is ``reports/cts_leaf_repair.txt``.
* **Hold at the scan inputs.** The routed ECO gave hold delay only to the
  ingress skid registers behind ``s_axis_tdata``. ``flow/eco_top.tcl`` now
  finds every register behind ``s_axis_*``, ``m_axis_tready`` and
  ``scan_in*`` by path search, and puts the delay in front of each one at
  its own pin, as far as its setup slack allows. The scan chains' first and
  last flops are also chosen among the flops clocked near each chain's
  median arrival (``flow/cts.tcl``, top only).
* **Setup and slew.** The routed ECO read its parasitics after the SDC
  (section 2), and the slew pins left were made by the reroute after the
  second round. Both follow from the ECO's changes in section 2.

Run 19 (``make top-views FLOW_THREADS=8`` on bank run 16's views) placed
the 1,118 port buffers at the strip edge, moved 2 lone registers and split
15 leaves, reached global route with no overflow and was stopped in its
routed ECO's detailed route when the machine was shut down; its databases
and logs were lost with the machine. Its figures as read from its logs
while it ran: WNS -18.9 ps after placement and -1.4 ps after the tree (on
placement parasitics), -154.9 ps at global route on its own parasitics,
and the first ECO round took setup from -101.9 ps to +2.7 ps on extracted
parasitics. Its worst path at that point ran from
``u_ctrl.level_active_q`` to ``u_distributor.g_bank[*].row_bloom_q``,
launched 521.7 ps into the clock through a branch repeater and a slow leaf
buffer on a 150 um branch, and captured on a gated distributor row clock
at 382.7 ps.

Top run 20 is run 19 again on the same sources (commit 20592db, whose
changes to ``flow/eco_top.tcl`` act only in the kit-update ECO), on the
rebuilt bank run 16's views, with ``make top-views FLOW_THREADS=10``. Its
figures so far are from its own reports:

===============================  ========================================
Stage                            Figure
===============================  ========================================
Placement, port buffers          1,118 at the strip edge; WNS -18.89 ps
Clock tree, leaf repair          2 lone registers moved, 15 leaves split;
                                 WNS -1.39 ps, hold +0.54 ps
Global route                     no overflow, 837,180 um; WNS -89.97 ps
                                 and hold -29.36 ps on its parasitics
Detailed route                   0 violations
Routed ECO, round 1, setup       -112.6 ps on 199 endpoints to +20.3 ps
                                 (156 cells resized, 9 pin swaps)
Routed ECO, round 1, hold        1,447 endpoints, 2,421 buffers (func),
                                 then 29 with the test pins free
===============================  ========================================

Run 19's global route read -154.9 ps where run 20's reads -90.0 ps from
the same placement figures; the clock tree and placement figures agree
to the hundredth of a picosecond. Run 20's routed ECO round 1 (``reports/eco1.txt``) began at -437.5 ps of
setup and -44.5 ps of hold with 925 slew pins, with the test pins free;
``flow/eco_top.tcl`` sized 32 and buffered 111 of 143 slow nets (183 pins
it could not map to a net), added 1,993 hold buffers at the port and skid
registers, and left 13 slew pins. The reroute of 54,776 nets ended its
first pass at 32,107 violations and its last with none. Round 2 then
began at -1,350 ps on 1,054 endpoints, worst at
``u_distributor.g_bank[1].row_value_q[22]/D``, on the extraction of round
1's result, and the run was stopped in round 2's setup repair at -905 ps.

4. Top run 20: the routed ECO's reroute detoured
================================================

Round 1's result (``eco1.odb`` with its extraction) was read again in a
session of its own with the SDC of func mode, before any repair. It reads
-1,490 ps of setup at SS and -73.3 ps of hold at FF, where round 1 had
ended at +20.3 ps and +10.0 ps on the frozen route's extraction.

* **The worst setup path.** From
  ``u_distributor.g_bank[1].u_fifo.read_ptr_q[1]`` to
  ``row_value_q[22]``, five of its nets carry 45 to 93 fF and 136 to
  520 ps of wire delay each, and the slew at the capture pin is 1,127 ps.
  The cells on the path stand where they stood in the frozen route
  (``_45170_`` at x 199.4 um, ``_45193_`` at x 103.6 um), but the net
  between them, ``_18933_``, carries 90 fF in round 1's extraction against
  30 fF in the frozen route's.
* **The worst hold path.** The clock net
  ``clkbuf_0_u_distributor.g_bank[1].u_fifo.g_entry[3].gated_clk`` carries
  58 fF and 105.6 ps from its buffer to the next at FF, so the capture
  register of ``g_entry[3].entry_q[1]`` is clocked 125 ps later than its
  launch register in ``g_entry[5]``.
* **The wires.** Net by net, the extraction of round 1's result holds
  145.4 pF on the nets that the frozen route also has, against 134.9 pF
  before; 54 nets grew by more than 50 fF. The detailed route's own
  lines show where it comes from: the frozen route read 570,266 guides
  and made 734,916 um of wire, the ECO's route read 679,979 guides and
  made 887,697 um in its first pass, 884,265 um at the end (M5 76,916 to
  108,473 um, M7 84,226 to 125,754 um). The guides came from the
  incremental global route (``global_route -start_incremental`` and
  ``-end_incremental``), started in a session that reads the routed
  database and run with none of the layer adjustments of
  ``flow/route_global.tcl``.
* **A full global route of the same cells.** ``eco1.odb`` with every
  signal wire removed and the layer adjustments of
  ``flow/route_global.tcl`` routes with no overflow to 869,738 um of
  guides, against the frozen global route's 837,180 um for 5,000 fewer
  cells.

**Fix.** The top's routed ECO, which routes every signal net again,
takes its guides from a full global route with those layer adjustments
(``flow/full_global_route.tcl``, run by ``flow/eco_top_round.tcl``); a
global route with overflow stops the round. Round 1 of the top's
kit-update ECO, which also routes every signal net again, uses the same
file. The bank's ECO, which reroutes only the touched nets, keeps the
incremental route. No sign-off was run on top run 20.

5. Top run 21: the fix of section 4, and what is left
=====================================================

Top run 21 is top run 20 from its routed database on, at commit 309f51a
(``make top-views FLOW_THREADS=12``; every stage up to the detailed
route was current and was not run again). Its routed ECO took its guides
from the full global route of section 4.

===============================  ==========================  ==========================
Routed ECO                       Round 1                     Round 2
===============================  ==========================  ==========================
Start (test pins free)           setup -437.5 ps,            setup -420.6 ps,
                                 hold -44.5 ps, 925 slew     hold -21.6 ps, 287 slew
                                 pins                        pins
Setup repair in func (SS)        -112.6 to +20.3 ps          -92.5 to +20.1 ps
Slow nets (``eco_top.tcl``)      143: 32 sized, 111          35: 13 sized, 22 buffered
                                 buffered
Port and skid hold buffers       1,993                       292
Full global route                874,067 um, no overflow     876,759 um, no overflow
Guides                           623,588                     not read
Detailed route                   761,023 um in the first     761,875 um in the first
                                 pass, 760,452 um and 0      pass, 761,097 um and 0
                                 violations at the end       violations at the end
===============================  ==========================  ==========================

Round 2 began at -92.5 ps on round 1's extraction, where run 20's began
at -1,350 ps, and the routed wire is 760,452 um against run 20's 884,265
um. The sign-off run on run 21 (``signoff run signoff/huqin_hag.toml -j 8
--record``) and the own checks read:

==============================  ==========================  ==========================
Figure                          Top run 18                  Top run 21
==============================  ==========================  ==========================
Setup at SS, func               -13.8 ps, 6 endpoints       -65.8 ps, 81 endpoints,
                                                            TNS -1.254 ns
Output budget at SS             -66.9 ps, 6 endpoints       -36.8 ps, 1 endpoint
Hold at FF                      -9.8 ps, 5 endpoints        -31.3 ps, 192 endpoints
Hold at TT                      met                         -1.1 ps, 1 endpoint
Slew over 320 ps at SS          28 pins, worst 358 ps       154 pins, worst 524 ps
Clock-pin slew at TT            111.1 ps on 5 pins          met (51.9 ps, clock report)
Port-register skew              77.8 ps at SS               77.9 ps at FF, 64.4 ps at SS
IR drop                         1.49% VDD                   1.49% VDD, 1.28% VSS
Wire, cells, cell area          750,881 um, 8,013 um2       761,097 um, 54,209 cells,
                                                            8,222.8 um2
DRC, LVS, equivalence, rtl,     pass                        pass
gate-level simulation, power
Verdict                         SIGNOFF OPEN                SIGNOFF FAIL on the
                                                            clock-slew pending row,
                                                            which now passes; with
                                                            the row removed, the
                                                            clocks group alone
                                                            (``--only clocks``)
                                                            reads OPEN
==============================  ==========================  ==========================

Own checks on run 21: the clock report passes at SS, TT and FF (clock-pin
slew 62.1, 51.9 and 48.2 ps); flat timing misses in func at SS (setup
-59.0 ps, 75 endpoints), TT (hold -3.4 ps) and FF (hold -31.7 ps, 196
endpoints) and in shift at FF (hold -21.8 ps, 5 endpoints); the floorplan
check leaves only the utilization row open (SLVT 12.8% of cells).

The fixes of section 3 hold where they were aimed: no lone register takes
a branch's slew, and the output budget is missed on one port where it was
missed on six. What is left comes from the routed ECO itself:

* **Setup at the stream inputs.** The worst path, ``s_axis_tdata[341]``
  to ``u_ingress.skid_data_q[341]``, passes three hold buffers that
  ``repair_timing`` put on the port net, a long-wire buffer, and two port
  hold buffers of ``flow/eco_top.tcl``. Each round sizes its buffers on
  its own parasitics, and the full reroute after it lengthens the wires
  between them (one BUFx2 drives 21.5 fF at a 178 ps slew). 81 endpoints
  miss, most of them stream-input registers.
* **Hold on scan hops.** The worst, from
  ``u_distributor.g_bank[1].row_key_q[61]`` to the scan input of
  ``g_bank[0].u_fifo.write_ptr_q[1]``, holds four hold buffers from the
  two rounds and is captured 114 ps after launch. Round 2 repaired hold
  on round 1's wires; its full reroute, which routes the clock nets again
  too, changed both sides. This is read from the paths, not yet proved
  net by net.
* **Slew.** ``flow/eco_top.tcl`` sizes or buffers every slow net before
  the reroute, on placement estimates for the nets that the repairs made;
  the 154 pins are those that the last reroute left slow, worst the input
  of the port buffer ``output1114`` behind a BUFx2 with 44 fF of wire.

The next fix follows from these: a last repair round that reroutes only
the nets it touches and keeps every other wire, clock nets above all, so
that the sign-off reads the wires that the repair saw. The frozen flow's
incremental route stopped at the top with DRT-1231 on an SRAM write-data
pin (top run 16), so that round needs the SRAM pin edges kept free of new
cells. It was not run in this session.

**Trial of that round.** A trial outside the flow opened run 21's final
database with its extraction, removed the fill, and repaired as the
routed ECO does (``repair_design``, setup with the ECO's setup margin,
hold with its hold margin), with the incremental global route started
before the repairs. The repair reached +2.6 ps of setup and +10.0 ps of
hold on those parasitics, with 62 buffers for slew, 165 cells resized and
144 hold buffers, and left 48 slew pins. It touched 2,460 nets (with
every pin net of an SRAM that a touched net meets). Their detailed route,
with every other wire kept, stopped with DRT-1231: the D pin of
``u_distributor.g_bank[1].u_fifo.g_entry[1].entry_q[117]``, a register
that the repair had not moved, had no access point. That is the failure
of top run 16's incremental route, now on a register pin rather than an
SRAM pin, so clearing the SRAM pin nets does not cover it. A last round
that keeps the untouched wires needs the nets round each new or moved
cell cleared too, or the pins of its neighbours. A second trial cleared
also every net on a cell within 3 um in x and one row in y of the 941 new
or moved cells (14,143 nets more, 16,603 in all): its route stopped with
DRT-1231 on the same D pin, so the wires round the pin are not the cause.
The full-reroute rounds, which call ``pin_access`` before their global
route, met no DRT-1231 on the same kind of edits; whether that call is
what the incremental rounds lack is the next thing to test. This is
open.

6. Top run 22: a last round on kept wires
=========================================

**Pin access.** A third trial of the last round (the first trial's 2,460
nets) ran ``pin_access`` before the incremental global route ended, as
the full-reroute rounds do. Its detailed route passed the point of its
first pass where both earlier trials had stopped with DRT-1231 and
reached 80% of that pass with no error; it was stopped there, to run the
round in the flow. ``flow/incremental_route.tcl`` now makes
``global_route -end_incremental`` run ``pin_access`` first, and runs a
detailed route that stops with DRT-1231 again with the wires of every net
on the named pin's cell removed, up to three times.

**Port-register skew.** The nine port registers over the skew limit at
run 21 hang on two leaf buffers, ``clkbuf_leaf_31_clk_regs`` (six egress
control registers, ``u_egress.skid_valid_q`` among them) and
``clkbuf_leaf_17_clk_regs`` (three ingress control registers), clocked 55
and 49 ps after the port registers' mean at SS (``report_checks
-format full_clock_expanded`` on run 21's final database and SPEF). Both
leaves are loads of ``net2878``, which ``wire2878``, a BUFx16f that the
tree's clock-net repair placed at (156.4, 129.9) um, drives to nine leaf
buffers between x = 187 and 250 um. The far leaves' inputs read 266 and
247 ps of slew and 80 and 74 ps of wire delay. At FF the wire's share of
the arrival is larger, so the same registers stand 78 ps after the mean.

**The round.** ``make top-eco-last`` (``flow/eco_top_last.tcl``) follows
the two full-reroute rounds, which are unchanged (round 2's result is
kept as ``eco2.odb``; run 21's rounds were taken as they were, since their
inputs' sums match). On round 2's result, extracted again, it:

* buffers every clock net between tree buffers whose slowest load reads
  over 250 ps of slew at SS, at its loads' centroid: only ``net2878``
  (308.4 ps here; the next three nets read 161 to 190 ps and drive a
  quarter of the tree each, and a first attempt that also buffered those
  was stopped before its route);
* repairs as the earlier rounds do (``repair_design``, setup, hold, and
  ``flow/eco_top.tcl``);
* runs a last setup pass of threshold swaps and upsizing only, and hold
  again, since the hold and slew buffers had taken setup from +20.5 to
  -17.1 ps on the round's parasitics in a first attempt (stopped before its
  route);
* routes again only the 1,820 nets on new, moved or resized cells and the
  pin nets of the SRAMs that they reach (2,636 nets).

======================  ==================  ==================
Round figure, ps        Before (eco2.odb)   After the repairs
======================  ==================  ==================
Setup, func, SS         -66.8               +20.5
Hold, test pins free    -31.3               +10.0
Slew pins over limit    154                 6
======================  ==================  ==================

The detailed route of the 2,636 nets, with every other wire kept, took
65 min at 8 threads and ended with 0 violations and 760,603 um of wire
(round 2's: 761,097 um), with no DRT-1231 and so no second route.

**Sign-off of run 22** (``signoff run signoff/huqin_hag.toml -j 6
--record`` on ``make top-views FLOW_THREADS=8``, uncommitted scripts of
this section): hold, the output budgets and port-register skew pass, and
their pending rows read "nothing fails". Two items are left:

* setup at SS, -12.9 ps on 5 of 22,034 endpoints, TNS -30.5 ps, worst
  ``s_axis_tdata[396]`` to ``u_ingress.main_data_q[396]``: the path holds
  two hold buffers of ``repair_timing``, a BUFx2 long-wire buffer that
  drives 23 fF at a 155 ps slew, and two port hold buffers. The round had
  read +20.5 ps, on placement estimates for the nets that it made;
* slew, 26 pins over 320 ps at SS and 6 at TT and FF, worst the SE pins of
  the bloom clock gates ``u_bloom0.u_stage1_gate.u_icg`` (416 ps) and
  ``u_bloom2.u_stage1_gate.u_icg`` (403 ps), and four distributor entry
  clock gates: all on ``net2710``, the scan-enable branch that one
  BUFx12f at (205.6, 116.1) um drives to 24 loads over 132 x 39 um. The
  SS-only pins lie on stream-port nets whose BUFx2 input buffers drive
  two loads up to 110 um apart, and on three register D pins behind
  AO21x1 and OA21x2 drivers.

7. Top run 23: the last misses fixed on the routed database
===========================================================

``make top-eco-fix`` (``flow/eco_top_fix.tcl``) follows the last round:
run 22's ``eco.odb`` is kept as ``eco3.odb`` (its stamp moved with it,
since the stage's inputs are unchanged), extracted again in a session of
its own, and read as sign-off reads it. The stage's first reading equals
sign-off's on run 22: setup -12.9 ps, 26 slew pins. On that extraction it:

* gives each of the 13 nets with a slew miss a stronger driver: 8 BUFx2
  drivers become BUFx12f (the stream-port input buffers among them), the
  4 nets behind AO21x1 and OA21x2 drivers get a BUFx12f beside the
  driver, and ``net2710``, whose driver is a BUFx12f already, gets a
  second BUFx12f at the centroid of its 12 farthest loads, (181.1, 122.7)
  um. A first attempt put the buffer of a one-load net at its load, which
  leaves the long wire on the weak driver; it was stopped before its route;
* repairs setup by threshold swaps only (6 cells), which keep every
  footprint and wire, and hold where needed;
* routes again only the 284 nets whose cells it added, moved or resized.

======================  ==================  ==================
Stage figure, ps        Before (eco3.odb)   After the repairs
======================  ==================  ==================
Setup, func, SS         -12.9               +5.0
Hold, test pins free    +6.2                +10.0
Slew pins over limit    26                  2
======================  ==================  ==================

The route of the 284 nets took 50 min at 10 threads (its first pass
covers the whole die however few nets it routes) and ended with 0
violations and 760,745 um of wire. ``make top-views FLOW_THREADS=10``
then wrote the final database and GDS.

**Sign-off of run 23** (``signoff run signoff/huqin_hag.toml -j 12
--record``). Against run 22:

==============================  ==========================  ==========================
Figure                          Top run 22                  Top run 23
==============================  ==========================  ==========================
Setup at SS, func               -12.9 ps, 5 endpoints,      -28.4 ps, 3 endpoints,
                                TNS -30.5 ps                TNS -67.7 ps
Hold at FF                      +6.2 ps (met)               -5.3 ps, 9 endpoints,
                                                            TNS -29.6 ps
Output budgets                  met                         met
Slew over 320 ps                26 pins at SS, 6 at TT      18 pins at SS, 2 at TT,
                                and FF, worst 416 ps        0 at FF, worst 404 ps
Port-register skew, clock-pin   met                         met (clocks group passes)
slew
IR drop                         1.49% VDD, 1.28% VSS        1.49% VDD, 1.28% VSS
Wire, cell area                 760,603 um, 8,262.3 um2     760,745 um, 8,266.0 um2
==============================  ==========================  ==========================

The fix stage cleared what it aimed at (the scan-enable branch: no pin
over at FF, 2 at TT) but moved two sets of paths that its own reading
had left met:

* setup: the worst path is now ``s_axis_tdata[451]`` to
  ``u_ingress.skid_data_q[451]``, through three hold buffers of the first
  ECO round, a BUFx2 long-wire buffer that drives 18 fF at a 123 ps slew,
  and two port hold buffers, with 21.6 fF on the port net;
* hold at FF: ``u_bloom3.stage1_q[0]`` through SLVT cells into the SRAM
  pin ``u_bloom3.u_array0.u_array/wdata_in[4]``, whose clock comes from
  ``clkbuf_leaf_12_clk_regs`` 81.6 ps after its branch buffer, against
  the SRAM's 50 ps hold;
* slew: 18 pins at SS on stream-input nets behind the port hold buffers,
  partly other pins than run 22's.

A first look compared the cells of both worst paths in run 22's
``eco3.odb`` and run 23's ``eco.odb``. On the hold path, from
``u_bloom3.stage1_q[0]`` to the SRAM and along the SRAM's clock, every
cell has the same master and place in both, so what moved it lies in the
wires (the 284 rerouted nets, or nets that the router's later passes
ripped up round them). On the setup path, the port buffer ``input409``
and ``hold5856`` moved 0.108 um in legalization beside a resized cell,
so their nets were routed again, and the port net now carries 21.6 fF.
Which change moved the slew pins, and the wire changes on the hold path,
are not yet traced. The stage read +5.0 ps of setup, +10.0 ps of
hold and 2 slew pins after its repairs, with placement estimates for the
nets that it made, so its own reading does not see these moves. The next
step is to trace them on run 23's database, to read the stage's result on
a fresh extraction before it is kept, and to let the hold repair leave
the SRAM write-data paths and the stream-input paths to sizing rather
than buffers. Own checks on run 23: scan shift passes 20 of 20 chains
(and the bank's 4 of 4), the clock report passes at SS, TT and FF
(clock-pin slew 51.9 ps at TT), the floorplan check leaves only the
utilization row, and flat timing misses func setup at SS (-8.2 ps, 4
endpoints) and func hold at FF (-5.3 ps, 9 endpoints).

The whole run started with the setup, hold, slew, output-budget and
port-skew rows already taken out of ``signoff/pending`` (they were expected
to pass), so it reads the three misses above as failures. With the
setup, hold and slew rows restated on run 23, ``signoff run
signoff/huqin_hag.toml --only slack,electrical -j 4 --out
build/signoff/top23_rows`` reads both groups OPEN.


8. Top runs 24 and 25: threshold swaps on the routed wires
==========================================================

**What moved run 23's paths.** The fix stage read its figures after its
repairs on placement estimates for the nets that it made, and never read
its routed result. Read again on sign-off's own extraction of run 23
(``POLISH_STEP=read`` of ``flow/eco_top_polish.tcl``), the stage's result
gives setup -28.2 ps, hold -5.3 ps and 18 slew pins, as sign-off does.
The five stream-input nets over the limit are driven by BUFx2 port
buffers at x = 248 to 258 um whose loads stand 110 to 116 um west of
them (``input402`` to ``u_ingress.skid_data_q[445]`` at x = 142 um). Run
22 had read them under the limit; the route of the touched nets round
them took them over, and only a stronger driver, which needs a route,
mends that.

**A polish stage.** ``make top-eco-polish`` (``flow/eco_top_polish.tcl``)
now follows the fix stage, whose result is kept as ``eco4.odb``. It
extracts that result in a session of its own, reads it at SS and FF, and
changes only threshold flavors, which keep every footprint, pin and wire:
faster cells on missing setup paths where hold has room, slower cells on
missing hold paths where setup has room, faster drivers of pins over the
slew limit where hold has room. No sequential cell takes SLVT.

**Run 24** (``make top-views FLOW_THREADS=8``, the first form of the
stage, on run 23's fix result). The stage read setup +1.8 ps, hold +7.7
ps and 2 slew pins after 17 swaps. ``signoff run signoff/huqin_hag.toml
--only slack,electrical -j 4`` then read setup +1.9 ps and slew within
the limit except the same two pins, but hold -75.5 ps at SS, from
``s_axis_tdata[445]`` to ``u_ingress.skid_data_q[445]``, with 0.96 fF on
``net402``: the net had lost its wire. An odb count of the nets of two
pins or more without a wire read 0 in ``eco4.odb`` and 32 in run 24's
``eco.odb``, all of them nets of swapped cells. That form of the stage
began an incremental global route before its swaps (``repair_timing``
had stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet`` when
called without one). With it loaded, each ``swapMaster`` marks the
cell's nets dirty, and the next ``repair_timing`` routes the dirty nets
again globally and drops their wires. The stage now makes
its setup swaps as it makes its hold swaps, by ``replace_cell`` with no
global route loaded and no ``repair_timing``, and it counts the nets
without wires before its swaps and in the database that it writes, read
back, and stops if the counts differ. Its case, ``make polish-case``,
runs the stage on run 26's fix result with the global route loaded before
the swaps and ``repair_timing`` called after them, as in the first form:
the guard then stops with 0 nets without wires before and 40 in the
database written. Two earlier forms of the case, with the global route
loaded but no ``repair_timing``, dropped no wire (0 and 0), which is how
the cause above was narrowed. Run 24 is not used further.

**Trial on run 23's fix result** (the present stage run by hand with
``POLISH_ODB``, ``POLISH_SPEF`` and ``POLISH_OUT``, on sign-off's
extraction of run 23): 7 setup swaps, 3 hold swaps and 13 driver swaps;
0 nets without wires before and after. Its reading and sign-off's on its
database (``signoff run signoff/huqin_hag.toml -D layout=... --only
slack,electrical,routing -j 4``) agree:

======================  ==================  ==================  ==================
Figure                  Run 23 (sign-off)   Trial, own reading  Trial, sign-off
======================  ==================  ==================  ==================
Setup, func, SS         -28.4 ps            +1.8 ps             +1.8 ps
Hold, worst corner      -5.3 ps (FF)        +7.7 ps             +7.7 ps (FF)
Slew pins over limit    18 at SS, 2 at TT   2                   2 at SS (348 ps)
Routing group           pass                (0 unwired nets)    pass
======================  ==================  ==================  ==================

The two pins left are ``u_ingress.skid_data_q[445]/D`` and ``_56414_/A2``
on ``net402``, whose BUFx2 driver is SLVT already.

**Run 25: stronger drivers ahead of the route** (not kept). To mend the
two pins left, a run of the fix stage gave a stronger driver to every net
within a tenth of the limit (288 ps at SS, read on run 22's extraction),
since the route had taken those five stream nets over it, locked every
cell that kept its place and footprint while the new ones were legalized,
and repaired hold only to zero. It treated 158 nets: 70 buffer drivers
sized to BUFx12f, 62 nets given a BUFx12f beside their driver, one split,
and 28 output-port nets left (no cell loads to buffer). 54,624 cells were
locked, 262 nets routed again (0 violations, 759,844 um, 66 min at 8
threads). The polish stage then read:

======================  ==================  ==================
Polish figure           Before the swaps    After 18 setup and
                                            2 hold swaps
======================  ==================  ==================
Setup, func, SS         -61.6 ps            -35.8 ps
Hold, test pins free    +3.0 ps             +6.2 ps
Slew pins over limit    1                   1 (321.4 ps)
======================  ==================  ==================

The slew misses were gone but setup was 60 ps worse: the buffers beside
the drivers and the larger input pins of the sized ones added delay on
paths that had been met with little room, and the swaps could not win it
back (the last paths had no cell left with a faster flavor and hold to
spare). The screen was too broad for what it mended, and the stage's
script was taken back to run 23's form.

**Run 26** (``make top-views FLOW_THREADS=8`` at commit 4335530): run
23's fix result, whose stamp is unchanged, and the polish stage as in the
trial above. The stage has since changed only in its guard (the read-back
of the written database) and the case hook of ``make polish-case``; its
swaps are the same, but its stamp has changed, so the next ``make
top-views`` runs it and the stages after it again. Its polish made the same 17 swaps as the
trial (7 setup, 3 hold, 13 on drivers of slew pins, some cells twice), and
its final database holds the same 159,035 instances with the same masters
and places as the trial's after ``flow/finish.tcl`` (odb comparison).

**Sign-off of run 26** (``signoff run signoff/huqin_hag.toml -j 8
--record``, 50 min): SIGNOFF OPEN, 26 groups pass. Setup at SS +1.8 ps,
hold +7.7 ps at FF (+19.4 ps at SS, +14.4 ps at TT), in both modes; DRC,
LVS, equivalence, gate-level simulation, mutants, routing, clocks,
exceptions, IR drop (1.49%) and power (407.8 mW) pass. Open are the slew
row (2 pins at SS, 348 ps, on ``net402``), the levels row (the bank's own
die-area goal) and the top's die-area goal. The setup and hold rows were
taken out of ``signoff/pending`` before the run started.

Own checks on run 26: scan shift passes 20 of 20 top chains; the clock
report passes at SS, TT and FF (clock-pin slew 51.9 ps at TT); the
floorplan check on the final database has no miss; flat timing passes
hold at every corner and in both modes, and misses func setup at SS by
8.2 ps on 2 endpoints (``u_egress.out_q[21]`` to ``m_axis_tkeep[39]``
and ``[33]``), a top-only path. The function-mode SDC takes the stream ports'
delays from the register nearest the mean clock arrival
(``at_mean_arrival``). With the banks flat, their registers join the mean
and the register taken is ``u_bloom3.stage1_q[74]`` (468.1 ps at SS);
with the banks' Liberty views, as sign-off times the top, it is
``u_distributor.g_bank[2].u_fifo.g_entry[7].entry_q[19]`` (489.1 ps), and
the same path meets with +12.8 ps (an OpenROAD session on sign-off's
database and SS extraction). The flat check's reference is therefore 21
ps earlier than the top's own; the row ``flat_sta_huqin_hag`` stays
until the flat check takes the top's reference.

9. Top run 27 and the flat check's reference
============================================

**Run 27** (``make top-views FLOW_THREADS=6``): the polish stage's swaps
now live in ``flow/polish_swaps.tcl``, which the kit ECO's polish of the
top shares (``eco.rst``, section 9); ``flow/eco_top_polish.tcl`` keeps
the frozen top's session opening. Its stamp changed, so the polish, the
finish and the GDS ran again on run 23's fix result. The polish report
(``reports/polish.txt``) gives the same 17 swaps as run 26 (7 setup, 3
hold, 13 on drivers of slew pins) and the same readings: setup -28.2 ps
before and +1.8 ps after, hold -5.3 ps before and +7.7 ps after, 18 slew
pins before and 2 after. Run 26's sign-off stands for it; run 27 was not
signed off on its own.

**Flat timing on the top's reference.** ``scripts/flat_sta.tcl`` now
reads each level's SDC from a copy in which ``at_mean_arrival`` gives way
to the script's ``top_mean_arrival``. That proc ranks the registers by
sign-off's own measure (``::clock_arrival::latencies`` and
``::clock_arrival::at_vertex`` of the SDC helper), but leaves out the
SRAMs' clock pins and, at the top, every register inside a bank instance,
as the level's own timing does when it reads the SRAMs and the banks as
macros. It prints the register that it takes. The check stops if the SDC
has no ``at_mean_arrival``; ``make flat-sta-case`` shows that stop on
``tests/cases/huqin_hag_func_no_mean_arrival.sdc``, beside the earlier
case of a bank SPEF list without ``u_bank3``.

All 12 sessions (both levels, both modes, SS, TT and FF) were run on
the sign-off exports of top run 26 and bank run 16, each corner with its
own sign-off SPEF. Every session passes. At the top in func mode at SS
the clock's reference is
``u_distributor.g_bank[2].u_fifo.g_entry[7].entry_q[19]``, the register
that the top's own timing takes, and setup is +1.8 ps, as sign-off reads
it; the two output ports that missed by 8.2 ps now meet. The worst
slacks, in ps:

=========  =====  ======  ======  =====
Level      Mode   Corner  Setup   Hold
=========  =====  ======  ======  =====
hag_bank   func   SS      +6.8    +22.0
hag_bank   func   TT      +177.1  +13.3
hag_bank   func   FF      +253.0  +3.9
hag_bank   shift  SS      +8,999  +35.2
hag_bank   shift  TT      +9,158  +20.6
hag_bank   shift  FF      +9,235  +6.6
huqin_hag  func   SS      +1.8    +19.4
huqin_hag  func   TT      +149.4  +13.4
huqin_hag  func   FF      +224.4  +2.9
huqin_hag  shift  SS      +742.2  +33.7
huqin_hag  shift  TT      +826.5  +20.5
huqin_hag  shift  FF      +871.9  +7.0
=========  =====  ======  ======  =====

Flat hold at FF at the top, +2.9 ps, is below sign-off's +7.7 ps: the
worst flat hold path crosses a bank boundary, which the top's timing
reads through the bank's Liberty view. The row ``flat_sta_huqin_hag`` was
taken out of ``signoff/pending``.

10. Top runs 28 and 29: repeaters to the bank pins and the output ports
=======================================================================

**What was seen.** Flat timing, which since commit fcef04e judges every
pin's slew against its cell's limit, read 14 pins over 320 ps at SS inside
the banks on top run 27: the input buffers behind ``ctl_flush`` and
``ctl_occ_part[1]`` to ``[3]``, worst 757 ps at ``u_bank2/input4/A``. The
bank's Liberty view gives its pins no max_transition and a port has no
cell, so neither the flow's repairs nor sign-off's slew check judge the
slew at a bank pin or an output port. An OpenROAD session on run 27's
final database and extraction at SS, with ``set_max_transition 320`` on
the design, listed 11 bank pins and 46 output ports over 320 ps, worst
972 ps at ``scan_out[15]``; the 35 APB and interrupt outputs read 398 to
815 ps and 12 scan outputs 323 to 972 ps.

**Cause.** The wires, not the drivers. The nets into banks 0 and 2 each
run from one driver at x = 210 to 254 um some 170 to 213 um west to a pair
of bank pins at x = 40 um (a BUFx24 reads 35 ps at its output and 708 ps
at the bank pin, with 235 ps of wire delay). The APB and scan output
buffers stand beside their registers in the strip's middle, 260 to 340 um
(x and y) from their pins on the west edge. Comparing the top's reading at
the bank pin with the flat reading at the bank's input buffer gives the
bank's own wire from pin to buffer: 50 to 60 ps more at these slews.

**The boundary stage** (``flow/eco_top_boundary.tcl``, commit 649fb9f)
reads the polish result on its own extraction and gives each net with a
bank pin or output port over 250 ps, or a cell pin over its own limit, a
chain of repeaters (``flow/boundary_repeaters.tcl``): a BUFx6f at the
centre of the pins over the target and one every 80 um back towards the
driver, each at the nearest spot outside the banks and SRAMs. 250 ps
leaves room for the bank's own 50 to 60 ps and for the kit update's wire
capacitance. Top run 28 (``make top-gds FLOW_THREADS=8``) inserted 215
repeaters on 56 nets: 17 on 8 nets into 15 bank pins, 196 on 47 output
ports (35 APB and interrupt, 12 scan), 2 on ``net402``. Legalization moved
176 cells; 674 nets were routed again (0 violations, 760,613 um of wire,
2 h 24 min of detailed route at 8 threads, of which about 80 min on a
last single violation). On placement estimates alone, before and after
the repeaters, setup at SS went from -32.8 to -22.1 ps and hold at FF
stayed at -1.3 ps (same estimate both times, so the change is the
chains').

The route moved wires beside the nets it touched. On the result's own
extraction, 12 pins of 6 stream-input nets read 321 to 341 ps at SS; they
had read 277 to 312 ps before (``net241`` went from 277 to 341 ps). The
frozen top had 92 cell pins between 300 and 320 ps at SS before this
stage, so a route that moves wires can take some of them over. Setup
went from +1.8 to -1.0 ps.

**Second polish.** The polish swaps run once more on the boundary result
(stage ``top-eco-polish2``, the same scripts): 4 slew swaps on stream
input buffers (RVT to LVT, hold 61 to 90 ps) and 3 setup swaps; setup
-0.3 ps, hold +6.4 ps, 4 slew pins left on two nets whose drivers are SLVT
(``net398``, 327.5 ps; ``_21448_``, 323.6 ps). The header comments of
both stage scripts were corrected after the run (the bank-pin and port
counts); the code is unchanged, so the stage stamps were written again
from the corrected files rather than running the stage again.

**Sign-off of top run 28** (``signoff run signoff/huqin_hag.toml -j 6
--record``, 61 min, commit 649fb9f with the pending rows of the commit
after it): SIGNOFF OPEN, 25 groups pass, among them DRC, LVS,
equivalence, routing (0 router violations, 760,613 um), IR drop (1.49%),
power (407.9 mW), clocks and exceptions. Open are:

======================  ==================  ==================
Figure                  Top run 27          Top run 28
======================  ==================  ==================
Setup, func, SS         +1.8 ps             -0.3 ps (1 of
                                            22,034 endpoints)
Hold, FF                +7.7 ps             +6.4 ps
Slew pins over 320 ps   2 (348 ps,          4 (327.5 ps,
at SS                   ``net402``)         ``net398`` and
                                            ``_21448_``)
Bank pins over 250 ps   15 (11 over 320)    0 (worst 249.95 ps)
at SS, top's reading
Output ports over       47 (46 over 320)    0 (worst 218 ps)
250 ps at SS
Cell area               8,266.0 um2         8,297.3 um2
Placed cells            54,713              54,928
======================  ==================  ==================

The setup miss is the path from ``u_ctrl.level_active_q[0]`` through
four SLVT buffers of fan-out 10 to
``u_distributor.g_bank[0].row_bloom_q[11]``, whose wires the route moved;
the levels and goals rows are those of run 27. The slew and setup rows
are in ``signoff/pending`` with these figures.

**Flat timing of top run 28** (``make flat-sta STA_LEVELS=huqin_hag`` on
that sign-off run's exports and extraction): at TT and FF in both modes
every session passes with no pin over its cell's slew limit (run 27 had
10 pins at each). At SS both modes fail on the same 4 top pins that
sign-off reads, and func mode on the same -0.3 ps setup endpoint; no pin
inside a bank is over its limit at any corner.

**The size stage** (``flow/eco_top_size.tcl``, stage ``top-eco-size``)
takes what the second polish leaves: the buffer that drives a pin over
the slew limit takes the next stronger size of its flavor, and on each
path that misses setup by less than 5 ps each buffer on the path is tried
one size up and the step that gains the path the most is kept, all read
on the extracted wires with only the pin capacitances changed; the wider
cells are legalized and only the nets of resized and moved cells are
routed again. A dry run on the second polish's result read: 2 slew
steps (``input398`` and ``_48244_``, BUFx2 to BUFx3, SLVT, hold 114.6
and 125.1 ps at their outputs), 0 slew pins; 2 setup steps (``_60466_``
BUFx4f to BUFx6f, the missing path from -0.3 to +18.0 ps; ``_60499_``
BUFx3 to BUFx4f, another path from +1.9 to +11.1 ps); setup +6.9 ps,
hold +6.4 ps; 4 cells resized, 17 moved, 42 nets to route. Top run 29 is
that stage's run with the route (8 threads, in a build folder of its own
with the same inputs); it had not ended when this record was written, and
neither it nor the kit-update ECO on it is signed off.

