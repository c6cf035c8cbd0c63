#!/usr/bin/env python3
"""Hold a placed cotinga_dqb DEF and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_ROUTING_LAYER = "M7"
ASPECT_LIMIT = 1.5
CHAIN_SPREAD_PCT = 5.0
MIRRORED = {"FN", "S"}
BANK = "fakeram7_256x256"
LINK = "fakeram7_256x32"
TABLE = "fakeregfile_128x64"
SOUTH_PORTS = ("cfg_", "scan_", "clk_", "rst_")
ARRANGEMENTS = ("columns", "row", "pairs")
INGRESS_PORTS = ("in_tdata*", "in_tkeep*", "in_tuser*", "in_tlast", "in_tvalid")
FEEDBACK_PORTS = ("in_tready", "in_xoff*", "in_pause_*")
FEEDBACK_SPAN = 16.0
TX_CONTROLLER = "u_occ_tx."
ROW_ORDER = ("g_bank[0].u_link_bank.u_macro", "g_bank[1].u_link_bank.u_macro",
             "g_table[0].u_table.u_macro", "g_table[1].u_table.u_macro",
             "g_bank[2].u_link_bank.u_macro", "g_bank[3].u_link_bank.u_macro")
PAIR_HALVES = ("u_macro_low", "u_macro_high")
PAIR_CHANNEL_RANGE = (12.0, 20.0)
PIN_GRID = 2.16
PIN_EDGE_DEPTH = 0.1


class Failure(Exception):
    pass


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
                if not match:
                    continue
                value = resolve(match.group(2), settings)
                if value is not None:
                    settings[match.group(1)] = value
    return settings


def resolve(value, settings):
    # A value that names an environment variable or a setting not read yet is
    # left out, so that a check needing it reports it missing
    if "$" not in value:
        return value
    references = re.findall(r"\$\{?(\w+)\}?", value)
    if "$::" in value or not references or any(name not in settings for name in references):
        return None
    return re.sub(r"\$\{?(\w+)\}?", lambda match: settings[match.group(1)], value)


def number(settings, name):
    if name not in settings:
        raise Failure(f"settings lack {name}")
    return float(settings[name])


def arrangement_of(settings):
    if "macro_arrangement" not in settings:
        raise Failure("settings lack macro_arrangement")
    arrangement = settings["macro_arrangement"]
    if arrangement not in ARRANGEMENTS:
        raise Failure(f"macro_arrangement is {arrangement}, not one of {', '.join(ARRANGEMENTS)}")
    return arrangement


def bank_master(settings):
    if arrangement_of(settings) != "pairs":
        return BANK
    if "bank_half_master" not in settings:
        raise Failure("settings lack bank_half_master")
    return settings["bank_half_master"]


def macro_masters(settings):
    return (bank_master(settings), LINK, TABLE)


def read_lef_sizes(platform_dir):
    sizes = {}
    kinds = {}
    pin_spans = {}
    files = glob.glob(os.path.join(platform_dir, "lef", "*.lef"))
    if not files:
        raise Failure(f"no LEF files under {platform_dir}/lef")
    for path in files:
        master = None
        pin = None
        spans = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes.setdefault(master, (float(words[1]), float(words[3])))
                elif master and len(words) >= 2 and words[0] == "CLASS":
                    kinds.setdefault(master, " ".join(words[1:]).rstrip(" ;"))
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = {"use": "SIGNAL", "x": []}
                elif pin is not None and len(words) >= 2 and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and len(words) >= 5 and words[0] == "RECT":
                    pin["x"] += [float(words[1]), float(words[3])]
                elif pin is not None and words[:1] == ["END"] and len(words) >= 2:
                    # Signal pins only: the power pins run across the whole macro
                    if pin["use"] in ("SIGNAL", "CLOCK") and pin["x"]:
                        count, low, high = spans.get(master, (0, float("inf"), float("-inf")))
                        spans[master] = (count + 1, min(low, min(pin["x"])), max(high, max(pin["x"])))
                    pin = None
        for master, span in spans.items():
            pin_spans.setdefault(master, span)
    return sizes, kinds, pin_spans


def section(text, name):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Failure(f"DEF has no {name} section")
    return match.group(1)


def read_pins(text, scale):
    pins = {}
    for statement in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        if name and "+ SPECIAL" not in statement:
            if not place or not layer:
                raise Failure(f"pin {name.group(1)} is not placed")
            pins[name.group(1)] = {"x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale,
                                   "layer": layer.group(1)}
    return pins


def read_outline(text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Failure("DEF lacks UNITS or DIEAREA")
    scale = float(units.group(1))
    return scale, [int(value) / scale for value in die.groups()]


def read_pin_table(path):
    with open(path) as handle:
        text = handle.read()
    scale, die = read_outline(text)
    pins = read_pins(text, scale)
    if not pins:
        raise Failure(f"{path} has no signal pins")
    return {"die": die, "pins": pins}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    scale, design["die"] = read_outline(text)

    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "status": status,
                               "x": int(x) / scale, "y": int(y) / scale, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", statement):
            raise Failure(f"unplaced component: {statement.split()[1]}")
    design["components"] = components

    design["pins"] = read_pins(text, scale)

    stripes = []
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                             section(text, "SPECIALNETS")):
        layer, width, x0, y0, x1, y1 = match.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        # Special wires end flush with their points; the width lies across them
        half_x = int(width) / 2.0 if x0 == x1 else 0.0
        half_y = int(width) / 2.0 if y0 == y1 else 0.0
        stripes.append((layer, (min(x0, x1) - half_x) / scale, (min(y0, y1) - half_y) / scale,
                        (max(x0, x1) + half_x) / scale, (max(y0, y1) + half_y) / scale))
    design["stripes"] = stripes

    blockages = []
    if re.search(r"^BLOCKAGES", text, re.M):
        for statement in section(text, "BLOCKAGES").split(";"):
            match = re.search(r"PLACEMENT(.*?)RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              statement, re.S)
            if match:
                density = re.search(r"PARTIAL\s+([\d.]+)", match.group(1))
                box = [int(value) / scale for value in match.groups()[1:]]
                blockages.append({"box": box, "density": float(density.group(1)) if density else 0.0})
    design["blockages"] = blockages

    routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\b", section(text, "NETS"))) \
        if re.search(r"^NETS", text, re.M) else set()
    design["routed_layers"] = routed_layers
    return design


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(design, settings, sizes, kinds, results):
    margin = number(settings, "core_margin")
    x0, y0, x1, y1 = design["die"]
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    area = 0.0
    for component in design["components"]:
        if component["master"] not in sizes:
            raise Failure(f"no LEF size for {component['master']}")
        if kinds.get(component["master"], "").startswith("CORE SPACER"):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    utilization = 100.0 * area / core_area
    target = number(settings, "utilization_target_pct")
    tolerance = number(settings, "utilization_tolerance_pct")
    results.append((abs(utilization - target) <= tolerance,
                    f"utilization {utilization:.1f}% (target {target:.0f} +- {tolerance:.0f})"))


def check_die(design, settings, results):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    results.append((aspect <= ASPECT_LIMIT, f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}"))

    margin = number(settings, "core_margin")
    width, height = width - 2 * margin, height - 2 * margin
    aspect = max(width, height) / min(width, height)
    results.append((aspect <= ASPECT_LIMIT, f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}"))


def macros_of(design, master):
    return [component for component in design["components"] if component["master"] == master]


def check_macros(design, settings, sizes, pin_spans, results):
    masters = macro_masters(settings)
    bank = masters[0]
    pairs = arrangement_of(settings) == "pairs"
    macros = [component for component in design["components"] if component["master"] in masters]
    counts = {master: len(macros_of(design, master)) for master in masters}
    results.append((counts == {bank: 8 if pairs else 4, LINK: 4, TABLE: 2}, f"macros {counts}"))
    for macro in macros:
        results.append((macro["status"] in ("FIXED", "FIRM"),
                        f"{macro['name']} is {macro['status']}"))
    boxes = [(macro["name"], box_of(macro, sizes)) for macro in macros]
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if overlaps(box, other_box):
                results.append((False, f"{name} overlaps {other}"))

    if pairs:
        block_west = check_pairs(design, settings, sizes, pin_spans, macros_of(design, bank), results)
        if block_west is not None:
            check_link_columns(design, sizes, block_west, results)
            check_link_places(design, settings, sizes, results)
        return

    # Bank block: west column mirrored, east column not, pin edges facing one channel
    banks = macros_of(design, BANK)
    if len(banks) != 4:
        return
    columns = sorted({round(bank["x"], 2) for bank in banks})
    if len(columns) != 2:
        results.append((False, f"cell banks stand in {len(columns)} columns, not 2"))
        return
    west = [bank for bank in banks if round(bank["x"], 2) == columns[0]]
    east = [bank for bank in banks if round(bank["x"], 2) == columns[1]]
    results.append((all(bank["orient"] in MIRRORED for bank in west),
                    "west bank column mirrored (pins east): " + " ".join(b["orient"] for b in west)))
    results.append((all(bank["orient"] not in MIRRORED for bank in east),
                    "east bank column not mirrored (pins west): " + " ".join(b["orient"] for b in east)))
    channel = columns[1] - box_of(west[0], sizes)[2]
    wanted = number(settings, "bank_channel")
    results.append((abs(channel - wanted) <= 1.0, f"bank channel {channel:.2f} um (wanted {wanted:.0f})"))
    x0, y0, x1, y1 = design["die"]
    east_strip = x1 - number(settings, "core_margin") - box_of(east[0], sizes)[2]
    results.append((abs(east_strip - number(settings, "east_strip")) <= 1.0,
                    f"east strip {east_strip:.2f} um"))

    if arrangement_of(settings) == "row":
        check_bank_top(design, settings, sizes, west, east, results)
        check_row(design, settings, sizes, banks, results)
        return

    check_link_columns(design, sizes, columns[0], results)


def check_link_columns(design, sizes, block_west, results):
    # Link and table memories west of the banks, the two columns facing each other
    small = macros_of(design, LINK) + macros_of(design, TABLE)
    small_columns = sorted({round(macro["x"], 2) for macro in small})
    results.append((len(small_columns) == 2 and small_columns[1] < block_west,
                    f"link and table memories in {len(small_columns)} columns west of the banks"))
    if len(small_columns) == 2:
        for macro in small:
            facing_east = round(macro["x"], 2) == small_columns[0]
            good = (macro["orient"] in MIRRORED) == facing_east
            results.append((good, f"{macro['name']} {macro['orient']} faces the queue logic"))


def check_link_places(design, settings, sizes, results):
    core_x0 = design["die"][0] + number(settings, "core_margin")
    link_width = sizes[LINK][0]
    west = core_x0 + number(settings, "ingress_strip")
    wanted = [west, west + link_width + number(settings, "queue_channel")]
    found = sorted({round(macro["x"], 3) for macro in macros_of(design, LINK) + macros_of(design, TABLE)})
    tolerance = number(settings, "site_width") + 0.0005
    good = len(found) == 2 and all(abs(here - there) <= tolerance for here, there in zip(found, wanted))
    results.append((good, "link and table columns at x " + " and ".join(f"{x:.2f}" for x in found)
                    + f", as in the columns arrangement ({wanted[0]:.2f} and {wanted[1]:.2f})"))


def pin_reach(component, sizes, pin_spans):
    _, low, high = pin_spans[component["master"]]
    width = sizes[component["master"]][0]
    if component["orient"] in MIRRORED:
        return component["x"] + width - high, component["x"] + width - low
    return component["x"] + low, component["x"] + high


def check_pairs(design, settings, sizes, pin_spans, halves, results):
    halo = number(settings, "macro_halo")
    by_name = {plain(half["name"]): half for half in halves}
    names = [f"g_bank[{bank}].u_cell_bank.{half}" for bank in range(4) for half in PAIR_HALVES]
    missing = [name for name in names if name not in by_name]
    if missing:
        results.append((False, "bank halves missing: " + " ".join(missing)))
        return None
    low = [by_name[f"g_bank[{bank}].u_cell_bank.u_macro_low"] for bank in range(4)]
    high = [by_name[f"g_bank[{bank}].u_cell_bank.u_macro_high"] for bank in range(4)]
    low_boxes = [box_of(half, sizes) for half in low]
    high_boxes = [box_of(half, sizes) for half in high]

    # The halves' signal pins, clock included, along one edge
    master = low[0]["master"]
    if master not in pin_spans:
        raise Failure(f"no signal pins of {master} in its LEF")
    count, west, east = pin_spans[master]
    results.append((west >= 0.0 and east <= PIN_EDGE_DEPTH,
                    f"{count} signal pins of {master} on its west edge in R0, x {west:.3f} to {east:.3f}"))

    # Each bank a facing pair: the low half mirrored on the west, so that both pin edges face the channel
    for bank in range(4):
        label = f"g_bank[{bank}].u_cell_bank"
        low_pins = pin_reach(low[bank], sizes, pin_spans)
        high_pins = pin_reach(high[bank], sizes, pin_spans)
        facing = (low[bank]["orient"] == "FN" and high[bank]["orient"] == "N"
                  and low_boxes[bank][2] <= high_boxes[bank][0] and abs(low[bank]["y"] - high[bank]["y"]) < 0.005
                  and low_pins[0] >= low_boxes[bank][2] - PIN_EDGE_DEPTH
                  and high_pins[1] <= high_boxes[bank][0] + PIN_EDGE_DEPTH)
        results.append((facing, f"{label} halves face their channel: "
                                f"low {low[bank]['orient']} at x {low_boxes[bank][0]:.2f}, "
                                f"high {high[bank]['orient']} at x {high_boxes[bank][0]:.2f}"))
        side = "left" if bank < 2 else "right"
        wanted = number(settings, f"{side}_pair_channel")
        channel = high_boxes[bank][0] - low_boxes[bank][2]
        narrowest, widest = PAIR_CHANNEL_RANGE
        good = abs(channel - wanted) <= 1.0 and narrowest - 0.005 <= channel <= widest + 0.005
        results.append((good, f"{label} channel {channel:.2f} um ({side}_pair_channel {wanted:g}, "
                              f"{narrowest:.0f} to {widest:.0f} allowed)"))

    # Banks 0 and 1 in the left pair column, 2 and 3 in the right one
    stacked = all(abs(low[lower]["x"] - low[lower + 1]["x"]) < 0.005
                  and abs(high[lower]["x"] - high[lower + 1]["x"]) < 0.005
                  and low[lower]["y"] < low[lower + 1]["y"] for lower in (0, 2))
    results.append((stacked and low_boxes[0][0] < low_boxes[2][0],
                    f"pair columns: g_bank[0] under g_bank[1] from x {low_boxes[0][0]:.2f}, "
                    f"g_bank[2] under g_bank[3] from x {low_boxes[2][0]:.2f}"))
    meeting = low_boxes[2][0] - high_boxes[0][2]
    tolerance = number(settings, "site_width") + 0.0005
    results.append((abs(meeting - 2 * halo) <= tolerance,
                    f"pair columns back to back, {meeting:.2f} um apart (two {halo:.0f} um halos)"))
    core_x1 = design["die"][2] - number(settings, "core_margin")
    east_strip = core_x1 - max(high_boxes[2][2], high_boxes[3][2])
    results.append((abs(east_strip - number(settings, "east_strip")) <= 1.0, f"east strip {east_strip:.2f} um"))

    # Two rows across both pair columns, centred on the core as the single banks are
    lower_row = {round(half["y"], 3) for bank in (0, 2) for half in (low[bank], high[bank])}
    upper_row = {round(half["y"], 3) for bank in (1, 3) for half in (low[bank], high[bank])}
    height = sizes[low[0]["master"]][1]
    level = len(lower_row) == 1 and len(upper_row) == 1
    bottom, top = min(lower_row), max(upper_row)
    pitch = top - bottom
    # Rows stand on the 2.16 um pin grid, so the upper row may lie up to one step above the lower one's top
    results.append((level and height - 0.005 <= pitch <= height + PIN_GRID + 0.005,
                    "bank rows at y " + " ".join(f"{y:.2f}" for y in sorted(lower_row | upper_row))
                    + f", {pitch - height:.2f} um between them"))
    core_y0 = design["die"][1] + number(settings, "core_margin")
    core_y1 = design["die"][3] - number(settings, "core_margin")
    middle = (bottom + top + height) / 2.0
    core_middle = (core_y0 + core_y1) / 2.0
    results.append((abs(middle - core_middle) <= PIN_GRID / 2.0 + 0.005,
                    f"bank block at y {bottom:.2f} to {top + height:.2f}, middle {middle:.2f}, "
                    f"core middle {core_middle:.2f}"))

    # Room for the queue pipeline between the link columns and the block
    link_east = max(box_of(macro, sizes)[2] for macro in macros_of(design, LINK) + macros_of(design, TABLE))
    block_west = min(box[0] for box in low_boxes + high_boxes)
    gap = block_west - link_east - 2 * halo
    minimum = number(settings, "bank_gap_min")
    results.append((gap >= minimum - 0.005,
                    f"{gap:.2f} um between the link columns' halos and the bank block's (at least {minimum:.1f})"))
    return block_west


def plain(name):
    return name.replace("\\", "")


def check_bank_top(design, settings, sizes, west, east, results):
    halo = number(settings, "macro_halo")
    core_top = design["die"][3] - number(settings, "core_margin")
    gaps = [core_top - max(box_of(bank, sizes)[3] for bank in column) for column in (west, east)]
    results.append((all(-0.005 <= gap <= halo + 0.005 for gap in gaps),
                    "bank block under the north edge: " + " and ".join(f"{gap:.2f}" for gap in gaps)
                    + f" um below the core top (at most {halo:.0f})"))


def check_row(design, settings, sizes, banks, results):
    halo = number(settings, "macro_halo")
    by_name = {plain(component["name"]): component for component in design["components"]}
    missing = [name for name in ROW_ORDER if name not in by_name]
    if missing:
        results.append((False, "row lacks " + " ".join(missing)))
        return
    boxes = {name: box_of(by_name[name], sizes) for name in ROW_ORDER}

    # One row, in data order from west to east
    shared = min(box[3] for box in boxes.values()) - max(box[1] for box in boxes.values())
    results.append((shared > 0, f"link and table memories share {max(shared, 0.0):.2f} um of height in one row"))
    order = sorted(ROW_ORDER, key=lambda name: boxes[name][0])
    results.append((order == list(ROW_ORDER),
                    "row from west to east: " + " ".join(name.rsplit(".", 1)[0] for name in order)))

    # Facing pairs, the table pair's channel at the die's middle
    wanted = number(settings, "row_pair_channel")
    for west_name, east_name in zip(ROW_ORDER[0::2], ROW_ORDER[1::2]):
        west, east = by_name[west_name], by_name[east_name]
        label = f"{west_name.rsplit('.', 1)[0]} and {east_name.rsplit('.', 1)[0]}"
        results.append((west["orient"] in MIRRORED and east["orient"] not in MIRRORED,
                        f"{label} face their channel: {west['orient']} {east['orient']}"))
        channel = boxes[east_name][0] - boxes[west_name][2]
        results.append((abs(channel - wanted) <= 1.0, f"{label} channel {channel:.2f} um (wanted {wanted:.0f})"))
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2.0
    centre = (boxes[ROW_ORDER[2]][2] + boxes[ROW_ORDER[3]][0]) / 2.0
    tolerance = number(settings, "site_width") + 0.0005
    results.append((abs(centre - middle) <= tolerance,
                    f"table channel centred at x {centre:.3f}, die middle {middle:.3f}"))

    # South strip below, a gap to the bank block above
    core_bottom = y0 + number(settings, "core_margin")
    south = min(box[1] for box in boxes.values()) - halo - core_bottom
    strip = number(settings, "south_strip")
    results.append((south >= strip - 0.005,
                    f"row halo {south:.2f} um above the core bottom (south strip {strip:.0f})"))
    gap = min(box_of(bank, sizes)[1] for bank in banks) - max(box[3] for box in boxes.values()) - 2 * halo
    results.append((gap > 0, f"{gap:.2f} um between the row's halo and the bank block's"))


def check_keepouts(design, settings, sizes, results, final=False):
    halo = number(settings, "macro_halo")
    masters = macro_masters(settings)
    macros = [component for component in design["components"] if component["master"] in masters]
    cells = [component for component in design["components"] if component["master"] not in masters]
    intruders = 0
    for macro in macros:
        x0, y0, x1, y1 = box_of(macro, sizes)
        halo_box = [x0 - halo + 0.01, y0 - halo + 0.01, x1 + halo - 0.01, y1 + halo - 0.01]
        for cell in cells:
            if overlaps(box_of(cell, sizes), halo_box):
                intruders += 1
    results.append((intruders == 0, f"{intruders} cells inside the {halo:.0f} um macro halos"))

    # Pin-side keep-outs: a partial blockage along the pin edge of each macro.
    # The route stage takes them out before fill, so a final layout has none.
    keepout = number(settings, "pin_side_keepout")
    if final:
        print("SKIP pin-side keep-outs: placement aids, removed before fill")
    for macro in macros if not final else []:
        x0, y0, x1, y1 = box_of(macro, sizes)
        mirrored = macro["orient"] in MIRRORED
        pin_x = x1 if mirrored else x0
        # Only a blockage on the pin side counts, because a narrow channel
        # brings the facing macro's keep-out within reach as well
        found = [blockage for blockage in design["blockages"]
                 if 0 < blockage["density"] < 100
                 and (blockage["box"][0] >= pin_x - 0.005 if mirrored else blockage["box"][2] <= pin_x + 0.005)
                 and min(abs(blockage["box"][0] - pin_x), abs(blockage["box"][2] - pin_x)) <= halo + keepout
                 and blockage["box"][1] <= y0 + 0.5 and blockage["box"][3] >= y1 - 0.5]
        results.append((len(found) == 1, f"{macro['name']} pin-side keep-out"))

    # M6 bus bands over every bank column, free of straps
    banks = macros_of(design, masters[0])
    band = number(settings, "bus_band_height")
    columns = {}
    for bank in banks:
        columns.setdefault(round(bank["x"], 2), []).append(box_of(bank, sizes))
    for column, boxes in sorted(columns.items()):
        boxes.sort(key=lambda box: box[1])
        middle = (boxes[0][3] + boxes[-1][1]) / 2.0
        region = [boxes[0][0], middle - band / 2.0 + 0.5, boxes[0][2], middle + band / 2.0 - 0.5]
        crossing = [stripe for stripe in design["stripes"] if stripe[0] == "M6" and overlaps(stripe[1:], region)]
        results.append((not crossing,
                        f"M6 bus band over the bank column at x {column:.1f}: {len(crossing)} straps cross it"))


def check_pins(design, settings, results):
    x0, y0, x1, y1 = design["die"]
    misplaced = []
    for name, pin in design["pins"].items():
        if name.startswith("in_"):
            side_ok = abs(pin["x"] - x0) < 1.0
        elif name.startswith("tx"):
            side_ok = abs(pin["x"] - x1) < 1.0
        elif name.startswith(SOUTH_PORTS):
            side_ok = abs(pin["y"] - y0) < 1.0
        else:
            side_ok = False
        if not side_ok:
            misplaced.append(name)
    results.append((not misplaced, f"{len(misplaced)} pins off their side {misplaced[:5]}"))
    for name in ("clk_core", "scan_clk", "clk_tx", "clk_cfg"):
        if name not in design["pins"]:
            raise Failure(f"no pin {name}")
    middle = (x0 + x1) / 2.0
    pitch = number(settings, "clock_pin_pitch")
    core_clock, scan_clock = design["pins"]["clk_core"], design["pins"]["scan_clk"]
    results.append((abs(core_clock["x"] - middle) <= pitch and abs(scan_clock["x"] - core_clock["x"]) <= 2 * pitch,
                    f"clk_core at {core_clock['x']:.1f} and scan_clk at {scan_clock['x']:.1f}, middle {middle:.1f}"))
    strip_start = x1 - number(settings, "core_margin") - number(settings, "east_strip")
    tx_clock = design["pins"]["clk_tx"]
    results.append((tx_clock["x"] >= strip_start, f"clk_tx at {tx_clock['x']:.1f}, east strip from {strip_start:.1f}"))


def pins_matching(design, patterns):
    return {name: pin for name, pin in design["pins"].items()
            if any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)}


def within(pins, low, high, label, span_text, results):
    heights = [pin["y"] for pin in pins.values()]
    if not heights:
        results.append((False, f"no {label}"))
        return
    results.append((low - 0.005 <= min(heights) and max(heights) <= high + 0.005,
                    f"{len(heights)} {label} at y {min(heights):.1f} to {max(heights):.1f}, "
                    f"{span_text} {low:.1f} to {high:.1f}"))


def check_row_pins(design, settings, sizes, results):
    margin = number(settings, "core_margin")
    core_top = design["die"][3] - margin
    columns = {}
    for bank in macros_of(design, BANK):
        columns.setdefault(round(bank["x"], 2), []).append(box_of(bank, sizes))
    if len(macros_of(design, BANK)) != 4 or len(columns) != 2:
        results.append((False, "pins over the bank block: no 2 x 2 bank block"))
        return
    bank_bottom = min(box[1] for boxes in columns.values() for box in boxes)
    for boxes in columns.values():
        boxes.sort(key=lambda box: box[1])
    # The bank rows stand on the 2.16 um pin grid, which their height is not a
    # multiple of, so a sliver lies between them: the band's middle may be anywhere in it
    seam_low = min(boxes[0][3] for boxes in columns.values())
    seam_high = max(boxes[-1][1] for boxes in columns.values())

    # Egress groups over the bank block, channel 0 at the top
    slice_height = (core_top - bank_bottom) / 4.0
    for channel in range(4):
        top = core_top - channel * slice_height
        within(pins_matching(design, [f"tx{channel}_*"]), top - slice_height, top,
               f"tx{channel}_* pins", "slice", results)

    # Ingress about the bus band, feedback below it
    span = number(settings, "ingress_pin_span")
    within(pins_matching(design, INGRESS_PORTS), seam_low - span / 2.0, seam_high + span / 2.0, "ingress pins",
           f"span about the bank rows' seam at {seam_low:.2f} to {seam_high:.2f}:", results)
    within(pins_matching(design, FEEDBACK_PORTS), seam_low - span / 2.0 - FEEDBACK_SPAN, seam_high - span / 2.0,
           "feedback pins", "span", results)
    grouped = pins_matching(design, INGRESS_PORTS + FEEDBACK_PORTS)
    others = [name for name in design["pins"] if name.startswith("in_") and name not in grouped]
    results.append((not others, f"{len(others)} west pins outside the ingress and feedback groups {others[:5]}"))


def check_tx_controller(design, settings, sizes, results):
    halo = number(settings, "macro_halo")
    row_east = max(box_of(component, sizes)[2] for component in design["components"]
                   if plain(component["name"]) in ROW_ORDER)
    cells = [box_of(component, sizes) for component in design["components"]
             if component["name"].startswith(TX_CONTROLLER)]
    if not cells:
        results.append((False, f"no {TX_CONTROLLER}* cells"))
        return
    west = min(box[0] for box in cells)
    results.append((west >= row_east + halo - 0.005,
                    f"{len(cells)} clk_tx controller cells from x {west:.2f}, "
                    f"row and halo end at {row_east + halo:.2f}"))


def edge_orders(die, pins):
    x0, y0, x1, y1 = die
    edges = {"west": [], "east": [], "south": [], "north": [], "off": []}
    for name, pin in pins.items():
        if abs(pin["x"] - x0) < 1.0:
            edges["west"].append((pin["y"], plain(name)))
        elif abs(pin["x"] - x1) < 1.0:
            edges["east"].append((pin["y"], plain(name)))
        elif abs(pin["y"] - y0) < 1.0:
            edges["south"].append((pin["x"], plain(name)))
        elif abs(pin["y"] - y1) < 1.0:
            edges["north"].append((pin["x"], plain(name)))
        else:
            edges["off"].append((0.0, plain(name)))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def check_pin_order(design, path, results):
    table = read_pin_table(path)
    wanted = edge_orders(table["die"], table["pins"])
    found = edge_orders(design["die"], design["pins"])
    results.append((not found["off"] and not wanted["off"],
                    f"{len(found['off'])} pins off the die edge here, {len(wanted['off'])} in {path}"))
    for edge in ("west", "east", "south", "north"):
        if not wanted[edge] and not found[edge]:
            continue
        if found[edge] == wanted[edge]:
            results.append((True, f"pin order on the {edge} edge: {len(found[edge])} pins as in {path}"))
            continue
        place = next((index for index, (here, there) in enumerate(zip(found[edge], wanted[edge])) if here != there),
                     min(len(found[edge]), len(wanted[edge])))
        here = found[edge][place] if place < len(found[edge]) else "nothing"
        there = wanted[edge][place] if place < len(wanted[edge]) else "nothing"
        results.append((False, f"pin order on the {edge} edge: {here} at place {place + 1} where {path} has {there} "
                               f"({len(found[edge])} pins here, {len(wanted[edge])} there)"))


def check_layers(design, settings, results):
    top = settings.get("max_routing_layer", "")
    results.append((top in ROUTING_LAYERS and ROUTING_LAYERS.index(top) <= ROUTING_LAYERS.index(TOP_ROUTING_LAYER),
                    f"settings route signals up to {top}"))
    used = {pin["layer"] for pin in design["pins"].values()} | {stripe[0] for stripe in design["stripes"]} \
        | design["routed_layers"]
    above = sorted(layer for layer in used if layer not in ROUTING_LAYERS)
    results.append((not above, f"layers in use {sorted(used)}"))


def check_chains(path, settings, results):
    count = int(number(settings, "scan_chain_count"))
    lengths = []
    ends = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            lengths.append(int(words[1]))
            ends.append(words[4])
    results.append((len(lengths) == count, f"{len(lengths)} scan chains (wanted {count})"))
    if not lengths:
        return
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    results.append((spread <= CHAIN_SPREAD_PCT,
                    f"chains of {min(lengths)} to {max(lengths)} flops, spread {spread:.2f}%"))
    first_stages = [end for end in ends if "stage1_q" in end]
    results.append((not first_stages, f"{len(first_stages)} chains end on a synchronizer's first stage"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/cotinga_dqb/place.def", help="placed DEF")
    parser.add_argument("--settings", action="append",
                        help="layout settings, later files overriding earlier ones (default: flow/settings.tcl)")
    parser.add_argument("--pin-order", help="pin table whose order along each edge the layout keeps")
    parser.add_argument("--chains", help="chain table of the scan stitching (default: beside the DEF)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--final", action="store_true", help="a routed and filled layout")
    args = parser.parse_args()
    if not args.platform and os.environ.get("FLOW_HOME"):
        args.platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not args.settings:
        args.settings = ["flow/settings.tcl"]
    if not args.chains:
        args.chains = os.path.join(os.path.dirname(args.def_file), "scan_chains.txt")

    results = []
    try:
        if not args.platform:
            raise Failure("PLATFORM_DIR is not set")
        settings = read_settings(args.settings)
        sizes, kinds, pin_spans = read_lef_sizes(args.platform)
        design = read_def(args.def_file)
        arrangement = arrangement_of(settings)
        check_die(design, settings, results)
        check_utilization(design, settings, sizes, kinds, results)
        check_macros(design, settings, sizes, pin_spans, results)
        check_keepouts(design, settings, sizes, results, args.final)
        check_pins(design, settings, results)
        if arrangement == "row":
            check_row_pins(design, settings, sizes, results)
            check_tx_controller(design, settings, sizes, results)
        if args.pin_order:
            check_pin_order(design, args.pin_order, results)
        elif arrangement == "row":
            results.append((False, "pin order: the row arrangement needs a --pin-order table"))
        check_layers(design, settings, results)
        check_chains(args.chains, settings, results)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        results.append((False, f"check could not run: {error}"))

    for passed, text in results:
        print(("PASS " if passed else "FAIL ") + text)
    failed = sum(1 for passed, _ in results if not passed)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
