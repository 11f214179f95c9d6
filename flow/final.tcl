source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clocks.tcl
source $flow_dir/antenna.tcl

load_stage 5_route $repair_corners $repair_modes 1
set_routing_layers -signal $routing_layers

# Antenna ECO: a diode beside every pin at which the open router's check of
# the routed level (5_route.antenna_open.txt) found a ratio broken, then the
# changed nets routed again. The flow's router counts a macro input's gate
# area from Metal3 up and sees no fault there.
# Each flagged net loses its wires and is routed anew, globally and in
# detail, with the diode on it.
set flagged [antenna_flagged_pins $build/5_route.antenna_open.txt]
if {[llength $flagged]} {
  read_guides $build/5_grt.guide
  global_route -start_incremental
  set diodes [add_pin_diodes $flagged $antenna_cell antenna_eco_diode]
  puts "final: antenna ECO, $diodes diodes at [llength $flagged] flagged pins"
  detailed_placement
  check_placement
  set block [ord::get_db_block]
  foreach net_name [lsort -unique [lmap entry $flagged { lindex $entry 0 }]] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/6_final.eco_drc.rpt -verbose 1
} else {
  puts "final: antenna ECO, no pin flagged"
}

# Filler: decap cells wherever four sites or more are free, plain fill cells
# in the gaps of one to three sites (the order of fill_cells). The decap
# cells carry more Activ than the plain ones (1.89 against 1.39 um2 per um
# of row for the widest), which the kit's global Activ density rule needs.
filler_placement $fill_cells
global_connect
check_placement

# metal fill for the density rules
density_fill -rules $flow_dir/fill.json
set block [ord::get_db_block]
set unit [$block getDefUnits]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict keys $blocks]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The partitions hold their own fill, and the chip's process monitor
# takes the corner keep-out, so the top fills neither.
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
puts "final: [llength [$block getFills]] fill shapes, $removed removed outside the fill layers or in keep-outs"

check_routes $build/6_final.drc.rpt
check_antennas -report_file $build/6_final.antenna.txt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/6_final.grid_$net.rpt
}

save_stage 6_final
write_def $build/final.def
write_verilog $build/final.v
report_design_area

extract_wires
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach mode [lsearch -all -inline -not $repair_modes scan_shift] {
  set_mode $mode
  set scenes [mode_scenes $mode $repair_corners]
  report_insertion $build/6_final.insertion_$mode.txt $scenes
  set late [report_macro_clocks $build/6_final.macro_clocks_$mode.txt $scenes]
  if {$late} { puts "WARNING: $late macro clock pins arrive after the flops that capture their outputs in $mode" }
  puts [exec cat $build/6_final.insertion_$mode.txt $build/6_final.macro_clocks_$mode.txt]
}
