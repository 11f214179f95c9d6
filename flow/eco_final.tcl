source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_common.tcl
source $flow_dir/clocks.tcl
source $flow_dir/antenna.tcl

load_stage 5_route $repair_corners $repair_modes 1
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]
set changed [read_net_list $build/5_route.nets.txt]

# antenna ECO, as in the flow's final stage: a diode at each pin that the
# open router's check flagged, and the flagged nets routed again
set flagged [antenna_flagged_pins $build/5_route.antenna_open.txt]
if {[llength $flagged]} {
  read_guides $build/eco_3_grt.guide
  global_route -start_incremental
  set diodes [add_pin_diodes $flagged $antenna_cell eco_antenna_diode]
  puts "eco_final: antenna ECO, $diodes diodes at [llength $flagged] flagged pins"
  hold_start_cells
  detailed_placement
  check_placement
  set nets [lsort -unique [lmap entry $flagged { lindex $entry 0 }]]
  destroy_wires $nets
  lappend changed {*}$nets
  global_route -end_incremental -verbose
  detailed_route -output_drc $build/6_final.eco_drc.rpt -verbose 1
  if {[release_start_cells]} { error "eco_final: start cells moved" }
} else {
  puts "eco_final: antenna ECO, no pin flagged"
}

# filler and metal fill, as the flow's final stage lays them
filler_placement $fill_cells
global_connect
check_placement

density_fill -rules $flow_dir/fill.json
set unit [$block getDefUnits]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict keys $blocks]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[info exists keepout_size]} {
  set die [$block getDieArea]
  lappend keepouts [list [expr {[$die xMax] - round($keepout_size * $unit)}] [$die yMin] [$die xMax] \
    [expr {[$die yMin] + round($keepout_size * $unit)}]]
}
set removed 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  set drop [expr {[[$fill getTechLayer] getName] ni $fill_layers}]
  foreach area $keepouts {
    lassign $area lx ly ux uy
    if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} { set drop 1; break }
  }
  if {$drop} { odb::dbFill_destroy $fill; incr removed }
}
puts "eco_final: [llength [$block getFills]] fill shapes, $removed removed outside the fill layers or in keep-outs"

check_routes $build/6_final.drc.rpt
check_antennas -report_file $build/6_final.antenna.txt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/6_final.grid_$net.rpt
}

write_net_list $build/6_final.nets.txt $changed
save_stage 6_final
write_def $build/final.def
write_verilog $build/final.v
report_design_area

extract_wires
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco_final: limits broken: slew [sta::max_slew_violation_count], capacitance\
  [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
foreach mode [lsearch -all -inline -not $repair_modes scan_shift] {
  set_mode $mode
  set scenes [mode_scenes $mode $repair_corners]
  report_insertion $build/6_final.insertion_$mode.txt $scenes
  set late [report_macro_clocks $build/6_final.macro_clocks_$mode.txt $scenes]
  if {$late} { puts "WARNING: $late macro clock pins arrive after the flops that capture their outputs in $mode" }
  puts [exec cat $build/6_final.insertion_$mode.txt $build/6_final.macro_clocks_$mode.txt]
}
