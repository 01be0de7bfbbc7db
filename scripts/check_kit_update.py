#!/usr/bin/env python3
# ============================================================================
# check_kit_update.py : kit-update copy against the kit's file
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LEF = FLOW_HOME / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"

# The update as the specification states it. Kept here rather than taken
# from scripts/kit_update.py, so that a wrong factor there cannot pass.
STATED = {"M2": 1.10, "M3": 1.10, "M4": 1.05, "M5": 1.05}
TOLERANCE = 1e-5


class Stop(Exception):
    pass


class Layer:
    def __init__(self, name):
        self.name = name
        self.ratios = []
        self.faults = []

    def figure(self, old, new, where):
        try:
            old_value, new_value = float(old), float(new)
        except ValueError:
            self.faults.append(f"{where}: unreadable figure '{old}' or '{new}'")
            return
        factor = STATED.get(self.name, 1.0)
        if old_value == 0.0:
            if new_value != 0.0:
                self.faults.append(f"{where}: zero became {new}")
            return
        ratio = new_value / old_value
        self.ratios.append(ratio)
        if abs(ratio - factor) > TOLERANCE * factor:
            self.faults.append(f"{where}: {old} to {new}, x{ratio:.5f}")

    def other(self, old, new, where):
        if old != new:
            self.faults.append(f"{where}: '{old.strip()}' became '{new.strip()}'")


def read_lines(path):
    if not path.is_file():
        raise Stop(f"missing {path}")
    return path.read_text().split("\n")


def routing_levels(lef_path):
    levels = []
    current = None
    for line in read_lines(lef_path):
        start = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if start:
            current = start.group(1)
        elif current and re.match(r"^\s*TYPE\s+ROUTING\s*;", line):
            levels.append(current)
            current = None
    return levels


# ---------------------------------------------------------------------------
# Comparisons by file kind
# ---------------------------------------------------------------------------

def compare_lef(original, copy, layers):
    outside = layers.setdefault("(outside layers)", Layer("(outside layers)"))
    current = None
    figures = re.compile(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$")
    for number, (old, new) in enumerate(zip(original, copy), 1):
        start = re.match(r"^\s*LAYER\s+(\S+)\s*$", old)
        if start:
            current = layers.setdefault(start.group(1), Layer(start.group(1)))
        layer = current or outside
        old_match, new_match = figures.match(old), figures.match(new)
        if old_match and new_match and old_match.group(1) == new_match.group(1) \
                and old_match.group(3) == new_match.group(3):
            layer.figure(old_match.group(2), new_match.group(2), f"line {number}")
        else:
            layer.other(old, new, f"line {number}")
        end = re.match(r"^\s*END\s+(\S+)\s*$", old)
        if current and end and end.group(1) == current.name:
            current = None


def compare_rules(original, copy, layers, levels):
    outside = layers.setdefault("(outside layers)", Layer("(outside layers)"))
    layer = outside
    kind = None
    in_table = False
    for number, (old, new) in enumerate(zip(original, copy), 1):
        header = re.match(r"^Metal (\d+) (\S+)", old)
        if header:
            level = int(header.group(1))
            name = levels[level - 1] if level <= len(levels) else f"metal {level}"
            layer = layers.setdefault(name, Layer(name))
            kind = header.group(2)
            layer.other(old, new, f"line {number}")
            continue
        if old.startswith("DIST count"):
            in_table = True
            layer.other(old, new, f"line {number}")
            continue
        if old.startswith("END DIST"):
            in_table = False
        if not in_table or kind == "RESOVER":
            layer.other(old, new, f"line {number}")
            continue

        # Spacing, coupling, fringe, resistance
        old_columns, new_columns = old.split(), new.split()
        if len(old_columns) != 4 or len(new_columns) != 4:
            layer.other(old, new, f"line {number}")
            continue
        old_rest = re.sub(r"\S+", "x", old)
        new_rest = re.sub(r"\S+", "x", new)
        layer.other(old_rest, new_rest, f"line {number} spacing")
        for index in (0, 3):
            layer.other(old_columns[index], new_columns[index], f"line {number} column {index + 1}")
        for index in (1, 2):
            layer.figure(old_columns[index], new_columns[index], f"line {number} column {index + 1}")


def compare_setrc(original, copy, layers):
    outside = layers.setdefault("(outside layers)", Layer("(outside layers)"))
    pattern = re.compile(r"^(set_layer_rc -layer (\S+) .*-capacitance )(\S+)(.*)$")
    for number, (old, new) in enumerate(zip(original, copy), 1):
        old_match, new_match = pattern.match(old), pattern.match(new)
        if old_match:
            name = old_match.group(2)
            layer = layers.setdefault(name, Layer(name))
            if new_match and old_match.group(1) == new_match.group(1) and old_match.group(4) == new_match.group(4):
                layer.figure(old_match.group(3), new_match.group(3), f"line {number}")
            else:
                layer.other(old, new, f"line {number}")
        else:
            via = re.match(r"^set_layer_rc -via (\S+)", old)
            layer = layers.setdefault(via.group(1), Layer(via.group(1))) if via else outside
            layer.other(old, new, f"line {number}")


# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compares a kit-update copy with the kit's file")
    parser.add_argument("original", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--kind", choices=["lef", "rules", "setrc"])
    parser.add_argument("--lef", type=Path, default=KIT_LEF, help="LEF that names the rules' metal levels")
    args = parser.parse_args()

    kind = args.kind or {".lef": "lef", ".rules": "rules", ".tcl": "setrc"}.get(args.original.suffix)
    label = f"{kind} {args.copy}"
    layers = {}
    try:
        if kind is None:
            raise Stop(f"cannot tell the kind of {args.original}, give --kind")
        if args.copy.resolve() == args.original.resolve():
            raise Stop(f"{args.copy} is the original itself")
        original, copy = read_lines(args.original), read_lines(args.copy)
        if len(original) != len(copy):
            raise Stop(f"the copy has {len(copy)} lines, the original {len(original)}")
        if kind == "lef":
            compare_lef(original, copy, layers)
        elif kind == "rules":
            levels = routing_levels(args.lef)
            if not levels:
                raise Stop(f"{args.lef} names no routing layer")
            compare_rules(original, copy, layers, levels)
        else:
            compare_setrc(original, copy, layers)
    except Stop as stop:
        print(f"FAIL check_kit_update {label}: {stop}")
        return 1

    failed = 0
    for name in list(STATED):
        layers.setdefault(name, Layer(name))
    for name, layer in layers.items():
        factor = STATED.get(name)
        if layer.ratios:
            span = f"x{min(layer.ratios):.5f} to x{max(layer.ratios):.5f}"
        else:
            span = "none"
        if layer.faults:
            failed += 1
            stated = f"stated x{factor:.4f}" if factor else "stated unchanged"
            seen = f", figures at {span}" if layer.ratios else ""
            print(f"FAIL {kind} {name} {len(layer.faults)} differences, {stated}{seen}")
            for fault in layer.faults[:5]:
                print(f"  {fault}")
        elif factor and layer.ratios:
            print(f"PASS {kind} {name} {len(layer.ratios)} capacitance figures at {span}, stated x{factor:.4f}")
        elif factor and kind == "lef":
            print(f"PASS {kind} {name} unchanged, the original has no capacitance figure on it")
        elif factor:
            failed += 1
            print(f"FAIL {kind} {name} no capacitance figure found, stated x{factor:.4f}")
        elif layer.ratios:
            print(f"PASS {kind} {name} unchanged, {len(layer.ratios)} capacitance figures")
        else:
            print(f"PASS {kind} {name} unchanged")

    if failed:
        print(f"FAIL check_kit_update {label}: {failed} of {len(layers)} layers differ from the stated update")
        return 1
    print(f"PASS check_kit_update {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
