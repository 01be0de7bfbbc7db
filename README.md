# Huqin-HAG

Huqin-HAG is a hash aggregation engine with bloom-filtered spill for one
DDR5-8000 channel of a database offload processor. It takes four rows per
cycle (a 64-bit key and a 64-bit value each) on a 512-bit AXI4-Stream at
1.0 GHz, keeps SUM and COUNT for up to 2,048 resident groups in four hardened
bank partitions, and returns groups, marked final or partial, and spilled rows
on one 512-bit output stream. It is built in ASAP7 with the team's own Yosys
and OpenROAD Tcl flow.

![Top routed, banks as abstracts](runs/huqin_hag_final.png)

The picture is the final layout report of top run 17 (`build/huqin_hag/reports/final.png`),
reduced with ImageMagick `convert` (`make pictures`).

The design is **not signed off**. Both levels are routed to GDS from one
checkout. The bank's whole sign-off run ends SIGNOFF OPEN, with static IR
drop its only miss. The top's sign-off runs leave open 8 ps of setup and
7 ps of hold, 156 slew pins, a reset-to-ready path in shift mode and 11.9% IR
drop, and its outline is at 38% against the specification's 52% (see the
table). Open misses stand in `signoff/pending`.

RTL freeze is declared at commit f621949. Its RTL is the RTL of bank run 13
and top run 17, and from here on an RTL change needs a reason from a report,
a review or a failing test. The outlines at the freeze are given below.

| Level | Die width um | Die height um | Die area um2 | Starting utilization |
|---|---|---|---|---|
| `hag_bank` | 140.940 | 70.470 | 9,932 | 32.4% |
| `huqin_hag` | 344.655 | 229.770 | 79,191 | 37.95% |

## Status

The table below compares the specification's targets with what has been
measured. Runs are listed in `runs/runs.rst`, with records of the deciding
runs beside it. Figures of the bank come from its whole sign-off run on bank
run 13, and figures of the top from its sign-off runs on top run 17, built on
bank run 13's views (every group but drc in one run, drc in another, and ir
again after the bump sources were regenerated). Both runs were made on commit f621949. Paths that touch
an SRAM rest on its typical-only timing view, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rows per 1,000 cycles, keys spread evenly | at least 3,990 | 4,000 | bench `workload` |
| Rows per 1,000 cycles, one key | at least 990 | 1,000 | bench `same_key` |
| Rows per 1,000 cycles, uniform keys | recorded | 3,527 | bench `uniform` |
| Bench, gate-level simulation, coverage, mutants, both levels | pass | pass (lines 100% bank, 99.8% top; branches 98.5% bank, 99.2% top) | `signoff run`, bank run 13, top run 17 |
| Bank setup at SS, routed, func and shift | 0 ps or better | +3.2 ps | bank run 13 |
| Bank hold at FF, routed | 0 ps or better | +5.2 ps | bank run 13 |
| Bank slew, capacitance, fanout | Liberty and SDC limits | pass | bank run 13 |
| Bank DRC, LVS, equivalence, crossings, routing | pass | pass (DRC on 36 of 120 windows) | bank run 13 |
| Bank static IR drop per rail | at most 0.5% | **0.64% VDD, 0.68% VSS (open)** | bank run 13 |
| Bank starting utilization | 53% | **32.4% (open)** | bank run 13 |
| SLVT share of cells, routed | at most 28% | 10.8% bank, 13.6% top | bank run 13, top run 17 |
| Scan chains, shift simulation | every chain | 4 of 4 bank, 20 of 20 top | `make scan-sim`, bank run 13, top run 17 |
| Bank flat timing, both modes, SS, TT, FF | no negative slack | pass (setup +3.2 ps at SS, hold +5.2 ps at FF) | `make flat-sta`, bank run 13 |
| Top starting utilization (flat) | 52% | **37.95% (open)** | top run 17 |
| Plain channel between partitions | at most 12 um | 9.0 um | top run 17 |
| Top global route overflow | none | none | top run 17 |
| Top setup at SS, routed, func | 0 ps or better | **-8.3 ps, 10 endpoints (open)** | top run 17 |
| Top hold, routed | 0 ps or better | **-7.3 ps at FF, 17 stream inputs (open)** | top run 17 |
| Top shift-mode output budget, `rst_n` to `s_axis_tready` | 0 ps or better | **-604 ps at SS (open)** | top run 17 |
| Top slew at SS | at most 320 ps | **156 pins up to 571 ps (open)** | top run 17 |
| Top clock-pin slew at TT | at most 60 ps | **70.2 ps on 28 pins (open)** | top run 17 |
| Top static IR drop per rail | at most 2.5% | **11.9% VDD, 10.9% VSS (open)** | top run 17, `signoff run --only ir` |
| Top LVS, equivalence, crossings, routing | pass | pass | top run 17 |
| Top DRC | pass | pass (161 of 805 windows) | `signoff run --only drc`, top run 17 |
| Top flat timing across the hierarchy | no negative slack | **setup -8.3 ps at SS, hold -14.8 ps at SS (open)** | `make flat-sta`, top run 17 |
| Top core clock skew | recorded | 93.3 ps at SS, 63.3 ps at FF | `make clock-report`, top run 17 |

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
| `make scan-sim-case`, `make flat-sta-case`, `make clock-report-case` | Each own check seen failing on its case in `tests/cases` |
| `make early-bank`, `make early-top` | `signoff run --early` on each level |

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
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the stream pin order |
| `scripts/` | Floorplan and scan target check, flat timing, clock report, bump sources, CI driver |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `designs/` | Design descriptions of both levels for sign-off |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records of deciding runs |
