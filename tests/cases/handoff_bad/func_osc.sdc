source /opt/signoff/sdc.tcl

create_clock -name clk_osc -period 8.333 [get_ports clk_osc]

# packet interface, against the mean clock arrival at the port registers
set outside [at_mean_arrival clk_osc]
set_input_delay {*}$outside -max 3.8 [get_ports {pkt_in_valid pkt_in_data[*] pkt_out_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {pkt_in_valid pkt_in_data[*] pkt_out_ready}]
