.. ===========================================================================
.. clock_tree.rst : clock tree and SRAM clock runs of the bank
.. ===========================================================================

=============================
Run record: bank clock tree
=============================

1. SRAM clock pins (runs 5a to 5d)
==================================

The tree builder puts the twelve SRAMs of a bank on a macro tree of their
own, clocked well ahead of the registers. The clock stage therefore takes
their ``rclk`` and ``wclk`` pins off the builder and hangs them on the
register tree afterwards. The first three ways of doing that failed.

Run 5a hung each pin on the leaf net whose arrival was nearest the mean
register arrival. Every leaf arrived about 50 ps early, so the choice fell on
arrival alone and the pins went to far leaves. Run 5b put all 24 pins on two
leaf nets, whose buffers then drove 300 fF each::

     865.91 network latency g_way[2].u_sum_sram.u_array/rclk
     ...
    wns max -258.64
    worst slack min -432.86

Run 5c gave each group of SRAM clock pins within 20 um a buffer of its own
(BUFx8). A group held three SRAMs, 154 fF, and the buffer took 138 ps with a
260 ps slew::

     6  154.0  259.9  138.1  403.1 ^ clkbuf_macro_2/Y (BUFx8_ASAP7_75t_L)
              206.7   35.7  438.9 ^ g_way[3].u_key_sram.u_array/rclk

The late SRAM clock cost 42 ps of setup on the read path, and hold repair at
FF put 3,912 buffers into the pin channels, where global routing then
overflowed (542 gcells, all in the SRAM row).

Run 5d gives every SRAM one BUFx12f for its two pins (50 fF), fed from the
tree net that switches 70 ps ahead of the mean register arrival (30 ps for
the buffer, 40 ps of lead). The SRAM's 50 ps input hold is then mostly
covered by the lead, and the read path into the key compare gains the same
40 ps. The global-route layer adjustments were lowered at the same time to
0.30 on M2, 0.25 on M3 and 0.20 above.

=====  ==================  ================  =========  ============  ========
Run    SRAM rclk at SS     WNS at CTS (ps)   Hold (ps)  Hold buffers  Overflow
=====  ==================  ================  =========  ============  ========
5a     455 ps              -98               -13.6      about 4,600   n/m
5b     866 ps              -259              -433       136           n/m
5c     439 ps              -42               +9.9       3,912         542
5d     186 to 358 ps       0                 +10.6      2,722         0
=====  ==================  ================  =========  ============  ========

Run 5d routed with no router violation after 58 iterations and reached GDS.
The mean register latency of the bank is 257 ps at SS with placement
parasitics (``reports/clock_latency.txt``), which the top reads to time the
buffer that feeds each bank's clock pin.

2. Bank IR drop (runs 5d and 6)
===============================

The sign-off run of run 5d passed every check but the static IR drop and the
run record::

    fail drop/VDD: 0.76271 % (at most 0.5), 5.34 mV at clkbuf_macro_8 (80.514, 66.15)
    fail drop/VSS: 0.90986 % (at most 0.5), 6.37 mV at wire3785 (80.514, 66.42)
    power_mw=81.643

The bank draws 82 mW in the workload, about four times the plan's 25 mA.
The drop rises towards the north edge inside the SRAM row, where the cells
of the pin channels hang on M1 and M2 rails fed from one M5 strap each
(about 2 mV at y = 50 um, 4 to 5 mV at y = 60 um).

Run 6 halved the bank's M5 and M6 strap pitch to 2.7 um in a separate build.
Its first global route had no overflow, but the incremental global route
after the repairs at global route had not ended after 44 minutes, and the
run was stopped. Run 7, on the old grid with the partition clock weight
changed, stalled at the same step, so the grid was not the cause. It is the
incremental global route, which is known to take very long after many
buffer insertions. From run 8 on, the global-route stage only routes and
reports, and setup and hold rest on the repairs after the clock tree and on
an ECO stage on the routed database.

Run 8 routed with the halved grid. Its IR drop fell from 0.76% to 0.68% on
VDD and from 0.91% to 0.72% on VSS, still above the 0.5% share::

    fail drop/VDD: 0.68057 % (at most 0.5), 4.76 mV at clkbuf_macro_9 (128.736, 66.69)
    fail drop/VSS: 0.72057 % (at most 0.5), 5.04 mV at clkbuf_macro_9 (128.736, 66.42)

The worst points lie beside the SRAM clock buffers at the north edge of the
SRAM row. The halved grid stays. The miss is listed in ``signoff/pending``.

3. SRAM clock feed and the routed ECO (runs 8 to 10)
====================================================

Run 8 also weighed distance at 0.5 ps/um for the SRAM clock buffers, as for
the partitions at the top. The buffers were then fed from trunk nets 75 um
away, and the routed bank missed setup by 33 ps and hold by 16 ps::

    fail setup/func/SS: -0.033445 ns (at least 0), c2_bypass$_SDFF_PN0_/QN to g_way[3].u_sum_sram.u_array/wdata_in[55]
    fail hold/func/FF: -0.016018 ns (at least 0), c2_bucket[4]$_DFF_P_/QN to g_way[2].u_key_sram.u_array/waddr_in[4]

Run 9 keeps 2 ps/um for SRAMs, which gives back the clock tree of run 5d
(2,722 hold buffers, WNS 0 at the tree). Without the repair at global route
its routed setup was -38 ps on the flow's extraction, so run 10 adds the ECO
stage (``flow/eco.tcl``): setup and hold repair on the extracted routed
database, then global and detailed routing of the touched nets only. The
first ECO run extracted parasitics in the same session, which drops the
router's patches, and detailed routing ended with broken nets. Extraction
now runs in a session of its own (``flow/extract.tcl``).

4. Slew repair in the routed ECO (bank run 11)
==============================================

Bank run 10 left 21 slew misses, since its ECO repaired setup and hold
only. The ECO stage now runs ``repair_design`` first. Bank run 11 rebuilt
the bank with it, in a folder of its own and at 6 threads, so its placement
and routing differ from run 10's. Before the ECO it had 15 slew misses,
setup -45 ps and hold +4.4 ps on the routed database. The ECO added 31
buffers on 18 nets and rerouted 184 nets. Sign-off then passed the
electrical check but missed setup::

    fail setup/func/SS: -0.029295 ns (at least 0), c2_bypass$_SDFF_PN0_/QN to g_way[3].u_sum_sram.u_array/wdata_in[56]; 6 of 5704 endpoints miss

The ECO's own repair had ended at +7.1 ps. The nets that ``repair_design``
creates carry no parasitics in that session, so they are timed with wire
load models (EST-0027), and the 36 ps between the ECO's figure and
sign-off's comes from them and from the rerouted nets. The top stays on bank
run 10, which met setup (+0.04 ps) and still misses slew, and the ECO
needs a second extraction and repair round for both to pass.

============  ===========  ===========
Figure        Run 10       Run 11
============  ===========  ===========
Setup at SS   +0.04 ps     -29.3 ps
Hold at FF    +5.2 ps      +1.7 ps
Slew misses   21           0
IR drop VDD   0.64%        0.64%
============  ===========  ===========

5. Both levels routed from one checkout (bank run 13, top run 17)
==================================================================

``make clock-report`` was run on the routed netlists and extracted
parasitics of bank run 13 and top run 17. The figures below are the
script's own lines, in ps.

=========  ======  ================  ===============  ==========
Level      Corner  Core skew         SRAM clock pins  Misses
=========  ======  ================  ===============  ==========
hag_bank   SS      212.2 setup       208.8 to 330.2   0
hag_bank   FF      138.5 setup       121.3 to 199.8   0
huqin_hag  SS      93.3              350.6 to 498.1   0
huqin_hag  TT      73.9              261.0 to 380.2   1
huqin_hag  FF      63.3              211.5 to 316.0   0
=========  ======  ================  ===============  ==========

At TT the top's tree reaches 28 clock pins of ``u_bloom0.stage1_q`` with a
slew of 70.2 ps against 60 ps, which the clocks group of signoff run also
reports. At TT the core clock reaches the top's registers 279.2 to 346.1 ps
after the port and the four banks' registers 272.3 to 336.1 ps after it.
The earliest bank register is 6.9 ps ahead of the earliest top register.
