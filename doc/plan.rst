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
other has closed. The clk_osc leg is an sg13g2_lgcp_1. The clk_nav leg is a
wrapper of its own (``u_nav_leg``): an enable latch, transparent while
clk_nav is low (sg13g2_dllrq_1), followed by an AND with clk_nav. The
enables are not held by case analysis: in func_osc the clk_nav leg's output
is stopped in the constraints (and the reverse in func_nav), so both legs'
enable checks are timed in both modes.

After a clk_nav loss the clk_osc side resets the nav side's handshake,
which closes the latch at once if clk_nav is low, or at its next low phase
if it runs. Two clk_osc cycles later the latch's asynchronous clear
(RESET_B) forces low a gate that is still open, which can only be one
whose clock stopped high. A latch is used rather than a falling-edge
register, because a register keeps an open gate while clk_nav is stopped
low, and a restart just before the clear would pass a short pulse. The
clear comes from a reset synchronizer on clk_nav (``u_nav_clear_sync``)
whose asynchronous input is the monitor's run flag delayed by two clk_osc
cycles. The crossing from clk_osc therefore ends on the synchronizer's
clear pins under the clock-to-clock bound, and the latch's clear is timed
for recovery and removal within clk_nav. The synchronizer's test_mode
bypass holds the clear inactive in scan_shift, where the delayed run flag
carries chain data. A fallback stops core_clk for about 175 ns, longer than
the 160 ns that a tag FIFO holds at full rate, so tags can be dropped; they
are counted in DROPPED.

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

The die is 2,879.04 x 1,935.36 um. The four partitions stand in one row
along the north edge, R0, with channels of 24.96 um (52 sites) between
them. A band of 112 rows (423.36 um) along the south edge holds all top
logic, the two top macros and a 250 um square keep-out at the south-east
corner, with no cells and no signal routes, for the chip's process monitor.
The keep-out's placement and routing blockages reach out to the global
router's 7.2 um bin lines (251.04 x 252.00 um), since the bin that its west
edge cut kept two vertical tracks, which nets along the edge overflowed
(R29). A soft placement blockage keeps global placement out of the 57.6 um
strip under the partitions' pin edge, where the band's east-west traffic
meets the nets of the partition pins; legalisation and the repairs may
still use it, for the diodes beside the pins and the pins' buffers (R29).
The two macros (MX, pins facing north) stand at the west end of the band,
under the search and command logic. Placed east of the centre, as up to
R17, they left only the upper half of the band for the partitions' traffic
east of them, and global routing ended 4 to 6 tracks short there (R17).

=====================  ============  ============================================
ports                  edge          route
=====================  ============  ============================================
tdc_clk, tags          west          along the band to each partition's pins,
                                     beside their clock
clocks, reset, test    north         down the channel between u_quad1 and
                                     u_quad2 to the clock mux in the band's centre
packet ports           east          to the packet logic above the keep-out
=====================  ============  ============================================

The west pins lie above the macros. Pins on the west and east edges are on
Metal3, those on the north edge on Metal2.

Inside a partition all pins are on the south edge, facing the band, with the
tdc_clk side in the western third. The two histogram macros stand in a
column along the west side and the two code macros along the east side,
rotated so that their pin edges face the logic column between them, with
the lag counters beside the code macros. A macro across the full width
would cut the logic in two, since signals cross a macro only on Metal5.

Utilization is standard-cell area (taps, buffers and clock cells included,
fill and decap excluded) over the core area outside macro footprints. The
partition target is 52%.

Derived sizes
~~~~~~~~~~~~~

The partition outline is fixed in the partition's settings at 390 rows of
1,428 sites and no longer follows the synthesized netlist. The row count
sets the height of the top, and so its aspect ratio. The width then follows
from the routed cell area of run R16 at the 52% target. The floorplan works
in sites of 0.48 um and rows of 3.78 um, with core margins of 5.28 um (x)
and 7.56 um (y) at the partition.

=============================  ================================  =======================
item                           derivation                        value
=============================  ================================  =======================
routed standard-cell area      R16, ``make check-utilization``   317,190 um2
free core area                 317,190 / 0.52                    609,981 um2
macro footprints               two 2P 512x32, two 1P 256x32      400,277 um2
core area                      609,981 + 400,277                 1,010,258 um2
core height                    390 rows x 3.78                   1,474.20 um
core width needed              1,010,258 / 1,474.20              685.29 um
core width                     1,428 sites x 0.48                685.44 um
expected routed utilization    317,190 / (core - macros)         51.98%
die                            core + 10.56, core + 15.12        696.00 x 1,489.32 um
die area                       696.00 x 1,489.32                 1,036,567 um2
=============================  ================================  =======================

The die is within the partition's area goal of at most 1,060,000 um2.

The two histogram macros (RM_IHPSG13_2P_512x32, 685.49 x 219.77 um, turned
R90) are stacked on the west side from the top of the core with a gap of
10.08 um. Placed on rows, they leave a strip of about 87 um south of them.
The two code macros (RM_IHPSG13_1P_256x32, 416.64 x 118.78 um, R270) are
stacked on the east side from the top. The logic column between the two
columns of macros is 685.44 - 219.77 - 118.78 = 346.89 um wide, against
308.97 um in R16. The strip south of the histogram macros is too small for
the tag FIFO's tdc_clk side (the whole FIFO took 64,217 um2 in R16, the
strip is about 19,000 um2), so the tag FIFO and the mapper sit in the
widened logic column. The flops that capture the macros' DOUT stay at the
macro pins (see Partition pipeline and margins).

The top's outline follows from the partition's. The top has core margins of
10.08 um (x) and 11.34 um (y).

=============================  ================================  =======================
item                           derivation                        value
=============================  ================================  =======================
core width                     4 x 696.00 + 3 x 24.96            2,858.88 um
core height                    112 x 3.78 + 1,489.32             1,912.68 um (506 rows)
die                            core + 20.16, core + 22.68        2,879.04 x 1,935.36 um
die area                       2,879.04 x 1,935.36               5,571,979 um2
aspect                         2,879.04 / 1,935.36               1.488
=============================  ================================  =======================

The die area goal of the top is at most 5,600,000 um2, so the margin is
about 28,000 um2, two band rows across the die. The band had 106 rows in
R17 (die 2,879.04 x 1,912.68 um, aspect 1.505). Six more rows give the
band's east-west wires about 6% more tracks, which global routing needed
(R18). The specification asks for an aspect of about 1.5, and the
floorplan check holds it between 1.45 and 1.55. The reshaped partition is
first built in run R17.

Until R16 the partition's width followed from its synthesized area: the
synthesized cells, the growth of the flops swapped to scan flops, and 15%
for the clock tree, repair and port buffers, at 52%. R16's partition of 420
rows (658.08 x 1,602.72 um) made a top of 2,727.36 x 2,026.08 um, aspect
1.346. At 390 rows the same estimate, from the netlist of R13, gives the
following:

=============================  ================================  =======================
item                           derivation                        value
=============================  ================================  =======================
synthesized cell area          R13                               223,500 um2
scan growth                    3,000 flops                       59,857 um2
allowance                      15%                               42,504 um2
expected placed cell area      sum of the three                  325,860 um2
core width                     390 rows, 52%, in sites           696.96 um
partition die                  core and margins                  707.52 x 1,489.32 um
top die                        as above                          2,925.12 x 1,912.68 um
=============================  ================================  =======================

That estimate is 2.7% over the routed area of R16, and the top it gives is
only 0.1% under its area goal. The outline is therefore fixed from the
routed area. The floorplan still reports the estimate beside the fixed
width (with R16's netlist it is one site wider).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is timed alone with each input arriving, and each output
required, at 40% of its clock's period against the mean clock arrival at the
partition's registers, which leaves 60% for the route through the band.
The tags are the exception: they are timed against tdc_clk at the partition's
pin, since the clock travels beside them, with the chip pin's 1.0 ns and
4.5 ns widened by 0.5 ns for the skew between the tag and clock routes
(earliest change 0.5 ns, latest arrival 5.0 ns). A partition's first scan
chain holds its tdc_clk registers, so in the functional modes its scan_in[0]
and scan_out[0] are budgeted against tdc_clk and the other test ports
against core_clk; the top does the same for chip bits 0, 4, 8 and 12, and
budgets scan_out[16] against clk_osc, since top chain 16 (the top's 10
clk_nav registers, then its 746 clk_osc registers) always ends on clk_osc,
on whichever register the stitching picks by place. (Up to
R21 all test ports were budgeted against core_clk, so the path from
scan_in[0] into the tdc_clk chain was a crossing whose bound took the
core_clk arrival as part of the input delay; it failed flat timing by
0.002 ns in R21.) In scan_shift the partition is closed against 0.35 ns of
skew either way between its core_clk and tdc_clk pins, which both carry
scan_clk. The constraints bring both pins in together; the partition's
flow, in scan_shift, gives the tdc_clk pin a source latency from -0.35 to
+0.35 ns against the core_clk pin, which the timer takes back as
reconvergence pessimism on paths behind one pin, so that the hold repair
covers the paths between the two trees. (Up to R21 only the synchronizers'
first stages had such a margin, and on R21's partition the FIFO read paths
from the tdc_clk rows to the core_clk registers failed hold by 0.06 ns in
flat timing once the top brought the pins within 0.02 ns, probe P2 of the
R22 record. The sign-off takes a source latency on a clock only, not on a
pin, and on the clock it would widen every input's hold budget as well, so
the window stays in the flow.)

Sizes
-----

The specification estimates 16,000 cells for each partition and 13,000 for
the top, about 77,000 as placed. Cells are counted as placed, without fill
and macros and with antenna diodes.

=====================================  ==============  ===========  ===========
level                                  specification   R19, routed  R30, routed
=====================================  ==============  ===========  ===========
partition, each                        16,000          14,343       14,574
top                                    13,000          22,443       22,144
block, four partitions and the top     about 77,000    79,815       80,440
=====================================  ==============  ===========  ===========

LAG_COUNT is built at the planned 24. At 24 the block as placed is 80,440
cells (R30; 79,815 in R19), 4.5% over the specification's about 77,000,
and any higher count moves it further away, because the top is about
22,000 cells against a planned 13,000. Each lag adds a 20-bit counter and a
20-bit snapshot register to every partition, and going from 24 to 32 lags
added 981 synthesized cells a partition (R03). A higher count would bring
the partition nearer its own estimate but the block further from its total.
No logic is added or removed for size.

The tables below are printed by ``scripts/cell_breakdown.py`` from the
routed DEFs of R30. Registers are counted by their names. The rest of the
synthesized logic has no hierarchy in its names and is counted with the
unit whose registers its outputs reach in the fewest cells, so a FIFO's
read multiplexer counts with the unit that reads it (the ingress FIFO's
with ctr_cmd). Cells that the layout adds are counted by the step that
added them.

=====================================================  =====  ======  ==========
top (R30)                                              flops  cells   area (um2)
=====================================================  =====  ======  ==========
search, dump sums and correlation (ctr_search)           946   6,132     112,429
packet ports and their FIFOs (ctr_pkt_rx, ctr_pkt_tx)  1,258   3,001     102,929
command decode, registers, partition bus (ctr_cmd)       527   2,697      57,689
delay-lock loop (ctr_dll)                                354   2,430      43,910
NCO and epoch broadcast (ctr_nco)                        400   1,946      42,586
clock mux, test clock muxes, resets (ctr_clkrst)          86     228       7,285
logic at the partition pins                                0      10          80
scan lockup latches, their ties, scan buffers              0     750       5,743
clock tree, scan-leg delay cells among them                0     845      12,449
repair buffers                                             0   2,668      22,470
hold buffers                                               0     400       5,075
port buffers                                               0     219       1,771
antenna diodes, most beside the partition pins             0     818       4,453
total                                                  3,571  22,144     418,867
=====================================================  =====  ======  ==========

=====================================================  =====  ======  ==========
partition (R30)                                        flops  cells   area (um2)
=====================================================  =====  ======  ==========
tag capture and FIFO (quad_tag_fifo)                     801   1,641      64,215
mapper and its 24 x 24 multiply (quad_mapper)            567   3,789      70,205
code fetch (quad_code_fetch)                             106     671      12,062
lag counters and snapshots (quad_lags)                   960   2,442      79,059
histogram (quad_hist)                                    189     938      19,087
registers and counters (quad_regs)                       377   1,780      40,628
logic at the output ports                                  0     107       1,011
scan buffers                                               0     615       4,859
clock tree                                                 0     498       8,655
repair buffers                                             0   1,283      10,462
hold buffers                                               0     521       6,855
port buffers                                               0     289       2,985
antenna diodes                                             0       0           0
total                                                  3,000  14,574     320,082
=====================================================  =====  ======  ==========

The top is larger than its estimate for two reasons that its table shows.
Its own units come to 16,287 cells, over the whole estimate before the
layout adds a cell, as synthesis showed from the first run (16,101 cells in
R01). The search alone takes 6,118 with its four 16 x 8 products a cycle,
and the two packet FIFOs are built of flops (16 entries of 33 bits each
way, 1,056 flops and 32 clock gates), 2,958 cells with their framing. The
layout then adds 5,831 cells, over a quarter of the top against a fifth of
the partition. Most are repair buffers (2,945, more than twice the
partition's), since the band's wires run to four partitions and to pins at
both of its ends, and the 838 antenna diodes, most of them beside the
partitions' input pins.

Placement leaves about 3,500 setup buffers, chosen against ideal clocks.
The top's clock tree stage takes them out, but for those that drive a
partition pin, and the repair behind the tree puts back what the built
trees need. From R21 to R27 the repair kept all of them, and the top's
repair buffers stood at 5,722 (R27). Taking out the buffers into the
partitions too broke the antenna rule on a long net into two partitions
(R26), so those stay.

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

Each partition has four chains (one on tdc_clk, three on core_clk) and the
top five more, chains 16 to 20, so the block has 21 scan inputs and
outputs. A chain holds at most 800 flops, and the top's 3,571 flops
make five chains of 711 to 715 (R19). No chain crosses clock trees without a
lockup latch, and none ends on a synchronizer's first stage or on a
register that may hold unknown data after reset (one without a reset, or
one that loads each cycle, through logic, from a macro or from such a
register), so that every scan output is known after reset (R30). In scan_shift
the test clock muxes put scan_clk on every tree, reset synchronizer outputs
are forced inactive and the clock gates are forced open by scan_en.

The tree builder balances the core_clk and tdc_clk trees each on its own,
so in scan_shift the partitions' two clock pins stand apart by whatever
the two roots' places give: 0.31 to 0.34 ns in R20 and 0.47 to 0.50 ns in
R21, at the slow corner. The top's clock tree stage therefore brings them
together: timed in scan_shift at the slow corner after the trees are
built, the scan input of the earlier tree's test clock mux takes one delay
cell (sg13g2_dlygate4sd1_1, about 0.2 ns) at a time, each kept only while
it narrows the gap between the mean arrivals at the two pins, and none once
they are within 50 ps.

Functional ECO scripts
----------------------

Release 1.2 was built as an ECO on the routed databases of release 1.1.
Release 1.3 holds its changes in the RTL and builds the block from it, so
the ECO's scripts (``eco.mk``, ``eco_layout.mk``, ``flow/eco_*.tcl``,
``scripts/eco_*.py``, the patches in eco/ and the configurations
``signoff/ctr_quad_eco.toml`` and ``signoff/ctr_top_eco.toml``) are kept
outside the build and CI. They run at commit f77a451, where ``make
eco-signoff`` applies the patches (``rtl.patch``, ``model.patch``,
``tests.patch``, in that order) to a copy of the project under
``build/eco/src`` and synthesizes its RTL with the synthesis script and
constraints of release 1.1.

Each level then takes the patch in stages, with a database after each
(``eco_layout.mk``):

================  ==========================================================
stage             action
================  ==========================================================
patch analysis    the registers and output ports whose function differs
                  between the two synthesized netlists, and the new
                  netlist's logic in front of them, cut at every net that
                  equals a net of the routed database
eco_1_patch       the new cells and connections in the routed database, the
                  new registers on the nearest leaf of their clock tree and
                  in the nearest scan chain, and the cells left without
                  loads removed
eco_2_place       the new cells in free sites beside their fan-in, every
                  start cell held in place
eco_3_grt         repair of the new cells alone, then the touched nets
                  routed again globally, with no overflow
5_route           detailed routing of the touched nets
6_final           antenna repair, filler, metal fill, checks, final DEF and
                  netlist
================  ==========================================================

The top's stages read the partition's new views. The GDS, the partition's
views and the pictures come from the same rules as for release 1.1.

The ECO's sign-off configurations (``signoff/ctr_quad_eco.toml``,
``signoff/ctr_top_eco.toml``) include the locked limits of their level and
compare the final layout with the routed layout of release 1.1: ports,
pins and their order, the outline, the clock tree (the new registers are
its only exceptions) and placement (no start cell moved; the cells that the
patch leaves without loads are its only removals). Their goals bound the
cells added and the nets routed again.

The goals are bounded from the patch before any layout runs
(``build/eco/LEVEL/patch_summary.txt``, written by the patch analysis).
Cells added: the patch's cells, plus a margin for the repeaters, hold and
antenna cells that the routed database may need, one for each patch cell
and two for each new register (its clock leaf and its scan path), plus one
for every ten new nets. Release 1.1's layout added 0.35 such cells for each
synthesized logic cell in the partition and 0.41 in the top, so one a cell
leaves room. Nets routed again: the patch's new nets, the existing nets
whose pins change, and twice the cell margin, since the detailed router
moves about one neighbour for each net that it routes again and each cell
of the margin splits or joins a net.

=====================================  ===========  ===========
bound                                  partition    top
=====================================  ===========  ===========
cells of the patch                     30           101
cells added, at most                   67           225
existing nets whose pins change        81           165
nets routed again, at most             296          780
start cells moved                      0            0
=====================================  ===========  ===========
