set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks {}

# floorplan
set utilization_target 0.52
# clock tree, repair and port buffers on top of the scan netlist
set cell_allowance 0.15
set core_rows 390
set core_sites 1428
set core_margin_x 5.28
set core_margin_y 7.56
set min_logic_width 120.0
set hist_master RM_IHPSG13_2P_512x32_c2_bm_bist
set hist_orientation R90
set code_master RM_IHPSG13_1P_256x32_c2_bm_bist
set code_orientation R270
set macro_gap 10.08
set macro_halo 15.0

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set tdc_pins {tdc_clk tdc_rst_n tdc_por_n tag_hold fifo_clear_tdc tag_valid tag_time*}

# grid
set rail_width 0.44
set mesh_width 2.2
set mesh_pitch 75.6
set strap_width 5.0
set strap_pitch 30.0
set supply_pin_layers {TopMetal1}

# scan
set scan_plan {{tdc_clk} 1 {core_clk} 3}
set scan_max_length 800
set sync_first_stage {*sync*.stage\[0\]*}

# placement
set place_density 0.56
set routing_layers Metal2-Metal5
set scan_first_chain 0

# clock tree and repair
set cts_cluster_size 8
set cts_max_skew 0.15
set repair_corners {slow fast}
set repair_modes {func_osc scan_shift}
set hold_margin 0.1
set routed_hold_margin 0.05
set macro_hold_uncertainty 0.1
set shift_sync_hold_uncertainty 0.4
# the skew either way between the two clock pins in shift (plan, Partition port budgets)
set shift_pin_window 0.35

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
