.. ===========================================================================
.. bench_checks.rst : reset to ready, COUNT run and bench cases
.. ===========================================================================

==========================
Run record: bench checks
==========================

1. Reset to ready
=================

The interface requires that no port accepts a transfer while the logic
behind it is in reset. An assertion of ``rst_n`` must bring
``s_axis_tready`` and ``m_axis_tvalid`` low within one ``clk`` period, and
the RTL gates both by the ``rst_n`` pin. The bench now checks every
assertion of ``rst_n`` that it makes, the one at power-on included. One
``clk`` period after the fall, both outputs must be low. At every ``clk``
edge while ``rst_n`` is low, no beat may be handed over on either stream
(valid and ready both high). An edge in the same time step as the fall saw
``rst_n`` high and is not judged. The older checks of the bench stay as they
were: both outputs low 1 ps after the fall, and low at every edge while
``rst_n`` is low.

The five resets of the ``core_reset`` run that fall at set phases of a
``clk`` cycle (0.05, 0.3, 0.5, 0.7 and 0.97 of the period) used to fall after
a fixed wait. Counted with the new checks, only one of them found both
streams in mid-transfer. Four of them (all but the one cut into the flush)
now wait for an edge at which both streams handed over a beat and still hold
valid and ready high, then fall at their phase. A stream counts as in
mid-transfer when a beat was handed over at the last edge before the fall
and the bench still offers the next beat (``s_axis_tvalid``) or still takes
one (``m_axis_tready``).

The bench prints one summary line per run. The figures of the runs that
assert ``rst_n`` more than once, from the sign-off bench run of the top on
this bench, are given below.

===============  ==========  ===========  ===========  =========  =================================
Run              Assertions  s_axis mid   m_axis mid   Both mid   Phases with both in mid-transfer
===============  ==========  ===========  ===========  =========  =================================
``core_reset``   17          5            5            5          0.05, 0.30, 0.50, 0.97, 0.68
``both_resets``  33          11           2            0          none
===============  ==========  ===========  ===========  =========  =================================

The reset at phase 0.68 is the one that cuts a spilling pass at full rate.
In every run both outputs were low in the same time step as the fall
(0.000 ns), since the simulation has no delays.

The check was seen to fail on ``tests/cases/huqin_hag_late_reset_gate.sv``
(``make bench-reset-gate-case``), a wrapper that hands ``rst_n`` to the
design 1.25 ns late. Its first reset, at phase 0.05, gave::

    BENCH FAIL test=core_reset,seed=1 at 1645.500 ns: reset to ready: s_axis transfer at a clk edge while rst_n is low (rst_n fell at 1644.550 ns)
    BENCH FAIL test=core_reset,seed=1 at 1645.500 ns: reset to ready: m_axis transfer at a clk edge while rst_n is low (rst_n fell at 1644.550 ns)
    BENCH FAIL test=core_reset,seed=1 at 1645.550 ns: reset to ready: s_axis_tready still high 1.000 ns after rst_n fell at 1644.550 ns, limit one clk period
    BENCH FAIL test=core_reset,seed=1 at 1645.550 ns: reset to ready: m_axis_tvalid still high 1.000 ns after rst_n fell at 1644.550 ns, limit one clk period

2. COUNT run
============

The COUNT adder mutant of the bank (level 1, bit 21) first shows on the
1,048,576th row of one key. The bench's ``count_carry`` test sends
1,048,640 rows of one key to each bank, four rows per beat at full rate, then
flushes the pass, so every group record is checked against the reference
model's SUM and COUNT. It simulates 1.05 ms and is run by ``make
bench-count-carry``, outside the sign-off runs. The mutant is applied by
``tests/cases/hag_adder_count_bit21_inverted.sv``, an adder that inverts that
one prefix bit in the 32-bit instance (``make bench-count-carry-case``). It
was also run on the mutant netlist of the bank's third mutant run
(Run record: bench, coverage, mutants, section 3).

The results are given below. The wall times include the Verilator build,
except on the mutant netlist, whose bench was already built by signoff.

=========================  ===================================  =======  =======  =========
Design                     Command                              Verdict  Run      Wall time
=========================  ===================================  =======  =======  =========
RTL                        ``make bench-count-carry``           pass     18.5 s   58 s
RTL, adder case            ``make bench-count-carry-case``      fail     15.1 s   48 s
Mutant netlist             signoff's bench, no mutant           pass     19.8 s   19.8 s
Mutant netlist, mutant 24  signoff's bench, mutant 24           fail     42.0 s   42.0 s
=========================  ===================================  =======  =======  =========

Both mutated designs fail on all four keys in the same way::

    BENCH FAIL test=count_carry,seed=1 at 1048899.500 ns: group 044fb9ec0b8d83df has SUM 336bd946a8be8799 COUNT 5242944, expected SUM 336bd946a8be8799 COUNT 1048640

3. Bench self-checks
====================

Two of the bench's own checks had never failed. Each is now seen to fail on
a case of its own, and its make target passes only when the bench fails with
that check's message.

``queue_final_pass`` re-streams keys that must all come back final, and the
bench stops when its model expects a group marked partial. With
``tests/cases/bench_shared_bloom_keys.sv`` every re-streamed pass gains eight
keys of one bank, bucket, partition and bloom pair. Four stay resident, the
others spill onto their bloom bits, and the resident four are then expected
partial (``make bench-partial-case``)::

    BENCH FAIL test=core_reset,seed=1 at 36758.510 ns: bench: a group of the re-streamed pass before rst_n with m_axis stalled is expected partial

The count of groups held by that pass is now checked apart from the marks,
so that one check cannot hide the other. It failed in the same run::

    BENCH FAIL test=core_reset,seed=1 at 36758.510 ns: bench: the re-streamed pass before rst_n with m_axis stalled holds 62 groups, expected 67

``zero_bloom_key`` solves for a key of a given bank and bucket whose bloom
indexes are both zero. ``tests/cases/bench_h2_on_crc32c.sv`` gives the bench
h2 on the CRC-32C polynomial, so that h2 equals h1 at level 0 and only bank
0, bucket 0 has such a key (``make bench-zero-bloom-case``)::

    BENCH FAIL test=both_resets,seed=1 at 209.510 ns: bench: no key of bank 1 and bucket 118 has zero bloom indexes

The bench's CRC self-check failed in the same run, as it should.

The case targets and their wall times, build included, are given below.

===========================  ===============  =======================  ==========
Target                       Run              Verdict                  Wall time
===========================  ===============  =======================  ==========
``bench-reset-gate-case``    ``core_reset``   failed as expected       35 s
``bench-partial-case``       ``core_reset``   failed as expected       33 s
``bench-zero-bloom-case``    ``both_resets``  failed as expected       37 s
``bench-count-carry-case``   ``count_carry``  failed as expected       48 s
===========================  ===============  =======================  ==========

4. Bench at RTL level
=====================

``signoff run signoff/huqin_hag.toml --only lock,design,bench -j 3`` passed
every stage (lock 2 of 2, design 14 of 14, bench 16 of 16) in 68 s, with
``bench_rows_per_kcycle=4000``, ``bench_same_key_rows_per_kcycle=1000`` and
``bench_uniform_rows_per_kcycle=3527``. The twelve runs simulated for 7.9 s
together, against 9.1 s in the same command on the bench before these
changes, both on a loaded machine.

5. Uniform-key rate over 30,000 cycles
======================================

Over the 4,000-cycle window of the first ``uniform`` run the figure moved
from 3,436 to 3,527 rows per 1,000 cycles across ``+seed=1`` to ``10``
(3,527 at seed 1). The queue model had given 3.53 rows per cycle, but it
let a row leave its FIFO in the cycle of its write, which the distributor's
FIFO cannot do (``count_q + need <= FIFO_DEPTH`` on the registered count,
head valid from the next cycle). With the drain of the RTL the model gives
3.47. The run now offers 120,000 rows and measures over 30,000 cycles. The
bench built with the flags of ``tests/bench.mk`` gave the figures below
(``+verilator+seed`` does not change the keys, which follow ``+seed``).

=======  ========================  =========
Seed     Rows per 1,000 cycles     Run time
=======  ========================  =========
1        3,465                     1.02 s
2        3,460                     1.02 s
3        3,468                     1.00 s
4        3,469                     1.00 s
5        3,473                     1.01 s
=======  ========================  =========

``signoff run --only design,bench,coverage,mutants -j 2`` took 10 min 50 s
with the longer run against 10 min 36 s without it, with the same verdicts,
coverage and surviving mutants. Gate-level simulation repeats the run on
each netlist, about 9 s longer on the synthesized netlist (measured from
one random start and from all ones) and not measured on the final netlist.

6. Not checked
==============

Gate-level simulation was not run on this bench. The older 1 ps checks
expect the outputs to fall in the time step of ``rst_n`` and hold only in a
simulation without delays, so a timed gate-level simulation would have to
drop them in favour of the one-period check. ``apb_pready`` is still held
only to the older 1 ps check, not to the one ``apb_clk`` period that the
specification gives it. The ``both_resets`` run never catches both streams
in mid-transfer, so the mid-transfer cases rest on ``core_reset`` alone, with
seed 1.
