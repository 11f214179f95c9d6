R03 choice of LAG_COUNT
=======================

LAG_COUNT may lie between 12 and 32 and should bring the partition nearest
16,000 cells and the block nearest 77,000 as placed. Each lag adds two
20-bit registers (counter and snapshot) to each of the four partitions.
R03 placed the partition at 32 lags (commit ec3ac0c) against the 24 of R01.

==========  ===========  ==============  =====================  =============
LAG_COUNT   synthesized  core_clk flops  flops a core chain     commit
==========  ===========  ==============  =====================  =============
24          10,698       about 2,320     774                    0a0589b
32          11,679       2,641           879 to 881             ec3ac0c
==========  ===========  ==============  =====================  =============

32 brings the partition nearest its own 16,000 cells but moves the block
away from its 77,000, because the block's excess is the top's. The top
placed at 21,184 cells in R02 against a planned 13,000, and eight more lags
add 981 synthesized cells to each partition, 3,924 to the block before any
buffer that the layout adds. Any count above 24 moves the block further
from its size, so LAG_COUNT was set back to 24 in 677de16. No logic is
added or removed for size. The implementation plan (section Sizes) gives
the top's cells by unit.

==========  ===========  ===========  ==============================
LAG_COUNT   partition,   partition,   block as placed
            synthesized  as placed
==========  ===========  ===========  ==============================
24          10,698       14,515       4 x 14,515 + 22,505 = 80,565,
            (R01)        (R16)        4.6% over 77,000 (R16)
32          11,679       not routed   not routed
            (R03)
==========  ===========  ===========  ==============================

The scan plan gave the same answer. At 32 the partition's three core_clk
chains held about 880 flops each against the limit of 800 a chain, and the
floorplan check failed on it in CI. With four chains a partition, one of
them on tdc_clk, no count above 24 keeps every chain at 800 or less (28
gives about 827).

Not run at 32: clock tree, routing and the top with 32-lag partitions.
