=====================================================
Power and IR Drop of the Workloads (Runs 16 and 26)
=====================================================

The figures below were made by ``make power-workloads``, ``make
ir-workloads`` and ``make ir-levels`` at commit 63e2c2f, on the final
databases of slice run 16 and top run 26 (the sign-off runs hashed them as
``afcb33fa34bc`` and ``b72ec12a63cb``), with ``POWER_JOBS=4``. Every figure
that includes SRAM power is an estimate, because each enabled SRAM counts
at the fixed figure of the specification, section 12.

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
corner of the sign-off's power check. 98.62% of the leaf pins carry
simulated activity. The rest, mostly SRAM read-data outputs and nets that
Verilator merges, take OpenSTA's propagated activity. The SRAM views are
read without their power tables, and an SRAM whose ``ce_in``, ``ren_in`` or
``wen_in`` is high in any cycle of the window counts at its fixed figure.

The ``open`` case takes the ``full`` activity and sets every leaf pin that
carries a clock (tree buffers and inverters, both pins of each of the 1,073
clock gates, register and macro clock pins, 40,841 pins in all) to two
transitions per period of its clock at a duty of one half. Data pins keep
the full load's activity, and every SRAM counts. This is the full load's
data with every gated clock at the rate of its ungated clock. The
registers' data is not simulated again, so the case holds the data
switching of the full load and adds all the clock switching.

2 Power
=======

The power of each case is given below in mW. The clock column is the tree
buffers, inverters and gates, and is part of the standard cells.

=========  ========  =========  =======  =======  ==========  =========  ===========
Case       Internal  Switching  Leakage  Clock    Std. cells  SRAMs on   SRAM, total
=========  ========  =========  =======  =======  ==========  =========  ===========
full       34.566    18.003     0.294    16.101   52.864      15 of 15   16.2, 69.06
quarter    11.781    5.464      0.316    6.580    17.560      6 of 15    7.5, 25.06
idle       3.985     1.209      0.324    3.238    5.517       0 of 15    0.0, 5.52
open       72.369    29.677     0.275    48.905   102.321     15 of 15   16.2, 118.52
=========  ========  =========  =======  =======  ==========  =========  ===========

The targets of the specification are met with the margins below.

=========================  ===========  =======================
Target                     Limit        Measured
=========================  ===========  =======================
Idle standard cells        15% of full  10.4% (5.517 mW)
Quarter standard cells     40% of full  33.2% (17.560 mW)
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

The sign-off's power check gives 114.33 mW for the top at full load over the
same window. It is compared with the own figure below, in mW.

===================================  ========================  ========================
Part                                 Sign-off                  Own
===================================  ========================  ========================
Top's standard cells                 3.69                      3.72
Standard cells of each slice         12.29 (u_slice0, counted  12.26 to 12.30 (each
                                     for all four)             instance)
All standard cells                   52.87                     52.86
SRAMs at their fixed figures         16.20 (all 15)            16.20 (15 enabled)
SRAM views' own power tables         45.27                     not counted
Total                                114.33                    69.06 (estimate)
===================================  ========================  ========================

The standard cells agree within 0.01%, and the top's own cells within 1%.
The whole difference of 45.27 mW lies in the SRAMs. The sign-off reads the
fakeram views with their power tables, which state 1.345 pJ a clock edge
(about 5.5 mW for each regfile at 1 GHz), and adds the fixed figure of each
SRAM on top. The specification counts each SRAM at its fixed figure alone,
so the own total of 69.06 mW is the full load in the specification's terms.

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
full       0.260      0.234      0.877      0.783      1.421        1.271
quarter    0.260      0.234      0.774      0.776      1.293        1.263
idle       0.079      0.071      0.403      0.493      0.602        0.705
open       0.284      0.237      1.514      1.390      2.248        2.034
sign-off   0.476      0.465      0.889      0.807      1.706        1.590
=========  =========  =========  =========  =========  ===========  ===========

Every case holds the slice's share of 0.8%, the top's share of 1.6% and 3%
for the sum at 1.25 times its power. The open case is judged at 1.25 times
its own power, and the top's VDD keeps 0.086 points of its share there. The
worst points are the regfile gates beside ``u_regfile1`` in the slice (69.0,
69.4 um), the fabric input buffers on the top's south row (198.4, 0.8 um) at
full load, the supply pins of ``u_slice1`` (204.2, 61.3 um) with every gate
open, and a clock delay cell at the top's north-east corner (501.2, 166.1
um) in idle. The quarter load drives slice 0 at line rate, so its slice
drop equals the full load's.

The sign-off row reads the ``ir`` check of each level's own run. Its slice
drop is higher because its regfiles draw their views' tables as well, at
the very place of the worst drop. Its top drop is close to the own figure
although its slices draw 26.39 mW each against 15.19 mW here, because it
takes the kit's layer resistances and feeds the top over its M9 pin shapes,
where the own analysis takes the platform's resistances and feeds points
under the pads.

5 Excerpts
==========

From ``make power-workloads``::

    POWER open    every clock gate open: 1073 gates, 40841 clock pins at their clock's full rate
    POWER PASS  quarter standard-cell power 17.560 mW is 33.2% of full load 52.864 mW, target 40%
    POWER PASS  idle standard-cell power 5.517 mW is 10.4% of full load 52.864 mW, target 15%
    POWER PASS  idle has 0 of 15 SRAMs enabled over 2000 cycles (2000 ns), target none
    Sign-off full load 114.33 mW: standard cells 52.87 mW (top 3.69, slice 12.29 four times), SRAMs 61.47 mW
      of which 16.20 mW are the fixed figures of all 15 SRAMs and 45.27 mW the fakeram views' own tables
    POWER NOTE  standard cells -0.00% against the sign-off (top +0.98%, slice -0.01%)

From ``make ir-workloads`` and ``make ir-levels``::

    IR PASS  open    top   VDD drop 10.60 mV, 1.514% of 0.70 V, share 1.6%, parasitics extracted
    IR PASS  full     VDD  slice 0.260% + top 0.877% = 1.137%, 1.421% at 1.25 times, limit 3.0%
    IR PASS  open     VDD  slice 0.284% + top 1.514% = 1.799%, 2.248% at 1.25 times, limit 3.0%

The self-tests fail on their cases in ``tests/cases``::

    POWER FAIL  idle enables u_slice2/u_regfile1.u_macro in 3 cycles (ren_in 3 wen_in 0)
    IR FAIL  open     VDD  slice 0.900% + top 1.700% = 2.600%, 3.250% at 1.25 times, limit 3.0%

The three targets took 20 min 22 s, 5 min 25 s and under a second. The
Verilator build takes 8.6 min of the first and the full run's simulation
about 8 min. The self-tests took 2 min 35 s.

6 Limits
========

The following was not measured or stays open.

- Activity comes from simulation without cell delays, so glitch power is
  left out, as in the sign-off.
- Verilator's SAIF counts one transition at the start of the window on
  every net that is high there. With one transition taken off every net,
  idle reads 5.484 mW instead of 5.517 mW, so the idle figure is at most
  0.033 mW high. The full and quarter windows are longer, and their error
  is smaller.
- Each simulation ends with its window, so the testbench's own verdict is
  not reached in these runs.
- The open case does not simulate the registers' data again with the gates
  open, and its IR drop was analysed with the specification's SRAM figures
  only, not with the views' tables that the sign-off adds.
- The slice's IR is analysed for ``u_slice0`` alone, and only at TT.

7 Release Run
=============

The same targets ran in ``make signoff`` of the release (runs 30 and 32,
record of run 33, commit b6aa7ef), over the same windows. The figures of
that run are given below, and every figure with SRAM power is an estimate.

=====================  ===================  ================  ==================
Case                   Standard cells (mW)  SRAMs (mW)        Share of full load
=====================  ===================  ================  ==================
Full load              55.460               16.2, 15 of 15    n/a
Quarter                18.236               7.5, 6 of 15      32.9%
Idle                   5.523                0.0, 0 of 15      10.0%
Every gate open        105.047              16.2, 15 of 15    n/a
=====================  ===================  ================  ==================

The standard cells read +0.01% against the sign-off's figure over the same
window (top +1.13%, slice -0.03%). The drops of that run are listed below
in percent of 0.70 V, with the sum of both levels at 1.25 times against 3%.

=====================  ==============  ==============  ==================
Case                   Slice VDD/VSS   Top VDD/VSS     Sum x 1.25 VDD/VSS
=====================  ==============  ==============  ==================
Full load              0.271 / 0.257   0.903 / 0.816   1.468 / 1.341
Quarter                0.271 / 0.257   0.806 / 0.809   1.346 / 1.332
Idle                   0.071 / 0.076   0.313 / 0.353   0.480 / 0.536
Every gate open        0.280 / 0.266   1.557 / 1.424   2.296 / 2.113
Sign-off's drops       0.476 / 0.465   0.911 / 0.826   1.733 / 1.614
=====================  ==============  ==============  ==================
