#!/usr/bin/env python3
# ============================================================================
# run.py : scan shift simulation of a level's final netlist
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CELL_BENCH = ROOT / "tests" / "scan" / "cells_tb.sv"
SRAM_MODEL = ROOT / "rtl" / "macro" / "fakeregfile_128x64.sv"
FLAVORS = ("R", "L", "SL")
HELD_HIGH = {"scan_en", "test_mode", "rst_n", "apb_rst_n"}
PERIOD = 10
CLOCK_OFFSET = 3
MARGIN = 100
GROUPS = 4


class Stop(Exception):
    pass


# ---------------------------------------------------------------------------
# Chain lists
# ---------------------------------------------------------------------------

def read_chains(path):
    if not path.exists():
        raise Stop(f"missing {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+)", line.strip())
        if header:
            if current and len(current["flops"]) != current["length"]:
                raise Stop(f"{path}: chain {current['number']} lists {len(current['flops'])} "
                           f"flops, its header says {current['length']}")
            chain = int(header.group(1))
            if chain in chains:
                raise Stop(f"{path}:{number}: chain {chain} is listed twice")
            current = {"number": chain, "scan_in": header.group(2), "scan_out": header.group(3),
                       "length": int(header.group(4)), "flops": []}
            chains[chain] = current
        elif current and re.fullmatch(r"  \S+", line):
            # The report keeps the database's escaped brackets
            current["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
        else:
            raise Stop(f"{path}:{number}: unparsed line '{line}'")
    if current and len(current["flops"]) != current["length"]:
        raise Stop(f"{path}: chain {current['number']} lists {len(current['flops'])} "
                   f"flops, its header says {current['length']}")
    if not chains:
        raise Stop(f"{path}: no chains")
    return chains


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path, modules):
    if not path.exists():
        raise Stop(f"missing {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    found = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not found:
        raise Stop(f"{path}: no module")
    for name, header, body in found:
        if name in modules:
            raise Stop(f"{path}: module {name} is defined in two netlists")
        module = {"header": f"module {name} ({' '.join(header.split())});", "declarations": [],
                  "ports": {}, "instances": {}, "assigns": {}, "text": {}}
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            port = re.fullmatch(r"(input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+)", statement)
            instance = re.fullmatch(r"(\S+) (\S+) ?\((.*)\)", statement)
            assign = re.fullmatch(r"assign (\S+) ?= ?(\S+)", statement)
            if port or assign or statement.startswith(("wire ", "reg ")):
                module["declarations"].append(statement + " ;")
            if port:
                msb, lsb = port.group(2), port.group(3)
                module["ports"][port.group(4)] = (port.group(1), None if msb is None else int(msb),
                                                  None if lsb is None else int(lsb))
            elif assign:
                module["assigns"][assign.group(1)] = assign.group(2)
            elif statement.startswith("wire ") or statement.startswith("reg "):
                continue
            elif instance:
                pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3))}
                module["instances"][instance.group(2).lstrip("\\")] = (instance.group(1), pins)
                module["text"][instance.group(2).lstrip("\\")] = statement + ";"
            else:
                raise Stop(f"{path}: module {name}: unparsed statement '{statement[:80]}'")
        modules[name] = module


def expand(pins, cell, modules):
    """Pins of a hierarchical instance, bit by bit."""
    if cell not in modules:
        return pins
    result = {}
    for pin, net in pins.items():
        _, msb, lsb = modules[cell]["ports"].get(pin, (None, None, None))
        names = bits(pin, msb, lsb)
        if net.startswith("{"):
            nets = [item.strip() for item in net.strip("{}").split(",")]
        else:
            part = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", net)
            nets = bits(part.group(1), int(part.group(2)), int(part.group(3))) if part else [net]
        if len(nets) != len(names):
            raise Stop(f"{cell}: pin {pin} has {len(names)} bits, its connection {len(nets)}")
        result.update(zip(names, nets))
    return result


def index_netlist(modules, cell_outputs):
    """Pins bit by bit and the driver of every net, by module."""
    for name, module in modules.items():
        drivers = {}
        for instance, (cell, pins) in list(module["instances"].items()):
            pins = expand(pins, cell, modules)
            module["instances"][instance] = (cell, pins)
            if cell in modules:
                outputs = {bit for port, (direction, msb, lsb) in modules[cell]["ports"].items()
                           if direction == "output" for bit in bits(port, msb, lsb)}
            else:
                outputs = cell_outputs.get(re.sub(r"_(R|L|SL)$", "", cell), set())
            for pin, net in pins.items():
                if pin in outputs and net:
                    drivers[net] = (instance, pin)
        module["drivers"] = drivers
        module["inputs"] = {bit for port, (direction, msb, lsb) in module["ports"].items()
                            if direction == "input" for bit in bits(port, msb, lsb)}


def trace_back(modules, level, net, through, module_name=None, stack=()):
    """Walk back from a net to an input port of the level.

    With through="SI" the walk passes flops from QN to SI and collects them,
    from scan_out towards scan_in, as (instance path, module, instance). With
    through="CLK" it passes clock buffers and clock gates.
    """
    module_name = module_name or level
    stack = list(stack)
    flops = []
    inversions = 0
    for _ in range(10_000_000):
        module = modules[module_name]
        if net in module["assigns"]:
            net = module["assigns"][net]
            continue
        if net in module["inputs"]:
            if not stack:
                return net, flops, inversions
            module_name, instance = stack.pop()
            net = modules[module_name]["instances"][instance][1].get(net)
            continue
        if net not in module["drivers"]:
            raise Stop(f"the {through} path reaches net {net} of {module_name}, which has no driver")
        instance, pin = module["drivers"][net]
        cell, pins = module["instances"][instance]
        if cell in modules:
            stack.append((module_name, instance))
            module_name = cell
            net = pin
        elif through == "SI" and cell.startswith("SDFH") and pin == "QN":
            flops.append((tuple(stack), module_name, instance))
            net = pins.get("SI")
        elif cell.startswith(("BUF", "HB")):
            net = pins.get("A")
        elif through == "SI" and cell.startswith("INV"):
            inversions += 1
            net = pins.get("A")
        elif through == "CLK" and cell.startswith("ICG"):
            net = pins.get("CLK")
        else:
            raise Stop(f"the {through} path passes through {cell} {instance}")
    raise Stop(f"the {through} path from {net} does not end")


def shift_cone(modules, level, cell_outputs, scan_outputs):
    """Instances that reach the given scan_out bits, with D of scan flops and ENA of clock gates cut."""
    parents = {}
    for name, module in modules.items():
        for instance, (cell, _) in module["instances"].items():
            if cell in modules:
                parents.setdefault(cell, []).append((name, instance))
    keep = {name: set() for name in modules}
    pending = [(level, net) for net in scan_outputs]
    seen = set()
    while pending:
        name, net = pending.pop()
        if net is None or (name, net) in seen:
            continue
        seen.add((name, net))
        module = modules[name]
        if net in module["assigns"]:
            pending.append((name, module["assigns"][net]))
        elif net in module["inputs"]:
            pending += [(parent, modules[parent]["instances"][instance][1].get(net))
                        for parent, instance in parents.get(name, [])]
        elif net in module["drivers"]:
            instance, pin = module["drivers"][net]
            cell, pins = module["instances"][instance]
            keep[name].add(instance)
            if cell in modules:
                pending.append((cell, pin))
            elif cell.startswith("SDFH"):
                pending += [(name, pins.get(pin)) for pin in ("SI", "SE", "CLK")]
            elif cell.startswith("ICG"):
                pending += [(name, pins.get(pin)) for pin in ("SE", "CLK")]
            else:
                outputs = cell_outputs.get(re.sub(r"_(R|L|SL)$", "", cell), set())
                pending += [(name, net) for pin, net in pins.items() if pin not in outputs]
    return keep


def write_cone(modules, keep, path):
    lines = ["// generated by tests/scan/run.py: shift cone of the final netlists"]
    for name, module in modules.items():
        lines += [module["header"], *module["declarations"]]
        for instance, (cell, _) in module["instances"].items():
            if instance in keep[name]:
                text = module["text"][instance]
                if cell.startswith(("SDFH", "ICG")):
                    text = re.sub(r"\.(D|ENA) ?\([^()]*\)", r".\1()", text)
                lines.append(text)
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def flop_name(flop):
    stack, _, instance = flop
    return ".".join([name for _, name in stack] + [instance])


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

def read_models(flow_home):
    sources = sorted((flow_home / "platforms/asap7/verilog/stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        raise Stop(f"no ASAP7 cell models under {flow_home}/platforms/asap7/verilog/stdcell")
    text = "\n".join(path.read_text() for path in sources)
    outputs = {}
    for cell, body in re.findall(r"^module (\w+)_R \(.*?\);(.*?)^endmodule", text, re.M | re.S):
        outputs[cell] = {pin for group in re.findall(r"^\s*output ([\w, ]+);", body, re.M)
                         for pin in group.replace(" ", "").split(",")}
    return sources, text, outputs


def write_models(sources, text, cells, work):
    # Flop outputs get 50 ps while the clock tree stays at zero delay, so that
    # no flop behind a deeper clock branch can take its neighbour's new value
    # at the same edge.
    patched = 0
    modules = re.split(r"(?=^module )", text, flags=re.M)
    for index, body in enumerate(modules):
        if "altos_dff" in body and body.startswith("module "):
            body, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);", body)
            patched += body.startswith("module SDFH") and count == 1
            modules[index] = body
    if patched != 4:
        raise Stop(f"the SDFH models no longer have the expected output buffer ({patched} of 4 patched)")
    text = "".join(modules)

    files = []
    for flavor in FLAVORS:
        path = work / f"cells_{flavor}.v"
        path.write_text(f"// generated by tests/scan/run.py from {', '.join(p.name for p in sources)}\n"
                        + re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        files.append(path)
    defined = set(re.findall(r"^module (\w+)_R\b", text, re.M))

    # Physical-only cells are left out of the shift cone
    missing = sorted(cell for cell in cells if not re.match(r"(TAPCELL|FILLER|DECAP)", cell)
                     and re.sub(r"_(R|L|SL)$", "", cell) not in defined)
    if missing:
        raise Stop("no model for " + ", ".join(missing))
    return files


def compile_and_run(files, top, work, name, timeout):
    image = work / f"{name}.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", top, "-o", str(image), *map(str, files)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=work)
    (work / f"{name}_compile.log").write_text(result.stdout + result.stderr)
    # The PDK models draw a "sorry: ifnone" note for every clock gate
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r": error:|syntax error|Unknown module type|I give up", line)]
    if result.returncode != 0 or errors or not image.exists():
        print("\n".join(errors[:20]))
        raise Stop(f"iverilog did not compile {name} (exit {result.returncode}), see {work}/{name}_compile.log")
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, cwd=work, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Stop(f"the {name} simulation ran past {timeout} s")
    (work / f"{name}_sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Stop(f"vvp exited with {result.returncode} in {name}")
    return result.stdout


# ---------------------------------------------------------------------------
# Shift testbench
# ---------------------------------------------------------------------------

def write_bench(path, level, ports, clocks, domains, width, cycles):
    lines = ["// generated by tests/scan/run.py: scan shift testbench", "",
             "`timescale 1ns/1ps", "", "module scan_tb;", ""]
    for index, clock in enumerate(clocks):
        lines.append(f"  reg {clock} = 1'b0;")
        if index == 0:
            lines.append(f"  always #{PERIOD // 2} {clock} = ~{clock};")
        else:
            lines.append(f"  always @({clocks[0]}) {clock} <= #{CLOCK_OFFSET} {clocks[0]};")
    lines += ["", f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];", f"  wire [{width - 1}:0] scan_in;",
              f"  wire [{width - 1}:0] scan_out;", "  integer log;", ""]
    terms = []
    for clock in domains:
        lines += [f"  reg [{width - 1}:0] in_{clock} = 0;", f"  integer cycle_{clock} = 0;"]
        terms.append(f"(in_{clock} & {width}'b{domains[clock]})")
    lines += [f"  assign scan_in = {' | '.join(terms) or '0'};", ""]

    connections = []
    for port, (direction, msb, lsb) in ports.items():
        size = 1 if msb is None else abs(msb - lsb) + 1
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({size}'{'h1' if port in HELD_HIGH else 'h0'})")
        else:
            connections.append(f".{port}()")
    lines += [f"  {level} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    lines += ['  initial begin', '    $readmemb("pattern.mem", pattern);', '    log = $fopen("shift.log");',
              f"    #{PERIOD * (cycles + 1) + CLOCK_OFFSET + 1};", "    $fclose(log);", "    $finish;", "  end", ""]
    for clock in domains:
        lines += [f"  always @(negedge {clock}) begin", f"    if (cycle_{clock} < {cycles}) begin",
                  f'      $fdisplay(log, "{clock} %0d %b", cycle_{clock}, scan_out);',
                  f"      in_{clock} <= pattern[cycle_{clock}];", f"      cycle_{clock} <= cycle_{clock} + 1;",
                  "    end", "  end", ""]
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def observed_delay(stream, pattern, cycles):
    for delay in range(cycles - 63):
        tail = stream[delay:]
        if "x" in tail or "z" in tail:
            continue
        for inverted in (False, True):
            expected = "".join(str(int(bit) ^ inverted) for bit in pattern[:cycles - delay])
            if tail == expected:
                return delay, inverted
    return None


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def run(args):
    level = args.level
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Stop(f"{tool} not found")
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    build = args.build
    work = args.work or build / "scan_sim" / level

    # Netlists and chain lists
    sources, model_text, cell_outputs = read_models(flow_home)
    modules = {}
    netlists = []
    if level == "huqin_hag":
        netlists.append(build / "hag_bank" / "final.v")
        bank_chains = read_chains(args.bank_chains or build / "hag_bank" / "reports" / "scan_chains.txt")
    netlists.append(build / level / "final.v")
    for path in netlists:
        read_netlist(path, modules)
    if level not in modules:
        raise Stop(f"no module {level} in {netlists[-1]}")
    index_netlist(modules, cell_outputs)
    chains = read_chains(args.chains or build / level / "reports" / "scan_chains.txt")

    # Top chains 0 to 15 are the bank chains behind u_bank0 to u_bank3
    if level == "huqin_hag":
        banks = sorted(int(match.group(1)) for name, (cell, _) in modules[level]["instances"].items()
                       if cell == "hag_bank" for match in [re.fullmatch(r"u_bank(\d+)", name)] if match)
        if not banks:
            raise Stop("the top netlist has no instance u_bankN of hag_bank")
        for bank in banks:
            for chain in bank_chains.values():
                number = bank * len(bank_chains) + chain["number"]
                if number in chains:
                    raise Stop(f"chain {number} is in the top's list and also runs through u_bank{bank}")
                chains[number] = {"number": number, "scan_in": f"scan_in[{number}]",
                                  "scan_out": f"scan_out[{number}]", "length": chain["length"],
                                  "flops": [f"u_bank{bank}.{flop}" for flop in chain["flops"]], "bank": bank}

    ports = modules[level]["ports"]
    if "scan_in" not in ports or "scan_out" not in ports:
        raise Stop(f"{level} has no scan_in or scan_out port")
    width = len(bits("scan_in", *ports["scan_in"][1:]))
    outputs = bits("scan_out", *ports["scan_out"][1:])

    # Structure: flops, inversions and clock of every chain
    results = {}
    clock_of = {}
    for number in sorted(chains):
        chain = chains[number]
        problems = []
        chain["problems"] = problems
        chain["clock"] = "-"
        results[number] = chain
        if chain["scan_in"] not in modules[level]["inputs"] or chain["scan_out"] not in outputs:
            problems.append(f"port {chain['scan_in']} or {chain['scan_out']} is not in the netlist")
            continue
        try:
            start, flops, inversions = trace_back(modules, level, chain["scan_out"], "SI")
        except Stop as error:
            problems.append(str(error))
            continue
        flops.reverse()
        if start != chain["scan_in"]:
            problems.append(f"{chain['scan_out']} traces back to {start}, not {chain['scan_in']}")
        names = [flop_name(flop) for flop in flops]
        own = [name for name in names if name.startswith(f"u_bank{chain['bank']}.")] if "bank" in chain else names
        if own != chain["flops"]:
            stage = next((index for index, (a, b) in enumerate(zip(own, chain["flops"])) if a != b),
                         min(len(own), len(chain["flops"])))
            netlist = own[stage] if stage < len(own) else "none"
            listed = chain["flops"][stage] if stage < len(chain["flops"]) else "none"
            problems.append(f"the netlist has {len(own)} flops, the list {len(chain['flops'])}, and stage "
                            f"{stage + 1} is {netlist} in the netlist, {listed} in the list")
        chain["extra"] = len(names) - len(own)
        chain["traced"] = len(names)
        chain["inverted"] = bool((len(flops) + inversions) % 2)
        chain["inversions"] = inversions

        roots = set()
        try:
            for stack, module_name, instance in flops:
                net = modules[module_name]["instances"][instance][1].get("CLK")
                if (stack, net) not in clock_of:
                    clock_of[stack, net] = trace_back(modules, level, net, "CLK", module_name, stack)[0]
                roots.add(clock_of[stack, net])
        except Stop as error:
            problems.append(str(error))
            continue
        chain["clock"] = ",".join(sorted(roots)) or "clk"
        if len(roots) > 1:
            problems.append(f"flops on clocks {chain['clock']}")
            continue
        chain["stages"] = chain["length"] + chain["extra"]

    covered = {chain["scan_in"] for chain in chains.values()}
    for bit in bits("scan_in", *ports["scan_in"][1:]):
        if bit not in covered:
            number = int(re.search(r"\d+", bit).group())
            results[number] = {"number": number, "problems": [f"{bit} is in the netlist but not in the chain list"],
                               "length": 0, "clock": "-"}

    # Models, cell check and shift simulation
    work.mkdir(parents=True, exist_ok=True)
    cells = {cell for module in modules.values() for cell, _ in module["instances"].values()} - set(modules)
    cells.discard("fakeregfile_128x64")
    models = write_models(sources, model_text, cells, work)
    output = compile_and_run([*models, CELL_BENCH], "cells_tb", work, "cells", 60)
    if "CELLS PASS" not in output:
        print(output.strip())
        raise Stop("the cell models failed their own check")

    # Chains are simulated in up to four groups side by side, each on its own
    # shift cone. D of the scan flops and ENA of the clock gates are left open.
    # Both cells ignore them while SE is 1, and a cell whose SE is not 1 then
    # puts X on the chain.
    groups = []
    simulated = [number for number in results if "stages" in results[number]]
    for number in sorted(simulated, key=lambda number: -results[number]["stages"]):
        chain = results[number]
        span = max(chain["stages"], chain["traced"]) + MARGIN
        new = {"chains": [], "flops": 0, "cycles": 0}
        choices = groups + [new] if len(groups) < GROUPS else groups
        group = min(choices, key=lambda group: (group["flops"] + chain["traced"]) * max(group["cycles"], span))
        if group is new:
            groups.append(group)
        group["chains"].append(number)
        group["flops"] += chain["traced"]
        group["cycles"] = max(group["cycles"], span)
        chain["group"] = group

    generator = random.Random(args.seed)
    cycles = max([group["cycles"] for group in groups] + [0])
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    total = sum(len(module["instances"]) for module in modules.values())
    jobs = []
    for index, group in enumerate(groups):
        folder = work / f"group{index}"
        folder.mkdir(exist_ok=True)
        (folder / "shift.log").unlink(missing_ok=True)
        clocks = [port for port in ("clk", "apb_clk") if port in ports]
        domains = {}
        for number in group["chains"]:
            clock = results[number]["clock"]
            if clock not in ports:
                raise Stop(f"chain {number} is clocked from {clock}, which is not a port")
            if clock not in clocks:
                clocks.append(clock)
            domains.setdefault(clock, ["0"] * width)[width - 1 - number] = "1"
        domains = {clock: "".join(mask) for clock, mask in domains.items()}
        (folder / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(word)) + "\n"
                                                    for word in pattern[:group["cycles"]]))
        write_bench(folder / "scan_tb.sv", level, ports, clocks, domains, width, group["cycles"])
        keep = shift_cone(modules, level, cell_outputs, [results[number]["scan_out"] for number in group["chains"]])
        write_cone(modules, keep, folder / "shift_cone.v")
        print(f"group {index}: chains {','.join(map(str, sorted(group['chains'])))}, {group['cycles']} clocks, "
              f"{sum(len(names) for names in keep.values())} of {total} instances")
        jobs.append(([*models, SRAM_MODEL, folder / "shift_cone.v", folder / "scan_tb.sv"], folder))
    with ThreadPoolExecutor(GROUPS) as pool:
        for done in [pool.submit(compile_and_run, files, "scan_tb", folder, "shift", 1200) for files, folder in jobs]:
            done.result()

    samples = {}
    for index, group in enumerate(groups):
        log = work / f"group{index}" / "shift.log"
        for line in log.read_text().splitlines() if log.exists() else []:
            clock, cycle, value = line.split()
            samples.setdefault((index, clock), {})[int(cycle)] = value
        group["index"] = index

    # Verdict by chain
    passed = failed = 0
    for number in sorted(results):
        chain = results[number]
        problems = chain["problems"]
        if "stages" in chain:
            column = width - 1 - number
            cycles = chain["group"]["cycles"]
            sampled = samples.get((chain["group"]["index"], chain["clock"]), {})
            stream = "".join(sampled[cycle][column] if cycle in sampled else "x" for cycle in range(cycles))
            stages = chain["stages"]
            expected = "".join(str(pattern[cycle - stages][number] ^ chain["inverted"])
                               for cycle in range(stages, cycles))
            if stream[stages:] != expected:
                found = observed_delay(stream, [word[number] for word in pattern], cycles)
                if found:
                    problems.append(f"{chain['scan_out']} follows {chain['scan_in']} after {found[0]} clocks"
                                    f"{', inverted' if found[1] else ''}, expected after {stages} clocks"
                                    f"{', inverted' if chain['inverted'] else ''}")
                elif any(bit in "xz" for bit in stream[stages:]):
                    problems.append(f"X on {chain['scan_out']} after fill")
                else:
                    problems.append(f"{chain['scan_out']} does not follow {chain['scan_in']} at any delay")
        details = [f"{chain.get('stages', chain['length']):5d} stages", f"{chain['clock']:8s}"]
        if chain.get("extra"):
            details.append(f"top flops {chain['extra']}")
        if chain.get("inversions"):
            details.append(f"inverters {chain['inversions']}")
        verdict = "FAIL" if problems else "PASS"
        print(f"chain {number:2d}  {'  '.join(details)}  {verdict}" + "".join(f"\n    {text}" for text in problems))
        passed += not problems
        failed += bool(problems)
    print(f"scan shift: {passed} chains passed, {failed} failed")
    return 1 if failed or not passed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a level's final netlist")
    parser.add_argument("level", choices=("hag_bank", "huqin_hag"))
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder of the flow")
    parser.add_argument("--chains", type=Path, help="chain list in place of BUILD/LEVEL/reports/scan_chains.txt")
    parser.add_argument("--bank-chains", type=Path,
                        help="the bank's chain list in place of BUILD/hag_bank/reports/scan_chains.txt (top only)")
    parser.add_argument("--work", type=Path, help="run folder, BUILD/scan_sim/LEVEL by default")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    # The simulators run inside the work folder, so every path is made
    # absolute first (a relative --work once left iverilog without its cells)
    for name in ("build", "chains", "bank_chains", "work"):
        if getattr(args, name) is not None:
            setattr(args, name, getattr(args, name).resolve())
    try:
        return run(args)
    except Stop as error:
        print(f"scan shift: not run, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
