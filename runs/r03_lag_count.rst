R03 choice of LAG_COUNT
=======================

LAG_COUNT may lie between 12 and 32 and should bring the partition nearest
16,000 cells and the block nearest 77,000 as placed. Each lag adds two
20-bit registers (counter and snapshot).

==========  ===========  ==============  =====================  =============
LAG_COUNT   synthesized  core_clk flops  flops a core chain     commit
==========  ===========  ==============  =====================  =============
24          10,698       about 2,320     774                    0a0589b
32          11,679       2,641           879 to 881             ec3ac0c
==========  ===========  ==============  =====================  =============

32 came nearest the size targets, but its three core_clk chains held 880
flops each against the plan's limit of 800 a chain (the floorplan check
failed on it in CI). Since the chains are fixed at four a partition with
one on tdc_clk, no lag count above 24 keeps every chain at 800 or less
(28 gives about 827). LAG_COUNT was set back to 24 in 677de16. The routed
block then has 4 x 14,365 + 21,950 = 79,410 cells (R04), 3% over the
planned 77,000, because the top came out larger than planned.
