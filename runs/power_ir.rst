=====================================================
Power and IR Drop of the Workloads (Run 57)
=====================================================

The figures below were made by ``make power-workloads``,
``make ir-workloads`` and ``make ir-levels`` in ``make signoff`` of run 57
(release 1.4) at commit ec106ca, on the final databases of both levels of
that run (the sign-off hashed them as ``a0d02e871bd9`` and
``fe53b1dc9e54``), with ``POWER_JOBS=4``. Every figure that includes SRAM
power is an estimate, because each enabled SRAM counts at the fixed figure
of the specification, section 12.

1 Method
========

The testbench's ``full``, ``quarter`` and ``idle`` runs are simulated in
Verilator on the top's final netlist with the slice's netlist under each of
its four instances. Activity is written as SAIF from ``window_from_ns`` to
the end of the testbench's own window, and the simulation ends there. The
``full`` window is the one that the sign-off's power check counts.

=========  ==================  =========  ================================
Workload   Window (ns)         Cycles     Load
=========  ==================  =========  ================================
full       3,390 to 18,391     15,001     four ports at line rate
quarter    1,223 to 13,224     12,001     port 0 at line rate, three idle
idle       16,671 to 18,671    2,000      every context provisioned, no
                                          cells, queues drained
=========  ==================  =========  ================================

OpenSTA reads the same netlists, the top's SPEF and the slice's SPEF under
each instance, the top's constraints in ``func`` and the SAIF, at TT, the
corner of the sign-off's power check. 98.42% of the leaf pins carry
simulated activity. The rest, mostly SRAM read-data outputs and nets that
Verilator merges, take OpenSTA's propagated activity. The SRAM views are
read without their power tables, and an SRAM whose ``ce_in``, ``ren_in`` or
``wen_in`` is high in any cycle of the window counts at its fixed figure.

The ``open`` case takes the ``full`` activity and sets every leaf pin that
carries a clock (tree buffers and inverters, both pins of each of the 1,073
clock gates, register and macro clock pins, 42,013 pins in all) to two
transitions per period of its clock at a duty of one half. Data pins keep
the full load's activity, and every SRAM counts. This is the full load's
data with every gated clock at the rate of its ungated clock. The registers'
data is not simulated again, so the case holds the data switching of the
full load and adds all the clock switching.

2 Power
=======

The power of each case is given below in mW. The clock column is the tree
buffers, inverters and gates, and is part of the standard cells.

=========  ========  =========  =======  =======  ==========  =========  ===========
Case       Internal  Switching  Leakage  Clock    Std. cells  SRAMs on   SRAM, total
=========  ========  =========  =======  =======  ==========  =========  ===========
full       36.348    18.113     0.296    17.954   54.757      15 of 15   16.2, 70.96
quarter    13.027    5.685      0.317    8.007    19.029      6 of 15    7.5, 26.53
idle       4.968     1.438      0.326    4.410    6.732       0 of 15    0.0, 6.73
open       74.988    30.372     0.277    52.073   105.637     15 of 15   16.2, 121.84
=========  ========  =========  =======  =======  ==========  =========  ===========

The targets of the specification are met with the margins below.

=========================  ===========  =======================
Target                     Limit        Measured
=========================  ===========  =======================
Idle standard cells        15% of full  12.3% (6.732 mW)
Quarter standard cells     40% of full  34.8% (19.029 mW)
SRAMs enabled in idle      none         none of 15 in 2,000 cycles
=========================  ===========  =======================

The count of cycles with an enable high, added over the enables of each
SRAM, is given below. A regfile reads and writes in every cycle of the full
load, hence twice the window.

================================  ========  =======  ====
SRAM                              full      quarter  idle
================================  ========  =======  ====
u_slice0, each regfile            30,002    24,002   0
u_slice1 to 3, each regfile       30,002    0        0
u_slice0.u_ram_counters           60        36       0
u_slice1 to 3, u_ram_counters     30 to 60  0        0
u_trace.u_ram_defect              300       60       0
u_trace.u_ram_expected            105       960      0
u_trace.u_ram_received            210       984      0
================================  ========  =======  ====

3 Full Load Against the Sign-off
================================

The sign-off's power check gives 116.14 mW for the top at full load over the
same window. It is compared with the own figure below, in mW.

===================================  ========================  ========================
Part                                 Sign-off                  Own
===================================  ========================  ========================
Top's standard cells                 5.24                      5.39
Standard cells of each slice         12.36 (u_slice0, counted  12.32 to 12.36 (each
                                     for all four)             instance)
All standard cells                   54.67                     54.76
SRAMs at their fixed figures         16.20 (all 15)            16.20 (15 enabled)
SRAM views' own power tables         45.27                     not counted
Total                                116.14                    70.96 (estimate)
===================================  ========================  ========================

The standard cells differ by +0.16% and the top's own cells by +2.89% (the
project's figures against the sign-off's). Of the difference of 45.18 mW
between the totals, the SRAM views' tables make 45.27 mW and the standard
cells the rest. The sign-off reads the fakeram views with their power
tables, which state 1.345 pJ a clock edge (about 5.4 mW for each regfile at
1 GHz), and adds the fixed figure of each SRAM on top. The specification
counts each SRAM at its fixed figure alone, so the own total of 70.96 mW is
the full load in the specification's terms.

4 IR Drop
=========

Each level's static drop per rail is given below in percent of 0.70 V. The
slice is ``u_slice0``, fed at its own M6 pins, and the top is fed at the M9
straps under its bump pads, with each slice drawing its own cells' power of
the case and its SRAMs. The last two columns add both levels and scale the
sum by 1.25.

=========  =========  =========  =========  =========  ===========  ===========
Case       Slice VDD  Slice VSS  Top VDD    Top VSS    Sum VDD      Sum VSS
                                                       x 1.25       x 1.25
=========  =========  =========  =========  =========  ===========  ===========
full       0.340      0.407      0.844      0.769      1.480        1.470
quarter    0.340      0.407      0.747      0.760      1.359        1.459
idle       0.093      0.099      0.371      0.289      0.581        0.485
open       0.341      0.410      1.471      1.366      2.266        2.220
sign-off   0.473      0.453      0.854      0.781      1.659        1.543
=========  =========  =========  =========  =========  ===========  ===========

Every case holds the slice's share of 0.8%, the top's share of 1.6% and 3%
for the sum at 1.25 times its power. The open case is judged at 1.25 times
its own power, and the top's VDD keeps 0.129 points of its share there. The
worst ``VDD`` points of run 57 are the clock buffer
``clkbuf_0_clk_root_regs`` (68.1, 68.3 um) in the slice, the hold buffer
``hold8165`` on the top's south row (198.7, 0.8 um) at full load, the supply
pins of ``u_slice1`` (204.2, 63.4 um) with every gate open, and the clock
delay cell ``clkdelay_85014`` (292.8, 166.6 um) in idle. The quarter load
drives slice 0 at line rate, so its slice drop equals the full load's.

The sign-off row reads the ``ir`` check of each level's own run. Its slice
drop is higher because its regfiles draw their views' tables as well, at
the very place of the worst drop. Its top drop is close to the own figure
although its slices draw 26.45 mW each against 15.25 mW here, because it
takes the kit's layer resistances and feeds the top over its M9 pin shapes,
where the own analysis takes the platform's resistances and feeds points
under the pads.

5 Excerpts
==========

From ``make power-workloads``::

    POWER open    every clock gate open: 1073 gates, 42013 clock pins at their clock's full rate
    POWER PASS  quarter standard-cell power 19.029 mW is 34.8% of full load 54.757 mW, target 40%
    POWER PASS  idle standard-cell power 6.732 mW is 12.3% of full load 54.757 mW, target 15%
    POWER PASS  idle has 0 of 15 SRAMs enabled over 2000 cycles (2000 ns), target none
    Sign-off full load 116.14 mW: standard cells 54.67 mW (top 5.24, slice 12.36 four times), SRAMs 61.47 mW
      of which 16.20 mW are the fixed figures of all 15 SRAMs and 45.27 mW the fakeram views' own tables
    POWER NOTE  standard cells +0.16% against the sign-off (top +2.89%, slice -0.08%)

From ``make ir-workloads`` and ``make ir-levels``::

    IR PASS  open    top   VDD drop 10.30 mV, 1.471% of 0.70 V, share 1.6%, parasitics extracted
    IR PASS  full     VDD  slice 0.340% + top 0.844% = 1.184%, 1.480% at 1.25 times, limit 3.0%
    IR PASS  open     VDD  slice 0.341% + top 1.471% = 1.813%, 2.266% at 1.25 times, limit 3.0%

The self-tests fail on their cases in ``tests/cases``::

    POWER FAIL  idle enables u_slice2/u_regfile1.u_macro in 3 cycles (ren_in 3 wen_in 0)
    IR FAIL  open     VDD  slice 0.900% + top 1.700% = 2.600%, 3.250% at 1.25 times, limit 3.0%

In run 57 the three targets took 17 min 53 s, 4 min 29 s and under a second.
The Verilator build takes 7.6 min of the first and the full run's simulation
about 8 min. The self-test step took 2 min 48 s, including the four-state,
scan and VT self-tests that it also runs.

6 Limits
========

The following was not measured or stays open.

- Activity comes from simulation without cell delays, so glitch power is
  left out, as in the sign-off.
- Verilator's SAIF counts one transition at the start of the window on
  every net that is high there. With one transition taken off every net,
  idle reads 6.700 mW instead of 6.732 mW, so the idle figure is at most
  0.032 mW high. The full and quarter windows are longer, and their error is
  smaller.
- Each simulation ends with its window, so the testbench's own verdict is
  not reached in these runs.
- The open case does not simulate the registers' data again with the gates
  open, and its IR drop was analysed with the specification's SRAM figures
  only, not with the views' tables that the sign-off adds.
- The slice's IR is analysed for ``u_slice0`` alone, and only at TT.

7 Release Run
=============

Release 1.4 is run 57 itself, at commit ec106ca, so the figures above are
the release's. They are summarised below over the same windows, and every
figure with SRAM power is an estimate.

=====================  ===================  ================  ==================
Case                   Standard cells (mW)  SRAMs (mW)        Share of full load
=====================  ===================  ================  ==================
Full load              54.757               16.2, 15 of 15    n/a
Quarter                19.029               7.5, 6 of 15      34.8%
Idle                   6.732                0.0, 0 of 15      12.3%
Every gate open        105.637              16.2, 15 of 15    n/a
=====================  ===================  ================  ==================

The standard cells read +0.16% against the sign-off's figure over the same
window (top +2.89%, slice -0.08%). The drops of that run are listed below in
percent of 0.70 V, with the sum of both levels at 1.25 times against 3%.

=====================  ==============  ==============  ==================
Case                   Slice VDD/VSS   Top VDD/VSS     Sum x 1.25 VDD/VSS
=====================  ==============  ==============  ==================
Full load              0.340 / 0.407   0.844 / 0.769   1.480 / 1.470
Quarter                0.340 / 0.407   0.747 / 0.760   1.359 / 1.459
Idle                   0.093 / 0.099   0.371 / 0.289   0.581 / 0.485
Every gate open        0.341 / 0.410   1.471 / 1.366   2.266 / 2.220
Sign-off's drops       0.473 / 0.453   0.854 / 0.781   1.659 / 1.543
=====================  ==============  ==============  ==================
