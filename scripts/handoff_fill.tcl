source [file join [file dirname [info script]] ../flow/common.tcl]
set_thread_count $::env(THREADS)

read_views {}
read_verilog $::env(VIEWS)/${design}_fill.v
link_design $design

set used {}
foreach inst [[ord::get_db_block] getInsts] { dict incr used [[$inst getMaster] getName] }
set supplies 0
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} { incr open } else { incr supplies }
  }
}
set out [open $::env(OUT) w]
dict for {master count} [lsort -stride 2 $used] { puts $out "cells\t$master\t$count" }
puts $out "supplies\t$supplies\t$open"
close $out
