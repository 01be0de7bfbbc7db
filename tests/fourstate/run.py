#!/usr/bin/env python3
# ============================================================================
# run.py : four-state reset simulation of huqin_hag with Icarus
# ============================================================================
"""Usage: tests/fourstate/run.py [--replace FILE]... [--extra FILE]... [--work DIR]

Compiles the RTL of huqin_hag (the file list of designs/huqin_hag.json) with
the PDK's ICG model and fourstate_tb.sv under Icarus, runs it from an unknown
start with both resets at their minimum length, and exits 1 when a control
output is X or Z after reset, when the simulation times out, or when a tool,
file or verdict is missing.

--replace FILE puts FILE in place of the RTL file that defines the same
module, and --extra FILE adds FILE to the RTL. Both may be repeated. The case
tests/cases/fourstate_undriven_irq.sv leaves irq undriven and must fail:

    tests/fourstate/run.py --replace tests/cases/fourstate_undriven_irq.sv
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "fourstate" / "fourstate_tb.sv"
ICG_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def stop(message):
    print(f"FOURSTATE FAIL {message}")
    sys.exit(1)


def rtl_files():
    design = ROOT / "designs" / "huqin_hag.json"
    if design.exists():
        files = [ROOT / name for name in json.loads(design.read_text())["files"]]
        files = [path for path in files if path.suffix in (".sv", ".v") and "stdcell" not in path.name]
    else:
        files = sorted((ROOT / "rtl").glob("*.sv")) + sorted((ROOT / "rtl" / "macro").glob("*.sv"))
        files.sort(key=lambda path: not path.name.endswith("_pkg.sv"))
    macro = ROOT / "rtl" / "macro" / "fakeregfile_128x64.sv"
    if macro not in files:
        files.append(macro)
    return files


def defined_modules(path):
    return set(re.findall(r"^\s*(?:module|package)\s+(\w+)", path.read_text(), re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--replace", type=Path, action="append", default=[],
                        help="file that stands in for the RTL file of its module")
    parser.add_argument("--extra", type=Path, action="append", default=[], help="file added to the RTL")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "fourstate")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} not found")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        stop("FLOW_HOME is not set, so the ICG model cannot be found")

    files = rtl_files()
    for name in args.replace:
        replacement = name.resolve()
        if not replacement.exists():
            stop(f"missing {name}")
        modules = defined_modules(replacement)
        matches = [path for path in files if defined_modules(path) & modules]
        if not matches:
            stop(f"no RTL file defines a module of {name}")
        files = [replacement if path == matches[0] else path for path in files if path not in matches[1:]]
    files += [name.resolve() for name in args.extra]
    files += [Path(flow_home) / ICG_MODEL, BENCH]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        stop("missing " + ", ".join(missing))

    args.work.mkdir(parents=True, exist_ok=True)
    image = args.work / "fourstate.vvp"
    compile_cmd = ["iverilog", "-g2012", "-s", "fourstate_tb", "-o", str(image), *map(str, files)]
    result = subprocess.run(compile_cmd, capture_output=True, text=True, cwd=ROOT)
    (args.work / "compile.log").write_text(result.stdout + result.stderr)
    # Icarus notes partly supported constructs with "sorry" and still builds
    lines = (result.stdout + result.stderr).splitlines()
    errors = [line for line in lines if re.search(r"\berror:|syntax error|\d+ error\(s\)", line, re.I)]
    if result.returncode != 0 or errors or not image.exists():
        print("\n".join((errors or [line for line in lines if "sorry: ifnone" not in line])[:20]))
        stop(f"iverilog did not compile the design (exit {result.returncode})")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, cwd=ROOT, timeout=300)
    except subprocess.TimeoutExpired:
        stop("the simulation ran past 300 s")
    output = result.stdout + result.stderr
    (args.work / "sim.log").write_text(output)
    findings = [line for line in output.splitlines() if line.startswith("FOURSTATE")]
    print("\n".join(findings))
    if result.returncode != 0:
        stop(f"vvp exited with {result.returncode}")
    if any(line.startswith(("FOURSTATE X", "FOURSTATE TIMEOUT", "FOURSTATE FAIL")) for line in findings):
        sys.exit(1)
    if "FOURSTATE PASS" not in findings:
        stop("the simulation printed no verdict")
    return 0


if __name__ == "__main__":
    sys.exit(main())
