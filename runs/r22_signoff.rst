R22: decap filler and grid-snapped Activ fill, tdc chain port budgets, scan shift pin balance
===========================================================================================

R21 (commit e12f0a5, reverted) met the top's global Activ density but left
three faults: Activ fill off the 5 nm grid, flat timing -0.002 ns on
scan_in[0] in func_osc, and the scan_clk spread between each partition's
two clock pins (0.47 to 0.50 ns against the plan's 0.35 ns). This record
gives the cause of each, the probes run on R21's layouts before the fix,
and the clean run R22.

Causes and fixes
----------------

Off-grid fill. flow/activ_fill.py centred each fill array in its free strip
at 1 nm steps. The origin now rounds up to the 5 nm grid and the step stops
if any vertex is off it. On R21's merged GDS the snapped fill drew the same
36,637 um2 with no vertex off the grid; with the snap left out, the guard
counted 21,880 off-grid vertices, the number of R21's drc markers.
``make activ-fill-selftest`` (in the CI's flow step) repeats this on a
small layout of its own.

scan_in[0] in func_osc. A partition's first chain holds its tdc_clk
registers, but its scan_in[0] was budgeted against core_clk (40% of the
period from the mean core_clk arrival), so the path was a core_clk to
tdc_clk crossing under ``set_max_delay -ignore_clock_latency`` that still
counted the core_clk arrival (3.27 ns) in the input delay. The sign-off,
timing the top against the partition's timing view, met it; flat timing,
which ignores the latency inside the partition as well, did not. Both
levels now budget the tdc_clk chain's ports (chip bits 0, 4, 8 and 12)
against tdc_clk; the other test ports stay on core_clk.

scan_clk spread at the partition pins. The tree builder balances the
core_clk and tdc_clk trees each on its own. In scan shift scan_clk reaches
the core_clk trees through the test mux beside the clock mux and the tdc_clk
tree through the test mux near the west end, after a longer route, so the
two pins stand apart by what the roots' places give (0.31 to 0.34 ns in R20,
0.47 to 0.50 ns in R21, slow corner). The top's clock tree stage now puts
delay cells on the scan input of the earlier tree's test mux, one at a time,
each kept only while it narrows the gap.

The partition's window. Bringing the pins together exposed hold paths that
the partition was never repaired for. Its constraints define scan_clk on
both pins at once; since R13 only the synchronizers' first stages carried a
hold margin for the skew between the pins (runs R05 and R06 give the
history: the sign-off reads a source latency on a clock only). The FIFO
read paths from the tdc_clk rows to core_clk registers had none. The
partition's flow now puts the plan's window of 0.35 ns either way on the
tdc_clk pin as a source latency in scan_shift, so that hold repair covers
every path between the two trees; the constraints that the sign-off reads
are unchanged.

Probes on R21's layouts
-----------------------

Each probe reused R21's databases (its clean build folder), with the
project's own extraction where no sign-off parasitics were newer.

=====  ==========================================================  ==========================================
probe  what ran                                                    result
=====  ==========================================================  ==========================================
P1     flat timing, functional modes, with the tdc chain port      all four scenes pass; func_osc slow +0.281
       budgets, on R21's routed levels                             ns (was -0.002 ns)
P2     R21's top from its placement with the scan leg balance,     two cells on the core_clk leg; pins 0.009
       routed, flat timing and clock table                         to 0.020 ns apart slow, 0.067 to 0.105 ns
                                                                   fast; scan_shift hold -0.057 ns slow,
                                                                   -0.059 ns fast, u_quad3/u_tag_fifo.g_row[2]
                                                                   .row_entry[32] to entry_marker/D
P3     R21's partition from its placement with the window on the   453 hold endpoints at clock tree synthesis,
       tdc_clk pin (then in its scan_shift constraints), routed    450 hold buffers (234 in R21); routed,
                                                                   scan_shift hold +0.097 ns fast, func_osc
                                                                   setup +0.537 ns slow (+0.674 in R21)
P4     ``signoff run signoff/ctr_quad.toml --only timing`` on a    sdc fails: ``read/scan_shift: tdc_clk:
       build with that constraint                                  set a source latency on the clock, not
                                                                   on a pin or port``; the window moved into
                                                                   the flow (commit c02e46d)
P5     build of c02e46d from an empty folder (gds-top, then flat   the balance took the gap at placement from
       timing, clock table, utilization and floorplan checks);     0.412 to 0.016 ns with two cells; flat
       ``--only timing`` of the partition                          timing passes every scene (+0.325 ns setup
                                                                   func_osc slow, +0.088 ns hold fast); pins
                                                                   0.019 to 0.053 ns apart slow, 0.034 to
                                                                   0.067 ns fast; partition timing groups
                                                                   pass, setup +0.625 ns, hold +0.102 ns
P6     build of 30e4401 (R24's inputs) in the working folder of     final DEFs and netlists of both levels
       P5, then flat timing, clock table, utilization, floorplan,   byte for byte those of R24; flat timing
       scan-sim, xprop-sim and switch-sim (own extraction)          passes every scene (+0.407 ns func_osc,
                                                                   +0.958 ns func_nav slow; hold +0.088 ns
                                                                   fast); clock table 0 faults, pins 0.062
                                                                   to 0.115 ns apart slow, 0.077 to 0.153
                                                                   ns fast; utilization, floorplan,
                                                                   scan-sim, xprop-sim pass; switch-sim
                                                                   fails its slow timed run as R23 did,
                                                                   also with the packet inputs shifted by
                                                                   the measured 3.045 ns (commit 7413a69)
=====  ==========================================================  ==========================================

With the window on a clock instead of the pin, the epoch inputs into
u_mapper read -0.25 ns hold at fast on R21's partition (the input delay's
reference takes the early latency and the capture the late one), which is
why the window is not on the clock either.

R22: clean run, stopped at the partition's antenna fault
--------------------------------------------------------

R22 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 THREADS=8
CPUS=0-7`` in a fresh clone of commit c02e46d with an empty build folder,
started 16:22 UTC. The partition's sign-off passed every item it reached
(lock to routing, 26 groups, among them slack, sdc 30 of 30, constrained,
clocks, gatesim, equiv, rtl, ir, lvs and routing) but one:

::

  FAIL  antenna      0 of 1 items passed, 37 s
          fail nets: 1 nets break an antenna rule: net1321 on Metal2 at
          u_code_fetch.u_code_even.u_macro/A_ADDR[2] (ratio 218.06, at most 200.00)

The net runs 215 um on Metal2, in the macro's halo, into the SRAM's
address pin, and joins its driver only through Metal3. The SRAM's LEF
states the pin's gate area on Metal3 alone; the flow's router counts it from
Metal3 up and found nothing to repair, while the open router's checker,
which the sign-off runs, counts it on Metal2 too. The run was stopped while
the partition's drc ran (16:44), since the partition could not pass and the
top would be rebuilt on a changed partition. No figure of R22's top exists.

Antenna ECO (commit e25bd91). The routed level's DEF now goes through the
open router's check_antennas (flow/antenna_open.tcl), and the final stage
puts an sg13g2_antennanp just outside the instance edge of each flagged pin,
makes it legal, destroys the flagged nets' wires and routes them again,
globally and in detail. On R22's partition, rebuilt from the same inputs,
the check flagged the same net at the same ratio; a first form that only
added the diode and routed incrementally kept the old Metal2 run and joined
the diode through Metal3 (ratio 225.65 on the open check of its final DEF);
with the wires destroyed, the net runs from its driver on Metal2 and meets
the pin on Metal3, and the open check of the final DEF finds no violation.
The top's check flagged no pin.

R23: one clean make signoff
---------------------------

R23 is the same command in a fresh clone of commit e25bd91 with an empty
build folder, started 16:44 UTC; the sign-off of both levels ended at 18:20.

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 29 passed``: setup +0.625 ns, hold
           +0.102 ns, 12.36 mW, antenna 0 nets
ctr_top    ``SIGNOFF FAIL ctr_top (not signed off): 28 passed; failed:
           crossings; open: constrained``: setup +0.235 ns, hold +0.097 ns,
           65.23 mW
=========  ==================================================================

The top's drc passed, with the density rules: ``ran 590 KLayout rules,
density``, 0 markers; the density deck read Activ at 36.79% against at
least 35% (``Activ Density % = 36.79% [Min = 35.00%, Max = 55.00%]``), and
no fill shape lay off the grid. Antenna, routing, lvs, ir and the timing
groups passed; constrained was open on the kill-gate row alone.

crossings failed in both functional modes:

::

  fail unlisted/func_osc: 1 crossings with no [[crossing]] entry:
       u_clkrst.phase[0] (clk_osc) to scan_out[16] (core_clk)
  fail static/u_quad*.scan_out: u_quad*.scan_out, scan_out: matches no crossing ...
  fail static/u_clkrst.packet_clear: u_clkrst.packet_clear, scan_out: matches no crossing ...

Top chain 16 holds the top's 10 clk_nav and then 705 of its 746 clk_osc
registers, so it always ends on clk_osc, but the stitching picks the last
register by place: u_clkrst.packet_clear in R19 and R20, u_clkrst.phase[0]
in R23, which the entry naming packet_clear missed. Commit 30e4401 budgets
scan_out[16] against the mean clk_osc arrival (40% of 8.333 ns, as before),
so that path is synchronous whichever clk_osc register ends the chain, and
drops both entries; the partitions' entry had matched nothing since the
tdc_clk chains' outputs are budgeted against tdc_clk. ``signoff run
signoff/ctr_top.toml --only crossings,timing`` on a build with it: crossings
10 of 10, timing groups passed but the kill-gate row, sdc 32 of 32.

Of the project's own checks in R23, flat-timing, clock-table,
check-utilization, check-floorplan, scan-sim and xprop-sim passed and
switch-sim failed; make ended at 18:25 (exit 2, 101 min). The switch
simulation passed at zero delay and with the fast corner's delays; with
the slow corner's it failed:

::

  MISMATCH 14.284 us: unexpected response e0010000 00000005
  MISMATCH 15.676 us: READ_DATA address 01020000, expected 000020e0
  FAIL switch_slow switches: 0 source changes of the core clock seen, 5 expected

ERROR 5 is an unmapped register address: the register commands' words
reached the block one off. The scenario bench samples pkt_in_ready at the
falling pin edge of clk_osc, 4.17 ns after the rising one; the block's
ready leaves its register after the clk_osc arrival, 2.80 ns in R21 and
3.05 ns in R23 at the slow corner, plus its clock-to-output and route,
which the interface budget allows up to 4.2 ns after that arrival. This
cause is read from the bench and the arrivals, not traced in a waveform.
The wrapper of the timed runs now shifts the packet inputs by the measured
arrival rather than a fixed 2.5 ns (commits 0ac98f8, 7413a69); P6 shows
that this alone does not cure it. The check stays a listed miss.

R24: one clean make signoff
---------------------------

R24 is the same command in a fresh clone of commit 30e4401 with an empty
build folder, started 18:24 UTC. The partition gave ``SIGNOFF PASS
ctr_quad: 29 passed`` (setup +0.625 ns, hold +0.102 ns, 12.36 mW), the
figures of R23, and both levels' final DEFs and netlists are byte for byte
those of P6.

The top gave ``SIGNOFF OPEN ctr_top (not signed off): 29 passed; open:
constrained``: setup +0.229 ns, hold +0.098 ns, 65.24 mW, IR drop 0.074%;
crossings 10 of 10; drc with the density rules passed (Activ 36.86%);
constrained open on the kill-gate row alone. Own checks: flat-timing
(+0.206 ns func_osc slow, +0.775 ns func_nav slow, hold +0.083 ns, on the
sign-off parasitics), clock-table (pins 0.089 to 0.143 ns apart slow, 0.060
to 0.129 ns fast), check-utilization, check-floorplan, scan-sim and
xprop-sim passed; switch-sim failed its slow timed run as in R23. make
ended at 20:26 (exit 2, 122 min). Excerpts: r24_signoff_ctr_quad.txt,
r24_signoff_ctr_top.txt; pictures: img/ctr_quad_routed.png, img/ctr_top_routed.png.

