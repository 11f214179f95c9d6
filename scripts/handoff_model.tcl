# sta takes its thread count from its command line
proc set_thread_count {count} {}
source [file join [file dirname [info script]] ../flow/common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)

# the chip's own cells, for the SDC's driving cell, and the block's model
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
link_design $::env(TOP)

# A Liberty cell has no inside, and its arcs already hold what the SDC says
# about the pins and clocks in there. Commands that name them are left out.
# A port budget against a register inside counts from the clock's edge at
# the block's pin instead, moved by that register's clock arrival in the
# flat timing of the same mode and corner.
set inside "<inside>"
set left_out {}
set references 0
set arrivals {}
set table [open $::env(PORTS)]
gets $table header
set columns [split $header ,]
while {[gets $table line] >= 0} {
  foreach name $columns value [split $line ,] { set row($name) $value }
  if {$row(mode) eq $mode && $row(corner) eq $corner && $row(reference_pin) ne "-"} {
    dict set arrivals $row(reference_pin) $row(reference_ns)
  }
}
close $table

foreach command {get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  proc ::$command {args} [format {
    set found [sta::%1$s -quiet {*}$args]
    expr {[llength $found] ? $found : [list $::inside [lindex $args end]]}
  } $command]
}

foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_sense set_clock_sense set_case_analysis
    set_timing_derate set_driving_cell set_drive set_input_transition set_load set_input_delay
    set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check
    set_data_check set_min_pulse_width set_max_time_borrow set_ideal_network set_logic_zero
    set_logic_one set_logic_dc group_path} {
  rename ::$command {}
  proc ::$command {args} [format {
    set words {}
    set shift 0.0
    for {set at 0} {$at < [llength $args]} {incr at} {
      set word [lindex $args $at]
      set next [lindex $args $at+1]
      if {$word eq "-reference_pin" && [lindex $next 0] eq $::inside} {
        set pin [lindex $next 1]
        if {![dict exists $::arrivals $pin]} { error "no clock arrival at the reference pin $pin in $::env(PORTS)" }
        set shift [dict get $::arrivals $pin]
        if {"%1$s" eq "set_output_delay"} { set shift [expr {-$shift}] }
        incr ::references
        incr at
        continue
      }
      if {$word eq "-clock" && ![llength [sta::get_clocks -quiet $next]]} {
        lappend ::left_out "%1$s on clock $next"
        return
      }
      if {[lindex $word 0] eq $::inside} {
        lappend ::left_out "%1$s inside $::env(CELL)"
        return
      }
      if {$word in {-clock -reference_pin}} {
        lappend words $word $next
        incr at
        continue
      }
      lappend words $word
    }
    if {$shift != 0.0} {
      set at [lsearch -regexp $words {^-?[0-9.]+(e-?[0-9]+)?$}]
      lset words $at [expr {[lindex $words $at] + $shift}]
    }
    tailcall sta::%1$s {*}$words
  } $command]
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 4 > $::env(OUT).paths.txt
report_checks -path_delay min -format full_clock_expanded -digits 4 >> $::env(OUT).paths.txt

set counted {}
foreach item $left_out { dict incr counted $item }
set out [open $::env(OUT) w]
puts $out [join [list $mode $corner [format %.6f $setup] [format %.6f $hold] $references \
  [join [lmap {item count} $counted { format "%s (%d)" $item $count }] "; "]] \t]
close $out
