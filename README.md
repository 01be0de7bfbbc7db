# Huqin-HAG

Huqin-HAG is a hash aggregation engine with bloom-filtered spill for one
DDR5-8000 channel of a database offload processor. It takes four rows per
cycle (a 64-bit key and a 64-bit value each) on a 512-bit AXI4-Stream at
1.0 GHz, keeps SUM and COUNT for up to 2,048 resident groups in four hardened
bank partitions, and returns groups, marked final or partial, and spilled rows
on one 512-bit output stream. It is built in ASAP7 with the team's own Yosys
and OpenROAD Tcl flow.

![Top routed, banks as abstracts](runs/huqin_hag_final.png)

The picture is the final layout report of top run 26 (`build/huqin_hag/reports/final.png`),
reduced with ImageMagick `convert` (`make pictures`).

The design is **not signed off**, and release 1.0 has not been made. Bank
run 16 (commit 60c2167, rebuilt from synthesis at commit 20592db with the
same figures) ends **SIGNOFF OPEN on the die-area goal alone**: setup, hold,
slew, IR drop, DRC, LVS, equivalence and every other group pass, and so do
its own checks. Its kit-update ECO (`make eco-bank` on run 16) has no
banned cell left, keeps every start cell and SRAM in place, and ends
SIGNOFF OPEN on the same die-area goal. The top's last sign-off is on top
run 26 (commit 4335530, on bank run 16's views), which ends **SIGNOFF OPEN**
with 26 groups passing. Its routed ECO ends with a round that routes again
only the nets it touches (`make top-eco-last`), a fix stage on the routed
result (`make top-eco-fix`), and a polish stage that reads the routed
result on a fresh extraction and changes only threshold flavors, so that
no wire moves (`make top-eco-polish`). It meets setup (+1.8 ps at SS),
hold (+7.7 ps at FF), its IR-drop share, clock-pin slew, port-register
skew, the output budgets, the reset-to-port bound, its exception checks,
DRC, LVS and equivalence. It leaves open 2 slew pins at SS (348 ps
against 320, on one stream-input net whose port buffer drives 116 um;
a stronger driver needs a route), the bank's die-area row that the
levels group carries up, and its own die-area goal (`runs/closure.rst`,
section 8). Flat timing across the hierarchy passes at SS, TT and FF in
both modes at both levels, on the top's own port reference
(`runs/closure.rst`, section 9). Top run 27 (commit 8b84784) runs the
same polish from its split script and makes the same 17 swaps. Every
open item stands in `signoff/pending` with its figure and cause as far
as it is known. Neither outline meets the specification's starting
utilization or die-area goal; the specification derives the bound that
limits each.

The top's kit-update ECO (`make eco-top`) now runs, after round 2, a
polish of round 2's routed result, a round 3 that buffers the setup
paths that no flavor swap can mend (every start cell locked, only the new
cells' nets routed again), and a second polish on round 3's wires
(`runs/eco.rst`, section 9). Its stages were run on copies of the round-2
result of that record's section 8, the ECO of top run 26. With round 3 at a
20 ps setup margin, the whole ECO sign-off passed 25 groups, among them
frozen comparison, DRC, LVS, equivalence, gate-level simulation, mutants
and routing; it left setup -37.6 ps at SS on 4 endpoints and 7 slew pins,
and IR drop passes at 1.49% with the present bump sources (`--only ir`).
With round 3 at the 60 ps margin that the flow now uses (commit 2fde1da),
`signoff run --only slack,electrical,frozen,routing` reads -5.9 ps of setup at SS on 1 endpoint, hold +8.0 ps, 8 slew
pins and one routing marker on M4 (a wire beside a VDD strap), with 0
banned cells and every SRAM in place. `make eco-top` on top run 27 then
ran the same stages in the build tree at 6 threads and reproduced every
reading of that trial; sign-off's slack, electrical and frozen groups read
the same on it. These misses stand in `signoff/pending`; no ECO database
of the top is signed off, and the top's ECO hand-off views are not yet
written.

RTL freeze was declared at commit f621949. Since then the RTL has changed
once, for a reason from a sign-off report: the exceptions check found that
the 1 ns bound from `rst_n` to the stream ports matched no path, so
`s_axis_tready`, `m_axis_tvalid` and `apb_pready` are now gated by the reset
pins themselves (commit f06d061). The outlines are unchanged.

| Level | Die width um | Die height um | Die area um2 | Starting utilization |
|---|---|---|---|---|
| `hag_bank` | 140.940 | 70.470 | 9,932 | 32.4% |
| `huqin_hag` | 344.655 | 229.770 | 79,191 | 37.95% |

## Status

The table below compares the specification's targets with what has been
measured. The bank's figures come from the whole sign-off run on bank run
16 (`signoff run signoff/hag_bank.toml`), the top's from the whole sign-off run
on top run 26 (`signoff run signoff/huqin_hag.toml -j 8 --record`). The ECO
column gives the kit-update ECO of bank run 16 (`make eco-bank`, then
`signoff run signoff/hag_bank_eco.toml`) and two ECO results of the top
(`runs/eco.rst`, section 9), both on a copy of top run 26's ECO round 2:
R3a, round 3 at a 20 ps setup margin, with the whole ECO sign-off (`signoff
run signoff/huqin_hag_eco.toml -j 4`, IR drop from `--only ir`); R3b, round
3 at the flow's 60 ps margin (commit 2fde1da), with `signoff run --only
slack,electrical,frozen,routing` and the ECO's own checks. Top run 26's figures name the commit of its scripts,
4335530.
Runs are listed in `runs/runs.rst`, with records of the deciding runs
beside it. Paths that touch an SRAM, and every power and IR figure, rest on
the SRAM's typical-only view, so they are estimates.

| Target | Limit | Frozen design | ECO |
|---|---|---|---|
| Rows per 1,000 cycles, keys spread evenly | at least 3,990 | 4,000 (bench `workload`, bank run 16) | 4,000 |
| Rows per 1,000 cycles, one key | at least 990 | 1,000 (bench `same_key`, bank run 16) | 1,000 |
| Rows per 1,000 cycles, uniform keys | recorded | 3,527 (bench `uniform`, bank run 16) | 3,527 |
| Bench, gate-level simulation, coverage, mutants | pass | pass at both levels (lines 100% bank, 99.8% top; branches 98.5% bank, 99.2% top) | pass (bench, gate-level simulation, coverage, mutants) |
| Bank setup at SS, routed | 0 ps or better | +6.8 ps (bank run 16) | +1.25 ps |
| Bank hold at FF, routed | 0 ps or better | +3.9 ps (bank run 16) | +5.2 ps |
| Bank slew, capacitance, fanout | Liberty and SDC limits | pass (bank run 16) | pass |
| Bank DRC, LVS, equivalence, crossings, routing | pass | pass (bank run 16) | pass |
| Bank static IR drop per rail | at most 0.5% | 0.28% VDD, 0.24% VSS (bank run 16) | 0.28% VDD, 0.24% VSS |
| Bank cell area, power at the workload | recorded | 2,061.7 um2, 81.6 mW (bank run 16) | 2,066.7 um2, 81.7 mW |
| Bank frozen placement but the replaced cells | unchanged | n/a | pass: 14,888 start cells held, 0 moved |
| Top frozen ports, pins, outline, placement but the replaced cells | unchanged | n/a | pass (R3a, R3b); 54,960 start cells held, 0 moved |
| Banned cells in the ECO netlist | none | n/a | bank 0 of 39,008 instances (108 MAJx2 replaced); top 0 of 159,408 (R3b, 5 MAJx2 replaced) |
| SRAM places and pins as frozen | same | n/a | pass, 12 of 12 bank SRAMs; 8 of 8 top SRAMs (R3a, R3b) |
| Bank starting utilization, die area | 53%, at most 7,850 um2 | **32.4%, 9,932 um2 (open)** | same outline |
| SLVT share of cells, routed | at most 28% | 10.8% bank (run 16), 12.8% top (run 23) | not measured |
| Scan chains, shift simulation | every chain | 4 of 4 bank (run 16), 20 of 20 top (run 26) | 4 of 4 bank (`make scan-sim-eco`, commit 1aa1ceb); top not run |
| Bank flat timing, SS, TT, FF, both modes | no negative slack | pass: setup +6.8 ps at SS, hold +3.9 ps at FF (bank run 16, script of commit 8b84784) | pass: setup +1.3 ps at SS, hold +5.2 ps at FF (`make flat-sta-eco`, commit 1aa1ceb) |
| Top starting utilization, die area (flat) | 52%, at most 58,100 um2 | **37.95%, 79,191 um2 (open)** | same outline |
| Plain channel between partitions | at most 12 um | 9.0 um | same |
| Top global route overflow | none | none (top run 23, and in every ECO round) | none; routing pass (R3a); **1 M4 spacing marker (R3b, open)** |
| Top setup at SS, routed, func | 0 ps or better | +1.8 ps (top run 26); run 23: -28.4 ps | **-5.9 ps on 1 endpoint (R3b, open)**; R3a: -37.6 ps |
| Top hold, routed | 0 ps or better | +7.7 ps at FF (top run 26); run 23: -5.3 ps | pass, +8.0 ps at FF (R3b); R3a: +6.4 ps |
| Top output budgets | 0 ps or better | pass (top run 26) | pass (R3a) |
| `rst_n` to `s_axis_tready` and `m_axis_tvalid` | 1 ns func, 10 ns shift | pass (top run 26) | pass (R3a) |
| Top slew at SS | at most 320 ps | **2 pins at 348 ps, none at TT or FF (top run 26, open)** | **8 pins, worst 352.9 ps (R3b, open)**; R3a: 7 pins |
| Top clock-pin slew at TT, port-register skew | 60 ps, 50 ps | pass (clocks group, top run 26) | pass (R3a) |
| Top static IR drop per rail | at most 2.5% | 1.49% VDD, 1.28% VSS (top run 26) | 1.49% VDD, 1.28% VSS (R3a, `--only ir`) |
| Top LVS, equivalence, crossings, routing, exceptions | pass | pass (top run 26) | pass (R3a) |
| Top DRC | pass | pass (top run 26) | pass (R3a) |
| Top flat timing across the hierarchy | no negative slack | pass: setup +1.8 ps at SS, hold +2.9 ps at FF (top run 26 with bank run 16, script of commit 8b84784) | not run |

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
| `make signoff` | Both levels from the checkout to GDS, `signoff run` on each, and the own checks below |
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
