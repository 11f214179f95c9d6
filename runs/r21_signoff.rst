R20 and R21 clean make signoff runs, decap cells and Activ fill
=============================================================

R20: the R19 inputs on a new machine
------------------------------------

The build machine was replaced, so every result was rebuilt from the
committed files. R20 is one ``make signoff SIGNOFF_ARGS=--record THREADS=8
CPUS=0-7`` in a fresh clone of commit f63c82b (the R19 layout inputs, the
scenario bench's new CONTROL read-back and the clock table's stronger bad
case). It ended after 95 min 42 s of wall time, longer than R19's 43 min
because experiment runs shared the machine; the verdicts and figures are
those of R19:

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 29 passed``: setup +0.699 ns, hold
           +0.099 ns, 12.28 mW
ctr_top    ``SIGNOFF OPEN ctr_top (not signed off): 28 passed; open: drc,
           constrained``: setup +0.178 ns, hold +0.094 ns, 64.81 mW
=========  ==================================================================

All seven own checks passed. The top's drc item was rule AFil.g again
(global Activ density 33.01%), and its constrained item the kill-gate bound.

Release bar on mutants. R19's release run of the top failed the control
mutants (65%, 13 of 20), because a release counts the design's own bench
alone and not the control bench. Survivor 96 wrote CONTROL at any register
offset; the scenario bench's hits case now writes another top register
after CONTROL and reads CONTROL back (commit f63c82b). A diagnostic run of
the mutants check with the control bench left out of a copy of the
configuration (``--only mutants``, the same draw) caught it: 14 of 20
control mutants (70.0%) and 26 of 30 over all modules. R20's own mutants
item says the same: "control: 70.0% by the design's own bench alone, which
is what binds at a release". The six control survivors left (90, 94, 97,
102, 104, 108) and the four over all modules (4, 8, 9, 14) stand in the
sign-off's mutants list; they are within the bars, and no test was added
for them.

The kill-gate row, tried again
------------------------------

On R20 the constrained item is unchanged (sign-off command 1.6d). One more
form was tried with ``signoff run --only constrained`` on the R20 top:
``set_disable_clock_gating_check`` on the kill gate's input, so that the
pin would be a plain path endpoint of the bound. The timer of the sign-off
has no such command (the run stopped with ``invalid command name
"set_disable_clock_gating_check"``), so the form is not available, and the
constraints stay as in R19. The row stays pending with its 'tool:' reason.

The cause of AFil.g and its fix
-------------------------------

R20's GDS, read with KLayout: the top's area outside every placed instance
(cells, macros, partitions) and the keep-out is 71,000 um2 of thin strips
(channels, the gaps to the band, the core margin), which Activ fill squares
can cover by about half, some 35,000 um2. The density rule needs 111,000 um2
more Activ (35% of 5,571,979 um2 less the 33.01% drawn). The rest is in the
rows: the fill cells of both levels carry less Activ per um of row than the
kit's decap cells:

===============  ======  ==========  =============
cell             sites   Activ um2   um2 per um
===============  ======  ==========  =============
sg13g2_fill_8    8       5.33        1.39
sg13g2_fill_4    4       2.49        1.30
sg13g2_decap_8   7       6.36        1.89
sg13g2_decap_4   4       3.54        1.84
===============  ======  ==========  =============

R20's partition holds 14,673 fill_8 and 2,735 fill_4 cells and the top
24,867 and 6,306: decap cells in their place add about 31,000 um2 to each
partition and 54,000 um2 to the top, some 178,000 um2 in all.

Two changes were made (commit e12f0a5), run in R21 and then reverted:

- Filler: the final stage places ``sg13g2_decap_8``, ``sg13g2_decap_4``,
  ``sg13g2_fill_2`` and ``sg13g2_fill_1`` in that order, so that every gap
  of four sites or more takes decap cells and the plain fill cells close
  the gaps of one to three sites. The design's notes had held that the
  kit's decap cells break rule M1.b; the signal routing is on Metal2 to
  Metal5, and on the partition with decap cells drc (main and extra rules),
  routing and lvs passed (``signoff run --only drc,routing,lvs``, 1,171 s)
  before the clean run.
- Activ fill: the top's GDS gets Activ filler squares (layer Activ,
  datatype filler) of 4.0, 2.0 and 1.2 um outside every placed instance and
  the keep-out, drawn by flow/activ_fill.py after the merge, as plain shapes
  in the top cell.

R21: one clean make signoff with both
-------------------------------------

R21 is one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 THREADS=8
CPUS=0-7`` in a fresh clone of commit e12f0a5, with an empty build folder.
It ended after 104 min 10 s (exit 1). Excerpts: r21_signoff_ctr_top.txt
(the top's items and the own checks) and, for R20, r20_signoff_excerpt.txt.

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 29 passed``: setup +0.699 ns, hold
           +0.099 ns, 12.30 mW
ctr_top    ``SIGNOFF FAIL ctr_top (not signed off): 28 passed; failed: drc;
           open: constrained``: setup +0.461 ns, hold +0.096 ns, 65.13 mW
=========  ==================================================================

What it showed:

- Rule AFil.g is met: the kit's density deck read the top's Activ at
  2,057,897 um2, 36.93% against at least 35% (33.01% in R20). The
  pending row therefore failed as stale ("nothing fails under the pending
  row ... remove the row").
- A new drc fault: ``activ_filler_Offgrid``, 21,880 markers. The Activ fill
  arrays were centred in each free strip at 1 nm steps, off the kit's 5 nm
  drawing grid. The array origin must be snapped to 5 nm.
- The partition's decap cells changed its extracted views slightly (the
  Liberty tables in their last digit, the LEF's Metal1 obstructions), so
  the top was placed and routed anew. The new top met the sign-off's
  timing (+0.461 ns setup, against R20's +0.178 ns), but two of the
  project's own checks failed on it:

  - flat-timing: func_osc at the slow corner, -0.002 ns from scan_in[0]
    to u_quad0/u_tag_fifo.marker_base[28] (SCD), the same static test input
    path that binds in R19 and R20 (+0.131 ns there);
  - clock-table: in scan_shift at the slow corner scan_clk reaches each
    partition's tdc_clk pin 0.466 to 0.497 ns after its core_clk pin,
    over the limit of 0.35 ns (0.340 ns in R19 and R20).

  check-utilization, check-floorplan, scan-sim, xprop-sim and switch-sim
  passed.

The flow change was reverted (commit 232cf0e), since a new top closure and
a further clean run did not fit the time left before the release. The
release stands on R20's layout, with AFil.g pending. The next run takes
the decap filler and the Activ fill again, with the fill arrays snapped to
the 5 nm grid, and closes the top's scan_in budget and the scan_clk pin
spread on the layout it gives.
