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

# worst setup and hold through the output of every spare that the change uses
set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_*_tie* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend spares "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {![llength $spares]} {
  error "patch_timing: no spare output is connected"
}
foreach pin [lsort $spares] {
  foreach {check delay} {setup max hold min} {
    set paths [sta::find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      error "patch_timing: no $check path through $pin"
    }
    set path [lindex $paths 0]
    puts [format "%-6s %-5s %-8s %-5s %-24s %+.3f  %s -> %s" $mode $corner $liberty $check $pin \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
