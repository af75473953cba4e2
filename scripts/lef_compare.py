#!/usr/bin/env python3

import argparse
import collections
import copy
import decimal
import random
import re
import sys

ANTENNA = re.compile(r"^ANTENNA[A-Z]+$")
DIRECTIONS = {("INPUT",), ("OUTPUT",), ("OUTPUT", "TRISTATE"), ("INOUT",), ("FEEDTHRU",)}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
SHAPES = {"ABUTMENT", "RING", "FEEDTHRU"}
SYMMETRIES = {"X", "Y", "R90"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
MACRO_STATEMENTS = ("FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY")
HEADER_STATEMENTS = ("BUSBITCHARS", "DIVIDERCHAR", "DATABASE MICRONS")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")


class LefError(Exception):
    pass


class Reader:
    def __init__(self, text, name):
        self.name = name
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            for match in re.finditer(r'"[^"]*"|\S+', line):
                word = match.group(0)
                if word.startswith("#"):
                    break
                if len(word) > 1 and word.endswith(";") and not word.startswith('"'):
                    self.words.append((word[:-1], number))
                    word = ";"
                self.words.append((word, number))
        self.position = 0
        self.start = 0
        self.context = []

    def error(self, message):
        if self.position < len(self.words):
            line = self.words[self.position][1]
        elif self.words:
            line = self.words[-1][1]
        else:
            line = 0
        return LefError("%s:%d: %s" % (self.name, line, message))

    def bad(self, message):
        return LefError("%s:%d: %s" % (self.name, self.start, message))

    def peek(self):
        if self.position < len(self.words):
            return self.words[self.position][0]
        return None

    def take(self):
        if self.position >= len(self.words):
            where = " inside " + " of ".join(reversed(self.context)) if self.context else ""
            raise self.error("end of file%s, the file is truncated" % where)
        word = self.words[self.position][0]
        self.position += 1
        return word

    def back(self):
        self.position -= 1

    def statement(self):
        self.start = self.words[self.position - 1][1]
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            value = decimal.Decimal(word)
        except decimal.InvalidOperation:
            value = None
        if value is None or not value.is_finite():
            raise self.bad("%r is not a number" % word)
        return value

    def unknown(self, word, where):
        self.back()
        raise self.error("statement %s is not understood %s" % (word, where))

    # file level
    def library(self):
        header = {}
        macro = None
        while True:
            if self.peek() is None:
                raise self.error("end of file before END LIBRARY, the file is truncated")
            word = self.take()
            if word == "VERSION":
                header[word] = self.single(word)
            elif word in ("BUSBITCHARS", "DIVIDERCHAR"):
                header[word] = self.single(word)
            elif word == "UNITS":
                self.units(header)
            elif word == "MACRO":
                if macro is not None:
                    raise self.error("a second MACRO, the check reads one macro per file")
                macro = self.macro()
            elif word == "END":
                if self.take() != "LIBRARY":
                    self.back()
                    raise self.error("END %s outside any MACRO" % self.peek())
                if self.peek() is not None:
                    raise self.error("%s after END LIBRARY" % self.peek())
                break
            else:
                self.unknown(word, "outside MACRO")
        if macro is None:
            raise self.error("no MACRO in the file")
        return {"header": header, "macro": macro}

    def single(self, keyword):
        words = self.statement()
        if len(words) != 1:
            raise self.bad("%s takes one value, found %s" % (keyword, " ".join(words) or "none"))
        return words[0]

    def units(self, header):
        self.context.append("UNITS")
        while True:
            word = self.take()
            if word == "END":
                if self.take() != "UNITS":
                    raise self.error("UNITS closed by another END")
                break
            if word != "DATABASE":
                self.unknown(word, "in UNITS")
            words = self.statement()
            if len(words) != 2 or words[0] != "MICRONS":
                raise self.bad("DATABASE %s is not understood" % " ".join(words))
            header["DATABASE MICRONS"] = self.number(words[1])
        self.context.pop()

    # macro
    def macro(self):
        name = self.take()
        self.context.append("MACRO " + name)
        macro = {"name": name, "statements": {}, "pins": collections.OrderedDict(),
                 "obstructions": collections.Counter(), "antenna": 0}
        while True:
            word = self.take()
            if word == "END":
                end = self.take()
                if end != name:
                    raise self.error("END %s inside MACRO %s" % (end, name))
                break
            if word == "PIN":
                self.pin(macro)
            elif word == "OBS":
                self.shapes(macro["obstructions"], "OBS")
            elif word in MACRO_STATEMENTS:
                if word in macro["statements"]:
                    raise self.error("a second %s in MACRO %s" % (word, name))
                macro["statements"][word] = self.macro_statement(word, self.statement())
            else:
                self.unknown(word, "in MACRO %s" % name)
        self.context.pop()
        return macro

    def macro_statement(self, keyword, words):
        text = " ".join(words)
        if keyword == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise self.bad("SIZE %s is not understood" % text)
            return (self.number(words[0]), self.number(words[2]))
        if keyword == "ORIGIN":
            if len(words) != 2:
                raise self.bad("ORIGIN %s is not understood" % text)
            return (self.number(words[0]), self.number(words[1]))
        if keyword == "CLASS":
            if len(words) not in (1, 2):
                raise self.bad("CLASS %s is not understood" % text)
            return tuple(words)
        if keyword == "SYMMETRY":
            if not words or any(word not in SYMMETRIES for word in words):
                raise self.bad("SYMMETRY %s is not understood" % text)
            return tuple(sorted(set(words)))

        # a FOREIGN without a point sits at 0 0, north
        if len(words) not in (1, 3, 4) or len(words) == 4 and words[3] not in ORIENTATIONS:
            raise self.bad("FOREIGN %s is not understood" % text)
        point = (self.number(words[1]), self.number(words[2])) if len(words) > 1 else (0, 0)
        return (words[0],) + point + (words[3] if len(words) == 4 else "N",)

    # pins
    def pin(self, macro):
        name = self.take()
        self.context.append("PIN " + name)
        pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": 0, "shapes": collections.Counter()}
        while True:
            word = self.take()
            if word == "END":
                end = self.take()
                if end != name:
                    raise self.error("END %s inside PIN %s" % (end, name))
                break
            if word == "PORT":
                pin["ports"] += 1
                self.shapes(pin["shapes"], "PORT")
            elif word in PIN_STATEMENTS:
                if pin[word] is not None:
                    raise self.error("a second %s in PIN %s" % (word, name))
                pin[word] = self.pin_statement(word, self.statement())
            elif ANTENNA.match(word):
                self.antenna(word, self.statement())
                macro["antenna"] += 1
            else:
                self.unknown(word, "in PIN %s" % name)
        macro["pins"].setdefault(name, []).append(pin)
        self.context.pop()

    def pin_statement(self, keyword, words):
        text = " ".join(words)
        if keyword == "DIRECTION" and tuple(words) in DIRECTIONS:
            return tuple(words)
        if keyword == "USE" and len(words) == 1 and words[0] in USES:
            return words[0]
        if keyword == "SHAPE" and len(words) == 1 and words[0] in SHAPES:
            return words[0]
        raise self.bad("%s %s is not understood" % (keyword, text))

    def antenna(self, keyword, words):
        # values are read for their form only, they never enter the comparison
        if keyword == "ANTENNAMODEL":
            good = len(words) == 1
        else:
            good = len(words) in (1, 3) and (len(words) == 1 or words[1] == "LAYER")
            if good:
                self.number(words[0])
        if not good:
            raise self.bad("%s %s is not understood" % (keyword, " ".join(words)))

    # port and obstruction geometry
    def shapes(self, counter, section):
        self.context.append(section)
        layer = None
        while True:
            word = self.take()
            if word == "END":
                break
            if word == "LAYER":
                words = self.statement()
                if len(words) != 1:
                    raise self.bad("LAYER %s is not understood in %s" % (" ".join(words), section))
                layer = words[0]
            elif word == "RECT":
                words = self.statement()
                if layer is None:
                    raise self.bad("RECT before any LAYER in %s" % section)
                if len(words) != 4:
                    raise self.bad("RECT %s is not understood in %s" % (" ".join(words), section))
                left, bottom, right, top = (self.number(word) for word in words)
                counter[(layer, (min(left, right), min(bottom, top), max(left, right), max(bottom, top)))] += 1
            else:
                self.unknown(word, "in %s" % section)
        self.context.pop()


def read(text, name):
    return Reader(text, name).library()


def show(value):
    if value is None:
        return "absent"
    if isinstance(value, decimal.Decimal):
        return format(value.normalize(), "f")
    if isinstance(value, tuple):
        return " ".join(show(item) for item in value)
    return str(value)


def show_shape(shape):
    layer, box = shape
    return "%s RECT %s" % (layer, show(box))


def compare(reference, level):
    differences = []

    for key in HEADER_STATEMENTS:
        first, second = reference["header"].get(key), level["header"].get(key)
        if first != second:
            differences.append("%s: %s in reference, %s in level" % (key, show(first), show(second)))

    ours, theirs = reference["macro"], level["macro"]
    if ours["name"] != theirs["name"]:
        differences.append("MACRO: %s in reference, %s in level" % (ours["name"], theirs["name"]))
    for key in MACRO_STATEMENTS:
        first, second = ours["statements"].get(key), theirs["statements"].get(key)
        if first != second:
            differences.append("%s: %s in reference, %s in level" % (key, show(first), show(second)))

    # pins by name
    for side, macro in (("reference", ours), ("level", theirs)):
        for name, copies in macro["pins"].items():
            if len(copies) > 1:
                differences.append("pin %s: %d copies in %s" % (name, len(copies), side))
    for name in ours["pins"]:
        if name not in theirs["pins"]:
            differences.append("pin %s: only in reference" % name)
    for name in theirs["pins"]:
        if name not in ours["pins"]:
            differences.append("pin %s: only in level" % name)
    common = [name for name in ours["pins"] if name in theirs["pins"]]
    for name in common:
        first, second = ours["pins"][name][0], theirs["pins"][name][0]
        for key in PIN_STATEMENTS + ("ports",):
            if first[key] != second[key]:
                differences.append("pin %s: %s %s in reference, %s in level" % (name, key, show(first[key]),
                                                                                 show(second[key])))
        for shape in sorted((first["shapes"] - second["shapes"]).elements()):
            differences.append("pin %s: %s only in reference" % (name, show_shape(shape)))
        for shape in sorted((second["shapes"] - first["shapes"]).elements()):
            differences.append("pin %s: %s only in level" % (name, show_shape(shape)))

    for shape in sorted((ours["obstructions"] - theirs["obstructions"]).elements()):
        differences.append("OBS: %s only in reference" % show_shape(shape))
    for shape in sorted((theirs["obstructions"] - ours["obstructions"]).elements()):
        differences.append("OBS: %s only in level" % show_shape(shape))

    def rectangles(macro, names):
        return sum(sum(macro["pins"][name][0]["shapes"].values()) for name in names)

    present = [key for key in MACRO_STATEMENTS if key in ours["statements"] or key in theirs["statements"]]
    absent = [key for key in MACRO_STATEMENTS if key not in present]
    summary = [
        "macro %s, compared %s%s" % (ours["name"], ", ".join(("MACRO name",) + HEADER_STATEMENTS + tuple(present)),
                                     " (%s in neither file)" % ", ".join(absent) if absent else ""),
        "%d pins compared by name (DIRECTION, USE, SHAPE, PORT count, LAYER and RECT), %d in reference, %d in level"
        % (len(common), len(ours["pins"]), len(theirs["pins"])),
        "pin rectangles compared: %d in reference, %d in level"
        % (rectangles(ours, common), rectangles(theirs, common)),
        "obstruction rectangles compared: %d in reference, %d in level"
        % (sum(ours["obstructions"].values()), sum(theirs["obstructions"].values())),
        "antenna statements left out: %d in reference, %d in level" % (ours["antenna"], theirs["antenna"]),
    ]
    return summary, differences


def run(reference_text, level_text, reference_name="reference", level_name="level"):
    try:
        reference = read(reference_text, reference_name)
        level = read(level_text, level_name)
    except LefError as error:
        return None, [], str(error)
    summary, differences = compare(reference, level)
    return summary, differences, None


# synthetic cases
def synthetic_design():
    return {
        "name": "block",
        "foreign": "block 0 0",
        "class": "BLOCK",
        "size": ("120", "40"),
        "pins": [
            {"name": "data_in[0]", "direction": "INPUT", "use": "SIGNAL",
             "antenna": [("ANTENNAGATEAREA", "0.1807", "Metal3"), ("ANTENNAMODEL", "OXIDE1", None)],
             "shapes": [("Metal3", ("0", "10.1", "0.72", "10.3"))]},
            {"name": "data_in[1]", "direction": "INPUT", "use": "SIGNAL",
             "antenna": [("ANTENNAGATEAREA", "0.1807", "Metal3"), ("ANTENNAMODEL", "OXIDE1", None)],
             "shapes": [("Metal3", ("0", "12.2", "0.72", "12.4"))]},
            {"name": "data_out", "direction": "OUTPUT", "use": "SIGNAL",
             "antenna": [("ANTENNAPARTIALMETALAREA", "0.8309", "Metal2"), ("ANTENNAPARTIALCUTAREA", "0.0361", "Via1"),
                         ("ANTENNADIFFAREA", "0.2992", "Metal2")],
             "shapes": [("Metal2", ("60.1", "0", "60.3", "0.72")), ("Metal3", ("60.1", "0", "60.3", "0.4"))]},
            {"name": "VDD", "direction": "INOUT", "use": "POWER", "antenna": [],
             "shapes": [("TopMetal1", ("10", "2", "16", "38")), ("TopMetal1", ("70", "2", "76", "38")),
                        ("TopMetal1", ("100", "2.5", "106", "38"))]},
            {"name": "VSS", "direction": "INOUT", "use": "GROUND", "antenna": [],
             "shapes": [("TopMetal1", ("40", "2", "46", "38")), ("TopMetal1", ("85", "2", "91", "37.5"))]},
        ],
        "obstructions": [("Metal1", ("0", "0", "120", "40")), ("Metal2", ("0", "0", "120", "40")),
                         ("Metal4", ("0.5", "0.5", "119.5", "39.5")), ("TopMetal1", ("0", "0", "120", "40"))],
    }


def render(design, shuffle=None):
    order = random.Random(shuffle)

    def arrange(items):
        items = list(items)
        if shuffle is not None:
            order.shuffle(items)
        return items

    def number(text):
        # the shuffled copy pads every value, so only a numeric comparison finds it equal
        return text if shuffle is None or "." not in text else text + "00"

    def box(values):
        if shuffle is not None and order.random() < 0.5:
            values = values[2:] + values[:2]
        return " ".join(number(value) for value in values)

    def geometry(shapes, indent):
        lines = []
        for shape in arrange(shapes):
            lines += ["%sLAYER %s ;" % (indent, shape[0]), "%s  RECT %s ;" % (indent, box(shape[1]))]
        return lines

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO %s" % design["name"], "  FOREIGN %s ;" % design["foreign"],
             "  CLASS %s ;" % design["class"], "  SIZE %s BY %s ;" % tuple(number(value) for value in design["size"])]
    for pin in arrange(design["pins"]):
        lines += ["  PIN %s" % pin["name"], "    DIRECTION %s ;" % pin["direction"], "    USE %s ;" % pin["use"]]
        for keyword, value, layer in pin["antenna"]:
            lines.append("    %s %s%s ;" % (keyword, value, " LAYER " + layer if layer else ""))
        lines += ["    PORT"] + geometry(pin["shapes"], "      ") + ["    END", "  END %s" % pin["name"]]
    lines += ["  OBS"] + geometry(design["obstructions"], "    ") + ["  END", "END %s" % design["name"], "END LIBRARY"]
    return "\n".join(lines) + "\n"


def find_pin(design, name):
    return next(pin for pin in design["pins"] if pin["name"] == name)


def move_first_rectangle(design, pin_name, step):
    pin = find_pin(design, pin_name)
    layer, values = pin["shapes"][0]
    moved = [values[0], str(decimal.Decimal(values[1]) + step), values[2], str(decimal.Decimal(values[3]) + step)]
    pin["shapes"][0] = (layer, tuple(moved))


def synthetic_cases():
    cases = []

    def case(label, expected, marker, change=None, shuffle=None, edit=None):
        design = synthetic_design()
        if change:
            change(design)
        text = render(design, shuffle)
        if edit:
            text = edit(text)
        cases.append((label, render(synthetic_design()), text, expected, marker))

    def antenna_values(design):
        for pin in design["pins"]:
            pin["antenna"] = [(keyword, value if layer is None else str(decimal.Decimal(value) * 3), layer)
                              for keyword, value, layer in pin["antenna"]]
        find_pin(design, "data_out")["antenna"].append(("ANTENNAPARTIALMETALAREA", "2.5", "Metal3"))

    def extra_pin(design):
        design["pins"].append({"name": "data_in[2]", "direction": "INPUT", "use": "SIGNAL", "antenna": [],
                               "shapes": [("Metal3", ("0", "14.3", "0.72", "14.5"))]})

    def edit_layer(design):
        pin = find_pin(design, "data_out")
        pin["shapes"][1] = ("Metal4", pin["shapes"][1][1])

    def edit_obstruction(design):
        design["obstructions"][2] = ("Metal4", ("0.5", "0.5", "119.5", "39.6"))

    def edit_obstruction_layer(design):
        design["obstructions"][1] = ("Metal3", ("0", "0", "120", "40"))

    case("same text", "pass", None)
    case("shuffled, padded, other antenna values", "pass", None, antenna_values, shuffle=7)
    case("pin rectangle moved by 1 dbu (0.001 um)", "differ", "data_in[1]",
         lambda design: move_first_rectangle(design, "data_in[1]", decimal.Decimal("0.001")))
    case("pin rectangle moved by 0.005 um", "differ", "data_in[1]",
         lambda design: move_first_rectangle(design, "data_in[1]", decimal.Decimal("0.005")), shuffle=3)
    case("direction changed", "differ", "data_in[0]",
         lambda design: find_pin(design, "data_in[0]").update(direction="OUTPUT"))
    case("direction gains TRISTATE", "differ", "data_out",
         lambda design: find_pin(design, "data_out").update(direction="OUTPUT TRISTATE"))
    case("use changed", "differ", "data_in[0]", lambda design: find_pin(design, "data_in[0]").update(use="CLOCK"))
    case("layer changed", "differ", "data_out", edit_layer)
    case("pin missing", "differ", "data_in[1]",
         lambda design: design["pins"].remove(find_pin(design, "data_in[1]")))
    case("pin extra", "differ", "data_in[2]", extra_pin)
    case("pin duplicated", "differ", "VSS",
         lambda design: design["pins"].append(copy.deepcopy(find_pin(design, "VSS"))))
    case("power rectangle missing", "differ", "VDD", lambda design: find_pin(design, "VDD")["shapes"].pop())
    case("size changed", "differ", "SIZE", lambda design: design.update(size=("120.005", "40")))
    case("class changed", "differ", "CLASS", lambda design: design.update(**{"class": "BLOCK BLACKBOX"}))
    case("macro renamed", "differ", "MACRO", lambda design: design.update(name="other"))
    case("obstruction rectangle changed", "differ", "OBS", edit_obstruction)
    case("obstruction layer changed", "differ", "OBS", edit_obstruction_layer)
    case("unknown statement in macro", "unreadable", "PROPERTY",
         edit=lambda text: text.replace("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  PROPERTY source 1 ;\n"))
    case("unknown statement in pin", "unreadable", "MUSTJOIN",
         edit=lambda text: text.replace("  PIN data_out\n", "  PIN data_out\n    MUSTJOIN data_in[0] ;\n"))
    case("unknown statement in port", "unreadable", "POLYGON",
         edit=lambda text: text.replace("    PORT\n", "    PORT\n      LAYER Metal2 ;\n        POLYGON 0 0 1 0 1 1 ;\n",
                                        1))
    case("missing semicolon", "unreadable", "USE",
         edit=lambda text: text.replace("    USE GROUND ;", "    USE GROUND"))
    case("truncated, no END of macro", "unreadable", "truncated",
         edit=lambda text: text[:text.index("END block")])
    case("truncated inside a pin", "unreadable", "truncated", edit=lambda text: text[:text.index("  END VDD")])
    case("truncated, no END LIBRARY", "unreadable", "truncated", edit=lambda text: text[:text.index("END LIBRARY")])
    return cases


def reference_cases(text):
    cases = [("reference against itself", text, text, "pass", None)]

    def change_antenna(line):
        words = line.split()
        if words and ANTENNA.match(words[0]) and words[0] != "ANTENNAMODEL":
            return line.replace(" %s " % words[1], " %s " % show(decimal.Decimal(words[1]) * 2 + 1), 1)
        return line
    lines = text.splitlines(True)
    cases.append(("reference, antenna values changed", text, "".join(change_antenna(line) for line in lines), "pass",
                  None))

    blocks = [match.group(0) for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S)]
    if not blocks:
        raise LefError("no PIN block in the reference, the reordered case cannot be made")
    start = text.index(blocks[0])
    end = text.index(blocks[-1]) + len(blocks[-1])
    cases.append(("reference, pins in reverse order", text, text[:start] + "".join(reversed(blocks)) + text[end:],
                  "pass", None))

    # first RECT of the first pin, moved up by 0.01 um
    moved = list(lines)
    name = None
    for index, line in enumerate(moved):
        words = line.split()
        if name is None and words[:1] == ["PIN"]:
            name = words[1]
        elif name is not None and words[:1] == ["RECT"]:
            values = [decimal.Decimal(word) for word in words[1:5]]
            values[1] += decimal.Decimal("0.01")
            values[3] += decimal.Decimal("0.01")
            moved[index] = line[:line.index("RECT")] + "RECT  %s ;\n" % show(tuple(values))
            cases.append(("reference, %s rectangle moved by 0.01 um" % name, text, "".join(moved), "differ", name))
            return cases
    raise LefError("no PIN with a RECT in the reference, the moved-pin case cannot be made")


def self_test(reference_path):
    cases = synthetic_cases()
    if reference_path:
        try:
            with open(reference_path) as source:
                cases += reference_cases(source.read())
        except (OSError, UnicodeDecodeError, LefError) as error:
            print("self-test: FAIL, cannot read %s: %s" % (reference_path, error))
            return 1

    results = []
    for label, reference_text, level_text, expected, marker in cases:
        _, differences, error = run(reference_text, level_text)
        outcome = "unreadable" if error else "differ" if differences else "pass"
        messages = [error] if error else differences
        if expected == "differ" and marker:
            # every listed difference must name the changed item, and nothing else may differ
            named = all(marker in message for message in messages)
        elif expected == "unreadable":
            named = error is not None and error.startswith("level:") and marker in error
        else:
            named = marker is None or any(marker in message for message in messages)
        good = outcome == expected and named
        results.append(good)
        detail = messages[0] if messages else "no differences"
        if len(messages) > 1:
            detail += " (+%d more)" % (len(messages) - 1)
        print("self-test: %-58s %-10s %s  %s" % (label, outcome, "ok" if good else "WRONG, expected " + expected,
                                                detail))
    print("self-test: %d of %d cases as expected, %s" % (sum(results), len(results),
                                                          "pass" if all(results) else "FAIL"))
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description="Compare a level's abstract LEF with the released abstract, "
                                                 "leaving out the per-pin antenna statements.")
    parser.add_argument("--reference", help="released abstract (views/tusk_eq.lef)")
    parser.add_argument("--lef", help="the level's abstract")
    parser.add_argument("--out", help="report with the summary and every difference")
    parser.add_argument("--listed", type=int, default=40, help="differences printed, all are counted (default 40)")
    parser.add_argument("--self-test", action="store_true",
                        help="run the synthetic cases, and with --reference the cases made from that file")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test(arguments.reference)
    if not arguments.reference or not arguments.lef:
        parser.error("give --reference and --lef, or --self-test")

    texts = []
    for path in (arguments.reference, arguments.lef):
        try:
            with open(path) as source:
                texts.append(source.read())
        except (OSError, UnicodeDecodeError) as error:
            print("lef_compare: FAIL, cannot read %s: %s" % (path, error))
            return 1
    summary, differences, error = run(texts[0], texts[1], arguments.reference, arguments.lef)

    lines = ["reference %s" % arguments.reference, "level     %s" % arguments.lef]
    if error:
        lines.append("FAIL, cannot read the abstract: %s" % error)
    else:
        lines += summary
        lines.append("FAIL, %d differences" % len(differences) if differences else "PASS, no differences")
    for line in lines:
        print("lef_compare: " + line)
    for difference in differences[:arguments.listed]:
        print("    " + difference)
    if len(differences) > arguments.listed:
        print("    ... %d more%s" % (len(differences) - arguments.listed,
                                    ", every one in " + arguments.out if arguments.out else ""))
    if arguments.out:
        try:
            with open(arguments.out, "w") as report:
                report.write("".join(line + "\n" for line in lines + ["    " + item for item in differences]))
        except OSError as problem:
            print("lef_compare: FAIL, cannot write %s: %s" % (arguments.out, problem))
            return 1
    return 1 if error or differences else 0


if __name__ == "__main__":
    sys.exit(main())
