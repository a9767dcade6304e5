#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import ir_glyphs

VOLTAGE_COLUMNS = ("Instance", "Layer", "X location", "Y location", "Voltage")
CURRENT_COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
# A map this small holds pins, not a grid, so each node is drawn as a labelled square.
LABELLED_NODES = 16
MARKER_PX = 12
TEXT_SCALE = 2
LINE_PX = (ir_glyphs.HEIGHT + 2) * TEXT_SCALE
MARGIN_PX = 10
BAR_PX = 16
TICKS = 4
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (190, 190, 190)
FRAME = (120, 120, 120)


def fail(message):
    print(f"ir-picture: FAIL {message}")
    sys.exit(1)


# MAP READING
def read_rows(path, columns):
    """Every row of a sign-off map as floats and names, or a failure on the first row it cannot read."""
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        missing = [column for column in columns if column not in header]
        if missing:
            fail(f"{path}: header {header} has no {', '.join(missing)} column")
        at = [header.index(column) for column in columns]
        rows = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail(f"{path}:{number}: {len(row)} fields against {len(header)} in the header")
            fields = [row[k].strip() for k in at]
            rows.append((number, fields))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_voltages(path):
    nodes = []
    for number, (instance, layer, x, y, voltage) in read_rows(path, VOLTAGE_COLUMNS):
        try:
            nodes.append((instance.replace("\\", ""), layer, float(x), float(y), float(voltage)))
        except ValueError:
            fail(f"{path}:{number}: unparsed row {instance}, {layer}, {x}, {y}, {voltage}")
    return nodes


def read_segments(path):
    segments = []
    for number, fields in read_rows(path, CURRENT_COLUMNS):
        try:
            x0, y0, x1, y1, _ = (float(fields[k]) for k in (1, 2, 4, 5, 6))
        except ValueError:
            fail(f"{path}:{number}: unparsed row {fields}")
        segments.append((fields[0], x0, y0, fields[3], x1, y1))
    return segments


# DRAWING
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


def fill(canvas, x0, y0, x1, y1, value):
    for y in range(max(y0, 0), min(y1, len(canvas))):
        row = canvas[y]
        for x in range(max(x0, 0), min(x1, len(row))):
            row[x] = value


def outline(canvas, x0, y0, x1, y1, value):
    fill(canvas, x0, y0, x1, y0 + 1, value)
    fill(canvas, x0, y1 - 1, x1, y1, value)
    fill(canvas, x0, y0, x0 + 1, y1, value)
    fill(canvas, x1 - 1, y0, x1, y1, value)


def pitch(values):
    """Median step between the distinct coordinates."""
    distinct = sorted(set(round(value, 4) for value in values))
    steps = sorted(b - a for a, b in zip(distinct, distinct[1:]))
    return steps[len(steps) // 2] if steps else 0.0


def percent_text(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return f"{text}%"


def write_png(path, canvas):
    height = len(canvas)
    width = len(canvas[0])
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in canvas)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="NET.voltage.csv of the sign-off run")
    parser.add_argument("--grid", help="NET.current.csv of the same run, drawn in grey under the nodes")
    parser.add_argument("--level", required=True)
    parser.add_argument("--net", required=True, help="rail name for the caption")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--ground", action="store_true", help="the rail is a ground")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
    parser.add_argument("--scale-pct", type=float, default=2.4, help="drop at the top of the colour scale")
    parser.add_argument("--width", type=int, default=400, help="width of the map in pixels")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    map_path = Path(arguments.map)
    nodes = read_voltages(map_path)
    segments = read_segments(Path(arguments.grid)) if arguments.grid else []

    # A node above the supply, or below ground, means the map is from another supply or corner.
    supply = arguments.supply
    for instance, layer, x, y, voltage in nodes:
        if (not arguments.ground and voltage > supply * 1.0001) or (arguments.ground and voltage < -supply * 0.0001):
            fail(f"{map_path}: {voltage} V at {instance or layer} ({x}, {y}) lies outside 0 to {supply} V")
    drops = [(instance, x, y, voltage if arguments.ground else supply - voltage)
             for instance, _, x, y, voltage in nodes]
    worst = max(drops, key=lambda node: node[3])
    worst_pct = 100.0 * worst[3] / supply
    layers = sorted({layer for _, layer, *_ in nodes})

    # FRAME
    xs = [x for _, x, _, _ in drops] + [value for s in segments for value in (s[1], s[4])]
    ys = [y for _, _, y, _ in drops] + [value for s in segments for value in (s[2], s[5])]
    x_low, x_high, y_low, y_high = min(xs), max(xs), min(ys), max(ys)
    span = max(x_high - x_low, y_high - y_low, 1e-6)
    if len(drops) <= LABELLED_NODES:
        x_low, x_high = x_low - 0.05 * span, x_high + 0.05 * span
        y_low, y_high = y_low - 0.05 * span, y_high + 0.05 * span
    map_width = arguments.width
    map_height = max(1, int(round(map_width * (y_high - y_low) / max(x_high - x_low, 1e-6))))

    def pixel(x, y):
        column = min(map_width - 1, max(0, int((x - x_low) / max(x_high - x_low, 1e-6) * map_width)))
        row = min(map_height - 1, max(0, int((y_high - y) / max(y_high - y_low, 1e-6) * map_height)))
        return column, row

    # CAPTION
    scale_pct = arguments.scale_pct
    grid_layers = sorted({layer for s in segments for layer in (s[0], s[3])}, key=lambda name: (len(name), name))
    grid_text = f", grid {grid_layers[0]} to {grid_layers[-1]} in grey" if segments else ""
    where = f" at {worst[0]}" if len(drops) <= LABELLED_NODES and worst[0] else ""
    caption = [
        f"{arguments.level} {arguments.net} static drop",
        f"worst {worst_pct:.2f}% of {supply:g} V ({1000 * worst[3]:.2f} mV){where}",
        f"{len(drops):,} nodes on {', '.join(layers)}" + grid_text,
        f"run {arguments.run}, commit {arguments.commit}",
    ]
    tick_width = max(ir_glyphs.text_width(percent_text(scale_pct * k / TICKS), TEXT_SCALE) for k in range(TICKS + 1))
    width = max(MARGIN_PX + map_width + 12 + BAR_PX + 6 + tick_width + MARGIN_PX,
                max(ir_glyphs.text_width(line, TEXT_SCALE) for line in caption) + 2 * MARGIN_PX)
    top = MARGIN_PX + len(caption) * LINE_PX + 8
    height = top + map_height + LINE_PX + MARGIN_PX
    canvas = [[WHITE] * width for _ in range(height)]
    for number, line in enumerate(caption):
        ir_glyphs.draw_text(canvas, MARGIN_PX, MARGIN_PX + number * LINE_PX, line, TEXT_SCALE, BLACK)

    # MAP
    map_rows = [[None] * map_width for _ in range(map_height)]
    for _, x0, y0, _, x1, y1 in segments:
        if (x0, y0) == (x1, y1):
            continue
        c0, r0 = pixel(x0, y0)
        c1, r1 = pixel(x1, y1)
        fill(canvas, MARGIN_PX + min(c0, c1), top + min(r0, r1), MARGIN_PX + max(c0, c1) + 1,
             top + max(r0, r1) + 1, GREY)
    scale = scale_pct / 100.0 * supply
    if len(drops) > LABELLED_NODES:
        # A rail's nodes sit on every other cell row, which can be coarser than a pixel, so each
        # node covers half the node pitch on each side to paint the rows without gaps.
        half_x = pitch([x for _, x, _, _ in drops]) / 2
        half_y = pitch([y for _, _, y, _ in drops]) / 2
        for _, x, y, drop in drops:
            column_low, row_high = pixel(x - half_x, y - half_y)
            column_high, row_low = pixel(x + half_x, y + half_y)
            for row in range(row_low, row_high + 1):
                line = map_rows[row]
                for column in range(column_low, column_high + 1):
                    if line[column] is None or drop > line[column]:
                        line[column] = drop
        for row, line in enumerate(map_rows):
            for column, drop in enumerate(line):
                if drop is not None:
                    canvas[top + row][MARGIN_PX + column] = colour(drop / scale)
        column, row = pixel(worst[1], worst[2])
        fill(canvas, MARGIN_PX + column - 5, top + row, MARGIN_PX + column + 6, top + row + 1, BLACK)
        fill(canvas, MARGIN_PX + column, top + row - 5, MARGIN_PX + column + 1, top + row + 6, BLACK)
    else:
        half = MARKER_PX // 2
        for instance, x, y, drop in drops:
            column, row = pixel(x, y)
            cx, cy = MARGIN_PX + column, top + row
            fill(canvas, cx - half, cy - half, cx + half, cy + half, colour(drop / scale))
            outline(canvas, cx - half, cy - half, cx + half, cy + half, BLACK)
            for text, ty in ((instance, cy - half - LINE_PX), (f"{100 * drop / supply:.2f}%",
                                                               cy + half + 4)):
                tx = min(max(cx - ir_glyphs.text_width(text, TEXT_SCALE) // 2, 0),
                         width - ir_glyphs.text_width(text, TEXT_SCALE))
                ir_glyphs.draw_text(canvas, tx, ty, text, TEXT_SCALE, BLACK)
    outline(canvas, MARGIN_PX - 1, top - 1, MARGIN_PX + map_width + 1, top + map_height + 1, FRAME)

    # COLOUR SCALE
    bar_x = MARGIN_PX + map_width + 12
    for row in range(map_height):
        fill(canvas, bar_x, top + row, bar_x + BAR_PX, top + row + 1, colour(1.0 - row / max(map_height - 1, 1)))
    outline(canvas, bar_x - 1, top - 1, bar_x + BAR_PX + 1, top + map_height + 1, FRAME)
    for k in range(TICKS + 1):
        row = top + int(round((map_height - 1) * (1.0 - k / TICKS)))
        fill(canvas, bar_x + BAR_PX, row, bar_x + BAR_PX + 4, row + 1, BLACK)
        label_y = min(max(row - ir_glyphs.HEIGHT * TEXT_SCALE // 2, top - 4), top + map_height - LINE_PX + 4)
        ir_glyphs.draw_text(canvas, bar_x + BAR_PX + 6, label_y, percent_text(scale_pct * k / TICKS),
                            TEXT_SCALE, BLACK)
    ir_glyphs.draw_text(canvas, MARGIN_PX, top + map_height + 6, f"scale 0 to {percent_text(scale_pct)} of {supply:g} V",
                        TEXT_SCALE, BLACK)

    out = Path(arguments.out)
    write_png(out, canvas)
    print(f"ir-picture: {map_path.name}: {arguments.level} {arguments.net} worst drop {1000 * worst[3]:.2f} mV "
          f"({worst_pct:.2f}% of {supply:g} V) at {worst[0] or 'a grid node'} ({worst[1]}, {worst[2]}), "
          f"{len(drops)} nodes, {len(segments)} grid segments; scale 0 to {scale_pct}% -> {out}")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        fail(error)
