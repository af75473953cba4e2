# second ECO round: release 1.1's ECO script (flow/tusk_eq/eco.tcl) once more, on the database that the first
# round repaired and routed, with that database's own extraction and a larger setup margin. In the denser band
# the first round's rerouted nets came out slower than its estimate (tap_ready and the engine's phase into
# cap_ready lost up to 0.11 ns), which left them under the kit-revision margin.
set eco_round_setup_margin 0.12
set base_script [file dirname [file dirname [file normalize [info script]]]]/tusk_eq/eco.tcl
set channel [open $base_script]
set text [read $channel]
close $channel
foreach {old new} {
  {read_db $build/7_route.odb} {read_db $build/9_eco.odb}
  {$build/8_extract_$corner.spef} {$build/9_extract_$corner.spef}
  {set setup_margin 0.08} {set setup_margin $::eco_round_setup_margin}
  {write_db $build/9_eco.odb} {write_db $build/9_1_eco.odb}
  {$build/reports/eco_summary.txt} {$build/reports/eco_round_summary.txt}
  {$build/reports/eco_drc.rpt} {$build/reports/eco_round_drc.rpt}
  {$build/reports/eco_antennas.txt} {$build/reports/eco_round_antennas.txt}
} {
  if {[string first $old $text] < 0} {
    error "eco: '$old' is not in $base_script"
  }
  set text [string map [list $old $new] $text]
}
eval $text
