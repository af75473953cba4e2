# release 1.1's synthesis script (flow/synth.tcl) with register-bank clock gates put in ahead of the flop mapping
set base_script [file dirname [file dirname [file normalize [info script]]]]/synth.tcl
set channel [open $base_script]
set text [read $channel]
close $channel
set flow_root_line {set flow_root [file dirname [file normalize [info script]]]}
set mapping_line "dfflibmap -liberty \$cell_lib {*}\$dont_use\n"
foreach line [list $flow_root_line $mapping_line] {
  if {[string first $line $text] < 0} {
    error "synthesis: '[string trim $line]' is not in $base_script"
  }
}

set gating {
# register-bank clock gates
set project_root [file dirname $flow_root]
write_json $build/gating_netlist.json
exec python3 $project_root/scripts/clock_gating.py plan --netlist $build/gating_netlist.json --rules $bank_gate_rules \
  --ungated $build/ungated_flops.txt --table $build/reports/clock_gating_groups.tsv >@ stdout
select -read $build/ungated_flops.txt
dffunmap -ce-only
select -clear
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE
write_json $build/gated_netlist.json
exec python3 $project_root/scripts/clock_gating.py names --netlist $build/gated_netlist.json --prefix $bank_gate_prefix \
  --scan-enable $scan_enable_port --script $build/gate_names.ys >@ stdout
script $build/gate_names.ys
write_verilog -noattr $build/reports/gated_generic.v

}
set text [string map [list $flow_root_line "set flow_root [file dirname $base_script]" $mapping_line "$gating$mapping_line"] $text]
eval $text
