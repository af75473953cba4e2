source [file dirname [file dirname [file normalize [info script]]]]/lib/flow.tcl

# the router's run time scales well up to eight threads
set_thread_count 8

# FLOW_INPUT names another database, and FLOW_IDEAL_CLOCKS times one from before the clock tree
set input [expr {[info exists ::env(FLOW_INPUT)] ? $::env(FLOW_INPUT) : "6_cts"}]
set ::clock_tree_built [expr {![info exists ::env(FLOW_IDEAL_CLOCKS)]}]
flow_open $input
flow_read_sdc $sdc_func

# port diodes
# a wire at the top charges the first gate behind an input pin, and one port buffer's gate (0.18 um2) stands
# only about 180 um of minimum-width metal under the kit's area ratio of 200, so every input that reaches a
# gate gets a diode beside that gate
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$iterm getInst]
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} continue
  set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
  [$diode findITerm A] connect $net
  lassign [$nearest getLocation] x y
  $diode setOrient [$nearest getOrient]
  $diode setLocation [expr {$x + [[$nearest getMaster] getWidth]}] $y
  $diode setPlacementStatus PLACED
  incr diodes
}
flow_connect_supplies
detailed_placement
check_placement -verbose
puts "route: $diodes port diodes"

# layers and capacity
# metal2 and metal3 keep most of their tracks for pin access and short hops, because crowding them slows
# detailed routing on this kit. The tracks were made at the floorplan on the cells' 0.48 um and 0.42 um grid.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# global route
pin_access
tee -file $build/reports/route_global.txt [list global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/route_congestion.rpt]

# the congestion table ends with a total line of horizontal, vertical and total overflow
set channel [open $build/reports/route_global.txt]
set overflow ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
    set overflow $total
  }
}
close $channel
if {$overflow eq ""} {
  error "route: no congestion table in $build/reports/route_global.txt"
}
puts "route: global route overflow $overflow"
if {$overflow > 0} {
  write_db $build/7_route_congested.odb
  puts "route: global route overflow is $overflow, detailed routing not started (see $build/reports/route_congestion.rpt and 7_route_congested.odb)"
  exit 1
}

# timing on global route wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $build/reports/route_global_timing.txt
report_tns -max -digits 3 >> $build/reports/route_global_timing.txt
report_worst_slack -min -digits 3 >> $build/reports/route_global_timing.txt
report_tns -min -digits 3 >> $build/reports/route_global_timing.txt

# antennas on the global route
repair_antennas -iterations 5
flow_connect_supplies
check_placement -verbose
check_antennas -report_file $build/reports/route_global_antennas.txt

# decoupling capacitance
# decap cells go in before detailed routing, so that the router sees their metal1 supply shapes. Small
# spacers close the gaps that decap widths cannot, and are taken out again before the router runs. They keep
# clear of the diodes and of the rows along the macro pin edges, and every decap across a reserve line (one
# each decap_reserve_pitch in x) is left out, so the ECO finds free sites near its cells. LOCKED keeps them
# through remove_fillers, which deletes only unlocked spacers.
filler_placement -prefix $decap_prefix [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
set row_height [flow_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set keepouts {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq [$diode_master getName]} {
    set clearance [flow_dbu $decap_diode_clearance]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
  } elseif {[[$inst getMaster] isBlock]} {
    set pins_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found x y
      incr pins_y $y
      incr count
    }
    set depth [flow_dbu [expr {$macro_halo + $decap_macro_rows * $row_height}]]
    set halo [flow_dbu $macro_halo]
    if {$pins_y / $count < ([$box yMin] + [$box yMax]) / 2} {
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $depth}] [expr {[$box xMax] + $halo}] [$box yMin]]
    } else {
      lappend keepouts [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $depth}]]
    }
  }
}
set reserve_pitch [flow_dbu $decap_reserve_pitch]
set decaps 0
set removed 0
foreach inst [$block getInsts] {
  if {![string match $decap_prefix* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ni $decap_cells} {
    odb::dbInst_destroy $inst
    continue
  }
  set box [$inst getBBox]
  set clear [expr {[$box xMin] / $reserve_pitch == ([$box xMax] - 1) / $reserve_pitch}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set clear 0
      break
    }
  }
  if {$clear} {
    $inst setPlacementStatus LOCKED
    incr decaps
  } else {
    odb::dbInst_destroy $inst
    incr removed
  }
}
flow_connect_supplies
check_placement -verbose
puts "route: $decaps decap cells, $removed left out at diodes, macro pin rows and reserve lines"

# detailed route
set route_options [list \
  -output_drc $build/reports/route_drc.rpt \
  -verbose 1]
detailed_route {*}$route_options

# long reroutes can break the antenna rule again, so diodes and routing are repeated a few rounds
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  flow_connect_supplies
  detailed_route {*}$route_options
  incr round
}
set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
set violations [drt::detailed_route_num_drvs]

flow_save 7_route

set report [open $build/reports/route_summary.txt w]
puts $report "input $input"
puts $report "global_route_overflow $overflow"
puts $report "router_violations $violations"
puts $report "antenna_nets $antennas"
puts $report "antenna_rounds $round"
close $report
puts "route: $violations router violations, $antennas nets over the antenna rule"
