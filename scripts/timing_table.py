#!/usr/bin/env python3
"""One table of setup and hold per mode, corner and capturing clock, from the
timing_MODE_CORNER.txt files that flow/timing_report.tcl writes."""

import argparse
import pathlib
import sys

COLUMNS = ["clock", "mode", "corner", "check", "wns_ps", "tns_ps", "failing", "endpoints"]


def read_report(path, mode, corner):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != COLUMNS:
        raise ValueError(f"{path}: header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        clock, line_mode, line_corner, check = fields[:4]
        if (line_mode, line_corner) != (mode, corner) or check not in ("setup", "hold"):
            raise ValueError(f"{path}:{number}: unexpected mode, corner or check in '{line}'")
        wns, tns = float(fields[4]), float(fields[5])
        failing, endpoints = int(fields[6]), int(fields[7])
        rows.setdefault(clock, {})[check] = (wns, tns, failing, endpoints)
    if not rows:
        raise ValueError(f"{path}: no clock rows")
    return rows


def cell(values):
    if values is None:
        return ["-", "-", "-"]
    wns, tns, _, endpoints = values
    return [f"{wns:.1f}", f"{tns:.1f}", str(endpoints)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    table = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Corner",
        "     - Clock",
        "     - Setup WNS (ps)",
        "     - Setup TNS (ps)",
        "     - Setup endpoints",
        "     - Hold WNS (ps)",
        "     - Hold TNS (ps)",
        "     - Hold endpoints",
    ]
    failing = 0
    for mode in args.modes:
        for corner in args.corners:
            path = args.folder / f"timing_{mode}_{corner}.txt"
            if not path.is_file():
                print(f"timing_table: {path} is missing", file=sys.stderr)
                return 1
            try:
                rows = read_report(path, mode, corner)
            except ValueError as error:
                print(f"timing_table: {error}", file=sys.stderr)
                return 1
            for clock in sorted(rows):
                setup = rows[clock].get("setup")
                hold = rows[clock].get("hold")
                failing += sum(values[2] for values in (setup, hold) if values)
                fields = [mode, corner, clock] + cell(setup) + cell(hold)
                table.append(f"   * - {fields[0]}")
                table.extend(f"     - {field}" for field in fields[1:])
    args.out.write_text("\n".join(table) + "\n")
    print("\n".join(table))
    print(f"timing_table: {failing} failing endpoints")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
