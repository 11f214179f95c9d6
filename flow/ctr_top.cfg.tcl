set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks [list ctr_quad $::env(QUAD_DIR)]

# floorplan
set core_margin_x 10.08
set core_margin_y 11.34
set band_rows 106
set partition_channel 25.0
set partition_halo 5.0
set keepout_size 250.0
set macro_orientation MX
set macro_gap 24.96
set macro_keepout_gap 30.0
set macro_halo 10.0

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set west_pins {tdc_clk tag_valid* tag_time*}
set north_pins {clk_osc clk_nav scan_clk rst_n test_mode scan_en scan_in* scan_out*}
set east_pins {pkt_*}
set clock_channel {u_quad1 u_quad2}

# grid
set rail_width 0.44
set mesh_width 2.2
set mesh_pitch 75.6
set strap_width 5.0
set strap_pitch 30.0
set top_strap_width 10.0
set top_strap_pitch 60.0
set sram_strap_pitch 20.0
set supply_pin_layers {TopMetal2}

# scan
set scan_plan {{clk_nav clk_osc tdc_clk core_clk} 4}
set scan_first_chain 16
set scan_max_length 800
set sync_first_stage {*sync*.stage\[0\]*}

# placement
set place_density 0.55
set routing_layers Metal2-Metal5
