# Huqin-HAG

Huqin-HAG is a hash aggregation engine with bloom-filtered spill for one
DDR5-8000 channel of a database offload processor. It takes four rows per
cycle (a 64-bit key and a 64-bit value each) on a 512-bit AXI4-Stream at
1.0 GHz, keeps SUM and COUNT for up to 2,048 resident groups in four hardened
bank partitions, and returns groups, marked final or partial, and spilled rows
on one 512-bit output stream. It is built in ASAP7 with the team's own Yosys
and OpenROAD Tcl flow.

![Top placed, banks as abstracts](runs/huqin_hag_place.png)

The picture is the placement report of top run 13 (`build/huqin_hag/reports/place.png`),
reduced with ImageMagick `convert`.

The design is **not signed off**. The bank partition is routed to GDS and
its full sign-off run fails on IR drop and on 21 slew misses that the
routed ECO left (see the table). The top is placed and clock-tree built on
a 44% outline, below the specification's 52%, and has no routed layout, GDS
or sign-off run yet. Open misses stand in `signoff/pending`.

## Status

The table below compares the specification's targets with what has been
measured. Runs are listed in `runs/runs.rst`, with records of the deciding
runs beside it. Figures of the bank come from its sign-off run on the
routed layout of bank run 10, made on commit b55b1f3, and figures of the
top from top run 13, made on commit df9010d on bank run 10's views. Paths that
touch an SRAM rest on its typical-only timing view, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rows per 1,000 cycles, keys spread evenly | at least 3,990 | 4,000 | bench `workload` |
| Rows per 1,000 cycles, one key | at least 990 | 1,000 | bench `same_key` |
| Rows per 1,000 cycles, uniform keys | recorded | 3,527 | bench `uniform` |
| Bench, coverage, mutants, both levels | pass | pass | `signoff run`, bank run 10 and `make bench-top` |
| Bank setup at SS, routed, func and shift | 0 ps or better | +0.04 ps | bank run 10 |
| Bank hold at FF, routed | 0 ps or better | +5.2 ps | bank run 10 |
| Bank DRC, LVS, equivalence, crossings, routing | pass | pass (DRC on 36 of 120 windows) | bank run 10 |
| Bank static IR drop per rail | at most 0.5% | **0.64% VDD, 0.68% VSS (open)** | bank run 10 |
| Bank starting utilization | 53% | **32.4% (open)** | placement run 4 |
| SLVT share of cells | at most 28% | 10.9% bank (routed), 14.5% top (placed) | bank run 10, top run 13 |
| Bank scan chains, shift simulation | every chain | 4 of 4 pass | `make scan-sim`, bank run 10 |
| Bank flat timing, both modes, SS, TT, FF | no negative slack | pass (setup +0.0 ps at SS, hold +5.2 ps at FF) | `make flat-sta`, bank run 10 |
| Bank slew at SS | at most 320 ps | **21 pins up to 448 ps (open)** | bank run 10 |
| Top starting utilization (flat) | 52% | **43.9% (open)** | top run 13 |
| Plain channel between partitions | at most 12 um | 9.0 um | top run 13 |
| Top timing after the clock tree, placement parasitics | setup and hold met | **WNS -2.3 ps at SS**, hold +2.4 ps at FF, 1,567 hold buffers | top run 13 |
| Top global route overflow | none | **1,013 (952 gcells, over banks 0 and 2; open)** | top run 13 |
| Top routed timing, IR drop, DRC, LVS | sign-off | **not reached** | |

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
