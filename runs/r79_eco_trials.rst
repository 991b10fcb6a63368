=====================================
Run 79: ECO Trials on Run 77's Slice
=====================================

Run 79 is three trials of the ECO stage on copies of run 77's routed slice
(``8_route`` and the clock port session's ``8_eco_port``), outside the make
flow, with the slice's settings. They tried the changes of commits 35d95db,
eb3d9db and 883ddd0 before the release run took them.

1. Trials
---------

Trial a ran ``eco.sh`` at 35d95db, 4 threads. The hold trim removed 445 of
3,328 hold buffers, each a chain of one, and kept 615 chains on ports,
2,107 short of the 8 ps margin and 75 short of setup. The setup repair,
allowed to swap pins and insert buffers, reached +5.0 ps in its session
with 86 cells resized and 13 pins swapped. Once routed, the extracted wires
read setup at -34.3 ps at SS, on a path through ``u_counters.g1365``,
which then drove 13.7 fF into one load. The re-check round's setup repair
stopped with RSZ-0074, because buffering reads global routes that the
routed nets do not have::

    hold trim: 445 chains and 445 hold buffers removed at 8.0 ps of margin, hold WNS -2.1 ps at ff and -2.8 ps at ss
    eco.sh: setup WNS -34.2614 ps and hold WNS 4.3309 ps on the extracted wires after round 0
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_counters.g16/Y' and net '_07767_' at grid (51585, 77235): found route to 1 pins, expected 2

Which of the trimmed nets, the swapped pins or the moved cells gave the
13.7 fF was not traced. Commit eb3d9db took the trim and the new repair
options out again.

Trial b ran ``eco.sh`` at eb3d9db, 8 threads. The slice's lower setup
need for a delay cell (50 ps) mended ``u_ingress.cell_valid``, and hold
stayed met once routed. Setup did not, and the re-check round made it
worse::

    1 delay cells in front of hold endpoints, hold WNS 5.0 ps
    eco.sh: setup WNS -0.9587 ps and hold WNS 4.7306 ps on the extracted wires after round 0
    eco.sh: setup WNS -1.5480 ps and hold WNS 5.1363 ps on the extracted wires after round 1

Trial c was one session on trial b's database after round 1, with the
procedure of 883ddd0 that gives a register short of setup the SLVT
flavour of its cell::

    before: setup -1.55 hold 5.14
    12 registers short of setup took the SLVT flavour, setup WNS 2.6 ps, hold WNS 5.1 ps
    after: setup 2.58 hold 5.14 ss 18.64

Every swapped register is bit 8 of a counter store entry
(``u_counters.g_entry[N].entry[8]``).

2. Not Checked
--------------

Trial b was stopped in its second re-check round, and trial c was not routed,
since the swap moves no pin. None of the trials went on to the final
stage or the sign-off, and they ran at other thread counts than the
release run, so their routes differ from its.
