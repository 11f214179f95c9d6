source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
read_views $corner
read_db $build/6_final.odb
read_wire_values
set_routing_layers -signal $routing_layers
extract_wires
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$design/$mode.sdc
set_propagated_clock [all_clocks]

# the cells that the start did not hold, fillers aside
set start_cells [read_start_cells]
set pins {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] isFiller]} continue
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} [$inst getName]]]
  if {![llength $cell]} continue
  lappend pins {*}[get_pins -quiet -of_objects $cell]
  incr cells
}

set out [open $build/eco_paths_${mode}_$corner.txt w]
puts $out "new cells $cells"
foreach side {max min} {
  set worst ""
  if {[llength $pins]} {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} { set worst [format %.3f [get_property [lindex $paths 0] slack]] }
  }
  puts $out "worst_$side [expr {$worst eq "" ? "-" : $worst}]"
}
close $out
if {[llength $pins]} {
  report_checks -through $pins -path_delay max -group_path_count 3 -fields {net fanout} >> $build/eco_paths_${mode}_$corner.txt
  report_checks -through $pins -path_delay min -group_path_count 3 -fields {net fanout} >> $build/eco_paths_${mode}_$corner.txt
}
puts [exec head -3 $build/eco_paths_${mode}_$corner.txt]
