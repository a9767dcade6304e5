#!/usr/bin/env python3
import argparse
import csv
import gzip
import re
from pathlib import Path

import sim_support
from sim_support import CheckFailure

PARTITION_INSTANCE = re.compile(r"^u_scorer[0-3]$")
TYPICAL_LIBERTY = sim_support.FLOW_HOME / "platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"


def typical_supply():
    with gzip.open(sim_support.require_file(TYPICAL_LIBERTY), "rt") as liberty:
        for line in liberty:
            found = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line)
            if found:
                return float(found.group(1))
    raise CheckFailure(f"no VDD voltage_map in {TYPICAL_LIBERTY}")


def read_voltages(path):
    """Voltages of every node, and the nodes at the partitions' pins."""
    with open(sim_support.require_file(path), newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if "Instance" not in header or "Voltage" not in header:
            raise CheckFailure(f"{path}: header {header} has no Instance or Voltage column")
        instance_column = header.index("Instance")
        voltage_column = header.index("Voltage")
        every_node = []
        at_pins = {}
        for number, row in enumerate(reader, 2):
            if not row or not "".join(row).strip():
                continue
            if len(row) != len(header):
                raise CheckFailure(f"{path}:{number}: {len(row)} fields against {len(header)} in the header")
            try:
                voltage = float(row[voltage_column])
            except ValueError:
                raise CheckFailure(f"{path}:{number}: unparsed voltage {row[voltage_column]!r}")
            instance = row[instance_column].strip().replace("\\", "")
            every_node.append(voltage)
            if PARTITION_INSTANCE.match(instance):
                at_pins.setdefault(instance, []).append(voltage)
    if sorted(at_pins) != [f"u_scorer{k}" for k in range(4)]:
        raise CheckFailure(f"{path}: pin nodes found for {sorted(at_pins)}, expected u_scorer0 to u_scorer3")
    return every_node, at_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--supply", type=float, default=None)
    arguments = parser.parse_args()

    def check():
        supply = arguments.supply if arguments.supply is not None else typical_supply()
        failures = []
        worst_figures = []
        for net, is_ground in (("VDD_SC", False), ("VSS", True)):
            path = Path(arguments.ir_dir) / f"{net}.voltage.csv"
            every_node, at_pins = read_voltages(path)

            # A node above the supply, or below ground, means the file is from another corner.
            if not is_ground and max(every_node) > supply * 1.0001:
                raise CheckFailure(f"{path}: {max(every_node):.4f} V lies above the {supply} V supply")
            if is_ground and min(every_node) < -supply * 0.0001:
                raise CheckFailure(f"{path}: {min(every_node):.4f} V lies below ground")
            for instance, voltages in sorted(at_pins.items()):
                drop = max(voltages) if is_ground else supply - min(voltages)
                percent = 100.0 * drop / supply
                print(f"{net:6s} {instance}  worst drop {1000 * drop:6.2f} mV  {percent:5.2f}%  ({len(voltages)} nodes)")
                worst_figures.append((percent, net, instance, drop))
                if percent > arguments.limit_pct:
                    failures.append(f"{net} at {instance} {percent:.2f}%")
        percent, net, instance, drop = max(worst_figures)
        summary = (f"worst {net} at {instance}: {1000 * drop:.2f} mV, {percent:.2f}% of {supply} V "
                   f"against {arguments.limit_pct:.1f}%")
        if failures:
            raise CheckFailure(summary + "; over: " + ", ".join(failures))
        return summary

    sim_support.run_check("ir-budget efex_top", check)


if __name__ == "__main__":
    main()
