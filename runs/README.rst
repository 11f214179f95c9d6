Runs
====

One row for each run that decided something, failed ones included. Timing is
func_osc at the slow corner (setup) and the fast corner (hold), with 5%
derates and the specification's uncertainties, as the flow's own reports
give it unless the row names a sign-off run. Cells are standard cells
without fill. The records below the table give the cause and the fix.
Probes, runs of one level on a scratch build that found what the next
layout needed, failed ones included, have no rows here: each is tabled
with its commit and finding in the record of the run that it led to (R22,
R25, R29, R31, R38). Their P numbers are not unique across records (R31
and R38 both have a P22 to P24).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - GR overflow
     - DRC
     - cells
     - record
   * - R01
     - 0a0589b
     - quad, top
     - synthesis, LAG_COUNT 24
     - --
     - --
     - --
     - --
     - --
     - 10,698 / 16,101
     - `R01 <r01_first_synthesis.rst>`_
   * - R02
     - 901ae4e
     - quad
     - placement
     - +0.538
     - 0
     - -0.323 (before tree)
     - --
     - --
     - 13,153
     - `R02 <r02_first_placement.rst>`_
   * - R02
     - 901ae4e
     - top
     - placement
     - -0.372
     - -0.71
     - -0.683 (before tree)
     - --
     - --
     - 21,184
     - `R02 <r02_first_placement.rst>`_
   * - R03
     - ec3ac0c
     - quad
     - placement, LAG_COUNT 32
     - +0.495
     - 0
     - -0.334 (before tree)
     - --
     - --
     - 11,679 synthesized
     - `R03 <r03_lag_count.rst>`_
   * - R04
     - 712e863
     - quad
     - routed, GDS
     - +0.777
     - 0
     - +0.099
     - 0
     - 0
     - 14,365
     - `R04 <r04_first_routing.rst>`_
   * - R04
     - 712e863
     - top
     - routed, GDS
     - +0.365
     - 0
     - +0.099
     - 2 tracks
     - 0
     - 21,950
     - `R04 <r04_first_routing.rst>`_
   * - R05
     - 2efe98a
     - both
     - routed, flat timing
     - +0.222 (flat)
     - 0
     - -0.070 (flat, scan_shift fast)
     - --
     - 0
     - 14,365 / 21,950
     - `R05 <r05_shift_skew.rst>`_
   * - R06
     - a88e733
     - both
     - routed, flat timing
     - +0.480 top
     - 0
     - +0.088 (flat)
     - 2 tracks
     - 0
     - --
     - `R06 <r05_shift_skew.rst>`_
   * - R07
     - 003ef6b
     - top
     - routed
     - +0.642
     - 0
     - +0.098
     - 492 tracks
     - 0
     - --
     - `R07 <r07_top_congestion.rst>`_
   * - R08
     - uncommitted
     - top
     - routed, band 118 rows
     - --
     - --
     - --
     - 497 tracks
     - 0
     - --
     - `R08 <r07_top_congestion.rst>`_
   * - R09
     - uncommitted
     - top
     - routed, Metal2 0.35
     - +0.683
     - 0
     - +0.079
     - 1 track
     - 0
     - --
     - `R09 <r07_top_congestion.rst>`_
   * - R10
     - 7249c40
     - both
     - routed, scan shift sim
     - +0.364 top
     - 0
     - +0.101
     - 2 tracks
     - 0
     - --
     - `R10 <r10_test_mode_resets.rst>`_
   * - R11
     - uncommitted
     - top
     - routed, four-state reset sim failed
     - --
     - --
     - --
     - 2 tracks
     - 0
     - --
     - `R11 <r10_test_mode_resets.rst>`_
   * - R12
     - 8e79137
     - both
     - routed, own checks pass
     - +0.023 (flat)
     - 0
     - +0.054 (flat)
     - 1 track
     - 0
     - 14,632 / 22,105
     - `R12 <r10_test_mode_resets.rst>`_
   * - R13
     - 8353dc0
     - both
     - routed, own checks pass
     - +0.492 (flat)
     - 0
     - +0.053 (flat)
     - 3 tracks
     - 0
     - 14,540 / 21,707
     - `R13 <r05_shift_skew.rst>`_
   * - R15
     - 54dddbf
     - both
     - routed, signed off (partition)
     - +0.383 (flat)
     - 0
     - +0.085 (flat)
     - 1 track
     - 0
     - 14,515 / 21,933
     - `R15 <r15_signoff.rst>`_
   * - R16
     - ff858fe
     - top
     - routed, SIGNOFF OPEN
     - +0.558 (sign-off)
     - 0
     - +0.093 (sign-off)
     - 1 track
     - 0
     - 22,505
     - `R16 <r15_signoff.rst>`_
   * - R17
     - uncommitted on 18f00f1
     - both
     - routed, reshaped partition, five top chains
     - +0.271
     - 0
     - +0.099
     - 1 / 6 tracks
     - 0
     - --
     - `R17 <r17_outline_congestion.rst>`_
   * - R18
     - 81b0159
     - both
     - routed, sign-off FAIL (partition fill width, record; top crossing,
       drc, lvs, levels)
     - +0.178 (sign-off)
     - 0
     - +0.094 (sign-off)
     - 0
     - 0
     - 14,343 / 22,443
     - `R18 <r17_outline_congestion.rst>`_
   * - R19
     - 56b7a2d
     - both
     - one clean ``make signoff``: SIGNOFF PASS (partition), SIGNOFF OPEN
       (top)
     - +0.178 (sign-off), +0.131 (flat)
     - 0
     - +0.094 (sign-off), +0.042 (flat)
     - 0
     - 0
     - 14,343 / 22,443
     - `R19 <r19_signoff.rst>`_
   * - R20
     - f63c82b
     - both
     - one clean ``make signoff`` on a new machine: SIGNOFF PASS
       (partition), SIGNOFF OPEN (top); the R19 figures again
     - +0.178 (sign-off), +0.131 (flat)
     - 0
     - +0.094 (sign-off), +0.042 (flat)
     - 0
     - 0
     - 14,343 / 22,443
     - `R20 <r21_signoff.rst>`_
   * - R21
     - e12f0a5
     - both
     - decap filler and Activ fill: AFil.g met (36.93%); top SIGNOFF FAIL
       (Activ fill off the 5 nm grid, stale pending row), flat timing and
       clock table failed on the rebuilt top; reverted
     - +0.461 (sign-off), -0.002 (flat)
     - 0
     - +0.096 (sign-off)
     - 0
     - 0
     - 14,343 / --
     - `R21 <r21_signoff.rst>`_
   * - R22
     - c02e46d
     - both
     - clean ``make signoff``, stopped after the partition's antenna item
       failed (one Metal2 run into an SRAM pin, ratio 218 against 200)
     - +0.625 (partition sign-off)
     - 0
     - +0.102 (partition sign-off)
     - 0
     - --
     - --
     - `R22 <r22_signoff.rst>`_
   * - R23
     - e25bd91
     - both
     - clean ``make signoff``: SIGNOFF PASS (partition), SIGNOFF FAIL (top:
       crossings on scan_out[16]); AFil.g met (Activ 36.79%); switch-sim
       failed at the slow corner
     - +0.235 (top sign-off)
     - 0
     - +0.097 (top sign-off)
     - 0
     - 0
     - 14,576 / 25,213
     - `R23 <r22_signoff.rst>`_
   * - R24
     - 30e4401
     - both
     - clean ``make signoff``: SIGNOFF PASS (partition), SIGNOFF OPEN (top,
       kill-gate 'tool:' row alone); Activ 36.86%; switch-sim failed at slow
     - +0.229 (sign-off), +0.206 (flat)
     - 0
     - +0.098 (sign-off), +0.083 (flat)
     - 0
     - 0
     - 14,576 / 25,211
     - `R24 <r22_signoff.rst>`_
   * - R25
     - 7b72585
     - both
     - clean ``make signoff`` with the benches' new sampling: SIGNOFF PASS
       (partition); top items passed but the kill-gate row; stopped during
       the top's drc after the bench changed
     - +0.625 (partition sign-off)
     - 0
     - +0.102 (partition sign-off)
     - 3 tracks over the adjusted capacity, none short
     - --
     - 14,576 / 25,211
     - `R25 <r25_signoff.rst>`_
   * - R26
     - 73028dd
     - both
     - clean ``make signoff`` with placement's setup buffers taken out at the
       top's clock tree stage: SIGNOFF PASS (partition); top antenna item
       failed (u_quad0/cfg_wdata[20], 502.51 against 200); stopped, change
       reverted
     - +0.625 (partition sign-off)
     - 0
     - +0.102 (partition sign-off)
     - 2 tracks over the adjusted capacity, none short
     - --
     - 14,576 / 22,328
     - `R26 <r25_signoff.rst>`_
   * - R27
     - 4b96ad2
     - both
     - clean ``make signoff``: SIGNOFF PASS (partition), SIGNOFF OPEN (top,
       kill-gate 'tool:' row alone); all seven own checks pass
     - +0.229 (sign-off), +0.206 (flat)
     - 0
     - +0.098 (sign-off), +0.083 (flat)
     - 3 tracks over the adjusted capacity, none short
     - 0
     - 14,576 / 25,211
     - `R27 <r25_signoff.rst>`_
   * - R28
     - 1f8d2cd
     - both
     - clean ``make signoff`` with placement's setup buffers taken out at the
       top's clock tree stage but for those into a partition: SIGNOFF PASS
       (partition), SIGNOFF OPEN (top, kill-gate 'tool:' row alone); all
       seven own checks pass
     - +0.532 (sign-off), +0.512 (flat)
     - 0
     - +0.097 (sign-off), +0.081 (flat)
     - 1 track over the adjusted capacity, none short
     - 0
     - 14,576 / 22,124
     - `R28 <r25_signoff.rst>`_
   * - R29
     - 2dce319
     - both
     - clean ``make signoff`` with the top's keep-out blockages on the global
       router's bin lines, a soft blockage under the partitions' pin edge,
       placement routability with the layer adjustments and the north
       inputs' buffers at the channel's mouth: SIGNOFF PASS (partition),
       SIGNOFF OPEN (top, kill-gate 'tool:' row alone); xprop-sim fails
       (scan_out[18] unknown), the other six own checks pass
     - +0.166 (sign-off), +0.116 (flat)
     - 0
     - +0.111 (sign-off), +0.071 (flat)
     - 0
     - 0
     - 14,576 / 21,974
     - `R29 <r29_signoff.rst>`_
   * - R30
     - e19859b
     - both
     - clean ``make signoff`` with scan chains ending on registers known
       after reset: SIGNOFF PASS (partition), SIGNOFF OPEN (top, kill-gate
       'tool:' row alone); all seven own checks pass
     - +0.260 (sign-off), +0.147 (flat)
     - 0
     - +0.079 (sign-off), +0.043 (flat)
     - 0
     - 0
     - 14,574 / 22,144
     - `R30 <r29_signoff.rst>`_
   * - R31
     - 6864ed1
     - both
     - rehearsal ``make signoff`` with the nav leg's latch and the masks in
       dumps: the partition passes all but record, the top fails design (13
       bench runs), coverage and mutants (the control bench of that commit)
       and levels; every layout check and all seven own checks pass; final
       DEFs the same as R32's
     - as R32
     - 0
     - as R32
     - as R32
     - 0
     - 14,705 / 21,917
     - `R31 <r31_signoff.rst>`_
   * - R32
     - e2c1eed
     - both
     - clean ``make signoff``: SIGNOFF PASS at both levels, all seven own
       checks pass, ``--release`` passes at both levels; the incremental
       global routes after the repairs end over
     - +0.059 (sign-off), +0.036 (flat)
     - 0
     - +0.103 (sign-off), +0.059 (flat)
     - 0 first routes; 2 / 1 after the repairs
     - 0
     - 14,705 / 21,917
     - `R32 <r31_signoff.rst>`_
   * - R33
     - c888f1d
     - both
     - ``make signoff`` with the partition's placement density at 0.56,
       without ``--record``: every check passes but record (and the top's
       levels after it); final DEFs the same as R34's
     - as R34
     - 0
     - as R34
     - 0
     - 0
     - 14,760 / 22,261
     - `R33 <r31_signoff.rst>`_
   * - R34
     - 74807e4
     - both
     - clean ``make signoff``: SIGNOFF PASS at both levels, all seven own
       checks pass, ``--release`` passes for the partition; the top's
       release run was cut off with the machine that held the build
     - +0.400 (sign-off), +0.362 (flat)
     - 0
     - +0.109 (sign-off), +0.076 (flat)
     - 0
     - 0
     - 14,760 / 22,261
     - `R34 <r31_signoff.rst>`_
   * - R35
     - 4344d3d
     - both
     - clean ``make signoff`` on a new machine, stopped during the top's
       sign-off when the bench gained ``masked_dumps_nav``; the partition
       passed (29 checks); final DEFs the same as R36's
     - not reached
     - 0
     - not reached
     - 0
     - 0
     - 14,760 / 22,261
     - `R35 <r31_signoff.rst>`_
   * - R36
     - d0af495
     - both
     - clean ``make signoff`` of release 1.1: SIGNOFF PASS at both levels,
       all seven own checks pass, ``--release`` passes at both levels on
       the same build; every figure as R34's
     - +0.400 (sign-off), +0.362 (flat)
     - 0
     - +0.109 (sign-off), +0.076 (flat)
     - 0
     - 0
     - 14,760 / 22,261
     - `R36 <r31_signoff.rst>`_
   * - R37
     - eb4b2ea
     - quad, top (ECO)
     - release 1.2: the ECO on R36's databases, rebuilt from the committed scripts (final DEFs equal R36's); ``ctr_quad_eco`` SIGNOFF PASS (30), ``ctr_top_eco`` SIGNOFF PASS (31)
     - +0.210 / +0.230 (sign-off)
     - 0
     - +0.067 / +0.103 (sign-off)
     - 0
     - 0
     - 14,791 / 22,307
     - `R37 <r37_eco.rst>`_
   * - R38
     - 7b03e30
     - both
     - clean ``make signoff`` of release 1.3 (the RTL mends of design review
       R32 to R39): SIGNOFF PASS at both levels (29, 30); six own checks
       pass and xprop-sim fails on its bench's old reset length (1,552
       cycles expected, 1,603 seen), passing after aecc66e on the same build
     - +0.455 / +0.331 (sign-off), +0.233 (flat)
     - 0
     - +0.075 / +0.109 (sign-off), +0.074 (flat)
     - 0
     - 0
     - 14,644 / 22,286
     - `R38 <r38_signoff.rst>`_
