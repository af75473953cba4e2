#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

GATE_CELL = "sg13g2_slgcp_1"
FLOP = re.compile(r"^sg13g2_s?df")
MACRO = re.compile(r"^RM_IHPSG13_")
CLOCK_NAME = re.compile(r"^(clock_|clkbuf_|clkload|clk_)")
ENABLE_FLOP = re.compile(r"\$_(DFFE|SDFFCE|SDFFE|DFFSRE)_")
UNITS = [
    ("spares", r"^spare_"),
    ("dividers", r"^gen_engine\[0\]\.u_engine\.u_divider_"),
    ("multipliers", r"^gen_engine\[0\]\.u_engine\.u_multiplier"),
    ("engine", r"^gen_engine\[0\]\."),
    ("tap converter", r"^u_tap_converter\."),
    ("capture", r"^u_capture\."),
    ("sequencer", r"^u_sequencer\."),
    ("coefficients", r"^u_coefficients\."),
    ("crossing", r"^u_cdc\."),
    ("AHB-Lite slave", r"^u_ahb\."),
    ("reset", r"^u_reset_sync\."),
]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def plain(name):
    return name.replace("\\", "").strip()


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "other"


def read_power(path):
    rows = []
    with open(path) as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            raise ValueError("%s has no column %s" % (path, ", ".join(sorted(missing))))
        for row in reader:
            rows.append((plain(row["instance"]), row["cell"], float(row["total_w"])))
    if not rows:
        raise ValueError("%s lists no instance" % path)
    return rows


# flops behind a clock gate that the RTL does not have, from the netlist: the gate's output, at most one buffer,
# then the flop's clock pin
def bank_gated_flops(netlist, idle_pattern):
    text = open(netlist).read()
    driver = {}
    clock_of = {}
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        name = plain(name)
        cells[name] = cell
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        for pin in ("X", "Y", "GCLK", "Q"):
            if pin in pins:
                driver[pins[pin]] = (name, cell)
        if FLOP.match(cell) and "CLK" in pins:
            clock_of[name] = pins["CLK"]
        if cell.startswith("sg13g2_buf") and "A" in pins:
            clock_of[name] = pins["A"]
    if not clock_of:
        raise ValueError("%s holds no flip-flop" % netlist)
    gated = set()
    for flop, net in clock_of.items():
        if not FLOP.match(cells[flop]):
            continue
        for _ in range(2):
            source = driver.get(net)
            if source is None:
                break
            name, cell = source
            if cell == GATE_CELL:
                if not re.search(idle_pattern, name):
                    gated.add(flop)
                break
            if not cell.startswith("sg13g2_buf"):
                break
            net = clock_of.get(name)
    return gated


def groups(rows, gated):
    totals = defaultdict(float)
    flops = defaultdict(lambda: [0, 0.0])
    for name, cell, power in rows:
        if MACRO.match(cell):
            group = "macros"
        elif cell == GATE_CELL or CLOCK_NAME.match(name) or name.startswith("clock_gate_"):
            group = "clock network"
        elif FLOP.match(cell):
            group = "sequential"
            kind = "behind a bank gate" if name in gated else (
                "enable through a multiplexer" if ENABLE_FLOP.search(name) else "loaded every cycle")
            if name.startswith("spare_"):
                kind = "spare"
            key = (unit_of(name), kind)
            flops[key][0] += 1
            flops[key][1] += power
        else:
            group = "combinational"
        totals[group] += power
    return totals, flops


def report(rows, gated, title):
    totals, flops = groups(rows, gated)
    total = sum(power for _, _, power in rows)
    lines = ["%s: %.3f mW over %d instances" % (title, total * 1e3, len(rows)), "", "group  mW"]
    for group in ("clock network", "sequential", "combinational", "macros"):
        lines.append("%s  %.3f" % (group, totals[group] * 1e3))
    lines += ["", "unit  flops  kind  mW"]
    for (unit, kind), (count, power) in sorted(flops.items(), key=lambda item: -item[1][1]):
        lines.append("%s  %d  %s  %.3f" % (unit, count, kind, power * 1e3))
    return "\n".join(lines) + "\n"


def self_test():
    failures = []

    def expect(label, condition):
        print("self-test: %-50s %s" % (label, "ok" if condition else "FAILED"))
        if not condition:
            failures.append(label)

    rows = [("clock_root", "sg13g2_buf_16", 1e-3), ("u_ahb.q[0]$_DFFE_PP_", "sg13g2_sdfrbpq_1", 2e-3),
            ("gen_engine[0].u_engine.a[0]$_DFFE_PP_", "sg13g2_sdfrbpq_1", 3e-3),
            ("gen_engine[0].u_engine.u_multiplier_1.p[0]$_DFF_P_", "sg13g2_sdfrbpq_1", 4e-3),
            ("_123_", "sg13g2_nand2_1", 5e-3), ("u_ram", "RM_IHPSG13_1P_256x16_c2_bm_bist", 6e-3),
            ("clock_gate_x", GATE_CELL, 7e-3)]
    totals, flops = groups(rows, {"gen_engine[0].u_engine.a[0]$_DFFE_PP_"})
    expect("clock buffers and gates are clock network", abs(totals["clock network"] - 8e-3) < 1e-12)
    expect("flops are sequential", abs(totals["sequential"] - 9e-3) < 1e-12)
    expect("macros", abs(totals["macros"] - 6e-3) < 1e-12)
    expect("gated flop kind", ("engine", "behind a bank gate") in flops)
    expect("enable flop kind", ("AHB-Lite slave", "enable through a multiplexer") in flops)
    expect("multiplier pipeline kind", ("multipliers", "loaded every cycle") in flops)
    try:
        path = "/tmp/power_groups_self_test.tsv"
        open(path, "w").write("instance\tcell\n_1_\tsg13g2_inv_1\n")
        read_power(path)
        expect("a report without the power column is an error", False)
    except ValueError:
        expect("a report without the power column is an error", True)
    try:
        path = "/tmp/power_groups_self_test.tsv"
        open(path, "w").write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        read_power(path)
        expect("an empty report is an error", False)
    except ValueError:
        expect("an empty report is an error", True)
    print("self-test: %s" % ("FAILED: " + ", ".join(failures) if failures else "passed"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="sign-off power by group, unit and kind of flip-flop")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", help="the layout's netlist, to find the flops behind bank gates")
    parser.add_argument("--idle-gates", default=r"u_clock_gate\.u_cell$", help="pattern of the RTL's own gates")
    parser.add_argument("--title", default="power")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.instances:
        parser.error("--instances is needed")
    rows = read_power(arguments.instances)
    gated = bank_gated_flops(arguments.netlist, arguments.idle_gates) if arguments.netlist else set()
    text = report(rows, gated, arguments.title)
    if arguments.out:
        open(arguments.out, "w").write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
