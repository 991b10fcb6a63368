==========================================
Run 42: Top Rebuilt with the RAMs Flipped
==========================================

Run 42 built the top from synthesis on the slice of run 41, in the same
build folder, by ``make top-final THREADS=8``, with the trace RAMs flipped
north to south and the band closed during global placement (commit
1a8cde8) and the tree of run 40's trials (commit d96a4fd). It took three
passes from the tree stage, each started again from the stage that changed.

First pass
==========

The tree stage put 7 repeaters on the RAM gates' nets and balanced every
slice early enough to take 1 to 4 delay buffers. In its placement estimate
12 of 2,531 tree pins were over 60 ps at SS, 10 of them inner, worst 145.0 ps
at ``clkbuf_1_0_1_clk/A``, and the RAM clock pins read 72.2 and 68.0 ps:
the first repeater stood 35 um from the RAM's pin, whose 25 fF then read
68 ps behind a BUFx24. Global route missed setup by 2.6 ps on 2 endpoints,
the expected RAM's address, which now comes down the RAM channel::

    place1841/Y (BUFx10_ASAP7_75t_L)   186.3  1586.5 v
    u_trace.u_ram_expected.u_macro/addr_in[2]  1608.4
    -2.6   slack (VIOLATED)

Second pass
===========

The first repeater moved to 4 um from the RAM's pin, and the RAMs were
clocked 50 ps after the register mean, where their read paths had 182 and
258 ps of setup slack at placement (commit 2cc8086). Global route met setup
and hold (+8.0 ps), with 54.3 ps at the RAM clock pins. The detailed route
then missed setup by 58.9 ps on 3 endpoints, the received RAM's address:
a BUFx16f drove 31.6 fF of channel wire to a BUFx10, which took 170.0 ps.
The placement estimate had seen no slew to repair on that wire. The run was
stopped at the ECO, which does not buffer.

Third pass
==========

The tree stage's ``repair_design`` takes a maximum wire length of 60 um
(commit f9dd45d). It added about 1,130 cells in the strip and the RAM
channels. The ECO's incremental global route then stopped on GRT-0116
for its 102 rerouted nets, and runs with congestion allowed; its detailed
route ended with no violation.

=================================  ============  ============  ============
Figure, flow's reports             Tree stage    Global route  Final
=================================  ============  ============  ============
Setup WNS at SS (ps)               -1.6          0.0           0.0
Hold WNS at FF (ps)                +0.1          +8.0          +0.2
Slew violations                    0             0             0
Clock-pin slew at SS (ps)          44.8          53.2          63.5
Clock-pin slew at TT (ps)          n/a           n/a           48.9
Cells (no taps or fill)            15,314        15,425        15,476
Cell area (um2)                    1,947.3       1,963.7       1,968.4
Utilisation outside slices (%)     26.2          26.3          26.3
=================================  ============  ============  ============

The routed top met setup and had no slew or capacitance violation before
the ECO, and missed hold by 11.4 ps on 23 endpoints of the event merge. The
ECO put in 11 delay cells and the hold buffers of its repair. The flow's
report counts no failing setup or hold endpoint at the final stage.

The stages took 7 s for synthesis, 189 s for global placement, 391 s for
the tree, 188 s for global route, 944 s for detailed routing, 881 s for the
ECO and 82 s for the final stage. The sign-off of this top is in run 43.
