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
# Top rail, the partition's own name for it, and whether it is a ground
RAILS = (("VDD_SC", "VDD", False), ("VSS", "VSS", True))


def typical_supply():
    with gzip.open(sim_support.require_file(TYPICAL_LIBERTY), "rt") as liberty:
        for line in liberty:
            found = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line)
            if found:
                return float(found.group(1))
    raise CheckFailure(f"no VDD voltage_map in {TYPICAL_LIBERTY}")


def read_voltages(path):
    """Voltages of every node, and of the nodes at each partition's pins."""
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
    if not every_node:
        raise CheckFailure(f"{path}: no nodes")
    return every_node, at_pins


def check_range(path, voltages, supply, is_ground):
    # A node above the supply, or below ground, means the file is from another corner.
    if not is_ground and max(voltages) > supply * 1.0001:
        raise CheckFailure(f"{path}: {max(voltages):.4f} V lies above the {supply} V supply")
    if is_ground and min(voltages) < -supply * 0.0001:
        raise CheckFailure(f"{path}: {min(voltages):.4f} V lies below ground")


def worst_drop(voltages, supply, is_ground):
    return max(voltages) if is_ground else supply - min(voltages)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="the top's sign-off IR maps")
    parser.add_argument("--partition-ir-dir", required=True, help="the partition's own sign-off IR maps")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="the top's share at the partition pins")
    parser.add_argument("--total-limit-pct", type=float, default=2.4, help="top and partition together")
    parser.add_argument("--supply", type=float, default=None)
    arguments = parser.parse_args()

    def check():
        supply = arguments.supply if arguments.supply is not None else typical_supply()
        failures = []
        pin_figures = []
        sum_figures = []
        for net, partition_net, is_ground in RAILS:
            path = Path(arguments.ir_dir) / f"{net}.voltage.csv"
            every_node, at_pins = read_voltages(path)
            check_range(path, every_node, supply, is_ground)
            if sorted(at_pins) != [f"u_scorer{k}" for k in range(4)]:
                raise CheckFailure(f"{path}: pin nodes found for {sorted(at_pins)}, expected u_scorer0 to u_scorer3")

            partition_path = Path(arguments.partition_ir_dir) / f"{partition_net}.voltage.csv"
            partition_nodes, _ = read_voltages(partition_path)
            check_range(partition_path, partition_nodes, supply, is_ground)
            partition_drop = worst_drop(partition_nodes, supply, is_ground)
            partition_percent = 100.0 * partition_drop / supply

            for instance, voltages in sorted(at_pins.items()):
                drop = worst_drop(voltages, supply, is_ground)
                percent = 100.0 * drop / supply
                total = percent + partition_percent
                print(f"{net:6s} {instance}  top at the pins {1000 * drop:6.2f} mV {percent:5.2f}% ({len(voltages)} nodes)"
                      f"  partition {1000 * partition_drop:5.2f} mV {partition_percent:5.2f}%"
                      f"  sum {1000 * (drop + partition_drop):6.2f} mV {total:5.2f}%")
                pin_figures.append((percent, net, instance))
                sum_figures.append((total, net, instance))
                if percent > arguments.limit_pct:
                    failures.append(f"{net} at {instance}: top {percent:.2f}% over {arguments.limit_pct:.1f}%")
                if total > arguments.total_limit_pct:
                    failures.append(f"{net} at {instance}: sum {total:.2f}% over {arguments.total_limit_pct:.1f}%")
        pin_percent, pin_net, pin_instance = max(pin_figures)
        sum_percent, sum_net, sum_instance = max(sum_figures)
        summary = (f"worst top share {pin_net} at {pin_instance} {pin_percent:.2f}% against "
                   f"{arguments.limit_pct:.1f}%, worst sum {sum_net} at {sum_instance} {sum_percent:.2f}% against "
                   f"{arguments.total_limit_pct:.1f}% of {supply} V")
        if failures:
            raise CheckFailure(summary + "; over: " + ", ".join(failures))
        return summary

    sim_support.run_check("ir-budget efex_top", check)


if __name__ == "__main__":
    main()
