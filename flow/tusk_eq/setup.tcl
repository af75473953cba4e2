set design tusk_eq
set thread_count 4
set timing_corners {slow fast}

# synthesis
set top_parameters {ENGINES 1}
set synthesis_corner slow
set abc_delay_target_ps 7140
set macro_masters {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set clock_gate_cell sg13g2_slgcp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set buffer_pattern sg13g2_buf_*
set tie_pattern sg13g2_tie*

# scan
set flop_pattern sg13g2_*df*
set scan_cell_pattern sg13g2_sdf*
set scan_enable_port scan_en
set scan_enable_pin SCE
set scan_data_pin SCD
set scan_output_pin Q
set scan_chains 8
set scan_chains_by_clock {clk_core 7 clk_fabric 1}
set scan_chain_ends_forbidden *.first_stage*

# outline, fixed at RTL freeze (d94272f) from the frozen netlist at 53% starting utilization;
# the floorplan reports the utilization of the netlist that it gets against core_utilization
set die_size {2646.24 661.50}
set core_utilization 0.53
set die_aspect 4.0
set die_aspect_range {3.98 4.02}
set core_margin {10.08 11.34}
set site CoreSite
set min_band_height 300

# macros: rows against the long core edges, pin edges towards the band
set macro_halo 10
set macro_gap 20
set macro_north {
  sample       *u_capture.u_sample_ram.u_ram
  history      *u_capture.u_history_ram.u_ram
  stage        *gen_engine?0?.u_engine.u_stage_ram.u_ram
}
set macro_south {
  coefficient  *u_coefficients.u_coefficient_ram.u_ram
  tap          *u_tap_converter.u_tap_ram.u_ram
}
set macro_orientation {north R0 south MX}
set channel_max_width 120

# pins
set west_zone_width 200
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_pitch 1.92
set pin_window_margin 10
set pins_north {cap_*}
set pins_south {tap_*}
set pins_west {clk_* rst_* ahb_* scan_*}
set pins_mid_west {clk_core}

# power grid
set supply_pins {VDD {^VDD$ ^VDD!$ ^VDDARRAY!$} VSS {^VSS$ ^VSS!$}}
set strap_top_layer TopMetal1
set strap_top_width 6.0
set strap_top_pitch 60.0
set strap_band_layer Metal5
set strap_band_width 2.0
set strap_band_pitch 60.0
set strap_macro_width 2.0
set strap_macro_pitch 20.0
set macro_supply_layer Metal4

# decoupling capacitance, put in at the route stage
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_prefix decap_
set decap_macro_rows 4
set decap_diode_clearance 1.92
set decap_reserve_pitch 30.0

# routing
set signal_layers {Metal2 Metal5}
set track_pitch {0.48 0.42}
set unused_layers {TopMetal2}

# constraints
set sdc_func constraints/tusk_eq_func.sdc
set sdc_shift constraints/tusk_eq_shift.sdc
set unclocked_inputs {rst_core_n scan_in*}

# placement
set place_density 0.60
set utilization_limit 0.62

# spare cells, clusters on a grid over the logic band
set spare_prefix spare_
set spare_pitch 150.0
set spare_rows 4
set spare_keepout 15.0
set spare_clock_pin CLK
set spare_cluster {
  inv    sg13g2_inv_2    3
  buf    sg13g2_buf_2    2
  nand2  sg13g2_nand2_1  3
  nor2   sg13g2_nor2_1   2
  aoi21  sg13g2_a21oi_1  2
  oai21  sg13g2_o21ai_1  2
  mux2   sg13g2_mux2_1   2
  dff    sg13g2_dfrbp_1  2
}

# reports
set report_corner slow
set loop_register_pattern *.u_divider_*.remainder*
set loop_register_name remainder
set loop_clock_pin CLK
set loop_data_pin D
