#!/usr/bin/env python3
"""Places of the spare-cell clusters over the standard-cell area of a placed DEF."""
import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_pictures import UNITS, Design, assign_units, read_lefs, section  # noqa: E402

# One cluster: a mix for the fixes that this design takes. Scan flops of
# the design's own master give a new control bit, the two-input gates and
# the AND-OR cells build decodes and enables (the flops have QN only, so
# inverters come in pairs), XOR and XNOR build compares and constant bits,
# the buffers mend hold and drive, and a clock gate gates a new register
# group. A new register in the register block takes a ten-bit address
# decode and a read mux bit, some 40 two-input gates for four bits, so the
# register-block clusters hold four times the gates and flops, and the port
# strips, where the port registers' next states change, twice the gates.
MIX = [
    ("sdfh", "SDFHx1_ASAP7_75t_R", 2),
    ("nand2", "NAND2x1_ASAP7_75t_R", 1),
    ("nor2", "NOR2x1_ASAP7_75t_R", 1),
    ("and2", "AND2x2_ASAP7_75t_R", 1),
    ("or2", "OR2x2_ASAP7_75t_R", 1),
    ("inv", "INVx1_ASAP7_75t_R", 2),
    ("bufx2", "BUFx2_ASAP7_75t_R", 1),
    ("bufx4", "BUFx4_ASAP7_75t_R", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    ("oai22", "OAI22x1_ASAP7_75t_R", 1),
    ("ao22", "AO22x1_ASAP7_75t_R", 1),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1),
    ("xnor2", "XNOR2x1_ASAP7_75t_R", 1),
    ("icg", "ICGx1_ASAP7_75t_L", 1),
]
GATES = ("nand2", "nor2", "and2", "or2", "inv", "aoi22", "oai22", "ao22")
SCALE = {"registers": {"sdfh": 2, **{gate: 4 for gate in GATES}},
         "west ports": {gate: 2 for gate in GATES},
         "east ports": {gate: 2 for gate in GATES}}

# Hot spots: unit, clusters in it
HOT_UNITS = [("registers", 3), ("queue pipeline", 3)]
EGRESS_CLUSTERS = 2
PORT_STRIP_PITCH = 24.0
MACRO_HALO = 3.0
CANDIDATE_STEP = 2.0


def kmeans(points, count, rounds=50):
    order = np.argsort(points[:, 1])
    centers = points[order[np.linspace(0, len(points) - 1, count).astype(int)]].astype(float)
    for _ in range(rounds):
        distance = ((points[:, None, :] - centers[None, :, :]) ** 2).sum(axis=2)
        nearest = distance.argmin(axis=1)
        for index in range(count):
            members = points[nearest == index]
            if len(members):
                centers[index] = members.mean(axis=0)
    return centers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--radius", type=float, default=22.0,
                        help="every standard cell lies within this many um of a cluster's place")
    parser.add_argument("--core-margin", type=float, default=2.16)
    parser.add_argument("--out", required=True, help="Tcl list of the clusters")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"spare_clusters: missing {path}")
    sizes, layers = read_lefs(args.lef)
    design = Design(args.def_file, sizes, layers)
    with open(args.def_file) as handle:
        text = handle.read()
    dbu = design.dbu
    core = np.array(design.die, dtype=float) / dbu + np.array([1, 1, -1, -1]) * args.core_margin

    regions = {}
    for statement in section(text, "REGIONS"):
        match = re.match(r"-\s+(\S+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", statement)
        if match:
            regions[match.group(1)] = np.array([int(value) for value in match.groups()[1:]], dtype=float) / dbu
    if not regions:
        sys.exit("spare_clusters: the DEF has no REGIONS")

    boxes = design.boxes[design.logic].astype(float) / dbu
    points = np.column_stack([(boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2])
    units, _ = assign_units(design)
    unit_names = [name for name, _, _ in UNITS]
    logic_units = units[design.logic]
    macros = design.boxes[design.macros].astype(float) / dbu

    def free(x, y):
        if not (core[0] + 2 <= x <= core[2] - 2 and core[1] + 2 <= y <= core[3] - 2):
            return False
        for box in macros:
            if box[0] - MACRO_HALO <= x <= box[2] + MACRO_HALO and box[1] - MACRO_HALO <= y <= box[3] + MACRO_HALO:
                return False
        return True

    def region_of(x, y):
        for name, box in regions.items():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return name
        return ""

    def snap(x, y):
        # nearest candidate point clear of the macros
        best, place = None, (x, y)
        for dx in np.arange(-12, 12.1, 1.0):
            for dy in np.arange(-12, 12.1, 1.0):
                if free(x + dx, y + dy) and (best is None or dx * dx + dy * dy < best):
                    best, place = dx * dx + dy * dy, (x + dx, y + dy)
        return place

    clusters = []

    def add(x, y, kind):
        x, y = snap(x, y)
        clusters.append((x, y, kind))

    # Hot spots
    for unit, count in HOT_UNITS:
        members = points[logic_units == unit_names.index(unit)]
        if len(members) < count:
            sys.exit(f"spare_clusters: {len(members)} cells of the {unit}")
        for x, y in kmeans(members, count):
            add(x, y, "registers" if unit == "registers" else "pipeline")
    for name in sorted(regions):
        box = regions[name]
        if name.startswith("egress_"):
            inside = points[(points[:, 0] >= box[0]) & (points[:, 0] <= box[2])
                            & (points[:, 1] >= box[1]) & (points[:, 1] <= box[3])]
            for x, y in kmeans(inside, EGRESS_CLUSTERS):
                add(x, y, "egress")
            # port registers along the east edge of the slice
            add(box[2] - 3.0, (box[1] + box[3]) / 2, "east ports")
        elif name == "ingress_ports":
            count = int(np.ceil((box[3] - box[1]) / PORT_STRIP_PITCH))
            for index in range(count):
                add((box[0] + box[2]) / 2, box[1] + (index + 0.5) * (box[3] - box[1]) / count, "west ports")

    # Cover: each round adds the candidate that reaches most cells still
    # farther than the radius from every cluster
    xs = np.arange(core[0] + 2, core[2] - 2, CANDIDATE_STEP)
    ys = np.arange(core[1] + 2, core[3] - 2, CANDIDATE_STEP)
    candidates = np.array([(x, y) for x in xs for y in ys if free(x, y)])
    radius2 = args.radius ** 2

    def uncovered():
        centers = np.array([(x, y) for x, y, _ in clusters])
        nearest = np.full(len(points), np.inf)
        for center in centers:
            nearest = np.minimum(nearest, ((points - center) ** 2).sum(axis=1))
        return points[nearest > radius2]

    left = uncovered()
    while len(left):
        best, best_count = None, 0
        for start in range(0, len(candidates), 256):
            chunk = candidates[start:start + 256]
            reach = (((chunk[:, None, :] - left[None, :, :]) ** 2).sum(axis=2) <= radius2).sum(axis=1)
            index = int(reach.argmax())
            if reach[index] > best_count:
                best, best_count = chunk[index], int(reach[index])
        if best is None:
            sys.exit(f"spare_clusters: {len(left)} cells lie out of reach of every candidate place")
        clusters.append((float(best[0]), float(best[1]), "cover"))
        left = uncovered()

    # Tcl list: name x y region kind {suffix master ...}
    spares = 0
    lines = ["# Generated by scripts/spare_clusters.py from " + args.def_file,
             "# cluster x_um y_um region kind cells", "set spare_clusters {"]
    for number, (x, y, kind) in enumerate(clusters):
        cells = []
        for suffix, master, count in MIX:
            count *= SCALE.get(kind, {}).get(suffix, 1)
            for index in range(count):
                cells.append(f"{suffix}{index} {master}")
        spares += len(cells)
        region = region_of(x, y)
        lines.append(f"  {{c{number:02d} {x:.3f} {y:.3f} {{{region}}} {{{kind}}} {{{' '.join(cells)}}}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    centers = np.array([(x, y) for x, y, _ in clusters])
    distance = np.sqrt(np.min(((points[:, None, :] - centers[None, :, :]) ** 2).sum(axis=2), axis=1))
    kinds = {}
    for _, _, kind in clusters:
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"spare_clusters: {len(clusters)} clusters ({', '.join(f'{k} {v}' for k, v in kinds.items())}), "
          f"{spares} spare cells for {len(points)} standard cells ({100.0 * spares / len(points):.2f}%), "
          f"farthest cell {distance.max():.1f} um from a cluster's place")


if __name__ == "__main__":
    main()
