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

The routed top of run R30, 2,879.04 x 1,935.36 um: the four
partitions along the north, the band with the top logic along the south and
its two macros at the band's west end, the keep-out at the south-east
corner.

## Status

Release 1.0 (tag `v1.0`, release note in doc/) is the routed block of run
R19, one `make signoff` from a clean checkout of commit 56b7a2d. Main has
moved on since: decap filler and Activ fill for the global Activ density
rule, test-port budgets against the clock of the registers they meet, the
partitions' two clock pins brought together in scan shift, the partition's
shift window kept by its flow, an antenna ECO at macro pins, benches that
read the packet outputs just before the clock edge that acts on them, a
scenario run for surviving mutants, placement's setup buffers taken out
at the top's clock tree stage, a top floorplan and placement whose global
route ends with no overflow, and scan chains that end on registers known
after reset (runs R22 to R30, records runs/r22_signoff.rst,
runs/r25_signoff.rst and runs/r29_signoff.rst).

The partition is **signed off** (SIGNOFF PASS, R23 to R30).
The top is **not signed off**: R30, one `make signoff` from a clean
checkout of commit e19859b (55 min), gave SIGNOFF OPEN, with 29 checks
passed and one item open, on `signoff/pending` with its reason:

- `constrained`: the bound on the clk_nav kill gate's input, a data pin
  inside the clk_nav network, is set and met (flat timing in func_nav: +7.96 ns
  slow, +8.18 ns fast, R30) but the check counts no bound there; the
  sign-off's timer warns that the pin is not a valid endpoint when it reads
  the bound. The row's reason starts with `tool:`, and the project's flat
  timing check stands in. Tried again on sign-off 1.6d (runs/r25_signoff.rst,
  runs/r29_signoff.rst), with the same result.

Rule AFil.g, open up to R21, is met: the density deck read the top's Activ
at 36.91% against at least 35% (R30), with no fill shape off the grid.

Both levels are routed to GDS from the committed files without
`-allow_congestion`, and meet timing in every mode at the slow and fast
corners, also in flat timing across the hierarchy. Global routing ends
with no overflow at both levels, in both of the top's global routes (R30;
the top's ended 1 track over the adjusted capacity in R28). All seven of
the project's own checks pass in R30, the switch simulation with the slow
and fast corners' routed delays among them.

| target (specification) | limit | measured | run |
|---|---|---|---|
| partition sign-off, three modes, slow and fast corners | SIGNOFF PASS | SIGNOFF PASS: setup +0.219 ns, hold +0.109 ns, 12.4 mW | R30 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN (kill-gate tool item alone): setup +0.260 ns, hold +0.079 ns, 64.7 mW | R30 |
| setup, flat across the hierarchy, slow corner | 8.333 ns (func_osc), 9.775 ns (func_nav) | +0.147 ns, +0.744 ns | R30 `make flat-timing` (sign-off parasitics) |
| hold, every mode, flat, slow and fast corners | 0 | +0.043 ns (fast, func_osc and func_nav) | R30 |
| core_clk insertion from the source pins, slow corner | 5.1 ns | 3.06 ns (func_osc), 3.37 ns (func_nav) | R30 clock table |
| core_clk skew, top and partitions | 0.7 ns | 0.27 ns slow | R30 clock table |
| tdc_clk skew at the FIFOs | 0.5 ns | 0.065 ns slow and fast | R30 clock table |
| scan_clk between a partition's two clock pins, scan_shift (plan) | 0.35 ns | at most 0.13 ns slow, 0.05 ns fast | R30 clock table |
| die area, partition / top | 1,060,000 / 5,600,000 um2 | 1,036,567 / 5,571,979 um2 | R30 |
| top outline | about 1.5 times as wide as tall | 2,879.04 x 1,935.36 um, 1.488 | R30 `make check-floorplan` |
| partition utilization | 52% | 52.5% routed | R30 `make check-utilization` |
| top channels | 25 um | 24.96 um | R30 layout |
| global Activ density (AFil.g) | at least 35% | 36.91% | R30 sign-off drc |
| static IR drop, partition / top | 1.0% / 1.5% | 0.077% / 0.073% | R30 sign-off |
| throughput, detections per 1,000 busy cycles | 1,000 | 1,000 | R23 sign-off bench (workload run) |
| cells as placed, fill and decap excluded | about 77,000 | 80,440 (4 x 14,574 + 22,144) | R30 |
| scan chains, at most 800 flops | 800 | partition 683 to 773, top 711 to 715 (21 chains) | R30 `make scan-sim` |
| shortest core_clk pulse over five switches, at the mux output | half a clk_osc period, 4.167 ns | 4.167 ns at zero delay; high 4.265 / low 4.069 ns slow, 4.210 / 4.124 ns fast with routed delays, five switches in every run | R30 `make switch-sim` |
| hand-off views read back, timing within 10 ps of the sign-off | 10 ps | every view read back, largest difference 6.2 ps | R30 `make handoff` |

R30's final DEFs and netlists are byte for byte those of the working build
on which its flow change was judged (runs/r29_signoff.rst). Setup margins
are thinner than in R28 (partition +0.625, top +0.532 ns, flat +0.512 ns,
flat hold +0.081 ns): the worst paths are now port paths, `scan_in[16]`
down the centre channel into the first top chain, the partition's
`fifo_clear_core` input, and a partition chain's end to `scan_out[2]` in
flat timing.

The slow-corner low pulse of 4.069 ns is the clk_osc path's own duty-cycle
distortion at the mux output (its rise and fall delays differ by 0.098 ns
on every cycle, switching or not); the check allows that difference and no
more. Every figure names its run; the records in `runs/` give the report
lines, and `doc/` holds the clock table and the switch simulation of R30.

## Open items

- The top's open sign-off item above (the kill-gate bound, a 'tool:' row).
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
- The block is 80,440 cells as placed (fill and decap excluded, antenna
  diodes and macros included) against about 77,000: the top is 22,144
  against a planned 13,000, its own units alone 16,434 (implementation
  plan, section Sizes). From R21 to R27 the repair behind the clock tree
  kept all of placement's setup buffers and the top stood at 25,211; since
  R28 the top's clock tree stage takes them out but for those that drive a
  partition pin, which R26 showed the antenna repair needs.
- Mutants that survive the sign-off's default draw and that no short test
  at the ports reaches: five at the top (4, 8, 94, 102, 104 by number, with
  the reason of each in runs/r25_signoff.rst) and five in the partition.
  Survivors 9 and 90 are caught by the scenario run `dump_chain`.
- Survivor 108 shows a difference between the interface specification and
  the block: a masked quadrant's words are to be streamed and cleared by a
  dump, but the block clears a quadrant's words only once it has frozen, and
  a quadrant with no tag since a TDC reset never freezes. The scenario case
  `silent_masked` (tests/cases) fails on the design with 13 mismatches, the
  search result from this difference and the DLL sums of three telemetry
  packets just after the quadrant is unmasked, whose cause is not traced.
  It is a listed miss, outside the bench's runs (row `bench:silent_masked`
  in `signoff/pending`); neither the design nor the specification has been
  changed. A core reset, which clears every
  histogram word, before such a quadrant is unmasked should avoid it; this
  is read from the specification and was not simulated.
- The router's timer reads no delay in an input port's own stage (the
  constraints' driving cell into the port's wire), where the sign-off reads
  up to 0.65 ns at the slow corner on the north ports' 1.5 mm channel
  wires. The flow puts those ports' buffers at the channel's mouth, so that
  the rest of the wire is a cell's load; the port stage itself stays unseen
  by the flow's repairs (runs/r29_signoff.rst).
- Setup and hold margins are thinner than in R28 (status above). The core
  reset reaches the partitions through a chain of slew buffers across the
  band that the repair builds, not through a balanced tree, and its slack
  moves with placement (into `u_quad0`: +0.166 ns in R29, +1.512 ns in
  R30).
- Scan capture (test_mode high, scan_en low) is not one of the three timed
  modes.
- `signoff run --release` gives SIGNOFF FAIL at the top while an item is
  pending (see the release note).
- The release note describes release 1.0 (R19). The integration notes, the
  clock table and the switch simulation in doc/ and the hand-off views'
  read-back (runs/r30_handoff_readback.txt) are those of R30.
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
nothing, illegal macros, unconnected supplies) and the Activ fill's grid
guard, the equivalence proof of that placed netlist against the RTL, the
early sign-off run at both levels and the floorplan check, and closes with
a count of passed and failed steps.

Other targets:

| target | does |
|---|---|
| `make route-quad route-top` | synthesis to routed database at both levels |
| `make gds-quad gds-top images` | GDS and pictures |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command at both levels, the pictures and the project's own checks (runs R19 to R30; `SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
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
