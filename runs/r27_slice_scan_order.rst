========================================
Run 27: Slice Scan Order by Clock Branch
========================================

The final layout of run 16 used 49.1% of the slice's core against the
plan's 48%, and its tree stage had inserted 3,498 hold buffers, about one
cell in ten. The buffers of run 16's tree stage were sorted by the pin that
each chain of them ends on:

==============================  =========
Hold buffers ending on          Run 16
==============================  =========
a scan input (SI)               2,338
an input port's buffer          596
other logic                     471
a register's D                  93
==============================  =========

Two thirds of them mend shift paths. The chains were stitched by location
alone, so neighbouring flops on different gated branches followed each
other, and the branches of the slice arrive up to 35 ps apart at FF. A shift
path has only the flop's clock-to-output (about 30 ps at FF), so each such
link missed hold. An example from the sign-off of run 16 at FF, func mode::

    0.2636 ^ u_trace.g_slot[56].entry[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2942 v u_trace.g_slot[56].entry[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.2944 v u_trace.g_slot[47].entry[12]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.2987 ^ u_trace.g_slot[47].entry[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0052   slack (MET)

The stitch now takes the flops of each clock gate one after another (263
branches in the slice), branches in a snake of 10 um bands by their centre
and flops of a branch in a snake of 5 um bands (commit 9759609). The trial
was built from the same netlist through the tree stage in a build folder of
its own, at THREADS 6, with the scripts of run 16 otherwise.

==============================  ============  ============
Tree stage                      Run 16        Run 27
==============================  ============  ============
Hold buffers                    3,498         1,317
of them on a scan input         2,338         56
Cells (no taps or fill)         33,103        30,818
Cell area (um2)                 5,273.8       5,050.2
Utilisation (%)                 48.8          47.1
Setup WNS at SS (ps)            -13.4         +10.3
Hold WNS at FF (ps)             +7.3          +7.8
Mean clock latency at SS (ps)   467.1         448.3
==============================  ============  ============

The trial's global route stopped in hold repair on a clock gate's enable,
which the tree stage had marked as not to be touched::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_pm.g_state\[47\].u_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_pm.g_state\[47\].u_gate.enable

Hold repair now releases the gates while it runs (commit ea991d2). The
trial was not routed further.

Where the Latency Goes
----------------------

The tree's latency was read on the deepest branch of run 16's sign-off at
SS, from the clock port to a trace slot register (503 ps in all). Of it,
145 ps are balancing buffers and the rest is the tree and its two levels
of gating.

======================================================  ==========
Segment at SS                                           Delay (ps)
======================================================  ==========
Clock port and its two root buffers                     113.8
Two buffers that balance the root gate to free flops    64.4
Root gate                                               22.1
Four tree levels below the root gate                    134.9
Three delay buffers of the tree builder in them         81.0
Slot gate                                               30.2
Two tree levels below the slot gate                     57.8
======================================================  ==========

The hold buffers came from the scan order, not from the latency, and
the balancing buffers were left in place. A trial of the tree builder
without its insertion-delay balancing is recorded with the next slice run.
