=========================
Run 6: Top Outline at 55%
=========================

Run 4 left the top at 38.0% utilisation outside the slices. Its height held
margins of 2.16 um, a north gap and a strip of 10 um that nothing used. The
outline is now derived from the 55% target: the die area is the scan
netlist's cells times a growth of 1.30 plus the RAMs, over 0.55, plus the
four slices, with the stack of input band, slice, a 6.21 um strip and the
turned RAMs as the floor of the height. The channels widen only where a 3:1
outline of that area would be wider than the slices, so they stay at the
0.432 um minimum. The trace RAMs moved to the two ends of the north edge,
the east one mirrored, so that both read ports face the trace unit between
them. With the RAMs side by side in the middle, the trace unit split into
two groups about 400 um apart and setup missed by 14.9 ps.

====================================  ===================  ===================
Figure                                Run 4                Run 6
====================================  ===================  ===================
Die (um)                              518.40 x 170.64      502.42 x 156.60
Aspect                                3.04:1               3.21:1
Utilisation outside the slices (%)    38.0                 55.8
WNS / TNS at SS (ps)                  +0.3 / 0             +3.7 / 0
Trial route usage / overflow (%)      7.3 / 0              16.6 / 0
====================================  ===================  ===================

Run 6 was made with THREADS 4 on the slice of WINDOW 4. The floorplan check
counts the utilisation over the core, which is 1.4 points above that over
the die with the row margins now used. Two failed attempts came first: with
no margin the grid generator left the rail vias on the die edge out, and a
first mirror turned the RAM pins north. A setting given on the make command
line does not make a stage run again, since the stamps hash only the
settings files.
