#!/usr/bin/env python3
"""Compare the written constraints of two sets of constraint files.

Each argument pair names two files written by the timer (write_sdc) from
the same design. A line that only one of them holds is printed, and the
script fails if any differ or if a file is missing or empty.
"""
import argparse
import difflib
import sys


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        sys.exit(f"compare_constraints: {error}")
    lines = [line for line in lines if line.strip()]
    if not any(not line.startswith("#") for line in lines):
        sys.exit(f"compare_constraints: {path} holds no constraint")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("BASE", "NEW"))
    args = parser.parse_args()
    differing = 0
    for base, new in args.pair:
        base_lines = read_lines(base)
        new_lines = read_lines(new)
        diff = list(difflib.unified_diff(base_lines, new_lines, base, new, n=0, lineterm=""))
        constraints = sum(1 for line in base_lines if not line.startswith("#"))
        if diff:
            differing += 1
            print(f"{new}: differs from {base} on {sum(1 for l in diff[2:] if l[:1] in '+-')} lines")
            for line in diff[2:22]:
                print("  " + line)
        else:
            print(f"{new}: equal to {base}, {constraints} constraints")
    print(f"compare_constraints: {len(args.pair) - differing} of {len(args.pair)} equal")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
