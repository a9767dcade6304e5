#!/usr/bin/env python3
import argparse
import random
import re
from pathlib import Path

import sim_support
from sim_support import CheckFailure

PARTITION = "efex_scorer"
PARTITION_INSTANCES = 4
PARTITION_FIRST_PORT = 25
CLOCK_PORTS = ("clk", "fab_clk")
RESET_PORTS = ("rst_n", "fab_rst_n")
SHIFT_PERIOD_NS = 10.0
UNLOAD_BITS = 256


def read_chain_report(path, expected_chains):
    """Chain lengths from the flow's chain report, every line accounted for."""
    lengths = {}
    members = {}
    for number, line in enumerate(sim_support.require_file(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)", line)
        member = re.fullmatch(r"(\d+) (\S+)", line)
        if header:
            lengths[int(header.group(1))] = int(header.group(3))
        elif member:
            members[int(member.group(1))] = members.get(int(member.group(1)), 0) + 1
        elif line.strip():
            raise CheckFailure(f"{path}:{number}: unparsed line: {line}")
    if sorted(lengths) != list(range(expected_chains)):
        raise CheckFailure(f"{path} lists chains {sorted(lengths)}, expected 0 to {expected_chains - 1}")
    for chain, length in lengths.items():
        if members.get(chain, 0) != length or length == 0:
            raise CheckFailure(f"{path}: chain {chain} has length {length} and {members.get(chain, 0)} flops listed")
    return lengths


def read_stages(path, lengths):
    """Scan stages that an ECO added at the ports (PORT STAGE LEAF): each puts one more
    inverting flop on its chain, every line accounted for."""
    added = {}
    for number, line in enumerate(sim_support.require_file(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        stage = re.fullmatch(r"scan_(in|out)\[(\d+)\] (\S+) (\S+)", line)
        if not stage:
            raise CheckFailure(f"{path}:{number}: unparsed line: {line}")
        chain = int(stage.group(2))
        if chain not in lengths:
            raise CheckFailure(f"{path}:{number}: no chain {chain}")
        added[chain] = added.get(chain, 0) + 1
    return added


def write_bench(path, module, ports, cycles, pattern_file, output_file):
    scan_width = {name: width for _, name, width in ports}["scan_in"]
    half_period = SHIFT_PERIOD_NS / 2
    lines = ["`timescale 1ns/1ps\n", "module scan_bench;\n"]
    lines.append("  reg clock = 1'b0;\n")
    connections = []
    for direction, name, width in ports:
        if name in CLOCK_PORTS:
            connections.append(f".{name}(clock)")
            continue
        if direction == "input":
            value = 1 if name in ("scan_en", "test_mode") else 0
            lines.append(sim_support.declare("reg", name, width, value))
        else:
            lines.append(sim_support.declare("wire", name, width))
        connections.append(f".{name}({name})")
    lines.append(f"  reg [{scan_width - 1}:0] pattern [0:{cycles - 1}];\n")
    lines.append("  integer cycle;\n  integer log;\n\n")
    lines.append(f"  {module} dut ({', '.join(connections)});\n\n")
    lines.append(f"  always #{half_period} clock = ~clock;\n\n")
    resets = [name for _, name, _ in ports if name in RESET_PORTS]
    release = "".join(f"    {name} = 1'b1;\n" for name in resets)
    lines.append(f"""  initial begin
    $readmemb("{pattern_file}", pattern);
    log = $fopen("{output_file}");
    repeat (4) @(negedge clock);
{release}    repeat (4) @(negedge clock);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{half_period - 1.0};
      $fdisplay(log, "%b", scan_out);
      @(negedge clock);
    end
    $fclose(log);
    $display("BENCH DONE");
    $finish;
  end
endmodule
""")
    Path(path).write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--core-chains", type=int, required=True)
    parser.add_argument("--stages", action="append", default=[],
                        help="scan stages added at the ports by an ECO (one file a stage, repeatable)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    name = f"scan-shift {arguments.level}"

    def check():
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        lengths = read_chain_report(arguments.chains, arguments.core_chains)
        sources = [sim_support.require_file(arguments.netlist)]
        if arguments.level != PARTITION:
            partition_lengths = read_chain_report(arguments.partition_chains, 4)
            for instance in range(PARTITION_INSTANCES):
                for chain, length in partition_lengths.items():
                    lengths[PARTITION_FIRST_PORT + 4 * instance + chain] = length
            sources.append(sim_support.require_file(arguments.partition_netlist))
        for stages in arguments.stages:
            for chain, count in read_stages(stages, lengths).items():
                print(f"chain {chain:2d}  {count} stage flop(s) at its port ({stages})")
                lengths[chain] += count
        for netlist in sources:
            sim_support.check_names(netlist)
        ports = sim_support.module_ports(arguments.netlist, arguments.level)
        widths = {port: width for _, port, width in ports}
        if widths.get("scan_in") != len(lengths) or widths.get("scan_out") != len(lengths):
            raise CheckFailure(f"{len(lengths)} chains against scan_in[{widths.get('scan_in')}] "
                               f"and scan_out[{widths.get('scan_out')}]")

        # Every chain gets its own pseudo-random stream. Each bit compared has passed every flop
        # of its chain, so a few hundred beyond the longest chain find any break.
        chain_count = len(lengths)
        cycles = max(lengths.values()) + UNLOAD_BITS
        generator = random.Random(arguments.seed)
        stream = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chain_count)]
        with open(work / "pattern.txt", "w") as pattern:
            for cycle in range(cycles):
                pattern.write("".join(str(stream[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
        bench = work / "scan_bench.v"
        write_bench(bench, arguments.level, ports, cycles, "pattern.txt", "scan_out.txt")
        sources += [sim_support.cell_library(work.parent / "cells")] + sim_support.MACRO_MODELS
        sim_support.run_icarus(work, bench, sources, "scan_bench", arguments.timeout)

        observed = (work / "scan_out.txt").read_text().split()
        if len(observed) != cycles or any(len(row) != chain_count for row in observed):
            raise CheckFailure(f"scan_out.txt has {len(observed)} rows, expected {cycles} of {chain_count} bits")
        failures = []
        for chain in range(chain_count):
            length = lengths[chain]
            inversion = length % 2
            errors = []
            for cycle in range(length, cycles):
                expected = str(stream[chain][cycle - length] ^ inversion)
                got = observed[cycle][chain_count - 1 - chain]
                if got != expected:
                    errors.append((cycle, expected, got))
            checked = cycles - length
            print(f"chain {chain:2d}  length {length:4d}  bits checked {checked:5d}  mismatches {len(errors)}")
            if errors:
                cycle, expected, got = errors[0]
                failures.append(f"chain {chain} first at shift {cycle} (expected {expected}, got {got})")
        if failures:
            raise CheckFailure(f"{len(failures)} of {chain_count} chains wrong: " + "; ".join(failures[:4]))
        return f"{chain_count} chains, {sum(lengths.values())} flops, {cycles} shifts"

    sim_support.run_check(name, check)


if __name__ == "__main__":
    main()
