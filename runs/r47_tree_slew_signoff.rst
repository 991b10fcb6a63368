=================================================
Run 47: Sign-off of the Trees Sized on the Route
=================================================

Run 47 ran the sign-off and the project's own checks, step by step as
``make signoff`` runs them, on the slice of run 45 and on the top passes of
run 46, in the release folder of runs 45 and 46. The steps ran beside each
other, each in its own session; ``make signoff`` was not run as a whole.
Every top pass failed the sign-off's ``clocks`` check on port skew, so the
flow was returned to that of release 1.2 (commit b1f3217), whose figures
the README keeps. The sign-off figures that these runs recorded were taken
out of ``runs/signoff.csv`` again.

Slice
=====

``signoff run signoff/oht_slice.toml -j 4 --record`` on run 45's slice gave
**SIGNOFF PASS**, 28 checks passed, twice: once on the first build and once
after the ECO stage had run again with the same database, netlist, DEF and
views (only the dates inside the GDS and SPEF differ)::

    PASS  slack        54 of 54 items passed
    PASS  mutants      2 of 2 items passed      (26 of 30, 19 of 20)
    SIGNOFF PASS oht_slice: 28 passed
    figures: ... cell_area_um2=5262.5 ... power_mw=27.027 setup_slack_ns=0.005058 hold_slack_ns=0.004804

Top
===

=============================  ==============  ==============  ==============
Top pass (run 46)              First           Third           Fifth
=============================  ==============  ==============  ==============
Sign-off ``slack``             pass            pass            pass
Sign-off ``electrical``        pass            pass            pass
Sign-off ``clocks``            FAIL: port      FAIL: port      FAIL: port
                               skew 54.4 ps,   skew 59.1 ps,   skew 62.1 ps,
                               3 of 108        11 of 108       6 of 108
Other sign-off checks run      24 pass         24 pass         24 pass
Flat setup and hold            pass            FAIL: setup     pass
                                               -48.1 ps at SS
Flat tree-pin slew at SS       0 over 60 ps,   0 over 60 ps,   1 over 60 ps,
                               worst 57.9 ps   worst 57.9 ps   60.4 ps
=============================  ==============  ==============  ==============

Each top sign-off was stopped once ``clocks`` had failed, before mutants,
DRC and goals had run. In the fifth pass the port register furthest from
the mean was ``u_trace.access_code[20]``, 62.1 ps after it at SS::

    FAIL  clocks       22 of 24 items passed
            fail port_skew/func/SS/clk: 0.062101 ns (at most 0.05),
            u_trace.access_code[20]$_SDFFE_PN0P_/CLK at 0.7254, mean 0.6633;
            6 of 108 port registers over

and flat timing read::

    FLAT PASS  ss func  setup WNS      0.0 ps ... hold WNS     15.0 ps
    FLAT PASS  tt func  setup WNS     50.2 ps ... hold WNS     10.9 ps
    FLAT PASS  ff func  setup WNS     93.2 ps ... hold WNS      5.2 ps
    SLEW FAIL  ss func  worst clock-tree pin slew   60.4 ps at clksplit_95137/A, 1 of 42055 pins over 60 ps

The floorplan check (SLVT 1.88% at the top) and the scan shift of all 8
chains passed on the fifth pass, and the four-state reset simulation passed.
The power and IR workloads were started and stopped unfinished. A CI run
from a clean clone of commit aa0f6ea with an empty HOME at THREADS 3 gave
``test: 6 passed, 0 failed``; an earlier one failed its ``top_function``
step only because its sign-off session was stopped from outside.

What the trees showed
=====================

The tree sized on the global route's parasitics meets the 60 ps at nearly
every pin, and the slice signs off with it. At the top the register mean
fell from 701.8 ps (run 43) to 659 to 663 ps, and registers at the top's
ports came out up to 62.1 ps after it; which branches moved against the
mean was not traced. A tree for the top has to hold the port registers
within 50 ps of the mean while it repeats the strip's long nets, for
example by balancing the port registers' branches at the tree stage after
the repeaters go in (design review DR-44).
