source /opt/signoff/sdc.tcl

set osc_period 8.333
set nav_period 9.775
set tdc_period 10.0
set core_period $osc_period

# clocks
create_clock -name clk_osc -period $osc_period [get_ports clk_osc]
create_clock -name clk_nav -period $nav_period [get_ports clk_nav]
create_clock -name tdc_clk -period $tdc_period [get_ports tdc_clk]
# core_clk is clk_osc through its gate, at the output of the core clock mux
create_generated_clock -name core_clk -source [get_ports clk_osc] -master_clock clk_osc -divide_by 1 -combinational \
  [get_pins u_clkrst.u_clock_mux.u_merge/X]
# The nav gate is closed in this mode. Its clock stops at the gate's output,
# not by case analysis on the enable, so both gates' enable checks stay timed.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_nav] [get_pins u_clkrst.u_clock_mux.u_nav_leg.u_gate/X]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_osc clk_nav core_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_osc clk_nav core_clk}]
set_clock_uncertainty -setup 0.3 [get_clocks tdc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tdc_clk]

# functional mode: functional clocks on the roots
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan flops take their data pins
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# packet interface, against the mean clock arrival at the port registers
set outside [at_mean_arrival clk_osc]
set packet_inputs [get_ports {pkt_in_valid pkt_in_data[*] pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_data[*]}]
set_input_delay {*}$outside -max 3.8 $packet_inputs
set_input_delay {*}$outside -min 0.0 $packet_inputs
set_output_delay {*}$outside -max 4.2 $packet_outputs
set_output_delay {*}$outside -min 0.0 $packet_outputs

# tag interface, against tdc_clk at its pin
set tag_inputs [get_ports {tag_valid[*] tag_time*}]
set_input_delay -clock tdc_clk -max 4.5 $tag_inputs
set_input_delay -clock tdc_clk -min 1.0 $tag_inputs

# test ports, static here, each against the mean clock arrival of the
# registers it meets. A partition's first chain (its scan_in[0] and
# scan_out[0]: chip bits 0, 4, 8 and 12) holds that partition's tdc_clk
# registers. The top's first chain, 16, starts on the top's clk_nav
# registers and then takes its clk_osc registers, so it ends on clk_osc.
# Every other chain end is on core_clk, and every other chain start on
# core_clk or on a clock that crosses from it.
set tdc_scan_bits {0 4 8 12}
set nav_scan_in_bits {16}
set osc_scan_out_bits {16}
foreach list {core_scan_in core_scan_out tdc_scan_in tdc_scan_out nav_scan_in osc_scan_out} { set $list {} }
for {set bit 0} {$bit <= 20} {incr bit} {
  set side [expr {$bit in $tdc_scan_bits ? "tdc" : "core"}]
  if {$bit in $nav_scan_in_bits} {
    lappend nav_scan_in "scan_in\[$bit\]"
  } else {
    lappend ${side}_scan_in "scan_in\[$bit\]"
  }
  if {$bit in $osc_scan_out_bits} { set side osc }
  lappend ${side}_scan_out "scan_out\[$bit\]"
}
set core_outside [at_mean_arrival core_clk]
set test_inputs [get_ports [list scan_clk test_mode scan_en {*}$core_scan_in]]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set tdc_outside [at_mean_arrival tdc_clk]
set_input_delay {*}$tdc_outside -max [expr {0.4 * $tdc_period}] [get_ports $tdc_scan_in]
set_input_delay {*}$tdc_outside -min 0.0 [get_ports $tdc_scan_in]
set_output_delay {*}$tdc_outside -max [expr {0.4 * $tdc_period}] [get_ports $tdc_scan_out]
set_output_delay {*}$tdc_outside -min 0.0 [get_ports $tdc_scan_out]
set nav_outside [at_mean_arrival clk_nav]
set_input_delay {*}$nav_outside -max [expr {0.4 * $nav_period}] [get_ports $nav_scan_in]
set_input_delay {*}$nav_outside -min 0.0 [get_ports $nav_scan_in]
set_output_delay {*}$outside -max [expr {0.4 * $osc_period}] [get_ports $osc_scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports $osc_scan_out]

# reset
set_input_delay -clock clk_osc 0.0 [get_ports rst_n]
# rst_n asserts asynchronously and is synchronized in every domain. Bound it
# to the shortest period and drop its hold check.
set_max_delay -ignore_clock_latency $osc_period -from [get_ports rst_n]
# hold is meaningless on an asynchronous input
set_false_path -hold -from [get_ports rst_n]

# crossings
# Every crossing between the functional clocks goes through a synchronizer
# or a Gray-coded FIFO: bound each to the shorter of the two periods and
# drop its hold check.
foreach {from to bound} [list \
    clk_osc core_clk $core_period  core_clk clk_osc $core_period \
    clk_osc clk_nav $osc_period    clk_nav clk_osc $osc_period \
    core_clk clk_nav $core_period \
    clk_osc tdc_clk $osc_period    tdc_clk core_clk $core_period \
    core_clk tdc_clk $core_period] {
  # synchronized crossing
  set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
  # hold is meaningless on an asynchronous crossing
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
