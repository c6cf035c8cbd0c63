#!/usr/bin/env python3
"""Check that every hand-off view of a block is written and holds the block."""

import argparse
import os
import re
import sys

SOURCED = re.compile(r"^\s*source\s+\[file join \$constraints_dir\s+(\S+?)\]", re.M)


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def check_gds(path, design):
    with open(path, "rb") as handle:
        data = handle.read()
    if design.encode() not in data:
        return f"no structure named {design}"
    return None


def check_netlist(path, design):
    if not re.search(rf"^\s*module\s+{re.escape(design)}\b", read_text(path), re.M):
        return f"no module {design}"
    return None


def check_lef(path, design):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        return f"no MACRO {design}"
    body = macro.group(1)
    missing = [pin for pin in ("VDD", "VSS") if not re.search(rf"^\s*PIN {pin}\s*$", body, re.M)]
    if missing:
        return "no PIN " + " or ".join(missing) + f" in MACRO {design}"
    if not re.search(r"^\s*OBS\s*$", body, re.M):
        return f"no OBS in MACRO {design}"
    return None


def check_spef(path, design):
    with open(path, errors="replace") as handle:
        head = handle.read(4096)
    if not re.search(rf'^\*DESIGN "{re.escape(design)}"', head, re.M):
        return f'no *DESIGN "{design}" in the header'
    return None


def check_liberty(path, design, library):
    text = read_text(path)
    if not re.search(rf"^\s*library\s*\(\s*\"?{re.escape(library)}\"?\s*\)", text, re.M):
        return f"no library {library}"
    cell = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(design)}\"?\s*\)\s*{{", text, re.M)
    if not cell:
        return f"no cell {design}"
    pins = len(re.findall(r"^\s*pin\s*\(", text[cell.end():], re.M))
    if pins == 0:
        return f"cell {design} has no pins"
    return None


def check_constraints(path):
    if not re.search(r"^\s*create_clock\b", read_text(path), re.M):
        return "no create_clock"
    return None


def check_sim_log(path):
    lines = [line for line in read_text(path).splitlines() if line.strip()]
    if not lines or not re.search(r"\b0 failures\b", lines[-1]):
        return "the run does not end with 0 failures"
    return None


def expected_views(folder, design, modes, corners, signoff_timing=False):
    views = [
        (f"{design}.gds", lambda path: check_gds(path, design)),
        (f"{design}.v", lambda path: check_netlist(path, design)),
        (f"{design}.lef", lambda path: check_lef(path, design)),
        ("occ_netlist.log", check_sim_log),
    ]
    for corner in corners:
        views.append((f"{design}_{corner}.spef", lambda path: check_spef(path, design)))
    for mode in modes:
        views.append((f"{design}_{mode}.sdc", check_constraints))
        for corner in corners:
            library = f"{design}_{mode}_{corner}"
            views.append((f"{library}.lib", lambda path, library=library: check_liberty(path, design, library)))
            for report in ("timing", "setup", "hold"):
                views.append((f"timing/{report}_{mode}_{corner}.txt", None))

    # Timing on the sign-off run's parasitics, after the sign-off run
    if signoff_timing:
        views.append(("signoff_timing/timing_table.rst", None))
        for mode in modes:
            for corner in corners:
                for report in ("timing", "setup", "hold"):
                    views.append((f"signoff_timing/{report}_{mode}_{corner}.txt", None))

    # Mode constraints, and every file that they source from beside them
    pending = [f"{mode}.sdc" for mode in modes]
    seen = set()
    while pending:
        name = pending.pop(0)
        if name in seen:
            continue
        seen.add(name)
        views.append((f"sdc/{name}", None))
        path = os.path.join(folder, "sdc", name)
        if os.path.isfile(path):
            pending.extend(SOURCED.findall(read_text(path)))
    return views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--signoff-timing", action="store_true",
                        help="expect the timing reports on the sign-off run's parasitics too")
    args = parser.parse_args()

    faults = 0
    views = expected_views(args.folder, args.design, args.modes, args.corners, args.signoff_timing)
    for name, check in views:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            problem, size = "missing", 0
        else:
            size = os.path.getsize(path)
            problem = "empty" if size == 0 else (check(path) if check else None)
        if problem:
            faults += 1
        print(f"{'FAIL' if problem else 'ok':4s} {size:>11d}  {name}" + (f"  ({problem})" if problem else ""))

    print(f"handoff: {len(views)} views in {args.folder}, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
