#!/usr/bin/env python3
import argparse
import re
from collections import Counter

import sim_support
from sim_support import CheckFailure

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeram_32x46", "efex_scorer")
KEYWORDS = ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "module", "endmodule")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit-pct", type=float, default=32.0)
    arguments = parser.parse_args()

    def check():
        text = sim_support.require_file(arguments.netlist).read_text()
        start = re.search(rf"^\s*module\s+{re.escape(arguments.level)}\s*\(", text, flags=re.M)
        if not start:
            raise CheckFailure(f"{arguments.netlist} holds no module {arguments.level}")
        body = text[start.end():text.find("endmodule", start.end())]

        # An instance starts a statement with its master and its name, then a parenthesis.
        flavors = Counter()
        macros = Counter()
        statements = re.findall(r"(?:^|;)\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, flags=re.M)
        for master, _ in statements:
            if master in KEYWORDS:
                continue
            if PHYSICAL_ONLY.match(master):
                continue
            cell = STANDARD_CELL.match(master)
            if cell:
                flavors[cell.group(1)] += 1
            elif master in MACROS:
                macros[master] += 1
            else:
                raise CheckFailure(f"unknown master {master} in {arguments.netlist}")
        total = sum(flavors.values())
        if total == 0:
            raise CheckFailure(f"no standard cells counted in {arguments.netlist}")
        for flavor in ("L", "R", "SL"):
            print(f"{flavor:3s} {flavors[flavor]:7d} {100.0 * flavors[flavor] / total:6.2f}%")
        for master, count in sorted(macros.items()):
            print(f"{master} {count} (not counted)")
        share = 100.0 * flavors["SL"] / total
        summary = f"SLVT {flavors['SL']} of {total} cells, {share:.2f}% against {arguments.limit_pct:.1f}%"
        if share > arguments.limit_pct:
            raise CheckFailure(summary)
        return summary

    sim_support.run_check(f"slvt-share {arguments.level}", check)


if __name__ == "__main__":
    main()
