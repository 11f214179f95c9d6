source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_common.tcl

load_stage eco_3_grt $repair_corners $repair_modes 1
set_routing_layers -signal $routing_layers
read_guides $build/eco_3_grt.guide
set block [ord::get_db_block]

set changed [read_net_list $build/eco_3_grt.nets.txt]
puts "eco_route: [destroy_wires $changed] of [llength $changed] changed nets had wires"

# DRT-1231 (a pin without a way in) can stop a route on a routed block, on
# nets that the edit did not touch. The nets or pins that its messages name
# in this stage's log lose their wires too, and the route runs again.
for {set round 1} {[catch {detailed_route -output_drc $build/5_route.drc.rpt -verbose 1} message]} {incr round} {
  if {$round > 3 || ![string match *DRT-1231* $message]} { error $message }
  set log [open $build/5_route.log]
  set text [read $log]
  close $log
  set names {}
  foreach line [split $text "\n"] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [regexp -all -inline {[^\s,;:()']+} $line] {
      if {[$block findNet $word] ne "NULL"} {
        lappend names $word
      } elseif {[set split [string last / $word]] > 0} {
        set inst [find_instance $block [string range $word 0 $split-1]]
        if {$inst eq "NULL"} continue
        set term [$inst findITerm [string range $word $split+1 end]]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend names [[$term getNet] getName] }
      }
    }
  }
  if {![llength $names]} { error "eco_route: DRT-1231 names no net in $build/5_route.log" }
  puts "eco_route: DRT-1231 on [join [lsort -unique $names] {, }]; their wires go and the route runs again"
  destroy_wires $names
  lappend changed {*}$names
}

check_antennas -report_file $build/5_route.antenna.txt
write_net_list $build/5_route.nets.txt $changed
save_stage 5_route
