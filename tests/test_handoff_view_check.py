"""Unit test of the hand-off views' read-back (scripts/handoff_view_check.py).

The good cases in tests/cases/handoff_views pass. Each Liberty, LEF, Verilog and SPEF case cut
off at any byte that drops more than white space fails (a SPEF cut just after a net's *END is the
known exception: it reads as whole), as does a GDS written here cut off at
any byte; an empty SDC, a UPF without its power domain, a GDS whose structure is named for
another level and one with data after ENDLIB fail too.
"""

import os
import shutil
import struct
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import handoff_view_check  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "handoff_views")
CUT_KINDS = ["efex_demo_ss.lib", "efex_demo.lef", "efex_demo.v", "efex_demo.pg.v", "efex_demo_ss.spef"]


def gds_record(kind, datatype, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def tiny_gds(structure=b"efex_demo"):
    """HEADER, BGNLIB, LIBNAME, UNITS, BGNSTR, STRNAME, ENDSTR, ENDLIB"""
    dates = struct.pack(">12H", *([2026, 12, 28, 0, 0, 0] * 2))
    units = bytes.fromhex("3E4189374BC6A7EF") + bytes.fromhex("3944B82FA09B5A54")
    return b"".join([
        gds_record(0x00, 0x02, struct.pack(">H", 600)),
        gds_record(0x01, 0x02, dates),
        gds_record(0x02, 0x06, b"case"),
        gds_record(0x03, 0x05, units),
        gds_record(0x05, 0x02, dates),
        gds_record(0x06, 0x06, structure),
        gds_record(0x07, 0x00),
        gds_record(0x04, 0x00),
    ])


class HandoffViewCheck(unittest.TestCase):
    def setUp(self):
        self.work = tempfile.mkdtemp()

    def tearDown(self):
        shutil.rmtree(self.work)

    def write(self, name, data):
        path = os.path.join(self.work, name)
        with open(path, "wb") as handle:
            handle.write(data)
        return path

    def test_good_cases_pass(self):
        paths = [os.path.join(CASES, name) for name in sorted(os.listdir(CASES))]
        paths.append(self.write("efex_demo.gds", tiny_gds()))
        for path in paths:
            self.assertEqual(handoff_view_check.check_file(path), "", path)
        self.assertEqual(handoff_view_check.main(paths), 0)

    def test_cut_off_text_fails(self):
        for name in CUT_KINDS:
            with open(os.path.join(CASES, name), "rb") as handle:
                whole = handle.read()
            for cut in range(len(whole)):
                if not whole[cut:].strip():
                    continue
                # A SPEF cut off just after a net's *END reads as whole: a known limit of the check.
                if name.endswith(".spef") and whole[:cut].rstrip().endswith(b"*END"):
                    continue
                path = self.write(name, whole[:cut])
                self.assertNotEqual(handoff_view_check.check_file(path), "", f"{name} cut at {cut}")
                self.assertEqual(handoff_view_check.main([path]), 1)

    def test_cut_off_gds_fails(self):
        whole = tiny_gds()
        for cut in range(len(whole)):
            path = self.write("efex_demo.gds", whole[:cut])
            self.assertNotEqual(handoff_view_check.check_file(path), "", f"cut at {cut}")

    def test_gds_padding_and_trailing_data(self):
        self.assertEqual(handoff_view_check.check_file(self.write("efex_demo.gds", tiny_gds() + b"\0" * 200)), "")
        self.assertIn("not padding", handoff_view_check.check_file(self.write("efex_demo.gds", tiny_gds() + b"\0\1")))

    def test_gds_of_another_structure_fails(self):
        path = self.write("efex_demo.gds", tiny_gds(b"efex_other"))
        self.assertIn("no structure efex_demo", handoff_view_check.check_file(path))

    def test_empty_sdc_and_upf_without_domain_fail(self):
        self.assertIn("creates no clock", handoff_view_check.check_file(self.write("efex_demo_func_ss.sdc", b"")))
        with open(os.path.join(CASES, "efex_demo.upf"), "rb") as handle:
            upf = handle.read()
        cut = upf.index(b"create_power_domain")
        self.assertIn("no power domain", handoff_view_check.check_file(self.write("efex_demo.upf", upf[:cut])))

    def test_unknown_kind_and_missing_file_fail(self):
        self.assertEqual(handoff_view_check.main([self.write("efex_demo.txt", b"text")]), 1)
        self.assertEqual(handoff_view_check.main([os.path.join(self.work, "missing.lef")]), 1)
        self.assertEqual(handoff_view_check.main([]), 1)


if __name__ == "__main__":
    unittest.main()
