Selkirk-CTR release 1.0
=======================

Release 1.0 hands ``ctr_top`` to chip integration: the photon-counting
code-tracking receiver on IHP SG13G2 at 120 MHz, four hardened ``ctr_quad``
partitions and a top on one layout in three modes (func_osc, func_nav,
scan_shift). Release 1.0 is commit 594bc3c, tagged ``v1.0``, a tag that a
fresh clone of main may not carry. Its layout inputs (RTL, constraints, flow scripts and settings) are those of commit
56b7a2d, from which run R19 built and signed off the block; the commits
between them change documents, records, the hand-off checks, the top's
equivalence target, a bad case of the clock-table check and one scenario
bench case. A flow change tried in run R21 was reverted, so the layout
inputs of the tagged commit are byte for byte those of 56b7a2d.

Sign-off
--------

One ``make signoff`` from a clean checkout of 56b7a2d (run R19, 43 min):

=========  =================================================================
level      verdict
=========  =================================================================
ctr_quad   SIGNOFF PASS, 29 checks
ctr_top    SIGNOFF OPEN, 28 checks passed, constrained and drc open
=========  =================================================================

Run R20 rebuilt the same layout inputs (commit f63c82b) from a clean
checkout on a new machine and gave the same two verdicts and the same
sign-off figures (setup +0.699 / +0.178 ns, hold +0.099 / +0.094 ns).

The top's two open items are on the pending list: the kill-gate bound that
the constrained check does not count (a fault of the check, flat timing
stands in) and rule AFil.g, the top's global Activ density of 33.01%
against 35%. The project's own checks (flat timing, clock table,
utilization, floorplan, scan shift, four-state reset and clock-switch
simulations) all pass in the same run.

The release bars of the sign-off command (``signoff run --release``, which
allows no open item) were run on the same build:

=========  =================================================================
level      verdict
=========  =================================================================
ctr_quad   SIGNOFF PASS, 30 checks (332 s)
ctr_top    SIGNOFF FAIL (1,510 s): constrained and drc, whose pending items
           a release does not allow, and mutants: 13 of 20 control mutants
           caught (65%, bar 70%), since a release counts the design's own
           bench alone
=========  =================================================================

The scenario bench was then given a test for one of the control survivors
(a write to another register must leave CONTROL unchanged, commit
f63c82b). A run of the mutants check without the control bench, and the
mutants item of run R20, give 14 of 20 control mutants (70.0%) and 26 of 30
over all modules by the design's own bench. The top's release run was not
repeated after that change; with its two pending items it would still end
in SIGNOFF FAIL.

Views
-----

``make handoff`` builds the views from the R19 database into
``build/handoff/`` and reads each back. All steps passed in 58 s, and the
read-back's output is kept with the run records of R19.

========================================  ===============================================
view                                      read-back
========================================  ===============================================
ctr_top.gds, ctr_top.lef                  outline 2,879.04 x 1,935.36 um and every pin of
                                          the routed DEF, on its layer and edge, in
                                          KLayout; keep-out open on Metal1 to Metal5
ctr_top.v, ctr_quad.v and ``*_fill.v``    both levels link, with and without fill
ctr_top.spef, ctr_quad.spef, the three    worst setup and hold of each mode at the slow
standalone SDCs                           and fast corners within 1.0 ps of the
                                          sign-off's (limit 10 ps)
ctr_top_slow/typ/fast.lib                 timed in a wrapper against the standalone SDCs
                                          at each corner
ctr_top_slow/typ/fast.sdf                 read back onto the netlists at three corners
ctr_top_clocks.csv, ctr_top_ports.csv     27 clock rows and 99 port rows
========================================  ===============================================

The two required results of the final layout are in this folder: the clock
table by mode and corner, and the clock-switch simulation at the slow and
fast corners, both from R19.

Known limitations
-----------------

- The top is not signed off while its two pending items stand.
- The partition is signed off without the density rules, since its
  TopMetal2 belongs to the top. The density rules run at the top.
- The top's DRC runs the kit's main rules only, as the sign-off command
  allows over 10,000 cells. The chip must run the extra rules and the
  density rules over the whole chip.
- The extraction rules hold one process corner, so one SPEF serves every
  corner; the sign-off scales the wire capacitance by 1.12 at the slow and
  0.88 at the fast corner.
- The flow times with the kit's standard-cell Liberty (revision 0.1.4), the
  sign-off with the flow platform's copy (revision 0.1.3).
- Scan capture is not a timed mode. The timing views hold no scan_shift
  arcs.
- The block is 79,815 cells as placed against about 77,000.
- Decap cells in the rows and Activ fill outside the instances met AFil.g
  in run R21 (36.93%), but are not in this release: that run's fill lay off
  the 5 nm grid and its rebuilt top failed two of the project's checks
  (runs, record of R21).
