#!/usr/bin/env python3
"""Leakage of a layout and of its spare and tie cells, from the layout tool's power reports."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="power report of the layout without spares")
    parser.add_argument("--spares", required=True, help="power report of the spare base")
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()

    instances = os.path.splitext(args.spares)[0] + "_spares.json"
    for path in (args.start, args.spares, instances):
        if not os.path.isfile(path):
            sys.exit(f"spare_cost: missing {path}")
    start = json.load(open(args.start))["Total"]
    base = json.load(open(args.spares))["Total"]
    cells = json.load(open(instances))
    if not cells:
        sys.exit(f"spare_cost: {instances} lists no spare cell")
    spare_leakage = sum(cell["leakage"] for cell in cells)
    spare_total = sum(cell["total"] for cell in cells)
    print(f"corner {args.corner}: leakage {start['leakage'] * 1e3:.4f} mW without spares, "
          f"{base['leakage'] * 1e3:.4f} mW with them (+{(base['leakage'] - start['leakage']) * 1e6:.2f} uW, "
          f"{100.0 * (base['leakage'] - start['leakage']) / start['leakage']:+.2f}%)")
    print(f"corner {args.corner}: {len(cells)} spare and tie cells leak {spare_leakage * 1e6:.2f} uW "
          f"and draw {spare_total * 1e6:.2f} uW in all, their inputs and clock pins being tied")


if __name__ == "__main__":
    main()
