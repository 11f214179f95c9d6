source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
read_views $corner
read_db $build/4_place.odb

# the view must not carry the slow driver of the partition's own pins
set source [open $::env(SDC_DIR)/$design/func_osc.sdc]
set filtered [open $build/views_func_osc.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $filtered $line }
}
close $source
close $filtered
set ::clock_tree_built 0
read_sdc $build/views_func_osc.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $build/$design.lef
}
