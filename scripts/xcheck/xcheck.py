#!/usr/bin/env python3
"""Four-state check that no control output of tusk_eq is unknown after reset, in Icarus."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402

ROOT = kit_models.ROOT
BENCH = Path(__file__).resolve().parent / "tusk_eq_xcheck_tb.sv"
TOP = "tusk_eq_xcheck_tb"
NEGATIVE_CASE = ROOT / "tests" / "cases" / "xcheck_negative.v"
BUILD = ROOT / "build" / "verify" / "xcheck"


def run_netlist(netlist, build, delay_ns, plusargs):
    build.mkdir(parents=True, exist_ok=True)
    wrappers = build / "delayed_cells.v"
    kit_models.write_wrappers(wrappers, delay_ns)
    local = build / "netlist.v"
    counts = kit_models.rewrite_netlist(netlist, local, delay_ns)
    if delay_ns > 0:
        print("xcheck: %d flops and latches get a %.3f ns output delay (%s)"
              % (sum(counts.values()), delay_ns, ", ".join("%s %d" % item for item in sorted(counts.items()))))
    else:
        print("xcheck: cells as the kit models them, no output delay")
    sources = [BENCH] + kit_models.CELL_MODELS + [wrappers] + kit_models.macro_models([local]) + [local]
    return kit_models.compile_and_run(build, TOP, sources, plusargs)


def run_rtl(build, plusargs, design_file):
    design = json.loads((ROOT / design_file).read_text())
    rtl = [ROOT / name for name in design["files"]]
    sources = [BENCH] + kit_models.CELL_MODELS + kit_models.macro_models(rtl) + rtl
    return kit_models.compile_and_run(build, TOP, sources, plusargs)


def verdict(log):
    lines = [line for line in log.splitlines() if line.startswith("XCHECK ")]
    return bool(lines) and lines[-1] == "XCHECK PASS" and not any("FAIL" in line for line in lines)


def show(log):
    for line in log.splitlines():
        if re.match(r"^[\d.]+ ns: |^checked |^XCHECK |^\S+ ?\S*: \d+ findings$", line):
            print("  " + line)


def self_test(delay_ns):
    build = BUILD / "negative"
    print("xcheck self-test on %s" % NEGATIVE_CASE.relative_to(ROOT))
    log, compile_seconds, run_seconds = run_netlist(NEGATIVE_CASE, build, delay_ns, [])
    show(log)
    wanted = ["tap_valid is x", "scan_out[7] is z"]
    missed = [text for text in wanted if text not in log]
    if verdict(log) or missed:
        print("xcheck self-test: FAIL, the faulty netlist was not caught (%s)" % ", ".join(missed or ["passed"]))
        return 1
    print("xcheck self-test: pass, the faulty netlist fails as it must")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/tusk_eq/1_synth.v", help="gate-level netlist of tusk_eq")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of the design file instead of a netlist")
    parser.add_argument("--design", default="design.json", help="design file whose RTL --rtl simulates")
    parser.add_argument("--q-delay", type=float, default=0.1,
                        help="output delay of every flop and latch in ns, 0 for the kit's zero-delay models")
    parser.add_argument("--build", help="build folder (default build/verify/xcheck/NAME)")
    parser.add_argument("--self-test", action="store_true", help="a faulty netlist from tests/cases must fail")
    parser.add_argument("plusargs", nargs="*", help="passed to the bench, e.g. +idle_cycles=500")
    arguments = parser.parse_args()

    try:
        if arguments.self_test:
            return self_test(arguments.q_delay)
        if arguments.rtl:
            build = Path(arguments.build) if arguments.build else BUILD / "rtl"
            print("xcheck: RTL of %s" % arguments.design)
            log, compile_seconds, run_seconds = run_rtl(build, arguments.plusargs, arguments.design)
        else:
            netlist = Path(arguments.netlist)
            if not netlist.is_file():
                print("xcheck: FAIL, no netlist %s" % netlist)
                return 1
            name = netlist.stem if netlist.parent.name != "final" else "final"
            build = Path(arguments.build) if arguments.build else BUILD / name
            print("xcheck: %s" % netlist)
            log, compile_seconds, run_seconds = run_netlist(netlist, build, arguments.q_delay, arguments.plusargs)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print("xcheck: FAIL, %s" % error)
        return 1

    show(log)
    print("xcheck: compile %.0f s, run %.0f s, logs in %s" % (compile_seconds, run_seconds, build))
    if not verdict(log):
        print("xcheck: FAIL")
        return 1
    print("xcheck: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
