#!/usr/bin/env python3
# ============================================================================
# kit_update.py : wire capacitance update on copies of kit files
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
FACTORS = {"M2": 1.10, "M3": 1.10, "M4": 1.05, "M5": 1.05}


class Stop(Exception):
    pass


def read_factors(path):
    factors = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\S+)\s+([0-9.]+)", line)
        if not match:
            raise Stop(f"{path}:{number}: unparsed line '{line}'")
        factors[match.group(1)] = float(match.group(2))
    if not factors:
        raise Stop(f"{path}: no layer factors")
    return factors


# ---------------------------------------------------------------------------
# Technology LEF
# ---------------------------------------------------------------------------

LEF_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*$")
LEF_END = re.compile(r"^\s*END\s+(\S+)\s*$")
LEF_FIGURES = [
    ("CAPACITANCE CPERSQDIST", re.compile(r"^(\s*CAPACITANCE\s+CPERSQDIST\s+)(\S+)(\s*;.*)$")),
    ("EDGECAPACITANCE", re.compile(r"^(\s*EDGECAPACITANCE\s+)(\S+)(\s*;.*)$")),
]


def routing_layers(lines):
    layers = []
    current = None
    for line in lines:
        start = LEF_LAYER.match(line)
        if start:
            current = start.group(1)
            continue
        end = LEF_END.match(line)
        if current and re.match(r"^\s*TYPE\s+ROUTING\s*;", line):
            layers.append(current)
        elif current and end and end.group(1) == current:
            current = None
    return layers


def update_lef(lines, factors, changes):
    current = None
    out = []
    for line in lines:
        start, end = LEF_LAYER.match(line), LEF_END.match(line)
        if start:
            current = start.group(1)
        elif current and end and end.group(1) == current:
            current = None
        if current in factors:
            if re.match(r"^\s*(CAPACITANCE|EDGECAPACITANCE)\b", line) and \
                    not any(pattern.match(line) for _, pattern in LEF_FIGURES):
                raise Stop(f"LEF layer {current}: capacitance statement of an unknown form: {line.strip()}")
            for key, pattern in LEF_FIGURES:
                match = pattern.match(line)
                if match:
                    old = match.group(2)
                    new = f"{float(old) * factors[current]:g}"
                    line = match.group(1) + new + match.group(3)
                    changes.append(("lef", current, key, old, new))
        out.append(line)
    return out


# ---------------------------------------------------------------------------
# Extraction rules
# ---------------------------------------------------------------------------

# Capacitance tables hold four columns per line: spacing, coupling, fringe
# (the diagonal coupling in DIAGUNDER tables) and resistance. The RESOVER
# tables hold resistance against two spacings and are left as they are.
RULES_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b(.*)$")
RULES_TABLE = re.compile(r"^DIST count (\d+) width (\S+)")


def update_rules(lines, factors, levels, changes):
    header = None
    table_width = None
    out = []
    for number, line in enumerate(lines, 1):
        match = RULES_HEADER.match(line)
        if match:
            level = int(match.group(1))
            if level > len(levels):
                raise Stop(f"rules line {number}: metal {level} has no routing layer in the LEF")
            header = (levels[level - 1], match.group(2), line.strip())
            out.append(line)
            continue
        match = RULES_TABLE.match(line)
        if match:
            if header is None:
                raise Stop(f"rules line {number}: table before any metal header")
            table_width = match.group(2)
            out.append(line)
            continue
        if line.startswith("END DIST"):
            table_width = None
            out.append(line)
            continue
        if table_width is None or header[1] == "RESOVER" or header[0] not in factors:
            out.append(line)
            continue

        # Split with the separators kept, so that only the figures change
        parts = re.split(r"(\s+)", line)
        columns = parts[0::2]
        if len(columns) != 4:
            raise Stop(f"rules line {number}: expected four columns, read '{line}'")
        layer, _, title = header
        factor = factors[layer]
        place = title.split(" ", 2)[2]
        for index, key in ((1, "coupling"), (2, "fringe")):
            old = columns[index]
            if float(old) == 0.0:
                continue
            new = f"{float(old) * factor:g}"
            parts[2 * index] = new
            changes.append(("rules", layer, f"{place} w{table_width} s{columns[0]} {key}", old, new))
        out.append("".join(parts))
    return out


# ---------------------------------------------------------------------------
# Estimate RC
# ---------------------------------------------------------------------------

SETRC_LAYER = re.compile(r"^(set_layer_rc -layer (\S+) .*-capacitance )(\S+)(.*)$")


def update_setrc(lines, factors, changes):
    out = []
    for line in lines:
        match = SETRC_LAYER.match(line)
        if match and match.group(2) in factors:
            old = match.group(3)
            new = f"{float(old) * factors[match.group(2)]:.5E}"
            line = match.group(1) + new + match.group(4)
            changes.append(("setrc", match.group(2), "set_layer_rc -capacitance", old, new))
        out.append(line)
    return out


# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

def read_lines(path):
    if not path.is_file():
        raise Stop(f"missing {path}")
    text = path.read_text()
    return text.split("\n")


def write_copy(source, lines, out_dir):
    target = out_dir / source.name
    if target.resolve() == source.resolve():
        raise Stop(f"{target} is the kit's own file")
    target.write_text("\n".join(lines))
    return target


def main():
    parser = argparse.ArgumentParser(description="Kit-update copies of the technology LEF, the "
                                     "extraction rules and the estimate RC")
    parser.add_argument("--out", type=Path, default=Path("build/kit_update"))
    parser.add_argument("--lef", type=Path, default=PLATFORM / "lef" / "asap7_tech_1x_201209.lef")
    parser.add_argument("--rules", type=Path, default=PLATFORM / "rcx_patterns.rules")
    parser.add_argument("--setrc", type=Path, default=PLATFORM / "setRC.tcl")
    parser.add_argument("--factors", type=Path, help="layer and factor per line, in place of the update's own")
    parser.add_argument("--only", choices=["lef", "rules", "setrc"], action="append",
                        help="write only this copy (repeatable)")
    args = parser.parse_args()

    try:
        factors = read_factors(args.factors) if args.factors else dict(FACTORS)
        out_dir = args.out.resolve()
        if out_dir == PLATFORM.resolve() or PLATFORM.resolve() in out_dir.parents:
            raise Stop(f"{args.out} lies inside the installed kit")
        out_dir.mkdir(parents=True, exist_ok=True)

        lef_lines = read_lines(args.lef)
        levels = routing_layers(lef_lines)
        missing = [layer for layer in factors if layer not in levels]
        if missing:
            raise Stop(f"{args.lef}: no routing layer {' '.join(missing)}")

        changes = []
        wanted = args.only or ["lef", "rules", "setrc"]
        copies = []
        if "lef" in wanted:
            copies.append(("lef", args.lef, update_lef(lef_lines, factors, changes)))
        if "rules" in wanted:
            copies.append(("rules", args.rules, update_rules(read_lines(args.rules), factors, levels, changes)))
        if "setrc" in wanted:
            copies.append(("setrc", args.setrc, update_setrc(read_lines(args.setrc), factors, changes)))
        for kind, source, lines in copies:
            target = write_copy(source, lines, out_dir)
            print(f"wrote {target} from {source}")
    except Stop as stop:
        print(f"FAIL kit_update: {stop}")
        return 1

    print(f"{'file':6}  {'layer':5}  {'key':44}  {'old':>12}  {'new':>12}")
    for kind, layer, key, old, new in changes:
        print(f"{kind:6}  {layer:5}  {key:44}  {old:>12}  {new:>12}")

    # Summary by file and layer
    for kind, _, _ in copies:
        for layer in sorted(factors):
            count = sum(1 for change in changes if change[0] == kind and change[1] == layer)
            print(f"SCALED {kind:6} {layer:4} x{factors[layer]:.4f} {count:6d} values")
        if not any(change[0] == kind for change in changes):
            print(f"note: {kind} carries no capacitance figure on {' '.join(sorted(factors))}, "
                  f"so its copy equals the kit's file")
    return 0


if __name__ == "__main__":
    sys.exit(main())
