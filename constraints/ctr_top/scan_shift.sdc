source /opt/signoff/sdc.tcl

set scan_period 40.0

# clocks
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
# The core test mux takes scan_clk straight from its pin, so the core clock
# mux drives nothing in shift. Its gated clocks are stopped at the gates'
# outputs, which keeps the gates' enable checks timed.
set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] \
  [get_pins {u_clkrst.u_clock_mux.u_osc_gate/GCLK u_clkrst.u_clock_mux.u_nav_leg.u_gate/X}]

# shift mode: the test clock muxes put scan_clk on every root
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan flops take their scan inputs and the clock gates open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# every port is launched and captured on scan_clk by the tester, against the
# mean clock arrival at the port registers
set outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.4 * $scan_period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.4 * $scan_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
