=========================================
Run 61: Measured Port Lags, Top Trial
=========================================

Run 61 rebuilds the top of run 60 from global placement on run 60's slice,
with the port lags of DR-39 set to the register means that flat timing
measures (DR-60, DR-63). The top's own registers lie before the whole
design's, so the lags turn negative::

    FLATMEAN ff  whole design 438.3 ps over 26720 registers, top's own 417.1 ps over 1304, ... top's own mean -21.2 ps from the whole
    FLATMEAN ss  whole design 712.5 ps over 26720 registers, top's own 684.7 ps over 1304, ... top's own mean -27.8 ps from the whole

Runs 57, 58 and 60 measure the top's own mean 16.2 to 21.2 ps before the
whole design's at FF, 16.7 to 23.9 ps at TT and 17.0 to 27.8 ps at SS. The
trial took the smallest of each, rounded toward zero (-16, -16 and -17 ps
against the constraints' +18, +23 and +32 ps). It ran at commit 5801ab2
with that change to ``constraints/oht_top.sdc`` alone, at THREADS=8, in a
copy of run 60's build folder. The change is not in the flow.

1. Result
---------

The top's hold repair no longer put a cell on any fabric bit, and flat
timing passed at every corner and mode. The top's sign-off failed its
``sdc`` check, since a negative lag loosens the port budgets against the
mean clock arrival at which the sign-off holds them::

    fail input_delay/func: ev_tready, fab0_tdata[0], fab0_tdata[100] and 2058 more: [0.017, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)
    fail output_delay/func: bi0_tdata[0], ... [0, 0.433] ns against the mean clock arrival at SS (min at most 0, max at least 0.45)

Its ``record`` check failed too, on the top's cell area against release
1.4's recorded figure, as any rebuilt top would without ``--record``.

=====================================  ================  ================
Figure                                 Run 60            Run 61
=====================================  ================  ================
Top cells, cell area (um2)             16,337, 2,089.9   14,313, 1,887.0
Top hold in the sign-off (ps)          +0.5              +5.1
Top worst path into a register (ps)    +4.0              +25.6
Top port skew (ps)                     34.1              36.0
Top power in the sign-off (mW)         116.04            115.63
Fabric bits with a top hold cell       1,989             0
Flat setup at SS (ps)                  -3.4              met (the scan
                                                         lockup latch's
                                                         0.0 is the worst)
Flat fabric setup at SS, worst (ps)    -3.4              +75.8
Flat fabric hold at FF, worst (ps)     +38.3             +11.4
Flat hold at FF (ps)                   +2.4              +5.1
=====================================  ================  ================

The top's hold of +5.1 ps is the path from ``u_reset``'s synchroniser to
``slice_bi_data_q[0]``, and its worst path into a register runs from
``u_trace.s3_expected_syndrome[5]`` to ``u_trace.s4_tim``.

2. Not Checked
--------------

Only the top's sign-off and flat timing were run. Power, IR and the other
own checks were not run on this top, and the slice was not rebuilt.
