=======================================
Run 55: Top Trial Toward Release 1.4
=======================================

Run 55 built the top at THREADS 7 on the slice of run 54, pass d, with the
top's changes for release 1.4: spare-cell groups, no repair on the slices'
``fab*_tvalid`` nets (DR-52), and the port balance's delay buffers named
past those of earlier stages. The slice of pass d has the stepped outline,
114.48 x 116.64 um. It differs from pass f only in the name of each spare
group's tie net, which the top does not see.

1. First Pass
-------------

The first pass stopped in the global route stage's port session::

    Error: port_route_top.tcl, 35 port delay buffer clkport_1 exists already

The tree stage had put a delay buffer in front of a port register's clock
pin, and the port session counts its buffers from 1 again. The count now
skips names that exist. The pass ran again from the tree stage.

2. Figures
----------

The stages gave the figures below (SS setup, FF hold, mean latency of clk
at SS). The setup of 0.0 ps is the scan lockup latch that borrows, as in
run 50. The routed top needed no ECO.

======================  ========  ========  ============  ========  ===========
Stage                   Setup     Hold      Latency       Cells     Utilisation
                        (ps)      (ps)      (ps)                    (%)
======================  ========  ========  ============  ========  ===========
Tree                    0.0       +7.7      666.8         16,304    27.4
Global route            0.0       +8.0      703.5         16,426    27.5
Detailed route, final   0.0       +0.6      679.5         16,426    27.5
Run 50, final           0.0       +5.2      660.6         15,721    26.4
======================  ========  ========  ============  ========  ===========

The die stays 524.016 x 167.940 um, with 16 spare groups on a 37.2 um
grid (192 cells). No cell stands between a fabric valid port's input
buffer and its slice pin::

    fab0_tvalid: input2960 -> u_slice0      fab2_tvalid: input3986 -> u_slice2
    fab1_tvalid: input3473 -> u_slice1      fab3_tvalid: input4499 -> u_slice3

The top holds 2,451 hold buffers (247.1 um2) against run 50's 2,121 (198.2
um2), of which 69 from the tree stage's mend against 386. The slice's own
count fell by 400 in pass d, so the four slices and the top hold 13,959
against 15,229. The top's added buffers were not classed. The top's mean
latency rose by 18.9 ps, although the slice's fell by 10.7 ps, and that
was not traced either.

3. Not Checked
--------------

The second pass still held a tie cell and a net of the same name in each
spare group, in the top and in the slice of pass d, and flat timing
stopped on it (4,508 nets without parasitics). A third pass built the top
again from its placement with the committed flow (commit c03b5c3) and gave
the second pass's figures above to the last digit. Its final stage ran
once more beside the slice of pass f, whose layout it merges. The top's
hold of +0.6 ps is the flow's own figure at FF, over both corners of the
session.

4. Sign-off and Flat Timing
---------------------------

``signoff run signoff/oht_top.toml -j 8`` on that build passed every check
that had ended when this record was written (lock, size, structure, equiv,
grid, placement, parasitics, electrical, slack, corners, rtl, bench,
coverage, gatesim, macros, power, lvs, clocks, constrained, exceptions,
sdc, ir, routing) but one. The top's rebuilt placement stitched a scan
chain through the APB acknowledge synchroniser's first stage::

    FAIL  crossings    9 of 10 items passed, 259 s
            fail synchroniser/u_apb.acknowledge: ... stage 1 of 2 (u_apb.u_acknowledge_sync.sync_q1)
            must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_1, ...

``make flat-timing`` on the two levels met hold at every corner in every
mode (+0.6 ps at FF, +11.6 ps at TT, +18.0 ps at SS) and setup at FF and
TT, and missed both other measures::

    FLAT FAIL  ss func  setup WNS     -4.2 ps TNS      -26.7 ps on 18 endpoints, hold WNS     18.0 ps ...
    SLEW FAIL  ss func  worst clock-tree pin slew   63.2 ps at u_slice0/clkbuf_0_clk/A, 4 of 41967 pins over 60 ps

The 18 setup misses are fabric bits of slices 2 and 3 (worst
``fab3_tdata[360]`` to ``u_slice3/u_ingress.cell_data[360]``, -4.2 ps).
The ingress gate enables meet setup. The slew misses are the slice's root
buffer input, four pins at 60.8 to 63.2 ps. Neither was traced further,
and the sign-off's drc, mutants and the checks after them had not ended.
These three misses keep the flow of main from a release run until they
are fixed.
