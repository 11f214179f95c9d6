# midway between the early and late rising edge of a clock at a pin
proc clock_arrival {clock pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
  if {![regexp $pattern $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

proc memory_clock_pins {cell} { get_pins -of_objects $cell -filter "is_register_clock" }

# a block's own insertion, from the table that its flow wrote:
# {min max mean} of its flops behind PIN at CORNER
proc block_insertion {dir pin corner} {
  set table [open $dir/insertion.txt]
  set found {}
  foreach line [lrange [split [read $table] "\n"] 1 end] {
    lassign $line clock at sinks count low high mean
    if {$clock eq $pin && $at eq $corner && $sinks eq "flops"} { set found [list $low $high $mean] }
  }
  close $table
  if {![llength $found]} { error "no insertion of $pin at $corner in $dir/insertion.txt" }
  return $found
}

proc print_insertion {out clock corner kind lows highs means} {
  if {![llength $means]} return
  puts $out [format "%-10s %-6s %-6s %6d %7.3f %7.3f %7.3f" $clock $corner $kind [llength $means] \
    [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]]
}

# min, max and mean arrival at the flops of each clock, at the macros and at
# the flops inside blocks, one line for each clock and corner; scenes holds
# corner and scene pairs
proc report_insertion {path scenes} {
  set out [open $path w]
  puts $out [format "%-10s %-6s %-6s %6s %7s %7s %7s" clock corner sinks count min_ns max_ns mean_ns]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set flops {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_memory] && [get_property $cell ref_name] ni $::blocks} { lappend flops $pin }
    }
    set macros {}
    foreach cell [get_cells -filter "is_memory"] {
      foreach pin [memory_clock_pins $cell] {
        if {$clock in [lmap each [get_property $pin clocks] { get_name $each }]} { lappend macros $pin }
      }
    }
    set block_pins {}
    foreach {block dir} $::blocks {
      foreach cell [get_cells -filter "ref_name == $block"] {
        foreach pin [memory_clock_pins $cell] {
          if {$clock in [lmap each [get_property $pin clocks] { get_name $each }]} { lappend block_pins $pin $dir }
        }
      }
    }
    foreach {corner scene} $scenes {
      foreach {kind pins} [list flops $flops macros $macros] {
        set times {}
        foreach pin $pins {
          set time [clock_arrival $clock $pin $scene]
          if {$time ne ""} { lappend times $time }
        }
        print_insertion $out $clock $corner $kind $times $times $times
        if {$kind eq "flops"} { set all $times }
      }
      set lows {}
      set highs {}
      set means {}
      foreach {pin dir} $block_pins {
        set time [clock_arrival $clock $pin $scene]
        if {$time eq ""} continue
        lassign [block_insertion $dir [get_property $pin name] $corner] low high mean
        lappend lows [expr {$time + $low}]
        lappend highs [expr {$time + $high}]
        lappend means [expr {$time + $mean}]
      }
      print_insertion $out $clock $corner blocks $lows $highs $means
      if {[llength $means]} {
        print_insertion $out $clock $corner all [concat $all $lows] [concat $all $highs] [concat $all $means]
      }
    }
  }
  close $out
}

# each macro's clock pins against the earliest flop that captures its
# outputs; a macro clocked later than those flops is marked LATE
proc report_macro_clocks {path scenes} {
  set out [open $path w]
  puts $out [format "%-40s %-6s %9s %11s %9s" macro corner clock_ns capture_ns margin]
  set late 0
  foreach cell [get_cells -filter "is_memory"] {
    set clock_pins [memory_clock_pins $cell]
    if {![llength $clock_pins]} continue
    set capture {}
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
      set flop [get_cells -of_objects $pin]
      if {[get_property $flop is_memory]} continue
      set clock_pin [get_pins -of_objects $flop -filter "is_register_clock"]
      if {[llength $clock_pin]} { dict set capture [get_full_name $clock_pin] $clock_pin }
    }
    set clock [get_name [lindex [get_property [lindex $clock_pins 0] clocks] 0]]
    foreach {corner scene} $scenes {
      set macro_time [tcl::mathfunc::max {*}[lmap pin $clock_pins { clock_arrival $clock $pin $scene }]]
      set times [lmap pin [dict values $capture] { clock_arrival $clock $pin $scene }]
      if {![llength $times]} continue
      set first [tcl::mathfunc::min {*}$times]
      set margin [expr {$first - $macro_time}]
      if {$margin < 0} { incr late }
      puts $out [format "%-40s %-6s %9.3f %11.3f %9.3f%s" [get_full_name $cell] $corner $macro_time $first $margin \
        [expr {$margin < 0 ? " LATE" : ""}]]
    }
  }
  close $out
  return $late
}

proc net_loads {net} { lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term } }

# The tree builder gives a macro the latency of its flops, and a macro
# clocked after the flops that capture its outputs loses that time on its
# read path. Each macro's clock pin moves one buffer up its branch, to a net
# of the same polarity that drives fewer than max_fanout pins.
proc hang_macro_clocks {max_fanout} {
  set block [ord::get_db_block]
  set memories [lmap cell [get_cells -filter "is_memory"] { $block findInst [get_full_name $cell] }]
  foreach inst $memories {
    foreach pin [memory_clock_pins [get_cells [$inst getName]]] {
      set term [$inst findITerm [get_property $pin name]]
      set old [$term getNet]
      set net $old
      set inverted 0
      set target ""
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} break
        set cell [get_cells [[$driver getInst] getName]]
        if {[get_property $cell is_inverter]} {
          set inverted [expr {!$inverted}]
        } elseif {![get_property $cell is_buffer]} break
        set inputs [lmap each [[$driver getInst] getITerms] { if {![$each isInputSignal]} continue; set each }]
        set net [[lindex $inputs 0] getNet]
        if {!$inverted && [llength [net_loads $net]] < $max_fanout} { set target $net; break }
      }
      if {$target eq ""} {
        puts "clocks: [get_full_name $pin] stays on [$old getName]"
        continue
      }
      $term disconnect
      $term connect $target
      puts "clocks: [get_full_name $pin] moved from [$old getName] to [$target getName]"
      # a leaf buffer left without loads goes
      if {![llength [net_loads $old]]} {
        set driver [$old getFirstOutput]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
      }
    }
  }
}

# In scan shift the test clock muxes put scan_clk on the core and the tdc
# tree, which the tree builder balances each on its own, so a partition's two
# clock pins drift apart with the placement of the two roots (the plan closes
# each partition against 0.35 ns either way). legs holds pairs of a partition
# clock pin and the scan input of the mux that feeds its tree, a pin that
# only scan_clk drives. The earlier leg takes one delay cell at a time, kept
# while it brings the mean arrivals at the two pins closer, at the scene
# given (scan shift at the slow corner).
proc balance_scan_legs {legs cell scene max_cells} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || $master eq ""} { error "clocks: no cell $cell" }
  set copies [lmap each [get_cells -filter "ref_name == [lindex $::blocks 0]"] { get_full_name $each }]
  if {![llength $copies]} { error "clocks: no partition copy to balance" }
  set added 0
  set gap ""
  while {1} {
    estimate_parasitics -placement
    set means {}
    foreach {pin mux_input} $legs {
      set times {}
      foreach copy $copies {
        set time [clock_arrival scan_clk [get_pins $copy/$pin] $scene]
        if {$time eq ""} { error "clocks: no scan_clk arrival at $copy/$pin in $scene" }
        lappend times $time
      }
      dict set means $pin [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set order [lsort -real -stride 2 -index 1 $means]
    lassign $order early_pin early_time
    lassign [lrange $order end-1 end] late_pin late_time
    set now [expr {$late_time - $early_time}]
    puts [format "clocks: scan shift, %s pins %.3f ns after %s pins, %d delay cells" $late_pin $now $early_pin $added]
    if {$gap ne "" && $now >= $gap} {
      # the last cell overshot: take it out and stop
      set last [$block findInst $last_name]
      set out_net [[$last findITerm X] getNet]
      set in_net [[$last findITerm A] getNet]
      foreach term [net_loads $out_net] { $term disconnect; $term connect $in_net }
      odb::dbInst_destroy $last
      odb::dbNet_destroy $out_net
      incr added -1
      estimate_parasitics -placement
      puts [format "clocks: the last delay cell widened the gap; %d delay cells, gap %.3f ns" $added $gap]
      break
    }
    # within 50 ps a further cell, some 200 ps, can only widen the gap
    if {$now <= 0.05} break
    if {$added >= $max_cells} {
      puts [format "clocks: WARNING %d delay cells leave %.3f ns between the partition clock pins" $added $now]
      break
    }
    set gap $now
    # the scan input of the earlier tree's mux
    set mux_input [dict get [dict create {*}$legs] $early_pin]
    set split [string last / $mux_input]
    set inst [$block findInst [string range $mux_input 0 $split-1]]
    if {$inst eq "NULL" || $inst eq ""} { error "clocks: no instance for $mux_input" }
    set term [$inst findITerm [string range $mux_input $split+1 end]]
    set net [$term getNet]
    set last_name "scan_leg_${early_pin}_$added"
    set new_net [odb::dbNet_create $block "${last_name}_net"]
    set delay [odb::dbInst_create $block $master $last_name]
    $term disconnect
    $term connect $new_net
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $new_net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    incr added
  }
  return $added
}
