Selkirk-CTR release 1.3
=======================

Release 1.3 mends seven faults that release 1.2 had at its ports and makes
the timed clock-switch simulation judge its timing checks (design review
R32 to R39). Release 1.2 was an ECO on the routed databases of release 1.1;
release 1.3 holds release 1.2's changes and the mends in the RTL and builds
the block from it. Release 1.3 is commit 151b54d, tagged ``v1.3``, a tag
that a fresh clone of main may not carry. Its layout inputs (RTL,
constraints, flow scripts and settings) are those of commit 7b03e30, from
which run R38 built and signed off the block; the commits after it change
the four-state reset bench and the scenario bench's minimum reset length
(aecc66e), comments of the model and the partition bench, documents and
records.

Changes
-------

At the ports, each change with its design review row:

- A write of EPOCH_PERIOD acts on one whole step: the period taken at an
  epoch's broadcast serves both T and phi of the next epoch (R32).
- The top broadcasts a dump's E2 only once the dump's stream has been read,
  so no quadrant thaws while the stream reads it (R33).
- A CORE_RESET's HOLD phase lasts until the commands ahead of it are
  answered and their answers have left the egress FIFO, from 64 to 4,096
  clk_osc cycles. The limit is reached only when responses are
  back-pressured (R34).
- DUMP, FOLD and SUM are taken again once a dump's search has ended, and
  STATUS bit 4 clears when the stream has been read. E2's THAW still goes
  out on its epoch. A DUMP whose E1 is not later than an armed, unbroadcast
  E2 is refused (R35).
- The RESET phase of every reset sequence lasts 64 clk_osc cycles, so a
  clk_nav fallback during it no longer leaves phantom tags (R36). The
  reset lengths change with it (interface specification, section Resets).
- SATURATED takes each quadrant's bin overflows since its last stream,
  not the host's HIST_OVERFLOW flag (R37).
- ``frozen`` after a stream's hold reports the FREEZE and THAW state and
  the idle FIFO alone (R38).

At the partition interface, ``stat_flags[6]`` carries the bin overflow
since the last stream, and the top changes ``epoch_toggle`` for an epoch
with THAW only when no stream reads. The partition's pins, pin order and
outline are unchanged.

The timed clock-switch simulation judges its timing checks (R39).

The interface specification now states the design once, without the
outcomes of earlier releases, and closes sixteen points that a reader had
to guess (tags lost as ``rst_n`` ends, the time from the last activation
to the next broadcast, reset values and others).

For the chip top, the partitions' pins, pin order and outline, the top's
pins, outline and keep-out, and the supply pins are those of release 1.2.
The constraints change only in the functional modes' budget of
``scan_in[16]``, now against the mean clk_nav arrival. The reset sequences
are longer (interface specification, section Resets), and a controller
that waits for ``pkt_in_ready`` after a reset needs no change. The block's
GDS, netlists, SPEF, SDF and timing views are new.

Sign-off
--------

One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
7b03e30 (run R38, 74 min):

=========  =================================================================
level      verdict
=========  =================================================================
ctr_quad   SIGNOFF PASS, 29 checks (setup +0.455 ns, hold +0.075 ns,
           12.45 mW)
ctr_top    SIGNOFF PASS, 30 checks (setup +0.331 ns, hold +0.109 ns,
           65.28 mW)
=========  =================================================================

Six of the project's seven own checks passed in the run. The four-state
reset simulation failed on its bench's reset length of 16 + 1,536 cycles;
with the specification's 64 + 1,536 (commit aecc66e) it passes on R38's
build. Flat timing across the hierarchy reads setup +0.233 ns in func_osc
and +0.859 ns in func_nav at the slow corner, and hold +0.074 ns at the
fast corner. The clock table reads a core_clk insertion of 3.09 ns and a
skew of 0.29 ns at the slow corner. The five-switch simulation's shortest
pulses are 4.245 / 4.089 ns (slow) and 4.201 / 4.133 ns (fast), and every
timing-check violation after reset falls on a synchronizer's first stage.

The release bars of the sign-off command (``signoff run --release``) ran
on R38's build at commit aecc66e: SIGNOFF PASS for the partition (30
checks, mutants 90% and 95%) and for the top (31 checks, mutants 86.7% and
80% by the design's own bench alone, against release bars of 85% and
70%).

Views
-----

``make handoff`` builds the hand-off views from R38's databases into
``build/handoff/`` and reads each back: every view read back, the largest
timing difference 5.8 ps against the sign-off (limit 10 ps,
runs/r38_handoff_readback.txt).

Known limitations
-----------------

The README's open items list them: the event-simulation run of design
review R26, the partition's density rules left to the top, the top's DRC
without the kit's extra rules, the Liberty revisions of flow and sign-off,
the placed-cell count, the surviving mutants, the flow's unseen port stage,
the core reset's buffer chain, the untimed scan capture, the scenario
bench's property checks where core timing decides, and the cases that no
test reaches.
