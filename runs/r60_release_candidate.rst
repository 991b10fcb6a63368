==============================================
Run 60: Clean Sign-off with the Port Repeaters
==============================================

Run 60 is ``make signoff THREADS=8`` at commit 5801ab2 in a fresh clone,
with ``build`` linked to an empty folder, followed by ``make handoff``. The
commit puts the clock port repeaters of run 58 back into the ECO stage
(DR-59) and lowers the top's slice clock balance threshold to 12.5 ps
(DR-58). The run took 2 h 47 min (05:43 to 08:31), and the hand-off views
6.5 min more.

1. Result
---------

``make signoff`` ended with ``signoff: 9 passed, 2 failed``. The failed
steps are ``signoff_top``, since the script counts OPEN as a failure, and
``flat_timing``, on setup at SS::

    SIGNOFF PASS oht_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN oht_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT FAIL  ss func  setup WNS     -3.4 ps TNS      -12.0 ps on 6 endpoints, hold WNS     19.7 ps ...
    SLEW PASS  ss func  worst clock-tree pin slew   56.3 ps at u_slice0/u_regfile0.u_write_gate.u_icg/GCLK, 0 of 41823 pins over 60 ps

The repeaters met the flat clock slew at every corner and mode, and the
slice stayed signed off. Flat setup at SS missed by up to 3.4 ps on six
fabric bits of slice 3 in the func and mbist modes, so run 60 is not a
release, and release 1.4 stays run 57.

The table compares run 60 with release 1.4. Figures are from each level's
sign-off unless the row says otherwise.

===================================  ====================  ====================
Figure                               Run 57 (release 1.4)  Run 60
===================================  ====================  ====================
Slice setup / hold (ps)              +5.8 / +5.0           +6.8 / +5.2
Slice port skew (ps)                 43.6                  43.6
Slice mean latency at SS (ps)        430.4                 438.0
Slice cells, cell area (um2)         32,473, 5,144.3       32,474, 5,144.7
Top worst path into a register (ps)  +28.7                 +4.0 (clock gate
                                                           enable of
                                                           ``u_ram_expected``)
Top hold (ps)                        +4.9                  +0.5
Top mean latency at SS (ps)          674.7                 684.6
Top cells, cell area (um2)           16,446, 2,101.2       16,337, 2,089.9
Hold buffers, slice / top            2,876 / 2,450         2,875 / 2,446
Flat worst tree pin slew (ps)        63.1                  56.3
Flat setup at SS (ps)                +0.6                  -3.4
Flat hold at FF (ps)                 +4.9                  +2.4
Idle / quarter share of full load    12.3% / 34.8%         12.1% / 34.6%
===================================  ====================  ====================

The top's hold of +0.5 ps at FF is the path from ``scan_in[4]`` to
``u_slice0/scan_in[4]`` on the slice view. The flat hold of +2.4 ps at FF
is the top's scan link from ``u_apb.core_addr[8]`` through two delay cells
to ``u_trace.tim_defect[5]/SI``. Both are met, and both are below release
1.3's (+4.6 and +5.2 ps). Every other own check passed: power, IR with
every clock gate open (top 1.471% of its 1.6%), IR levels, floorplan,
four-state, scan shift and the self-tests.

2. Slice Clocks
---------------

The top's port session at global route left each slice within 12.3 ps of
the register mean, one BUFx4 each::

    block clock round 0: u_slice2/clk registers at 701.6 ps, 13.6 ps before the register mean 715.2 ps
    block clock round 1: u_slice2/clk registers at 726.8 ps, -12.3 ps before the register mean 714.5 ps
    block clock round 1: u_slice3/clk registers at 712.6 ps, 1.8 ps before the register mean 714.5 ps

At the 20 ps of run 58, slice 2 would again have kept its place. Slice 3,
which fails, stood 1.8 ps before the mean, so the balance alone does not
explain the miss.

3. Fabric Window
----------------

A flat session at SS (setup) and at FF (hold) on run 60's final netlists
reported the worst path from each of the 2,052 fabric inputs. The table
gives the figures by slice.

=====  ================  ================  ==================
Slice  Setup at SS (ps)  Hold at FF (ps)   Bits with a top
       worst, median     worst, median     hold cell
=====  ================  ================  ==================
0      +11.1, +35.7      +38.3, +63.2      490 of 512
1      +12.3, +41.9      +42.6, +56.7      510 of 512
2      +1.0, +36.9       +47.3, +70.6      503 of 512
3      -3.4, +21.4       +49.2, +75.3      486 of 512
=====  ================  ================  ==================

Each fabric bit passes through one HB4 at the top and one in the slice.
The top's 1,989 take 101.6 ps at SS and 33.2 ps at FF on average, a ratio
of 3.1, and the slice's 112.7 and 38.4 ps. The failing bit
``fab3_tdata[278]`` spends 229.6 ps of its path in the two, and meets
hold flat at FF by 84.4 ps. Without the top's cell it would keep about
50 ps of flat hold and gain about 100 ps of setup at SS.

The top's hold repair puts those cells in because the slice views read the
fabric hold far more pessimistically than flat timing. ``fab0_tdata[213]``
has no top cell, and its hold at FF is +0.6 ps in the top's sign-off and
+38.3 ps flat. Most of the gap is the port lag of DR-39: the constraints
take the top's own register mean 18 ps after the whole design's at FF,
while run 60 measures it 21.2 ps before (DR-60, DR-63).

4. Not Checked
--------------

The DR-39 view-against-flat measurement of each slice pin was not repeated
on run 60. The hold classes were read with the hold-class script on the
final databases, and the layout pictures were not redrawn. No second run
of the same commit was made: a run at THREADS=4 in a second clone was
stopped after its slice, whose routed setup read +1.8 ps in the flow's
report.
