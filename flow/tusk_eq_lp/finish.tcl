# release 1.1's finishing script (flow/tusk_eq/finish.tcl) on the power-recovery stage's database
set base_script [file dirname [file dirname [file normalize [info script]]]]/tusk_eq/finish.tcl
set channel [open $base_script]
set text [read $channel]
close $channel
if {[string first "flow_open 9_eco\n" $text] < 0} {
  error "finish: $base_script does not open 9_eco"
}
eval [string map [list "flow_open 9_eco\n" "flow_open 9_2_power\n"] $text]
