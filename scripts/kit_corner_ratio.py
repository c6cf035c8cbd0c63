#!/usr/bin/env python3
"""Slow and fast corner ratios of the kit's own cells against the typical view."""

import argparse
import gzip
import math
import os
import re
import sys

VT_LIBRARIES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("TT", "SS", "FF")

# Cell, library group, output pin or constrained pin, related pin, arc kind
ARCS = [
    ("DFFHQNx1", "SEQ", "QN", "CLK", "delay"),
    ("DFFHQNx1", "SEQ", "D", "CLK", "setup"),
    ("DFFHQNx1", "SEQ", "D", "CLK", "hold"),
    ("SDFHx1", "SEQ", "QN", "CLK", "delay"),
    ("SDFHx1", "SEQ", "D", "CLK", "setup"),
    ("SDFHx1", "SEQ", "D", "CLK", "hold"),
    ("SDFHx2", "SEQ", "QN", "CLK", "delay"),
    ("INVx1", "INVBUF", "Y", "A", "delay"),
    ("INVx2", "INVBUF", "Y", "A", "delay"),
    ("INVx4", "INVBUF", "Y", "A", "delay"),
    ("BUFx2", "INVBUF", "Y", "A", "delay"),
    ("BUFx4", "INVBUF", "Y", "A", "delay"),
    ("BUFx6f", "INVBUF", "Y", "A", "delay"),
]

TIMING_TYPES = {
    "delay": ("rising_edge", "combinational"),
    "setup": ("setup_rising",),
    "hold": ("hold_rising",),
}
TABLES = {
    "delay": ("cell_rise", "cell_fall"),
    "setup": ("rise_constraint", "fall_constraint"),
    "hold": ("rise_constraint", "fall_constraint"),
}

# Table points by index: the smallest, and the middle of the 7x7 grid
# (40 ps slew with 5.76 fF, or 40 ps on both pins for a check)
POINTS = {"smallest": (0, 0), "mid": (3, 3)}

# Checks of a few picoseconds, or that change sign between corners, give no
# meaningful ratio
CHECK_FLOOR_PS = 5.0


def library_path(directory, group, vt, corner):
    pattern = re.compile(
        rf"asap7sc7p5t_{group}_{VT_LIBRARIES[vt]}_{corner}_nldm_\d+\.lib(\.gz)?$")
    found = [name for name in os.listdir(directory) if pattern.match(name)]
    if len(found) != 1:
        sys.exit(f"expected one {group} {vt} {corner} library in {directory}, found {found}")
    return os.path.join(directory, found[0])


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)


def block_at(text, start):
    """Text of the brace group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ValueError("unbalanced braces")


def child_groups(text, keyword):
    """(argument, body) of every group named keyword directly inside text."""
    groups = []
    depth = 0
    position = 0
    pattern = re.compile(rf"\b{keyword}\s*\(([^)]*)\)\s*\{{")
    while position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        elif depth == 0:
            match = pattern.match(text, position)
            if match:
                body = block_at(text, match.start())
                groups.append((match.group(1).strip().strip('"'), body))
                position = match.end() + len(body) + 1
                continue
        position += 1
    return groups


def attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", text, re.MULTILINE)
    return match.group(1).strip() if match else None


def table(text, name):
    groups = child_groups(text, name)
    if len(groups) != 1:
        raise ValueError(f"{len(groups)} {name} tables")
    body = groups[0][1]
    index_1 = [float(v) for v in re.search(r'index_1\s*\("([^"]+)"\)', body).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r'index_2\s*\("([^"]+)"\)', body).group(1).split(",")]
    rows = re.findall(r'"([^"]+)"', re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    values = [[float(v) for v in row.split(",")] for row in rows]
    if len(values) != len(index_1) or any(len(row) != len(index_2) for row in values):
        raise ValueError(f"{name} table does not match its indices")
    return index_1, index_2, values


def arc_tables(text, cell, pin, related, kind):
    """Tables of one unconditional arc, by table name."""
    cells = [body for name, body in child_groups(block_at(text, re.search(r"\blibrary\s*\(", text).start()), "cell")
             if name == cell]
    if len(cells) != 1:
        raise ValueError(f"{cell}: found {len(cells)} times")
    pins = [body for name, body in child_groups(cells[0], "pin") if name == pin]
    if len(pins) != 1:
        raise ValueError(f"{cell}/{pin}: found {len(pins)} times")
    arcs = []
    for _, body in child_groups(pins[0], "timing"):
        if attribute(body, "related_pin") != related or attribute(body, "when"):
            continue
        if (attribute(body, "timing_type") or "combinational") in TIMING_TYPES[kind]:
            arcs.append(body)
    if len(arcs) != 1:
        raise ValueError(f"{cell}/{pin} {kind} from {related}: {len(arcs)} unconditional arcs")
    return {name: table(arcs[0], name) for name in TABLES[kind]}


def measure(directory, vts):
    texts = {}
    rows = []
    for cell, group, pin, related, kind in ARCS:
        for vt in vts:
            full_name = f"{cell}_ASAP7_75t_{vt}"
            tables = {}
            for corner in CORNERS:
                path = library_path(directory, group, vt, corner)
                if path not in texts:
                    texts[path] = read_text(path)
                tables[corner] = arc_tables(texts[path], full_name, pin, related, kind)
            for table_name in TABLES[kind]:
                index_1, index_2, _ = tables["TT"][table_name]
                for corner in ("SS", "FF"):
                    if tables[corner][table_name][:2] != (index_1, index_2):
                        raise ValueError(f"{full_name} {table_name}: {corner} indices differ from TT")
                for point, (i, j) in POINTS.items():
                    value = {corner: tables[corner][table_name][2][i][j] for corner in CORNERS}
                    rows.append({
                        "cell": full_name, "kind": kind, "table": table_name, "point": point,
                        "index": (index_1[i], index_2[j]), **value,
                    })
    return rows


def ratio(row, corner):
    """Ratio to the typical value; a check counts only where it is clearly
    positive, as the macros' own checks are"""
    typical = row["TT"]
    if row["kind"] != "delay" and (typical < CHECK_FLOOR_PS or row[corner] <= 0):
        return None
    return row[corner] / typical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(
        os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")),
        "lib", "NLDM"))
    parser.add_argument("--vt", nargs="+", default=["R", "L", "SL"], choices=VT_LIBRARIES)
    parser.add_argument("--env-out", help="file for the chosen factors, as NAME=VALUE lines")
    arguments = parser.parse_args()

    try:
        rows = measure(arguments.lib_dir, arguments.vt)
    except (OSError, ValueError, AttributeError) as error:
        sys.exit(f"kit_corner_ratio: {error}")

    print(f"{'cell':22} {'arc':6} {'table':16} {'point':9} {'TT_ps':>8} {'SS_ps':>8} {'FF_ps':>8} "
          f"{'SS/TT':>6} {'FF/TT':>6}")
    for row in rows:
        shown = []
        for corner in ("SS", "FF"):
            value = ratio(row, corner)
            shown.append("-" if value is None else f"{value:.3f}")
        print(f"{row['cell']:22} {row['kind']:6} {row['table']:16} {row['point']:9} "
              f"{row['TT']:8.2f} {row['SS']:8.2f} {row['FF']:8.2f} {shown[0]:>6} {shown[1]:>6}")
    print()

    # Span of each ratio by arc kind and point
    spans = {}
    for row in rows:
        for corner in ("SS", "FF"):
            value = ratio(row, corner)
            if value is not None:
                spans.setdefault((row["kind"], row["point"], corner), []).append(value)
    print(f"{'arc':6} {'point':9} {'corner':6} {'min':>6} {'max':>6} {'arcs':>5}")
    for (kind, point, corner), values in sorted(spans.items()):
        print(f"{kind:6} {point:9} {corner:6} {min(values):6.3f} {max(values):6.3f} {len(values):5d}")
    print()

    # Chosen factors: the worst delay ratio over the set at both points, the
    # largest at SS and the smallest at FF, rounded outward to 0.01. The
    # checks are a few picoseconds and scatter widely, so they are shown but
    # do not set the factors.
    slow = [value for point in POINTS for value in spans.get(("delay", point, "SS"), [])]
    fast = [value for point in POINTS for value in spans.get(("delay", point, "FF"), [])]
    if not slow or not fast:
        sys.exit("kit_corner_ratio: missing delay ratios")
    chosen = {
        "MACRO_LATE": math.ceil(max(slow) * 100 - 0.05) / 100,
        "MACRO_EARLY": math.floor(min(fast) * 100 + 0.05) / 100,
    }
    print(f"MACRO_LATE={chosen['MACRO_LATE']:.2f} (largest SS/TT delay ratio {max(slow):.4f})")
    print(f"MACRO_EARLY={chosen['MACRO_EARLY']:.2f} (smallest FF/TT delay ratio {min(fast):.4f})")
    if arguments.env_out:
        with open(arguments.env_out, "w") as handle:
            for name, value in chosen.items():
                handle.write(f"{name}={value:.2f}\n")


if __name__ == "__main__":
    main()
