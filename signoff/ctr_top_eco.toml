include = "signoff/ctr_top.limits.toml"
design = "build/eco/design.json"

[decks]
density = true
extra_rules = false

[files]
synth = "build/eco/ctr_top/synth.v"
def = "build/eco/ctr_top/final.def"
gds = "build/eco/ctr_top/final.gds"

# Release 1.2 is an ECO on the routed top of release 1.1, with the
# partition's new views. Only the patch's cells are placed.
[frozen]
start = "build/ctr_top/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "_16227_",
  "_21290_",
  "_21291_",
  "_21292_",
  "_21294_",
  "_21295_",
  "_21297_",
  "_21298_",
  "_21299_",
  "_21300_",
  "_21301_",
  "_21302_",
  "_21303_",
  "_21304_",
  "_21305_",
  "_21306_",
  "_21307_",
  "_21308_",
  "_21309_",
  "_21310_",
  "_21311_",
  "_21312_",
  "_24015_",
  "_24016_",
  "_24017_",
  "_24018_",
  "_24019_",
  "_24020_",
  "_24022_",
  "_24023_",
  "_24024_",
  "_24025_",
  "_24026_",
  "_24027_",
  "_24028_",
  "_24029_",
  "_24030_",
  "_24031_",
  "_24032_",
  "_24033_",
  "_24034_",
  "_24035_",
  "_24036_",
  "_24037_",
  "_24038_",
  "_24039_",
  "_24040_",
  "_24042_",
  "_24043_",
  "_24044_",
  "_24045_",
  "_24046_",
  "_24047_",
  "_24591_",
  "_24594_",
  "_24595_",
  "_24596_",
  "_25363_",
  "_25364_",
  "_25469_",
  "_25470_",
  "fanout2441",
  "fanout7774",
  "fanout8525",
  "eco_clock_leaf_0",
  "eco_clock_leaf_1",
  "eco_clock_leaf_2",
  "eco_clock_leaf_3",
  "eco_clock_leaf_4",
  "u_search.e1_activated[0]$_DFF_PN0_",
  "u_search.e1_activated[1]$_DFF_PN0_",
  "u_search.e1_activated[2]$_DFF_PN0_",
  "u_search.e1_activated[3]$_DFF_PN0_",
  "u_search.freeze_age[0]$_DFFE_PN0P_",
  "u_search.freeze_age[1]$_DFFE_PN0P_",
]
reason = "the new registers of the patch, and the leaf buffers that clock them where every leaf near them is at the fanout limit, join the clock tree; the start cells that the patch leaves without loads are removed (list written by scripts/eco_report.py as build/eco/ctr_top/eco_except.txt)"

# bounds from the synthesized patch, derived in the implementation plan (section Release 1.2 ECO)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 225

[[goal]]
figure = "nets_rerouted"
max = 780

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
lef = "build/eco/ctr_quad/ctr_quad.lef"
gds = "build/eco/ctr_quad/final.gds"
lib = { slow = "build/eco/ctr_quad/ctr_quad_slow.lib", typical = "build/eco/ctr_quad/ctr_quad_typ.lib", fast = "build/eco/ctr_quad/ctr_quad_fast.lib" }
report = "build/eco/signoff/ctr_quad/report.json"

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
plusargs = ["+test=regs", "+test=backpressure +seed=3", "+test=core_reset", "+test=tdc_reset", "+test=por_reset +seed=4", "+test=reset_combo +seed=5 +verilator+rand+reset+2 +verilator+seed+5", "+test=reset_sweep", "+test=cut_ingress", "+test=cut_egress", "+test=clock_switch +seed=6", "+test=nav_loss", "+test=scan_clocks"]

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.busy_status", "u_clkrst.fifo_clear_osc", "u_clkrst.nav_lost", "u_clkrst.tag_hold_osc", "u_clkrst.u_clock_mux.nav_enable", "u_clkrst.u_clock_mux.nav_toggle", "u_clkrst.u_clock_mux.osc_enable", "u_clkrst.u_clock_mux.select_nav", "u_cmd.nav_lost_clear", "u_pkt_rx.u_fifo.read_gray", "u_pkt_rx.u_fifo.write_gray", "u_pkt_tx.u_fifo.read_gray", "u_pkt_tx.u_fifo.write_gray"]
reason = "levels, toggles and Gray-coded FIFO pointers, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkrst.u_clock_mux.u_nav_por_sync.u_sync.stage", "u_clkrst.u_core_por_sync.u_sync.stage", "u_clkrst.u_osc_rst_sync.u_sync.stage", "u_clkrst.u_tdc_por_sync.u_sync.stage"]
reason = "the power-on reset, synchronized once into each domain"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.core_reset_osc_n", "u_clkrst.tdc_reset_osc_n", "u_clkrst.u_clock_mux.nav_side_run", "u_clkrst.u_clock_mux.pass_delay[1]"]
reason = "soft resets from the clk_osc sequence and the clk_nav monitor's delayed run flag, which clears the nav gate's latch, synchronized once into each domain"

[[crossing]]
scheme = "qualified"
from = ["u_pkt_rx.u_fifo.g_entry[*].entry", "u_pkt_tx.u_fifo.g_entry[*].entry"]
reason = "packet FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_quad*.scan_in"]
reason = "scan inputs, held by the tester and read only in shift"

[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "lockup latches where a top scan chain passes from one clock tree to the next"

[[allow]]
what = "latch"
names = ["u_clkrst.u_clock_mux.u_nav_leg.u_enable_latch"]
reason = "the clk_nav leg of the core clock mux: an enable latch, transparent while clk_nav is low, whose asynchronous clear stops a clk_nav that was lost while high"
