.. ===========================================================================
.. bench_mutants.rst : bench, coverage and mutant runs at both levels
.. ===========================================================================

=====================================
Run record: bench, coverage, mutants
=====================================

1. Runs
=======

The testbench was run through ``signoff run --only
lock,design,bench,coverage,mutants`` at both levels. The bank is tested where
it stands, through the top's bench (all four copies). The first run was made
on the testbench as first written. Seven mutants survived, so the
``core_reset`` and ``both_resets`` runs were extended (resets cut spilling
passes with the output stalled and at full rate, the spilled keys are
re-streamed afterwards and must all come back final, keys with both bloom
indexes zero are added, and OCCUPANCY and LEVEL are read as soon as
STATUS.CORE_RESET clears). The second run was made on that bench.

The third run was made on the RTL in which ``s_axis_tready`` and
``m_axis_tvalid`` are gated by the ``rst_n`` pin, with the bench's reset to
ready checks added. The ``core_reset`` run now asserts ``rst_n`` at its five
cycle phases only when both streams are in mid-transfer (Run record: bench
checks, section 1).

The results of the three runs are given below.

=========  ======  ========  ========  ============  ================
Level      Run     Bench     Coverage  Mutants, all  Mutants, control
=========  ======  ========  ========  ============  ================
hag_bank   first   15 of 15  pass      27 of 30      20 of 20
huqin_hag  first   16 of 16  pass      27 of 30      19 of 20
hag_bank   second  15 of 15  pass      27 of 30      20 of 20
huqin_hag  second  16 of 16  pass      28 of 30      19 of 20
hag_bank   third   15 of 15  pass      27 of 30      20 of 20
huqin_hag  third   16 of 16  pass      28 of 30      19 of 20
=========  ======  ========  ========  ============  ================

In the third run the bank's coverage was 100% of lines and 98.5% of
branches, and the top's 99.8% of lines and 99.2% of branches. The mutant
stage took 251 s at the bank and 481 s at the top with three threads.

The bench figures of every run were ``bench_rows_per_kcycle=4000``,
``bench_same_key_rows_per_kcycle=1000`` and
``bench_uniform_rows_per_kcycle=3527``. The twelve runs take 8 to 10 s of
simulation together, as they did before the reset to ready checks were
added.

2. Surviving mutants
====================

The extended bench caught the stuck bloom set enable (top survivor 19). A
reset clears the bank's output register to zeros, so bloom stage 1 then holds
a spilled row with both indexes zero, and with the enable stuck it kept
setting bit 0 of word 0 after the clear walk. The zero-bloom keys show it as
a group marked partial.

The third run drew the same mutants as the second and left the same six
survivors, listed below with the reason that no port of the sign-off runs
shows them.

=========  ===============================================  =========================================================
Level      Mutant (signoff's words)                         Why no port shows it
=========  ===============================================  =========================================================
huqin_hag  ``hag_cdc.sv:196`` ``capture_addr_q`` bit 10     Every core register address has bit 10 at 0, and the
           stuck at 0                                       address is captured only for core requests.
huqin_hag  ``hag_sync.sv:16`` reset value of                In the first cycle after reset the request synchronizer
           ``u_apb_reset_sync.stage2_q`` inverted           also reads 0, and the flop is cleared again at the next
                                                            edge.
huqin_hag  ``hag_bloom.sv:101`` reset of ``u_bloom2``       The core reset reaches the bloom through a two-flop
           ``stage1_valid_q`` ignored                       synchronizer and lasts at least five edges, and the
                                                            valid bit is 0 by the second edge without its own reset.
hag_bank   ``hag_bank.sv:361`` reset of ``c1_row`` ignored  As above: ``c1_row`` follows ``c0_row``, which is in
                                                            reset, so it clears by the second reset edge.
hag_bank   ``hag_bank.sv:588`` reset value of               The view is reloaded in the first cycle after reset, and
           ``occupancy_view_q`` bit 0 inverted              no APB read reaches the core that early.
hag_bank   ``hag_adder.sv:32`` ``propagate_level[149]`` of  Level 1, bit 21 of the COUNT adder. It first shows on the
           the COUNT adder inverted                         1,048,576th row of one key, beyond the bench's time
                                                            budget. The COUNT run below catches it.
=========  ===============================================  =========================================================

3. COUNT run
============

The bench's ``count_carry`` test (``make bench-count-carry``) sends
1,048,640 rows of one key to each of the four banks at full rate in one pass
and checks every group record against the reference model when the pass is
flushed. It is not one of the sign-off runs, so signoff still counts the
COUNT adder mutant as a survivor.

The test was run on the bank mutant netlist of the third run, with and
without mutant 24 (``+signoff_mutant=24``). The results are given below.

=========================  =======  =========  =================
Design                     Verdict  Wall time  COUNT of each key
=========================  =======  =========  =================
Mutant netlist, no mutant  pass     19.8 s     1,048,640
Mutant netlist, mutant 24  fail     42.0 s     5,242,944
=========================  =======  =========  =================

The mutant carries out of bit 21 once bits 0 to 19 are all ones, so every
COUNT ends 2^22 too high::

    BENCH FAIL test=count_carry,seed=1 at 1048899.500 ns: group 044fb9ec0b8d83df has SUM 336bd946a8be8799 COUNT 5242944, expected SUM 336bd946a8be8799 COUNT 1048640

4. Not checked
==============

The mutant draw of other seeds was not run. Gate-level simulation of the
synthesized and final netlists passed at both levels in signoff run on bank
run 13 and top run 17, and was not repeated for the third run. COUNT wrapping
at 2^32 is checked only through the adder's own exhaustive and random tests,
which were run outside the repository while the RTL was written. The COUNT
run reaches bit 20 of the count and no higher.
