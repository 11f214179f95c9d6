R29 and R30: the top's global route without overflow, chain ends known after reset
==================================================================================

R28 (commit 1f8d2cd) left the top's global route 1 track over the adjusted
capacity on one Metal3 gcell edge, and the kill-gate 'tool:' row open. This
record gives the probes on working builds (P13 to P20), the changes that
followed (commits 2dce319 and 00e2396) and the clean runs R29 and R30. All
runs are on the same machine as R25 to R28, with the flow's thread count
pinned at 8.

The kill-gate row, tried again
------------------------------

The sign-off command is still version 1.6d, and its notes on closing now
ask for every 'tool:' row to be tried again. P13, ``signoff run
signoff/ctr_top.toml --only constrained`` on a working build of commit
58b2d05 (R28's layout): the same item, ``fail crossings/func_nav: clk_osc
to clk_nav: no bound on the paths to u_clkrst.u_clock_mux.u_nav_kill/B``.
The sign-off's own timer times that pin under the bound (slack +7.939 ns,
func_nav, slow corner, from ``u_clkrst.u_clock_mux.pass_delay[1]``), but
it lists the pin among the clk_osc to clk_nav path ends only before the
constraints' exceptions are applied, not after: the bound ``set_max_delay
-ignore_clock_latency -to`` a pin that is no register's input leaves that
path end with no capture clock. No form of the bound that keeps clk_nav as
the capture clock exists for a clock gate's input, so the row stays.

Partition timing views, one corner a session
--------------------------------------------

The closing notes also say to write each of a partition's timing views in
a session of its own, since with several corners loaded the fast view gets
the slow clock-to-output. The flow already does so: ``make`` writes
``ctr_quad_fast.lib``, ``_typ`` and ``_slow`` by one run of
flow/abstract.tcl each, and that script reads the one corner it is given.
On the working build of P13 the views' rising clock-to-output of
``rd_valid`` (first table entry) reads 0.670 ns fast, 0.994 ns typical and
1.562 ns slow, and over all 214 output arcs 0.670 to 1.434 ns fast against
1.562 to 3.374 ns slow. Nothing changed.

Where the last track ran out
----------------------------

R28's global route ended with ``1 gcell edges exceed the adjusted capacity
by 1 tracks; all have free tracks``, and the run before it with 3. The
router's congestion report, the guides and a map of placed cell density by
28.8 um bin on a rebuilt R28 layout gave two causes:

- The edges that overflow lie in the strip just under the partitions' pin
  edge (y 396 to 417 um; the partitions start at 434.7 um): horizontal
  Metal3 edges with 28 tracks and 29 routes, among them the broadcast
  buses into the partitions (``u_cmd.u_cfg_bus.cfg_wdata``,
  ``u_nco.epoch_flags``), ``scan_in`` bits and the nets of the partition
  pins. The bins of that strip were the fullest of the band, 70 to 88% of
  cell area, against a placement target of 45%: the top's cells that drive
  or take partition pins gather under the pins, where the band's east-west
  traffic also runs.
- Other runs overflowed on the column of gcells at x 2,628.0 to 2,635.2 um,
  along the keep-out's west edge (y 208 to 245 um): the keep-out starts at
  2,629.04 um, so that bin kept two vertical tracks, and a net along the
  edge took three.

Probes at global route, each the committed flow from the floorplan on with
one change (P14; the first global route, then the one after the repairs):

=====  ==========================================================  =============  ============
probe  change                                                      overflow       setup at GR
=====  ==========================================================  =============  ============
A      none (R28's flow)                                           1, then 1      +0.62 ns
B      placement with ``-routability_driven``                      as A           as A
C      partial blockage (60%) on the 57.6 um strip under the pins  0, then 0      +0.33 ns
D      the same on 28.8 um at 50%                                  0, then 0      +0.21 ns
E      keep-out blockages out to the router's 7.2 um bin lines     0, then 1      +0.47 ns
F      C, E, and placement routability with the layer adjustments  0, then 0      +0.26 ns
G      F without the strip                                         0, then 1      +0.66 ns
=====  ==========================================================  =============  ============

B's placement is byte for byte A's: placement's own route estimate, made
against the full capacity, saw nothing to mend; with the global router's
layer adjustments set ahead of placement (F, G) it does. The strip is what
takes the last track away (C, D, F against E, G). The setup figures are
the flow's after the repairs at global route; the worst path in C and D
is the core reset's buffer chain from ``u_clkrst.u_core_por_sync`` to
``u_search``, which moves with placement.

Working builds of the main flow (P15 to P19)
--------------------------------------------

The changes went into the flow one by one and each working build was
routed to GDS and given ``signoff run --only`` with slack, electrical,
antenna, routing, clocks, crossings, placement and grid:

======  ===============================================  =============  ====================================================
probe   flow                                             overflow       sign-off
======  ===============================================  =============  ====================================================
P15     partial strip (60%)                              1, then 3      not run; the 3 on the keep-out's edge column
P16     P15 and the keep-out on the bin lines            0, then 0      slack: -0.056 ns, scan_in[16] to
                                                                        u_clkrst.u_clock_mux.u_osc_enable_sync.stage[1]
                                                                        (SCD); the other seven groups pass
P17     P16, north input buffers at buf_8                1, then 0      slack: -0.0005 ns, the same path
P18     P17, buffers at the channel's mouth, placement   0, then 0      slack passes; antenna: 2 nets into partitions
        routability with the layer adjustments                          (ratios 258.5 and 308.2 against 200); electrical:
                                                                        slew at u_quad3/tag_time[15], 3.23 ns against 2.51
P19     P18 with a soft blockage on the strip            0, then 0      all eight groups pass: setup +0.166 ns, hold +0.111 ns
======  ===============================================  =============  ====================================================

P16's miss is on the first top chain's input. The north ports come 1.5 mm
down the centre channel, where no cell may stand, so their input buffers
stand in the band. The router's timer reads no delay in a port's own stage
(the driving cell, sg13g2_buf_4 by the constraints, into the port's wire):
``0.0000`` where the sign-off read 0.615 ns on 441 fF at the slow corner,
also with ``-from_pin`` given. On that path placement had put the buffer
further into the band than the channel's mouth (441 fF on the port's net
in P16 and 464 fF in P17, against 230 fF for scan_in[17] in P17). In P17
the repairs sized the buffer up, and the hold repair, which also misses
the port's stage, added a 0.65 ns delay cell behind it. The path is
bounded as a crossing from core_clk to the clk_nav register that heads
chain 16, so it has about 1.2 ns for the wire and the buffers. P18 moves
each north input's buffer to the channel's mouth under its pin, at buf_8
ahead of the repairs (which sized that one to buf_4): the port's own
stage is then the channel's wire alone, the wire beyond is the buffer's
load, which the timer reads, and the delay cell was no longer added.

P18's partial blockage was taken as a hard one by legalisation: the diodes
that the global route stage puts 5 um under each partition input pin were
pushed out of the strip, 70 um from their pins (at y 365 to 373 um), which
left the pins' Metal3 wires unprotected, and two nets into u_quad3,
driven by repair buffers 1.4 mm away below the strip, missed the slew
limit.
A soft blockage keeps global placement out of the strip but lets
legalisation and the repairs use it (P19): the diodes stand by their pins
again, and global routing still ends with no overflow, the tightest area
at 112% of what detailed routing can fill and 1.0% of the die over 100%
(R28: 119% and 2.5%).

The worst setup path in P19 is the core reset into the partition,
``u_clkrst.u_core_por_sync.u_sync.stage[1]`` to ``u_quad0/core_rst_n``
(+0.166 ns, func_osc, slow corner), a chain of slew buffers across the
band that repair_design builds; R28's worst was +0.532 ns.

R29: one clean make signoff of 2dce319
--------------------------------------

R29 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 THREADS=8
CPUS=0-7`` in a fresh clone of commit 2dce319 with an empty build folder
under /var/cache, started 03:29 UTC, ended 04:22 (exit 2, 52 min). The partition's final DEF and netlist
are byte for byte those of R28, and the top's those of P19's working
build. Both of the top's global routes end with no overflow (no edge over
the adjusted capacity; tightest area 112%, 1.0% of the die over 100%), as
does the partition's.

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 28 passed; not applicable: lock, frozen,
           rebuilt, levels, faults, record``: setup +0.625 ns, hold
           +0.102 ns, 12.36 mW, as in R28
ctr_top    ``SIGNOFF OPEN ctr_top (not signed off): 28 passed; open:
           constrained; not applicable: lock, frozen, rebuilt, faults,
           record``: setup +0.166 ns, hold +0.111 ns, 64.65 mW, IR drop
           0.069%, drc with the density rules passed (Activ 36.83%),
           mutants 28 of 30 and 16 of 20
=========  ==================================================================

The lock check was not applicable because that clone had no locked
limits beside it; ``signoff lock`` in the working tree gave ``LOCK PASS`` (0 of 2
locked files missing or changed). Six of the seven own checks passed
(flat timing: +0.116 ns func_osc slow, the core reset into
``u_quad0/u_code_fetch``; hold +0.071 ns fast). **xprop-sim failed**:
``FAIL xprop scan_out[18]: 400 unknown in 400 cycles``.

Chain ends known after reset
----------------------------

R29's top chain 18 ended on ``u_search.part_low[5]``, a partial product of
the search. It has a reset, and no macro drives it directly, so the rule
of the stitching step took it; but it loads each cycle from
``histogram_row``, which loads each cycle from the summed-histogram
memory's read data, unknown after reset. R28's chain 18 had ended on
``u_search.fold_previous[12]`` by placement alone.

The stitching step (flow/scan.tcl, commit 00e2396) now leaves out of the
chain ends every register that may hold unknown data after reset: those
without a reset, and every register that loads each cycle, through logic
alone, from a macro or from another such register, found by a walk
forward from those sources. A register whose own output reaches its data
input (an enable, a counter) stops the walk. A first version that walked
through every register named 1,222 of the partition's 3,000 and left its
chain 3 no end at all. The four-state reset simulation stays the check of
the ends that the rule leaves.

P20, a working build of 00e2396: the partition's chain 1 now ends on
``u_mapper.map_half_chip[14]`` instead of ``u_regs.rd_data[24]`` (its
other chains as before), and the top's chains end on
``u_pkt_rx.u_fifo.write_binary[4]`` (clk_osc, chain 16),
``u_nco.next_number[9]``, ``u_search.sum_enable``,
``u_pkt_tx.u_fifo.write_binary[0]`` and
``u_clkrst.u_fifo_clear_core_sync.stage[1]``. ``make xprop-sim scan-sim``:
all 21 scan outputs known in all 400 cycles, and all 21 chains shift
unchanged. Both levels' global routes end with no overflow, and ``signoff
run --only`` with slack, electrical, antenna, clocks, crossings and
placement passes at the top (setup +0.260 ns, hold +0.079 ns).

R30: one clean make signoff of e19859b
--------------------------------------

R30 is the same command in a fresh clone of commit e19859b beside the
project's other folders (so that the lock check runs), with an empty build
folder under /var/cache, started 04:39 UTC, ended 05:34 (exit 0, 55 min).
Its final DEFs and netlists are byte for byte those of P20's working
build. Global routing ends with no overflow at both levels, in both of the
top's global routes.

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 29 passed; not applicable: frozen,
           rebuilt, levels, faults, record``: setup +0.219 ns, hold
           +0.109 ns, 12.38 mW, IR drop 0.077%
ctr_top    ``SIGNOFF OPEN ctr_top (not signed off): 29 passed; open:
           constrained; not applicable: frozen, rebuilt, faults, record``:
           setup +0.260 ns, hold +0.079 ns, 64.67 mW, IR drop 0.073%,
           crossings 10 of 10, antenna passed, drc with the density rules
           passed (Activ 36.91%), mutants 28 of 30 and 16 of 20
=========  ==================================================================

The open item is the kill-gate 'tool:' row alone. All seven own checks
pass: flat-timing, clock-table, check-utilization (partition 52.5%
routed), check-floorplan, scan-sim (21 chains), xprop-sim (every output
known after reset) and switch-sim (shortest core_clk pulse 4.167 ns at zero
delay; high 4.265, low 4.069 ns slow; high 4.210, low 4.124 ns fast; five
switches in every run).

=====================================  ===========  ===========
figure                                 R28          R30
=====================================  ===========  ===========
top global route, tracks over          1            0
top standard cells, diodes included    22,124       22,144
sign-off setup, partition / top        +0.625 ns    +0.219 ns
                                       +0.532 ns    +0.260 ns
sign-off hold, partition / top         +0.102 ns    +0.109 ns
                                       +0.097 ns    +0.079 ns
flat setup, func_osc / func_nav slow   +0.512 ns    +0.147 ns
                                       +1.097 ns    +0.744 ns
flat hold, fast                        +0.081 ns    +0.043 ns
top power (workload, typical)          65.17 mW     64.67 mW
top static IR drop                     0.120%       0.073%
=====================================  ===========  ===========

The margins are thinner than R28's, and the worst paths are port paths.
The partition's is ``fifo_clear_core`` into ``u_tag_fifo.entry_time[7]``
(+0.219 ns; the next is +0.562 ns); R28's partition had the same netlist
but for one chain end, and its placement moved with it. The top's is
``scan_in[16]`` into ``u_clkrst.u_clock_mux.u_nav_rst_sync.u_sync.stage[1]``
(SCD), the head of chain 16, down the centre channel. Flat timing's worst
paths in R30, with the sign-off's parasitics:

==========  ======  =======  ======  ==================================================================
mode        corner  setup    hold    worst path
==========  ======  =======  ======  ==================================================================
func_osc    slow    +0.147   +0.258  setup: u_quad0/u_lags.snapshot[5][5] to scan_out[2] (partition
                                     chain 2's end)
func_osc    fast    +2.800   +0.043  hold: pkt_in_data[25] to u_pkt_rx.write_data[25]
func_nav    slow    +0.744   +0.258  setup: scan_in[16] to u_clkrst.u_clock_mux.u_nav_rst_sync
                                     stage[1] (SCD)
func_nav    fast    +2.959   +0.043  hold: pkt_in_data[25], as in func_osc
scan_shift  slow    +17.772  +0.309  setup: tag_time3[0] to u_quad3/u_tag_fifo.capture_time[0]
scan_shift  fast    +19.055  +0.087  hold: u_search.drain_count[0] to a u_cmd.u_cfg_bus response
                                     register (SCD)
==========  ======  =======  ======  ==================================================================

The kill-gate bound reads +7.956 ns (func_nav, slow) and +8.178 ns (fast).
The lock check ran and passed in both sign-off runs. Excerpts:
r30_signoff_ctr_quad.txt, r30_signoff_ctr_top.txt (and R29's,
r29_signoff_ctr_quad.txt, r29_signoff_ctr_top.txt); both pictures in
runs/img are R30's.

The partition's density rules
-----------------------------

The partition's sign-off configuration leaves the kit's density rules out
(``[decks] density = false``), since TopMetal2 belongs to the top; they run
in the top's sign-off over the merged partitions. P21 ran them on R30's
partition alone: ``signoff run --only drc`` with a scratch copy of the
partition's configuration that differs only in ``density = true`` (kept
outside the project). The drc group failed on one rule, ``rule/TM2.c``
(minimum global TopMetal2 density 25%), with TopMetal2 at 0.00%; every
other density rule passed (Activ 38.08%, GatPoly 21.56%, Metal1 to Metal5
37.32 to 42.71%, TopMetal1 33.05%, LBE 0.00% against at most 20%).

``make clock-table-doc switch-sim-doc RUN=R30`` and ``make handoff`` ran on
R30's build: every hand-off view read back in 68 s, within 6.2 ps of the
sign-off's worst slacks (runs/r30_handoff_readback.txt). CI (``bash
.ci/run`` in a fresh clone with an empty HOME) passed on commit 99f5f21,
which added this record: 6 passed, 0 failed, 425 s.
