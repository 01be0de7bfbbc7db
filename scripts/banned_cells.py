#!/usr/bin/env python3
# ============================================================================
# banned_cells.py : masters banned by the kit update
# ============================================================================

import argparse
import gzip
import itertools
import os
import re
import sys
import textwrap
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL", "SRAM": "SRAM"}
KINDS = ["flop", "scan_flop", "latch", "clock_gate", "full_adder", "majority"]
KIND_TITLES = {
    "flop": "Flip-flop",
    "scan_flop": "Scan flip-flop",
    "latch": "Latch",
    "clock_gate": "Clock gate",
    "full_adder": "Full adder",
    "majority": "Majority",
}
KIND_NOTES = {
    "flop": "SLVT cells with an ff or ff_bank group",
    "scan_flop": "SLVT cells whose ff next_state is a two-to-one select",
    "latch": "SLVT cells with a latch or latch_bank group",
    "clock_gate": "SLVT cells with clock_gating_integrated_cell or a statetable",
    "full_adder": "every Vt, a majority output and a three-input parity output",
    "majority": "every Vt, a three-input majority output and no parity output",
}
# Names the kit gives its full adders and majority cells, compared with
# what the functions find
NAMED = {"full_adder": {"FAx1"}, "majority": {"MAJIxp5", "MAJx2", "MAJx3"}}


class Stop(Exception):
    pass


# ---------------------------------------------------------------------------
# Boolean functions of Liberty pins
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant == "1"))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = expression()
            if take() != ("op", ")"):
                raise Stop(f"unbalanced function '{text}'")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise Stop(f"unparsed function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, primary())
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = term()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = exclusive()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise Stop(f"unparsed function '{text}'")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def truth_table(text):
    tree = parse_function(text)
    names = sorted(variables(tree))
    rows = tuple(evaluate(tree, dict(zip(names, bits)))
                 for bits in itertools.product((False, True), repeat=len(names)))
    return names, rows


def three_input_class(names, rows):
    if len(names) != 3:
        return None
    majority = tuple(sum(bits) >= 2 for bits in itertools.product((False, True), repeat=3))
    parity = tuple(sum(bits) % 2 == 1 for bits in itertools.product((False, True), repeat=3))
    inverse = tuple(not value for value in rows)
    if majority in (rows, inverse):
        return "majority"
    if parity in (rows, inverse):
        return "parity"
    return None


def is_select(names, rows):
    # Two-to-one select of either polarity: one input picks one of the others
    if len(names) != 3:
        return False
    inputs = list(itertools.product((False, True), repeat=3))
    inverse = tuple(not value for value in rows)
    for select, high, low in itertools.permutations(range(3)):
        selected = tuple(bits[high] if bits[select] else bits[low] for bits in inputs)
        if selected in (rows, inverse):
            return True
    return False


# ---------------------------------------------------------------------------
# Liberty reading
# ---------------------------------------------------------------------------

def open_liberty(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path):
    """Cells of one Liberty file: groups found in the cell, pin functions."""
    cells = {}
    library = None
    depth = 0
    cell = None
    pin = None
    pending = ""
    in_comment = False
    with open_liberty(path) as handle:
        for raw in handle:
            if in_comment or "/*" in raw:
                kept = []
                rest = raw
                while rest:
                    if in_comment:
                        end = rest.find("*/")
                        if end < 0:
                            rest = ""
                        else:
                            rest = rest[end + 2:]
                            in_comment = False
                    else:
                        start = rest.find("/*")
                        if start < 0:
                            kept.append(rest)
                            rest = ""
                        else:
                            kept.append(rest[:start])
                            rest = rest[start + 2:]
                            in_comment = True
                raw = "".join(kept)
            line = pending + raw
            if line.rstrip().endswith("\\"):
                pending = line.rstrip()[:-1]
                continue
            pending = ""
            stripped = line.strip()
            if library is None:
                match = re.match(r"library\s*\(\s*(\S+?)\s*\)", stripped)
                if match:
                    library = match.group(1)
            if depth == 1:
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
                if match:
                    cell = {"groups": set(), "outputs": {}}
                    cells[match.group(1)] = cell
            elif depth == 2 and cell is not None:
                match = re.match(r"(ff|ff_bank|latch|latch_bank|statetable)\s*\(", stripped)
                if match:
                    cell["groups"].add(match.group(1))
                    if match.group(1) in ("ff", "ff_bank"):
                        cell["ff"] = {}
                if stripped.startswith("clock_gating_integrated_cell"):
                    cell["groups"].add("clock_gating_integrated_cell")
                match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
                if match:
                    pin = {"name": match.group(1)}
            elif depth == 3 and cell is not None:
                match = re.match(r"(direction|function|next_state)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if match and pin is not None:
                    pin[match.group(1)] = match.group(2)
                elif match and match.group(1) == "next_state" and "ff" in cell:
                    cell["ff"]["next_state"] = match.group(2)
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise Stop(f"{path}: unbalanced braces")
            if depth <= 2 and pin is not None:
                if pin.get("direction") == "output" and "function" in pin:
                    cell["outputs"][pin["name"]] = pin["function"]
                pin = None
            if depth <= 1:
                cell = None
    if depth != 0:
        raise Stop(f"{path}: unbalanced braces at the end")
    if library is None:
        raise Stop(f"{path}: no library group")
    return library, cells


def classify(name, cell, vt):
    groups = cell["groups"]
    if vt == "SLVT":
        if "clock_gating_integrated_cell" in groups or ("statetable" in groups and not groups & {"ff", "ff_bank"}):
            return "clock_gate"
        if groups & {"latch", "latch_bank"}:
            return "latch"
        if groups & {"ff", "ff_bank"}:
            state = cell.get("ff", {}).get("next_state")
            if state is None:
                raise Stop(f"{name}: ff group without next_state")
            if is_select(*truth_table(state)):
                return "scan_flop"
            return "flop"
    classes = set()
    for function in cell["outputs"].values():
        found = three_input_class(*truth_table(function))
        if found:
            classes.add(found)
    if "majority" in classes:
        return "full_adder" if "parity" in classes else "majority"
    return None


# ---------------------------------------------------------------------------
# List
# ---------------------------------------------------------------------------

def base_name(master):
    return master.split("_ASAP7_")[0]


def write_list(path, banned, sources):
    lines = [
        "# " + "=" * 76,
        f"# {path.name} : masters banned by the kit update",
        "# " + "=" * 76,
        f"# Written by scripts/banned_cells.py from {len(sources)} Liberty files of the kit",
        "# (asap7sc7p5t_*_nldm_*.lib and .lib.gz), every group, Vt and corner",
    ]
    for kind in KINDS:
        lines.append(f"# kind {kind}: {KIND_NOTES[kind]}")
        lines += sorted(master for master, found in banned.items() if found == kind)
    path.write_text("\n".join(lines) + "\n")


def rst_table(banned, cells_width=52):
    vt_names = {suffix: vt for vt, suffix in VT_SUFFIX.items()}
    rows = []
    for kind in KINDS:
        masters = sorted(master for master, found in banned.items() if found == kind)
        vts = sorted({vt_names[master.split("_ASAP7_75t_")[1]] for master in masters},
                     key=list(VT_SUFFIX).index)
        names = sorted({base_name(master) for master in masters})
        rows.append([KIND_TITLES[kind], ", ".join(vts), str(len(masters)),
                     textwrap.wrap(", ".join(names), cells_width)])
    header = ["Kind", "Vt", "Masters", ["Cells"]]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(3)] + [cells_width]
    rule = "  ".join("=" * width for width in widths)

    def layout(row):
        first = row[:3] + [row[3][0]]
        lines = ["  ".join(cell.ljust(width) for cell, width in zip(first, widths)).rstrip()]
        for more in row[3][1:]:
            lines.append((" " * (sum(widths[:3]) + 6) + more).rstrip())
        return lines

    text = [rule] + layout(header) + [rule]
    for row in rows:
        text += layout(row)
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Banned masters of the kit update, from the kit's Liberty")
    parser.add_argument("--lib-dir", type=Path, default=LIB_DIR)
    parser.add_argument("--out", type=Path, default=Path("build/kit_update/banned_cells.txt"))
    parser.add_argument("--rst", action="store_true", help="print the table for the specification too")
    args = parser.parse_args()

    try:
        sources = sorted(path for path in args.lib_dir.glob("asap7sc7p5t_*_nldm_*.lib*")
                         if path.name.endswith((".lib", ".lib.gz")))
        if not sources:
            raise Stop(f"no Liberty files in {args.lib_dir}")
        banned = {}
        seen = 0
        for source in sources:
            library, cells = read_liberty(source)
            match = re.search(r"_(LVT|RVT|SLVT|SRAM)_", library)
            if not match:
                raise Stop(f"{source}: library {library} names no Vt")
            vt = match.group(1)
            for name, cell in cells.items():
                seen += 1
                if not name.endswith(f"_ASAP7_75t_{VT_SUFFIX[vt]}"):
                    raise Stop(f"{source}: cell {name} does not carry the {vt} suffix")
                kind = classify(name, cell, vt)
                if name in banned and banned[name] != kind:
                    raise Stop(f"{name}: {banned[name]} in one corner, {kind} in {source.name}")
                banned[name] = kind
        banned = {name: kind for name, kind in banned.items() if kind}

        for kind, names in NAMED.items():
            found = {base_name(master) for master, got in banned.items() if got == kind}
            if found != names:
                raise Stop(f"{kind} by function: {' '.join(sorted(found))}, by the kit's names: "
                           f"{' '.join(sorted(names))}")

        args.out.parent.mkdir(parents=True, exist_ok=True)
        write_list(args.out, banned, sources)
    except Stop as stop:
        print(f"FAIL banned_cells: {stop}")
        return 1

    print(f"read {len(sources)} Liberty files, {seen} cells")
    for kind in KINDS:
        print(f"BANNED {kind:11} {sum(1 for found in banned.values() if found == kind):4d}")
    print(f"BANNED {'total':11} {len(banned):4d}")
    print(f"wrote {args.out}")
    if args.rst:
        print(rst_table(banned))
    return 0


if __name__ == "__main__":
    sys.exit(main())
