.. ===========================================================================
.. design_review.rst : failing cases found in the plan and their fixes
.. ===========================================================================

==============================
Huqin-HAG design review
==============================

1. Result
=========

The plan was checked against the requirements by working concrete cases
through it and recomputing its budgets. Every fault below was shown with a
failing case, and the plan and the specification were changed to fix it.
Rows 1 to 13 come from that review. Rows 14 and 15 were found later and were
handled in the same way. Testbench runs are named by their ``+test=`` plusarg.

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The SRAMs have no reset, so after power-up or a core reset C1 reads
       unknown or stale valid bits. Buckets look full, partitions freeze on
       the first rows, stale groups are added to and flushed, and stale bloom
       bits mark groups partial.
     - high
     - A 128-cycle initialization walk after every core reset clears the
       COUNT words and all bloom words, with ``s_axis_tready`` low until it
       ends.
     - core_reset, both_resets, tests/fourstate
   * - 2
     - A ready driven by a synchronous-reset flop completes a transfer at the
       edge that resets the logic behind it. Four rows are lost when
       ``rst_n`` falls with ``s_axis_tvalid`` high, and ``apb_pready``
       acknowledges a write that the reset discards.
     - high
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are gated by
       the asynchronously asserted reset of their domain.
     - core_reset, apb_reset
   * - 3
     - Synchronous-reset flops behind a clock gate get no edge during reset,
       so LEVEL keeps its value through ``apb_rst_n``.
     - high
     - Every clock-gate enable is ORed with its domain's reset.
     - apb_reset, core_reset
   * - 4
     - A core reset alone clears the core's acknowledge while the APB request
       stays up, so a command such as a flush is replayed after release, and
       the APB copy of LEVEL disagrees with the core.
     - high
     - Each reset is synchronized into the other domain and clears both sides
       of every handshake. A dropped command is reported in STATUS, APB
       copies of core fields are cleared, core registers answer with
       ``apb_pslverr`` during a core reset, and ``rst_n`` lasts at least
       three ``apb_clk`` periods.
     - core_reset, apb_reset, both_resets
   * - 5
     - A LEVEL write in mid-pass takes effect at an arbitrary row, so one key
       ends up in two resident groups that are both marked final.
     - high
     - A written level is held pending and becomes active only at the end of
       a pass with the engine empty. LEVEL shows both values.
     - apb, restream, random
   * - 6
     - CRC is linear, so a seed or a rotation of the CRC output cannot rehash.
       Keys that collided at earlier levels keep most of their field bits,
       with 6 of 13 bits varying at level 2 and none at level 3. The 39 field
       bits also exceed a 32-bit CRC.
     - high
     - The key is rotated by the level before hashing. Bank, bucket and
       partition come from CRC-32C, and the bloom indexes from a CRC-32 of
       the same rotated key.
     - tests/test_model.py (rank check), restream
   * - 7
     - Four rows per cycle cannot be reached with uniformly random keys at
       any FIFO depth (3.13 rows per cycle at depth 4).
     - medium
     - "Spread evenly" is defined as the four keys of a beat in four banks.
       The FIFO depth is 8, and the uniform-key rate is recorded and not
       bound.
     - workload, same_key, uniform, tests/test_model.py (queue model)
   * - 8
     - Measured as the top's own cells over the strip, the top reads about
       15% and no 3:2 outline around four 2:1 partitions can reach 52%.
     - high
     - Utilization is defined per level. The partition counts its cells over
       the core less SRAMs and halos, and the top counts everything in its
       core, flat. No padding or blockage is added to reach a figure.
     - scripts/check_floorplan
   * - 9
     - The streams cannot run north on M6, which is horizontal, and no top
       cell can be placed over a partition to buffer them.
     - medium
     - The streams run on M7 over banks 0 and 1 without buffers, and the port
       flops sit at the strip's south edge.
     - placement run of the top (runs/)
   * - 10
     - A pair of SRAMs of different types needs about 276 wires through a
       6 um pin channel, which does not fit.
     - medium
     - SRAM pairs are formed by type, so the pair shares its write data and
       needs about 210 wires.
     - placement run of the partition (runs/)
   * - 11
     - The C2 bypass loop meets 1.0 GHz only with a Kogge-Stone-class adder.
       An adder of 11 logic stages leaves no margin at SS.
     - medium
     - A Kogge-Stone-class adder is used, with the bypass register placed
       next to it.
     - placement run of the partition (runs/)
   * - 12
     - The top's flops run ahead of the partitions' clock leaves, so about 700
       inputs from the top need hold delay (about 1,400 buffers), and each
       SRAM input needs a hold buffer at FF.
     - medium
     - The buffers are counted in the top's cell estimate, and room is left
       at the pin channels and the strip's edges.
     - placement runs of both levels (runs/), hold at FF in sign-off
   * - 13
     - The first IR split (2% top, 1% partition) gave a partition about three
       times the drop it has, while the top's share was not shown to be
       enough.
     - low
     - The split is 2.5% at the top and 0.5% in each partition, as held in
       the locked limits.
     - IR check of ``signoff`` at both levels
   * - 14
     - The end of a pass was undefined, so a flush could split one pass or
       mix two of them (a gap in traffic during a DRAM refresh, or two passes
       back to back).
     - high
     - The accepted ``s_axis_tlast`` beat ends the pass and starts the flush.
       ``s_axis_tready`` stays low until the flush and the clears are done
       and the pending level is active.
     - restream, random, tests/test_model.py (pass boundaries)
   * - 15
     - A core reset could clear handshake data while the APB side was still
       sampling it, so a read completed with 0 and no error.
     - high
     - Data registers held by a handshake have no reset and do not load
       during reset. Only the request and acknowledge flops are cleared.
     - core_reset, both_resets
