===============================================
Run 64: Build of the Head, Continued at the ECO
===============================================

Run 64 is ``make signoff THREADS=8`` at commit f7b73c3 in a fresh clone,
with an empty build folder. The commit carries the RTL repairs of the event
and defect path (specification, section 15.4), their testbench tests, the
top's port budgets without lags (DR-60, DR-63), the ECO stage's clock port
repeaters (DR-59), the slice clock balance at 12.5 ps (DR-58) and the
slice's configuration inputs at 0.67 ns in its sign-off. It started at
21:20.

1. Stop at the Slice's ECO Stage
--------------------------------

At 23:45 the slice's ECO stage stopped in its first session, which puts
the repeaters on the clock port net. The detailed router met pins without
an access point far from the repeaters, and ``eco.sh`` retried only the
later sessions::

    clock port repeater clkport_rep_0 (BUFx16f_ASAP7_75t_SL) at (57.2, 83.4) in front of clkbuf_0_clk/A
    clock port repeater clkport_rep_1 (BUFx6f_ASAP7_75t_SL) at (70.0, 113.5) in front of delaybuf_53_clk/A
    [ERROR DRT-1231] Pin u_trace.g_slot\[4\].entry\[0\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_events.g_entry\[51\].entry\[7\]$_DFF_P_/SE does not have access point

Commit 276954d saves the session's placed database before routing and runs
the session again from it, up to three times, with the wires of the named
pins' nets removed, as the later sessions already did. The clone was moved
to that commit at 23:54 and ``make signoff THREADS=8`` started again in the
same folder. The stages hash the content of their inputs, and none before
the ECO stage reads the changed files, so ``make`` rebuilt from the ECO
stage on. The second retry routed without violations::

    clock port session, retry 2: wires of 3 nets with a pin without access removed
    after the repeaters: clkbuf_0_clk/A 25.67 ps at SS

2. Slice
--------

The ECO stage then repaired the routed slice and routed it again. Its report
on the extracted wires::

    oht_slice at eco, mode func, corners ss ff
    setup WNS at ss (ps)                  4.8
    hold WNS at ff (ps)                   1.7
    clk mean latency at ss (ps)         438.2
    clock pin slew at ss (ps)            57.5
    cells (no taps or fill)             34641
    cell area (um2)                    5465.6
    utilisation (%)                      49.4

The slice has 2,167 more cells and 320.9 um2 more cell area than run 60's
(32,474 cells, 5,144.7 um2), and its utilisation is 49.4% against run 60's
46.9%. The global route stage began 181.0 ps short of setup at SS on the
fabric inputs of the ingress (``u_ingress.cell_data``) and repaired it.
Where the growth comes from was not traced.

The top's port session at global route gave slices 1, 2 and 3 one more
BUFx4 each, at 31.8, 22.1 and 12.6 ps before the register mean, after which
the four slices lay between 11.4 ps before and 11.9 ps after it.

3. Other Runs
-------------

Run 63 was a trial of commit 9202f31 (the same RTL and flow without the
tests) at THREADS=7 in a fresh clone. It was stopped at 23:37 in the
slice's ECO stage to give run 64 the cores, and it gave no figure.

Run 65 is ``make signoff THREADS=8`` at commit 276954d from an empty build
folder, started at 23:55. It was stopped at 00:28 in the slice's clock
tree stage, because it could not reach its end in the time left, so that
run 64 had the cores.

4. Not Checked
--------------

The record holds what the run had reached when it was written: the slice
through its final stage and the top through global route. The sign-off of
either level, flat timing, power, IR and the other own checks of this build
had not run, and no build of the head from an empty folder has reached its
end.
