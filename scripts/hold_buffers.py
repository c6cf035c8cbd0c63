#!/usr/bin/env python3
"""Hold-repair buffers of a final netlist, classed by the endpoints they serve."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|DLH|ICG)")
MACRO = re.compile(r"^fake(ram|regfile)")
REPEATER = re.compile(r"^(BUF|HB)")
CLOCK_PORTS = {"clk_core", "clk_tx", "clk_cfg", "scan_clk"}

CLASSES = [
    ("macro", "macro data, address and enable pins"),
    ("scan", "scan-in pins on shift paths"),
    ("port", "input ports to their port registers"),
    ("crossing", "crossings between clock domains"),
    ("functional", "register to register, one domain"),
    ("other", "other endpoints"),
]


def parse_netlist(path):
    """Instances as {name: (master, {pin: net})} and the module's input ports."""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    inputs = set()
    for kind, rng, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        if kind != "input":
            continue
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for master, name, pins in statement.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        nets = {}
        for pin, net in connection.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if bit:
                        nets[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                nets[pin] = net.lstrip("\\")
        instances[name] = (master, nets)
    if not instances:
        raise SystemExit(f"{path}: no instances read")
    return instances, inputs


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist (Verilog)")
    parser.add_argument("--prefix", default="hold",
                        help="name prefix of the hold-repair buffers; PREFIX_ingressN names an ingress hold cell")
    parser.add_argument("--out", required=True, help="TSV, one row per buffer")
    parser.add_argument("--summary", required=True, help="TSV, one row per class")
    parser.add_argument("--cone-depth", type=int, default=40, help="cells walked back from an endpoint")
    args = parser.parse_args()

    instances, inputs = parse_netlist(args.netlist)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, nets) in instances.items():
        for pin, net in nets.items():
            if is_output(pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    holds = sorted(name for name, (master, _) in instances.items()
                   if re.fullmatch(re.escape(args.prefix) + r"(_ingress)?\d+", name))
    masters = collections.Counter(instances[name][0] for name in holds)
    strays = [name for name in holds if not REPEATER.match(instances[name][0])]
    if not holds:
        raise SystemExit(f"no instance named {args.prefix}N in {args.netlist}")
    if strays:
        raise SystemExit(f"{len(strays)} instances named {args.prefix}N are not buffers, such as {strays[0]}")
    hold_set = set(holds)

    # Clock domain of a register: the tree its clock pin hangs on
    def domain(name):
        master, nets = instances[name]
        net = nets.get("CLK") or nets.get("clk") or ""
        seen = 0
        while net in driver and seen < 64:
            cell, _ = driver[net]
            if "u_occ_core" in net or "u_occ_core" in cell:
                return "core"
            if "u_occ_tx" in net or "u_occ_tx" in cell:
                return "tx"
            if "cfg_clock_mux" in net or "cfg_clock_mux" in cell:
                return "cfg"
            cell_nets = instances[cell][1]
            net = cell_nets.get("A") or cell_nets.get("CLK") or ""
            seen += 1
        if net in CLOCK_PORTS:
            return {"clk_core": "core", "clk_tx": "tx", "clk_cfg": "cfg"}.get(net, "scan")
        return "tie" if net.startswith("spare_") else "unknown"

    def is_register(cell):
        master = instances[cell][0]
        return bool(REGISTER.match(master) or MACRO.match(master))

    # Timing endpoints behind a buffer: register and macro pins, and output
    # ports, through every combinational cell after it
    def endpoints(name):
        found, ports = [], set()
        frontier, seen = [instances[name][1]["Y"]], set()
        for _ in range(args.cone_depth):
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                if net not in loads:
                    ports.add(net)
                for cell, pin in loads.get(net, []):
                    if is_register(cell):
                        found.append((cell, pin))
                    else:
                        following.extend(value for key, value in instances[cell][1].items() if is_output(key))
            frontier = following
            if not frontier:
                break
        return found, ports

    # Registers and input ports in the fan-in of a net, through every
    # combinational cell before it
    def fanin(net):
        registers, ports = set(), set()
        frontier, seen = [net], set()
        for _ in range(args.cone_depth):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                if current in inputs:
                    ports.add(current)
                    continue
                if current not in driver:
                    continue
                cell, _ = driver[current]
                if is_register(cell):
                    registers.add(cell)
                    continue
                following.extend(value for pin, value in instances[cell][1].items() if not is_output(pin))
            frontier = following
            if not frontier:
                break
        return registers, ports

    def classify(name):
        ends, out_ports = endpoints(name)
        registers, ports = fanin(instances[name][1]["A"])
        data_ports = ports - CLOCK_PORTS - {"scan_en", "scan_mode"}
        captures = {domain(cell) for cell, pin in ends if REGISTER.match(instances[cell][0])}
        launches = {domain(cell) for cell in registers if REGISTER.match(instances[cell][0])}
        if any(MACRO.match(instances[cell][0]) for cell, _ in ends):
            kind = "macro"
        elif any(pin == "SI" for _, pin in ends):
            kind = "scan"
        elif data_ports:
            kind = "port"
        elif (launches | captures) - {"tie"} and len((launches | captures) - {"tie"}) > 1:
            kind = "crossing"
        elif ends and registers:
            kind = "functional"
        else:
            kind = "other"
        return kind, ends, out_ports, registers, data_ports

    rows = []
    summary = collections.Counter()
    for name in holds:
        kind, ends, out_ports, registers, data_ports = classify(name)
        summary[kind] += 1
        first = f"{ends[0][0]}/{ends[0][1]}" if ends else " ".join(sorted(out_ports)[:1]) or "none"
        source = sorted(data_ports)[0] if data_ports else (sorted(registers)[0] if registers else "none")
        rows.append((name, instances[name][0], kind, str(len(ends)), str(len(registers)), source, first))

    with open(args.out, "w") as table:
        table.write(f"# generated by scripts/hold_buffers.py from {args.netlist}\n")
        table.write("buffer\tcell\tclass\tendpoints\tlaunch_registers\tfirst_source\tfirst_endpoint\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    with open(args.summary, "w") as table:
        table.write(f"# generated by scripts/hold_buffers.py from {args.netlist}\n")
        table.write("class\tbuffers\tdescription\n")
        for key, description in CLASSES:
            table.write(f"{key}\t{summary[key]}\t{description}\n")
        table.write(f"total\t{len(holds)}\t{', '.join(f'{m} {c}' for m, c in sorted(masters.items()))}\n")
    print(f"hold buffers: {len(holds)}")
    for key, description in CLASSES:
        print(f"  {key:<11} {summary[key]:>5}  {description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
