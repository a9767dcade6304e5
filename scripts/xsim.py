#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import sim_support
from sim_support import CheckFailure

TOP = "efex_top"
PARTITION = "efex_scorer"
CORE_HALF_PERIOD_NS = 0.4705
FABRIC_HALF_PERIOD_NS = 2.0
CONTROL_OUTPUTS = {
    TOP: ["tob_valid", "halo_out_valid", "ahb_hreadyout", "ahb_hresp"],
    PARTITION: ["res_valid", "buf_release"],
}
# Edges of its clock, counted from the first one with its reset pin low, after which the
# register behind each output has been reset. The top's synchronizers assert asynchronously.
# The partition registers rst_n at its pin first.
RESET_EDGES = {TOP: 1, PARTITION: 2}
RESET_CYCLES = 24
IDLE_VALUES = {"ahb_hready": 1, "ahb_hsize": 2}
# The synchronizers release on the second rising edge after the pin rises.
RELEASE_EDGES = 2
CROSSINGS = 6
CROSSING_SPACING = 28
DRAIN_CYCLES = 160


def clock_of(name):
    return "fab_clk" if name.startswith("ahb_") else "clk"


def x_model(partition_netlist, path):
    ports = sim_support.module_ports(partition_netlist, PARTITION)
    lines = [f"module {PARTITION} (\n"]
    declarations = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} wire {vector}{name}")
    lines.append(",\n".join(declarations) + "\n);\n")
    for direction, name, width in ports:
        if direction == "output":
            lines.append(f"  assign {name} = {{{width}{{1'bx}}}};\n")
    lines.append("endmodule\n")
    Path(path).write_text("".join(lines))


def remove_clamp(netlist, instance, copy):
    """Copy of the netlist in which one clamp's output follows its data input."""
    text = sim_support.require_file(netlist).read_text()
    escaped = "\\" + instance if not instance.startswith("\\") else instance
    pattern = rf"^\s*(AND2x\w+_ASAP7_75t_\w+)\s+{re.escape(escaped)}\s+\((.*?)\);\s*$"
    found = list(re.finditer(pattern, text, flags=re.M | re.S))
    if len(found) != 1:
        raise CheckFailure(f"{len(found)} AND2 cells named {instance} in {netlist}, expected one")
    pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[\w$\[\]]+)\s*\)", found[0].group(2)))
    if sorted(pins) != ["A", "B", "Y"]:
        raise CheckFailure(f"{instance} has pins {sorted(pins)}, expected A, B and Y")

    # The wrapper puts the partition's output on A and the enable on B. An escaped name
    # ends at white space, so each one is followed by a space.
    bypass = f" assign {pins['Y']} = {pins['A']} ;\n"
    Path(copy).write_text(text[:found[0].start()] + "\n" + bypass + text[found[0].end():])
    print(f"clamp {instance} ({found[0].group(1)}) removed: {pins['Y']} = {pins['A']}, enable {pins['B']} unused")
    return copy


def unknown_bits(value):
    """Bit numbers that are unknown in a vector printed by %b, as a suffix for the port name."""
    if len(value) < 2:
        return ""
    found = [str(len(value) - 1 - k) for k, bit in enumerate(value) if bit in "xXzZ"]
    return "[" + ",".join(found[:4]) + (",..." if len(found) > 4 else "") + "]"


def bench_text(level, ports, checked, start_conditions, traffic):
    text = ["`timescale 1ns/1ps\n", "module xsim_bench;\n"]
    connections = []
    for direction, name, width in ports:
        if direction == "input":
            value = IDLE_VALUES.get(name, 0)
            if name in ("clk", "fab_clk"):
                text.append(f"  reg {name} = 1'b0;\n")
            elif name == "ahb_hready":
                text.append("  wire ahb_hready;\n")
            else:
                text.append(sim_support.declare("reg", name, width, value))
        else:
            text.append(sim_support.declare("wire", name, width))
        connections.append(f".{name}({name})")
    clocks = sorted({clock_of(name) for name, _ in checked})
    text.append(f"\n  {level} dut ({', '.join(connections)});\n\n")
    text.append(f"  always #{CORE_HALF_PERIOD_NS} clk = ~clk;\n")
    if "fab_clk" in {name for _, name, _ in ports}:
        text.append(f"  always #{FABRIC_HALF_PERIOD_NS} fab_clk = ~fab_clk;\n")
    if "ahb_hready" in {name for _, name, _ in ports}:
        text.append("  // A single-slave bus returns the slave's own ready, taken as high while unknown.\n")
        text.append("  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;\n")

    # OUTPUT SAMPLING
    # Each clock's edge count and its checks share one block, so that the count is never
    # raced. A value sampled at an edge is the one left by the edge before.
    text.append("  integer fab_release = 1 << 30;\n")
    for clock in clocks:
        text.append(f"  integer edges_{clock} = 0;\n")
    for name, _ in checked:
        text.append(f"  integer unknown_{name} = 0;\n  integer first_{name} = -1;\n  reg start_{name} = 1'b0;\n")
    for clock in clocks:
        text.append(f"\n  always @(posedge {clock}) begin\n    edges_{clock} = edges_{clock} + 1;\n")
        for name, _ in checked:
            if clock_of(name) != clock:
                continue
            text.append(f"    if (edges_{clock} == 1) start_{name} = ^{name} === 1'bx;\n")
            text.append(f"    if (({start_conditions[clock]}) && ^{name} === 1'bx) begin\n")
            text.append(f"      if (first_{name} < 0) first_{name} = edges_{clock};\n")
            text.append(f"      if (unknown_{name} < 3) $display(\"UNKNOWN {name} {clock} edge %0d value %b\", "
                        f"edges_{clock}, {name});\n")
            text.append(f"      unknown_{name} = unknown_{name} + 1;\n    end\n")
        text.append("  end\n")
    if "fab_rst_n" in {name for _, name, _ in ports}:
        text.append("  always @(posedge fab_rst_n) fab_release = edges_fab_clk;\n")
    text.append("\n  // RESET AND STIMULUS\n")
    text.append("  integer seed = 11;\n  integer beat;\n  integer crossing;\n  integer tobs = 0;\n"
                "  integer halo_beats = 0;\n  reg [31:0] read_data;\n")
    if level == TOP:
        text.append("  always @(posedge clk) begin\n"
                    "    if (tob_valid === 1'b1) tobs = tobs + 1;\n"
                    "    if (halo_out_valid === 1'b1) halo_beats = halo_beats + 1;\n  end\n")
        text.append(TOWER_FUNCTION)
    resets = [name for _, name, _ in ports if name in ("rst_n", "fab_rst_n")]
    release = "".join(f"    {name} = 1'b1;\n" for name in resets)
    text.append("  initial begin\n")
    text.append(f"    repeat ({RESET_CYCLES}) @(negedge clk);\n{release}")
    if traffic:
        text.append(TRAFFIC.format(crossings=CROSSINGS, spacing=CROSSING_SPACING))
    text.append(f"    repeat ({DRAIN_CYCLES}) @(negedge clk);\n")
    for name, _ in checked:
        text.append(f"    $display(\"SUMMARY {name} %0d %0d %b\", unknown_{name}, first_{name}, start_{name});\n")
    if traffic:
        text.append("    $display(\"TRAFFIC tobs %0d halo_beats %0d\", tobs, halo_beats);\n")
    text.append("    $display(\"BENCH DONE\");\n    $finish;\n  end\n")
    if traffic:
        text.append(AHB_READS)
    text.append("endmodule\n")
    return "".join(text)


TOWER_FUNCTION = """
  function [99:0] tower;
    input integer unused;
    integer layer;
    begin
      for (layer = 0; layer < 10; layer = layer + 1) begin
        tower[10*layer +: 10] = $unsigned($random(seed)) % 32;
      end
    end
  endfunction
"""

# Link and halo beats of one crossing start in one cycle, on consecutive cycles each.
TRAFFIC = """    repeat (4) @(negedge clk);
    for (crossing = 0; crossing < {crossings}; crossing = crossing + 1) begin
      for (beat = 0; beat < {spacing}; beat = beat + 1) begin
        link_valid = beat < 16;
        link_first = beat == 0;
        link_bcid = beat < 16 ? crossing : 4'd0;
        link_data = beat < 16 ? {{tower(0), tower(1), tower(2), tower(3)}} : 400'd0;
        halo_in_valid = beat < 18;
        halo_in_first = beat == 0;
        halo_in_bcid = beat < 18 ? crossing : 4'd0;
        halo_in_data = beat < 18 ? {{tower(4), tower(5)}} : 200'd0;
        @(negedge clk);
      end
    end
    link_valid = 1'b0;
    link_first = 1'b0;
    link_bcid = 4'd0;
    link_data = 400'd0;
    halo_in_valid = 1'b0;
    halo_in_first = 1'b0;
    halo_in_bcid = 4'd0;
    halo_in_data = 200'd0;
"""

AHB_READS = """
  task ahb_read(input [15:0] address);
    begin
      @(negedge fab_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = 1'b0;
      @(posedge fab_clk);
      @(negedge fab_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      @(posedge fab_clk);
      while (ahb_hreadyout !== 1'b1) @(posedge fab_clk);
      read_data = ahb_hrdata;
      $display("READ %h %h %b", address, read_data, ahb_hresp);
    end
  endtask

  initial begin
    wait (fab_rst_n === 1'b1);
    repeat (8) @(posedge fab_clk);
    ahb_read(16'h0008);
    ahb_read(16'h0000);
    ahb_read(16'h001C);
  end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["reset", "iso"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--remove-clamp", metavar="INSTANCE", help="simulate a copy without this clamp")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    name = f"{arguments.check}-xsim {arguments.level}"

    def check():
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        design = arguments.netlist
        if arguments.remove_clamp:
            if arguments.check != "iso":
                raise CheckFailure("a clamp can be removed for the isolation simulation only")
            design = remove_clamp(design, arguments.remove_clamp, work / "efex_top_without_clamp.v")
        ports = sim_support.module_ports(design, arguments.level)
        widths = {port: width for _, port, width in ports}
        sources = [sim_support.require_file(design)]
        if arguments.check == "iso":
            if arguments.level != TOP:
                raise CheckFailure("the isolation simulation runs on the top only")
            model = work / "efex_scorer_unknown.v"
            x_model(arguments.partition_netlist, model)
            sources.append(model)
            checked = [(port, width) for direction, port, width in ports if direction == "output"]
            start_conditions = {"clk": f"edges_clk > {RESET_CYCLES + RELEASE_EDGES}",
                                "fab_clk": f"edges_fab_clk > fab_release + {RELEASE_EDGES}"}
        else:
            if arguments.level == TOP:
                sources.append(sim_support.require_file(arguments.partition_netlist))
            checked = [(port, widths[port]) for port in CONTROL_OUTPUTS[arguments.level] if port in widths]
            missing = set(CONTROL_OUTPUTS[arguments.level]) - set(widths)
            if missing:
                raise CheckFailure(f"no port {', '.join(sorted(missing))} in {design}")
            edges = RESET_EDGES[arguments.level]
            start_conditions = {"clk": f"edges_clk > {edges}", "fab_clk": f"edges_fab_clk > {edges}"}
        for netlist in sources:
            sim_support.check_names(netlist)
        sources += [sim_support.cell_library(work.parent / "cells")] + sim_support.MACRO_MODELS
        bench = work / "xsim_bench.v"
        bench.write_text(bench_text(arguments.level, ports, checked, start_conditions, arguments.check == "iso"))
        output = sim_support.run_icarus(work, bench, sources, "xsim_bench", arguments.timeout)

        for line in output.splitlines():
            if line.startswith(("UNKNOWN", "READ", "TRAFFIC")):
                print(line)
        summaries = re.findall(r"^SUMMARY (\S+) (\d+) (-?\d+) ([01])$", output, flags=re.M)
        if len(summaries) != len(checked):
            raise CheckFailure(f"{len(summaries)} of {len(checked)} outputs reported")
        unknown = [(port, int(count), int(first)) for port, count, first, _ in summaries if int(count) > 0]
        known_at_start = [port for port, _, _, start in summaries if start == "0"]
        print(f"outputs unknown at the first edge: {len(summaries) - len(known_at_start)} of {len(summaries)}")
        # Registers start unknown, so every control output must read unknown before reset
        # acts. One that does not shows a bench or model that starts from a known state.
        if arguments.check == "reset" and known_at_start:
            raise CheckFailure(f"known before reset acted, so the start state was not unknown: {known_at_start}")
        if arguments.check == "iso":
            traffic = re.search(r"^TRAFFIC tobs (\d+) halo_beats (\d+)$", output, flags=re.M)
            reads = re.findall(r"^READ (\w+) (\w+) (\w)$", output, flags=re.M)
            if not traffic or int(traffic.group(1)) == 0 or int(traffic.group(2)) == 0:
                raise CheckFailure("the traffic gave no TOB or no halo beat")
            status = [data for address, data, _ in reads if address == "0008"]
            if len(reads) != 3 or not status or not re.fullmatch(r"[0-9a-f]{8}", status[0]) \
                    or int(status[0], 16) & 0xF != 0xF:
                raise CheckFailure(f"isolation not confirmed by the STATUS read: {reads}")
        if unknown:
            first_values = {}
            for port, value in re.findall(r"^UNKNOWN (\S+) \S+ edge \d+ value (\S+)$", output, flags=re.M):
                first_values.setdefault(port, value)
            listed = ", ".join(f"{port}{unknown_bits(first_values.get(port, ''))} ({count} edges, "
                               f"first at edge {first})" for port, count, first in unknown[:6])
            raise CheckFailure(f"{len(unknown)} outputs unknown after reset: {listed}")
        return f"{len(checked)} outputs known on every edge after reset"

    sim_support.run_check(name, check)


if __name__ == "__main__":
    main()
