#!/usr/bin/env python3
"""Moves the top's guides over the partitions onto the layer the top owns there, or around them.

Usage: mend_guides.py GUIDES_IN GUIDES_OUT REPORT PINS X0,Y0,X1,Y1 [X0,Y0,X1,Y1 ...]

Each box is a partition's outline in database units, and PINS lists the partitions' pin
shapes, one 'X0 Y0 X1 Y1' a line. The partitions own M1 to M6, so over a partition the top may
run north to south on M7 only. The global router's layer assignment still put vertical guides
on M3 and M5 there, and the detailed router then shorted those wires to the partitions'
obstructions (r25). For every net whose guides over a partition are all vertical runs that
enter on one side and leave on the other, the part of each run that lies wholly inside the
outline goes to M7, and the gcell where the run meets the outline gets a stack of guides from
the run's layer to M7.

Every net that still has a guide on M1 to M6 in a gcell whose centre lies inside an outline,
other than a gcell that holds a partition pin, loses those guides, and the pieces left are
joined again by a maze route on the gcell grid. In it a gcell inside an outline may be crossed
only north to south, and every gcell costs more the more guides of all nets already cover it.
Each new run east to west goes on M4 or M6, and north to south on M5 or M7 (on M7 where it
crosses an outline), whichever has the fewer guides over its tracks along the run, with a stack
at each turn and where a run meets a piece. The report counts
both kinds, and names each net that still has a guide over a partition.
"""

import heapq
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


# MAZE ROUTE OF THE NETS THAT TURN OVER A PARTITION
# Layers that a new run may take, by direction, and the usable tracks of each in one gcell
# (the gcell over the layer's pitch, less the global router's adjustment).
H_LAYERS = ("M4", "M6")
V_LAYERS = ("M5", "M7")
TRACKS = {"M2": 7.3, "M3": 10.3, "M4": 9.5, "M5": 9.5, "M6": 7.1, "M7": 7.1}
# Tracks of one gcell by direction, against which the other nets' guides in it are weighed.
CAPACITY = {"H": 24.0, "V": 22.0}
BEND = 2.0
# The search keeps to the net's bounding box grown by this many gcells.
REACH = 80


def cells_of(rect, gcell):
    x0, y0, x1, y1 = rect[:4]
    for gx in range(x0 // gcell, (x1 - 1) // gcell + 1):
        for gy in range(y0 // gcell, (y1 - 1) // gcell + 1):
            yield gx, gy


def cell_box(gx, gy, gcell):
    return (gx * gcell, gy * gcell, (gx + 1) * gcell, (gy + 1) * gcell)


class Grid:
    """The gcells of the outlines and the partitions' pins, and all nets' guides in each gcell."""

    def __init__(self, nets, boxes, pins, gcell):
        self.gcell = gcell
        # inside: gcells whose centre lies inside an outline. No new run goes east to west
        # there, and a run north to south there goes on M7.
        # owned: those without a partition pin, where the partition owns M1 to M6.
        self.inside = set()
        for box in boxes:
            for cell in cells_of((box[0] + 1, box[1] + 1, box[2] - 1, box[3] - 1), gcell):
                x0, y0, x1, y1 = cell_box(*cell, gcell)
                if box[0] <= (x0 + x1) // 2 < box[2] and box[1] <= (y0 + y1) // 2 < box[3]:
                    self.inside.add(cell)
        self.pin_cells = set()
        for pin in pins:
            self.pin_cells.update(cells_of(pin, gcell))
        self.owned_cells = self.inside - self.pin_cells
        self.use = {"H": {}, "V": {}}
        self.layer_use = {layer: {} for layer in TRACKS}
        for _, rects in nets:
            for rect in rects:
                self.add(rect)

    def add(self, rect):
        """Counts a guide in the usage of its direction and its layer."""
        if rect[4] in HORIZONTAL:
            table = self.use["H"]
        elif rect[4] in VERTICAL or rect[4] == TOP:
            table = self.use["V"]
        else:
            return
        layer_table = self.layer_use.get(rect[4])
        for cell in cells_of(rect, self.gcell):
            table[cell] = table.get(cell, 0) + 1
            if layer_table is not None:
                layer_table[cell] = layer_table.get(cell, 0) + 1

    def layer_for(self, cells, choices):
        """The layer of choices whose tracks along cells are least overfull, then least used."""
        def load(layer):
            table = self.layer_use[layer]
            over = sum(max(0.0, table.get(cell, 0) + 1 - TRACKS[layer]) for cell in cells)
            used = sum(table.get(cell, 0) / TRACKS[layer] for cell in cells)
            return (over, used)
        return min(choices, key=load)

    def owned(self, cell, layer):
        """Whether a guide on layer in cell lies where a partition owns the layer."""
        return layer != TOP and cell in self.owned_cells

    def cost(self, cell, kind):
        return 1.0 + self.use[kind].get(cell, 0) / CAPACITY[kind]


def components(cells):
    """Pieces of a net: guides on one layer in neighbouring gcells, or on any layers in one gcell."""
    by_cell = {}
    for cell, layer in cells:
        by_cell.setdefault(cell, set()).add(layer)
    seen = set()
    pieces = []
    for start in by_cell:
        if start in seen:
            continue
        piece = {start}
        seen.add(start)
        front = [start]
        while front:
            cell = front.pop()
            for nxt in ((cell[0] + 1, cell[1]), (cell[0] - 1, cell[1]), (cell[0], cell[1] + 1), (cell[0], cell[1] - 1)):
                if nxt in by_cell and nxt not in seen and by_cell[nxt] & by_cell[cell]:
                    seen.add(nxt)
                    piece.add(nxt)
                    front.append(nxt)
        pieces.append(piece)
    return pieces, by_cell


def search(grid, sources, targets, bounds):
    """The cheapest path of gcells from any source to any target, or None."""
    heap = []
    best = {}
    parent = {}
    for cell in sources:
        for kind in ("H", "V"):
            best[(cell, kind)] = 0.0
            parent[(cell, kind)] = None
            heapq.heappush(heap, (0.0, cell, kind))
    while heap:
        cost, cell, kind = heapq.heappop(heap)
        if best[(cell, kind)] < cost:
            continue
        if cell in targets:
            path = []
            state = (cell, kind)
            while state is not None:
                path.append(state[0])
                state = parent[state]
            return path[::-1]
        for step, move in (((1, 0), "H"), ((-1, 0), "H"), ((0, 1), "V"), ((0, -1), "V")):
            nxt = (cell[0] + step[0], cell[1] + step[1])
            if not (bounds[0] <= nxt[0] <= bounds[2] and bounds[1] <= nxt[1] <= bounds[3]):
                continue
            if move == "H" and (cell in grid.inside or nxt in grid.inside):
                continue
            turn = BEND if move != kind and parent[(cell, kind)] is not None else 0.0
            total = cost + grid.cost(nxt, move) + turn
            if total < best.get((nxt, move), float("inf")):
                best[(nxt, move)] = total
                parent[(nxt, move)] = (cell, kind)
                heapq.heappush(heap, (total, nxt, move))
    return None


def runs_of(path):
    """Splits a path of gcells into straight runs, each (direction, cells)."""
    runs = []
    for index in range(1, len(path)):
        kind = "H" if path[index][1] == path[index - 1][1] else "V"
        if runs and runs[-1][0] == kind:
            runs[-1][1].append(path[index])
        else:
            runs.append((kind, [path[index - 1], path[index]]))
    return runs


def stack(cell, layers, gcell):
    """Guides on every layer between the lowest and highest of layers (from M2 up) in one gcell."""
    low = max(min(ORDER.index(layer) for layer in layers), 1)
    high = max(ORDER.index(layer) for layer in layers)
    return [(*cell_box(*cell, gcell), ORDER[level]) for level in range(low, high + 1)]


def reroute_net(rects, grid):
    """Drops the net's guides on M1 to M6 over the partitions and joins the pieces left.
    Returns the new rectangles, or None when some piece could not be reached."""
    gcell = grid.gcell
    kept = []
    for rect in rects:
        for cell in cells_of(rect, gcell):
            if grid.owned(cell, rect[4]):
                continue
            kept.append((cell, rect[4]))
    pieces, by_cell = components(kept)
    if not pieces:
        return None
    pieces.sort(key=len, reverse=True)
    tree = set(pieces[0])
    rest = pieces[1:]
    out = [(*cell_box(*cell, gcell), layer) for cell, layer in kept]
    xs = [cell[0] for cell, _ in kept]
    ys = [cell[1] for cell, _ in kept]
    bounds = (min(xs) - REACH, min(ys) - REACH, max(xs) + REACH, max(ys) + REACH)
    # The layers of every guide so far in each gcell: a path may start on an earlier path, and
    # its first run must stack to that path's layer there (r34's net15989 had M4 and M6 in one
    # gcell with no M5 between them, DRT-0218).
    layers_all = {cell: set(layers) for cell, layers in by_cell.items()}
    while rest:
        path = search(grid, tree, set().union(*rest), bounds)
        if path is None:
            return None
        joined = next(piece for piece in rest if path[-1] in piece)
        rest.remove(joined)
        tree |= joined | set(path)
        layers_at = {}
        runs = runs_of(path)
        for kind, cells in runs:
            if kind == "H":
                layer = grid.layer_for(cells, H_LAYERS)
            elif any(cell in grid.owned_cells for cell in cells):
                layer = TOP
            else:
                layer = grid.layer_for(cells, V_LAYERS)
            for cell in cells:
                out.append((*cell_box(*cell, gcell), layer))
                grid.add((*cell_box(*cell, gcell), layer))
                layers_at.setdefault(cell, set()).add(layer)
        # Each turn, and each end where the path meets a piece or an earlier path, stacks
        # between the layers there.
        for cell in {path[0], path[-1]} | {cells[0] for _, cells in runs}:
            layers = layers_at.get(cell, set()) | layers_all.get(cell, set())
            if len(layers) > 1:
                out.extend(stack(cell, layers, gcell))
                layers_at.setdefault(cell, set()).update(
                    ORDER[level] for level in range(max(min(ORDER.index(layer) for layer in layers), 1),
                                                    max(ORDER.index(layer) for layer in layers) + 1))
        for cell, layers in layers_at.items():
            layers_all.setdefault(cell, set()).update(layers)
    return merge(out, gcell)


def connected(rects, gcell):
    """Whether a net's guides form one piece: one layer in neighbouring gcells, or neighbouring
    layers in one gcell."""
    nodes = set()
    for rect in rects:
        for cell in cells_of(rect, gcell):
            nodes.add((cell, rect[4]))
    if not nodes:
        return True
    start = next(iter(nodes))
    seen = {start}
    front = [start]
    while front:
        cell, layer = front.pop()
        level = ORDER.index(layer)
        near = [((cell[0] + dx, cell[1] + dy), layer) for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1))]
        near += [(cell, ORDER[other]) for other in (level - 1, level + 1) if 0 <= other < len(ORDER)]
        for node in near:
            if node in nodes and node not in seen:
                seen.add(node)
                front.append(node)
    return len(seen) == len(nodes)


def merge(rects, gcell):
    """One guide for each run of gcells along its layer's direction."""
    cells = {}
    for rect in rects:
        for cell in cells_of(rect, gcell):
            cells.setdefault(rect[4], set()).add(cell)
    out = []
    for layer in ORDER:
        if layer not in cells:
            continue
        along = 0 if layer in HORIZONTAL else 1
        lines = {}
        for cell in cells[layer]:
            lines.setdefault(cell[1 - along], []).append(cell[along])
        for fixed, values in sorted(lines.items()):
            values.sort()
            start = prev = values[0]
            for value in values[1:] + [None]:
                if value is not None and value == prev + 1:
                    prev = value
                    continue
                if along == 0:
                    out.append((start * gcell, fixed * gcell, (prev + 1) * gcell, (fixed + 1) * gcell, layer))
                else:
                    out.append((fixed * gcell, start * gcell, (fixed + 1) * gcell, (prev + 1) * gcell, layer))
                if value is not None:
                    start = prev = value
    return out


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    source, target, report, pin_file = sys.argv[1:5]
    boxes = [tuple(int(value) for value in item.split(",")) for item in sys.argv[5:]]
    if not boxes:
        raise SystemExit(__doc__)
    for box in boxes:
        if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
            raise SystemExit(f"mend_guides: bad box {box}")
    pins = []
    with open(pin_file) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4:
                raise SystemExit(f"mend_guides: unparsed pin line {number}: {line.strip()}")
            pins.append(tuple(int(value) for value in words))
    nets = read_guides(source)
    # The gcell is the narrow side of the guides, which the router writes one gcell wide.
    sides = sorted(min(r[2] - r[0], r[3] - r[1]) for _, rects in nets for r in rects)
    if not sides:
        raise SystemExit("mend_guides: no guides read")
    gcell = sides[len(sides) // 2]
    mended = rerouted = 0
    first = []
    for name, rects in nets:
        touched = any(overlaps(rect, (box[0] + MARGIN, box[1] + MARGIN, box[2] - MARGIN, box[3] - MARGIN))
                      and rect[4] != TOP for rect in rects for box in boxes)
        result = mend_net(rects, boxes, gcell) if touched else rects
        if result is None:
            result = rects
        elif result is not rects:
            mended += 1
        first.append((name, result))
    # Every net with a guide where a partition owns the layer is routed again: those that the
    # first step left, and those whose guides run inside an outline's edge.
    grid = Grid(first, boxes, pins, gcell)
    failed = []
    # A net whose new guides would not form one piece keeps its guides from the first step, and
    # the report names it.
    disconnected = []
    for index, (name, rects) in enumerate(first):
        if not any(grid.owned(cell, rect[4]) for rect in rects for cell in cells_of(rect, gcell)):
            continue
        result = reroute_net(rects, grid)
        if result is None:
            failed.append(name)
            continue
        if not connected(result, gcell):
            disconnected.append(name)
            continue
        first[index] = (name, result)
        rerouted += 1
    # A net is left over a partition while any of its guides on M1 to M6 lies more than the
    # margin inside an outline.
    left = [name for name, rects in first
            if any(overlaps(rect, (box[0] + MARGIN, box[1] + MARGIN, box[2] - MARGIN, box[3] - MARGIN))
                   and rect[4] != TOP for rect in rects for box in boxes)]
    with open(target, "w") as handle:
        for name, rects in first:
            handle.write(f"{name}\n(\n")
            for rect in rects:
                handle.write(f"{rect[0]} {rect[1]} {rect[2]} {rect[3]} {rect[4]}\n")
            handle.write(")\n")
    with open(report, "w") as handle:
        handle.write(f"nets {len(nets)}\n")
        handle.write(f"mended_to_m7 {mended}\n")
        handle.write(f"rerouted {rerouted}\n")
        handle.write(f"reroute_failed {len(failed)}\n")
        handle.write(f"reroute_disconnected {len(disconnected)}\n")
        handle.write(f"left_over_partitions {len(left)}\n")
        for name in failed:
            handle.write(f"failed {name}\n")
        for name in disconnected:
            handle.write(f"disconnected {name}\n")
        for name in left:
            handle.write(f"left {name}\n")
    print(f"mend_guides: {len(nets)} nets, {mended} moved to M7 over the partitions, "
          f"{rerouted} rerouted around them ({len(failed)} without a path, {len(disconnected)} not in "
          f"one piece), {len(left)} left")


if __name__ == "__main__":
    main()
