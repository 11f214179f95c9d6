R05 to R06 shift-mode skew between the partition's clock pins
=============================================================

Commits 712e863 and the one that follows it. Flat timing across the
hierarchy (the top's and partition's routed netlists, parasitics from both
layouts, every mode and corner) missed hold in scan_shift at the fast corner:

::

  scan_shift fast: FAIL hold slack -0.070 ... read_gray[n] -> pointer synchronizer stage[0]

17 endpoints failed in all four copies. In shift both partition clock pins
carry scan_clk, through two different test clock muxes and trees at the top,
and they arrive up to 0.28 ns apart; the partition's own shift constraints
put one clock on both pins with no offset, so its hold repair never saw the
skew. A late-only source latency on tdc_clk (R05) moved the miss to the
other direction (-0.053 ns, tdc_clk to core_clk). Early and late source
latency of -0.35 and +0.35 ns on the partition's tdc_clk pin in scan_shift
(R06) let the repair cover either order.

=====================  ==============  ==============
flat timing, hold      before (R04)    after (R06)
=====================  ==============  ==============
scan_shift fast        -0.070 ns       +0.088 ns
func_osc fast          +0.069 ns       +0.088 ns
=====================  ==============  ==============

Sign-off does not see this miss, since it times the top against the
partition's timing view. Only the flat check does.

R13: the sign-off command reads a source latency only on a clock, not on a
port (``read/scan_shift: tdc_clk: set a source latency on the clock``), so
the latency came out of the partition's constraints again. The flow now
gives the first stages of the synchronizers between the partition's two
clock domains a hold uncertainty of 0.4 ns in scan_shift instead. Flat
timing then reads +0.053 ns of hold in scan_shift at the fast corner.
