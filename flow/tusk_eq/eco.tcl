source [file dirname [file dirname [file normalize [info script]]]]/lib/flow.tcl

# the detailed router takes eight threads
set_thread_count 8

set ::clock_tree_built [expr {![info exists ::env(FLOW_IDEAL_CLOCKS)]}]
flow_read_liberty
read_db $build/7_route.odb
flow_set_layers

# parasitics extracted from the routed database by the extraction stage, ahead of the constraints, whose port
# budgets take their reference registers from the clock arrivals when they are read
foreach corner $timing_corners {
  read_spef -corner $corner $build/8_extract_$corner.spef
}
flow_read_sdc $sdc_func
set block [ord::get_db_block]

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_before $hold_before]
set report [open $build/reports/eco_summary.txt w]
puts $report [format "setup_slack_before %.3f" $setup_before]
puts $report [format "hold_slack_before %.3f" $hold_before]
close $report
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
puts "eco: $slew_before slew and $capacitance_before load violations"
# placement and pins before the repair
set masters_before {}
set locations_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set locations_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# incremental routing keeps the route stage's capacities
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers

# the route stage's decap cells are LOCKED, so placement cannot move them. Ahead of each legalization the
# decaps in a window around every new or resized cell are deleted, and afterwards each one whose sites
# stayed free is put back, so that only the decaps on sites that a new or resized cell took are lost.
proc row_key {box} {
  return [expr {[$box yMin] / $::row_step}]
}

proc decap_make_room {} {
  set block [ord::get_db_block]
  set decaps {}
  set changed {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::decap_cells} {
      dict lappend decaps [row_key [$inst getBBox]] $inst
    } elseif {![dict exists $::masters_before [$inst getName]] || [dict get $::masters_before [$inst getName]] ne $master} {
      lappend changed $inst
    }
  }
  set removed {}
  foreach inst $changed {
    set box [$inst getBBox]
    set reach [expr {2 * [[$inst getMaster] getWidth]}]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    for {set row [expr {[row_key $box] - 1}]} {$row <= [row_key $box] + 1} {incr row} {
      if {![dict exists $decaps $row]} continue
      set kept {}
      foreach decap [dict get $decaps $row] {
        set decap_box [$decap getBBox]
        if {[$decap_box xMin] < $x1 && [$decap_box xMax] > $x0 && [$decap_box yMin] < [$box yMax] && [$decap_box yMax] > [$box yMin]} {
          lappend removed [list [$decap getName] [[$decap getMaster] getName] {*}[$decap getLocation] [$decap getOrient]]
          odb::dbInst_destroy $decap
        } else {
          lappend kept $decap
        }
      }
      dict set decaps $row $kept
    }
  }
  return $removed
}

proc decap_restore {removed} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend cells [row_key [$inst getBBox]] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  set restored 0
  foreach decap $removed {
    lassign $decap name master x y orient
    set width [[$db findMaster $master] getWidth]
    set row [expr {$y / $::row_step}]
    set free 1
    if {[dict exists $cells $row]} {
      foreach span [dict get $cells $row] {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr restored
    }
  }
  incr ::decaps_deleted [expr {[llength $removed] - $restored}]
  puts "eco: [expr {[llength $removed] - $restored}] decap cells deleted for new or resized cells"
}

proc legalize {} {
  set removed [decap_make_room]
  detailed_placement
  decap_restore $removed
}

set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set decaps_deleted 0

# one repair a round, each closed by placement and an incremental global route, so that the next
# repair sees current routes
proc repair_round {options} {
  global_route -start_incremental
  repair_timing {*}$options

  # only new and resized cells move
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $::masters_before $name] && [dict get $::masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
}

# setup first, while every net still has its extracted parasitics: a net that a later step buffers keeps the
# whole wire's parasitics on its driver side until the end of the stage. Setup is mended by sizing and pin
# swaps only, because on a routed block the resizer rebuilds each net it buffers or unbuffers from its routes
# and stops on the first one it cannot trace (RSZ-0074). The margin is for the kit's cell library, which the
# flow reads and a chip's top level reads too.
set setup_margin 0.08
if {[sta::worst_slack -max] < $setup_margin} {
  repair_round [list -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal]
}

# slew and load next, with the margins of the earlier stages: after routing a few long nets into the
# macros' inputs exceed the macros' 0.595 ns slew limit. A net that the resizer cannot trace on the routed
# database stops it (RSZ-0074), and the stage then goes on with what it has repaired.
global_route -start_incremental

# each macro input is driven from within a short distance: a long wire into a macro pin came out up to
# 0.2 ns slower in sign-off's extraction than in the flow's, against the macros' 0.595 ns slew limit, so
# a buffer next to the pin takes over every input whose driver is further away
set macro_buffer sg13g2_buf_4
set macro_driver_distance 30.0
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [flow_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
    if {$distance <= $macro_driver_distance} continue
    set box [$inst getBBox]
    set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - [flow_dbu [expr {$macro_halo + 2.0}]] : [$box yMax] + [flow_dbu [expr {$macro_halo + 2.0}]]}]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $macro_buffer -net [get_nets -of_objects [get_pins $pin_name]] -load_pins [get_pins $pin_name] \
      -location [list [flow_microns $pin_x] [flow_microns $y]] \
      -buffer_name macro_input_$macro_buffers -net_name macro_input_${macro_buffers}_net
    incr macro_buffers
  }
}
puts "eco: $macro_buffers buffers at macro inputs"


if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
  puts "eco: repair_design stopped: $message"
}
legalize
global_route -end_incremental

# repair
if {$hold_before < 0} {
  repair_round {-hold -hold_margin 0.03}
}

# macro data inputs get a larger hold margin than the rest, because their hold differs most between the
# kit's cell library and the copy that sign-off reads; a delay cell at the pin, where setup has room. A
# buffer there was too little: the sample memory's data inputs kept 0.018 ns with the kit's cells in sign-off's
# extraction, since the stage judges the new nets without parasitics.
set macro_hold_margin 0.08
set macro_hold_setup_room 0.6
set macro_hold_cell sg13g2_dlygate4sd1_1
set macro_hold_buffers 0
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set hold [get_property [get_pins $pin_name] slack_min]
    set setup [get_property [get_pins $pin_name] slack_max]
    if {![string is double -strict $hold] || $hold >= $macro_hold_margin || $setup < $macro_hold_setup_room} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - [flow_dbu [expr {$macro_halo + 6.0}]] : [$box yMax] + [flow_dbu [expr {$macro_halo + 6.0}]]}]
    insert_buffer -buffer_cell $macro_hold_cell -net [get_nets -of_objects [get_pins $pin_name]] -load_pins [get_pins $pin_name] \
      -location [list [flow_microns $pin_x] [flow_microns $y]] \
      -buffer_name macro_hold_$macro_hold_buffers -net_name macro_hold_${macro_hold_buffers}_net
    incr macro_hold_buffers
  }
}
puts "eco: $macro_hold_buffers hold buffers at macro inputs"
legalize
global_route -end_incremental

check_placement -verbose
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]

# wires of every net whose pins changed or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations_before $name] || [dict get $locations_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]
      || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [net_pins $net]
  set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved [lindex $pin 0]]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched $changed
}
puts "eco: [dict size $moved] cells new or moved, $touched nets rerouted"

# route and supplies; fill follows in the finishing stage
set violations 0
if {$touched} {
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

  # rerouted long nets can break the antenna rule again; the margin covers nets just at the limit
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas -ratio_margin 20
    flow_connect_supplies
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
    incr round
  }
  set violations [drt::detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
puts "eco: $antennas nets over the antenna rule"
flow_connect_supplies
check_placement -verbose

write_db $build/9_eco.odb

set report [open $build/reports/eco_summary.txt a]
puts $report [format "setup_slack_after_repair %.3f" $setup_after]
puts $report [format "hold_slack_after_repair %.3f" $hold_after]
puts $report "macro_hold_buffers $macro_hold_buffers"
puts $report "decaps_deleted $decaps_deleted"
puts $report "cells_new_or_moved [dict size $moved]"
puts $report "nets_rerouted $touched"
puts $report "router_violations $violations"
puts $report "antenna_nets $antennas"
close $report
