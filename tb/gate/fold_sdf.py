#!/usr/bin/env python3
"""SDF of the flat chip rewritten for Icarus, with every wire delay folded into a cell arc."""

import argparse
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    sys.exit(f"fold_sdf: {message}")


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_path(text):
    """Hierarchy of an SDF name, split at each divider that is not escaped."""
    return [unescape(part) for part in re.split(r"(?<!\\)/", text)]


def triple(text, where):
    """(min, max) of one SDF value, in ps; None when the value is empty."""
    text = text.strip()
    if not text:
        return None
    values = [float(value) for value in text.split(":") if value]
    if not values:
        fail(f"{where}: empty triple ({text})")
    return (values[0], values[-1])


def add(delay, wire):
    if delay is None or wire is None:
        return delay
    return (delay[0] + wire[0], delay[1] + wire[1])


def widest(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return (min(first[0], second[0]), max(first[1], second[1]))


DELAY = re.compile(r"^\((IOPATH|INTERCONNECT) (\S+) (\S+) ((?:\([^()]*\) ?)+)\)+$")
HEADER = re.compile(r"^\((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DIVIDER|VOLTAGE|PROCESS|TEMPERATURE) .*\)$")
CHECK = re.compile(r"^\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE) .*\)$")


def read_sdf(path):
    """Cells as {instance: [celltype, {(from, to): [rise, fall]}, {(from, to): [rise, fall]}]}
    with unconditional and conditional arcs apart, and wires as {(driver, load): (rise, fall)}."""
    cells = {}
    wires = {}
    scale = None
    section = None
    instance = None
    celltype = None
    condition = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if not line or line in (")", "(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE"):
                continue
            if line == "(TIMINGCHECK":
                section = "check"
                continue
            if line.startswith("(TIMESCALE "):
                unit = line[len("(TIMESCALE "):-1]
                scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
                if scale is None:
                    fail(f"{where}: timescale {unit}, 1ps or 1ns expected")
                continue
            if HEADER.match(line):
                continue
            match = re.match(r'^\(CELLTYPE "(\S+)"\)$', line)
            if match:
                celltype = match.group(1)
                section = "cell"
                continue
            match = re.match(r"^\(INSTANCE ?(\S*)\)$", line)
            if match:
                instance = tuple(split_path(match.group(1))) if match.group(1) else ()
                if instance and instance in cells:
                    fail(f"{where}: instance {'/'.join(instance)} appears twice")
                if instance:
                    cells[instance] = [celltype, {}, {}]
                continue
            if section == "check":
                if CHECK.match(line) or line.startswith("(COND "):
                    continue
                fail(f"{where}: unparsed timing check: {line}")
            if line.startswith("(COND "):
                condition = True
                continue
            match = DELAY.match(line)
            if not match:
                fail(f"{where}: unparsed line: {line}")
            kind, source, target, values = match.groups()
            values = re.findall(r"\(([^()]*)\)", values)
            if len(values) not in (1, 2):
                fail(f"{where}: {len(values)} delays, one or two expected: {line}")
            rise, fall = values[0], values[-1]
            if kind == "IOPATH":
                if not instance:
                    fail(f"{where}: arc outside a cell instance")
                if source.startswith("("):
                    fail(f"{where}: edge on an arc source: {line}")
                key = (unescape(source), unescape(target))
                delay = [triple(rise, where), triple(fall, where)]
                arcs = cells[instance][2 if condition else 1]
                if key in arcs:
                    arcs[key] = [widest(old, new) for old, new in zip(arcs[key], delay)]
                else:
                    arcs[key] = delay
                condition = False
            else:
                wires[(tuple(split_path(source)), tuple(split_path(target)))] = (triple(rise, where), triple(fall, where))
    if scale is None:
        fail(f"{path}: no TIMESCALE")
    return cells, wires, scale


def read_arcs(path):
    """{celltype: {(from, to): {output edge: [input edges]}}} of every delay arc in the Liberty."""
    arcs = defaultdict(lambda: defaultdict(lambda: defaultdict(list)))
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5 or words[3] not in ("rise", "fall") or words[4] not in ("rise", "fall"):
                fail(f"{path}:{number}: unparsed arc line: {line.strip()}")
            celltype, source, target, edge_in, edge_out = words
            arcs[celltype][(source, target)][edge_out].append(edge_in)
    return arcs


def read_map(path):
    names = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                fail(f"{path}:{number}: unparsed name map line")
            names[words[0]] = words[1]
    return names


def read_netlist(path):
    """{module: [(master, instance)]} of a netlist as write_verilog writes it."""
    modules = {}
    module = None
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^module (\S+)", line)
            if match:
                module = match.group(1)
                modules[module] = []
                continue
            match = re.match(r"^ (\S+) (\S+) \($", line) or re.match(r"^ (\S+) (\S+) \(\.", line)
            if match and module and match.group(1) not in keywords:
                modules[module].append((match.group(1), match.group(2)))
    return modules


def read_models(path):
    """{module: {(from, to)}} of the specify paths in the cell models."""
    paths = defaultdict(set)
    module = None
    inside = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^module (\S+)", line)
            if match:
                module = match.group(1)
                continue
            if re.match(r"^\s*specify\b", line):
                inside = True
                continue
            if re.match(r"^\s*endspecify\b", line):
                inside = False
                continue
            if inside:
                match = re.search(r"\(\s*(?:(?:posedge|negedge)\s+)?(\w+)\s*[*=]>\s*\(?\s*(\w+)", line)
                if match:
                    paths[module].add(match.groups())
    return paths


def sdf_name(parts):
    return "/".join(re.sub(r"([^A-Za-z0-9_])", r"\\\1", part) for part in parts)


def value(delay, scale):
    if delay is None:
        return "()"
    return f"({delay[0] * scale / 1000:.6f}::{delay[1] * scale / 1000:.6f})"


def main():
    parser = argparse.ArgumentParser()
    for name in ("sdf", "arcs", "top_netlist", "slice_netlist", "top_map", "slice_map", "top_removed",
                 "slice_removed", "models", "output", "report"):
        parser.add_argument(name)
    parser.add_argument("--slices", default="u_slice0 u_slice1 u_slice2 u_slice3")
    args = parser.parse_args()

    cells, wires, scale = read_sdf(args.sdf)
    arcs = read_arcs(args.arcs)
    models = read_models(args.models)
    slices = args.slices.split()

    # Leaf instances of the simulated netlists under their SDF names. The
    # SDF also holds the cells that the netlists left out.
    top_map = read_map(args.top_map)
    slice_map = read_map(args.slice_map)
    top_back = {new: old for old, new in top_map.items()}
    slice_back = {new: old for old, new in slice_map.items()}
    top_netlist = read_netlist(args.top_netlist).get("igloo_tbm")
    slice_netlist = read_netlist(args.slice_netlist).get("tbm_slice")
    if top_netlist is None or slice_netlist is None:
        fail("netlists lack module igloo_tbm or tbm_slice")
    found = sorted(name for master, name in top_netlist if master == "tbm_slice")
    if found != sorted(slices):
        fail(f"slice instances {found}, {slices} expected")
    leaves = {}
    for master, name in top_netlist:
        if master != "tbm_slice":
            leaves[(top_back.get(name, name),)] = (master, (name,))
    for master, name in slice_netlist:
        for slice_name in slices:
            leaves[(slice_name, slice_back.get(name, name))] = (master, (slice_name, name))
    removed = set()
    for line in open(args.top_removed):
        removed.add((line.strip(),))
    for line in open(args.slice_removed):
        for slice_name in slices:
            removed.add((slice_name, line.strip()))

    # wire delays by load pin, and wires to output ports by driver pin
    load_wires = {}
    port_wires = defaultdict(list)
    fanout = Counter()
    for (driver, load), delay in wires.items():
        fanout[driver] += 1
        if len(load) == 1:
            port_wires[driver].append((load[0], delay))
        else:
            load_wires[(load[:-1], load[-1])] = delay

    notes = Counter()
    problems = []
    folded = 0
    for (instance, pin), delay in load_wires.items():
        if instance in removed:
            continue
        if instance not in leaves:
            problems.append(f"wire into {'/'.join(instance)}/{pin}, which is not in the netlists")
            continue
        master = leaves[instance][0]
        if instance not in cells:
            notes[f"wire into {master} pin {pin}, a cell without arcs"] += 1
            continue
        celltype, plain, conditional = cells[instance]
        if not any(arc[0] == pin for arc in list(plain) + list(conditional)):
            notes[f"wire into {re.sub(r'_ASAP7.*', '', master)} pin {pin}, which starts no arc"] += 1
            continue
        folded += 1

    # Conditional arcs become one plain arc, the widest of them, where the
    # cell has no plain arc of its own.
    merged = 0
    for instance, (celltype, plain, conditional) in cells.items():
        for arc, delay in conditional.items():
            if arc not in plain:
                plain[arc] = delay
                merged += 1

    # Each wire goes into the arcs that start at its load pin, and for each
    # output edge with the input edges that the Liberty arc turns into it.
    for instance, (celltype, plain, conditional) in cells.items():
        senses = arcs.get(celltype)
        if senses is None:
            fail(f"no Liberty arcs for {celltype} of {'/'.join(instance)}")
        for arc in list(plain):
            wire = load_wires.get((instance, arc[0]))
            if wire is None:
                continue
            if arc not in senses:
                fail(f"{celltype} has no Liberty arc {arc[0]} to {arc[1]}")
            new = []
            for index, edge_out in enumerate(("rise", "fall")):
                extra = None
                for edge_in in senses[arc].get(edge_out, []):
                    extra = widest(extra, wire[0 if edge_in == "rise" else 1])
                new.append(add(plain[arc][index], extra))
            plain[arc] = new

    # A wire to an output port goes into the driver's arcs when the port is its
    # only load, and is listed otherwise.
    port_folded = 0
    for driver, loads in port_wires.items():
        instance, pin = driver[:-1], driver[-1]
        if not instance:
            notes["wire from an input port straight to an output port"] += len(loads)
        elif instance in removed:
            continue
        elif fanout[driver] != 1 or instance not in cells:
            notes[f"wire to port {loads[0][0]} from a pin with other loads"] += len(loads)
        else:
            delay = loads[0][1]
            plain = cells[instance][1]
            for arc in plain:
                if arc[1] == pin:
                    plain[arc] = [add(plain[arc][0], delay[0]), add(plain[arc][1], delay[1])]
            port_folded += 1

    # Every arc of every simulated cell's model must be annotated, and every
    # annotation must find its arc.
    annotated = 0
    type_changes = []
    missing_cells = Counter()
    missing_arcs = Counter()
    extra_arcs = Counter()
    output = []
    for instance, (master, simulated) in sorted(leaves.items()):
        wanted = models.get(master)
        if not wanted:
            notes[f"{master} without specify paths"] += 1
            continue
        if instance not in cells:
            missing_cells[master] += 1
            continue
        celltype, plain, conditional = cells[instance]
        if celltype != master:
            type_changes.append(f"{'/'.join(instance)} {celltype} in the SDF, {master} in the netlist")
        for arc in wanted - set(plain):
            missing_arcs[f"{master} {arc[0]} to {arc[1]}"] += 1
        for arc in set(plain) - wanted:
            extra_arcs[f"{master} {arc[0]} to {arc[1]}"] += 1
        lines = [f'(CELL (CELLTYPE "{master}") (INSTANCE {sdf_name(simulated)})', " (DELAY (ABSOLUTE"]
        for arc in sorted(wanted & set(plain)):
            rise, fall = plain[arc]
            lines.append(f"  (IOPATH {arc[0]} {arc[1]} {value(rise, scale)} {value(fall, scale)})")
        lines.append(")))")
        output.append("\n".join(lines))
        annotated += 1
    for instance in cells:
        if instance not in leaves and instance not in removed:
            problems.append(f"SDF instance {'/'.join(instance)} is not in the netlists")

    with open(args.output, "w") as handle:
        handle.write('(DELAYFILE\n(SDFVERSION "3.0")\n(DESIGN "igloo_tbm")\n(DIVIDER /)\n(TIMESCALE 1ns)\n')
        handle.write("\n".join(output))
        handle.write("\n)\n")

    for master, count in sorted(missing_cells.items()):
        problems.append(f"{count} {master} cells without delays in the SDF")
    for text, count in sorted(missing_arcs.items()):
        problems.append(f"{count} cells without the arc {text}")
    for text, count in sorted(extra_arcs.items()):
        problems.append(f"{count} cells with the arc {text} in the SDF but not in their model")

    with open(args.report, "w") as handle:
        handle.write(f"cells simulated {len(leaves)}, left out {len(removed)}\n")
        handle.write(f"cells annotated {annotated}\n")
        handle.write(f"wires folded into the arcs of their load {folded}\n")
        handle.write(f"wires to output ports folded into their driver {port_folded}\n")
        handle.write(f"conditional arcs merged into a plain arc {merged}\n")
        for text, count in sorted(notes.items()):
            handle.write(f"not annotated: {count} {text}\n")
        for text in type_changes[:20]:
            handle.write(f"cell type changed: {text}\n")
        handle.write(f"cell type changes {len(type_changes)}\n")
        for text in problems[:50]:
            handle.write(f"missing: {text}\n")
        handle.write(f"missing annotations {len(problems)}\n")


if __name__ == "__main__":
    main()
