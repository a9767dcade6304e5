"""Unit test of the top's guide mender (flow/scripts/mend_guides.py) on a hand-written case.

The case (tests/cases/mend_guides/input.guide) has one partition outline from (0, 5000) to
(20000, 15000) in database units, a net that runs across it on M3, a net that turns over it,
and a net beside it. Only the first may move to M7.
"""

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "scripts", "mend_guides.py")
CASE = os.path.join(ROOT, "tests", "cases", "mend_guides", "input.guide")
BOX = "0,5000,20000,15000"


def run(source, box=BOX):
    work = tempfile.mkdtemp()
    target = os.path.join(work, "out.guide")
    report = os.path.join(work, "report.txt")
    result = subprocess.run([sys.executable, SCRIPT, source, target, report, box],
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

    def test_turn_and_neighbour_stay(self):
        result, target, report = run(CASE)
        source = guides(CASE)
        nets = guides(target)
        self.assertEqual(nets["turning"], source["turning"])
        self.assertEqual(nets["beside"], source["beside"])
        with open(report) as handle:
            self.assertIn("left turning", handle.read())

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


if __name__ == "__main__":
    unittest.main()
