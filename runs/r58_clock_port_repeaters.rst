==============================================
Run 58: Clock Port Repeaters, Release Trial
==============================================

Run 58 is ``make signoff THREADS=8`` in a fresh clone, with ``build``
linked to an empty folder. It started at commit 67eb3ad at 00:55. At 01:23,
while the slice was in its global route stage, the clone was brought to
commit 77144c6, which changes only the cell of the near clock port repeater
in ``flow/scripts/eco.tcl``. No stage before the slice's ECO reads that
file, so every stage of the run used the files of 77144c6. The run ended
at 04:00 after 3 h 5 min. It missed flat setup, so the repeaters were taken
out of the flow again (commit 4d4df33) and release 1.4 stays run 57.

Run 57 left one own check failing: flat timing read each slice's root
buffer input, ``clkbuf_0_clk/A``, at 63.1 ps at SS against the 60 ps of
the clock path, at the end of 98.7 um of wire from the port buffer at the
north pin (DR-59). A repeater on that wire had moved the slice's timing
past the floor for detailed routing at the tree stage and in the global
route's clock session. Run 58 puts it in on the routed database instead,
in a first session of the ECO stage that routes only the port net's wires
again.

1. Trials
---------

Three trials ran the slice's ECO stage on run 57's routed slice, each
followed by the slice's sign-off (``signoff run``, -j 4, no ``--record``).

=====  ===============================  ===========  ===========  ==========  ==========
Trial  Repeaters on the port net        Setup (ps)   Hold (ps)    Port skew   Root input
                                        after ECO    after ECO    (ps)        at SS (ps)
=====  ===============================  ===========  ===========  ==========  ==========
57     none (run 57)                    +5.8         +5.0         43.6        62.8
1      BUFx16f halfway to the root      +5.5         +5.0         52.7 FAIL   21.3
2      and a BUFx16f on the near load   +2.9         +5.0         not run     21.3
3      and a BUFx6f on the near load    +5.8         +5.0         43.6        21.4
=====  ===============================  ===========  ===========  ==========  ==========

The far repeater delays the root buffer by 10.1 ps at SS and 4.0 ps at
FF. The port net's other load, the first of the early port registers'
delay buffers beside the pin, was not delayed in the first trial, and the
port skew failed (DR-62). A BUFx16f in front of it took 21.8 ps at SS, and
the ECO then left an input path into those registers 2.9 ps from setup. The
BUFx6f of the third trial keeps the routed slice at run 57's slack before
the ECO (setup -10.0 ps, hold -0.6 ps), and the slice signed off with 29
checks passed. The first session's log of run 58 reads::

    clock port load delaybuf_40_clk/A: 24.1 ps at SS, 7.7 um from the port buffer
    clock port load clkbuf_0_clk/A: 62.8 ps at SS, 99.3 um from the port buffer
    clock port repeater clkport_rep_0 (BUFx16f_ASAP7_75t_SL) at (58.4, 82.6) in front of clkbuf_0_clk/A
    clock port repeater clkport_rep_1 (BUFx6f_ASAP7_75t_SL) at (69.4, 113.5) in front of delaybuf_40_clk/A

2. Sign-off
-----------

``make signoff`` ended with ``signoff: 9 passed, 2 failed``. The failed
steps are ``signoff_top``, since the script counts OPEN as a failure, and
``flat_timing``, on setup at SS::

    SIGNOFF PASS oht_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN oht_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  goals        2 of 3 items passed
            fail die_area_um2: 88003 (at most 70400) [open: ... design review DR-34]
    FLAT FAIL  ss func  setup WNS    -15.6 ps TNS     -247.0 ps on 48 endpoints, hold WNS     18.9 ps ...
    SLEW PASS  ss func  worst clock-tree pin slew   57.4 ps at clkbuf_leaf_123_clk_regs/A, 0 of 41885 pins over 60 ps

The table gives each level's figures from its sign-off (setup and hold over
every mode and corner, latency at SS) and from the flow's final report,
with run 57 beside them.

==================================  ==================  ==================  ==============================  ==============================
Figure                              oht_slice, run 57   oht_slice, run 58   oht_top, run 57                 oht_top, run 58
==================================  ==================  ==================  ==============================  ==============================
Setup (ps)                          +5.8                +5.9                0.0 (lockup latch); into a      0.0 (lockup latch); between
                                                                            register from a port +28.7,     registers +21.0, into a
                                                                            between registers +45.8         register from a port +28.2
Hold (ps)                           +5.0                +5.1                +4.9                            +4.8
Port skew (ps)                      43.6                44.0                35.5                            49.6
Mean clock latency at SS (ps)       430.4               441.7               674.7                           694.6
Cells (no taps or fill)             32,473              32,478              16,446                          16,419
Cell area (um2)                     5,144.3             5,145.1             2,101.2                         2,090.9
Hold buffers                        2,876               2,879               2,450                           2,497
Power (mW)                          26.45               26.46               116.14                          116.13
Clock power (mW)                    3.85                3.87                2.55                            2.48
Static IR drop                      0.47%               0.47%               0.85%                           0.85%
Mutants caught, all / control       26 of 30, 19 of 20  26 of 30, 19 of 20  28 of 30, 18 of 20              28 of 30, 18 of 20
==================================  ==================  ==================  ==============================  ==============================

The top's worst path between registers ends on ``u_trace.s4_tim`` at SS,
and its worst path from a port is the input ``ev_tready`` to the event
merge. Its hold of +4.8 ps at FF is on the fabric bit ``fab1_tdata[358]``
into slice 1. The top's port skew of 49.6 ps lies within 0.4 ps of its 50
ps limit.

3. Own Checks
-------------

Every other own check passed with run 57's figures within 0.1 point:
idle 12.3% and quarter 34.7% of the full load's 54.76 mW, the top's IR drop
with every clock gate open 1.471% of its 1.6% share, and the floorplan,
four-state, scan and self-test steps.

Flat timing met hold at every corner (+18.9, +11.5 and +5.1 ps at SS, TT
and FF) and setup at TT and FF, and no clock-tree pin was over 60 ps at
any corner (57.4 ps at SS on a slice leaf buffer). At SS in func and mbist
it missed setup on 48 fabric bits into slice 2's ingress registers, by up
to 15.6 ps. The worst path, against its run 57 counterpart into slice 1::

    run 57  fab1_tdata[254]  launch reference 742.5 ps  arrival 1567.1  capture clock 615.7  slack  +0.6
    run 58  fab2_tdata[368]  launch reference 759.5 ps  arrival 1582.8  capture clock 614.8  slack -15.6

The fabric inputs' launch reference follows the whole design's register
mean with its late derate, and it rose by 17.0 ps with the slices' mean
(+11.3 ps) and the top's (+19.9 ps). The ingress registers' clock arrived
where run 57's did (614.8 against 615.7 ps on the worst bits), so the
fabric bits lost that margin. The top's sign-off, on the slice views, met
these paths (DR-60). Slice 2 was also the only slice that took no
BUFx4 in front of its clock pin in the top's port session at global route
(15.2 ps before the mean, under the session's 20 ps, DR-58), where run
57's slice 2 took one. That link was not traced. A fix
has to keep the register mean where it was, for example with a repeater
that adds no delay against the root buffer's old arrival, or move the
ingress registers with it (DR-62).

4. Hold Buffers and Latency
---------------------------

``flow/scripts/hold_classes.tcl`` on the final databases gives these
classes. The targets of the plan were at most 2,180 in the slice and 1,150
at the top.

=====================  ===============  ===============  ===============  ===============
Class                  Slice, run 57    Slice, run 58    Top, run 57      Top, run 58
=====================  ===============  ===============  ===============  ===============
Scan input (SI)        1,490            1,491            246              214
Input port             673              673              1,957            2,025
SRAM input pin         204              205              74               69
Register D             509              510              169              169
Slice pin              n/a              n/a              4                20
Total                  2,876            2,879            2,450            2,497
=====================  ===============  ===============  ===============  ===============

The two repeaters add 11.3 ps to the slice's mean latency at SS (441.7
against 430.4 ps), which is now 0.5 ps over release 1.3's 441.2 ps and
further from the 400 ps of the plan (DR-48). The top's mean rose by 19.9
ps with it.

5. Not Checked
--------------

The slice's routed database before the ECO is not byte for byte that of
run 57 (setup TNS -268.9 against -269.9 ps at the route stage), for a cause
that was not traced, so run 58's ECO figures differ from the third trial's
by up to 2.1 ps (latency 441.7 against 439.6 ps). ``make handoff`` ran
from 03:24 to 03:31, during the run's power step, on the same final
databases, and its views were not compared with run 57's. No top was
built on the third trial's slice before the run, so the fabric miss was
first seen in the run's flat timing. The run's figures were not written to
``runs/signoff.csv``, which keeps release 1.4's.
