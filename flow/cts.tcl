source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clocks.tcl

load_stage 4_place $repair_corners $repair_modes
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# the kit's fanout limit of 8 binds the tree too
build_clock_trees $cts_cluster_size $cts_max_skew
hang_macro_clocks $cts_cluster_size

read_flow_sdc 1
# Placement's setup buffers were chosen against ideal clocks. The repair
# below puts back those that the built trees still need. Those that drive a
# partition pin stay, since the long nets into a partition are where the
# antenna repair can't reach the pin.
if {[info exists remove_placement_buffers] && $remove_placement_buffers} {
  set placement_buffers {}
  foreach buffer [get_cells -quiet rebuffer*] {
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set into_block 0
    foreach load $loads {
      if {[get_property [get_cells -of_objects $load] ref_name] in [dict keys $blocks]} { set into_block 1 }
    }
    if {!$into_block} { lappend placement_buffers $buffer }
  }
  puts "cts: [llength $placement_buffers] placement buffers taken out"
  if {[llength $placement_buffers]} { remove_buffers {*}$placement_buffers }
}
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
