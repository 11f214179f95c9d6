include = "signoff/ctr_quad.limits.toml"
design = "designs/ctr_quad.json"

# The density rules are global chip rules, run at the top over the merged
# partitions. Here TopMetal2, which the requirements give to the top alone,
# reads 0% and fails TM2.c; an open partition run would leave the top's
# levels and lvs checks without a signed-off partition.
[decks]
density = false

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

[[crossing]]
scheme = "synchroniser"
from = ["u_tag_fifo.dropped_gray_tdc", "u_tag_fifo.read_gray", "u_tag_fifo.write_gray"]
reason = "Gray-coded FIFO pointers and drop count, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tag_fifo.g_row[*].row_entry"]
to = ["u_tag_fifo.entry_marker", "u_tag_fifo.entry_time"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[allow]]
what = "constant_output"
names = ["stat_flags[7]"]
reason = "reserved status bit, specified as zero"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "scan clocks and resets are switched at the top; the port keeps the partition's interface as specified"
