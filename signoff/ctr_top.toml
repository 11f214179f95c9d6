include = "signoff/ctr_top.limits.toml"
design = "design.json"

[files]
synth = "build/ctr_top/synth.v"
def = "build/ctr_top/final.def"
gds = "build/ctr_top/final.gds"

[[mode]]
name = "func_osc"
sdc = ["constraints/ctr_top/func_osc.sdc"]

[[mode]]
name = "func_nav"
sdc = ["constraints/ctr_top/func_nav.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ctr_top/scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "ctr_quad"
lef = "build/ctr_quad/ctr_quad.lef"
gds = "build/ctr_quad/final.gds"
lib = { slow = "build/ctr_quad/ctr_quad_slow.lib", typical = "build/ctr_quad/ctr_quad_typ.lib", fast = "build/ctr_quad/ctr_quad_fast.lib" }

[[timing.port]]
name = "pkt_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tag_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[extra_bench]]
top = "ctr_top_ctl_tb"
files = ["tb/ctr_top_ctl_tb.sv"]
plusargs = ["+test=regs", "+test=backpressure +seed=3", "+test=core_reset", "+test=tdc_reset", "+test=por_reset +seed=4", "+test=reset_combo +seed=5 +verilator+rand+reset+2 +verilator+seed+5", "+test=reset_sweep", "+test=cut_ingress", "+test=cut_egress", "+test=clock_switch +seed=6", "+test=nav_loss"]
