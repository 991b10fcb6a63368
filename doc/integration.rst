==========================================
burzil-oht ODU Overhead Terminator
==========================================

------------------------------------------
Integration Notes
------------------------------------------

1 Block
=======

``oht_top`` is a hard block in ASAP7 holding four placements of the hardened
slice ``oht_slice`` in a row along its south edge. At the latest placement
(run 8) the block is 459.216 x 148.500 um and the slice 114.48 um square. The
outline follows the slice and is not final until both levels are routed.
Signals route on M1 to M7. M8 and M9 carry only power. The ports and
registers are given in the interface specification and the behaviour in the
specification.

2 Clocks
========

The block has two clocks, which are asynchronous to each other. Their
requirements at the block pins are as follows.

==========  ==========  ==========  ===========  ==================================
Clock       func        mbist       shift        Notes
==========  ==========  ==========  ===========  ==================================
``clk``     1.000 ns    1.000 ns    10 ns        driven by a BUFx4 or stronger
``pclk``    10 ns       10 ns       10 ns        asynchronous to ``clk``
==========  ==========  ==========  ===========  ==================================

The block has no clock outputs. Clock gating is internal, and every gate takes
``scan_en`` as its test enable. Port budgets count from the mean clock arrival
at the port registers, with 30 ps setup and 8 ps hold uncertainty.

3 Resets
========

Both resets are active low and may be asserted and released at any time, in
any order. Each is synchronised inside the block. The minimum lengths are
given below.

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

4 Floorplan Constraints
=======================

Each slice has a 10 x 10 um keep-out at its south-east corner, reserved for
one of the chip's process and voltage monitors. It carries no cells and no
wires on any layer of the block, supply straps included, and no bump may lie
over it. Slice N (N = 0 to 3) sits at x = N (S + c) above a band of 4.32 um,
where S is the slice side and c the channel of 0.432 um, so its keep-out lies
from (N (S + c) + S - 10, 4.32) to (N (S + c) + S, 14.32) um in block
coordinates. The keep-outs of the two placed outlines are given below. The
block's LEF carries these blockages on every layer.

=====  ==========  =========  ================================================
Run    Slice S     Block      Keep-out of slice N (um)
=====  ==========  =========  ================================================
6      125.28 um   502.416 x  (115.28 + 125.712 N, 4.32) to
                   156.600    (125.28 + 125.712 N, 14.32)
8      114.48 um   459.216 x  (104.48 + 114.912 N, 4.32) to
                   148.500    (114.48 + 114.912 N, 14.32)
=====  ==========  =========  ================================================

The fabric ports are on the south edge, each directly under the matching pin
of its slice in byte-lane order, so the fabric must approach from the south.
The other ports are on the north edge. The event port is in the middle, with
``clk`` and ``rst_n`` 20 um east of it. Each BI port is above its slice, APB
above the west part of slice 0 and scan above the east part of slice 3. All
pins are on M5.

5 Supply and Bumps
==================

The block has one supply, ``VDD``, and ground ``VSS``. Supply enters from
``VDD`` and ``VSS`` bumps alternating at 50 um pitch in both directions over
the whole block, each feeding the M9 straps of its own net beneath its pad.
The block's M8 and M9 straps are the supply pins. The static IR drop is
budgeted at 1.9% in the top and 0.5% in the slices, which is 2.4% at full load
and 3% at 1.25 times full load. Power and IR figures that include SRAM power
count each SRAM at its stated power and are estimates.

6 Hand-off Views
================

The block is handed off with the views listed below, built by the
repository's Makefile from a clean checkout.

=====================  ======================================================
View                   Content
=====================  ======================================================
GDS                    layout of the top with the slices merged
LEF                    abstract, with the keep-out blockages on every layer
Liberty                timing at the slow, typical and fast corners
Netlist                Verilog netlist after scan insertion and routing
SPEF                   parasitics of the routed top, per corner
SDC                    constraints for ``func``, ``shift`` and ``mbist``
=====================  ======================================================

Timing through the SRAM macros rests on their typical-only models and is an
estimate. At present both levels have been placed (runs 7 and 8) and the
clock tree stage is in the flow. Only the slice's LEF and Liberty views are
built (``make slice-abstract``), from the placed slice. The remaining views
follow once routing and sign-off are in place.
