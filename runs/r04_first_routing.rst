R04 first routing
=================

Commit 712e863, LAG_COUNT 24.

Partition: the tree, repair at slow and fast corners in func_osc and
scan_shift, global route without overflow, antenna repair, detailed route
with no router violations, fill and GDS. Top: the same, with the four
partitions from their routed views.

==========  ==========  ======  ========  ========  ======
level       stage       setup   hold      overflow  cells
==========  ==========  ======  ========  ========  ======
ctr_quad    placed      +0.526  -0.155
ctr_quad    tree        +0.773  +0.100
ctr_quad    final       +0.777  +0.099    0         14,365
ctr_top     placed      +0.035  -0.287
ctr_top     tree        +0.432  +0.098
ctr_top     final       +0.365  +0.099    2 tracks  21,950
==========  ==========  ======  ========  ========  ======

Three faults were found and fixed on the way:

- scan_shift hold missed by 0.04 ns at the fast corner on the synchronizer
  inputs between tdc_clk and core_clk while repair looked at func_osc only.
  Repair now covers scan_shift too.
- Leaving test_mode free in the layout's constraints let port delays reach
  the top's clock trees through the test clock muxes. test_mode is now held
  as each mode's SDC says.
- The top's summed-histogram macro was clocked 0.047 ns after the flops
  that capture its DOUT. Each SRAM's clock pin is now moved one buffer up
  its branch after the tree is built, so every SRAM clock arrives 0.06 to
  0.20 ns ahead.

The top's global route leaves 2 tracks of overflow at the mouth of the
clock channel, where the band's east-west traffic meets the north pins;
the partition's layer adjustments had left about 460. Detailed routing is
clean. Zero overflow needs a taller band or another route for the north
pins; that is open.

A sign-off run of the partition with --only slack,electrical,clocks passed
all 112 items: setup +0.776 ns, hold +0.093 ns (scan_shift, fast corner),
clock latency 1.09 ns, skew 0.38 ns.

Not run in this record: KLayout DRC and LVS, IR drop, the top's sign-off.
