source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/flow.tcl

# slack at every clock gate's enable, one corner and one mode a session, on either revision of the cell liberty
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set liberty $::env(PATHS_LIBERTY)
if {$liberty eq "kit"} {
  set cell_lib [kit_cell_lib $corner]
} elseif {$liberty eq "platform"} {
  set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $kit_corners $corner].lib
} else {
  error "gate_margin: PATHS_LIBERTY must be kit or platform, not $liberty"
}
define_corners $corner
read_liberty -corner $corner $cell_lib
puts "liberty: $cell_lib"
foreach master $macro_masters {
  read_liberty -corner $corner [kit_macro_lib $master $corner]
}
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_spef -corner $corner $::env(PATHS_SPEF)
flow_read_sdc [set sdc_$mode]

set report [open $::env(PATHS_REPORT) w]
puts $report "gate\tsetup_ns\thold_ns"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell || [string match $spare_prefix* [$inst getName]]} continue
  set pin [get_pins [string map {\\ {}} [$inst getName]]/GATE]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "gate_margin: no slack at [get_full_name $pin] ($setup, $hold)"
  }
  puts $report [format "%s\t%.3f\t%.3f" [string map {\\ {}} [$inst getName]] $setup $hold]
  incr count
}
close $report
puts "gate_margin: $count clock gates, $liberty liberty, $mode $corner"
