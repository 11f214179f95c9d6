source [file join [file dirname [info script]] ../flow/common.tcl]
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# Liberty of the corner, with the partition's own timing view at the top
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib
}
foreach {block dir} $blocks {
  read_liberty $dir/${block}_$corner.lib
}
read_verilog $::env(NETLIST)
link_design $design

# the final parasitics as flat timing takes them, a sign-off run's of the
# corner where newer than the layout and the checks' own extraction otherwise
set spef $::env(SPEF_DIR)/$design.spef
foreach file [lsort [glob -nocomplain $::env(SIGNOFF_DIR)/$design/parasitics/$corner*.spef]] {
  if {[file mtime $file] > [file mtime $::env(LAYOUT_DIR)/final.def]} {
    set spef $file
    break
  }
}
puts "write_sdf: $design at $corner with $spef"
read_spef $spef

# A net with loads that the parasitics miss would be written with estimated
# delays. Open pins and nets without loads have no wires. An open pin's net
# reads as NULL.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} {
    lappend unannotated "$name (not found)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL" || ![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend unannotated $name }
}
if {[regexp {Found ([1-9]\d*) partially unannotated} $annotation] || [llength $unannotated]} {
  error "$design: [llength $unannotated] drivers without parasitics in $spef, such as [lrange $unannotated 0 4]"
}

# Without -compute_unused_arcs the set and reset arcs, which timing leaves
# out, would be written as 0 and the timed runs would clear flops at once.
write_sdf -divider . -compute_unused_arcs $::env(OUT)

# The scan data checks are dropped, since the timed runs hold scan_en low and
# no flop takes its scan data pin. A chain's lockup latch brings clk_nav data
# to the first clk_osc flop at any phase, a crossing that the functional
# constraints leave without a hold check, and the cell models check it all the
# same. The scan shift runs take no delays.
set sdf [open $::env(OUT) r]
set lines [split [read $sdf] "\n"]
close $sdf
set kept [lsearch -all -inline -not -regexp $lines {^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) SCD\)}]
set sdf [open $::env(OUT) w]
puts -nonewline $sdf [join $kept "\n"]
close $sdf
puts "write_sdf: [expr {[llength $lines] - [llength $kept]}] scan data checks dropped"
