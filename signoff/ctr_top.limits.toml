kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func_osc"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["func_nav"]
period_ns = 9.775
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_osc"
modes = ["func_osc", "func_nav"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_nav"
modes = ["func_osc", "func_nav"]
period_ns = 9.775
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tdc_clk"
modes = ["func_osc", "func_nav"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "pkt_*"
modes = ["func_osc", "func_nav"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "tag_*"
modes = ["func_osc", "func_nav"]
input_ns = [1.0, 4.5]
against = "pin"

[[goal]]
figure = "bench_detections_per_kcycle"
min = 1000

[[goal]]
figure = "die_area_um2"
max = 5600000
