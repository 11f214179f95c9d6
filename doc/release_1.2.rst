Selkirk-CTR release 1.2
=======================

Release 1.2 supports the one case of the dump that release 1.1 leaves
out: a quadrant's first tag after a FIFO clear reaching it while the stream
reads it. It also corrects three faults found with it (design review R27
to R31). The change is an ECO on the routed databases of release 1.1
(commit 25ffd99, tag ``v1.1``): the project's RTL and layout scripts stay
those of 1.1, so ``make`` still rebuilds its databases, and the patches in
eco/ change a copy of the RTL, the model and the tests, which the ECO
stages patch into the routed partition and top (implementation plan,
section Release 1.2 ECO). Release 1.2 is commit fe4fa41, tagged ``v1.2``,
a tag that a fresh clone of main may not carry. Run R37 built the
ECO and signed it off: the partition at commit 4cbe5fe and the top at
commit 0085908, after a fix of the top's new register names. The
partition's layout, RTL copy and bench inputs are the same at both commits
(its final DEF and GDS byte for byte). The commits after 0085908 add the
partition bench's check that frozen falls once the hold ends (92ad9e1,
passing in the event simulator and in CI's bench check of
``ctr_quad_eco``), documents and records.

Changes
-------

Behind the partition's ports, which are unchanged:

- A quadrant that reports ``frozen`` when the top decides to start the
  stream keeps reporting it, and answers every read, while the reads follow
  each other, even if its first tag arrives meanwhile. It bins nothing from
  the decision until its next THAW activation.
- A broadcast that replaces a pending epoch never activated passes that
  epoch's FREEZE and THAW to the new one when the new one has no flags of
  its own. A new epoch with flags keeps them.
- The end of the stream no longer clears HIST_OVERFLOW. A quadrant masked
  at E1 keeps it, as the specification always said; release 1.1 as built
  clears it (design review R30).

At the top:

- The stream starts once every quadrant is frozen and at least one has
  activated E1 since its broadcast. With every quadrant dark the dump waits,
  with STATUS bit 4 set.
- The read of word 0 comes in the cycle right after the decision, one cycle
  earlier than in release 1.1 (interface specification, section Partition
  interface).

The interface specification states the outcome of each release where they
differ (section Requests that meet).

Sign-off
--------

Run R37, on R36's databases of release 1.1 rebuilt from the committed
scripts (both final DEFs equal R36's), ``make eco-signoff-quad`` and
``make eco-signoff-top`` with ``SIGNOFF_ARGS=--record``:

=============  =================================================================
configuration  verdict
=============  =================================================================
ctr_quad_eco   SIGNOFF PASS, 30 checks (setup +0.210 ns, hold +0.067 ns,
               12.46 mW); frozen 7 of 7, goals 4 of 4
ctr_top_eco    SIGNOFF PASS, 31 checks (setup +0.230 ns, hold +0.103 ns,
               65.57 mW); frozen 7 of 7, goals 4 of 4
=============  =================================================================

The project's own checks all pass on the ECO layout (flat timing, clock
table, utilization, floorplan, scan shift, four-state reset and
clock-switch simulations, run with the ECO's levels as ``make
eco-own-checks`` sets them). Flat timing across the hierarchy reads setup
+0.154 ns in func_osc (``u_search.dump_read`` through the partitions'
``dump_read`` to ``stat_flags[1]`` logic into the stream's state) and
+0.940 ns in func_nav (``pkt_in_valid``) at the slow corner, and hold
+0.076 ns at the fast corner (``pkt_in_data[25]``). The clock table reads a
core_clk insertion of 3.16 ns and a skew of 0.34 ns at the slow corner, and
the five-switch simulation's shortest pulses are those of release 1.1.
The scan chains run through the new registers (partition chain 1 of 775
flops, top chain 20 of 723).

The ECO adds 52 cells to each partition and 109 to the top, removes
21 and 64 that the patch left without loads, and moves no cell of
release 1.1. Global routing ends with no overflow, and the router finds no
DRC or antenna fault, at both levels.

The release bars of the sign-off command (``signoff run --release``) were
run on R37's build for the partition only: SIGNOFF PASS, 31 checks, mutants 26 of 30 and control mutants 19 of 20, survivors 2, 14, 28, 31 and 92. They were not
run for the top in the session's time; the top's recorded run counted its
mutants, 93.3% of all and 85% of the control draw (86.7% and 80.0% by the
design's own bench alone, against release bars of 85% and 70%).

Views
-----

``make eco-handoff`` builds the views of release 1.2 from R37's ECO
databases into ``build/eco/handoff/`` and reads each back: every view read back, the largest timing difference 2.5 ps (limit 10 ps), after a fix of the read-back, which had found two sign-off inputs ending in ctr_top/final.def, the ECO's layout and its start (runs/r37_handoff_readback.txt).

For the chip top, release 1.2 changes the partition's GDS and the timing
views of the top and the partition. Pins, pin order, outline, the LEF's
pin shapes and the constraints are those of release 1.1.

Known limitations
-----------------

Those of release 1.1 stand (release note of 1.1, section Known
limitations), except the unsupported first tag during a stream. In
addition:

- ``frozen`` reaches ``stat_flags[1]`` from ``dump_read`` through logic,
  with no register between the pins, so the partition's port-to-port path
  from ``fifo_clear_core`` to ``stat_flags[1]`` is its tightest after the
  ECO.
- Tags from before E1 that a quadrant held for a stream pops late are not
  binned. Their count depends on core time, so the model leaves them out of
  its cases (interface specification, introduction).
- Release 1.2 was signed off by run R37 on a build that began from the
  databases of release 1.1 (R36), with the two ECO configurations run one
  after the other, and not by one ``make signoff`` from a clean checkout
  of its commit. ``signoff run --release`` did not run on ``ctr_top_eco``.
  Both stand on the pending list (rows of the project's own).
- The weaknesses that R37's record lists, and the mutants that survive
  with their reasons.
