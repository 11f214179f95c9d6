Selkirk-CTR integration notes
=============================

These notes are for the chip top that instantiates ``ctr_top``. The block's
behaviour is in the interface specification and its floorplan and clocking
in the implementation plan.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/``:

==============================  ==================================================
view                            content
==============================  ==================================================
ctr_top.gds                     the top merged with the four partitions and macros
ctr_top.lef                     abstract, pins on Metal2 to Metal5, supply pins on
                                TopMetal2
ctr_top_<corner>.lib            timing view for each corner, written one corner a
                                session
ctr_top.v                       final netlist, partitions as cells
ctr_top_<corner>.spef           extracted parasitics
func_osc.sdc, func_nav.sdc,     the three modes' constraints, the same files that
scan_shift.sdc                  sign-off reads
==============================  ==================================================

Clocks and modes
----------------

All three modes are timed on the one layout. The chip top must keep
``test_mode`` and ``scan_en`` low in mission mode. clk_osc, clk_nav and
tdc_clk are asynchronous to each other; every path between them inside the
block is synchronized and bounded by a maximum delay, so the chip top needs
no exception for them beyond declaring the clocks.

The routes from the clk_osc and clk_nav pins to the core clock mux are
matched inside the block. The chip top should deliver the two clocks to the
block's pins with matched latency as well, since the core tree's insertion
delay limit of 5.1 ns counts from those pins.

TDC interface
-------------

The block reads the TDC's tags as changing no earlier than 1.0 ns and
settling no later than 4.5 ns after the rising edge of the forwarded
tdc_clk at the block's pins, and captures them on the next rising edge.
The owner of the TDC is asked to confirm this reading of "tags valid from
1.0 ns to 4.5 ns after tdc_clk rises"; if the TDC instead means a window in
which the tags are stable, the capture edge and the input delays change.
The tags and tdc_clk must reach the block's west edge with matched routes.

Resets
------

``rst_n`` may be asserted asynchronously and must stay low for 100 ns with
all functional clocks running. The block is ready for packets when
``pkt_in_ready`` rises, 1,552 clk_osc cycles after ``rst_n`` rises.

Power
-----

The block's supply pins are the TopMetal2 straps. The static IR drop budget
inside the block is 2.5% of the supply, shared as 1.0% in each partition and
1.5% at the top; the chip's grid down to those straps is not included.
