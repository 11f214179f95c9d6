source [file join [file dirname [info script]] flat_design.tcl]

proc describe {end} {
  format "%.3f %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set faults {}
set paths [file rootname $::env(OUT)].paths.txt

# worst and total negative slack over the endpoints
set boundary [get_pins -of_objects [get_cells $copies]]
foreach {side check} {max setup min hold} {
  set total($check) 0.0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set total($check) [expr {$total($check) + [get_property $end slack]}]
  }
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set crossing [lindex [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    set wns($check) -
    lappend faults "no $check check was found"
  } else {
    set wns($check) [format %.3f [get_property $worst slack]]
    lappend details "worst $check: [describe $worst]"
    if {[get_property $worst slack] < 0} { lappend faults "$check slack [describe $worst]" }
  }
  if {$crossing eq ""} {
    lappend details "worst $check across a partition boundary: none"
  } else {
    lappend details "worst $check across a partition boundary: [describe $crossing]"
  }
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded >> $paths
  if {$crossing ne ""} {
    report_checks -path_delay $side -through $boundary -format full_clock_expanded >> $paths
  }
}

# Open pins and nets without loads have no wires, so only a net with loads
# counts as unannotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated} $name -> count] && $count > 0} {
    lappend faults "$count drivers whose nets are only partly annotated"
  }
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {![llength $driver]} {
    lappend faults "unannotated driver $name not found in the design"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { lappend unannotated [get_full_name $net] }
}
foreach net [lrange $unannotated 0 19] { lappend faults "unannotated net $net" }
if {[llength $unannotated] > 20} { lappend faults "[expr {[llength $unannotated] - 20}] more unannotated nets" }

set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set out [open $::env(OUT) w]
puts $out [format "%-10s %-6s %9s %9.3f %9s %9.3f %11d  %s" $mode $corner \
  $wns(setup) $total(setup) $wns(hold) $total(hold) [llength $unannotated] $verdict]
foreach line [concat $parasitics $details] { puts $out "  $mode $corner: $line" }
foreach fault $faults { puts $out "  $mode $corner: FAIL $fault" }
close $out
puts [exec cat $::env(OUT)]
