=====================================================
Run 67: Release Run Stopped in the Top's Routing
=====================================================

Run 67 is ``make signoff THREADS=8`` at commit b7822a4 in a fresh clone,
with an empty build folder. The commit carries the four RTL repairs of the
event and defect path (specification, section 15.4) and runs the slice's
sign-off beside the top's build. It started at 17:20 and stopped at about
21:00, when the machine's session ended, in the top's detailed routing
(``8_route``). No own check ran. Run 69 replaces it as the release run.

The slice's build passed in 9,778 s. Its stages up to global route gave
the same summaries as run 66. Its sign-off passed in 1,727 s::

    SIGNOFF PASS oht_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ==================
Figure (slice sign-off)                Run 67
=====================================  ==================
Cells, without taps and fill           34,640
Cell area (um2)                        5,465.5
Utilisation                            49.4%
Worst setup, every mode (ps)           +3.3 at SS
Worst hold, every mode (ps)            +3.3 at FF
Mean register latency at SS (ps)       438.6
Clock slew at register pins, TT (ps)   54.8
Power, sign-off (mW)                   28.62
Lines and branches covered             98.5%, 97.2%
Mutants caught, all and control        26 of 30, 19 of 20
DRC and router violations              0
=====================================  ==================

The slice carries the tree of run 66 (DR-64): the same cell count and
utilisation, which the floorplan check would reject. The sign-off wrote its
figures to the clone's ``runs/signoff.csv``, which was not committed, since
the run did not finish. The top's build, its sign-off and the own checks
did not run.
