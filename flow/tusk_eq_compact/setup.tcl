# tusk_eq_compact: release 1.2's netlist laid out again on a smaller 4:1 outline. Every setting is release
# 1.1's (flow/tusk_eq/setup.tcl) except the ones below.
source [file dirname [file dirname [file normalize [info script]]]]/tusk_eq/setup.tcl

# outline, derived from release 1.2's scan-replaced netlist at 65% starting utilization with release 1.0's
# core margins (specification, section Release 1.3 compact derivative)
set die_size {2404.32 601.02}
set core_utilization 0.65

# release 1.1's pins, edge by edge in its order (the committed abstract of release 1.1)
set pin_order_lef views/tusk_eq.lef

# placement: the density is the cells' share of the free rows at the end of the flow (about 700,000 of 993,767
# um2), and the limit on the floorplan check's measure (cells and macros over the core) allows two points over the
# 0.75 that those cells give
set place_density 0.70
set utilization_limit 0.77

# spare clusters as release 1.1's, with scan flip-flops; the west-zone clusters' flip-flops are clocked by
# clk_fabric leaves, the others by clk_core leaves
set spare_cluster {
  inv    sg13g2_inv_2    3
  buf    sg13g2_buf_2    2
  nand2  sg13g2_nand2_1  3
  nor2   sg13g2_nor2_1   2
  aoi21  sg13g2_a21oi_1  2
  oai21  sg13g2_o21ai_1  2
  mux2   sg13g2_mux2_1   2
  sdff   sg13g2_sdfrbpq_1 2
}
set spare_fabric_zone_width $west_zone_width
