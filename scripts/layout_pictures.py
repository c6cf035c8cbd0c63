#!/usr/bin/env python3
"""Pictures of a DEF at one scale: floorplan by unit, routed wires, highlighted cells."""

import argparse
import collections
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import numpy as np

# Units by the first part of the instance name, in legend order. Cells that
# synthesis left without a hierarchical name are given a unit from the cells
# and ports that they connect to.
UNITS = [
    ("ingress", r"u_ingress\.", "#4e79a7"),
    ("queue pipeline", r"(u_queue_pipe|u_alloc|u_arbiter|u_xbar)\.", "#f28e2b"),
    ("migration", r"u_migrate\.", "#e15759"),
    ("egress channel 0", r"g_channel\[0\]\.", "#59a14f"),
    ("egress channel 1", r"g_channel\[1\]\.", "#8cd17d"),
    ("egress channel 2", r"g_channel\[2\]\.", "#499894"),
    ("egress channel 3", r"g_channel\[3\]\.", "#86bcb6"),
    ("schedulers", r"g_sched\[\d+\]\.", "#edc948"),
    ("bank and table logic", r"(g_bank|g_table)\[\d+\]\.", "#b07aa1"),
    ("registers", r"(u_regs|u_cfg_port)\.", "#ff9da7"),
    ("clocks, resets, scan", r"(u_occ_\w+\.|u_\w+_reset_sync\.|clk(buf|pad|macro)_|scan_)", "#9c755f"),
]
UNASSIGNED = ("no unit found", "#c8c8c8")

# Port groups: pattern, label at the edge, name in the legend, unit
PORT_GROUPS = [
    (r"in_", "in_*", "ingress", "ingress"),
    (r"tx(\d+)_", "tx{0}_*", "egress {0}", "egress channel {0}"),
    (r"cfg_", "cfg_*", "register port", "registers"),
    (r"(clk|rst|scan)", "clk rst scan", "", None),
]

PHYSICAL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)")

# Wire colour and strength by layer. The lower layers, which carry the
# short local wires, stay grey so that the upper layers read through them.
WIRE_STYLES = {"M1": ("#9a9a9a", 0.25), "M2": ("#a0a0a0", 0.25), "M3": ("#8c8c8c", 0.25),
               "M4": ("#2e9e44", 0.45), "M5": ("#f08c00", 0.5), "M6": ("#3b6fd6", 0.5),
               "M7": ("#d6336c", 0.55)}
OTHER_WIRES = ("#6c757d", 0.5)

# Nets above this fanout (clocks, resets, scan enables) say little about
# where a cell belongs, and scan and clock pins join flops of every unit
MAX_NET_PINS = 16
SKIPPED_PINS = {"SI", "SE", "CLK", "RESET", "SETN", "RESETN"}

FONT = db.TextGenerator.default_generator()


def colour(code):
    return np.array([int(code[i:i + 2], 16) for i in (1, 3, 5)], dtype=np.float32) / 255.0


def unescape(name):
    return name.replace("\\", "")


# LEF

def read_lefs(paths):
    sizes = {}
    layers = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for master, width, height in re.findall(
                r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[master] = (float(width), float(height))
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                # PITCH may give x and y; a horizontal layer's tracks step in y
                pitches = [float(value) for value in re.search(r"PITCH\s+([\d.\s]+);", body).group(1).split()]
                horizontal = re.search(r"DIRECTION\s+HORIZONTAL", body) is not None
                layers.append((name, pitches[-1] if horizontal else pitches[0]))
    return sizes, layers


# DEF

def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return []
    end = text.find(f"\nEND {name}", start)
    body = text[text.find(";", start) + 1:end]
    return [statement.strip() for statement in body.split(";") if statement.strip()]


class Design:
    def __init__(self, path, sizes, routing_layers):
        with open(path) as handle:
            text = handle.read()
        if "\nCOMPONENTS " not in text or "DIEAREA" not in text:
            raise ValueError(f"{path} has no DIEAREA or COMPONENTS")
        header = text[:text.find("\nCOMPONENTS ")]
        self.name = re.search(r"^DESIGN\s+(\S+)", header, re.M).group(1)
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
        self.die = [int(value) for value in re.search(
            r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", header).groups()]

        # Components
        placed = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+"
                            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
        self.names, self.masters, self.boxes = [], [], []
        missing = set()
        for statement in section(text, "COMPONENTS"):
            match = placed.match(statement)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                missing.add(master)
                continue
            width, height = (round(size * self.dbu) for size in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x), int(y)
            self.names.append(unescape(name))
            self.masters.append(master)
            self.boxes.append((x, y, x + width, y + height))
        if missing:
            raise ValueError(f"no LEF size for {', '.join(sorted(missing)[:10])}")
        self.boxes = np.array(self.boxes, dtype=np.int64).reshape(-1, 4)
        self.index = {name: number for number, name in enumerate(self.names)}
        self.macros = [number for number, master in enumerate(self.masters)
                       if sizes[master][0] > 5.0 and sizes[master][1] > 5.0 and not PHYSICAL_CELLS.search(master)]
        self.physical = np.array([bool(PHYSICAL_CELLS.search(master)) for master in self.masters], dtype=bool)
        self.logic = np.flatnonzero(~self.physical & ~np.isin(np.arange(len(self.names)), self.macros))

        # Signal ports
        self.ports = []
        port = re.compile(r"^-\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
        for statement in section(text, "PINS"):
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
                continue
            match = port.match(statement)
            if match:
                self.ports.append((unescape(match.group(1)), int(match.group(2)), int(match.group(3))))

        # Nets: connections and routed segments. SPECIALNETS (supply) is not read.
        wire_layers = {name for name, _ in routing_layers}
        self.segments = collections.defaultdict(list)
        self.nets = []
        for statement in section(text, "NETS"):
            head, _, rest = statement.partition("+")
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets.append((head.split()[1], members, "USE CLOCK" in statement))
            routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\s", rest)
            if routed:
                self.read_route(rest[routed.end():].split(), wire_layers)
        self.segments = {layer: np.array(items, dtype=np.int64).reshape(-1, 4)
                         for layer, items in self.segments.items()}

    def read_route(self, tokens, wire_layers):
        layer = tokens[0]
        previous = None
        virtual = False
        position = 1
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token == "(":
                x, y = tokens[position + 1], tokens[position + 2]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                position += 4 if tokens[position + 3] == ")" else 5
                if previous is not None and not virtual and layer in wire_layers and (x, y) != previous:
                    self.segments[layer].append((min(previous[0], x), min(previous[1], y),
                                                 max(previous[0], x), max(previous[1], y)))
                previous = (x, y)
                virtual = False
            elif token == "NEW":
                layer = tokens[position + 1]
                previous = None
                position += 2
            elif token == "RECT":
                position += 7
            elif token == "VIRTUAL":
                virtual = True
                position += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            elif token == "+":
                break
            else:
                # Via name or TAPER
                position += 1


def assign_units(design):
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    unit_of_name = {name: number for number, (name, _, _) in enumerate(UNITS)}
    labels = np.full(len(design.names), -1)
    for number, name in enumerate(design.names):
        if design.physical[number]:
            continue
        for unit, pattern in enumerate(patterns):
            if pattern.match(name):
                labels[number] = unit
                break
    named = int(np.count_nonzero(labels >= 0))

    # Ports seed the cells next to them
    port_units = {}
    for port, _, _ in design.ports:
        for pattern, _, _, unit in PORT_GROUPS:
            match = re.match(pattern, port)
            if match and unit:
                port_units[port] = unit_of_name[unit.format(*match.groups())]
                break

    cell_nets = collections.defaultdict(list)
    net_members = []
    net_ports = []
    for _, members, clock in design.nets:
        if clock or len(members) > MAX_NET_PINS:
            continue
        cells, ports = [], []
        for instance, pin in members:
            if instance == "PIN":
                if unescape(pin) in port_units:
                    ports.append(port_units[unescape(pin)])
            elif pin not in SKIPPED_PINS:
                number = design.index.get(unescape(instance))
                if number is not None:
                    cells.append(number)
        if len(cells) + len(ports) < 2:
            continue
        for number in cells:
            cell_nets[number].append(len(net_members))
        net_members.append(cells)
        net_ports.append(ports)

    # Each round, every unlabelled cell takes the unit with most weight
    # among its labelled neighbours; all changes of a round land together
    open_cells = [number for number in cell_nets if labels[number] < 0]
    for _ in range(200):
        changes = []
        for number in open_cells:
            score = collections.Counter()
            for net in cell_nets[number]:
                members = net_members[net]
                weight = 1.0 / (len(members) + len(net_ports[net]) - 1)
                for other in members:
                    if labels[other] >= 0:
                        score[labels[other]] += weight
                for unit in net_ports[net]:
                    score[unit] += weight
            if score:
                changes.append((number, max(score, key=score.get)))
        if not changes:
            break
        for number, unit in changes:
            labels[number] = unit
        open_cells = [number for number in open_cells if labels[number] < 0]
    return labels, named


# Drawing

class Frame:
    """Die to pixel mapping shared by every picture, with the legend on the right."""

    def __init__(self, design, width, legend_width=250, margin=48, right=64, title=34):
        self.die = design.die
        self.left, self.top = margin, title
        die_width = design.die[2] - design.die[0]
        die_height = design.die[3] - design.die[1]
        self.scale = (width - legend_width - margin - right) / die_width
        self.width = width
        # The floorplan legend needs about 620 pixels
        self.height = max(int(round(title + die_height * self.scale + margin)), 620)
        self.legend_x = width - legend_width + 12
        self.um = self.scale * design.dbu

    def x(self, value):
        return self.left + (np.asarray(value) - self.die[0]) * self.scale

    def y(self, value):
        return self.top + (self.die[3] - np.asarray(value)) * self.scale

    def rects(self, boxes):
        return self.x(boxes[:, 0]), self.y(boxes[:, 3]), self.x(boxes[:, 2]), self.y(boxes[:, 1])

    def rect(self, box):
        return float(self.x(box[0])), float(self.y(box[3])), float(self.x(box[2])), float(self.y(box[1]))


class Canvas:
    def __init__(self, frame, background=(1.0, 1.0, 1.0)):
        self.frame = frame
        self.pixels = np.empty((frame.height, frame.width, 3), dtype=np.float32)
        self.pixels[:] = background

    def blend(self, row, column, alpha, paint):
        """Lays paint over the window at (row, column) with the given alpha array."""
        height, width = alpha.shape
        top, left = max(row, 0), max(column, 0)
        bottom = min(row + height, self.pixels.shape[0])
        right = min(column + width, self.pixels.shape[1])
        if bottom <= top or right <= left:
            return
        window = alpha[top - row:bottom - row, left - column:right - column, None]
        target = self.pixels[top:bottom, left:right]
        target *= 1.0 - window
        target += window * paint

    def cells(self, boxes, paints, supersample=2):
        """Solid boxes, drawn at a finer grid and averaged, so that a cell
        narrower than a pixel still shows"""
        height, width = self.pixels.shape[:2]
        fine = np.repeat(np.repeat(self.pixels, supersample, axis=0), supersample, axis=1)
        x0, y0, x1, y1 = (np.asarray(values) * supersample for values in self.frame.rects(boxes))
        left = np.floor(x0).astype(int)
        top = np.floor(y0).astype(int)
        right = np.maximum(np.round(x1).astype(int), left + 1)
        bottom = np.maximum(np.round(y1).astype(int), top + 1)
        for number in range(len(boxes)):
            fine[top[number]:bottom[number], left[number]:right[number]] = paints[number]
        self.pixels = fine.reshape(height, supersample, width, supersample, 3).mean(axis=(1, 3))

    def outline(self, x0, y0, x1, y1, paint, line=1.5):
        for left, top, right, bottom in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1),
                                         (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
            self.box(left, top, right, bottom, paint)

    def box(self, x0, y0, x1, y1, paint, alpha=1.0):
        """Box in pixel coordinates, with partial pixels at its edges"""
        column, row = int(np.floor(x0)), int(np.floor(y0))
        columns = np.arange(column, int(np.ceil(x1)))
        rows = np.arange(row, int(np.ceil(y1)))
        cover_x = np.clip(np.minimum(columns + 1, x1) - np.maximum(columns, x0), 0, 1)
        cover_y = np.clip(np.minimum(rows + 1, y1) - np.maximum(rows, y0), 0, 1)
        self.blend(row, column, alpha * np.outer(cover_y, cover_x), paint)

    def ring(self, x, y, radius, paint, line=1.6):
        size = int(np.ceil(radius + line)) + 1
        rows, columns = np.mgrid[-size:size + 1, -size:size + 1]
        column, row = int(round(x)), int(round(y))
        distance = np.hypot(columns + column - x, rows + row - y)
        alpha = np.clip(line / 2 + 0.5 - np.abs(distance - radius), 0.0, 1.0)
        self.blend(row - size, column - size, alpha, paint)

    def text(self, string, x, y, size, paint, anchor="left", vertical=False, halo=True):
        """Text of cap height size pixels; (x, y) is the anchor on the middle
        line, and vertical text is centred there and reads upwards. The
        stroke font of klayout has capitals only."""
        magnify = 10.0
        region = FONT.text(string, FONT.dbu(), magnify)
        step = max(1, int(round(700 * magnify / size)))
        if vertical:
            region = region.transformed(db.Trans(db.Trans.R90))
        bounds = region.bbox()
        columns = bounds.width() // step + 3
        rows = bounds.height() // step + 3
        origin = db.Point(bounds.left - step, bounds.bottom - step)
        cover = np.array(region.rasterize(origin, db.Vector(step, step), db.Vector(step, step), columns, rows),
                         dtype=np.float32)[::-1] / float(step * step)
        if vertical:
            offset_x, offset_y = -columns / 2, -rows / 2
        else:
            offset_x = {"left": 0, "centre": -columns / 2, "right": -columns}[anchor]
            offset_y = -rows / 2
        row, column = int(round(y + offset_y)), int(round(x + offset_x))
        if halo:
            grown = cover.copy()
            for shift_y, shift_x in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, -1), (1, -1), (-1, 1)):
                grown = np.maximum(grown, np.roll(np.roll(cover, shift_y, axis=0), shift_x, axis=1))
            self.blend(row, column, 0.8 * grown, np.ones(3, dtype=np.float32))
        self.blend(row, column, cover, paint)


def text_width(string, size):
    return len(string) * 600 / 700 * size


def draw_die(canvas, design):
    frame = canvas.frame
    x0, y1 = frame.x(design.die[0]), frame.y(design.die[1])
    x1, y0 = frame.x(design.die[2]), frame.y(design.die[3])
    canvas.outline(x0 - 1, y0 - 1, x1 + 1, y1 + 1, colour("#404040"), line=1.0)


def draw_macros(canvas, design, names, fill="#e6e6e6"):
    frame = canvas.frame
    ink = colour("#202020")
    for number in design.macros:
        x0, y0, x1, y1 = frame.rect(design.boxes[number])
        canvas.box(x0, y0, x1, y1, colour(fill))
        canvas.outline(x0, y0, x1, y1, ink, line=2.0)
        if names:
            label_macro(canvas, design.names[number], design.masters[number], x0, y0, x1, y1)


def label_macro(canvas, name, master, x0, y0, x1, y1):
    """Instance name split at its hierarchy dots, then the macro kind, along
    the long side of the macro at the largest size that fits"""
    vertical = (y1 - y0) > (x1 - x0)
    length = (y1 - y0 if vertical else x1 - x0) - 8
    depth = (x1 - x0 if vertical else y1 - y0) - 4
    parts = name.split(".")
    for size in (11, 10, 9, 8, 7, 6):
        lines = []
        for part in parts:
            joined = (lines[-1] + "." + part) if lines else part
            if lines and text_width(joined, size) <= length:
                lines[-1] = joined
            else:
                lines.append(part)
        lines.append(master)
        pitch = size * 1.5
        if max(text_width(line, size) for line in lines) <= length and len(lines) * pitch <= depth:
            break
    else:
        return
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    for number, line in enumerate(lines):
        offset = (number - (len(lines) - 1) / 2) * pitch
        paint = colour("#202020") if number < len(lines) - 1 else colour("#606060")
        if vertical:
            canvas.text(line, middle_x + offset, middle_y, size, paint, anchor="centre", vertical=True)
        else:
            canvas.text(line, middle_x, middle_y + offset, size, paint, anchor="centre")


def port_groups(design):
    groups = {}
    for port, x, y in design.ports:
        for order, (pattern, label, name, unit) in enumerate(PORT_GROUPS):
            match = re.match(pattern, port)
            if match:
                key = (order, label.format(*match.groups()))
                if key not in groups:
                    groups[key] = (name.format(*match.groups()), unit.format(*match.groups()) if unit else None, [])
                groups[key][2].append((x, y))
                break
    return {label: groups[(order, label)] for order, label in sorted(groups)}


def port_colour(unit):
    codes = {name: code for name, _, code in UNITS}
    return codes[unit] if unit else "#505050"


def draw_ports(canvas, design, labels=True):
    frame = canvas.frame
    die = design.die
    for label, (_, unit, points) in port_groups(design).items():
        paint = colour(port_colour(unit))
        points = np.array(points)
        # The side is the edge that the group's ports lie nearest to
        distance = [np.mean(points[:, 0] - die[0]), np.mean(die[2] - points[:, 0]),
                    np.mean(points[:, 1] - die[1]), np.mean(die[3] - points[:, 1])]
        side = "WESN"[int(np.argmin(distance))]
        tick = 7
        if side in "WE":
            edge = frame.x(die[0]) if side == "W" else frame.x(die[2])
            outward = -1 if side == "W" else 1
            for y in frame.y(points[:, 1]):
                canvas.box(min(edge, edge + outward * tick), y - 0.6, max(edge, edge + outward * tick), y + 0.6, paint)
            low, high = frame.y(points[:, 1].max()), frame.y(points[:, 1].min())
            bar = edge + outward * (tick + 3)
            canvas.box(min(bar, bar + outward * 2), low - 1, max(bar, bar + outward * 2), high + 1, paint)
            if not labels:
                continue
            # Along the edge where the group is long enough, else across it
            caption = label.upper() + f" ({len(points)})"
            if text_width(caption, 10) < high - low + 40:
                canvas.text(caption, bar + outward * 12, (low + high) / 2, 10, paint, anchor="centre", vertical=True)
            else:
                canvas.text(label.upper(), bar + outward * 5, (low + high) / 2, 9, paint,
                            anchor="left" if side == "E" else "right")
        else:
            edge = frame.y(die[1]) if side == "S" else frame.y(die[3])
            outward = 1 if side == "S" else -1
            for x in frame.x(points[:, 0]):
                canvas.box(x - 0.6, min(edge, edge + outward * tick), x + 0.6, max(edge, edge + outward * tick), paint)
            low, high = frame.x(points[:, 0].min()), frame.x(points[:, 0].max())
            bar = edge + outward * (tick + 3)
            canvas.box(low - 1, min(bar, bar + outward * 2), high + 1, max(bar, bar + outward * 2), paint)
            if labels:
                canvas.text(label.upper() + f" ({len(points)})", (low + high) / 2, bar + outward * 13, 10, paint,
                            anchor="centre")


def port_entries(design):
    entries = [("Ports", None, "heading")]
    for label, (name, unit, points) in port_groups(design).items():
        entries.append((f"{label} {name} ({len(points)})".replace("  ", " "), port_colour(unit), "box"))
    return entries


def draw_title(canvas, design, title, source):
    canvas.text(f"{design.name.upper()}  {title.upper()}", canvas.frame.left, 17, 12, colour("#202020"))
    canvas.text(os.path.basename(source).upper(), canvas.frame.legend_x, 17, 9, colour("#606060"))


def legend_entries(canvas, entries, y, size=9):
    x = canvas.frame.legend_x
    for label, code, kind in entries:
        if kind == "heading":
            y += 8
            canvas.text(label.upper(), x, y, 10, colour("#202020"))
        elif kind == "note":
            canvas.text(label.upper(), x, y, 8, colour("#606060"), halo=False)
            y -= 5
        elif kind == "ring":
            canvas.ring(x + 7, y, 5.5, colour(code))
            canvas.text(label.upper(), x + 20, y, size, colour("#202020"), halo=False)
        else:
            canvas.box(x, y - 6, x + 14, y + 6, colour(code))
            canvas.text(label.upper(), x + 20, y, size, colour("#202020"), halo=False)
        y += 20
    return y


def scale_bar(canvas, y):
    x = canvas.frame.legend_x
    length = 20 * canvas.frame.um
    ink = colour("#202020")
    canvas.box(x, y - 1, x + length, y + 1, ink)
    canvas.box(x, y - 4, x + 1.5, y + 4, ink)
    canvas.box(x + length - 1.5, y - 4, x + length, y + 4, ink)
    canvas.text("20 UM", x + length + 8, y, 9, ink, halo=False)


def floorplan(design, frame, units, named, source):
    canvas = Canvas(frame)
    paints = np.array([colour(code) for _, _, code in UNITS] + [colour(UNASSIGNED[1])])
    logic = design.logic
    canvas.cells(design.boxes[logic], paints[units[logic]])
    draw_die(canvas, design)
    draw_macros(canvas, design, names=True)
    draw_ports(canvas, design)
    draw_title(canvas, design, "floorplan by unit", source)

    counts = collections.Counter(units[logic].tolist())
    entries = [("Standard cells by unit", None, "heading")]
    for number, (name, _, code) in enumerate(UNITS):
        entries.append((f"{name} ({counts.get(number, 0)})", code, "box"))
    entries.append((f"{UNASSIGNED[0]} ({counts.get(-1, 0)})", UNASSIGNED[1], "box"))
    inferred = len(logic) - named
    entries += [(f"{named} cells named by unit,", None, "note"),
                (f"{inferred} by their connections", None, "note"),
                ("Macros", None, "heading"), ("instance, kind", "#e6e6e6", "box")]
    entries += port_entries(design)
    entries.append(("Not drawn: taps, fill, supply", None, "note"))
    y = legend_entries(canvas, entries, frame.top + 10)
    scale_bar(canvas, y + 10)
    return canvas


def crossings(line, first, last, height, width, horizontal):
    """Count of segments that run through each pixel, from their pixel line
    and their first and last pixel along it"""
    across, along = (height, width) if horizontal else (width, height)
    line = np.clip(np.floor(line).astype(int), 0, across - 1)
    first = np.clip(np.floor(first).astype(int), 0, along - 1)
    last = np.clip(np.floor(last).astype(int), 0, along - 1) + 1
    steps = np.zeros((across, along + 1), dtype=np.float32)
    np.add.at(steps, (line, first), 1)
    np.add.at(steps, (line, last), -1)
    counts = np.cumsum(steps, axis=1)[:, :along]
    return counts if horizontal else counts.T.copy()


def routed(design, frame, layers, source):
    canvas = Canvas(frame)
    logic = design.logic
    canvas.cells(design.boxes[logic], np.tile(colour("#dcdcdc"), (len(logic), 1)))
    draw_macros(canvas, design, names=False, fill="#f4f4f4")

    # Each layer's share of its tracks in a pixel sets how strongly it shows
    height, width = canvas.pixels.shape[:2]
    drawn = []
    for name, pitch in layers:
        segments = design.segments.get(name)
        if segments is None or not len(segments):
            continue
        x0, y0, x1, y1 = frame.rects(segments)
        horizontal = (x1 - x0) >= (y1 - y0)
        usage = crossings(y0[horizontal], x0[horizontal], x1[horizontal], height, width, True)
        usage += crossings(x0[~horizontal], y0[~horizontal], y1[~horizontal], height, width, False)
        code, strength = WIRE_STYLES.get(name, OTHER_WIRES)
        drawn.append((name, code, len(segments)))
        capacity = 1.0 / (frame.um * pitch)
        alpha = strength * np.clip(usage / capacity, 0.0, 1.0) ** 0.7
        canvas.blend(0, 0, alpha, colour(code))

    for number in design.macros:
        x0, y0, x1, y1 = frame.rect(design.boxes[number])
        canvas.outline(x0, y0, x1, y1, colour("#202020"), line=2.0)
    draw_die(canvas, design)
    draw_ports(canvas, design, labels=False)
    draw_title(canvas, design, "routed signal wires", source)
    entries = [("Signal wires by layer", None, "heading")]
    entries += [(f"{name} ({count} segments)", code, "box") for name, code, count in drawn]
    entries += [("Stronger colour: more tracks used", None, "note"),
                ("Cells", None, "heading"), ("standard cells", "#dcdcdc", "box"),
                ("macros", "#f4f4f4", "box"),
                ("Not drawn: supply straps, vias", None, "note")]
    entries += port_entries(design)
    y = legend_entries(canvas, entries, frame.top + 10)
    scale_bar(canvas, y + 10)
    return canvas


def highlight(design, frame, chosen, description, source, ringed=None, ring_label=""):
    canvas = Canvas(frame)
    logic = design.logic
    canvas.cells(design.boxes[logic], np.tile(colour("#d2d2d2"), (len(logic), 1)))
    draw_die(canvas, design)
    draw_macros(canvas, design, names=True, fill="#f0f0f0")
    draw_ports(canvas, design)

    # A ring around every chosen cell, so that single small cells show, and
    # a red outline for a chosen macro
    mark = colour("#d7191c")
    for number in np.intersect1d(chosen, design.macros):
        canvas.outline(*frame.rect(design.boxes[number]), mark, line=3.0)
    cells = np.setdiff1d(chosen, design.macros)
    x0, y0, x1, y1 = frame.rects(design.boxes[cells])
    for number in range(len(cells)):
        canvas.box(x0[number] - 0.5, y0[number] - 0.5, x1[number] + 0.5, y1[number] + 0.5, mark)
    # Given a second list, only its cells get a ring, in blue
    if ringed is None:
        for number in range(len(cells)):
            canvas.ring((x0[number] + x1[number]) / 2, (y0[number] + y1[number]) / 2, 6.0, mark)
    else:
        ring = colour("#2c7bb6")
        rx0, ry0, rx1, ry1 = frame.rects(design.boxes[ringed])
        for number in range(len(ringed)):
            canvas.box(rx0[number] - 0.5, ry0[number] - 0.5, rx1[number] + 0.5, ry1[number] + 0.5, ring)
            canvas.ring((rx0[number] + rx1[number]) / 2, (ry0[number] + ry1[number]) / 2, 6.0, ring)
    draw_title(canvas, design, "highlighted cells", source)
    entries = [("Highlighted", None, "heading"),
               (f"{len(chosen)} cells", "#d7191c", "ring" if ringed is None else "box")]
    if ringed is not None:
        entries.append((f"{len(ringed)} {ring_label}".strip(), "#2c7bb6", "ring"))
    entries += [(line, None, "note") for line in description]
    entries += [("Other cells", None, "heading"), ("standard cells", "#d2d2d2", "box"),
                ("macros", "#f0f0f0", "box")]
    entries += port_entries(design)
    y = legend_entries(canvas, entries, frame.top + 10)
    scale_bar(canvas, y + 10)
    return canvas


def choose(design, names_file, prefixes):
    chosen = set()
    description = []
    if names_file:
        with open(names_file) as handle:
            wanted = [unescape(line.split("#")[0].strip()) for line in handle]
        wanted = [name for name in wanted if name]
        missing = [name for name in wanted if name not in design.index]
        if missing:
            raise ValueError(f"{len(missing)} of {len(wanted)} names in {names_file} are not in the DEF, "
                             f"first {', '.join(missing[:5])}")
        chosen.update(design.index[name] for name in wanted)
        description.append(f"from {os.path.basename(names_file)}")
    for prefix in prefixes:
        found = [number for number, name in enumerate(design.names) if name.startswith(unescape(prefix))]
        if not found:
            raise ValueError(f"no instance starts with {prefix}")
        chosen.update(found)
        description.append(f"prefix {prefix}")
    if not chosen:
        raise ValueError("nothing to highlight: give --highlight-names or --highlight-prefix")
    return np.array(sorted(chosen)), description


def median_cut(colours, counts, size=256):
    """Palette of at most size colours, each the mean of a box of the colour
    cube that holds a like share of the pixels"""
    boxes = [np.arange(len(colours))]
    while len(boxes) < size:
        spans = [np.ptp(colours[box], axis=0).max() * np.sqrt(counts[box].sum()) if len(box) > 1 else -1
                 for box in boxes]
        pick = int(np.argmax(spans))
        if spans[pick] <= 0:
            break
        members = boxes.pop(pick)
        channel = np.ptp(colours[members], axis=0).argmax()
        ordered = members[np.argsort(colours[members, channel], kind="stable")]
        cumulative = np.cumsum(counts[ordered])
        cut = int(np.clip(np.searchsorted(cumulative, cumulative[-1] / 2), 1, len(ordered) - 1))
        boxes += [ordered[:cut], ordered[cut:]]
    return np.array([np.round((colours[box] * counts[box, None]).sum(axis=0) / counts[box].sum()) for box in boxes],
                    dtype=np.int32)


def write_png(path, pixels, notes):
    """Indexed PNG of at most 256 colours. A dense routed picture comes out
    at about a third of its size as RGB."""
    image = np.clip(np.round(pixels * 255.0), 0, 255).astype(np.int32)
    height, width, _ = image.shape
    codes = (image[..., 0] << 16) | (image[..., 1] << 8) | image[..., 2]
    unique, inverse, counts = np.unique(codes.ravel(), return_inverse=True, return_counts=True)
    colours = np.stack([unique >> 16, (unique >> 8) & 255, unique & 255], axis=1)
    palette = median_cut(colours, counts.astype(np.float64))
    nearest = np.empty(len(unique), dtype=np.uint8)
    for start in range(0, len(unique), 4096):
        distance = ((colours[start:start + 4096, None, :] - palette[None]) ** 2).sum(axis=2)
        nearest[start:start + 4096] = distance.argmin(axis=1)
    index = nearest[inverse].reshape(height, width)
    raw = np.concatenate([np.zeros((height, 1), dtype=np.uint8), index], axis=1).tobytes()
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)),
              (b"PLTE", palette.astype(np.uint8).tobytes())]
    chunks += [(b"tEXt", f"{key}\0{value}".encode("latin-1")) for key, value in notes]
    chunks += [(b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--pictures", nargs="+", default=["floorplan", "layout"],
                        choices=["floorplan", "layout", "highlight"])
    parser.add_argument("--highlight-names", help="file of instance names, one a line")
    parser.add_argument("--highlight-prefix", nargs="*", default=[])
    parser.add_argument("--ring-names", help="file of highlighted instances that alone get a ring")
    parser.add_argument("--ring-label", default="", help="legend text of the ringed cells")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    for path in [args.def_file] + args.lef + ([args.highlight_names] if args.highlight_names else []):
        if not os.path.isfile(path):
            sys.exit(f"layout_pictures: missing {path}")
    start = time.time()
    sizes, layers = read_lefs(args.lef)
    if not layers:
        sys.exit("layout_pictures: no routing layers in the LEFs, the technology LEF is missing")
    try:
        design = Design(args.def_file, sizes, layers)
    except ValueError as error:
        sys.exit(f"layout_pictures: {error}")
    segments = sum(len(items) for items in design.segments.values())
    print(f"read {args.def_file}: {len(design.names)} components, {len(design.macros)} macros, "
          f"{len(design.ports)} signal ports, {len(design.nets)} nets, {segments} wire segments "
          f"({time.time() - start:.1f} s)")
    if "layout" in args.pictures and not segments:
        sys.exit("layout_pictures: the DEF has no routed signal wires")
    if "highlight" in args.pictures:
        try:
            chosen, description = choose(design, args.highlight_names, args.highlight_prefix)
        except ValueError as error:
            sys.exit(f"layout_pictures: {error}")

    frame = Frame(design, args.width)
    os.makedirs(args.out_dir, exist_ok=True)
    notes = [("Software", "generated by scripts/layout_pictures.py"), ("Source", args.def_file)]
    for kind in args.pictures:
        if kind == "floorplan":
            units, named = assign_units(design)
            canvas = floorplan(design, frame, units, named, args.def_file)
        elif kind == "layout":
            canvas = routed(design, frame, layers, args.def_file)
        else:
            ringed = None
            if args.ring_names:
                ringed, _ = choose(design, args.ring_names, [])
            canvas = highlight(design, frame, chosen, description, args.def_file, ringed, args.ring_label)
        path = os.path.join(args.out_dir, f"{kind}.png")
        write_png(path, canvas.pixels, notes)
        print(f"{path}: {frame.width} x {frame.height} px, {os.path.getsize(path) // 1024} KB "
              f"({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
