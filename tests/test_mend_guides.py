"""Unit test of the top's guide mender (flow/scripts/mend_guides.py) on a hand-written case.

The case (tests/cases/mend_guides/input.guide, every guide stacked through the layers between its
neighbours as the global router writes them) has one partition outline from (0, 5000) to
(20000, 15000) in database units, with one partition pin on its north edge
(tests/cases/mend_guides/pins.txt), a net that runs across it on M3, a net that turns over
it to a pin east of it, a net that runs across it on M5 inside its west edge, a net that
reaches the partition pin, and a net beside it. The first moves to M7 over the outline; the
second and third are routed again around it or across it on M7; the last two keep their
guides.
"""

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "scripts", "mend_guides.py")
CASE = os.path.join(ROOT, "tests", "cases", "mend_guides", "input.guide")
PINS = os.path.join(ROOT, "tests", "cases", "mend_guides", "pins.txt")
# A net from west of an outline to east of it, which may not cross it.
EAST_WEST = os.path.join(ROOT, "tests", "cases", "mend_guides", "east_west.guide")
EAST_WEST_BOX = "5000,5000,20000,15000"
BOX = "0,5000,20000,15000"
GCELL = 570


def run(source, box=BOX, pins=PINS):
    work = tempfile.mkdtemp()
    target = os.path.join(work, "out.guide")
    report = os.path.join(work, "report.txt")
    result = subprocess.run([sys.executable, SCRIPT, source, target, report, pins, box],
                            capture_output=True, text=True)
    return result, target, report


def guides(path):
    nets = {}
    name = None
    with open(path) as handle:
        lines = handle.readlines()
    for line in lines:
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            name = words[0]
            nets[name] = []
        elif len(words) == 5:
            nets[name].append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    return nets


class MendGuides(unittest.TestCase):
    def test_crossing_run_moves_to_m7(self):
        result, target, report = run(CASE)
        self.assertEqual(result.returncode, 0, result.stderr)
        nets = guides(target)
        crossing = nets["crossing"]
        # Nothing on M1 to M6 lies more than the margin inside the outline.
        for x0, y0, x1, y1, layer in crossing:
            if layer != "M7":
                self.assertFalse(y0 < 15000 - 4000 and y1 > 5000 + 4000, (x0, y0, x1, y1, layer))
        self.assertTrue(any(r[4] == "M7" and r[1] < 5000 and r[3] > 15000 for r in crossing))
        # The stack reaches every layer from M4 to M6 at both edges.
        for layer in ("M4", "M5", "M6"):
            self.assertEqual(sum(1 for r in crossing if r[4] == layer), 2, layer)
        with open(report) as handle:
            self.assertIn("mended_to_m7 1", handle.read())

    def inside(self, rect):
        """Whether a guide other than M7 reaches a gcell whose centre lies inside the outline and
        that holds no partition pin."""
        x0, y0, x1, y1, layer = rect
        if layer == "M7":
            return False
        for gx in range(x0 // GCELL, (x1 - 1) // GCELL + 1):
            for gy in range(y0 // GCELL, (y1 - 1) // GCELL + 1):
                cx, cy = gx * GCELL + GCELL // 2, gy * GCELL + GCELL // 2
                pin = gx == 2280 // GCELL and gy in (14800 // GCELL, 14999 // GCELL)
                if 0 <= cx < 20000 and 5000 <= cy < 15000 and not pin:
                    return True
        return False

    def connected(self, rects):
        """The guides' gcells form one piece, joined on one layer or stacked in one gcell."""
        cells = {}
        for x0, y0, x1, y1, layer in rects:
            for gx in range(x0 // GCELL, (x1 - 1) // GCELL + 1):
                for gy in range(y0 // GCELL, (y1 - 1) // GCELL + 1):
                    cells.setdefault((gx, gy), set()).add(layer)
        start = next(iter(cells))
        seen = {start}
        front = [start]
        while front:
            cell = front.pop()
            for nxt in ((cell[0] + 1, cell[1]), (cell[0] - 1, cell[1]), (cell[0], cell[1] + 1), (cell[0], cell[1] - 1)):
                if nxt in cells and nxt not in seen and cells[nxt] & cells[cell]:
                    seen.add(nxt)
                    front.append(nxt)
        return len(seen) == len(cells)

    def test_turn_and_edge_run_are_routed_again(self):
        result, target, report = run(CASE)
        self.assertEqual(result.returncode, 0, result.stderr)
        source = guides(CASE)
        nets = guides(target)
        for name in ("turning", "along_edge"):
            self.assertNotEqual(nets[name], source[name], name)
            for rect in nets[name]:
                self.assertFalse(self.inside(rect), (name, rect))
            self.assertTrue(self.connected(nets[name]), name)
            # The pins' guides stay.
            for rect in source[name]:
                if rect[4] == "M1":
                    self.assertIn(rect, nets[name], name)
        # The edge run can only cross on M7.
        self.assertTrue(any(r[4] == "M7" and r[1] <= 5000 + GCELL and r[3] >= 15000 - GCELL for r in nets["along_edge"]))
        self.assertEqual(nets["beside"], source["beside"])
        self.assertEqual(nets["to_pin"], source["to_pin"])
        with open(report) as handle:
            text = handle.read()
        self.assertIn("rerouted 2", text)
        self.assertIn("left_over_partitions 0", text)

    def test_east_west_net_goes_round(self):
        result, target, report = run(EAST_WEST, box=EAST_WEST_BOX)
        self.assertEqual(result.returncode, 0, result.stderr)
        rects = guides(target)["east_west"]
        self.assertTrue(self.connected(rects))
        for x0, y0, x1, y1, layer in rects:
            # No guide but M7 has a gcell whose centre lies inside the outline.
            for gx in range(x0 // GCELL, (x1 - 1) // GCELL + 1):
                for gy in range(y0 // GCELL, (y1 - 1) // GCELL + 1):
                    cx, cy = gx * GCELL + GCELL // 2, gy * GCELL + GCELL // 2
                    self.assertFalse(layer != "M7" and 5000 <= cx < 20000 and 5000 <= cy < 15000, (x0, y0, x1, y1, layer))
        # The net passes north or south of the outline.
        self.assertTrue(any(r[4] == "M4" and r[0] < 5000 and r[2] > 20000 and not 5000 <= (r[1] + r[3]) // 2 < 15000
                            for r in rects))

    def test_bad_input_fails(self):
        work = tempfile.mkdtemp()
        bad = os.path.join(work, "bad.guide")
        with open(bad, "w") as handle:
            handle.write("net\n(\n0 0 570 M3\n)\n")
        result, _, _ = run(bad)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed guide line", result.stderr)
        result, _, _ = run(CASE, box="5,5,1,1")
        self.assertNotEqual(result.returncode, 0)
        result, _, _ = run(CASE, pins=bad)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed pin line", result.stderr)


class JoinsAndPieces(unittest.TestCase):
    """The maze route's joins, on the script's own functions (no outline: the net is routed
    again as given)."""

    def setUp(self):
        sys.path.insert(0, os.path.dirname(SCRIPT))
        import mend_guides
        self.mend = mend_guides

    def test_path_from_an_earlier_path_stacks_to_its_layer(self):
        # Three one-gcell pieces on M2: west (0, 0), east (10, 0) and north (5, 6). The first
        # join runs east on M4; the second leaves it at (5, 0) and runs north, on M7 since M5 is
        # crowded along x = 5. Its first gcell must stack from M4 up to M7.
        grid = self.mend.Grid([], [], [], GCELL)
        for gy in range(0, 8):
            grid.layer_use["M5"][(5, gy)] = 50
        rects = [(*self.mend.cell_box(*cell, GCELL), "M2") for cell in ((0, 0), (10, 0), (5, 6))]
        out = self.mend.reroute_net(rects, grid)
        self.assertIsNotNone(out)
        self.assertTrue(any(r[4] == "M7" for r in out))
        self.assertTrue(self.mend.connected(out, GCELL), out)

    def test_check_fails_on_guides_in_two_pieces(self):
        # M4 and M6 in one gcell with no M5 between them, as r34's net15989 came out.
        box = (0, 0, GCELL, GCELL)
        self.assertFalse(self.mend.connected([(*box, "M4"), (*box, "M6")], GCELL))
        self.assertTrue(self.mend.connected([(*box, "M4"), (*box, "M5"), (*box, "M6")], GCELL))
        far = (5 * GCELL, 0, 6 * GCELL, GCELL)
        self.assertFalse(self.mend.connected([(*box, "M4"), (*far, "M4")], GCELL))


if __name__ == "__main__":
    unittest.main()
