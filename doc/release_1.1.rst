Selkirk-CTR release 1.1
=======================

Release 1.1 hands ``ctr_top`` to chip integration with the top signed off.
The block is the photon-counting code-tracking receiver on IHP SG13G2 at
120 MHz, four hardened ``ctr_quad`` partitions and a top on one layout in
three modes (func_osc, func_nav, scan_shift). Release 1.1 is commit
25ffd99, tagged ``v1.1``, a tag that a fresh clone of main may not carry.
Its layout inputs and benches are those of commit d0af495, from which run
R36 built and signed off the block. The commits between them add documents,
records, the sign-off excerpts and the hand-off read-back of R36, and
nothing that the layout or the sign-off's function checks read.

Sign-off
--------

One ``make signoff`` from a clean checkout of d0af495 (run R36, 104 min),
with ``SIGNOFF_ARGS=--record``:

=========  =================================================================
level      verdict
=========  =================================================================
ctr_quad   SIGNOFF PASS, 29 checks (setup +0.419 ns, hold +0.067 ns)
ctr_top    SIGNOFF PASS, 30 checks (setup +0.400 ns, hold +0.109 ns)
=========  =================================================================

No sign-off item is on the pending list, which lists two misses of the
project's own (the control bench's ``nav_loss`` run in the event
simulation, and the placed-cell count; see Known limitations). The
project's own checks (flat timing,
clock table, utilization, floorplan, scan shift, four-state reset and
clock-switch simulations) all pass in the same run. Flat timing across the
hierarchy reads setup +0.362 ns (func_osc) and +0.940 ns (func_nav) at the
slow corner, and hold +0.076 ns at the fast corner. Global routing ends
with no overflow at both levels, in the first route and after every
repair.

R36 repeats the layout of run R34 (commit 74807e4, the same layout inputs):
runs/signoff.csv, both pictures, the sign-off's item counts and every
figure of the own checks are the same. Commit d0af495 adds the scenario
case ``masked_dumps_nav``, the func_nav run of ``masked_dumps``.

The release bars of the sign-off command (``signoff run --release``) were
run on R36's build, each level with its own output folder:

=========  =================================================================
level      verdict
=========  =================================================================
ctr_quad   SIGNOFF PASS, 30 checks (673 s); mutants 27 of 30 caught (90%),
           control mutants 19 of 20 (95%)
ctr_top    SIGNOFF PASS, 31 checks (62 min); mutants 26 of 30 caught
           (87%), control mutants 15 of 20 (75%)
=========  =================================================================

Views
-----

``make handoff`` builds the views from the R36 database into
``build/handoff/`` and reads each back. All steps passed in 98 s, and the
read-back's output is kept with the run records of R36. It is the same as
R34's, line for line, but for the time taken.

========================================  ===============================================
view                                      read-back
========================================  ===============================================
ctr_top.gds, ctr_top.lef                  outline 2,879.04 x 1,935.36 um and every pin of
                                          the routed DEF, on its layer and edge; keep-out
                                          open on Metal1 to Metal5
ctr_top.v, ctr_quad.v and ``*_fill.v``    both levels link, with and without fill
ctr_top.spef, ctr_quad.spef, the three    worst setup and hold of each mode at the slow
standalone SDCs                           and fast corners within 3.7 ps of the
                                          sign-off's (limit 10 ps)
ctr_top_slow/typ/fast.lib                 timed in a wrapper at each corner
ctr_top_slow/typ/fast.sdf                 read back onto the netlists at three corners,
                                          every arc and check annotated
ctr_top_clocks.csv, ctr_top_ports.csv     27 clock rows and 177 port rows
========================================  ===============================================

The clock table and the clock-switch simulation in this folder are those
of R36.

Changes since 1.0
-----------------

- The nav leg of the core clock mux is an enable latch, transparent while
  clk_nav is low (sg13g2_dllrq_1), and an AND with clk_nav. A reset
  synchronizer on clk_nav clears the latch two clk_osc cycles after the
  handshake reset, held off in scan_shift. The clk_osc to clk_nav crossing
  now ends on register pins, so the kill gate, its bound and its pending
  row are gone.
- A mask write acts from the next epoch broadcast. A dump takes the mask of
  its freeze epoch, the loop the mask of each snapshot's epoch. Every
  quadrant is frozen before the stream reads it, and a quadrant that has
  popped no tag since its FIFO was cleared, with its FIFO empty, counts as
  frozen. QSTATUS bit 3 reads 1 for such a quadrant.
- The scenario case ``silent_masked`` and four new cases pass in the
  bench (``masked_dumps`` and an unmask during a stream, each in func_osc
  and in func_nav); the control bench covers a clk_nav stop with restarts swept around
  the fallback and the test-mode clocking.
- The partition is placed at a density of 0.56 (from 0.62). Run R32,
  the first clean run of the changes above (commit e2c1eed), signed off at
  both levels and passed the release bars, but its incremental global
  routes after the repairs ended 2 tracks (partition) and 1 track (top)
  over the adjusted capacity; R34 and R36 end with none.
- Layout work since 1.0: decap filler and Activ fill for the global Activ
  density, test-port budgets, the partitions' scan clock pins brought
  together, an antenna repair at macro pins, a top floorplan and placement
  whose first global route ends with no overflow, scan chains that end on
  registers known after reset, and a hold uncertainty behind the scan
  inputs for flat timing.

Known limitations
-----------------

- A clk_nav restart inside the enable latch's setup and hold window around
  the handshake reset can leave a runt pulse on core_clk (interface
  specification, section Clocks and clock switching).
- A quadrant whose first tag after a FIFO clear arrives during a dump's
  stream is not supported (interface specification, section Requests that
  meet).
- The end of a dump's stream clears HIST_OVERFLOW in every quadrant, also
  in one masked at the dump's E1, where the specification keeps it. This
  fault of release 1.1 as released was found while release 1.2 was
  planned (design review R30) and is corrected there; the scenario pair
  ``masked_overflow`` of release 1.2 fails on release 1.1 (QSTATUS bit 0
  reads 0 where the model gives 1).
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
- The block is 81,301 cells as placed against about 77,000.
