#!/usr/bin/env python3
"""Hold a placed tusk_eq database and the flow's settings to the floorplan and scan targets."""

import argparse
import copy
import fnmatch
import json
import math
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# facts read from the database in one openroad session
DUMP_TCL = r"""
package require json::write
json::write indented 0
source $::env(CHECK_SETUP)
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box {b} {
  return [json::write array [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

proc text {value} {
  return [json::write string $value]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# settings
set settings {}
foreach name {
  die_size core_margin core_utilization die_aspect_range utilization_limit macro_halo macro_north macro_south macro_orientation
  channel_max_width pin_layer_vertical pin_layer_horizontal pins_north pins_south pins_west pins_mid_west
  pin_pitch supply_pins strap_top_layer strap_band_layer macro_supply_layer signal_layers unused_layers
  flop_pattern scan_cell_pattern scan_enable_port scan_enable_pin scan_chains scan_chains_by_clock
  scan_chain_ends_forbidden clock_gate_cell buffer_pattern spare_prefix
} {
  lappend settings $name [text [set ::$name]]
}
foreach name {spare_fabric_zone_width pin_order_lef} {
  if {[info exists ::$name]} {
    lappend settings $name [text [set ::$name]]
  }
}

# outline
set rows [$block getRows]
set row_height [um [[[lindex $rows 0] getSite] getHeight]]
set grid [um [$tech getManufacturingGrid]]

# instances
set std_area 0.0
set macro_area 0.0
set unplaced 0
set macros {}
set macro_keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {![$master isBlock]} {
    if {![$master isFiller]} {
      set std_area [expr {$std_area + $area}]
    }
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set bbox [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set face [expr {$sum / $count < ([$bbox yMin] + [$bbox yMax]) / 2.0 ? "south" : "north"}]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set halo_json null
    set halo_sides {0 0 0 0}
  } else {
    set halo_json [box $halo]
    set halo_sides [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
  }
  lassign $halo_sides left bottom right top
  lappend macro_keepouts [list [expr {[um [$bbox xMin]] - $left}] [expr {[um [$bbox yMin]] - $bottom}] \
    [expr {[um [$bbox xMax]] + $right}] [expr {[um [$bbox yMax]] + $top}]]
  set supplies {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend supplies [[$iterm getMTerm] getName] [text [expr {$net eq "NULL" ? "" : [$net getName]}]]
  }
  lappend macros [json::write object name [text [plain [$inst getName]]] master [text [$master getName]] \
    orient [text [$inst getOrient]] status [text [$inst getPlacementStatus]] box [box $bbox] halo $halo_json \
    pin_face [text $face] supplies [json::write object {*}$supplies]]
}

# standard cells inside a macro halo
set intrusions 0
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set b [$inst getBBox]
  set cell [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
  foreach keepout $macro_keepouts {
    if {[overlaps $cell $keepout]} {
      incr intrusions
      if {[llength $intruders] < 5} {
        lappend intruders [text [plain [$inst getName]]]
      }
      break
    }
  }
}

# spare clusters as the flow plans them, their reservations and their cells
source $::env(CHECK_FLOW)
set plan [flow_spare_plan]
set planned_boxes {}
set planned_cells {}
set planned_centres {}
foreach cluster $plan {
  lassign [lindex $cluster 1] x0 y0 x1 y1
  lappend planned_boxes [lindex $cluster 1]
  foreach cell [lindex $cluster 2] {
    dict set planned_cells [lindex $cell 0] [lrange $cell 1 3]
    dict set planned_centres [lindex $cell 0] [um [expr {($x0 + $x1) / 2.0}]]
  }
}
set spare_cells 0
set spare_misplaced {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match $::spare_prefix* $name]} continue
  incr spare_cells
  set found [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $planned_cells $name] || [dict get $planned_cells $name] ne $found
      || [$inst getPlacementStatus] ne "FIRM"} {
    lappend spare_misplaced [text $name]
  }
}

# blockages
set blockages {}
foreach blockage [$block getBlockages] {
  set b [$blockage getBBox]
  set spare [expr {[list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] in $planned_boxes ? "true" : "false"}]
  lappend blockages [json::write object box [box $b] soft [expr {[$blockage isSoft] ? "true" : "false"}] spare $spare]
}

# pins
set pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      lappend shapes [json::write object layer [text [[$b getTechLayer] getName]] box [box $b]]
    }
  }
  lappend pins [json::write object name [text [plain [$bterm getName]]] use [text [$bterm getSigType]] \
    direction [text [$bterm getIoType]] shapes [json::write array {*}$shapes]]
}

# supply grid layers
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach b [$swire getWires] {
      if {[$b isVia]} continue
      dict set layers [[$b getTechLayer] getName] 1
    }
  }
  lappend grid_layers [$net getName] [json::write array {*}[lmap layer [dict keys $layers] {text $layer}]]
}

# scan: flops, their clock ports, the scan enable and the chain ends
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {$master eq $::clock_gate_cell} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops 0
set scan_flops 0
set plain_flops {}
set enable_misses 0
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $flop_pattern $master]} continue
  if {[string match $spare_prefix* [plain [$inst getName]]]} continue
  incr flops
  if {[string match $scan_cell_pattern $master]} {
    incr scan_flops
    set enable [[$inst findITerm $scan_enable_pin] getNet]
    if {$enable eq "NULL" || [clock_root $enable] ne $scan_enable_port} {
      incr enable_misses
    }
  } elseif {[llength $plain_flops] < 5} {
    lappend plain_flops [text [plain [$inst getName]]]
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict incr domains $root
}

# spare flops by the clock port at the root of their clock net
set spare_flops {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![string match $spare_prefix* $name] || ![string match $flop_pattern $master]} continue
  set centre [expr {[dict exists $planned_centres $name] ? [dict get $planned_centres $name] : "null"}]
  set root [clock_root [[$inst findITerm $spare_clock_pin] getNet]]
  lappend spare_flops [json::write object name [text $name] master [text $master] clock [text $root] \
    cluster_x $centre]
}

set chain_ends {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  # the chain's last flop, behind any port buffers
  set driver ""
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match $buffer_pattern [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq ""} {
    lappend chain_ends [plain [$bterm getName]] [json::write object instance null master null]
  } else {
    set inst [$driver getInst]
    lappend chain_ends [plain [$bterm getName]] [json::write object instance [text [plain [$inst getName]]] \
      master [text [[$inst getMaster] getName]]]
  }
}
set domain_json {}
dict for {root count} $domains {
  lappend domain_json $root $count
}

set facts [open $::env(CHECK_OUT) w]
puts $facts [json::write object \
  settings [json::write object {*}$settings] \
  die [box [$block getDieArea]] core [box [$block getCoreArea]] row_height $row_height grid $grid \
  std_area $std_area macro_area $macro_area unplaced $unplaced \
  macros [json::write array {*}$macros] \
  halo_intrusions $intrusions halo_intruders [json::write array {*}$intruders] \
  blockages [json::write array {*}$blockages] \
  pins [json::write array {*}$pins] \
  grid_layers [json::write object {*}$grid_layers] \
  flops $flops scan_flops $scan_flops plain_flops [json::write array {*}$plain_flops] \
  scan_enable_misses $enable_misses clock_domains [json::write object {*}$domain_json] \
  chain_ends [json::write object {*}$chain_ends] \
  spare_clusters [llength $plan] spare_cells_planned [dict size $planned_cells] spare_cells $spare_cells \
  spare_misplaced [json::write array {*}[lrange $spare_misplaced 0 4]] spare_misplaced_count [llength $spare_misplaced] \
  spare_flops [json::write array {*}$spare_flops]]
close $facts
"""


def dump_facts(odb, setup):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "facts.tcl")
        output = os.path.join(folder, "facts.json")
        with open(script, "w") as target:
            target.write(DUMP_TCL)
        # the flow library sources flow/FLOW_DESIGN/setup.tcl over the given setup, so it must name the same folder
        design = os.path.basename(os.path.dirname(os.path.abspath(setup)))
        environment = dict(os.environ, CHECK_ODB=odb, CHECK_SETUP=setup, CHECK_OUT=output,
                           CHECK_FLOW=os.path.join(ROOT, "flow/lib/flow.tcl"), FLOW_DESIGN=design,
                           FLOW_BUILD=folder)
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script],
                                env=environment, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise RuntimeError("openroad wrote no facts for %s (exit %d)" % (odb, result.returncode))
        with open(output) as source:
            return json.load(source)


def tcl_words(value):
    words = []
    depth = 0
    current = ""
    for character in value:
        if character == "{":
            if depth:
                current += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth:
                current += character
        elif character.isspace() and not depth:
            if current:
                words.append(current)
            current = ""
        else:
            current += character
    if current:
        words.append(current)
    return words


def tcl_pairs(value):
    words = tcl_words(value)
    return list(zip(words[0::2], words[1::2]))


def glob_match(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def pin_bounds(pin):
    boxes = [shape["box"] for shape in pin["shapes"]]
    if not boxes:
        return None
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def pin_edges(pins, die):
    edges = {}
    for name, box in pins:
        if box is None:
            edges[name] = ("none", 0.0)
        elif abs(box[0] - die[0]) < 1e-4:
            edges[name] = ("west", (box[1] + box[3]) / 2.0)
        elif abs(box[2] - die[2]) < 1e-4:
            edges[name] = ("east", (box[1] + box[3]) / 2.0)
        elif abs(box[1] - die[1]) < 1e-4:
            edges[name] = ("south", (box[0] + box[2]) / 2.0)
        elif abs(box[3] - die[3]) < 1e-4:
            edges[name] = ("north", (box[0] + box[2]) / 2.0)
        else:
            edges[name] = ("inside", 0.0)
    return edges


def read_lef_pins(path):
    die = None
    pins = []
    name = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and die is None:
                die = [0.0, 0.0, float(words[1]), float(words[3])]
            elif words[0] == "PIN" and name is None:
                name, use, box = words[1], "SIGNAL", None
            elif name is None:
                continue
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "RECT":
                corners = [float(word) for word in words[-4:]]
                box = corners if box is None else [min(box[0], corners[0]), min(box[1], corners[1]),
                                                   max(box[2], corners[2]), max(box[3], corners[3])]
            elif words == ["END", name]:
                if use not in ("POWER", "GROUND"):
                    pins.append({"name": name, "box": box})
                name = None
    if die is None or not pins:
        return None
    return {"die": die, "pins": pins}


class Report:
    def __init__(self):
        self.misses = []

    def check(self, ok, group, message):
        if not ok:
            self.misses.append("%s: %s" % (group, message))
        return ok


def check(facts, floorplan, report, legalized=True):
    settings = facts["settings"]
    die = facts["die"]
    core = facts["core"]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    row = facts["row_height"]
    grid = facts["grid"]
    notes = []

    # outline and utilization
    low, high = [float(word) for word in tcl_words(settings["die_aspect_range"])]
    aspect = die_width / die_height
    report.check(low <= aspect <= high, "outline", "die aspect %.4f outside %s..%s" % (aspect, low, high))
    report.check(core[0] >= die[0] and core[1] >= die[1] and core[2] <= die[2] and core[3] <= die[3],
                 "outline", "core %s outside die %s" % (core, die))
    want_width, want_height = [float(word) for word in tcl_words(settings["die_size"])]
    report.check(abs(die_width - want_width) < 1e-3 and abs(die_height - want_height) < 1e-3, "outline",
                 "die %.3f x %.3f um, fixed outline %.2f x %.2f um" % (die_width, die_height, want_width, want_height))
    margin_x, margin_y = [float(word) for word in tcl_words(settings["core_margin"])]
    want_core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(core, want_core)), "outline",
                 "core %s, margins give %s" % (core, want_core))
    # the outline is fixed: the starting utilization of the netlist is reported against the target, and
    # must leave the placed limit's room for the tree and the repairs
    target = float(settings["core_utilization"])
    start = floorplan.get("core_utilization") if floorplan else None
    report.check(start is not None, "utilization", "no starting utilization from the floorplan report")
    limit = float(settings["utilization_limit"])
    if start is not None:
        report.check(start <= limit, "utilization",
                     "starting utilization %.4f over the placed limit %.2f (target %.2f)" % (start, limit, target))
    placed = (facts["std_area"] + facts["macro_area"]) / core_area
    report.check(placed <= limit, "utilization", "placed utilization %.4f over %.2f" % (placed, limit))
    report.check(facts["unplaced"] == 0, "placement", "%d instances unplaced" % facts["unplaced"])
    notes.append("die %.2f x %.2f um, aspect %.4f, utilization %.4f at the start (target %.2f) and %.4f now"
                 % (die_width, die_height, aspect, start if start is not None else float("nan"), target, placed))

    # macros: rows on the long core edges, pins towards the band
    halo = float(settings["macro_halo"])
    orientation = dict(tcl_pairs(settings["macro_orientation"]))
    rows = {"north": tcl_pairs(settings["macro_north"]), "south": tcl_pairs(settings["macro_south"])}
    macros = facts["macros"]
    report.check(len(macros) == sum(len(members) for members in rows.values()), "macros",
                 "%d macros in the design, %d planned" % (len(macros), sum(len(m) for m in rows.values())))
    placed_rows = {}
    for side, members in rows.items():
        for role, pattern in members:
            found = [macro for macro in macros if glob_match(macro["name"], [pattern])]
            if not report.check(len(found) == 1, "macros", "%d macros match %s" % (len(found), pattern)):
                continue
            macro = found[0]
            placed_rows.setdefault(side, []).append((role, macro))
            name = macro["name"]
            box = macro["box"]
            report.check(macro["status"] in ("FIRM", "LOCKED", "COVER"), "macros",
                         "%s is %s, not fixed" % (name, macro["status"]))
            report.check(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6
                         and box[3] <= core[3] + 1e-6, "macros", "%s %s outside the core" % (name, box))
            report.check(all(on_grid(value, grid) for value in box), "macros",
                         "%s %s off the %.3f um grid" % (name, box, grid))
            report.check(macro["orient"] == orientation[side], "macros",
                         "%s is %s, the %s row is %s" % (name, macro["orient"], side, orientation[side]))
            inward = "south" if side == "north" else "north"
            report.check(macro["pin_face"] == inward, "macros",
                         "%s pins face %s, away from the band" % (name, macro["pin_face"]))
            if side == "north":
                report.check(core[3] - box[3] < row, "macros", "%s is not against the north core edge" % name)
            else:
                report.check(box[1] - core[1] < row, "macros", "%s is not against the south core edge" % name)
            sides = macro["halo"]
            report.check(sides is not None and min(sides) >= halo - 1e-6, "keepouts",
                         "%s halo %s under %.2f um" % (name, sides, halo))
            for pin, net in macro["supplies"].items():
                wanted = [supply for supply, patterns in tcl_pairs(settings["supply_pins"])
                          if "^%s$" % pin in tcl_words(patterns)]
                report.check(net != "" and net in wanted, "macros", "%s supply pin %s on '%s'" % (name, pin, net))
    for a in range(len(macros)):
        for b in range(a + 1, len(macros)):
            first, second = macros[a]["box"], macros[b]["box"]
            report.check(not (first[0] < second[2] and second[0] < first[2] and first[1] < second[3]
                              and second[1] < first[3]), "macros",
                         "%s overlaps %s" % (macros[a]["name"], macros[b]["name"]))

    # keep-outs: halos clear of cells, soft blockages over narrow channels
    if legalized:
        report.check(facts["halo_intrusions"] == 0, "keepouts", "%d cells inside macro halos, such as %s"
                     % (facts["halo_intrusions"], ", ".join(facts["halo_intruders"])))
    else:
        notes.append("%d cells inside macro halos before legalization, not judged" % facts["halo_intrusions"])
    widest = float(settings["channel_max_width"])
    soft = [blockage["box"] for blockage in facts["blockages"] if blockage["soft"]]
    channels = 0
    for side, members in placed_rows.items():
        ordered = sorted((macro["box"] for role, macro in members), key=lambda box: box[0])
        for left, right in zip(ordered, ordered[1:]):
            gap = right[0] - left[2]
            if gap <= 0 or gap > widest:
                continue
            channels += 1
            covered = any(box[0] <= left[2] + 1e-6 and box[2] >= right[0] - 1e-6 for box in soft)
            report.check(covered, "keepouts", "no soft blockage over the %.2f um channel at x %.2f" % (gap, left[2]))
    report.check(all(blockage["soft"] or blockage.get("spare") for blockage in facts["blockages"]), "keepouts",
                 "a hard placement blockage that is not a spare reservation")

    # spare clusters: sites reserved until the clock stage, then the planned cells on them
    reserved = sum(1 for blockage in facts["blockages"] if blockage.get("spare") and not blockage["soft"])
    report.check(facts["spare_clusters"] > 0, "spares", "no spare cluster planned")
    if facts["spare_cells"] == 0:
        report.check(reserved == facts["spare_clusters"], "spares", "%d of %d spare clusters reserved"
                     % (reserved, facts["spare_clusters"]))
        notes.append("%d spare clusters reserved" % reserved)
    else:
        report.check(facts["spare_cells"] == facts["spare_cells_planned"], "spares", "%d spare and tie cells of %d planned"
                     % (facts["spare_cells"], facts["spare_cells_planned"]))
        report.check(facts["spare_misplaced_count"] == 0, "spares", "%d spare cells off their planned site, such as %s"
                     % (facts["spare_misplaced_count"], ", ".join(facts["spare_misplaced"])))
        report.check(reserved == 0, "spares", "%d spare reservations left" % reserved)
        notes.append("%d spare and tie cells in %d clusters" % (facts["spare_cells"], facts["spare_clusters"]))
    notes.append("%d macros, %d channels under soft blockages" % (len(macros), channels))

    # spare flops by clock: clk_core, or clk_fabric in the derivative's west zone
    if facts["spare_cells"]:
        spare_flops = facts.get("spare_flops", [])
        zone = settings.get("spare_fabric_zone_width")
        counts = {}
        wrong = []
        for flop in spare_flops:
            clock = flop["clock"] or "no clock"
            counts[clock] = counts.get(clock, 0) + 1
            wanted = "clk_core"
            if zone is not None and flop["cluster_x"] is None:
                wrong.append("%s in no planned cluster" % flop["name"])
                continue
            if zone is not None and flop["cluster_x"] < core[0] + float(zone):
                wanted = "clk_fabric"
            if flop["clock"] != wanted:
                wrong.append("%s on %s, planned %s" % (flop["name"], clock, wanted))
        report.check(len(spare_flops) > 0, "spares", "no spare flip-flop")
        report.check(not wrong, "spares", "%d spare flip-flops on the wrong clock, such as %s"
                     % (len(wrong), "; ".join(wrong[:3])))
        if zone is not None:
            plain = [flop["name"] for flop in spare_flops if not glob_match(flop["master"], [settings["scan_cell_pattern"]])]
            report.check(not plain, "spares", "%d spare flip-flops are not scan flops, such as %s"
                         % (len(plain), ", ".join(plain[:3])))
            report.check(counts.get("clk_fabric", 0) > 0, "spares", "no spare flip-flop on clk_fabric")
        notes.append("spare flip-flops by clock: %s"
                     % ", ".join("%s %d" % (clock, count) for clock, count in sorted(counts.items())))

    # pins: sides, windows and layers
    pin_layers = {settings["pin_layer_vertical"], settings["pin_layer_horizontal"]}
    middle = (die[1] + die[3]) / 2.0
    pitch = float(settings["pin_pitch"])
    signal_pins = [pin for pin in facts["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        name = pin["name"]
        if not report.check(len(pin["shapes"]) > 0, "pins", "%s has no shape" % name):
            continue
        for shape in pin["shapes"]:
            box = shape["box"]
            report.check(shape["layer"] in pin_layers, "pins", "%s on %s" % (name, shape["layer"]))
            report.check(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3],
                         "pins", "%s %s outside the die" % (name, box))
            if abs(box[0] - die[0]) < 1e-6:
                side, layer = "west", settings["pin_layer_horizontal"]
            elif abs(box[2] - die[2]) < 1e-6:
                side, layer = "east", settings["pin_layer_horizontal"]
            elif abs(box[1] - die[1]) < 1e-6:
                side, layer = "south", settings["pin_layer_vertical"]
            elif abs(box[3] - die[3]) < 1e-6:
                side, layer = "north", settings["pin_layer_vertical"]
            else:
                side, layer = "inside", None
            if glob_match(name, tcl_words(settings["pins_north"])):
                wanted = "north"
            elif glob_match(name, tcl_words(settings["pins_south"])):
                wanted = "south"
            else:
                wanted = "west"
            report.check(side == wanted, "pins", "%s on the %s edge, planned %s" % (name, side, wanted))
            report.check(layer is None or shape["layer"] == layer, "pins",
                         "%s on %s across the %s edge" % (name, shape["layer"], side))
            centre_x = (box[0] + box[2]) / 2.0
            centre_y = (box[1] + box[3]) / 2.0
            if wanted == "north" and floorplan:
                low, high = floorplan["capture_window_um"]
                report.check(low <= centre_x <= high, "pins", "%s at x %.2f outside the capture window" % (name, centre_x))
            if wanted == "south" and floorplan:
                low, high = floorplan["tap_window_um"]
                report.check(low <= centre_x <= high and centre_x > (die[0] + die[2]) / 2.0, "pins",
                             "%s at x %.2f not at the east end" % (name, centre_x))
            if glob_match(name, tcl_words(settings["pins_mid_west"])):
                report.check(abs(centre_y - middle) <= 8 * pitch + 1e-6, "pins",
                             "%s at y %.2f, mid height is %.2f" % (name, centre_y, middle))
    notes.append("%d signal pins" % len(signal_pins))

    # pins: edge by edge in the order of the reference abstract
    reference_lef = settings.get("pin_order_lef")
    reference = facts.get("pin_reference")
    if reference_lef is not None and report.check(reference is not None, "pins", "no pins read from %s" % reference_lef):
        theirs = pin_edges([(pin["name"], pin["box"]) for pin in reference["pins"]], reference["die"])
        ours = pin_edges([(pin["name"], pin_bounds(pin)) for pin in signal_pins], die)
        odd = sorted(name for name, (edge, position) in theirs.items() if edge not in ("west", "north", "south"))
        report.check(not odd, "pins", "%d pins of %s on no west, north or south edge, such as %s"
                     % (len(odd), reference_lef, ", ".join(odd[:3])))
        missing = sorted(set(theirs) - set(ours))
        report.check(not missing, "pins", "%d pins of %s not in the database, such as %s"
                     % (len(missing), reference_lef, ", ".join(missing[:3])))
        extra = sorted(set(ours) - set(theirs))
        report.check(not extra, "pins", "%d pins not in %s, such as %s" % (len(extra), reference_lef, ", ".join(extra[:3])))
        common = set(ours) & set(theirs)
        moved = sorted(name for name in common if ours[name][0] != theirs[name][0])
        report.check(not moved, "pins", "%d pins on another edge than in %s, such as %s" % (len(moved), reference_lef,
                     "; ".join("%s on the %s edge, %s there" % (name, ours[name][0], theirs[name][0]) for name in moved[:3])))
        kept = common - set(moved)
        for edge in ("west", "north", "south"):
            orders = []
            for side in (ours, theirs):
                names = [name for name in kept if side[name][0] == edge]
                orders.append(sorted(names, key=lambda name: (side[name][1], name)))
            swapped = [(index, mine, their) for index, (mine, their) in enumerate(zip(*orders)) if mine != their]
            report.check(not swapped, "pins", "%d places on the %s edge out of the order of %s, such as %s" % (
                len(swapped), edge, reference_lef,
                "; ".join("%s at place %d, %s there" % (mine, index, their) for index, mine, their in swapped[:3])))
        notes.append("%d pins checked against the order of %s" % (len(kept), reference_lef))

    # supplies and layers
    top = settings["strap_top_layer"]
    unused = set(tcl_words(settings["unused_layers"]))
    allowed_grid = {"Metal1", settings["strap_band_layer"], top}
    for pin in facts["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            layers = {shape["layer"] for shape in pin["shapes"]}
            report.check(layers == {top}, "supply", "%s pins on %s, planned %s" % (pin["name"], sorted(layers), top))
    for net in dict(tcl_pairs(settings["supply_pins"])):
        report.check(any(pin["name"] == net for pin in facts["pins"]), "supply", "no block pin %s" % net)
    for net, layers in facts["grid_layers"].items():
        report.check(set(layers) <= allowed_grid, "supply", "%s grid on %s" % (net, sorted(set(layers) - allowed_grid)))
        report.check(not set(layers) & unused, "layers", "%s grid uses %s" % (net, sorted(set(layers) & unused)))
    signal = tcl_words(settings["signal_layers"])
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    report.check(all(layer in metals for layer in signal), "layers",
                 "signal layers %s beyond Metal1 to Metal5" % signal)
    report.check(not pin_layers & unused and all(layer in metals for layer in pin_layers), "layers",
                 "pin layers %s" % sorted(pin_layers))

    # scan
    chains = int(settings["scan_chains"])
    by_clock = dict((clock, int(count)) for clock, count in tcl_pairs(settings["scan_chains_by_clock"]))
    report.check(sum(by_clock.values()) == chains, "scan", "chains by clock %s do not add up to %d" % (by_clock, chains))
    for port in ("scan_in", "scan_out"):
        width = len([pin for pin in signal_pins if pin["name"].startswith(port + "[")])
        report.check(width == chains, "scan", "%s is %d bits for %d chains" % (port, width, chains))
    report.check(facts["flops"] > 0 and facts["scan_flops"] == facts["flops"], "scan",
                 "%d of %d flops are scan flops, such as not %s"
                 % (facts["scan_flops"], facts["flops"], ", ".join(facts["plain_flops"])))
    report.check(facts["scan_enable_misses"] == 0, "scan",
                 "%d scan flops without %s" % (facts["scan_enable_misses"], settings["scan_enable_port"]))
    domains = facts["clock_domains"]
    unknown = {root: count for root, count in domains.items() if root not in by_clock}
    report.check(not unknown, "scan", "flops on clocks outside the chain plan: %s" % unknown)
    lengths = {}
    for clock, count in by_clock.items():
        flops = domains.get(clock, 0)
        report.check(flops > 0, "scan", "no flops on %s" % clock)
        lengths[clock] = math.ceil(flops / count) if count else 0
    longest = max(lengths.values()) if lengths else 0
    shortest_clock = min(by_clock, key=lambda clock: by_clock[clock])
    report.check(lengths.get(shortest_clock, 0) <= longest, "scan", "chain lengths %s" % lengths)
    forbidden = tcl_words(settings["scan_chain_ends_forbidden"])
    stitched = 0
    for port, driver in facts["chain_ends"].items():
        if driver["master"] and glob_match(driver["master"], [settings["flop_pattern"]]):
            stitched += 1
            report.check(not glob_match(driver["instance"], forbidden), "scan",
                         "%s ends on %s" % (port, driver["instance"]))
    notes.append("%d scan flops, planned chain lengths %s, %d of %d chains stitched"
                 % (facts["scan_flops"], lengths, stitched, chains))
    return notes


# a small design that meets every target, and the faults that the self-test puts into it
def example_facts():
    settings = {
        "die_size": "800 200", "core_margin": "10 10", "core_utilization": "0.53", "die_aspect_range": "3.98 4.02", "utilization_limit": "0.62",
        "macro_halo": "10", "macro_north": "a *u_a.u_ram b *u_b.u_ram", "macro_south": "c *u_c.u_ram",
        "macro_orientation": "north R0 south MX", "channel_max_width": "120",
        "pin_layer_vertical": "Metal2", "pin_layer_horizontal": "Metal3", "pins_north": "cap_*",
        "pins_south": "tap_*", "pins_west": "clk_* scan_*", "pins_mid_west": "clk_core", "pin_pitch": "1.92",
        "supply_pins": "VDD {^VDD$ ^VDD!$} VSS {^VSS$ ^VSS!$}", "strap_top_layer": "TopMetal1",
        "strap_band_layer": "Metal5", "macro_supply_layer": "Metal4", "signal_layers": "Metal2 Metal5",
        "unused_layers": "TopMetal2", "flop_pattern": "sg13g2_*df*", "scan_cell_pattern": "sg13g2_sdf*",
        "scan_enable_port": "scan_en", "scan_enable_pin": "SCE", "scan_chains": "2",
        "scan_chains_by_clock": "clk_core 1 clk_fabric 1", "scan_chain_ends_forbidden": "*.first_stage*",
        "clock_gate_cell": "sg13g2_slgcp_1", "buffer_pattern": "sg13g2_buf_*", "spare_prefix": "spare_",
    }

    def macro(name, box, orient, face):
        return {"name": name, "master": "RM", "orient": orient, "status": "FIRM", "box": box,
                "halo": [10, 10, 10, 10], "pin_face": face, "supplies": {"VDD!": "VDD", "VSS!": "VSS"}}

    def pin(name, box, layer, use="SIGNAL"):
        return {"name": name, "use": use, "direction": "INPUT", "shapes": [{"layer": layer, "box": box}]}

    facts = {
        "settings": settings, "die": [0, 0, 800, 200], "core": [10, 10, 790, 190], "row_height": 3.78,
        "grid": 0.005, "std_area": 30000.0, "macro_area": 45000.0, "unplaced": 0,
        "macros": [macro("u_a.u_ram", [100, 150, 300, 190], "R0", "south"),
                   macro("u_b.u_ram", [350, 150, 500, 190], "R0", "south"),
                   macro("u_c.u_ram", [100, 10, 400, 50], "MX", "north")],
        "halo_intrusions": 0, "halo_intruders": [],
        "blockages": [{"box": [300, 140, 350, 190], "soft": True, "spare": False}],
        "pins": [pin("cap_valid", [60, 199, 60.2, 200], "Metal2"),
                 pin("tap_ready", [700, 0, 700.2, 1], "Metal2"),
                 pin("clk_core", [0, 100, 1, 100.2], "Metal3"),
                 pin("scan_in[0]", [0, 20, 1, 20.2], "Metal3"), pin("scan_in[1]", [0, 22, 1, 22.2], "Metal3"),
                 pin("scan_out[0]", [0, 24, 1, 24.2], "Metal3"), pin("scan_out[1]", [0, 26, 1, 26.2], "Metal3"),
                 pin("VDD", [50, 0, 56, 200], "TopMetal1", "POWER"),
                 pin("VSS", [80, 0, 86, 200], "TopMetal1", "GROUND")],
        "grid_layers": {"VDD": ["Metal1", "Metal5", "TopMetal1"], "VSS": ["Metal1", "Metal5", "TopMetal1"]},
        "flops": 30, "scan_flops": 30, "plain_flops": [], "scan_enable_misses": 0,
        "clock_domains": {"clk_core": 20, "clk_fabric": 10},
        "chain_ends": {"scan_out[0]": {"instance": None, "master": None},
                       "scan_out[1]": {"instance": None, "master": None}},
        "spare_clusters": 2, "spare_cells_planned": 40, "spare_cells": 40, "spare_misplaced": [],
        "spare_misplaced_count": 0,
        "spare_flops": [{"name": "spare_c00_dff%d" % index, "master": "sg13g2_dfrbp_1", "clock": "clk_core",
                         "cluster_x": 100.0} for index in (1, 2)]
                       + [{"name": "spare_c01_dff%d" % index, "master": "sg13g2_dfrbp_1", "clock": "clk_core",
                           "cluster_x": 500.0} for index in (1, 2)],
    }
    floorplan = {"core_utilization": 0.53, "capture_window_um": [50, 80], "tap_window_um": [650, 750]}
    return facts, floorplan


# the derivative: scan spare flops, clk_fabric in the west zone, and the pins of a larger abstract in its order
def compact_example():
    facts, floorplan = example_facts()
    facts["settings"].update(spare_fabric_zone_width="200", pin_order_lef="views/tusk_eq.lef")
    for flop in facts["spare_flops"]:
        flop.update(master="sg13g2_sdfrbpq_1", clock="clk_fabric" if flop["cluster_x"] < 210 else "clk_core")
    facts["pin_reference"] = {"die": [0, 0, 880, 220], "pins": [
        {"name": "cap_valid", "box": [60, 219, 60.2, 220]}, {"name": "tap_ready", "box": [780, 0, 780.2, 1]},
        {"name": "clk_core", "box": [0, 110, 1, 110.2]}, {"name": "scan_in[0]", "box": [0, 30, 1, 30.2]},
        {"name": "scan_in[1]", "box": [0, 40, 1, 40.2]}, {"name": "scan_out[0]", "box": [0, 50, 1, 50.2]},
        {"name": "scan_out[1]", "box": [0, 60, 1, 60.2]}]}
    return facts, floorplan


FAULTS = [
    ("south row macro in R0", lambda f, p: f["macros"][2].update(orient="R0", pin_face="south")),
    ("pin on the east edge", lambda f, p: f["pins"][1]["shapes"][0].update(box=[799, 100, 800, 100.2], layer="Metal3")),
    ("pin on Metal4", lambda f, p: f["pins"][0]["shapes"][0].update(layer="Metal4")),
    ("die aspect 3.5", lambda f, p: f.update(die=[0, 0, 700, 200])),
    ("die off the fixed outline", lambda f, p: f.update(die=[0, 0, 800, 201], core=[10, 10, 790, 191])),
    ("core off the margins", lambda f, p: f.update(core=[10, 10, 790, 189.5])),
    ("starting utilization 0.65", lambda f, p: p.update(core_utilization=0.65)),
    ("halo missing", lambda f, p: f["macros"][0].update(halo=None)),
    ("cell in a halo", lambda f, p: f.update(halo_intrusions=3, halo_intruders=["x"])),
    ("channel without a soft blockage", lambda f, p: f.update(blockages=[])),
    ("macro off the grid", lambda f, p: f["macros"][1].update(box=[350.002, 150, 500.002, 190])),
    ("grid on TopMetal2", lambda f, p: f["grid_layers"]["VDD"].append("TopMetal2")),
    ("plain flop left", lambda f, p: f.update(scan_flops=29, plain_flops=["u_x.q"])),
    ("hard blockage", lambda f, p: f["blockages"].append({"box": [600, 60, 620, 80], "soft": False, "spare": False})),
    ("spare cell missing", lambda f, p: f.update(spare_cells=39)),
    ("spare cell moved", lambda f, p: f.update(spare_misplaced=["spare_c00_inv1"], spare_misplaced_count=1)),
    ("spare reservation left", lambda f, p: f["blockages"].append({"box": [600, 60, 620, 80], "soft": False, "spare": True})),
    ("spare cluster not reserved", lambda f, p: f.update(spare_cells=0)),
    ("chain ends on a first stage", lambda f, p: f["chain_ends"]["scan_out[0]"].update(
        instance="u_cdc.u_sync.first_stage$_DFF_PN0_", master="sg13g2_sdfrbpq_1")),
    ("spare flop on clk_fabric", lambda f, p: f["spare_flops"][2].update(clock="clk_fabric")),
    ("spare flop clock tied", lambda f, p: f["spare_flops"][0].update(clock="")),
]

COMPACT_FAULTS = [
    ("fabric-zone spare flop on clk_core", lambda f, p: f["spare_flops"][1].update(clock="clk_core")),
    ("core spare flop on clk_fabric", lambda f, p: f["spare_flops"][3].update(clock="clk_fabric")),
    ("non-scan spare flop", lambda f, p: f["spare_flops"][2].update(master="sg13g2_dfrbp_1")),
    ("no spare flop on clk_fabric", lambda f, p: (f["settings"].update(spare_fabric_zone_width="0"),
                                                  [flop.update(clock="clk_core") for flop in f["spare_flops"]])),
    ("two pins swapped on an edge", lambda f, p: (f["pins"][3]["shapes"][0].update(box=[0, 22, 1, 22.2]),
                                                   f["pins"][4]["shapes"][0].update(box=[0, 20, 1, 20.2]))),
    ("pin on a wrong edge", lambda f, p: f["pin_reference"]["pins"][6].update(box=[300, 0, 300.2, 1])),
    ("pin only in the reference", lambda f, p: f["pin_reference"]["pins"].append(
        {"name": "tap_valid", "box": [790, 0, 790.2, 1]})),
    ("pin only in the database", lambda f, p: f["pin_reference"]["pins"].pop(0)),
    ("reference abstract unread", lambda f, p: f.update(pin_reference=None)),
]


def self_test():
    failed = False
    for example, faults in ((example_facts, FAULTS), (compact_example, COMPACT_FAULTS)):
        facts, floorplan = example()
        report = Report()
        check(facts, floorplan, report)
        if report.misses:
            print("self-test: the example design fails: %s" % report.misses)
            failed = True
        for label, fault in faults:
            broken_facts, broken_floorplan = copy.deepcopy(facts), copy.deepcopy(floorplan)
            fault(broken_facts, broken_floorplan)
            report = Report()
            check(broken_facts, broken_floorplan, report)
            if report.misses:
                print("self-test: %-34s caught: %s" % (label, report.misses[0]))
            else:
                print("self-test: %-34s NOT caught" % label)
                failed = True
    print("self-test: %s" % ("FAIL" if failed else "pass"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/tusk_eq/5_detail_place.odb"))
    parser.add_argument("--setup", default=os.path.join(ROOT, "flow/tusk_eq/setup.tcl"))
    parser.add_argument("--floorplan-report", default=None,
                        help="the floorplan stage's floorplan.json (default: reports/ beside the database)")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is not legalized yet, so cells in halos are not judged")
    parser.add_argument("--facts", help="check facts from a JSON file instead of a database")
    parser.add_argument("--write-facts", help="also write the facts read from the database to this file")
    parser.add_argument("--self-test", action="store_true", help="check an example and one fault of each kind")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()

    if arguments.facts:
        with open(arguments.facts) as source:
            loaded = json.load(source)
        facts, floorplan = loaded["facts"], loaded.get("floorplan")
    else:
        if not os.path.exists(arguments.odb):
            print("FAIL check_floorplan: no database %s" % arguments.odb)
            return 1
        facts = dump_facts(arguments.odb, arguments.setup)
        reference_lef = facts["settings"].get("pin_order_lef")
        if reference_lef is not None:
            reference_path = os.path.join(ROOT, reference_lef)
            facts["pin_reference"] = read_lef_pins(reference_path) if os.path.exists(reference_path) else None
        report_path = arguments.floorplan_report or os.path.join(
            os.path.dirname(arguments.odb), "reports", "floorplan.json")
        floorplan = None
        if os.path.exists(report_path):
            with open(report_path) as source:
                floorplan = json.load(source)
        if arguments.write_facts:
            with open(arguments.write_facts, "w") as target:
                json.dump({"facts": facts, "floorplan": floorplan}, target, indent=1)

    report = Report()
    notes = check(facts, floorplan, report, legalized=not arguments.global_placement)
    for note in notes:
        print("check_floorplan: %s" % note)
    for miss in report.misses:
        print("FAIL %s" % miss)
    if report.misses:
        print("check_floorplan: %d misses" % len(report.misses))
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
