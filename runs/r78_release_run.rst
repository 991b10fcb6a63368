=====================================
Run 78: Release Run at Commit 883ddd0
=====================================

Run 78 is ``make signoff THREADS=14`` in a fresh clone with an empty build
folder. It started at 19:18 on 2026-12-30 at commit 35d95db and took the
ECO stage's changes of commits eb3d9db and 883ddd0 before that stage ran:

- At 20:16, once the slice's route stage had written its stamp, the run was
  stopped and ``make signoff`` started again at eb3d9db in the same folder.
- At 20:30, during the slice's ECO stage, it was stopped again and started
  again at 883ddd0, after run 79's trial c.

The two commits change only ``eco.tcl``, ``eco.sh`` and the ECO's settings
in ``flow/backend.mk``, which no stage before the ECO reads. At 883ddd0
every stage from synthesis to the slice's route was up to date by the
content of its inputs, and the ECO and every later stage of both levels
ran at 883ddd0. From 20:31 the slice's ECO and final stages took 1,303 s,
the top's build 2,812 s beside the slice's sign-off, and the top's
sign-off 1,486 s beside the own checks. The run did not end: the machine
stopped at about 22:30, while the own checks' self-tests ran, and the
build folder and the clone were lost with it. ``make ir-levels`` and the
self-tests gave no result, and the ``runs/signoff.csv`` that ``--record``
wrote in the clone was lost, so the repository's copy still holds run 69's
figures.

1. Result
---------

The two sign-offs gave::

    SIGNOFF PASS oht_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN oht_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's one open item is its die area, 88,003 um2 against the goal of
70,400 um2, which ``signoff/pending`` lists (DR-34). The lock check was not
applicable in the clone. The ``runs/signoff.csv`` that ``--record`` wrote
there was lost before it was copied.

The table gives each level's figures from its sign-off (setup and hold
over every mode and corner, latency at SS) and the hold buffers from
``flow/scripts/hold_classes.tcl`` on the final databases.

=====================================  ==================  ==================
Figure                                 oht_slice           oht_top
=====================================  ==================  ==================
Cells, without taps and fill           33,207              14,194
Cell area (um2)                        5,336.5             1,850.7
Utilisation                            48.4%               26.7% outside the
                                                           slices
Hold buffers                           3,374 (344.3 um2)   476 (48.6 um2)
Worst setup, every mode (ps)           +4.2 at SS          +34.0 at SS
Worst hold, every mode (ps)            +5.0 at FF          +0.5 at FF
Mean register latency at SS (ps)       410.9               637.6
Clock slew at register pins, TT (ps)   46.9                37.5
Port skew at SS (ps)                   43.6                22.7
Clock power, sign-off (mW)             4.25                2.04
Static IR drop, sign-off VDD           0.473%              0.885%
Lines and branches covered             98.5%, 97.2%        98.7%, 97.5%
Mutants caught, all and control        27 of 30, 19 of 20  28 of 30, 18 of 20
Gate-level runs                        24 of 24            24 of 24
DRC and router violations              0                   0
=====================================  ==================  ==================

The slice's ECO met setup and hold on its first route. Three counter store
registers took the SLVT flavour and one delay cell went in front of
``u_ingress.cell_valid``::

    routed: setup WNS -45.2 ps, hold WNS -5.9 ps over both corners, 0 slew or capacitance violations
    3 registers short of setup took the SLVT flavour, setup WNS 5.0 ps, hold WNS -5.9 ps
    1 delay cells in front of hold endpoints, hold WNS 5.0 ps
    setup WNS on the extracted wires (ps) 3.0221
    hold WNS on the extracted wires (ps) 4.9580

The top's route met both, so its ECO kept the routed database::

    routed: setup WNS 34.0 ps, hold WNS 0.5 ps over both corners, 0 slew or capacitance violations
    no ECO needed, the routed database is kept as it is

At the top's global route the block clock balance buffered slices 0, 2
and 3 once each. The top's hold buffers hold 2 cells on input ports,
against 1,388 on the fabric bits in run 69::

    block clock round 0: u_slice0/clk registers at 648.5 ps, 25.0 ps before the register mean 673.5 ps
    block clock round 0: u_slice1/clk registers at 650.8 ps, 22.7 ps before the register mean 673.5 ps
    block clock round 0: u_slice2/clk registers at 644.5 ps, 29.0 ps before the register mean 673.5 ps
    block clock round 0: u_slice3/clk registers at 646.9 ps, 26.6 ps before the register mean 673.5 ps
    block clock round 1: u_slice0/clk registers at 682.8 ps, -5.0 ps before the register mean 677.9 ps
    block clock round 1: u_slice1/clk registers at 656.8 ps, 21.1 ps before the register mean 677.9 ps

2. Own Checks
-------------

The own checks ran beside the top's sign-off. These results were read
from the run's log and summaries before the machine stopped:

======================  ======  ================================================
Check                   Result  Figures
======================  ======  ================================================
``flat_timing``         FAIL    setup and hold met at SS, TT and FF in every
                                mode (setup +4.5 ps at SS; hold +0.5 ps at FF,
                                +10.5 ps at TT, +19.2 ps at SS); slew: 12 of
                                42,861 tree pins over 60 ps at SS, 4 at TT and
                                at FF
``power``               n/a     full load 57.92 mW of standard cells (top
                                4.59, slice 13.34) and 16.20 mW of SRAMs;
                                idle 11.0% and quarter load 33.8% of full;
                                its result line was not kept
``ir_workloads``        PASS    every workload within each level's share; top
                                at full load 0.903% VDD
``scan``                PASS
``floorplan``           PASS    slice 48.4%, SLVT 4.64% and 1.91%
``fourstate``           PASS
``selftests``           none    stopped with the machine
``ir_levels``           none    not started
======================  ======  ================================================

The twelve slow pins at SS are three in each slice::

    66.3 ps  u_sliceN/clkclone_3/A               (63.1 ps at TT, 63.0 ps at FF)
    60.7 ps  u_sliceN/clkbuf_leaf_16_clk_regs/A
    60.3 ps  u_sliceN/clkbuf_leaf_0_clk_regs/A

``clkclone_3`` stands 46.9 um from its BUFx24 driver on
``clknet_0_clk_root_regs``. Its slew is nearly the same at the three
corners, so it comes from the wire rather than the driver.

3. Against Release 1.4
----------------------

The table compares the figures that may not grow past release 1.4's.

=============================================  ============  ============
Figure                                         Release 1.4   Run 78
=============================================  ============  ============
Slice hold buffers                             2,876         3,374
Slice mean latency at SS (ps)                  430.4         410.9
Slice clock power, sign-off (mW)               3.85          4.25
Slice standard-cell power at full load (mW)    12.35         13.34
Top mean latency at SS (ps)                    674.7         637.6
Top clock power, sign-off (mW)                 2.55          2.04
Top standard-cell power at full load (mW)      5.39          4.59
Clock-tree pins over 60 ps at SS, worst (ps)   4, 63.1       12, 66.3
=============================================  ============  ============

The slice's hold buffers, clock power and standard-cell power stay above
release 1.4's. Of the 3,374 hold buffers, 1,517 are on scan inputs and
1,191 on input ports, and 1,546 sit in chains that meet hold at both
corners without them. Run 79 removed such chains in the ECO together with
other changes, and the routed result missed setup for a cause that was not
traced. The cause of the larger input-port class was not traced either
(DR-64).

4. Not Checked
--------------

- ``make handoff`` was not run on this build, so the integration notes
  keep the tree paths of the hand-off views of run 57.
- The slice's route stage gave different wires in runs 77 and 78 from
  inputs of the same content at the same thread count: the routed slice
  read setup at -38.2 ps in run 77 and -43.1 ps here, and the nets carry
  different names from the tree stage on. Which stage first differs was
  not traced, so a rerun of this build is not expected to repeat it
  exactly.
- The slice's figures rest on the SRAMs' abstract views, and every power
  figure that includes SRAM power is an estimate.
