#!/usr/bin/env python3
"""Per-layer fingerprints of a GDS layout: shape count and a digest of its flattened shapes on each layer."""

import argparse
import hashlib
import json
import multiprocessing
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_NAME = "ihp-sg13g2"
GENERATOR = "# per-layer GDS fingerprint written by scripts/gds_fingerprint.py"
LAYER = re.compile(r"^(\d+)/(\d+)$")
DIGEST = re.compile(r"^[0-9a-f]{64}$")
HASH_CHUNK = 100000


class FingerprintError(Exception):
    pass


# kit layer names

def kit_tech_folder():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise FingerprintError("PDK_ROOT is not set, so the kit's layer names cannot be read")
    return os.path.join(pdk_root, KIT_NAME, "libs.tech", "klayout", "tech")


def read_layer_map(path):
    names = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#") or not (fields[2].isdigit() and fields[3].isdigit()):
                continue
            name, purposes, number, datatype = fields
            if name == "NAME":
                label = "%s.label" % purposes.split("/")[0]
            else:
                label = "%s.%s" % (name, purposes.split(",")[0].lower())
            names.setdefault("%s/%s" % (number, datatype), label)
    return names


def read_layer_properties(path):
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = (node.findtext("name") or "").strip()
        source = re.match(r"^\s*(\d+)/(\d+)", node.findtext("source") or "")
        if name and source:
            names.setdefault("%s/%s" % source.groups(), re.sub(r"\s+", "_", name))
    return names


def layer_names(folder):
    """GDS layer to kit name, from the layer properties and, where they say nothing, the layer map."""
    properties = os.path.join(folder, "sg13g2.lyp")
    layer_map = os.path.join(folder, "sg13g2.map")
    found = [path for path in (properties, layer_map) if os.path.isfile(path)]
    if not found:
        raise FingerprintError("neither %s nor %s exists" % (properties, layer_map))
    names = {}
    try:
        if os.path.isfile(layer_map):
            names.update(read_layer_map(layer_map))
        if os.path.isfile(properties):
            names.update(read_layer_properties(properties))
    except (OSError, ElementTree.ParseError) as error:
        raise FingerprintError("cannot read the kit's layer names: %s" % error)
    if not names:
        raise FingerprintError("no layer names in %s" % " or ".join(found))
    return names


# flattened shapes of one layer

def shape_lines(layout, top, layer_index):
    # region and text collections flatten through the hierarchy in C++, and to_s normalises every polygon
    # (start point and orientation), so boxes, paths and polygons of equal outline give equal lines
    region = db.Region(top.begin_shapes_rec(layer_index))
    count = region.count()
    lines = []
    if count:
        text = region.to_s(count)
        if not (text.startswith("(") and text.endswith(")")):
            raise FingerprintError("unexpected polygon listing on layer %s" % layout.get_info(layer_index))
        lines = text[1:-1].split(");(")
        del text
        if len(lines) != count:
            raise FingerprintError("layer %s: %d polygons listed, %d counted"
                                   % (layout.get_info(layer_index), len(lines), count))
    del region

    for label in db.Texts(top.begin_shapes_rec(layer_index)).each():
        lines.append("text %s %s" % (label.trans, json.dumps(label.string)))
    return lines


def digest(lines):
    lines.sort()
    sha = hashlib.sha256()
    for start in range(0, len(lines), HASH_CHUNK):
        sha.update(("\n".join(lines[start:start + HASH_CHUNK]) + "\n").encode())
    return sha.hexdigest()


def layer_fingerprint(layout, top, layer_index):
    lines = shape_lines(layout, top, layer_index)
    return len(lines), digest(lines)


# forked workers read the layout that the parent loaded
_shared = {}


def _worker(layer_index):
    return layer_index, layer_fingerprint(_shared["layout"], _shared["top"], layer_index)


def load(gds, top_name=None):
    if not os.path.isfile(gds):
        raise FingerprintError("%s does not exist" % gds)
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise FingerprintError("cannot read %s: %s" % (gds, error))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise FingerprintError("%s has no cell %s" % (gds, top_name))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise FingerprintError("%s has %d top cells, name one with --top" % (gds, len(tops)))
        top = tops[0]
    return layout, top


def fingerprint(gds, top_name=None, jobs=1, names=None):
    layout, top = load(gds, top_name)
    layers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = "%d/%d" % (info.layer, info.datatype)
        if key in layers:
            raise FingerprintError("%s holds layer %s twice" % (gds, key))
        layers[key] = layer_index

    # largest layers first, so that the workers finish together
    sizes = {key: db.Region(top.begin_shapes_rec(index)).count() for key, index in layers.items()}
    order = sorted(layers, key=lambda key: -sizes[key])
    results = {}
    if jobs > 1 and len(order) > 1:
        _shared.update(layout=layout, top=top)
        context = multiprocessing.get_context("fork")
        with context.Pool(min(jobs, len(order))) as pool:
            for layer_index, result in pool.imap_unordered(_worker, [layers[key] for key in order]):
                results[layer_index] = result
        _shared.clear()
    else:
        for key in order:
            results[layers[key]] = layer_fingerprint(layout, top, layers[key])

    entries = {}
    for key, layer_index in layers.items():
        count, sha = results[layer_index]
        if count:
            entries[key] = {"name": (names or {}).get(key, "-"), "count": count, "digest": sha}
    if not entries:
        raise FingerprintError("%s: top cell %s holds no shapes" % (gds, top.name))
    return {"top": top.name, "dbu": "%.6g" % layout.dbu, "layers": entries}


# fingerprint files

def layer_order(key):
    number, datatype = key.split("/")
    return int(number), int(datatype)


def format_fingerprint(result, source):
    lines = [GENERATOR, "# source %s" % source, "# klayout %s" % db.__version__, "# top %s" % result["top"],
             "# dbu %s" % result["dbu"], "# layer name shapes sha256"]
    for key in sorted(result["layers"], key=layer_order):
        entry = result["layers"][key]
        lines.append("%s %s %d %s" % (key, entry["name"], entry["count"], entry["digest"]))
    return "\n".join(lines) + "\n"


def parse_fingerprint(text, label):
    lines = text.splitlines()
    if not lines or lines[0] != GENERATOR:
        raise FingerprintError("%s: first line is not '%s'" % (label, GENERATOR))
    result = {"top": None, "dbu": None, "klayout": None, "layers": {}}
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("#"):
            words = line[1:].split()
            if len(words) == 2 and words[0] in ("top", "dbu", "klayout"):
                result[words[0]] = words[1]
            continue
        fields = line.split()
        if len(fields) != 4 or not LAYER.match(fields[0]) or not fields[2].isdigit() or \
                not DIGEST.match(fields[3]) or int(fields[2]) == 0:
            raise FingerprintError("%s:%d: cannot parse '%s'" % (label, number, line[:100]))
        if fields[0] in result["layers"]:
            raise FingerprintError("%s:%d: layer %s given twice" % (label, number, fields[0]))
        result["layers"][fields[0]] = {"name": fields[1], "count": int(fields[2]), "digest": fields[3]}
    for key in ("top", "dbu"):
        if result[key] is None:
            raise FingerprintError("%s: no '# %s' line" % (label, key))
    if not result["layers"]:
        raise FingerprintError("%s: no layers" % label)
    return result


def read_fingerprint(path):
    try:
        with open(path, encoding="ascii") as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise FingerprintError("cannot read %s: %s" % (path, error))
    return parse_fingerprint(text, path)


def differences(expected, found):
    """Rows (layer, name, expected count, found count, what) for every layer that differs."""
    rows = []
    for key in sorted(set(expected["layers"]) | set(found["layers"]), key=layer_order):
        old = expected["layers"].get(key)
        new = found["layers"].get(key)
        name = (old or new)["name"]
        if name == "-" and new:
            name = new["name"]
        if old is None:
            rows.append((key, name, 0, new["count"], "added"))
        elif new is None:
            rows.append((key, name, old["count"], 0, "removed"))
        elif old["count"] != new["count"]:
            rows.append((key, name, old["count"], new["count"], "shape count"))
        elif old["digest"] != new["digest"]:
            rows.append((key, name, old["count"], new["count"], "shapes"))
    return rows


def header_differences(expected, found):
    return ["%s %s against %s" % (key, found[key], expected[key])
            for key in ("top", "dbu") if expected[key] != found[key]]


def allowed(row, allow):
    key, name = row[0], row[1]
    return key in allow or name in allow or name.split(".")[0] in allow


def format_rows(rows, first, second, allow=()):
    lines = ["%-8s %-20s %12s %12s  %s" % ("layer", "name", first, second, "difference")]
    for row in rows:
        note = row[4] + (", allowed" if allow and allowed(row, allow) else "")
        lines.append("%-8s %-20s %12d %12d  %s" % (row[:4] + (note,)))
    return "\n".join(lines)


# commands

def write(gds, out, top_name, jobs, folder=None):
    names = layer_names(folder or kit_tech_folder())
    start = time.time()
    result = fingerprint(gds, top_name, jobs, names)
    with open(out, "w") as target:
        target.write(format_fingerprint(result, gds))
    shapes = sum(entry["count"] for entry in result["layers"].values())
    print("gds_fingerprint: %d layers, %d shapes of %s in %.0f s, wrote %s"
          % (len(result["layers"]), shapes, gds, time.time() - start, out))
    return 0


def check(gds, path, top_name, jobs):
    expected = read_fingerprint(path)
    found = fingerprint(gds, top_name or expected["top"], jobs)
    for key, entry in found["layers"].items():
        entry["name"] = expected["layers"].get(key, {"name": "-"})["name"]
    problems = header_differences(expected, found)
    rows = differences(expected, found)
    for problem in problems:
        print("gds_fingerprint: %s differs: %s" % (gds, problem))
    if rows:
        print(format_rows(rows, "expected", "found"))
    if (problems or rows) and expected["klayout"] not in (None, db.__version__):
        # the canonical polygon text comes from klayout, so another version may print equal shapes differently
        print("gds_fingerprint: note: %s was written with klayout %s, this is %s"
              % (path, expected["klayout"], db.__version__))
    if problems or rows:
        print("gds_fingerprint: FAIL %s differs from %s on %d layers: %s"
              % (gds, path, len(rows), " ".join("%s(%s)" % row[:2] for row in rows) or "none"))
        return 1
    print("gds_fingerprint: pass, %s matches %s on all %d layers" % (gds, path, len(expected["layers"])))
    return 0


def compare(first_path, second_path, allow):
    first = read_fingerprint(first_path)
    second = read_fingerprint(second_path)
    problems = header_differences(first, second)
    rows = differences(first, second)
    for problem in problems:
        print("gds_fingerprint: %s differs from %s: %s" % (second_path, first_path, problem))
    if rows:
        print(format_rows(rows, "first", "second", allow))
    forbidden = [row for row in rows if not allowed(row, allow)]
    unused = [entry for entry in allow if not any(allowed(row, [entry]) for row in rows)]
    if unused:
        print("gds_fingerprint: note: allowed but unchanged: %s" % " ".join(unused))
    print("gds_fingerprint: %d of %d layers differ, %d of them outside the allowed list"
          % (len(rows), len(set(first["layers"]) | set(second["layers"])), len(forbidden)))
    if problems or forbidden:
        print("gds_fingerprint: FAIL %s" % " ".join("%s(%s)" % row[:2] for row in forbidden))
        return 1
    print("gds_fingerprint: pass")
    return 0


# self-test layouts

def build_layout(path, change=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    gate = layout.create_cell("gate")
    active, poly, metal1, metal2, via1, label = [layout.layer(number, datatype)
                                                 for number, datatype in ((1, 0), (5, 0), (8, 0), (10, 0),
                                                                          (19, 0), (8, 25))]

    gate.shapes(active).insert(db.Box(0, 0, 960, 740))
    gate.shapes(poly).insert(db.Path([db.Point(480, -200), db.Point(480, 940)], 130))
    step = [db.Point(100, 100), db.Point(100, 600), db.Point(300, 600), db.Point(300, 300), db.Point(700, 300),
            db.Point(700, 100)]
    gate.shapes(metal1).insert(db.Polygon(step))
    if change == "moved in sub-cell":
        gate.shapes(poly).clear()
        gate.shapes(poly).insert(db.Path([db.Point(481, -200), db.Point(481, 940)], 130))

    top.insert(db.CellInstArray(gate.cell_index(), db.Trans(db.Trans.M0, 0, 3780)))
    top.insert(db.CellInstArray(gate.cell_index(), db.Trans(db.Vector(2000, 0)), db.Vector(1200, 0),
                                db.Vector(0, 3780), 3, 2))
    top.shapes(metal1).insert(db.Box(0, 8000, 6000, 8440))
    top.shapes(label).insert(db.Text("VDD", db.Trans(db.Vector(100, 8200))))
    wire = db.Box(500, 0, 700, 9000)
    if change == "moved by one unit":
        wire = wire.moved(1, 0)
    top.shapes(metal2).insert(wire)
    if change != "removed layer":
        top.shapes(via1).insert(db.Box(505, 8125, 695, 8315))
    if change == "added shape":
        top.shapes(metal1).insert(db.Box(5000, 0, 5200, 200))
    if change == "flattened":
        top.flatten(True)
    layout.write(path)


def self_test():
    failures = []

    def expect(label, condition, detail=""):
        print("self-test: %-42s %s" % (label, "pass" if condition else "FAIL " + detail))
        if not condition:
            failures.append(label)

    with tempfile.TemporaryDirectory() as folder:
        def place(name):
            return os.path.join(folder, name)

        # kit names from small layer files of the same formats
        with open(place("sg13g2.lyp"), "w") as target:
            target.write("<?xml version='1.0' encoding='UTF-8'?>\n<layer-properties>\n"
                         "<properties><name>Metal1.drawing</name><source>8/0</source></properties>\n"
                         "<properties><name>Metal2.drawing</name><source>10/0@1</source></properties>\n"
                         "</layer-properties>\n")
        with open(place("sg13g2.map"), "w") as target:
            target.write("# name purpose number datatype\nMetal1 NET,PIN 8 0\nVia1 VIA 19 0\n"
                         "NAME Metal1/PIN 8 25\n")
        names = layer_names(folder)
        expect("layer names from properties and map",
               names == {"8/0": "Metal1.drawing", "10/0": "Metal2.drawing", "19/0": "Via1.via",
                         "8/25": "Metal1.label"}, str(names))

        cases = ["base", "flattened", "moved by one unit", "moved in sub-cell", "added shape", "removed layer"]
        for case in cases:
            build_layout(place(case + ".gds"), None if case == "base" else case)
        base = place("base.txt")
        write(place("base.gds"), base, None, 1, folder)
        write(place("base.gds"), place("base_parallel.txt"), None, 2, folder)
        with open(base) as first, open(place("base_parallel.txt")) as second:
            expect("one and two workers write the same", first.read() == second.read())
        expected = read_fingerprint(base)
        expect("layer names written", expected["layers"]["10/0"]["name"] == "Metal2.drawing" and
               expected["layers"]["5/0"]["name"] == "-")
        expect("shape counts", {key: entry["count"] for key, entry in expected["layers"].items()} ==
               {"1/0": 7, "5/0": 7, "8/0": 8, "8/25": 1, "10/0": 1, "19/0": 1})

        outcomes = {"base": None, "flattened": None, "moved by one unit": "10/0", "moved in sub-cell": "5/0",
                    "added shape": "8/0", "removed layer": "19/0"}
        for case, layer in outcomes.items():
            found = fingerprint(place(case + ".gds"), expected["top"])
            rows = differences(expected, found)
            status = check(place(case + ".gds"), base, None, 1)
            if layer is None:
                expect("check: %s matches" % case, status == 0 and not rows)
            else:
                expect("check: %s fails on %s" % (case, layer),
                       status == 1 and [row[0] for row in rows] == [layer], str(rows))

        write(place("moved by one unit.gds"), place("moved.txt"), None, 1, folder)
        expect("compare: changed layer fails", compare(base, place("moved.txt"), []) == 1)
        expect("compare: layer allowed by number", compare(base, place("moved.txt"), ["10/0"]) == 0)
        expect("compare: layer allowed by kit name", compare(base, place("moved.txt"), ["Metal2"]) == 0)
        expect("compare: other layer allowed", compare(base, place("moved.txt"), ["Metal1"]) == 1)

        with open(base) as source:
            good = source.read()
        broken = {
            "missing file": None,
            "binary file": b"\x00\x9f\xff GDS\x00",
            "no generator line": good.split("\n", 1)[1],
            "short digest": re.sub(r"([0-9a-f]{64})\n", lambda match: match.group(1)[:40] + "\n", good, 1),
            "cut line": good.rsplit(" ", 1)[0] + "\n",
            "layer twice": good + good.splitlines()[-1] + "\n",
            "no layers": "\n".join(line for line in good.splitlines() if line.startswith("#")) + "\n",
            "no top line": good.replace("# top block\n", ""),
        }
        for label, content in broken.items():
            path = place("broken.txt")
            if os.path.exists(path):
                os.remove(path)
            if content is not None:
                with open(path, "wb") as target:
                    target.write(content if isinstance(content, bytes) else content.encode())
            caught = []
            for action in (lambda: check(place("base.gds"), path, None, 1), lambda: compare(base, path, [])):
                try:
                    action()
                except FingerprintError as error:
                    caught.append(str(error))
            expect("unreadable fingerprint: %s" % label, len(caught) == 2, "not caught")
            if caught:
                print("self-test:   %s" % caught[0])

    print("self-test: %s" % ("FAIL %s" % ", ".join(failures) if failures else "pass"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="small layouts built in a temporary folder")
    commands = parser.add_subparsers(dest="command")
    writer = commands.add_parser("write", help="write the fingerprint of a GDS")
    writer.add_argument("gds", metavar="GDS")
    writer.add_argument("--out", required=True)
    writer.add_argument("--top", help="top cell, if the GDS has several")
    writer.add_argument("--jobs", type=int, default=4, help="worker processes, one layer each")
    checker = commands.add_parser("check", help="fail unless a GDS matches a fingerprint")
    checker.add_argument("gds", metavar="GDS")
    checker.add_argument("--fingerprint", required=True)
    checker.add_argument("--top", help="top cell, by default the fingerprint's")
    checker.add_argument("--jobs", type=int, default=4, help="worker processes, one layer each")
    comparer = commands.add_parser("compare", help="list the layers that differ between two fingerprints")
    comparer.add_argument("first", metavar="FILE_A")
    comparer.add_argument("second", metavar="FILE_B")
    comparer.add_argument("--allow", nargs="*", default=[], metavar="LAYER",
                          help="layers that may differ: number/datatype, kit name, or a kit layer for all purposes")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    if not arguments.command:
        parser.error("give write, check, compare or --self-test")
    if getattr(arguments, "jobs", 1) < 1:
        parser.error("--jobs must be at least 1")

    try:
        if arguments.command == "write":
            return write(arguments.gds, arguments.out, arguments.top, arguments.jobs)
        if arguments.command == "check":
            return check(arguments.gds, arguments.fingerprint, arguments.top, arguments.jobs)
        return compare(arguments.first, arguments.second, arguments.allow)
    except FingerprintError as error:
        print("gds_fingerprint: error: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
