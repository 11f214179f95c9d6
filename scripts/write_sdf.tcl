set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
array set cells {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set srams {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist}

set_thread_count 4
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_$srams($corner).lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells($corner).lib
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(BLOCK_LIB)
}
read_def $::env(DEF)

# extraction, then the delays on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
write_sdf -divider . $::env(OUT).sdf
