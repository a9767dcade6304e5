#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
from pathlib import Path

import sim_support
from sim_support import CheckFailure

SESSION_SCRIPT = Path(__file__).resolve().parent / "clock_report.tcl"
SKEW_BLOCK = re.compile(r"^Clock (\S+)\n\s*(-?[\d.]+) source latency.*\n\s*(-?[\d.]+) target latency.*\n"
                        r"\s*(-?[\d.]+) clock uncertainty\n\s*(-?[\d.]+) CRPR\n-+\n\s*(-?[\d.]+) (setup|hold) skew",
                        flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--extra-lib", action="append", default=[])
    parser.add_argument("--limit-pct", type=float, default=5.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--no-parasitics", action="store_true")
    arguments = parser.parse_args()

    def check():
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        for path in [arguments.odb, arguments.sdc] + arguments.extra_lib:
            sim_support.require_file(path)
        spef = "" if arguments.no_parasitics else str(sim_support.require_file(arguments.spef or "").resolve())
        environment = dict(os.environ, ODB=str(Path(arguments.odb).resolve()), SDC=str(Path(arguments.sdc).resolve()),
                           SPEF=spef, SIGNOFF_MODE=arguments.mode,
                           SKEW_LIMIT_PCT=str(arguments.limit_pct),
                           EXTRA_LIBS=" ".join(str(Path(lib).resolve()) for lib in arguments.extra_lib))
        log = work / f"clock_report_{arguments.mode}.log"
        with open(log, "w") as stream:
            finished = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(SESSION_SCRIPT)],
                                      env=environment, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout)
        text = log.read_text()
        done = re.search(r"^CLOCK REPORT DONE (\d)$", text, flags=re.M)
        if finished.returncode != 0 or not done:
            errors = re.findall(r"^(?:\[ERROR|Error).*$", text, flags=re.M)
            raise CheckFailure(f"openroad stopped: {errors[0] if errors else 'no result'}, see {log}")
        if done.group(1) != "0":
            untimed = re.findall(r"^UNTIMED (\S+) (\S+)$", text, flags=re.M)
            raise CheckFailure(f"{len(untimed)} register clock pins have no clock arrival, first {untimed[0][1]}")

        latencies = re.findall(r"^LATENCY (\S+) (flops|macros) (\d+) (\S+) (\S+) (\S+) (\S+)$", text, flags=re.M)
        skews = SKEW_BLOCK.findall(text)
        if not latencies or not skews:
            raise CheckFailure(f"no latency or skew figures in {log}")
        print("clock     sinks   kind     early min   late min   late max  (ps)")
        periods = {}
        for clock, kind, count, early, late_min, late_max, period in latencies:
            periods[clock] = float(period)
            print(f"{clock:9s} {int(count):6d}  {kind:7s} {float(early):10.1f} {float(late_min):10.1f} {float(late_max):10.1f}"
                  f"   spread {float(late_max) - float(late_min):.1f}")

        # The skew held to the limit is the latency difference with CRPR, without the uncertainty.
        failures = []
        worst = []
        for clock, source, target, _, crpr, reported, check_type in skews:
            if check_type != "setup":
                continue
            skew = float(source) + float(target) + float(crpr)
            limit = arguments.limit_pct / 100.0 * periods[clock]
            print(f"{clock:9s} setup skew {skew:7.1f} ps (reported with uncertainty {float(reported):.1f}), "
                  f"limit {limit:.1f} ps")
            worst.append(f"{clock} {skew:.1f} ps")
            if skew > limit:
                failures.append(f"{clock} skew {skew:.1f} ps over {limit:.1f} ps ({arguments.limit_pct}% of {periods[clock]:.0f})")
        if not worst:
            raise CheckFailure(f"no setup skew in {log}")
        if failures:
            raise CheckFailure("; ".join(failures))
        note = " (no parasitics read)" if arguments.no_parasitics else ""
        return f"skew {', '.join(worst)} within {arguments.limit_pct}% of the period{note}"

    sim_support.run_check(f"clock-report {arguments.level} {arguments.mode}", check)


if __name__ == "__main__":
    main()
