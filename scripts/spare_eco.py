#!/usr/bin/env python3
"""Binds the cells of a synthesized ECO patch to free spare cells of a placed layout."""

import argparse
import collections
import fnmatch
import math
import re
import sys

OUTPUTS = {"Y", "QN", "GCLK", "L", "H"}


def fail(message):
    print(f"spare_eco: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    ports = [port.strip() for port in module.group(2).split(",")] if module else []
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)}
        instances[plain(name)] = (master, pins)
    if not instances:
        fail(f"no instances in {path}")
    return ports, instances


def read_places(path):
    """Lower-left corners in um of the DEF's components."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {}
    for name, master, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body, re.M):
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="synthesized patch netlist")
    parser.add_argument("--ports", required=True, help="what each patch port is in the layout")
    parser.add_argument("--netlist", required=True, help="netlist of the spare base")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the spare base")
    parser.add_argument("--prefix", default="eco12_", help="prefix of the new nets")
    parser.add_argument("--out", required=True, help="Tcl patch for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    _, patch = read_verilog(args.patch)
    _, base = read_verilog(args.netlist)
    places = read_places(args.def_file)

    # Nets of the base: driver and loads
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in base.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def place(name):
        if name not in places:
            fail(f"{name} has no place in {args.def_file}")
        return places[name][1:]

    def instance(pattern):
        if pattern not in base:
            fail(f"no instance {pattern} in {args.netlist}")
        return pattern

    # Ports of the patch
    port_nets = {}
    port_loads = {}
    clock_pattern = None
    trees = {}
    with open(args.ports) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            port, kind = fields[0], fields[1]
            if kind == "qn":
                port_nets[port] = ("base", base[instance(fields[2])][1]["QN"])
            elif kind == "d":
                port_nets[port] = ("base", base[instance(fields[2])][1]["D"])
            elif kind == "to_d":
                port_loads[port] = instance(fields[2])
            elif kind == "clock":
                clock_pattern = fields[2]
                port_nets[port] = ("clock", None)
            elif kind == "tree":
                root, pin, polarity = instance(fields[2]), fields[3], fields[4]
                start = base[root][1][pin]
                seen = {}
                queue = collections.deque([(start, False)])
                while queue:
                    net, inverted = queue.popleft()
                    if net in seen:
                        continue
                    seen[net] = inverted
                    for name, load_pin in loads[net]:
                        master = base[name][0]
                        if re.match(r"(BUF|HB|INV)", master):
                            queue.append((base[name][1]["Y"], inverted ^ master.startswith("INV")))
                wanted = polarity == "inverted"
                choices = [net for net, inverted in seen.items() if inverted == wanted and net in drivers]
                if not choices:
                    fail(f"no net of {root}/{pin}'s tree is {polarity}")
                trees[port] = choices
                port_nets[port] = ("tree", None)
            else:
                fail(f"unknown kind {kind} in {args.ports}")

    # Patch cells and nets
    cells = {}
    net_pins = collections.defaultdict(list)
    for name, (master, pins) in patch.items():
        cells[name] = (master, pins)
        for pin, net in pins.items():
            net_pins[net].append((name, pin))
    for net in net_pins:
        if not (net in port_nets or net in port_loads or re.match(r"_\d+_$", net)):
            fail(f"patch net {net} is neither a port of {args.ports} nor internal")

    # Free spares by kind; a spare scan flop stands for its plain twin
    spares = collections.defaultdict(list)
    for name, (master, x, y) in places.items():
        if name.startswith("spare_") and not re.search(r"_tie\d+$", name):
            kind = master.replace("SDFHx1_", "DFFHQNx1_")
            spares[kind].append((name, (x, y)))
    for master, _ in cells.values():
        if master not in spares:
            fail(f"no spare of kind {master}")

    # Fixed points of each port net: the pins that it has in the base
    def fixed_points(net):
        kind, base_net = port_nets.get(net, (None, None))
        points = []
        if kind == "base":
            for name, _ in loads[base_net] + ([drivers[base_net]] if base_net in drivers else []):
                if name in places:
                    points.append(place(name))
        if net in port_loads:
            points.append(place(port_loads[net]))
        return points

    # Ideal places: each cell at the mean of its neighbours, fixed pins
    # held, for some rounds; then each cell, the most distant first, takes
    # the nearest free spare of its kind, and the rest settle again
    ideal = {name: None for name in cells}
    bound = {}
    for _ in range(3):
        for _ in range(40):
            for name, (master, pins) in cells.items():
                points = []
                for pin, net in pins.items():
                    if net == "clk" or net in trees:
                        continue
                    points.extend(fixed_points(net))
                    for other, _ in net_pins[net]:
                        if other == name:
                            continue
                        if other in bound:
                            points.append(bound[other][1])
                        elif ideal[other] is not None:
                            points.append(ideal[other])
                if points:
                    ideal[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for name in cells:
            if ideal[name] is None:
                fail(f"patch cell {name} shares no net with the layout")
        bound = {}
        taken = set()
        pairs = []
        for name, (master, _) in cells.items():
            for spare, point in spares[master]:
                pairs.append((distance(ideal[name], point), name, spare, point))
        pairs.sort()
        for gap, name, spare, point in pairs:
            if name in bound or spare in taken:
                continue
            bound[name] = (spare, point, gap)
            taken.add(spare)
        missing = [name for name in cells if name not in bound]
        if missing:
            fail(f"too few free spares for {', '.join(missing)}")

    # Connections of the spares. A patch output becomes a new net, which the
    # register's D pin takes instead of its old next state.
    renamed = {port: args.prefix + "d_" + re.sub(r"\W", "_", port).strip("_") for port in port_loads}
    new_nets = set(renamed.values())
    connections = []
    registers = []
    for name, (master, pins) in sorted(cells.items()):
        spare = bound[name][0]
        if master.startswith("DFF"):
            registers.append((spare, name))
        for pin, net in sorted(pins.items()):
            if net == "clk":
                continue
            if net in trees:
                point = bound[name][1]
                chosen = min(trees[net], key=lambda item: distance(place(drivers[item][0]), point))
                connections.append((spare, pin, "base", chosen))
            elif net in port_loads:
                connections.append((spare, pin, "new", renamed[net]))
            elif net in port_nets:
                connections.append((spare, pin, "base", port_nets[net][1]))
            else:
                new_nets.add(args.prefix + net.strip("_"))
                connections.append((spare, pin, "new", args.prefix + net.strip("_")))
    rewires = []
    for port, register in sorted(port_loads.items()):
        if port not in net_pins:
            fail(f"no patch cell drives {port}")
        rewires.append((register, renamed[port]))

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/spare_eco.py from {args.patch} and {args.ports}\n")
        out.write("set eco_clock_pattern {" + (clock_pattern or "") + "}\n")
        out.write("set eco_nets {\n" + "".join(f"  {{{net}}}\n" for net in sorted(new_nets)) + "}\n")
        out.write("set eco_connections {\n")
        for spare, pin, kind, net in connections:
            out.write(f"  {{{{{spare}}} {pin} {kind} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewires {\n" + "".join(f"  {{{{{reg}}} {{{net}}}}}\n" for reg, net in rewires) + "}\n")
        out.write("set eco_registers {\n" + "".join(f"  {{{{{spare}}} {{{name}}}}}\n" for spare, name in registers)
                  + "}\n")

    with open(args.report, "w") as report:
        report.write(f"# Generated by scripts/spare_eco.py: patch cell, kind, spare, ideal place and distance (um)\n")
        total = 0.0
        for name, (master, _) in sorted(cells.items(), key=lambda item: bound[item[0]][0]):
            spare, point, gap = bound[name]
            total += gap
            report.write(f"{name}\t{master}\t{spare}\t{ideal[name][0]:.1f} {ideal[name][1]:.1f}\t{gap:.1f}\n")
        kinds = collections.Counter(master for master, _ in cells.values())
        report.write(f"# {len(cells)} cells bound ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}), "
                     f"mean distance from the ideal place {total / len(cells):.1f} um, "
                     f"longest {max(gap for _, _, gap in bound.values()):.1f} um\n")
    print(open(args.report).read().splitlines()[-1])


if __name__ == "__main__":
    main()
