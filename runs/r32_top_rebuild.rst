=============================
Run 32: Top Rebuilt on Run 30
=============================

Run 32 is the top built on the slice of run 30 from the same clean
checkout, by ``make signoff-build THREADS=8`` at commit ad90d33, with the
tree repaired at the register, RAM and slice clock pins as in run 26, the
top's budgets that follow flat timing, the scan ports counted from the
whole design's mean, and the ECO with slew and capacitance repair. The
die, the slice row and the RAM places are those of run 26.

The global route met timing (+4.1 ps of setup, +6.2 ps of hold) and the
detailed route was clean after 5 passes. The ECO then traded setup for
slew on one net::

    routed: setup WNS 11.6 ps, hold WNS -10.0 ps over both corners, 12 slew or capacitance violations
    1 slew or capacitance violations left by repair_design
    81 nets rerouted

repair_design put a BUFx2 repeater (``wire6143``) on the read data of the
expected trace RAM, which runs from the RAM at one end of the die to the trace
unit's BIST compare. The repeater drives 36 fF at 176 ps of slew, and the
ECO's setup repair, which only sizes and swaps threshold voltage, left it::

    239.8   927.8 v u_trace.u_ram_expected.u_macro/rd_out[6] (fakeram7_2048x39)
     37.5  1021.0 v wire6143/Y (BUFx2_ASAP7_75t_L)
    229.9  1250.8 v place2079/Y (BUFx3_ASAP7_75t_L)
    130.4  1381.3 v place2078/Y (BUFx3_ASAP7_75t_L)
              0.1 1633.9 v u_trace.u_bist_expected.fail$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
    -23.3   slack (VIOLATED)

The whole sign-off (``signoff run signoff/oht_top.toml``) gave 25 checks
passed. It failed on slack (that path, in func and mbist) and left
electrical (4 pins over 320 ps at SS, worst ``place2079/A`` at 457 ps, on
the same net), levels (the slice's run is OPEN) and the die-area goal open.
Gate-level runs, structure, crossings, mutants (28 of 30 and 18 of 20), DRC
and LVS pass.

=================================  ============  ============
Figure                             Run 26        Run 32
=================================  ============  ============
Setup WNS at SS (ps)               +24.1         -23.3
Hold WNS at FF (ps)                +3.0          +1.5
Slew misses at SS (pins)           17            4
Cells (no taps or fill)            12,725        12,765
Cell area (um2)                    1,633.2       1,639.6
Utilisation outside slices (%)     25.3          25.4
Mean clock latency at SS (ps)      716.8 [1]_    682.5
Clock-pin slew at TT (ps)          47.6          43.6
Static IR drop (%)                 0.889         0.911
Power at TT (mW)                   114.3         116.9
Gate-level runs                    fail          pass
=================================  ============  ============

.. [1] The ECO stage's report of the trial in run 28.

The net needs a repeater sized for its load, which the ECO stage's setup
repair could place if it were allowed to buffer. The ECO is shared with the
slice, whose run 30 would be rebuilt by any change to it, so the miss stays
open for this release.
