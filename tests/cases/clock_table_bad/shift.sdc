# scan_clk late at the tdc_clk pin of the third quadrant, from the top's driver of that pin
set_clock_latency 6.0 [get_pins -of_objects [get_nets -of_objects [get_pins u_quad2/tdc_clk]] -filter "direction == output"]
