source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_common.tcl

load_stage eco_2_place $repair_corners $repair_modes 1
set_routing_layers -signal $routing_layers
adjust_routing_layers
set block [ord::get_db_block]

set changed [read_net_list $build/eco_1_patch.nets.txt]

# Global routes of the start, then those of the changed nets. A net joins
# the router's session by an edit, so each changed net has a pin taken off
# and put back.
read_start_guides
global_route -start_incremental
destroy_wires $changed
foreach name $changed {
  set net [$block findNet $name]
  set term [lindex [$net getITerms] 0]
  if {$term eq ""} continue
  $term disconnect
  $term connect $net
}

# Only new cells and the nets whose pins changed may change: every other
# start net is held as well as the start cells.
hold_start_cells
set free {}
foreach name $changed { dict set free $name 1 }
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $free [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
set before {}
foreach net [$block getNets] { dict set before [$net getName] 1 }
global_route -end_incremental -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The patch lengthens paths that 1.1 closed with some 0.3 ns, and routing
# and the sign-off read up to 0.05 ns worse than these estimates: the repair
# aims 0.15 ns above zero.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -verbose
check_placement

estimate_parasitics -global_routing
report_tns
foreach mode $repair_modes {
  foreach {corner scene} [mode_scenes $mode $repair_corners] {
    puts [format "eco_grt: %s %s setup %.3f hold %.3f" $mode $corner [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the nets that repair added join the list
foreach net [$block getNets] {
  if {![dict exists $before [$net getName]]} { lappend changed [$net getName] }
}
foreach net $held_nets { $net setDoNotTouch 0 }
if {[release_start_cells]} { error "eco_grt: start cells moved" }

write_net_list $build/eco_3_grt.nets.txt $changed
save_stage eco_3_grt
write_guides $build/eco_3_grt.guide
