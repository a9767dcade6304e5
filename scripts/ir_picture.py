#!/usr/bin/env python3
"""Small picture of one rail's static drop, from the sign-off command's voltage map.

Reads NET.voltage.csv (Instance, Terminal, Layer, X location, Y location, Voltage), keeps the
nodes on the layer that holds most of them (M1 for a rail that feeds cells), and paints each
pixel with the worst drop of the nodes inside it: blue for none, through green and yellow, to
red at the scale's top. Drop is counted from the nominal supply for a supply and from 0 V for a
ground. Writes a PNG without any imaging library and prints the worst drop, so that a figure
can quote it.
"""
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path


def fail(message):
    print(f"ir-picture: FAIL {message}")
    sys.exit(1)


def read_map(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        for column in ("Layer", "X location", "Y location", "Voltage"):
            if column not in header:
                fail(f"{path}: header {header} has no {column!r} column")
        layer_at, x_at, y_at, v_at = (header.index(c) for c in ("Layer", "X location", "Y location", "Voltage"))
        nodes = []
        for number, row in enumerate(reader, 2):
            if not row or not "".join(row).strip():
                continue
            if len(row) != len(header):
                fail(f"{path}:{number}: {len(row)} fields against {len(header)} in the header")
            try:
                nodes.append((row[layer_at].strip(), float(row[x_at]), float(row[y_at]), float(row[v_at])))
            except ValueError:
                fail(f"{path}:{number}: unparsed row {row}")
    if not nodes:
        fail(f"{path}: no nodes")
    return nodes


def colour(fraction):
    """Blue, cyan, green, yellow, red for 0 to 1."""
    stops = [(0.0, (40, 60, 200)), (0.25, (40, 180, 220)), (0.5, (60, 190, 60)),
             (0.75, (240, 220, 40)), (1.0, (220, 40, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="NET.voltage.csv from the sign-off run")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts, for percentages")
    parser.add_argument("--scale-pct", type=float, default=2.4, help="drop at the top of the colour scale")
    parser.add_argument("--width", type=int, default=160)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    nodes = read_map(Path(arguments.map))
    counts = {}
    for layer, *_ in nodes:
        counts[layer] = counts.get(layer, 0) + 1
    densest = max(sorted(counts), key=lambda layer: counts[layer])
    peak_all = max((v if arguments.ground else arguments.supply - v) for *_, v in nodes)
    nodes = [node for node in nodes if node[0] == densest]
    source = 0.0 if arguments.ground else arguments.supply
    drops = [(x, y, (v - source) if arguments.ground else (source - v)) for _, x, y, v in nodes]

    x_low = min(x for x, _, _ in drops)
    x_high = max(x for x, _, _ in drops)
    y_low = min(y for _, y, _ in drops)
    y_high = max(y for _, y, _ in drops)
    width = arguments.width
    height = max(1, int(round(width * (y_high - y_low) / max(x_high - x_low, 1e-9))))
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column = min(width - 1, int((x - x_low) / max(x_high - x_low, 1e-9) * width))
        row = min(height - 1, int((y_high - y) / max(y_high - y_low, 1e-9) * height))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    scale = arguments.scale_pct / 100.0 * arguments.supply
    pixels = [(255, 255, 255) if drop is None else colour(drop / scale) for line in worst for drop in line]
    write_png(Path(arguments.out), width, height, pixels)
    peak = max(drop for _, _, drop in drops)
    print(f"ir-picture: {Path(arguments.map).name}: worst drop {peak * 1000:.2f} mV "
          f"({100 * peak / arguments.supply:.2f}% of {arguments.supply} V) on {densest}, "
          f"{len(drops)} nodes; worst on any layer {peak_all * 1000:.2f} mV; "
          f"scale 0 to {arguments.scale_pct}% -> {arguments.out}")


if __name__ == "__main__":
    main()
