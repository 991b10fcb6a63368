==================================================
Run 33: Release 1.0 Sign-off from a Clean Checkout
==================================================

``make signoff THREADS=8`` was started from a clean checkout of commit
ea991d2 in an empty build folder at 20:13 on 2026-12-25. It was stopped and
resumed four times, each time at the stage that had failed, after a fix
that was committed first; the stages that had finished were kept by their
stamps, which record their inputs' content:

=========  ==================================================  ================
Commit     Stop                                                Resumed at
=========  ==================================================  ================
ea991d2    slice global route, RSZ-3006 on a held gate         fb17559
fb17559    slice global route, clock slew of the branch-       c861457
           ordered scan chains (run 29), stopped by hand
c861457    slice ECO, the second attempt's instance name       7dd942e
7dd942e    top tree, inner-pin repair (run 31), by hand        ab973df, ad90d33
=========  ==================================================  ================

The build finished at commit ad90d33 (slice run 30, top run 32), and
``make signoff`` then ran once more at commit b6aa7ef with every stage up
to date: the sign-off of each level with ``--record``, and the project's
own checks.

The stages of the final build took 54 minutes for the slice, from
synthesis to its views, and 41 minutes for the top, from synthesis to GDS,
at THREADS 8. The last ``make signoff`` ran the two sign-offs in 12.7 and 25.5
minutes and the own checks after them in 47 minutes. The whole last invocation took 85 minutes and ended::

    failed: signoff_slice
    failed: signoff_top
    failed: flat_timing
    signoff: 8 passed, 3 failed

The verdict of each step:

======================  ==========  ===============================================
Step                    Verdict     Figures
======================  ==========  ===============================================
build                   passed      every stage up to date at b6aa7ef
signoff_slice           OPEN        26 checks pass; mutants and slack open
signoff_top             FAIL        25 checks pass; slack fails, electrical, levels
                                    and the die-area goal open
power                   passed      idle 10.0%, quarter 32.9% of 55.46 mW, no SRAM
                                    enabled in idle
ir_workloads            passed      top 1.557% of its 1.6% with every gate open
ir_levels               passed      2.296% at 1.25 times with every gate open
flat_timing             failed      setup -23.3 and -3.8 ps at SS in func and mbist;
                                    hold met everywhere; 128 tree pins over 60 ps
floorplan               passed      slice 48.8%, keep-outs empty, SLVT 3.39% and
                                    0.96%; top utilisation listed as open
fourstate               passed      272,055 samples, none unknown
scan                    passed      8 chains shifted 160 bits each
selftests               passed      every own check failed on its bad input
======================  ==========  ===============================================

Only SIGNOFF PASS signs a level off, so ``scripts/signoff.sh`` counts the
OPEN slice as a failed step. Neither level is signed off. The hand-off set
was built after it by ``make handoff THREADS=8`` in the same build folder.

