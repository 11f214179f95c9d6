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

The routed top of run R38 (release 1.3), 2,879.04 x 1,935.36 um: the four
partitions along the north, the band with the top logic along the south and
its two macros at the band's west end, the keep-out at the south-east
corner.

## Status

Release 1.3 (commit 151b54d, tagged `v1.3`, release note in doc/) is the
block of run R38, one `make signoff` from a clean checkout of commit 7b03e30
(74 min), which gave **SIGNOFF PASS at both levels** (29 checks for the
partition and 30 for the top). Six of the project's seven own checks passed
in the run; the four-state reset simulation failed on its bench's old reset
length and passes on R38's build since commit aecc66e set it to the
specification's. The release bars (`signoff run --release`) passed on the
same build at commit aecc66e, the partition with 30 checks and the top with
31 (mutants 86.7% and 80% by the design's own bench alone, against 85% and
70%). Release 1.3 mends seven faults that release 1.2 had at its ports and
makes the timed clock-switch simulation judge its timing checks (design
review R32 to R39). It holds release 1.2's changes in the RTL and builds the
block from it; the record is runs/r38_signoff.rst.

Release 1.2 (commit fe4fa41, tagged `v1.2`) was an ECO on the routed
databases of release 1.1, signed off by run R37 (runs/r37_eco.rst). Its
ECO scripts and patches (`eco/`, `eco.mk`, `eco_layout.mk`,
`flow/eco_*.tcl`, `scripts/eco_*.py` and the configurations
`signoff/ctr_quad_eco.toml` and `signoff/ctr_top_eco.toml`) stay in the
tree but are out of the build and CI, and run at commit f77a451. Their two
configurations judge an ECO against release 1.1's layout, so they are not
run on R38. Release 1.1 (commit 25ffd99, tag `v1.1`) is the block of run
R36, and release 1.0 (commit 594bc3c, tag `v1.0`) that of run R19. The
records are runs/r31_signoff.rst for 1.1 and runs/r22_signoff.rst,
runs/r25_signoff.rst and runs/r29_signoff.rst for the layout work before it.

The pending list holds no sign-off item. It holds two misses of the
project's own, which the sign-off does not read: the event-simulation run
of design review R26 and the placed-cell count.

Both levels are routed to GDS from the committed files without
`-allow_congestion`, and meet timing in every mode at the slow and fast
corners, also in flat timing across the hierarchy. Global routing ends
with no overflow at both levels, in the first route and after every
repair.

| target (specification) | limit | release 1.3, run R38 | release 1.2, run R37 |
|---|---|---|---|
| partition sign-off, three modes, slow and fast corners | SIGNOFF PASS | SIGNOFF PASS: setup +0.455 ns, hold +0.075 ns, 12.5 mW | SIGNOFF PASS (`ctr_quad_eco`): setup +0.210 ns, hold +0.067 ns, 12.5 mW |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.331 ns, hold +0.109 ns, 65.3 mW | SIGNOFF PASS (`ctr_top_eco`): setup +0.230 ns, hold +0.103 ns, 65.6 mW |
| setup, flat across the hierarchy, slow corner | 8.333 ns (func_osc), 9.775 ns (func_nav) | +0.233 ns, +0.859 ns (`make flat-timing`, sign-off parasitics) | +0.154 ns, +0.940 ns |
| hold, every mode, flat, slow and fast corners | 0 | +0.074 ns | +0.076 ns |
| core_clk insertion from the source pins, slow corner | 5.1 ns | 3.09 ns (func_osc), 3.17 ns (func_nav) | 3.16 ns (func_osc), 3.15 ns (func_nav) |
| core_clk skew, top and partitions | 0.7 ns | 0.29 ns slow, 0.18 ns fast | 0.34 ns slow |
| tdc_clk skew at the FIFOs | 0.5 ns | 0.087 ns slow, 0.071 ns fast | 0.042 ns slow, 0.034 ns fast |
| scan_clk between a partition's two clock pins, scan_shift (plan) | 0.35 ns | 0.075 ns slow, 0.018 ns fast | 0.047 ns slow, 0.031 ns fast |
| die area, partition / top | 1,060,000 / 5,600,000 um2 | 1,036,567 / 5,571,979 um2 | 1,036,567 / 5,571,979 um2 |
| top outline | about 1.5 times as wide as tall | 2,879.04 x 1,935.36 um, 1.488 (`make check-floorplan`) | the same |
| partition utilization | 52% | 52.6% routed (`make check-utilization`) | 52.9% routed |
| top channels | 25 um | 24.96 um | 24.96 um |
| global Activ density (AFil.g) | at least 35% | 36.79%, the top's DRC with density rules passes (R38 sign-off) | passes (R37 sign-off) |
| global-route overflow, both levels | 0 | 0, first route and after the repairs | 0 in each incremental route of the ECO |
| static IR drop, partition / top | 1.0% / 1.5% | 0.114% / 0.139% | 0.076% / 0.079% |
| throughput, detections per 1,000 busy cycles | 1,000 | 1,000 | 1,000 |
| cells as placed, fill and decap excluded | about 77,000 | 80,862 (4 x 14,644 + 22,286) | 81,471 (4 x 14,791 + 22,307) |
| scan chains, at most 800 flops | 800 | partition 683 to 776, top 729 to 731 (21 chains, `make scan-sim` passes) | partition 683 to 775, top 717 to 723 |
| shortest core_clk pulse over five switches, at the mux output | half a clk_osc period, 4.167 ns | 4.167 ns at zero delay; high 4.245 / low 4.089 ns slow, 4.201 / 4.133 ns fast; every timing-check violation after reset on a synchronizer's first stage | 4.167 ns at zero delay; high 4.272 / low 4.062 ns slow, 4.210 / 4.124 ns fast; timing checks listed, not judged |
| hand-off views read back, timing within 10 ps of the sign-off | 10 ps | every view read back, largest difference 5.8 ps (`make handoff`, runs/r38_handoff_readback.txt) | every view read back, largest difference 2.5 ps (`make eco-handoff`) |

In release 1.3 the worst flat setup path in func_osc is a static test
input, `scan_in[17]` into the first clk_osc register of scan chain 16
(+0.233 ns at the slow corner); the worst functional one lies inside a
partition. In func_nav it is a port path, `pkt_in_valid` into the packet
receiver (+0.859 ns).

The slow-corner low pulse of 4.089 ns is the clk_osc path's own duty-cycle
distortion at the mux output (its rise and fall delays differ by 0.078 ns
on every cycle, switching or not); the check allows that difference and no
more. Every figure names its run; the records in `runs/` give the report
lines, and `doc/` holds the clock table and the switch simulation of R38.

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
- The block is 80,862 cells as placed (fill and decap excluded, antenna
  diodes and macros included) against about 77,000: the top is 22,286
  against a planned 13,000 (implementation plan, section Sizes).
- Mutants that survive the sign-off's draw and that no short test at the
  ports reaches (R38): in the partition 2, 14, 31 and 92, at the top 4 and
  8 (all modules) and 104, 110 and 111 (control), with the reasons of
  runs/r38_signoff.rst, runs/r37_eco.rst and runs/r31_signoff.rst.
- The router's timer reads no delay in an input port's own stage (the
  constraints' driving cell into the port's wire), where the sign-off reads
  up to 0.65 ns at the slow corner on the north ports' 1.5 mm channel
  wires. The flow puts those ports' buffers at the channel's mouth, so that
  the rest of the wire is a cell's load; the port stage itself stays unseen
  by the flow's repairs (runs/r29_signoff.rst), and its hold repair can
  add delay that the sign-off does not need (run R38, probe P23).
- The core reset reaches the partitions through a chain of slew buffers
  across the band that the repair builds, not through a balanced tree, and
  its slack moves with placement.
- Scan capture (test_mode high, scan_en low) is not one of the three timed
  modes. The control run `scan_clocks` exercises it in the RTL only. The
  timed clock-switch simulation leaves out the scan data pins' timing
  checks, since its runs hold scan_en low; the scan data paths are checked
  by the sign-off's static timing of scan_shift alone.
- The model's CORE_RESET path is not exercised by a scenario case. The
  scenario runs other than `unmask_osc,unmask_nav`,
  `masked_dumps,masked_dumps_nav` and `silent` were not run in the event
  simulator.
- The scenario cases `thaw_lag` and `thaw_dark` check properties rather
  than exact values (UNBINNED holds still once the epochs pass E2, every
  summed word outside the tags' row reads 0, no assertion fires), since
  core timing decides which tags between E1 and E2 go unbinned when the
  epochs lag the tags. Their search result and the lag sums of the epochs
  before the catch-up are not checked.
- Not tested: the 4,096-cycle limit of a CORE_RESET's HOLD and the discard
  under back-pressure; a clk_nav stop during a CORE_RESET (the sweep covers
  TDC_RESET); the CORE_RESET clear of a quadrant's bin-overflow record at
  the top's ports; an EPOCH_PERIOD write within a few hundred nanoseconds
  of a broadcast, which the specification leaves to either side.
- A DUMP sent while CTRL.RUN is 0 must name an E1 later than the last
  epoch of the stopped run, although the next run numbers from 0 again.
- The sign-off's rtl check proves all but 20 of the top's compare points
  (`u_search.row_sum` bits) and 73 of the partition's (`u_mapper.s2_product`
  bits), which rest on 20,000 random cycles (R38).

## Building and testing

The tools the project needs are the sign-off command `signoff` (it judges
every level; only `SIGNOFF PASS` is signed off), Verilator, OpenROAD,
KLayout, Python 3 with pytest, and the synthesis tool, router, simulator and
equivalence checker named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, the sign-off command's lock, design, bench,
mutants and coverage checks at both levels, the partition's flow through global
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
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command at both levels, the pictures and the project's own checks (runs R19 to R38; `SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make activ-fill-selftest` | the Activ fill's grid guard on a small layout of its own (in `make ci`) |
| `make flat-timing clock-table check-utilization check-floorplan` | the project's own checks of the routed levels |
| `make scan-sim xprop-sim switch-sim` | netlist simulations: scan shift, four-state reset, clock switching |
| `make handoff` | the hand-off views for the chip top and their read-back (integration notes, section Hand-off views) |
| `make eqcheck-top` | equivalence of the routed top against its RTL, partitions and macros as boxes |
| `make clock-table-doc switch-sim-doc RUN=name` | the clock table and the clock-switch simulation, written to doc/ |
| `make netsim-selftest` | each netlist simulation's verdict on a damaged input that it must reject |

Make `build/` a link to a folder on a large disk before the first run.

The functional ECO of release 1.2 (`eco.mk` and its targets) is not part of
the build; it runs at commit f77a451 (implementation plan, section
Functional ECO scripts).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| eco/ | release 1.2's patches of release 1.1's RTL, model and tests, run at commit f77a451 |
| tb/, tests/ | benches; tests/cases holds the project's own test inputs |
| model/ | Python reference model and the generator of the bench's cases |
| constraints/ | one SDC per mode and level |
| flow/ | layout scripts and settings by stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, pending items |
| doc/ | specification, plan, design review, integration notes, clock table, clock-switch simulation, release note |
| runs/ | the table of runs and their records |
| tools/ | everything specific to the synthesis tool, router, simulator and equivalence checker |
