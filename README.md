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

The routed top (run R16), 2,727 x 2,026 um: the four partitions along the north, the
band with the top logic and its two macros along the south, the keep-out at
the south-east corner.

## Status

The design is **not signed off**. The partition gives SIGNOFF PASS (run R15).
The top gives SIGNOFF OPEN (run R16): every check passes but `constrained`,
whose one item is a fault of the sign-off command, pending with a reason
starting `tool:`. Both levels are routed to GDS from the committed files and
meet timing in every mode at the slow and fast corners, also in flat timing
across the hierarchy. What stays open is listed under "Open items" and in
`signoff/pending`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core_clk, func_osc, setup, slow corner, flat across the hierarchy | 8.333 ns | +0.469 ns | R16 |
| core_clk, func_nav, setup, slow corner, flat | 9.775 ns | +1.149 ns | R16 |
| hold, every mode, slow and fast corners, flat | 0 | +0.085 ns | R16 |
| partition sign-off (every check, three modes, slow and fast corners) | SIGNOFF PASS | SIGNOFF PASS, setup +0.683 ns, hold +0.104 ns | R15 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, `constrained` open (tool item); setup +0.558 ns, hold +0.093 ns, 64.4 mW | R16 |
| core_clk insertion from the source pins, slow corner | 5.1 ns | 2.81 ns (func_osc), 2.97 ns (func_nav) | R16 clock table |
| core_clk skew, top and partitions | 0.7 ns | 0.37 ns | R16 clock table |
| tdc_clk skew at the FIFOs | 0.5 ns | 0.05 ns | R16 clock table |
| partition utilization | 52% | 50.5% routed | R15, `make check-utilization` |
| top channels | 25 um | 24.96 um | R16 |
| static IR drop, partition / top | 1.0% / 1.5% | 0.069% / 0.080%, fed over the supply pins | R15, R16 sign-off |
| throughput, detections per 1,000 busy cycles | 1,000 | 1,000 | all three benches' workload runs |
| cells as placed, fill excluded | about 77,000 | 80,565 (4 x 14,515 + 22,505, 768 diodes included) | R16 |
| scan chains, at most 800 flops | 800 | partition 683 to 773; top 892 and 893 | R16, open |
| shortest core_clk pulse over five switches | 4.167 ns | 4.167 ns (zero delay), 4.095 ns low with typical SDF | `make switch-sim`, R12 and R15 |

Every figure names its run; the records in `runs/` give the report lines.

## Open items

- The top has 3,571 flops for four scan chains of at most 800, so its
  chains hold 893 flops. The plan gives the top four chains of the twenty
  scan ports; a fifth chain or fewer top registers is needed.
- The sign-off item `constrained` at the top cannot see the bound on the
  clk_nav kill gate's input (a data pin inside the clk_nav network), which
  the timer does time; it is pending with a reason starting `tool:`, and
  the flat timing check stands in for it.
- The top's global route ends with 1 to 3 tracks of overflow on Metal2 in
  the band's logic; detailed routing is clean (R09 to R13).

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
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command at both levels and the project's own checks (its steps were run one by one for R15 and R16, not yet as one command from a clean checkout) |
| `make flat-timing clock-table check-utilization check-floorplan` | the project's own checks of the routed levels |
| `make scan-sim xprop-sim switch-sim` | netlist simulations: scan shift, four-state reset, clock switching |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and the three modes' constraints for the chip top (written, not yet run) |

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
| doc/ | specification, plan, design review, integration notes |
| runs/ | the table of runs and their records |
| tools/ | everything specific to the synthesis tool, router, simulator and equivalence checker |
