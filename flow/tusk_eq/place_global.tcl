source [file dirname [file dirname [file normalize [info script]]]]/lib/flow.tcl

flow_open 3_pdn
flow_read_sdc $sdc_func

# a buffer at every switching port
buffer_ports

# spare sites stay empty until the clock tree is built
set block [ord::get_db_block]
foreach cluster [flow_spare_plan] {
  odb::dbBlockage_create $block {*}[lindex $cluster 1]
}
puts "place: [llength [flow_spare_plan]] spare clusters reserved"

global_placement -density $place_density -timing_driven
flow_connect_supplies

flow_save 4_global_place
