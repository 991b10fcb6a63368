===========================
Run 28: ECO Trial on Run 26
===========================

The sign-off of run 26 found 17 pins of the trace unit over the cells'
320 ps slew at SS, worst ``place2459/A`` at 362.6 ps, and the ECO stage
then repaired only setup and hold. The stage now runs repair_design on the
extracted wires first, and where the router stops on a pin without an
access point (DRT-1231) it runs again from the repaired database with that
pin's net unrouted as well (``flow/scripts/eco.sh``).

The new stage was tried on the routed top of run 26 (its ``8_route.odb``
and SPEF, copied to a build folder of its own) at THREADS 4::

    routed: setup WNS 27.4 ps, hold WNS -19.1 ps over both corners, 17 slew or capacitance violations
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
    0 slew or capacitance violations left by repair_design
    [INFO RSZ-0032] Inserted 14 hold buffers.
    45 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

The router met no pin without access, so the second attempt did not run.
Slew and hold were repaired, but setup at SS fell from +27.4 to -22.7 ps
on four endpoints. Hold repair had put a delay cell (HB4xp67, 134 ps) on
the output of the core reset synchroniser, whose net fans out to the trace
unit's pipeline gate enable::

    0.2 753.4 ^ u_reset.u_core_sync.rst_q2$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    63.6 816.9 ^ u_reset.u_core_sync.rst_q2$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    134.4 951.3 ^ hold5930/Y (HB4xp67_ASAP7_75t_R)
    ...
    22.8 1368.2 ^ u_trace.u_pipe_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
    -22.7   slack (VIOLATED)

Hold repair in the ECO kept no setup margin, and the rerouted nets lost the
rest. It now keeps 20 ps of setup slack (commit ea991d2).

==============================  ============  ============
Routed top of run 26            Before ECO    After ECO
==============================  ============  ============
Slew or capacitance misses      17            0
Setup WNS at SS (ps)            +27.4         -22.7
Hold WNS at FF (ps)             -19.1         +3.7
Router violations               0             0
==============================  ============  ============

The trial's database was not signed off. The ECO of the final top runs with
the margin.
