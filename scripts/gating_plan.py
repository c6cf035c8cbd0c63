#!/usr/bin/env python3
"""Load duty per register group, its flops and clock-pin power, and the saving of a clock gate on it."""
import argparse
import gzip
import math
import re
import sys

from power_breakdown import clock_densities, clock_pin_capacitance, read_instances

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|DLH)")


def bits(name, start, count):
    return lambda flop, index: flop == name and start <= index < start + count


def by_index(names, size, part):
    return lambda flop, index: flop in names and index // size == part


def fields(*names):
    return lambda flop, index: flop in names


# Flops of each monitored row: (module, row pattern) -> matcher(flop, index) built from the row's numbers
def matcher(module, row):
    numbers = [int(value) for value in re.findall(r"\d+", row)]
    if module == "u_prefetch":
        if row.startswith("slot"):
            slot = numbers[0]
            return lambda flop, index: ((flop == "slot_data_q" and index // 256 == slot)
                                        or (flop == "slot_onu_q" and index // 8 == slot)
                                        or (flop == "slot_bytes_q" and index // 5 == slot)
                                        or (flop == "slot_end_q" and index == slot))
        if row == "beat register":
            return fields("beat_q", "beat_index_q")
    if module == "u_egress_fifo" and row.startswith("entry"):
        return lambda flop, index, entry=numbers[0]: flop == f"storage_q[{entry}]"
    if module == "u_ingress":
        if row == "staging":
            return fields("cell_write_data_q")
        if row == "port registers":
            return fields("in_tvalid_q", "in_tdata_q", "in_tkeep_q", "in_tlast_q", "in_tuser_q")
    if module == "u_regs":
        writable = ("held_limit_q", "xoff_threshold_q", "migrate_word_q", "xoff_hysteresis_q", "xoff_force_q")
        table = {
            "held limit": fields("held_limit_q"),
            "migrate word": fields("migrate_word_q"),
            "xoff hysteresis": fields("xoff_hysteresis_q"),
            "xoff force": fields("xoff_force_q"),
            "all writable fields": fields(*writable),
            "enqueue count low": lambda flop, index: (flop == "enqueue_count_q" and index < 16) or flop == "enqueue_wrap_q",
            "enqueue count high": bits("enqueue_count_q", 16, 16),
            "access fields": fields("access_write_q", "access_address_q", "access_data_q", "access_migrating_q"),
            "read data": fields("read_data_q"),
        }
        if row in table:
            return table[row]
        if row.startswith("xoff threshold"):
            return by_index(("xoff_threshold_q",), 11, numbers[0])
        if row.startswith("dequeue count"):
            channel = numbers[0]
            if row.endswith("low"):
                return lambda flop, index: ((flop == "dequeue_count_q" and channel * 32 <= index < channel * 32 + 16)
                                            or (flop == "dequeue_wrap_q" and index == channel))
            return bits("dequeue_count_q", channel * 32 + 16, 16)
    if module == "u_migrate":
        if row.startswith("slot"):
            slot = numbers[0]
            parts = {
                "request fields": lambda flop, index: ((flop == "onu_q" and index // 8 == slot)
                                                       or (flop in ("old_channel_q", "new_channel_q") and index // 2 == slot)),
                "report fields": lambda flop, index: ((flop == "depth_q" and index // 11 == slot)
                                                      or (flop == "boundary_q" and index == slot)),
                "tick count": lambda flop, index: ((flop == "ticks_q" and index // 15 == slot)
                                                   or (flop == "partial_tick_q" and index == slot)),
                "recorded count": by_index(("recorded_q",), 6, slot),
            }
            kind = row.split(" ", 2)[2]
            if kind == "any":
                return lambda flop, index: any(part(flop, index) for part in parts.values())
            return parts[kind]
        if row == "start fields":
            return fields("start_onu_q", "start_old_channel_q", "start_new_channel_q", "start_time_q")
        if row == "operation fields":
            return fields("op_move_q", "op_onu_q", "op_channel_q")
        if row.startswith("stop flags"):
            return by_index(("onu_stop_q",), 16, numbers[0] // 16)
    if module == "u_queue_pipe":
        if row.startswith("ONU flags"):
            first = numbers[0]
            return lambda flop, index: ((flop in ("onu_nonempty_q", "onu_boundary_q", "onu_held_q")
                                         and first <= index < first + 16)
                                        or (flop == "onu_channel_q" and first <= index // 2 < first + 16))
        if row.startswith("channel depth"):
            return by_index(("channel_depth_q",), 11, numbers[0])
        if row == "T1 fields":
            return fields("t1_onu_q", "t1_cell_q", "t1_bytes_q", "t1_end_q", "t1_channel_q")
        if row == "T2 fields":
            return fields("t2_onu_q", "t2_cell_q", "t2_bytes_q", "t2_end_q", "t2_channel_q", "t2_entry_q")
        if row == "written entry":
            return fields("written_entry_q")
    if module == "u_sched":
        if row == "search stage":
            return fields("group_any_q", "later_any_q", "group_first_q", "above_any_q", "above_first_q")
        if row == "last pick":
            return fields("last_pick_q")
    raise SystemExit(f"no flops known for row '{row}' of {module}")


ENABLES = [
    ("u_prefetch", r"slot", "cell_valid and write_slot_q"),
    ("u_prefetch", r"beat register", "reset or advance"),
    ("u_egress_fifo", r"entry", "write_valid and write_count_q[3:0]"),
    ("u_ingress", r"staging", "accept"),
    ("u_regs", r"all writable fields", "reset or register_write"),
    ("u_regs", r"enqueue count low", "reset or enqueue_accepted"),
    ("u_regs", r"enqueue count high", "reset or enqueue_accepted and wrap"),
    ("u_regs", r"dequeue count \d low", "reset or dequeue_done"),
    ("u_regs", r"dequeue count \d high", "reset or dequeue_done and wrap"),
    ("u_regs", r"read data", "reset or an answer"),
    ("u_migrate", r"slot \d any", "start, done_match, tick step or capture"),
    ("u_migrate", r"start fields", "request_valid"),
    ("u_migrate", r"operation fields", "op_any"),
    ("u_migrate", r"stop flags", "reset or stop_write_q and stop_onu_q[7:4]"),
    ("u_queue_pipe", r"ONU flags", "reset or t2_valid_q and t2_onu_q[7:4]"),
    ("u_queue_pipe", r"channel depth", "reset or grow or shrink"),
    ("u_queue_pipe", r"T1 fields", "t0_valid (candidate)"),
    ("u_queue_pipe", r"T2 fields", "t1_valid_q (candidate)"),
    ("u_queue_pipe", r"written entry", "t2_valid_q (candidate)"),
    ("u_sched", r"search stage", "not busy and prefetch room (candidate)"),
    ("u_sched", r"last pick", "reset or take_pick"),
]


def gates_for(flops):
    """Gate size guess: a number of gates and the cell."""
    if flops <= 10:
        return 1, "ICGx1"
    if flops <= 27:
        return 1, "ICGx4 LVT"
    return math.ceil(flops / 64), "ICGx8DC"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--duty-log", required=True, help="bench log with the LOAD_DUTY rows")
    parser.add_argument("--clock-run", required=True, help="folder of the clock-only power run")
    parser.add_argument("--activity", required=True, help="workload activity of the sign-off power run")
    parser.add_argument("--liberty", nargs="+", required=True, help="sequential Liberty files of the corner")
    parser.add_argument("--reference-gate", default="u_occ_core.u_gate.u_icg",
                        help="an always-enabled gate on clk_core whose power is taken for each new gate")
    parser.add_argument("--binding", help="a metal ECO's binding of RTL registers to spare flops")
    parser.add_argument("--binding-unit", default="u_regs", help="unit of the registers in the binding")
    parser.add_argument("--target-mw", type=float, required=True, help="standard-cell saving to reach")
    parser.add_argument("--duty", required=True, help="TSV of every monitored row")
    parser.add_argument("--plan", required=True, help="TSV of the gated groups")
    args = parser.parse_args()

    rows = []
    with open(args.duty_log) as log:
        for line in log:
            if line.startswith("LOAD_DUTY\t"):
                parts = line.rstrip("\n").split("\t")
                if len(parts) != 6:
                    raise SystemExit(f"{args.duty_log}: unreadable row {line.strip()}")
                _, path, row, kind, hits, cycles = parts
                unit = re.sub(r"^.*?\.dut\.", "", path).split(".u_load_duty")[0]
                rows.append((unit, row, kind, int(hits), int(cycles)))
    if not rows:
        raise SystemExit(f"{args.duty_log}: no LOAD_DUTY rows")
    if any(cycles == 0 for *_, cycles in rows):
        raise SystemExit(f"{args.duty_log}: a monitor counted no cycle")
    if "BENCH PASS" not in open(args.duty_log).read():
        raise SystemExit(f"{args.duty_log}: the workload did not pass")

    clocks = read_instances(f"{args.clock_run}/instances_clocks.tsv")
    capacitance, voltage = clock_pin_capacitance(args.liberty)
    densities = clock_densities(args.activity)
    # Spare flops that a metal ECO used carry the RTL register's name here
    bound = {}
    if args.binding:
        with open(args.binding) as binding:
            for line in binding:
                parts = line.rstrip("\n").split("\t")
                if len(parts) >= 3 and parts[2].startswith("spare_"):
                    bound[parts[2]] = f"{args.binding_unit}.{parts[0]}"
        if not bound:
            raise SystemExit(f"{args.binding}: no spare flop bound")

    flops = []
    for spare, (cell, internal, switching, leakage, total) in clocks.items():
        name = bound.get(spare, spare)
        if not REGISTER.match(cell) or name.startswith("spare_"):
            continue
        base = name.split("$")[0]
        found = re.match(r"^(.*)\.([A-Za-z_]\w*(?:\[\d+\])??)(?:\[(\d+)\])?$", base)
        if not found:
            continue
        unit, flop, index = found.group(1), found.group(2), int(found.group(3) or 0)
        pin = 0.5 * capacitance.get(cell, 0.0) * 1e-15 * voltage ** 2 * densities.get(spare, 0.0) * 1e3
        flops.append((unit, flop, index, internal, pin))

    reference = clocks.get(args.reference_gate)
    if reference is None:
        raise SystemExit(f"no instance {args.reference_gate} in the clock-only run")
    # CLK capacitance of the gate cells, to scale the reference gate's power
    gate_cap = {}
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as library:
            for line in library:
                found = re.match(r"\s*cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    pin = None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*capacitance\s*:\s*([\d.]+)", line)
                if found and cell and pin == "CLK":
                    gate_cap.setdefault(cell, float(found.group(1)))
                    cell = None
    reference_cap = gate_cap.get(reference[0])
    if reference_cap is None:
        raise SystemExit(f"no CLK capacitance of {reference[0]} in the Liberty files")

    def gate_power(size):
        cell = {"ICGx1": "ICGx1_ASAP7_75t_R", "ICGx4 LVT": "ICGx4_ASAP7_75t_L", "ICGx8DC": "ICGx8DC_ASAP7_75t_R"}[size]
        if cell not in gate_cap:
            raise SystemExit(f"no CLK capacitance of {cell} in the Liberty files")
        return reference[4] * gate_cap[cell] / reference_cap

    table = []
    for unit, row, kind, hits, cycles in rows:
        module = [part for part in unit.split(".") if part.startswith("u_")][-1]
        match = matcher(module, row)
        members = [(internal, pin) for flop_unit, flop, index, internal, pin in flops
                   if flop_unit == unit and match(flop, index)]
        if not members:
            raise SystemExit(f"no flops in the netlist for {unit} '{row}'")
        power = sum(internal + pin for internal, pin in members)
        table.append((unit, module, row, kind, hits, cycles, len(members), power))

    with open(args.duty, "w") as out:
        out.write(f"# generated by scripts/gating_plan.py from {args.duty_log}\n")
        out.write("unit\tgroup\tkind\tload_cycles\tcycles\tduty_pct\tflops\tclock_pin_mw\n")
        for unit, module, row, kind, hits, cycles, count, power in table:
            out.write(f"{unit}\t{row}\t{kind}\t{hits}\t{cycles}\t{100.0 * hits / cycles:.3f}\t{count}\t{power:.5f}\n")

    planned = []
    for unit, module, row, kind, hits, cycles, count, power in table:
        for enable_module, pattern, enable in ENABLES:
            if module != enable_module or not re.fullmatch(pattern + r".*", row):
                continue
            if enable.endswith("(candidate)") != (kind == "candidate"):
                continue
            duty = hits / cycles
            number, size = gates_for(count)
            gates = number * gate_power(size)
            planned.append((unit, row, count, duty, number, size, enable, power, power * (1.0 - duty) - gates))
            break

    total = sum(row[-1] for row in planned)
    with open(args.plan, "w") as out:
        out.write(f"# generated by scripts/gating_plan.py; gate power scaled from {args.reference_gate}\n")
        out.write("unit\tgroup\tflops\tduty_pct\tgates\tgate\tenable\tclock_pin_mw\tsaving_mw\n")
        for unit, row, count, duty, number, size, enable, power, saving in planned:
            out.write(f"{unit}\t{row}\t{count}\t{100.0 * duty:.3f}\t{number}\t{size}\t{enable}\t{power:.5f}\t{saving:.5f}\n")
        out.write(f"total\t\t{sum(row[2] for row in planned)}\t\t{sum(row[4] for row in planned)}\t\t\t"
                  f"{sum(row[7] for row in planned):.5f}\t{total:.5f}\n")
    print(f"gated groups: {len(planned)}, flops {sum(row[2] for row in planned)}, "
          f"gates {sum(row[4] for row in planned)}, saving {total:.3f} mW against {args.target_mw:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
