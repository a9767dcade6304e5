"""Unit test of the partition views that the top's stages read (Makefile, PARTITION VIEWS AT THE TOP).

Each case is a dry run of make (make -n) into an empty build folder. A goal that takes the top
past its placement, 'signoff' among them, must floorplan the top on the routed partition's LEF
and slow Liberty (8_eco_efex_scorer.lef, 8_eco_efex_scorer_ss.lib), and no line of its dry run
may name the placed partition's views. An early goal (make with no goal, make top) keeps the
placed views, and the top's clock tree stage refuses them.
"""

import os
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROUTED = ["efex_scorer/8_eco_efex_scorer.lef", "efex_scorer/8_eco_efex_scorer_ss.lib"]
PLACED = ["efex_scorer/efex_scorer_place.lef", "efex_scorer/efex_scorer_place_SS.lib"]


def dry_run(build, *arguments):
    """The dry run's output and exit status, with the build folder written as B."""
    result = subprocess.run(["make", "-n", "-C", ROOT, f"BUILD={build}", *arguments],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    return result.stdout.replace(build, "B"), result.returncode


def floorplan_views(output):
    """The two files after the synthesized netlist in the top's floorplan stamp line."""
    for line in output.splitlines():
        words = line.split()
        if "B/efex_top/2_floorplan.stamp" in words:
            rest = words[words.index("B/efex_top/2_floorplan.stamp") + 1:]
            if len(rest) < 3 or rest[0] != "B/efex_top/1_synth.v":
                raise AssertionError(f"unparsed floorplan stamp line: {line}")
            return rest[1:3]
    raise AssertionError("the dry run has no floorplan stamp line for the top:\n" + output[-2000:])


class TopViews(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.build = os.path.join(self.folder.name, "build")

    def tearDown(self):
        self.folder.cleanup()

    def test_later_goals_take_the_routed_views(self):
        for goal in ["signoff", "signoff-top", "top-final", "top-eco", "top-eco-flat-margins"]:
            with self.subTest(goal=goal):
                output, _ = dry_run(self.build, goal)
                self.assertEqual(floorplan_views(output), ["B/" + name for name in ROUTED])
                for name in PLACED:
                    self.assertNotIn(name, output)

    def test_early_goals_keep_the_placed_views(self):
        for goal in [[], ["top"]]:
            with self.subTest(goal=goal):
                output, status = dry_run(self.build, *goal)
                self.assertEqual(status, 0, output[-2000:])
                self.assertEqual(floorplan_views(output), ["B/" + name for name in PLACED])

    def test_clock_tree_refuses_the_placed_views(self):
        output, status = dry_run(self.build, "TOP_VIEWS=place", os.path.join(self.build, "efex_top", "5_cts.odb"))
        self.assertNotEqual(status, 0, output[-2000:])
        self.assertIn("The top's clock tree needs the routed partition's views", output)


if __name__ == "__main__":
    unittest.main()
