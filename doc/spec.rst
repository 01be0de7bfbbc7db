.. ===========================================================================
.. spec.rst : Huqin-HAG specification, floorplan and budgets
.. ===========================================================================

============================
Huqin-HAG specification
============================

1. Design
=========

Huqin-HAG is a hash aggregation engine for one DDR5-8000 channel of a
database offload processor. It groups rows by a 64-bit key and keeps a 64-bit
SUM and a 32-bit COUNT per group. Rows whose spill partition has filled up
leave the engine as spilled rows, and a bloom filter records their keys so
that each group can be marked final or partial when it is flushed.

The core clock ``clk`` is the channel's 1:4 controller clock. At 8000 MT/s on
a 64-bit channel the DRAM delivers 64 GB/s, and the 1:4 clock runs at
1.0 GHz, so the engine must take 64 bytes per cycle. That is one 512-bit beat
holding four rows of 128 bits (key and value). Ports, registers and the
outcome of every request are specified in the Huqin-HAG interface document,
which this specification does not repeat.

The design is built in ASAP7 and has two levels. The table below lists them
with the sizes used for planning.

==========  =============  ======  ======  ==============  =====================
Level       Module         Copies  SRAMs   Cell estimate   Outline
==========  =============  ======  ======  ==============  =====================
Partition   ``hag_bank``   4       12      22,000          2:1, 140.94 x 70.47 um
Top         ``huqin_hag``  1       8       16,000          3:2, 293.9 x 195.9 um
==========  =============  ======  ======  ==============  =====================

The whole engine holds about 104,000 placed cells and 56 SRAMs.

1.1 Targets
-----------

The specification's limits are listed below. Timing is checked at SS, 0.63 V,
100 C with 5% OCV, and hold is also checked at FF.

===========================================  ==================================
Item                                         Limit
===========================================  ==================================
``clk`` period, function mode                1.0 ns
``clk`` period, shift mode                   10 ns
``apb_clk`` period, every mode               10 ns
Setup uncertainty, hold uncertainty          30 ps, 8 ps
Derate on the SRAM's typical-only view       10%
Stream input delay, output delay             450 ps, 400 ps
APB input delay, output delay                4 ns, 4 ns on ``apb_clk``
SLVT share of cells                          at most 28%
Starting utilization                         53% partition, 52% top
Plain channel between partitions             at most 12 um
Static IR drop per rail                      3% (2.5% top, 0.5% partition)
SRAM power assumed for IR drop               0.8 mW per SRAM
Cell ceiling                                 44,000 partition, 32,000 top
Rows per 1,000 cycles, keys spread evenly    at least 3,990
Rows per 1,000 cycles, one key               at least 990
Rows per 1,000 cycles, uniform keys          recorded, not bound
===========================================  ==================================

2. Architecture
===============

2.1 Top units
-------------

Rows pass through the top units in the order of the table below. The depth
is the number of ``clk`` stages that a row spends in the unit.

=====================  ======================================================  =========
Unit                   Function                                                Depth
=====================  ======================================================  =========
``hag_ingress``        Skid buffer on ``s_axis``, so that ``s_axis_tready``    1
                       comes from a flop
``hag_hash``           Four lanes. Rotates each key by the active level and    1
                       computes the bank field of CRC-32C (section 4)
``hag_distributor``    Steers the four rows by their bank field into one FIFO  1 + FIFO
                       per bank (eight rows, up to four writes and one read
                       per cycle)
``hag_bank``           Bucket lookup, aggregate, allocate or spill (2.2)       3
``hag_bloom``          One per bank. Sets two bits per spilled key, probes     2
                       two bits per flushed group, clears between passes
``hag_egress``         Packs rows or groups into beats, types them in          2
                       ``m_axis_tuser``, skid buffer on ``m_axis``
``hag_apb_regs``       Registers and ``irq``                                   APB
``hag_cdc``            Request and acknowledge handshakes between the two      both
                       clock domains, built from ``hag_sync``
=====================  ======================================================  =========

A beat is accepted only when every bank FIFO has room for all of the beat's
rows that go to it. Each bank takes its rows in arrival order, so the outcome
of a row is fixed by the input and not by the stalls. The bank FIFOs hold
only key and value (128 bits). The bucket, the partition and both bloom
indexes are hashed again from the key at each FIFO head, in the cycle before
the register that drives the bank's ``row_*`` port, so 37 bits per queued row
are not stored. The bank stores the bloom indexes with each resident group,
so the flush probe needs no further hash.

2.2 Bank pipeline
-----------------

Each bank holds 128 buckets of four ways. All twelve SRAMs are read every
cycle at the bucket address, and the way that a row hits or allocates is
written at the end of its stage C2. The stages are given below.

=====  =========================================================================
Stage  Work
=====  =========================================================================
C0     Drives the bucket address to the twelve read ports. Compares the key and
       bucket with the row one ahead, so that C1 can apply that row's
       allocation without a second wide compare.
C1     Four 64-bit key compares and the valid bits, with the allocation and
       the freeze of the row one ahead applied. Picks the lowest free way and
       decides hit, allocate or spill. Freezes the partition when a miss finds
       the bucket full. Registers the aggregates of all four ways.
C2     Selects the way's aggregates, then the bypass (a two-input select
       between SRAM data and the previous result), then adds SUM (64 bits) and
       COUNT (32 bits). The adder outputs drive the SRAM write data and the
       bypass register directly. An allocation writes the key, the value, a
       count of one, the valid bit and the bloom indexes.
=====  =========================================================================

Row *i* writes its bucket at the edge that ends its C2. The following rows
get that bucket's data as shown below, and no other bypass exists.

===============  ==================================  ===============================
Row              Read of the bucket                  Source of the data
===============  ==================================  ===============================
*i* + 1          One edge before row *i* writes      Bypass register in C2
*i* + 2          At the edge where row *i* writes    Forwarding in ``hag_sram_2p``
*i* + 3, later   After row *i* has written           SRAM
===============  ==================================  ===============================

The wrapper forwards a write to a read of the same address at the same edge
(write-first). The address match is registered one cycle early, so only a
two-input select follows the SRAM read data. Consecutive rows of one key
therefore never stall the bank.

The bank never stalls a row in flight. It takes a new row only while its
output FIFO has room for every row in C0 to C2 plus the one being taken, so
back-pressure on ``m_axis`` stops the input and never holds SRAM read data.

2.3 End of a pass and flush
---------------------------

The accepted beat with ``s_axis_tlast`` ends the pass. ``s_axis_tready`` falls
and stays low while the engine drains, flushes and clears, and the engine
states are those of the Huqin-HAG interface, section 5. The flush starts only
when the ingress, the hash stage, the distributor, every bank and every bloom
write stage are empty, so no spilled key can set its bloom bits after the
probe has read them.

During the flush each bank scans its 128 buckets in order, sends each valid
way as a group on ``out_*`` and clears the valid bits behind it. Each bank
sends at most one group per cycle and the egress carries three records per
beat, so a full engine (2,048 groups) needs at least 683 cycles to flush. The
bloom arrays are then cleared in 128 cycles, together with the frozen bits and
occupancy counts. The pending level becomes active only after that clear, so
every row of a pass is hashed at one level.

2.4 Initialization walk
-----------------------

The SRAMs have no reset. After every core reset, and before the engine
accepts a row, a walk writes zero to the COUNT word (which holds the valid
bit) of every bucket and way and to every word of the bloom SRAMs. Both memory
types have 128 words, so the walk takes 128 cycles. With the two-stage reset
synchronizer and the registered ready this keeps the time to the first
accepted beat within the bound of the Huqin-HAG interface, section 1.2.

3. Memories
===========

All 56 SRAMs are the PDK's ``fakeregfile_128x64`` (8.36 x 33.6 um, 128 words
of 64 bits, one read and one write port, bit write mask). They sit behind the
wrapper ``hag_sram_2p``, which ties both clock pins to ``clk``, ties the mask
high where no mask is used and holds the enables low in reset. The PDK's
Verilog model does not match the LEF's ports, so the project's model in
``rtl/macro`` is used for simulation. The read data arrive 218 ps after the
clock edge. The PDK gives only a typical view of the SRAM, so every figure
that depends on SRAM timing is an estimate and carries the 10% derate.

The SRAMs are used as follows.

===========================  =====  ====================================================
Place                        Count  Contents of a word
===========================  =====  ====================================================
``hag_bank``, key            4      Key (64 bits)
``hag_bank``, SUM            4      SUM (64 bits)
``hag_bank``, COUNT          4      COUNT (32 bits), valid bit, two bloom indexes
                                    (26 bits), 5 bits spare
Top, bloom                   8      Two per bank, 8,192 filter bits each, set through
                                    the write mask
===========================  =====  ====================================================

The count is 4 banks x 4 ways x 3 + 8 = 56 SRAMs. The resident capacity is
4 banks x 128 buckets x 4 ways = 2,048 groups. Each bloom index has 13 bits
(a 7-bit word address and a 6-bit bit select), which addresses one
8,192-bit array, so each bank needs two arrays for its two indexes.

3.1 Way count
-------------

The way count is the sizing parameter. It was planned at four and may be set
from three to five after the first synthesis, to come nearest 104,000 placed
cells. The table below shows what it changes.

=====  ==============  ===========  =========  ===============================
Ways   SRAMs in total  Capacity     SRAM row   Throughput
=====  ==============  ===========  =========  ===============================
3      44              1,536        111.2 um   unchanged
4      56              2,048        136.3 um   unchanged
5      68              2,560        179.4 um   unchanged
=====  ==============  ===========  =========  ===============================

A way adds three SRAMs per bank, one 64-bit key compare and wider way
selects. The occupancy counts (10 bits) hold up to 640 groups per partition,
which covers five ways. With three or five ways each SRAM type has an odd
count, so one SRAM of each type stands alone with its own pin channel and
takes 14.36 um of the row.

4. Hashing
==========

4.1 Field map
-------------

The fields, polynomials and seeds are given in the Huqin-HAG interface,
section 4.1. The bank, bucket and partition need 13 bits and the two bloom
indexes 26 bits. A 32-bit CRC cannot supply 39 independent bits, so the bloom
indexes come from a second CRC (CRC-32) of the same rotated key.

Each output bit of either CRC is an XOR of at most 38 key bits and the seed
term. This is six levels of two-input XOR, and the level's rotation is a
four-input select on a value that is static during a pass, so the hash fits in
one stage (section 9.2). The seed term is a register because CRC is linear in
its initial value.

4.2 Why the key is rotated
--------------------------

A CRC is linear over GF(2) in its data, so each field is a fixed matrix times
the key, XORed with a constant that depends only on the seed. Changing the
seed alone changes that constant and nothing else. Keys that had the same bank,
bucket and partition at level 0 then share them at every level, and a spill
pass that is streamed again lands in the same buckets as before. Rotating the
key left by 13 x *L* bits before hashing gives each level a different matrix.

The reference model computes the rank of the fields by elimination over
GF(2), for keys that had the same bank, bucket and partition at every earlier
level, and its tests (``tests/test_model.py``) hold the result. The table
below is its output (``python3 -m model ranks``).

=====  ===============  =====================  ======================
Level  Key bits still   Bank, bucket and       Both bloom indexes
       free             partition (13 bits)    (26 bits)
=====  ===============  =====================  ======================
0      64               13                     26
1      51               13                     26
2      38               13                     26
3      25               13                     25
=====  ===============  =====================  ======================

With the rotation every field keeps all its bits varying at every level, and
each bloom index alone also keeps its 13 bits. At level 3 the two bloom
indexes together reach 25 bits because only 25 key bits remain free after
three levels of 13 common bits. This is a property of 64-bit keys and not of
the map. With the seed alone the bank, bucket and partition have rank 0 at
levels 1 to 3. Rotating the CRC output instead of the key leaves 6 of 13 bits
at level 2 and none at level 3.

5. Distributor FIFO depth
=========================

With keys spread evenly (the four keys of each beat in four different banks)
each bank gets one row per beat and drains one per cycle, so the engine takes
four rows per cycle at any depth. A beat whose four rows go to one bank can
enter only if the FIFO holds at least four rows, which sets the minimum
depth. With one key the engine takes one row per cycle from a depth of five.
At a depth of four such a beat waits for an empty FIFO, so four rows take
five cycles.

With uniformly random keys each bank is loaded at one row per cycle on
average, so no finite depth reaches four rows per cycle. A queue model was
used to choose the depth. It offers a beat every cycle, draws each key's bank
at random, and accepts a beat only when all of its rows fit on the
occupancy at the start of the cycle. Each FIFO drains one row per cycle if
it held one at the start of the cycle, so a row leaves no earlier than the
cycle after its write, as in the RTL. Its results (``python3 -m model
queue``) are given below.

=====  ======================  =====================
Depth  Uniform keys, rows per  Flops per bank FIFO
       cycle                   (128-bit rows)
=====  ======================  =====================
4      2.88                    512
8      3.47                    1,024
16     3.74                    2,048
=====  ======================  =====================

Depth 8 is used. Doubling it to 16 would add 0.27 rows per cycle for another
4,096 flops at the top, about a quarter of the top's cell estimate. The
testbench records the uniform-key rate as ``uniform_rows_per_kcycle``, over
30,000 cycles.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The two clocks are listed below. They are asynchronous to each other.

=============  ==================  =================  ======================================
Clock          Function mode       Shift mode         Domain
=============  ==================  =================  ======================================
``clk``        1.0 GHz             100 MHz            Everything but the APB registers
``apb_clk``    100 MHz             100 MHz            ``hag_apb_regs``, APB side of
                                                      ``hag_cdc``
=============  ==================  =================  ======================================

Every crossing is a request and acknowledge handshake through two-flop
``hag_sync`` synchronizers, and data crosses only while it is held by that
handshake. A data register held by a handshake has no reset and does not
load during reset. Only the request and acknowledge flops are cleared, so a
core reset cannot change data that the APB side is sampling. Clock gates
(``hag_clock_gate``) gate the bank pipeline, the flush scanner, the FIFO
storage and the APB register writes.

6.2 Resets
----------

Each reset is asserted asynchronously and released through a
``hag_reset_sync`` in its own domain. Every other flop has a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. The following
rules make that safe.

* ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are gated by their
  domain's reset pin itself, ahead of its synchronizer, so no transfer
  completes at the edge that resets the logic behind it.
* Every clock-gate enable is ORed with its domain's reset, so gated flops see
  the reset.
* Each bank takes the core reset from its own register in the top, placed
  beside the bank, so the strip's reset tree and the bank's tree each have a
  full cycle. The banks therefore enter and leave reset one cycle after the
  strip, and the top's side of ``row_*`` and ``out_*`` is reset no later than
  the bank's.
* Each reset is also synchronized into the other domain and clears both sides
  of every handshake. A pending command is dropped and reported in STATUS.
  APB copies of core-held fields clear with the core reset, and an APB access
  to a core register during a core reset completes with ``apb_pslverr``.

What each reset does alone, and the minimum lengths, are given in the
Huqin-HAG interface, section 1. The 30 ns minimum of ``rst_n`` is three
``apb_clk`` periods, so three ``apb_clk`` edges fall within any pulse whatever
its phase, and at least two of them sample it cleanly on the APB side.

6.3 Modes and scan
------------------

In function mode ``scan_en`` and ``test_mode`` are low, and the
function-mode constraints hold them there. In shift mode ``test_mode`` is
high and the reset synchronizers are bypassed, ``clk`` runs at 100 MHz, and
``scan_en`` is high while the chains shift. It also opens the clock gates
through their test pin. Its paths to every scan enable and clock-gate test
pin are timed in shift mode at the 10 ns period, from its port budget
(Huqin-HAG integration notes, section 4.1). Each bank has four chains
and the top has twenty (Huqin-HAG interface, section 9). Chains never mix
clock domains, and no chain ends on the first stage of a synchronizer.

The chains are stitched after placement. Each domain's scan flops are cut
into vertical stripes of equal count, one stripe to a chain, and each stripe
is walked in rows of 4.32 um, alternately left to right and right to left.
The flops of every ``hag_sync`` stay out of the chains. Every ASAP7 scan flop
has only an inverted output, so each stage inverts the shifted bit.

A scan hop has no logic between its two flops, so it fails hold at FF
wherever the capturing flop is clocked later than the launching one. At the
top, therefore, each chain is walked again once the clock tree is built. It
keeps its flops, and the flops are grouped by the leaf clock net that
drives them. The leaves are taken in falling order of clock arrival, in bins
of 8 ps, and each bin and each leaf is walked by nearest neighbour. Every
hop then captures no later than it launches, but for hops between leaves of
one bin. The chain list that the scan shift simulation reads is written
again in the new order.

6.4 Clock trees
---------------

Each clock port drives a tree of its own, built by the tree builder over the
registers and the clock gates, so ``apb_clk`` never shares a buffer with
``clk``. SRAM and partition clock pins are taken off the tree builder, which
would otherwise put them on a macro tree of their own that switches well
ahead of the registers. After the tree is built each of them gets one
buffer beside it (BUFx12f, which drives the 50 fF of an SRAM's two clock
pins), fed from the tree net whose driver switches nearest the wanted time.
The wanted time is given in the table below.

=======================  ==========================================================
Pin                      Buffer input switches at
=======================  ==========================================================
SRAM ``rclk``, ``wclk``  mean register arrival, less 30 ps for the buffer and a
                         40 ps lead
Partition ``clk``        top's mean register arrival, less 30 ps for the buffer
                         and the partition's own mean register latency, read
                         from the partition's clock report
=======================  ==========================================================

At the top, the tree builder sizes the branch behind each clock gate on its
own, and the median arrivals of the gated registers spread over about 60 ps
at SS. Each gate whose registers' median arrival is more than 10 ps earlier than
that of the gate at the ninetieth percentile gets one clock buffer ahead of
its clock pin per round, for at most six rounds. The bank's gates are left
as built.

The SRAM lead is useful skew. It turns most of the SRAM's 50 ps input hold
into slack, so that few hold buffers are needed in the pin channels, and it
gives the same 40 ps to the read path into the key compare. The write data
from the C2 adders give them up.

7. Floorplan
============

7.1 Top
-------

The top is a 3:2 rectangle. The four partitions sit in two rows with a
full-width strip between them, and each partition's pin edge faces the strip.

::

            +--------------------+----+--------------------+
            |  bank 2 (MY)       |    |  bank 3 (R0)       |
            |  pins on south     | ch |  pins on south     |
    west:   +--------------------+----+--------------------+
    APB,    |  strip: bloom SRAMs of banks 0 and 2 (west),  |
    clocks, |  hash, distributor, egress, APB registers,    |
    resets, |  bloom SRAMs of banks 1 and 3 (east)          |
    scan,   +--------------------+----+--------------------+
    irq     |  bank 0 (R180)     |    |  bank 1 (MX)       |
            |  pins on north     | ch |  pins on north     |
            +--------------------+----+--------------------+
               south: s_axis and m_axis pins

Each row of partitions is centred on the core, with its channel in the
middle, and the columns of core beside the partitions hold no rows. Both
streams enter and leave on the south edge in the pin order of the
stream-fabric neighbor, which the team keeps as a file that the pin placement
reads. A stream pin that would sit under one of the top's M7 strap pairs is
moved east past it, since its net has no other way north over the
partition. APB, clocks, resets, scan and ``irq`` are on the west edge. The
streams run north over banks 0 and 1 on M7 into the strip. No top cell can be
placed over a partition, so these wires are unbuffered for about 70 um and
the stream port flops sit at the strip's south edge. Each bank's two bloom
SRAMs are placed in the strip opposite that bank's pin field, because the
spilled rows and flushed groups that use them leave the bank there.

The partition's pin field for the bloom arrays lies near its east end. Banks
1 and 3 keep that orientation, so their bloom SRAMs stand at the strip's east
end. Banks 0 and 2 are also mirrored about the y axis (R180 and MY), so that
their bloom pin fields, and with them their SRAMs, lie at the strip's west
end, and the key pin fields of all four banks meet at the middle channel.
With all four banks in one orientation (top runs 11 to 14), the bloom SRAMs
of banks 0 and 2 stood in the middle of the strip, where 34 um of the 68 um
strip height were left for the traffic between the strip's halves, and
global routing overflowed there (see the top routing record). A mirrored
bank's origin lies on the M5 track grid, so that its pins, at its origin
plus its width less their own offset, stay on the top's tracks.

7.2 Partition
-------------

The twelve SRAMs stand in one row along the long edge opposite the pins. They
form mirrored pairs whose pin edges face each other across a 6 um pin
channel, and each pair holds two SRAMs of one type. Both SRAMs of a pair then
share one write-data bus and the read address, so the channel carries about
210 wires (128 read data, 64 write data, 14 address, 2 write enables, read
enable and clock). A mixed pair would need about 276 wires. The vertical
layers M3 and M5 give 48.6 tracks per um, so 6 um holds 292 tracks, which is
72% use for a pair of one type and 95% for a mixed pair. The back edges of
neighboring pairs carry no pins and abut, so the row is 6 x (2 x 8.36 + 6) =
136.3 um long.

The pipeline sits between the SRAM row and the pin edge, with the key compare
in front of the key SRAMs and the adders in front of the SUM and COUNT SRAMs.
Each SRAM has a 1.08 um halo on its pin edge, which lies inside the pin
channel, and on its edge toward the pipeline. The rest of each pin channel
(about 3.9 um) holds the hold buffers at the SRAM inputs.

7.3 Pins
--------

The pin counts per edge, taken from the port lists of the Huqin-HAG
interface, are given below.

===========  ======  ==================================================  =====
Level        Edge    Ports                                               Pins
===========  ======  ==================================================  =====
Partition    Strip   ``row_*`` (167), ``out_*`` (193), ``ctl_*`` and     403
             side    ``sts_*`` (32), clock, reset and scan (11)
Top          South   ``s_axis_*`` (579), ``m_axis_*`` (599)              1,178
Top          West    ``apb_*`` (85), clocks and resets (4), scan (42),   132
                     ``irq`` (1)
===========  ======  ==================================================  =====

The partition's 403 pins need 19 um of its 140.9 um edge at one M5 track
each. The top's 1,178 stream pins need 75 um of the 294 um south edge at one
M7 track each, and they fit within the width of banks 0 and 1. The top's
north and east edges carry no signal pins.

7.4 Outlines and utilization
----------------------------

Starting utilization is measured on the scan-inserted netlist at the
floorplan. In a partition it is the standard-cell area over the core area
left after the SRAMs and their halos. At the top it is the area of everything
that the top's core holds, taken flat (the cells of the top and of the four
partitions, and all 56 SRAMs), over the top's core area. The partition's die
is its core plus a 2.16 um margin on each side, which puts the M4 pins of an
SRAM at the core edge on tracks, and the die is the 2:1 rectangle. The
planning figures below assume 0.118 um² per placed cell until the first
synthesis gives the real figure.

=============================  ====================  ======================
Quantity                       Partition             Top
=============================  ====================  ======================
Standard-cell area             2,596 um²             1,888 um² own,
                                                     10,384 um² banks
SRAM area                      3,371 um² (12)        15,730 um² (56)
Halo area                      558 um²               not subtracted
Core                           136.62 x 66.15 um     293.9 x 195.9 um
Core area                      9,037 um²             57,577 um²
Utilization at the estimate    50.8%                 48.6%
Target                         53%                   52%
=============================  ====================  ======================

The partition's width is set by the SRAM row and not by utilization. At 53%
the estimate would need a core 135.0 um wide, which cannot hold the 136.3 um
row with its 6 um pin channels. The core is therefore the narrowest one on
the placement grid that holds the row (2,530 sites by 245 rows), and it
reaches 53% when the scan-inserted netlist holds about 2,710 um² of cells
(about 22,900 cells at the planning average).

The top's outline is no longer set this way. At 52% the strip was 48 um
tall, and the four bloom SRAMs of banks 0 and 2, which stand side by side in
the middle of it, left 7 um of rows above and below them for every net
between the west and east halves of the strip. Global routes of that
outline overflowed there (top runs 11 and 12). At 44% (a 320.8 x 213.8 um
die and a 68 um strip) and with those SRAMs moved to the strip's west end
(section 7.1), the global route reached no overflow, but only by routing
round the strip's full horizontal layers, through the die margins and over
the partitions; on its parasitics setup missed by 447 ps (top run 15). The
flow therefore sizes the top for 38%, which gives a 344.7 x 229.8 um die
(79,191 um²) and an 84 um strip, whose global route needed no detours (top
run 16). The specification's 52% is an open miss. The paragraph below gives
the planning figures for the 52% outline.

The top's outline at 52% is set by the partitions in the same way. Two partition
dies and a 12 um channel make it 293.9 um wide, so the smallest 3:2 outline
is 195.9 um tall and leaves a 55.0 um strip. The flat figure is then 48.6%.
Without the partitions' core margin (136.6 x 68.3 um dies) the same outline
rule gives 285.2 x 190.2 um and 51.6%, so the margin costs the top about three
points. At the partitions' present outline, 52% is reached when the four
partitions hold about 3,080 um² of cells each. Measured over the strip alone,
less the bloom SRAMs and their halos, the top's own cells would fill only
about 15%, and that figure does not size the top.

7.5 Channels and routing layers
-------------------------------

The plain channels between the partitions of one row are 9 um wide (12 um
at most). They hold no logic and carry the top's M5 and M6 power straps.
Partitions route on M1 to M5 and have their power pins on M6 straps. The top
routes on M1 to M7 and uses M6 and M7 over the partitions. The partition's
abstract blocks M1 to M5 whole, and on M6 it holds only the supply straps as
pin shapes, so the top routes on M6 between them. M8 and M9 carry power only. The
stream wires over banks 0 and 1 take 1,178 of the 4,404 M7 tracks there.


7.6 Outline bound of the top
----------------------------

Two partition dies side by side and the 9 um channel between them (8.95 um
on the track grid) need 290.9 um of core width. With the 2.16 um core
margin the smallest 3:2 die is then 295.2 x 196.8 um (58,100 um²), its core
is 290.9 x 192.5 um, and the strip between the partition rows is 51.5 um
tall (53.0 um when the outline is drawn round the partitions alone). The
flat area of 29,114 um² (top run 17) fills that core to 52.0%, so the
partitions set the outline at the specification's 52% point, and no smaller
3:2 outline holds them.

That strip is too low for the traffic between its west and east halves.
Its horizontal supply is given below. The reserve is the global router's
layer adjustment, and the supply takes off the M1 and M2 rails and the
top's M6 straps. The figures after reserve come from the router's resource
totals over the area where each layer is free, and M6's share over the
partitions is estimated.

=====  ========  =============  ========  ==========================
Layer  Pitch um  Tracks per um  Reserve   Tracks per um after both
=====  ========  =============  ========  ==========================
M2     0.039     25.6           30%       about 15
M4     0.048     20.8           20%       about 16
M6     0.064     15.6           20%       10 to 11
All                                       about 41
=====  ========  =============  ========  ==========================

The demand is the number of wires that cross the strip's densest west-east
cut, just west of the partition channel, counted from the global-route
guides as gcell edges crossed on M2, M4 and M6. It is about 2,600 wires
(2,604 in top run 17 with an 84.2 um strip, 2,591 and 2,604 in the outline
trials with a 76.4 um strip and the bloom SRAMs beside the partitions or at
the strip's ends). It is set by the logic between the strip's halves and
changes neither with the strip's height nor with the SRAMs' position. The
table below sets it against the supply of each strip that was built.

==========  =====================  ======  =====  ==============================
Strip um    Runs                   Supply  Use    Global route
==========  =====================  ======  =====  ==============================
48          top 11 and 12          1,970   132%   overflow
51.5        smallest 3:2 outline   2,110   123%   not built
68          top 13 to 15           2,790   93%    no overflow only by detours,
                                                  setup -447 ps (run 15)
76.4        outline trials A, B    3,130   83%    no overflow after 6 to 11
                                                  rounds, setup -52 and -72 ps
84.2        top 16 and 17          3,450   75%    straight, setup -45 ps
==========  =====================  ======  =====  ==============================

Runs 11 and 12 met the 48 um strip with the four bloom SRAMs of banks 0 and
2 side by side in its middle. Only 14 um of rows were left above and below
the SRAMs there, about 920 tracks with M6 over the SRAMs, so the cut at the
SRAMs was asked for about 2.8 times its supply (on run 17's demand). Run
12's global route ended its first three rounds with 41,731 tracks of
overflow, 95% of it between x = 80 and 160 um. Run 11 also had no M6 over
the partitions and overflowed by 157,224.

A route whose setup on global-route parasitics matches top run 16 keeps the
cut at about 75% of its supply. The strip must then be at least 2,600 /
(0.75 x 41) = 84.5 um tall, which gives the 344.7 x 229.8 um die
(79,191 um², 38%). The 52% outline would hold such a route only if the cut
carried at most 0.75 x 41 x 51.5 = 1,580 wires, about 61% of the present
demand, and that needs a change of the logic between the strip's halves,
not of the floorplan.

7.7 Outline bound of the partition
----------------------------------

Each SRAM has 210 signal pins on its pin edge, and its 64 write-mask pins
share one net. A pair of one type shares the read and write addresses, the
write data, the read enable and the clock, and its channel carries the nets
of both pin edges. The counts on the synthesized netlist of bank run 13 are
given below. After the routed ECO a channel carries 218 to 262 nets,
because repair buffers split the shared nets.

=======  ===============  ================  ================
Pair     Nets per SRAM    Shared in a pair  Nets per channel
=======  ===============  ================  ================
Key      146              81                211
SUM      146              81                211
COUNT    142              77                207
=======  ===============  ================  ================

The channel's vertical layers are M3 (0.036 um pitch, 27.8 tracks per um)
and M5 (0.048 um pitch, 20.8 tracks per um). A VDD and VSS pair of M5
straps (0.12 um each, 0.072 um apart) takes 7 tracks, so the pairs every
2.7 um leave M5 18.2 tracks per um. The router holds back 25% of M3 and
20% of M5, so a channel w um wide offers U(w) = 0.75 x 27.8 w + 0.8 x
18.2 w = 35.4 w tracks at its mouth. U(w) reaches the 211 nets of a key or
SUM channel at w = 5.96 um, which is the flow's 6.0 um minimum. The two
strap copies in each channel (section 8.2) stand only over the upper half of
the SRAM row, where about half of the channel's nets are left, because at
full length they would take 14 tracks at the mouth and leave 203 for 211
nets (bank run 14's global route overflowed there).

The row is 6 x (2 x 8.36 + w) um long. The core is twice its height plus
4.32 um wide, in whole rows of 0.27 um, and the die adds the 2.16 um margin
on each side. At about 10,800 cells (10,797 cells and 1,652.8 um² at the
floorplan of bank run 13) and 3,928.6 um² of SRAMs and halos, the smallest
2:1 outline is the following.

=======  =========  ===============  ===============  ==========  ===========
Channel  Row um     Core um          Die um           Area um²    Utilization
=======  =========  ===============  ===============  ==========  ===========
6.0      136.32     136.62 x 66.15   140.94 x 70.47   9,932       32.4%
=======  =========  ===============  ===============  ==========  ===========

The row, and not the cells, sets the partition's outline. At 140.94 x
70.47 um the 53% target needs 2,708 um² of cells, about 17,700 cells at the
measured 0.153 um² a cell, against the 10,800 that the function needs.

8. Power and IR drop
====================

VDD and VSS form one domain. The static IR-drop limit of 3% per rail is
split between the levels, because the drops add, as 0.5% in each partition
(3.5 mV at 0.7 V, fed at its M6 pins) and 2.5% at the top (17.5 mV, fed at
bumps on M9). The plan estimated a partition at about 25 mA, 0.8 mW for
each SRAM and about 8 mW of cells. Sign-off's power figures below replace
that estimate.

8.1 Power at the workload
-------------------------

Power is taken by sign-off on the routed netlist with the activity of the
bench's workload test (seed 1, the whole 15,220 ns run at 1.0 GHz), in
function mode at TT with extracted parasitics. Glitches are not counted.
Each SRAM counts with its typical Liberty power at that activity, 5.5 mW,
to which sign-off adds the specification's 0.8 mW per SRAM. These figures
rest on the typical-only SRAM view and are estimates. The parts are given
below (partition: bank run 13, top: top run 17).

===================  ===================  ============================
Part                 Partition            Top
===================  ===================  ============================
Clock network        1.57 mW              8.35 mW
Sequential           1.90 mW              10.45 mW
Combinational        2.31 mW              9.32 mW
SRAMs                75.86 mW (12)        50.49 mW (8 bloom SRAMs)
Partitions                                326.53 mW (4 x 81.63 mW)
Total                81.63 mW             405.13 mW
===================  ===================  ============================

The cells draw 5.8 mW, close to the plan's estimate, and the SRAMs' own
Liberty power sets the partition at 81.6 mW. The currents at 0.7 V are
given below. Each rail carries the same current.

==============================  ================
Load                            Current a rail
==============================  ================
Partition, in all               116.6 mA
Partition, SRAMs                108.4 mA
Partition, cells                8.3 mA
Top, bloom SRAMs                72.1 mA
Top, own cells                  40.2 mA
Top grid, in all                578.8 mA
Bump, mean of 48 a rail         12.1 mA
==============================  ================

8.2 Partition grid
------------------

The partition's grid has M1 and M2 rails, M5 straps every 2.7 um, M5 straps
over the SRAMs' M4 supply pins every 2.16 um, and M6 straps every 2.7 um
that are its power pins. The core grid's M5 straps stop at the SRAM row, so
the rows in a pin channel are fed only by the one or two M5 pairs that fall
inside it. The SRAM clock buffers stand in the channels' top rows, and there
one pair gave 0.64% of drop (bank run 13). Each channel's first pair is
therefore copied twice, with its via stacks, into the channel's free tracks
over the upper half of the SRAM row, each copy as far from the other pairs as
the channel allows. The copies stop 16.8 um above the row's bottom edge,
because the channel's mouth has no tracks to spare (section 7.7).

8.3 Top grid and bumps
----------------------

The top's share is 17.5 mV a rail. The grid is sized for about 12 mV at
sign-off, so that about 5 mV remain for the final layout and activity.
Sign-off feeds each rail at points on the M9 straps under each pad, and it
joins a partition's supply to the middle of each of its 25 M6 pin straps of
that rail, so a partition's 116.6 mA enters the top grid on its vertical
centre line rather than along the straps. The grid is given below, in um,
with the pitch of one rail's straps. The feed pair stands on each
partition's vertical centre line.

=======  ==========  =====  =======  =================  ======  =========================================
Layer    Direction   Width  Spacing  Pitch              Share   Vias to the layer below
=======  ==========  =====  =======  =================  ======  =========================================
M9       vertical    2.000  1.000    6.0                33%     V8 at each M8 crossing, cut pitch 0.114
M8       horizontal  2.000  1.000    6.0                33%     V7 default arrays at each M7 crossing
M7       vertical    0.544  0.128    10.8               5.0%    V6 at each M6 crossing, cut pitch 0.078
M7 feed  vertical    0.544  0.128    one a partition    0.35%   as M7
=======  ==========  =====  =======  =================  ======  =========================================

The partition's M6 pin straps are 0.288 um wide, 1.32 ohm a micron. With
the regular M7 pairs alone, a strap middle lies 3.8 and 7.0 um from a V6
array (28 cuts, 0.29 ohm), about 3.4 ohm a pin, and 25 pins in parallel
give 0.14 ohm, or 16 mV at 116.6 mA. A feed pair on each centre line puts a
V6 array 0.336 um from every middle, 0.73 ohm a pin, which is 3.4 mV when
the pins share evenly. The pins nearest a bump take up to 11 mA, about
8 mV. Part of that margin comes from the way sign-off loads a partition on
its centre line. Spread along the straps, as the partition draws it, the
current would meet the regular M7 pairs sooner.

M8 and M9 carry power only and take the deck's widest strap, 2.0 um, at its
wide-metal spacing of 1.0 um. Each rail then covers a third of each layer,
and at 0.401 ohm a square the mesh is about 1.2 ohm a square in each
direction. A pad of radius r_p feeding an area of radius r_c drops about
I R_s / (2 pi) ln(r_c / r_p). A checkerboard of pitch p gives each rail one
pad per 2p² of die. At p = 30 um over a partition (11.7 uA/um², 21 mA a pad,
r_c = 23.9 um, r_p = 7 um) this is 4.9 mV, and at 50 um (58 mA,
r_c = 39.9 um, r_p = 12.5 um) 13 mV. Both are upper bounds for the
partitions, whose current sign-off brings in under a bump column.

Bumps stand on a 30 um checkerboard, 48 pads a rail, with a column on each
partition's centre line (the lines are 149.89 um apart, five pitches within
0.11 um). Pads are 14 um, the largest that keeps the outer columns at 7.27
and 337.27 um inside the die. The M9 pairs are centred on the columns, so
that every pad covers two straps of its rail, and each pad is a source at
seven points 2 um apart along each of those straps. The worst path read by
sign-off with this grid on the top run 17 layout (the grid rebuilt on a copy
of its database, signal wiring unchanged) is given below, as an estimate
until a routed run confirms it.

=================================  ============  ============
Element                            VDD           VSS
=================================  ============  ============
M6 from the strap middle, and V6   7.89 mV       6.90 mV
M7 and V7                          1.55 mV       1.29 mV
M8, V8 and M9                      0.94 mV       0.79 mV
Total                              10.4 mV       8.98 mV
=================================  ============  ============

The top's own cells read at worst 8.6 mV, 6.1 mV of it in the strip's rails
below the M5 straps. The regular M7 pairs take 10% of M7 and the feed pairs
2.4 um of the die's width. The stream pins keep clear of both.

9. Timing budgets
=================

Budgets below use the SS RVT Liberty at 0.63 V and 100 C, with about 40 ps
input slew and 3 fF load per stage (about 50 ps per logic stage), 5% OCV on
the data path, the 10% SRAM derate and 30 ps setup uncertainty. They are
estimates until placed timing replaces them.

9.1 Ports
---------

Port delays are referenced to the mean clock arrival at the port registers,
so the skew among those registers counts against each port's budget.

==============================  ==========  ==========  ==========
Item (ps)                       Stream in   Stream out  APB
==============================  ==========  ==========  ==========
External delay                  450         400         4,000
Uncertainty                     30          30          30
Flop clock to output                        97          97
Reset gate on a ready or valid              50
Wire of about 70 um on M7       70          75
OCV, 5%                         4           11
Setup of the port flop          40                      40
Slack                           406         337         over 5,000
==============================  ==========  ==========  ==========

An assertion of ``rst_n`` must bring ``s_axis_tready`` and ``m_axis_tvalid``
low within one core period, 1 ns, of which the output budget takes 400 ps.
The remaining 600 ps cover the path from the pin on the west edge to the gate
at each port on the south edge, about 285 um, which runs from the pin
directly and through no flop. In shift mode the streams carry no transfer
and the tester holds ``rst_n`` for many shift cycles, so the bound there is
one shift period, 10 ns. ``apb_rst_n`` reaches ``apb_pready`` within one
``apb_clk`` period, 10 ns, in both modes.

9.2 Bank stage C2 and the hash stage
------------------------------------

The longest C2 path runs from the C1 aggregate register through the way
select, the bypass select and the 64-bit SUM adder to the write data of the
four SUM SRAMs. Its budget is given below.

==============================================================  =====
Step                                                            ps
==============================================================  =====
C1 register, clock to output (SDFHx1)                           97
Way select, four to one (two stages)                            100
Bypass select, two to one                                       50
Propagate and generate                                          50
Kogge-Stone prefix, six stages                                  300
Sum                                                             50
Drive to four SRAM write-data pins and the bypass register      65
OCV, 5%                                                         36
SRAM write-data setup, 50 ps with 10% derate                    55
Setup uncertainty                                               30
Total                                                           833
Slack                                                           167
==============================================================  =====

Each further logic stage costs about 52 ps with OCV. An adder of 11 stages in
all (three more than Kogge-Stone) leaves under 10 ps before wire and
placement effects, and a Brent-Kung adder (11 prefix stages) misses by about
100 ps. The adder in the bypass loop must therefore be of the Kogge-Stone
class, and the bypass register is placed next to it. The loop from the bypass
register back to itself skips the way select and the SRAM setup and has about
290 ps of slack.

The hash stage (rotation select, six XOR stages, register) uses about 590 ps
of the cycle and has about 410 ps of slack.

9.3 Bank stage C1
-----------------

The C1 path starts at the SRAM read and ends at the decision registers.

==============================================================  =====
Step                                                            ps
==============================================================  =====
SRAM read, 218 ps with 10% derate                               240
Write-first forwarding select                                   50
Key compare (XNOR, then three stages of four-input AND)         200
Valid bit and the row ahead's allocation                        50
Hit, free way, frozen bit with the row ahead's freeze, outcome  150
OCV, 5% of the logic                                            22
Setup (SDFHx1)                                                  40
Setup uncertainty                                               30
Total                                                           782
Slack                                                           218
==============================================================  =====

The compare is placed against the key SRAMs' pin channels, and the wrapper's
forwarding select is the only logic between the SRAM and the compare.

9.4 Hold
--------

The SRAM view requires 50 ps of hold at every corner, 55 ps with the derate,
plus the 8 ps uncertainty. Short paths into the SRAM inputs at FF therefore
need hold buffers, and room for them is left in each pin channel. At the
partition boundary the top's flops run ahead of the partitions' clock leaves.
Each bank has 172 data and control inputs from the top, so about 700 inputs
need hold delay, about 1,400 buffers at the top. They are counted in the
top's cell estimate and placed along the strip's edges.

10. Kit update
==============

After sign-off the PDK bans SLVT sequential cells and every full-adder and
majority cell, and raises wire capacitance per unit length by 10% on M2 and
M3 and by 5% on M4 and M5. A script applies the change to copies of the
technology LEF and the extraction rules. The ECO works on the frozen routed
databases. It swaps or rebuilds the banned cells in place, keeps every SRAM's
position and pins, extracts again and repairs timing against unchanged
limits. Background on the via change behind the update is in "CMOS area
scaling and high-aspect-ratio vias" (section III) and "Three-level supervias
for 3 nm" (section IV).

The frozen design keeps the following margins for the update.

* Setup slack of at least 40 ps at SS on every path with an SLVT flop or more
  than ten logic stages. Swapping an SLVT scan flop for LVT adds 14 ps of clock
  to output (59 ps to 73 ps for SDFHx1), and the capacitance change adds about
  2 ps per stage on short M2 and M3 wires, so one swapped flop and ten stages
  take about 34 ps.
* Placement room next to every full adder and majority cell. A rebuilt full
  adder takes up to 2.1 times the area (0.204 um² for FAx1 against 0.437 um²
  for two XOR2xp5 and one AO222x2), so the number of such cells is read from
  the first synthesis and checked against the free area around them.

11. Risks
=========

The known risks and their handling are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Risk
     - Handling
   * - Both streams and eight partition buses meet in the strip around the
       bloom SRAMs.
     - Pin fields and bloom SRAMs are placed by bank, the streams run over
       banks 0 and 1 on M7, and congestion is judged at global route.
   * - The same-key bypass loop runs through the SRAM write data.
     - A Kogge-Stone-class adder is used with the bypass register next to it,
       and the loop is measured at placement.
   * - The four-way key compare follows the 218 ps read.
     - The compare is placed at the key SRAMs with only the forwarding select
       ahead of it, and the path is measured at placement.
   * - The partition starts below 53% if the netlist holds less than about
       2,710 um² of cells, and the top then falls below 52% as well.
     - The partition core is kept at the SRAM row's minimum, and both figures
       are reported against the specification's limits after the first
       synthesis.
   * - An odd way count (3 or 5) leaves unpaired SRAMs.
     - The row width and the outline are recomputed before the way count is
       changed.
   * - Hold at the SRAM inputs and at the partition boundary.
     - Room is left at every pin channel and along the strip, and about 1,400
       buffers are counted at the top.
   * - The kit update slows wire-dominated paths and bans cells in use.
     - Setup margin and placement room are kept (section 10).

12. Kit update
==============

The update of section 10 is applied by script to copies of the PDK's files
under ``build/kit_update``, and the installed PDK is never changed. The copies
and the banned list are written by ``make kit-update`` and ``make
banned-list``, and neither is committed.

12.1 Wire capacitance
---------------------

The technology LEF of the PDK (``asap7_tech_1x_201209``) has no CAPACITANCE
or EDGECAPACITANCE statement on any routing layer, so its copy equals the
PDK's file. Wire capacitance is given in two other places, and both are
scaled. The OpenRCX extraction rules are used for every routed database. The
platform's layer estimate (``setRC.tcl``) is used for placement, clock tree and
repair estimates of nets without wires. The copy of the estimate is written
beside the other two.

Each capacitance table of the rules (OVER, UNDER, DIAGUNDER and OVER-UNDER)
has four columns: spacing, coupling, fringe and resistance. In DIAGUNDER
tables the fringe column holds the diagonal coupling. The coupling and fringe
figures of every table whose wire lies on a changed layer are scaled. Spacing,
resistance and the RESOVER resistance tables are copied unchanged. A table is
filed under the layer of its own wire, so the table of an M1 wire under M2
keeps its figures. The layer averages of ``set_wire_rc`` in the estimate are
not scaled. The changes by layer are listed below.

=====  ======  ===================  ===================  ===================
Layer  Factor  Rules figures        Estimate before      Estimate after
                                    (fF/um)              (fF/um)
=====  ======  ===================  ===================  ===================
M2     1.10    331                  0.184542             0.202996
M3     1.10    416                  0.153955             0.169351
M4     1.05    514                  0.189434             0.198906
M5     1.05    546                  0.171593             0.180173
=====  ======  ===================  ===================  ===================

Every other layer, every via and every resistance figure stays as in the PDK.
A copy is accepted by ``scripts/check_kit_update.py`` only when each figure
of a changed layer differs from the PDK's by its factor within a relative
1e-5 (the six digits of the files) and every other byte is equal.

12.2 Banned masters
-------------------

The banned list is read from the 88 Liberty files of the PDK (every group,
threshold voltage and corner) by ``scripts/banned_cells.py``. The sequential
kinds are taken from the cells' own groups. A cell with an ``ff`` or
``ff_bank`` group is a flip-flop, and a scan flip-flop when its
``next_state`` is a two-to-one select. A ``latch`` or ``latch_bank`` group
marks a latch, and ``clock_gating_integrated_cell`` or a ``statetable`` a
clock gate. Only SLVT cells of these kinds are banned. Full adders and
majority cells are found by function at every threshold voltage. A cell with
an output that is the majority of three inputs, of either polarity, is a
majority cell, and it is a full adder when it also has a three-input parity
output. The function finds such a cell whatever it is named, and the kit's
names (FAx1, MAJIxp5, MAJx2, MAJx3) serve as a cross-check. The generator
fails when the two disagree. The threshold voltage is read from the
library's name. The list also holds the multi-bit flip-flops
(DFFHQNV2X, DFFHQNH2V2X, DFFHQNV4X), which the flow does not read.

The banned masters are listed by kind below. The table is generated by
``scripts/banned_cells.py --rst``. Each master name is the cell name
followed by ``_ASAP7_75t_`` and the threshold voltage's tag (L, R, SL,
SRAM).

==============  ====================  =======  ====================================================
Kind            Vt                    Masters  Cells
==============  ====================  =======  ====================================================
Flip-flop       SLVT                  18       DFFASRHQNx1, DFFHQNH2V2Xx1, DFFHQNH2V2Xx2,
                                               DFFHQNH2V2Xx3, DFFHQNV2Xx1, DFFHQNV2Xx2,
                                               DFFHQNV2Xx3, DFFHQNV4Xx1, DFFHQNV4Xx2, DFFHQNV4Xx3,
                                               DFFHQNx1, DFFHQNx2, DFFHQNx3, DFFHQx4, DFFLQNx1,
                                               DFFLQNx2, DFFLQNx3, DFFLQx4
Scan flip-flop  SLVT                  8        SDFHx1, SDFHx2, SDFHx3, SDFHx4, SDFLx1, SDFLx2,
                                               SDFLx3, SDFLx4
Latch           SLVT                  6        DHLx1, DHLx2, DHLx3, DLLx1, DLLx2, DLLx3
Clock gate      SLVT                  10       ICGx1, ICGx2, ICGx2p67DC, ICGx3, ICGx4, ICGx4DC,
                                               ICGx5, ICGx5p33DC, ICGx6p67DC, ICGx8DC
Full adder      LVT, RVT, SLVT, SRAM  4        FAx1
Majority        LVT, RVT, SLVT, SRAM  12       MAJIxp5, MAJx2, MAJx3
==============  ====================  =======  ====================================================

12.3 Checks of the ECO
----------------------

The ECO result is held to the checks below. Each check fails when an input
is missing or cannot be read, and each has been seen failing on its case in
the project's test cases.

=============================  ==============================================  ==============================
Check                          Passes when                                     Failing case
=============================  ==============================================  ==============================
``check_kit_update.py``        Exactly the changed layers differ, each by its  Rules with M2 at 1.05, LEF
                               factor                                          with the M6 width changed
``check_banned.py``            The netlist holds no banned master              One SLVT flip-flop and one
                                                                               FAx1
``check_sram_match.tcl``       Every SRAM keeps its location, orientation      One SRAM moved by 1 um
                               and the net name on each pin
=============================  ==============================================  ==============================

Note that a buffer inserted on a net at an SRAM pin gives that pin a new net
name, so it fails the SRAM check. ``scripts/cell_changes.tcl`` reports the
cells added, removed and resized by master and judges nothing.
