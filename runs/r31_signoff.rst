R31 to R36: the clk_nav stop on a latch's clear, masks in dumps, release 1.1
============================================================================

R30 (commit e19859b) left the top at SIGNOFF OPEN on one row, the bound on
the clk_nav kill gate's input, and the scenario case ``silent_masked``
outside the bench's runs with 13 mismatches. Both are RTL changes after
freeze, made as the implementation plan's two amendment sections say. This
record gives the changes, the probes on working builds (P22 and later), the
rehearsal R31, the first clean pass R32, R33 and R34 with the
partition's placement density lowered for the global routes, and R35 and
R36 on a new machine; R36 is release 1.1. R31 to R34 ran on the same
machine as R25 to R30, and every run has the flow's thread count pinned
at 8.

The clk_nav stop path
---------------------

The nav leg of the core clock mux is now a wrapper of its own
(``u_clkrst.u_clock_mux.u_nav_leg``): an enable latch, transparent while
clk_nav is low (sg13g2_dllrq_1), and an AND with clk_nav. Its clear comes
from a reset synchronizer on clk_nav (``u_nav_clear_sync``), whose
asynchronous input is the monitor's run flag delayed two clk_osc cycles
(``pass_delay[1]``) and whose test_mode bypass holds the clear off in
scan_shift. The crossing from clk_osc now ends on the synchronizer's clear
pins, which are register pins, so the kill gate, its bound, the exception
and the flat-timing check's kill-gate section are gone. The synchronizer
joins the reset crossings of the top's sign-off configuration, and the
latch is listed with its reason where the configuration allows latches.
Synthesis keeps the latch (dont_touch), as it keeps the clock gates.

On a working build (P22) the sign-off gave constrained 26 of 26, crossings
9 of 9 and structure 7 of 7 at the top, so no item is left that the timer
cannot bound, and both pending rows (whole run and early run) are gone.

The control bench's ``nav_loss`` run stops clk_nav high and low in
mid-traffic and restarts it at 0.5 ns steps from the handshake reset to
5.3 ns after the clear: 63 restarts each way, the clear 16.668 ns after the
handshake reset, shortest core_clk phase 4.167 ns, no phase shorter, no
restart without a clear, and received equal to processed plus dropped in
every quadrant. With the clear held off (the bench's ``no_clear`` fault,
built with ``CTL_BENCH_FAULTS``) the same run fails 38 checks (18 late
fallbacks, 8 short phases and the responses behind them). The bench
watches the mux through probes bound into its OR and latch cells, since
the sign-off also builds it against a flattened netlist in which no RTL
hierarchy is left.

Run in the event simulator with the cells' own timing, ``nav_loss`` fails
one check: a clk_nav stopped low that restarts in the same instant as the
handshake reset gives a core_clk high phase of 0.000 ns. The latch's D
falls as its gate closes, and with the cells' zero delays the AND passes
the edge before Q falls. The two-state simulation passes the same point.
Both events are asynchronous, so a restart inside the latch's setup and
hold window around the handshake reset can leave a runt pulse, and no
structure of this kind closes that window. The interface specification
(section Clocks and clock switching) now states the exception, and the
design review lists it as R26, open. The other eleven control runs pass in
that simulator.

Masks and dumps
---------------

Every quadrant, masked or not, is now frozen before the stream reads it,
and a quadrant that has popped no tag since its FIFO was cleared, with its
FIFO empty, counts as frozen. A mask write acts from the next epoch
broadcast: the dump takes the mask of its freeze epoch E1 for the sum, the
SATURATED flag and the clearing of overflow, and the loop takes the mask
of each snapshot's epoch. The interface specification states both
(sections Dump and coarse search, Delay-lock loop and NCO, Requests that
meet).

The partition bench then caught a one-cycle rise of frozen after the first
tag's pop: the FIFO read empty one cycle before the tag-since-clear flag
was set. The popped entry now holds frozen low in that cycle (commit
43729b6). A quadrant whose first tag after a FIFO clear arrives during the
1,024-word stream is not supported (section Requests that meet): its later
words would be neither read nor cleared.

Changes to the model, each with the specification's section:

================================================================  =====================================
change                                                            section
================================================================  =====================================
frozen includes a quadrant idle since its FIFO was cleared        Dump and coarse search; QSTATUS bit 3
the stream follows the E1 broadcast once every quadrant is        Dump and coarse search
frozen
the dump clears and leaves out the quadrants of E1's mask, for    Dump and coarse search
the sum, SATURATED and the overflow clear
each epoch's mask is latched at its broadcast; the loop uses the  Delay-lock loop and NCO; CTRL
mask of epoch k-1, and epoch 1 waits on the mask of epoch 0
TDC_RESET and CORE_RESET packets reach the model                  Resets; Idle markers
a broadcast reaches the quadrants after the tag cycle that        Epochs; Activation
triggers it
================================================================  =====================================

The generator also keeps its cases away from timing that the
specification leaves open.

The DLL sums of telemetry epochs 9 to 11 in ``silent_masked``
-------------------------------------------------------------

The case masks quadrant 1, which then stays silent, and unmasks it at
about cycle 6,960. The old RTL applied the unmask to the loop at once, so
epoch 8 waited for the silent quadrant 1 until the watchdog cycle 10,000,
and quadrants 0, 2 and 3 put cycles 7,232 to 10,000 into one snapshot:
epoch 9 read E 0x105D and La 0x1042, which a model run with the write at
that point reproduced exactly. The old model placed the write after epoch
9, and in epoch 10 it used the stale epoch-1 snapshot of quadrant 1
(0x7AA = 469 + 550 + 472 + 471). With the mask taking effect at the next
broadcast, the RTL and the model agree; the case is one of the bench's
runs and passes.

New scenario cases
------------------

==============  ===============================================================
case            what it does
==============  ===============================================================
silent_masked   a quadrant masked and silent since a TDC reset, dumped, then
                unmasked
masked_dumps    a quadrant masked across two dumps with traffic, unmasked in
                mid-window
unmask_osc      an unmask written during a stream, func_osc
unmask_nav      the same in func_nav
==============  ===============================================================

The sign-off allows the bench twelve runs, so ``unmask_osc`` and
``unmask_nav`` share one run, each case after its own power-on reset.

Mutants read again
------------------

The sign-off's draw at the top, with the control bench counted, leaves
six survivors: 4, 8, 94, 102, 104 and 108. Each was read again against the
changed RTL. The reasons of 4, 8, 94, 102 and 104 stand as written in the
record of R25 to R28: ``u_dll.floor_sum`` is written in DLL_PREPARE before
any read (4) and reloaded each cycle from inputs that change only in the
next DLL run (104), which the per-epoch mask does not alter; bit 24 of a
DROPPED synchronizer needs 2^24 drops (8); ``s6_dump`` and the capture
gate's reset term are covered by core_clk running in reset and by the
gate opening after each read (94, 102). Survivor 108 (``frozen`` stuck at
1 in a quadrant's dump request) now differs from the design only when a
quadrant's first tag after a FIFO clear arrives during the stream, which
the specification does not support, since the stream starts only once
every quadrant is frozen.

Two new draws survived the first working builds. Survivor 23 (scan_clk
stuck at 1 at the nav test clock mux) is caught by the new control run
``scan_clocks``. Survivor 17 (the nav reset synchronizer's output stuck
released) is caught by the control run ``nav_loss``, which a release does
not count. By the design's own bench alone, as a release counts, the
survivors are 4, 8, 17, 23 (all modules) and 94, 97, 102, 104, 108
(control), 26 of 30 and 15 of 20, against bars of 26 and 14 (a scratch
configuration without the control bench, main at 46333a7); 97 (the
transmit path's fill term stuck) is caught by the control bench.

The partition's survivors are 2, 14, 28 and 92; 31 no longer survives.
Their reasons stand: 2 only adds reads of the low histogram macro whose
data no output uses, 14 needs 2^31 tags, 28 is a register that loads a
counter which is 0 under reset while the clock runs, and 92 needs binning
off with no current epoch, which only a core reset gives, and that turns
binning back on. The files of 2, 28 and 92 are unchanged since R30, and
the change to quad_regs leaves 14's counter as it was. At the top, the
files of 4, 8, 94, 102 and 104 (ctr_dll, ctr_sync, quad_hist) are
unchanged as well; the DLL now takes each snapshot's mask, which does not
touch ``floor_sum``.

Flat timing
-----------

P22's flat timing failed scan_shift at the fast corner by 5 ps of hold,
from ``scan_in[18]`` to ``u_nco.next_number[9]``'s scan input. The scan
inputs' budgets count from the mean scan_clk arrival, which the top's flow
takes over its own registers, while flat timing also counts the
partitions' registers and their earlier arrival. The registers behind the
scan inputs now get a hold uncertainty of 0.3 ns in the top's scan_shift
repair (commit 6864ed1). On a working build flat timing then passed every
scene, worst hold +0.067 ns.

R31: a rehearsal of the whole run
---------------------------------

R31 is one ``make signoff`` in a fresh clone of commit 6864ed1, beside the
project's other folders, with an empty build folder under /var/cache
(15:00 to 15:54 UTC). The partition passed every check but ``record``
(the run was not given ``--record``). The top passed 26 checks and failed
``design`` (13 bench runs, at most 12), ``coverage`` and ``mutants`` (the
control bench of that commit still expected an idle quadrant to read not
frozen, and its probes into the RTL hierarchy did not build against the
flattened netlist), ``levels`` (after the partition's record) and
``record``. Every layout check passed, drc with the density rules among
them, and all seven own checks passed. The scenario bench then played
``unmask_osc`` and ``unmask_nav`` in one run, the control bench got its
probes and the run ``scan_clocks``, and R32 followed.

R32: one clean make signoff of e2c1eed
--------------------------------------

R32 is the same command in a fresh clone of commit e2c1eed, with
``SIGNOFF_ARGS=--record``, started 15:54 UTC and ended 16:52 (exit 0,
58 min). Its final DEFs at both levels are byte for byte R31's, since
nothing between the two commits reaches the layout.

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 29 passed; not applicable: frozen,
           rebuilt, levels, faults, record``: setup +0.172 ns, hold
           +0.085 ns, 12.39 mW, IR drop 0.084%, mutants 27 of 30 and 19
           of 20, lines and branches 100%
ctr_top    ``SIGNOFF PASS ctr_top: 30 passed; not applicable: frozen,
           rebuilt, faults, record``: setup +0.059 ns, hold +0.103 ns,
           65.72 mW, IR drop 0.098%, constrained 26 of 26, crossings 9 of
           9, drc with the density rules passed, mutants 28 of 30 and 16
           of 20 (26 of 30 and 15 of 20 by the design's own bench)
=========  ==================================================================

All seven own checks pass: flat-timing, clock-table, check-utilization
(partition 52.5% routed), check-floorplan (top aspect 1.488), scan-sim (21
chains, top chains of 717), xprop-sim and switch-sim (shortest core_clk
pulse 4.167 ns at zero delay; high 4.275, low 4.059 ns slow; high 4.211,
low 4.123 ns fast; five switches in every run; in the nav_stop run 16 tags
dropped per quadrant at zero delay and 18 slow, received equal to processed
plus dropped).

Flat timing, worst path of each mode (R32, sign-off parasitics):

==========  ======  ================================================================================  =========
mode        corner  worst setup path                                                                  slack
==========  ======  ================================================================================  =========
func_osc    slow    ``scan_in[16]`` to ``u_clkrst.u_clock_mux.u_nav_clear_sync.u_sync.stage[1]``      +0.036 ns
                    (scan input pin)
func_nav    slow    ``pkt_in_valid`` to ``u_pkt_rx.core_reset_request``                               +0.673 ns
scan_shift  slow    ``u_nav_leg.u_enable_latch/Q`` to ``u_nav_leg.u_gate/A``                          +16.916 ns
==========  ======  ================================================================================  =========

==========  ======  ================================================================================  =========
mode        corner  worst hold path                                                                   slack
==========  ======  ================================================================================  =========
func_osc    fast    ``pkt_in_data[19]`` to ``u_pkt_rx.write_data[19]``                                +0.059 ns
func_nav    fast    ``pkt_in_data[19]`` to ``u_pkt_rx.write_data[19]``                                +0.059 ns
scan_shift  fast    ``u_quad1/u_mapper.s2_phase[17]`` to ``u_quad1/u_mapper.s3_phase[17]``            +0.078 ns
==========  ======  ================================================================================  =========

=====================================  ===========  ===========
figure                                 R30          R32
=====================================  ===========  ===========
sign-off verdict, partition / top      PASS / OPEN  PASS / PASS
sign-off setup, partition / top        +0.219 ns    +0.172 ns
                                       +0.260 ns    +0.059 ns
sign-off hold, partition / top         +0.109 ns    +0.085 ns
                                       +0.079 ns    +0.103 ns
flat setup, func_osc / func_nav slow   +0.147 ns    +0.036 ns
                                       +0.744 ns    +0.673 ns
flat hold, fast                        +0.043 ns    +0.059 ns
cells as placed, partition / top       14,574       14,705
                                       22,144       21,917
global route after the repairs,        0 / 0        2 / 1
tracks over, partition / top
=====================================  ===========  ===========

Global routing after the repairs
--------------------------------

R32's global routes end with no overflow at both levels, but the
incremental routes after the repairs do not. In the partition the global
route stage's setup and hold repair leaves ``2 gcell edges exceed the
adjusted capacity by 2 tracks; all have free tracks``: two vertical edges
at x 532.8 to 554.4 um, y 309.6 to 316.8 um, capacity 17 and 11 with one
route over each, taken by the phase mapper's pipeline nets
(``u_mapper.s1_diff``, ``u_mapper.s1_rate``) and repair buffers. At the top
the routed stage's hold repair (112 buffers) leaves ``1 gcell edges exceed
the adjusted capacity by 1 tracks``. Detailed routing then ends with no
violation at both levels, and the sign-off's routing check passes.

P23 reran the partition's global-route stage from R32's clock-tree
database with one change, a full global route after the repairs and the
antenna repair. It ended with 1 track over on 1 vertical edge (from 3,608
at the first pass), setup +0.05 ns at global route, so a re-route alone does
not clear it. The overflow sits where the placement is densest, so the
next two probes changed the partition's placement, each from R32's
floorplan on and judged at global route:

=====  ================================================  ==============  ===============  ============
probe  change                                            first route     after repairs    setup at GR
=====  ================================================  ==============  ===============  ============
R32    none (density 0.62)                               0               2 tracks, 2      +0.08 ns
                                                                         edges
P24    placement routability with the layer              1 track, 1      0                +0.32 ns
       adjustments, as at the top                        edge
P25    placement density 0.56                            0               0                +0.34 ns
=====  ================================================  ==============  ===============  ============

P24's tightest area is again the phase mapper's (547 to 576 um, 302 to
331 um, 104%). P25 spreads the partition's cells a little further (the
tightest area is then 107% at x 518 um, y 878 um, with no edge over), and
it became commit c888f1d, whose run R33 follows.

R32's release bars
------------------

``signoff run --release`` at both levels on R32's build, each with its own
output folder, one after the other:

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 30 passed; not applicable: frozen,
           rebuilt, levels, faults`` (373 s)
ctr_top    ``SIGNOFF PASS ctr_top: 31 passed; not applicable: frozen,
           rebuilt, faults`` (2,248 s), mutants by the design's own bench
           26 of 30 and 15 of 20
=========  ==================================================================

``make handoff`` on R32's build read every view back (68 s), the worst
slacks of the netlists, SPEF and SDCs within 7.5 ps of the sign-off's
(runs/r32_handoff_readback.txt).

R33 and R34: the partition at density 0.56
------------------------------------------

R33 is one ``make signoff`` of commit c888f1d (e2c1eed with the partition's
placement density at 0.56) in a fresh clone, started 17:15 UTC, without
``--record``. Every check passed but ``record`` at both levels (the
committed figures were R30's, and the partition's setup slack and wire
length moved past them) and the top's ``levels``, which follows the
partition's verdict. R34 is the same layout, commit 74807e4 (release 1.1's
records merged with c888f1d), run with ``SIGNOFF_ARGS=--record`` in a
fresh clone from 17:42 to 18:35 UTC (exit 0, 53 min). Its final DEFs are
byte for byte R33's.

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 29 passed; not applicable: frozen,
           rebuilt, levels, faults, record``: setup +0.419 ns, hold
           +0.067 ns, 12.43 mW, IR drop 0.076%, mutants 27 of 30 and 19
           of 20, lines and branches 100%
ctr_top    ``SIGNOFF PASS ctr_top: 30 passed; not applicable: frozen,
           rebuilt, faults, record``: setup +0.400 ns, hold +0.109 ns,
           65.38 mW, IR drop 0.079%, drc with the density rules passed
           (Activ and its fill 36.87% of the die, counted on the GDS),
           mutants 28 of 30 and 16 of 20
=========  ==================================================================

All seven own checks pass (switch-sim: high 4.272, low 4.062 ns slow;
high 4.210, low 4.124 ns fast; 4.167 ns at zero delay; five switches in
every run). No global route of either level reports an edge over the
adjusted capacity, neither the first routes nor the incremental ones after
the repairs, and both final congestion reports read 0 on every layer.

Flat timing, worst path of each mode (R34):

==========  ======  ============================================================================  =========
mode        corner  worst setup path                                                              slack
==========  ======  ============================================================================  =========
func_osc    slow    ``u_quad1/u_tag_fifo.entry_time[0]`` to ``u_quad1/u_mapper.late_tag``          +0.362 ns
func_nav    slow    ``pkt_in_valid`` to ``u_pkt_rx.core_reset_request``                           +0.940 ns
scan_shift  slow    ``u_nav_leg.u_enable_latch/Q`` to ``u_nav_leg.u_gate/A``                      +16.950 ns
==========  ======  ============================================================================  =========

==========  ======  ============================================================================  =========
mode        corner  worst hold path                                                               slack
==========  ======  ============================================================================  =========
func_osc    fast    ``pkt_in_data[25]`` to ``u_pkt_rx.write_data[25]``                            +0.076 ns
func_nav    fast    ``pkt_in_data[25]`` to ``u_pkt_rx.write_data[25]``                            +0.076 ns
scan_shift  fast    ``u_cmd.u_cfg_bus.g_response[1].u_response.q[10]`` to                         +0.084 ns
                    ``u_cmd.u_cfg_bus.g_response[3].u_response.q[0]`` (scan input)
==========  ======  ============================================================================  =========

=====================================  ===========  ===========
figure                                 R32          R34
=====================================  ===========  ===========
sign-off setup, partition / top        +0.172 ns    +0.419 ns
                                       +0.059 ns    +0.400 ns
sign-off hold, partition / top         +0.085 ns    +0.067 ns
                                       +0.103 ns    +0.109 ns
flat setup, func_osc / func_nav slow   +0.036 ns    +0.362 ns
                                       +0.673 ns    +0.940 ns
flat hold, fast                        +0.059 ns    +0.076 ns
partition utilization, routed          52.5%        52.8%
cells as placed, partition / top       14,705       14,760
                                       21,917       22,261
global route after the repairs,        2 / 1        0 / 0
tracks over, partition / top
hand-off read-back, largest            7.5 ps       3.7 ps
difference
=====================================  ===========  ===========

R34's release bars
------------------

``signoff run --release`` at both levels on R34's build, one after the
other, each with its own output folder:

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 30 passed; not applicable: frozen,
           rebuilt, levels, faults`` (255 s)
ctr_top    not finished: the run (about 37 min) was cut off with the
           machine that held R34's build
=========  ==================================================================

``make handoff`` on R34's build read every view back (51 s), the worst
slacks of the netlists, SPEF and SDCs within 3.7 ps of the sign-off's
(runs/r34_handoff_readback.txt). doc/'s clock table and clock-switch
simulation come from R34.

R35 and R36: release 1.1 on a new machine
-----------------------------------------

The machine that held R34's build was shut down during the top's release
run, and its build folder was lost with it. The runs went on from the
committed files on a new machine of the same kind (15 cores, 47 GB).

R35 is one ``make signoff`` of commit 4344d3d (R34's records on 74807e4)
in a fresh clone, started 19:07 UTC. The partition passed (29 checks). It
was stopped during the top's sign-off, at 19:48, because the scenario
bench gained the func_nav run of ``masked_dumps``: the case
``masked_dumps_nav`` plays the same script with the core clock on clk_nav,
and the generator requires one model result for the pair. It joins
``masked_dumps`` in one bench run (5.2 s for both in the two-state
simulation), passes in the event simulation too, and with one telemetry
word altered the run fails naming ``masked_dumps_nav``.

R36 is one ``make signoff`` of commit d0af495 with
``SIGNOFF_ARGS=--record`` in a fresh clone, 19:53 to 21:37 UTC (exit 0,
104 min; the new machine's DRC and LVS ran slower than the old one's).

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 29 passed; not applicable: frozen,
           rebuilt, levels, faults, record``
ctr_top    ``SIGNOFF PASS ctr_top: 30 passed; not applicable: frozen,
           rebuilt, faults, record``
=========  ==================================================================

R36 repeats R34. The recorded runs/signoff.csv is R34's byte for byte,
both pictures are the same files, each sign-off item passes with R34's
item count, and the own checks give R34's figures (flat timing's worst
paths, the clock table, utilization, scan chains and the switch
simulation). R35's and R36's final DEFs are byte for byte the same, so
the layout repeats across the two machines and within one. The partition's
mutants (27 of 30 and 19 of 20) and the top's (28 of 30 and 16 of 20) are
those of R34, and the top's bench passes 18 of 18 items with the new run.
Global routing ends with no overflow at both levels: no route reports an
edge over the adjusted capacity, and both final congestion reports read 0.

``signoff run --release`` on R36's build, one level after the other, each
with its own output folder:

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 30 passed; not applicable: frozen,
           rebuilt, levels, faults`` (673 s); mutants 27 of 30 caught
           (90%, at least 85) and control mutants 19 of 20 (95%, at least
           70), survivors 2, 14, 28 and 92
ctr_top    ``SIGNOFF PASS ctr_top: 31 passed; not applicable: frozen,
           rebuilt, faults`` (3,749 s); mutants 26 of 30 caught (87%, at
           least 85) and control mutants 15 of 20 (75%, at least 70),
           survivors 4, 8, 17, 23, 94, 97, 102, 104 and 108
=========  ==================================================================

``make handoff`` on R36's build read every view back (98 s). Its output
(runs/r36_handoff_readback.txt) is R34's line for line but for the time
taken, the worst slacks of the netlists, SPEF and SDCs within 3.7 ps of the
sign-off's. doc/'s clock table and clock-switch simulation come from R36,
and differ from R34's only in the run and commit they name.
