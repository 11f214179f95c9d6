R07 to R09 global-route overflow in the top band
================================================

After the top's test ports were timed against the mean core_clk arrival
(R07), the top's global route ended with 492 tracks of overflow, against 2
in R04, 487 of them on Metal2:

::

  Metal2   140474   50472   35.93%   0 / 2 / 487
  Tightest area (1022.4, 345.6) (1051.2, 374.4) um: 114% of what detailed routing can fill

The tightest area lies in the band's logic west of the clock channel,
where the top's cells are densest and Metal2 carries their pin access.

=====  ===================================  ==============
run    change                               GR overflow
=====  ===================================  ==============
R07    band 106 rows, Metal2 adjustment 0.5  492 tracks
R08    band 118 rows (446 um)               497 tracks
R09    band 106 rows, Metal2 adjustment 0.35 1 track
=====  ===================================  ==============

A taller band gave more east-west tracks but none of the vertical Metal2
that the dense logic needs, so it was taken back; the Metal2 adjustment of
0.35 restores that capacity. Detailed routing was clean in all three runs.
