source [file join [file dirname [info script]] ../flow/common.tcl]
set_thread_count $::env(THREADS)

set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)

# the top as the sign-off times it: its netlist and wires, the partitions by their Liberty
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
foreach {block dir} $blocks { read_lef $dir/$block.lef }
set libraries [list $::env(CELL_LIB_DIR)/sg13g2_stdcell_$cell_corner($corner).lib]
foreach macro $macros { lappend libraries $kit/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib }
foreach {block dir} $blocks { lappend libraries $dir/${block}_$corner.lib }
foreach library $libraries { read_liberty $library }

read_verilog $views/$design.v
link_design $design
read_spef $::env(SPEF)
read_sdc $views/$mode.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A driver counts as unannotated only where its net has loads.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [sta::find_pin $name]
  if {$driver in {"" NULL}} { error "unannotated driver $name is not in the design" }
  set term [sta::sta_to_db_pin $driver]
  if {$term in {"" NULL}} {
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set loads [lmap each [$net getITerms] { if {![$each isInputSignal]} continue; set each }]
  lappend loads {*}[lmap each [$net getBTerms] { if {[$each getIoType] ne "OUTPUT"} continue; set each }]
  if {[llength $loads]} { incr unannotated }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 4 > $::env(OUT).paths.txt
report_checks -path_delay min -format full_clock_expanded -digits 4 >> $::env(OUT).paths.txt

set out [open $::env(OUT) w]
puts $out [join [list $mode $corner $cell_corner($corner) [format %.6f $setup] [format %.6f $hold] $unannotated $partial \
  [join $libraries ,]] \t]
close $out
puts [format "%s %s: setup %.4f ns, hold %.4f ns, %d unannotated drivers" $mode $corner $setup $hold $unannotated]
