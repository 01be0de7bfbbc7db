.. ===========================================================================
.. top_route.rst : clock tree and global route runs of the top
.. ===========================================================================

=============================
Run record: top clock tree
=============================

1. Partition clock pins (runs 9 and 10)
=======================================

The top's first clock run hung each bank's clock pin on a buffer fed from the
tree net with the nearest wanted switching time, weighing each micron from
the net's driver as two ps. Banks 1 and 3 then went to leaf nets that switch
at 252 and 256 ps against a wanted 109 ps::

    u_bank1  clk  buffer clkbuf_macro_1  on clknet_leaf_10_clk  arrives 251.6 target 108.7 ps, 24.3 um
    u_bank3  clk  buffer clkbuf_macro_3  on clknet_leaf_9_clk   arrives 256.4 target 108.7 ps, 12.3 um

With half a ps a micron for partition pins (top run 10) every bank's feed
switches within 23 ps of the wanted time::

    u_bank0  clk  buffer clkbuf_macro_0  on net2821      arrives 101.1 target 108.7 ps, 73.5 um
    u_bank1  clk  buffer clkbuf_macro_1  on clknet_0_clk arrives 131.7 target 108.7 ps, 91.4 um

2. Hold buffers and global route
================================

After the tree, top run 10 met hold at FF with 10,469 hold buffers (7,234
endpoints before repair), about as many as the first run's 10,877, so the
partition clocks were not their main cause. The worst endpoint before repair
was a bloom SRAM of bank 3, whose clock buffer is fed from a leaf that
switches 87 ps after the wanted time::

    0 |  0 |  0 |  0 | +0.0% | -84.638 | -35340.688 | u_bloom3.u_array0.u_array/waddr_in[3]

The first top global route, on the run before these changes, cycled through
congestion rounds for over 80 minutes without converging and was stopped.
The router disabled the clock nets' non-default rules around the
distributor's FIFO entries of banks 1 and 3 to relieve congestion. The strip
holds the top's 44,000 placed cells, the hold buffers and eight bloom SRAMs
in 48 um of height. The global route of top run 10 asks for at most 30
congestion rounds and fails on overflow, so that its congestion map can be
read. Its log still counts extra iterations to 100 and starts them again
after each set of disabled rules, so the setting did not bound the run,
which had not ended when this record was written.

Not done yet at the top: routing, GDS, the ECO stage, flat timing across
the hierarchy and the sign-off run.

3. Hold buffers on scan hops (top run 11)
=========================================

Before run 11 the hold misses of top run 10 were sorted by endpoint, on its
clock-tree database with the hold buffers removed. All of the 400 worst
``clk`` endpoints at FF were scan inputs (SI), which have no logic behind
them, so every hop whose capture flop is clocked later than its launch flop
missed. The distributor held 3,899 of the buffered endpoints. Its FIFO
entries each have a clock gate, and the gated branches' median arrivals at
SS spread from 373 to 430 ps, so a chain stitched by location alone crossed
branches early and late at random.

Run 11 walks each chain again after the tree (specification section 6.3)
and balances the gated branches (section 6.4). From ``cts_scan_order.txt``
and ``cts_gate_balance.txt``::

    chain 16  flops  3330  late hops   727 ->    24  length     4996 ->    12598 um
    chain 17  flops  3330  late hops   813 ->    35  length     5207 ->    13855 um
    chain 18  flops  3331  late hops   439 ->    15  length     5543 ->     7426 um
    round 1  gates  54  most behind   50.9 ps  buffers added  45
    round 2  gates  54  most behind   19.4 ps  buffers added   3

The chains grew by 18 mm of wire. Balancing alone, tried first on the run 10
tree, did not reduce the hold misses, since the scan hops dominated them.

==============  ===========  ===========
Figure          Run 10       Run 11
==============  ===========  ===========
Hold endpoints  7,234        1,296
Hold buffers    10,469       1,609
WNS at SS       -10.2 ps     -2.6 ps
Hold at FF      +4.3 ps      +2.6 ps
==============  ===========  ===========

The run 11 tree was also built without non-default rules. On the run 10
database the global router had dropped them one clock net at a time and
restarted its overflow rounds after each (GRT-0273), which is why that route
never ended. Without them the round limit of 30 holds.

4. Global route overflow over the partitions (top run 11)
=========================================================

Run 11's global route ended after its 30 rounds, in 63 minutes, with
overflow on every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              410524        349637           85.17%             8 /  1 / 70088
    M3              609349        519929           85.33%             1 /  7 / 54217
    M6              370590        221327           59.72%            15 /  1 / 13067
    Total          2708824       1798605           66.40%            36 / 20 / 157224

The congestion report lists 20,000 gcells. Of their overflow, 88% lies over
the partitions in gcells with no capacity at all, stream nets among them::

    violation type: Horizontal congestion
        srcs: net:s_axis_tdata[40] net:s_axis_tdata[90]
        comment: capacity:0 usage:2 overflow:2
        bbox = (9.1200, 25.0800) - (9.6900, 25.6500) on Layer -

Two causes were found. The bank's abstract, written with occupied layers
bloated, blocked all of M6 over each partition, although the bank has only
its supply straps there, so the top had no horizontal layer over a
partition. And stream pins placed under the top's M7 strap pairs had no
vertical track north, so their nets ran over the partitions in gcells of
no capacity. Run 12 drops the abstract's M6 obstruction, keeping the straps
as pin shapes, moves any stream pin that would sit under an M7 strap pair
east past it, and places the strip at a target density of 0.64 instead of
0.74.

5. The strip at the bloom SRAMs (top run 12)
============================================

Run 12 kept the 48 um strip of the specification's 52% starting
utilization, with M6 open over the partitions and the stream pins clear of
the M7 straps. After the tree it met setup at SS (WNS 0) and hold at FF
(+3.3 ps) with 1,961 hold buffers. Its global route was still in its
congestion rounds after 24 of the 30, about five minutes each, and was
stopped. A global route of the same database limited to three rounds, made
beside it for its congestion map, ended with::

    M2              410389        204076           49.73%             6 /  0 / 5112
    M4              469612        292445           62.27%             8 /  0 / 15949
    M6              572027        288402           50.42%             7 /  0 / 20250
    Total          3638147       1392747           38.28%            25 / 17 / 41731

The overflow is now nearly all horizontal, and 95% of it lies between
x = 80 and 160 um, where the four bloom SRAMs of banks 0 and 2 stand in the
strip. The SRAMs are 33.6 um tall in a 48 um strip and leave 7 um of rows
above and below them, through which every net between the west and east
halves of the strip must pass (distributor heads, the output stream and the
bloom inputs lead the report's nets). Over the partitions M6 is the only
horizontal layer, and the bank's supply straps every 2.7 um leave it 0 to
3 tracks a gcell.

Run 13 therefore lowers the top's starting utilization to 44%, which gives
a 3:2 die of 320.8 x 213.8 um and a 68 um strip, and keeps each row of
partitions centred with its 9 um channel. The specification's 52% is missed
and stands in ``signoff/pending``.

6. Global route of the 44% outline (top run 13)
===============================================

Run 13 placed the top on the 320.8 x 213.8 um die. After the tree it had
WNS -2.3 ps at SS and hold +2.4 ps at FF with 1,567 hold buffers. Its global
route ran its 30 rounds in 54 minutes and left 952 gcells over capacity, by
one or two tracks each::

    M2              688346        264587           38.44%             1 /  0 / 66
    M4              745156        317243           42.57%             2 /  0 / 121
    M6              760270        220667           29.02%             2 /  0 / 813
    Total          5198831       1578277           30.36%             7 /  2 / 1013

All of it lies between x = 100 and 160 um, over banks 0 and 2 and around
their bloom SRAMs, and 60% of it over the partitions, where M6 keeps 0 to 3
tracks a gcell (``m_axis_tdata``, the distributor heads and the bloom
inputs lead the nets). The global router holds back a fifth of every layer
for pin access, but no cell pin lies over a partition or an SRAM, so run 14
gives the router all of M6 there and repeats only the global route.

7. M6 without reserve over the macros (top run 14)
==================================================

Run 14 repeated only the global route of run 13, with a region adjustment
of zero on M6 over every partition and SRAM. The router then reported M6
resources of 3,629,041 against 760,270 before, more than the layer's
tracks, and ended worse, in the same place::

    M6             3629041        205516            5.66%             4 /  0 / 1350
    Total          8067602       1618990           20.07%            11 /  2 / 1691

The gcells that overflow over the partitions still have 0 or 3 tracks, and
the adjustment was taken out again.

The bank's M6 strap pitch (2.7 um since bank run 10, for its IR drop) was
then judged without a bank rebuild. Run 13's top was placed and clock-tree
built again, outside the flow's build folder, on a copy of the bank abstract
that keeps every other M6 strap, and routed globally for three rounds. Its
overflow was 5,702 against run 13's 6,624 after the same three rounds, and
M6's share did not change (2,507 against 2,542)::

    M6              810129        253000           31.23%             5 /  0 / 2507
    Total          5248690       1378961           26.27%            19 / 16 / 5702

Three quarters of that overflow lies in the strip, in gcells of 7 tracks,
which are those over the bloom SRAMs of banks 0 and 2, where M6 is the only
horizontal layer. The bank's strap pitch therefore stays, and the
arrangement of those four SRAMs side by side in the middle of the strip is
the next change to judge at global route.

8. Banks 0 and 2 mirrored (top run 15)
======================================

Run 15 (commit 6c5db4b) mirrors banks 0 and 2 about the y axis, so that
their bloom pin fields and their four bloom SRAMs stand at the strip's west
end, and the middle of the strip keeps its full 68 um for the traffic
between its halves (specification section 7.1). Only the floorplan changed.
After the tree it had WNS -1.1 ps at SS, hold +3.8 ps at FF and 2,006 hold
buffers. Three global-route rounds on a copy of its clock-tree database
left a total overflow of 793, against 6,624 for run 13 after three rounds,
and the full stage ended after its 30 rounds (22.6 minutes) with none::

    M2              687904        237445           34.52%             0 /  0 /  0
    M4              744619        298979           40.15%             0 /  0 /  0
    M6              760310        206546           27.17%             0 /  0 /  0
    M7             1291456        197137           15.26%             0 /  0 /  0
    Total          5195787       1404558           27.03%             0 /  0 /  0

The route is 940,160 um long, against a placement wire length (HPWL) of
619,122 um, and its timing on global-route parasitics is far from the
tree's: WNS -446.6 ps and TNS -50.7 ns at SS, hold -321.4 ps at FF, and
slews up to 1,187 ps. Placement parasitics on the same database give back
WNS -1.1 ps. The difference is detours. The net ``head_bloom[55]`` joins two
pins 103 um apart along the top of the strip, and its guides run 251 um: up
M7 over bank 2, along the 2.16 um margin north of it and down the channel.
The clock net ``clknet_1_1__leaf_u_ingress.skid_clk`` has 385 um of M7 in
its 588 um, and the stream input flops behind it are clocked 320 ps late.
Counted from the guides, 2,570 nets cross the strip at x = 130 um on M2,
M4 and M6, and about 100 more cross in each die margin, while M6 over the
partitions carries 5 to 10 wires in each 10 um of height: its gcells there
keep 0 or 3 tracks beside the bank's M6 strap pairs. Of the nets crossing
at x = 130 um, 1,570 are unnamed logic nets and 571 are repair-buffer nets,
most of them in the distributor FIFOs and the bloom inputs. The strip's
horizontal layers are therefore full along most of its length, and zero
overflow was reached by routing round them.

Run 15 was still routed in detail, to see what the routed ECO makes of
such a route. Detailed routing ended with no violation after 24 minutes at
8 threads. On the extracted route, repair_design found 704 slew and 4
capacitance misses and inserted 428 buffers; setup then missed by 273 ps at
370 endpoints, and repair_timing left -43.8 ps at 9. Hold missed at 1,772
endpoints, most of them behind the detoured clock nets, and hold repair
stopped at its buffer limit (RSZ-0060) after 2,620 buffers with -272 ps
left. Run 15 was given up there.

9. The 38% outline (top run 16)
===============================

Run 16 sizes the top for 38% flat starting utilization (37.94%), which
gives a 344.7 x 229.8 um die and an 84.2 um strip, with banks 0 and 2
mirrored as in run 15. It was built in a separate checkout and build
folder at 5 threads, on bank run 10's views, while run 15 was routed. The
placer keeps the strip's cells in the middle of the strip at its density
target of 0.55. After the tree setup was met at SS (worst 0.0 ps), hold
+6.1 ps at FF, with 2,634 hold buffers. The global route needed no
congestion rounds and took 2 minutes 44 seconds::

    M2              973214        222127           22.82%             0 /  0 /  0
    M4             1029760        278272           27.02%             0 /  0 /  0
    M6              956627        183641           19.20%             0 /  0 /  0
    M7             1491833        146946             9.85%             0 /  0 /  0
    Total          6801493       1251246           18.40%             0 /  0 /  0

The route is 829,184 um long against run 15's 940,160 um, and on its
parasitics setup misses by 44.6 ps (TNS -0.41 ns) on a bloom index path
into bank 2's distributor head, hold by 18.2 ps inside a bloom filter, and
290 pins exceed the 320 ps slew limit, on nets that repair_design in the
routed ECO buffers.

10. Both levels from one checkout (top run 17)
==============================================

Run 17 builds the top on bank run 13, made from the same commit, with the
settings of run 16. Placement and the tree gave setup 0.0 ps at SS and hold
+6.1 ps at FF with 2,636 hold buffers. The global route again needed no
congestion rounds (828,081 um, no overflow), and on its parasitics setup
missed by 41.2 ps and hold by 34.7 ps. Detailed routing ended with no
violation after 22 minutes at 8 threads.

Both ECO rounds rerouted every signal wire (51,111 and 51,220 nets), and
each detailed route ended with no violation in about 21 minutes:

=====  ===========  ==========  =============  ============  ================
Round  Slew pins    Hold ps     Setup          Hold buffers  Setup after, ps
=====  ===========  ==========  =============  ============  ================
1      610          -26.2       137 endpoints  316           +5.0
2      235          -3.6        53 endpoints   85            +5.3
=====  ===========  ==========  =============  ============  ================

The ECO's ``setup_before`` line reads about -4,060 ps in both rounds. It is
measured with the test pins' case analysis removed, so it times the shift
paths at the 1 ns core period, and it is not a func figure.

Signoff run on the routed top (all groups but drc, which ran apart) gives:

    fail setup/func/SS: -0.008272 ns (at least 0), u_hash.out_bank[7]$_DFF_P_/QN to u_distributor.g_bank[0].u_fifo.g_entry[5].u_clock_gate.u_icg/ENA; 10 of 22034 endpoints miss, by 0.04713 ns in all
    fail hold/func/FF: -0.007282 ns (at least 0), s_axis_tdata[237] to u_ingress.skid_data_q[237]$_DFF_P_/D; 17 of 22032 endpoints miss, by 0.06229 ns in all
    fail output_setup/shift/SS: -0.60409 ns (at least 0), rst_n to s_axis_tready; 2 of 654 endpoints miss, by 1.1 ns in all
    fail slew/func/SS: 156 pins over; worst wire5884/A 0.5711 ns (at most 0.32)
    fail drop/VDD: 11.922 % (at most 2.5), 83.5 mV at u_bank2 (97.266, 192.273)

The routed ECO therefore leaves 13 ps of setup and hold that its own
extraction did not show, and 156 slew pins that repair_design did not
reach. Routing, LVS, equivalence, crossings, power, bench, gate-level
simulation, coverage and mutants passed. The IR drop at the top, 11.9% on
VDD, is set at the banks. Each bank's 81.6 mW enters as one load, and the
worst node of each bank (0.617 V at bank 2, 0.646 V at bank 0) lies well
below the worst top cell (0.663 V). The bump sources in the sign-off
configuration had been generated for an earlier outline and stopped 57 um
short of the east edge. Regenerated by ``scripts/bump_sources.tcl`` from
run 17's grid (96 points per rail), they moved the drop from 11.92% to
11.91% on VDD and to 10.9% on VSS. All misses stand in ``signoff/pending``.
