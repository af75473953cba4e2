source [file dirname [file dirname [file normalize [info script]]]]/lib/flow.tcl

# parasitics of the repaired, routed database for the second ECO round, in a session of their own
flow_open 9_eco
foreach corner $timing_corners {
  flow_extract_spef $corner $build/9_extract_$corner.spef
}
