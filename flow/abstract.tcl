source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clocks.tcl

set corner $::env(CORNER)
read_views $corner
read_db $build/6_final.odb
read_wire_values
set_routing_layers -signal $routing_layers
extract_wires

# the view must not carry the slow driver of the partition's own pins
set source [open $::env(SDC_DIR)/$design/func_osc.sdc]
set filtered [open $build/views_func_osc_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $filtered $line }
}
close $source
close $filtered
set ::clock_tree_built 1
read_sdc $build/views_func_osc_$corner.sdc
# The partition's view keeps the arcs of its scan ports for the top's shift
# mode. A level that holds partitions keeps the functional case analysis,
# since a free test_mode would put scan_clk, a port timed against core_clk,
# on its own clock roots.
if {![llength $blocks]} { unset_case_analysis [get_ports {scan_en test_mode}] }
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
report_insertion $build/insertion_$corner.txt [mode_scenes func_osc $corner]
if {$corner eq "slow"} {
  write_abstract_lef $build/$design.lef
}
