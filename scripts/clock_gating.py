#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
GATED_DOMAIN = "clk_core"
# flops whose enable clockgate can move into a gate: the enable must not be overridden by a synchronous reset
ENABLE_FLOP = re.compile(r"^\$_(DFFE|SDFFCE|DFFSRE|ALDFFE)_\w+_$")
FLOP = re.compile(r"^\$_\w*(DFF|DLATCH|SR)\w*_$")
INDEX = re.compile(r"\[\d+\]$")


def register_of(cell_name):
    name = cell_name.split("$_")[0] if "$_" in cell_name else cell_name
    return INDEX.sub("", name.lstrip("\\"))


class Netlist:
    def __init__(self, data, top="tusk_eq"):
        module = data["modules"][top]
        self.cells = module["cells"]
        self.ports = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if not isinstance(bit, str):
                    self.ports[bit] = (name, port["direction"])
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, pin)

    def clock_root(self, bit, depth=0):
        if isinstance(bit, str) or depth > 16:
            return None
        if bit in self.ports:
            return self.ports[bit][0]
        if bit not in self.driver:
            return None
        name, pin = self.driver[bit]
        cell = self.cells[name]
        if cell["type"] == GATE_CELL and pin == "GCLK":
            return self.clock_root(cell["connections"]["CLK"][0], depth + 1)
        return None

    # input ports that reach a bit through logic alone
    def input_ports(self, bit):
        found = set()
        seen = set()
        pending = [bit]
        while pending:
            bit = pending.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if bit in self.ports and self.ports[bit][1] == "input":
                found.add(self.ports[bit][0])
                continue
            if bit not in self.driver:
                continue
            name, _ = self.driver[bit]
            cell = self.cells[name]
            kind = cell["type"]
            if FLOP.match(kind) or not kind.startswith("$_"):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    pending.extend(bits)
        return found


def read_rules(path):
    rules = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise ValueError("%s line %d: a pattern needs a reason: %s" % (path, number, line))
        rules.append((parts[0], parts[1]))
    return rules


def plan(netlist, rules):
    groups = defaultdict(list)
    for name, cell in netlist.cells.items():
        if not ENABLE_FLOP.match(cell["type"]):
            continue
        clock = cell["connections"]["C"][0]
        enable = cell["connections"]["E"][0]
        groups[(clock, enable)].append(name)
    used_rules = set()
    rows = []
    for (clock, enable), members in groups.items():
        registers = sorted({register_of(name) for name in members})
        domain = netlist.clock_root(clock)
        reason = ""
        if domain is None:
            raise ValueError("no clock port found behind the flops of %s" % registers[0])
        if domain != GATED_DOMAIN:
            reason = "%s register" % domain
        else:
            ports = sorted(netlist.input_ports(enable))
            if ports:
                reason = "enabled from input port %s through logic" % ", ".join(ports)
        if not reason:
            for pattern, why in rules:
                if any(fnmatch.fnmatchcase(register, pattern) for register in registers):
                    reason = why
                    used_rules.add(pattern)
                    break
        rows.append({"group": registers[0], "domain": domain, "flops": len(members), "registers": registers,
                     "cells": sorted(members), "gated": not reason, "reason": reason})
    rows.sort(key=lambda row: row["group"])
    unused = [pattern for pattern, _ in rules if pattern not in used_rules]
    return rows, unused


def write_plan(rows, ungated_path, table_path):
    with open(ungated_path, "w") as selection:
        for row in rows:
            if not row["gated"]:
                for name in row["cells"]:
                    selection.write("tusk_eq/%s\n" % name.lstrip("\\"))
    with open(table_path, "w") as table:
        table.write("group\tdomain\tflops\tregisters\tgated\treason\n")
        for row in rows:
            table.write("%s\t%s\t%d\t%s\t%s\t%s\n" % (row["group"], row["domain"], row["flops"],
                                                      " ".join(row["registers"]), "yes" if row["gated"] else "no",
                                                      row["reason"]))


# each new gate is named after the first register behind it
def gate_names(netlist, prefix):
    loads = defaultdict(list)
    for name, cell in netlist.cells.items():
        if FLOP.match(cell["type"]):
            loads[cell["connections"]["C"][0]].append(name)
    names = {}
    taken = set(netlist.cells)
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != GATE_CELL or not cell.get("hide_name"):
            continue
        flops = loads.get(cell["connections"]["GCLK"][0], [])
        if not flops:
            raise ValueError("new gate %s clocks no flop" % name)
        base = prefix + re.sub(r"[^A-Za-z0-9_]", "_", min(register_of(flop) for flop in flops))
        new = base
        count = 1
        while new in taken:
            new = "%s_%d" % (base, count)
            count += 1
        taken.add(new)
        names[name] = (new, len(flops))
    return names


def write_names(names, script_path, scan_enable, top="tusk_eq"):
    with open(script_path, "w") as script:
        script.write("cd %s\n" % top)
        for old, (new, _) in sorted(names.items(), key=lambda item: item[1][0]):
            script.write("rename %s %s\n" % (old, new))
            script.write("connect -port %s SCE %s\n" % (new, scan_enable))
        script.write("cd ..\n")


def self_test():
    def cell(kind, **pins):
        directions = {pin: ("output" if pin in ("Q", "Y", "GCLK") else "input") for pin in pins}
        return {"type": kind, "port_directions": directions, "connections": {pin: bits for pin, bits in pins.items()}}

    def netlist(cells, ports=None):
        ports = ports or {"clk_core": [2], "clk_fabric": [3], "tap_ready": [4], "scan_en": [5]}
        return Netlist({"modules": {"tusk_eq": {"ports": {name: {"direction": "input", "bits": bits}
                                                           for name, bits in ports.items()},
                                                "cells": cells, "netnames": {}}}})

    failures = []

    def expect(label, condition):
        if not condition:
            failures.append(label)
        print("self-test: %-52s %s" % (label, "ok" if condition else "FAILED"))

    base = {
        "u_engine.state_q[0]$_DFFE_PP_": cell("$_DFFE_PP_", C=[2], E=[10], D=[20], Q=[21]),
        "u_engine.state_q[1]$_DFFE_PP_": cell("$_DFFE_PP_", C=[2], E=[10], D=[22], Q=[23]),
        "enable_logic": cell("$_AND_", A=[21], B=[23], Y=[10]),
        "u_ahb.rdata_q[0]$_DFFE_PP_": cell("$_DFFE_PP_", C=[3], E=[10], D=[24], Q=[25]),
        "tap_logic": cell("$_OR_", A=[4], B=[21], Y=[11]),
        "u_tap.word_q[0]$_DFFE_PP_": cell("$_DFFE_PP_", C=[2], E=[11], D=[26], Q=[27]),
        "idle_gate": cell(GATE_CELL, CLK=[2], GATE=[21], SCE=[5], GCLK=[12]),
        "u_div.quotient_q[0]$_DFFE_PN0P_": cell("$_DFFE_PN0P_", C=[12], E=[23], D=[28], Q=[29], R=[5]),
        "u_cdc.word_q[0]$_DFFE_PP_": cell("$_DFFE_PP_", C=[2], E=[23], D=[30], Q=[31]),
    }
    rows, unused = plan(netlist(base), [("u_cdc.*", "crossing register")])
    by_group = {row["group"]: row for row in rows}
    expect("shared enable gives one group of two flops", by_group["u_engine.state_q"]["flops"] == 2)
    expect("shared enable group is gated", by_group["u_engine.state_q"]["gated"])
    expect("clk_fabric group is left out", by_group["u_ahb.rdata_q"]["reason"] == "clk_fabric register")
    expect("input-port enable is left out", "tap_ready" in by_group["u_tap.word_q"]["reason"])
    expect("domain traced through an idle gate", by_group["u_div.quotient_q"]["domain"] == "clk_core")
    expect("group under an idle gate is gated", by_group["u_div.quotient_q"]["gated"])
    expect("listed pattern is left out with its reason", by_group["u_cdc.word_q"]["reason"] == "crossing register")
    _, unused = plan(netlist(base), [("u_none.*", "stale entry")])
    expect("a pattern that matches nothing is reported", unused == ["u_none.*"])
    broken = dict(base)
    broken["u_lost.q[0]$_DFFE_PP_"] = cell("$_DFFE_PP_", C=[40], E=[10], D=[41], Q=[42])
    try:
        plan(netlist(broken), [])
        expect("a flop with no clock port behind it is an error", False)
    except ValueError:
        expect("a flop with no clock port behind it is an error", True)
    try:
        read_rules_text = "u_cdc.*\n"
        path = Path("/tmp/clock_gating_self_test_rules.txt")
        path.write_text(read_rules_text)
        read_rules(path)
        expect("a rule without a reason is an error", False)
    except ValueError:
        expect("a rule without a reason is an error", True)
    gated = dict(base)
    gated["$auto$clockgate.cc:1$1"] = cell(GATE_CELL, CLK=[2], GATE=[10], SCE=["0"], GCLK=[50])
    gated["$auto$clockgate.cc:1$1"]["hide_name"] = 1
    gated["u_engine.state_q[0]$_DFFE_PP_"] = cell("$_DFF_P_", C=[50], D=[20], Q=[21])
    names = gate_names(netlist(gated), "clock_gate_")
    expect("a new gate is named after its first register",
           names.get("$auto$clockgate.cc:1$1", ("",))[0] == "clock_gate_u_engine_state_q")
    print("self-test: %s" % ("FAILED: " + ", ".join(failures) if failures else "passed"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="register-bank clock gating plan of the low-power level")
    parser.add_argument("--self-test", action="store_true")
    sub = parser.add_subparsers(dest="command")
    planning = sub.add_parser("plan")
    planning.add_argument("--netlist", required=True)
    planning.add_argument("--rules", required=True)
    planning.add_argument("--ungated", required=True, help="selection file of the flops left out")
    planning.add_argument("--table", required=True)
    naming = sub.add_parser("names")
    naming.add_argument("--netlist", required=True)
    naming.add_argument("--prefix", default="clock_gate_")
    naming.add_argument("--scan-enable", default="scan_en")
    naming.add_argument("--script", required=True)
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    netlist = Netlist(json.load(open(arguments.netlist)))
    if arguments.command == "plan":
        rows, unused = plan(netlist, read_rules(arguments.rules))
        if unused:
            print("clock gating: rules that match no register: %s" % " ".join(unused))
            return 1
        write_plan(rows, arguments.ungated, arguments.table)
        gated = [row for row in rows if row["gated"]]
        print("clock gating: %d enable groups, %d gated with %d flops, %d left out with %d flops" % (
            len(rows), len(gated), sum(row["flops"] for row in gated), len(rows) - len(gated),
            sum(row["flops"] for row in rows if not row["gated"])))
        return 0
    if arguments.command == "names":
        names = gate_names(netlist, arguments.prefix)
        write_names(names, arguments.script, arguments.scan_enable)
        print("clock gating: %d new gates named" % len(names))
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
