R17 and R18 outline, fifth top chain, congestion and fill
=========================================================

R17 built the reshaped partition (390 rows of 1,428 sites, 696.00 x
1,489.32 um) and the fifth top scan chain. The top came out at 2,879.04 x
1,912.68 um, aspect 1.505, and its five chains hold 711 to 715 flops. Both
levels still ended global routing with overflow against the adjusted
capacity, one track in the partition and six at the top, so R18 fixed the
causes and added metal fill for the kit's density rules.

Top congestion
--------------

In R17 the two top macros stood at the bottom of the band east of the
centre, as in every run before. East of x 1,420 um only the upper half of
the band was left for the wires between the top's logic (west) and
u_quad2, u_quad3 and the packet ports (east). The overflow sat where that
traffic funnels over the macros' west end (x 1,447 to 1,490 um) and along
the partitions' pin edge. The router also ended its rounds early, with
single tracks left, because two rounds had gained next to nothing.

Each variant was judged at global routing on the R17 netlists. The figures
are the tracks over the adjusted capacity at the end of the first route and
after the repairs' incremental route, and the share of the die above 100%
of what detailed routing can fill.

=========  ====================================================  ==========  ==========  ======
variant    change from R17                                       first       after       die
                                                                 route       repair      >100%
=========  ====================================================  ==========  ==========  ======
R17        none (band 106 rows, macros east, Metal3 0.25)        6           not read    3.8%
E1         band of 112 rows                                      6           not read    3.4%
E2         partition scan ports in the side channels             32          not read    4.0%
E3         E2 and Metal3 0.2                                     6           not read    3.8%
R17g       all 100 rounds                                        6           5           3.8%
X1         112 rows, Metal3 0.2, all rounds                      4           12          3.5%
X2         X1 with the macros at the band's west end             2           1           1.7%
X3         X2 with the side-channel scan ports                   3           3           1.9%
X4         X2 with 106 rows                                      2           2           3.1%
X5         X2 with Metal3 0.15                                   0           0           1.9%
X6         X2 with a half-density strip under the pin edge       3           2           1.7%
=========  ====================================================  ==========  ==========  ======

Moving the macros west is the change that moved the congestion: with the
top's logic east of them, the band has its full height wherever the
partitions' wires run, and the share of the die over its fill halves. The
six further band rows add about 6% to every column's horizontal tracks.
Metal3 in the band carries long east-west wires and little pin access, so
it takes the 0.15 derating of Metal4 and Metal5. The side-channel scan
ports did not help and were dropped. R18 takes X5, with the west pins
above the macros and the macros' channel held to 24.96 um.

Partition congestion
--------------------

The partition's single track sat beside the halo of the lower code macro
(x 554 to 562 um, y 828 um), where the macro's DOUT nets and the register
file's request nets run north and south along its pin edge.

=========  =========================================  ==========  ======
variant    change from R17                            first       die
                                                      route       >100%
=========  =========================================  ==========  ======
R17        macro halo 10 um, density 0.62             1           0.3%
Q1         placement density 0.56                     2           0.1%
Q2         Metal2 derating 0.6                        1           0.2%
Q3         all 100 rounds                             1           0.3%
Q4         macro halo 15 um                           0           0.2%
Q5         half-density strip along the code macros   1           0.2%
=========  =========================================  ==========  ======

A halo of 15 um keeps the cells off the macros' pin edges and leaves those
tracks to the escape wires. R18 takes Q4. Both levels now route globally
with no overflow, with all rounds and without accepting congestion.

Metal fill
----------

The kit's density deck read Metal1 to Metal5 at 30.4%, 20.5%, 21.7%,
27.3% and 6.5% on R17's partition, against a minimum of 35% each. The final
stage now draws metal fill after the filler cells, with fill rules of the
project's own (shapes of 2 x 5 um down to 1 x 1 um, 0.5 to 1.2 um from
other metal against the kit's 0.42 um). The first R18 partition sign-off
failed the extra rules MxFil.a1 (fill under 1 um wide) on 0.5 um shapes,
which were then dropped. The top fills neither the partitions nor the
keep-out.

==========  ==================  ==================  ============
layer       partition, R17      partition, R18      top, R18
==========  ==================  ==================  ============
Activ       35.38%              35.02%              33.01%
Metal1      30.35%              41.23%              40.53%
Metal2      20.47%              37.25%              36.16%
Metal3      21.73%              37.90%              35.96%
Metal4      27.30%              42.62%              42.22%
Metal5      6.46%               40.89%              38.85%
TopMetal1   33.05%              33.05%              32.38%
TopMetal2   0.00%               0.00%               36.05%
==========  ==================  ==================  ============

The partition's TopMetal2 reads 0%, because the requirements give that
layer to the top, so rule TM2.c fails on the partition alone. The partition
is therefore signed off without the density rules, which run at the top
over the merged partitions. An open partition run would also leave the
top's levels and lvs checks without a signed-off partition: R18's top run,
which found only a failed partition run, checked the partitions' SRAMs
inside and failed metal1_pin_Offgrid on 4,096 zero-area pin shapes of the
kit's code macros, and could not take the partition in LVS. The top's
global Activ density stays at 33.01% against 35% (rule AFil.g). The
partitions read 35.0%, and the shortfall is the area without rows, the
keep-out, the core margins and the halos. That rule is pending.

R18's top sign-off also found an unlisted crossing: top scan chain 16 now
ends on a clk_osc register (u_clkrst.packet_clear) whose scan output is
timed against core_clk. It is listed as a static crossing.

Not run here
------------

The experiments ran to global routing only. Timing and the sign-off of R18
are in the run table.
