# gatesyn script: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE_LIST [BLACKBOX..]
lassign $argv top out_dir sdc file_list
set boxes [lrange $argv 4 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

set_thread_count 8

# slow corner, cells first since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# scan flops come in at layout, clock gates only where the text places them
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp* sg13g2_sdfbbp_1 sg13g2_dl*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written, so that the sign-off's rtl check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $list
set options {}
foreach box $boxes { lappend options -blackbox $box }
read_rtl -top $top {*}$options {*}$files

read_sdc -read_dir /opt/signoff $sdc

# an always-enabled gate would otherwise be swept, and the nav leg keeps its latch
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_lgcp_1 || ref_name == sg13g2_dllrq_1"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort medium

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/synth.v
