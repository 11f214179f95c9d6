source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set tree_built [expr {$stage ne "4_place"}]
read_views $corner
read_db $build/$stage.odb
read_wire_values
set_routing_layers -signal $routing_layers
stage_parasitics $stage
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_DIR)/$design/$mode.sdc
if {$tree_built} { set_propagated_clock [all_clocks] }

foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set name [get_name $clock]
    set slack [get_property $path slack]
    if {![info exists worst($side,$name)] || $slack < $worst($side,$name)} { set worst($side,$name) $slack }
    if {![info exists total($side,$name)]} { set total($side,$name) 0.0 }
    if {$slack < 0} { set total($side,$name) [expr {$total($side,$name) + $slack}] }
  }
}

set name ${stage}_${mode}_$corner
set out [open $build/$name.timing.txt w]
puts $out "clock setup_wns setup_tns hold_wns hold_tns"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set line [list $clock]
  foreach side {max min} {
    if {[info exists worst($side,$clock)]} {
      lappend line [format %.3f $worst($side,$clock)] [format %.3f $total($side,$clock)]
    } else {
      lappend line - -
    }
  }
  puts $out [join $line " "]
}
close $out

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build/$name.paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $build/$name.paths.txt
check_setup -verbose > $build/$name.check_setup.txt
puts [exec cat $build/$name.timing.txt]
