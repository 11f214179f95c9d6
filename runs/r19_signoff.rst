R19 one clean make signoff
==========================

R19 is the run of record for release 1.0. A fresh clone of commit 56b7a2d
with an empty build folder ran, as one command::

  make signoff SIGNOFF_ARGS=--record THREADS=8 CPUS=0-7

It synthesized and laid out both levels to GDS, ran the sign-off command on
the partition and then on the top (eight jobs each), drew the pictures and
ran the project's own checks. It ended with exit 0 after 2,600 s (43 min)
of wall time. The layouts are byte for byte those of R18, whose inputs they
share. The figures are written to runs/signoff.csv by ``--record``. The
clock table and the switch simulation documents were written from the same
build at commit b83c7ee, which changes no layout input.

=========  ==================================================================
level      verdict
=========  ==================================================================
ctr_quad   ``SIGNOFF PASS ctr_quad: 29 passed; not applicable: frozen,
           rebuilt, levels, faults, record``
ctr_top    ``SIGNOFF OPEN ctr_top (not signed off): 28 passed; open: drc,
           constrained; not applicable: frozen, rebuilt, faults, record``
=========  ==================================================================

Both open items of the top are on the pending list: the kill-gate bound that
the constrained check cannot see (a 'tool:' row) and the top's global Activ
density (rule AFil.g, 33.01% against 35%). Short excerpts of both runs are
in r19_signoff_ctr_quad.txt and r19_signoff_ctr_top.txt.

=========================================  ==============  ==============
figure (sign-off)                          ctr_quad        ctr_top
=========================================  ==============  ==============
setup slack, worst mode and corner         +0.699 ns       +0.178 ns
hold slack, worst mode and corner          +0.099 ns       +0.094 ns
static IR drop                             0.087%          0.069%
power on the workload                      12.3 mW         64.8 mW
die                                        696.00 x        2,879.04 x
                                           1,489.32 um     1,935.36 um
cells as placed (fill excluded)            14,343          22,443
DRC, LVS                                   clean           main rules and
                                                           LVS clean,
                                                           AFil.g open
=========================================  ==============  ==============

The block as placed is 4 x 14,343 + 22,443 = 79,815 cells.

Own checks
----------

All seven passed in the run: flat-timing, clock-table, check-utilization,
check-floorplan, scan-sim (21 chains: partition chains of 683, 773, 773 and
771 flops, top chains of 715, 715, 715, 715 and 711), xprop-sim and
switch-sim.

==========  ======  ==========  ==========
mode        corner  setup WNS   hold WNS
==========  ======  ==========  ==========
func_osc    slow    +0.131      +0.315
func_osc    fast    +2.758      +0.078
func_nav    slow    +0.800      +0.315
func_nav    fast    +2.861      +0.078
scan_shift  slow    +17.093     +0.299
scan_shift  fast    +18.779     +0.042
==========  ======  ==========  ==========

Worst paths
-----------

The three worst setup paths at the slow corner and hold paths at the fast
corner of each mode, from flat timing over both levels (``make
flat-timing``, build/checks/flat_timing/MODE_CORNER.paths.txt), in ns:

===========  =====  ======  =============================================================
mode         check  slack   startpoint -> endpoint
===========  =====  ======  =============================================================
func_osc     setup  0.130   scan_in[17] -> u_pkt_rx.u_fifo.write_binary[3] (SCD)
func_osc     setup  0.140   scan_in[4] -> u_quad1/u_tag_fifo.marker_base[28] (SCD)
func_osc     setup  0.210   scan_in[16] -> u_clkrst.u_clock_mux.u_nav_por_sync stage[0] (SCD)
func_osc     hold   0.080   u_cmd.u_cfg_bus.g_response[0].u_response.q[26] ->
                            u_search.drain_count[2] (SCD)
func_osc     hold   0.080   u_cmd.u_cfg_bus.g_response[0].u_response.q[27] ->
                            u_search.drain_count[3] (SCD)
func_osc     hold   0.080   u_quad1/u_code_fetch.window_chips[5] ->
                            u_quad1/u_lags.snapshot[18][0]
func_nav     setup  0.800   pkt_out_ready -> u_pkt_tx.second_data[7]
func_nav     setup  0.840   pkt_out_ready -> u_pkt_tx.second_data[10]
func_nav     setup  0.850   pkt_out_ready -> u_pkt_tx.second_data[2]
func_nav     hold   0.080   the same three paths as in func_osc
scan_shift   setup  17.090  u_clkrst.u_fifo_clear_tdc_sync stage[1] lockup ->
                            u_dll.last_sum[13]
scan_shift   setup  17.670  u_pkt_tx.pkt_out_data[22] lockup ->
                            u_clkrst.u_tdc_por_sync stage[0]
scan_shift   setup  18.320  u_clkrst.u_clock_mux.u_nav_rst_sync stage[1] lockup ->
                            u_pkt_rx.u_fifo.g_entry[2].entry[28]
scan_shift   hold   0.040   u_quad2/u_tag_fifo.g_row[11].row_entry[19] ->
                            u_quad2/u_tag_fifo.entry_time[19] (shift)
scan_shift   hold   0.040   u_quad2/u_tag_fifo.g_row[2].row_entry[32] ->
                            u_quad2/u_tag_fifo.entry_marker (shift)
scan_shift   hold   0.040   u_quad2/u_tag_fifo.g_row[4].row_entry[16] ->
                            u_quad2/u_tag_fifo.entry_time[16] (shift)
===========  =====  ======  =============================================================

Where the delay goes:

- The worst func_osc setup paths start at the scan inputs, static in this
  mode but timed with 40% of the period as input delay against the mean
  core_clk arrival (3.33 ns on a reference arrival of 3.54 ns). The wire
  from the north pins to the far register takes 0.84 ns and the scan
  flop's SCD setup 0.49 ns. The sign-off's worst setup path (+0.178 ns)
  is the same scan_in[17] path, and its worst path between registers has
  +0.558 ns (u_cmd.state[0] to u_cmd.read_value[28]).
- In func_nav the packet input pkt_out_ready arrives with its 3.8 ns budget
  against the mean clk_osc arrival, and the egress control takes 2.73 ns of
  logic to the second data word's enables.
- The scan_shift setup paths leave a lockup latch, which opens half a
  scan_clk period after the rising edge: 20 ns of the 40 ns period are gone
  before the data starts, and the rest is slack.
- The hold paths are scan-data pins (SCD) from a neighbouring register of
  the same chain or bus, with one cell of clock-to-output and a short wire.
  The hold repair's margin of 0.1 ns at the estimates leaves 0.04 to 0.08
  ns on extracted wires.

The clk_nav kill gate
---------------------

The constrained check of the top reports, in func_nav::

  fail crossings/func_nav: clk_osc to clk_nav: no bound on the paths to
  u_clkrst.u_clock_mux.u_nav_kill/B

The bound is in the func_nav constraints (``set_max_delay
-ignore_clock_latency $osc_period -to [get_pins
u_clkrst.u_clock_mux.u_nav_kill/B]`` with ``set_false_path -hold`` to the
same pin), and flat timing finds and times it at both corners::

  Startpoint: u_clkrst.u_clock_mux.pass_delay[1]$_DFF_PP0_
              (rising edge-triggered flip-flop clocked by clk_osc)
  Endpoint: u_clkrst.u_clock_mux.u_nav_kill/B
            (internal path endpoint clocked by clk_nav)
  Path Group: path delay
     8.33    8.33   max_delay
            7.92   slack (MET)          func_nav, slow
            8.17   slack (MET)          func_nav, fast

In func_osc the nav gate is closed and clk_nav stops at its output, so the
kill gate sees no clock and has no crossing to bound. A second form, with
``-from [get_clocks clk_osc]`` added to both exceptions, was tried on the
R17 layout with ``signoff run --only constrained``: the check reported the
same item. The row stays pending with its 'tool:' reason, and flat timing
fails if the bound is missing (its selftest removes it).

Equivalence
-----------

``make eqcheck-top`` proved the routed top netlist of R18 (byte for byte
R19's) against the RTL with the partitions and macros as boxes::

  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants:
  scan_en=0 ... boxes, compared at their pins alone: 6

Not run or not met
------------------

- Rule AFil.g at the top (global Activ density 33.01% against 35%). An Activ
  fill in the free margins and halos was tried on the partition: 1,069
  squares of 3.4 um, 12,358 um2. Over the four partitions and the top's own
  margins that would add about 80,000 um2 against the 111,000 um2 needed,
  so it was not added.
- The top's DRC runs the main rules only (``extra_rules = false``), as the
  sign-off command allows over 10,000 cells. The partition's runs the main
  and the extra rules.
- The density rules run at the top only (see R17 and R18).
- The timed switch simulation lists the simulator's timing-check violations
  without judging them (synchronizer first stages, see the clock switch
  document).
