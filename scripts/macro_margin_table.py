#!/usr/bin/env python3
"""Table of the slack through the SRAM macros at the sign-off bar and at the kit's corner ratio."""

import argparse
import os
import sys

CLASSES = [
    ("cell_bank_write", "Write bus into the cell banks (data, enables)"),
    ("cell_bank_address", "Cell-bank address"),
    ("cell_bank_crossbar", "Crossbar from the cell banks (rd_out onward)"),
    ("link_write", "Link-memory write"),
    ("link_address", "Link-memory address"),
    ("link_read", "Link-memory read"),
    ("table_read_to_update", "Queue table read to update"),
    ("table_update_to_write", "Queue table update to write"),
    ("table_read_address", "Queue table read address"),
]
COLUMNS = ["class", "mode", "corner", "check", "scale", "slack_ps", "endpoints",
           "macro_ps", "check_ps", "path_ps", "start", "end"]
CHECKS = {"SS": "setup", "FF": "hold"}
BAR = {"SS": 1.10, "FF": 0.90}


class ReportError(Exception):
    pass


def read_kit_ratio(path):
    factors = {}
    try:
        with open(path) as handle:
            for line in handle:
                name, _, value = line.strip().partition("=")
                factors[name] = float(value)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    if set(factors) != {"MACRO_LATE", "MACRO_EARLY"}:
        raise ReportError(f"{path}: expected MACRO_LATE and MACRO_EARLY, found {sorted(factors)}")
    return {"SS": factors["MACRO_LATE"], "FF": factors["MACRO_EARLY"]}


def read_margins(path, mode, corner, scale):
    """Rows of one report by class, with the database and parasitics it names"""
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        raise ReportError(str(error))
    sources = {}
    while lines and lines[0].startswith("#"):
        key, _, value = lines.pop(0)[1:].strip().partition(" ")
        sources[key] = value.strip()
    if set(sources) != {"database", "parasitics"}:
        raise ReportError(f"{path}: no database and parasitics lines")
    if not lines or lines[0].split() != COLUMNS:
        raise ReportError(f"{path}: unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], start=3):
        fields = line.split()
        where = f"{path}:{number}"
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}: {line}")
        row = dict(zip(COLUMNS, fields))
        if (row["mode"], row["corner"], row["check"]) != (mode, corner, CHECKS[corner]):
            raise ReportError(f"{where}: row is {row['mode']} {row['corner']} {row['check']}")
        try:
            for key in ("scale", "slack_ps", "macro_ps", "check_ps", "path_ps"):
                row[key] = float(row[key])
            row["endpoints"] = int(row["endpoints"])
        except ValueError as error:
            raise ReportError(f"{where}: {error}")
        if abs(row["scale"] - scale) > 1e-6:
            raise ReportError(f"{where}: macros scaled by {row['scale']}, expected {scale}")
        if row["class"] in rows:
            raise ReportError(f"{where}: {row['class']} twice")
        rows[row["class"]] = row
    missing = [name for name, _ in CLASSES if name not in rows]
    extra = [name for name in rows if name not in dict(CLASSES)]
    if missing or extra:
        raise ReportError(f"{path}: missing {missing}, unknown {extra}")
    return sources, rows


def parasitics_text(sources):
    by_corner = {corner: spef for _, corner, spef in sources}
    if len(set(by_corner.values())) == 1:
        return f"Parasitics ``{by_corner.popitem()[1]}`` at both corners."
    return "Parasitics " + ", ".join(f"``{by_corner[corner]}`` at {corner}" for corner in CHECKS) + "."


def path_text(row):
    return f"``{row['start']}`` to ``{row['end']}``"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--kit-ratio", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    errors = []
    try:
        scales = {"bar": BAR, "kit": read_kit_ratio(arguments.kit_ratio)}
    except ReportError as error:
        sys.exit(f"macro_margin_table: {error}")
    results = {}
    sources = set()
    for scaling, factors in scales.items():
        for mode in arguments.modes:
            for corner in CHECKS:
                path = os.path.join(arguments.report_dir, scaling, f"margin_{mode}_{corner}.txt")
                try:
                    named, rows = read_margins(path, mode, corner, factors[corner])
                except ReportError as error:
                    errors.append(str(error))
                    continue
                sources.add((named["database"], corner, named["parasitics"]))
                results[(scaling, mode, corner)] = rows
    if errors:
        for error in errors:
            print(f"macro_margin_table: {error}", file=sys.stderr)
        sys.exit(1)
    databases = {database for database, _, _ in sources}
    if len(databases) != 1:
        sys.exit(f"macro_margin_table: reports come from several databases: {sorted(databases)}")

    kit = scales["kit"]
    lines = [
        ".. Generated by scripts/macro_margin_table.py; do not edit.",
        "",
        "Slack through the SRAM macros",
        "=============================",
        "",
        f"Database ``{databases.pop()}``. " + parasitics_text(sources),
        "",
        f"The macros' delays and checks are scaled by {BAR['SS']:.2f} for setup at SS and "
        f"{BAR['FF']:.2f} for hold at FF (the sign-off bar), and by the kit's own corner ratio, "
        f"{kit['SS']:.2f} and {kit['FF']:.2f}. The cells keep their 5% OCV. "
        "Every figure rests on the macros' typical-only view and is an estimate.",
        "",
    ]
    negative = []
    for mode in arguments.modes:
        lines += [
            f".. list-table:: Worst slack in ps, mode {mode}",
            "   :header-rows: 1",
            "",
            "   * - Class",
            f"     - Setup SS x{BAR['SS']:.2f}",
            f"     - Setup SS x{kit['SS']:.2f}",
            f"     - Hold FF x{BAR['FF']:.2f}",
            f"     - Hold FF x{kit['FF']:.2f}",
            "     - Worst setup path (kit ratio)",
            "     - Worst hold path (kit ratio)",
        ]
        for name, title in CLASSES:
            cells = [title]
            for scaling, corner in (("bar", "SS"), ("kit", "SS"), ("bar", "FF"), ("kit", "FF")):
                row = results[(scaling, mode, corner)][name]
                cells.append(f"{row['slack_ps']:.1f}")
                if scaling == "kit" and row["slack_ps"] < 0:
                    negative.append((mode, corner, row))
            cells.append(path_text(results[("kit", mode, "SS")][name]))
            cells.append(path_text(results[("kit", mode, "FF")][name]))
            lines.append(f"   * - {cells[0]}")
            lines += [f"     - {cell}" for cell in cells[1:]]
        lines.append("")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {arguments.out}")
    for mode, corner, row in negative:
        print(f"negative at the kit ratio: {row['class']} {mode} {CHECKS[corner]} {row['slack_ps']:.1f} ps, "
              f"macro {row['macro_ps'] + row['check_ps']:.1f} of {row['path_ps'] + row['check_ps']:.1f} ps, "
              f"{row['start']} to {row['end']}")
    worst = min((row["slack_ps"], mode, corner, row["class"])
                for (scaling, mode, corner), rows in results.items() if scaling == "kit"
                for row in rows.values())
    print(f"worst at the kit ratio: {worst[3]} {worst[1]} {CHECKS[worst[2]]} {worst[0]:.1f} ps")


if __name__ == "__main__":
    main()
