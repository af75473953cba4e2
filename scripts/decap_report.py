#!/usr/bin/env python3
"""Decap cells of the final layout by master, their share of the free core area, and their capacitance."""

import argparse
import bisect
import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_NAME = "ihp-sg13g2"

DECAP = re.compile(r"^sg13g2_decap_\d+$")
FILL = re.compile(r"^sg13g2_fill_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
DIODE = re.compile(r"^sg13g2_antenna")

EPSILON_0 = 8.854e-12
CORNERS = {"tt": "mos_tt", "ss": "mos_ss", "ff": "mos_ff"}


class ReportError(Exception):
    pass


def kit_path(*parts):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise ReportError("PDK_ROOT is not set")
    return os.path.join(pdk_root, KIT_NAME, *parts)


# spice numbers

SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6, "g": 1e9}


def spice_number(text):
    match = re.match(r"^([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)(meg|[fpnumkg])?[a-z]*$", text.lower())
    if not match:
        raise ValueError(text)
    return float(match.group(1)) * SCALE.get(match.group(2), 1.0)


# decap subcircuits of the cell CDL

def cdl_statements(text):
    statements = []
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("*"):
            continue
        if stripped.startswith("+") and statements:
            statements[-1] += " " + stripped[1:].strip()
        else:
            statements.append(stripped)
    return statements


def read_decap_cells(text):
    """Return {cell: [device]} for every decap subcircuit, each device a dict."""
    cells = {}
    current = None
    for statement in cdl_statements(text):
        words = statement.split()
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            current = words[1] if DECAP.match(words[1]) else None
            if current:
                if [pin.upper() for pin in words[2:]] != ["VDD", "VSS"]:
                    raise ReportError("%s: pins %s, expected VDD VSS" % (current, " ".join(words[2:])))
                cells[current] = []
            continue
        if keyword == ".ENDS":
            current = None
            continue
        if current is None:
            continue
        if not keyword.startswith("M") or len(words) < 6:
            raise ReportError("%s: cannot parse '%s'" % (current, statement))
        parameters = {}
        for word in words[6:]:
            key, equals, value = word.partition("=")
            if not equals:
                raise ReportError("%s: cannot parse '%s'" % (current, statement))
            try:
                parameters[key.lower()] = spice_number(value)
            except ValueError:
                raise ReportError("%s: cannot parse '%s'" % (current, statement))
        for key in ("w", "l"):
            if key not in parameters:
                raise ReportError("%s: no %s in '%s'" % (current, key, statement))
        cells[current].append({"name": words[0], "nodes": words[1:5], "model": words[5], "parameters": parameters})
    for cell, devices in cells.items():
        if not devices:
            raise ReportError("%s: no device" % cell)
    if not cells:
        raise ReportError("no decap subcircuit in the CDL")
    return cells


# hand estimate from gate area

def oxide_thickness(text):
    """Return {'nmos': t, 'pmos': t} in metres from the low-voltage MOS parameter file."""
    found = {}
    for value, kind in re.findall(r"toxo\s*=\s*'([0-9.eE+-]+)\*sg13g2_lv_(nmos|pmos)_toxo'", text):
        found.setdefault(kind, set()).add(float(value))
    thickness = {}
    for kind in ("nmos", "pmos"):
        values = found.get(kind, set())
        if len(values) != 1:
            raise ReportError("oxide thickness of the lv %s: %s values in the model file" % (kind, len(values)))
        thickness[kind] = values.pop()
    return thickness


def hand_estimate(devices, thickness):
    """Return (gate area in um2, oxide capacitance in F) for one cell."""
    area = 0.0
    capacitance = 0.0
    for device in devices:
        kind = "pmos" if "pmos" in device["model"] else "nmos" if "nmos" in device["model"] else None
        if kind is None or "_lv_" not in device["model"]:
            raise ReportError("no oxide thickness for model %s" % device["model"])
        gate = device["parameters"]["w"] * device["parameters"]["l"] * device["parameters"].get("m", 1.0)
        area += gate * 1e12
        capacitance += 3.9 * EPSILON_0 / thickness[kind] * gate
    return area, capacitance


# small-signal capacitance in ngspice

def write_deck(path, cells, corner, vdd, temperature, frequency):
    lines = ["decap cells between VDD and VSS, %s models" % corner,
             ".lib cornerMOSlv.lib %s" % CORNERS[corner],
             ""]
    names = sorted(cells)

    # the kit's MOS models are subcircuits, so the CDL's M devices become X instances
    for cell in names:
        lines.append(".subckt %s VDD VSS" % cell)
        for device in cells[cell]:
            parameters = " ".join("%s=%.6g" % item for item in sorted(device["parameters"].items()))
            lines.append("X%s %s %s %s" % (device["name"], " ".join(device["nodes"]), device["model"], parameters))
        lines.append(".ends")
    lines.append("")

    for index, cell in enumerate(names):
        lines.append("Vsupply%d supply%d 0 dc %.6g ac 1" % (index, index, vdd))
        lines.append("Xcell%d supply%d 0 %s" % (index, index, cell))
    lines += ["", ".temp %.6g" % temperature, ".control", "ac lin 1 %.6g %.6g" % (frequency, frequency)]
    for index, cell in enumerate(names):
        lines.append("let c%d = -imag(i(vsupply%d)) / (2 * pi * %.6g)" % (index, index, frequency))
        lines.append('echo "capacitance %s $&c%d"' % (cell, index))
    lines += [".endc", ".end", ""]
    with open(path, "w") as deck:
        deck.write("\n".join(lines))


def simulate(cells, corner, work, vdd=1.2, temperature=25.0, frequency=1e6, timeout=120):
    """Return {cell: capacitance in F} from an AC analysis at one model corner."""
    ngspice = shutil.which("ngspice")
    if ngspice is None:
        raise ReportError("ngspice is not on PATH")
    spiceinit = kit_path("libs.tech", "ngspice", ".spiceinit")
    if not os.path.exists(spiceinit):
        raise ReportError("no %s" % spiceinit)
    os.makedirs(work, exist_ok=True)
    shutil.copy(spiceinit, os.path.join(work, ".spiceinit"))
    deck = os.path.join(work, "decap_%s.cir" % corner)
    write_deck(deck, cells, corner, vdd, temperature, frequency)

    environment = dict(os.environ, PDK=KIT_NAME)
    try:
        result = subprocess.run([ngspice, "-b", os.path.basename(deck)], cwd=work, env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ReportError("ngspice on %s ran past %d s" % (deck, timeout))
    with open(deck[:-4] + ".log", "w") as log:
        log.write(result.stdout)
    complaints = [line for line in result.stdout.splitlines() if re.match(r"^\s*error", line, re.IGNORECASE)]
    tail = "\n".join(complaints[:4] or result.stdout.splitlines()[-8:])
    if result.returncode != 0 or complaints:
        raise ReportError("ngspice on %s failed (exit %d):\n%s" % (deck, result.returncode, tail))

    values = {}
    for cell, value in re.findall(r"^capacitance (\S+) (\S+)$", result.stdout, re.MULTILINE):
        values[cell] = float(value)
    missing = sorted(set(cells) - set(values))
    if missing:
        raise ReportError("ngspice on %s gave no capacitance for %s:\n%s" % (deck, " ".join(missing), tail))
    for cell, value in values.items():
        if not value > 0:
            raise ReportError("ngspice on %s: capacitance of %s is %g F" % (deck, cell, value))
    return values


def measure_cells(cdl_text, parameter_text, corners, work, vdd, temperature, frequency):
    cells = read_decap_cells(cdl_text)
    thickness = oxide_thickness(parameter_text)
    table = {}
    for cell, devices in cells.items():
        area, estimate = hand_estimate(devices, thickness)
        table[cell] = {"gate_area": area, "estimate": estimate}
    for corner in corners:
        values = simulate(cells, corner, work, vdd, temperature, frequency)
        for cell, value in values.items():
            table[cell][corner] = value
    return table


# cell and site sizes from LEF

def read_lef(text, masters, sites):
    current = None
    kind = None
    skipping = False
    for line in text.splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or skipping:
            skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            continue
        if words[0] in ("MACRO", "SITE") and len(words) > 1 and current is None:
            current, kind = words[1], words[0]
            entry = {"class": None, "size": None}
            (masters if kind == "MACRO" else sites)[current] = entry
            continue
        if current is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
            continue
        if words[0] == "CLASS" and entry["class"] is None:
            entry["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE" and entry["size"] is None:
            if len(words) < 4 or words[2] != "BY":
                raise ReportError("LEF %s %s: cannot parse '%s'" % (kind, current, line.strip()))
            entry["size"] = (float(words[1]), float(words[3]))
    if current is not None or skipping:
        raise ReportError("LEF ends inside %s" % (current or "PROPERTYDEFINITIONS"))


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as source:
            read_lef(source.read(), masters, sites)
    return masters, sites


# rows and components of the DEF

ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?"
                 r"(?:\s+\+\s+PROPERTY\s+.*)?\s*;$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_def(lines):
    """Return the DEF's units, die area, rows and components, with parse errors."""
    design = {"units": None, "die": None, "rows": [], "components": [], "declared": None, "errors": []}
    errors = design["errors"]
    section = None
    pending = []
    pending_line = 0
    ended = False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if section == "COMPONENTS":
            if stripped.startswith("END COMPONENTS"):
                if pending:
                    errors.append("line %d: unfinished component '%s'" % (pending_line, " ".join(pending)))
                ended = True
                break
            if not pending:
                pending_line = number
            pending += stripped.split()
            if pending[-1] == ";":
                component = parse_component(pending)
                if component is None:
                    errors.append("line %d: cannot parse '%s'" % (pending_line, " ".join(pending)))
                else:
                    design["components"].append(component)
                pending = []
            continue
        words = stripped.split()
        if words[0] == "UNITS":
            match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$", stripped)
            if match:
                design["units"] = int(match.group(1))
            else:
                errors.append("line %d: cannot parse '%s'" % (number, stripped))
        elif words[0] == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
            if len(points) == 2 and stripped.endswith(";"):
                design["die"] = tuple(int(value) for point in points for value in point)
            else:
                errors.append("line %d: cannot parse '%s'" % (number, stripped))
        elif words[0] == "ROW":
            match = ROW.match(stripped)
            if match and match.group(5) in ORIENTATIONS:
                design["rows"].append({
                    "name": match.group(1), "site": match.group(2),
                    "x": int(match.group(3)), "y": int(match.group(4)), "orient": match.group(5),
                    "columns": int(match.group(6) or 1), "lines": int(match.group(7) or 1),
                    "step_x": int(match.group(8) or 0), "step_y": int(match.group(9) or 0)})
            else:
                errors.append("line %d: cannot parse '%s'" % (number, stripped))
        elif words[0] == "COMPONENTS":
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", stripped)
            if match:
                design["declared"] = int(match.group(1))
            else:
                errors.append("line %d: cannot parse '%s'" % (number, stripped))
            section = "COMPONENTS"
    if design["units"] is None:
        errors.append("no UNITS DISTANCE MICRONS statement")
    if not design["rows"]:
        errors.append("no ROW statement")
    if section != "COMPONENTS":
        errors.append("no COMPONENTS section")
    elif not ended:
        errors.append("no END COMPONENTS")
    elif design["declared"] != len(design["components"]) and not errors:
        errors.append("COMPONENTS declares %d, the section holds %d" % (design["declared"], len(design["components"])))
    return design


def parse_component(tokens):
    """Return {name, master, status, x, y, orient} or None."""
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        return None
    component = {"name": tokens[1], "master": tokens[2], "status": None, "x": None, "y": None, "orient": None}
    index = 3
    end = len(tokens) - 1
    while index < end:
        if tokens[index] != "+" or index + 1 >= end:
            return None
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            position = tokens[index:index + 5]
            if (len(position) != 5 or position[0] != "(" or position[3] != ")" or position[4] not in ORIENTATIONS
                    or not re.match(r"^-?\d+$", position[1]) or not re.match(r"^-?\d+$", position[2])):
                return None
            component.update(status=keyword, x=int(position[1]), y=int(position[2]), orient=position[4])
            index += 5
        elif keyword == "UNPLACED":
            component["status"] = keyword
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif keyword == "HALO":
            index += 5 if tokens[index] == "SOFT" else 4
        elif keyword == "ROUTEHALO":
            index += 3
        elif keyword == "PROPERTY":
            while index < end and tokens[index] != "+":
                index += 1
        else:
            return None
    if index != end or component["status"] is None:
        return None
    return component


# area arithmetic on the rows' union

def row_rectangles(rows, sites, units, errors):
    rectangles = []
    missing = {}
    for row in rows:
        site = sites.get(row["site"])
        if site is None or site["size"] is None:
            missing.setdefault(row["site"], []).append(row["name"])
            continue
        width = round(site["size"][0] * units)
        height = round(site["size"][1] * units)
        if row["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if (row["columns"] > 1 and row["step_x"] != width) or (row["lines"] > 1 and row["step_y"] != height):
            errors.append("row %s: step differs from the site size, so its sites do not abut" % row["name"])
            continue
        rectangles.append((row["x"], row["y"], row["x"] + row["columns"] * width, row["y"] + row["lines"] * height))
    for site, names in sorted(missing.items()):
        errors.append("site %s of %d rows (first %s) not in the LEFs" % (site, len(names), names[0]))
    return rectangles


def union_slabs(rectangles):
    """Return horizontal slabs [(y0, y1, [(x0, x1)])] whose merged intervals cover the union."""
    edges = sorted({y for rectangle in rectangles for y in (rectangle[1], rectangle[3])})
    slabs = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((x0, x1) for x0, y0, x1, y1 in rectangles if y0 <= low and y1 >= high)
        merged = []
        for x0, x1 in spans:
            if merged and x0 <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
            else:
                merged.append((x0, x1))
        if merged:
            slabs.append((low, high, merged))
    return slabs


class Union:
    def __init__(self, rectangles):
        self.slabs = union_slabs(rectangles)
        self.tops = [slab[1] for slab in self.slabs]

    def area(self):
        return sum((y1 - y0) * sum(x1 - x0 for x0, x1 in spans) for y0, y1, spans in self.slabs)

    def overlap(self, rectangle):
        x0, y0, x1, y1 = rectangle
        total = 0
        index = bisect.bisect_right(self.tops, y0)
        while index < len(self.slabs) and self.slabs[index][0] < y1:
            low, high, spans = self.slabs[index]
            height = min(high, y1) - max(low, y0)
            if height > 0:
                total += height * sum(max(0, min(s1, x1) - max(s0, x0)) for s0, s1 in spans)
            index += 1
        return total


# the decap count and the share of free area

def classify(master):
    if DECAP.match(master):
        return "decap"
    if FILL.match(master):
        return "fill"
    if TIE.match(master):
        return "tie"
    if DIODE.match(master):
        return "diode"
    return "logic"


def measure_layout(design, masters, sites):
    """Return the figures of one layout and its errors."""
    errors = list(design["errors"])
    units = design["units"] or 1000
    rows = Union(row_rectangles(design["rows"], sites, units, errors))
    die = design["die"] or (0, 0, 0, 0)
    figures = {"units": units, "die_area": abs(die[2] - die[0]) * abs(die[3] - die[1]),
               "row_area": rows.area(), "macro_area": 0, "macro_in_rows": 0, "macros": 0,
               "count": {}, "area": {}, "decap_count": {}, "decap_area": {}}
    for kind in ("decap", "fill", "tie", "diode", "logic"):
        figures["count"][kind] = 0
        figures["area"][kind] = 0

    outside = []
    unplaced = []
    unknown = set()
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None or master["size"] is None or master["class"] is None:
            unknown.add(component["master"])
            continue
        if component["status"] == "UNPLACED":
            unplaced.append(component["name"])
            continue
        width = round(master["size"][0] * units)
        height = round(master["size"][1] * units)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        rectangle = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        area = width * height
        if master["class"].split()[0] == "BLOCK":
            figures["macros"] += 1
            figures["macro_area"] += area
            figures["macro_in_rows"] += rows.overlap(rectangle)
            continue
        if rows.overlap(rectangle) != area:
            outside.append(component["name"])
        kind = classify(component["master"])
        figures["count"][kind] += 1
        figures["area"][kind] += area
        if kind == "decap":
            figures["decap_count"][component["master"]] = figures["decap_count"].get(component["master"], 0) + 1
            figures["decap_area"][component["master"]] = figures["decap_area"].get(component["master"], 0) + area

    for master in sorted(unknown):
        errors.append("unknown master %s (not in the LEFs)" % master)
    if unplaced:
        errors.append("%d unplaced components, first %s" % (len(unplaced), unplaced[0]))
    if outside:
        errors.append("%d cells reach outside the rows, first %s" % (len(outside), outside[0]))

    area = figures["area"]
    figures["other_area"] = area["logic"] + area["tie"] + area["diode"]
    figures["free_area"] = figures["row_area"] - figures["macro_in_rows"] - figures["other_area"]
    figures["empty_area"] = figures["free_area"] - area["decap"] - area["fill"]
    if figures["empty_area"] < 0:
        errors.append("cells cover %.1f um2 more than the rows hold" % (-figures["empty_area"] / units ** 2))
    figures["share"] = area["decap"] / figures["free_area"] if figures["free_area"] > 0 else 0.0
    return figures, errors


def judge(figures, errors, capacitance, minimum_share):
    misses = list(errors)
    if not figures["decap_count"]:
        misses.append("no decap cell in the layout")
    for master in sorted(figures["decap_count"]):
        if master not in capacitance:
            misses.append("no capacitance for %s (not a decap subcircuit of the CDL)" % master)
    if figures["decap_count"] and figures["share"] < minimum_share:
        misses.append("decap share of the free area %.3f, below %.3f" % (figures["share"], minimum_share))
    return misses


# summary

def um2(value, units):
    return value / float(units * units)


def summary(source, figures, misses, capacitance, corners, settings):
    units = figures["units"]
    lines = ["decap cells of %s" % source, ""]

    lines.append("%-18s %8s %12s %10s %10s" % ("master", "count", "area um2", "tt fF", "tt pF"))
    total = {corner: 0.0 for corner in corners}
    for master in sorted(figures["decap_count"]):
        count = figures["decap_count"][master]
        each = capacitance.get(master, {})
        for corner in corners:
            total[corner] += count * each.get(corner, 0.0)
        lines.append("%-18s %8d %12.1f %10.2f %10.1f" % (
            master, count, um2(figures["decap_area"][master], units),
            each.get("tt", 0.0) * 1e15, count * each.get("tt", 0.0) * 1e12))
    lines.append("%-18s %8d %12.1f %10s %10.1f" % (
        "total", figures["count"]["decap"], um2(figures["area"]["decap"], units), "", total["tt"] * 1e12))
    lines.append("")

    area = figures["area"]
    count = figures["count"]
    lines.append("%-44s %8s %12s" % ("area", "cells", "um2"))
    for label, cells, value in (
            ("die", "", figures["die_area"]),
            ("core rows (union of the ROW sites)", "", figures["row_area"]),
            ("macros (%d, total %.1f um2) inside the rows" % (figures["macros"], um2(figures["macro_area"], units)),
             "", figures["macro_in_rows"]),
            ("logic, clock and spare cells", count["logic"], area["logic"]),
            ("tie cells", count["tie"], area["tie"]),
            ("antenna diodes", count["diode"], area["diode"]),
            ("free (rows less macros and the cells above)", "", figures["free_area"]),
            ("decap cells", count["decap"], area["decap"]),
            ("fill cells", count["fill"], area["fill"]),
            ("empty sites", "", figures["empty_area"])):
        lines.append("%-44s %8s %12.1f" % (label, cells, um2(value, units)))
    lines.append("decap share of the free area %.3f (at least %.3f)" % (figures["share"], settings["min_share"]))
    lines.append("")

    lines.append("capacitance per master, kit CDL in ngspice, lv MOS models, %.2f V, %g C, AC at %g MHz" % (
        settings["vdd"], settings["temperature"], settings["frequency"] / 1e6))
    lines.append("%-18s %10s %12s %s" % ("master", "gate um2", "Cox*A fF", " ".join("%8s" % (corner + " fF") for corner in corners)))
    for master in sorted(capacitance):
        each = capacitance[master]
        lines.append("%-18s %10.3f %12.2f %s" % (master, each["gate_area"], each["estimate"] * 1e15,
                                                 " ".join("%8.2f" % (each[corner] * 1e15) for corner in corners)))
    lines.append("Cox*A is the gate area times 3.9 eps0 / toxo of the lv models, without overlap, "
                 "poly depletion or inversion-layer thickness.")
    lines.append("")

    switched = settings["power_mw"] * 1e-3 / (settings["vdd"] ** 2 * settings["freq_mhz"] * 1e6)
    lines.append("switched capacitance per cycle P / (V^2 f) = %.2f mW / (%.2f V^2 x %g MHz) = %.1f pF" % (
        settings["power_mw"], settings["vdd"], settings["freq_mhz"], switched * 1e12))
    if total["tt"] > 0:
        lines.append("decap / switched capacitance %.2f (%s)" % (
            total["tt"] / switched, ", ".join("%s %.2f" % (corner, total[corner] / switched) for corner in corners)))
        lines.append("droop bound V C_sw / C_decap = %.0f mV, grid capacitance ignored" % (
            settings["vdd"] * switched / total["tt"] * 1e3))
    lines.append("")

    for miss in misses:
        lines.append("FAIL %s" % miss)
    lines.append("decap_report: %s" % ("%d misses" % len(misses) if misses else "pass"))
    return "\n".join(lines) + "\n"


# self-test

TEST_LEF = """
# sizes as in the kit
PROPERTYDEFINITIONS
  MACRO CatenaDesignType STRING ;
END PROPERTYDEFINITIONS
SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 0.96 BY 3.78 ;
  PIN A
    PORT
      CLASS CORE ;
    END
  END A
END sg13g2_inv_1
MACRO sg13g2_tielo
  CLASS CORE TIELOW ;
  SIZE 0.96 BY 3.78 ;
END sg13g2_tielo
MACRO sg13g2_decap_4
  CLASS CORE SPACER ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_decap_4
MACRO sg13g2_decap_8
  CLASS CORE SPACER ;
  SIZE 3.36 BY 3.78 ;
END sg13g2_decap_8
MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 0.48 BY 3.78 ;
END sg13g2_fill_1
MACRO sg13g2_fill_4
  CLASS CORE SPACER ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_fill_4
MACRO test_ram
  CLASS BLOCK ;
  SIZE 9.6 BY 7.56 ;
END test_ram
"""


def test_def(decap_8, fill_4, extra=(), declared=None):
    """Three rows of 100 sites, a macro over 20 sites of the top row, 10 inverters and 10 ties."""
    components = ["- ram test_ram + FIXED ( 0 7560 ) N + HALO 10 10 10 10 ;"]
    components += ["- inv_%d sg13g2_inv_1 + PLACED ( %d 7560 ) N ;" % (index, 9600 + 960 * index) for index in range(10)]
    components += ["- tie_%d sg13g2_tielo + PLACED ( %d 0 ) N ;" % (index, 960 * index) for index in range(10)]
    gaps = [[0, 9600, 48000, "N"], [3780, 0, 48000, "FS"], [7560, 19200, 48000, "N"]]
    cells = [("decap_%d" % index, "sg13g2_decap_8", 3360) for index in range(decap_8)]
    cells += [("fill_%d" % index, "sg13g2_fill_4", 1920) for index in range(fill_4)]
    for name, master, width in cells:
        while gaps[0][1] + width > gaps[0][2]:
            gaps.pop(0)
        y, x, end, orient = gaps[0]
        components.append("- %s %s + SOURCE DIST\n      + PLACED ( %d %d ) %s ;" % (name, master, x, y, orient))
        gaps[0][1] += width
    components += list(extra)
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 20000 ) ;",
        "ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;",
        "ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;",
        "ROW ROW_2 CoreSite 0 7560 N DO 100 BY 1 STEP 480 0 ;",
        "COMPONENTS %d ;" % (len(components) if declared is None else declared),
        "\n".join("    " + text for text in components),
        "END COMPONENTS", "PINS 0 ;", "END PINS", "END DESIGN", ""])


def self_test(work):
    failures = []

    def expect(label, condition):
        if not condition:
            failures.append(label)
        print("self-test: %-58s %s" % (label, "ok" if condition else "FAIL"))

    # capacitance from the kit
    try:
        with open(kit_path("libs.ref", "sg13g2_stdcell", "cdl", "sg13g2_stdcell.cdl")) as source:
            cdl_text = source.read()
        with open(kit_path("libs.tech", "ngspice", "models", "sg13g2_moslv_parm.lib")) as source:
            parameter_text = source.read()
        capacitance = measure_cells(cdl_text, parameter_text, ["tt"], os.path.join(work, "kit"), 1.2, 25.0, 1e6)
    except (ReportError, OSError) as error:
        print("self-test: ngspice on the kit's decap cells failed: %s" % error)
        return 1
    expect("kit CDL holds sg13g2_decap_4 and _8", sorted(capacitance) == ["sg13g2_decap_4", "sg13g2_decap_8"])
    for master, each in sorted(capacitance.items()):
        ratio = each["tt"] / each["estimate"]
        expect("%s: %.2f fF, %.2f of Cox*A" % (master, each["tt"] * 1e15, ratio), 0.5 < ratio < 1.1)
    if len(capacitance) == 2:
        ratio = capacitance["sg13g2_decap_8"]["tt"] / capacitance["sg13g2_decap_4"]["tt"]
        expect("decap_8 / decap_4 = %.3f" % ratio, 1.8 < ratio < 2.2)

    bad_model = cdl_text.replace("MN0 VSS VDD VSS VSS sg13_lv_nmos", "MN0 VSS VDD VSS VSS sg13_lv_nmos_unknown", 1)
    try:
        measure_cells(bad_model, parameter_text, ["tt"], os.path.join(work, "bad_model"), 1.2, 25.0, 1e6)
        expect("unknown device model fails in ngspice", False)
    except ReportError as error:
        expect("unknown device model fails in ngspice", "ngspice" in str(error))
    bad_line = cdl_text.replace(".SUBCKT sg13g2_decap_4 VDD VSS", ".SUBCKT sg13g2_decap_4 VDD VSS\nR1 VDD VSS 1k", 1)
    try:
        read_decap_cells(bad_line)
        expect("resistor in a decap subcircuit is not parsed", False)
    except ReportError as error:
        expect("resistor in a decap subcircuit is not parsed", "cannot parse" in str(error))

    # layouts
    masters = {}
    sites = {}
    read_lef(TEST_LEF, masters, sites)
    settings = {"min_share": 0.5}
    cases = [
        ("passing layout", test_def(20, 10), None),
        ("share under the minimum", test_def(10, 30), "below"),
        ("unparsed component", test_def(20, 10, ["- odd sg13g2_inv_1 + PLACED ( 0 0 N ;"]), "cannot parse"),
        ("no decap", test_def(0, 50), "no decap"),
        ("unknown master", test_def(20, 10, ["- odd sg13g2_mystery_1 + PLACED ( 0 0 ) N ;"]), "unknown master"),
        ("cell outside the rows", test_def(20, 10, ["- odd sg13g2_inv_1 + PLACED ( 0 11340 ) N ;"]), "outside the rows"),
        ("unplaced cell", test_def(20, 10, ["- odd sg13g2_inv_1 + UNPLACED ;"]), "unplaced"),
        ("count differs from the header", test_def(20, 10, declared=42), "declares"),
    ]
    for label, text, wanted in cases:
        figures, errors = measure_layout(read_def(text.splitlines()), masters, sites)
        misses = judge(figures, errors, capacitance, settings["min_share"])
        if wanted is None:
            # 300 sites less 20 under the macro, 20 of inverters and 20 of ties leave 240, and 20 decap_8 take 140
            expected = {"row_area": 300 * 480 * 3780, "macro_in_rows": 20 * 480 * 3780,
                        "free_area": 240 * 480 * 3780, "empty_area": 60 * 480 * 3780}
            exact = all(figures[key] == value for key, value in expected.items())
            expect("%s: areas exact" % label, exact)
            expect("%s: share %.3f passes" % (label, figures["share"]),
                   not misses and abs(figures["share"] - 140 / 240.0) < 1e-9)
        else:
            expect("%s: fails with '%s'" % (label, wanted), any(wanted in miss for miss in misses))

    print("self-test: ngspice ran on the kit's CDL at the tt corner only; the layouts are the built-in DEF texts")
    print("self-test: %s" % ("pass" if not failures else "%d failures" % len(failures)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build/flow/final/tusk_eq.def"))
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: the kit's cell and SRAM LEFs)")
    parser.add_argument("--cdl", help="cell netlist (default: the kit's)")
    parser.add_argument("--corners", nargs="+", default=["tt", "ss", "ff"], choices=sorted(CORNERS))
    parser.add_argument("--min-share", type=float, default=0.5)
    parser.add_argument("--power-mw", type=float, default=38.0)
    parser.add_argument("--vdd", type=float, default=1.2)
    parser.add_argument("--freq-mhz", type=float, default=140.0)
    parser.add_argument("--work", help="folder for the ngspice decks (default: a temporary folder)")
    parser.add_argument("--out", help="write the summary here too")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    work = arguments.work or tempfile.mkdtemp(prefix="decap_report_")
    try:
        if arguments.self_test:
            return self_test(work)
        return report(arguments, work)
    finally:
        if not arguments.work:
            shutil.rmtree(work, ignore_errors=True)


def report(arguments, work):
    if "tt" not in arguments.corners:
        print("FAIL decap_report: the totals need the tt corner")
        return 1
    settings = {"min_share": arguments.min_share, "power_mw": arguments.power_mw, "vdd": arguments.vdd,
                "freq_mhz": arguments.freq_mhz, "temperature": 25.0, "frequency": 1e6}
    try:
        lefs = arguments.lef or ([kit_path("libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
                                 + sorted(glob.glob(kit_path("libs.ref", "sg13g2_sram", "lef", "*.lef"))))
        cdl = arguments.cdl or kit_path("libs.ref", "sg13g2_stdcell", "cdl", "sg13g2_stdcell.cdl")
        with open(cdl) as source:
            cdl_text = source.read()
        with open(kit_path("libs.tech", "ngspice", "models", "sg13g2_moslv_parm.lib")) as source:
            parameter_text = source.read()
        capacitance = measure_cells(cdl_text, parameter_text, arguments.corners, work,
                                    arguments.vdd, settings["temperature"], settings["frequency"])
        masters, sites = read_lefs(lefs)
        with open(arguments.def_path) as source:
            design = read_def(source)
    except (ReportError, OSError) as error:
        print("FAIL decap_report: %s" % error)
        return 1

    figures, errors = measure_layout(design, masters, sites)
    misses = judge(figures, errors, capacitance, arguments.min_share)
    text = summary(arguments.def_path, figures, misses, capacitance, arguments.corners, settings)
    sys.stdout.write(text)
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as target:
            target.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
