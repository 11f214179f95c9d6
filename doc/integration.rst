Selkirk-CTR integration notes
=============================

``ctr_top`` is handed to the chip top as one hard block on IHP SG13G2, with
its four partitions and 18 SRAM macros inside. The block's behaviour is in
the interface specification, and its floorplan, clocking and sizes in the
implementation plan. Release 1.3 is the block of run R38 (commit 7b03e30),
and every figure below comes from R38. Releases 1.0 to 1.2 are the blocks
of runs R19, R36 and R37, whose figures are in their release notes.

What release 1.3 changes for the chip top
-----------------------------------------

The pins, their order and shapes, the outline, the keep-out and the supply
pins are those of release 1.2. In the constraints of both functional modes,
``scan_in[16]`` counts its budget from the mean clk_nav arrival, since scan
chain 16 starts on the top's clk_nav registers; every other budget is
unchanged. The reset sequences are longer, and a CORE_RESET lasts until the
commands ahead of it are answered (interface specification, section
Resets). The block's GDS, netlists, SPEF, SDF and timing views are new, and
the scan chains' lengths change (section Scan).

Outline
-------

The block is a rectangle of 2,879.04 x 1,935.36 um (5,571,979 um2), with an
aspect of 1.488 against the specification's 1.5. The four partitions stand
in a row along the north edge, and the top's logic and its two macros in a
band of 423.36 um along the south edge, with the macros at its west end.
The outline is fixed in the layout settings and derived in the
implementation plan (section Derived sizes). It is first built in run R18.
Coordinates below are from the block's south-west corner.

A square of 250 x 250 um at the south-east corner (x 2,629.04 to 2,879.04
um, y 0 to 250 um) is kept free for the chip's process monitor. It holds no
cells of the block, no fill and no shapes on Metal1 to Metal5. Only the
supply straps on TopMetal1 and TopMetal2 cross it. The layout keeps its
cells and signal wires out of a slightly larger area, x 2,628.00 to
2,879.04 um and y 0 to 252.00 um, whose edges lie on the global router's
bin lines (R29).

Pins
----

Signal pins are on Metal2 on the north edge and on Metal3 on the west and
east edges. All north pins come down the centre channel between u_quad1
and u_quad2. The router's pin placer sets each pin's position inside the
window of its group, and the hand-off LEF gives the positions.

=======  ===================================================  ====  ======  ==============================
edge     ports                                                pins  layer   window
=======  ===================================================  ====  ======  ==============================
west     ``tdc_clk``, ``tag_valid[3:0]``, ``tag_time0`` to    133   Metal3  the band above the two
         ``tag_time3``                                                      macros, to y 434.70 um
north    ``clk_osc``, ``clk_nav``, ``scan_clk``, ``rst_n``,   48    Metal2  x 1,427.04 to 1,452.00 um,
         ``test_mode``, ``scan_en``, ``scan_in[20:0]``,                     between u_quad1 and u_quad2
         ``scan_out[20:0]``
east     ``pkt_in_valid``, ``pkt_in_ready``,                  68    Metal3  y 260.00 to 434.70 um, above
         ``pkt_in_data``, ``pkt_out_valid``,                                the keep-out
         ``pkt_out_ready``, ``pkt_out_data``
=======  ===================================================  ====  ======  ==============================

The north window is 24.96 um wide, which is 52 Metal2 tracks.

Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal2 straps, 10 um wide, which
alternate at a pitch of 60 um for each net, run east to west across the
whole block and reach its west and east edges. Below them the block has
TopMetal1 straps, a Metal4/Metal5 mesh and Metal1 rails. Its signals stay
on Metal1 to Metal5.

The specification limits the static IR drop to 2.5% per rail. The drops of
the levels add, so the limit is shared as 1.0% in each partition and 1.5%
at the top, which leaves none of the 2.5% to the chip's grid. The drop from
the chip's supply pads to the TopMetal2 straps comes on top of the block's
and must be budgeted and checked by the chip. The block's own drops,
measured with the supply fed at the TopMetal2 straps, are:

=========================  ======  ===========================
level                      limit   measured static drop
=========================  ======  ===========================
partition                  1.0%    0.114% (R38)
top                        1.5%    0.139% (R38)
=========================  ======  ===========================

Clocks
------

==========  ====  ==============  =========================================
clock       pin   period          source on the chip
==========  ====  ==============  =========================================
clk_osc     N     8.333 ns        terminal oscillator, 120 MHz
clk_nav     N     9.775 ns        navigation time base, 10 x 10.23 MHz
tdc_clk     W     10.0 ns         forwarded by the TDC with the tags
scan_clk    N     40.0 ns         test pad, scan shift only
==========  ====  ==============  =========================================

The block's constraints take every clock as ideal at the block's pin, so
each budget below counts from the clock's edge at the pin. clk_osc, clk_nav
and tdc_clk are asynchronous to each other. Every crossing between them
inside the block is synchronized and bounded by a maximum delay, so the
chip needs no fixed relation between their arrivals and no exception for
them beyond declaring the clocks. The chip must keep ``test_mode`` and
``scan_en`` low in mission mode.

core_clk is clk_osc or clk_nav through the block's clock mux. Its tree
starts at the clk_osc and clk_nav pins, whose routes to the mux are matched,
and spreads over the top and the four partitions. For the chip's clock tree
the block's clock pins are sinks with an insertion of their own. The chip
must deliver clk_osc to the block's pin earlier, by the block's mean clk_osc
insertion, than to the chip's registers on the packet ports, since the
packet budgets count from the mean clk_osc arrival at the block's
registers. The insertions, from the block's pins at the slow corner,
are:

=====================  ========================================  ==============  ===========
clock                  to                                        limit           insertion
=====================  ========================================  ==============  ===========
core_clk, func_osc     every flop and macro, from ``clk_osc``    5.1 ns, skew    3.09 ns
                                                                 0.7 ns          skew 0.29
core_clk, func_nav     every flop and macro, from ``clk_nav``    5.1 ns, skew    3.17 ns
                                                                 0.7 ns          skew 0.29
clk_osc                its registers (mean), the packet side     none            2.85 ns
                       among them
tdc_clk                the partitions' capture and FIFO          skew 0.5 ns     0.09 ns
                       registers
scan_clk, scan_shift   every register (mean)                     none            3.27 ns
=====================  ========================================  ==============  ===========

The insertions and skews are those of the clock table of R38 (the clock
table document); the mean arrivals of clk_osc and scan_clk come from the
hand-off's clock table of the same build.

clk_nav may stop at any time and at either level, and it may restart at any
time. After 16 clk_osc cycles with no clk_nav edge the block switches the
core clock back to clk_osc by itself and sets NAV_LOST. The clk_nav leg of
the mux is an enable latch, transparent while clk_nav is low
(``u_clkrst.u_clock_mux.u_nav_leg.u_enable_latch``, sg13g2_dllrq_1),
followed by an AND with clk_nav. The nav side's handshake reset closes the
latch at once when clk_nav stopped low, and two clk_osc cycles later a reset
synchronizer on clk_nav clears it when clk_nav stopped high. No core_clk
phase is then shorter than half a clk_osc period, wherever clk_nav stops or
restarts, so the chip needs no glitch-free stop of clk_nav. The latch and
its clear are timed inside the block. In a fallback core_clk stops for about
175 ns from clk_nav's last edge, and tags that arrive while a partition's
FIFO is full are dropped and counted in DROPPED.

Port timing
-----------

The constraints assume a ``sg13g2_buf_4`` driving every input and 10 fF on
every output. These budgets are the block's constraints and do not change
with the layout.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - modes
     - budget
     - against
   * - ``pkt_in_valid``, ``pkt_in_data``, ``pkt_out_ready``
     - func_osc, func_nav
     - input delay 0.0 to 3.8 ns
     - the mean clk_osc arrival at the block's registers
   * - ``pkt_in_ready``, ``pkt_out_valid``, ``pkt_out_data``
     - func_osc, func_nav
     - output delay 0.0 to 4.2 ns
     - the mean clk_osc arrival at the block's registers
   * - ``tag_valid``, ``tag_time0`` to ``tag_time3``
     - func_osc, func_nav
     - input delay 1.0 to 4.5 ns
     - tdc_clk at its pin
   * - ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in`` but bits 0,
       4, 8, 12 and 16, ``scan_out`` but bits 0, 4, 8, 12 and 16
     - func_osc, func_nav
     - input and output delay 0.0 ns to 40% of the core_clk period
       (3.33 ns, 3.91 ns); static in these modes
     - the mean core_clk arrival at the block's registers
   * - ``scan_in[16]`` (top chain 16 starts on a clk_nav register)
     - func_osc, func_nav
     - input delay 0.0 to 3.91 ns; static in these modes
     - the mean clk_nav arrival at the block's registers
   * - ``scan_out[16]`` (top chain 16 ends on a clk_osc register)
     - func_osc, func_nav
     - output delay 0.0 to 3.33 ns; static in these modes
     - the mean clk_osc arrival at the block's registers
   * - ``scan_in`` and ``scan_out`` bits 0, 4, 8 and 12 (each partition's
       tdc_clk chain)
     - func_osc, func_nav
     - input and output delay 0.0 to 4.0 ns; static in these modes
     - the mean tdc_clk arrival at the block's registers
   * - every input but the clocks
     - scan_shift
     - input delay 0.0 to 16.0 ns
     - the mean scan_clk arrival at the block's registers
   * - every output
     - scan_shift
     - output delay 0.0 to 16.0 ns
     - the mean scan_clk arrival at the block's registers
   * - ``rst_n``
     - all
     - asynchronous, bounded to 8.333 ns inside the block, no hold check
     - no clock

TDC interface
~~~~~~~~~~~~~

The block reads the TDC's tags as changing no earlier than 1.0 ns and
settling no later than 4.5 ns after the rising edge of tdc_clk at the
block's pins, and captures them on the next rising edge. The window is
timed against tdc_clk at its pin, not at the capture registers, so any skew
between the tdc_clk and tag routes on the chip comes out of the TDC's own
window. The tags and tdc_clk must therefore reach the block's west edge with
matched routes. The owner of the TDC is asked to confirm this reading of
"tags valid from 1.0 ns to 4.5 ns after tdc_clk rises". If the TDC instead
means a window in which the tags are stable, the capture edge and the input
delays change.

The TDC must keep tdc_clk running while ``rst_n`` is low. Which tags the
block counts around a reset is stated in the interface specification,
section Tag FIFO and drops.

Resets
------

``rst_n`` is asserted asynchronously, may be released at any time, and is
synchronized once into each clock domain. It must stay low for at least
100 ns with every functional clock running (clk_osc, clk_nav and tdc_clk).
After it rises, and after each soft reset sent as a packet, the block runs
a reset sequence on clk_osc and holds ``pkt_in_ready`` low until the
sequence ends. The sequence and its lengths are in the interface
specification (section Resets). A CORE_RESET lasts longer while the
commands ahead of it are answered, so a controller that sends packets after
a reset waits for ``pkt_in_ready`` to rise.

Scan
----

The block has 21 scan chains, with ``scan_in[20:0]`` and ``scan_out[20:0]``
on the north edge. Chains 0 to 15 are in the partitions, four each: chain
4q + i is chain i of quadrant q, and chain 0 of each partition holds its
tdc_clk registers. Chains 16 to 20 are at the top. They take the top's
flops tree by tree, in the order clk_nav, clk_osc, tdc_clk and core_clk,
with a lockup latch wherever a chain passes from one tree to the next. In
scan_shift (``test_mode`` and ``scan_en`` high) scan_clk drives every tree.
A chain holds at most 800 flops. The lengths are those of R38's scan chain
reports, and the partition's apply to all four copies.

===========================  =======================  =================  ============  ============
chains                       where                    tree               flops         lockups
===========================  =======================  =================  ============  ============
0, 4, 8, 12                  chain 0 of u_quad0 to 3  tdc_clk            683           0
1, 5, 9, 13                  chain 1 of u_quad0 to 3  core_clk           776           0
2, 6, 10, 14                 chain 2 of u_quad0 to 3  core_clk           776           0
3, 7, 11, 15                 chain 3 of u_quad0 to 3  core_clk           774           0
16                           top                      clk_nav, clk_osc   731           1
17                           top                      clk_osc, tdc_clk,  731           2
                                                      core_clk
18                           top                      core_clk           731           0
19                           top                      core_clk           731           0
20                           top                      core_clk           729           0
===========================  =======================  =================  ============  ============

Only the shift is a timed mode. A capture cycle (``test_mode`` high,
``scan_en`` low) is not among the block's three modes and is not timed.

Fill and density
----------------

Every gap of four sites or more in the rows of both levels takes the kit's
decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``), and the gaps of one
to three sites its plain fill cells (``sg13g2_fill_2``, ``sg13g2_fill_1``);
the decap cells carry more Activ per um of row, which the global Activ
density rule AFil.g needs. Metal fill for the kit's density rules is drawn
after routing. The top's GDS also holds Activ filler squares (4.0, 2.0 and
1.2 um, on the 5 nm grid) outside every placed instance: in the channels,
the gaps to the band and the core margins. The top draws no fill over the
partitions, which hold their own, and none in the keep-out. The density
rules run in the top's sign-off over the merged partitions. The partition
is signed off without them, because its TopMetal2, which belongs to the
top, reads 0%.

=========  ===================  ==========================================
level      metal fill on        density rules
=========  ===================  ==========================================
partition  Metal1 to TopMetal1  not in its sign-off (TopMetal2 belongs to
                                the top)
top        Metal1 to TopMetal2  every rule met, Activ 36.79% against at
                                least 35% (R38)
=========  ===================  ==========================================

Checks left to the chip
-----------------------

The block's sign-off covers its own layout. The chip top must run these
checks, which the block did not:

- DRC with the kit's extra rules over the top. The partition's runs pass
  the main and the extra rules, but the top's run checks the main rules
  only, as a release does over 10,000 cells.
- The density rules over the whole chip, since their windows cross the
  block's edges and the keep-out is left unfilled.
- LVS of the chip with its own I/O cells and pads. The block's LVS compares
  its layout with its own netlist, with a label on each of its pins, so the
  connections from the pads to the block's pins and supply straps are not
  checked.
- Static IR drop from the pads through the chip's grid to the TopMetal2
  straps.
- Antenna on the chip's wires into the block's pins. The block's check
  covers its own wires only.
- Timing of the block's ports with the chip's clocks, from the timing views
  below.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from the routed
top, and reads each one back (``build/handoff/readback.txt``):

==============================  ==================================================
view                            content
==============================  ==================================================
ctr_top.gds                     the top merged with the four partitions and the
                                18 macros
ctr_top.lef                     abstract, signal pins on Metal2 and Metal3, supply
                                pins on TopMetal2, obstructions on Metal1 to
                                TopMetal2 with the keep-out left open
ctr_top_<corner>.lib            timing view at slow, typ and fast, one corner a
                                session, from an SDC without driving cells
ctr_top.v, ctr_quad.v           routed netlists without fill; ``*_fill.v`` with
                                fill cells and supply pins (the kit has no tap
                                cells)
ctr_top.spef, ctr_quad.spef     extracted parasitics; the platform's extraction
                                rules hold one process corner, so one file serves
                                every corner
ctr_top_<corner>.sdf            delays of both levels for the chip's netlist
                                simulation
func_osc.sdc, func_nav.sdc,     the three modes' constraints for the chip top,
scan_shift.sdc                  standalone: every value that the block's own
                                constraints compute on the layout (the mean clock
                                arrival behind the port budgets) is written out
                                as a number or a reference pin
ctr_top_clocks.csv,             clock arrivals at the registers and macros by
ctr_top_ports.csv               mode and corner, and every port's budget,
                                reference pin and slacks
==============================  ==================================================

The read-back opens the LEF and GDS in KLayout against the routed DEF,
times the netlists with the SPEF and the standalone SDCs at the slow and
fast corners against the sign-off's figures (within 10 ps), times the
Liberty views in a wrapper, and reads the SDF and tables.
