#!/usr/bin/env python3
"""Arrival at the port registers and skew of each fast clock domain, per mode and corner."""

import argparse
import csv
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")
DOMAINS = ("core", "tx")
LATENCY_CORNER = "SS"


def read_sinks(folder, mode, corner):
    path = Path(folder) / f"clock_sinks_{mode}_{corner}.tsv"
    if not path.exists():
        raise FileNotFoundError(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} lists no sinks")
    return rows


def summarize(rows):
    late = [float(row["late_rise_ps"]) for row in rows]
    early = [float(row["early_rise_ps"]) for row in rows]
    worst = max(rows, key=lambda row: float(row["late_rise_ps"]))
    first = min(rows, key=lambda row: float(row["late_rise_ps"]))
    macros = [float(row["late_rise_ps"]) for row in rows if row["kind"] == "macro"]
    ports = [float(row["late_rise_ps"]) for row in rows if row["port_register"] == "yes"]
    gated = [float(row["late_rise_ps"]) for row in rows if row["kind"] == "gated"]
    return {
        "sinks": len(rows),
        "macros": len(macros),
        "max": max(late),
        "min": min(late),
        "skew": max(late) - min(late),
        "early_min": min(early),
        "macro_max": max(macros) if macros else None,
        "macro_min": min(macros) if macros else None,
        "gated": len(gated),
        "gated_max": max(gated) if gated else None,
        "gated_min": min(gated) if gated else None,
        "slew": max(float(row["slew_ps"]) for row in rows),
        "latest": worst["sink"],
        "earliest": first["sink"],
        "port": rows[0]["port"],
        "port_registers": len(ports),
        "port_mean": sum(ports) / len(ports) if ports else None,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of clock_sinks_MODE_CORNER.tsv")
    parser.add_argument("--spine-ps", type=float, default=350.0,
                        help="the spine's arrival, which the port registers' mean must meet")
    parser.add_argument("--tolerance-ps", type=float, default=5.0,
                        help="how far the port registers' mean may lie from the spine")
    parser.add_argument("--skew-ps", type=float, default=80.0)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--out", help="summary file")
    args = parser.parse_args()

    lines = [f"{'domain':7}{'mode':9}{'corner':7}{'port':10}{'sinks':>6}{'macros':>7}{'ports':>6}"
             f"{'port_ps':>9}{'max_ps':>9}{'min_ps':>9}{'skew_ps':>9}{'early_ps':>9}{'slew_ps':>9}  result"]
    faults = []
    details = []
    for domain in DOMAINS:
        for mode in args.modes:
            for corner in args.corners:
                try:
                    rows = [row for row in read_sinks(args.folder, mode, corner) if row["domain"] == domain]
                except (OSError, ValueError, KeyError) as error:
                    faults.append(f"{domain} {mode} {corner}: {error}")
                    continue
                if not rows:
                    faults.append(f"{domain} {mode} {corner}: no sinks")
                    continue
                unreached = [row["sink"] for row in rows if row["late_rise_ps"] == "unreached"]
                if unreached:
                    faults.append(f"{domain} {mode} {corner}: {len(unreached)} sinks not reached, "
                                  f"first {unreached[0]}")
                    continue
                figures = summarize(rows)
                misses = []
                if figures["port_mean"] is None:
                    faults.append(f"{domain} {mode} {corner}: no port register among the sinks")
                    continue
                if corner == LATENCY_CORNER:
                    off = figures["port_mean"] - args.spine_ps
                    if off < -args.tolerance_ps:
                        misses.append(f"port registers early, {figures['port_mean']:.1f} ps against the spine's "
                                      f"{args.spine_ps:.0f} +- {args.tolerance_ps:.0f} ps")
                    elif off > args.tolerance_ps:
                        misses.append(f"port registers late, {figures['port_mean']:.1f} ps against the spine's "
                                      f"{args.spine_ps:.0f} +- {args.tolerance_ps:.0f} ps")
                if figures["skew"] > args.skew_ps:
                    misses.append(f"skew {figures['skew']:.1f} > {args.skew_ps:.0f} ps "
                                  f"({figures['earliest']} to {figures['latest']})")
                faults.extend(f"{domain} {mode} {corner}: {miss}" for miss in misses)
                lines.append(f"{domain:7}{mode:9}{corner:7}{figures['port']:10}{figures['sinks']:>6}"
                             f"{figures['macros']:>7}{figures['port_registers']:>6}{figures['port_mean']:>9.1f}"
                             f"{figures['max']:>9.1f}{figures['min']:>9.1f}"
                             f"{figures['skew']:>9.1f}{figures['early_min']:>9.1f}{figures['slew']:>9.1f}"
                             f"  {'fail' if misses else 'pass'}")
                if figures["gated"]:
                    details.append(f"{domain} {mode} {corner}: {figures['gated']} registers behind clock gates "
                                   f"{figures['gated_min']:.1f} to {figures['gated_max']:.1f} ps")
                if figures["macros"]:
                    details.append(f"{domain} {mode} {corner}: macro clock pins "
                                   f"{figures['macro_min']:.1f} to {figures['macro_max']:.1f} ps; "
                                   f"latest sink {figures['latest']}")

    lines.append("")
    lines.append(f"Limits: port registers' mean arrival {args.spine_ps:.0f} +- {args.tolerance_ps:.0f} ps at "
                 f"{LATENCY_CORNER} in every mode, skew {args.skew_ps:.0f} ps at every corner; late arrivals "
                 "from the clock port, 5% derate included")
    lines.extend(details)
    if faults:
        lines.append("")
        lines.extend(f"FAIL {fault}" for fault in faults)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        Path(args.out).write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
