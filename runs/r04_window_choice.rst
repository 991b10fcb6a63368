==================
Run 5: Window Size
==================

The first synthesis replaces the planned sizes, and WINDOW is then set to
bring the slice nearest 25,000 cells. Both sizes were synthesised and placed
with the same flow and RTL, WINDOW being the only change. The WINDOW 3 run
used THREADS 3.

=====================  ==========  ==========
Figure                 WINDOW 4    WINDOW 3
=====================  ==========  ==========
Synthesised cells      32,715      29,719
Context engine cells   6,407       3,386
Placed cells           33,627      30,546
Cell area (um2)        5,619.6     4,997.2
WNS at SS (ps)         -0.8        +0.4
Die (um)               125.28      118.80
=====================  ==========  ==========

WINDOW 3 is nearer 25,000 and is chosen. At WINDOW 3 the base frame number
moves into the regfile word and the 64 base registers go, so the context
engine halves. Its one-cycle loop had +56 ps before wires in a trial timing
of the unit alone, and it is not among the worst paths of the placed slice.
The reorder tolerance falls from 408 to 135 cells, and one cell can no
longer complete two checks.

Both sizes are still above the 25,000 planned. The per-context buffers of
the PM processor, counter store, trace and event buffers take about 14,000
cells between them, against 8,500 planned.
