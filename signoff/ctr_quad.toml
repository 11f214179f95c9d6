include = "signoff/ctr_quad.limits.toml"
design = "designs/ctr_quad.json"

[files]
synth = "build/ctr_quad/synth.v"
def = "build/ctr_quad/final.def"
gds = "build/ctr_quad/final.gds"

[[mode]]
name = "func_osc"
sdc = ["constraints/ctr_quad/func_osc.sdc"]

[[mode]]
name = "func_nav"
sdc = ["constraints/ctr_quad/func_nav.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ctr_quad/scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[timing.port]]
name = "tag_time*"
input_ns = [0.5, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tag_valid"
input_ns = [0.5, 5.0]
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
