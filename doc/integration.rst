==========================================
burzil-oht ODU Overhead Terminator
==========================================

------------------------------------------
Integration Notes
------------------------------------------

1 Block
=======

``oht_top`` is a hard block in ASAP7 for a core clock of 1.000 GHz at the SS
corner (0.63 V, 100 C). It holds four placements of the hardened slice
``oht_slice`` (``u_slice0`` to ``u_slice3``, west to east) in a row along its
south edge, the top's own logic and three SRAM macros, and each slice holds
three more. The ports and registers are given in the interface specification
and the behaviour in the specification.

The figures below come from release 1.4, which is run 57: both levels built
from synthesis by ``make signoff`` from a clean checkout at commit ec106ca,
their sign-off and the project's own checks on those databases. Where a
table or a sentence names another run, the figure is that run's. Release
1.4 adds groups of spare cells at both levels (section 8.3), and its slice
is 116.64 um tall, where that of release 1.3 was 114.48 um. The slice's
sign-off is PASS and the top's is OPEN on its die-area goal alone, and the
open items are listed in section 11. The design as it now stands differs
from release 1.4 in three RTL repairs of the event and defect path
(specification, section 15.4) and in the flow changes of sections 5.2 and 6,
and no build of it from an empty folder has reached its sign-off yet. Every
figure that rests on SRAM power
or on SRAM timing is an estimate, because the macros count at the
specification's fixed power over typical-only views.

2 Outline and Pins
==================

The block's outline and the placement of its hard macros are as follows.
Coordinates are in um from the south-west corner of the die.

=====================  =====================================================  ======
Item                   Value                                                  Run
=====================  =====================================================  ======
Die of ``oht_top``     524.016 x 167.940 um (88,003 um2)                      57
Core                   524.016 x 166.860 um, rows of 0.27 um                  57
``u_sliceN``           114.48 x 116.64 um, R0, at (32.400 + 114.912 N,        57
                       4.320)
``u_ram_received``     fakeram7_2048x39, R180, at (0.000, 0.560)              57
``u_ram_expected``     fakeram7_2048x39, MX, at (503.686, 0.560)              57
``u_ram_defect``       fakeram7_256x32, R0, at (295.304, 125.376)             57
Cells                  16,446 in the top and 32,473 in each slice, taps and   57
                       fill aside (146,338 in all)
Signal layers          M1 to M7, with M8 and M9 for power only                57
=====================  =====================================================  ======

Every signal pin is a rectangle of 0.024 x 0.192 um on M5 at the die edge.
The fabric ports lie on the south edge, each under its own slice in port and
byte-lane order, so the fabric must approach from the south. All other ports
lie on the north edge. The pin spans of run 57, as its final layout gives
them, are listed below from west to east.

=====  ===================================================  ===================
Edge   Ports                                                x (um)
=====  ===================================================  ===================
north  APB: ``paddr``, ``pclk``, ``penable``, ``prdata``,   50.028 to 83.052
       ``pready``, ``presetn``, ``psel``, ``pslverr``,
       ``pwdata``, ``pwrite``
north  ``bi0_tdata``, ``bi0_tvalid``                        87.132 to 91.740
north  ``scan_in``                                          108.540 to 111.228
north  ``bi1_tdata``, ``bi1_tvalid``                        202.044 to 206.652
north  ``ev_tdata``, ``ev_tready``, ``ev_tvalid``           249.324 to 274.284
north  ``clk``, ``rst_n``                                   281.628, 282.012
north  ``bi2_tdata``, ``bi2_tvalid``                        316.956 to 321.564
north  ``bi3_tdata``, ``bi3_tvalid``                        431.868 to 436.476
north  ``scan_en``, ``scan_out``                            455.532 to 458.604
south  ``fab0_tdata``, ``fab0_tvalid``                      33.564 to 135.708
south  ``fab1_tdata``, ``fab1_tvalid``                      148.476 to 250.620
south  ``fab2_tdata``, ``fab2_tvalid``                      263.388 to 365.532
south  ``fab3_tdata``, ``fab3_tvalid``                      378.300 to 480.444
=====  ===================================================  ===================

3 Monitor Keep-outs
===================

Each slice has a 10 x 10 um keep-out at its south-east corner, beside its
fabric port, which is reserved for one of the chip's process and voltage
monitors. The four keep-outs lie at the following coordinates of the block
(run 57).

=============  =========================  ==================
Slice          x (um)                     y (um)
=============  =========================  ==================
``u_slice0``   136.880 to 146.880         4.320 to 14.320
``u_slice1``   251.792 to 261.792         4.320 to 14.320
``u_slice2``   366.704 to 376.704         4.320 to 14.320
``u_slice3``   481.616 to 491.616         4.320 to 14.320
=============  =========================  ==================

No cell, wire, pin or row of either level lies in a keep-out on any layer,
supply straps included (``make floorplan-final`` on run 57). The lowest bump
pads end at y = 23.97 um, clear of them. The block's abstract of run 57
obstructs M1 to M9 over the whole block, keep-outs included, and adds the
four keep-outs as obstructions on the bump layer (Pad), where the rest of
the block is left open for bumps. A monitor placed in a keep-out therefore
overlaps the block's outline, and the block leaves no routing channel to it
on any layer. Its connection must be agreed with the chip's monitor plan.

4 Supply
========

4.1 Bumps and Grid
------------------

The block has one supply net, ``VDD``, and one ground, ``VSS``. They enter
from 33 bumps in 11 columns and 3 rows at a pitch of 50 um in both
directions, centred on the die with the first bump (``VDD``) at (12.008,
33.970) um. ``VDD`` and ``VSS`` alternate along every row and column, which
gives 17 ``VDD`` and 16 ``VSS`` bumps. Each pad of 20 um feeds the M9 straps
of its own net beneath it. The list is handed off as ``oht_top_bumps.txt``
(run 57).

The grid of each level is built from the straps below. The pitch is that of
one net, and every strap of the level's top layer is a supply pin.

======  ==========================================  ==========================================
Layer   ``oht_top`` (run 57)                        ``oht_slice`` (run 57)
======  ==========================================  ==========================================
M1, M2  rails of 0.018 um on every row              rails of 0.018 um on every row
M5      0.12 um, pitch 4.32 um in the top's own     0.12 um, pitch 2.16 um
        area, 2.16 um over the RAMs
M6      0.288 um, pitch 4.32 um                     0.288 um, pitch 4.32 um, supply pins
M7      0.544 um, pitch 8.64 um over the whole
        die, joined to the slices' M6 pins
M8      1.6 um, pitch 10 um
M9      1.6 um, pitch 10 um, supply pins
======  ==========================================  ==========================================

The top's abstract of run 57 also lists its M6 and M8 straps among the
supply pins. The chip connects to the M9 straps only.

4.2 Static IR Drop
------------------

The drops of the two levels add, so the specification's limit of 3% per rail
at 1.25 times full-load power is shared out as 2.4% at full load. The locked
limits give each level its share, and the measured drops are listed below at
0.70 V. Full load is ``test=full``, all four ports at line rate. The case
with every clock gate open keeps the full load's data activity and runs every
clock pin at its clock's full rate.

================================  =========  =========  =========  =============================
Level and load                    Share      ``VDD``    ``VSS``    Run
================================  =========  =========  =========  =============================
``oht_slice``, full load          0.8%       0.473%     0.453%     sign-off of run 57
``oht_top``, full load            1.6%       0.854%     0.781%     sign-off of run 57
together, 1.25 x full load        3%         1.659%     1.543%     ``make ir-levels`` on the
                                                                   sign-off of run 57
``oht_slice``, gates open         0.8%       0.341%     0.410%     ``make ir-workloads``, run 57
``oht_top``, gates open           1.6%       1.471%     1.366%     ``make ir-workloads``, run 57
together, 1.25 x gates open       3%         2.266%     2.220%     ``make ir-levels``, run 57
================================  =========  =========  =========  =============================

The slice's sign-off drop is fed from its 27 M6 pin shapes of each net, and
the top's from its 58 ``VDD`` and 59 ``VSS`` pin shapes on M9. The worst
drop lies at ``u_regfile0`` in the slice and over ``u_slice1`` in the top
(run 57). The project's own analysis feeds the top from points every 2 um on
the M9 straps under each pad, and reads 0.844% and 0.769% for the top at
full load (run 57). With every gate open the top keeps 0.129 points of its
share on ``VDD``. All these drops rest on SRAM power and are estimates.

5 Clocks
========

5.1 Periods
-----------

The block has two clocks, which are asynchronous to each other. Their
periods at the block pins in each mode are as follows.

==========  ==========  ==========  ===========  ==================================
Clock       ``func``    ``mbist``   ``shift``    Notes
==========  ==========  ==========  ===========  ==================================
``clk``     1.000 ns    1.000 ns    10 ns        driven by a BUFx4 or stronger
``pclk``    10 ns       10 ns       10 ns        asynchronous to ``clk``
==========  ==========  ==========  ===========  ==================================

Both clocks must run while a reset is asserted, because the resets are
synchronous after the block's synchronisers. The block has no clock outputs.
Every clock gate is inside the block and takes ``scan_en`` as its test enable.
The uncertainty is 30 ps for setup and 8 ps for hold.

5.2 Latency and Skew
--------------------

Port budgets count from the mean clock arrival at the block's port registers.
The chip's clock tree must therefore deliver ``clk`` to the block's pin
earlier than to the registers outside by that mean arrival. The figures of
both levels are listed below. The mean and the port skew are those of the
sign-off runs. The clock tree paths are those of the block's timing views,
which chip-level timing reads.

=============================================  =========  =========  =========  ======================
Figure                                         SS         TT         FF         Run
=============================================  =========  =========  =========  ======================
``clk`` mean arrival, top registers            674.7 ps   506.4 ps   411.3 ps   sign-off of run 57
``clk`` tree path in the top's views, min      522.0 ps   391.1 ps   316.9 ps   ``make handoff``, 57
``clk`` tree path in the top's views, max      972.6 ps   714.3 ps   572.9 ps   ``make handoff``, 57
``clk`` skew at the top's 107 port registers   35.5 ps    27.1 ps    22.3 ps    sign-off of run 57
``pclk`` mean arrival, top registers           69.3 ps    50.5 ps    40.0 ps    sign-off of run 57
``pclk`` skew at the 82 port registers         0.5 ps     0.5 ps     0.5 ps     sign-off of run 57
``clk`` mean arrival, slice registers          430.4 ps   327.1 ps   268.8 ps   sign-off of run 57
``clk`` skew at the slice's 782 port           43.6 ps    36.3 ps    32.5 ps    sign-off of run 57
registers
=============================================  =========  =========  =========  ======================

Each tree path is the lesser of the rising and falling minimums, or the
greater of the maximums, and leaves out the derates. It runs to the
earliest or latest register of the whole block, the slices' registers
included. OpenSTA's ``write_timing_model`` picks that register by its whole
latency but writes only the arrival at its pin, so where a slice's register
is picked, the path lacks the slice's own tree. The minimum paths of run 43
were 371.1 ps short at SS for that reason (237.1 ps for 608.2 ps). Those of
run 32 (213.0, 174.5 and 360.7 ps) fit a slice's pin at SS and TT and a top
register at FF, though they were not read again. The hand-off script therefore
writes each path again with the whole latency, as
``report_clock_latency -include_internal_latency`` gives it. In run 57 the
step leaves all 24 tree paths of the top's views as they were, because the
top's own registers are the earliest and the latest at every corner.

The slice's tree stage takes out the delay that the tree builder puts in
common in front of every branch once the branches are balanced (21.4 ps of
26.4 ps in run 64). The slice's clock port buffer stands at the pin
on the north edge, far from the root buffer at the registers' centre. The
ECO stage therefore puts a repeater halfway to every load of the port
buffer's net whose slew exceeds 55 ps at SS, and a repeater of its own in
front of the loads left near the buffer, so that both branches take one
buffer's delay (design review DR-59). In run 64 they took the root
buffer's input from 66.7 to 25.7 ps at SS on the slice's extracted wires.

The top's tree stage balances each slice's clock pin against the register
mean on the placement estimate, and the global route stage measures it
again on its own parasitics. A slice whose registers are clocked more than
25 ps before the register mean there gets one more BUFx4 in front of its
clock pin, one round at a time, so that no slice ends more than 5 ps after
the mean, where the top's hold repair would put a delay cell on each of
its fabric bits. In run 80 slice 3 took one, at 27.9 ps before the mean,
after which the four slices lay between 15.7 and 0.9 ps before it.

The port skew limit of the sign-off is 50 ps in ``func`` and ``mbist``. The
clock slew at the register clock pins is at most 44.3 ps in the top and
47.3 ps in the slice, against 60 ps (sign-off of run 80). Flat timing reads
the slew at every pin of both levels' trees. In run 80 no pin of 43,223 is
over 60 ps at any corner, 54.7 ps at worst at SS, after the ECO stage's
clock port repeaters and tree session. Release 1.4 had 4 pins at 63.1 ps
(run 57).

6 Port Timing
=============

The budgets at the top's ports are listed below by mode. An input budget is
the latest time at which data may reach the pin, and an output budget the
time that the logic outside takes from the pin to its register, both counted
from the mean clock arrival of section 5.2. The minimum delay is 0 at every
port. The SDC files of section 10 hold these budgets.

======================================  ======  ================  ================
Ports                                   Dir     ``func``,         ``shift``
                                                ``mbist``
======================================  ======  ================  ================
``fabN_tvalid``, ``fabN_tdata``         in      500 ps            5 ns
``ev_tready``                           in      500 ps            5 ns
``ev_tvalid``, ``ev_tdata``             out     400 ps            5 ns
``biN_tvalid``, ``biN_tdata``           out     450 ps            5 ns
APB inputs and outputs on ``pclk``      in/out  4.5 ns            4.5 ns
``scan_en``, ``scan_in``, ``scan_out``  in/out  500 ps            5 ns
``rst_n``, ``presetn``                  in      1 ns to the       10 ns to the
                                                synchroniser,     synchroniser,
                                                no hold           no hold
======================================  ======  ================  ================

The budgets count from the mean clock arrival at the top's own registers,
the one at which the sign-off holds them. The slice's views hide most of
the registers on ``clk``, so this mean lies before that of the whole design
(16 to 28 ps in runs 57, 58 and 60). Flat timing, which counts the
budgets from the whole design's mean, judges these paths across both levels
at every corner in every mode (design review DR-60).

In the sign-off of run 57, which reads these constraints, every port met its
budget. The worst input at SS is ``ev_tready`` to the event merge with
+28.7 ps of setup, and the worst output ``scan_out[2]`` with +57.3 ps.
Output hold is at least +39.9 ps at FF, on ``ev_tdata[62]``. At FF the worst
input hold is +5.5 ps on ``scan_in[1]`` into ``u_slice0``, the worst fabric
input holds with +6.3 ps (``fab0_tdata[358]`` into ``u_slice0``),
``ev_tready`` to the event merge with +8.7 ps, and the top's BI registers
fed by the slices with +26.5 ps. Each ``fabN_tvalid`` passes through the
top's input buffer alone, and no other cell of the top lies on its way to
the slice. Flat timing across the hierarchy of run 57 meets setup and hold
at SS, TT and FF in every mode, hold with at least +4.9 ps at FF.

7 Resets
========

Both resets are active low and may be asserted and released at any time, in
any order, with both clocks running. Each is synchronised inside the block.
Their minimum lengths and the times after release are given below, counted
at the block's pins (the specification, sections 7.2 and 9.3).

=============  ==================  ==================================================
Reset          Minimum length      After release
=============  ==================  ==================================================
``rst_n``      35 ``clk`` cycles   cells accepted after 134 ``clk`` cycles, trace
                                   bytes and trace and defect accesses after 2,050
``presetn``    4 ``pclk`` cycles   APB ready once the core side has answered
=============  ==================  ==================================================

A core reset alone unprovisions every context and clears the counters, the
defect words and the expected traces, which software must write again. An APB
reset alone leaves the core and its traffic untouched. An APB transfer that
meets a core reset ends with ``pslverr``, or waits with ``pready`` low when it
starts during the reset. Cells are dropped and counted while the slices
initialise. Trace bytes that arrive before the trace unit has initialised
wait in the slices, and those that find no room are counted as overflows.

A power-up therefore holds both resets for at least 35 ``clk`` cycles with
both clocks running, releases them, provisions the contexts through
``CTX_CFG`` and writes the expected traces after the 2,050 cycles of the
trace unit's initialisation.

8 Test
======

8.1 Scan
--------

Every flip-flop is a scan flip-flop. The block has eight chains from
``scan_in[7:0]`` to ``scan_out[7:0]``, which run through the four slices in
series and then through the top's own chains. Chain 0 passes from ``clk`` to
``pclk`` flip-flops through two lockup latches. Shift runs at 10 ns on both
clocks with ``scan_en`` at 1, which also opens every clock gate. Every scan
flip-flop inverts, and every chain has an even length, so each chain
delivers its pattern as shifted in. The stitch keeps the first stage of
every synchroniser in front of a flip-flop of its own clock, so no first
stage drives a lockup latch. The chains of the final netlists are listed
below (``make scan-final`` on run 57, which shifted 160 bits through every
chain).

==================  ===========  ==================  =============
Chains              Length       Lockup latches      Output
==================  ===========  ==================  =============
0                   3,328        2                   as shifted in
1 to 6              3,328        0                   as shifted in
7                   3,298        0                   as shifted in
==================  ===========  ==================  =============

Each chain holds 789 flip-flops of each slice (783 in chain 7) and 172 of
the top (166 in chain 7). One load takes 3,328 shift cycles, 33.3 us at
10 ns. The modes are ``func``, ``shift`` and ``mbist``. The block has no
test-mode port, and capture cycles are timed as ``func``, with ``scan_en``
at 0. No ATPG patterns are handed off.

8.2 Memory BIST
---------------

Memory BIST runs March C- on all 15 macros in parallel at core rate. The
``mbist`` mode times it, with the constraints of ``func``. Software starts it
and reads the result over APB as follows (the interface specification,
section 5.2).

==========  ==================  =======================================================
Step        Register            Action
==========  ==================  =======================================================
1           ``BIST_CTRL``       write 1 to bit 0 at 0x0004
2           ``BIST_STATUS``     poll 0x0008 until bit 16 (done) is 1 and bit 17 (busy)
                                is 0, about 20,500 ``clk`` cycles
3           ``BIST_STATUS``     read bits 14:0, one bit per macro, 0 for a pass
4           ``TTI_EXPECTED``    wait 2,048 ``clk`` cycles for the trace unit to
                                initialise, then write the expected traces again
==========  ==================  =======================================================

A write to ``BIST_CTRL`` while BIST runs is ignored. Cells are dropped and
counted in ``DROP_INIT`` while BIST and the following initialisation run.
Memory contents after BIST are undefined, so the windows, counters, traces
and defect words restart empty. BIST also clears every context's defects and
dTIM, and no event reports that. Events made before BIST leave with their
change dropped, and the trace unit's are not sent at all, except the words
already offered on ``ev_tdata`` when BIST starts (at most two, in the
merge's output and skid registers), which leave first and as made (interface
specification, section 8.3). Software that follows the event port applies
those words first and then sets its image of the defects, dTIM and accepted
traces to zero.

8.3 Spare Cells
---------------

Both levels carry groups of spare cells for metal-only changes. Each group
holds the cells below, all LVT, with every input tied to the group's own
tie-low cell and every output open. The kit has no two-input multiplexer,
so an AO22 with one of the group's inverters serves as one.

=============================  ==========================  ===========================
Instance                       Cell                        Inputs
=============================  ==========================  ===========================
``spare_N_inv0``, ``_inv1``    ``INVx2_ASAP7_75t_L``       ``spare_N_low``
``spare_N_buf0``, ``_buf1``    ``BUFx2_ASAP7_75t_L``       ``spare_N_low``
``spare_N_nand0``, ``_nand1``  ``NAND2x1_ASAP7_75t_L``     ``spare_N_low``
``spare_N_nor0``, ``_nor1``    ``NOR2x1_ASAP7_75t_L``      ``spare_N_low``
``spare_N_aoi``                ``AOI21x1_ASAP7_75t_L``     ``spare_N_low``
``spare_N_mux``                ``AO22x1_ASAP7_75t_L``      ``spare_N_low``
``spare_N_flop``               ``SDFHx1_ASAP7_75t_L``      ``spare_N_low``, ``CLK`` on
                                                           the nearest register's clock
``spare_N_tielo``              ``TIELOx1_ASAP7_75t_L``     drives ``spare_N_low``
=============================  ==========================  ===========================

A group takes 1.27 um2. The groups stand on a square grid over the core,
at least 2 um from a macro, a slice or a keep-out and 15 um from the south
edge, where the fabric's input buffers and registers lie. The grid is as
fine as needed for about 1% of the level's cell area. The gates and the tie
cells are marked not to be touched. The flip-flops are not, so that the
clock tree reaches them, and they lie on no scan chain. The scan check
passes a spare flip-flop off the chains only while its output drives
nothing.

=====  ======  ===========  =====================================
Level  Groups  Pitch (um)   Run
=====  ======  ===========  =====================================
Slice  45      15.1         run 57
Top    16      37.2         run 57
=====  ======  ===========  =====================================

9 Power
=======

The power of each workload is listed below at TT in ``func``, with the
activity of the testbench's runs on the final netlists over each run's
measurement window. SRAM power counts each enabled macro at the
specification's figure and is an estimate. Each row names the run that gave
it.

==========  ==============  ==============  ===========  ===========  ================================
Workload    Window (ns)     Standard cells  SRAMs        Total        Run
==========  ==============  ==============  ===========  ===========  ================================
full        3,390 to                                     26.45 mW     sign-off of run 57, one slice
            18,391
full        3,390 to                                     116.14 mW    sign-off of run 57
            18,391
full        3,390 to        54.76 mW        16.2 mW      70.96 mW     ``make power-workloads``, run 57
            18,391                          (15 of 15)
quarter     1,223 to        19.03 mW        7.5 mW       26.53 mW     ``make power-workloads``, run 57
            13,224                          (6 of 15)
idle        16,671 to       6.73 mW         0 mW         6.73 mW      ``make power-workloads``, run 57
            18,671                          (0 of 15)
gates open  3,390 to        105.64 mW       16.2 mW      121.84 mW    ``make power-workloads``, run 57
            18,391                          (15 of 15)
==========  ==============  ==============  ===========  ===========  ================================

The sign-off of the top counts each slice at the power of its own sign-off
run, and counts the SRAMs by their views' own power tables as well as the
stated figures, where the project's own figures take the stated figures
alone. Their standard-cell power at full load agrees within 0.2% (54.67 mW
in the sign-off, 54.76 mW in the project's figures), and the top's own cells
read 2.89% higher in the project's figures. Standard-cell power at idle is
12.3% and at quarter load 34.8% of full load, against the specification's
15% and 40% (run 57).

10 Hand-off Files
=================

``make handoff`` writes the files below into ``build/handoff/oht_top/`` for
chip integration and ``build/handoff/oht_slice/`` for the top, from the
final databases of ``make top-final`` and ``make slice-views``. Each step
runs again only when the content of its inputs changes. In the names below,
``LEVEL`` is ``oht_top`` or ``oht_slice``, ``MODE`` the mode and ``CORNER``
``slow``, ``typical`` or ``fast``.

=================================  ==================================================================
File                               Content
=================================  ==================================================================
``LEVEL.odb``                      routed database of the final stage
``LEVEL.gds``                      layout, the top's with the slices' merged. The fakeram macros are
                                   empty cells, because the kit has no layout for them.
``LEVEL.lef``                      abstract with the signal pins on M5 and the supply pins, every
                                   used layer obstructed and the keep-outs closed on every layer
                                   above the supply pins
``LEVEL_slow.lib``,                timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
``LEVEL_typical.lib``,             (0.77 V, 0 C) in ``func``, each written with one corner loaded and
``LEVEL_fast.lib``                 without the driving cells
``LEVEL.v``                        netlist after scan and routing, taps and fill removed. The top's
                                   file holds ``oht_slice`` ahead of ``oht_top``.
``LEVEL.spef``                     parasitics of the level, which serve every corner, because the
                                   kit has one set of extraction rules
``oht_slice.spef`` (top)           the slice's parasitics, read once for each ``u_sliceN`` with
                                   ``read_spef -path`` for flat timing
``oht_top_bumps.txt`` (top)        net and centre of every bump
``LEVEL_MODE_CORNER.sdc``          constraints of ``func``, ``shift`` and ``mbist`` at ``slow``,
                                   ``typical`` and ``fast``, in ps and fF
=================================  ==================================================================

Each SDC is written in a session of its own corner, because the port delays
count from the register nearest that corner's mean clock arrival
(``-reference_pin``). The ``func`` and ``mbist`` files are equal. Read in
OpenSTA with the level's netlist and parasitics of runs 16 and 26, and at
the top with the slice's timing views, each ``func`` file gave the setup
slack of the sign-off at its corner. This reading has not been repeated
since. The sign-off of run 57 gives +5.8, +102.2 and +146.7 ps for the slice
and +0.0, +5.8 and +68.3 ps for the top at SS, TT and FF. The top's figures
at every corner are those of the scan lockup latch ``scan_lockup_0_0``,
which borrows the time it needs at SS. Its worst setup between registers is
+45.8 ps at SS. In the views of run 57 every delay, transition and clock
tree path is ordered fast, typical, slow, and so is every hold check on
``clk``. A check is the data path inside less the clock tree, plus the
register's own setup or hold time, so it follows the longer of the two
paths. The setup checks on ``clk`` inputs where the tree is longer, and the
hold checks on the APB inputs, where the data path is, fall as the corner
slows. Where the two paths are almost equal, the check is in no order. This
holds for the top's ``presetn`` setup (-8.0, -11.0 and -9.7 ps falling,
-7.1, -8.0 and -7.1 ps rising) and the slice's setup at ``scan_in[7]`` and
13 of the 128 ``tim_defect`` checks, each within 3.2 ps across the corners.
The top's clock-to-output at ``pready`` is 192, 136 and 104 ps at SS, TT and
FF, at the smallest load of 2.88 fF.

11 Open Items
=============

The items below are open in run 57, and each stands in the sign-off's
pending list. The third is a miss of the project's own flat timing, whose
step failed in ``make signoff`` of run 57 on it alone.

=====================  ====================================================================  ============
Item                   Figure                                                                Run
=====================  ====================================================================  ============
Top die area           88,003 um2 against the goal of 70,400 um2, set by the upright trace   57 sign-off
                       RAMs
Top utilisation        27.5% outside the slices against 55%                                  57
Clock slew, flat       63.1, 61.1 and 60.7 ps at SS, TT and FF at the input of each slice's  57 flat
                       root buffer (``clkbuf_0_clk/A``), 4 pins at SS, against 60 ps         timing
=====================  ====================================================================  ============

The top of run 57 meets setup and hold in its sign-off (worst setup between
registers +45.8 ps at SS, hold +4.9 ps at FF) and has no slew, capacitance
or fanout violation. Its 107 port registers lie within 35.5 ps of the
register mean at SS, against 50 ps. Flat timing across both levels meets
setup and hold at SS, TT and FF in every mode, and finds 4 clock-tree pins
over 60 ps at SS (worst 63.1 ps, at the input of each slice's root buffer).
Run 60, with the ECO stage's clock port repeaters, met the clock slew in
flat timing and missed setup at SS by 3.4 ps on six fabric bits of slice 3,
behind hold cells that the port lags of its constraints caused. The design
now counts the top's budgets without those lags (design review DR-63).
The top's clock latency at SS is 674.7 ps at its register mean. The trace
RAMs are balanced 50 ps after that mean at the tree stage. Once routed, the
received RAM is clocked 24.1 ps after it, the defect RAM 20.4 ps after it
and the expected RAM 3.7 ps before it (run 57, read on the final database
and parasitics). Full-load power is 116.14 mW in the sign-off, 54.67 mW of
it in standard cells, and the top's static drop is 0.85% of ``VDD`` (run
57).

The gate-level runs pass, 24 of 24 at each level, and the mutant check
passes at both levels (sign-off of run 57). The bench tests ``bist_defect``,
``clear_report``, ``bist_held_events`` and ``bist_event_flag`` pass on the
RTL (design review DR-35). The sign-off takes at most twelve bench runs, so
they run in the landing tests instead.