=====================================================
Run 48: Top Tree with its Port Registers at the Mean
=====================================================

Run 48 rebuilt the top from its tree stage on the slice of run 45, in the
release folder of runs 45 to 47 (``BUILD_DIR`` set to the folder's own
path), by ``make top-final THREADS=8``. The flow is that of run 46's fifth
pass (commit 70dc9b3) with three changes to the top alone, each found in
the trials below: the port registers are brought to the register mean at
the tree stage and again on the global route, and the macro tree's slow
loads get repeaters after the last balance. A fourth change, a larger
setup margin in the top's ECO, followed the first ECO of this run.

What the fifth pass of run 46 showed
====================================

Its sign-off failed on port skew: 6 of 108 port registers more than 50 ps
from the register mean at SS, worst ``u_trace.access_code[20]`` 62.1 ps
after it, and ``u_trace.tim_defect[92]`` 52.1 ps before it. The project's
own reading of the same routed top (OpenSTA on the final SPEF, each
register's clock arrival at SS, mean 663.3 ps over 1,285 registers) gave
the same figures. It also showed:

- The tree spreads the registers from 65.8 ps before the mean to 143.9 ps
  after it (standard deviation 30.7 ps); the port registers are a few of
  them and fall where their branch puts them.
- The late port registers stand behind one or two of the tree stage's
  repeaters (``clkrep_17``, ``clkrep_20`` to ``clkrep_23``, ``clkrep_31``):
  the repeaters went in front of clusters of slow leaf-buffer inputs, and
  the leaf buffers of port registers within 25 um of them went along.
- The tree stage's own estimate had read them just as late
  (``slice_bi_valid_q[3]`` 73.7 ps after the mean on the M3 estimate).
- From the tree stage's M5 estimate to the routed SPEF the 108 port
  registers moved 10.8 ps later against the mean on average (-15.9 to
  +19.6 ps); from the global route's parasitics to the routed SPEF, 9.0 ps
  later (-12.9 to +14.5 ps).
- ``clksplit_95137/A``, the one tree pin over 60 ps in that pass, read
  60.6 ps already at the end of the tree stage on the M5 estimate: its
  driver, a BUFx24, drove a split 110 um away and another by its side, and
  the split came from the slew repair after the macro balance, which no
  repeater step saw.

Trials
======

Each trial ran the tree stage (and for some the two sessions of global
route) on run 46's placement in a scratch folder with the slice's views of
run 45, at 8 threads.

============================================  =================================================
Trial                                         Result
============================================  =================================================
Port registers moved to a nearby leaf net     93 of 109 port registers left outside the window
inside 25 to 5 ps before the mean             in four rounds: most have no ungated leaf net
                                              within 50 um whose registers are in it
Leaf buffer of a late port register moved up  12 leaf buffers moved up, 1 register moved to a
its own branch, window 28 ps before to 22 ps  leaf 47 um away, 1 delay buffer; port registers
after the mean on the M5 estimate             -23.4 to +20.6 ps from the mean
The same, through the clock session of        the session's one whole-net repeater
global route                                  (``clkrep_route_0_1``, for a pin at 42.4 ps whose
                                              driver could grow no more) put
                                              ``u_merge.skid_word[49]`` and ``[63]`` 53.1 ps
                                              after the mean on the route's parasitics
A session after the clock session that        2 leaf buffers moved up; port registers -20.9 to
brings the port registers inside 30 ps        +25.7 ps from the mean on the route's parasitics
before to 25 ps after the mean on the
route's parasitics
Repeaters in front of slow loads of the       1 repeater; ``clksplit_95137/A`` no longer among
macro tree on the M3 estimate after the last  the pins over 42 ps on the route's parasitics
sizing of the tree stage                      (71.7 ps without it)
============================================  =================================================

The flow
========

- ``port_balance.tcl`` (the top alone) takes the port registers as the
  sign-off does: the endpoints of paths from the inputs other than under a
  maximum delay, and the startpoints of paths to the outputs. A late one's
  leaf buffer takes its clock from the input net of the nearest buffer
  above it on its own branch that is early enough and stands within 80 um;
  failing that the register alone moves to an ungated leaf net within
  60 um whose registers are inside the window. An early one takes a BUFx4
  in front of its clock pin. A register behind a clock gate stays on its
  branch.
- The tree stage runs it last among its clock steps, on the M5 estimate,
  with the window 28 ps before to 22 ps after the mean.
- The top's global route stage runs a third session, ``port_route_top.tcl``,
  between the clock session and the global route itself, with the window
  30 ps before to 25 ps after the mean on the route's parasitics.
- The tree stage repeats the macro tree's slow loads (nets that clock only
  RAMs and slices) on the M3 estimate after its last sizing.

Figures
=======

==================================  ==========  ==========  ==========  ==========  ==========
Figure, flow's reports              Tree stage  Global      Detailed    Final,      Final
                                                route       route       first ECO
==================================  ==========  ==========  ==========  ==========  ==========
Setup WNS at SS (ps)                -0.4        0.0         -26.2       -1.1        0.0
Hold WNS at FF (ps)                 +1.4        +1.1        -3.0        +5.1        +5.2
Clock mean latency at SS (ps)       671.5       699.8       660.4       660.6       660.6
Clock-pin slew at SS (ps)           44.2        n/a         51.4        51.4        49.7
Cells (no taps or fill)             15,631      15,689      15,689      15,721      15,721
Cell area (um2)                     1,987.0     1,996.6     1,996.6     1,999.1     1,999.6
Utilisation outside slices (%)      26.4        26.4        26.4        26.4        26.4
Router DRC markers                  n/a         n/a         0           n/a         n/a
==================================  ==========  ==========  ==========  ==========  ==========

The setup WNS of 0.0 ps is the scan lockup latch, which borrows. The tree
stage's -0.4 ps is one endpoint that the global route stage met.

- Tree stage: 32 repeaters on the M3 estimate as in run 46, 1 repeater on
  the macro tree, then 12 leaf buffers moved up, 1 register moved and
  1 delay buffer in four rounds; port registers -23.4 to +20.6 ps from the
  mean on the M5 estimate.
- Global route: the clock session upsized 16 drivers in three rounds and
  added no repeater; 7 pins stayed over 42 ps on the route's parasitics,
  worst 57.2 ps at ``clkbuf_0_clk/A`` (37.8 ps once routed in run 46).
  The port session moved 1 leaf buffer up; port registers -19.4 to
  +26.3 ps from the mean.
- Detailed route, read by the project's own script on the route's SPEF at
  SS: the 108 port registers lie **27.6 ps before to 28.7 ps after** the
  register mean (660.4 ps), and the slowest pin of the top's tree reads
  **51.4 ps** (``u_trace.tim_defect[136]/CLK``), 7 pins over 45 ps.
- Detailed route missed setup by 26.2 ps on the received RAM's address,
  from ``u_trace.state[4]`` (clocked 708.1 ps after the edge, 48 ps after
  the mean) through about 20 cells down the RAM channel. The first ECO's
  sizing met it, and the final top then missed setup by 1.1 ps on the same
  RAM's gate enable (``u_ram_received.u_clock_gate.u_icg/ENA``), which the
  ECO's repair had met with 5 ps of margin before its nets were routed
  again. The top's ECO now repairs setup with 20 ps of margin
  (``ECO_SETUP_MARGIN``).

The ECO then ran again with 20 ps of setup margin for the top
(``ECO_SETUP_MARGIN``, commit 651a0af): it resized 29 cells where the first
had resized 21, put the same 32 delay cells in front of hold endpoints, and
the final top meets setup with no failing endpoint and hold at +5.2 ps at
FF. The change to the ECO script made the slice's ECO stage run again, with
the same default margin: its database, netlist, LEF and Liberty views came
out byte for byte as in run 45. Its SPEF view differs at least in the date
that it carries, and its SDC view differs too; what differs in the SDC was
not traced, since the old file was overwritten. The top's stages read the
slice's LEF and Liberty views and stayed up to date.

Stage times at 8 threads: tree 350 s, global route with the clock and port
sessions 540 s, detailed route 883 s, ECO 836 s, final 92 s.
