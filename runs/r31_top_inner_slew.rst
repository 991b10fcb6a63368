======================================
Run 31: Top Tree Repaired at Every Pin
======================================

``make flat-timing`` on run 26 read 114 pins of the clock tree over 60 ps
at SS, worst 172.2 ps at the input of a leaf buffer behind a trace-unit
gate. The tree stage had repaired slew only at the register, RAM and slice
clock pins, and long nets between tree buffers went unseen. The rebuild
(commit ea991d2 and after) repaired every pin of the tree. Two tops were
built on the slice of run 30 and both were stopped.

The first cloned slow drivers inside the tree as it clones wide leaves.
Each clone loaded the net above it with its own wire, and the count of slow
nets grew in every round instead of falling::

    clock slew round 0: 33 nets over 45 ps at ss
    clock slew round 4: 93 nets over 45 ps at ss

Its timing at global route was met (+0.2 ps of setup, +2.5 ps of hold),
but the placement estimate at the tree stage read 47 inner pins over 60
ps, up to 535.5 ps at ``clkclone_145/A``. The run was stopped in detailed
routing.

The second put repeaters on long clock wires (``repair_clock_nets
-max_wire_length 80``), upsized slow drivers inside the tree and split them
only at the largest size. A trial of that tree stage on the first top's
placement left 2 inner pins over 60 ps, at the repeaters that repair_design
had put on the net from the clock port, so the stage ran the repair once
more after repair_design. That put 16 split buffers in front of the core
reset synchroniser, whose path to the trace unit's pipeline gate enable
then missed setup at global route, and the route stage refused to start::

    16 x clksplit_*/Y (BUFx8_ASAP7_75t_L)        400 ps in all
    u_reset.u_core_sync.rst_q2$_DFF_P_/CLK
    u_trace.u_pipe_gate.u_icg/ENA
    -50.8   slack (VIOLATED)

==================================  ===========  ===========  ===========
Top, tree stage and global route    Run 26       Run 31 (1)   Run 31 (2)
==================================  ===========  ===========  ===========
Inner tree pins over 60 ps at SS    114 [1]_     47           2 [2]_
Worst inner tree pin at SS (ps)     172.2 [1]_   535.5        84.4 [2]_
Setup WNS at global route (ps)      n/a          +0.2         -50.8
Hold WNS at global route (ps)       n/a          +2.5         -3.0
==================================  ===========  ===========  ===========

.. [1] Flat timing on the routed top.
.. [2] The trial of the tree stage, before the extra repair.

The top's tree went back to run 26's repair at the register, RAM and
slice clock pins (commit ad90d33), and the slew at its inner pins stays
open.
