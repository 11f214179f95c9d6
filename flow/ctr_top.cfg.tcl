set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks [list ctr_quad $::env(QUAD_DIR)]

# floorplan
set core_margin_x 10.08
set core_margin_y 11.34
set band_rows 112
set partition_channel 25.0
set partition_halo 5.0
set partition_pin_clearance 2.0
set keepout_size 250.0
# the global router's bin (gcell) edge in um, from its grid origin at the
# die's corner; the keep-out's blockages end on its lines
set routing_bin 7.2
set macro_orientation MX
set macro_gap 24.96
set macro_halo 10.0
# height in um of the strip under the partitions' pin edge that global
# placement leaves free (two 28.8 um bins of the router's congestion map)
set pin_edge_strip 57.6

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set west_pins {tdc_clk tag_valid* tag_time*}
set north_pins {clk_osc clk_nav scan_clk rst_n test_mode scan_en scan_in* scan_out*}
set east_pins {pkt_*}
set clock_channel {u_quad1 u_quad2}
set channel_port_buffer sg13g2_buf_8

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
set scan_plan {{clk_nav clk_osc tdc_clk core_clk} 5}
set scan_first_chain 16
set scan_max_length 800
set sync_first_stage {*sync*.stage\[0\]*}

# placement
set place_density 0.45
set place_routability 1
set routing_layers Metal2-Metal5

# clock tree and repair
set cts_cluster_size 8
set cts_max_skew 0.15
set repair_corners {slow fast}
set repair_modes {func_osc func_nav scan_shift}
set hold_margin 0.1
set remove_placement_buffers 1
set routed_hold_margin 0.05
set macro_hold_uncertainty 0.1
set scan_port_hold_uncertainty 0.3
# scan shift: the partitions' core_clk and tdc_clk pins together, by delay
# cells on the scan input of the earlier tree's test clock mux
set scan_legs {core_clk u_clkrst.u_core_test_mux.u_cell/A1 tdc_clk u_clkrst.u_tdc_test_mux.u_cell/A1}
set scan_leg_cell sg13g2_dlygate4sd1_1
set scan_leg_max_cells 6

# routing
# The band carries the partitions' traffic east and west: the partition's
# adjustments left 300 to 460 tracks of global overflow there.
set layer_adjustments {Metal2 0.35 Metal3 0.15 Metal4 0.15 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set partition_pin_diodes 1
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
