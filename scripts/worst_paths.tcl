source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/flow.tcl

# one corner and one mode a session, as in sign-off
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set timing_corners [list $corner]

# PATHS_LIBERTY=platform reads sign-off's revision of the cell liberty, the OpenROAD-flow-scripts platform copy.
# The macros stay on the kit's liberty in both cases, because the platform has no 256x16 or 256x32 model.
set liberty [expr {[info exists ::env(PATHS_LIBERTY)] ? $::env(PATHS_LIBERTY) : "kit"}]
if {$liberty eq "kit"} {
  set cell_lib [kit_cell_lib $corner]
} elseif {$liberty eq "platform"} {
  set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $kit_corners $corner].lib
} else {
  error "worst_paths: PATHS_LIBERTY must be kit or platform, not $liberty"
}
define_corners $corner
read_liberty -corner $corner $cell_lib
puts "liberty: $cell_lib"
foreach master $macro_masters {
  read_liberty -corner $corner [kit_macro_lib $master $corner]
  puts "liberty: [kit_macro_lib $master $corner]"
}

read_db $::env(PATHS_ODB)
set ::clock_tree_built 1

# parasitics before the constraints, as in sign-off, because the port budgets take their reference register from
# the clock arrivals when the sdc is read
read_spef -corner $corner $::env(PATHS_SPEF)
flow_read_sdc [set sdc_$mode]

proc name {object} {
  return [get_full_name $object]
}

proc on_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [[$inst getMaster] isBlock]
}

proc master_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
}

# unclocked inputs (a reset under set_max_delay) have no launching clock
proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return none
  }
  return [get_name $clock]
}

# what limits a path, from its ends
proc path_class {start end} {
  set start_name [name $start]
  set end_name [name $end]
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return "port budget"
  }
  if {[on_macro $start]} {
    return "macro read"
  }
  if {[on_macro $end]} {
    return "macro input"
  }
  if {[string match $::clock_gate_cell [master_of $end]]} {
    return "clock gate"
  }
  if {[string match $::loop_register_pattern $start_name] && [string match $::loop_register_pattern $end_name]} {
    return "divider loop"
  }
  if {[string match *u_divider* $end_name]} {
    return "divider"
  }
  return "register"
}

set report [open $::env(PATHS_REPORT) w]
foreach side {max min} {
  set worst {}
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    set class [path_class $start $end]
    if {$launch ne $capture && $launch ne "none"} {
      set class "crossing"
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [name $start] [name $end] $launch $capture]
    }
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set rows {}
  dict for {class row} $worst {
    lappend rows [linsert $row 1 $class]
  }
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack class start end launch capture
    puts $report [format "%s %s %s %-12s %8.3f  %s (%s) -> %s (%s)" $mode $corner $check $class $slack $start $launch $end $capture]
  }
}
close $report
