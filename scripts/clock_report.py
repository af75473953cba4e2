#!/usr/bin/env python3
"""Clock skew, insertion delay and clock-tree slew over every sink of a placed or routed database, per corner."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DUMP = os.path.join(ROOT, "scripts", "clock_report.tcl")


class ReportError(Exception):
    pass


def clock_slew_limit(sdc_files):
    """The tightest set_max_transition -clock_path in the SDC files, or None."""
    limits = []
    for name in sdc_files:
        try:
            with open(name) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise ReportError("cannot read %s: %s" % (name, error.strerror))
        for line in lines:
            line = line.split("#", 1)[0]
            if "set_max_transition" not in line or "-clock_path" not in line:
                continue
            words = line.split()
            numbers = [word for word in words[1:] if re.fullmatch(r"\d+(?:\.\d+)?", word)]
            if not numbers:
                raise ReportError("%s: cannot read the limit of '%s'" % (name, line.strip()))
            limits.append(float(numbers[0]))
    return min(limits) if limits else None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError("%s: '%s' is not a number" % (where, text))
    return value


def parse(lines, source):
    """Read one corner's dump into a dictionary, or raise ReportError naming what is missing."""
    dump = {"corner": None, "clocks": {}, "macros": None, "sinks": [], "tree": [], "end": False}
    for count, line in enumerate(lines, 1):
        where = "%s line %d" % (source, count)
        words = line.split()
        if not words:
            continue
        if dump["end"]:
            raise ReportError("%s: text after the end marker" % where)
        kind = words[0]
        if kind == "corner" and len(words) == 2:
            dump["corner"] = words[1]
        elif kind == "clock" and len(words) == 4 and words[2] == "propagated":
            dump["clocks"][words[1]] = words[3] == "1"
        elif kind == "macros" and len(words) == 2:
            dump["macros"] = int(number(words[1], where))
        elif kind == "sink" and len(words) == 7:
            name, role, clock, late, early, slew = words[1:]
            if role not in ("register", "macro", "held"):
                raise ReportError("%s: unknown sink kind '%s'" % (where, role))
            dump["sinks"].append((name, role, clock, number(late, where), number(early, where), number(slew, where)))
        elif kind == "tree" and len(words) == 3:
            dump["tree"].append((words[1], number(words[2], where)))
        elif kind == "end" and len(words) == 1:
            dump["end"] = True
        else:
            raise ReportError("%s: cannot parse '%s'" % (where, line.strip()))
    if dump["corner"] is None:
        raise ReportError("%s: no corner line" % source)
    if not dump["end"]:
        raise ReportError("%s: the dump stops before its end marker" % source)
    if dump["macros"] is None:
        raise ReportError("%s: no macro count" % source)
    if not dump["sinks"]:
        raise ReportError("%s: no clock sinks" % source)
    return dump


def judge(dump, slew_limit):
    """Return (summary rows, misses) for one corner."""
    corner = dump["corner"]
    misses = []
    for clock, propagated in sorted(dump["clocks"].items()):
        if not propagated:
            misses.append("%s: clock %s is ideal, so its tree is not measured" % (corner, clock))
    by_clock = {}
    macros = 0
    held = 0
    for name, role, clock, late, early, slew in dump["sinks"]:
        if role == "held":
            if clock == "none" or not math.isfinite(late):
                held += 1
            else:
                misses.append("%s: %s is clocked by %s behind its spare gate" % (corner, name, clock))
            continue
        if clock == "none" or not math.isfinite(late) or not math.isfinite(early):
            misses.append("%s: %s %s has no clock arrival" % (corner, role, name))
            continue
        if "," in clock:
            misses.append("%s: %s %s is reached by several clocks (%s)" % (corner, role, name, clock))
            continue
        if clock not in dump["clocks"]:
            misses.append("%s: %s %s is clocked by %s, which the dump does not list" % (corner, role, name, clock))
            continue
        if role == "macro":
            macros += 1
        by_clock.setdefault(clock, []).append((name, role, late, early, slew))
    if macros != dump["macros"]:
        misses.append("%s: %d macro clock pins measured for %d macros" % (corner, macros, dump["macros"]))
    for clock in dump["clocks"]:
        if clock not in by_clock:
            misses.append("%s: clock %s reaches no sink" % (corner, clock))
    if slew_limit is not None:
        for name, slew in dump["tree"]:
            if slew > slew_limit:
                misses.append("%s: clock slew %.3f ns at %s is over the limit of %.3f ns" % (corner, slew, name, slew_limit))
        for clock, sinks in by_clock.items():
            for name, role, late, early, slew in sinks:
                if slew > slew_limit:
                    misses.append("%s: clock slew %.3f ns at %s is over the limit of %.3f ns" % (corner, slew, name, slew_limit))
    rows = []
    for clock in sorted(by_clock):
        sinks = by_clock[clock]
        lates = [sink[2] for sink in sinks]
        earliest = min(sinks, key=lambda sink: sink[2])
        latest = max(sinks, key=lambda sink: sink[2])
        slowest = max(sinks, key=lambda sink: sink[4])
        macro_lates = [sink[2] for sink in sinks if sink[1] == "macro"]
        mean = sum(lates) / len(lates)
        rows.append({
            "corner": corner,
            "clock": clock,
            "sinks": len(sinks),
            "macros": len(macro_lates),
            "min": earliest[2],
            "mean": mean,
            "max": latest[2],
            "skew": latest[2] - earliest[2],
            "macro_offset": max((abs(value - mean) for value in macro_lates), default=0.0),
            "earliest": earliest[0],
            "latest": latest[0],
            "slew": slowest[4],
            "slowest": slowest[0],
            "tree_slew": max((slew for name, slew in dump["tree"]), default=0.0),
            "held": held,
        })
    return rows, misses


def run_dump(design, odb, sdc_files, corner, spef, work):
    output = os.path.join(work, "%s.txt" % corner)
    log = os.path.join(work, "%s.log" % corner)
    environment = dict(os.environ)
    environment.update({
        "CLOCK_REPORT_DESIGN": design,
        "CLOCK_REPORT_ODB": odb,
        "CLOCK_REPORT_SDC": " ".join(sdc_files),
        "CLOCK_REPORT_CORNER": corner,
        "CLOCK_REPORT_OUT": output,
        "CLOCK_REPORT_SPEF": spef or "",
    })
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if name not in environment:
            raise ReportError("%s is not set" % name)
    if not os.path.isfile(odb):
        raise ReportError("no database at %s" % odb)
    if spef and not os.path.isfile(spef):
        raise ReportError("no parasitics at %s" % spef)
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", DUMP],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    if result.returncode != 0:
        raise ReportError("openroad stopped with exit code %d at corner %s, see %s" % (result.returncode, corner, log))
    if not os.path.isfile(output):
        raise ReportError("openroad wrote no dump at corner %s, see %s" % (corner, log))
    with open(output) as handle:
        return parse(handle.read().splitlines(), output)


def format_report(rows, slew_limit):
    lines = ["| corner | clock | sinks | macros | insertion min | mean | max (ns) | skew (ns) | macro from mean (ns) | sink slew (ns) | tree slew (ns) |",
             "|---|---|---|---|---|---|---|---|---|---|---|"]
    for row in rows:
        lines.append("| %s | %s | %d | %d | %.3f | %.3f | %.3f | %.3f | %.3f | %.3f | %.3f |" % (
            row["corner"], row["clock"], row["sinks"], row["macros"], row["min"], row["mean"], row["max"],
            row["skew"], row["macro_offset"], row["slew"], row["tree_slew"]))
    lines.append("")
    for row in rows:
        lines.append("%s %s: earliest %s, latest %s, largest slew at %s" % (
            row["corner"], row["clock"], row["earliest"], row["latest"], row["slowest"]))
    held = sorted({(row["corner"], row["held"]) for row in rows if row["held"]})
    for corner, count in held:
        lines.append("%s: %d spare flip-flops behind spare clock gates are held off in this mode" % (corner, count))
    lines.append("")
    if slew_limit is None:
        lines.append("The SDC sets no clock-path slew limit, so slews are reported and not judged.")
    else:
        lines.append("Every clock-tree pin was held to the SDC's clock-path slew limit of %.3f ns." % slew_limit)
    return "\n".join(lines) + "\n"


def report(dumps, slew_limit, out):
    rows = []
    misses = []
    for dump in dumps:
        corner_rows, corner_misses = judge(dump, slew_limit)
        rows.extend(corner_rows)
        misses.extend(corner_misses)
    text = format_report(rows, slew_limit)
    if out:
        with open(out, "w") as handle:
            handle.write(text)
            for miss in misses:
                handle.write("FAIL %s\n" % miss)
    sys.stdout.write(text)
    for miss in misses:
        print("clock_report: FAIL %s" % miss)
    return 1 if misses else 0


GOOD = """corner slow
clock clk_core propagated 1
macros 1
sink u_a/CLK register clk_core 2.10 2.00 0.05
sink u_b/CLK register clk_core 2.20 2.05 0.06
sink u_ram/A_CLK macro clk_core 2.15 2.02 0.07
tree clock_root/A 0.04
tree clock_root/X 0.08
end
"""


def self_test():
    failures = []

    def expect(name, lines, passes, limit=None):
        try:
            dump = parse(lines.splitlines(), name)
            rows, misses = judge(dump, limit)
            ok = not misses
        except ReportError:
            ok = False
        if ok != passes:
            failures.append("%s: expected %s" % (name, "a pass" if passes else "a failure"))

    expect("good", GOOD, True)
    expect("good under a slew limit", GOOD, True, 0.10)
    expect("tree slew over the limit", GOOD, False, 0.075)
    expect("ideal clock", GOOD.replace("propagated 1", "propagated 0"), False)
    expect("unclocked register", GOOD.replace("u_b/CLK register clk_core 2.20 2.05", "u_b/CLK register none INF -INF"), False)
    expect("missing macro", GOOD.replace("macros 1", "macros 2"), False)
    expect("truncated dump", GOOD.replace("end\n", ""), False)
    expect("no sinks", "\n".join(line for line in GOOD.splitlines() if not line.startswith("sink")), False)
    expect("garbled line", GOOD.replace("tree clock_root/X 0.08", "tree clock_root/X"), False)
    expect("spare flop held behind its gate", GOOD.replace("end\n", "sink spare_c00_sdff1/CLK held none INF -INF 0\nend\n"), True)
    expect("spare flop clocked behind its gate",
           GOOD.replace("end\n", "sink spare_c00_sdff1/CLK held clk_core 2.30 2.10 0.05\nend\n"), False)

    rows, misses = judge(parse(GOOD.splitlines(), "good"), None)
    if abs(rows[0]["skew"] - 0.10) > 1e-9 or abs(rows[0]["mean"] - 2.15) > 1e-9:
        failures.append("good: skew %.3f and mean %.3f, expected 0.100 and 2.150" % (rows[0]["skew"], rows[0]["mean"]))

    with tempfile.NamedTemporaryFile("w", suffix=".sdc", delete=False) as handle:
        handle.write("set_max_transition 0.15 -clock_path [all_clocks]\nset_max_transition 0.5 [current_design]\n")
    try:
        if clock_slew_limit([handle.name]) != 0.15:
            failures.append("sdc: the clock-path slew limit of 0.15 was not read")
    finally:
        os.remove(handle.name)

    for failure in failures:
        print("clock_report self-test: FAIL %s" % failure)
    print("clock_report self-test: %d failures" % len(failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="placed, clock-tree or routed database")
    parser.add_argument("--sdc", nargs="+", default=[], help="the mode's SDC files")
    parser.add_argument("--design", default="tusk_eq")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--spef", nargs="*", default=[], metavar="CORNER=FILE", help="extracted parasitics per corner")
    parser.add_argument("--dump", nargs="*", default=[], metavar="FILE", help="judge dumps written earlier instead of running openroad")
    parser.add_argument("--work", help="folder for the dumps and logs")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    try:
        slew_limit = clock_slew_limit(arguments.sdc)
        dumps = []
        for name in arguments.dump:
            try:
                with open(name) as handle:
                    dumps.append(parse(handle.read().splitlines(), name))
            except OSError as error:
                raise ReportError("cannot read %s: %s" % (name, error.strerror))
        if arguments.odb:
            if not arguments.sdc:
                raise ReportError("no SDC given for %s" % arguments.odb)
            spef = {}
            for entry in arguments.spef:
                corner, _, file = entry.partition("=")
                spef[corner] = file
            work = arguments.work or tempfile.mkdtemp(prefix="clock_report_")
            os.makedirs(work, exist_ok=True)
            for corner in arguments.corners:
                dumps.append(run_dump(arguments.design, os.path.abspath(arguments.odb),
                                      [os.path.abspath(name) for name in arguments.sdc], corner, spef.get(corner), work))
        if not dumps:
            raise ReportError("nothing to report: give --odb or --dump")
    except ReportError as error:
        print("clock_report: FAIL %s" % error)
        return 1
    return report(dumps, slew_limit, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
