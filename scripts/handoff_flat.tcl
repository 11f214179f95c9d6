# sta takes its thread count from its command line
proc set_thread_count {count} {}
source [file join [file dirname [info script]] ../flow/common.tcl]

set task $::env(TASK)
set corner $::env(CORNER)
set views $::env(VIEWS)
set suffix [expr {$task eq "fill" ? "_fill" : ""}]

# both levels flat, each copy of a partition an instance of its netlist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib
}
foreach {block dir} $blocks {
  read_verilog $views/$block$suffix.v
}
read_verilog $views/$design$suffix.v
link_design $design

set out [open $::env(OUT).part w]

proc count_cells {out} {
  set used {}
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {$master ni [lmap {block dir} $::blocks { set block }]} { dict incr used $master }
  }
  dict for {master count} [lsort -stride 2 $used] { puts $out "cells\t$master\t$count" }
}

if {$task eq "fill"} {
  count_cells $out
  close $out
  file rename -force $::env(OUT).part $::env(OUT)
  exit
}

if {$task eq "sdf_read"} {
  read_sdf $::env(SDF)
  foreach {kind options} {delay {} check {-setup -hold -recovery -removal}} {
    with_output_to_variable text [list report_annotated_$kind {*}$options]
    puts $text
    set found 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(.*\S)\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $line -> label total annotated unannotated]} {
        puts $out "annotated\t$kind\t$label\t$total\t$annotated\t$unannotated"
        incr found
      }
    }
    if {!$found} { error "cannot read report_annotated_$kind" }
  }
  close $out
  file rename -force $::env(OUT).part $::env(OUT)
  exit
}

read_spef $views/$design.spef
set copies {}
foreach {block dir} $blocks {
  foreach cell [get_cells -filter "ref_name == $block"] {
    read_spef -path [get_full_name $cell] $views/$block.spef
    lappend copies [get_full_name $cell]
  }
}
if {![llength $copies]} { error "$design holds no partition to annotate" }

# A driver counts as unannotated only where its net has loads.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [sta::find_pin $name]
  if {$driver in {"" NULL}} { error "unannotated driver $name is not in the design" }
  set net [$driver net]
  if {$net eq "NULL"} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { incr unannotated }
}
puts $out "unannotated\t$unannotated"

if {$task eq "sdf"} {
  count_cells $out
  write_sdf -divider / -digits 4 $::env(SDF)
  close $out
  file rename -force $::env(OUT).part $::env(OUT)
  exit
}

# the port budgets and clock sources as the SDC gives them, kept while it is read
set budgets {}
foreach command {set_input_delay set_output_delay create_clock create_generated_clock} {
  rename ::$command {}
  proc ::$command {args} [format {
    lappend ::budgets [list %1$s $args]
    tailcall sta::%1$s {*}$args
  } $command]
}
read_sdc $views/$::env(MODE).sdc
set_propagated_clock [all_clocks]
puts $out [format "worst\t%.4f\t%.4f" [worst_slack -max] [worst_slack -min]]

# midway between the early and late rising edge of a clock at a pin
proc arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# every register and memory clock pin of each clock, across both levels,
# from the clock's own pin or its master's
set sources {}
foreach budget $budgets {
  lassign $budget command words
  if {$command ni {create_clock create_generated_clock}} continue
  set name [lindex $words [expr {[lsearch -exact $words -name] + 1}]]
  set at [lsearch -exact $words -source]
  set pins [expr {$at >= 0 ? [lindex $words $at+1] : [lindex $words end]}]
  dict set sources $name [join [lmap pin $pins { get_full_name $pin }] " "]
}
foreach clock [lsort [lmap each [all_clocks] { get_name $each }]] {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set time [arrival $clock $pin]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} continue
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "clock\t%s\t%s\t%d\t%.4f\t%.4f\t%.4f" $clock [dict get $sources $clock] [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

set delays {}
# each budgeted port: its budget, the clock's arrival at the reference
# register, and its worst slacks
foreach budget $budgets {
  lassign $budget command words
  if {$command ni {set_input_delay set_output_delay}} continue
  set clock ""
  set reference ""
  set sides {max min}
  set value ""
  set ports {}
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    switch -- $word {
      -clock { set clock [lindex $words [incr at]] }
      -reference_pin { set reference [lindex $words [incr at]] }
      -max { set sides max }
      -min { set sides min }
      default {
        if {[string is double -strict $word]} { set value $word } else { set ports $word }
      }
    }
  }
  set at_reference [expr {$reference eq "" ? 0.0 : [arrival $clock $reference]}]
  set reference_name [expr {$reference eq "" ? "-" : [get_full_name $reference]}]
  foreach port $ports {
    set name [get_full_name $port]
    foreach side $sides { dict set delays $name $side $value }
    dict set delays $name info [list [expr {$command eq "set_input_delay" ? "input" : "output"}] $clock $reference_name $at_reference]
  }
}
dict for {name delay} $delays {
  set pin [sta::find_pin $name]
  lassign [dict get $delay info] direction clock reference at_reference
  puts $out [format "port\t%s\t%s\t%s\t%s\t%.4f\t%s\t%s\t%.4f\t%.4f" $name $direction $clock $reference \
    $at_reference [dict get $delay max] [dict get $delay min] [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $out
file rename -force $::env(OUT).part $::env(OUT)
