R10 to R12 scan chains through the reset synchronizers, chain ends
==================================================================

The scan shift simulation on the routed netlists (every chain, pattern of
chain length plus 16 bits) found top chains 16 and 19 never delivering the
pattern. The reset synchronizers' sources are clk_osc registers of the reset
sequence and the clock mux (core_reset_osc_n, tdc_reset_osc_n,
nav_side_run), which are scan flops themselves, so shifting through them
cleared the synchronizers' flops in the middle of the chains. Each
synchronizer now holds its source off while test_mode is 1 (R10). All 24
chains then shift at their listed lengths (683, 773, 773 and 771 flops in
each partition copy, 892 and 893 at the top).

The four-state reset simulation then showed scan_out[17] to [19] unknown
after reset: those chains ended on registers without a reset (packet FIFO
words) or on a register loaded every cycle from the folded-code macro,
whose contents are unknown after power-up. The stitcher now ends each chain
on a register that the reset clears and that no macro loads (R11, R12).
