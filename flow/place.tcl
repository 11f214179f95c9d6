source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

load_stage 3_pdn
set_routing_layers -signal $routing_layers

global_placement -density $place_density

set chains [stitch_scan_chains $scan_plan $scan_first_chain $scan_max_length $sync_first_stage]
set report [open $build/scan_chains.txt w]
puts $report "chain flops lockups end_clock end_flop"
foreach chain $chains { puts $report [join $chain " "] }
close $report

global_placement -incremental -density $place_density

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
check_placement

save_stage 4_place
write_verilog $build/4_place.v
