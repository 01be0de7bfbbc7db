.. ===========================================================================
.. closure.rst : bank run 16 and top run 19
.. ===========================================================================

=========================================
Run record: bank run 16 and top run 19
=========================================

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
