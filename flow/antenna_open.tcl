# Antenna check of a routed level by the open router, which reads a macro
# input's gate area on every layer, where the router of the flow counts it
# from Metal3 up: R22's partition passed the flow's own check but broke the
# Metal2 ratio at an SRAM address pin (218 against 200) in the sign-off.
# The final stage puts a diode at every pin that this report flags.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
source [file join [file dirname [file normalize [info script]]] $::env(DESIGN).cfg.tcl]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach {block dir} $blocks {
  read_lef $dir/$block.lef
}
read_def $build/5_route.def
set wired 0
foreach net [[ord::get_db_block] getNets] { incr wired [expr {[$net getWire] ne "NULL"}] }
if {!$wired} { error "antenna_open: 5_route.def holds no routed net" }
check_antennas -report_file $build/5_route.antenna_open.part
file rename -force $build/5_route.antenna_open.part $build/5_route.antenna_open.txt
