=======================
Mutant Check of the Top
=======================

The mutant check (``signoff run signoff/oht_top.toml --only mutants``) first
runs the twelve bench runs on the RTL as Yosys reads it, with no mutant. Its
first attempt failed there, on three runs that pass on the RTL itself::

    run test=pm of oht_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL pm: BI port 0: port idle while the BDI change of context 60 is pending

The trace unit placed the received trace byte with a variable part-select
target. Yosys writes that target out with a negative start, which Verilator
reads from bit 0, so bytes 1 to 3 of each received word never landed and no
trace was accepted. The byte is now placed by a compare at each of the four
positions (design review DR-24).

The second attempt caught 25 of 30 mutants over all modules, one short of
the bar. Directed checks were then added to the pm, backpressure, reset_apb
and config runs, each from the specification: BDI on 42 contexts of every
slice, the event arbiter's round robin under a stalled port, presetn alone
during a waiting trace write, and counter accesses behind a drain.

==========================  ============  ============  =====
Figure                      Second run    Third run     Bar
==========================  ============  ============  =====
All modules                 25 of 30      28 of 30      26
Control logic               14 of 20      18 of 20      14
Run time (6 threads)        639 s         397 s
Bench simulation, 12 runs   29.3 s        19.9 s        40 s
==========================  ============  ============  =====

The four survivors of the third run cannot change a port. Mutants 22 and 106
sit in the decoder of the received trace, which only the encoder ever
writes, since ECC_INJECT acts on the expected trace alone. Mutant 24 inverts
one test address bit of the received trace RAM, which initialisation and
BIST sweep with the same mapping for writes and reads. Mutant 105 writes a
stale counter word in drain phases 0 and 1 that phases 2 and 3 overwrite
before any access can read it. The second run's 29.3 s of simulation
were measured in a Verilator build of the bench's own, the third run's in
the sign-off's bench check. Gate-level simulation of the netlists has not
been run.
