#!/usr/bin/env python3
"""Power breakdown of a signed-off layout: by kind, by unit, and the clock network's share."""
import argparse
import collections
import gzip
import json
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|DLH)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake(ram|regfile)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
FIGURES = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline()
        while header.startswith("#"):
            header = table.readline()
        header = header.rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:6]))
            except (IndexError, ValueError):
                raise SystemExit(f"{path}:{number}: unreadable row")
    if not rows:
        raise SystemExit(f"{path}: no instances")
    return rows


def read_netlist(path):
    """{instance: (master, {pin: net})} of a flat netlist; buses are not needed here."""
    text = open(path).read()
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
    instances = {}
    for master, name, pins in statement.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\").strip()] = (master, {pin: net.lstrip("\\") for pin, net in connection.findall(pins) if net})
    if not instances:
        raise SystemExit(f"{path}: no instances read")
    return instances


def unit_of(name):
    """Top-level unit of a named instance, with generate indices left out."""
    parts = [part for part in name.split(".") if part.startswith("u_")]
    if "." in name and parts:
        return parts[0]
    return None


def kind_of(name, cell):
    if name.startswith("spare_"):
        return "spares"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffers"
    return None


def clock_pin_capacitance(paths):
    """CLK pin capacitance (fF) of each register cell, and the supply (V), from Liberty."""
    capacitance, voltage = {}, None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = None
            pin = None
            for line in library:
                found = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
                if found:
                    voltage = float(found.group(1))
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*capacitance\s*:\s*([\d.]+)", line)
                if found and cell and pin == "CLK" and REGISTER.match(cell):
                    capacitance.setdefault(cell, float(found.group(1)))
    if not capacitance or voltage is None:
        raise SystemExit("no register clock pin capacitance or supply read from the Liberty files")
    return capacitance, voltage


def clock_densities(path):
    """Transitions per second of every register's clock pin in the workload activity."""
    densities = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.(CLK)\)" \{(\S+) (\S+)\}$')
    with open(path) as activity:
        for line in activity:
            found = pattern.match(line)
            if found:
                densities[found.group(1).replace("\\", "")] = float(found.group(3))
    if not densities:
        raise SystemExit(f"{path}: no clock pin activity")
    return densities


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--instances", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="final netlist, for the fan-out of unnamed cells")
    parser.add_argument("--clock-run", required=True, help="folder of the clock-only power run")
    parser.add_argument("--activity", required=True, help="workload activity of the sign-off power run")
    parser.add_argument("--liberty", nargs="+", required=True, help="sequential Liberty files of the corner")
    parser.add_argument("--tolerance-pct", type=float, default=0.1,
                        help="largest difference between the two runs' annotated totals")
    parser.add_argument("--out", required=True, help="TSV of every figure")
    parser.add_argument("--text", required=True, help="readable tables")
    args = parser.parse_args()

    report = json.load(open(args.report))
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise SystemExit(f"{args.report}: no figure {', '.join(missing)}")
    signoff = read_instances(args.instances)
    annotated = read_instances(f"{args.clock_run}/instances_annotated.tsv")
    clocks = read_instances(f"{args.clock_run}/instances_clocks.tsv")
    clock_pins = {line.strip() for line in open(f"{args.clock_run}/clock_pins.txt")
                  if line.strip() and not line.startswith("#")}
    netlist = read_netlist(args.netlist)

    # The runs must describe the same instances and, with every pin annotated, the same power
    if set(signoff) != set(clocks) or set(signoff) != set(annotated):
        raise SystemExit("the sign-off run and the clock-only run list different instances")
    standard_cells = [name for name, row in signoff.items() if not MACRO.match(row[0])]
    cell_total = sum(signoff[name][4] for name in standard_cells)
    figure_cells = figures["power_mw"] - figures["macro_power_mw"]
    if abs(cell_total - figure_cells) > 1e-3 * figure_cells:
        raise SystemExit(f"standard cells add up to {cell_total:.4f} mW, the report gives {figure_cells:.4f} mW")
    signoff_total = sum(row[4] for row in signoff.values())
    annotated_total = sum(row[4] for row in annotated.values())
    difference = 100.0 * abs(annotated_total - signoff_total) / signoff_total
    if difference > args.tolerance_pct:
        raise SystemExit(f"annotated rerun gives {annotated_total:.4f} mW against sign-off's {signoff_total:.4f} mW")

    # Clock network cells: those that drive a clock net
    drivers = set()
    for name, (master, pins) in netlist.items():
        for pin in ("Y", "GCLK"):
            if pin in pins and f"{name}.{pin}" in clock_pins:
                drivers.add(name)

    # Unit of each instance; unnamed logic takes the unit of the first
    # register its output reaches
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                loads[net].append(name)

    def reached_unit(name):
        frontier, seen = [name], set()
        for _ in range(24):
            following = []
            for current in frontier:
                for pin in ("Y", "QN", "Q", "CON", "SN"):
                    net = netlist.get(current, (None, {}))[1].get(pin)
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        unit = unit_of(load)
                        if unit and (REGISTER.match(netlist[load][0]) or MACRO.match(netlist[load][0])):
                            return unit
                        following.append(load)
            frontier = following
            if not frontier:
                break
        return None

    units = collections.defaultdict(lambda: [0, 0.0])
    attributed = 0
    for name in standard_cells:
        cell, internal, switching, leakage, total = signoff[name]
        if name in drivers:
            group = "clock tree"
        else:
            group = kind_of(name, cell) or unit_of(name)
            if group is None:
                group = reached_unit(name)
                if group:
                    attributed += 1
                    group += " (logic by fan-out)"
                else:
                    group = "fill, taps and logic reaching no named register"
        units[group][0] += 1
        units[group][1] += total

    # Clock network with only the clocks toggling
    capacitance, voltage = clock_pin_capacitance(args.liberty)
    densities = clock_densities(args.activity)
    network = collections.Counter()
    counts = collections.Counter()
    pin_switching = 0.0
    for name, (cell, internal, switching, leakage, total) in clocks.items():
        if MACRO.match(cell):
            key = "macro clock pins"
        elif REGISTER.match(cell):
            key = "register clock pins"
            if cell in capacitance and name in densities:
                pin_switching += 0.5 * capacitance[cell] * 1e-15 * voltage ** 2 * densities[name] * 1e3
        elif name in drivers and GATE.match(cell):
            key = "clock gates"
        elif name in drivers and REPEATER.match(cell):
            key = "tree buffers and inverters"
        elif name in drivers:
            key = "clock muxes"
        else:
            key = "rest (leakage)"
        network[key] += internal + switching
        counts[key] += 1
    leak_cells = sum(clocks[name][3] for name in standard_cells)

    rows = []
    text = []

    def table(title, header, body):
        text.append(title)
        text.append("")
        widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
        for row in [header] + body:
            text.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
        text.append("")

    summary = [("total", figures["power_mw"]), ("macros", figures["macro_power_mw"]),
               ("standard cells", figure_cells), ("internal", figures["internal_power_mw"]),
               ("switching", figures["switching_power_mw"]), ("leakage", figures["leakage_power_mw"]),
               ("clock", figures["clock_power_mw"]), ("sequential", figures["sequential_power_mw"]),
               ("combinational", figures["combinational_power_mw"])]
    for item, value in summary:
        rows.append(("sign-off", item, "", f"{value:.4f}", f"{100.0 * value / figures['power_mw']:.1f}"))
    table("Sign-off figures (mW, share of the total)", ["figure", "mW", "%"],
          [(item, f"{value:.3f}", f"{100.0 * value / figures['power_mw']:.1f}") for item, value in summary])

    ordered = sorted(units.items(), key=lambda item: -item[1][1])
    for group, (count, value) in ordered:
        rows.append(("unit", group, str(count), f"{value:.4f}", f"{100.0 * value / cell_total:.1f}"))
    table("Standard-cell power by unit (mW, share of the standard cells)", ["unit", "cells", "mW", "%"],
          [(group, count, f"{value:.3f}", f"{100.0 * value / cell_total:.1f}") for group, (count, value) in ordered])

    clock_rows = [(key, counts[key], network[key]) for key in
                  ("tree buffers and inverters", "clock gates", "clock muxes", "register clock pins")]
    clock_cells = sum(value for _, _, value in clock_rows)
    for key, count, value in clock_rows:
        rows.append(("clocks only", key, str(count), f"{value:.4f}", f"{100.0 * value / cell_total:.1f}"))
    rows.append(("clocks only", "standard-cell leakage", "", f"{leak_cells:.4f}", f"{100.0 * leak_cells / cell_total:.1f}"))
    rows.append(("clocks only", "macro clock pins", str(counts["macro clock pins"]),
                 f"{network['macro clock pins']:.4f}", ""))
    rows.append(("estimate", "register clock pin capacitance (Liberty)", "", f"{pin_switching:.4f}",
                 f"{100.0 * pin_switching / cell_total:.1f}"))
    table("Clock network with only the clocks toggling (mW, share of the standard cells)",
          ["part", "cells", "mW", "%"],
          [(key, count, f"{value:.3f}", f"{100.0 * value / cell_total:.1f}") for key, count, value in clock_rows]
          + [("clock network, standard cells", "", f"{clock_cells:.3f}", f"{100.0 * clock_cells / cell_total:.1f}"),
             ("standard-cell leakage", "", f"{leak_cells:.3f}", f"{100.0 * leak_cells / cell_total:.1f}"),
             ("macro clock pins", counts["macro clock pins"], f"{network['macro clock pins']:.3f}", "")])
    text.append(f"The register clock pins' own capacitance takes {pin_switching:.3f} mW of the tree's switching "
                f"(Liberty estimate at {voltage} V), inside the tree figure above.")
    text.append(f"Annotated rerun {annotated_total:.4f} mW against sign-off {signoff_total:.4f} mW "
                f"({difference:.4f}%); {attributed} unnamed cells placed by fan-out.")

    with open(args.out, "w") as out:
        out.write("# generated by scripts/power_breakdown.py\n")
        out.write("section\titem\tcells\tpower_mw\tshare_pct\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    with open(args.text, "w") as out:
        out.write("Generated by scripts/power_breakdown.py\n\n" + "\n".join(text) + "\n")
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
