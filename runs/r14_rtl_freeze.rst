R14 RTL freeze
==============

The RTL is frozen at the commit that carries this record. Later RTL changes
need a reason from a report, a review or a failing test, and each is
recorded here.

The changes made in the first full pass, each with its reason:

=================================================  ==============================================
change                                             reason
=================================================  ==============================================
loop sign (num = La - E)                           the model showed the phase error growing
OCCUPIED and POPPED registers, read as a pair      the throughput figure had no register to read
domain resets asserted directly by rst_n           random-start runs hit the forwarding assertion
                                                   before reset had reached the core domain
STATUS_CLEAR latency stated                        control bench, nav_loss run
reset synchronizer sources held off in test mode   scan shift simulation, top chains 16 and 19
LAG_COUNT 24                                       block size, R03 (scan budget too)
=================================================  ==============================================

Outlines derived at 52% partition utilization from this pass:

=====================  ===============================================
item                   value
=====================  ===============================================
partition outline      657.60 x 1,602.72 um (core 647.04 x 1,587.60)
partition utilization  50.5% routed (R16), 48.1% placed
top die                2,727 x 2,026 um (R16), band of 106 rows (400.7 um)
=====================  ===============================================

The derivation is in the implementation plan (Derived sizes). From here on
CI also runs the sign-off command's coverage check.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

=================================================  ==============================================
change                                             reason
=================================================  ==============================================
partition clock gates also open during reset       top sign-off gatesim, silent run from random
                                                   starts 2 and 3: the silent partition's
                                                   snapshot bank kept its power-up value (R15)
fifth top scan chain: scan_in and scan_out         check-floorplan: the top's four chains held
widened from 20 to 21 bits, chain 20 at the top    892 and 893 flops against the plan's limit of
                                                   800 a chain (3,571 top flops, R16); five top
                                                   chains hold about 715 (R17)
=================================================  ==============================================
