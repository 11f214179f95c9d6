source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

load_stage 3_pdn
set_routing_layers -signal $routing_layers
# Where the settings ask for it, placement judges routes against the
# capacity that global routing will have, held back by the same layer
# adjustments, and makes room where they run short; against the full
# capacity it saw no shortage and left the top band's crowded bins as they
# were.
set routability {}
if {[info exists place_routability] && $place_routability} {
  adjust_routing_layers
  set routability -routability_driven
}

global_placement {*}$routability -density $place_density

set chains [stitch_scan_chains $scan_plan $scan_first_chain $scan_max_length $sync_first_stage]
set report [open $build/scan_chains.txt w]
puts $report "chain flops lockups end_clock end_flop"
foreach chain $chains { puts $report [join $chain " "] }
close $report

global_placement -incremental {*}$routability -density $place_density

estimate_parasitics -placement
buffer_ports
# The north ports come 1.5 mm down the centre channel, where no cell may
# stand, into the band. The router's timer reads no delay in a port's own
# stage (the driving cell into the port's wire), where the sign-off read
# 0.33 ns on 230 fF for a buffer near the channel's mouth and 0.65 ns on
# 464 fF for one that placement had put further into the band (scan_in[17]
# and scan_in[16], slow corner); so placement left these buffers anywhere,
# and the repairs at the smallest size. Each goes to the channel's mouth,
# under its pin, sized up ahead of the repairs, which may size it again; the
# wire beyond it is then the buffer's load, which the timer reads.
if {[info exists channel_port_buffer]} {
  set block [ord::get_db_block]
  set mouth_y {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict keys $blocks]} continue
    set y [[$inst getBBox] yMin]
    if {$mouth_y eq "" || $y < $mouth_y} { set mouth_y $y }
  }
  set mouth_y [expr {$mouth_y - [um 10]}]
  set sized 0
  foreach name [ports_like $block $north_pins] {
    set term [$block findBTerm $name]
    if {[$term getIoType] ne "INPUT"} continue
    set port [get_ports $name]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] != 1} continue
    set cell [get_cells -of_objects $loads]
    if {![string match input* [get_name $cell]]} continue
    replace_cell $cell $channel_port_buffer
    set inst [$block findInst [get_name $cell]]
    $inst setLocation [[$term getBBox] xMin] $mouth_y
    incr sized
  }
  puts "place: $sized north port buffers sized to $channel_port_buffer at the channel's mouth"
}
repair_design
repair_timing -setup
detailed_placement
check_placement

save_stage 4_place
write_verilog $build/4_place.v
