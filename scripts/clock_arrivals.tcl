source [file join [file dirname [info script]] flat_design.tcl]
source $flow_dir/clocks.tcl

set scene [lindex [scene_names] 0]
set out [open $::env(OUT).part w]
puts $out "record\tclock\towner\tpin\tclock_ns\tcapture_ns"

# the partition copy that holds a pin, or the top
proc owner {name} {
  set first [lindex [split $name /] 0]
  expr {$first in $::copies ? $first : "top"}
}

# every register and macro clock pin of core_clk, every register of tdc_clk
set missing 0
foreach clock {core_clk tdc_clk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "macro" : "flop"}]
    set time [clock_arrival $clock $pin $scene]
    if {$time eq ""} {
      incr missing
      puts "clock_arrivals: no rising $clock at $name"
      continue
    }
    puts $out [format "%s\t%s\t%s\t%s\t%.4f\t" $kind $clock [owner $name] $name $time]
  }
}

# each macro's latest clock pin against the earliest flop that captures its outputs
foreach cell [get_cells -hierarchical -filter "is_memory"] {
  set name [get_full_name $cell]
  set times [lmap pin [memory_clock_pins $cell] { clock_arrival core_clk $pin $scene }]
  set capture {}
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
    set flop [get_cells -of_objects $pin]
    if {[get_property $flop is_memory]} continue
    foreach clock_pin [get_pins -of_objects $flop -filter "is_register_clock"] {
      lappend capture [clock_arrival core_clk $clock_pin $scene]
    }
  }
  if {"" in $times || "" in $capture || ![llength $times] || ![llength $capture]} {
    incr missing
    puts "clock_arrivals: no core_clk arrival at $name or at the flops that capture its outputs"
    continue
  }
  puts $out [format "capture\tcore_clk\t%s\t%s\t%.4f\t%.4f" [owner $name] $name \
    [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$capture]]
}
close $out

# The table refuses a scene whose file is missing, so a session that stops
# early or misses sinks leaves none.
if {!$missing} { file rename -force $::env(OUT).part $::env(OUT) }
