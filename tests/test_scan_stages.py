"""Unit test of the scan shift's reading of an ECO's scan stages (scripts/scan_shift.py).

Each stage adds one inverting flop to its chain, so the shift must count it: the good case adds
two flops to chain 3 and one to chain 0, and a line that does not parse or names a chain that
does not exist fails the check.
"""

import os
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import scan_shift  # noqa: E402
from sim_support import CheckFailure  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "scan_stages")


class ScanStages(unittest.TestCase):
    lengths = {0: 598, 1: 598, 2: 598, 3: 599}

    def test_good(self):
        added = scan_shift.read_stages(os.path.join(CASES, "good.txt"), self.lengths)
        self.assertEqual(added, {0: 1, 3: 2})

    def test_unparsed_line_fails(self):
        with self.assertRaisesRegex(CheckFailure, "unparsed line"):
            scan_shift.read_stages(os.path.join(CASES, "unparsed.txt"), self.lengths)

    def test_unknown_chain_fails(self):
        with self.assertRaisesRegex(CheckFailure, "no chain 9"):
            scan_shift.read_stages(os.path.join(CASES, "no_chain.txt"), self.lengths)


if __name__ == "__main__":
    unittest.main()
