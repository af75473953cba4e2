source [file dirname [file dirname [file normalize [info script]]]]/lib/flow.tcl

set started [clock seconds]
set check_script [file dirname [file normalize [info script]]]/power_check.tcl
file mkdir $build/logs
file delete $build/9_2_power.odb

# margins
# The setup bar is the one that the timing ECO sizes to on the kit's cells, and the hold bar that of its hold
# repair. A resize keeps a further guard on top, because the nets of a resized cell are routed again.
set setup_bar 0.12
set hold_bar 0.03
set setup_guard 0.02
set hold_guard 0.01
set limit_share 0.8
set rounds 4

# A figure already under its bar at the start may lose up to clock_noise ns: the rerouted wires couple into the
# clock tree, which moved the capture clock of the worst path by 0.2 ps on the development run.
set clock_noise 0.001

# one extraction, then the checks with both revisions of the cell liberty in both modes side by side; each
# session writes a report of Tcl lists
proc check_database {stage tag} {
  set ::env(FLOW_CHECK_STAGE) $stage
  set ::env(FLOW_CHECK_PARASITICS) $::build/${stage}_rc
  set ::env(FLOW_CHECK) extract
  if {[catch {exec openroad -no_splash -exit $::check_script >& $::build/logs/power_extract_$tag.log}]} {
    error "power: extraction of $stage failed (see $::build/logs/power_extract_$tag.log)"
  }

  set ::env(FLOW_CHECK) timing
  set ::env(FLOW_CHECK_SETUP_BAR) $::setup_bar
  set ::env(FLOW_CHECK_HOLD_BAR) $::hold_bar
  set sessions {}
  foreach liberty {kit platform} {
    foreach mode {func shift} {
      set name ${tag}_${liberty}_$mode
      set ::env(FLOW_CHECK_LIBERTY) $liberty
      set ::env(FLOW_CHECK_MODE) $mode
      set ::env(FLOW_CHECK_REPORT) $::build/reports/power_check_$name.txt
      set ::env(FLOW_CHECK_POWER) $::build/reports/power_recovery_power_${tag}_$liberty.txt
      file delete $::env(FLOW_CHECK_REPORT)
      lappend sessions [list $liberty $mode [open "|openroad -no_splash -exit $::check_script >& $::build/logs/power_check_$name.log" w]]
    }
  }
  set failed {}
  foreach session $sessions {
    lassign $session liberty mode channel
    if {[catch {close $channel}]} {
      lappend failed "$liberty $mode"
    }
  }
  if {[llength $failed]} {
    error "power: check sessions [join $failed {, }] of $stage failed (see $::build/logs/power_check_${tag}_*.log)"
  }

  set results {}
  foreach session $sessions {
    lassign $session liberty mode
    set channel [open $::build/reports/power_check_${tag}_${liberty}_$mode.txt]
    foreach line [split [read $channel] "\n"] {
      if {$line eq ""} continue
      set kind [lindex $line 0]
      if {$kind eq "worst"} {
        lassign $line kind corner check slack
        dict set results worst [list $liberty $mode $corner $check] $slack
      } elseif {$kind eq "path"} {
        dict lappend results paths [list $liberty $mode {*}[lrange $line 1 end]]
      } elseif {$kind eq "limit"} {
        dict lappend results limits [list $liberty $mode {*}[lrange $line 1 end]]
      } elseif {$kind eq "count"} {
        dict set results count [list $liberty $mode [lindex $line 1]] [lindex $line 2]
      } elseif {$kind eq "power"} {
        dict set results power [list $liberty [lindex $line 1]] [lrange $line 2 end]
      }
    }
    close $channel
    foreach corner {slow fast} {
      foreach check {setup hold} {
        if {![dict exists $results worst [list $liberty $mode $corner $check]]} {
          error "power: no $check slack at $corner in the $liberty $mode check of $stage"
        }
      }
    }
  }
  return $results
}

# the starting database on its own extraction
set before [check_database 9_1_eco before]

# the kit's liberty, as the flow reads it, with the typical corner for the power of each cell
set timing_corners {slow fast typical}
flow_open 9_1_eco
set ::clock_tree_built 1
foreach corner $timing_corners {
  read_spef -corner $corner $build/9_1_eco_rc_$corner.spef
}
flow_read_sdc $sdc_func
set block [ord::get_db_block]

# release 1.1's ECO procedures for decap room and legalization, read from its script
set eco_script $flow_root/tusk_eq/eco.tcl
set channel [open $eco_script]
set eco_text [read $channel]
close $channel
set start [string first "# the route stage's decap cells are LOCKED" $eco_text]
set end [string first "set row_step " $eco_text]
if {$start < 0 || $end < $start} {
  error "power: the decap procedures of $eco_script are not where this script expects them"
}
eval [string range $eco_text $start $end-1]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set decaps_deleted 0

proc record_placement {} {
  set ::masters_before {}
  set ::locations_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::masters_before [$inst getName] [[$inst getMaster] getName]
    dict set ::locations_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# incremental routing keeps the route stage's capacities
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
record_placement
global_route -start_incremental

# sizes of each cell family, smallest first
set sizes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(sg13g2_.+)_(\d+)$} [$master getName] -> family size] && [$master getName] ni $dont_use_cells} {
      dict lappend sizes $family [list $size [$master getName]]
    }
  }
}
dict for {family entries} $sizes {
  dict set sizes $family [lsort -integer -index 0 $entries]
}

# pin box of a net in dbu, grown by a margin
proc net_box {net margin} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x0 [set y0 1e12]
  set x1 [set y1 -1e12]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# protected nets
# Rerouting disturbs the nets around the new wires, through coupling and the router's own rip-up: on the
# development run an untouched 97 fF net on the worst path gained 21 fF. No net is rerouted within
# protect_halo of a net on a path that starts within protect_setup or protect_hold of its bar.
set protect_setup 0.03
set protect_hold 0.02
set protect_halo 10.0
set protected {}
foreach {side corner bar} [list max slow [expr {$setup_bar + $protect_setup}] min fast [expr {$hold_bar + $protect_hold}]] {
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 5 \
                  -unique_paths_to_endpoint -slack_max $bar] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set protected [$net getName] 1
      }
    }
  }
}
set protected_boxes {}
foreach name [dict keys $protected] {
  lappend protected_boxes [net_box [$block findNet $name] [flow_dbu $protect_halo]]
}
puts "power: [dict size $protected] nets protected"

# candidates
# Standard cells with a smaller size of their own family. Left out: the clock network (tree buffers, clock gates and
# whatever a clock passes), flip-flops, spares, ties, decaps, fillers, diodes, dont_touch and fixed cells, every
# driver of a macro input, which the ECO sized for the macros' 0.595 ns slew limit, and every cell on a net of
# more than wire_limit pF of wire: rerouted nets over 40 fF came out up to 66 fF heavier on the development run,
# shorter ones at most 8 fF.
set wire_limit 0.03
set slow [sta::find_scene slow]
set typical [sta::find_scene typical]
set candidates {}
foreach sta_inst [get_cells -quiet *] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master isSequential] || [$inst isDoNotTouch]} continue
  if {[$inst getPlacementStatus] ne "PLACED" || [string match $spare_prefix* [$inst getName]]} continue
  if {$name in $decap_cells || $name eq $clock_gate_cell || [string match $tie_pattern $name] || [string match *antenna* $name]} continue
  if {![regexp {^(sg13g2_.+)_(\d+)$} $name -> family size] || ![dict exists $sizes $family]} continue
  set smaller {}
  foreach entry [dict get $sizes $family] {
    if {[lindex $entry 0] < $size} {
      lappend smaller [lindex $entry 1]
    }
  }
  if {![llength $smaller]} continue
  set excluded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK"} {
      set excluded 1
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set excluded 1
        }
      }
    }
  }
  set box {}
  foreach pin [get_pins -quiet -of_objects $sta_inst] {
    if {[get_property $pin is_clock]} {
      set excluded 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[sta::Net_wire_capacitance $net $slow max] * 1e12 > $wire_limit} {
      set excluded 1
    }
    lappend box [net_box [sta::sta_to_db_net $net] 0]
  }
  if {$excluded} continue
  foreach pins $box {
    lassign $pins x0 y0 x1 y1
    foreach other $protected_boxes {
      if {$x0 <= [lindex $other 2] && $x1 >= [lindex $other 0] && $y0 <= [lindex $other 3] && $y1 >= [lindex $other 1]} {
        set excluded 1
        break
      }
    }
  }
  if {$excluded} continue
  set power [sta::instance_power $sta_inst $typical]
  lappend candidates [list $sta_inst $smaller [expr {[lindex $power 0] + [lindex $power 1]}]]
}
set candidates [lsort -real -decreasing -index 2 $candidates]
puts "power: [llength $candidates] candidate cells"

# pins whose paths a resize of the cell can slow: its outputs, the drivers of its input nets (their other loads
# see less capacitance) and the outputs of its loads (a slower edge into a gate reaches every path through it,
# since the worst slew at a gate output is propagated)
proc watched_pins {sta_inst} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $sta_inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend pins {*}[get_pins -quiet -of_objects [get_cells -quiet -of_objects $load] -filter "direction == output"]
      }
    } else {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return $pins
}

proc margins_kept {pins} {
  foreach pin $pins {
    if {[get_property $pin slack_max] < $::setup_bar + $::setup_guard || [get_property $pin slack_min] < $::hold_bar + $::hold_guard} {
      return 0
    }
  }
  return 1
}

# every slew and load on the cell's output nets within limit_share of its liberty limit
proc limits_kept {sta_inst} {
  foreach pin [get_pins -quiet -of_objects $sta_inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -net $net -digits 4
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> limit value]} {
        if {$value > $::limit_share * $limit} {
          return 0
        }
      }
    }
  }
  return 1
}

# downsizing, highest power first, each cell to the smallest size that keeps the margins
set resized {}
set handles {}
foreach candidate $candidates {
  lassign $candidate sta_inst smaller
  set pins [watched_pins $sta_inst]
  if {![margins_kept $pins]} continue
  set original [get_property $sta_inst ref_name]
  foreach master $smaller {
    replace_cell $sta_inst $master
    if {[margins_kept $pins] && [limits_kept $sta_inst]} {
      set name [[sta::sta_to_db_inst $sta_inst] getName]
      dict set resized $name [list $original $master]
      dict set handles $name $sta_inst
      break
    }
    replace_cell $sta_inst $original
  }
}
puts "power: [dict size $resized] cells downsized"

# instances on the nets of a path's instances, clock nets aside
proc path_neighbours {names} {
  set block [ord::get_db_block]
  set found {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    dict set found $name 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        dict set found [[$other getInst] getName] 1
      }
    }
  }
  return [dict keys $found]
}

# resizes still in place involved in a finding of the check sessions: a path under its bar through or beside a
# resized cell, or a slew or load over the limit on a net that a resized cell drives
proc resizes_to_take_back {results} {
  set found {}
  if {[dict exists $results paths]} {
    foreach path [dict get $results paths] {
      lassign $path liberty mode corner check slack endpoint names
      foreach name [path_neighbours $names] {
        if {[dict exists $::resized $name] && ![dict exists $::taken_back $name] && ![dict exists $found $name]} {
          dict set found $name "$check $slack ns ($liberty $mode $corner) at $endpoint"
        }
      }
    }
  }
  if {[dict exists $results limits]} {
    foreach limit [dict get $results limits] {
      lassign $limit liberty mode check pin driver
      if {[dict exists $::resized $driver] && ![dict exists $::taken_back $driver] && ![dict exists $found $driver]} {
        dict set found $driver "$check over the limit ($liberty $mode) at $pin"
      }
    }
  }
  return $found
}

# placement, wires and routing of every cell that changed since the last route
proc route_changes {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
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
  check_placement -verbose

  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters_before $name] && [dict get $::masters_before $name] eq [[$inst getMaster] getName]
        && [dict get $::locations_before $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "power: [dict size $nets] nets rerouted"
  detailed_route -output_drc $::build/reports/power_recovery_drc.rpt -verbose 1
  return [dict size $nets]
}

# antenna violations on the input nets of resized cells
proc antenna_receivers {} {
  set block [ord::get_db_block]
  set found {}
  set checked {}
  dict for {name masters} $::resized {
    if {[dict exists $::taken_back $name]} continue
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {![dict exists $checked [$net getName]]} {
        dict set checked [$net getName] [check_antennas -net [$net getName]]
      }
      if {[dict get $checked [$net getName]]} {
        dict set found $name "antenna on [$net getName]"
      }
    }
  }
  return $found
}

# route, check and take back until the checks find no resize to take back
set taken_back {}
set round 0
set rerouted 0
while 1 {
  incr round
  incr rerouted [route_changes]

  # a resized receiver on a net over the antenna rule is taken back; other nets get diodes as in the ECO
  set findings {}
  if {[check_antennas]} {
    set findings [antenna_receivers]
    if {![dict size $findings]} {
      set repair 0
      while {[check_antennas] && $repair < 3} {
        repair_antennas -ratio_margin 20
        flow_connect_supplies
        detailed_route -output_drc $build/reports/power_recovery_drc.rpt -verbose 1
        incr repair
      }
    }
  }
  set antennas [check_antennas -report_file $build/reports/power_recovery_antennas.txt]
  set violations [drt::detailed_route_num_drvs]
  flow_connect_supplies
  check_placement -verbose
  write_db $build/9_2_power_trial.odb

  set after [check_database 9_2_power_trial round$round]
  dict for {name reason} [resizes_to_take_back $after] {
    if {![dict exists $findings $name]} {
      dict set findings $name $reason
    }
  }
  puts "power: round $round, $violations router violations, $antennas antenna nets, [dict size $findings] resizes to take back"
  if {![dict size $findings] || $round == $rounds} break

  record_placement
  global_route -start_incremental
  dict for {name reason} $findings {
    replace_cell [dict get $handles $name] [lindex [dict get $resized $name] 0]
    dict set taken_back $name [list $round $reason]
  }
}

# findings left after the last round
set failures {}
if {[dict size $findings]} {
  lappend failures "[dict size $findings] resizes still involved in violations after $rounds rounds"
}
if {$violations} {
  lappend failures "$violations router violations"
}
if {$antennas} {
  lappend failures "$antennas nets over the antenna rule"
}
dict for {key count} [dict get $after count] {
  if {$count} {
    lappend failures "$count [lindex $key 2] violations ([lrange $key 0 1])"
  }
}

# bars
proc endpoints_under {results key} {
  set found {}
  if {[dict exists $results paths]} {
    foreach path [dict get $results paths] {
      if {[lrange $path 0 3] eq $key} {
        dict set found [lindex $path 5] 1
      }
    }
  }
  return [dict size $found]
}
set slack_lines {}
foreach liberty {kit platform} {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      foreach {check bar} [list setup $setup_bar hold $hold_bar] {
        set key [list $liberty $mode $corner $check]
        set start [dict get $before worst $key]
        set end [dict get $after worst $key]
        set floor [expr {$start < $bar ? $start - $clock_noise : $bar}]
        set verdict [expr {$end >= $floor ? "pass" : "FAIL"}]
        lappend slack_lines [format "%-8s %-5s %-4s %-5s %8.4f %8.4f %8.4f %6d %6d  %s" $liberty $mode $corner $check \
          $start $end $floor [endpoints_under $before $key] [endpoints_under $after $key] $verdict]
        if {$verdict eq "FAIL"} {
          lappend failures [format "%s slack %.4f ns under %.4f ns (%s %s %s)" $check $end $floor $liberty $mode $corner]
        }
      }
    }
  }
}

# per-resize list
set kept {}
set channel [open $build/reports/power_recovery_cells.txt w]
puts $channel [format "%-60s %-18s %-18s %s" instance before after state]
foreach name [lsort [dict keys $resized]] {
  lassign [dict get $resized $name] original master
  if {[dict exists $taken_back $name]} {
    lassign [dict get $taken_back $name] taken_round reason
    puts $channel [format "%-60s %-18s %-18s taken back in round %d: %s" $name $original $master $taken_round $reason]
  } else {
    puts $channel [format "%-60s %-18s %-18s kept" $name $original $master]
    dict incr kept "$original -> $master"
  }
}
close $channel

# summary
proc power_line {results liberty} {
  set line ""
  foreach group {Sequential Combinational Clock Macro Total} {
    append line [format " %s %.3f" [string tolower $group] [expr {[lindex [dict get $results power [list $liberty $group]] 3] * 1e3}]]
  }
  return $line
}
set reasons {}
dict for {name entry} $taken_back {
  dict incr reasons [lindex [split [lindex $entry 1]] 0]
}
set channel [open $build/reports/power_recovery.txt w]
puts $channel "input 9_1_eco"
puts $channel "protected_nets [dict size $protected]"
puts $channel "candidate_cells [llength $candidates]"
puts $channel "cells_downsized [dict size $resized]"
puts $channel "cells_taken_back [dict size $taken_back]"
dict for {reason count} $reasons {
  puts $channel "taken_back_$reason $count"
}
puts $channel "cells_kept [expr {[dict size $resized] - [dict size $taken_back]}]"
foreach change [lsort [dict keys $kept]] {
  puts $channel "kept $change [dict get $kept $change]"
}
puts $channel "rounds $round"
puts $channel "nets_rerouted $rerouted"
puts $channel "decaps_deleted $decaps_deleted"
puts $channel "router_violations $violations"
puts $channel "antenna_nets $antennas"
foreach liberty {kit platform} {
  puts $channel "power_mw_before_$liberty[power_line $before $liberty]"
  puts $channel "power_mw_after_$liberty[power_line $after $liberty]"
}
puts $channel "power_note typical corner, each revision's typical cell liberty, the tool's default activity (not the sign-off workload)"
puts $channel ""
puts $channel "slack in ns, floor = the bar or, for a figure under it at the start, that figure less clock_noise;"
puts $channel "under = endpoints under the bar at the start and at the end"
puts $channel [format "%-8s %-5s %-4s %-5s %8s %8s %8s %6s %6s  %s" liberty mode corner check start end floor under under verdict]
puts $channel [join $slack_lines "\n"]
puts $channel ""
puts $channel "runtime_s [expr {[clock seconds] - $started}]"
if {[llength $failures]} {
  puts $channel "result FAIL"
  foreach failure $failures {
    puts $channel "failure $failure"
  }
} else {
  puts $channel "result PASS"
}
close $channel

if {[llength $failures]} {
  error "power: [join $failures {; }] (see $build/reports/power_recovery.txt)"
}
file rename -force $build/9_2_power_trial.odb $build/9_2_power.odb
foreach corner {slow fast typical} {
  file rename -force $build/9_2_power_trial_rc_$corner.spef $build/9_2_power_rc_$corner.spef
}
puts "power: [dict size $resized] downsized, [dict size $taken_back] taken back, result in 9_2_power.odb"
