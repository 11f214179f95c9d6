source [file join [file dirname [info script]] common.tcl]

load_stage 5_cts $repair_corners $repair_modes 1
set_routing_layers -signal $routing_layers
adjust_routing_layers

# The partitions' abstract pins carry no gate area that the detailed
# routes can be held to, and the sign-off read antenna ratios up to 770 on
# nets into them. Every partition input net gets a diode beside its pin.
if {[info exists partition_pin_diodes] && $partition_pin_diodes} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set offset [expr {5 * [$block getDefUnits]}]
  set diodes 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni [dict keys $blocks]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      set diode [odb::dbInst_create $block $diode_master "partition_pin_diode_$diodes"]
      $diode setLocation [$box xMin] [expr {[$box yMin] - $offset}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
  puts "grt: $diodes diodes beside the partitions' input pins"
  global_connect
  detailed_placement
}

# The router ends its rounds early once two gain next to nothing, which
# left a few single tracks of overflow: give it its full rounds instead.
file delete -force $build/5_grt.congestion.rpt
global_route -congestion_report_file $build/5_grt.congestion.rpt -verbose -congestion_iterations 100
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
