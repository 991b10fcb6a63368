==========================================
burzil-oht ODU Overhead Terminator
==========================================

------------------------------------------
Sign-off Checks of the Project
------------------------------------------

1 Scope
=======

Both levels are signed off by the ``signoff`` command, in one whole run of
``oht_slice`` and one of ``oht_top``. Each run is configured in
``signoff/oht_slice.toml`` or ``signoff/oht_top.toml``. These files give the
modes with their constraint files, the macros, the scan logic that the flow
inserts and the workload of the ``power`` check, which is the testbench's
``full`` run over its measurement window. The top's file also names the slice
as a hardened block and lists the allowed structures and clock-domain
crossings, each with its reason. Each configuration includes the locked
limits of its level (``signoff/oht_slice.limits.toml``,
``signoff/oht_top.limits.toml``). They hold the level's share of the static
drop, the signal and supply layers, the fixed power of each SRAM, the clocks,
the top's port budgets and the goals. The outline joined them at RTL freeze as
die-area goals of 13,550 um2 for the slice and 70,400 um2 for the top. Misses
that are still open stand in ``signoff/pending``.

The project's scripts cover the targets of the specification that the
command does not measure. They read the final files of both levels, which
``make signoff-build`` writes, and print one ``PASS`` or ``FAIL`` line for
each figure. A script that cannot run (a missing file, tool or report
section, a line it cannot read, a crash or a time-out) fails. Each check has
a self-test that must fail on a bad case in ``tests/cases`` (section 9).

The checks, their make targets and their outputs are listed below. The
scripts lie in ``scripts/``, and the targets in ``flow/signoff.mk`` and
``flow/checks.mk``.

=========================  ===================  ==========================  ============================
Check                      Make target          Scripts                     Output
=========================  ===================  ==========================  ============================
Power of the workloads     ``power-workloads``  ``power_sim.sh``,           ``build/power/workloads``
                                                ``power_window.sv``,
                                                ``power.tcl``,
                                                ``power_gates_open.tcl``,
                                                ``power_summary.tcl``
IR drop of each workload   ``ir-workloads``     ``ir_workload.tcl``         ``build/power/ir``
IR drop of both levels     ``ir-levels``        ``ir_levels.tcl``           printed
Flat timing, clock slew    ``flat-timing``      ``flat_sta.tcl``            ``build/ownchecks/flat``
Floorplan, SLVT share      ``floorplan-final``  ``check_floorplan.tcl``,    printed
                                                ``vt_share.tcl``
Scan shift                 ``scan-final``       ``scan_shift.sh``,          ``build/checks/scan_slice``,
                                                ``scan_shift.tcl``,         ``build/checks/scan_top``
                                                ``scan_shift.sv``
Four-state reset           ``fourstate``        ``fourstate_reset.sh``,     ``build/checks/fourstate``
                                                ``fourstate_reset.sv``
=========================  ===================  ==========================  ============================

The final files are taken from make variables (``FINAL_SLICE_V``,
``FINAL_SLICE_SPEF``, ``FINAL_SLICE_ODB`` and the same for ``TOP``), which
default to ``build/oht_slice/final/`` and ``build/oht_top/final/``. A trial on
an earlier stage sets them, with ``CLOCKS=ideal`` where no tree is built and
empty SPEF names, which the output then reports as a trial without
parasitics. The four-state reset simulation reads the RTL, not the final
files.

In CI, ``make test`` runs the command's ``lock``, ``design``, ``bench`` and
``coverage`` checks on both levels, with ``mutants`` at the top, and
``signoff run --early`` on the placed slice and the top's netlist. The
floorplan check of section 5 and its self-test run there on the slice after
global placement (``make ci-flow``).

2 Power of the Workloads
========================

The testbench's ``full``, ``quarter`` and ``idle`` runs are simulated in
Verilator on the final netlists, the top's with the slice's netlist under
each of its four instances. Cell models come from the kit's TT Liberty through
Yosys, with the clock gate written as a latch and an AND. ``power_window.sv``
is bound into the testbench. It opens the activity file at
``window_from_ns``, the first cycle in which every loaded port carries a cell
(or, in ``idle``, once the queues have drained), and ends the
simulation when the testbench closes its window, because Verilator's SAIF
counts every toggle until the file closes. The SAIF's duration is then set to
the window's length. The ``full`` window is the one that the ``power`` check
of the sign-off measures. A run that stops with an error, reports a testbench
failure before its window ends or never opens its window fails the check. The
testbench's own verdict is not reached in these runs.

OpenSTA then reads the same netlists, the top's SPEF and the slice's SPEF
under each instance path, the top's constraints in ``func`` and the SAIF, at
the TT corner. Each SRAM view is read as a copy without its power groups,
made by ``liberty_copy.tcl`` under ``build/power/liberty``, because the
views state an energy for every clock edge while the specification counts
each SRAM at a fixed figure (specification, section 12). At least 98% of the
leaf pins must carry simulated activity. Standard-cell power is the sum of
internal, switching and leakage power over every instance but the SRAMs. It
is given for the top's own cells and for each slice instance, and the tree
buffers, inverters and clock gates are also given apart as the clock's part
of it.

An SRAM counts as enabled when its ``ce_in``, ``ren_in`` or ``wen_in`` is
high in any cycle of the window, and then draws its fixed figure from the
``[power.macro_mw]`` tables of the locked limits. The cycles in which each
enable is high are counted from its duty over the window. All 15 SRAMs must
be found. Every total that includes SRAM power is an estimate.

A fourth case, ``open``, has every clock gate open. It takes the full load's
activity and sets every leaf pin that carries a clock to two transitions per
period of its fastest clock at a duty of one half (``power_gates_open.tcl``).
The data pins keep the full load's activity, and every SRAM counts. This is
the case in which the specification, section 12, requires the IR limit to
hold as well.

``power_summary.tcl`` judges standard-cell power alone against the limits of
section 7. It prints the four cases side by side, each level's standard-cell
power and each SRAM's enabled cycles in every workload. Where the sign-off
reports of both levels exist, it sets the command's full-load figure beside
the project's, split into standard cells and SRAMs, and judges nothing by it.
The ``report_power`` output, figures and log of each case and the summary are
written to ``build/power/workloads``.

3 IR Drop
=========

3.1 Each Workload
-----------------

``ir_workload.tcl`` gives the static IR drop of each level in each of the four
cases of section 2, in eight OpenROAD sessions of one thread each. A session
reads the level's final database and SPEF, the kit's TT Liberty with the SRAM
copies of section 2, the level's constraints in ``func`` and the case's SAIF,
and analyses ``VDD`` and ``VSS`` at 0.70 V. The ``open`` case opens the clock
gates as in section 2. Layer resistances are those of the platform's
``setRC.tcl``, with the extraction rules' values for M8 and M9, which the
platform leaves without one.

The slice is analysed as ``u_slice0``, the slice that the ``quarter`` load
drives, and is fed at its own supply pins. The top is fed at points every 2 um
on the M9 straps under each bump pad (specification, section 12), read from
``build/oht_top/oht_top_sources.toml``, which the top's grid stage writes.
At the top each slice instance is read through the slice's typical view and
draws its own standard-cell power of the case and the power of its enabled
SRAMs, both taken from the power check's figures. Every enabled SRAM draws its
fixed figure.

Each rail is judged at the case's own power against the level's share, which
is ``ir_drop_pct`` of its locked limits. ``ir-workloads`` reads the activity
and figures that ``power-workloads`` leaves, and fails where they are
missing. The voltage of every node (``CASE_LEVEL_NET.csv``), the log of each
analysis and the drop of each rail (``CASE_LEVEL.drops``) are written to
``build/power/ir``.

3.2 Both Levels Together
------------------------

The drops of the two levels add at a slice's cells, and the limit holds at
1.25 times the power, where a static drop scales with the current
(specification, section 12). ``ir_levels.tcl`` adds the slice's and the top's
drop on each rail, scales the sum by 1.25 and judges it. The sum is taken once
from the ``ir`` check of each level's sign-off run, read from
``build/signoff/oht_slice/report.json`` and
``build/signoff/oht_top/report.json`` with the verdict, time and database
hash of each, and once for each case of section 3.1 from its ``.drops``
files. The ``open`` case is scaled from its own power. The result is printed
only.

4 Flat Timing and Clock-Tree Slew
=================================

``flat_sta.tcl`` times the whole block in OpenSTA, one corner and one mode to
a session, in nine sessions (SS, TT and FF in ``func``, ``shift`` and
``mbist``), two at a time. A session reads the top's final netlist with the
slice's netlist under its four instances, the top's SPEF and the slice's SPEF
under each instance path, and ``constraints/oht_top.sdc`` with
``constraints/oht_top_scan.sdc``, with ``SIGNOFF_MODE`` and
``SIGNOFF_CORNER`` set. The sequential views are read as copies in which the
clock gates' enabled arcs carry no ``when`` condition (``liberty_copy.tcl``,
under ``build/ownchecks/liberty``), so that the registers behind a gate that
``scan_en`` holds open in ``shift`` stay timed.

The session stops where a loaded net has no parasitics, which catches a slice
instance whose SPEF missed its path. Only the tree's dummy loads, whose
outputs drive nothing, and unread ports may stay bare. It also stops where no
path is constrained. Setup and hold are judged at every corner in every
mode. The ``FLAT`` line gives the worst and total negative slack of each and
the number of failing endpoints, and the report lists the five worst paths
of each and every failing endpoint.

The same sessions read the slew of every leaf pin that carries a clock
(buffers, inverters, clock gates, muxes, register and macro clock pins and the
slices' clock ports), the worse of its rise and fall. Every such pin is judged
against the limit of section 7, at every corner and in every mode. The limit
is the slew that the clock tree stage sets with ``set_max_transition -clock_path`` and builds to at SS.
The constraint files set no clock-path limit. Each pin over the limit is
listed with the timing report in
``build/ownchecks/flat/flat_CORNER_MODE.txt``.

5 Floorplan and SLVT Share
==========================

``floorplan-final`` runs ``check_floorplan.tcl``, the same script that CI
runs on the placed slice, on each level's final database with the level's
flow settings (``flow/config.mk`` with ``flow/slice.mk`` or
``flow/top.mk``). It first holds the settings to the plan (utilisation, last
signal layer, supply layer and keep-out size) and then checks the layout
against the items below. Its targets are typed in the script from the
specification, sections 10 and 11.

=================  ===========================================================================
Item               Limit
=================  ===========================================================================
Utilisation        at most one point above the plan's 48% (slice) or 55% (top, outside the
                   slices), fill and decap not counted, and at least the plan's figure
                   divided by the level's growth setting, less one point
Outline            slice square within 2%, top 3:1 within 0.3
Keep-out           10 x 10 um at the south-east corner of the slice and of each slice
                   instance at the top, with no cell, row, pin or wire, and closed by an
                   obstruction on every routing layer up to the supply layer
Pins               fabric pins on the south edge in port and byte-lane order from west to
                   east, the rest on the north edge, none above the last signal layer, and
                   at the top each backward indication over its slice, the event port in the
                   middle third and APB in the west quarter
Macros             inside the core with their pins facing the planned sides, and the trace
                   RAMs at the two ends of the slice row facing it
Routing layers     no signal wire above M5 (slice) or M7 (top), no supply wire above M6 or M9
Scan chains        eight chains from ``scan_in`` to ``scan_out``, every scan flop on one,
                   lengths within 5% plus two flops, none ending on a synchroniser's first
                   stage
=================  ===========================================================================

A miss of the lower utilisation bound that stands in ``signoff/pending``
under ``slice_utilisation`` or ``top_utilisation`` is printed as ``open`` and
is not counted. Every other miss fails.

``floorplan-final`` then runs ``vt-share`` on both databases. ``vt_share.tcl``
counts the standard cells of each level by threshold voltage, with taps,
fill, decap, macros and the slice instances set aside, and judges the SLVT
share against the limit of section 7. A cell of no known threshold voltage
fails the check.

6 Scan Shift and Four-State Reset
=================================

``scan-final`` runs the scan shift simulation on the final netlists, of the
slice alone and of the top twice, once with each slice as a stub that joins
its ``scan_in`` to its ``scan_out`` and once with the slice's netlist under
each instance. ``scan_shift.tcl`` traces the eight chains through the
netlist, with the length, lockup latches and inversions of each, and fails on
an open or forked chain or on a scan flop on no chain. Verilator then shifts
a different pattern into each chain (a walking one, a walking zero,
alternating bits and an LFSR sequence) on the 10 ns shift clock, with cell
models from the TT Liberty, and compares every bit at ``scan_out``. Two chains
that are swapped or shorted together therefore fail.

``fourstate`` simulates the RTL of ``oht_top``, the file list of
``designs/oht_top.json``, in Icarus from an all-unknown start, with the kit's
clock gate cell. ``rst_n`` is held for 35 ``clk`` cycles and ``presetn`` for 4
``pclk`` cycles, the minimum lengths of the specification, section 9.3. For
3,000 ``clk`` cycles after reset, every valid and ready, every slice reset,
configuration handshake and BIST signal at the slice boundaries, and the APB
``pready`` and ``pslverr`` are sampled at each edge. Data inputs stay unknown
while their qualifiers are low.

7 Limits
========

The limit of each check and the place that it is taken from are given below.

==============================  ==============================  ======================================
Figure                          Limit                           Source
==============================  ==============================  ======================================
Idle standard-cell power        at most 15% of full load        specification's target, in
                                                                ``power_summary.tcl``
SRAMs enabled in idle           none in any cycle               specification's target, in
                                                                ``power_summary.tcl``
Quarter-load standard-cell      at most 40% of full load        specification's target, in
power                                                           ``power_summary.tcl``
SRAM power                      fixed figure of each macro      ``[power.macro_mw]`` of the locked
                                when enabled                    limits (specification, section 12)
Simulated activity              at least 98% of leaf pins       ``power.tcl``
Slice drop per rail             0.8% of 0.70 V                  ``ir_drop_pct`` of
                                                                ``signoff/oht_slice.limits.toml``
Top drop per rail               1.6% of 0.70 V                  ``ir_drop_pct`` of
                                                                ``signoff/oht_top.limits.toml``
Both levels per rail            3% at 1.25 times the power      specification, section 12, as
                                                                ``IR_TOTAL_PCT`` and ``IR_SCALE`` in
                                                                ``flow/signoff.mk``
Flat setup and hold             no negative slack               ``constraints/oht_top.sdc`` and
                                                                ``constraints/oht_top_scan.sdc``
Clock-tree slew                 60 ps at every tree pin         ``CLOCK_SLEW_PS`` in
                                                                ``flow/signoff.mk``, the tree stage's
                                                                ``set_max_transition -clock_path``
Floorplan items                 as listed in section 5          ``check_floorplan.tcl``
SLVT share                      at most 25% of the standard     specification's target, as
                                cells of each level             ``SLVT_CAP_PCT`` in ``flow/config.mk``
Scan shift                      every chain shifts its pattern  ``scan_shift.sv``
                                without a mismatch
Four-state reset                no sample of x or z             ``fourstate_reset.sv``
==============================  ==============================  ======================================

The level shares of the static drop follow from the 3% limit at 1.25 times
full-load power, which is 2.4% at full load, split between the levels by the
first routed drops (specification, section 12).

8 Whole Run
===========

``make signoff`` runs ``scripts/signoff.sh``, which takes the steps below in
order. Every step runs even when an earlier one failed. Each step's log is
written to ``build/ownchecks/signoff/STEP.log`` and its ``PASS``, ``FAIL`` and
``OPEN`` lines are repeated on the terminal. A level's sign-off step passes
only when its report gives ``SIGNOFF PASS``, so an open verdict fails it here.
The last lines list each failed step.

==  =========================================================  ====================================
No  Step                                                       Output
==  =========================================================  ====================================
1   ``make signoff-build``, the slice with its views and the   ``build/oht_slice/final``,
    top to GDS                                                 ``build/oht_slice/views``,
                                                               ``build/oht_top/final``
2   ``signoff run signoff/oht_slice.toml``                     ``build/signoff/oht_slice``
3   ``signoff run signoff/oht_top.toml``                       ``build/signoff/oht_top``
4   ``make power-workloads``                                   ``build/power/workloads``
5   ``make ir-workloads``                                      ``build/power/ir``
6   ``make ir-levels``                                         printed
7   ``make flat-timing``                                       ``build/ownchecks/flat``
8   ``make floorplan-final``                                   printed
9   ``make fourstate``                                         ``build/checks/fourstate``
10  ``make scan-final``                                        ``build/checks/scan_slice``,
                                                               ``build/checks/scan_top``
11  ``make -k signoff-selftest fourstate-selftest``            ``build/power``,
    ``scan-shift-selftest vt-share-selftest``                  ``build/ownchecks``,
                                                               ``build/checks``
==  =========================================================  ====================================

The sign-off runs take ``-j`` from ``THREADS`` (8 unless set). The power
simulations run ``POWER_JOBS`` workloads at a time (4 unless set).

9 Self-Tests
============

Each self-test passes only when its check fails on the bad case with the line
given below, so that a check that fails for another reason fails the
self-test too.

============================  ================================================  ==================================
Make target                   Bad case in ``tests/cases``                       Line that must appear
============================  ================================================  ==================================
``power-selftest``            ``power_idle_over``, idle at 20% of full load     ``POWER FAIL  idle standard-cell
                                                                                power ... is 20.0% of full load``
``power-selftest``            ``power_idle_sram_on``, one regfile of            ``POWER FAIL  idle enables
                              ``u_slice2`` read in 3 idle cycles                u_slice2/u_regfile1.u_macro in 3
                                                                                cycles``
``ir-workloads-selftest``     ``ir_top_hot``, ``u_slice0`` drawing 5 W, on      ``IR FAIL  hot     top   VDD
                              the top database that ``FINAL_TOP_ODB`` names,    drop``
                              without SPEF and with ideal clocks
``ir-levels-selftest``        ``ir_slice_report.json`` and                      ``IR FAIL  sign-off VDD ...
                              ``ir_top_over_report.json``, top at 2.1% over     3.225% at 1.25 times``
                              a slice at 0.48%
``ir-levels-selftest``        ``ir_levels_open_over``, slice 0.9% and top       ``IR FAIL  open     VDD ...
                              1.7% with every gate open, while its ``full``     3.250% at 1.25 times``
                              case must pass
``flat-timing-selftest``      ``flat_sta_long_path.v`` and ``.sdc``, 120        ``FLAT FAIL  ss func  setup WNS
                              inverters between two flops at 1 ns, clock        -...`` and ``SLEW FAIL  ss func``
                              through an inverter loaded with 80 fF
``flat-timing-selftest``      ``flat_sta_unannotated.spef``, one net of the     ``FLAT FAIL  ss func: ... loaded
                              same case annotated                               nets without parasitics``
``fourstate-selftest``        ``fourstate_reset_sync_divided.sv`` in place of   ``FOURSTATE FAIL  ... samples of
                              the reset synchroniser, loading on an unreset     control outputs unknown after
                              divider                                           reset``
``scan-shift-selftest``       ``scan_slice_enable_tied.v``, a small slice       ``SCAN FAIL  1 of 8 chains do not
                              with one scan enable tied low                     shift the pattern``
``vt-share-selftest``         ``vt_share_slvt_heavy.v``, three SLVT cells in    ``VT FAIL  vt_share_slvt_heavy
                              eight                                             SLVT 37.50% of 8 cells``
``check-floorplan-selftest``  ``floorplan_signal_layer_m6.mk``, slice signals   ``FAIL  signal layers end at M6``
                              routed to M6
============================  ================================================  ==================================

Each check has been seen to fail on its case. The power and IR self-tests
were run at commit 63e2c2f, as the run record Power and IR Drop of the
Workloads (Runs 16 and 26), section 5, gives. The flat-timing cases were run
at commits e94326c (setup -446.5 ps on 8 endpoints and hold -210.6 ps on 4)
and 3ac4b4b (491 loaded nets without parasitics). The four-state, scan and
SLVT self-tests were run when their checks were added (commits 1bd62d8,
28446c1 and abb3588), and the floorplan self-test runs in ``make ci-flow`` on
every landing. ``make signoff`` runs all
but the floorplan self-test in its last step.

10 Hand-off Views
=================

``make handoff`` (``flow/handoff.mk``) writes the views of both levels from
their final databases into ``build/handoff/oht_slice`` and
``build/handoff/oht_top``. These are the routed database, GDS, abstract,
timing views at SS, TT and FF, netlist, SPEF and an SDC for each mode and
corner, and at the top the slice's SPEF and the bump list. Each timing view
and SDC is written in a session of its own corner. The files are described in
the Integration Notes, section 10. ``make handoff`` is not a step of
``make signoff``. It reads the same final databases, through the targets
``slice-views`` and ``top-final``.

11 Records
==========

The figures of these checks are recorded with the run that made them, in the
run records under ``runs/`` and in the README's table of targets. Those of
slice run 16 and top run 26 are in the run record Power and IR Drop of the
Workloads (Runs 16 and 26). A miss of a check that is still open stands in
``signoff/pending`` under a key without a colon (``top_utilisation`` after
run 49; ``flat_timing`` and ``clock_tree_slew`` too after run 43), with its
figure and run. Only the floorplan check reads that list, and only for the
lower utilisation bound.

12 Limits of the Checks
=======================

The following is not measured by these checks or is taken in a simpler way
than in the sign-off.

- Activity comes from simulation without cell delays, so glitch power is
  left out.
- Verilator's SAIF counts one transition at the start of the window on every
  net that is high there, which raises the short ``idle`` window most.
- The ``open`` case does not simulate the registers' data again with the gates
  open. It holds the full load's data switching and adds all the clock
  switching.
- The per-workload IR reports take the platform's layer resistances and feed
  the top at points under the pads, so their drops differ from those of the
  sign-off's ``ir`` check. The slice is analysed as ``u_slice0`` alone, and
  only at TT.
- Flat timing reads each level's single extraction at every corner, because
  the kit has one set of extraction rules.
- The scan shift simulation has no cell delays. It checks the chains' order
  and polarity, and the shift timing is left to the ``shift`` mode of flat
  timing and of the sign-off.
- An unknown that only the netlists produce is not seen by the four-state
  simulation, which reads the RTL.
