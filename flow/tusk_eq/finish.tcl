source [file dirname [file dirname [file normalize [info script]]]]/lib/flow.tcl

flow_open 9_eco

# fill, plain spacers in the gaps that the route stage's decap cells left
set fill_cells sg13g2_fill_*
filler_placement $fill_cells
flow_connect_supplies
check_placement -verbose

flow_save 8_finish

# final database and netlist, read by sign-off and by the stream and views steps
set final $::env(FLOW_FINAL)
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match $fill_cells [$master getName]] || [$master getName] in $decap_cells} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $final/$design.v
