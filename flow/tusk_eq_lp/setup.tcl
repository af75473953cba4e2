# tusk_eq_lp: release 1.2's function on release 1.1's outline, pins and grid, with register-bank clock gates.
# Every setting is release 1.1's (flow/tusk_eq/setup.tcl) except the ones below.
source [file dirname [file dirname [file normalize [info script]]]]/tusk_eq/setup.tcl

# register-bank clock gates
set bank_gate_prefix clock_gate_
set bank_gate_rules [file dirname [file normalize [info script]]]/ungated.txt
if {[info exists ::env(FLOW_GATE_RULES)]} {
  set bank_gate_rules $::env(FLOW_GATE_RULES)
}

# spare clusters as release 1.3's, with scan flip-flops behind a spare clock gate of their own
set spare_cluster {
  inv    sg13g2_inv_2    3
  buf    sg13g2_buf_2    2
  nand2  sg13g2_nand2_1  3
  nor2   sg13g2_nor2_1   2
  aoi21  sg13g2_a21oi_1  2
  oai21  sg13g2_o21ai_1  2
  mux2   sg13g2_mux2_1   2
  sdff   sg13g2_sdfrbpq_1 2
  gate   sg13g2_slgcp_1  1
}
set spare_fabric_zone_width $west_zone_width

# release 1.1's pins, each on its rectangle of the committed abstract
set pin_order_lef views/tusk_eq.lef

# placement: the level's final cells fill 0.53 of the rows, as release 1.1's do, so global placement packs to
# release 1.1's density; the limit on the floorplan check's measure is two points over the 0.61 that they give
set place_density 0.60
set utilization_limit 0.63
