=================================================
Run 54: Slice Trials Toward Release 1.4
=================================================

Run 54 rebuilt the slice at THREADS 8 with the changes planned for release
1.4: the tree stage's cut of the common balancing delay (DR-48), spare-cell
groups after global placement, an outline that may grow by steps of 2.16 um
from north to south, and a fabric valid minimum that lets the top leave the
valid's net alone (DR-52). Each pass started from the synthesis and scan
databases of run 50, copied into a folder of its own and seen at run 50's
path so that the stage stamps matched. The flow changed between the passes
as described. Pass f is the flow as it now stands.

1. Passes
---------

**Pass a: spare flops on the ungated root.** The 45 spare groups sat on a
17.1 um grid, each flop clocked from the clock port's net. The builder then
spread the ungated branch over the whole slice, and the registers stood at
465.4 ps before the cut where run 51 had 430.8 ps::

    u_ctrl.u_root_gate.u_icg: registers at 448.0 ps, ungated registers at 465.4 ps, 1 delay buffers
    common balancing delay 57.8 ps on every clock path (287 dummy loads left out), 52.8 ps taken out

The tree stage ended at 425.3 ps. The supply connection had also skipped
the spare gates, which were marked as not to be touched first (ODB-0383).
Each spare flop now takes the clock net of the nearest register, and the
gates are marked after the supply connection.

**Pass b: tree-stage hold repair.** With the flops on local clocks the cut
took 76.7 ps and the tree stage ended at 386.3 ps, as in run 51. Global
route then stopped the run at -47.8 ps of setup, on the fabric bits, whose
hold repair had put two HB4 cells on each: one at the port, placed 8 um
along the edge and driving 7 fF, and one in front of the register::

    Startpoint: fab_tdata[220] (input port clocked by clk)
      1    7.0  133.6  168.4 1217.2 v hold5039/Y (HB4xp67_ASAP7_75t_R)
      1    1.2   42.9  115.2 1396.8 v hold5040/Y (HB4xp67_ASAP7_75t_R)
                             -47.8   slack (VIOLATED)

On the placement estimate of the same database those bits met hold at FF
by 44.2 to 50.8 ps.

**Pass c: hold repair moved to global route.** With no hold repair at the
tree stage, global route found 2,808 ends to mend, WNS -52.4 ps on the
fabric bits as in run 50's tree stage, and inserted as many buffers
(29,738 cells after the tree, 32,952 after global route). The fabric bits
again took two HB4 cells each, and the ECO left setup at -16.9 ps on 19
endpoints. Moving the repair gained no buffers, so the tree stage repairs
hold again.

The spare grid's lowest row stood 9.7 um above the south edge, across the
rows that hold the fabric's input buffers, hold cells and ingress
registers. In pass c's ECO database the ingress registers reached 9.45 um
from the edge, against 6.21 um in run 50 (mean 3.22 against 2.73 um).
Spare groups now keep 15 um clear of the south edge.

**Pass d.** Tree-stage hold repair and the clear band, otherwise as pass
b. Its figures follow. Its netlist gave each group's tie cell and tie net
the same name (``spare_0_tielo``), which Yosys refuses: the sign-off's
``rtl``, ``structure``, ``crossings``, ``equiv``, ``power`` and ``ir``
stopped on it, while ``lock``, ``size``, ``design`` (14 of 14) and ``lvs``
(7 of 7) passed. The tie net is now ``spare_N_low``.

**Pass e: the square outline.** With the tree-stage flow of pass d on the
square 114.48 um outline, the spare grid took 52 groups at a 14.9 um pitch,
and the tree stage ended with 32,992 cells at 48.9%, already outside 47.5%
to 48.5% before global route and the ECO add their cells. The pass was
stopped there. The stepped outline applies, as the flow now sets it.

**Pass f: the flow as it stands.** Pass d's flow with the tie net named
``spare_N_low``, at commit c03b5c3. Its stages gave pass d's figures to
the last digit, and its LEF, timing views and SDC are byte for byte those
of pass d. The sign-off of pass f follows in section 3.

2. Figures of Passes d and f
----------------------------

The stages of passes d and f gave the figures below (SS setup, FF hold, mean
latency at SS).

======================  ========  ========  ============  ========  ===========
Stage                   Setup     Hold      Latency       Cells     Utilisation
                        (ps)      (ps)      (ps)                    (%)
======================  ========  ========  ============  ========  ===========
Tree                    +0.9      +7.8      417.9         32,203    46.7
Global route            -20.8     +2.4      440.3         32,464    46.9
Detailed route          -10.2     -0.5      430.3         32,464    46.9
ECO                     +6.4      +5.1      430.5         32,474    46.9
Run 50, final           +5.1      +4.7      441.2         32,846    48.7
======================  ========  ========  ============  ========  ===========

The cut took 48.2 ps of common delay at the tree stage::

    u_ctrl.u_root_gate.u_icg: registers at 397.6 ps, ungated registers at 430.7 ps, 2 delay buffers
    common balancing delay 53.2 ps on every clock path (272 dummy loads left out), 48.2 ps taken out
    7 delay buffers taken out: delaybuf_21_clk delaybuf_39_clk ...

The routed slice holds 2,877 hold buffers (293.6 um2) against run 50's
3,277 (333.2 um2), 55 of the builder's and the balance's delay buffers
against 141, and 45 spare groups (540 cells) on a 15.1 um grid. The
latency at SS is 430.5 ps against 441.2, since the global route stage's
clock session sizes and repeats the tree again and brought it from 417.9
to 440.3 ps. Run 51's 391.7 ps came from a slice without spares. The
valid's hold is taken behind the fork, one HB4 on the register's branch::

    u_ingress.g613/Y (AND2x2_ASAP7_75t_L)
    hold5300/Y (HB4xp67_ASAP7_75t_R)
    u_ingress.cell_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)

3. Sign-off of Pass f
---------------------

``signoff run signoff/oht_slice.toml -j 4``, without ``--record``, on pass
f's build passed 28 checks and failed ``record`` alone, whose figures are
release 1.3's::

    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 5144.5, recorded as 5262.5 (within 105)
            fail power_mw: 26.451, recorded as 27.027 (within 0.541)
            fail wire_length_um: 2.122e+05, recorded as 2.2166e+05 (within 4.43e+03)
    SIGNOFF FAIL oht_slice (not signed off): 28 passed; failed: record; ...

Its figures against release 1.3 (run 50) are given below.

==============================  ============  ============
Figure                          Run 50        Pass f
==============================  ============  ============
Setup at SS (ps)                +5.1          +6.4
Hold at FF (ps)                 +4.8          +5.1
Clock latency at SS (ps)        441.2         430.5
Port skew (ps)                  33.7          43.6
Cell area (um2)                 5,262.5       5,144.5
Die (um2)                       13,106        13,353
Utilisation (%)                 48.7          46.9
Power at full load (mW)         27.03         26.45
Clock power (mW)                4.10          3.85
Mutants caught                  26 of 30      26 of 30
Gate-level runs                 24 of 24      24 of 24
==============================  ============  ============

The spare flip-flops pass the gate-level runs, LVS (7 of 7) and the
equivalence check (6 of 6) with no entry of their own.

4. Not Checked
--------------

Passes d and e were not signed off past the checks named above. The
project's own checks other than the scan check's self-test were not run on
the slice alone, and the spare cells' share is that of the stage reports.
