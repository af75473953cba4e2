#!/usr/bin/env python3
"""Compare the wiring of two DEF files of the block: only the listed patch nets may change."""

import argparse
import os
import re
import sys
import tempfile
import time

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
REQUIRED = ("COMPONENTS", "PINS", "NETS")
SHOWN_ITEMS = 20
SHOWN_LINES = 4


class DefError(Exception):
    pass


# reading

def section_statements(text, section, label):
    start = re.search(r"^[ \t]*%s[ \t]+(\d+)[ \t]*;" % section, text, re.M)
    if not start:
        if section in REQUIRED:
            raise DefError("%s: no %s section" % (label, section))
        return []
    end = re.compile(r"^[ \t]*END[ \t]+%s\b" % section, re.M).search(text, start.end())
    if not end:
        raise DefError("%s: %s has no END %s" % (label, section, section))

    # names never hold a semicolon, so one ends each statement and a quoted one shows up as a stray piece
    pieces = text[start.end():end.start()].split(";")
    if pieces[-1].strip():
        raise DefError("%s: %s ends without ';' after '%s'" % (label, section, pieces[-1].split()[-1]))
    statements = []
    for piece in pieces[:-1]:
        tokens = piece.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError("%s: cannot parse %s statement '%s'" % (label, section, " ".join(tokens)[:120]))
        statements.append(tokens)
    if len(statements) != int(start.group(1)):
        raise DefError("%s: %s declares %s statements, %d found"
                       % (label, section, start.group(1), len(statements)))
    return statements


def parse_net(tokens, label):
    """(sorted connections, wiring statements, other attributes) of one NETS statement."""
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        prefix = ""
        if tokens[index] == "MUSTJOIN":
            prefix = "MUSTJOIN "
            index += 1
        if index >= len(tokens) or tokens[index] != "(":
            raise DefError("%s: net %s: cannot parse connection at '%s'"
                           % (label, tokens[1], " ".join(tokens[index:index + 4])))
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise DefError("%s: net %s: connection without ')'" % (label, tokens[1]))
        inside = tokens[index + 1:close]
        if len(inside) != 2 and inside[2:] != ["+", "SYNTHESIZED"]:
            raise DefError("%s: net %s: cannot parse connection '%s'" % (label, tokens[1], " ".join(inside)))
        connections.append(prefix + " ".join(tokens[index:close + 1]))
        index = close + 1

    wiring, attributes = [], []
    group = None
    for token in tokens[index:]:
        if token == "+":
            if group == []:
                raise DefError("%s: net %s: empty '+' group" % (label, tokens[1]))
            group = []
            continue
        if group is None:
            raise DefError("%s: net %s: cannot parse '%s'" % (label, tokens[1], token))
        if not group:
            (wiring if token in WIRING else attributes).append(group)
        group.append(token)
    if group == []:
        raise DefError("%s: net %s: empty '+' group" % (label, tokens[1]))
    for words in wiring:
        if words[0] != "NOSHIELD" and len(words) < 2:
            raise DefError("%s: net %s: %s without a layer" % (label, tokens[1], words[0]))
    return ("\n".join(sorted(connections)),
            "\n".join(" ".join(words) for words in wiring),
            "\n".join(" ".join(words) for words in attributes))


def keyed(statements, section, label):
    entries = {}
    for tokens in statements:
        if tokens[1] in entries:
            raise DefError("%s: %s %s given twice" % (label, section, tokens[1]))
        entries[tokens[1]] = " ".join(tokens[2:])
    return entries


def read_def(text, label):
    if not re.search(r"^[ \t]*END[ \t]+DESIGN\b", text, re.M):
        raise DefError("%s: no END DESIGN, the file is cut short" % label)
    header = {}
    for key, pattern in (("design", r"^[ \t]*DESIGN[ \t]+(\S+)[ \t]*;"),
                         ("units", r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;"),
                         ("die", r"^[ \t]*DIEAREA[ \t]+([^;]*);")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise DefError("%s: no %s line" % (label, key.upper() if key != "die" else "DIEAREA"))
        header[key] = " ".join(match.group(1).split())

    layout = {"header": header}
    for section in SECTIONS:
        statements = section_statements(text, section, label)
        if section == "NETS":
            nets = {}
            for tokens in statements:
                if tokens[1] in nets:
                    raise DefError("%s: net %s given twice" % (label, tokens[1]))
                nets[tokens[1]] = parse_net(tokens, label)
            layout["nets"] = nets
        else:
            layout[section.lower()] = keyed(statements, section, label)
    for name, entry in layout["components"].items():
        if not entry or entry.startswith(("+", "(")):
            raise DefError("%s: component %s has no master" % (label, name))
    return layout


def load(path):
    try:
        with open(path) as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError("cannot read %s: %s" % (path, error))
    return read_def(text, path)


def read_patch_nets(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError("cannot read %s: %s" % (path, error))
    names = []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if len(words) > 1:
            raise DefError("%s:%d: one net a line, found '%s'" % (path, number, line.strip()))
        if words:
            if words[0] in names:
                raise DefError("%s:%d: net %s listed twice" % (path, number, words[0]))
            names.append(words[0])
    return names


# comparing

def unescaped(name):
    return name.replace("\\", "")


def resolve(names, base, changed):
    """DEF names of the listed nets; a name written without the DEF's escapes is taken if it is unique."""
    known = set(base["nets"]) | set(changed["nets"])
    plain = {}
    for name in known:
        plain.setdefault(unescaped(name), []).append(name)
    resolved, missing = [], []
    for name in names:
        if name in known:
            resolved.append(name)
        elif len(plain.get(unescaped(name), [])) == 1:
            resolved.append(plain[unescaped(name)][0])
        else:
            missing.append(name)
    return resolved, missing


def line_difference(old, new):
    """A few '-' and '+' lines around the first difference of two multi-line texts."""
    old_lines, new_lines = old.split("\n") if old else [], new.split("\n") if new else []
    head = 0
    while head < min(len(old_lines), len(new_lines)) and old_lines[head] == new_lines[head]:
        head += 1
    tail = 0
    while tail < min(len(old_lines), len(new_lines)) - head and old_lines[-1 - tail] == new_lines[-1 - tail]:
        tail += 1
    lines = ["- " + line for line in old_lines[head:len(old_lines) - tail]]
    lines += ["+ " + line for line in new_lines[head:len(new_lines) - tail]]
    shown = lines[:SHOWN_LINES]
    if len(lines) > SHOWN_LINES:
        shown.append("  (%d more lines)" % (len(lines) - SHOWN_LINES))
    return shown


def split_segments(text):
    return re.sub(r" NEW ", "\nNEW ", text)


def compare_entries(kind, base, changed, findings, segments=False):
    for name in sorted(set(base) | set(changed)):
        if name not in changed:
            findings.append((kind, name, "removed", []))
        elif name not in base:
            findings.append((kind, name, "added", []))
        elif base[name] != changed[name]:
            old, new = base[name], changed[name]
            if segments:
                old, new = split_segments(old), split_segments(new)
            findings.append((kind, name, "differs", line_difference(old, new)))


def compare(base, changed, patch_names):
    findings = []
    for key in ("design", "units", "die"):
        if base["header"][key] != changed["header"][key]:
            findings.append(("header", key, "differs", ["- " + base["header"][key], "+ " + changed["header"][key]]))

    compare_entries("component", base["components"], changed["components"], findings)
    compare_entries("pin", base["pins"], changed["pins"], findings)
    compare_entries("special net", base["specialnets"], changed["specialnets"], findings, segments=True)
    for name in sorted(base["vias"]):
        if name not in changed["vias"]:
            findings.append(("via definition", name, "removed", []))
        elif base["vias"][name] != changed["vias"][name]:
            findings.append(("via definition", name, "differs",
                             line_difference(base["vias"][name], changed["vias"][name])))

    patch, missing = resolve(patch_names, base, changed)
    for name in missing:
        findings.append(("patch list", name, "in neither DEF", []))
    patch = set(patch)

    summary = {"compared": 0, "listed": len(patch_names), "patch": [],
               "new_vias": len(set(changed["vias"]) - set(base["vias"]))}
    parts = ("connections", "wiring", "attributes")
    for name in sorted(set(base["nets"]) | set(changed["nets"])):
        old, new = base["nets"].get(name), changed["nets"].get(name)
        if name in patch:
            if old is None or new is None:
                state = "added" if old is None else "removed"
            else:
                state = ", ".join(part for part, before, after in zip(parts, old, new) if before != after)
            summary["patch"].append((name, state or "unchanged"))
            continue
        if old is None:
            findings.append(("net", name, "added", []))
            continue
        if new is None:
            findings.append(("net", name, "removed", []))
            continue
        summary["compared"] += 1
        for part, before, after in zip(parts, old, new):
            if before != after:
                if part == "wiring":
                    before, after = split_segments(before), split_segments(after)
                what = "wiring differs" if part == "wiring" else part + " differ"
                findings.append(("net", name, what, line_difference(before, after)))
    return findings, summary


# output

def rewired(summary):
    return [name for name, state in summary["patch"] if state in ("added", "removed") or "wiring" in state]


def format_findings(findings):
    lines = []
    kinds = []
    for kind, *_ in findings:
        if kind not in kinds:
            kinds.append(kind)
    for kind in kinds:
        items = [item for item in findings if item[0] == kind]
        for _, name, what, detail in items[:SHOWN_ITEMS]:
            lines.append("%s %s: %s" % (kind, name, what))
            lines += ["    " + line for line in detail]
        if len(items) > SHOWN_ITEMS:
            lines.append("%s: %d more" % (kind, len(items) - SHOWN_ITEMS))
    return lines


def format_report(base_path, changed_path, patch_path, findings, summary, error=None):
    lines = ["net wiring of %s against %s" % (changed_path, base_path),
             "patch nets from %s" % patch_path,
             ""]
    if error:
        lines += ["error: %s" % error, "", "verdict: FAIL"]
        return "\n".join(lines) + "\n"
    counts = {}
    for kind, *_ in findings:
        counts[kind] = counts.get(kind, 0) + 1
    lines += ["%-40s %d" % ("nets compared outside the patch", summary["compared"]),
              "%-40s %d" % ("patch nets listed", summary["listed"]),
              "%-40s %d" % ("patch nets with changed wiring", len(rewired(summary))),
              "%-40s %d" % ("via definitions added", summary["new_vias"])]
    for kind in ("header", "component", "pin", "special net", "via definition", "net", "patch list"):
        lines.append("%-40s %d" % ("differences: %s" % kind, counts.get(kind, 0)))
    lines += ["", "patch nets and what changed:"]
    lines += ["    %-40s %s" % (name, state) for name, state in summary["patch"]]
    if findings:
        lines += ["", "differences:"] + ["    " + line for line in format_findings(findings)]
    lines += ["", "verdict: %s" % ("FAIL" if findings else "PASS")]
    return "\n".join(lines) + "\n"


def run(base_path, changed_path, patch_path, out):
    start = time.time()
    findings, summary, error = [], None, None
    try:
        patch_names = read_patch_nets(patch_path)
        base = load(base_path)
        changed = load(changed_path)
        findings, summary = compare(base, changed, patch_names)
    except DefError as exception:
        error = str(exception)
    report = format_report(base_path, changed_path, patch_path, findings, summary, error)
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as target:
        target.write(report)
    if error:
        print("net_wiring: error: %s" % error, file=sys.stderr)
        print("net_wiring: FAIL")
        return 1
    for line in format_findings(findings):
        print("net_wiring: %s" % line)
    print("net_wiring: %d nets compared, %d patch nets (%d rewired), %d differences, %.0f s, wrote %s"
          % (summary["compared"], summary["listed"], len(rewired(summary)), len(findings), time.time() - start, out))
    print("net_wiring: %s" % ("FAIL" if findings else "PASS"))
    return 1 if findings else 0


# self-test

SAMPLE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 1 ;
    - via4_5_2810_2000_4_6_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5
      + CUTSPACING 290 290  + ENCLOSURE 110 185 50 185  + ROWCOL 4 6  ;
END VIAS
COMPONENTS 4 ;
    - u_decode sg13g2_nand2_1 + PLACED ( 10080 15120 ) FS ;
    - u_flop sg13g2_dfrbp_1 + PLACED ( 12000 15120 ) FS ;
    - spare_c00_nor2_1 sg13g2_nor2_1 + FIXED ( 20160 18900 ) N ;
    - spare_c00_tie1 sg13g2_tielo + FIXED ( 22080 18900 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 360 10080 ) E ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 30240 360 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 15120 ) ( 30000 15120 )
      NEW Metal5 0 + SHAPE STRIPE ( 25080 11340 ) via4_5_2810_2000_4_6_480_480 ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK
      + ROUTED Metal3 ( 360 10080 ) ( 12480 * )
      NEW Metal2 ( 12480 10080 ) ( * 15540 )
      NEW Metal2 ( 12480 10080 ) Via2_YX
      NEW Metal1 ( 12480 15540 ) Via1_YY ;
    - ready ( PIN ready ) ( u_flop Q ) + USE SIGNAL
      + ROUTED Metal2 ( 30240 360 ) ( * 15960 )
      NEW Metal3 ( 14400 15960 ) ( 30240 * )
      NEW Metal2 ( 14400 15960 ) Via2_YX
      NEW Metal2 ( 30240 15960 ) Via2_YX
      NEW Metal2 ( 30240 15960 ) RECT ( -100 -570 100 0 ) ;
    - select ( u_decode Y ) ( u_flop D ) + USE SIGNAL
      + ROUTED Metal1 ( 10560 15540 ) ( 11040 * ) MASK 1
      NEW Metal2 ( 11040 15540 ) ( * 16380 )
      NEW Metal1 ( 11040 15540 ) Via1_YY
      NEW Metal2 ( 11040 16380 ) VIRTUAL ( 11520 16380 ) ;
    - spare_tie_net ( spare_c00_tie1 L_LO ) ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B ) + USE SIGNAL
      + ROUTED Metal1 ( 22560 19320 ) ( 20640 * ) ;
END NETS
END DESIGN
"""


def remove_net(text, name):
    start = text.index("    - %s (" % name)
    end = text.index(";\n", start) + 2
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    return (text[:start] + text[end:]).replace("NETS %d ;" % count, "NETS %d ;" % (count - 1))


def add_net(text, statement):
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    return text.replace("END NETS", "    %s ;\nEND NETS" % statement).replace("NETS %d ;" % count,
                                                                            "NETS %d ;" % (count + 1))


def self_test():
    patch = ["spare_tie_net"]
    rewired = add_net(SAMPLE.replace(
        "( spare_c00_tie1 L_LO ) ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B ) + USE SIGNAL\n"
        "      + ROUTED Metal1 ( 22560 19320 ) ( 20640 * ) ;",
        "( spare_c00_tie1 L_LO ) ( spare_c00_nor2_1 B ) + USE SIGNAL\n"
        "      + ROUTED Metal1 ( 22560 19320 ) ( 21120 * ) ;"),
        "- hsize_ok ( u_decode Y ) ( spare_c00_nor2_1 A ) + USE SIGNAL\n"
        "      + ROUTED Metal2 ( 10560 15540 ) ( * 19320 )\n"
        "      NEW Metal1 ( 10560 19320 ) ( 20640 * )")
    cases = [
        ("identical files", SAMPLE, patch, True),
        ("changed and added patch nets", rewired, patch + ["hsize_ok"], True),
        ("removed patch net", remove_net(SAMPLE, "spare_tie_net"), patch, True),
        ("moved point outside the patch", SAMPLE.replace("( 11040 * ) MASK 1", "( 11050 * ) MASK 1"), patch, False),
        ("changed via", SAMPLE.replace("( 30240 15960 ) Via2_YX", "( 30240 15960 ) Via2_XY"), patch, False),
        ("changed mask", SAMPLE.replace("MASK 1", "MASK 2"), patch, False),
        ("removed RECT", SAMPLE.replace("\n      NEW Metal2 ( 30240 15960 ) RECT ( -100 -570 100 0 )", ""), patch,
         False),
        ("moved virtual point", SAMPLE.replace("VIRTUAL ( 11520 16380 )", "VIRTUAL ( 11520 16800 )"), patch, False),
        ("wiring in another order", SAMPLE.replace(
            "NEW Metal2 ( 14400 15960 ) Via2_YX\n      NEW Metal2 ( 30240 15960 ) Via2_YX",
            "NEW Metal2 ( 30240 15960 ) Via2_YX\n      NEW Metal2 ( 14400 15960 ) Via2_YX"), patch, False),
        ("changed connection", SAMPLE.replace("( u_decode Y ) ( u_flop D )", "( u_decode Y ) ( u_flop RESET_B )"),
         patch, False),
        ("changed net attribute", SAMPLE.replace("+ USE CLOCK", "+ USE SIGNAL"), patch, False),
        ("connections in another order", SAMPLE.replace("( PIN clk ) ( u_flop CLK )", "( u_flop CLK ) ( PIN clk )"),
         patch, True),
        ("net appears outside the patch", add_net(SAMPLE, "- stray ( u_decode A ) + USE SIGNAL"), patch, False),
        ("net disappears outside the patch", remove_net(SAMPLE, "select"), patch, False),
        ("moved component", SAMPLE.replace("( 12000 15120 ) FS", "( 12480 15120 ) FS"), patch, False),
        ("turned component", SAMPLE.replace("( 12000 15120 ) FS", "( 12000 15120 ) N"), patch, False),
        ("changed master", SAMPLE.replace("u_flop sg13g2_dfrbp_1", "u_flop sg13g2_dfrbp_2"), patch, False),
        ("changed pin", SAMPLE.replace("( 30240 360 ) N", "( 30720 360 ) N"), patch, False),
        ("changed special net", SAMPLE.replace("( 30000 15120 )", "( 30480 15120 )"), patch, False),
        ("changed via definition", SAMPLE.replace("ROWCOL 4 6", "ROWCOL 4 5"), patch, False),
        ("changed die", SAMPLE.replace("( 40000 20000 )", "( 40480 20000 )"), patch, False),
        ("patch net in neither DEF", SAMPLE, patch + ["hsize_ok"], False),
    ]
    unparsed = [
        ("truncated DEF", SAMPLE[:SAMPLE.index("NEW Metal3 ( 14400")]),
        ("cut inside NETS", SAMPLE.replace("    - select", "END DESIGN\n    - select")),
        ("statement count short", SAMPLE.replace("COMPONENTS 4 ;", "COMPONENTS 5 ;")),
        ("connection without ')'", SAMPLE.replace("( u_decode Y ) ( u_flop D )", "( u_decode Y ( u_flop D )")),
        ("empty '+' group", SAMPLE.replace("+ USE CLOCK", "+ + USE CLOCK")),
        ("statement without '-'", SAMPLE.replace("    - u_flop", "    u_flop")),
        ("no NETS", SAMPLE.replace("NETS 4 ;", "NETWORK 4 ;")),
        ("no UNITS", SAMPLE.replace("UNITS DISTANCE", "UNIT DISTANCE")),
        ("net twice", SAMPLE.replace("- ready ( PIN", "- clk ( PIN")),
    ]
    failures = []

    base = read_def(SAMPLE, "base")
    for label, text, names, passes in cases:
        findings, summary = compare(base, read_def(text, "changed"), names)
        ok = (not findings) == passes
        if label == "changed and added patch nets":
            ok = ok and dict(summary["patch"]) == {"hsize_ok": "added", "spare_tie_net": "connections, wiring"}
        print("self-test: %-36s %s %s" % (label, "pass" if ok else "FAIL",
                                          "; ".join("%s %s: %s" % item[:3] for item in findings)[:100]))
        if not ok:
            failures.append(label)

    for label, text in unparsed:
        try:
            read_def(text, "changed")
        except DefError as error:
            print("self-test: %-36s pass, caught: %s" % (label, error))
            continue
        print("self-test: %-36s FAIL, not caught" % label)
        failures.append(label)

    # whole runs with files and a report
    with tempfile.TemporaryDirectory() as folder:
        paths = {}
        for name, text in (("base.def", SAMPLE), ("rewired.def", rewired), ("cut.def", SAMPLE[:1200]),
                           ("patch.txt", "# nets of the patch\nspare_tie_net\nhsize_ok  # new\n")):
            paths[name] = os.path.join(folder, name)
            with open(paths[name], "w") as target:
                target.write(text)
        report = os.path.join(folder, "report.txt")
        runs = [("run: changed patch nets", "rewired.def", "patch.txt", 0, "verdict: PASS"),
                ("run: truncated DEF", "cut.def", "patch.txt", 1, "verdict: FAIL"),
                ("run: no patch list", "base.def", "missing.txt", 1, "verdict: FAIL")]
        for label, changed, names, status, verdict in runs:
            if os.path.exists(report):
                os.remove(report)
            result = run(paths["base.def"], paths[changed], os.path.join(folder, names), report)
            with open(report) as source:
                ok = result == status and verdict in source.read()
            print("self-test: %-36s %s" % (label, "pass" if ok else "FAIL"))
            if not ok:
                failures.append(label)

    print("self-test: %s" % ("FAIL %s" % ", ".join(failures) if failures else "pass"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="good and faulty DEF texts built in memory")
    commands = parser.add_subparsers(dest="command")
    comparer = commands.add_parser("compare", help="compare a changed DEF with its base")
    comparer.add_argument("--base", required=True)
    comparer.add_argument("--changed", required=True)
    comparer.add_argument("--patch-nets", required=True, help="the patch's nets, one a line, # comments")
    comparer.add_argument("--out", required=True, help="report file")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    if not arguments.command:
        parser.error("give compare or --self-test")
    return run(arguments.base, arguments.changed, arguments.patch_nets, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
