# Selkirk-CTR

Selkirk-CTR is the photon-counting code-tracking receiver of an optical
crosslink terminal. Four quadrant partitions (`ctr_quad`) map the TDC's time
tags to code phase, count them in 24 early, prompt and late lag counters and
fold them into 2,048-bin histograms. The top (`ctr_top`) closes the
delay-lock loop, runs the code NCO, sums the histograms and searches them for
the coarse code phase, and talks to the host over two 32-bit packet ports.
It is built on IHP SG13G2 at 120 MHz, with 18 SRAM macros, in three modes
(func_osc, func_nav, scan_shift) on one layout.

![ctr_top routed](runs/img/ctr_top_routed.png)

The routed top of run R36, 2,879.04 x 1,935.36 um: the four
partitions along the north, the band with the top logic along the south and
its two macros at the band's west end, the keep-out at the south-east
corner.

## Status

Release 1.1 (commit 25ffd99, tagged `v1.1`, release note in doc/) is the
routed block of run R36, one `make signoff` from a clean checkout of commit
d0af495 (104 min), which gave **SIGNOFF PASS at both levels**: 29 checks for
the partition and 30 for the top, with no sign-off item on
`signoff/pending`, and all seven of the project's own checks passing. The
pending list holds two misses of the project's own, the event-simulation
run of design review R26 and the placed-cell count, which the sign-off does
not read. The release bars (`signoff
run --release`) pass on the same build at both levels, with 30 checks for
the partition and 31 for the top. R36 repeats the layout of R34 (commit
74807e4) figure for figure: runs/signoff.csv, both pictures, the sign-off's
item counts and the own checks' figures are the same. Between the two
commits the scenario bench gained the func_nav run of `masked_dumps`.
Release 1.0 is commit 594bc3c (tag `v1.0`), the block of run R19.

Since 1.0 the nav leg of the core clock mux is an enable latch with an
asynchronous clear and an AND with clk_nav, so the clk_osc to clk_nav
crossing ends on register pins that the sign-off can bound, and masks act
at epoch broadcasts, with every quadrant frozen before a dump reads it
(interface specification, sections Clocks and clock switching, Dump and
coarse search). R32, the first clean run of those changes (commit
e2c1eed), also signed off at both levels and passed the release bars, but
its incremental global routes after the repairs ended 2 tracks
(partition) and 1 track (top) over the adjusted capacity. The partition's
placement density of 0.56 (from 0.62) cleared both, and R34 and R36
are that layout. The records are runs/r31_signoff.rst for 1.1 (R31 to R36) and
runs/r22_signoff.rst, runs/r25_signoff.rst and runs/r29_signoff.rst for
the layout work between the releases.

Both levels are routed to GDS from the committed files without
`-allow_congestion`, and meet timing in every mode at the slow and fast
corners, also in flat timing across the hierarchy. Global routing ends
with no overflow at both levels, in the first route and after every
repair (R36).

| target (specification) | limit | measured | run |
|---|---|---|---|
| partition sign-off, three modes, slow and fast corners | SIGNOFF PASS | SIGNOFF PASS: setup +0.419 ns, hold +0.067 ns, 12.4 mW | R36 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.400 ns, hold +0.109 ns, 65.4 mW | R36 |
| setup, flat across the hierarchy, slow corner | 8.333 ns (func_osc), 9.775 ns (func_nav) | +0.362 ns, +0.940 ns | R36 `make flat-timing` (sign-off parasitics) |
| hold, every mode, flat, slow and fast corners | 0 | +0.076 ns (fast, func_osc and func_nav) | R36 |
| core_clk insertion from the source pins, slow corner | 5.1 ns | 3.12 ns (func_osc), 3.10 ns (func_nav) | R36 clock table |
| core_clk skew, top and partitions | 0.7 ns | 0.29 ns slow | R36 clock table |
| tdc_clk skew at the FIFOs | 0.5 ns | 0.042 ns slow, 0.034 ns fast | R36 clock table |
| scan_clk between a partition's two clock pins, scan_shift (plan) | 0.35 ns | 0.047 ns slow, 0.031 ns fast | R36 clock table |
| die area, partition / top | 1,060,000 / 5,600,000 um2 | 1,036,567 / 5,571,979 um2 | R36 |
| top outline | about 1.5 times as wide as tall | 2,879.04 x 1,935.36 um, 1.488 | R36 `make check-floorplan` |
| partition utilization | 52% | 52.8% routed | R36 `make check-utilization` |
| top channels | 25 um | 24.96 um | R36 layout |
| global Activ density (AFil.g) | at least 35% | 36.87% (Activ and its fill over the die in the GDS); the deck's AFil.g passes | R34 sign-off drc; R36, the same layout, passes AFil.g again |
| global-route overflow, both levels | 0 | 0, first route and after the repairs | R36 flow logs |
| static IR drop, partition / top | 1.0% / 1.5% | 0.076% / 0.079% | R36 sign-off |
| throughput, detections per 1,000 busy cycles | 1,000 | 1,000 | R36 sign-off bench (workload run) |
| cells as placed, fill and decap excluded | about 77,000 | 81,301 (4 x 14,760 + 22,261) | R36 |
| scan chains, at most 800 flops | 800 | partition 683 to 773, top 717 (21 chains) | R36 `make scan-sim` |
| shortest core_clk pulse over five switches, at the mux output | half a clk_osc period, 4.167 ns | 4.167 ns at zero delay; high 4.272 / low 4.062 ns slow, 4.210 / 4.124 ns fast with routed delays, five switches in every run | R36 `make switch-sim` |
| hand-off views read back, timing within 10 ps of the sign-off | 10 ps | every view read back, largest difference 3.7 ps | R36 `make handoff` |

The worst flat setup path in func_osc is inside a partition, from the tag
FIFO's entry time to the phase mapper's late flag (+0.362 ns), and in
func_nav a port path, `pkt_in_valid` into the packet receiver (+0.940 ns).
R32's margins were thinner (sign-off setup +0.172 ns partition, +0.059 ns
top; flat +0.036 ns at the scan input into the nav clear synchronizer).

The slow-corner low pulse of 4.062 ns is the clk_osc path's own duty-cycle
distortion at the mux output (its rise and fall delays differ by 0.105 ns
on every cycle, switching or not); the check allows that difference and no
more. Every figure names its run; the records in `runs/` give the report
lines, and `doc/` holds the clock table and the switch simulation of R36.

## Open items

- The control bench's `nav_loss` run fails one check in the event
  simulator with the cells' timing: a clk_nav that restarts in the same
  instant as the handshake reset gives a core_clk pulse of 0 ns. Such a
  restart inside the latch's setup and hold window can leave a runt pulse;
  the interface specification states the exception (design review R26).
- The partition is signed off without the density rules: its TopMetal2,
  which the requirements give to the top, reads 0% and fails rule TM2.c,
  the only density rule that the partition alone breaks (R30's layout,
  runs/r29_signoff.rst). The density rules run at the top over the merged
  partitions.
- The top's DRC runs the kit's main rules only (`extra_rules = false`), as
  the sign-off command allows over 10,000 cells. The chip top must run the
  extra rules (integration notes, section Checks left to the chip).
- The flow times with the kit's standard-cell Liberty (revision 0.1.4) and
  the sign-off with the flow platform's copy (revision 0.1.3). With the
  kit's, func_osc setup at the slow corner read 112 ps less on R16; the
  hand-off read-back compares with the platform's, as the sign-off does.
- The block is 81,301 cells as placed (fill and decap excluded, antenna
  diodes and macros included) against about 77,000: the top is 22,261
  against a planned 13,000 (implementation plan, section Sizes).
- Mutants that survive the sign-off's draw and that no short test at the
  ports reaches: at the top 4, 8, 94, 102, 104 and 108, in the partition 2,
  14, 28 and 92, each with its reason in runs/r31_signoff.rst. Survivor 108
  now differs from the block only when a quadrant's first tag after a FIFO
  clear arrives during a stream, which the specification does not support.
  By the design's own bench alone, as a release counts, 17, 23 and 97
  survive as well; the control bench catches them.
- A quadrant whose first tag after a FIFO clear arrives during the
  1,024-word stream is not supported (interface specification, section
  Requests that meet): its later words would be neither read nor cleared.
- The router's timer reads no delay in an input port's own stage (the
  constraints' driving cell into the port's wire), where the sign-off reads
  up to 0.65 ns at the slow corner on the north ports' 1.5 mm channel
  wires. The flow puts those ports' buffers at the channel's mouth, so that
  the rest of the wire is a cell's load; the port stage itself stays unseen
  by the flow's repairs (runs/r29_signoff.rst).
- The core reset reaches the partitions through a chain of slew buffers
  across the band that the repair builds, not through a balanced tree, and
  its slack moves with placement.
- Scan capture (test_mode high, scan_en low) is not one of the three timed
  modes. The control run `scan_clocks` exercises it in the RTL only.
- The model's CORE_RESET path is not exercised by a scenario case. The
  scenario runs other than `unmask_osc,unmask_nav`,
  `masked_dumps,masked_dumps_nav` and `silent` were not run in the event
  simulator.
- The sign-off's rtl check proves all but 20 of the top's compare points
  (`u_search.row_sum` bits) and 73 of the partition's (`u_mapper.s2_product`
  bits, also in R30), which rest on 20,000 random cycles (R36).

## Building and testing

The tools the project needs are the sign-off command `signoff` (it judges
every level; only `SIGNOFF PASS` is signed off), Verilator, OpenROAD,
KLayout, Python 3 with pytest, and the synthesis tool, router, simulator and
equivalence checker named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, the sign-off command's lock, design, bench
and mutants checks at both levels, the partition's flow through global
placement with its checks (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies) and the Activ fill's grid
guard, the equivalence proof of that placed netlist against the RTL, the
early sign-off run at both levels and the floorplan check, and closes with
a count of passed and failed steps.

Other targets:

| target | does |
|---|---|
| `make route-quad route-top` | synthesis to routed database at both levels |
| `make gds-quad gds-top images` | GDS and pictures |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command at both levels, the pictures and the project's own checks (runs R19 to R36; `SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make activ-fill-selftest` | the Activ fill's grid guard on a small layout of its own (in `make ci`) |
| `make flat-timing clock-table check-utilization check-floorplan` | the project's own checks of the routed levels |
| `make scan-sim xprop-sim switch-sim` | netlist simulations: scan shift, four-state reset, clock switching |
| `make handoff` | the hand-off views for the chip top and their read-back (integration notes, section Hand-off views) |
| `make eqcheck-top` | equivalence of the routed top against its RTL, partitions and macros as boxes |
| `make clock-table-doc switch-sim-doc RUN=name` | the clock table and the clock-switch simulation, written to doc/ |

Make `build/` a link to a folder on a large disk before the first run.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | benches; tests/cases holds the project's own test inputs |
| model/ | Python reference model and the generator of the bench's cases |
| constraints/ | one SDC per mode and level |
| flow/ | layout scripts and settings by stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, pending items |
| doc/ | specification, plan, design review, integration notes, clock table, clock-switch simulation, release note |
| runs/ | the table of runs and their records |
| tools/ | everything specific to the synthesis tool, router, simulator and equivalence checker |
