#!/usr/bin/env python3
# ============================================================================
# check_banned.py : banned masters in a netlist or master list
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {
    "module", "macromodule", "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0",
    "supply1", "assign", "parameter", "localparam", "defparam", "specify", "function", "task",
    "initial", "always", "generate", "genvar", "timescale",
}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Stop(Exception):
    pass


def read_banned(path):
    if not path.is_file():
        raise Stop(f"missing banned list {path}")
    kinds = {}
    kind = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.match(r"#\s*kind\s+(\w+)", line)
        if header:
            kind = header.group(1)
            continue
        if not line.strip() or line.startswith("#"):
            continue
        if kind is None or len(line.split()) != 1:
            raise Stop(f"{path}:{number}: unparsed line '{line}'")
        kinds[line.strip()] = kind
    if not kinds:
        raise Stop(f"{path} lists no master")
    return kinds


def netlist_instances(path):
    """Master and instance name of each cell instance in a structural netlist."""
    if not path.is_file():
        raise Stop(f"missing netlist {path}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = []
    modules = 0
    statement = []
    for token in TOKEN.findall(text):
        if token in ("endmodule", "end", "begin", "endgenerate"):
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "module":
            modules += 1
        elif len(statement) >= 3 and statement[0] not in KEYWORDS and not statement[0].startswith("`"):
            name = statement[1]
            if name == "#":
                depth = 0
                # Skip the parameter list to reach the instance name
                for index, part in enumerate(statement[2:], 2):
                    depth += (part == "(") - (part == ")")
                    if depth == 0:
                        name = statement[index + 1] if index + 1 < len(statement) else ""
                        break
            if re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", statement[0]) and name and name != "(":
                instances.append((statement[0].lstrip("\\"), name))
        statement = []
    if modules == 0:
        raise Stop(f"{path}: no module found")
    return instances


def master_list(path):
    if not path.is_file():
        raise Stop(f"missing master list {path}")
    masters = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            masters.append((line.split()[0], f"line {len(masters) + 1}"))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Counts banned masters by kind and fails on any")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="structural Verilog")
    source.add_argument("--masters", type=Path, help="one master per line, one line per instance")
    parser.add_argument("--banned", type=Path, default=Path("build/kit_update/banned_cells.txt"))
    args = parser.parse_args()

    label = args.netlist or args.masters
    try:
        banned = read_banned(args.banned)
        instances = netlist_instances(args.netlist) if args.netlist else master_list(args.masters)
        if not instances:
            raise Stop(f"{label}: no cell instance found")
    except Stop as stop:
        print(f"FAIL check_banned: {stop}")
        return 1

    kinds = list(dict.fromkeys(banned.values()))
    found = [(master, name) for master, name in instances if master in banned]
    by_kind = Counter(banned[master] for master, _ in found)
    by_master = Counter(master for master, _ in found)
    for kind in kinds:
        print(f"FIGURE banned {kind:11} {by_kind[kind]:6d}")
    for master, count in sorted(by_master.items()):
        print(f"  {master:32} {banned[master]:11} {count:6d}")
    for master, name in found[:20]:
        print(f"  {name} ({master})")

    if found:
        summary = ", ".join(f"{kind} {by_kind[kind]}" for kind in kinds if by_kind[kind])
        print(f"FAIL check_banned {label}: {len(found)} banned of {len(instances)} instances ({summary})")
        return 1
    print(f"PASS check_banned {label}: 0 banned of {len(instances)} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
