.. ===========================================================================
.. integration.rst : views and figures for chip integration
.. ===========================================================================

=============================
Huqin-HAG integration
=============================

1. Design
=========

Huqin-HAG is handed to chip integration as two hardened levels in ASAP7.
The top ``huqin_hag`` holds four copies of the bank partition ``hag_bank``
and eight bloom SRAMs, and it is placed in the chip as one block. The bank's
views are handed over as well, because the top's netlist, parasitics and
GDS refer to it.

The views exist in two sets. The frozen set comes from the last routed
layouts, bank run 16 and top run 27 (``make bank-views top-views``), the
top built on bank run 16's views. The ECO set comes from the same layouts
after the kit-update ECO (Huqin-HAG specification, section 10), the top's
ending with round 5 (commit 1d9bcec). Both sets were signed off in the
release run (``runs/release.rst``), and ``make handoff`` wrote the views of
both. Figures below name the run behind them. Power and the pin and scan
figures were taken on bank run 13 and top run 17, whose outlines, pins and
chains the later runs keep. The design is not signed off (section 8).

The levels are summarized below, with the outlines and pins of bank run
13 and top run 17.

==============  ======  =============  ===============  =======================
Level           Copies  Die (um)       Pins             Clocks
==============  ======  =============  ===============  =======================
``huqin_hag``   1       344.655 x      1,178 south,     ``clk``, ``apb_clk``
                        229.770        132 west
``hag_bank``    4       140.940 x      403 south        ``clk``
                        70.470
==============  ======  =============  ===============  =======================

2. Views
========

2.1 Where they are written
--------------------------

``make handoff`` writes both sets. ``make handoff-frozen`` first makes
``bank-views`` and ``top-views``, and writes the frozen set under
``build/handoff/frozen/LEVEL/`` from the routed levels in ``build/hag_bank``
and ``build/huqin_hag``. ``make handoff-eco`` first makes the ECO targets
``eco-bank``, ``eco-bank-views`` and ``eco-top``, and writes the ECO set
under ``build/handoff/eco/LEVEL/`` from ``build/eco/hag_bank`` and
``build/eco/huqin_hag``. A view is written again only when its inputs
change. The make variables ``HANDOFF_BANK_DIR`` and ``HANDOFF_TOP_DIR`` name
other routed levels for the frozen set, which are then taken as they are,
and ``HANDOFF_OUT`` names another output folder. Each folder holds the files
below, where LEVEL is ``hag_bank`` or ``huqin_hag`` and CORNER is ``SS``,
``TT`` or ``FF``.

=========================  ================================================
File                       Contents
=========================  ================================================
``LEVEL.gds``              Routed layout. The top's GDS contains the bank's.
``LEVEL.lef``              LEF abstract
``LEVEL_CORNER.lib``       Liberty timing view, one corner each
``LEVEL.v``                Verilog netlist of the final database
``LEVEL_CORNER.spef``      Parasitics, one file for each corner
``LEVEL_func.sdc``         Function-mode constraints
``LEVEL_shift.sdc``        Scan-shift constraints
``LEVEL_pins.txt``         Signal pins by edge in placed order
=========================  ================================================

The SRAM ``fakeregfile_128x64`` has an abstract only in the PDK, so its
cells in both GDS files are empty. The chip's stream-out must merge the
SRAM layout in their place.

2.2 Layout and abstracts
------------------------

The bank's abstract is the one that the top was built on. Its signal pins
lie on M5 along the south edge, M1 to M5 are blocked whole, and on M6 it
holds only its VDD and VSS straps as pin shapes, so the top routes on M6
between them. The top's abstract is written from its final database. It
blocks every layer from M1 to M9 whole, and it has the stream pins on M7
along the south edge, the APB, clock, reset, scan and ``irq`` pins on M6
along the west edge, and VDD and VSS on its M9 straps. The ECO set is drawn
on the kit update's technology LEF
(``build/kit_update/asap7_tech_1x_201209.lef``), which the chip must then
read in place of the kit's.

2.3 Timing views and parasitics
-------------------------------

Each Liberty view is written from the routed database in an OpenROAD
session that loads only its own corner, so that no view takes another
corner's clock-to-output. The session reads the function-mode SDC with the
clock tree propagated, with ``scan_en`` freed. The views therefore hold
``test_mode`` low and carry the setup and hold of ``scan_en`` at its pin,
which the chip times in its shift mode. Other arcs are those of function
mode. Cell and net derates are
set to 1.0 in the session, so the chip applies its own on-chip variation to
the views' arcs, and only the SRAM's 10% derate stays inside them. The
clock ports carry no driving cell in the session, so the chip's clock
driver is not counted twice. The top's views are written on the bank's
views of the same corner.

The corners are those of the kit's Liberty.

======  ========  ===========
Corner  Supply    Temperature
======  ========  ===========
SS      0.63 V    100 C
TT      0.70 V    25 C
FF      0.77 V    0 C
======  ========  ===========

ASAP7 has one extraction rule set, so the three SPEF files of a level come
from one extraction and are the same. The corners therefore differ only in
the cells' Liberty. Each cut layer takes its resistance from the kit's
``setRC.tcl`` before extraction, as in sign-off (17.2 ohm on V1 to V3,
11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7, 6.3 ohm on V8 and V9). The
kit lists no V9, which takes V8's value. The frozen SPEF of each level is
the same as that of its sign-off run, apart from the header. The ECO set is
extracted with the kit update's rules (``build/kit_update/rcx_patterns.rules``).

The top's SPEF covers the top's own nets. Each bank copy takes the bank's
SPEF by instance path (``u_bank0`` to ``u_bank3``) where the chip times
the design flat.

2.4 Netlist and pins
--------------------

The netlist is written from the final database without supply pins. It
contains the fill, tap and decap cells. In the top, the four banks stay as
instances of ``hag_bank`` (``u_bank0`` to ``u_bank3``) and the bloom SRAMs
as instances of ``fakeregfile_128x64``.

The pin files list every signal pin with its edge, layer and centre. The
south and north edges run west to east, the west and east edges south to
north. The top's south edge holds the 1,178 stream pins in the stream
fabric's order, and ``make handoff`` fails unless the placed order equals
that order file pin for pin. The frozen top (top run 27) passes.

3. Clocks and resets
====================

The clock and reset ports of the top are listed below. The two clocks are
asynchronous to each other, and every crossing between them lies inside
the top.

=============  ===============  ===============  =======================================
Port           Function mode    Shift mode       Notes
=============  ===============  ===============  =======================================
``clk``        1.0 GHz          100 MHz          Core, banks and bloom SRAMs
``apb_clk``    100 MHz          100 MHz          APB registers and the APB side of the
                                                 crossings
``rst_n``      active low       active low       Asserted asynchronously, released
                                                 through a two-stage synchronizer
``apb_rst_n``  active low       active low       Asserted asynchronously, released
                                                 through a two-stage synchronizer
=============  ===============  ===============  =======================================

Both levels were closed with 30 ps of setup and 8 ps of hold uncertainty
on each clock. Their slack figures assume these values, so a larger
uncertainty at the chip reduces them.

``rst_n`` must stay low for at least 30 ns and for at least three rising
edges of ``clk``. ``apb_rst_n`` must stay low for at least 30 ns. Either
reset may be asserted at any time, in any order. While ``rst_n`` is low,
``s_axis_tready`` and ``m_axis_tvalid`` are low, and they fall
asynchronously with it. While ``apb_rst_n`` is low, ``apb_pready`` is low.
After ``rst_n`` is released, ``s_axis_tready`` rises no later than 140
``clk`` cycles after the first rising edge of ``clk`` at which ``rst_n`` is
high (Huqin-HAG interface, section 1).

In shift mode ``test_mode`` bypasses both reset synchronizers, and the
tester must hold both resets high while it shifts.

Inside the top, each bank takes ``clk`` from the top's tree and its
``rst_n`` from a register of the top beside it, as a synchronous reset.

4. Port budgets
===============

4.1 Top
-------

Every budget counts from the mean clock arrival at the block's registers,
so the skew among the port registers counts against it. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. The top's
budgets are given below (ps, maximum and minimum).

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Function mode
     - Shift mode
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``m_axis_tready``
     - ``clk``
     - in 450, 0
     - in 450, 0
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tkeep``,
       ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``
     - ``clk``
     - out 400, 0
     - out 400, 0
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``, ``apb_pstrb``
     - ``apb_clk``
     - in 4,000, 0
     - in 4,000, 0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - ``apb_clk``
     - out 4,000, 0
     - out 4,000, 0
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - in and out 200, 0
     - in and out 2,000, 0
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``apb_clk``
     - in and out 200, 0
     - in and out 2,000, 0
   * - ``scan_en``
     - ``clk`` and ``apb_clk``
     - in 100, 0, held low
     - in 100, 0
   * - ``test_mode``
     - ``clk``
     - in 0, held low
     - held high

``irq`` leaves a register on ``apb_clk`` and takes the APB output budget.
``scan_en`` has its budget on both clocks, since it reaches the scan flops of
both domains. In shift mode a path that starts on one clock's budget and
ends at the other clock's flops is bounded by one shift period (10,000 ps).
The resets have an input delay of 0 and are bounded by maximum delays
instead, with no hold check from either.

==============  ================================================================
Reset           Bound in both modes
==============  ================================================================
``rst_n``       1,000 ps to ``s_axis_tready`` and ``m_axis_tvalid``, 10,000 ps
                to every other endpoint
``apb_rst_n``   10,000 ps to every endpoint
==============  ================================================================

4.2 Bank
--------

The bank's budgets below are those that the top was built to. Each side of
the boundary keeps 200 ps of the 1 ns cycle (Huqin-HAG specification,
section 9). The shift mode keeps the same budgets at its 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Ports
     - Direction
     - Budget
   * - ``row_valid``, ``row_key``, ``row_value``, ``row_bucket``,
       ``row_part``, ``row_bloom``, ``out_ready``, ``ctl_flush``,
       ``ctl_occ_part``
     - in
     - 200, 0
   * - ``row_ready``, ``out_valid``, ``out_group``, ``out_key``,
       ``out_sum``, ``out_count``, ``out_part``, ``out_bloom``,
       ``sts_busy``, ``sts_frozen``, ``sts_occ_count``
     - out
     - 200, 0
   * - ``rst_n``
     - in
     - 400, 0
   * - ``scan_en`` (held low in function mode), ``scan_in``
     - in
     - 200, 0
   * - ``scan_out``
     - out
     - 200, 0

4.3 Using the SDC
-----------------

Every SDC first sources ``/opt/signoff/sdc.tcl``, the helper that the
sign-off tool installs. It defines ``at_mean_arrival`` and
``mean_clock_arrival``, which give each port delay a reference pin, the
register clock pin nearest the mean clock arrival at every corner. To read
the SDC, integration needs that file at that path, or the ``source`` line
pointed at a copy of it. The session must also hold the block's routed
netlist and parasitics with its clocks propagated, and ``clock_tree_built``
must be set to 1 before the SDC is read. Without these the budgets count
from the ideal clock edge at the port, as before a clock tree, and the
paths read differently from sign-off. The helper also stops with an error where a later command would
replace an input delay that has a reference pin, so the chip's SDC must not
set delays again on ports that these files constrain. The SDC constrains
the block on its own. The chip's timing on the Liberty views uses the
chip's own constraints, which must meet the budgets above.

4.4 Transitions at the boundary
-------------------------------

The bank's Liberty views give its pins no max_transition, and the top's
ports have no cell, so no view or SDC of this hand-off bounds the slew at
either. The kit's cells are characterized up to 320 ps.

* **Bank inputs.** From commit 649fb9f the frozen top's boundary stage
  keeps every bank input at or under 250 ps at SS (top run 28: worst
  249.95 ps at ``u_bank0/row_value[0]``), since the bank's own wire from
  its pin to its input buffer adds 50 to 60 ps at SS. A chip that places
  ``hag_bank`` on its own must keep the bank's inputs at or under 250 ps
  at SS. In release 1.0 (top run 27 and its ECO) the top's nets into
  ``ctl_flush`` and ``ctl_occ_part[1]`` to ``[3]`` reached the banks'
  input buffers at up to 757 ps (frozen) and 853 ps (ECO) at SS.
* **Top outputs.** Into the 4 fF of the port budgets, every output of top
  run 28 is at or under 250 ps at SS. In release 1.0 the APB, interrupt
  and scan outputs, whose buffers stand 260 to 340 um from their pins,
  read up to 972 ps at SS (``scan_out[15]``), within their 4 ns and 2 ns
  budgets but over the kit's 320 ps at a receiving cell.

The kit-update ECO's last round chains the same nets where the updated
wires take them over 250 ps; it has not yet run on top run 28.

5. Scan and modes
=================

The modes are set at the ports as below. No capture-mode constraints and
no test patterns are handed over.

===========  =============  ===============  ===============  ============
Mode         ``scan_en``    ``test_mode``    ``clk``          ``apb_clk``
===========  =============  ===============  ===============  ============
Function     0              0                1.0 GHz          100 MHz
Shift        1              1                100 MHz          100 MHz
===========  =============  ===============  ===============  ============

While ``scan_en`` is high in shift mode, every scan flop takes its scan
input and every clock gate is enabled through its test pin. The
shift-mode SDC times the paths of ``scan_en`` at the 10 ns period (section
4.1), and holds ``test_mode`` high, which bypasses the reset synchronizers.
The chains are listed below (bank run 13 and top run 17). Every ASAP7 scan
flop has only an inverted output, so a chain with an odd number of flops
returns its input inverted. A shift simulation through every chain of
both routed netlists passed (``make scan-sim``, bank run 13, top run 17).

================  ======================  ===========  =======  ========
Chains            Logic                   Clock        Flops    Inverts
================  ======================  ===========  =======  ========
0 to 15           bank ``b``, chains      ``clk``      594      no
                  ``4b`` to ``4b+3``                   each
16, 17            top core                ``clk``      3,330    no
                                                       each
18                top core                ``clk``      3,331    yes
19                APB registers           ``apb_clk``  57       yes
================  ======================  ===========  =======  ========

6. Power and IR drop
====================

6.1 Power at the workload
-------------------------

The sign-off power figures are taken at TT in function mode, with the
activity of the bench's workload run (15.2 us at 1.0 GHz) on the routed
netlist and extracted parasitics. Glitches are not counted. Each SRAM
counts with its typical Liberty power, to which sign-off adds the 0.8 mW
per SRAM of the specification's power assumption. The figures are given
below.

=============================  =========  =========  ===============================
Item                           Power      At 0.7 V   Run
=============================  =========  =========  ===============================
Bank, in all                   81.6 mW    117 mA     sign-off run on bank run 13
Bank, twelve SRAMs             75.9 mW               sign-off run on bank run 13
Bank, standard cells           5.8 mW                sign-off run on bank run 13
Top, in all                    407.8 mW   583 mA     sign-off run on top run 26
Top, four banks                326.5 mW              bank run 16, 81.6 mW each
Top, eight bloom SRAMs         50.5 mW               sign-off run on top run 26
Top, own standard cells        30.8 mW               sign-off run on top run 26
Bank after the ECO, in all     81.7 mW    117 mA     release run, bank ECO
Top after the ECO, in all      408.8 mW   584 mA     release run, top ECO (round 5)
=============================  =========  =========  ===============================

6.2 IR-drop shares
------------------

The static IR-drop limit is 3% per rail, split 2.5% to the top and 0.5% to
each partition, because the drops add. Both levels are analysed with ideal
supplies at their feed points (the bank's M6 pins, the top's bumps), so
the drop in the package and the bumps is not part of these figures. The shares and the measured
drops are given below.

=========  ======  ========  ====================  =================================
Level      Share   At 0.7 V  Measured              Run
=========  ======  ========  ====================  =================================
Partition  0.5%    3.5 mV    0.28% VDD, 0.24% VSS  sign-off run on bank run 16
Top        2.5%    17.5 mV   1.49% VDD, 1.28% VSS  sign-off run on top run 26
Partition  0.5%    3.5 mV    0.28% VDD, 0.24% VSS  release run, bank ECO
Top        2.5%    17.5 mV   1.49% VDD, 1.28% VSS  release run, top ECO (round 5)
=========  ======  ========  ====================  =================================

Both levels meet their shares. Sign-off joins each partition's supply to
the middle of each of its M6 pin straps, so at the top a partition's
current enters on its vertical centre line. The top's grid carries an M7
feed pair on each of those lines (Huqin-HAG specification, section 8.3).

6.3 Bumps
---------

The top assumes 96 bumps with 14 um pads on a 30 um checkerboard, 48 VDD
and 48 VSS. Each rail has a bump every 42.4 um on the diagonals and every
60 um along rows and columns. Columns stand at x = 97.266 + 30k um (k = -3
to 8), so that one runs over each partition's centre line, and rows at
y = 9.885 + 30j um (j = 0 to 7). A pad is VDD where its column and row
indices, counted from the column at 97.266 um, add up to an even number.
Each pad lands on the two M9 straps of its rail beneath it, and sign-off's
sources are seven points 2 um apart along each strap, inside the pad
(``scripts/bump_sources.tcl`` writes them into ``signoff/huqin_hag.toml``).
A 50 um array with 25 um pads read 12.8 mV (1.82%) on the same grid in a
trial on top run 17's layout. The package must confirm the pitch and pad
size before the IR drop can be signed off.

7. Estimates
============

The PDK gives only a typical view of the SRAM, with no SS or FF corner, so
every figure that rests on it is an estimate. The SRAM arcs carry a 10%
derate in every mode and corner. These figures are:

* Every setup and hold figure of a path that starts or ends at an SRAM.
  These include the bank's stages C1 and C2 (Huqin-HAG specification,
  section 9) and every arc of the Liberty views whose path reaches an SRAM.
* Every power figure of section 6.1. The SRAMs make up 75.9 of the bank's
  81.6 mW (bank run 13) and 353.9 of the top's 405.1 mW, of which 303.4 mW
  are in the banks and 50.5 mW in the bloom SRAMs (top run 17).
* Every IR-drop figure of section 6.2, which rests on that power.

8. Open items
=============

The design is not signed off. In the release run (``make signoff`` at
commit 1d9bcec, ``runs/release.rst``) the bank and its kit-update ECO pass
every sign-off group but the die-area goal; the top and its ECO pass
setup, hold, output budgets, IR drop, DRC, LVS, equivalence and routing;
the frozen top misses slew at SS on 2 pins, and the top ECO meets it.
Flat, both tops miss slew behind the bank boundary (below). After the
release, top run 28 (commit 649fb9f, ``runs/closure.rst``, section 10)
mends the boundary and the output ports on the frozen top and is signed
off OPEN on setup (-0.3 ps at SS, one endpoint) and 4 slew pins at SS
(327.5 ps), besides the die-area rows. Top run 29 adds a size stage for
those and is signed off with setup met (+2.4 ps) and 9 slew pins at SS
(339.7 ps) on other nets, whose wires its route moved; the stage now
aims 40 ps under the slew limit (top run 30, not yet made). The
kit-update ECO has not yet run on the new frozen top. The open items are listed in ``signoff/pending`` with their
figures, and the main ones are given below.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Item
     - Figure
     - Reason as known
   * - Bank and top starting utilization and die area
     - 32.4% and 9,932 um2; 37.95% and 79,191 um2
     - The SRAM row sets the bank's outline, the strip's wire demand the
       top's (Huqin-HAG specification, sections 7.6 and 7.7)
   * - Top slew and setup at SS
     - Release (top run 27): 2 slew pins at 348 ps, none at TT or FF.
       Top run 28: 4 slew pins at 327.5 ps and setup -0.3 ps. Top run
       29: setup +2.4 ps, 9 slew pins at 321 to 340 ps
     - Run 27: one stream-input net whose port buffer drives 116 um. Run
       28: its boundary stage's route moved wires beside two stream-input
       nets and one setup path, all with SLVT cells. Run 29's size stage
       mends them, but its route moves other nets' wires by up to 44 ps;
       the stage now aims at 280 ps with repeater chains on long nets
       (top run 30, not yet made)
   * - Slew across the bank boundary, flat
     - Frozen top: 16 pins at SS, 14 of them in the banks, worst 757 ps;
       top ECO: 8 pins at SS, 7 in the banks, worst 853 ps; pins over at
       TT and FF too (``make flat-sta`` and ``make flat-sta-eco`` at
       commit fcef04e)
     - The top's nets to the bank inputs ``ctl_flush`` and
       ``ctl_occ_part[1]`` to ``[3]`` reach the banks' input buffers slowly,
       and on the ECO one top buffer behind bank 0's output
       ``sts_busy[0]`` reads 329 ps. The bank's Liberty view gives its
       inputs no slew limit and its outputs a modelled slew, so the top's
       flow and sign-off do not see these nets. Mended on the frozen top
       by top run 28 (section 4.4); not yet on the ECO

The views of ``make handoff`` are written from these databases, so every
timing figure that they carry includes the misses above.
