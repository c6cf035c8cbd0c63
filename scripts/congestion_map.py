#!/usr/bin/env python3
"""Draw the global-route congestion of a placed DEF from the router's guides."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

# Routing layers, their direction and track pitch in um (ASAP7 technology LEF)
LAYERS = {"M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048),
          "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064)}
MACRO_BLOCKED = {"M2", "M3", "M4"}
MACROS = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64")


def read_guides(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4] in LAYERS:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    if not boxes:
        raise ValueError(f"no guides in {path}")
    return boxes


def read_macros(path, sizes):
    with open(path) as handle:
        text = handle.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    macros = []
    for master, x, y in re.findall(r"-\s+\S+\s+(" + "|".join(MACROS) + r")\s+\+\s+\w+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                   text):
        width, height = sizes[master]
        macros.append((int(x), int(y), int(x) + round(width * scale), int(y) + round(height * scale)))
    return scale, die, macros


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def colour(ratio):
    # dark blue at 0, green at 0.5, yellow at 0.8, red from 1
    stops = np.array([0.0, 0.5, 0.8, 1.0])
    red = np.interp(ratio, stops, [20, 40, 240, 230])
    green = np.interp(ratio, stops, [30, 170, 220, 20])
    blue = np.interp(ratio, stops, [90, 60, 30, 20])
    return np.stack([red, green, blue], axis=-1).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        with open(path) as handle:
            text = handle.read()
        for master, width, height in re.findall(r"^MACRO\s+(\S+)\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[master] = (float(width), float(height))
    boxes = read_guides(args.guides)
    scale, die, macros = read_macros(args.def_file, sizes)

    # Guides are whole gcells: the smallest box gives the gcell
    gcell = min(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
    columns = (die[2] - die[0]) // gcell + 1
    rows = (die[3] - die[1]) // gcell + 1
    ratio = np.zeros((rows, columns))
    for layer, (direction, pitch) in LAYERS.items():
        demand = np.zeros((rows, columns))
        for x0, y0, x1, y1, name in boxes:
            # Runs along the layer's direction; single gcells are pin access
            run = (x1 - x0) if direction == "H" else (y1 - y0)
            if name == layer and run > gcell:
                demand[(y0 - die[1]) // gcell:(y1 - die[1]) // gcell, (x0 - die[0]) // gcell:(x1 - die[0]) // gcell] += 1
        capacity = np.full((rows, columns), gcell / scale / pitch * (1.0 - args.adjustment))
        if layer in MACRO_BLOCKED:
            for x0, y0, x1, y1 in macros:
                capacity[(y0 - die[1]) // gcell:(y1 - die[1]) // gcell, (x0 - die[0]) // gcell:(x1 - die[0]) // gcell] = 0
        with np.errstate(divide="ignore", invalid="ignore"):
            layer_ratio = np.where(capacity > 0, demand / capacity, np.where(demand > 0, 2.0, 0.0))
        ratio = np.maximum(ratio, layer_ratio)

    pixels = colour(np.clip(ratio, 0.0, 1.2))
    for x0, y0, x1, y1 in macros:
        left, right = (x0 - die[0]) // gcell, (x1 - die[0]) // gcell
        bottom, top = (y0 - die[1]) // gcell, (y1 - die[1]) // gcell
        pixels[bottom:top, [left, right - 1]] = 255
        pixels[[bottom, top - 1], left:right] = 255
    pixels = np.flipud(pixels).repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.out, np.ascontiguousarray(pixels))

    over = np.count_nonzero(ratio > 1.0)
    print(f"congestion map: {columns} x {rows} gcells of {gcell / scale:.2f} um, "
          f"{100.0 * over / ratio.size:.2f}% above capacity, worst {ratio.max():.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
