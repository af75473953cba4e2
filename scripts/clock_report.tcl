set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/lib/kit.tcl
source $root/flow/$::env(CLOCK_REPORT_DESIGN)/setup.tcl

set corner $::env(CLOCK_REPORT_CORNER)
read_liberty [kit_cell_lib $corner]
foreach master $macro_masters {
  read_liberty [kit_macro_lib $master $corner]
}
read_db $::env(CLOCK_REPORT_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
foreach file $::env(CLOCK_REPORT_SDC) {
  read_sdc $file
}
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
# the pin properties below need a timed graph
report_worst_slack -max

proc pin_of {inst iterm} {
  return [sta::find_pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
}

# a spare flop behind a spare clock gate, whose enable is tied low, is clocked in the shift mode only
proc sink_kind {inst iterm} {
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::clock_gate_cell &&
      [string match $::spare_prefix* [[$driver getInst] getName]]} {
    return held
  }
  return register
}

proc is_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || ([$master isSequential] && [$master getName] ne $::clock_gate_cell)}]
}

set out [open $::env(CLOCK_REPORT_OUT) w]
puts $out "corner $corner"
foreach clock [all_clocks] {
  puts $out "clock [get_name $clock] propagated [get_property $clock is_propagated]"
}
set block [ord::get_db_block]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
puts $out "macros $macro_count"

# every pin of the clock network, walked from the clock ports through buffers and gates down to the sinks
set visited {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending [[$block findBTerm [get_full_name $source]] getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin [pin_of $inst $iterm]
    if {[is_sink $inst]} {
      if {![get_property $pin is_register_clock]} continue
      set kind [sink_kind $inst $iterm]
      set clocks [get_property $pin clocks]
      set name [expr {[llength $clocks] ? [join [lmap clock $clocks {get_name $clock}] ,] : "none"}]
      puts $out [format "sink %s %s %s %s %s %s" [get_full_name $pin] $kind $name \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max]]
      continue
    }
    puts $out [format "tree %s %s" [get_full_name $pin] [get_property $pin slew_max]]
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      puts $out [format "tree %s %s" [get_full_name [pin_of $inst $output]] [get_property [pin_of $inst $output] slew_max]]
      lappend pending [$output getNet]
    }
  }
}

# registers and macro clock pins that no clock reaches
foreach inst [$block getInsts] {
  if {![is_sink $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match $::tie_pattern [[[$driver getInst] getMaster] getName]]} continue
    set pin [pin_of $inst $iterm]
    if {![get_property $pin is_register_clock]} continue
    puts $out [format "sink %s %s none INF -INF 0" [get_full_name $pin] [sink_kind $inst $iterm]]
  }
}
puts $out "end"
close $out
