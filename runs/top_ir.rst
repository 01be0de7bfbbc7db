.. ===========================================================================
.. top_ir.rst : static IR drop of the top, cause and grid sizing
.. ===========================================================================

==========================
Run record: top IR drop
==========================

1. Where top run 17 loses its drop
==================================

Sign-off's IR check on top run 17 read 11.9% on VDD and 10.9% on VSS, against
the top's 2.5%. The tool's own lines for VDD were::

    Total power      : 4.05e-01 W
    Worstcase voltage: 6.17e-01 V
    Worstcase IR drop: 8.34e-02 V
    Percentage drop  : 11.91 %
    Maximum current    : 3.51e-02 A
    Number of resistors: 874402

Each resistor's drop was taken as its current in ``NET.current.csv`` times
its resistance, with the resistances of the same network written by
``write_pg_spice`` (the kit's sheet resistances as sign-off sets them, 0.401
ohm a square on M7 to M9, and 17.2, 11.8, 8.2 and 6.3 ohm a cut). A node's
drop is then the least sum of those drops on a path from a source, and this
walk gave every bank's worst voltage within 0.02 mV of sign-off's. The path
back from the worst node follows, at each step, the branch that carries the
most current. Its drop by layer is listed below.

===========  ====================  ====================
Element      VDD at ``u_bank2``    VSS at ``u_bank3``
===========  ====================  ====================
M9           12.24 mV              9.45 mV
V8           1.49 mV               0.08 mV
M8           6.59 mV               23.20 mV
V7           0.08 mV               0.61 mV
M7           17.69 mV              16.72 mV
V6           0.22 mV               0.88 mV
M6           45.05 mV              25.60 mV
Total        83.36 mV              76.53 mV
===========  ====================  ====================

Two causes add up. The M8 and M9 mesh (1.6 um straps every 21.6 um, 7% of
each layer for each rail, so about 5.4 ohm a square) carries each bank's
116.6 mA to bumps 43 to 50 um apart. The bank's current also enters the top
grid at a few nodes (section 2), so that it runs along the bank's own M6 pin
straps (0.288 um, 1.32 ohm a micron) for 3.8 um or more, and 14.6 um on the
VDD path above, before it reaches a via stack. The
strip's own cells saw at worst 37.2 mV, most of it in the same upper grid.
Along the least-drop paths of the strip's cells, the M1 and M2 rails and
their vias below the M5 straps took a median of 0.7 mV and 8.2 mV at the
99th percentile.

2. How a bank's current enters the grid
=======================================

The analysis gives each bank one supply node and joins it by 1 mOhm links to
the middle of each of its 25 M6 pin straps of that rail. The resistor list
has for bank 2 on VDD::

    R165127 ITermNode_M1_97266_192273 Node_M6_97266_159873 R=1.000000e-03
    R165128 ITermNode_M1_97266_192273 Node_M6_97266_162573 R=1.000000e-03
    ...
    R165151 ITermNode_M1_97266_192273 Node_M6_97266_224673 R=1.000000e-03

So the whole 116.6 mA of each bank enters at 25 nodes on one vertical line
through the bank's centre (x = 97.266 or 247.158 um), and never along the
140.9 um of each strap, where the bank's own cells and SRAMs draw it. The
current file shows it leaving those nodes along M6 towards the nearest M7
pairs, 3.8 um east and 7.0 um west::

    M6,90.2320,159.8730,M6,97.2660,159.8730,3.447e-03
    M6,97.2660,159.8730,M6,101.0320,159.8730,5.206e-03

The middle node of one strap took up to 8.65 mA (bank 2, VDD) and 10.61 mA
(bank 0, VSS), and the 25 nodes of each bank add up to 116.6 mA on each rail.
This is a fault of the analysis rather than of the grid. It makes the drop on
M6 between the middle of a strap and the nearest V6 the largest single term,
whatever the grid above it. Splitting the partition's M6 pins into segments in
its abstract would spread the nodes along the straps, but that was not tried.

3. Sizing and trials
====================

The grid was sized in the specification (Power and IR drop, Top grid and
bumps): M8 and M9 straps of 2 um with 1 um spacing and a 6 um pitch for each
rail (33% of each layer), one M7 pair on each partition's centre line besides
the regular M7 pairs, and bumps on a 30 um checkerboard with 14 um pads, with
a column over each partition's centre line. Each pad feeds the two M9
straps of its rail that lie under it, at seven points each.

Every trial was run on the top run 17 database with its supply wiring removed
and the grid built again by the top's grid script, then with new bump
sources from the bump script, through ``signoff run --only ir``. Signal wires
were left as they were, so conflicts with them were not checked. The results
are listed below.

=====  ===============================================  ==================  ================  ===================
Trial  Grid                                             Bumps               VDD               VSS
=====  ===============================================  ==================  ================  ===================
r17    M8, M9 1.6 um every 21.6 um                      43.2 x 50 um, 16    83.4 mV (11.91%)  76.5 mV (10.94%)
1      mesh, centre pair in the partition grid          30 um, 14 um        9.24 mV (1.32%)   14.6 mV (2.08%)
2      mesh alone                                       30 um, 14 um        25.0 mV (3.57%)   23.4 mV (3.35%)
3      mesh, centre pairs in the core grid              30 um, 14 um        10.4 mV (1.49%)   8.98 mV (1.28%)
4      as trial 3                                       50 um, 25 um        12.8 mV (1.82%)   11.1 mV (1.59%)
=====  ===============================================  ==================  ================  ===================

Trial 1 put the centre pair into the partition grid, which took M7 over the
banks away from the core grid, so the regular M7 pairs stopped at the
partitions' edges. In trial 2 the mesh alone left 19.4 mV (VDD) and 21.4 mV
(VSS) on M6 between the strap middles and the regular M7 pairs. Trial 3 is the committed grid. The tool's lines were::

    Worstcase IR drop: 1.04e-02 V
    Percentage drop  : 1.49 %
    Maximum current    : 1.10e-02 A
    Worstcase IR drop: 8.98e-03 V
    Percentage drop  : 1.28 %

The worst path of trial 3 by layer is listed below.

===========  ====================  ====================
Element      VDD at ``u_bank2``    VSS at ``u_bank3``
===========  ====================  ====================
M9           0.00 mV               0.00 mV
V8           0.38 mV               0.49 mV
M8           0.56 mV               0.30 mV
V7           0.60 mV               0.49 mV
M7           0.95 mV               0.80 mV
V6           3.00 mV               2.69 mV
M6           4.89 mV               4.21 mV
Total        10.39 mV              8.97 mV
===========  ====================  ====================

The remaining 8 mV of trial 3 is the 0.336 um of M6 and the V6 array (28
cuts, 0.29 ohm) at the strap middle nearest a bump, which takes 11.0 mA. The
top's own worst cell read 8.62 mV (``clkbuf_macro_7``), 6.1 mV of it in the
strip's rails below the M5 straps. In trial 4 the banks read 8.8 to 11.1 mV,
about as in trial 3, and the bloom SRAMs at the die's west and east ends
became the worst nodes.

4. Not checked
==============

- DRC, LVS, routing and the grid check on the rebuilt grid. The trials ran
  the IR group alone. pdngen's log shows the same 50 PDN-0110 warnings (no
  V6 at x = 165.56 um, on a regular M7 strap at the edge of banks 0 and 2)
  as top run 17.
- Routing of the stream nets. The centre pairs stand where stream pins of
  run 17's floorplan lie (``m_axis_tdata[80]`` to ``[91]`` near 97 um), so the
  floorplan must keep its stream pins clear of them, as it does for the
  regular pairs.
- The bank's own drop (0.68% at bank run 13) is a separate check and was
  not looked at here.
- Current density on the new vias, which sign-off does not judge and ASAP7
  gives no limit for.
