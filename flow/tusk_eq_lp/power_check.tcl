source [file dirname [file dirname [file normalize [info script]]]]/lib/flow.tcl

# One session of the power-recovery stage on one of its databases: the extraction, or the checks with one
# revision of the cell liberty in one mode. The stage starts these sessions and reads their reports.
set stage $::env(FLOW_CHECK_STAGE)
set parasitics $::env(FLOW_CHECK_PARASITICS)
set corners {slow fast typical}

# extraction in a session of its own, because it drops the router's patches from the wires it reads
if {$::env(FLOW_CHECK) eq "extract"} {
  flow_open $stage
  foreach corner $corners {
    flow_extract_spef $corner ${parasitics}_$corner.spef
  }
  exit
}

set liberty $::env(FLOW_CHECK_LIBERTY)
set mode $::env(FLOW_CHECK_MODE)
set setup_bar $::env(FLOW_CHECK_SETUP_BAR)
set hold_bar $::env(FLOW_CHECK_HOLD_BAR)

# the platform copy of the cell liberty is sign-off's revision; the macros stay on the kit's liberty in both
# sessions, because the platform has no 256x16 or 256x32 model
define_corners {*}$corners
foreach corner $corners {
  if {$liberty eq "kit"} {
    set cell_lib [kit_cell_lib $corner]
  } elseif {$liberty eq "platform"} {
    set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $kit_corners $corner].lib
  } else {
    error "power check: FLOW_CHECK_LIBERTY must be kit or platform, not $liberty"
  }
  read_liberty -corner $corner $cell_lib
  puts "liberty: $cell_lib"
  foreach master $macro_masters {
    read_liberty -corner $corner [kit_macro_lib $master $corner]
  }
}
read_db $build/$stage.odb
set ::clock_tree_built 1

# parasitics ahead of the constraints, whose port budgets take their reference registers from the clock
# arrivals when they are read
foreach corner $corners {
  read_spef -corner $corner ${parasitics}_$corner.spef
}
flow_read_sdc [set sdc_$mode]
set report [open $::env(FLOW_CHECK_REPORT) w]

proc database_name {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] getName]
}

# worst slack, and every endpoint under its bar with the instances on its three worst paths
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side bar} [list setup max $setup_bar hold min $hold_bar] {
    puts $report [list worst $corner $check [format %.4f [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]]
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 3 \
                    -unique_paths_to_endpoint -slack_max $bar] {
      set instances {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
          lappend instances [database_name $pin]
        }
      }
      puts $report [list path $corner $check [format %.4f [get_property $path slack]] \
        [get_full_name [get_property $path endpoint]] [lsort -unique $instances]]
    }
  }
}

# slew and load over the liberty limits, each with the instance that drives the net
puts $report [list count slew [sta::max_slew_violation_count]]
puts $report [list count capacitance [sta::max_capacitance_violation_count]]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 4
set text [sta::redirect_string_end]
set check ""
foreach line [split $text "\n"] {
  if {[regexp {^max (slew|capacitance)} $line -> check]} continue
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  set driver ""
  if {$pin ne ""} {
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set driver [database_name $other]
    }
  }
  puts $report [list limit $check $name $driver]
}

# power at the typical corner, with the tool's default activity
if {$mode eq "func"} {
  sta::redirect_string_begin
  report_power -corner typical -digits 5
  set text [sta::redirect_string_end]
  set channel [open $::env(FLOW_CHECK_POWER) w]
  puts $channel $text
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      puts $report [list power $group $internal $switching $leakage $total]
    }
  }
}
close $report
