===============================
Runs 70 to 76: Trials on Run 69
===============================

Runs 70 to 76 worked on copies of run 69's build folder at THREADS 3 to 8.
Their folders were lost with the machine's cache before this record was
written, so the figures below are those noted when each run ended, and no
report lines can be quoted.

1. Runs
-------

The table lists each run and its result.

===  =====================================  ==================================================
No.  Run                                    Result
===  =====================================  ==================================================
70   hold buffers left out of the routed    589 of the slice's 3,284 hold buffers removed;
     slice where their chain's loads met    the slice's sign-off passed slack, setup at SS
     hold without them, then routed again   went from +8.3 to +5.2 ps and hold at FF from
                                            +0.05 to +0.87 ps, utilisation 48.0%; the flow's
                                            own session read hold at FF as -0.12 ps, which
                                            was not explained
71   flat session at SS in func with full   traced the fabric setup misses and the slow
     path reports                           tree pins of run 69 (record of run 69, section 2)
72   top fabric hold trials                 stopped without a result
73   top and slice tree slew trials         stopped without a result
74   ECO hold re-check trials               stopped without a result
75   the top's gate-level runs on run 69's  ``signoff run --only gatesim``: 24 of 24 passed
     netlists with the assertions of        (661 s), against 12 of 24 in run 69 (DR-65)
     commit 6b1a519
76   slice tree stage on run 69's           the gated leaves' balancing delays (one BUFx4 for
     placement, one balancing delay for     each clock gate, 236 clkdelay cells and 0.787 of
     each leaf net instead of each clock    4.444 mW of clock power in run 69) fell from 225
     gate                                   to 93, and the mean latency after the tree stage
                                            rose by 3.5 ps at SS (458.8 to 462.4 ps before
                                            the tree's repair)
===  =====================================  ==================================================

2. Not Taken Into the Flow
--------------------------

Run 70's removal is not in the flow. Run 79 tried it again in the ECO
stage on run 77's slice, together with other changes, and the routed
result missed setup by 34.3 ps for a cause that was not traced. Run 76's
shared balancing delay is not in the flow either, because it trades the
slice's mean latency, a figure that may not grow past release 1.4's,
against clock power.
