R01 first synthesis
===================

Commit 0a0589b, slow corner Liberty, the technology LEF for wire estimates,
registers kept as written.

==========  ======  =========  ===================  ==========================
level       cells   registers  area (um2, macros in)  clock
==========  ======  =========  ===================  ==========================
ctr_quad    10,698  2,903      615,796              8.333 ns met by estimate
ctr_top     16,101  3,571      --                   met only at higher effort
==========  ======  =========  ===================  ==========================

The partition came in at two thirds of the planned 16,000 cells and the top
at about 16,000 against the planned 13,000. The top's two packet FIFOs take
about 3,000 cells and the search multiply-accumulate about 5,900. The
partition's worst estimated path was the 24 x 8 slice of the mapper's
multiply, about 0.7 ns over a 7.5 ns budget in the synthesis estimate only;
placement later met it (R02).

Not run here: equivalence, timing with a placed netlist.
