#!/usr/bin/env python3
"""Find the free spare cells nearest a point of the final layout, list the used ones, or tabulate their clusters."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# master: kind, width (um), input pins, output pins
# widths and pins are typed in from the kit's cell LEF, so that the DEF alone gives each cell centre and pin list
MASTERS = {
    "sg13g2_inv_2": ("inv", 1.92, ("A",), ("Y",)),
    "sg13g2_buf_2": ("buf", 2.40, ("A",), ("X",)),
    "sg13g2_nand2_1": ("nand2", 1.92, ("A", "B"), ("Y",)),
    "sg13g2_nor2_1": ("nor2", 1.92, ("A", "B"), ("Y",)),
    "sg13g2_a21oi_1": ("aoi21", 2.40, ("A1", "A2", "B1"), ("Y",)),
    "sg13g2_o21ai_1": ("oai21", 2.40, ("A1", "A2", "B1"), ("Y",)),
    "sg13g2_mux2_1": ("mux2", 4.80, ("A0", "A1", "S"), ("X",)),
    "sg13g2_dfrbp_1": ("dff", 13.92, ("D", "RESET_B", "CLK"), ("Q", "Q_N")),
    "sg13g2_sdfrbpq_1": ("sdff", 16.80, ("D", "SCD", "SCE", "RESET_B", "CLK"), ("Q",)),
    "sg13g2_slgcp_1": ("gate", 8.16, ("GATE", "SCE", "CLK"), ("GCLK",)),
    "sg13g2_tielo": ("tie", 1.92, (), ("L_LO",)),
    "sg13g2_tiehi": ("tie", 1.92, (), ("L_HI",)),
}
SUPPLY_PINS = ("VDD", "VSS")
ROW_HEIGHT = 3.78
KINDS = {
    "inv": "inverter",
    "buf": "buffer",
    "nand2": "nand2",
    "nor2": "nor2",
    "aoi21": "and-or-invert",
    "oai21": "or-and-invert",
    "mux2": "mux2",
    "dff": "flip-flop",
    "sdff": "scan flip-flop",
    "gate": "clock gate",
}
FLIP_FLOPS = ("dff", "sdff")
# kinds that only some layouts have
OPTIONAL = ("gate",)
# a spare clock gate sits on a clock leaf and a scan enable net and clocks its cluster's flip-flops from the start,
# so only its enable tells whether a change has used it
GATE_FIXED_PINS = ("CLK", "SCE", "GCLK")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE_NAME = re.compile(r"^spare_c(\d\d)_(%s|tie)_?\d+$" % "|".join(KINDS))

# a spare flip-flop's clock hangs on a clock leaf from the clock stage on, so its net tells nothing about use
# and only the data, scan and reset inputs and the outputs decide
CLOCK_PIN = "CLK"
CLOCKS = ("clk_core", "clk_fabric")
# clock tree cells that a flip-flop's clock is traced through: master prefix, input, output
CLOCK_CELLS = (("sg13g2_buf_", "A", "X"), ("sg13g2_slgcp_", "CLK", "GCLK"))


class SpareError(Exception):
    pass


def section(text, keyword, required=True):
    header = re.search(r"^[ \t]*%s[ \t]+(\d+)[ \t]*;" % keyword, text, re.M)
    if not header:
        if required:
            raise SpareError("no %s section" % keyword)
        return []
    end = re.compile(r"^[ \t]*END[ \t]+%s\b" % keyword, re.M).search(text, header.end())
    if not end:
        raise SpareError("no END %s" % keyword)
    entries = [entry for entry in text[header.end():end.start()].split(";") if entry.strip()]
    if len(entries) != int(header.group(1)):
        raise SpareError("%s declares %s entries, %d found" % (keyword, header.group(1), len(entries)))
    return entries


def parse_component(entry):
    words = entry.split()
    if len(words) < 3 or words[0] != "-" or words[2] in ("+", "(", ")"):
        raise SpareError("cannot parse COMPONENTS entry '%s'" % " ".join(words)[:120])
    location = None
    for index, word in enumerate(words):
        if word not in ("PLACED", "FIXED", "COVER"):
            continue
        place = words[index + 1:index + 6]
        if len(place) < 5 or place[0] != "(" or place[3] != ")" or words[index - 1] != "+":
            raise SpareError("cannot parse the location of '%s'" % words[1])
        try:
            location = (int(place[1]), int(place[2]), place[4])
        except ValueError:
            raise SpareError("cannot parse the location of '%s'" % words[1])
    return words[1], words[2], location


def parse_net(entry, keyword):
    words = entry.split()
    if len(words) < 2 or words[0] != "-":
        raise SpareError("cannot parse %s entry '%s'" % (keyword, " ".join(words)[:120]))
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index) if ")" in words[index:] else -1
        group = words[index + 1:close]
        if close < 0 or len(group) < 2 or (len(group) > 2 and group[2] != "+"):
            raise SpareError("cannot parse the connections of %s net '%s'" % (keyword, words[1]))
        pins.append((group[0], group[1]))
        index = close + 1
    if index < len(words) and words[index] != "+":
        raise SpareError("cannot parse the connections of %s net '%s'" % (keyword, words[1]))
    return words[1], pins


def read_nets(special, regular):
    nets = []
    for keyword, entries in (("SPECIALNETS", special), ("NETS", regular)):
        for entry in entries:
            # parse only nets that name a spare or connect a pin of every instance, because reading the
            # routing of every net would take most of the run time
            head = entry.find("+")
            if "spare_" in entry or entry.find("*", 0, head if head >= 0 else len(entry)) >= 0:
                nets.append(parse_net(entry, keyword))
    return nets


def net_index(entries):
    """{(instance, pin): net} and {net: [(instance, pin)]} from the connection lists of every net."""
    pin_net = {}
    members = {}
    for entry in entries:
        head = entry.find("+")
        connections = entry[:head if head >= 0 else len(entry)]
        words = connections.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise SpareError("cannot parse NETS entry '%s'" % " ".join(entry.split())[:120])
        pins = CONNECTION.findall(connections)
        members[words[1]] = pins
        for pin in pins:
            pin_net[pin] = words[1]
    return pin_net, members


def trace_clock(cell, masters, pin_net, members):
    """The clock port that a spare flip-flop's clock comes from, through clock buffers and clock gates."""
    net = cell["pins"][CLOCK_PIN]
    for step in range(64):
        ports = [pin for instance, pin in members.get(net, []) if instance == "PIN"]
        if ports:
            if ports[0] not in CLOCKS:
                raise SpareError("the clock of %s comes from port %s, not from %s"
                                 % (cell["name"], ports[0], " or ".join(CLOCKS)))
            return ports[0]
        drivers = [(instance, source) for instance, pin in members.get(net, [])
                   for prefix, source, output in CLOCK_CELLS
                   if pin == output and masters.get(instance, "").startswith(prefix)]
        if len(drivers) != 1:
            raise SpareError("the clock of %s: net %s is driven by no clock buffer, clock gate or clock port"
                             % (cell["name"], net))
        instance, source = drivers[0]
        if (instance, source) not in pin_net:
            raise SpareError("the clock of %s: pin %s of %s is on no net" % (cell["name"], source, instance))
        net = pin_net[(instance, source)]
    raise SpareError("the clock of %s reaches no clock port within 64 nets" % cell["name"])


def signal_pins(master):
    kind, width, inputs, outputs = MASTERS[master]
    return inputs + outputs


def connect(cells, nets):
    spares = {cell["name"]: cell for cell in cells}
    tie_nets = set()
    for net, pins in nets:
        for instance, pin in pins:
            if instance == "*":
                targets = [cell for cell in cells if pin in signal_pins(cell["master"])]
            elif instance in spares:
                targets = [spares[instance]]
            elif instance.startswith("spare_"):
                raise SpareError("net %s connects %s, which is not a spare cell of COMPONENTS" % (net, instance))
            else:
                continue
            for cell in targets:
                if pin in SUPPLY_PINS:
                    continue
                if pin not in signal_pins(cell["master"]):
                    raise SpareError("net %s connects pin %s of %s, which its master %s does not have"
                                     % (net, pin, cell["name"], cell["master"]))
                if cell["pins"].get(pin, net) != net:
                    raise SpareError("pin %s of %s is on two nets, %s and %s"
                                     % (pin, cell["name"], cell["pins"][pin], net))
                cell["pins"][pin] = net
                if cell["kind"] == "tie":
                    tie_nets.add(net)

    floating = []
    for cell in cells:
        if cell["kind"] == "tie":
            continue
        kind, width, inputs, outputs = MASTERS[cell["master"]]
        fixed = GATE_FIXED_PINS if cell["kind"] == "gate" else (CLOCK_PIN,)
        for pin in inputs:
            net = cell["pins"].get(pin)
            if net is None:
                floating.append("%s %s" % (cell["name"], pin))
            elif pin not in fixed and net not in tie_nets:
                cell["used"] = True
        if any(pin in cell["pins"] and pin not in fixed for pin in outputs):
            cell["used"] = True
    if floating:
        raise SpareError("%d spare input%s on no net (floating): %s%s" % (
            len(floating), "" if len(floating) == 1 else "s", ", ".join(floating[:6]),
            ", ..." if len(floating) > 6 else ""))


def read_def(text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise SpareError("no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise SpareError("no rectangular DIEAREA")
    die = [int(value) / scale for value in die.groups()]

    cells = []
    masters = {}
    for entry in section(text, "COMPONENTS"):
        name, master, location = parse_component(entry)
        masters[name] = master
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise SpareError("spare name '%s' does not read spare_c<NN>_<kind><n>" % name)
        if master not in MASTERS:
            raise SpareError("spare '%s' has master %s, which is not a spare or tie master" % (name, master))
        kind, width = MASTERS[master][:2]
        if kind != match.group(2):
            raise SpareError("spare '%s' is named %s but its master %s is %s" % (name, match.group(2), master, kind))
        if location is None:
            raise SpareError("spare '%s' is not placed" % name)
        x, y, orient = location
        width, height = (ROW_HEIGHT, width) if orient in ("E", "W", "FE", "FW") else (width, ROW_HEIGHT)
        cells.append({"name": name, "master": master, "kind": kind, "cluster": int(match.group(1)),
                      "box": (x / scale, y / scale, x / scale + width, y / scale + height),
                      "pins": {}, "used": False, "clock": None})
    if not any(cell["kind"] != "tie" for cell in cells):
        raise SpareError("no spare cells in the layout")
    missing = [kind for kind in KINDS if kind not in FLIP_FLOPS + OPTIONAL and not any(cell["kind"] == kind for cell in cells)]
    if not any(cell["kind"] in FLIP_FLOPS for cell in cells):
        missing.append(" or ".join(FLIP_FLOPS))
    if missing:
        raise SpareError("no spare of kind %s" % ", ".join(missing))

    regular = section(text, "NETS")
    connect(cells, read_nets(section(text, "SPECIALNETS", False), regular))
    pin_net, members = net_index(regular)
    for cell in cells:
        if cell["kind"] in FLIP_FLOPS:
            cell["clock"] = trace_clock(cell, masters, pin_net, members)
    return die, cells


def present_kinds(cells):
    return [kind for kind in KINDS if any(cell["kind"] == kind for cell in cells)]


def groups(cells):
    """(label, kind, clock) in table order; scan flip-flops once for each clock, since the clock picks the chain."""
    result = []
    for kind in present_kinds(cells):
        if kind != "sdff":
            result.append((KINDS[kind], kind, None))
            continue
        for clock in CLOCKS:
            if any(cell["kind"] == kind and cell["clock"] == clock for cell in cells):
                result.append(("%s (%s)" % (KINDS[kind], clock), kind, clock))
    return result


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def nearest(die, cells, x, y, count):
    if count < 1:
        raise SpareError("--count must be at least 1")
    if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
        raise SpareError("point (%.2f, %.2f) is outside the die (%.2f, %.2f) to (%.2f, %.2f)" % (x, y, *die))
    rows = []
    for label, kind, clock in groups(cells):
        found = []
        for cell in cells:
            if cell["kind"] != kind or cell["used"] or clock not in (None, cell["clock"]):
                continue
            cell_x, cell_y = centre(cell["box"])
            found.append((abs(cell_x - x) + abs(cell_y - y), cell["name"], cell["master"], cell_x, cell_y))
        if not found:
            rows.append((label, None, None, None, None, None))
        for distance, name, master, cell_x, cell_y in sorted(found)[:count]:
            rows.append((label, name, master, cell_x, cell_y, distance))
    skipped = sum(cell["used"] for cell in cells)
    return rows, skipped


def format_nearest(rows, skipped, x, y, source):
    width = max([14] + [len(row[0]) for row in rows])
    lines = ["free spare cells nearest (%.2f, %.2f) um in %s, %d used spare%s skipped"
             % (x, y, source, skipped, "" if skipped == 1 else "s"),
             "%-*s %-24s %-16s %10s %10s %10s" % (width, "kind", "instance", "master", "x (um)", "y (um)", "distance")]
    for row in rows:
        if row[1] is None:
            lines.append("%-*s no free spare" % (width, row[0]))
        else:
            lines.append("%-*s %-24s %-16s %10.3f %10.3f %10.3f" % (width, *row))
    return "\n".join(lines) + "\n"


def pin_list(cell):
    return " ".join("%s=%s" % (pin, cell["pins"].get(pin, "(open)")) for pin in signal_pins(cell["master"]))


def format_used(cells, source):
    spares = [cell for cell in cells if cell["kind"] != "tie"]
    used = sorted((cell for cell in spares if cell["used"]), key=lambda cell: cell["name"])
    lines = ["used spare cells in %s: %s of %d" % (source, len(used) or "none", len(spares))]
    if used:
        lines.append("%-24s %-16s %s" % ("instance", "master", "pins"))
    for cell in used:
        lines.append("%-24s %-16s %s" % (cell["name"], cell["master"], pin_list(cell)))
    return "\n".join(lines) + "\n"


def clusters(cells, kinds):
    table = []
    for number in sorted({cell["cluster"] for cell in cells}):
        members = [cell for cell in cells if cell["cluster"] == number]
        box = (min(cell["box"][0] for cell in members), min(cell["box"][1] for cell in members),
               max(cell["box"][2] for cell in members), max(cell["box"][3] for cell in members))
        counts = [sum(cell["kind"] == kind for cell in members) for kind in kinds + ["tie"]]
        used = [sum(cell["kind"] == kind and cell["used"] for cell in members) for kind in kinds + ["tie"]]
        names = sorted(cell["name"] for cell in members if cell["used"])
        clocks = sorted({cell["clock"] for cell in members if cell["kind"] in FLIP_FLOPS})
        table.append((number, box, counts, used, names, clocks))
    return table


def count_cell(count, used):
    return "     - %d (%d used)" % (count, used) if used else "     - %d" % count


def format_table(cells, source, title=None):
    kinds = present_kinds(cells)
    # the clock of a scan flip-flop decides which chain it can join, so it gets a column of its own
    clocked = "sdff" in kinds
    lines = [
        ".. generated by scripts/spare_cells.py from %s, do not edit" % source,
        "",
        ".. list-table::" + (" " + title if title else ""),
        "   :header-rows: 1",
        "",
        "   * - Cluster",
        "     - Centre x (um)",
        "     - Centre y (um)",
        "     - Bounding box (um)",
    ]
    lines += ["     - %s" % kind for kind in kinds]
    if clocked:
        lines.append("     - Flip-flop clock")
    lines += ["     - Tie cells", "     - Used"]
    totals = [0] * (len(kinds) + 1)
    used_totals = [0] * (len(kinds) + 1)
    used_names = []
    for number, box, counts, used, names, clocks in clusters(cells, kinds):
        centre_x, centre_y = centre(box)
        lines += ["   * - %02d" % number, "     - %.2f" % centre_x, "     - %.2f" % centre_y,
                  "     - %.2f, %.2f to %.2f, %.2f" % box]
        cells_of_row = [count_cell(count, used_count) for count, used_count in zip(counts, used)]
        if clocked:
            cells_of_row.insert(len(kinds), "     - %s" % (", ".join(clocks) or "none"))
        lines += cells_of_row
        lines.append("     - %s" % (", ".join(name[len("spare_c00_"):] for name in names) or "none"))
        totals = [total + count for total, count in zip(totals, counts)]
        used_totals = [total + count for total, count in zip(used_totals, used)]
        used_names += names
    lines += ["   * - all", "     - ", "     - ", "     - "]
    total_cells = [count_cell(total, used_total) for total, used_total in zip(totals, used_totals)]
    if clocked:
        total_cells.insert(len(kinds), "     - ")
    lines += total_cells
    lines += ["     - %d" % len(used_names), ""]
    if clocked:
        flops = [cell for cell in cells if cell["kind"] in FLIP_FLOPS]
        lines += ["Spare flip-flops by clock: %s." % ", ".join(
            "%d on ``%s``" % (sum(cell["clock"] == clock for cell in flops), clock) for clock in CLOCKS), ""]
    if used_names:
        lines.append("Spare cells used in this layout: %s." % ", ".join("``%s``" % name for name in used_names))
    else:
        lines.append("No spare cell is used in this layout.")
    return "\n".join(lines) + "\n"


def load(path):
    try:
        with open(path) as source:
            return read_def(source.read())
    except OSError as error:
        raise SpareError("cannot read %s: %s" % (path, error.strerror))


def shown(path):
    full = os.path.abspath(path)
    return os.path.relpath(full, ROOT) if full.startswith(ROOT + os.sep) else path


# small layouts for the self-test
def component(name, master, x, y, orient="N", status="FIXED", units=2000):
    return "- %s %s + %s ( %d %d ) %s" % (name, master, status, round(x * units), round(y * units), orient)


def net(name, *pins):
    connections = " ".join("( %s %s )" % pin for pin in pins)
    routing = "+ ROUTED Metal2 ( 2000 4000 ) ( * 9000 )\n      NEW Metal1 ( 2000 4000 ) Via1_XY"
    return "- %s %s + USE SIGNAL\n      %s" % (name, connections, routing)


def cluster_entries(number, x, y, separator, flop="sg13g2_dfrbp_1"):
    components = []
    nets = []
    offset = 0.0
    ties = 0
    for master, (kind, width, inputs, outputs) in MASTERS.items():
        if kind == "tie" or kind in OPTIONAL or kind in FLIP_FLOPS and master != flop:
            continue
        name = "spare_c%02d_%s%s1" % (number, kind, separator)
        components.append(component(name, master, x + offset, y))
        for pin in inputs:
            if pin == CLOCK_PIN:
                continue
            ties += 1
            tie = "spare_c%02d_tie%d" % (number, ties)
            components.append(component(tie, "sg13g2_tielo", x + offset, y + ROW_HEIGHT, "FS"))
            nets.append(net(tie + "_net", (name, pin), (tie, "L_LO")))
        offset += width
    return components, nets


def layout(components, nets, count=None, net_count=None, supply="", units="UNITS DISTANCE MICRONS 2000 ;",
           die="DIEAREA ( 0 0 ) ( 800000 200000 ) ;"):
    text = "VERSION 5.8 ;\nDESIGN tiny ;\n%s\n%s\nCOMPONENTS %d ;\n%s\nEND COMPONENTS\n" % (
        units, die, len(components) if count is None else count,
        "\n".join("    %s ;" % entry for entry in components))
    text += ("SPECIALNETS 2 ;\n    - VDD ( * VDD ) + USE POWER\n      + ROUTED Metal1 480 + SHAPE FOLLOWPIN ( 0 7560 ) "
             "( 800000 7560 ) ;\n    - VSS ( * VSS ) %s+ USE GROUND\n      + ROUTED Metal1 480 + SHAPE FOLLOWPIN "
             "( 0 0 ) ( 800000 0 ) ;\nEND SPECIALNETS\n" % supply)
    if nets is not None:
        text += "NETS %d ;\n%s\nEND NETS\n" % (len(nets) if net_count is None else net_count,
                                              "\n".join("    %s ;" % entry for entry in nets))
    return text + "END DESIGN\n"


def self_test():
    logic = [component("u_core.u_add_1", "sg13g2_xor2_1", 150, 40), "- u_core.u_loose sg13g2_buf_1 + UNPLACED",
             "- u_core.u_held sg13g2_dfrbp_1 + SOURCE NETLIST\n      + PLACED ( 400000 80000 ) FS",
             component("u_core.u_root", "sg13g2_buf_8", 10, 60), component("u_core.u_leaf", "sg13g2_buf_8", 200, 60)]
    logic_nets = [
        net("u_core.sum", ("u_core.u_add_1", "X"), ("u_core.u_held", "D")),
        net("u_core.carry", ("u_core.u_loose", "X"), ("u_core.u_add_1", "B")),
        net("clk_core", ("PIN", "clk_core"), ("u_core.u_root", "A")),
        net("clknet_0_clk_core", ("u_core.u_root", "X"), ("u_core.u_leaf", "A"))]
    first, first_nets = cluster_entries(0, 100, 50, "_")
    second, second_nets = cluster_entries(1, 300, 50, "")
    entries = [entry.replace(" + FIXED", "\n      + SOURCE DIST + FIXED") if "c01_dff" in entry else entry
               for entry in first + second + logic]
    nets = first_nets + second_nets + logic_nets + [
        net("clknet_leaf_0", ("u_core.u_leaf", "X"), ("u_core.u_held", "CLK"), ("spare_c00_dff_1", "CLK"),
            ("spare_c01_dff1", "CLK"))]
    good = layout(entries, nets)

    # the derivative's clusters: scan flip-flops, cluster 00 on a clk_fabric leaf, cluster 01 behind a clock gate
    fabric = [component("u_ahb.u_root", "sg13g2_buf_4", 10, 20), component("u_core.u_gate", "sg13g2_slgcp_1", 250, 60),
              component("u_core.u_gated_leaf", "sg13g2_buf_4", 290, 60)]
    fabric_nets = [
        net("clk_fabric", ("PIN", "clk_fabric"), ("u_ahb.u_root", "A")),
        net("clknet_leaf_clk_fabric", ("u_ahb.u_root", "X"), ("spare_c00_sdff_1", "CLK")),
        net("clknet_leaf_0", ("u_core.u_leaf", "X"), ("u_core.u_held", "CLK"), ("u_core.u_gate", "CLK")),
        net("u_core.gated_clk", ("u_core.u_gate", "GCLK"), ("u_core.u_gated_leaf", "A")),
        net("clknet_leaf_1", ("u_core.u_gated_leaf", "X"), ("spare_c01_sdff1", "CLK"))]
    first, first_nets = cluster_entries(0, 100, 50, "_", "sg13g2_sdfrbpq_1")
    second, second_nets = cluster_entries(1, 300, 50, "", "sg13g2_sdfrbpq_1")
    compact_entries = first + second + logic + fabric
    compact_nets = first_nets + second_nets + logic_nets + fabric_nets
    compact = layout(compact_entries, compact_nets)
    plain = [entry for entry in first + second if "sdff" not in entry]
    plain_nets = [entry for entry in first_nets + second_nets if "sdff" not in entry]
    inverter = "spare_c00_inv_1 sg13g2_inv_2 + FIXED ( 200000 100000 ) N"
    faults = [
        ("point outside the die", good, (401, 50)),
        ("no spares", layout(logic, logic_nets), None),
        ("kind missing", layout([entry for entry in entries if "mux2" not in entry], nets), None),
        ("unparsed entry", good.replace(inverter, inverter.replace(") N", "N")), None),
        ("unparsed entry without a master", good.replace(inverter, "spare_c00_inv_1 + FIXED ( 200000 100000 ) N"),
         None),
        ("unknown master", good.replace(inverter, inverter.replace("inv_2", "inv_4")), None),
        ("master of another kind", good.replace(inverter, inverter.replace("inv_2", "buf_2")), None),
        ("spare not placed", good.replace(inverter, "spare_c00_inv_1 sg13g2_inv_2 + UNPLACED"), None),
        ("name without a cluster", good.replace("spare_c00_inv_1", "spare_inv_1"), None),
        ("entry count short", layout(entries, nets, count=len(entries) + 1), None),
        ("no END COMPONENTS", good.replace("END COMPONENTS", ""), None),
        ("no UNITS", layout(entries, nets, units=""), None),
        ("polygon die", layout(entries, nets, die="DIEAREA ( 0 0 ) ( 800000 0 ) ( 800000 200000 ) ( 0 200000 ) ;"),
         None),
        ("input floating", good.replace("( spare_c00_mux2_1 S ) ", ""), None),
        ("flip-flop clock floating", good.replace(" ( spare_c01_dff1 CLK )", ""), None),
        ("no NETS", layout(entries, None), None),
        ("net count short", layout(entries, nets, net_count=len(nets) + 1), None),
        ("no END NETS", good.replace("END NETS", ""), None),
        ("unparsed net entry", good.replace("( spare_c00_inv_1 A )", "( spare_c00_inv_1 A"), None),
        ("pin on two nets", good.replace("( u_core.u_held D )", "( u_core.u_held D ) ( spare_c00_inv_1 A )"), None),
        ("pin of every instance on a supply", layout(entries, nets, supply="( * A ) "), None),
        ("pin that the master lacks", good.replace("( spare_c01_inv1 A )", "( spare_c01_inv1 Z )"), None),
        ("net to a spare not in COMPONENTS", good.replace("( u_core.u_held D )",
                                                          "( u_core.u_held D ) ( spare_c05_inv1 A )"), None),
        ("no spare flip-flop", layout(plain + logic, plain_nets + logic_nets), None),
        ("flip-flop clock from an inverter", compact.replace("u_ahb.u_root sg13g2_buf_4", "u_ahb.u_root sg13g2_inv_2"),
         None),
        ("flip-flop clock from another port", compact.replace("( PIN clk_fabric )", "( PIN scan_en )"), None),
        ("clock gate input on no net", compact.replace(" ( u_core.u_gate CLK )", ""), None),
    ]
    failures = []

    try:
        die, cells = read_def(good)
        rows, skipped = nearest(die, cells, 110, 50, 2)
        closest = {row[0]: row for row in rows[::2]}
        second_closest = {row[0]: row for row in rows[1::2]}
        if die != [0, 0, 400, 100] or len(rows) != 16 or skipped:
            failures.append("every spare free: die %s, %d rows and %d skipped, expected 400 x 100 um, 16 and 0"
                            % (die, len(rows), skipped))
        elif any(not row[1].startswith("spare_c00_") for row in closest.values()) or \
                any(not row[1].startswith("spare_c01_") for row in second_closest.values()):
            failures.append("every spare free: nearest spares not in cluster 00, then 01")
        elif abs(closest["inverter"][5] - 10.93) > 1e-6 or abs(closest["flip-flop"][3] - 124.72) > 1e-6:
            failures.append("every spare free: inverter at %.3f um, flip-flop centre x %.3f um, expected 10.930 "
                            "and 124.720" % (closest["inverter"][5], closest["flip-flop"][3]))
        table = format_table(cells, "tiny.def")
        if "   * - 01\n     - 315.84\n     - 53.78\n     - 300.00, 50.00 to 331.68, 57.56\n" + \
                "     - 1\n" * 8 + "     - 17\n     - none\n" not in table or \
                "     - 34\n     - 0\n\nNo spare cell is used in this layout.\n" not in table:
            failures.append("every spare free: cluster table differs from the expected")
        if format_used(cells, "tiny.def") != "used spare cells in tiny.def: none of 16\n":
            failures.append("every spare free: used list is not empty")
        print("self-test: %-34s %s" % ("every spare free", "FAIL" if failures else "pass"))
    except SpareError as error:
        failures.append("every spare free: %s" % error)

    # the spare's tie cell stays behind with an open output, as the metal-only change leaves it
    through_input = good.replace("( spare_c00_nand2_1 A ) ", "").replace(
        "( u_core.u_held D )", "( u_core.u_held D ) ( spare_c00_nand2_1 A )")
    uses = [
        ("used through an input", through_input, "spare_c00_nand2_1",
         "spare_c00_nand2_1        sg13g2_nand2_1   A=u_core.sum B=spare_c00_tie4_net Y=(open)"),
        ("used through its output", layout(entries, nets + [net("u_core.fix", ("spare_c01_inv1", "Y"),
                                                                 ("u_core.u_add_1", "A"))]), "spare_c01_inv1",
         "spare_c01_inv1           sg13g2_inv_2     A=spare_c01_tie1_net Y=u_core.fix"),
        ("used through a supply net", layout(entries, [entry.replace("( spare_c01_buf1 A ) ", "") for entry in nets],
                                             supply="( spare_c01_buf1 A ) "), "spare_c01_buf1",
         "spare_c01_buf1           sg13g2_buf_2     A=VSS X=(open)"),
    ]
    for label, text, spare, listing in uses:
        try:
            die, cells = read_def(text)
            used = [cell["name"] for cell in cells if cell["used"]]
            kind = KINDS[SPARE_NAME.match(spare).group(2)]
            rows, skipped = nearest(die, cells, 110, 50, 1)
            offered = [row[1] for row in rows if row[0] == kind]
            table = format_table(cells, "tiny.def")
            if used != [spare]:
                failures.append("%s: used spares %s, expected %s" % (label, used, spare))
            elif skipped != 1 or offered == [spare] or not offered[0].startswith("spare_c01_" if "c00" in spare
                                                                                   else "spare_c00_"):
                failures.append("%s: nearest offered %s with %d skipped" % (label, offered, skipped))
            elif listing not in format_used(cells, "tiny.def"):
                failures.append("%s: used list lacks '%s'" % (label, listing))
            elif "     - 1 (1 used)\n" not in table or "     - 2 (1 used)\n" not in table or \
                    "     - %s\n" % spare[len("spare_c00_"):] not in table or \
                    "Spare cells used in this layout: ``%s``.\n" % spare not in table:
                failures.append("%s: cluster table does not mark %s" % (label, spare))
            else:
                print("self-test: %-34s pass: %s used, nearest %s %s, %d skipped" % (label, spare, kind,
                                                                                     offered[0], skipped))
                continue
        except SpareError as error:
            failures.append("%s: %s" % (label, error))
        print("self-test: %-34s FAIL" % label)

    # scan flip-flops: the clock of each, and the one joined to chain 7 taken out of the offer
    joined = layout(compact_entries, [entry.replace("( spare_c00_sdff_1 RESET_B ) ", "") for entry in compact_nets] +
                    [net("ahb_hresetn", ("PIN", "ahb_hresetn"), ("spare_c00_sdff_1", "RESET_B"))])
    for label, text, used_flops in (("scan flip-flops by clock", compact, []),
                                    ("scan flip-flop used by its reset", joined, ["spare_c00_sdff_1"])):
        try:
            die, cells = read_def(text)
            clocks = {cell["name"]: cell["clock"] for cell in cells if cell["clock"]}
            offered = {row[0]: row[1] for row in nearest(die, cells, 110, 50, 1)[0]}
            used = [cell["name"] for cell in cells if cell["used"]]
            table = format_table(cells, "tiny.def", "Spare clusters of tiny")
            fabric_row = "     - 1 (1 used)\n     - clk_fabric\n     - 19\n     - sdff_1\n" if used_flops else \
                "     - 1\n     - clk_fabric\n     - 19\n     - none\n"
            if clocks != {"spare_c00_sdff_1": "clk_fabric", "spare_c01_sdff1": "clk_core"}:
                failures.append("%s: flip-flop clocks %s" % (label, clocks))
            elif used != used_flops or offered.get("scan flip-flop (clk_core)") != "spare_c01_sdff1" or \
                    offered.get("scan flip-flop (clk_fabric)") != (None if used_flops else "spare_c00_sdff_1"):
                failures.append("%s: used %s, nearest scan flip-flops %s" % (label, used, offered))
            elif not table.startswith(".. generated by scripts/spare_cells.py from tiny.def, do not edit\n\n"
                                      ".. list-table:: Spare clusters of tiny\n") or \
                    "     - mux2\n     - sdff\n     - Flip-flop clock\n     - Tie cells\n" not in table or \
                    "     - dff\n" in table or fabric_row not in table or \
                    "     - 1\n     - clk_core\n     - 19\n" not in table or \
                    "Spare flip-flops by clock: 1 on ``clk_core``, 1 on ``clk_fabric``.\n" not in table:
                failures.append("%s: cluster table differs from the expected" % label)
            else:
                print("self-test: %-34s pass: %s" % (label, ", ".join("%s on %s" % item
                                                                      for item in sorted(clocks.items()))))
                continue
        except SpareError as error:
            failures.append("%s: %s" % (label, error))
        print("self-test: %-34s FAIL" % label)

    for label, text, point in faults:
        try:
            die, cells = read_def(text)
            nearest(die, cells, *(point or (110, 50)), 2)
        except SpareError as error:
            print("self-test: %-34s caught: %s" % (label, error))
            continue
        failures.append("%s: not caught" % label)

    for failure in failures:
        print("self-test: FAIL %s" % failure)
    print("self-test: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="good and faulty layouts built in memory")
    commands = parser.add_subparsers(dest="command")
    finder = commands.add_parser("nearest", help="the nearest free spares of each kind to a point")
    finder.add_argument("--def", dest="layout", required=True)
    finder.add_argument("--x", type=float, required=True, help="um from the die origin")
    finder.add_argument("--y", type=float, required=True, help="um from the die origin")
    finder.add_argument("--count", type=int, default=2)
    lister = commands.add_parser("used", help="every used spare with its master and the nets on its pins")
    lister.add_argument("--def", dest="layout", required=True)
    writer = commands.add_parser("table", help="reStructuredText table of the clusters")
    writer.add_argument("--def", dest="layout", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--title", help="table title that names the layout")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    if not arguments.command:
        parser.error("give nearest, used, table or --self-test")

    try:
        die, cells = load(arguments.layout)
        if arguments.command == "nearest":
            rows, skipped = nearest(die, cells, arguments.x, arguments.y, arguments.count)
            sys.stdout.write(format_nearest(rows, skipped, arguments.x, arguments.y, shown(arguments.layout)))
        elif arguments.command == "used":
            sys.stdout.write(format_used(cells, shown(arguments.layout)))
        else:
            with open(arguments.out, "w") as target:
                target.write(format_table(cells, shown(arguments.layout), arguments.title))
            print("spare_cells: wrote %s" % arguments.out)
    except (SpareError, OSError) as error:
        print("spare_cells: error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
