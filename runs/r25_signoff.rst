R25 to R28: switch simulation sampling, tests for surviving mutants, the top's repair buffers
=============================================================================================

R24 (commit 30e4401) left the top at SIGNOFF OPEN with the kill-gate
'tool:' row alone, and one own check failing: switch-sim's timed run with
the slow corner's delays. This record gives the cause and fix of that miss,
the probes run on working builds (P7 to P12), and the clean runs R25 to R28.
All runs here are on a new machine with an empty /var/cache, so every stage
was rebuilt from the committed files.

Switch simulation at the slow corner
------------------------------------

The scenario bench and the clk_nav stop bench read the block's packet
outputs at the falling clk_osc pin edge, 4.17 ns after the rising one. With
the slow corner's routed delays the registered ``pkt_in_ready`` leaves its
register after the 3.05 ns clk_osc arrival plus its clock-to-output and
route, later than that edge, and the interface budget allows up to 4.2 ns
after the mean arrival. The bench then read each handshake a cycle late,
the register commands reached the block one word off, and the first
commands were answered with ERROR 5.

Both benches now read the outputs 0.1 ns before the rising pin edge that
acts on them (commit 7b72585). Without delays both points read the same
values. With delays the new point lies after the latest output time that
the budget allows (7.25 ns after the pin edge at the slow corner) and
before the next change, which cannot come before the clock arrival.

P7, ``make switch-sim`` on a working build of commit 7b72585 (the layouts
of the committed flow, rebuilt on this machine):

=============================  ===========================  =========================
run                            shortest core_clk pulse      switches
=============================  ===========================  =========================
scenario, zero delay           4.167 ns                     5 of 5
scenario, slow corner          high 4.267, low 4.067 ns     5 of 5, 0 tags dropped
scenario, fast corner          high 4.210, low 4.124 ns     5 of 5, 0 tags dropped
clk_nav stop, slow corner      high 4.267, low 4.067 ns     4 of 4
clk_nav stop, fast corner      high 4.210, low 4.124 ns     4 of 4
=============================  ===========================  =========================

The telemetry and the 94 register reads of the timed scenario runs equal
the model. The timing checks of the cell models are listed and not judged
(1,159 in the slow scenario run, 870 in the slow clk_nav stop run, 245 and
14 at the fast corner), as before. The Verilator scenario runs all pass
with the new sampling. The pending row of the switch simulation is removed.

The kill-gate row, tried again
------------------------------

The sign-off command is still version 1.6d. P8, ``signoff run
signoff/ctr_top.toml --only constrained`` on the working build of P7: the
same item as in R24 (``fail crossings/func_nav: clk_osc to clk_nav: no
bound on the paths to u_clkrst.u_clock_mux.u_nav_kill/B``). The form with
``-from [get_clocks clk_osc]`` added to the bound gave the same item. The
sign-off's own timing log shows why it counts no bound: on reading the
constraint its timer warns ``'u_clkrst.u_clock_mux.u_nav_kill/B' is not a
valid endpoint``, whereas the project's flat timing times the same pin as
an internal path endpoint with +7.9 ns of slack. The row stays pending with
its 'tool:' reason.

Surviving mutants
-----------------

The sign-off's mutants item passed in R24, but eight top mutants of the
default draw survived. P9 added a scenario run, ``dump_chain`` (commit
1dc3d5b): each dump after the first is requested by DUMPs sent back to back
across the end of the previous search, and exactly one of them may be
accepted, every other refused with ERROR 3; the run ends with a DUMP whose
window is 2^29 epochs, which must be accepted. The bench now has nine runs,
about 7 s in all in Verilator.

``signoff run signoff/ctr_top.toml --only bench,coverage,mutants`` before
and after:

=================================================  ======  =====
mutants caught by the design's own bench           before  after
=================================================  ======  =====
over all modules (bar 26 of 30)                    86.7%   90.0%
control logic (bar 14 of 20)                       70.0%   75.0%
=================================================  ======  =====

=====  ==========================================================  ==================================================
draw   change                                                      outcome
=====  ==========================================================  ==================================================
9      ``u_cmd.dump_distance[29]`` stuck at 0                      caught by dump_chain (the long window is refused)
90     ``state == SEARCH_RESULT`` stuck at 0 in ``search_busy``    caught by dump_chain (two DUMPs go unrefused)
4      ``u_dll.floor_sum`` never reset                             not reachable: written in DLL_PREPARE before any
                                                                   read, and no telemetry leaves before the first
                                                                   DLL run
104    DLL_PREPARE match stuck at 1 for ``floor_sum``              not reachable: the value is reloaded every cycle,
                                                                   but its inputs change only in the next DLL run,
                                                                   which starts after the telemetry has read it
94     ``u_quad1.u_hist.s6_dump`` never reset                      not reachable: core_clk runs during reset and
                                                                   loads a 0 into it
102    capture gate enable open whenever ``core_rst_n`` is low     not reachable: the macro output changes only on a
                                                                   read, and the gate already opens after each read
8      bit 24 of a partition's DROPPED synchronizer stuck at 0     not reachable in a short run (2^24 drops)
108    ``u_quad1.u_regs.frozen`` stuck at 1 in the dump request    see below
=====  ==========================================================  ==================================================

The partition's five survivors (2, 14, 28, 31, 92) were read the same way
and no test was added: 2 only adds reads of the low histogram macro whose
data no output uses, 14 needs 2^31 tags, 28 and 31 are registers that load
counters which are 0 under reset while the clock runs, and 92 needs binning
off with no current epoch, which only a core reset gives, and that turns
binning back on.

Survivor 108 changes a dump only in a quadrant that is not frozen when the
dump reads it. An unmasked quadrant is always frozen by then. For a masked
quadrant the interface specification (section Dump and coarse search)
says its words are streamed and cleared but not added, while the block
clears a quadrant's words only once that quadrant has frozen, and a
quadrant that has seen no tag since a TDC reset never freezes. A scenario
case of that kind, ``silent_masked`` (commit 64618e7), fails on the design
with 13 mismatches: the search result's C (0x2B53F9 against the model's
0x27D251), which comes from this difference, and the DLL sums of telemetry
epochs 9 to 11 just after the quadrant is unmasked, whose cause was not
traced. The case stays in tests/cases as a listed miss and is not one of
the bench's runs, since the sign-off bench must pass. Neither the design
nor the specification was changed.

The top's repair buffers
------------------------

R24's top had 25,211 cells against 22,449 in R20. P10 rebuilt R20's commit
(f63c82b) on this machine and printed both tops with
``scripts/cell_breakdown.py`` (which now counts the scan-leg delay cells
with the clock tree). The units are within 0.6% of each other, and the
growth is in the repair buffers:

=====================  ==============  =====================
group                  R20 (f63c82b)   working build, 7b72585
=====================  ==============  =====================
top's own units        16,365          16,455
repair buffers         2,979           5,722
hold buffers           447             347
scan buffers           824             888
clock tree             796             790
=====================  ==============  =====================

Placement leaves about 3,500 setup buffers (named rebuffer) at both
commits, chosen against ideal clocks. In R20 the repair behind the clock
tree took 1,679 of them out again (``Removed 1679 buffers``, step 4b of its
setup repair). Since R21 the same repair takes its rebuild step back (step
3rx) and ends without the removal step, so all 3,475 stay to the end.

P11 took placement's setup buffers out at the start of the top's clock tree
stage and let the repair put back those it needs (commit 312d6b7). On a
working build the top fell from 24,436 to 21,494 standard cells, antenna
diodes aside (repair buffers 2,857), with
equal or better slack in every mode and corner of the flow's final reports
(func_osc slow: clk_osc +0.550 against +0.498 ns, core_clk +0.572 ns), and
the partition's layout byte for byte unchanged. R26 ran it whole and the
top's antenna item failed (below), so the change was reverted (commit
4b96ad2). P12 then kept every placement buffer that drives a partition pin
(111 of them) and took out the rest (3,364), and the repair behind the
tree removed 895 more. On a working build the top came to 21,280 standard
cells (repair buffers 2,945), the sign-off's antenna item passed, and
``--only slack,electrical,clocks,crossings,placement,structure`` passed
with setup +0.532 ns and hold +0.097 ns. That is commit 1f8d2cd, run whole
as R28.

R25 and R26
-----------

R25 was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8
CPUS=0-7`` in a fresh clone of commit 7b72585, started 21:47 UTC. The
partition gave ``SIGNOFF PASS ctr_quad: 29 passed`` (setup +0.625 ns, hold
+0.102 ns, 12.36 mW). At the top every item that had ended passed (lvs, ir,
mutants and rtl among them) but constrained, the kill-gate row. The run was
stopped during the top's drc, since the bench had changed (P9) and the next
run would repeat it, and its own checks did not run.

R26 was the same command with ``SIGNOFF_JOBS=14`` in a fresh clone of
commit 73028dd (P9 and P11), started 22:31 UTC. The partition passed again
with the same figures. At the top::

  FAIL  antenna      0 of 1 items passed, 36 s
        fail nets: 1 nets break an antenna rule: net1556 on Metal3 at
        u_quad0/cfg_wdata[20] (ratio 502.51, at most 200.00)

With placement's buffers gone, one driver (load_slew1561) feeds
``cfg_wdata[20]`` of u_quad0 and u_quad1 along the partitions' south edge,
and the run to u_quad0 is 450 um of Metal3. The open router's check of the
routed DEF flagged the pin (ratio 494.54) and the final stage put a diode
beside it and rerouted the net, but the router joined the diode on Metal4,
so the Metal3 run stayed unprotected. The run was stopped there.

R27: one clean make signoff
---------------------------

R27 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 THREADS=8
CPUS=0-7`` in a fresh clone of commit 4b96ad2 with an empty build folder,
started 22:50 UTC, ended 23:40 (exit 0, 49 min). Both levels' final DEFs
and netlists are byte for byte those of the working build of P7.

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 29 passed``: setup +0.625 ns, hold
           +0.102 ns, 12.36 mW, IR drop 0.090%
ctr_top    ``SIGNOFF OPEN ctr_top (not signed off): 29 passed; open:
           constrained``: setup +0.229 ns, hold +0.098 ns, 65.24 mW, IR drop
           0.074%, crossings 10 of 10, drc with the density rules passed
           (Activ 36.86%), mutants 28 of 30 and 16 of 20 (90.0% and 75.0% by
           the design's own bench)
=========  ==================================================================

The one open item is the kill-gate row. All seven own checks passed:
flat-timing, clock-table, check-utilization, check-floorplan, scan-sim,
xprop-sim and switch-sim. Flat timing over both levels, with the sign-off's
parasitics (build/checks/flat_timing.txt):

==========  ======  =======  ======  ==================================================================
mode        corner  setup    hold    worst path
==========  ======  =======  ======  ==================================================================
func_osc    slow    +0.206   +0.318  setup: scan_in[16] to u_clkrst.u_clock_mux.u_osc_enable_sync
                                     stage[1] (SCD)
func_osc    fast    +2.744   +0.083  hold: pkt_in_data[23] to u_pkt_rx.write_data[23]
func_nav    slow    +0.775   +0.318  setup: scan_in[16], as in func_osc; hold: tag_time0[30] to
                                     u_quad0/u_tag_fifo.capture_time[30]
func_nav    fast    +3.094   +0.083  setup: u_pkt_rx.pkt_in_ready to its port
scan_shift  slow    +17.181  +0.319  setup: a lockup latch to u_search.offsets_left[4] (SCD)
scan_shift  fast    +18.783  +0.083  hold: u_quad1/u_code_fetch.window_chips[5] to
                                     u_quad1/u_lags.snapshot[18][0] (SCD)
==========  ======  =======  ======  ==================================================================

The worst functional setup paths start at static scan inputs, budgeted at
40% of the period against the mean clock arrival of the registers they
meet, as in R19. The kill-gate bound reads +7.936 ns (func_nav, slow) and
+8.171 ns (fast).

After the run, ``make clock-table-doc switch-sim-doc RUN=R27`` in the same
clone wrote doc/'s clock table and switch simulation. ``make handoff``
stopped twice on constraints written since R19: the standalone SDC writer
on the loops that build the test ports' bit lists, and the Liberty model's
read-back on the tdc_clk reference register of the tdc chains' scan ports,
which the ports table did not list. With both scripts mended (commit
91d7eb7) every view read back in 69 s, the netlist, SPEF and SDC within
3.7 ps of the sign-off's worst slacks (runs/r27_handoff_readback.txt).

Excerpts: r27_signoff_ctr_quad.txt, r27_signoff_ctr_top.txt. R27's
pictures were byte for byte R24's; the top's has since been replaced by
R28's.
CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed on commit
4b96ad2: 6 passed, 0 failed, 437 s.

R28: one clean make signoff with the smaller top
------------------------------------------------

R28 is the same command as R27 in a fresh clone of commit 1f8d2cd, started
00:05 UTC, ended 00:52 (exit 0, 47 min). The partition's final DEF and
netlist are byte for byte those of R27, and the top's those of P12's
working build.

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 29 passed``: setup +0.625 ns, hold
           +0.102 ns, 12.36 mW, IR drop 0.090%
ctr_top    ``SIGNOFF OPEN ctr_top (not signed off): 29 passed; open:
           constrained``: setup +0.532 ns, hold +0.097 ns, 65.17 mW, IR drop
           0.120%, crossings 10 of 10, antenna passed, drc with the density
           rules passed (Activ 36.91%), mutants 28 of 30 and 16 of 20
=========  ==================================================================

All seven own checks passed. Against R27:

======================================  ===========  ===========
figure                                  R27          R28
======================================  ===========  ===========
top standard cells, diodes aside        24,436       21,280
top repair buffers                      5,722        2,945
top cell area                           447,200 um2  423,880 um2
sign-off setup slack, top               +0.229 ns    +0.532 ns
sign-off hold slack, top                +0.098 ns    +0.097 ns
flat setup, func_osc / func_nav slow    +0.206 ns    +0.512 ns
                                        +0.775 ns    +1.097 ns
flat hold, fast                         +0.083 ns    +0.081 ns
top power (workload, typical)           65.24 mW     65.17 mW
top static IR drop                      0.074%       0.120%
======================================  ===========  ===========

The top's IR drop rose with the new placement (worst VDD point at the
west port buffer input180, 1.44 mV), still under a tenth of its 1.5%
share. Flat timing's worst paths in R28:

==========  ======  =======  ======  ==================================================================
mode        corner  setup    hold    worst path
==========  ======  =======  ======  ==================================================================
func_osc    slow    +0.512   +0.319  setup: scan_in[17] to u_clkrst.phase[1] (SCD)
func_osc    fast    +2.740   +0.081  hold: pkt_in_data[21] to u_pkt_rx.remaining[5]
func_nav    slow    +1.097   +0.319  setup: scan_in[17], as in func_osc
func_nav    fast    +3.037   +0.081  setup: pkt_in_valid to u_pkt_rx.pkt_in_ready
scan_shift  slow    +17.332  +0.319  setup: a lockup latch to u_search.offsets_left[4] (SCD)
scan_shift  fast    +18.873  +0.083  hold: between two u_cmd.u_cfg_bus response registers (SCD)
==========  ======  =======  ======  ==================================================================

Global routing of the top ends with ``1 gcell edges exceed the adjusted
capacity by 1 tracks; all have free tracks`` (R28; 3 on 3 edges in R25
and R27, 2 in R26), in the band near (1,500, 340) um below the centre
channel, where the router estimates 2.5% of the die above what detailed
routing can fill. The adjusted capacity holds back 15% of Metal3; no edge
is short of tracks, and detailed routing ends clean. The run table's
earlier rows counted only edges short of tracks and gave 0. The
partition's global route ends with no overflow.

The kill-gate bound reads +7.939 ns (func_nav, slow) and +8.172 ns (fast).
``make clock-table-doc switch-sim-doc RUN=R28`` and ``make handoff`` ran on
R28's build: every hand-off view read back in 64 s, within 3.0 ps of the
sign-off's worst slacks (runs/r28_handoff_readback.txt). Excerpts:
r28_signoff_ctr_quad.txt, r28_signoff_ctr_top.txt; the top's picture is
R28's, the partition's the same file as before.
