.. ===========================================================================
.. top_timing.rst : routed slew, hold and setup misses of the top
.. ===========================================================================

==============================
Run record: top routed timing
==============================

Top run 17 on bank run 13's views was signed off with slew, hold,
clock-pin slew and setup misses. Each miss was taken back to its cause on
the routed databases of that run. The top's own repairs are in
``flow/eco_top.tcl``, which the routed ECO sources in each of its rounds
after ``repair_timing -hold``. They were tried in one ECO round on a
scratch copy of the run's final database (section 5).

Every timing figure below comes from a session that loads one corner, reads
the final database with parasitics extracted after the kit's via
resistances were set (``flow/cut_resistance.tcl``), and reads the SPEF ahead
of the function-mode SDC, as sign-off does. On the unchanged database these
sessions give sign-off's own figures:

======  =================  ====================  ==========
Corner  Setup              Hold                  Slew pins
======  =================  ====================  ==========
SS      -8.3 ps, 10 ends   -1.7 ps, 3 ends       156
FF      +190.8 ps          -7.3 ps, 17 ends      2
======  =================  ====================  ==========

1. Slew on long nets
====================

The 156 pins lie on 110 nets. Each net was placed in a class from the
routed geometry of the final database: its driver and sinks, the four bank
outlines and the layer of every route segment. A net runs over a bank when
more than 5 um of its route lies inside a bank outline, and in the channel
when more than 5 um lies in the 9.0 um gap between the bank columns. The
classes are listed below.

=============================================  ====  ====  ===============
Class (driver)                                 Nets  Pins  Routed length
=============================================  ====  ====  ===============
Over a bank to a north or south port (port)    44    44    144 to 278 um
Channel to a north or south port (port)        11    11    169 to 238 um
Strip to a west-side APB or scan port (port)   21    21    274 to 343 um
Strip, bank 0 key outputs to bloom 0 (bank)    17    34    168 to 251 um
Strip, scan hops from flop QN (flop)           15    41    113 to 204 um
Strip, fanout buffers (buffer)                 2     4     117 to 148 um
=============================================  ====  ====  ===============

The nets over a bank cross it on M7, up to 70.9 um each, which is the
bank's height. The port nets are long because their output buffers stand
far from their pins, so the port net carries the whole distance
(``scan_out[15]``: buffer at x = 311 um, pin at x = 0). The bank-output and
scan-hop nets are long because their routes detour: ``u_bloom0.incoming[124]``
is routed over 251 um to loads about 40 um from the bank pin, and its
placement estimate is 7 fF.

Two rounds of ``repair_design`` left these nets for two reasons. On the
extracted parasitics it finds them but buffers almost none, and every net
it does change loses its parasitics in that session (EST-0027), so it reads
as met. Run on final.odb alone::

    [INFO RSZ-0034] Found 108 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 108 nets.
    slew after repair_design 151

On placement estimates only 19 pins violate, so a repair on estimates does
not see them. With ``-max_wire_length 100 -slew_margin 20`` it inserted
1,869 buffers and still left 70 pins.

The fix in ``flow/eco_top.tcl`` works from the violators that the session
reports after the flow's own repairs. A net whose driver is a buffer has
the driver sized to BUFx12f of the same threshold flavor. Any other driver
(bank pin, flop, gate) gets a BUFx12f placed beside it, which then drives
the whole route. In the strip, the channel and at the die sides cells can
stand, so the buffer goes at the driver and the route beyond it is no
longer limited by a weak driver. Over a bank no top cell can stand, so the
unbuffered length there is the bank's 70.5 um of M7, driven by the sized
buffer. Before that, the script switches the session's parasitics source
to placement, so that every net split from here on is estimated rather
than left empty.

2. Hold at the stream inputs
============================

Sign-off times the 17 stream inputs from the port through one input buffer
into ``u_ingress.skid_data_q``, against the input delay referred to the
register nearest the mean clock arrival::

     1   11.9   36.7   18.9  253.3 v s_axis_tdata[237] (in)
     2    1.1    7.4   21.7  275.0 v input172/Y (BUFx2_ASAP7_75t_R)
                 6.4  282.3   library hold time
                            -7.3   slack (VIOLATED)

The routed ECO reads the same paths with the same SPEF 14 ps better, since
it reads the SDC ahead of the SPEF and in a session with SS and FF loaded.
The register that it takes as the mean is ranked on unextracted clock
latencies and is a later one. The reference registers and the slack of
``s_axis_tdata[237]`` on final.odb are given below.

===========================  =================================================  ===========
Session                      Reference register                                 Stream hold
===========================  =================================================  ===========
Routed ECO, SS and FF        u_distributor.g_bank[1].u_fifo.g_entry[3].entry_q  +6.4 ps FF
Sign-off, FF alone           u_egress.skid_q[59]                                -7.3 ps FF
Sign-off, SS alone           u_egress.out_q[204]                                -1.7 ps SS
===========================  =================================================  ===========

So ``repair_timing -hold`` saw these paths above its 5 ps margin and left
them. The extraction reads the same in both sessions (section 4), the
port net over the bank is the same wire in both, and the buffer limit was
not reached (85 hold buffers in round 2 against about 2,500 allowed).

A second ``repair_timing -hold`` against a stream input delay set 25 ps
earlier does not close them either. As far as the trial shows, it puts its
buffers on the port net, and the split drops that net's extracted wire, so
each buffer gains next to nothing. Run alone on final.odb with ``-verbose``
it went from -18.6 ps to -1.2 ps and then added 180 buffers without moving
that figure::

      50 |       0 |      76 |            0 |    +0.0% |  -1.236 |  -2.250 | u_ingress.skid_data_q[240]$_DFF_P_/D
     170 |       0 |     190 |            0 |    +0.0% |  -1.236 |  -1.236 | u_ingress.skid_data_q[240]$_DFF_P_/D

The fix in ``flow/eco_top.tcl`` puts the delay in front of each register
instead, between the input buffer and the D pin, where the net is short.
Every ``u_ingress.skid_data_q`` D pin whose hold slack in the session is
short of the ECO margin plus a 25 ps allowance gets one BUFx2 for each
12 ps of the shortfall (11.4 ps and 11.2 ps were measured for the first
two at FF). The count is capped by the register's setup slack less the
margin, at 30 ps a buffer, so the hold delay stays within the 450 ps input
budget. The allowance covers the reference offset of 14 ps at FF and the
30 ps by which flat timing reads these paths worse at SS. The bloom skid
registers, whose paths from the banks read 9 ps worse in flat timing than
against the bank's Liberty view, get the same treatment with a 10 ps
allowance.

3. Clock-pin slew at ``u_bloom0.stage1_q``
==========================================

At TT the 28 pins over 60 ps hang on two leaf nets:

====================================  ========  ======  =========  ========  ========
Leaf net                              Buffer    Sinks   Load       Route     Worst
====================================  ========  ======  =========  ========  ========
clknet_4_5__leaf_u_bloom0.stage1_clk  BUFx12f   14      17.8 fF    64.9 um   70.2 ps
clknet_leaf_0_clk_regs                BUFx8     24      36.6 fF    124.6 um  64.2 ps
====================================  ========  ======  =========  ========  ========

Both routes lie on M2 and M3 only. The bloom 0 leaf is an H-tree leaf of
``u_bloom0.stage1_clk`` (187 sinks, no leaf buffers, stop at 15 sinks a
sub-region). Its 14 sinks lie within 8 um of each other west of the bloom 0
SRAMs, while its buffer was legalized to the SRAMs' south-east corner, so
the wire runs round the SRAM column. A larger buffer does not help there,
since the slew comes from the wire. The second leaf carries SRAM clock
buffers among its 24 loads on a BUFx8.

The values proposed for the top's clock tree settings are given below.
They were not tried, since the trial starts after the tree.

===========================  =======================  ===================  ===========================
Setting                      Both levels now          Top, proposed        Reason
===========================  =======================  ===================  ===========================
``clock_cluster_size``       20                       10                   Leaf load and reach halved
``clock_cluster_diameter``   40                       20                   Leaf wire within 20 um
``clock_buffers``            BUFx4, BUFx8, BUFx12f    BUFx4, BUFx12f       Leaves on BUFx12f
===========================  =======================  ===================  ===========================

BUFx4 stays first in the list because the gate balance takes its delay
buffer from there. Whether the tree builder applies the cluster settings to
the H-tree leaves of the 187-sink bloom nets was not checked, and the
tree may need to go one level deeper there instead.

4. Setup from ``u_hash.out_bank[7]`` and the via resistances
============================================================

The run's final database was extracted again after the cut resistances
were set as ``flow/cut_resistance.tcl`` sets them (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8). The SPEF written is the
same, past its header, as the one extracted without them and as
sign-off's own. The extractor takes no account of the resistance set on the
cut layers. Timed at SS with the function-mode SDC, both give::

    u_hash.out_bank[7]$_DFF_P_ -> u_distributor.g_bank[0].u_fifo.g_entry[5].u_clock_gate.u_icg
                              -8.3   slack (VIOLATED)

The via resistance therefore accounts for none of the gap between the
ECO's +5.3 ps and sign-off's -8.3 ps. The ECO's second round timed
eco1.odb on its extraction, where the worst path through the same flop
read -2.9 ps through other gates. Round 2 then resized 32 cells, cloned
one, added 85 hold and 23 slew buffers, whose nets it timed without
parasitics, and every signal net was routed again afterwards. The path
that sign-off reports runs through gates that the eco1 path does not.

5. Trial of the top ECO
=======================

One ECO round was run on a scratch copy of final.odb with its fillers
removed, on the SPEF of section 4, as ``flow/eco.tcl`` runs it up to
``detailed_placement`` with ``eco_margin`` at 10 ps, and without any global
or detailed route. The round's own figures::

    [INFO RSZ-0032] Inserted 323 hold buffers.
    slew_nets          109
    slew_sized          78
    slew_buffered       31
    slew_unresolved     26
    [INFO RSZ-0032] Inserted 2 hold buffers.
    hold_added         443
    slew_after           0

Of the 443 buffers in front of registers, 142 went to 95 stream registers
(one to three each) and 301 to 301 bloom skid registers. Every slew buffer
stands within 2.5 um of its driver after detailed placement. The largest
displacement of the round was 35.6 um, on a cell that was not identified.
The 26 unresolved violators are pins whose names the database lookup did
not find. Their nets were all repaired through another pin, since the
count after the repair was 0.

The result was then timed in one session for each corner, with the old
SPEF and placement estimates on the 649 new drivers. The 722 nets whose
pins changed keep their old SPEF less the pins that left them, which is
the weak point of this count. The results before and after the trial are
compared in the table below.

===============================  ==================  ==================
Figure                           Run 17 final        Trial
===============================  ==================  ==================
Setup at SS                      -8.3 ps, 10 ends    +10.1 ps
Hold at SS                       -1.7 ps, 3 ends     +16.0 ps
Setup at FF                      +190.8 ps           +213.0 ps
Hold at FF                       -7.3 ps, 17 ends    -3.5 ps, 2 ends
Stream data hold at FF           -7.3 ps             +4.8 ps
Stream data hold at SS           -1.7 ps             +19.8 ps
Stream setup at SS               +24.2 ps            +47.2 ps
Slew pins at SS                  156                 0
Slew pins at FF                  2                   0
Capacitance pins                 0                   0
===============================  ==================  ==================

The two hold misses left at FF are a bank 0 output into a bloom skid
register (-3.5 ps, ``u_bank0/out_sum[56]`` to ``u_bloom0.skid_q[114]``)
and ``s_axis_tkeep[48]`` at 0.0 ps. The keep inputs go to registers other
than ``u_ingress.skid_data_q`` and get no delay from the script. The
stream data end at +4.8 ps at FF, although the round's own session left
them at least 35 ps above its reference. Both shortfalls lie on nets that
the round split, and the count does not time those nets as the round did,
so which of the two is right is left to the next routed run. A session
set up as the round's, with the same count of the split nets, reads the
stream data at +18.4 ps and the bloom skid register at -3.6 ps at FF, so
the difference lies in the split nets and not in the reference register.

An earlier trial repaired the stream inputs with a second
``repair_timing -hold`` against the earlier input delay instead of the
buffers in front of the registers. It ended at +3.0 ps at FF, with the
stream gain coming from the first hold repair only (section 2).

6. Not checked and open
=======================

- No route was run after the trial, so every figure of section 5 rests on
  the old routes and on placement estimates for the new nets. Detours like
  those of section 1 can come back after the reroute.
- The count of section 5 keeps stale SPEF on the 722 split nets. A count
  that estimates those nets one by one crashed the timer
  (``est::EstimateParasitics::computeAverageCutResistance``).
- Flat timing and the TT corner were not run on the trial database.
- ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid`` and
  ``m_axis_tready`` get no hold delay from the script.
- The proposed clock tree values (section 3) were not tried.
- The extraction ignores the cut resistances, in the flow and in sign-off
  alike, so no figure here carries a via resistance.
