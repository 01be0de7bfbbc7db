.. ===========================================================================
.. scan_enable.rst : scan_en timed in shift mode
.. ===========================================================================

==========================
Scan enable in shift mode
==========================

1. Cause
========

Both shift-mode SDCs held ``scan_en`` high with ``set_case_analysis``, and
both function-mode SDCs held it low. A port held by case analysis is a
constant and starts no timing path, so no path from ``scan_en`` was timed at
either level in either mode, although it reaches every scan flop's SE pin
and every clock gate's test enable. The function-mode hold dates from
placement run 3 (``placement.rst``, section 2), where ``scan_en`` could not
take the 1 ns cycle. The shift-mode hold had been there from the first SDC.
The sign-off configuration's ``scan_en`` budget of 0 to 0.1 ns judged
nothing, and the bank's Liberty views, written in function mode, gave the
pin no check.

On bank run 17 with the former shift-mode SDC
(``tests/cases/hag_bank_shift_scan_en_held.sdc``), flat timing stops::

    FAIL flat_sta hag_bank shift SS: no setup path from scan_en in shift mode

2. Fix
======

- Both shift-mode SDCs leave ``scan_en`` free with the input delay of its
  budget: 200 and 0 ps on ``clk`` in the bank, 100 and 0 ps on ``clk`` and
  again on ``apb_clk`` at the top, since the pin also reaches the scan
  flops of chain 19 on ``apb_clk``. ``test_mode`` stays held high.
- The top's function-mode SDC gives ``scan_en`` the same ``apb_clk``
  budget. It still holds the pin low for sign-off, but the flow frees both
  test pins for its hold repair (``flow/cts.tcl`` and the routed ECO
  stages), which now also sees the paths into the APB domain's SE pins.
  Setup is not repaired there, since ``scan_en`` cannot take 1 ns.
- The Liberty views of the bank, of its kit-update ECO and of the hand-off
  are written with ``scan_en`` free. The bank's FF view now has a hold
  check of 66.0 ps (rise) and 73.8 ps (fall) and a setup check of 265.6 ps
  at ``scan_en`` against ``clk``, where it had none, so the top's flow and
  sign-off time the pin.
- Flat timing (``scripts/flat_sta.tcl``) times ``scan_en`` in shift mode to
  every SE pin of the level, banks included, and fails when a pin is not
  reached.

3. Bank run 17
==============

The build folder had been lost, so the bank was built again from the
checkout (``make bank-views FLOW_THREADS=6``, 1 h 32 min). The constraints
that the flow reads changed only in comments, and every sign-off figure of
bank run 16 came back. ``signoff run signoff/hag_bank.toml -j 6 --record``
ended SIGNOFF OPEN on the die-area goal alone, with 27 groups passed. The
2,388 SE pins (2,376 scan flops and 12 clock gates) are now timed
endpoints. The worst shift-mode setup path of the run is one of them
(``timing/shift/SS/setup.rpt`` of the run)::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_out_fifo.u_head_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
         1    3.0073    0.0282    0.0124    0.4693 ^ scan_en (in)
        12   22.4367    0.1450    0.0783    0.5476 ^ fanout1042/Y (BUFx2_ASAP7_75t_L)
    ...
                        0.2118    0.0097    1.0189 ^ u_out_fifo.u_head_gate.u_icg/SE (ICGx1_ASAP7_75t_R)
                                            8.9523   slack (MET)

Its closest hold ends at FF are SE pins of the COUNT SRAM's forwarding
register (``timing/shift/FF/sta.tsv``)::

    slack  min  hold  0  0.013383  g_way[3].u_count_sram.g_forward.forward_data_q[46]$_DFF_P_/SE  scan_en

The figures before and after are given below.

================================  ==========================  ==========================
Item                              Bank run 16 (release run)   Bank run 17
================================  ==========================  ==========================
Timed endpoints                   11,856                      14,244
Paths from ``scan_en``, shift     none                        2,388 SE pins
``scan_en`` setup, shift, SS      not timed                   +8,952 ps
``scan_en`` hold, shift, FF       not timed                   +13.4 ps
Setup at SS, hold at FF (func)    +6.8 ps, +3.9 ps            +6.849 ps, +3.896 ps
Cell area, power                  2,061.7 um2, 81.6 mW        2,061.7 um2, 81.6 mW
================================  ==========================  ==========================

``make flat-sta STA_LEVELS=hag_bank`` passed its six sessions, with
``scan_en`` at +8,952, +9,213 and +9,357 ps of setup and +36.5, +23.2 and
+13.4 ps of hold at SS, TT and FF, on 2,388 of 2,388 SE pins.
``tests/scan/run.py hag_bank`` shifted through 4 of 4 chains, and ``make
clock-report STA_LEVELS=hag_bank`` passed at SS, TT and FF.

4. Kit-update ECO of bank run 17
================================

``make eco-bank eco-bank-views FLOW_THREADS=6`` (37 min) ran the bank's
kit-update ECO on bank run 17, with 0 banned cells of 39,008 instances and
12 of 12 SRAMs in place. ``signoff run signoff/hag_bank_eco.toml -j 6
--record`` ended SIGNOFF OPEN on the die-area goal alone, with 28 groups
passed, and read the release run's figures again: setup +1.253 ps at SS,
hold +5.232 ps at FF, 2,066.7 um2 of cells and 81.7 mW. In shift mode
``scan_en`` reaches the same 2,388 SE pins, with +8,933 ps of setup at SS
and +15.9 ps of hold at FF. ``make flat-sta-eco STA_LEVELS=hag_bank``
passed its six sessions (``scan_en`` hold +40.6, +27.2 and +15.9 ps at SS,
TT and FF), and the scan shift through the ECO netlist passed 4 of 4
chains.

5. Top
======

Top run 30 (``make top-gds FLOW_THREADS=8``) is the first top built on
these constraints and on bank run 17's views. Its detailed route was read
outside the flow, before any routed ECO stage, with the route stage's own
extraction (``build/huqin_hag/route.spef``) and the netlist written from
``route.odb``. Flat timing in shift mode first gave -757.3 ps of setup at
SS, on a path that starts on the ``apb_clk`` budget of ``scan_en`` and ends
at a clock gate in ``u_bank1`` on ``clk``::

    Startpoint: scan_en (input port clocked by apb_clk)
    Endpoint: u_bank1/u_bypass_gate.u_icg
              (rising edge-triggered flip-flop clocked by clk)
                                1000.0 1000.0   max_delay
                                -757.3   slack (VIOLATED)

That path is the pin's budget on one clock paired with the other clock's
flops, and it took the 1 ns bound of the handshake crossings. The
shift-mode SDC now gives such pairings one shift period with their own
``set_max_delay`` through the port. A false path instead was refused by
sign-off's constrained check (``signoff run --early``)::

    fail crossings/shift: clk to apb_clk: no bound on the paths to u_apb_regs.u_register_gate.u_icg/SE; apb_clk to clk: no bound on the paths to u_bank0/scan_en, u_bank1/scan_en and 55 more

The same bound cannot stand in the function-mode SDC, where ``scan_en`` is
held low, since sign-off fails an exception that matches no path. There
the pairing keeps the 1 ns bound, which only the flow reads, with the test
pins freed, and only for hold, where the crossings are not timed.

With the bound, the detailed route reads as below in shift mode. The other
misses of these sessions (hold -31.1 ps at SS and -52.5 ps at FF, slew) are
those that the routed ECO stages repair, and say nothing of the final top.

======  ==========================  ===================  ================
Corner  SE pins reached, of 19,664  ``scan_en`` setup    ``scan_en`` hold
======  ==========================  ===================  ================
SS      19,664                      +8,242.7 ps          +53.5 ps
FF      19,664                      +8,969.8 ps          +17.0 ps
======  ==========================  ===================  ================

6. Top runs 30 to 32
====================

Top run 30 finished its two-round routed ECO (round 1: slew pins 816 to
8, 2,043 hold buffers; round 2: 309 to 22, 286 hold buffers) and every
later stage to its GDS (``closure.rst``, section 11). Its sign-off
(``signoff run signoff/huqin_hag.toml -j 6 --record``, SIGNOFF FAIL on
slack and clocks) times
``scan_en`` in shift mode: setup +8,371.6 ps at SS, +8,820.5 ps at TT and
+9,055.9 ps at FF, hold +58.0, +35.5 and +14.9 ps. Its closest hold, at
FF (``timing/shift/FF/sta.tsv`` of the run)::

    slack  min  hold  0  0.014858  u_bloom0.stage1_q[186]$_DFF_P_/SE  scan_en

The run is not signed off: it misses setup in function mode by 18.3 ps
and has 14 slew pins at SS (``signoff/pending``). Top runs 31 and 32 add
a trim stage and a third polish (``closure.rst``, section 12). Sign-off's
timing groups on run 32 (``--only slack,clocks,electrical``) time
``scan_en`` in shift mode at +8,579.7 ps of setup at SS
(``u_bloom3.stage2_q[85]/SE``) and +15.7 ps of hold at FF
(``u_bloom0.stage1_q[186]/SE``), and read setup in function mode at
-5.4 ps on one path. The kit-update ECO of the current top (``make
eco-top``) and its sign-off (``signoff/huqin_hag_eco.toml``), the
flat timing, scan shift and clock report of run 32, and the top's
hand-off views were not made.

The bank's hand-off views, frozen and after the kit-update ECO, were
written again on bank run 17 and its ECO with the bank's side of the
target alone (``make handoff-frozen-bank handoff-eco-bank
HANDOFF_NEEDS=bank-views ECO_NEEDS="eco-bank eco-bank-views"``, while
the top was being built). Their Liberty views are the bank's own, byte
for byte at FF (``cmp``), and carry the ``scan_en`` setup and hold checks
of section 2. The top's side (``make handoff``) needs the finished top.

7. Top run 33
=============

Top run 33 (commit 15366e0) gives the one clock gate whose enable missed
setup in run 32 the LVT flavor (``closure.rst``, section 13). Its
sign-off (``signoff run signoff/huqin_hag.toml -j 6 --record``) passes
every timing, electrical and clock check in both modes, and times
``scan_en`` in shift mode as follows (``timing/shift/CORNER/sta.tsv`` of
the run, the closest pin at each corner):

======  ===================================  =====================================
Corner  ``scan_en`` setup                    ``scan_en`` hold
======  ===================================  =====================================
SS      +8,367.5 ps (``u_bank1/scan_en``)    +58.8 ps (``u_bloom0.stage1_q[5]``)
TT      +8,817.0 ps (``u_bank1/scan_en``)    +34.4 ps (``u_bloom0.stage1_q[186]``)
FF      +9,052.8 ps (``u_bank1/scan_en``)    +16.5 ps (``u_bloom0.stage1_q[186]``)
======  ===================================  =====================================

Flat timing across the hierarchy (``make flat-sta STA_LEVELS=huqin_hag``),
which reaches the SE pins inside the banks as well, reads +8,230.7 ps of
setup at SS and +16.5 ps of hold at FF from ``scan_en``, and passes at
every corner of both modes. ``make scan-sim`` shifts all 20 top chains.

8. Kit-update ECO of run 33
===========================

The kit-update ECO of run 33 (``make eco-top FLOW_THREADS=8``,
``eco.rst``, section 12) times ``scan_en`` in shift mode in its sign-off
at +8,292.3 ps of setup at SS (``u_bank1/scan_en``) and +22.8 ps of hold
at FF (``u_hash.out_value[203]/SE``), and in flat timing (``make
flat-sta-eco``) at +8,151.3 ps and +22.8 ps, with all 19,664 SE pins
reached. ``make scan-sim-eco`` shifts all 20 top chains. That sign-off
failed on port-register skew at FF in function mode, by 1.4 ps.

With the skew step after round 5 (commit 1b6fbe7, ``eco.rst``, section
13) the ECO's sign-off (``signoff run signoff/huqin_hag_eco.toml -j 10
--record``) is SIGNOFF OPEN on the die-area goal and the bank's OPEN
alone. It times ``scan_en`` at +8,292.3 ps of setup at SS
(``u_bank1/scan_en``) and +22.2 ps of hold at FF
(``u_hash.out_value[203]/SE``, ``timing/shift/FF/sta.tsv``). ``make
flat-sta-eco STA_LEVELS=huqin_hag`` reads +8,151.3 ps and +22.2 ps with
all 19,664 SE pins reached, and ``make scan-sim-eco`` shifts 4 of 4 bank
and 20 of 20 top chains. Both levels, frozen and after the ECO, now time
``scan_en`` in shift mode in sign-off, and no sign-off of them fails
on anything but the die-area rows.
