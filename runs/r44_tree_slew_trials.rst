=====================================================
Run 44: Clock-Tree Slew Read Against the Routed Wire
=====================================================

Run 44 read why ``make flat-timing`` of run 43 found 76 of 42,041 tree
pins over 60 ps at SS, measured how far each parasitic estimate of the flow
lies from the routed slew, and tried the tree and global route stages that
came of it on the top's placement of run 42. It ran at THREADS 4 in scratch
folders, apart from the release build. Commit 1ea6142 holds the stages as
they stood after these trials.

Where the slew came from
========================

On the final top of run 42, with its SPEF at SS, every slow pin of the top's
tree sat on a net whose driver was strong and far away: the driver's own
output was clean, and the wire made the slew.

=====================================  =========  ============  ==========
Net (driver)                           Driver     Driver slew   Slowest
                                                  to loads      load
=====================================  =========  ============  ==========
``clknet_3_5_0_u_trace.clk_tim``       BUFx24     20.1 ps,      90.0 ps
                                                  60 to 75 um
``clknet_3_2_0_u_trace.clk_tim``       BUFx24     36.6 ps,      79.2 ps
                                                  60 to 75 um
``clknet_4_7__leaf_clk_regs``          BUFx24     25.8 ps,      82.6 ps
                                                  30 to 70 um
``clknet_1_0_0_clk`` (macro trunk)     BUFx24     19.7 ps,      95.2 ps
                                                  162 um
=====================================  =========  ============  ==========

The first net's routed wire runs 58 um on M4 from the driver to its ten
loads, which stand within 17 um of each other. Upsizing, which the tree
stage did, cannot help such a net.

In the slice, the clock port's own net ran from the pin at the north edge
(74.8, 114.4 um) to the root buffer at (41.0, 48.5 um), 75 um away, with a
second load by the pin. Alone, the slice read 102.7 ps at the root buffer's
input; in flat timing 72 ps, behind the top's delay buffer. The ingress
tree's root (a BUFx12 with 54 ps at its own output) left 62 to 69 ps at four
of its eleven loads.

How far the estimates lie from the routed slew
==============================================

Each estimate was read on the same tree as the routed slew of run 43, at
SS, on every tree pin whose routed slew was over 45 ps (134 pins of the
top):

========================================  ===========  ============  ===========
Clock wire estimate on the placement      Estimate /   Worst under-  Pins over
                                          routed,      estimate      60 ps that
                                          mean         (ps)          it misses
========================================  ===========  ============  ===========
M5, as the tree stages set it             0.794        44.9          43
M3                                        1.071        26.7          6
M2                                        1.385        22.0          2
Platform default (51 ohm/um)              1.331        22.1          6
========================================  ===========  ============  ===========

The global route's parasitics, from run 42's database routed again with the
stage's settings, were closer:

=====  ==================  =============================  =====================
Level  Pins (routed over)  Routed minus global route,     Routed minus global
                           mean (ps)                      route, worst (ps)
=====  ==================  =============================  =====================
Top    100 (50 ps)         -0.4                           +23.2
Slice  24 (45 ps)          -4.4                           +2.0
=====  ==================  =============================  =====================

The top's worst cases (+20 to +23 ps) were the loads of one net,
``clknet_3_3_0_u_trace.clk_tim``, which global route already put at 48 to
70 ps.

What the stages now do
======================

- Global route starts with a session of its own (``clock_route.tcl``): it
  routes the design, sizes the driver of every tree pin over 42 ps on the
  route's parasitics, puts repeaters on a net whose loads all stand far
  from its driver, routes again, and repeats up to three times. The global
  route stage then opens that database.
- The top's tree stage puts BUFx12 repeaters in front of far clusters of
  slow pins on the M3 estimate (one at most every 60 um, the last at the
  cluster's centre), before the RAMs and slices are balanced.
- The slice's tree stage sizes its inner drivers on the M3 estimate before
  the gated branches are balanced, and puts a BUFx16f at the clock pin once
  the tree is repaired and balanced.

Trials
======

Top, tree stage on run 42's placement, with the slice views of run 41:
35 repeaters for the 26 nets with a pin over 45 ps, and in the M5 estimate no tree pin over 60 ps
(worst 56.3 ps at ``clkbuf_0_clk/A``), where run 42's tree stage had 12
of 2,531 pins over, worst 145.0 ps. Setup -0.5 ps and hold +7.3 ps at the
tree stage (run 42: -1.6 and +0.1 ps).

Top, global route and detailed route on that tree, with a clock session
that still allowed repeaters in front of part of a net's loads (the stage
now allows only whole nets, see below): it upsized 18 drivers, added 2
repeaters and left 4 pins over 42 ps, which run 43 had routed at 33.9 to 40.1 ps. Global
route met setup (+7.9 ps) and missed hold by 3.1 ps on 3 endpoints. After
detailed routing, before any ECO, setup was +11.2 ps and hold -8.3 ps at FF,
and the slowest pin of the top's tree read **49.8 ps** at SS
(``u_trace.acc_rdata[3]``'s clock pin), against 95.2 ps in run 43.

Slice, first passes in the release folder:

- With the clock-pin buffer placed before the slew repair, the repair
  cloned it on the port's net and moved it onto the root buffer, 75 um from
  the pin. The buffer now goes in after the repair.
- ``insert_buffer`` and the resizer's repairs stopped on EST-0104
  ("inconsistent parasitics state") once the tree had been edited and
  routed again in the same session, and once inside an incremental global
  route. The clock session now makes its repeaters in the database and saves
  its own checkpoint, and the global route stage starts afresh from it.
- With repeaters allowed in front of part of a net's loads, one went into
  the ingress tree and put 35 ps between fabric registers: global route
  missed setup by 18.4 ps (``fab_tdata[84]``, behind two HB4 hold cells) and
  hold by 10.6 ps (``fab_tdata[380]``), and the route stage stopped on its
  hold floor. The clock session now adds repeaters only where every load of
  the net goes behind them (design review DR-45).

Run 45 is the slice's rebuild with the stages as committed.
