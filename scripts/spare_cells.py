#!/usr/bin/env python3
"""Find the spare cells nearest a point of the final layout, or tabulate their clusters."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# master: kind, width (um), inputs
# widths are typed in from the kit's cell LEF, so that the DEF alone gives each cell centre
MASTERS = {
    "sg13g2_inv_2": ("inv", 1.92, 1),
    "sg13g2_buf_2": ("buf", 2.40, 1),
    "sg13g2_nand2_1": ("nand2", 1.92, 2),
    "sg13g2_nor2_1": ("nor2", 1.92, 2),
    "sg13g2_a21oi_1": ("aoi21", 2.40, 3),
    "sg13g2_o21ai_1": ("oai21", 2.40, 3),
    "sg13g2_mux2_1": ("mux2", 4.80, 3),
    "sg13g2_dfrbp_1": ("dff", 13.92, 3),
    "sg13g2_tielo": ("tie", 1.92, 0),
    "sg13g2_tiehi": ("tie", 1.92, 0),
}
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
}
SPARE_NAME = re.compile(r"^spare_c(\d\d)_(%s|tie)_?\d+$" % "|".join(KINDS))


class SpareError(Exception):
    pass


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


def read_def(text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise SpareError("no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise SpareError("no rectangular DIEAREA")
    die = [int(value) / scale for value in die.groups()]
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        raise SpareError("no COMPONENTS section with its END")
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise SpareError("COMPONENTS declares %s entries, %d found" % (section.group(1), len(entries)))

    cells = []
    for entry in entries:
        name, master, location = parse_component(entry)
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise SpareError("spare name '%s' does not read spare_c<NN>_<kind><n>" % name)
        if master not in MASTERS:
            raise SpareError("spare '%s' has master %s, which is not a spare or tie master" % (name, master))
        kind, width, inputs = MASTERS[master]
        if kind != match.group(2):
            raise SpareError("spare '%s' is named %s but its master %s is %s" % (name, match.group(2), master, kind))
        if location is None:
            raise SpareError("spare '%s' is not placed" % name)
        x, y, orient = location
        width, height = (ROW_HEIGHT, width) if orient in ("E", "W", "FE", "FW") else (width, ROW_HEIGHT)
        cells.append({"name": name, "master": master, "kind": kind, "cluster": int(match.group(1)),
                      "box": (x / scale, y / scale, x / scale + width, y / scale + height)})
    if not any(cell["kind"] != "tie" for cell in cells):
        raise SpareError("no spare cells in the layout")
    missing = [kind for kind in KINDS if not any(cell["kind"] == kind for cell in cells)]
    if missing:
        raise SpareError("no spare of kind %s" % ", ".join(missing))
    return die, cells


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def nearest(die, cells, x, y, count):
    if count < 1:
        raise SpareError("--count must be at least 1")
    if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
        raise SpareError("point (%.2f, %.2f) is outside the die (%.2f, %.2f) to (%.2f, %.2f)" % (x, y, *die))
    rows = []
    for kind in KINDS:
        found = []
        for cell in cells:
            if cell["kind"] != kind:
                continue
            cell_x, cell_y = centre(cell["box"])
            found.append((abs(cell_x - x) + abs(cell_y - y), cell["name"], cell["master"], cell_x, cell_y))
        for distance, name, master, cell_x, cell_y in sorted(found)[:count]:
            rows.append((KINDS[kind], name, master, cell_x, cell_y, distance))
    return rows


def format_nearest(rows, x, y, source):
    lines = ["spare cells nearest (%.2f, %.2f) um in %s" % (x, y, source),
             "%-14s %-24s %-16s %10s %10s %10s" % ("kind", "instance", "master", "x (um)", "y (um)", "distance")]
    for row in rows:
        lines.append("%-14s %-24s %-16s %10.3f %10.3f %10.3f" % row)
    return "\n".join(lines) + "\n"


def clusters(cells):
    table = []
    for number in sorted({cell["cluster"] for cell in cells}):
        members = [cell for cell in cells if cell["cluster"] == number]
        box = (min(cell["box"][0] for cell in members), min(cell["box"][1] for cell in members),
               max(cell["box"][2] for cell in members), max(cell["box"][3] for cell in members))
        counts = [sum(cell["kind"] == kind for cell in members) for kind in list(KINDS) + ["tie"]]
        table.append((number, box, counts))
    return table


def format_table(cells, source):
    lines = [
        ".. generated by scripts/spare_cells.py from %s, do not edit" % source,
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Cluster",
        "     - Centre x (um)",
        "     - Centre y (um)",
        "     - Bounding box (um)",
    ]
    lines += ["     - %s" % kind for kind in KINDS]
    lines.append("     - Tie cells")
    totals = [0] * (len(KINDS) + 1)
    for number, box, counts in clusters(cells):
        centre_x, centre_y = centre(box)
        lines += ["   * - %02d" % number, "     - %.2f" % centre_x, "     - %.2f" % centre_y,
                  "     - %.2f, %.2f to %.2f, %.2f" % box]
        lines += ["     - %d" % count for count in counts]
        totals = [total + count for total, count in zip(totals, counts)]
    lines += ["   * - all", "     - ", "     - ", "     - "]
    lines += ["     - %d" % total for total in totals]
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


def cluster_entries(number, x, y, separator):
    entries = []
    offset = 0.0
    for master, (kind, width, inputs) in MASTERS.items():
        if kind == "tie":
            continue
        entries.append(component("spare_c%02d_%s%s1" % (number, kind, separator), master, x + offset, y))
        for tie in range(inputs):
            entries.append(component("spare_c%02d_tie%d" % (number, len(entries)), "sg13g2_tielo", x + offset,
                                     y + ROW_HEIGHT, "FS"))
        offset += width
    return entries


def layout(entries, count=None, units="UNITS DISTANCE MICRONS 2000 ;", die="DIEAREA ( 0 0 ) ( 800000 200000 ) ;"):
    body = "\n".join("    %s ;" % entry for entry in entries)
    return "VERSION 5.8 ;\nDESIGN tiny ;\n%s\n%s\nCOMPONENTS %d ;\n%s\nEND COMPONENTS\nEND DESIGN\n" % (
        units, die, len(entries) if count is None else count, body)


def self_test():
    logic = [component("u_core.u_add_1", "sg13g2_xor2_1", 150, 40), "- u_core.u_loose sg13g2_buf_1 + UNPLACED",
             "- u_core.u_held sg13g2_dfrbp_1 + SOURCE NETLIST\n      + PLACED ( 400000 80000 ) FS"]
    entries = cluster_entries(0, 100, 50, "_") + cluster_entries(1, 300, 50, "") + logic
    entries = [entry.replace(" + FIXED", "\n      + SOURCE DIST + FIXED") if "c01_dff" in entry else entry
               for entry in entries]
    good = layout(entries)
    inverter = "spare_c00_inv_1 sg13g2_inv_2 + FIXED ( 200000 100000 ) N"
    faults = [
        ("point outside the die", good, (401, 50)),
        ("no spares", layout(logic), None),
        ("kind missing", layout([entry for entry in entries if "mux2" not in entry]), None),
        ("unparsed entry", good.replace(inverter, inverter.replace(") N", "N")), None),
        ("unparsed entry without a master", good.replace(inverter, "spare_c00_inv_1 + FIXED ( 200000 100000 ) N"),
         None),
        ("unknown master", good.replace(inverter, inverter.replace("inv_2", "inv_4")), None),
        ("master of another kind", good.replace(inverter, inverter.replace("inv_2", "buf_2")), None),
        ("spare not placed", good.replace(inverter, "spare_c00_inv_1 sg13g2_inv_2 + UNPLACED"), None),
        ("name without a cluster", good.replace("spare_c00_inv_1", "spare_inv_1"), None),
        ("entry count short", layout(entries, count=len(entries) + 1), None),
        ("no END COMPONENTS", good.replace("END COMPONENTS", ""), None),
        ("no UNITS", layout(entries, units=""), None),
        ("polygon die", layout(entries, die="DIEAREA ( 0 0 ) ( 800000 0 ) ( 800000 200000 ) ( 0 200000 ) ;"),
         None),
    ]
    failures = []

    try:
        die, cells = read_def(good)
        rows = nearest(die, cells, 110, 50, 2)
        first = {row[0]: row for row in rows[::2]}
        second = {row[0]: row for row in rows[1::2]}
        if die != [0, 0, 400, 100] or len(rows) != 2 * len(KINDS):
            failures.append("good: die %s and %d rows, expected 400 x 100 um and %d" % (die, len(rows), 2 * len(KINDS)))
        elif any(not row[1].startswith("spare_c00_") for row in first.values()) or \
                any(not row[1].startswith("spare_c01_") for row in second.values()):
            failures.append("good: nearest spares not in cluster 00, then 01")
        elif abs(first["inverter"][5] - 10.93) > 1e-6 or abs(first["flip-flop"][3] - 124.72) > 1e-6:
            failures.append("good: inverter at %.3f um, flip-flop centre x %.3f um, expected 10.930 and 124.720"
                            % (first["inverter"][5], first["flip-flop"][3]))
        table = format_table(cells, "tiny.def")
        if "   * - 01\n     - 315.84\n     - 53.78\n     - 300.00, 50.00 to 331.68, 57.56\n" + \
                "     - 1\n" * 8 + "     - 18\n" not in table or "     - 36\n" not in table:
            failures.append("good: cluster table differs from the expected")
        print("self-test: %-34s %s" % ("good layout", "FAIL" if failures else "pass"))
    except SpareError as error:
        failures.append("good: %s" % error)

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
    finder = commands.add_parser("nearest", help="the nearest spares of each kind to a point")
    finder.add_argument("--def", dest="layout", required=True)
    finder.add_argument("--x", type=float, required=True, help="um from the die origin")
    finder.add_argument("--y", type=float, required=True, help="um from the die origin")
    finder.add_argument("--count", type=int, default=2)
    writer = commands.add_parser("table", help="reStructuredText table of the clusters")
    writer.add_argument("--def", dest="layout", required=True)
    writer.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    if not arguments.command:
        parser.error("give nearest, table or --self-test")

    try:
        die, cells = load(arguments.layout)
        if arguments.command == "nearest":
            rows = nearest(die, cells, arguments.x, arguments.y, arguments.count)
            sys.stdout.write(format_nearest(rows, arguments.x, arguments.y, shown(arguments.layout)))
        else:
            with open(arguments.out, "w") as target:
                target.write(format_table(cells, shown(arguments.layout)))
            print("spare_cells: wrote %s" % arguments.out)
    except (SpareError, OSError) as error:
        print("spare_cells: error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
