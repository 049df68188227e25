#!/usr/bin/env python3
"""Flat SPEF of the top with every slice copy, each boundary net joined into one RC network."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"flat_spef: {message}")


def read_spef(path, flat=False):
    """Header lines, ports and nets of one SPEF, with any name map expanded.

    With flat, the SPEF belongs to a netlist of one module, whose names hold
    the hierarchy divider as a plain character. The writer escapes it in
    some names and not in others (the clock gate copies' nets came out as
    u_gate\\/u_icg_copy_1 after u_ingress/g_entry), so every divider is
    written plain, as the other names of that netlist are.

    A net is (name, total, conns, caps, resistors), where conns holds
    (kind, node, rest), caps (node, value) and resistors (node, node, value).
    A coupling capacitor is kept on whichever of its nodes is the net's own,
    grounded, which is how sta reduces it by default.
    """
    names = {}
    header = []
    ports = []
    nets = []
    section = "header"
    net = None

    def expand(token):
        if token.startswith("*") and token[1:2].isdigit():
            index, _, rest = token.partition(":")
            if index not in names:
                fail(f"{path}: {index} is not in the name map")
            token = names[index] + (":" + rest if rest else "")
        return token.replace("\\/", "/") if flat else token

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                net = [expand(words[1]), float(words[2]), [], [], []]
                section = "net"
            elif keyword == "*CONN":
                section = "conn"
            elif keyword == "*CAP":
                section = "cap"
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                nets.append(net)
                net = None
                section = "between"
            elif section == "header":
                header.append(line.rstrip("\n"))
            elif section == "names" and len(words) == 2:
                names[keyword] = words[1]
            elif section == "ports":
                ports.append([expand(keyword)] + words[1:])
            elif section == "conn" and keyword in ("*P", "*I"):
                net[2].append((keyword, expand(words[1]), words[2:]))
            elif section == "cap" and len(words) == 3:
                net[3].append((expand(words[1]), float(words[2])))
            elif section == "cap" and len(words) == 4:
                first, second = expand(words[1]), expand(words[2])
                own = {node for _, node, _ in net[2]}
                mine = first.startswith(net[0] + ":") or first in own
                net[3].append((first if mine else second, float(words[3])))
            elif section == "res" and len(words) == 4:
                net[4].append((expand(words[1]), expand(words[2]), float(words[3])))
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if net is not None:
        fail(f"{path}: net {net[0]} has no *END")
    return header, ports, nets


def write_net(out, name, conns, caps, resistors):
    total = sum(value for _, value in caps)
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for kind, node, rest in conns:
        out.write(" ".join([kind, node] + rest) + "\n")
    out.write("*CAP\n")
    for index, (node, value) in enumerate(caps, 1):
        out.write(f"{index} {node} {value:.6g}\n")
    out.write("*RES\n")
    for index, (first, second, value) in enumerate(resistors, 1):
        out.write(f"{index} {first} {second} {value:.6g}\n")
    out.write("*END\n\n")


parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("slice")
parser.add_argument("output")
parser.add_argument("port_output", help="the same header and only the nets on top ports, to read again after the constraints")
parser.add_argument("--instances", nargs="+", default=[f"u_slice{index}" for index in range(4)])
args = parser.parse_args()

top_header, top_ports, top_nets = read_spef(args.top, flat=True)
slice_header, _, slice_nets = read_spef(args.slice)

# The flow's extraction and the placement estimates write different units,
# so the slice's values are scaled to the top's.
SCALES = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def unit(header, keyword, path):
    for line in header:
        words = line.split()
        if words and words[0] == keyword and len(words) == 3 and words[2].upper() in SCALES:
            return float(words[1]) * SCALES[words[2].upper()]
    fail(f"{path}: no {keyword} in the header")


cap_scale = unit(slice_header, "*C_UNIT", args.slice) / unit(top_header, "*C_UNIT", args.top)
res_scale = unit(slice_header, "*R_UNIT", args.slice) / unit(top_header, "*R_UNIT", args.top)
for net in slice_nets:
    net[3] = [(node, value * cap_scale) for node, value in net[3]]
    net[4] = [(first, second, value * res_scale) for first, second, value in net[4]]

# The slice's nets on its ports, by port name. A port net holds exactly one
# *P connection, whose node is the port's name.
port_nets = {}
inner_nets = []
for net in slice_nets:
    ports = [node for kind, node, _ in net[2] if kind == "*P"]
    if len(ports) > 1:
        fail(f"slice net {net[0]} reaches {len(ports)} ports")
    if ports:
        port_nets[re.sub(r"\\(.)", r"\1", ports[0])] = net
    else:
        inner_nets.append(net)


def under(instance, name):
    """A slice object's name under the instance path. The flow's flat names
    hold the RTL hierarchy as plain slashes, which sta would read as
    hierarchy below the instance, so they are escaped."""
    return instance + "/" + re.sub(r"(?<!\\)/", r"\/", name)


def inside(instance, net_name, node, own_nodes):
    """A slice node under the instance path, inside a net of the flat SPEF."""
    if node in own_nodes:
        return own_nodes[node]
    if ":" not in node:
        fail(f"slice net {net_name}: node {node} is neither internal nor a pin")
    return under(instance, node)


joined = 0
with open(args.output, "w") as out, open(args.port_output, "w") as port_out:
    for handle in (out, port_out):
        for line in top_header:
            handle.write(line + "\n")
        handle.write("\n*PORTS\n")
        for port in top_ports:
            handle.write(" ".join(port) + "\n")
        handle.write("\n")

    # Top nets. A connection to a slice pin becomes an internal node where
    # the slice's own part of the net, renamed under the instance, joins.
    for name, _, conns, caps, resistors in top_nets:
        kept = []
        renamed = {}
        caps = list(caps)
        resistors = list(resistors)
        used = {node for node, _ in caps} | {node for first, second, _ in resistors for node in (first, second)}
        numbers = [int(node.rpartition(":")[2]) for node in used
                   if node.startswith(name + ":") and node.rpartition(":")[2].isdigit()]
        next_number = max(numbers, default=0) + 1
        for kind, node, rest in conns:
            instance, _, pin = node.partition(":")
            if kind == "*I" and instance in args.instances:
                port = re.sub(r"\\(.)", r"\1", pin)
                part = port_nets.get(port)
                if part is None:
                    fail(f"top net {name} reaches {node}, but the slice has no net on port {pin}")
                joint = f"{name}:{next_number}"
                next_number += 1
                renamed[node] = joint
                own = {}
                part_name = part[0]
                for kind_inner, node_inner, rest_inner in part[2]:
                    if kind_inner == "*P":
                        own[node_inner] = joint
                for node_inner in {n for n, _ in part[3]} | {n for a, b, _ in part[4] for n in (a, b)}:
                    if node_inner.startswith(part_name + ":") and node_inner not in own:
                        own[node_inner] = f"{name}:{next_number}"
                        next_number += 1
                for kind_inner, node_inner, rest_inner in part[2]:
                    if kind_inner == "*I":
                        kept.append(("*I", under(instance, node_inner), rest_inner))
                caps.extend((inside(instance, part_name, n, own), v) for n, v in part[3])
                resistors.extend((inside(instance, part_name, a, own), inside(instance, part_name, b, own), v)
                                 for a, b, v in part[4])
                joined += 1
            else:
                kept.append((kind, node, rest))
        caps = [(renamed.get(node, node), value) for node, value in caps]
        resistors = [(renamed.get(first, first), renamed.get(second, second), value)
                     for first, second, value in resistors]
        write_net(out, name, kept, caps, resistors)
        if any(kind == "*P" for kind, _, _ in kept):
            write_net(port_out, name, kept, caps, resistors)

    # Nets wholly inside each slice copy
    for instance in args.instances:
        for name, _, conns, caps, resistors in inner_nets:
            flat = under(instance, name)

            def node_name(node):
                if node.startswith(name + ":"):
                    return f"{flat}:{node[len(name) + 1:]}"
                return under(instance, node)

            write_net(out, flat,
                      [(kind, node_name(node), rest) for kind, node, rest in conns],
                      [(node_name(node), value) for node, value in caps],
                      [(node_name(first), node_name(second), value) for first, second, value in resistors])

expected = len(port_nets) * len(args.instances)
print(f"flat_spef: {len(top_nets)} top nets, {len(inner_nets)} inner nets a slice, "
      f"{joined} slice port nets joined of {expected}")
unused = expected - joined
if unused:
    print(f"flat_spef: {unused} slice port nets reach nothing at the top and are left out")
