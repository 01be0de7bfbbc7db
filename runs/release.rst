.. ===========================================================================
.. release.rst : the release run of make signoff, against the README
.. ===========================================================================

=======================
Release 1.0: sign-off
=======================

1. The run
==========

``make signoff`` ran once from a clean checkout of commit 1d9bcec (a fresh
clone, with ``build/`` linked to the build folder that holds every stage of
that commit, so that each stage's stamp matched its inputs' content and no
stage ran again)::

    make -k -j2 signoff FLOW_THREADS=8 SIGNOFF_CORES=6

Before it, the stage check of ``make -n signoff`` found all 52 stages of
the clean checkout current (round 5 of the top ECO, ``eco.rst`` section 11,
is the new one). Wall time, from ``/usr/bin/time``: **2 h 9 min 10 s**
(12:45 to 14:54 UTC; the own checks ran first). Make ended with status 2, on one target:
``eco-signoff-top`` (the sign-off command ends with a non-zero status on
SIGNOFF FAIL).

2. Verdicts
===========

=================  ==============  ========  ==============================================
Configuration      Verdict         Passed    Open or failed
=================  ==============  ========  ==============================================
``hag_bank``       SIGNOFF OPEN    26        open: goals (die area)
``hag_bank_eco``   SIGNOFF OPEN    27        open: goals (die area)
``huqin_hag``      SIGNOFF OPEN    25        open: electrical (2 slew pins), levels (the
                                             bank's OPEN carried up), goals (die area)
``huqin_hag_eco``  SIGNOFF FAIL    26        failed: electrical, on a pending row that
                                             nothing fails under any more; open: levels,
                                             goals
=================  ==============  ========  ==============================================

The failed group of the top ECO is the slew row of ``signoff/pending``
that round 5 made untrue. The tool's lines::

    FAIL  electrical   13 of 14 items passed, 575 s
            fail pending/slew/*: nothing fails under the pending row huqin_hag_eco:electrical:slew/*: remove the row
    SIGNOFF FAIL huqin_hag_eco (not signed off): 26 passed; failed: electrical; open: levels, goals; not applicable: lock, antenna, rebuilt, faults, record

The row was taken out of ``signoff/pending`` after the run. ``signoff run
signoff/huqin_hag_eco.toml --only electrical -j 6`` on the same database
then read electrical PASS (13 of 13 items); the whole configuration was not run again.

The own checks of the same run (the scripts of commit 1d9bcec):

===========================  ==========================================================
Own check                    Result
===========================  ==========================================================
``fourstate``                FOURSTATE PASS
``final-check-bank``,        PASS hag_bank floorplan check, PASS huqin_hag floorplan
``final-check-top``          check
``flat-sta``                 12 of 12 sessions pass (both levels, both modes, SS, TT, FF)
``flat-sta-eco``             12 of 12 sessions pass, on the ECO netlists and extraction
``clock-report``             6 of 6 sessions pass
``scan-sim``                 4 of 4 bank chains, 20 of 20 top chains
``scan-sim-eco``             4 of 4 bank chains, 20 of 20 top chains
===========================  ==========================================================

3. Figures against the README
=============================

Each figure of the README's status table that this run changed; the bank,
its ECO and the frozen top read as in the first run (section 6), and
``runs/signoff.csv``, written by this run's ``--record``, changed only in
the ``huqin_hag_eco`` rows below.

=========================================  ==========================  ==========================
Figure                                     First run (73e6552)         This run (1d9bcec)
=========================================  ==========================  ==========================
Top ECO setup at SS, func                  +8.752 ps                   +1.875 ps
Top ECO hold at FF                         +8.895 ps                   +10.097 ps
Top ECO slew at SS, pins over              7 (326.1 ps)                0
Top ECO IR drop, worst rail                1.488%                      1.488%
Top ECO power at the workload (TT)         408.8 mW                    408.8 mW
Top ECO cell area (top's own cells)        8,309.2 um2                 8,310.5 um2
Top ECO wire length                        765,178 um                  765,068 um
=========================================  ==========================  ==========================

The README gives each figure of the right-hand column.

4. Found after the run
======================

The flat timing check does not judge slew in the scripts of this run.
Since commit fcef04e, ``scripts/flat_sta.tcl`` also counts every pin over
its cell's slew limit, inside the banks too, since the bank's Liberty view
gives its input pins no limit. ``make flat-sta`` and ``make flat-sta-eco``
at that commit, on the same databases: slack as above at every session,
and slew misses in every top session, none in the bank's:

==========  ==================  ==================
Session     Frozen top          Top ECO
==========  ==================  ==================
SS          16 pins, 757 ps     8 pins, 853 ps
TT          10 pins             6 pins
FF          10 pins             6 pins
==========  ==================  ==================

(The same counts in func and shift mode.) At SS, 14 of the frozen top's
pins and 7 of the ECO's are the banks' input buffers behind ``ctl_flush``
and ``ctl_occ_part[1]`` to ``[3]``; the frozen top's other two are the two
pins that sign-off reads, and the ECO's eighth is the top buffer
``wire2066`` behind bank 0's output ``sts_busy[0]`` (329 ps). The top's
flow and sign-off read the bank through its Liberty view, which carries no
slew limit on these pins, and so neither sees them. The check is a listed
miss of both tops.

5. What the release does not close
==================================

- The die-area goal and starting utilization of both levels (their ECOs
  keep the frozen outlines).
- Top slew at SS: 2 pins on the frozen top (net402), over by up to 28 ps.
- Slew across the bank boundary, seen flat (section 4).
- The levels group of the top and its ECO carries the bank's OPEN (its
  die-area goal).

Each sign-off item stands in ``signoff/pending`` with its figure and
cause; the flat slew miss is an own check's, and stands in the README's
open list.

6. The first release run, at commit 73e6552
===========================================

6.1 The run
-----------

``make signoff`` ran once from a clean checkout of commit 73e6552 (a fresh
clone, with ``build/`` linked to the build folder that holds every stage of
that commit, so that each stage's stamp matched its inputs' content and no
stage ran again)::

    make -k -j2 signoff FLOW_THREADS=8 SIGNOFF_CORES=6

``-k`` keeps make going past a failed target, so that every level's
verdict and every own check is read in one run; ``-j2`` runs two targets
side by side, each ``signoff run`` at 6 workers. Wall time, from
``/usr/bin/time``: **1 h 40 min 38 s** (06:27 to 08:08 UTC). Make ended
with status 2, on two targets: ``eco-signoff-top`` (the sign-off command
ends with a non-zero status on SIGNOFF FAIL) and ``scan-sim-eco`` (below).

Before it, the stage check of ``make -n signoff`` found all 51 stages of
the clean checkout current. A first attempt at commit f43c1cc
(``make -j2 signoff``, without ``-k``) stopped after 20 minutes, as it
should, on the own check ``flat-sta-eco``: ``FAIL flat_sta huqin_hag func
SS: 1 misses``, the top ECO's -5.9 ps of section 9 of ``eco.rst``. Round 4
(``eco.rst``, section 10) was made for that miss before this run.

The lock group is not applicable at every level in this run, since the
clone stood where no locked copy of the limits was beside it; CI compares
the lock (``.ci/run``).

6.2 Verdicts
------------

=================  ==============  ========  ==============================================
Configuration      Verdict         Passed    Open or failed
=================  ==============  ========  ==============================================
``hag_bank``       SIGNOFF OPEN    26        open: goals (die area)
``hag_bank_eco``   SIGNOFF OPEN    27        open: goals (die area)
``huqin_hag``      SIGNOFF OPEN    25        open: electrical (2 slew pins), levels (the
                                             bank's OPEN carried up), goals (die area)
``huqin_hag_eco``  SIGNOFF FAIL    24        failed: slack, routing (each on a pending row
                                             that nothing fails under any more); open:
                                             electrical (7 slew pins), levels, goals
=================  ==============  ========  ==============================================

The two failed groups of the top ECO are rows of ``signoff/pending`` that
round 4 made untrue: setup now passes (+8.8 ps at SS) and the routing group
finds no marker. The tool's lines::

    FAIL  slack        42 of 43 items passed, 535 s
            fail pending/setup/func/SS: nothing fails under the pending row huqin_hag_eco:slack:setup/func/SS: remove the row
    FAIL  routing      7 of 8 items passed, 2098 s
            fail pending/rules/*: nothing fails under the pending row huqin_hag_eco:routing:rules/*: remove the row
    OPEN  electrical   11 of 13 items passed, 529 s
            fail slew/func/SS: 7 pins over; worst _47523_/A1 0.3261 ns (at most 0.32), _48169_/A1 0.3261 ns (at most 0.32)
            fail slew/shift/SS: 7 pins over; worst _47523_/A1 0.3261 ns (at most 0.32), _48169_/A1 0.3261 ns (at most 0.32)
    SIGNOFF FAIL huqin_hag_eco (not signed off): 24 passed; failed: routing, slack; open: electrical, levels, goals; not applicable: lock, antenna, rebuilt, faults, record

Both rows were taken out of ``signoff/pending`` after the run, and the
slew row restated for the 7 pins. ``signoff run
signoff/huqin_hag_eco.toml --only slack,routing,electrical`` on the same
database then read slack PASS, routing PASS and electrical OPEN on that
row alone; the whole configuration was not run again.

The own checks of the same run:

===========================  ==========================================================
Own check                    Result
===========================  ==========================================================
``fourstate``                FOURSTATE PASS
``final-check-bank``,        PASS hag_bank floorplan check, PASS huqin_hag floorplan
``final-check-top``          check
``flat-sta``                 12 of 12 sessions pass (both levels, both modes, SS, TT, FF)
``flat-sta-eco``             12 of 12 sessions pass, on the ECO netlists and extraction
``clock-report``             6 of 6 sessions pass
``scan-sim``                 4 of 4 bank chains, 20 of 20 top chains
``scan-sim-eco``             4 of 4 bank chains; the top **not run**: "missing
                             build/eco/hag_bank/reports/scan_chains.txt"
===========================  ==========================================================

``scan-sim-eco`` looked for the bank's chain list in the bank ECO's folder,
where the ECO writes none (it stitches no chain again). Commit 279cabf
gives ``tests/scan/run.py`` the option ``--bank-chains`` and the make
target the frozen bank's list; ``tests/scan/run.py huqin_hag`` with the
target's arguments then passed on the same build: "scan shift: 20 chains
passed, 0 failed". ``make scan-sim-case`` still stops on its case.

6.3 Figures against the README
------------------------------

Each figure of the README's status table, as the release run read it.
"Same" means the README gives this figure.

=========================================  ==========================  ==========================  ======
Figure                                     Frozen                      ECO                         README
=========================================  ==========================  ==========================  ======
Bank setup at SS / hold at FF              +6.849 / +3.896 ps          +1.253 / +5.232 ps          same
Bank slew, worst at SS                     281.0 ps, 0 over            304.5 ps, 0 over            same
Bank IR drop VDD / VSS                     0.283% / 0.240%             0.284% / 0.240%             same
Bank power at the workload (TT)            81.63 mW                    81.74 mW                    same
Bank cell area                             2,061.7 um2                 2,066.7 um2                 same
Bank routing, DRC, LVS, equivalence        pass                        pass                        same
Bank mutants caught, all / control         27 of 30 / 20 of 20         27 of 30 / 20 of 20         same
Bank coverage, lines / branches            100% / 98.5%                100% / 98.5%                same
Top setup at SS, func                      +1.808 ps                   +8.752 ps                   same
Top output setup at SS                     +12.8 ps                    +63.9 ps                    same
Top hold at FF                             +7.721 ps                   +8.895 ps                   same
Top slew at SS, pins over (worst)          2 (348.1 ps)                7 (326.1 ps)                same
Top slew at TT and FF                      0 over                      0 over                      same
Top IR drop VDD / VSS                      1.487% / 1.284%             1.488% / 1.285%             same
Top power at the workload (TT)             407.8 mW                    408.8 mW                    same
Top cell area (top's own cells)            8,266.0 um2                 8,309.2 um2                 same
Top wire length                            760,745 um                  765,178 um                  same
Top routing, DRC, LVS, equivalence         pass                        pass (routing: no marker)   same
Top frozen comparison                      n/a                         pass                        same
Top mutants caught, all / control          28 of 30 / 19 of 20         28 of 30 / 19 of 20         same
Top coverage, lines / branches             99.8% / 99.2%               99.8% / 99.2%               same
=========================================  ==========================  ==========================  ======

Every frozen figure equals that of the earlier sign-off runs that the
README gave before this run (bank run 16; top run 26, whose database top
run 27 rebuilt with the same polish). The ECO figures of the top are new:
the last sign-off before it was on round 3 (``eco.rst``, section 9).
``runs/signoff.csv`` was written by this run's ``--record``: the rows of
``hag_bank``, ``hag_bank_eco`` and ``huqin_hag`` did not change, and
``huqin_hag_eco`` has rows for the first time.

6.4 What the release does not close
-----------------------------------

- The die-area goal and starting utilization of both levels (their ECOs
  keep the frozen outlines).
- Top slew at SS: 2 pins on the frozen top (net402), 7 on the top ECO,
  each over by at most 28 ps (frozen) and 6.1 ps (ECO).
- The levels group of the top and its ECO carries the bank's OPEN (its
  die-area goal).

Each stands in ``signoff/pending`` with its figure and cause.
