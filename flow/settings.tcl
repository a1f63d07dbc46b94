# platform
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_lef $platform_dir/lef/$macro_master.lef
# the SRAM views are run-time copies that give the read data's load limit as a number, which the kit quotes as a string
set macro_lib_dir $::env(FLOW_LIB_DIR)
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $macro_lib_dir/${macro_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $macro_lib_dir/${macro_master}_fast_1p32V_m55C.lib]
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}
# a grade names its own constraints
set func_sdc [expr {[info exists ::env(FLOW_SDC_FUNC)] ? $::env(FLOW_SDC_FUNC) : "constraints/func.sdc"}]
set shift_sdc [expr {[info exists ::env(FLOW_SDC_SHIFT)] ? $::env(FLOW_SDC_SHIFT) : "constraints/shift.sdc"}]

# floorplan
set target_utilization 0.52
set utilization_tolerance 0.015
set aspect_ratio 1.5
set core_margin 15.12
set macro_channel 80.0
set macro_edge_gap 20.0
set macro_halo 10.0
set mouth_depth 25.0
set linemem_pattern *linemem*
set strip_pattern *strip*
set west_band_share 0.42
set middle_band_share 0.33
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set west_pins {coef_*}
set east_pins {vid_*}
set north_pins {apb_* pclk presetn irq}
set south_pins {scan_* test_mode}
set corner_pins {clk rst_n}
set corner_pin_span 60.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# routing layers
set signal_layers Metal1-TopMetal1
set top_signal_layer TopMetal1
set forbidden_layers {TopMetal2 TopVia2}

# scan
set scan_pairs {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_chain_count 8
set scan_enable_port scan_en
set scan_enable_fanout 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_clocks {clk pclk}
set lockup_master sg13g2_dllrq_1
set scan_out_buffer sg13g2_buf_2
set synchronizer_first_stage *sync*stage1*
set scan_band_height 75.6

# power grid
set rail_width 0.44
set stripe_layer TopMetal1
set stripe_width 2.2
set stripe_pitch 75.6
set stripe_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 3.0
set macro_strap_pitch 30.0

# placement
set place_density 0.62
set place_timing_driven 1
set place_routability_driven 0
set place_repair_timing 1
set tie_fanout 8
set tie_band_height 37.8
set tie_span 40.0

# clock tree
set clock_gate sg13g2_slgcp_1
set trunk_buffer sg13g2_buf_16
set trunk_pin_inset 20.0
set trunk_gap_inset 40.0
set trunk_layers Metal5-TopMetal1
set trunk_width_rule *2
set trunk_spacing_rule *2
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_fanout 8
set macro_clock_lead 0.25
set macro_clock_lead_max 0.3
set clock_trim_buffer sg13g2_buf_1

# timing repair
set design_slew_margin 20
set design_cap_margin 20
set setup_margin 0.05
set hold_margin 0.03
# global routes read up to 0.1 ns more clock skew than the extracted layout, so routing repairs
# only real hold misses and the eco adds the margin on extracted wires; a margin of exactly zero
# still pads every endpoint that meets hold narrowly (1,496 cells in one run), one just below does not
set route_hold_margin -0.001
set macro_hold_margin 0.1
set shift_hold_margin 0.1

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set route_congestion_iterations 100
set route_end_iteration 64
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# final
set extraction_rules rcx_patterns.rules
# the slow corner is timed with maximum and the fast one with minimum wire capacitance, 12% off the
# nominal extraction, as sign-off times them
set rc_scale {slow 1.12 fast 0.88}

# eco
# the router's extraction reads up to 40 ps more slack than sign-off's, so a path within these margins is repaired
set eco_setup_margin 0.05
set eco_hold_margin 0.03

# report
set report_corner slow

# a grade's own settings, read last so that they replace the ones above
if {[info exists ::env(FLOW_SETTINGS_EXTRA)] && $::env(FLOW_SETTINGS_EXTRA) ne ""} {
  source $::env(FLOW_SETTINGS_EXTRA)
}
