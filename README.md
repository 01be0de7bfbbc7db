# Huqin-HAG

Huqin-HAG is a hash aggregation engine with bloom-filtered spill for one
DDR5-8000 channel of a database offload processor. It takes four rows per
cycle (a 64-bit key and a 64-bit value each) on a 512-bit AXI4-Stream at
1.0 GHz, keeps SUM and COUNT for up to 2,048 resident groups in four hardened
bank partitions, and returns groups, marked final or partial, and spilled rows
on one 512-bit output stream. It is built in ASAP7 with the team's own Yosys
and OpenROAD Tcl flow.

![Top placed, banks as abstracts](runs/huqin_hag_place.png)

The picture is made by `make pictures` from the placement reports.

The design is **not signed off**. Both levels are placed at 1.0 GHz. Clock
trees, scan stitching, routing, GDS and the full sign-off run are the next
work. Open misses stand in `signoff/pending`: the bank's starting
utilization is 32% against 53%, because the row of twelve SRAMs sets its 2:1
outline and the bank synthesizes to about half of the planned 22,000 cells
(design review, row 17).

## Status

The table below compares the specification's targets with what has been
measured. Placement runs are listed in `runs/runs.rst` and were made on
commit 50c6248; mutant runs are in `runs/bench_mutants.rst`, made on commit
3dc9330. Placement figures rest on ideal clocks and on the SRAM's
typical-only timing view, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rows per 1,000 cycles, keys spread evenly | at least 3,990 | 4,000 | bench `workload`, mutant run 2 |
| Rows per 1,000 cycles, one key | at least 990 | 1,000 | bench `same_key`, mutant run 2 |
| Rows per 1,000 cycles, uniform keys | recorded | 3,527 | bench `uniform`, mutant run 2 |
| Bench, coverage, mutants, both levels | pass | pass (mutants 27 and 28 of 30) | mutant run 2 |
| Setup at SS, bank, at placement (ideal clocks) | WNS about -50 ps or better | 0 ps | placement run 4 |
| Setup at SS, top, at placement (ideal clocks) | WNS about -50 ps or better | 0 ps | placement run 4 |
| SLVT share of cells | at most 28% | 13.4% bank, 14.5% top | placement run 4 |
| Starting utilization, bank | 53% | **32.4% (open)** | placement run 4 |
| Starting utilization, top (flat) | 52% | 51.7% | placement run 4 |
| Plain channel between partitions | at most 12 um | 9.8 um | placement run 4 |
| Cells of the top's own logic, synthesized | at most 48,000 (1.5 x 32,000) | 41,423 (buffers included) | placement run 4 |
| Cells of a bank, synthesized | at most 66,000 (1.5 x 44,000) | 10,809 | placement run 4 |
| Hold at FF, setup and hold after routing, IR drop, DRC, LVS | sign-off | not run yet | |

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
| `make bank-place`, `make top-place` | Each level through detailed placement |
| `make early-bank`, `make early-top` | `signoff run --early` on each level |

`make test` ends with a line `ci: N passed, N failed`. Build products go to
`build/`, and a stage reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the SRAM model |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `tests/` | Model tests, four-state run, test cases |
| `model/` | Python reference model (`python3 -m model` prints the rank and queue tables) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the stream pin order |
| `scripts/` | Floorplan and scan target check, CI driver |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `designs/` | Design descriptions of both levels for sign-off |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records of deciding runs |
