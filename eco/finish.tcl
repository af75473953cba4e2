source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/flow.tcl

flow_read_liberty
flow_read_lef
read_def $build/3_splice.def
flow_set_layers
set block [ord::get_db_block]

# placement status and dont_touch as the rewired database had them
set channel [open $build/restore.tcl]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line kind name value
  switch $kind {
    status {
      [$block findInst $name] setPlacementStatus $value
    }
    inst_dont_touch {
      [$block findInst $name] setDoNotTouch 1
    }
    net_dont_touch {
      [$block findNet $name] setDoNotTouch 1
    }
  }
}
close $channel

# a diode would be a base-layer change, so an antenna violation stops the change
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
puts "eco: $antennas nets over the antenna rule"
if {$antennas} {
  exit 1
}
check_placement -verbose

flow_save 8_finish
set final $::env(FLOW_FINAL)
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [$master getName] in $decap_cells} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $final/$design.v
