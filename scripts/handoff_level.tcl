source [file join [file dirname [info script]] ../flow/common.tcl]
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)

read_views {}
read_def $build/final.def
set block [ord::get_db_block]

# The platform's rules hold one process corner, so one file serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef

# physical-only cells: fill, decap and taps have supply pins alone
set used {}
foreach inst [$block getInsts] { dict incr used [[$inst getMaster] getName] }
set physical {}
set summary [open $::env(WORK_DIR)/$design.cells.txt w]
dict for {name count} [lsort -stride 2 $used] {
  set master [[ord::get_db] findMaster $name]
  set signals [llength [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]]
  set kind [expr {$signals ? "logic" : "physical"}]
  if {!$signals} { lappend physical $name }
  puts $summary "$name [$master getType] $kind $count"
}
close $summary

write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_fill.v
