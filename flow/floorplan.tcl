source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

read_views slow
read_verilog $build/synth.v
link_design $design
read_flow_sdc

source $flow_dir/floorplan_$design.tcl

swap_scan_flops

save_stage 2_floorplan
