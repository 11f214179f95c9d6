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

The routed top of run R37 (release 1.2), 2,879.04 x 1,935.36 um: the four
partitions along the north, the band with the top logic along the south and
its two macros at the band's west end, the keep-out at the south-east
corner.

## Status

Release 1.2 (commit fe4fa41, tagged `v1.2`, release note in doc/) is
an ECO on the routed databases of release 1.1 for a quadrant's first tag
during the dump stream, with three faults found with it (design review R27
to R31). The project's RTL and layout scripts are those of release 1.1, so
make still rebuilds its databases; the patches in `eco/` change a copy of
the RTL, the model and the tests, and the ECO stages patch the copy's
synthesized logic into the routed partition and top (implementation plan,
section Release 1.2 ECO). Run R37 (commits 4cbe5fe for the partition and 0085908 for the top) rebuilt release 1.1 from
the committed scripts, with both final DEFs equal to R36's, and took it
through the ECO: **SIGNOFF PASS for both ECO configurations**, `ctr_quad_eco` with 30 checks and `ctr_top_eco` with 31 checks, and all seven own checks passing on the ECO layout; `ctr_quad_eco` also passed the release bars (31 checks), and `make eco-handoff` read every view back within 2.5 ps. The ECO adds 52 cells to each partition
and 109 to the top, and moves no cell of release 1.1. The record is
runs/r37_eco.rst. Two items are open and stand on
`signoff/pending` as rows of the project's own: release 1.2 was not signed
off by one `make signoff` from a clean checkout of its commit (R37's build
began from R36's databases, and its ECO sign-off runs were made one by
one), and `signoff run --release` did not run on `ctr_top_eco`.

Release 1.1 (commit 25ffd99, tagged `v1.1`) is the routed block of run
R36, one `make signoff` from a clean checkout of commit d0af495 (104 min),
which gave SIGNOFF PASS at both levels (29 checks for the partition and 30
for the top) with all seven of the project's own checks passing, and
passed the release bars at both levels. Release 1.0 is commit 594bc3c (tag
`v1.0`), the block of run R19. The records are runs/r31_signoff.rst for 1.1
(R31 to R36) and runs/r22_signoff.rst, runs/r25_signoff.rst and
runs/r29_signoff.rst for the layout work between the releases.

The pending list holds no sign-off item. It holds four misses of the
project's own, which the sign-off does not read: the two of release 1.2
above, the event-simulation run of design review R26 and the placed-cell
count.

Both levels are routed to GDS from the committed files without
`-allow_congestion`, and meet timing in every mode at the slow and fast
corners, also in flat timing across the hierarchy. Global routing ends
with no overflow at both levels, in release 1.1's first route and after
every repair, and in each incremental route of the ECO.

| target (specification) | limit | release 1.2, run R37 | release 1.1, run R36 |
|---|---|---|---|
| partition sign-off, three modes, slow and fast corners | SIGNOFF PASS | SIGNOFF PASS (`ctr_quad_eco`): setup +0.210 ns, hold +0.067 ns, 12.5 mW | SIGNOFF PASS: setup +0.419 ns, hold +0.067 ns, 12.4 mW |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (`ctr_top_eco`): setup +0.230 ns, hold +0.103 ns, 65.6 mW | SIGNOFF PASS: setup +0.400 ns, hold +0.109 ns, 65.4 mW |
| setup, flat across the hierarchy, slow corner | 8.333 ns (func_osc), 9.775 ns (func_nav) | +0.154 ns, +0.940 ns (`make flat-timing` on the ECO layout, sign-off parasitics) | +0.362 ns, +0.940 ns |
| hold, every mode, flat, slow and fast corners | 0 | +0.076 ns | +0.076 ns |
| core_clk insertion from the source pins, slow corner | 5.1 ns | 3.16 ns (func_osc), 3.15 ns (func_nav) | 3.12 ns (func_osc), 3.10 ns (func_nav) |
| core_clk skew, top and partitions | 0.7 ns | 0.34 ns slow | 0.29 ns slow |
| tdc_clk skew at the FIFOs | 0.5 ns | 0.042 ns slow, 0.034 ns fast | 0.042 ns slow, 0.034 ns fast |
| scan_clk between a partition's two clock pins, scan_shift (plan) | 0.35 ns | 0.047 ns slow, 0.031 ns fast | 0.047 ns slow, 0.031 ns fast |
| die area, partition / top | 1,060,000 / 5,600,000 um2 | 1,036,567 / 5,571,979 um2 (outline frozen) | 1,036,567 / 5,571,979 um2 |
| top outline | about 1.5 times as wide as tall | 2,879.04 x 1,935.36 um, 1.488 (`make eco-check-floorplan`) | the same |
| partition utilization | 52% | 52.9% routed (`make eco-check-utilization`) | 52.8% routed |
| top channels | 25 um | 24.96 um | 24.96 um |
| global Activ density (AFil.g) | at least 35% | the top's DRC, density rules included, passes on the merged ECO layout (R37 sign-off) | 36.87%; the deck's AFil.g passes (R34, R36) |
| global-route overflow, both levels | 0 | 0 in each incremental route of the ECO | 0, first route and after the repairs |
| static IR drop, partition / top | 1.0% / 1.5% | 0.076% / 0.079% | 0.076% / 0.079% |
| throughput, detections per 1,000 busy cycles | 1,000 | 1,000 | 1,000 |
| cells as placed, fill and decap excluded | about 77,000 | 81,471 (4 x 14,791 + 22,307) | 81,301 (4 x 14,760 + 22,261) |
| scan chains, at most 800 flops | 800 | partition 683 to 775, top 717 to 723 (21 chains, `make scan-sim` passes) | partition 683 to 773, top 717 |
| shortest core_clk pulse over five switches, at the mux output | half a clk_osc period, 4.167 ns | 4.167 ns at zero delay; high 4.272 / low 4.062 ns slow, 4.210 / 4.124 ns fast, five switches in every run | 4.167 ns at zero delay; high 4.272 / low 4.062 ns slow, 4.210 / 4.124 ns fast |
| hand-off views read back, timing within 10 ps of the sign-off | 10 ps | every view read back, largest difference 2.5 ps (`make eco-handoff`) | every view read back, largest difference 3.7 ps |

In release 1.2 the worst flat setup path in func_osc crosses the
partitions: from the stream's read register `u_search.dump_read` through
each partition's `dump_read` to `stat_flags[1]` logic into the stream's
state (+0.154 ns at the slow corner; +0.362 ns inside a partition in
release 1.1). In func_nav it is a port path, `pkt_in_valid` into the packet
receiver (+0.940 ns), as in release 1.1.

The slow-corner low pulse of 4.062 ns is the clk_osc path's own duty-cycle
distortion at the mux output (its rise and fall delays differ by 0.106 ns
on every cycle, switching or not); the check allows that difference and no
more. Every figure names its run; the records in `runs/` give the report
lines, and `doc/` holds the clock table and the switch simulation of R37.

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
  ports reaches. Release 1.2 (R37): in the partition 2, 14, 28, 31 and 92,
  none in logic that the patch changed, with the reasons of
  runs/r31_signoff.rst and runs/r25_signoff.rst (31); at the top
  4 and 8 (all modules) and 104, 109 and 110 (control), the last two new draws whose reasons runs/r37_eco.rst gives. Release 1.1 (R36): at the top 4, 8, 94, 102, 104 and
  108, in the partition 2, 14, 28 and 92 (runs/r31_signoff.rst).
- Release 1.1 as released has two more faults that release 1.2 corrects:
  the end of a stream clears HIST_OVERFLOW also in a quadrant masked at
  E1 (design review R30), and a quadrant whose first tag after a FIFO
  clear arrives during the stream stops answering its reads, so that its
  later words are neither read nor cleared (R29; not supported in 1.1).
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
and mutants checks at both levels, its lock, design and bench checks of
both ECO configurations of release 1.2 on the patched copy, the partition's flow through global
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
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command at both levels, the pictures and the project's own checks (runs R19 to R36; `SIGNOFF_ARGS=--record` renews runs/signoff.csv), then the same for the release 1.2 ECO |
| `make activ-fill-selftest` | the Activ fill's grid guard on a small layout of its own (in `make ci`) |
| `make flat-timing clock-table check-utilization check-floorplan` | the project's own checks of the routed levels |
| `make scan-sim xprop-sim switch-sim` | netlist simulations: scan shift, four-state reset, clock switching |
| `make handoff` | the hand-off views for the chip top and their read-back (integration notes, section Hand-off views) |
| `make eqcheck-top` | equivalence of the routed top against its RTL, partitions and macros as boxes |
| `make clock-table-doc switch-sim-doc RUN=name` | the clock table and the clock-switch simulation, written to doc/ |
| `make eco-quad eco-top` | release 1.2: the patched copy, its synthesis and the ECO stages on the routed databases of release 1.1 (implementation plan, section Release 1.2 ECO) |
| `make eco-signoff` | release 1.2: the sign-off of both ECO configurations, the pictures and the own checks on the ECO layout (`make signoff` runs it after release 1.1) |
| `make eco-own-checks eco-handoff eco-doc RUN=name` | release 1.2: the own checks, the hand-off views and the documents of the ECO layout |

Make `build/` a link to a folder on a large disk before the first run.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file (release 1.1) |
| eco/ | release 1.2: the patches of the RTL, the model and the tests |
| tb/, tests/ | benches; tests/cases holds the project's own test inputs |
| model/ | Python reference model and the generator of the bench's cases |
| constraints/ | one SDC per mode and level |
| flow/ | layout scripts and settings by stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, pending items |
| doc/ | specification, plan, design review, integration notes, clock table, clock-switch simulation, release note |
| runs/ | the table of runs and their records |
| tools/ | everything specific to the synthesis tool, router, simulator and equivalence checker |
