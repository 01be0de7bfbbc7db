# Huqin-HAG

Huqin-HAG is a hash aggregation engine with bloom-filtered spill for one
DDR5-8000 channel of a database offload processor. It takes four rows per
cycle (a 64-bit key and a 64-bit value each) on a 512-bit AXI4-Stream at
1.0 GHz, keeps SUM and COUNT for up to 2,048 resident groups in four hardened
bank partitions, and returns groups, marked final or partial, and spilled rows
on one 512-bit output stream. It is built in ASAP7 with the team's own Yosys
and OpenROAD Tcl flow.

![Top routed, banks as abstracts](runs/huqin_hag_final.png)

The picture is the final layout report of top run 33 (`build/huqin_hag/reports/final.png`),
reduced with ImageMagick `convert` (the commands of `make pictures`, run
by hand while the top's kit-update ECO was running); its outline is the
one in the table below.

**Release 1.0** describes the design of commit 1d9bcec, whose top ECO
ends with round 5; the commits after it change the flat timing check
(fcef04e, which now also judges slew) and the records. `make signoff` ran
once from a clean checkout of that commit (`make -k -j2 signoff
FLOW_THREADS=8 SIGNOFF_CORES=6`, 2 h 9 min 10 s; `runs/release.rst`
compares its verdicts and figures with this README line by line, and
records the earlier release run at 73e6552). The design is **not signed
off**: no level reaches SIGNOFF PASS.

**After the release** the frozen top's flow gained three stages after its
polish (commit 649fb9f and the commit after it, `runs/closure.rst`,
section 10): a boundary stage that puts repeater chains on every net into
a bank pin or output port over 250 ps at SS, whose slew nothing else
judges, a second polish, and a size stage for what the second polish
leaves. Top run 28 (the first two) brings every bank input and output
port under 250 ps at SS, but its route took 4 pins of two other nets over
the slew limit and setup to -0.3 ps. Top run 29 (the size stage) meets
setup (+2.4 ps) and mends those 4 pins, but its route moved the wires of
nets it did not touch by up to +44 ps, and 9 pins of 5 of them read over
the limit at SS. The size stage now aims 40 ps under the limit, with
repeater chains on long nets (`runs/closure.rst`, section 10). The
sign-offs of runs 28 and 29 are in the rows below. The kit-update ECO has
not yet run on the new frozen top.

**Scan enable in shift mode** (commits ca7a459, 9a4adef and 08551b3,
`runs/scan_enable.rst`). The shift-mode SDCs of both levels had held
`scan_en` high, so no path from it was timed in any mode. They now leave
it free with its port budget, and the Liberty views carry its setup and
hold. The build folder was lost before this change, so both levels are
being built again from the checkout. Bank run 17 and its kit-update ECO
read every sign-off figure of bank run 16 and of the release's bank ECO
again, and time `scan_en` to all 2,388 SE pins of the bank. Top run 30
(`make top-gds FLOW_THREADS=8`, on bank run 17's views) reached its GDS.
Its first polish left setup at -18.2 ps on a path through seven hold
buffers whose hold kept 107.5 ps; the size stage now removes such buffers
first (commit 4ce8473, `runs/closure.rst`, section 11) and read +5.0 ps
on its extraction before its route. Sign-off of run 30 (`signoff run
signoff/huqin_hag.toml -j 6 --record`, SIGNOFF FAIL, 24 groups pass)
times `scan_en` in shift mode (setup
+8,371.6 ps at SS, hold +14.9 ps at FF), but misses setup in function
mode by 18.3 ps on 7 stream-input endpoints and reads 14 slew pins at SS
(371.9 ps), both in `signoff/pending`, and fails port-register skew at
SS (54.7 ps against 50 ps on 8 registers). A trim stage now follows the
size stage on the routed top (commit 662ebd4, `runs/closure.rst`,
section 12): it slows three clock buffers above the early port
registers, gives 14 slew drivers a faster flavor and 5 a stronger size,
removes 25 hold buffers from stream-input paths, and routes again. Top
run 31 (run 30 resumed at its size stage's result) meets slew and port
skew in sign-off, but misses setup by 9.0 ps on the two paths whose
removed buffer had driven a long wire, and hold by 3.0 ps at FF on two
scan paths that its route moved. That route, like the size and
boundary stages' routes, gave every net of the design new wires, which
is why these stages move nets that they do not touch. A third polish
(flavor swaps only, commit c19aa9f) follows the trim stage; top run 32,
with it, reads setup -5.4 ps at SS on one path of SLVT cells from
`m_axis_tready`, hold +5.8 ps and no slew pin over the limit in
sign-off's timing groups (`--only`, the rest not run). That enable
belongs to a clock gate, and every clock gate came from synthesis in
RVT; a gate stage after the third polish now gives such a gate the LVT
flavor, whose setup time is 21 ps shorter, with no route (commit
15366e0, `runs/closure.rst`, section 13). Top run 33, with it, meets
every timing, electrical, clock, DRC and LVS check of sign-off (setup
+7.7 ps at SS, hold +5.8 ps at FF). Its sign-off, run again once the
setup row that it made untrue was out of `signoff/pending`, is SIGNOFF
OPEN on the die-area goal and the bank's OPEN alone, as the bank's is. Flat
timing, clock report and scan shift pass on it. Its kit-update ECO
(`make eco-top`, 4 h 11 min) met setup, hold, slew, the frozen
comparison, DRC and LVS in sign-off, but missed port-register skew at
FF by 1.4 ps (51.4 ps on 47 registers of `u_ingress`'s skid buffer,
`runs/eco.rst`, section 12). A skew step after round 5 now takes the
clock gate and buffers above late port registers to faster flavors,
with no route (commit 1b6fbe7, `runs/eco.rst`, section 13). With it the
ECO reads 44.1 ps there, and its sign-off is SIGNOFF OPEN on the
die-area goal and the bank's OPEN alone, as the frozen top's is.

| Configuration | Database | Verdict in the release run |
|---|---|---|
| `hag_bank` | bank run 16 | SIGNOFF OPEN on the die-area goal alone; 26 groups pass |
| `hag_bank`, after the release | bank run 17 (commit ca7a459), `signoff run -j 6 --record` | SIGNOFF OPEN on the die-area goal alone; 27 groups pass |
| `hag_bank_eco`, after the release | kit-update ECO of bank run 17, `signoff run -j 6 --record` | SIGNOFF OPEN on the die-area goal alone; 28 groups pass |
| `hag_bank_eco` | kit-update ECO of bank run 16 | SIGNOFF OPEN on the die-area goal alone; 27 groups pass |
| `huqin_hag` | top run 27 on bank run 16's views | SIGNOFF OPEN: 2 slew pins at SS, the bank's OPEN carried up, the die-area goal; 25 groups pass |
| `huqin_hag_eco` | kit-update ECO of top run 27, round 5 | SIGNOFF FAIL on one pending row that round 5 made untrue (slew, taken out after the run, after which `--only electrical` passes 13 of 13 items); open: the bank's OPEN, the die-area goal; 26 groups pass |
| `huqin_hag`, after the release | top run 28 (commit 649fb9f), `signoff run -j 6 --record` | SIGNOFF OPEN: setup -0.3 ps at SS on 1 endpoint, 4 slew pins at SS (327.5 ps), the bank's OPEN, the die-area goal; 25 groups pass |
| `huqin_hag`, after the release | top run 29 (commit cbd1af6), `signoff run -j 6 --record` | SIGNOFF FAIL on one pending row that run 29 made untrue (setup, taken out after the run; with it out, `--only electrical,slack` gives slack PASS and electrical OPEN); open: 9 slew pins at SS (339.7 ps), the bank's OPEN, the die-area goal; 25 groups pass |
| `huqin_hag`, after the release | top run 30 (commit 4ce8473), `signoff run -j 6 --record` | SIGNOFF FAIL, 24 groups pass: slack FAIL (setup -18.3 ps at SS, 7 endpoints; listed in `signoff/pending` after the run), electrical OPEN (14 slew pins at SS, 371.9 ps), clocks FAIL (port skew 54.7 ps against 50 ps at SS, 8 of 1,591 port registers; listed after the run); open: electrical, the bank's OPEN, the die-area goal |
| `huqin_hag`, after the release | top run 31 (commit 662ebd4), `signoff run -j 6 --record` | SIGNOFF FAIL, 24 groups pass: slack FAIL (setup -9.0 ps at SS on 2 endpoints, hold -3.0 ps at FF on 2 scan paths); electrical and clocks FAIL only on pending rows that run 31 made untrue (slew and port skew met, rows taken out after the run); open: the bank's OPEN, the die-area goal |
| `huqin_hag`, after the release | top run 32 (commit c19aa9f), `signoff run --only slack,clocks,electrical -j 6` | SIGNOFF PARTIAL: slack OPEN (setup -5.4 ps at SS on 1 endpoint, listed; hold +5.8 ps), electrical PASS, clocks PASS; the other groups not run |
| `huqin_hag`, after the release | top run 33 (commit 15366e0), `signoff run -j 6 --record`, run again with the pending setup row taken out | SIGNOFF OPEN on the die-area goal and the bank's OPEN alone; 27 groups pass (setup +7.7 ps at SS, hold +5.8 ps at FF). The first run had failed only on that row, which run 33 made untrue |
| `huqin_hag_eco`, after the release | kit-update ECO of top run 33 (commit 15366e0), `signoff run -j 10 --record` | SIGNOFF FAIL, 27 groups pass: clocks FAIL on port skew at FF (51.4 ps against 50 ps, 47 of 1,591 port registers; listed after the run); slack (setup +2.2 ps at SS, hold +8.1 ps at FF), frozen, electrical, DRC and LVS pass; open: the bank's OPEN, the die-area goal |
| `huqin_hag_eco`, after the release | kit-update ECO of top run 33 with the skew step (commit 1b6fbe7), `signoff run -j 10 --record`, with the port-skew row of `signoff/pending` taken out first | SIGNOFF OPEN on the die-area goal and the bank's OPEN alone; 28 groups pass (port skew 44.1 ps at FF, setup +2.2 ps at SS, hold +8.2 ps at FF) |

The outlines of both levels at RTL freeze, kept by every later run and by
both ECOs:

| Level | Die width um | Die height um | Die area um2 | Starting utilization |
|---|---|---|---|---|
| `hag_bank` | 140.940 | 70.470 | 9,932 | 32.4% |
| `huqin_hag` | 344.655 | 229.770 | 79,191 | 37.95% |

## Status

Targets of the specification against what the release run measured
(commit 1d9bcec, `runs/release.rst`). The frozen column is bank run 16 and
top run 27 (top run 27 rebuilt top run 26's database with the same 17
polish swaps); the ECO column is the kit-update ECO of each (`make
eco-bank`, `make eco-top`, the top's ending with round 5, `runs/eco.rst`,
section 11). Top rows that name run 33 give the current frozen top, top
run 33 (commit 15366e0), in its sign-off (`signoff run
signoff/huqin_hag.toml -j 6 --record`) and its own checks, with the
release's figure after it. In the ECO column such rows give the
kit-update ECO of run 33 with its skew step (commit 1b6fbe7, `signoff run
signoff/huqin_hag_eco.toml -j 10 --record`, `runs/eco.rst`, section 13),
and the other top rows are still the release's.
Figures not read by the sign-off command name their own
target and commit. Paths that touch an SRAM, and every power and IR figure,
rest on the SRAM's typical-only view, so they are estimates. Runs are
listed in `runs/runs.rst`, with records of the deciding runs beside it.

| Target | Limit | Frozen design | ECO |
|---|---|---|---|
| Rows per 1,000 cycles, keys spread evenly | at least 3,990 | 4,000 (bench `workload`) | 4,000 |
| Rows per 1,000 cycles, one key | at least 990 | 1,000 (bench `same_key`) | 1,000 |
| Rows per 1,000 cycles, uniform keys | recorded | 3,465 (bench `uniform`, over 30,000 cycles; 3,460 to 3,473 with `+seed=1` to `5`) | 3,465 |
| Bench, gate-level simulation, coverage, mutants | pass | pass at both levels (lines 100% bank, 99.8% top; branches 98.5% bank, 99.2% top; mutants 27 of 30 bank, 28 of 30 top) | pass, the same figures |
| Bank setup at SS, routed | 0 ps or better | +6.8 ps | +1.3 ps |
| `scan_en` in shift mode, setup at SS, hold at FF (commit ca7a459 on) | 0 ps or better | bank run 17: +8,952 ps, +13.4 ps, 2,388 of 2,388 SE pins; top run 33: +8,367.5 ps, +16.5 ps in sign-off, +8,230.7 ps, +16.5 ps flat | bank: +8,933 ps, +15.9 ps; top, ECO of run 33: +8,292.3 ps, +22.2 ps in sign-off, +8,151.3 ps, +22.2 ps flat |
| Bank hold at FF, routed | 0 ps or better | +3.9 ps | +5.2 ps |
| Bank slew, capacitance, fanout | Liberty and SDC limits | pass (worst slew 281 ps) | pass (worst slew 305 ps) |
| Bank DRC, LVS, equivalence, crossings, routing | pass | pass | pass |
| Bank static IR drop per rail | at most 0.5% | 0.28% VDD, 0.24% VSS | 0.28% VDD, 0.24% VSS |
| Bank cell area, power at the workload | recorded | 2,061.7 um2, 81.6 mW | 2,066.7 um2, 81.7 mW |
| Bank frozen placement but the replaced cells | unchanged | n/a | pass: 14,888 start cells held, 0 moved |
| Top frozen ports, pins, outline, placement but the replaced cells | unchanged | n/a | pass |
| Banned cells in the ECO netlist | none | n/a | bank 0 of 39,008 instances (108 MAJx2 replaced); top 0 of 159,421 (5 MAJx2 replaced); ECO of run 33: 0 of 160,421 |
| SRAM places and pins as frozen | same | n/a | pass, 12 of 12 bank SRAMs, 8 of 8 top SRAMs |
| Bank starting utilization, die area | 53%, at most 7,850 um2 | **32.4%, 9,932 um2 (open)** | same outline |
| SLVT share of cells, routed | at most 28% | 10.8% bank (run 16), 12.8% top (run 23) | not measured |
| Scan chains, shift simulation | every chain | 4 of 4 bank, 20 of 20 top (`make scan-sim`; run 33: 20 of 20) | 4 of 4 bank, 20 of 20 top (`make scan-sim-eco`, the top's on commit 279cabf; ECO of run 33: 20 of 20) |
| Flat timing across the hierarchy, SS, TT, FF, both modes | no negative slack | pass at both levels (`make flat-sta`; run 33: pass, setup +7.7 ps at SS, hold +4.5 ps at FF) | pass at both levels (`make flat-sta-eco`; ECO of run 33 with the skew step: pass, setup +2.2 ps at SS, hold +2.8 ps at FF) |
| Flat slew at every pin, banks included (commit fcef04e) | cell limits | bank pass; **top 16 pins at SS, 10 at TT and FF (open)**; after the release, top run 28: **4 top pins at SS (open)**, none at TT or FF, none in the banks; top run 29: **9 pins at SS (open)**, the count that sign-off reads at the top, none at TT or FF; run 33: none at any corner | bank pass; release: **top 8 pins at SS, 6 at TT and FF**; ECO of run 33: none at any corner |
| Top starting utilization, die area (flat) | 52%, at most 58,100 um2 | **37.95%, 79,191 um2 (open)** | same outline |
| Plain channel between partitions | at most 12 um | 9.0 um | same |
| Top setup at SS, routed, func | 0 ps or better | run 33: +7.7 ps (release: +1.8 ps) | ECO of run 33: +2.2 ps (release: +1.9 ps) |
| Top hold at FF, routed | 0 ps or better | run 33: +5.8 ps (release: +7.7 ps) | ECO of run 33: +8.2 ps (release: +10.1 ps) |
| Top output budgets | 0 ps or better | run 33: pass (+31.2 ps at SS; release: +12.8 ps) | pass |
| `rst_n` to `s_axis_tready` and `m_axis_tvalid` | 1 ns func, 10 ns shift | pass | pass |
| Top slew at SS | at most 320 ps | run 33: pass, worst 311.9 ps (release: **2 pins at 348 ps**) | ECO of run 33: pass, worst 310.9 ps (release: pass) |
| Top clock-pin slew at TT, port-register skew | 60 ps, 50 ps | run 33: pass, 58.4 ps, 34.8 ps at SS (release: pass) | ECO of run 33: pass, 37.8 ps, 44.1 ps at FF (before the skew step 51.4 ps; release: pass) |
| Top static IR drop per rail | at most 2.5% | run 33: 1.49% VDD, 1.28% VSS (release: the same) | 1.49% VDD, 1.28% VSS |
| Top power at the workload | recorded | run 33: 408.1 mW (release: 407.8 mW) | ECO of run 33: 409.2 mW (release: 408.8 mW) |
| Top LVS, equivalence, crossings, routing, exceptions | pass | run 33: pass | pass |
| Top DRC | pass | run 33: pass | pass |

### Closed

- Function: the benches, gate-level simulation, coverage and mutants pass
  at both levels, the throughput targets are met, and the four-state run
  passes.
- Bank and its ECO: timing at every corner and mode, slew and
  capacitance, IR drop, DRC, LVS, equivalence, routing, crossings; the
  ECO keeps every start cell and SRAM in place and has no banned cell.
- Top ECO slew: round 5 (`runs/eco.rst`, section 11) cleared round 4's 7
  pins; sign-off reads no slew pin over the limit at any corner.
- Top and its ECO, in the release (top run 28 missed setup by 0.3 ps;
  top run 29 meets it by 2.4 ps): setup, hold, output budgets, the reset-to-port bound,
  clock-pin slew and port skew, IR drop with the bump assumptions of
  `doc/integration.rst`, DRC, LVS, equivalence, routing, exceptions; the
  ECO keeps its frozen ports, pins, outline and placement but the replaced
  cells, has no banned cell, and keeps every SRAM in place.
- Own checks: flat timing slack, scan shift through every chain, clock
  reports, floorplan and scan targets, frozen and ECO (the flat slew check
  is open, below).
- Hand-off views of both levels before and after the ECO (`make handoff`);
  the top's are those of run 33 and of its ECO with the skew step.
- Top port-register skew after the release: top run 30 read 54.7 ps
  against 50 ps; top runs 31 to 33 meet it after the trim stage's three
  clock-buffer swaps (`runs/closure.rst`, section 12).
- Top slew after the release: top runs 31 to 33 read no pin over the
  limit at any corner in sign-off (run 33: worst 311.9 ps at SS), and
  flat timing of run 33 reads none in the banks either.
- Slew across the bank boundary, seen only flat (`make flat-sta`, `make
  flat-sta-eco`, which judge every pin's slew since commit fcef04e): the
  release read bank input pins at up to 757 ps (frozen) and 853 ps (ECO)
  at SS. The boundary stages now keep every bank input at or under
  250 ps, and flat timing of top run 33 and of its ECO reads no pin over
  at any corner, banks included.
- Top setup after the release: top run 30 missed by 18.3 ps, run 31 by
  9.0 ps and run 32 by 5.4 ps (`runs/closure.rst`, sections 11 and 12);
  run 33 meets it by 7.7 ps after the gate stage (section 13).
- Output-port slew: in the release the APB, interrupt and scan outputs
  read up to 972 ps at SS (found after the release by a read with a limit
  on every port). Top run 28's boundary stage kept them under 250 ps. An
  OpenSTA session on sign-off's layout, extraction and function-mode SDC
  at SS, with a limit set on every output, reads all 654 output ports
  under 250 ps in top run 33 (worst `m_axis_tdata[435]`, 247.6 ps) and in
  its ECO with the skew step (`m_axis_tdata[224]`, 246.7 ps). No check
  of the project or of sign-off judges a port's slew, so a later run is
  known only by such a read.
- Port-register skew at FF in the top's kit-update ECO of run 33: 51.4 ps
  on 47 registers of `u_ingress`'s skid buffer after round 5, 44.1 ps
  after the skew step (`runs/eco.rst`, sections 12 and 13).
- `scan_en` in shift mode at both levels, frozen and after the ECO: every
  sign-off times it and is SIGNOFF OPEN on the die-area rows alone
  (`runs/scan_enable.rst`).

### Open

- Starting utilization and die area of both levels: the SRAM row sets the
  bank's outline and the strip's wire demand the top's (the specification
  derives both bounds).
- The levels group of the top carries the bank's die-area OPEN.

Every open item stands in `signoff/pending` with its figure and cause.

Since RTL freeze (commit f621949) the RTL has changed once, for a reason
from a sign-off report: the exceptions check found that the 1 ns bound from
`rst_n` to the stream ports matched no path, so `s_axis_tready`,
`m_axis_tvalid` and `apb_pready` are now gated by the reset pins themselves
(commit f06d061). The outlines are unchanged.

## Use

The project needs these tools on the PATH: Yosys with read_slang, OpenROAD
and OpenSTA, Verilator 5, Icarus Verilog, Python 3 with pytest, the
OpenROAD-flow-scripts ASAP7 platform in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration suite (run by `.ci/run`) |
| `make model-test` | Reference model tests: hash rank check, queue model, packing checker |
| `make bench-bank`, `make bench-top` | `signoff run --only lock,design,bench,mutants` at each level |
| `make fourstate` | Icarus four-state run: no control output unknown after reset |
| `make ci-flow` | Bank synthesis through global placement with the CI checks |
| `make ci-floorplan`, `make bank-check`, `make top-check` | Floorplan and scan target check of a placed level |
| `make pictures` | Layout pictures for `runs/` |
| `make bank-views` | The bank to GDS, with its LEF and one Liberty view for each corner |
| `make top-views` | The top to GDS on the bank's views |
| `make signoff` | Both levels and their ECOs from the checkout to GDS, `signoff run --record` on each, and the own checks below (`make -k` reads every verdict past a failed target) |
| `make scan-sim` | Scan shift simulation through every chain of each level's routed netlist |
| `make flat-sta`, `make clock-report` | Flat timing across the hierarchy, and clock insertion delay and skew, in OpenSTA |
| `make scan-sim-eco`, `make flat-sta-eco` | Scan shift and flat timing on the kit-update ECO's netlists (flat timing on their extraction with the updated rules) |
| `make scan-sim-case`, `make flat-sta-case`, `make clock-report-case` | Each own check seen failing on its case in `tests/cases` |
| `make polish-case` | The top polish stage's guard on dropped wires seen failing, with a global route loaded before its swaps (on the fix stage's result in `build/`) |
| `make early-bank`, `make early-top` | `signoff run --early` on each level |
| `make bench-count-carry`, `make bench-cases` | The COUNT carry run outside the sign-off bench, and the bench's own checks each seen failing on its case |
| `make kit-update`, `make banned-list` | Updated copies of the extraction rules, technology LEF and layer estimate, and the banned masters, under `build/kit_update` |
| `make kit-check-case`, `make banned-check-case`, `make sram-check-case` | The ECO's own checks seen failing on their cases |
| `make eco-bank`, `make eco-top`, `make eco-signoff` | The kit-update ECO of each level on its frozen routed database, and its sign-off |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC and pin orders of both levels, before and after the ECO |

`make test` ends with a line `ci: N passed, N failed`. Build products go to
`build/`, and a stage reruns when the content of its inputs changes.

### Own checks

The sign-off command does not trace scan chains or time across the
hierarchy, so three short checks of the project's own cover them.
`tests/scan/run.py` traces each scan output back to its scan input in the
routed netlist, compares the flops found with the flow's chain list
(`reports/scan_chains.txt`), and shifts a random pattern through every chain
in Icarus with `scan_en` and `test_mode` high. Each output must repeat its
input after as many clocks as the chain has flops, inverted for an odd
count, since the ASAP7 scan flops have only QN. Only the logic that reaches
a scan output in shift mode is simulated. `scripts/flat_sta.tcl` links every
level's routed netlist, reads the top's SPEF and then each bank copy's with
`read_spef -path`, and times each mode and corner in a session of its own.
Each session also judges every pin's slew, inside the banks too, against
its cell's limit, since the bank's Liberty view gives its input pins none.
In shift mode it times `scan_en` to every SE pin of the level and fails
when one is not reached.
`scripts/clock_report.tcl` reports the insertion delay and skew at the
registers and the arrival at the SRAM and partition clock pins. Each check
fails when an input is missing or cannot be read. The floorplan and scan
target check (`scripts/check_floorplan.tcl`) and the four-state run complete
the set.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the SRAM model |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `tests/` | Model tests, four-state run, scan shift simulation, test cases |
| `model/` | Python reference model (`python3 -m model` prints the rank and queue tables) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the stream pin order, and the make rules of the kit update and hand-off |
| `eco/` | Kit-update ECO scripts of both levels |
| `scripts/` | Floorplan and scan target check, flat timing, clock report, bump sources, CI driver |
| `signoff/` | Sign-off configurations of both levels and their ECOs, and the specification's locked limits |
| `designs/` | Design descriptions of both levels for sign-off |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records of deciding runs |
