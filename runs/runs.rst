.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

==============
Flow runs
==============

Runs A to 4 were made with ``make bank-place bank-abstract top-place`` at
8 threads, at SS with 5% OCV, 30 ps setup uncertainty and ideal clocks. WNS
and TNS are at detailed placement after repair, and in brackets at global
placement. Hold is the worst hold slack at SS with ideal clocks. Global route
and DRC are not part of these runs, so overflow and DRC count are not
measured (n/m). Area is the standard-cell area at the floorplan, and the
cells are those placed. The commit names the sources that the run used.

Runs 5a to 6 go on through clock trees and routing (``make bank-views``, 8
threads). WNS and TNS are at SS after the clock tree, hold is at FF, both with
placement parasitics, and from run 5d on they are the sign-off figures on
the routed layout. Overflow is the global-route overflow in gcells and DRC
the router's violations at the end of detailed routing.

The runs are listed below.

===  ===================  ========  =========  ================  ===========  ==========  ========  ===  ========  ======  ==========================
Run  Sources              Level     Stage      WNS ps            TNS ns       Hold ps     Overflow  DRC  Area um2  Cells   Decided
===  ===================  ========  =========  ================  ===========  ==========  ========  ===  ========  ======  ==========================
A    before c05c4fe       hag_bank  placement  0 (0)             0            n/m         n/m       n/m  1,635     11,566  bank meets timing
A    before c05c4fe       top       placement  -286 (-811)       -9.1         n/m         n/m       n/m  8,420     43,833  reset path into the banks
1    3dc9330              hag_bank  placement  0 (0)             0            n/m         n/m       n/m  1,635     11,566  bank reset register works
1    3dc9330              top       placement  0 (-314)          0            n/m         n/m       n/m  6,760     44,188  top meets timing
2    3dc9330, no MCP      top       placement  -143 (-360)       -0.3         n/m         n/m       n/m  6,773     44,200  scan_en cannot take 1 ns
3    3dc9330, case 0      both      placement  0 (-342)          0            27.7, 42.7  n/m       n/m  6,773     44,212  scan_en held in func mode
4    50c6248              hag_bank  placement  0 (0)             0            27.7        n/m       n/m  1,653     11,839  test-pin nets repaired
4    50c6248              top       placement  0 (-342)          0            42.7        n/m       n/m  6,773     44,212  33 port slew misses left
5a   c23fee8, see text    hag_bank  CTS        -98               -1.2         -13.6       n/m       n/m  n/m       n/m     SRAM clock on far leaves
5b   c23fee8, see text    hag_bank  CTS        -259              -31.0        -433        n/m       n/m  n/m       n/m     two leaves drive 24 pins
5c   c23fee8, see text    hag_bank  route      -42               -0.2         +9.9        542       n/m  n/m       n/m     3 SRAMs to one buffer
5d   c23fee8              hag_bank  GDS        +9.7              0            +2.1        0         0    2,082     9,732   one buffer per SRAM, 40 ps lead
6    c23fee8, M5 2.7 um   hag_bank  route      n/m               n/m          n/m         0         n/m  n/m       n/m     stopped in global route
7    79c3696, weight .5   hag_bank  route      n/m               n/m          n/m         0         n/m  n/m       n/m     stopped in global route
8    79c3696, M5 2.7 um   hag_bank  GDS        -33               -0.1         -16         0         1    n/m       n/m     IR 0.68%, SRAM feed far
9    b55b1f3, no ECO      hag_bank  route      -38               -0.2         +4.4        0         3    n/m       n/m     routed setup needs ECO
10   b55b1f3              hag_bank  GDS        +0.04             0            +5.2        0         0    2,057     n/m     ECO: 34 nets, sign-off run
10   2328d6e              top       CTS        -10.2             -0.05        +4.3        n/m       n/m  n/m       n/m     bank clocks within 23 ps
11   18079e5, 6 threads   hag_bank  GDS        -29.3             -0.08        +1.7        0         0    2,061     10,797  ECO repairs slew, not setup
11   18079e5              top       route      -2.6              -0.005       +2.6        157,224   n/m  n/m       n/m     overflow over the banks
12   a65b13d              top       route      0                 0            +3.3        41,731    n/m  n/m       n/m     strip too low at the SRAMs
13   df9010d              top       route      -2.3              -0.007       +2.4        1,013     n/m  n/m       n/m     44% outline: M6 over banks
14   f460860              top       route      -2.3              -0.007       +2.4        1,691     n/m  n/m       n/m     no M6 reserve: worse
12   b091614, 6 threads   hag_bank  GDS        +5.4              0            +4.1        0         n/m  n/m       n/m     two ECO rounds: setup met
15   6c5db4b              top       route      -273              -34.7        -272        0         0    n/m       n/m     44%: detours, ECO stopped
16   3a61203              top       GR         -44.6             -0.41        -18.2       0         n/m  n/m       n/m     38%: routes straight
13   f621949, 6 threads   hag_bank  GDS        +3.2              0            +5.2        0         0    2,062     n/m     SIGNOFF OPEN: IR drop only
17   f621949              top       GDS        -8.3              -0.047       -7.3        0         0    7,876     49,710  routes; IR drop 11.9%
14   bb2a48c, 6 threads   hag_bank  route      n/m               n/m          n/m         24        n/m  n/m       n/m     full-length channel straps
A    1dd535c, see text    top       GR         -71.6             -1.86        -43.0       0         n/m  n/m       n/m     side SRAM columns: no gain
B    1dd535c, see text    top       GR         -52.1             -1.18        -7.1        0         n/m  n/m       n/m     76 um strip: setup worse
15   477a55a, 6 threads   hag_bank  GDS        -0.39             -0.0004      +3.1        0         0    2,061     14,994  IR: channel strap copies
18   e1a1eb2, 68efed6     top       GDS        -13.8             -0.028       -9.8        0         0    8,013     50,591  IR 1.49%; new misses
16   60c2167, 6 threads   hag_bank  GDS        +6.8              0            +3.9        0         0    2,062     14,996  SIGNOFF OPEN: die area only
19   60c2167              top       GR         n/m               n/m          n/m         0         n/m  n/m       n/m     stopped by machine loss
20   20592db, 10 threads  top       GR         -90.0             -2.66        -29.4       0         n/m  n/m       n/m     ECO round 2 at -1,350 ps
21   309f51a, 12 threads  top       GDS        -65.8             -1.254       -31.3       0         0    8,223     54,209  full-route ECO; new misses
22   d7bb305, 8 threads   top       GDS        -12.9             -0.031       +6.2        0         0    8,262     n/m     last round on kept wires
23   d7bb305, 10 threads  top       GDS        -28.4             -0.068       -5.3        0         0    8,266     54,713  fix stage moved new paths
24   see text, 8 threads  top       GDS        +1.9              0            -75.5       0         0    n/m       n/m     polish dropped 32 wires
25   see text, 8 threads  top       polish     -35.8             -0.127       +6.2        n/m       0    n/m       n/m     broad slew screen, slower
26   4335530, 8 threads   top       GDS        +1.8              0            +7.7        0         0    8,266     54,713  2 slew pins left
27   8b84784, 6 threads   top       GDS        +1.808            0            +7.721      0         0    8,266     54,713  signed off: release run
28   649fb9f, 8 threads   top       GDS        -0.279            -0.0003      +6.355      0         0    8,297     54,928  boundary chains; 4 slew
29   cbd1af6, 8 threads   top       GDS        +2.407            0            +8.473      0         0    8,297     54,928  size stage; 9 slew pins
17   ca7a459, 6 threads   hag_bank  GDS        +6.849            0            +3.896      0         0    2,062     14,996  rebuilt: run 16's figures
30   4ce8473, 8 threads   top       GDS        -18.3             -0.067       +4.6        0         0    n/m       n/m     size stage; 14 slew pins
31   662ebd4, 8 threads   top       GDS        -9.0              -0.014       -3.0        0         0    n/m       n/m     trim stage; slew, skew met
32   c19aa9f, 8 threads   top       GDS        -5.4              -0.005       +5.8        0         n/m  n/m       n/m     third polish; 1 setup path
33   15366e0, 8 threads   top       GDS        +7.7              0            +5.8        0         0    8,340     n/m     LVT clock gate; met
===  ===================  ========  =========  ================  ===========  ==========  ========  ===  ========  ======  ==========================

Top runs 10 to 14 end at the clock tree or the global route, so their WNS,
TNS and hold are after the tree with placement parasitics, and run 14
repeats only run 13's global route. Top run 15's figures are from its
routed ECO's first round on extracted parasitics, after repair_design, and
its hold repair stopped at the buffer limit. Top run 16's row gives its
global route on global-route parasitics; its routed results are in
``top_route.rst``. Bank run 12 is bank run 11's routed database taken
through the two-round ECO in a folder of its own; its figures are from the
timing group of signoff run. Top runs 15 and 16 use bank run 10's views. Bank run 13 and top run 17 are the
first runs of both levels from one checkout, ``make bank-views`` at 6 threads
and then ``make top-views`` at 8 threads, with the top on bank run 13's
views. Their figures are from signoff run, setup at SS and hold at FF, and
the area is the standard-cell area of the level's own cells. Overflow is the router's total in
tracks. Bank run 11 was built in a folder of its own at 6 threads, and the
top stays on bank run 10. Their records are in ``top_route.rst`` and
``clock_tree.rst``.

Bank run 14 stopped in global route (overflow at the pin channels' mouths)
and bank run 15 is its fix. Their record is ``bank_ir.rst``. Outline trials
A and B are top global routes on a 40.8% outline, with bank run 13's views,
in a checkout of their own at 5 threads (``top_outline.rst``).

Top run 18 (``make top-views FLOW_THREADS=8`` on bank run 15's views) ran
its stages to detailed route on commit e1a1eb2 and its routed ECO and
final stage on commit 68efed6, whose reset input delays it and sign-off
read. Its figures are from signoff run (every group but drc), setup at SS
and hold at FF in function mode. Its record is in ``top_timing.rst`` and
``top_ir.rst``.

Bank run 16 (``make bank-views FLOW_THREADS=6``) was first run from its
routed ECO on bank run 15's earlier stages at commit 60c2167, and then
built again from synthesis at commit 20592db after its build folder was
lost; both gave the same sign-off figures, which are those of the row.
Its record is ``closure.rst``.

Top run 19 (``make top-views FLOW_THREADS=8``, commit 60c2167) carries the
fixes of ``closure.rst`` section 3; it was stopped in its routed ECO when
its machine was shut down, and its logs were lost. Top run 20 repeats it on
the rebuilt bank run 16 at 10 threads. Its row gives the global route on
global-route parasitics (the worst of SS and FF for each); its routed ECO
was stopped in round 2 (``closure.rst``, section 4). Top run 21 is run 20
from its routed database on, with the routed ECO's guides from a full
global route (commit 309f51a, ``make top-views FLOW_THREADS=12``). Its row
gives the whole sign-off run on it (``signoff run signoff/huqin_hag.toml
-j 8 --record``): setup at SS and hold at FF in function mode, the router's
violations, the cell area and placed cells (``closure.rst``, section 5).
Top run 22 is run 21's two routed-ECO rounds (their inputs unchanged)
followed by the last round on kept wires (``make top-views
FLOW_THREADS=8``, the scripts of commit d7bb305; ``closure.rst``, section
6); its row gives its whole sign-off run (``-j 6 --record``), whose cell
count was not read. Top run 23 adds the fix stage on run 22's routed
result (``make top-views FLOW_THREADS=10``; section 7); its row gives its
whole sign-off run (``-j 12 --record``) and the cells of the floorplan
check on its final database.
Top run 24 adds the first form of the polish stage on run 23's fix
result (``make top-views FLOW_THREADS=8``, uncommitted scripts); its row
gives ``signoff run --only slack,electrical``, and its hold is that of a
port net whose wire the stage had dropped. Top run 25 gives the fix stage
a slew screen at 288 ps and locked legalization (uncommitted, not kept);
its row gives the polish stage's own reading at SS (setup, TNS) and with
the test pins free (hold), since it was not taken further. Top run 26 is
run 23's fix result with the polish stage of commit 4335530; its row gives
its whole sign-off run (``-j 8 --record``). All three are in
``closure.rst``, section 8. Top run 27 runs the same polish again from
``flow/polish_swaps.tcl`` (commit 8b84784) and reads as run 26 did
(``closure.rst``, section 9). Its row gives sign-off's figures from the
release run, ``make signoff`` at commit 73e6552 (``release.rst``): SIGNOFF
OPEN on 2 slew pins at SS, the bank's OPEN and the die-area goal. The
kit-update ECOs of bank run 16 and top run 27 are recorded in ``eco.rst``.

Top run 28 (``make top-gds FLOW_THREADS=8``, commit 649fb9f) adds the
boundary stage and the second polish to run 27's polish result
(``closure.rst``, section 10); its row gives its whole sign-off run (``-j
6 --record``), and ``runs/signoff.csv`` now holds that run's figures for
``huqin_hag`` (the other configurations' rows are the release run's).
Top run 29 (``make top-gds FLOW_THREADS=8``, commit cbd1af6) adds the size
stage to run 28's second polish; its row gives its whole sign-off run
(``-j 6 --record``), whose figures ``runs/signoff.csv`` now holds for
``huqin_hag``: setup met, 9 slew pins at SS on nets that the stage did
not touch (``closure.rst``, section 10).

Bank run 17 (``make bank-views FLOW_THREADS=6``, commit ca7a459) was built
from the checkout after the build folder was lost, with ``scan_en`` free in
the shift-mode SDC and in the Liberty views. Its row gives its whole
sign-off run (``-j 6 --record``), which reads every figure of bank run 16
again, and the cells of the floorplan check on its final database. Its
kit-update ECO (``make eco-bank``) also reads the release run's figures.
Top run 30 (``make top-gds FLOW_THREADS=8`` on bank run 17's views) is the
first top on these constraints. It was stopped once in its first routed
ECO stage and started again on the same stage stamps, and it ended with
the session in its last round; a new session resumed it from that round
(the stamps of the stages before it matched). The size stage gained a
first step before it ran (commit 4ce8473, ``closure.rst``, section 11).
Its row gives sign-off's timing figures (``signoff run
signoff/huqin_hag.toml -j 6 --record``, SIGNOFF FAIL on slack and
clocks): setup -18.3 ps at SS on 7
endpoints, hold +4.6 ps at FF, 14 slew pins at SS (``closure.rst``,
section 11). Its detailed route was read in shift mode outside the flow
(``scan_enable.rst``, section 5).
Top run 31 (``make top-gds FLOW_THREADS=8``, commit 662ebd4) resumes
run 30 at its size stage's result and adds the trim stage
(``closure.rst``, section 12). Its row gives its whole sign-off run
(``-j 6 --record``): slew and port skew met, setup -9.0 ps on 2
endpoints, hold -3.0 ps at FF on 2 scan paths. Top run 32 (commit
c19aa9f) resumes run 31 at the trim stage's result and adds a third
polish; its row gives sign-off's slack, clocks and electrical groups
(``--only``, SIGNOFF PARTIAL): setup -5.4 ps on 1 endpoint, hold +5.8 ps,
no slew pin over the limit. Its DRC was not run. Top run 33 (commit
15366e0) resumes run 32 at the third polish's result and adds the gate
stage, which gives one clock gate the LVT flavor (``closure.rst``, section
13). Its row gives its whole sign-off run (``-j 6 --record``), which,
run again once the pending setup row that run 33 made untrue was out, is
SIGNOFF OPEN on the die-area rows alone; its area is sign-off's cell
area.

Run A was made on the first top RTL, before its wide registers were gated.
Run 2 removed the four-cycle multicycle path on ``scan_en``. Run 3 replaced
it with case analysis in the function-mode SDC. Run 4 frees the test pins
for the electrical repair only. Records of the deciding runs are in
``placement.rst``. The trial global routes were made outside these runs and
are reported there.

Outlines at RTL freeze
======================

The outlines of both levels at RTL freeze are given below, from the
floorplan check on the routed databases of bank run 13 and top run 17
(``make final-check-bank final-check-top``). Utilization is the starting
utilization by the specification's definitions, measured at the floorplan.

=========  ==================  ==================  ============  ===========
Level      Die um              Die area um2        Utilization   Target
=========  ==================  ==================  ============  ===========
hag_bank   140.940 x 70.470    9,932               32.4%         53%
huqin_hag  344.655 x 229.770   79,191              37.95%        52%
=========  ==================  ==================  ============  ===========

The bank's outline is set by its row of twelve SRAMs, and the top's by the
38% target of the flow's settings (``top_route.rst``, section 9). Both
utilization figures are open misses.
