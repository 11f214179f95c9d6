include = "signoff/ctr_top.limits.toml"
design = "design.json"

[decks]
density = true
extra_rules = false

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
plusargs = ["+test=regs", "+test=backpressure +seed=3", "+test=core_reset,reset_reads", "+test=tdc_reset,nav_stop_tdc_reset", "+test=por_reset +seed=4", "+test=reset_combo +seed=5 +verilator+rand+reset+2 +verilator+seed+5", "+test=reset_sweep", "+test=cut_ingress", "+test=cut_egress", "+test=clock_switch +seed=6", "+test=nav_loss", "+test=scan_clocks"]

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.busy_status", "u_clkrst.fifo_clear_osc", "u_clkrst.nav_lost", "u_clkrst.tag_hold_osc", "u_clkrst.u_clock_mux.nav_enable", "u_clkrst.u_clock_mux.nav_toggle", "u_clkrst.u_clock_mux.osc_enable", "u_clkrst.u_clock_mux.select_nav", "u_cmd.command_idle", "u_cmd.nav_lost_clear", "u_pkt_rx.u_fifo.read_gray", "u_pkt_rx.u_fifo.write_gray", "u_pkt_tx.u_fifo.read_gray", "u_pkt_tx.u_fifo.write_gray"]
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
