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
handled in the same way. Rows 16 to 18 were found while the model, the RTL
and the first synthesis were built, and row 18 records an architecture change
made then. Rows 19 and 20 were found in the first layout runs, and row 19
records a change to the clock structure. Testbench runs are named by their ``+test=`` plusarg.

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
     - passes, restream, random, tests/test_model.py (pass boundaries)
   * - 15
     - A core reset could clear handshake data while the APB side was still
       sampling it, so a read completed with 0 and no error.
     - high
     - Data registers held by a handshake have no reset and do not load
       during reset. Only the request and acknowledge flops are cleared.
     - core_reset, both_resets
   * - 16
     - Under the freeze rule a key is never both resident and spilled in one
       pass: a resident key always hits, and a key that spilled meets a
       frozen partition on every later row. Every resident group is
       therefore complete, and a partial mark can only come from a bloom
       false positive (14 of 1,133 groups in the model's heavy test).
     - low
     - None. The requirements call for the bloom marks, which stay as
       specified. The interface states that a partial group may have no
       spilled rows.
     - spill, core_reset (zero-bloom keys), tests/test_model.py
   * - 17
     - The plan's size estimate (22,000 cells a partition, 16,000 at the top)
       sets the outlines. Synthesized, a bank has about 10,500 cells, so the
       smallest 2:1 outline that holds the row of twelve SRAMs reads about
       32% and not 53%. The top's own logic maps to about 37,000 cells,
       above the 32,000 ceiling and within the 1.5 times allowed in
       synthesis.
     - medium
     - No padding, blockage or added logic. The way count stays at 4, the
       utilization miss is listed in the run records and the README, and the
       top was reduced by clock gates on its wide registers.
     - scripts/check_floorplan.tcl, placement runs of both levels (runs/)
   * - 18
     - Change: the bank FIFOs at the top held 165 bits per row, of which 37
       were hash fields that can be computed again from the key. The fields
       are now hashed again at each FIFO head before the register that
       drives ``row_*``. The case checked was a row that waits in a FIFO
       across a level change, which cannot occur because the level changes
       only in CLEAR with every FIFO empty.
     - low
     - The FIFOs store key and value only. Order, depth and latency are
       unchanged.
     - every testbench run (hash fields are checked through the outcome of
       every row), restream
   * - 19
     - Change: the tree builder puts the SRAMs and the partitions on a
       macro tree of their own. Hung on the register tree's leaf nets
       instead, the SRAM clock pins (25 fF each) reached 439 to 866 ps
       at SS against 200 to 330 ps at the registers, which cost up to
       259 ps of setup and needed 3,900 hold buffers in the pin channels,
       where global routing then overflowed (clock runs 5a to 5c).
     - high
     - Each SRAM and each partition clock pin gets one BUFx12f beside it,
       fed from the tree net that switches at the wanted time. SRAMs are
       clocked 40 ps ahead of the registers, which covers most of their
       50 ps input hold, and partitions by their own mean register latency
       (specification, section 6.4).
     - Bank clock run 5d and its sign-off run, flat timing
       (scripts/flat_sta.tcl)
   * - 20
     - The plan's partition current (25 mA) sets the 0.5% IR-drop share.
       In the workload a bank draws 82 mW, about 117 mA, and its drop is
       0.76% on VDD and 0.91% on VSS with the plan's 5.4 um strap pitch.
     - medium
     - The bank's M5 and M6 straps are at 2.7 um. The share is the
       specification's and is not changed.
     - ``signoff run`` ir at the bank
