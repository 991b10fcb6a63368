==============================================
Run 53: Release 1.3 Baseline and Hold Buffers
==============================================

Run 53 reads the final databases of release 1.3 (run 50's build of commit
ec414c7) and sorts every hold buffer of both levels by the pin that its
chain mends and by the cause behind it. It is an analysis: the design, the
flow and the build stay as they are. The figures come from
``flow/scripts/hold_classes.tcl`` on each level's final database and SPEF,
loaded as the final stage loads them (slow and fast corners, func mode with
``scan_en`` left free, the port delays counted from the built tree), and
from the release's own power and sign-off reports.

1. Levels
---------

The table gives each level as released. The slice's figures hold for each
of its four placements.

=======================================  ==================  ==================
Figure                                   Slice               Top
=======================================  ==================  ==================
Cells (no taps or fill)                  32,846              15,721
Cell area (um2)                          5,262.5             1,999.6
Hold buffers, count / area (um2)         3,277 / 333.2       2,121 / 198.2
  of them at the tree stage              2,984               2,035
  at global route / in the ECO           261 / 32            54 / 32
Clock port buffer                        1 / 0.4             1 / 0.1
Clock tree buffers                       1,092 / 244.9       463 / 91.7
Builder's delay buffers                  53 / 12.4           32 / 7.5
Balancing delay buffers                  88 / 9.0            53 / 5.4
Builder's dummy loads                    277 / 28.3          54 / 6.8
Clock gates                              267 / 76.1          5 / 2.7
Mean register latency at SS / FF (ps)    441.2 / 273.7       660.6 / 398.0
Latest register at SS (ps)               462.3               774.2 (flip-flop),
                                                             803.7 (lockup latch)
Standard-cell power, full (mW)           12.93               4.92
Standard-cell power, quarter (mW)        12.91 (slice 0),    3.57
                                         0.91 to 0.94
Standard-cell power, idle (mW)           0.90                2.84
Clock power, full (mW)                   4.10                2.12
Leakage, full (mW)                       0.071               0.029
=======================================  ==================  ==================

Hold buffers are the instances that the flow names for them: ``holdN``
from the resizer's hold repair (tree stage, global route and ECO),
``treemend_N`` from the top's tree-stage mend and ``holdmend_N`` from the
ECO's mend. The script stops on any HB delay cell outside these names, and
on any cell of these names that is not a buffer. Every HB cell of both
levels carries one of the names. The split by stage compares the names in
``6_cts.odb``, ``7_groute.odb`` and ``8_eco.odb`` with the final database.
The tree stage's log reports ``Inserted 938 hold buffers`` for the slice,
while its database holds 3,046 ``hold`` cells after it. That difference was
not traced.

Clock-tree cells are those found by walking each clock from its port
through buffers, inverters and gates, grouped by name: ``clkbuf_*``,
``clkclone_*`` and the repeaters ``clkrep_*``, ``clkram_*`` and
``clkmacro_*`` as tree buffers, ``delaybuf_*`` as the builder's delay
buffers, ``clkdelay_*`` as the tree stage's balancing buffers and
``clkload*`` as dummy loads. The slice's 53 and 88 delay buffers are run
51's 141.

The latency is the sign-off's measure (each register's clock pin midway
between early and late arrival, SRAMs and slices left out). The slice's
mean reads 441.2 ps at SS, as in run 51 and the sign-off
(``clock_arrival_clk_func_SS_ns`` 0.44119). The top's latest register is a
scan lockup latch (``scan_lockup_0_0``), its latest flip-flop
``u_apb.core_wdata[26]``.

Power is that of the power check at TT (``power/workloads/summary.txt``).
Standard-cell power by level is read from its lines 13 to 15::

    workload       top  u_slice0  u_slice1  u_slice2  u_slice3
    full         4.920    12.927    12.937    12.913    12.891
    quarter      3.567    12.906     0.944     0.935     0.911
    idle         2.835     0.904     0.903     0.903     0.903

Clock and leakage power are split by workload only for the whole design,
in its lines 3 to 5 (clock 18.538, 7.944 and 4.134 mW, leakage 0.312, 0.342
and 0.354 mW at full, quarter and idle). By level they exist at full load
alone: clock power is the sign-off's (``clock_power_mw`` on line 57 of each
level's ``signoff/*/report.json``), and leakage is the sum of the
standard cells' column in each level's ``signoff/*/power/instances.tsv``.
Four slices and the top give back the whole design's 18.54 mW of clock and
0.312 mW of leakage.

2. Chains and Classes
---------------------

A chain is followed from each hold buffer downstream through further hold
buffers to the first pin that is not a hold buffer's input. Where that pin
is not a timing endpoint (a port buffer or logic gate), the chain is
classed by the endpoint of the worst hold path through it. A buffer takes
the class of its tightest end. The classes apply in this order: scan input
(SI), chain driven from an input port through buffers, SRAM input pin,
register D, clock-gate enable, slice pin, output port. A chain that fits
none stops the script.

The slack that an end would have without its chain is the slack of its
worst hold path at each corner less the delay of the chain's buffers on
it. The skew of a path is the capture clock (late) less the reconvergence
credit less the launch clock (early, or the port's arrival); its nominal
offset takes both clocks midway between early and late. The flow repairs
to an 8 ps margin. A target counts the buffers whose tightest end reaches
that margin at both corners once the class's cause gives it the stated
slack.

The tree stage's repair, on the placement estimate, found these misses::

    oht_slice  [INFO RSZ-0046] Found 2676 endpoints with hold violations.
            0 |  0 |  0 |  0 | +0.0% | -53.410 | -28300.930 | u_ingress.cell_data[127]$_DFF_P_/D
    oht_top    [INFO RSZ-0046] Found 1920 endpoints with hold violations.
            0 |  0 |  0 |  0 | +0.0% | -82.016 | -19405.307 | u_merge.head_entry[42]$_DFFE_PP_/SI

Every class was asked for at FF. The SS corner also binds on a share of
them, shown as ends under the margin at SS. SI chains serve the shift mode,
which the flow times in its func session with ``scan_en`` free, since a
hold check does not depend on the period. The other classes serve the func
and BIST modes alike.

The slice's classes are given below (FF figures, ps).

==============  =============  ======  =====  ========  ======  =================================  ================
Class           Buffers (um2)  Under   Under  Miss      Skew    Cause                              Target (um2)
                               at FF   at SS  mean
==============  =============  ======  =====  ========  ======  =================================  ================
SI, shift       1,493 (152.4)  699     94     +6.5      15.8    links across clock branches:       1,395 (142.4)
                                                                spread below the last shared pin
Input port      1,112 (112.2)  1,070   478    -7.1      47.5    -14 ps fabric minimum and the      683 (68.4)
                                                                two latencies' spread uncredited
SRAM pin        179 (18.3)     147     0      +2.9      18.4    fakeram hold time of 50 ps         171 (17.5)
Register D      493 (50.3)     505     279    -4.1      30.2    ingress and stage-2 branches       437 (44.6)
                                                                share only the root buffers
Total           3,277 (333.2)                                                                      2,686 (272.9)
==============  =============  ======  =====  ========  ======  =================================  ================

The top's classes are given below.

==============  =============  ======  =====  ========  ======  =================================  ================
Class           Buffers (um2)  Under   Under  Miss      Skew    Cause                              Target (um2)
                               at FF   at SS  mean
==============  =============  ======  =====  ========  ======  =================================  ================
SI, shift       229 (23.0)     141     66     -6.7      32.1    links across clock branches        144 (14.5)
Input port      1,610 (147.9)  1,049   0      +3.2      -206.0  slice views' hold at the fabric    1,479 (134.9)
                                                                pins, 25 ps at the slice clocks
SRAM pin        116 (11.6)     55      3      +16.0     45.2    fakeram hold time of 50 ps         115 (11.5)
Register D      154 (14.5)     143     52     -3.5      79.4    nominal offset between branches    132 (12.6)
Slice pin       12 (1.2)       7       0      +8.4      -207.2  slice views' hold requirement      12 (1.2)
Total           2,121 (198.2)                                                                      1,882 (174.7)
==============  =============  ======  =====  ========  ======  =================================  ================

The two "Under" columns count the ends under the margin without their
chains. "Miss mean" is the mean slack without the chain at FF.
Neither level has a chain on a clock-gate enable or an output port.

3. Causes and Targets
---------------------

**Not needed on the routed layout.** The tree stage inserted 2,984 of the
slice's buffers and 2,035 of the top's on the placement estimate. On the
final SPEF, 816 of the slice's SI buffers and 551 of the top's fabric
buffers meet the margin at both corners without their chains. Each target
below includes them.

**Slice, scan inputs.** The links run between neighbouring flops of a
5 um tile, grouped by branch but not within one leaf. Their skew at FF of
15.8 ps is a nominal offset of 1.9 ps and about 14 ps of early-late spread
on the clock paths below the last shared pin (22.6 ps is credited), against
the flop's clock-to-output of about 28 ps, a hold time of 5.2 ps, 8 ps of
uncertainty and the margin. Within one leaf that spread is credited, so
the target gives each link 14 ps: 1,395 buffers. Run 27's branch order took
this class from 2,338 to 56 at the tree stage, and run 29 found that order
unroutable (scan links 36% longer, clock-pin slew 218 ps at global route),
so the target stays within the tile order.

**Slice, input ports.** The fabric's data bits carry 956 buffers, the
defect inputs 109, the configuration bus 43 and single inputs 4. The input
delays count from the register nearest the mean
(``u_classifier.s2_payload[293]``), whose early clock at FF is 254.6 ps,
and the check credits no common path, since the reference register's
clock path is not the capture clock's::

    -14.0  240.6 v input external delay
      3.8  244.4 v fab_tdata[127] (in)
     ...
      1.8  295.5 ^ u_ingress.cell_data[127]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  303.5   clock uncertainty
      0.0  303.5   clock reconvergence pessimism
      4.7  308.2   library hold time

A fabric bit's skew of 50.1 ps is the -14 ps minimum input delay of the
slice's constraints (the top's tree spread seen flat), -0.5 ps of ingress
clock against the reference, and 36.6 ps of early-late spread on the two
latencies. The target removes the fabric's minimum: with 14 ps, 683
buffers go. The spread scales with the latency. Run 51's cut (29.3 ps at
FF) takes 3 to 4 ps from it; with 3 ps, 133 buffers go, 81 more than meet
the margin today. The other inputs have a minimum of 0 ps and a skew of 27
to 35 ps, the spread alone.

**Slice, SRAM pins.** The fakeram views ask 50 ps of hold at every input
(``wd_in``, ``addr_in``, ``we_in``, ``ce_in`` and the register file's
pins). The SRAM clocks stand 4.1 ps before the launching registers (the
tree stage delays them to the register mean), with 18.4 ps of skew. The
target clocks the SRAMs 20 ps earlier: 171 buffers. The SRAM inputs'
setup was not checked against it.

**Slice, register D.** 445 of the 505 ends that need a chain are the
ingress register ``u_ingress.cell_data`` feeding ``u_classifier.s2_payload``
with no logic between. The ingress branch (nine builder's delay buffers and
the ingress gate) and the stage-2 branch (root gate, stage-2 gate) share
only the port buffer and the two root buffers, which credit 8.5 ps. The
skew of 30.2 ps is 2.5 ps of offset and about 28 ps of uncredited spread.
The target hangs the two branches from a common path that credits 20 ps of
it: 437 buffers.

**Top, input ports.** 1,601 buffers sit on the fabric's data bits between
the top's ports and the slices' pins, besides the slice's own 956 on each
bit set. The slice views ask 192 to 198 ps of hold at the fabric pins at
FF (the slice's latency less its ingress path). The slices' clock pins
arrive at 142.6 to 158.7 ps, slices 0 and 3 up to 16 ps after slices 1 and
2, which is why 338 of slice 0's and 397 of slice 3's ends need a chain
against 140 and 163. The port data arrive 18 ps before the top's reference
register (374.9 ps early), and each slice clock pin carries 25 ps of hold
uncertainty, 17 ps of which makes up for the views' lost early spread. The
mean miss is +3.2 ps, so a few picoseconds move many chains. The target
gives the 17 ps of that correction: 1,479 buffers. Run 52 measured the
effect of run 51's cut through both levels: 424 fewer buffers at the top.

**Top, other classes.** Scan links have 32.1 ps of skew (7.9 ps offset,
24.2 ps uncredited spread); with 20 ps, 144 buffers go. The trace and
defect RAMs ask 50 ps of hold and their clocks share little path with the
launching registers (4.7 ps credit); clocked 20 ps earlier, 115 go.
Register D chains have 27.7 ps of nominal offset between branches on the
top's own registers (176 ends) and 5 ends on slice outputs; at zero offset
132 go. The 12 buffers on slice pins fed by top registers face the views'
212 ps hold requirement, and run 52's views ask 31.8 ps less at FF on
average (from the fast views of both builds), which frees all 12.

The slice's target is 2,686 buffers (272.9 um2) of 3,277, and the top's
1,882 (174.7 um2) of 2,121.

4. Script
---------

``flow/scripts/hold_classes.tcl`` was run from an export of commit
8c6a7c5, whose scripts and constraints read here are those of ec414c7, in
the environment that
``make slice-open`` and ``make top-open`` set, with ``BUILD_DIR`` the build
folder's absolute path, ``THREADS=4``, ``HOLD_OUT`` a folder ``baseline``
beside the levels and ``HOLD_GAINS="3 8 14 17 20 30 40 50"``, as
``openroad -no_splash -exit -threads 4 flow/scripts/hold_classes.tcl``
(8 min 25 s for the slice, 1 min 58 s for the top). It writes a summary, a
table of every hold buffer and a table of every end at both corners, and
ends::

    HOLD DONE  oht_slice: 3277 hold buffers in 4 classes, files in ...
    HOLD DONE  oht_top: 2121 hold buffers in 5 classes, files in ...

On a database that does not exist (``HOLD_CHECKPOINT=final/oht_slice_missing``)
it stopped with exit status 1::

    HOLD FAIL  .../oht_slice/final/oht_slice_missing.odb is missing

5. Not Measured
---------------

Clock and leakage power by level at quarter and idle load are not in the
release's reports, which give them for the whole design. The slack without
a chain is an estimate: it keeps the driver's load and wires as routed, and
a target removes whole chains only, where a long chain could lose part of
its buffers. A target's gain is applied alike at both corners. No target
was tried, and none was checked for the setup it costs (the SRAM clocks,
the ingress branch, the views' correction). The TT corner was not loaded.
The tree stage's log count of 938 hold buffers against 3,046 in its
database was not traced.
