
# tags of the first quadrant arrive after the next tdc_clk edge
set_input_delay -clock tdc_clk -max 12.0 [get_ports {tag_time0[*]}]
