#!/usr/bin/env python3
"""Setup slack by path class, release 1.3 against the speed grade."""

import argparse
import csv
import re
import sys
from pathlib import Path

# The specification's bound, and the worst case it accepts today: two starved
# channels ahead and a full release queue
LATENCY_BOUND = 16
LATENCY_WORST_CASE = 16

ASYNC_INPUTS = re.compile(r"^(rst_\w+|scan_en|scan_in\[\d+\])$")
INGRESS_INPUTS = re.compile(r"^in_\w+(\[\d+\])?$")
FEEDBACK_OUTPUTS = re.compile(r"^in_(xoff|pause_\w+)(\[\d+\])?$")
CFG_PORTS = re.compile(r"^cfg_\w+(\[\d+\])?$")
TX_PORTS = re.compile(r"^tx\d_\w+(\[\d+\])?$")


def inside(name, *prefixes):
    return any(re.match(prefix, name) for prefix in prefixes)


# Classes in order; the first that matches a path takes it. Each has the
# change that a failing path of its own kind needs, and that change's cost
# in core cycles on the cell path.
CLASSES = [
    ("crossings", "placement of the crossing's ends", 0,
     lambda s, e, sc, ec: sc != ec and "none" not in (sc, ec)),
    ("asynchronous inputs", "placement of the synchronizers and the scan enable tree", 0,
     lambda s, e, sc, ec: bool(ASYNC_INPUTS.match(s))),
    ("register port", "placement", 0,
     lambda s, e, sc, ec: "clk_cfg" in (sc, ec) or bool(CFG_PORTS.match(s) or CFG_PORTS.match(e))
     or inside(e, r"u_cfg_port\.")),
    ("egress (clk_tx)", "placement", 0,
     lambda s, e, sc, ec: ec == "clk_tx" or bool(TX_PORTS.match(s) or TX_PORTS.match(e))),
    ("ingress inputs", "less hold padding on the port nets, port flops clocked late within the port skew limit", 0,
     lambda s, e, sc, ec: bool(INGRESS_INPUTS.match(s))),
    ("in_tready", "TREADY computed a cycle ahead (its reset gate registered, core reset a cycle later)", 0,
     lambda s, e, sc, ec: e == "in_tready"),
    ("ingress feedback outputs", "placement of the output flops at the west edge", 0,
     lambda s, e, sc, ec: bool(FEEDBACK_OUTPUTS.match(e))),
    ("scan lockup latches", "placement", 0,
     lambda s, e, sc, ec: inside(e, r"scan_lockup_")),
    ("write fan-out to the banks", "a second staging register (bank written a cycle later)", 0,
     lambda s, e, sc, ec: inside(e, r"u_ingress\.(cell_write_data_q|g_copy)")
     or (inside(e, r"g_bank\[\d+\]\.u_cell_bank\.u_macro/wd_in") and inside(s, r"u_ingress\."))),
    ("link and table memories", "a pipeline stage in the queue pipeline", 2,
     lambda s, e, sc, ec: inside(e, r"g_bank\[\d+\]\.u_(link|cell)_bank\.", r"g_table\[\d+\]\.", r"u_alloc\.")),
    ("table read-update-write loop", "a pipeline stage in the queue pipeline", 2,
     lambda s, e, sc, ec: inside(e, r"u_queue_pipe\.")),
    ("crossbar to the prefetch", "a register after the crossbar", 1,
     lambda s, e, sc, ec: inside(e, r"u_xbar\.") or (inside(e, r"g_channel\[\d+\]\.u_prefetch\.")
                                                    and inside(s, r"u_xbar\.", r"g_bank\[\d+\]\.u_cell_bank\."))),
    ("prefetch to the egress FIFOs", "FIFO room computed a cycle ahead", 0,
     lambda s, e, sc, ec: inside(e, r"g_channel\[\d+\]\.u_(prefetch|egress_fifo)\.")),
    ("schedulers", "a third scheduler stage", 1,
     lambda s, e, sc, ec: inside(e, r"g_sched\[\d+\]\.", r"u_arbiter\.")),
    ("migration", "a pipeline stage in the migration controller", 0,
     lambda s, e, sc, ec: inside(e, r"u_migrate\.")),
    ("register file", "a pipeline stage in the register file", 0,
     lambda s, e, sc, ec: inside(e, r"u_regs\.")),
    ("ingress control", "sizing", 0,
     lambda s, e, sc, ec: inside(e, r"u_ingress\.")),
    ("other", "sizing", 0,
     lambda s, e, sc, ec: True),
]
MODE_CLASSES = {"shift": "shift (all paths)", "capture": "capture (all paths)"}


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def classify(row):
    start = instance(row["startpoint"])
    end = row["endpoint"]
    for name, _fix, _cost, rule in CLASSES:
        if rule(start, end, row["start_clock"], row["end_clock"]):
            return name
    raise AssertionError("no class")


def read_table(path):
    if not path.is_file():
        sys.exit(f"grade_timing_table: {path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"grade_timing_table: {path} holds no paths")
    for row in rows:
        for key in ("slack_ps", "launch_ps", "cell_ps", "wire_ps"):
            row[key] = float(row[key])
    return rows


def summarize(rows, name_of):
    classes = {}
    for row in rows:
        name = name_of(row)
        entry = classes.setdefault(name, {"endpoints": 0, "failing": 0, "worst": None, "failing_set": set()})
        entry["endpoints"] += 1
        if row["slack_ps"] < 0:
            entry["failing"] += 1
            entry["failing_set"].add(row["endpoint"])
        if entry["worst"] is None or row["slack_ps"] < entry["worst"]["slack_ps"]:
            entry["worst"] = row
    return classes


def fix_for(name, worst, forecast, period):
    if worst["slack_ps"] >= 0 and forecast >= 0:
        return "none", 0
    if name in MODE_CLASSES.values():
        return "as the functional class of the same path", 0
    structural = {entry[0]: (entry[1], entry[2]) for entry in CLASSES}[name]
    if worst["slack_ps"] >= 0:
        return structural
    if worst["wire_ps"] > worst["cell_ps"]:
        return "placement", 0
    if -worst["slack_ps"] <= 0.03 * period and int(worst["logic_levels"]) <= 8:
        return "sizing", 0
    return structural


def slack_text(entry):
    return f"{entry['worst']['slack_ps']:.1f}" if entry else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="release 1.3's endpoint tables at placement")
    parser.add_argument("--base-final", type=Path, required=True,
                        help="release 1.3's endpoint tables on its final layout")
    parser.add_argument("--grade", type=Path, required=True, help="the grade's endpoint tables at placement")
    parser.add_argument("--base-period", type=float, required=True)
    parser.add_argument("--grade-period", type=float, required=True)
    parser.add_argument("--tsv", type=Path, required=True)
    parser.add_argument("--summary", type=Path, required=True)
    args = parser.parse_args()

    results = {}
    for label, folder in (("base", args.base), ("final", args.base_final), ("grade", args.grade)):
        classes = summarize(read_table(folder / "func.tsv"), classify)
        for mode, name in MODE_CLASSES.items():
            classes.update(summarize(read_table(folder / f"{mode}.tsv"), lambda row, name=name: name))
        results[label] = classes

    # The forecast adds what the class lost in release 1.3 from placement to
    # sign-off to the grade's slack at placement. A whole mode has none, since
    # its worst endpoint at placement can be a lockup latch that borrows.
    rows = []
    for name in [entry[0] for entry in CLASSES] + list(MODE_CLASSES.values()):
        base, final, grade = (results[label].get(name) for label in ("base", "final", "grade"))
        if not grade:
            continue
        worst = grade["worst"]
        loss = final["worst"]["slack_ps"] - base["worst"]["slack_ps"] if base and final else 0.0
        fix, cycles = fix_for(name, worst, worst["slack_ps"] + loss, args.grade_period)
        rows.append({
            "class": name,
            "endpoints": grade["endpoints"],
            "slack_1_3_ps": slack_text(base),
            "failing_1_3": base["failing"] if base else "",
            "levels_1_3": f"{base['worst']['logic_levels']}/{base['worst']['levels']}" if base else "",
            "final_1_3_ps": slack_text(final),
            "slack_grade_ps": slack_text(grade),
            "failing_grade": grade["failing"],
            "levels_grade": f"{worst['logic_levels']}/{worst['levels']}",
            "cell_grade_ps": f"{worst['cell_ps']:.1f}",
            "wire_grade_ps": f"{worst['wire_ps']:.1f}",
            "forecast_grade_ps": "" if name in MODE_CLASSES.values() else f"{worst['slack_ps'] + loss:.1f}",
            "worst_start_grade": worst["startpoint"],
            "worst_end_grade": worst["endpoint"],
            "fix": fix,
            "added_cycles": cycles,
            "worst_case_cycles": LATENCY_WORST_CASE + cycles,
        })

    with args.tsv.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    with args.summary.open("w") as handle:
        handle.write(f"Setup at SS: release 1.3 at {args.base_period:g} ps (placement, and its final layout on "
                     f"the sign-off parasitics), the grade at {args.grade_period:g} ps (placement).\n")
        handle.write("Levels are logic cells / all cells of the worst path. The forecast adds the class's "
                     "placement-to-final change in 1.3 to the grade's slack. Added cycles count against the "
                     f"latency bound of {LATENCY_BOUND} core cycles, whose worst accepted case is "
                     f"{LATENCY_WORST_CASE} today.\n\n")
        handle.write(f"{'class':30s} {'1.3 place':>9s} {'1.3 final':>9s} {'grade':>7s} {'fail':>5s} "
                     f"{'levels':>6s} {'forecast':>8s}  fix (added cycles)\n")
        for row in rows:
            handle.write(f"{row['class']:30s} {row['slack_1_3_ps']:>9s} {row['final_1_3_ps']:>9s} "
                         f"{row['slack_grade_ps']:>7s} {row['failing_grade']:>5d} {row['levels_grade']:>6s} "
                         f"{row['forecast_grade_ps']:>8s}  {row['fix']} (+{row['added_cycles']})\n")
        handle.write("\n")
        for row in rows:
            if row["failing_grade"]:
                handle.write(f"{row['class']}: {row['failing_grade']} endpoints fail, worst "
                             f"{row['slack_grade_ps']} ps from {row['worst_start_grade']} to "
                             f"{row['worst_end_grade']}, {float(row['cell_grade_ps']):.0f} ps in cells and "
                             f"{float(row['wire_grade_ps']):.0f} ps in wires.\n")
        at_risk = [row["class"] for row in rows if not row["failing_grade"] and row["forecast_grade_ps"]
                   and float(row["forecast_grade_ps"]) < 0]
        if at_risk:
            handle.write("Met at placement but below zero in the forecast: " + ", ".join(at_risk) + ".\n")
        capture = results["grade"].get(MODE_CLASSES["capture"])
        func_failing = set().union(*(entry["failing_set"] for key, entry in results["grade"].items()
                                     if key not in MODE_CLASSES.values()))
        if capture and capture["failing"]:
            same = len(capture["failing_set"] & func_failing)
            handle.write(f"Capture mode: {capture['failing']} endpoints fail, {same} of them also in "
                         f"functional mode.\n")
    print(args.summary.read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
