Selkirk-CTR implementation plan
===============================

Selkirk-CTR is built as four hardened copies of one quadrant partition,
``ctr_quad``, under a top, ``ctr_top``, on IHP SG13G2 with the kit's
standard cells and SRAM macros. This document gives the floorplan, the
clocking and the sizes and margins behind them. The behaviour at the ports
and registers is specified in the interface specification
(Selkirk-CTR interface specification); the integration notes cover the
hand-off to the chip top.

Levels and units
----------------

=========  ===============  ==============================================================
level      unit             function
=========  ===============  ==============================================================
ctr_quad   quad_tag_fifo    tag capture, idle markers, drop count, 16 x 33 FIFO to core_clk
ctr_quad   quad_mapper      epoch activation, tag minus epoch time, 24 x 24 multiply in three
                            stages, half-chip phase
ctr_quad   quad_code_fetch  even and odd code words from two 256x32 macros, 64-chip window
ctr_quad   quad_lags        LAG_COUNT lag counters and snapshot registers
ctr_quad   quad_hist        2,048 bins in two 512x32 two-port macros, forwarding, freeze,
                            dump, clear
ctr_quad   quad_regs        configuration decode, status, counters, read-back
ctr_top    ctr_clkrst       core clock mux, test clock muxes, reset synchronizers and sequence
ctr_top    ctr_pkt_rx/tx    packet framing on clk_osc, 16-entry FIFOs each way
ctr_top    ctr_cmd          packet decode, top registers, partition configuration bus, egress
ctr_top    ctr_nco          epoch numbering and broadcast
ctr_top    ctr_dll          lag sums, floor, discriminator with a sequential divider, loop filter
ctr_top    ctr_search       dump stream into the 512x64 macro, correlation with the 512x32
                            folded code, peak
=========  ===============  ==============================================================

Macros
~~~~~~

=====  ===========================================  ====  =================  ==========
level  macro                                        use   size (um)          per level
=====  ===========================================  ====  =================  ==========
quad   RM_IHPSG13_2P_512x32_c2_bm_bist              bins  685.49 x 219.77    2
quad   RM_IHPSG13_1P_256x32_c2_bm_bist              code  416.64 x 118.78    2
top    RM_IHPSG13_1P_512x32_c2_bm_bist              fold  416.64 x 191.34    1
top    RM_IHPSG13_1P_512x64_c2_bm_bist              sum   784.48 x 191.34    1
=====  ===========================================  ====  =================  ==========

Each sits behind a wrapper (``ctr_sram_*``) that ties the BIST inputs off,
sets the bit masks to all ones and ties A_DLY and B_DLY to 1.

Partition pipeline and margins
------------------------------

The partition takes one FIFO entry per core cycle and never stalls. Cycle 0
is the FIFO output register.

=====  =====================================================================
cycle  work, with the edge at its end
=====  =====================================================================
1      pending-epoch test, t - T
2-4    24 x 24 multiply by the rate (8-bit slices), add of the epoch phase
5      half-chip phase; histogram and code addresses registered for the
       macros
6      macro read; DOUT captured in flops at the macro pins
7      increment with two-deep forwarding, write on port B; code window
       shifted to LAG_COUNT/2 + 1 chips
8      lag counters updated
=====  =====================================================================

The histogram write lands 8 edges after the FIFO output against a bound of
9. At the slow corner the two-port macro's clock-to-DOUT is 6.6 ns of the
8.333 ns period; after 0.25 ns uncertainty and 5% derate about 1.1 ns is
left for the wire to the capture flops and their setup, so those flops are
placed at the macro pins and nothing is decoded between DOUT and them.

The tag FIFO has 16 entries. At one tag per tdc_clk cycle about five sit in
the pointer synchronizers, one clock switch stops core_clk for about 60 ns
(six tags), and the rest is margin. A second switch is held for 4 us, which
drains the backlog at the 20 MHz difference between the clocks.

Clocks
------

=========  ===========================  ===========  ===================
clock      source                       period (ns)  uncertainty (ns)
                                                     setup / hold
=========  ===========================  ===========  ===================
clk_osc    north pin                    8.333        0.25 / 0.05
clk_nav    north pin                    9.775        0.25 / 0.05
tdc_clk    west pin                     10.0         0.3 / 0.05
core_clk   clock mux, osc or nav        8.333/9.775  0.25 / 0.05
scan_clk   north pin, scan shift only   40.0         0.25 / 0.05
=========  ===========================  ===========  ===================

The core clock mux has one latch-based clock gate for each source. Each
gate's enable comes from a flop of its own source, behind a two-stage
synchronizer of the other side's enable, so a gate opens only after the
other has closed. The enables are not held by case analysis: in func_osc
the clk_nav gate's output is stopped in the constraints (and the reverse in
func_nav), so both gates' enable checks are timed in both modes. After a
clk_nav loss the clk_osc side resets the nav side and kills the nav gated
clock with a gate after the clock gate, because clk_nav may have stopped
with its gate latched open.

core_clk has at most 5.1 ns of insertion delay from the clk_osc and clk_nav
pins to every sink and at most 0.7 ns of skew across the top and all four
partitions, in both functional modes. The routes from the two pins to the
mux are matched. Each partition's insertion from its core_clk pin is fixed
at the first full pass and stated in its timing view; the top tree balances
to it. tdc_clk has at most 0.5 ns of skew across the capture and FIFO write
registers of the four partitions. A macro's clock pin arrives no later than
the flops that capture its DOUT.

Floorplan
---------

The die is a rectangle about 3,060 x 2,030 um. The four partitions stand in
one row along the north edge, R0, with 25 um channels between them. A band
about 400 um tall along the south edge holds all top logic, the two top
macros (R0 or MX, pins facing the search logic) and a 250 um square
keep-out at the south-east corner, with no cells and no signal routes, for
the chip's process monitor.

=====================  ============  ============================================
ports                  edge          route
=====================  ============  ============================================
tdc_clk, tags          west          along the band to each partition's pins,
                                     beside their clock
clocks, reset, test    north         down the channel between u_quad1 and
                                     u_quad2 to the clock mux in the band's centre
packet ports           east          to the packet logic above the keep-out
=====================  ============  ============================================

Inside a partition all pins are on the south edge, facing the band. The FIFO
and the mapper sit at the pins. The two histogram macros stand in a column
along the west side and the two code macros along the east side, rotated so
that their pin edges face the logic column between them, with the lag
counters beside the code macros. A macro across the full width would cut
the logic in two, since signals cross a macro only on Metal5.

Utilization is standard-cell area (taps, buffers and clock cells included,
fill and decap excluded) over the core area outside macro footprints. The
partition target is 52%. The outline is derived from the routed cell area
of the first full pass and frozen at RTL freeze.

Derived sizes
~~~~~~~~~~~~~

The partition's core height is fixed by the two histogram macros stacked
along the west side (2 x 685.49 um plus channel and margins, 1,587.6 um), and
its width follows from the 52% target:

===========================================  ===============
item                                         value
===========================================  ===============
synthesized standard-cell area               223,500 um2
scan flops (3,000) and their growth          59,857 um2
allowance for tree, repair and buffers, 15%  42,504 um2
expected placed cell area                    325,860 um2
free core area at 52%                        626,654 um2
macro footprints                             400,277 um2
core, width x height                         647.04 x 1,587.60 um
partition outline                            657.60 x 1,602.72 um
===========================================  ===============

The routed partition reaches 50.5% (run R16 in runs/). The top's die,
2,727 x 2,026 um in run R16, is four partition widths, three channels of 24.96 um (the
track pitch's multiple nearest 25 um) and margins across, and the partition
height plus a band of 106 rows (400.7 um) high.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is timed alone with each input arriving, and each output
required, at 40% of its clock's period against the mean clock arrival at the
partition's registers, which leaves 60% for the route through the band.
The tags are the exception: they are timed against tdc_clk at the partition's
pin, since the clock travels beside them, with the chip pin's 1.0 ns and
4.5 ns widened by 0.5 ns for the skew between the tag and clock routes
(earliest change 0.5 ns, latest arrival 5.0 ns). In scan_shift the
partition is closed against 0.35 ns of skew either way between its core_clk
and tdc_clk pins, which both carry scan_clk.

Power grid
----------

Both levels have Metal1 rails and a Metal4/Metal5 mesh. TopMetal1 straps run
over each whole partition, across the macros, where via stacks join the
macros' Metal4 supply pins; they are the partition's supply pins. The top
adds TopMetal2 straps joined to every partition's TopMetal1. Signals stay on
Metal1 to Metal5 at both levels. The static IR drop limit of 2.5% per rail
is shared as 1.0% inside a partition and 1.5% at the top, since the two
drops add.

Scan
----

Each partition has four chains (one on tdc_clk, three on core_clk), the top
four more, at most 800 flops a chain. No chain crosses clock trees without a
lockup latch, and none ends on a synchronizer's first stage. In scan_shift
the test clock muxes put scan_clk on every tree, reset synchronizer outputs
are forced inactive and the clock gates are forced open by scan_en.
