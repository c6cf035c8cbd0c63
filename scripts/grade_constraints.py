#!/usr/bin/env python3
"""Copies of the constraints for another core clock period."""

import argparse
import re
import sys
from pathlib import Path

# Every use of the core period in the constraints, by file: the clock itself,
# its setup uncertainty, crossings bounded by one core period, and port
# bounds of one core period. The counts are those of the committed files.
CLOCK = "clock"
UNCERTAINTY = "uncertainty"
CROSSING = "crossing"
PORT_BOUND = "port bound"

EXPECTED = {
    "flow.sdc": {CLOCK: 1, UNCERTAINTY: 1, CROSSING: 2, PORT_BOUND: 1},
    "func.sdc": {CLOCK: 1, UNCERTAINTY: 1, CROSSING: 2, PORT_BOUND: 1},
    "capture.sdc": {CLOCK: 1, UNCERTAINTY: 1, CROSSING: 2},
    "shift.sdc": {CLOCK: 1, UNCERTAINTY: 1},
    "fast_crossings.tcl": {CROSSING: 2},
    "fast_ports.tcl": {},
    "environment.tcl": {},
}


def number(value):
    return f"{value:.1f}".rstrip("0").rstrip(".")


def patterns(period):
    value = re.escape(number(period))
    core_to_other = r"\[get_clocks clk_core\] -to \[get_clocks \w+\]"
    other_to_core = r"\[get_clocks \w+\] -to \[get_clocks clk_core\]"
    return {
        CLOCK: re.compile(rf"^(create_clock -name clk_core -period ){value}(\s)"),
        UNCERTAINTY: re.compile(r"^(set_clock_uncertainty -setup )([0-9.]+)( \[get_clocks clk_core\])"),
        CROSSING: re.compile(rf"^(set_max_delay ){value}( -ignore_clock_latency -from "
                             rf"(?:{core_to_other}|{other_to_core}))[ \t]*$"),
        PORT_BOUND: re.compile(rf"^(set_max_delay ){value}( -ignore_clock_latency -from \[get_ports [^\]]+\])[ \t]*$"),
    }


def convert(text, name, base, period, percent):
    rules = patterns(base)
    base_uncertainty = number(round(base * percent / 100, 1))
    new_uncertainty = number(round(period * percent / 100, 1))
    counts = {kind: 0 for kind in rules}
    lines = []
    errors = []
    for number_of_line, full_line in enumerate(text.splitlines(keepends=True), 1):
        line = full_line.rstrip("\n")
        ending = full_line[len(line):]
        known = False
        for kind, rule in rules.items():
            match = rule.match(line)
            if not match:
                continue
            counts[kind] += 1
            known = True
            if kind == UNCERTAINTY:
                if match.group(2) != base_uncertainty:
                    errors.append(f"{name}:{number_of_line}: setup uncertainty {match.group(2)} "
                                  f"is not {percent}% of {number(base)}")
                line = rule.sub(rf"\g<1>{new_uncertainty}\g<3>", line, count=1)
            else:
                line = rule.sub(rf"\g<1>{number(period)}\g<2>", line, count=1)
            break
        if not known and number(base) in line and not line.lstrip().startswith("#"):
            errors.append(f"{name}:{number_of_line}: {number(base)} in a line of no known use: {line.strip()}")
        lines.append(line + ending)
    expected = EXPECTED[name]
    for kind in rules:
        if counts[kind] != expected.get(kind, 0):
            errors.append(f"{name}: {counts[kind]} lines of kind '{kind}', expected {expected.get(kind, 0)}")
    return "".join(lines), counts, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=Path("constraints"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--base-period", type=float, default=1071.7, help="core period of the source, ps")
    parser.add_argument("--period", type=float, required=True, help="new core period, ps")
    parser.add_argument("--uncertainty-pct", type=float, default=3.0)
    args = parser.parse_args()

    found = sorted(path.name for path in args.source.iterdir() if path.suffix in (".sdc", ".tcl"))
    errors = []
    if found != sorted(EXPECTED):
        errors.append(f"{args.source}: files {found}, expected {sorted(EXPECTED)}")

    converted = {}
    record = []
    for name in sorted(EXPECTED):
        path = args.source / name
        if not path.is_file():
            continue
        text, counts, file_errors = convert(path.read_text(), name, args.base_period, args.period,
                                            args.uncertainty_pct)
        errors.extend(file_errors)
        converted[name] = text
        record.append(f"{name}\t" + "\t".join(f"{kind}={count}" for kind, count in counts.items()))

    if errors:
        for error in errors:
            print(f"grade_constraints: {error}", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in converted.items():
        (args.out / name).write_text(text)
    header = (f"core period {number(args.base_period)} -> {number(args.period)} ps, setup uncertainty "
              f"{number(round(args.base_period * args.uncertainty_pct / 100, 1))} -> "
              f"{number(round(args.period * args.uncertainty_pct / 100, 1))} ps")
    (args.out / "substitutions.txt").write_text(header + "\n" + "\n".join(record) + "\n")
    print(header)
    return 0


if __name__ == "__main__":
    sys.exit(main())
