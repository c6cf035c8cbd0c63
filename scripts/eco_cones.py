#!/usr/bin/env python3
"""Cones of the changed registers in a resynthesized netlist, as a Tcl patch.

The patch names each register whose next state changed, the cells of its
fan-in cone back to registers, macros and ports, and the nets between them.
The layout's ECO stage copies these cones into the released database.
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-F]+|\[\d+(?::\d+)?\]|\d+|[(){},.;]")


def read_netlist(path):
    """Ports and instances of a flat structural netlist, buses split into bits"""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", netlist.read(), flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] in ("input", "output", "inout", "wire"):
            if tokens[0] != "wire":
                for token in tokens[1:]:
                    if token not in (",",) and not token.startswith("["):
                        ports[plain(token)] = tokens[0]
            continue
        if tokens[0] == "assign":
            fail(f"{path}: assign statements are not handled: {statement.strip()[:80]}")
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{path}: unparsed statement: {statement.strip()[:80]}")
        master, name = tokens[0], plain(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                fail(f"{path}: {name}.{pin}: unparsed connection")
            index += 3
            values = []
            depth = 0
            current = ""
            while not (tokens[index] == ")" and depth == 0):
                token = tokens[index]
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token == ",":
                    values.append(current)
                    current = ""
                else:
                    current += token
                index += 1
            values.append(current)
            values = [value for value in values if value != ""] if len(values) == 1 else values
            if len(values) == 1:
                if not re.match(r"^\d+'[bh]", values[0]):
                    pins[pin] = plain(values[0])
            elif values:
                for bit, value in enumerate(values):
                    if value and not re.match(r"^\d+'[bh]", value):
                        pins[f"{pin}[{len(values) - 1 - bit}]"] = plain(value)
            index += 1
        instances[name] = (master, pins)
    return ports, instances


def function_of(master):
    match = re.match(r"^(.*?)(xp\d+|x\d+)(_ASAP7_75t_\w+)?$", master)
    return match.group(1) if match else master


def signatures(ports, instances, directions):
    """Structural hash of every net, from registers, macros, ports and ties up"""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get((master, pin)) == "OUTPUT":
                drivers[net] = (name, pin)
    memo = {}

    def visit(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net not in drivers:
                memo[net] = ("port", net) if port_of(net, ports) else ("open", net)
                stack.pop()
                continue
            name, pin = drivers[net]
            master, pins = instances[name]
            if SEQUENTIAL.match(master) or master.startswith("fake"):
                memo[net] = ("pin", name, pin)
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if directions.get((master, p)) == "INPUT")
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(master):
                memo[net] = memo[inputs[0][1]]
            else:
                memo[net] = hash((function_of(master), pin, tuple((p, memo[n]) for p, n in inputs)))
            stack.pop()

    for net in drivers:
        visit(net)
    return memo, drivers


def port_of(net, ports):
    base = net.split("[")[0]
    return base if base in ports else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the resynthesized netlist")
    parser.add_argument("--base", required=True, help="the final netlist of the released database")
    parser.add_argument("--registers", required=True, help="patterns of the changed registers, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, instances = read_netlist(args.netlist)
    base_ports, base_instances = read_netlist(args.base)

    def direction(master, pin):
        key = (master, pin)
        if key not in directions:
            fail(f"no direction for {master}/{pin} in the LEF files")
        return directions[key]

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if direction(master, pin) == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    registers = {name for name, (master, _) in instances.items() if SEQUENTIAL.match(master)}
    base_registers = {name for name, (master, _) in base_instances.items() if SEQUENTIAL.match(master)}
    added = sorted(registers - base_registers)
    dropped = sorted(name for name in base_registers - registers if not name.startswith("scan_lockup_"))
    if dropped:
        fail(f"registers of the released design are gone: {' '.join(dropped[:5])}")

    patterns = []
    with open(args.registers) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            if line:
                patterns.append(line)
    changed = set()
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = {name for name in registers & base_registers if expression.match(name)}
        if not matched:
            fail(f"pattern {pattern} matches no register of both designs")
        changed |= matched
    endpoints = sorted(changed) + added

    # Nets of the released database that compute what a net of the new
    # netlist computes, by structure from the registers up: the new cones stop
    # there and reuse them. Buffers count as wires.
    base_signatures, base_drivers = signatures(base_ports, base_instances, directions)
    new_signatures, _ = signatures(ports, instances, directions)
    reusable = {}
    for net, signature in sorted(base_signatures.items()):
        if net not in base_drivers or not isinstance(signature, int):
            continue
        driver = base_instances[base_drivers[net][0]][0]
        if signature not in reusable or not BUFFER.match(driver):
            if signature not in reusable or BUFFER.match(base_instances[base_drivers[reusable[signature]][0]][0]):
                reusable[signature] = net

    # Fan-in cones, back to registers, macros, ports and reusable nets
    cone = set()
    leaves = {}
    stack = []
    for name in endpoints:
        master, pins = instances[name]
        if "D" not in pins:
            fail(f"register {name} has no D connection")
        stack.append(pins["D"])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        signature = new_signatures.get(net)
        if isinstance(signature, int) and signature in reusable:
            leaves[net] = ("base", reusable[signature], "")
            continue
        if net in drivers:
            name, pin = drivers[net]
            master, pins = instances[name]
            if SEQUENTIAL.match(master) or master.startswith("fake"):
                leaves[net] = ("pin", name, pin)
                continue
            cone.add(name)
            for input_pin, input_net in pins.items():
                if direction(master, input_pin) == "INPUT":
                    stack.append(input_net)
        elif port_of(net, ports) and ports[port_of(net, ports)] == "input":
            leaves[net] = ("port", net, "")
        else:
            fail(f"net {net} in a changed cone has no driver")

    internal = sorted(net for net in seen if net not in leaves)

    def new_net(net):
        return leaves[net] if net in leaves else ("net", args.prefix + net, "")

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.netlist}\n")
        out.write(f"# {len(changed)} changed registers, {len(added)} new, "
                  f"{len(cone)} cone cells, {len(internal)} cone nets, {len(leaves)} leaves\n")
        out.write("set eco_changed_registers {\n")
        for name in sorted(changed):
            out.write(f"  {{{name}}}\n")
        out.write("}\nset eco_new_registers {\n")
        for name in added:
            out.write(f"  {{{{{name}}} {instances[name][0]}}}\n")
        out.write("}\nset eco_nets {\n")
        for net in internal:
            out.write(f"  {{{args.prefix + net}}}\n")
        out.write("}\nset eco_cells {\n")
        for name in sorted(cone):
            out.write(f"  {{{{{args.prefix + name}}} {instances[name][0]}}}\n")
        out.write("}\n# instance pin kind object object_pin\nset eco_connections {\n")
        for name in sorted(cone):
            master, pins = instances[name]
            for pin, net in sorted(pins.items()):
                kind, target, target_pin = new_net(net)
                out.write(f"  {{{{{args.prefix + name}}} {pin} {kind} {{{target}}} {{{target_pin}}}}}\n")
        for name in endpoints:
            kind, target, target_pin = new_net(instances[name][1]["D"])
            out.write(f"  {{{{{name}}} D {kind} {{{target}}} {{{target_pin}}}}}\n")
        out.write("}\n")

    reused = sum(1 for kind, _, _ in leaves.values() if kind == "base")
    print(f"eco_cones: {len(changed)} changed registers, {len(added)} new registers, "
          f"{len(cone)} cone cells, {len(internal)} nets, {len(leaves)} leaves, "
          f"{reused} of them nets of the released database")


if __name__ == "__main__":
    main()
