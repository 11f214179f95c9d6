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

The routed top of release 1.0 (run R19), 2,879.04 x 1,935.36 um: the four
partitions along the north, the band with the top logic along the south and
its two macros at the band's west end, the keep-out at the south-east
corner.

## Status

Release 1.0 (tag `v1.0`, release note in doc/) is the routed block of run
R19, one `make signoff` from a clean checkout of commit 56b7a2d. Run R20
rebuilt the same layout inputs on a new machine, one `make signoff` from a
clean checkout of commit f63c82b, and gave the same verdicts and the same
sign-off figures; the later commits up to the tag change documents, records
and checks only (a layout change tried in R21 was reverted, see below).

The partition is **signed off** (SIGNOFF PASS).
The top is **not signed off**: it gives SIGNOFF OPEN, with 28 checks passed
and two items open, both on `signoff/pending` with their reasons:

- `constrained`: the bound on the clk_nav kill gate's input, a data pin
  inside the clk_nav network, is set and met (flat timing: +7.92 ns slow,
  +8.17 ns fast in func_nav) but the check counts no bound there. The row's
  reason starts with `tool:`, and the project's flat timing check stands in.
- `drc`, rule AFil.g: the top's global Activ density is 33.01% against at
  least 35% (R19, R20). The plain fill cells in the rows carry less Activ
  than the kit's decap cells, and the area outside the rows (the keep-out
  left empty for the chip's process monitor, the channels, the core margins
  and the halos) holds none; run R21 below shows the fix.

Both levels are routed to GDS from the committed files, with no global-route
overflow, and meet timing in every mode at the slow and fast corners, also
in flat timing across the hierarchy. The project's seven own checks pass.

| target (specification) | limit | measured | run |
|---|---|---|---|
| partition sign-off, three modes, slow and fast corners | SIGNOFF PASS | SIGNOFF PASS: setup +0.699 ns, hold +0.099 ns, 12.3 mW | R19 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN (kill-gate tool item, AFil.g): setup +0.178 ns, hold +0.094 ns, 64.8 mW | R19 |
| setup, flat across the hierarchy, slow corner | 8.333 ns (func_osc), 9.775 ns (func_nav) | +0.131 ns, +0.800 ns | R19 `make flat-timing` |
| hold, every mode, flat, slow and fast corners | 0 | +0.042 ns (scan_shift fast), +0.078 ns functional | R19 |
| core_clk insertion from the source pins, slow corner | 5.1 ns | 3.10 ns (func_osc), 3.21 ns (func_nav) | R19 clock table |
| core_clk skew, top and partitions | 0.7 ns | 0.30 ns slow, 0.18 ns fast | R19 clock table |
| tdc_clk skew at the FIFOs | 0.5 ns | 0.04 ns | R19 clock table |
| die area, partition / top | 1,060,000 / 5,600,000 um2 | 1,036,567 / 5,571,979 um2 | R19 |
| top outline | about 1.5 times as wide as tall | 2,879.04 x 1,935.36 um, 1.488 | R19 `make check-floorplan` |
| partition utilization | 52% | 51.8% routed | R19 `make check-utilization` |
| top channels | 25 um | 24.96 um | R19 |
| global-route overflow | none | none at both levels | R19 |
| static IR drop, partition / top | 1.0% / 1.5% | 0.087% / 0.069%, fed over the supply pins | R19 sign-off |
| throughput, detections per 1,000 busy cycles | 1,000 | 1,000 | R19 sign-off bench (workload run) |
| cells as placed, fill excluded | about 77,000 | 79,815 (4 x 14,343 + 22,443) | R19 sign-off |
| scan chains, at most 800 flops | 800 | partition 683 to 773, top 711 to 715 (21 chains) | R19 `make scan-sim` |
| shortest core_clk pulse over five switches, at the mux output | half a clk_osc period, 4.167 ns | 4.167 ns at zero delay; high 4.268 / low 4.066 ns slow, 4.210 / 4.124 ns fast with routed delays | R19 `make switch-sim` |
| hand-off views read back, timing within 10 ps of the sign-off | 10 ps | every view read back, largest difference 1.0 ps | R19 `make handoff` |

The slow-corner low pulse of 4.066 ns is the clk_osc path's own duty-cycle
distortion at the mux output (its rise and fall delays differ by 0.101 ns
on every cycle, switching or not); the check allows that difference and no
more. Every figure names its run; the records in `runs/` give the report
lines, and `doc/` holds the clock table and the switch simulation of R19.

## Open items

- The two open items of the top's sign-off above.
- The partition is signed off without the density rules: its TopMetal2,
  which the requirements give to the top, reads 0% and would fail rule
  TM2.c. The density rules run at the top over the merged partitions.
- The top's DRC runs the kit's main rules only (`extra_rules = false`), as
  the sign-off command allows over 10,000 cells. The chip top must run the
  extra rules (integration notes, section Checks left to the chip).
- The flow times with the kit's standard-cell Liberty (revision 0.1.4) and
  the sign-off with the flow platform's copy (revision 0.1.3). With the
  kit's, func_osc setup at the slow corner read 112 ps less on R16; the
  hand-off read-back compares with the platform's, as the sign-off does.
- The block is 79,815 cells as placed against about 77,000, because the top
  is 22,443 against a planned 13,000 (implementation plan, section Sizes).
- Scan capture (test_mode high, scan_en low) is not one of the three timed
  modes.
- `signoff run --release` gives SIGNOFF FAIL at the top while items are
  pending (see the release note).
- Run R21 met AFil.g (Activ 36.93%) with decap cells in place of the wider
  fill cells at both levels and Activ fill outside every instance in the
  top's GDS, but its fill lay off the 5 nm grid (rule
  activ_filler_Offgrid), and the top, rebuilt because the partition's
  views changed, failed two own checks: flat timing by 0.002 ns on a static
  scan input in func_osc, and the scan_clk spread at the partition pins
  (0.49 ns over 0.35 ns). The change was reverted for this release
  (runs/r21_signoff.rst).
- The sign-off's rtl check proves 11,945 of 11,965 compare points; 20
  (`u_search.row_sum` bits) rest on 20,000 random cycles (R20).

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
nothing, illegal macros, unconnected supplies), the equivalence proof of
that placed netlist against the RTL, the early sign-off run at both levels
and the floorplan check, and closes with a count of passed and failed steps.

Other targets:

| target | does |
|---|---|
| `make route-quad route-top` | synthesis to routed database at both levels |
| `make gds-quad gds-top images` | GDS and pictures |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command at both levels, the pictures and the project's own checks (runs R19, R20; `SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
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
