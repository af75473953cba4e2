#!/usr/bin/env python3
"""Read tusk_eq's hand-off views back as the top would, and hold them to the block's own timing."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "tusk_eq"
CORNERS = ("slow", "fast")

# the wrapper drives each clock pin from sg13g2_buf_2 into a lumped load, where the block has the extracted
# clock net behind the same driver, which moves a port's slack by up to 60 ps at the slow corner
PORT_TOLERANCE_NS = 0.075

# inputs that read nothing and outputs tied off carry no arc, as the sign-off configuration lists them
NO_ARC = re.compile(r"^(ahb_hburst\[\d\]|ahb_hprot\[\d\]|ahb_hmastlock|ahb_htrans\[0\]"
                    r"|ahb_hwdata\[(3|4|5|6|7|1[0-9]|2[0-9]|3[01])\]|tap_addr\[[4-7]\]|ahb_hrdata\[(24|25|27|29|31)\])$")
# held by case analysis in the functional mode
CASE_PORTS = {"func": ("scan_en", "scan_mode"), "shift": ("scan_en", "scan_mode")}
# bounded by a maximum delay that ignores clock latency, which a model arc cannot carry
LATENCY_FREE = ("rst_core_n",)
CLOCKS = ("clk_core", "clk_fabric")


class Check:
    def __init__(self):
        self.misses = []
        self.lines = []

    def note(self, text):
        self.lines.append(text)

    def require(self, ok, text):
        if not ok:
            self.misses.append(text)
        return ok


# views
def read_lef(path):
    pins = {}
    pin = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "gate": 0.0, "diff": 0.0, "boxes": [],
                             "metal": [], "cut": []}
                layer = None
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "ANTENNAGATEAREA":
                pins[pin]["gate"] += float(words[1])
            elif pin and words[0] == "ANTENNADIFFAREA":
                pins[pin]["diff"] += float(words[1])
            elif pin and words[0] in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                if len(words) != 5 or words[2] != "LAYER" or words[4] != ";":
                    raise ValueError("%s: unreadable line in pin %s: %s" % (path, pin, line.strip()))
                kind = "metal" if words[0] == "ANTENNAPARTIALMETALAREA" else "cut"
                pins[pin][kind].append((words[3], float(words[1])))
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["boxes"].append((layer, [float(word) for word in words[1:5]]))
    return pins


def read_liberty(path):
    """Pins of the model with their direction and arcs (timing type, related pin, first table value)."""
    with open(path) as source:
        text = source.read()
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"direction : (\w+);", body)
        arcs = []
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", group)
            related = re.search(r'related_pin : "([^"]+)";', group)
            values = [float(value) for value in re.findall(r'values\("([-0-9.eE]+)', group)]
            arcs.append((kind.group(1) if kind else "combinational", related.group(1) if related else "",
                         max(values) if values else float("nan")))
        pins[name] = {"direction": direction.group(1) if direction else None, "arcs": arcs}
    return pins


def buses(names):
    groups = {}
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups[name] = None
    return groups


def write_wrapper(lef_pins, path):
    signal = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    groups = buses(signal)
    lines = ["module %s_wrapper (%s);" % (DESIGN, ", ".join(sorted(groups)))]
    for base in sorted(groups):
        bits = groups[base]
        member = "%s[%d]" % (base, bits[0]) if bits else base
        direction = signal[member]["direction"]
        width = " [%d:%d]" % (max(bits), min(bits)) if bits else ""
        lines.append("  %s%s %s;" % ("input" if direction == "input" else "output", width, base))
    connections = ", ".join(".%s(%s)" % (base, base) for base in sorted(groups))
    lines.append("  %s u_block (%s);" % (DESIGN, connections))
    lines.append("endmodule")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def statements(path):
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    return [line.strip() for line in text.split("\n") if line.strip() and not line.strip().startswith("#")]


def write_wrapper_sdc(sdc, arrivals, path, derated):
    """The hand-off constraints at the wrapper's ports. A port budget that counts from a register's clock
    arrival inside the block counts from the wrapper's clock port plus that arrival. Nominal constraints drop
    the derates and take the nominal arrivals."""
    lines = []
    for line in statements(sdc):
        command = line.split()[0]
        if command == "current_design" or (command == "set_timing_derate" and not derated):
            continue
        if command in ("set_input_delay", "set_output_delay"):
            match = re.search(r" -reference_pin \[get_pins \{([^}]+)\}\]", line)
            if match:
                value = re.match(r"^\S+ ([-0-9.eE]+) ", line)
                side = "max" if " -max" in line else "min"
                arrival = arrivals["derated" if derated else "nominal"][match.group(1)][side]
                shifted = float(value.group(1)) + (arrival if command == "set_input_delay" else -arrival)
                line = line.replace(match.group(0), "")
                line = "%s %.4f%s" % (command, shifted, line[value.end(1):])
        elif re.search(r"get_(pins|cells|nets)", line):
            raise ValueError("an inner object in the hand-off constraints: %s" % line)
        lines.append(line)
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def run_step(tool, step, corner, mode, views, work, label="nominal"):
    environment = dict(os.environ, CHECK_DESIGN=DESIGN, CHECK_STEP=step, CHECK_CORNER=corner, CHECK_MODE=mode,
                       CHECK_VIEWS=views, CHECK_WORK=work, CHECK_LABEL=label)
    command = [tool, "-no_splash", "-exit", os.path.join(ROOT, "scripts", "check_views.tcl")]
    if tool == "openroad":
        command.insert(1, "-no_init")
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return None, "%s %s %s: timed out" % (tool, step, corner)
    log = result.stdout + result.stderr
    name = "%s_%s_%s.log" % (step, corner, label)
    with open(os.path.join(work, name), "w") as target:
        target.write(log)
    if result.returncode != 0 or "check: done" not in log:
        return None, "%s %s %s: exit %d, see %s" % (tool, step, corner, result.returncode, name)
    return log, None


def parse_log(log):
    figures, ports, arrivals, warnings = {}, {"derated": {}, "nominal": {}}, {}, []
    reading = False
    for line in log.split("\n"):
        if line == "check: constraints begin":
            reading = True
        elif line == "check: constraints end":
            reading = False
        elif reading and re.search(r"warning|error", line, re.I):
            warnings.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "figure":
            figures[words[1]] = float(words[2])
        elif words[0] == "port" and len(words) == 6:
            ports[words[1]][words[2]] = {"direction": words[3], "setup": slack(words[4]), "hold": slack(words[5])}
        elif words[0] == "arrival" and len(words) == 5:
            arrivals.setdefault(words[1], {})[words[2]] = {"min": float(words[3]), "max": float(words[4])}
    return figures, ports, arrivals, warnings


def slack(word):
    try:
        value = float(word)
    except ValueError:
        return math.inf
    return math.inf if abs(value) > 1e20 else value


def read_flow_report(path):
    """The flow's timing of the final database at the views step, from the project's own constraints."""
    figures = {}
    with open(path) as source:
        for line in source:
            for label, key in (("worst slack max", "setup"), ("worst slack min", "hold"),
                               ("port setup slack in", "setup_in"), ("port setup slack out", "setup_out"),
                               ("port hold slack in", "hold_in"), ("port hold slack out", "hold_out")):
                if line.startswith(label + " "):
                    figures[key] = slack(line.split()[-1])
    return figures


def worst(ports, direction, side, skip=()):
    values = [port[side] for name, port in ports.items() if port["direction"] == direction and name not in skip]
    return min(values) if values else math.inf


# the block routes signals on Metal1 to Metal5
METAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4")


def check_pins(lef_pins, liberty, mode, check):
    signal = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    modelled = {name for name, pin in liberty.items() if name not in ("VDD", "VSS")}
    check.require(signal == modelled, "LEF and Liberty pins differ: only in the LEF %s, only in the Liberty %s"
                  % (sorted(signal - modelled)[:5], sorted(modelled - signal)[:5]))
    for name in sorted(signal & modelled):
        lef, model = lef_pins[name], liberty[name]
        check.require(lef["direction"] == model["direction"], "%s is %s in the LEF and %s in the Liberty"
                      % (name, lef["direction"], model["direction"]))
        check.require(all(layer in ("Metal2", "Metal3") for layer, box in lef["boxes"]) and lef["boxes"],
                      "%s has no pin shape on Metal2 or Metal3" % name)
        arcs = model["arcs"]
        kinds = {kind for kind, related, value in arcs}
        if name in CLOCKS:
            check.require({"min_clock_tree_path", "max_clock_tree_path"} <= kinds,
                          "clock %s has no insertion delay in the Liberty" % name)
        elif NO_ARC.match(name) or name in CASE_PORTS.get(mode, ()):
            check.require(not arcs, "%s should have no arc, the Liberty gives %s" % (name, sorted(kinds)))
        elif model["direction"] == "input" and name not in LATENCY_FREE:
            check.require({"setup_rising", "hold_rising"} <= kinds, "input %s lacks a setup or hold arc (%s)"
                          % (name, sorted(kinds)))
        elif model["direction"] == "output":
            check.require("rising_edge" in kinds, "output %s has no clock-to-output arc" % name)
        if not all(math.isfinite(value) for kind, related, value in arcs):
            check.require(False, "%s has an arc without values" % name)
        # antennas: a pin that reaches a gate carries its area, and an input's gate is protected by a diode
        if not NO_ARC.match(name):
            if model["direction"] == "output":
                check.require(lef["diff"] > 0, "output %s has no ANTENNADIFFAREA" % name)
            else:
                check.require(lef["gate"] > 0, "input %s has no ANTENNAGATEAREA" % name)
                check.require(lef["diff"] > 0, "input %s reaches a gate %.4f um2 with no diode" % (name, lef["gate"]))
        check_partial_areas(name, lef, check)


def check_partial_areas(name, lef, check):
    """A pin that reaches a cell has a routed net, whose own wire the top adds to its wire at that pin."""
    metal, cut = dict(lef["metal"]), dict(lef["cut"])
    for kind, pairs, layers in (("METAL", lef["metal"], METAL_LAYERS), ("CUT", lef["cut"], CUT_LAYERS)):
        check.require(len({layer for layer, area in pairs}) == len(pairs),
                      "%s gives ANTENNAPARTIAL%sAREA twice on one layer" % (name, kind))
        for layer, area in pairs:
            check.require(layer in layers, "%s has ANTENNAPARTIAL%sAREA on %s" % (name, kind, layer))
            check.require(math.isfinite(area) and area > 0, "%s has ANTENNAPARTIAL%sAREA %s on %s"
                          % (name, kind, area, layer))
    if lef["gate"] > 0 or lef["diff"] > 0:
        pin_layers = sorted({layer for layer, box in lef["boxes"]})
        for layer in pin_layers:
            check.require(layer in metal, "%s has no ANTENNAPARTIALMETALAREA on its pin layer %s" % (name, layer))
        check.require(len(metal) < 2 or cut, "%s has wire on %s but no ANTENNAPARTIALCUTAREA"
                      % (name, ", ".join(sorted(metal))))
    else:
        check.require(not metal and not cut, "%s reaches no cell but has partial antenna areas" % name)


def arc_summary(liberty, check):
    groups = {}
    for name, pin in liberty.items():
        base = re.sub(r"\[\d+\]$", "", name)
        for kind, related, value in pin["arcs"]:
            key = (base, kind, related)
            low, high, count = groups.get(key, (math.inf, -math.inf, 0))
            groups[key] = (min(low, value), max(high, value), count + 1)
    for (base, kind, related), (low, high, count) in sorted(groups.items()):
        check.note("  arc %-16s %-20s %-10s %3d pins  %.3f to %.3f ns" % (base, kind, related, count, low, high))


def check_views(views, reports, work, mode, corners, check, block_cache=None):
    os.makedirs(work, exist_ok=True)
    lef_path = os.path.join(views, DESIGN + ".lef")
    if not check.require(os.path.exists(lef_path), "no abstract %s" % lef_path):
        return
    lef_pins = read_lef(lef_path)
    partial = {name: sum(area for layer, area in pin["metal"]) for name, pin in lef_pins.items() if pin["metal"]}
    if partial:
        largest = max(partial, key=partial.get)
        check.note("abstract: %d pins carry partial metal areas, %.4f to %.4f um2 (%s)"
                   % (len(partial), min(partial.values()), partial[largest], largest))
    write_wrapper(lef_pins, os.path.join(work, DESIGN + "_wrapper.v"))
    sdc = os.path.join(views, "%s_%s.sdc" % (DESIGN, mode))
    if not check.require(os.path.exists(sdc), "no hand-off constraints %s" % sdc):
        return
    check.require(not any(line.split()[0] == "source" for line in statements(sdc)),
                  "the hand-off constraints source another file")
    skip = set(LATENCY_FREE + CLOCKS + CASE_PORTS.get(mode, ())) | {name for name in lef_pins if NO_ARC.match(name)}
    for corner in corners:
        liberty_path = os.path.join(views, "%s_%s_%s.lib" % (DESIGN, mode, corner))
        if not check.require(os.path.exists(liberty_path), "no timing model %s" % liberty_path):
            continue
        liberty = read_liberty(liberty_path)
        check.note("%s %s: %d LEF pins, %d Liberty pins" % (mode, corner, len(lef_pins), len(liberty)))
        check_pins(lef_pins, liberty, mode, check)
        arc_summary(liberty, check)

        # the block with the hand-off constraints
        key = (mode, corner)
        if block_cache is not None and key in block_cache:
            log, error = block_cache[key]
        else:
            log, error = run_step("sta", "block", corner, mode, views, work)
            if block_cache is not None:
                block_cache[key] = (log, error)
        if not check.require(log is not None, error or ""):
            continue
        block, block_ports, arrivals, warnings = parse_log(log)
        check.require(not warnings, "%s: the hand-off constraints read with %d warnings, such as %s"
                      % (corner, len(warnings), warnings[:2]))

        # the wrapper with the abstract and the model, nominal and derated
        wrapper_ports = {}
        for label in ("nominal", "derated"):
            try:
                write_wrapper_sdc(sdc, arrivals, os.path.join(work, "%s_wrapper_%s_%s.sdc" % (DESIGN, corner, label)),
                                  label == "derated")
            except (KeyError, ValueError) as problem:
                check.require(False, "%s: the wrapper constraints cannot be made: %s" % (corner, problem))
                break
            log, error = run_step("openroad", "wrapper", corner, mode, views, work, label)
            if not check.require(log is not None, error or ""):
                break
            figures, ports, unused, warnings = parse_log(log)
            check.require(not warnings, "%s: the wrapper constraints read with %d warnings, such as %s"
                          % (corner, len(warnings), warnings[:2]))
            wrapper_ports[label] = ports[label]
        if len(wrapper_ports) < 2:
            continue

        # every port of the model against the block: outputs nominal, because the top derates the output arcs
        # as cell delays, and inputs with derates, which the model's check arcs carry
        largest = {"input": 0.0, "output": 0.0}
        for name, port in sorted(block_ports["nominal"].items()):
            if name in skip:
                continue
            label = "derated" if port["direction"] == "input" else "nominal"
            port = block_ports[label][name]
            other = wrapper_ports[label].get(name)
            if not check.require(other is not None, "%s: %s is not a port of the wrapper" % (corner, name)):
                continue
            for side in ("setup", "hold"):
                a, b = port[side], other[side]
                if math.isinf(a) or math.isinf(b):
                    check.require(math.isinf(a) and math.isinf(b), "%s: %s %s slack %s on the block, %s on the model"
                                  % (corner, name, side, a, b))
                    continue
                largest[port["direction"]] = max(largest[port["direction"]], abs(a - b))
                check.require(abs(a - b) <= PORT_TOLERANCE_NS,
                              "%s: %s %s slack %.3f ns on the block, %.3f ns on the model (%s)"
                              % (corner, name, side, a, b, label))
        check.note("%s %s: largest port slack difference, model against block: inputs %.4f ns with derates, "
                   "outputs %.4f ns nominal" % (mode, corner, largest["input"], largest["output"]))

        # worst port figures: the model and the block with the constraints' derates, and the flow's report
        flow_path = os.path.join(reports, "views_%s_timing.txt" % corner if mode == "func"
                                 else "views_%s_%s_timing.txt" % (mode, corner))
        flow = read_flow_report(flow_path) if os.path.exists(flow_path) else {}
        check.require(flow, "no flow timing report %s" % flow_path)
        check.note("%s %s: worst slack of the block with the hand-off constraints: setup %.3f, hold %.3f ns"
                   % (mode, corner, block["derated_setup"], block["derated_hold"]))
        for name, direction, side in (("setup_in", "input", "setup"), ("setup_out", "output", "setup"),
                                      ("hold_in", "input", "hold"), ("hold_out", "output", "hold")):
            check.note("%s %s: %-9s model %7.3f  block %7.3f  flow %7.3f ns"
                       % (mode, corner, name, worst(wrapper_ports["derated"], direction, side, skip),
                          worst(block_ports["derated"], direction, side, skip), flow.get(name, math.nan)))


# faults that the check must catch, each planted in a copy of the views
def remove_liberty_pin(folder, corner):
    path = os.path.join(folder, "%s_func_%s.lib" % (DESIGN, corner))
    with open(path) as source:
        text = source.read()
    text, count = re.subn(r'\n    pin\("tap_valid"\) \{.*?\n    \}', "", text, count=1, flags=re.S)
    assert count == 1
    with open(path, "w") as target:
        target.write(text)


def scale_setup_arc(folder, corner):
    path = os.path.join(folder, "%s_func_%s.lib" % (DESIGN, corner))
    with open(path) as source:
        text = source.read()
    start = text.index("timing_type : setup_rising;", text.index('pin("cap_valid")'))
    end = text.index("\n      }", start)
    table = re.compile(r'values\("([^"]+)"\)')
    arc = table.sub(lambda match: 'values("%s")' % ",".join("%.5f" % (float(value) * 1.2)
                                                           for value in match.group(1).split(",")), text[start:end])
    text = text[:start] + arc + text[end:]
    with open(path, "w") as target:
        target.write(text)


def delay_output_arc(folder, corner):
    path = os.path.join(folder, "%s_func_%s.lib" % (DESIGN, corner))
    with open(path) as source:
        text = source.read()
    start = text.index("timing_type : rising_edge;", text.index('pin("tap_valid")'))
    end = text.index("\n      }", start)
    table = re.compile(r'values\("([^"]+)"\)')
    arc = table.sub(lambda match: 'values("%s")' % ",".join("%.5f" % (float(value) + 0.2)
                                                           for value in match.group(1).split(",")), text[start:end])
    text = text[:start] + arc + text[end:]
    with open(path, "w") as target:
        target.write(text)


def drop_antenna(folder, corner):
    path = os.path.join(folder, DESIGN + ".lef")
    with open(path) as source:
        lines = source.read().split("\n")
    start = lines.index("  PIN cap_valid")
    end = lines.index("  END cap_valid")
    lines[start:end] = [line for line in lines[start:end] if "ANTENNA" not in line]
    with open(path, "w") as target:
        target.write("\n".join(lines))


def drop_partial_metal(folder, corner):
    path = os.path.join(folder, DESIGN + ".lef")
    with open(path) as source:
        lines = source.read().split("\n")
    start = lines.index("  PIN tap_valid")
    end = lines.index("  END tap_valid")
    kept = [line for line in lines[start:end] if "ANTENNAPARTIALMETALAREA" not in line]
    assert len(kept) < end - start
    lines[start:end] = kept
    with open(path, "w") as target:
        target.write("\n".join(lines))


def rename_reference(folder, corner):
    path = os.path.join(folder, "%s_func.sdc" % DESIGN)
    with open(path) as source:
        text = source.read()
    match = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)
    text = text.replace(match.group(1), match.group(1).replace("/CLK", "/CLOCK"), 1)
    with open(path, "w") as target:
        target.write(text)


FAULTS = [
    ("Liberty without the pin tap_valid", remove_liberty_pin, "LEF and Liberty pins differ"),
    ("setup arc of cap_valid scaled by 1.2", scale_setup_arc, "cap_valid setup slack"),
    ("clock-to-output arc of tap_valid 0.2 ns late", delay_output_arc, "tap_valid setup slack"),
    ("LEF pin cap_valid without antenna data", drop_antenna, "cap_valid has no ANTENNAGATEAREA"),
    ("LEF pin tap_valid without its partial metal", drop_partial_metal, "tap_valid has no ANTENNAPARTIALMETALAREA"),
    ("constraints naming a missing register pin", rename_reference, "read with"),
]


def self_test(views, reports, work):
    corner = "slow"
    failed = False
    cache = {}
    clean = Check()
    check_views(views, reports, os.path.join(work, "clean"), "func", [corner], clean, cache)
    if clean.misses:
        print("self-test: the views as built fail, so no fault can be judged: %s" % clean.misses[:3])
        failed = True
    for label, plant, expected in FAULTS:
        folder = os.path.join(work, re.sub(r"\W+", "_", label))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for name in os.listdir(views):
            if name.endswith((".lef", ".lib", ".sdc")):
                shutil.copy(os.path.join(views, name), folder)
            else:
                os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(folder, name))
        plant(folder, corner)
        broken = Check()
        shared = cache if plant is not rename_reference else None
        check_views(folder, reports, os.path.join(folder, "work"), "func", [corner], broken, shared)
        caught = [miss for miss in broken.misses if expected in miss]
        if caught:
            print("self-test: %-44s caught: %s" % (label, caught[0]))
        else:
            print("self-test: %-44s NOT caught (%s)" % (label, broken.misses[:2]))
            failed = True
    print("self-test: %s" % ("FAIL" if failed else "pass"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=os.path.join(ROOT, "build/flow/views"))
    parser.add_argument("--reports", default=os.path.join(ROOT, "build/flow", DESIGN, "reports"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/flow", DESIGN, "view_check"))
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--self-test", action="store_true", help="plant one fault of each kind in a copy of the views")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test(arguments.views, arguments.reports, arguments.work)

    check = Check()
    check_views(arguments.views, arguments.reports, arguments.work, arguments.mode, CORNERS, check)
    lines = check.lines + ["FAIL %s" % miss for miss in check.misses]
    lines.append("check_views: %s" % ("%d misses" % len(check.misses) if check.misses else "pass"))
    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w") as target:
            target.write("\n".join(lines) + "\n")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
