#!/usr/bin/env python3
"""Causes of the hold-repair buffers of a final layout, per class of endpoint."""
import argparse
import collections
import math
import re
import statistics
import sys

from hold_buffers import MACRO, OUTPUT_PINS, REGISTER, parse_netlist

CLASS_ORDER = ["macro", "scan", "port", "crossing", "functional", "other"]
TREE_CLOCKS = {"clk_core": "core", "clk_tx": "tx", "clk_cfg": "cfg"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def read_tsv(path, key=None):
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    header = lines[0].split("\t")
    for line in lines[1:]:
        if line:
            rows.append(dict(zip(header, line.split("\t"))))
    if key is None:
        return rows
    return {row[key]: row for row in rows}


def number(text):
    return float(text) if text not in ("", "none", "-") else None


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-", "-", "-"
    return (f"{min(values):.1f}", f"{statistics.median(values):.1f}", f"{max(values):.1f}")


def mean(values):
    values = [value for value in values if value is not None]
    return statistics.fmean(values) if values else float("nan")


def is_output(master, pin):
    base = pin.split("[")[0]
    return base in OUTPUT_PINS or bool(MACRO.match(master) and base.endswith("_out"))


def hold_names(path):
    pattern = re.compile(r"^\s*\S+\s+\\?(hold(?:_ingress)?\d+)\s*\(", re.M)
    return set(pattern.findall(open(path).read()))


class Design:
    def __init__(self, netlist):
        self.instances, self.inputs = parse_netlist(netlist)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, nets) in self.instances.items():
            for pin, net in nets.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    # Leaf cell and clock gate above a clock pin. The controllers' own gates
    # sit at the roots of the trees and count as no gate.
    def clock_place(self, name, pin):
        net = self.instances[name][1].get(pin, "")
        leaf, gate = None, None
        for _ in range(64):
            if net not in self.driver:
                break
            cell, _ = self.driver[net]
            master = self.master(cell)
            if master.startswith("ICG"):
                if not cell.startswith("u_occ_"):
                    gate = cell
                break
            if not PASS_THROUGH.match(master):
                break
            leaf = leaf or cell
            net = self.instances[cell][1].get("A", "")
        return leaf or "-", gate or "-"

    # Hold buffers in the chain of buffers and inverters ahead of a pin
    def buffers_ahead(self, name, pin):
        found = []
        net = self.instances[name][1].get(pin, "")
        for _ in range(256):
            if net not in self.driver:
                break
            cell, _ = self.driver[net]
            if not PASS_THROUGH.match(self.master(cell)):
                break
            if re.fullmatch(r"hold(?:_ingress)?\d+", cell):
                found.append(cell)
            net = self.instances[cell][1].get("A", "")
        return found

    # Registers in the fan-in of a pin, through combinational cells
    def fanin_registers(self, name, pin, depth=40):
        registers = set()
        frontier, seen = [self.instances[name][1].get(pin, "")], set()
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in seen or net not in self.driver:
                    continue
                seen.add(net)
                cell, _ = self.driver[net]
                master = self.master(cell)
                if REGISTER.match(master) or MACRO.match(master):
                    registers.add(cell)
                    continue
                following.extend(value for key, value in self.instances[cell][1].items()
                                 if not is_output(master, key))
            frontier = following
        return registers

    # Timing endpoints in the fan-out of a buffer: register, latch and macro
    # pins, and output ports
    def fanout_endpoints(self, name, depth=40):
        ends = []
        frontier, seen = [self.instances[name][1]["Y"]], set()
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                if not self.loads.get(net):
                    ends.append(net)
                for cell, pin in self.loads.get(net, []):
                    master = self.master(cell)
                    if REGISTER.match(master) or MACRO.match(master):
                        ends.append(f"{cell}/{pin}")
                    else:
                        following.extend(value for key, value in self.instances[cell][1].items()
                                         if is_output(master, key))
            frontier = following
        return ends


def decompose(row, references):
    """Terms of one hold check in ps. The data must take skew + crpr + library
    hold + uncertainty. Skew (capture late less launch early) splits into the
    gap between the two early arrivals and the capture pin's late less early
    arrival; with crpr, which gives back the common part of the tree, the
    latter is ocv."""
    capture = number(row["capture_ps"])
    capture_early = number(row["capture_early_ps"])
    crpr = number(row["crpr_ps"])
    library = number(row["library_hold_ps"])
    uncertainty = number(row["uncertainty_ps"])
    arrival = number(row["arrival_ps"])
    buffers = number(row["buffer_delay_ps"])
    start_arrival = number(row["start_arrival_ps"])
    if row["start_kind"] == "port":
        reference = references.get(row["start_clock"])
        launch = number(reference["early_ps"]) if reference else None
    else:
        launch = number(row["launch_ps"])
    if launch is None or capture is None:
        return None
    skew = capture - launch
    gap = capture_early - launch if capture_early is not None else None
    need = skew + crpr + uncertainty + library
    path = arrival - launch - buffers
    return {
        "launch": launch, "capture": capture, "capture_early": capture_early, "skew": skew, "gap": gap,
        "ocv": skew - gap + crpr if gap is not None else None, "crpr": crpr, "library": library,
        "uncertainty": uncertainty, "first_stage": start_arrival - launch, "path": path,
        "buffer_delay": buffers, "need": need, "deficit": need - path, "slack": number(row["slack_ps"]),
    }


def tree_of(clocks):
    trees = {TREE_CLOCKS[clock] for clock in clocks if clock in TREE_CLOCKS}
    if len(trees) == 1:
        return trees.pop()
    return "scan" if clocks == {"scan_clk"} else "+".join(sorted(trees)) or "none"


def fmt(value, digits=1):
    if value is None or (isinstance(value, float) and math.isnan(value)):
        return "-"
    return f"{value:.{digits}f}"


def write_tsv(path, header, rows, source):
    with open(path, "w") as table:
        table.write(f"# generated by scripts/hold_causes.py from {source}\n")
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(str(cell) for cell in row) + "\n")


def load_set(folder, label, corner):
    endpoints = read_tsv(f"{folder}/hold_endpoints_{label}_{corner}.tsv", key="endpoint")
    references = read_tsv(f"{folder}/port_references_{label}_{corner}.tsv", key="clock")
    return endpoints, {name: decompose(row, references) for name, row in endpoints.items()}


def median_p90(values):
    values = sorted(value for value in values if value is not None)
    if not values:
        return "-/-"
    return f"{statistics.median(values):.1f}/{values[int(0.9 * (len(values) - 1))]:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist (Verilog)")
    parser.add_argument("--classes", required=True, help="per-buffer TSV of scripts/hold_buffers.py")
    parser.add_argument("--timing", required=True, help="folder of flow/hold_causes.tcl's tables")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"],
                        help="modes whose tables stand beside the flow's")
    parser.add_argument("--chains", required=True, help="scan chain order of the layout")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=NETLIST",
                        help="netlist of a repair stage, in flow order")
    parser.add_argument("--stage-timing", metavar="NAME=FOLDER=MARGIN",
                        help="the flow's tables of a repair stage's own database, on its own estimates, and the "
                             "margin that its repair aimed at")
    parser.add_argument("--margin", type=float, default=3.0, help="hold margin of the last repair, ps")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    design = Design(args.netlist)
    holds = sorted((name for name in design.instances if re.fullmatch(r"hold(?:_ingress)?\d+", name)),
                   key=lambda name: (name.startswith("hold_"), int(re.sub(r"\D", "", name))))
    if not holds:
        raise SystemExit(f"no hold buffers in {args.netlist}")
    classes = read_tsv(args.classes, key="buffer")
    endpoints, terms = load_set(args.timing, "flow", args.corner)
    modes = {mode: load_set(args.timing, mode, args.corner) for mode in args.modes}
    sink_clocks = collections.defaultdict(dict)
    for row in read_tsv(f"{args.timing}/clock_arrivals_flow_{args.corner}.tsv"):
        sink_clocks[row["pin"]][row["clock"]] = float(row["early_ps"])

    # Stage that added each buffer
    stage_of = {}
    for item in args.stage:
        stage, path = item.split("=", 1)
        for name in hold_names(path):
            stage_of.setdefault(name, stage)
    stages = [item.split("=", 1)[0] for item in args.stage]

    # Attribution: the endpoints on whose worst hold path a buffer lies, else
    # the timed endpoints in its fan-out
    on_path = collections.defaultdict(list)
    for name, row in endpoints.items():
        if row["hold_buffers"] != "-":
            for buffer in row["hold_buffers"].split(","):
                on_path[buffer].append(name)
    attributed = {}
    failures = []
    for buffer in holds:
        if buffer not in classes:
            failures.append(f"{buffer}: not in {args.classes}")
            continue
        served = on_path.get(buffer) or [end for end in design.fanout_endpoints(buffer) if end in endpoints]
        if not served:
            failures.append(f"{buffer} ({classes[buffer]['class']}): no timed hold endpoint behind it")
            continue
        if not all(terms[end] for end in served):
            failures.append(f"{buffer}: no clock arrivals for the check at {served[0]}")
            continue
        if args.stage and buffer not in stage_of:
            failures.append(f"{buffer}: in none of the stage netlists")
            continue
        attributed[buffer] = served
    if failures:
        for line in failures[:10]:
            print(line, file=sys.stderr)
        raise SystemExit(f"{len(failures)} of {len(holds)} hold buffers could not be attributed")
    by_class = collections.defaultdict(list)
    for buffer in holds:
        by_class[classes[buffer]["class"]].append(buffer)

    # Deficit of an endpoint in the modes that sign-off times: the largest,
    # or None where no mode checks it
    def mode_deficit(end):
        values = [mode_terms[end]["deficit"] for _, mode_terms in modes.values()
                  if end in mode_terms and mode_terms[end]]
        return max(values) if values else None

    # A buffer is needed where an endpoint that it serves fails some mode
    # without the hold buffers; flow-only where only the flow's constraints
    # fail; margin where nothing fails and the buffer buys slack alone
    def need_of(buffer):
        served = attributed[buffer]
        if any((mode_deficit(end) or -1.0) > 0 for end in served):
            return "mode"
        if any(terms[end] and terms[end]["deficit"] > 0 for end in served):
            return "flow"
        return "margin"

    need = {buffer: need_of(buffer) for buffer in holds}

    # Buffers still needed if the repair aimed at a given margin over the
    # modes' worst deficit: at each endpoint the ones nearest to it, as many
    # as cover the deficit at the path's own delay per buffer
    def needed_at(margin, table=endpoints, deficit_of=mode_deficit):
        kept = set()
        for end, row in table.items():
            deficit = deficit_of(end)
            if row["hold_buffers"] == "-" or deficit is None or deficit + margin <= 0:
                continue
            path = row["hold_buffers"].split(",")
            each = number(row["buffer_delay_ps"]) / len(path)
            kept.update(path[-min(len(path), math.ceil((deficit + margin) / each)):])
        return kept

    stage_margin = float(args.stage_timing.split("=")[2]) if args.stage_timing else args.margin
    margins = sorted({0.0, args.margin, stage_margin})
    kept_at = {margin: needed_at(margin) for margin in margins}

    # Delay that one hold buffer brings on the worst paths
    delays = []
    for row in endpoints.values():
        if row["hold_buffers"] != "-":
            delays.append(number(row["buffer_delay_ps"]) / len(row["hold_buffers"].split(",")))
    buffer_ps = mean(delays)

    # Buffers
    buffer_rows = []
    for buffer in holds:
        served = attributed[buffer]
        worst = min(served, key=lambda end: number(endpoints[end]["slack_ps"]))
        row, term = endpoints[worst], terms[worst]
        buffer_rows.append([buffer, design.master(buffer), classes[buffer]["class"], stage_of.get(buffer, "-"),
                            need[buffer], len(served), worst, row["startpoint"], row["end_clock"],
                            fmt(term and term["gap"]), fmt(term and term["ocv"]), fmt(term and term["library"]),
                            fmt(term and term["path"]), fmt(term and term["deficit"]), fmt(mode_deficit(worst)),
                            row["slack_ps"]])
    write_tsv(f"{args.out_dir}/hold_causes_buffers.tsv",
              ["buffer", "cell", "class", "stage", "needed_by", "endpoints", "worst_endpoint", "startpoint", "clock",
               "gap_ps", "ocv_ps", "library_hold_ps", "path_ps", "deficit_ps", "mode_deficit_ps", "slack_ps"],
              buffer_rows, args.netlist)

    summary = [f"Hold buffers of {args.netlist} at {args.corner}: {len(holds)}, {buffer_ps:.1f} ps each on "
               "average on the worst paths", ""]
    summary.append(f"{'class':<11} {'buffers':>7} " + " ".join(f"{stage:>11}" for stage in stages) +
                   f" {'mode':>5} {'flow':>5} {'margin':>6}" + "".join(f" {f'at{m:.0f}':>5}" for m in margins) +
                   f" {'ends':>5} {'gap':>5} {'ocv':>6} {'lib':>5} {'unc':>4} {'need':>5} {'path':>5} {'deficit':>7}")
    for kind in CLASS_ORDER:
        members = by_class.get(kind, [])
        ends = sorted({end for buffer in members for end in attributed[buffer]})
        values = [terms[end] for end in ends if terms[end]]
        stage_counts = collections.Counter(stage_of.get(buffer, "-") for buffer in members)
        need_counts = collections.Counter(need[buffer] for buffer in members)
        summary.append(
            f"{kind:<11} {len(members):>7} " + " ".join(f"{stage_counts[stage]:>11}" for stage in stages) +
            f" {need_counts['mode']:>5} {need_counts['flow']:>5} {need_counts['margin']:>6}"
            + "".join(f" {len(kept_at[m] & set(members)):>5}" for m in margins) + f" {len(ends):>5}"
            + "".join(f" {fmt(mean([v[key] for v in values])):>{width}}" for key, width in
                      (("gap", 5), ("ocv", 6), ("library", 5), ("uncertainty", 4), ("need", 5), ("path", 5),
                       ("deficit", 7))))
    summary.append(f"{'total':<11} {len(holds):>7} " + " ".join(
        f"{sum(1 for b in holds if stage_of.get(b) == stage):>11}" for stage in stages) +
        "".join(f" {sum(1 for b in holds if need[b] == key):>{width}}" for key, width in
                (("mode", 5), ("flow", 5), ("margin", 6))) + "".join(f" {len(kept_at[m]):>5}" for m in margins))
    summary.append("")
    summary.append(f"{'stage':<11} {'buffers':>7} {'mode':>5} {'margin':>6} {'mode deficit med/p90':>21}")
    for stage in stages:
        members = [b for b in holds if stage_of.get(b) == stage]
        deficits = [max((d for d in map(mode_deficit, attributed[b]) if d is not None), default=None)
                    for b in members]
        summary.append(f"{stage:<11} {len(members):>7} {sum(1 for b in members if need[b] == 'mode'):>5}"
                       f" {sum(1 for b in members if need[b] == 'margin'):>6} {median_p90(deficits):>21}")
    summary.append("Columns mode, flow and margin: buffers by what an endpoint they serve fails without the hold "
                   "buffers. atN: buffers that cover the modes' worst")
    summary.append("deficit plus N ps, counted at each endpoint from the endpoint back at the path's delay per "
                   "buffer (an estimate).")

    # What the repair of one stage saw on its own estimates, against the
    # final layout, for the buffers that it added
    if args.stage_timing:
        stage, folder, _ = args.stage_timing.split("=")
        margin = stage_margin
        stage_ends, stage_terms = load_set(folder, "flow", args.corner)
        stage_path = collections.defaultdict(list)
        for name, row in stage_ends.items():
            if row["hold_buffers"] != "-":
                for buffer in row["hold_buffers"].split(","):
                    stage_path[buffer].append(name)
        asked = needed_at(margin, stage_ends, lambda end: stage_terms[end] and stage_terms[end]["deficit"])
        final_flow = needed_at(margin, endpoints, lambda end: terms[end] and terms[end]["deficit"])
        summary += ["", f"Buffers added at {stage}: the worst flow deficit of their endpoints on {stage}'s database "
                    f"and estimates, against the final layout's, and the buffers that each asks for at the {stage} "
                    f"margin of {margin:.0f} ps"]
        summary.append(f"{'class':<11} {'added':>6} {'deficit ' + stage:>16} {'deficit final':>14}"
                       f" {'asked ' + stage:>12} {'asked final':>12}")
        for kind in CLASS_ORDER:
            members = [b for b in by_class.get(kind, []) if stage_of.get(b) == stage]
            if not members:
                continue
            before = [max((stage_terms[end]["deficit"] for end in stage_path[b] if stage_terms.get(end)),
                          default=None) for b in members]
            after = [max((terms[end]["deficit"] for end in attributed[b] if terms.get(end)), default=None)
                     for b in members]
            summary.append(f"{kind:<11} {len(members):>6} {median_p90(before):>16} {median_p90(after):>14}"
                           f" {len(asked & set(members)):>12} {len(final_flow & set(members)):>12}")
        summary.append("Deficits as median/p90 over the buffers, each at the worst endpoint that it serves.")

    # Macros
    macro_rows = []
    macros = sorted({name for name in design.instances if MACRO.match(design.master(name))})
    for macro in macros:
        pins = [end for end in endpoints if end.startswith(macro + "/")]
        values = [terms[end] for end in pins if terms[end]]
        buffered = [end for end in pins if endpoints[end]["hold_buffers"] != "-"]
        buffers = [buffer for buffer in by_class.get("macro", [])
                   if any(end.startswith(macro + "/") for end in attributed[buffer])]
        drivers = set()
        for pin in design.instances[macro][1]:
            if pin in ("clk", "rclk", "wclk") or pin.startswith(("rd_out", "rdata_out")):
                continue
            drivers |= design.fanin_registers(macro, pin)
        clock_pins = [f"{macro}/{pin}" for pin in ("clk", "rclk", "wclk") if f"{macro}/{pin}" in sink_clocks]
        macro_early = statistics.fmean(sink_clocks[pin]["clk_core"] for pin in clock_pins)
        launches = []
        for register in drivers:
            for pin in ("CLK", "clk", "rclk", "wclk"):
                if "clk_core" in sink_clocks.get(f"{register}/{pin}", {}):
                    launches.append(sink_clocks[f"{register}/{pin}"]["clk_core"])
                    break
        low, middle, high = spread(launches)
        macro_rows.append([macro, design.master(macro), len(pins), len(buffered), len(buffers),
                           sum(1 for b in buffers if need[b] == "mode"), len(drivers), low, middle, high,
                           fmt(macro_early), fmt(macro_early - statistics.median(launches)) if launches else "-"]
                          + [fmt(mean([v[key] for v in values])) for key in
                             ("gap", "ocv", "library", "uncertainty", "path", "deficit")])
    write_tsv(f"{args.out_dir}/hold_causes_macro.tsv",
              ["macro", "master", "input_pins", "buffered_pins", "buffers", "buffers_needed", "launch_registers",
               "launch_min_ps", "launch_median_ps", "launch_max_ps", "macro_clock_ps", "macro_less_median_ps",
               "gap_ps", "ocv_ps", "library_hold_ps", "uncertainty_ps", "path_ps", "deficit_ps"],
              macro_rows, args.netlist)
    summary += ["", "Macro pins: early clk_core arrival at the macro's clock pins against the registers in the "
                "fan-in of its inputs, and the mean terms of the worst paths into its input pins (ps). A buffer that "
                "serves several macros counts at each."]
    summary.append(f"{'macro':<31} {'buf':>4} {'need':>4} {'pins':>4} {'launch min/med/max':>18} {'macro':>6}"
                   f" {'diff':>5} {'gap':>5} {'ocv':>6} {'lib':>5} {'unc':>4} {'path':>6} {'deficit':>7}")
    for row in macro_rows:
        summary.append(f"{row[0]:<31} {row[4]:>4} {row[5]:>4} {row[3]:>4} {row[7] + '/' + row[8] + '/' + row[9]:>18}"
                       f" {row[10]:>6} {row[11]:>5} {row[12]:>5} {row[13]:>6} {row[14]:>5} {row[15]:>4} {row[16]:>6}"
                       f" {row[17]:>7}")
    macro_ends = sorted({end for buffer in by_class.get("macro", []) for end in attributed[buffer]})
    values = [terms[end] for end in macro_ends if terms[end]]
    if values:
        total = mean([v["need"] for v in values])
        summary.append(
            f"Into the buffered macro pins the data must take {total:.1f} ps: {mean([v['gap'] for v in values]):.1f} "
            f"of clock gap (macro later than its launching register, early arrivals), "
            f"{mean([v['ocv'] for v in values]):.1f} of ocv (late less early arrival at the macro, less crpr), "
            f"{mean([v['library'] for v in values]):.1f} of the macros' own hold and "
            f"{mean([v['uncertainty'] for v in values]):.1f} of uncertainty; "
            f"the paths bring {mean([v['path'] for v in values]):.1f} without the buffers.")

    # Scan hops
    chains = collections.defaultdict(list)
    for line in open(args.chains):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, domain, flop = line.split()
        chains[int(chain)].append((int(position), domain, flop.replace("\\", "")))
    hop_rows = []
    for chain in sorted(chains):
        flops = sorted(chains[chain])
        for (_, domain_from, source), (position, domain_to, target) in zip(flops, flops[1:]):
            end = f"{target}/SI"
            if end not in endpoints or not terms[end]:
                raise SystemExit(f"scan hop into {end} has no hold check")
            row, term = endpoints[end], terms[end]
            leaf_from, gate_from = design.clock_place(source, "CLK")
            leaf_to, gate_to = design.clock_place(target, "CLK")
            buffers = design.buffers_ahead(target, "SI")
            if gate_from != "-" or gate_to != "-":
                relation = "same_gate" if gate_from == gate_to else "cross_gate"
            else:
                relation = "same_leaf" if leaf_from == leaf_to else "cross_leaf"
            hop_rows.append({
                "chain": chain, "position": position, "domain_from": domain_from, "domain_to": domain_to,
                "from": source, "to": target, "relation": relation, "gate_from": gate_from, "gate_to": gate_to,
                "leaf_from": leaf_from, "leaf_to": leaf_to, "hold_buffers": len(buffers),
                "buffer_classes": ",".join(sorted({classes[b]["class"] for b in buffers})) or "-",
                "launch": row["startpoint"].rsplit("/", 1)[0], "gap_ps": term["gap"], "ocv_ps": term["ocv"],
                "library_hold_ps": term["library"], "path_ps": term["path"], "deficit_ps": term["deficit"],
                "shift_deficit_ps": modes["shift"][1][end]["deficit"]
                if "shift" in modes and modes["shift"][1].get(end) else None,
                "slack_ps": row["slack_ps"]})
    hop_header = list(hop_rows[0].keys())
    write_tsv(f"{args.out_dir}/hold_causes_scan.tsv", hop_header,
              [[fmt(row[key]) if isinstance(row[key], float) or row[key] is None else row[key]
                for key in hop_header] for row in hop_rows], args.netlist)
    summary += ["", "Scan hops (consecutive flops of a chain, checked at the second one's SI), in ps: gap is the "
                "capture flop's early arrival less the launch flop's"]
    summary.append(f"{'relation':<11} {'hops':>5} {'buffered':>8} {'buffers':>7} {'gap med/p90':>12}"
                   f" {'ocv':>6} {'deficit':>7}   {'plain':>5} {'gap med/p90':>12} {'ocv':>6} {'deficit':>7}")
    for relation in ("same_gate", "cross_gate", "same_leaf", "cross_leaf"):
        rows = [row for row in hop_rows if row["relation"] == relation]
        buffered = [row for row in rows if row["hold_buffers"] > 0]
        plain = [row for row in rows if row["hold_buffers"] == 0]

        def medians(items):
            return (median_p90([row["gap_ps"] for row in items]),
                    spread([row["ocv_ps"] for row in items])[1], spread([row["deficit_ps"] for row in items])[1])

        summary.append(f"{relation:<11} {len(rows):>5} {len(buffered):>8} {sum(r['hold_buffers'] for r in buffered):>7}"
                       + " {:>12} {:>6} {:>7}   ".format(*medians(buffered)) + f"{len(plain):>5}"
                       + " {:>12} {:>6} {:>7}".format(*medians(plain)))
    hop_buffers = collections.Counter()
    for row in hop_rows:
        for buffer in design.buffers_ahead(row["to"], "SI"):
            hop_buffers[classes[buffer]["class"]] += 1
    summary.append("Hold buffers ahead of the SI pins by class: " +
                   ", ".join(f"{kind} {count}" for kind, count in hop_buffers.most_common()) +
                   f"; domain changes among the buffered hops: "
                   f"{sum(1 for r in hop_rows if r['hold_buffers'] and r['domain_from'] != r['domain_to'])}")

    # Re-stitching estimate: a chain that visits its gates' groups in falling
    # order of clock arrival has no positive gap at a crossing hop. What stays
    # is the rest of the deficit plus the repair margin, at the mean delay of
    # a buffer.
    crossing = [row for row in hop_rows if row["hold_buffers"] and row["relation"] in ("cross_gate", "cross_leaf")]
    crossing_buffers = sum(row["hold_buffers"] for row in crossing)
    estimates = []
    for margin in margins:
        now = stitched = 0
        for row in crossing:
            deficit = row["shift_deficit_ps"] if row["shift_deficit_ps"] is not None else row["deficit_ps"]
            now += min(row["hold_buffers"], max(0, math.ceil((deficit + margin) / buffer_ps)))
            deficit -= max(row["gap_ps"], 0.0)
            stitched += min(row["hold_buffers"], max(0, math.ceil((deficit + margin) / buffer_ps)))
        estimates.append(f"{now} as stitched and {stitched} re-stitched at {margin:.0f} ps")
    summary.append(f"The {len(crossing)} buffered crossing hops hold {crossing_buffers} buffers. Covering the shift "
                   f"deficit with {buffer_ps:.1f} ps buffers takes " + ", ".join(estimates) +
                   " of margin, where re-stitching leaves no crossing hop a positive gap (an estimate).")

    # Ports
    port_rows = []
    port_ends = sorted({end for buffer in by_class.get("port", []) for end in attributed[buffer]})
    for end in port_ends:
        row, term = endpoints[end], terms[end]
        members = [buffer for buffer in by_class["port"] if end in attributed[buffer]]
        port_rows.append([end, row["startpoint"], row["start_kind"], row["start_clock"], len(members),
                          sum(1 for b in members if need[b] == "mode")]
                         + [fmt(term and term[key]) for key in
                            ("launch", "first_stage", "capture_early", "capture", "gap", "ocv", "library", "path",
                             "deficit")] + [fmt(mode_deficit(end)), row["slack_ps"]])
    write_tsv(f"{args.out_dir}/hold_causes_port.tsv",
              ["endpoint", "startpoint", "start_kind", "clock", "buffers", "buffers_needed", "reference_ps",
               "port_stage_ps", "capture_early_ps", "capture_ps", "gap_ps", "ocv_ps", "library_hold_ps", "path_ps",
               "deficit_ps", "mode_deficit_ps", "slack_ps"], port_rows, args.netlist)
    summary += ["", "Input ports: input delay 0 at min on the reference register's early arrival, against the "
                "first registers (medians, ps)"]
    summary.append(f"{'ports':<12} {'clock':<9} {'ends':>4} {'buf':>4} {'need':>4} {'ref':>6} {'capture':>7}"
                   f" {'gap':>5} {'ocv':>6} {'lib':>4} {'path':>5} {'deficit':>7} {'in modes':>8}")
    groups = collections.defaultdict(list)
    for row in port_rows:
        group = re.sub(r"^tx\d_", "tx*_", re.sub(r"\[\d+\]$", "", row[1]))
        groups[(group, row[3])].append(row)
    for (group, clock), rows in sorted(groups.items(), key=lambda item: -sum(row[4] for row in item[1])):
        column = lambda index: spread([number(row[index]) for row in rows])[1]
        summary.append(f"{group:<12} {clock:<9} {len(rows):>4} {sum(row[4] for row in rows):>4}"
                       f" {sum(row[5] for row in rows):>4} {rows[0][6]:>6} {column(9):>7} {column(10):>5}"
                       f" {column(11):>6} {column(12):>4} {column(13):>5} {column(14):>7} {column(15):>8}")

    # Crossings and the rest
    other_rows = []
    for kind in ("crossing", "functional", "other"):
        for buffer in by_class.get(kind, []):
            for end in attributed[buffer]:
                row, term = endpoints[end], terms[end]
                start = row["startpoint"].rsplit("/", 1)[0]
                owner = end.rsplit("/", 1)[0]
                launch_tree = next((tree_of(set(sink_clocks[f"{start}/{pin}"])) for pin in ("CLK", "clk")
                                    if f"{start}/{pin}" in sink_clocks), row["start_kind"])
                capture_tree = next((tree_of(set(sink_clocks[f"{owner}/{pin}"])) for pin in ("CLK", "clk")
                                     if f"{owner}/{pin}" in sink_clocks), "port")
                checked = [mode for mode, (mode_ends, mode_terms) in modes.items() if mode_terms.get(end)]
                other_rows.append([kind, buffer, need[buffer], end, row["startpoint"], launch_tree, capture_tree,
                                   row["start_clock"], row["end_clock"], ",".join(checked) or "-"]
                                  + [fmt(term and term[key]) for key in ("gap", "ocv", "library", "path", "deficit")]
                                  + [fmt(mode_deficit(end)), row["slack_ps"]])
    write_tsv(f"{args.out_dir}/hold_causes_crossing.tsv",
              ["class", "buffer", "needed_by", "endpoint", "startpoint", "launch_tree", "capture_tree", "start_clock",
               "end_clock", "modes_checked", "gap_ps", "ocv_ps", "library_hold_ps", "path_ps", "deficit_ps",
               "mode_deficit_ps", "slack_ps"], other_rows, args.netlist)
    summary += ["", "Crossings and the rest: launch and capture tree, the clock of the flow's check, and the modes "
                "that check the endpoint (medians, ps)"]
    summary.append(f"{'class':<11} {'launch':<6} {'capture':<7} {'clock':<9} {'modes':<20} {'buf':>4} {'need':>4}"
                   f" {'ends':>4} {'gap':>5} {'deficit':>7} {'in modes':>8}")
    combos = collections.defaultdict(list)
    for row in other_rows:
        combos[(row[0], row[5], row[6], row[8], row[9])].append(row)
    for key, rows in sorted(combos.items(), key=lambda item: (CLASS_ORDER.index(item[0][0]), -len(item[1]))):
        summary.append(f"{key[0]:<11} {key[1]:<6} {key[2]:<7} {key[3]:<9} {key[4]:<20} {len({r[1] for r in rows}):>4}"
                       f" {len({r[1] for r in rows if r[2] == 'mode'}):>4} {len({r[3] for r in rows}):>4}"
                       f" {spread([number(r[10]) for r in rows])[1]:>5} {spread([number(r[14]) for r in rows])[1]:>7}"
                       f" {spread([number(r[15]) for r in rows])[1]:>8}")

    summary += ["", "All figures at the given corner on the layout's parasitics. skew = capture late - launch early "
                "= gap + ocv - crpr; need = gap + ocv + lib + unc;",
                "path is the data path without its hold buffers, deficit = need - path. A buffer counts under mode "
                "where an endpoint it serves has a positive deficit in a",
                "mode's own constraints, under flow where only the flow's constraints give one, and under margin "
                "where neither does."]
    with open(f"{args.out_dir}/hold_causes.txt", "w") as text:
        text.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
