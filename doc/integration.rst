==========================================
burzil-oht ODU Overhead Terminator
==========================================

------------------------------------------
Integration Notes
------------------------------------------

1 Block
=======

``oht_top`` is a hard block of 509.76 x 168.48 um (first floorplan) in ASAP7,
holding four placements of the hardened slice ``oht_slice`` (123.12 um square)
in a row along its south edge. Signals route on M1 to M7. M8 and M9 carry only
power. The ports and registers are given in the interface specification and
the behaviour in the specification.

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

=============  ==================  ==============================================
Reset          Minimum length      After release
=============  ==================  ==============================================
``rst_n``      34 ``clk`` cycles   2,048 ``clk`` cycles of memory initialisation
``presetn``    4 ``pclk`` cycles   APB ready once the core side has answered
=============  ==================  ==============================================

A core reset alone unprovisions every context and clears the counters, the
defect words and the expected traces, which software must write again. An APB
reset alone leaves the core and its traffic untouched. An APB transfer that
meets a core reset ends with ``pslverr``, or waits with ``pready`` low when it
starts during the reset. Cells are dropped while the block initialises.

4 Floorplan Constraints
=======================

Each slice has a 10 x 10 um keep-out at its south-east corner, reserved for
one of the chip's process and voltage monitors. It carries no cells and no
wires on any layer of the block, supply straps included, and no bump may lie
over it. In block coordinates, slice N (N = 0 to 3) has its keep-out from
(115.28 + 127.44 N, 6.48) to (125.28 + 127.44 N, 16.48) um. The block's LEF
carries these blockages on every layer.

The fabric ports are on the south edge, each under its slice in byte-lane
order, so the fabric must approach from the south. The event, BI and APB
ports are on the north edge: the event port in the middle, each BI port above
its slice and APB near the west end.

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
estimate. At present the flow reaches placement at both levels, and only the
slice's LEF and Liberty views are built (``make slice-abstract``). The
remaining views follow once routing and sign-off are in place.
