======================================
Run 29: Slice with Branch-Ordered Scan
======================================

Run 29 was the first build of the slice on the flow of commit ea991d2,
from a clean checkout in an empty build folder (``make signoff
THREADS=8``), with the scan chains ordered by clock branch as in run 27,
the SLVT ingress gate, the clock-slew repair that reads every pin of the
tree, and the new port budgets of the slice. It stopped twice.

The first build stopped in the repair at global route, on a clock gate
that the tree stage had held::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_pm.g_state\[43\].u_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _18544_

The gates are now kept from sizing by barring their cells from use
(commit fb17559). Its tree stage had also ended at -42.7 ps of setup at
SS, on fabric inputs that hold repair had given two HB4xp67 cells each
(about 260 ps at SS). The clock-slew repair had split the ingress gate's
leaf nets twice, which put the ingress registers two levels deeper than the
mean branch, 26 ps late at FF. The repair now upsizes a slow driver inside
the tree before it clones it, and never splits a buffer's net.

The second build, from the same commit with those fixes, left the tree at
-12.8 ps of setup and +7.2 ps of hold. Its global route then read clock
pins at 218 ps of slew before repair, where run 16 had read 58 ps. The
global router had routed a 20 um leaf net of a counter entry through 121
guides, mostly on M2 and M3::

    PROBE clknet_1_1__leaf_u_counters.entry_clock\[27\] guides 121 layers M4 26 M5 7 M3 32 M2 47 M1 9
     Wire capacitance: 27.6-27.6

The trial of run 27, with the branch order alone, showed the same figures
at global route (208.5 ps of clock-pin slew, 247 slew misses). The
branch order makes the shift links longer, since each branch's flops
spread over 20 to 30 um and the chain crosses that span once per branch.
The scan links' half-perimeter grew from 36,389 um (run 16) to 52,179 um
(run 27) and 49,312 um (second build), and the whole global route grew
with it. The run was stopped and the chains went back to location order,
with the flops of each 5 um tile grouped by branch (commit c861457).

=============================  ==========  ============  ==========
Global route before repair     Run 16      Run 29 (1)    Run 29 (2)
=============================  ==========  ============  ==========
Scan link length (um)          36,389      52,179 [1]_   49,312
Total wirelength (um)          283,822     334,578       322,013
M5 usage (%)                   21.1        31.0          28.2
Clock-pin slew at SS (ps)      58.4        226.1         218.3
Slew misses                    0           438           264
=============================  ==========  ============  ==========

.. [1] Run 27's placement, with the same order.

Tree without Insertion-Delay Balancing
--------------------------------------

The tree builder's own balancing put 53 delay buffers into the tree. A
trial of the tree stage with ``-no_insertion_delay``, on run 27's
placement, left 7 and balanced the gated branches by the stage's own delay
buffers. It lowered the mean latency, but left the branches further apart
and timing worse after repair, so the flow keeps the builder's balancing.

==============================  ==================  ==================
Tree stage, run 27 placement    Builder balancing   No insertion delay
==============================  ==================  ==================
Mean clock latency at SS (ps)   448.3               413.0
Setup WNS at SS (ps)            +10.3               -79.6
Hold WNS at FF (ps)             +7.8                -19.1
Cells (no taps or fill)         30,818              32,273
==============================  ==================  ==================

The trial used the flow of commit ea991d2 apart from the option, and the
first figure column is run 27's (commit 9759609).
