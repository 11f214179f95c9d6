source [file join [file dirname [info script]] flat_design.tcl]
source $flow_dir/clocks.tcl

set scene [lindex [scene_names] 0]
set out [open $::env(OUT).part w]
puts $out "record\tclock\towner\ttree\tpin\tclock_ns\tcapture_ns"

# In shift the test clock muxes put scan_clk on the core and tdc trees alike.
if {$mode eq "scan_shift"} {
  set core_clock scan_clk
  set tdc_clock scan_clk
} else {
  set core_clock core_clk
  set tdc_clock tdc_clk
}

# the partition copy that holds a pin, or the top
proc owner {name} {
  set first [lindex [split $name /] 0]
  expr {$first in $::copies ? $first : "top"}
}

# where each level's parasitics came from
foreach {level dir} [list $design $::env(TOP_DIR) {*}$blocks] {
  set file [level_spef $level $dir]
  set source [expr {[string match $::env(SIGNOFF_DIR)/* $file] ? "signoff" : "own"}]
  puts $out "parasitics\t-\t$level\t$source\t$file\t\t"
}

# each copy's clock pins, and the registers behind its tdc_clk pin
set missing 0
set tdc_side [dict create]
foreach copy $copies {
  foreach {port clock} [list core_clk $core_clock tdc_clk $tdc_clock] {
    set time [clock_arrival $clock [get_pins $copy/$port] $scene]
    if {$time eq ""} {
      incr missing
      puts "clock_arrivals: no rising $clock at $copy/$port"
      continue
    }
    puts $out [format "port\t%s\t%s\t%s\t%s/%s\t%.4f\t" $clock $copy $port $copy $port $time]
  }
  foreach pin [get_fanout -from [get_pins $copy/tdc_clk] -endpoints_only] {
    dict set tdc_side [get_full_name $pin] 1
  }
}

# every register and macro clock pin of the core and tdc clocks
foreach clock [lsort -unique [list $core_clock $tdc_clock]] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "macro" : "flop"}]
    set owner [owner $name]
    if {$owner eq "top"} {
      set tree top
    } else {
      set tree [expr {[dict exists $tdc_side $name] ? "tdc_clk" : "core_clk"}]
    }
    set time [clock_arrival $clock $pin $scene]
    if {$time eq ""} {
      incr missing
      puts "clock_arrivals: no rising $clock at $name"
      continue
    }
    puts $out [format "%s\t%s\t%s\t%s\t%s\t%.4f\t" $kind $clock $owner $tree $name $time]
  }
}

# each macro's latest clock pin against the earliest flop that captures its outputs
foreach cell [get_cells -hierarchical -filter "is_memory"] {
  set name [get_full_name $cell]
  set times [lmap pin [memory_clock_pins $cell] { clock_arrival $core_clock $pin $scene }]
  set capture {}
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
    set flop [get_cells -of_objects $pin]
    if {[get_property $flop is_memory]} continue
    foreach clock_pin [get_pins -of_objects $flop -filter "is_register_clock"] {
      lappend capture [clock_arrival $core_clock $clock_pin $scene]
    }
  }
  if {"" in $times || "" in $capture || ![llength $times] || ![llength $capture]} {
    incr missing
    puts "clock_arrivals: no $core_clock arrival at $name or at the flops that capture its outputs"
    continue
  }
  puts $out [format "capture\t%s\t%s\t-\t%s\t%.4f\t%.4f" $core_clock [owner $name] $name \
    [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$capture]]
}
close $out

# The table refuses a scene whose file is missing, so a session that stops
# early or misses sinks leaves none.
if {!$missing} { file rename -force $::env(OUT).part $::env(OUT) }
