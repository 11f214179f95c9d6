source [file join [file dirname [info script]] common.tcl]

load_stage 5_cts $repair_corners $repair_modes 1
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build/5_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# detailed routes run longer than the global estimate, and the sign-off
# read ratios up to 220 against 200 on nets into the partitions without a
# margin
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_antennas -report_file $build/5_grt.antenna.txt
check_placement

save_stage 5_grt
write_guides $build/5_grt.guide
