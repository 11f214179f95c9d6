Run R38: release 1.3
====================

Release 1.3 mends the seven faults found at the ports of release 1.2 and
makes the timed clock-switch simulation judge its timing checks (design
review R32 to R39). Release 1.2 had been an ECO on the routed databases of
release 1.1; release 1.3 holds its changes in the RTL (commit c4f7b9d
applied eco/'s patches to rtl/, model/, tb/ and tests/) and builds the
block from it. The ECO's scripts stay in the tree, outside the build and CI.

Probes before the run
---------------------

Three partial sign-off runs on layouts of the mended RTL (``--only
logic,timing,layout``, cores 0 to 7, a clone of main with its own build
folder) found what the first layout needed:

=====  ========  =========================================================
probe  commit    finding
=====  ========  =========================================================
P22    462eb0c   partition: structure fails on the allowed constant
                 output stat_flags[6], which the mend drives; everything
                 else passes (setup +0.455 ns, hold +0.075 ns)
P23    b551b75   top: crossings fails, because scan chain 16's clk_nav
                 run ended on ``u_nav_por_sync``'s first stage, which then
                 fed a lockup latch; slack fails by 0.115 ns in func_osc
                 at the slow corner, on ``scan_in[16]`` to the chain's first
                 register ``u_select_sync.stage[0]`` (SCD)
P24    0fb941b   top: every judged check passes (setup +0.331 ns, hold
                 +0.109 ns); flat timing passes in every mode
=====  ========  =========================================================

The path of P23 was a crossing from core_clk, against which the functional
constraints timed every top scan input, into a clk_nav register, bounded by
one core_clk period with no capture latency. Scan shift needs hold delay on
the chain's first register: the flow's timer reads no delay in the port's
own stage (0.64 ns at the slow corner, 0.21 ns at the fast one in the
sign-off), so its hold repair put a 0.67 ns delay cell there, and the
budget of 1.22 ns for port stage, port buffer and delay was gone. Chain 16
starts on the top's clk_nav registers in every layout, so both functional
modes now time ``scan_in[16]`` against the mean clk_nav arrival with 40% of
clk_nav's period, as each test port is timed against the registers it
meets. The scan stitching keeps a synchronizer's first stage off the end
of each tree's run of flops.

The first layout of the mended RTL also showed that a CORE_RESET's HOLD
must wait for the egress FIFO (c39f26e): RESET clears it, and the control
bench's reset_reads lost answers that the core had written but the egress
side had not yet sent.

The run
-------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 THREADS=8 CPUS=0-7``
in a fresh clone of commit 7b03e30 with an empty build folder, 15:22 to
16:36 UTC (74 min). Both sign-off runs gave SIGNOFF PASS; of the own
checks, xprop-sim failed, because the four-state reset bench still took the
sequence after ``rst_n`` as 16 + 1,536 cycles::

    FAIL xprop reset sequence: pkt_in_ready rose 1603 clk_osc cycles after
    rst_n (sequence 1552, at most 8 late), 0 cycles unknown before

Commit aecc66e sets the bench to the specification's 64 + 1,536 (and the
scenario bench's minimum with it), and ``make xprop-sim`` on R38's build
then passes (``pkt_in_ready rose 1603 clk_osc cycles after rst_n (sequence
1600, at most 8 late)``). The other six own checks passed in the run. The
release bars ran afterwards on the same build at commit aecc66e (section
Release bars).

=============================  ==============  ==============  ==============  ==============
figure                         partition R37   partition R38   top R37         top R38
=============================  ==============  ==============  ==============  ==============
verdict                        PASS, 30 (ECO)  PASS, 29        PASS, 31 (ECO)  PASS, 30
cells as placed                14,791          14,644          22,307          22,286
setup slack (ns)               +0.210          +0.455          +0.230          +0.331
hold slack (ns)                +0.067          +0.075          +0.103          +0.109
power (mW)                     12.46           12.45           65.57           65.28
static IR drop, VDD            0.076%          0.114%          0.079%          0.139%
global-route overflow          0               0               0               0
mutants, all and control       86.7%, 95%      90%, 95%        93.3%, 85%      93.3%, 85%
=============================  ==============  ==============  ==============  ==============

The ECO configurations of R37 count two checks more (frozen and its goals)
and judge the ECO against release 1.1's layout; R38's configurations are
those of the block. The top's worst setup path is a scan input in func_osc
(``scan_in[17]`` to the first clk_osc register of chain 16,
``u_clkrst.u_clock_mux.pass_delay[1]``, SCD); the partition's is a
histogram macro's read data. The top's Activ density is 36.79% (AFil.g,
at least 35%).

Own checks on R38's build:

==========================  ===================================================
check                       result
==========================  ===================================================
flat timing                 setup +0.233 ns func_osc and +0.859 ns func_nav
                            (slow), hold +0.074 ns (fast), every mode passes
clock table                 core_clk insertion 3.09 ns (func_osc) and 3.17 ns
                            (func_nav), skew 0.286 ns, tdc_clk skew 0.087 ns,
                            scan_clk between a partition's pins 0.075 ns (slow)
utilization                 partition 52.6% routed, top channels 24.96 um
floorplan                   top 2,879.04 x 1,935.36 um, aspect 1.488
scan shift                  21 chains; partition 683, 776, 776, 774; top 731,
                            731, 731, 731, 729 (lockups 1, 2, 0, 0, 0)
four-state reset            passes after aecc66e (above)
clock switching             shortest core_clk pulse 4.167 ns at zero delay;
                            high 4.245 / low 4.089 ns slow, 4.201 / 4.133 ns
                            fast; timing checks judged: 548 and 34 violations
                            after reset at the slow corner, 238 and 54 at the
                            fast one, all on synchronizer first stages
==========================  ===================================================

New tests on release 1.2
------------------------

Every test added for R32 to R39 was run on the RTL of release 1.2 (commit
61da372) and fails there: runs/r38_cases_on_1_2.txt gives the first
failing line of each. On the mended RTL all of them pass, in the sign-off's
bench, gate-simulation and coverage runs of R38. The scenario cases
``thaw_lag`` and ``thaw_dark`` also fail on 1.2 with assertions off, on
their property checks (UNBINNED still rising after E2). The control-bench
runs of 1.2 fail on the reset lengths of 1.3 as well.

After the run, commit 0a8e1e0 folded the scan stitching's two end-of-run
loops into one procedure. Placement rerun with it at both levels (the
flow's content stamps then skip the later stages) gave placed DEFs and
scan chain reports byte for byte R38's, and the final DEFs stand.

Release bars
------------

The release bars of the sign-off command (``signoff run --release``) ran
on R38's build at commit aecc66e: SIGNOFF PASS for the partition (30
checks, mutants 90% and 95%) and for the top (31 checks, mutants 86.7% and
80% by the design's own bench alone, against release bars of 85% and
70%).

Mutants, read again
-------------------

The partition's draw leaves 2, 14, 31 and 92, whose reasons stand (run
records R25 and R31): 2 only adds reads of the low histogram macro whose
data no output uses, 14 needs 2^31 tags, 31 loads counters that are 0
under reset while the clock runs, and 92 needs binning off with no current
epoch, which only a core reset gives. 28 is caught in R38. The top's draw
leaves 4 and 8 (all modules) and 104, 110 and 111 (control), and sets 94
and 102 aside by the sign-off's rule. 4, 8 and 104 keep the reasons of run
record R31, and 110 that of R37. 111 is a new draw: ``request != '0``
stuck at 1 in the configuration bus's idle state makes the bus pass
through its wait and done states with no owner when nothing requests, so a
request that comes meanwhile waits up to two cycles more. No result that
the specification defines depends on that latency, so no test at the ports
can catch it, and none was added.

Weaknesses found and left
-------------------------

- The scenario cases ``thaw_lag`` and ``thaw_dark`` check properties, not
  exact values, since core timing decides which tags between E1 and E2
  are unbinned when the epochs lag the tags. Their search result and the
  lag sums before the catch-up are not checked.
- Not tested: the 4,096-cycle limit of a CORE_RESET's HOLD and the discard
  under back-pressure; a clk_nav stop during a CORE_RESET; the core reset's
  clear of a quadrant's bin-overflow record seen through SATURATED; an
  EPOCH_PERIOD write within a few hundred nanoseconds of a broadcast.
- A DUMP sent while CTRL.RUN is 0 must name an E1 later than the stopped
  run's last epoch, although the next run numbers from 0 again.
- The timed switch simulation no longer checks the scan data pins; the
  scan data paths have the sign-off's static timing of scan_shift alone.
- The flow's timer still reads no delay in an input port's own stage, so
  its hold repair can add delay on a scan chain's first register that the
  sign-off does not need (probe P23).
- The bound of 85 to 120 core cycles from the last activation to the next
  broadcast (interface specification, Delay-lock loop and NCO) rests on
  85 to 94 measured in four scenario runs and on a count of the loop's
  bus waits, not on a proof.
