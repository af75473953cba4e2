#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
from clock_gating import register_of  # noqa: E402

LIBERTY = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
           / "sg13g2_stdcell_typ_1p20V_25C.lib")
GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = "sg13g2_sdfrbpq_1"
BUFFER_CELL = "sg13g2_buf_2"
CLOCK = "clk_core"
FLOPS_PER_BUFFER = 8
RATE_COLUMNS = ["instance", "clk_edges", "passed_edges", "share_of_core_cycles_passed", "share_of_core_cycles_blocked"]
TABLE_COLUMNS = ["gate", "group", "flops", "buffers", "clock_share", "passed_share", "blocked_share",
                 "saving_uw", "cost_uw", "net_uw", "decision", "note"]
PAYS = "gate"
DOES_NOT_PAY = "does not pay"


# liberty groups, read only for the few cells that the rule needs
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, argument=None):
        return [group for group in self.groups if group.kind == kind and
                (argument is None or group.arguments[:1] == [argument])]

    def one(self, kind, argument=None):
        found = self.find(kind, argument)
        if len(found) != 1:
            raise ValueError("%s %s: %d groups %s(%s)" % (self.kind, self.arguments, len(found), kind, argument or ""))
        return found[0]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_group(tokens, position, kind, arguments):
    group = Group(kind, arguments)
    while True:
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        if tokens[position + 1] == ":":
            value = tokens[position + 2]
            group.attributes[name] = value.strip('"')
            position += 3
            if tokens[position] == ";":
                position += 1
            continue
        if tokens[position + 1] != "(":
            raise ValueError("liberty: unexpected %r after %r" % (tokens[position + 1], name))
        position += 2
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == "{":
            child, position = parse_group(tokens, position + 1, name, values)
            group.groups.append(child)
        else:
            group.attributes[name] = values
            if tokens[position] == ";":
                position += 1


def read_cells(path, names):
    text = Path(path).read_text()
    cells = {}
    for name in names:
        match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
        if not match:
            raise ValueError("%s has no cell %s" % (path, name))
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[match.end():end + 1].replace("\\\n", " ")
        cells[name], _ = parse_group(TOKEN.findall(body), 0, "cell", [name])
    # power tables must be indexed by input slew first and output load second
    templates = {name: (first, second) for name, first, second in re.findall(
        r"power_lut_template\s*\(\s*(\w+)\s*\)\s*\{\s*variable_1\s*:\s*(\w+)\s*;(?:\s*variable_2\s*:\s*(\w+)\s*;)?",
        text)}
    pending = list(cells.values())
    while pending:
        group = pending.pop()
        pending.extend(group.groups)
        if group.kind in ("rise_power", "fall_power") and group.arguments != ["scalar"]:
            if templates.get(group.arguments[0]) not in (("input_transition_time", ""),
                                                         ("input_transition_time", "total_output_net_capacitance")):
                raise ValueError("%s: power template %s is not indexed by slew and load" % (path, group.arguments))
    voltage = re.search(r"\bnom_voltage\s*:\s*([0-9.]+)", text)
    if not voltage:
        raise ValueError("%s has no nom_voltage" % path)
    for unit, expected in (("capacitive_load_unit", r"\(\s*1\s*,\s*pf\s*\)"), ("time_unit", r'"1ns"'),
                           ("voltage_unit", r'"1V"')):
        if not re.search(r"\b%s\s*:?\s*%s" % (unit, expected), text):
            raise ValueError("%s: %s is not the expected unit" % (path, unit))
    return cells, float(voltage.group(1))


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    fraction = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + fraction * (values[index + 1] - values[index])


def lookup(table, slew, load):
    rows = [numbers(row) for row in table.attributes["values"]]
    if "index_1" not in table.attributes:
        return rows[0][0]
    first = numbers(table.attributes["index_1"][0])
    if "index_2" not in table.attributes:
        return interpolate(first, rows[0], slew)
    second = numbers(table.attributes["index_2"][0])
    return interpolate(first, [interpolate(second, row, load) for row in rows], slew)


def evaluate(condition, state):
    expression = condition.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    missing = names - set(state)
    if missing:
        raise ValueError("when %r names %s, which the state leaves open" % (condition, " ".join(sorted(missing))))
    return bool(eval(expression, {"__builtins__": {}}, dict(state)))


# energy of one rise and one fall of an arc, in pJ, from the first group whose when holds in the state
def cycle_energy(pin, state, slew, load=0.0, related=None):
    groups = [group for group in pin.find("internal_power")
              if related is None or group.attributes.get("related_pin") == related]
    chosen = [group for group in groups if "when" in group.attributes and evaluate(group.attributes["when"], state)]
    chosen = chosen or [group for group in groups if "when" not in group.attributes]
    if not chosen:
        raise ValueError("pin %s has no internal power for %s" % (pin.arguments[0], state))
    return sum(lookup(chosen[0].one(edge), slew, load) for edge in ("rise_power", "fall_power"))


class Energies:
    def __init__(self, liberty, slew):
        cells, self.voltage = read_cells(liberty, [FLOP_CELL, GATE_CELL, BUFFER_CELL])
        self.liberty = Path(liberty).name
        self.slew = slew
        flop_clock = cells[FLOP_CELL].one("pin", "CLK")
        gate = cells[GATE_CELL]
        buffer = cells[BUFFER_CELL]
        self.flop_pin = float(flop_clock.attributes["capacitance"])
        self.gate_pin = float(gate.one("pin", "CLK").attributes["capacitance"])
        self.buffer_pin = float(buffer.one("pin", "A").attributes["capacitance"])
        self.buffer_output = buffer.one("pin", "X")
        self.gate_output = gate.one("pin", "GCLK")

        # a blocked cycle is one in which the ungated flop loads its own output back
        holds = [{"D": value, "Q": value, "RESET_B": 1, "SCE": 0, "SCD": 0} for value in (0, 1)]
        self.flop_internal = sum(cycle_energy(flop_clock, state, slew) for state in holds) / len(holds)
        self.gate_internal = cycle_energy(gate.one("pin", "CLK"), {"CLK": 1, "GATE": 0, "SCE": 0, "GCLK": 0}, slew)

    def switching(self, capacitance):
        return capacitance * self.voltage ** 2

    def flop(self):
        return self.flop_internal + self.switching(self.flop_pin)

    def gate_always(self):
        return self.gate_internal + self.switching(self.gate_pin)

    def gate_passing(self, load):
        return cycle_energy(self.gate_output, {"CLK": 1, "GATE": 1, "SCE": 0, "GCLK": 1}, self.slew, load, "CLK")

    def buffer_passing(self, load):
        return cycle_energy(self.buffer_output, {"A": 1, "X": 1}, self.slew, load, "A") + \
            self.switching(self.buffer_pin)


def read_rates(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != RATE_COLUMNS:
        raise ValueError("%s does not start with the columns %s" % (path, " ".join(RATE_COLUMNS)))
    rates = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(RATE_COLUMNS):
            raise ValueError("%s line %d: %d fields" % (path, number, len(fields)))
        clock_edges, passed = int(fields[1]), int(fields[2])
        if passed > clock_edges or fields[0] in rates:
            raise ValueError("%s line %d: %s is not a valid count" % (path, number, fields[0]))
        rates[fields[0]] = (clock_edges, passed)
    if rates.get(CLOCK, (0, 0))[0] <= 0:
        raise ValueError("%s has no %s edge count" % (path, CLOCK))
    return rates


INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# bank gates and the flops behind each, from the mapped netlist
def read_gates(path, prefix):
    gates = {}
    loads = {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        cell, name = match.group(1), plain(match.group(2))
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
        if cell == GATE_CELL and name.startswith(prefix):
            gates[name] = pins["GCLK"]
        elif "CLK" in pins:
            loads.setdefault(pins["CLK"], []).append((cell, name))
    if not gates:
        raise ValueError("%s has no %s named %s*" % (path, GATE_CELL, prefix))
    groups = {}
    for name, clock in gates.items():
        behind = loads.get(clock, [])
        others = sorted({cell for cell, _ in behind if not re.match(r"sg13g2_s?df", cell)})
        if others or not behind:
            raise ValueError("gate %s clocks %s" % (name, " ".join(others) if others else "no flop"))
        groups[name] = sorted({register_of(flop) for _, flop in behind}), len(behind)
    return groups


def apply_rule(groups, rates, energies, frequency_mhz, prefix="clock_gate_"):
    core_edges = rates[CLOCK][0]
    missing = sorted(set(groups) - set(rates))
    if missing:
        raise ValueError("the rates have no count for %d gates, first %s" % (len(missing), missing[0]))
    unknown = sorted(name for name in rates if name.startswith(prefix) and name not in groups)
    if unknown:
        raise ValueError("the rates count %d gates that the netlist lacks, first %s" % (len(unknown), unknown[0]))
    rows = []
    for name in sorted(groups):
        registers, flops = groups[name]
        clock_edges, passed = rates[name]
        clock_share = clock_edges / core_edges
        passed_share = passed / core_edges
        blocked_share = (clock_edges - passed) / core_edges
        buffers = max(0, math.ceil((flops - FLOPS_PER_BUFFER) / FLOPS_PER_BUFFER))
        direct = min(flops, FLOPS_PER_BUFFER)
        passing = energies.gate_passing(direct * energies.flop_pin + buffers * energies.buffer_pin)
        for index in range(buffers):
            share = min(FLOPS_PER_BUFFER, flops - FLOPS_PER_BUFFER * (index + 1))
            passing += energies.buffer_passing(share * energies.flop_pin)
        saving = flops * energies.flop() * blocked_share * frequency_mhz
        cost = (energies.gate_always() * clock_share + passing * passed_share) * frequency_mhz
        rows.append({"gate": name, "group": registers[0], "registers": registers, "flops": flops, "buffers": buffers,
                     "clock_share": clock_share, "passed_share": passed_share, "blocked_share": blocked_share,
                     "saving_uw": saving, "cost_uw": cost, "net_uw": saving - cost})
    return settle(rows)


# a pattern names whole registers, so groups that share one are gated or left out together, on their joint net
def settle(rows):
    cluster = {row["gate"]: row["gate"] for row in rows}

    def root(gate):
        while cluster[gate] != gate:
            gate = cluster[gate]
        return gate

    owner = {}
    for row in rows:
        for register in row["registers"]:
            if register in owner:
                cluster[root(row["gate"])] = root(owner[register])
            else:
                owner[register] = row["gate"]
    members = {}
    for row in rows:
        members.setdefault(root(row["gate"]), []).append(row)
    for group in members.values():
        joint = sum(row["net_uw"] for row in group)
        for row in group:
            row["decision"] = PAYS if joint > 0 else DOES_NOT_PAY
            alone = PAYS if row["net_uw"] > 0 else DOES_NOT_PAY
            row["note"] = ""
            if alone != row["decision"]:
                row["note"] = "%s with %s (shared register, joint net %.3f uW)" % (
                    "kept" if row["decision"] == PAYS else "left out",
                    " ".join(other["gate"] for other in group if other is not row), joint)
    return rows


def write_table(path, rows):
    with open(path, "w") as table:
        table.write("\t".join(TABLE_COLUMNS) + "\n")
        for row in rows:
            table.write("%s\t%s\t%d\t%d\t%.6f\t%.6f\t%.6f\t%.3f\t%.3f\t%.3f\t%s\t%s\n" % tuple(
                row[column] for column in TABLE_COLUMNS))


# a register name as an fnmatch pattern that matches it alone
def literal(register):
    return re.sub(r"[\[*?]", lambda match: "[%s]" % match.group(0), register)


def exclusion_lines(rows):
    lines = []
    covered = set()
    for row in rows:
        if row["decision"] == PAYS or row["gate"] in covered:
            continue
        pattern = literal(row["group"])
        matched = [other for other in rows if row["group"] in other["registers"] and other["gate"] not in covered]
        covered.update(other["gate"] for other in matched)
        flops = sum(other["flops"] for other in matched)
        blocked = sum(other["flops"] * other["blocked_share"] for other in matched) / flops
        lines.append("%s  %s: saves %.2f uW against %.2f uW at %.1f%% of cycles blocked" % (
            pattern, DOES_NOT_PAY, sum(other["saving_uw"] for other in matched),
            sum(other["cost_uw"] for other in matched), 100 * blocked))
    return lines


def plan_table(netlist_json, rules_text, scratch):
    rules = Path(scratch) / "rules.txt"
    rules.write_text(rules_text)
    table = Path(scratch) / "groups.tsv"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "clock_gating.py"), "plan", "--netlist",
                             str(netlist_json), "--rules", str(rules), "--ungated", str(Path(scratch) / "ungated"),
                             "--table", str(table)], capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError("clock_gating.py plan failed: %s" % (result.stdout + result.stderr).strip())
    rows = []
    lines = table.read_text().splitlines()
    for line in lines[1:]:
        fields = dict(zip(lines[0].split("\t"), line.split("\t")))
        rows.append((tuple(fields["registers"].split()), int(fields["flops"]), fields["gated"] == "yes",
                     fields["reason"]))
    return rows


# the plan with the new lines must leave out exactly the groups that do not pay
def check_lines(rows, lines, netlist_json, rules_path):
    rules_text = Path(rules_path).read_text()
    with tempfile.TemporaryDirectory(prefix="gating_rule_") as scratch:
        before = plan_table(netlist_json, rules_text, scratch)
        after = plan_table(netlist_json, rules_text.rstrip("\n") + "\n\n" + "\n".join(lines) + "\n", scratch)
    wanted = {(tuple(row["registers"]), row["flops"]): row["decision"] for row in rows}
    planned = sorted((registers, flops) for registers, flops, gated, _ in before if gated)
    gates = sorted((tuple(row["registers"]), row["flops"]) for row in rows)
    if planned != gates:
        extra = sorted(set(planned) - set(gates)) or [("several",)]
        lost = sorted(set(gates) - set(planned)) or [("several",)]
        raise ValueError("the plan's gated groups differ from the netlist's gates: plan only %s, netlist only %s" % (
            extra[0][0][0], lost[0][0][0]))
    for registers, flops, gated, reason in after:
        key = (registers, flops)
        if key not in wanted:
            if gated:
                raise ValueError("group %s is gated only with the new lines" % registers[0])
            continue
        expected = wanted[key] == PAYS
        if gated != expected:
            raise ValueError("group %s is %s with the new lines, and the rule says %s" % (
                registers[0], "gated" if gated else "left out (%s)" % reason, wanted[key]))
        if not gated and not reason.startswith(DOES_NOT_PAY):
            raise ValueError("group %s is left out by an earlier line: %s" % (registers[0], reason))
    return len(after)


def report(rows, energies, frequency_mhz, slew, largest):
    print("gating rule: %s at %.3f ns slew, %.2f V, %.3f MHz" % (energies.liberty, slew, energies.voltage,
                                                                   frequency_mhz))
    print("gating rule: pJ per clock cycle: %s clock pin %.4f (internal %.4f), %s clock pin %.4f (internal %.4f)" % (
        FLOP_CELL, energies.flop(), energies.flop_internal, GATE_CELL, energies.gate_always(), energies.gate_internal))
    print("gating rule: pJ per passed cycle: %s output %.4f at 8 flops, %s %.4f at 8 flops" % (
        GATE_CELL, energies.gate_passing(FLOPS_PER_BUFFER * energies.flop_pin), BUFFER_CELL,
        energies.buffer_passing(FLOPS_PER_BUFFER * energies.flop_pin)))
    width = max(len(row["gate"]) for row in rows)
    print("%-*s %5s %3s %7s %7s %9s %8s %9s  %s" % (width, "gate", "flops", "buf", "passed", "blocked", "saving_uW",
                                                  "cost_uW", "net_uW", "decision"))
    shown = sorted(rows, key=lambda row: -row["saving_uw"])[:largest]
    shown += [row for row in rows if (row["decision"] != PAYS or row["note"]) and row not in shown]
    for row in shown:
        decision = ", ".join(text for text in (row["decision"], row["note"]) if text)
        print("%-*s %5d %3d %6.2f%% %6.2f%% %9.2f %8.2f %9.2f  %s" % (
            width, row["gate"], row["flops"], row["buffers"], 100 * row["passed_share"], 100 * row["blocked_share"],
            row["saving_uw"], row["cost_uw"], row["net_uw"], decision))
    paying = [row for row in rows if row["decision"] == PAYS]
    print("gating rule: %d of %d gates pay with %d of %d flops: saving %.3f mW, cost %.3f mW, net %.3f mW" % (
        len(paying), len(rows), sum(row["flops"] for row in paying), sum(row["flops"] for row in rows),
        sum(row["saving_uw"] for row in paying) / 1000, sum(row["cost_uw"] for row in paying) / 1000,
        sum(row["net_uw"] for row in paying) / 1000))
    print("gating rule: all %d gates: saving %.3f mW, cost %.3f mW, net %.3f mW" % (
        len(rows), sum(row["saving_uw"] for row in rows) / 1000, sum(row["cost_uw"] for row in rows) / 1000,
        sum(row["net_uw"] for row in rows) / 1000))


def self_test(liberty):
    failures = []

    def expect(label, condition):
        if not condition:
            failures.append(label)
        print("self-test: %-60s %s" % (label, "ok" if condition else "FAILED"))

    def rejected(label, action):
        try:
            action()
            expect(label, False)
        except ValueError as error:
            expect(label + " (%s)" % str(error)[:60], True)

    energies = Energies(liberty, 0.1)
    expect("flop clock pin energy read", 0.015 < energies.flop_internal < 0.04)
    expect("gate clock pin energy read", 0.005 < energies.gate_internal < 0.03)
    expect("buffer energy grows with load", energies.buffer_passing(0.1) > energies.buffer_passing(0.01))
    expect("when conditions are evaluated", evaluate("(D * RESET_B * !SCE * Q)", {"D": 1, "RESET_B": 1,
                                                                                   "SCE": 0, "Q": 1}))

    scratch = Path(tempfile.mkdtemp(prefix="gating_rule_self_test_"))
    try:
        self_test_cases(scratch, energies, expect, rejected)
    finally:
        shutil.rmtree(scratch)
    print("self-test: %s" % ("FAILED: " + ", ".join(failures) if failures else "passed"))
    return 1 if failures else 0


def self_test_cases(scratch, energies, expect, rejected):
    netlist = scratch / "mapped.v"
    flops = []
    for index in range(12):
        flops.append("  sg13g2_dfrbpq_1 \\u_unit.busy_bank[%d]$_DFFE_PP_  (.CLK(busy_clk), .D(d%d), .Q(q%d));" % (
            index, index, index))
    for index in range(2):
        flops.append("  sg13g2_dfrbpq_1 \\u_unit.idle_bank[%d]$_DFFE_PP_  (.CLK(idle_clk), .D(e%d), .Q(r%d));" % (
            index, index, index))
    netlist.write_text("\n".join([
        "module tusk_eq (clk_core);",
        "  sg13g2_slgcp_1 clock_gate_u_unit_busy_bank (.CLK(clk_core), .GATE(a), .GCLK(busy_clk), .SCE(scan_en));",
        "  sg13g2_slgcp_1 clock_gate_u_unit_idle_bank (.CLK(clk_core), .GATE(b), .GCLK(idle_clk), .SCE(scan_en));",
        "  sg13g2_slgcp_1 \\u_unit.u_clock_gate.u_cell  (.CLK(clk_core), .GATE(c), .GCLK(unit_clk), .SCE(scan_en));",
    ] + flops + ["endmodule", ""]))
    groups = read_gates(netlist, "clock_gate_")
    expect("flops found behind each bank gate", groups == {
        "clock_gate_u_unit_busy_bank": (["u_unit.busy_bank"], 12),
        "clock_gate_u_unit_idle_bank": (["u_unit.idle_bank"], 2)})
    rates_path = scratch / "rates.tsv"
    rates_path.write_text("\n".join(["\t".join(RATE_COLUMNS), "clk_core\t1000\t1000\t1.0\t0.0",
                                     "clock_gate_u_unit_busy_bank\t1000\t990\t0.99\t0.01",
                                     "clock_gate_u_unit_idle_bank\t1000\t100\t0.1\t0.9",
                                     "u_unit.u_clock_gate.u_cell\t1000\t500\t0.5\t0.5", ""]))
    rows = apply_rule(groups, read_rates(rates_path), energies, 140.0)
    decisions = {row["gate"]: row["decision"] for row in rows}
    expect("a gate that passes 99% of its cycles does not pay",
           decisions["clock_gate_u_unit_busy_bank"] == DOES_NOT_PAY)
    expect("two flops blocked 90% of cycles pay", decisions["clock_gate_u_unit_idle_bank"] == PAYS)
    expect("twelve flops need one buffer", [row["buffers"] for row in rows if row["flops"] == 12] == [1])
    lines = exclusion_lines(rows)
    expect("one exclusion line with a literal pattern",
           len(lines) == 1 and lines[0].startswith("u_unit.busy_bank  does not pay: "))

    dropped = scratch / "dropped.tsv"
    dropped.write_text("\n".join(line for line in rates_path.read_text().splitlines() if "idle_bank" not in line))
    rejected("rates missing a gate are an error", lambda: apply_rule(groups, read_rates(dropped), energies, 140.0))
    no_clock = scratch / "no_clock.tsv"
    no_clock.write_text("\n".join(line for line in rates_path.read_text().splitlines() if "clk_core" not in line))
    rejected("rates without the clk_core count are an error", lambda: read_rates(no_clock))
    extra = scratch / "extra.tsv"
    extra.write_text(rates_path.read_text() + "clock_gate_u_other\t1000\t10\t0.01\t0.99\n")
    rejected("rates of a gate not in the netlist are an error",
             lambda: apply_rule(groups, read_rates(extra), energies, 140.0))
    wrong = scratch / "wrong.tsv"
    wrong.write_text(rates_path.read_text().replace("1000\t990", "1000\t1990"))
    rejected("more passes than clock edges are an error", lambda: read_rates(wrong))
    bare = scratch / "bare.v"
    bare.write_text(netlist.read_text().replace(".CLK(idle_clk)", ".CLK(other_clk)"))
    rejected("a gate with no flop behind it is an error", lambda: read_gates(bare, "clock_gate_"))

    def split(nets):
        return settle([{"gate": "clock_gate_u_unit_count%s" % suffix, "group": "u_unit.count", "registers":
                        ["u_unit.count"], "flops": 2, "blocked_share": 0.5, "saving_uw": net + 1.0, "cost_uw": 1.0,
                        "net_uw": net} for suffix, net in zip(("", "_1"), nets)])

    kept = split([0.05, -0.04])
    expect("a split register is kept whole when its joint net is positive",
           [row["decision"] for row in kept] == [PAYS, PAYS] and kept[1]["note"].startswith("kept with"))
    dropped_both = split([0.03, -0.04])
    expect("a split register is left out whole on one line when its joint net is negative",
           [row["decision"] for row in dropped_both] == [DOES_NOT_PAY, DOES_NOT_PAY] and
           exclusion_lines(dropped_both) == ["u_unit.count  does not pay: saves 1.99 uW against 2.00 uW at 50.0% of "
                                             "cycles blocked"])
    expect("brackets are matched literally", literal("u_a.b[0]") == "u_a.b[[]0]")

    # the plan of a small JSON netlist, through clock_gating.py itself
    def cell(kind, **pins):
        directions = {pin: ("output" if pin in ("Q", "Y", "GCLK") else "input") for pin in pins}
        return {"type": kind, "port_directions": directions, "connections": pins}

    cells = {"u_unit.busy_bank[%d]$_DFFE_PP_" % index: cell("$_DFFE_PP_", C=[2], E=[10], D=[20 + index],
                                                            Q=[40 + index]) for index in range(12)}
    cells.update({"u_unit.idle_bank[%d]$_DFFE_PP_" % index: cell("$_DFFE_PP_", C=[2], E=[11], D=[60 + index],
                                                                 Q=[70 + index]) for index in range(2)})
    cells["u_cdc.word[0]$_DFFE_PP_"] = cell("$_DFFE_PP_", C=[2], E=[12], D=[90], Q=[91])
    cells["enable"] = cell("$_AND_", A=[40], B=[41], Y=[10])
    cells["other"] = cell("$_OR_", A=[40], B=[41], Y=[11])
    cells["crossing"] = cell("$_XOR_", A=[40], B=[41], Y=[12])
    rules = scratch / "ungated.txt"
    rules.write_text("# crossing\nu_cdc.*  crossing register\n")
    netlist_json = scratch / "plan.json"
    netlist_json.write_text(json.dumps({"modules": {"tusk_eq": {
        "ports": {"clk_core": {"direction": "input", "bits": [2]}}, "cells": cells, "netnames": {}}}}))
    try:
        expect("the plan leaves out exactly the group that does not pay",
               check_lines(rows, lines, netlist_json, rules) == 3)
    except ValueError as error:
        expect("the plan leaves out exactly the group that does not pay (%s)" % error, False)
    rejected("a pattern that also leaves out a paying group is an error",
             lambda: check_lines(rows, ["u_unit.*  does not pay: too wide"], netlist_json, rules))
    rejected("a pattern that matches nothing is an error",
             lambda: check_lines(rows, ["u_none.x  does not pay: nothing"], netlist_json, rules))


def main():
    parser = argparse.ArgumentParser(description="clock gates that pay for themselves on the workload")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--rates", help="table of scripts/enable_rates.py")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "lp" / "synth" / "1_synth.v"))
    parser.add_argument("--plan-netlist", help="JSON netlist that clock_gating.py plan reads, from before gating")
    parser.add_argument("--rules", default=str(ROOT / "flow" / "tusk_eq_lp" / "ungated.txt"))
    parser.add_argument("--liberty", default=str(LIBERTY))
    parser.add_argument("--design", default=str(ROOT / "eco" / "design.json"))
    parser.add_argument("--slew-ns", type=float, default=0.1, help="clock slew at the gates and flops")
    parser.add_argument("--prefix", default="clock_gate_")
    parser.add_argument("--table", help="rule table to write")
    parser.add_argument("--lines", help="exclusion lines to write")
    parser.add_argument("--largest", type=int, default=15)
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.liberty)
    if not arguments.rates or not arguments.plan_netlist:
        parser.error("--rates and --plan-netlist are needed")

    try:
        clocks = [clock for clock in json.loads(Path(arguments.design).read_text())["clocks"] if clock["port"] == CLOCK]
        frequency_mhz = 1000.0 / clocks[0]["period_ns"]
        energies = Energies(arguments.liberty, arguments.slew_ns)
        rows = apply_rule(read_gates(arguments.netlist, arguments.prefix), read_rates(arguments.rates), energies,
                          frequency_mhz, arguments.prefix)
        lines = exclusion_lines(rows)
        groups = check_lines(rows, lines, arguments.plan_netlist, arguments.rules)
    except (ValueError, OSError, KeyError, IndexError) as error:
        print("gating rule: FAILED: %s" % error)
        return 1
    report(rows, energies, frequency_mhz, arguments.slew_ns, arguments.largest)
    print("gating rule: the %d lines below, after %s, leave out exactly the gates that do not pay (%d groups "
          "planned)" % (len(lines), os.path.relpath(arguments.rules, ROOT), groups))
    for line in lines:
        print(line)
    if arguments.table:
        write_table(arguments.table, rows)
    if arguments.lines:
        Path(arguments.lines).write_text("".join(line + "\n" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
