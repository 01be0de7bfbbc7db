.. ===========================================================================
.. bench_mutants.rst : bench, coverage and mutant runs at both levels
.. ===========================================================================

=====================================
Run record: bench, coverage, mutants
=====================================

1. Runs
=======

The testbench was run through ``signoff run --only
lock,design,bench,mutants,coverage`` at both levels. The bank is tested where
it stands, through the top's bench (all four copies). The first run was made
on the testbench as first written. Seven mutants survived, so the
``core_reset`` and ``both_resets`` runs were extended (resets cut spilling
passes with the output stalled and at full rate, the spilled keys are
re-streamed afterwards and must all come back final, keys with both bloom
indexes zero are added, and OCCUPANCY and LEVEL are read as soon as
STATUS.CORE_RESET clears). The second run was made on that bench.

The results of both runs are given below.

=========  ===============  ========  ========  ============  ================
Level      Run              Bench     Coverage  Mutants, all  Mutants, control
=========  ===============  ========  ========  ============  ================
hag_bank   first            15 of 15  pass      27 of 30      20 of 20
huqin_hag  first            16 of 16  pass      27 of 30      19 of 20
hag_bank   second 15 of 15            pass      27 of 30      20 of 20
huqin_hag  second 16 of 16            pass      28 of 30      19 of 20
=========  ===============  ========  ========  ============  ================

The bench figures of every run were ``bench_rows_per_kcycle=4000``,
``bench_same_key_rows_per_kcycle=1000`` and
``bench_uniform_rows_per_kcycle=3527``. The twelve runs take about 6 s of
simulation together.

2. Surviving mutants
====================

The extended bench caught the stuck bloom set enable (top survivor 19). A
reset clears the bank's output register to zeros, so bloom stage 1 then holds
a spilled row with both indexes zero, and with the enable stuck it kept
setting bit 0 of word 0 after the clear walk. The zero-bloom keys show it as
a group marked partial.

The six mutants below still survive. Each was attempted with the tests above,
and the reason it is not seen at the ports is given.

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
           the COUNT adder inverted                         1,048,576th row of one key. A run that long took 40 s
                                                            alone, over the bench's time budget.
=========  ===============================================  =========================================================

3. Not checked
==============

The mutant draw of other seeds was not run. Gate-level simulation of the
synthesized and final netlists passed at both levels in signoff run on bank
run 13 and top run 17, and the draw of that run left the survivors above. Two
of the bench's own self-checks ("a group is expected partial" and "no key has
zero bloom indexes") have never been seen to fail. COUNT wrapping at 2^32 is
checked only through the adder's own exhaustive and random tests, which were
run outside the repository while the RTL was written.
