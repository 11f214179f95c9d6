R02 first placement
===================

Commit 901ae4e. Global placement, scan swap and stitch, repair, ideal clocks.

==========  ==========  ==============  ==============  =========
level       mode        setup WNS (ns)  hold WNS (ns)   cells
==========  ==========  ==============  ==============  =========
ctr_quad    func_osc    +0.538          -0.323          13,153
ctr_quad    func_nav    +1.752          -0.323
ctr_top     func_osc    -0.372          -0.683          21,184
ctr_top     func_nav    +0.493          -0.683
==========  ==========  ==============  ==============  =========

The top's misses were the partitions' scan_out pins reaching the top's
scan ports on the north edge inside a 40% output budget, from the
partitions' south edges; no RTL path missed after repair. Every hold miss
was at an SRAM input, where the macros need about 0.7 ns of hold, and was
left to repair after the clock tree. Before repair the partition's drop
counter (from fifo_clear_tdc) missed by 1.67 ns and the unbinned count by
0.68 ns; repair closed both.

The derived partition outline was 645 x 1,603 um, not the plan's first cut
of 745 x 1,600, since the standard-cell area came in below the estimate.

Open after this run: the top's 3,571 flops do not fit four chains of 800
(stitched at 893 a chain).
