#!/usr/bin/env python3
"""Moves the top's north-south guides over the partitions onto the layer the top owns there.

Usage: mend_guides.py GUIDES_IN GUIDES_OUT REPORT X0,Y0,X1,Y1 [X0,Y0,X1,Y1 ...]

Each box is a partition's outline in database units. The partitions own M1 to M6, so over a
partition the top may run north to south on M7 only. The global router's layer assignment
still put vertical guides on M3 and M5 there, and the detailed router then shorted those
wires to the partitions' obstructions (r25). For every net whose guides over a partition are
all vertical runs that enter on one side and leave on the other, the part of each run that
lies wholly inside the outline goes to M7, and the gcell where the run meets the outline gets
a stack of guides from the run's layer to M7. A net with any other guide inside an outline (a
horizontal run, a turn or a via stack) is left as it is and counted in the report, since no
layer over a partition can take it.
"""

import sys

VERTICAL = {"M1", "M3", "M5"}
HORIZONTAL = {"M2", "M4", "M6"}
ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP = "M7"
# Database units (nm) inside an outline where a guide counts as over the partition, as in the
# crossing census of the runs' records.
MARGIN = 4000


def read_guides(path):
    nets = []
    with open(path) as handle:
        lines = [line.split() for line in handle]
    index = 0
    while index < len(lines):
        words = lines[index]
        if len(words) == 1 and words[0] not in "()":
            name = words[0]
            if index + 1 >= len(lines) or lines[index + 1] != ["("]:
                raise SystemExit(f"mend_guides: no '(' after net {name} at line {index + 2}")
            index += 2
            rects = []
            while index < len(lines) and lines[index] != [")"]:
                item = lines[index]
                if len(item) != 5:
                    raise SystemExit(f"mend_guides: unparsed guide line {index + 1}: {' '.join(item)}")
                rects.append((int(item[0]), int(item[1]), int(item[2]), int(item[3]), item[4]))
                index += 1
            if index >= len(lines):
                raise SystemExit(f"mend_guides: net {name} has no closing ')'")
            nets.append((name, rects))
            index += 1
        elif not words:
            index += 1
        else:
            raise SystemExit(f"mend_guides: unparsed line {index + 1}: {' '.join(words)}")
    return nets


def overlaps(rect, box):
    x0, y0, x1, y1 = rect[:4]
    return min(x1, box[2]) > max(x0, box[0]) and min(y1, box[3]) > max(y0, box[1])


def mend_net(rects, boxes, gcell):
    """Returns the mended rectangles, or None when the net keeps its guides."""
    out = []
    changed = False
    for rect in rects:
        x0, y0, x1, y1, layer = rect
        if layer == TOP:
            out.append(rect)
            continue
        # Guides within the margin of an outline reach the partition's pins or hold its edge.
        hits = []
        for box in boxes:
            core = (box[0] + MARGIN, box[1] + MARGIN, box[2] - MARGIN, box[3] - MARGIN)
            if overlaps(rect, core):
                hits.append(box)
        if not hits:
            out.append(rect)
            continue
        if len(hits) > 1 or layer not in VERTICAL:
            return None
        box = hits[0]
        # A vertical run over the box must enter below it and leave above it; a run that ends
        # inside turns or stacks there.
        if y0 >= box[1] or y1 <= box[3] or x0 < box[0] or x1 > box[2]:
            return None
        # The gcells wholly inside the box move to M7; the gcells that hold the box's edges
        # stay on the run's layer and carry the stack up to M7.
        low_edge = y0 + -(-(box[1] - y0) // gcell) * gcell    # first gcell boundary at or above the edge
        high_edge = y0 + ((box[3] - y0) // gcell) * gcell      # last gcell boundary at or below the edge
        if high_edge - low_edge < gcell:
            out.append(rect)
            continue
        out.append((x0, y0, x1, low_edge, layer))
        out.append((x0, high_edge, x1, y1, layer))
        out.append((x0, low_edge - gcell, x1, high_edge + gcell, TOP))
        for level in ORDER[ORDER.index(layer) + 1:ORDER.index(TOP)]:
            out.append((x0, low_edge - gcell, x1, low_edge, level))
            out.append((x0, high_edge, x1, high_edge + gcell, level))
        changed = True
    return out if changed else rects


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    source, target, report = sys.argv[1:4]
    boxes = [tuple(int(value) for value in item.split(",")) for item in sys.argv[4:]]
    for box in boxes:
        if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
            raise SystemExit(f"mend_guides: bad box {box}")
    nets = read_guides(source)
    # The gcell is the narrow side of the guides, which the router writes one gcell wide.
    sides = sorted(min(r[2] - r[0], r[3] - r[1]) for _, rects in nets for r in rects)
    if not sides:
        raise SystemExit("mend_guides: no guides read")
    gcell = sides[len(sides) // 2]
    mended = kept = 0
    kept_names = []
    with open(target, "w") as handle:
        for name, rects in nets:
            touched = any(overlaps(rect, (box[0] + MARGIN, box[1] + MARGIN, box[2] - MARGIN, box[3] - MARGIN))
                          and rect[4] != TOP for rect in rects for box in boxes)
            result = mend_net(rects, boxes, gcell) if touched else rects
            if result is None:
                result = rects
                kept += 1
                kept_names.append(name)
            elif result is not rects:
                mended += 1
            handle.write(f"{name}\n(\n")
            for rect in result:
                handle.write(f"{rect[0]} {rect[1]} {rect[2]} {rect[3]} {rect[4]}\n")
            handle.write(")\n")
    with open(report, "w") as handle:
        handle.write(f"nets {len(nets)}\n")
        handle.write(f"mended_to_m7 {mended}\n")
        handle.write(f"left_over_partitions {kept}\n")
        for name in kept_names:
            handle.write(f"left {name}\n")
    print(f"mend_guides: {len(nets)} nets, {mended} moved to M7 over the partitions, {kept} left")


if __name__ == "__main__":
    main()
