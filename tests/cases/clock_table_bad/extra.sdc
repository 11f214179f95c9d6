
# a late branch of core_clk in the third quadrant
set_clock_latency 5.6 [get_pins {u_quad2/u_regs.hist_overflow$_DFFE_PN0P_/CLK}]
# the tag capture register of the second quadrant clocked late
set_clock_latency 3.0 [get_pins {u_quad1/u_tag_fifo.capture_valid$_DFF_PN0_/CLK}]
# a histogram macro of the second quadrant clocked after its capture flops
set_clock_latency 4.5 [get_pins u_quad1/u_hist.u_hist_low.u_macro/A_CLK]
