=======================================
Run 68: Stale Slews in the Tree Repair
=======================================

Run 68 is a trial of the slice's tree stage on a copy of run 66's placed
database (``5_place.odb``), at THREADS 6, to find why run 66's tree ended
later than release 1.4's and carried clones on the classifier's stage clock
gates (DR-64). Global route and the later stages were not run.

1. Diagnosis
------------

On run 66's tree stage database the stage clock gates set the latency of
the gated part of the tree::

    u_classifier.u_stage2_gate.u_icg ICGx2_ASAP7_75t_R, 11 loads, CLK 261.5 GCLK 424.8 ps, registers n=606 mean=582.8
    u_classifier.u_stage3_gate.u_icg ICGx2_ASAP7_75t_R, 8 loads, CLK 306.7 GCLK 412.6 ps, registers n=76 mean=510.3
    ungated n=250 mean=433.6, all n=6351 mean=432.2

After the tree builder each gate drove one buffer. ``slow_clock_nets`` in
``flow/scripts/backend.tcl`` reads the pin slews without updating timing,
where ``clock_slew_pins`` updates it first. After the first round the
repair therefore acted on stale slews. It cloned each already cloned net
again (one, two, then four clones), onto the gate's output because the
buffer was already a BUFx24, and the new pins had no slew, so the gates
were never upsized. The global route stage later grew both gates to
ICGx8DC, which moved the stage registers back, but the clones and the hold
chains that the tree stage had put on the skew (106.6 ps at FF between
``u_ingress.cell_data[508]`` and ``u_classifier.s2_payload[444]``) stayed.

2. Trial
--------

The trial adds ``sta::worst_slack_cmd max`` at the start of
``slow_clock_nets``. Figures at the end of the tree stage, hold on the
placement estimate:

==================================  ==================  ==================
Figure                              Run 66              Run 68
==================================  ==================  ==================
Gated / ungated registers (ps)      452.0 / 452.2       425.9 / 452.2
Common delay taken out (ps)         21.4                53.8
Hold ends                           2,670               2,682
Worst hold (ps)                     -185.6              -63.7
Hold cells                          3,944               3,127
Tree pins over 60 ps at SS          22                  0
Mean latency at SS (ps)             429.3               404.1
Setup WNS at SS (ps)                -52.6               -33.7
Cells                               34,355              33,477
Utilisation                         49.1%               48.3%
==================================  ==================  ==================

3. Not Checked
--------------

- Global route, detailed route, the ECO stage, flat slew and the final
  utilisation were not run, so the fix is not in the flow yet.
- The stale-slew mechanism is inferred from the code, the doubling clone
  pattern and this result. It was not tested on its own.
- One net stays over 45 ps in every slew round with the fix. It was not
  identified.
- The trial ran at 6 threads, where run 66 used 8.
