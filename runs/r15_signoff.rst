R15 whole sign-off runs
=======================

Commit 54dddbf. The first whole run of the top (on R13) failed four checks;
its lines are kept in r14_signoff_ctr_top_first.txt:

::

  FAIL  structure  fail latch: 3 latches not listed ... *_lockup
  FAIL  antenna    fail nets: 15 nets break an antenna rule: net1716 on Metal3
                   at u_quad2/cfg_wdata[11] (ratio 219.60, at most 200.00) ...
  FAIL  gatesim    fail final/test=silent: fails from seed2, seed3
  FAIL  levels     build/signoff/ctr_quad/report.json says PASS, but changed since

- The lockup latches of the top's chains are listed as allowed.
- Antenna repair after global routing now keeps a ratio margin of 30.
- The silent-quadrant run failed from random starts because the silent
  partition's snapshot bank kept its power-up value: its clock gate never
  opened while the reset was held from power-up, and the simulator applies
  an asynchronous reset only on its edge or at a clock edge. Every reset bank
  behind a partition clock gate now also clocks during reset (RTL change
  after the freeze, recorded in r14_rtl_freeze.rst).
- levels follows from the partition's rerun.

With these, the partition's whole run gives SIGNOFF PASS (r15_signoff_ctr_quad.txt):
setup +0.683 ns, hold +0.104 ns, 12.2 mW on the workload, IR drop 0.069%,
clock latency 1.07 ns, skew 0.36 ns, DRC (main and extra rules) and LVS
clean, coverage and mutants met.

The top global route now runs with -allow_congestion: after the partition
change it ended with 2 tracks of overflow and 2 gcell edges short, which
the router stopped on; detailed routing then finished with no violation,
as in every earlier run. The top's whole run is in r15_signoff_ctr_top.txt.
The top's DRC runs the kit's main rules only (``[decks] extra_rules =
false``), as a release does over 10,000 cells; the partition's runs the
extra rules as well.

R16: with the 768 diodes beside the partitions' input pins the top's whole
run passes antenna, and gives SIGNOFF OPEN with only the pending kill-gate
item open (r16_signoff_ctr_top.txt): setup +0.558 ns, hold +0.093 ns,
64.4 mW on the workload, IR drop 0.080% over the TopMetal2 supply pins,
core_clk latency 3.52 ns, skew 0.21 ns at the top's registers, DRC (main
rules) and LVS clean. The partition's run (r16_signoff_ctr_quad.txt) is the
R15 one; R16 changed only the top. The die is 2,727 x 2,026 um, since the
partition's outline follows its synthesized area.
