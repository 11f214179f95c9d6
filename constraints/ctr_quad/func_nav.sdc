source /opt/signoff/sdc.tcl

set core_period 9.775
set tdc_period 10.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tdc_clk -period $tdc_period [get_ports tdc_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks tdc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tdc_clk]

# functional mode: scan and test clocking off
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

# Port budgets are a first cut of 40% of the period on each side of the
# partition pins, until the top's wires from the band are measured.

# tdc_clk interface, against the mean clock arrival at the port registers
# Tags travel with tdc_clk along the band, so they keep the chip pin's 1.0 to
# 4.5 ns, widened by 0.5 ns for the skew between the two on the way.
set tdc_outside [at_mean_arrival tdc_clk]
set tag_inputs [get_ports {tag_valid tag_time[*]}]
set_input_delay {*}$tdc_outside -max 5.0 $tag_inputs
set_input_delay {*}$tdc_outside -min 0.5 $tag_inputs
# scan_in[0] and scan_out[0] are the ends of the tdc_clk chain
set tdc_inputs [get_ports {tdc_rst_n tdc_por_n tag_hold fifo_clear_tdc scan_in[0]}]
set_input_delay {*}$tdc_outside -max [expr {0.4 * $tdc_period}] $tdc_inputs
set_input_delay {*}$tdc_outside -min 0.0 $tdc_inputs
set_output_delay {*}$tdc_outside -max [expr {0.4 * $tdc_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$tdc_outside -min 0.0 [get_ports {scan_out[0]}]

# core_clk interface, against the mean clock arrival at the port registers
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n core_por_n fifo_clear_core epoch_* cfg_* dump_read dump_addr[*]
  test_mode scan_en scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {rd_valid rd_data[*] dump_data[*] stat_* scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# crossings
# The tag FIFO data and Gray pointers cross between the two clocks through
# synchronizers. Bound them to the shorter period to keep the pointer bits
# within one count of each other, and drop the hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tdc_clk] -to [get_clocks core_clk]
# hold is meaningless on an asynchronous crossing
set_false_path -hold -from [get_clocks tdc_clk] -to [get_clocks core_clk]
# read pointer and clear back into the tdc domain, same bound
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks tdc_clk]
# hold is meaningless on an asynchronous crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tdc_clk]
