.. ===========================================================================
.. top_outline.rst : trials of a smaller top outline at global route
.. ===========================================================================

=====================================
Run record: smaller top outline
=====================================

1. Trials
=========

At top run 17 the columns of core beside the partition rows (24.6 um wide
on each side, 141 um tall) hold only supply straps, while the 84.2 um strip
holds the eight bloom SRAMs and all of the top's logic. Two trials judged a
3:2 outline of 332.5 x 221.7 um (73,706 um², 40.82% flat starting
utilization, 76.4 um strip) at global route against top runs 16 and 17.
Both were built in a separate checkout and build folder at 5 threads from
the synthesized netlist of run 17 (the same file) and on bank run 13's
views, through ``make top-route-global`` with the bank's stages held old.

Trial A places each bank's pair of bloom SRAMs in one column beside that
bank, at the die edge nearest its ``out_bloom`` pins. The SRAM next to the
strip faces a channel along the bank and the far SRAM faces a channel along
the die edge, each at least 6 um wide with the outer one measured from the
die edge, so each channel carries the 209 nets of one
SRAM into the strip. The outline is then the smallest 3:2 rectangle whose
core holds both partition rows, the 8.95 um partition channel and the two
columns (18.2 um each from the core edge). The strip holds no SRAM, and the
APB, CDC and egress logic stay in it, because the columns and their pin
channels fill the side regions. Trial B keeps run 17's floorplan code (the
SRAMs at the strip's ends) and sets the flow's target to 40.83%, which gives
the same outline, so that it separates the effect of the SRAM position from
that of the strip height. The floorplan log of trial A reads::

    floorplan: die 332.505 x 221.670 um, core 328.185 x 217.350 um
    floorplan: partition channel 8.952 um, strip 72.630 to 149.040 um
    floorplan: bloom column of bank 0 at x 6.000 um, channels 6.388 and 6.000 um
    floorplan: bloom column of bank 1 at x 318.144 um, channels 6.564 and 6.000 um

2. Global route
===============

Both trials reached no overflow. Trial A needed 11 congestion rounds and
trial B 6, against 4 for run 17 (run 17's log starts four extra iterations,
although its record says none were needed). Trial A's final report::

    M2              817886        227743           27.85%             0 /  0 /  0
    M4              882481        294994           33.43%             0 /  0 /  0
    M6              834687        181869           21.79%             0 /  0 /  0
    Total          5925033       1369139           23.11%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 904039 um

Neither trial routed round the strip. The route is 1.40 times the placement
wire length in both, as in run 17 (1.39), and the horizontal wires over
the partitions near the densest cut stayed between 100 and 290 in all
three routes. Trial A's
extra 76 mm of wire is already in its placement (HPWL 647,700 um against
593,822 um for trial B), where every net of an SRAM now runs to a column
beside the partitions.

Timing on global-route parasitics got worse in both trials. The figures
are compared below. Endpoint counts come from a second session that
repeated each stage's global route at 5 threads and reproduced its WNS, TNS
and hold exactly. Run 16's figures are from its own record, where it gives
them.

=============================  =============  =============  =============  =============
Figure                         Run 16         Run 17         Trial A        Trial B
=============================  =============  =============  =============  =============
Die um                         344.7x229.8    344.7x229.8    332.5x221.7    332.5x221.7
Die area um²                   79,191         79,191         73,706         73,706
Flat starting utilization      37.94%         37.94%         40.82%         40.82%
Strip um                       84.2           84.2           76.4           76.4
Bloom SRAMs                    strip ends     strip ends     beside banks   strip ends
Placement HPWL um              n/r            594,108        647,700        593,822
Hold buffers after the tree    2,634          2,636          2,916          2,382
Congestion rounds              none           4              11             6
Overflow                       0              0              0              0
Wire um                        829,184        828,081        904,039        831,592
Setup WNS at SS, ps            -44.6          -41.2          -71.6          -52.1
Setup TNS at SS, ns            -0.41          -0.24          -1.86          -1.18
Setup endpoints                n/r            19             47             62
Hold worst at FF, ps           -18.2          -34.7          -43.0          -7.1
Hold endpoints                 n/r            100            629            64
Slew pins over 320 ps          290            254            544            312
=============================  =============  =============  =============  =============

In trial A, 32 of the 47 setup endpoints are the enables of the
distributor FIFOs' clock gates, the path family of run 17's sign-off miss::

    u_distributor.g_bank[1].u_fifo.g_entry[0].u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1197.10 1268.66  -71.56 (VIOLATED)

Eleven more are bloom paths into the SRAM columns (to -37 ps), and 540 of
its 629 hold endpoints lie in the bloom filters, whose SRAM clock buffers
are fed from tree nets up to 94 um away (38 um at most in run 17). In trial
B the setup misses lie mostly in the distributor (56 of 62, gates and
paths), and hold is better than run 17's, for a reason not looked into.

3. Cause
========

The strip's horizontal demand does not depend on its height or on where the
SRAMs stand. The densest cut lies just west of the partition channel.
Wires crossing it on M2, M4 and M6 were counted from the guides of each
route as gcell edges crossed inside the strip::

    run 17   x 161.0  strip  2604  M2   738  M4  1125  M6  741
    trial A  x 145.0  strip  2591  M2   791  M4  1079  M6  721
    trial B  x 145.0  strip  2604  M2   768  M4  1102  M6  734

The router's resource totals, divided over the area where each layer is
free, give the strip about 41 tracks per um of height (M2 about 15, M4
about 16, M6 10 to 11, where M6's share over the partitions is estimated).
The 84.2 um strip then runs at about 75% of its supply at the cut and the
76.4 um strip at about 83%. Moving the SRAMs out of the strip frees only
its ends, where a cut carries 200 to 800 wires, so it buys no strip
height. It adds the SRAM nets' length to the placement instead, and with
them the bloom setup and hold misses.

4. Decision
===========

The 38% outline stays. Trial A routes without detours but misses setup by
27 ps more than run 16 on global-route parasitics, with 4.5 times the TNS,
and has 629 hold endpoints against run 17's 100. Trial B, the same outline
without side columns, misses by 7.5 ps more than run 16 with three times
the TNS, all in the distributor at the middle of the strip. Whether the
routed ECO would recover trial B as it recovered run 17 (from -41.2 ps to
-8.3 ps at sign-off) was not tried, and trial B is the next outline to take
that far.

5. Not done
===========

- Neither trial was routed in detail or taken through the routed ECO, so no
  sign-off figure exists for either outline.
- The floorplan check on trial A's placement missed its one target that the
  trial breaks (``MISS bloom SRAMs inside the strip``); on trial B it
  passed with the utilization open. Trial A's flow change is not kept, so
  the check was not changed.
- Clock-pin slew at the far SRAMs of trial A was not measured.
- The wire counts and the per-um supply come from scripts outside the flow
  that read the route guides and the router's resource table. The supply
  per layer over the strip is derived from totals and not read gcell by
  gcell.
- Run 16 used bank run 10's views, and runs 16 and 17 were built at 8
  threads, so the comparison with them is not at equal settings.
