source [file join [file dirname [info script]] common.tcl]

load_stage 5_grt $repair_corners $repair_modes 1
set_routing_layers -signal $routing_layers
read_guides $build/5_grt.guide

detailed_route -output_drc $build/5_route.drc.rpt -verbose 1

# extracted wires, with half the hold margin of the estimates
repair_extracted $routed_hold_margin $build/5_route.drc.rpt
check_antennas -report_file $build/5_route.antenna.txt

save_stage 5_route
