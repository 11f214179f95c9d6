source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clocks.tcl

load_stage 4_place $repair_corners $repair_modes
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# the kit's fanout limit of 8 binds the tree too
build_clock_trees $cts_cluster_size $cts_max_skew
hang_macro_clocks $cts_cluster_size

read_flow_sdc 1
estimate_parasitics -placement
if {[info exists scan_legs]} {
  balance_scan_legs $scan_legs $scan_leg_cell [lindex [mode_scenes scan_shift slow] 1] $scan_leg_max_cells
}

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
foreach mode [lsearch -all -inline -not $repair_modes scan_shift] {
  set_mode $mode
  set scenes [mode_scenes $mode $repair_corners]
  report_insertion $build/5_cts.insertion_$mode.txt $scenes
  set late [report_macro_clocks $build/5_cts.macro_clocks_$mode.txt $scenes]
  if {$late} { puts "WARNING: $late macro clock pins arrive after the flops that capture their outputs in $mode" }
  puts [exec cat $build/5_cts.insertion_$mode.txt $build/5_cts.macro_clocks_$mode.txt]
}

save_stage 5_cts
