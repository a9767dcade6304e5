#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import sim_support
from sim_support import CheckFailure

MODES = ("func", "iso", "shift")
CORNERS = ("SS", "FF")
SESSION_SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"


def session(arguments, mode, corner):
    log = Path(arguments.work) / f"{mode}_{corner}.log"
    environment = dict(os.environ, SIGNOFF_MODE=mode, CORNER=corner, SDC=arguments.sdc,
                       TOP_NETLIST=arguments.top_netlist, PARTITION_NETLIST=arguments.partition_netlist,
                       TOP_SPEF=arguments.top_spef or "", PARTITION_SPEF=arguments.partition_spef or "")
    with open(log, "w") as stream:
        finished = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SESSION_SCRIPT)], env=environment,
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    text = log.read_text()
    if finished.returncode != 0:
        raise CheckFailure(f"sta {mode} {corner} exited with {finished.returncode}, see {log}")
    errors = re.findall(r"^(?:Error|\[ERROR).*$", text, flags=re.M)
    if errors:
        raise CheckFailure(f"sta {mode} {corner}: {errors[0]}")
    figures = {}
    for delay, worst, total in re.findall(r"^RESULT (max|min)\s*\nworst slack (?:max |min )?(\S+)\s*\ntns (?:max |min )?(\S+)", text, flags=re.M):
        figures[delay] = (float(worst), float(total))
    if set(figures) != {"max", "min"}:
        raise CheckFailure(f"sta {mode} {corner}: slack not reported, see {log}")
    return mode, corner, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--partition-spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--no-parasitics", action="store_true")
    arguments = parser.parse_args()

    def check():
        Path(arguments.work).mkdir(parents=True, exist_ok=True)
        for path in (arguments.top_netlist, arguments.partition_netlist, arguments.sdc):
            sim_support.require_file(path)
        if not arguments.no_parasitics:
            sim_support.require_file(arguments.top_spef or "")
            sim_support.require_file(arguments.partition_spef or "")
        else:
            arguments.top_spef = arguments.partition_spef = ""
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(lambda item: session(arguments, *item),
                                    [(mode, corner) for mode in MODES for corner in CORNERS]))
        print("mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  (ps)")
        negative = []
        for mode, corner, figures in results:
            setup, hold = figures["max"], figures["min"]
            print(f"{mode:6s} {corner:6s} {setup[0]:10.2f} {setup[1]:10.2f} {hold[0]:10.2f} {hold[1]:10.2f}")
            if setup[0] < 0:
                negative.append(f"setup {mode} {corner} {setup[0]:.2f} ps")
            if hold[0] < 0:
                negative.append(f"hold {mode} {corner} {hold[0]:.2f} ps")
        worst_setup = min(figures["max"][0] for _, _, figures in results)
        worst_hold = min(figures["min"][0] for _, _, figures in results)
        summary = f"worst setup {worst_setup:.2f} ps, worst hold {worst_hold:.2f} ps over {len(results)} sessions"
        if arguments.no_parasitics:
            summary += " (no parasitics read)"
        if negative:
            raise CheckFailure(summary + "; negative: " + ", ".join(negative[:6]))
        return summary

    sim_support.run_check("flat-timing", check)


if __name__ == "__main__":
    main()
