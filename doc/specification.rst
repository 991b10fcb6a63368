==========================================
burzil-oht ODU Overhead Terminator
==========================================

------------------------------------------
Specification
------------------------------------------

1 Design
========

burzil-oht terminates the ODU path monitoring overhead of the four fabric
ports of a 1.6 Tb/s packet-optical switch. It is built in ASAP7 (asap7sc7p5t in
its R, L and SL flavours, with the platform's fakeram7 and fakeregfile macros)
for a core clock of 1.000 GHz at the SS corner (0.63 V, 100 C).

The design is a hierarchy of one slice partition, ``oht_slice``, hardened once
and placed four times (``u_slice0`` to ``u_slice3`` from west to east), and the
top level ``oht_top``. Each slice taps one fabric port. It places every byte of
every cell in its ODU frame, accumulates BIP-8 over the OPU area of each frame,
checks it against the BIP-8 carried two frames later, processes the PM
overhead, keeps error counters and sends a backward indication (BI) to the
transmit framer. The top merges the events of the slices onto one stream to
the OAM block, keeps the trail traces and defect state of all 256 contexts,
gives software access over APB3 and runs memory BIST on all 15 macros.

The names below are fixed because the sign-off configurations and the locked
limits use them.

==================  ===========================================================
Item                Name
==================  ===========================================================
Top level           ``oht_top``
Partition           ``oht_slice``, instances ``u_slice0`` to ``u_slice3``
Clocks              ``clk`` (core, 1.000 ns), ``pclk`` (APB, 10 ns)
Resets              ``rst_n`` (core), ``presetn`` (APB), both active low
Modes               ``func``, ``shift``, ``mbist``
Window size         ``WINDOW`` = 3 frames per context (4 supported)
==================  ===========================================================

The ports, registers and word formats are given in the interface
specification. This document gives the behaviour behind them and the physical
plan.

2 Cells and Byte Placement
==========================

A fabric cell is one beat of ``fab_tdata``, qualified by ``fab_tvalid`` alone,
with no back-pressure. It holds an 8-byte header and 56 ODU bytes, so a slice
at one cell per cycle carries 56 x 8 bit x 1.0 GHz = 448 Gb/s of ODU traffic.

The header holds the context, the frame number, and the row and column of
payload byte 0, laid out as given in the interface specification, section
4.1.

Payload byte k (k = 0 to 55) is ``fab_tdata[64+8k +: 8]``. The bytes follow in
row-major order. After column 3824 a cell continues at column 1 of the next
row, and after row 4 at row 1 of frame number + 1 (modulo 2^16). A cell
therefore touches one frame or two. A cell whose context is 64 or more, whose
row or column is out of range, or whose context is not provisioned is dropped
and counted in DROP_HEADER. While the slice initialises or tests its memories,
every cell is dropped and counted in DROP_INIT instead.

The classifier sorts each byte by its row and column as follows.

==========  ===================  ==========================================
Bytes       Place                Use
==========  ===================  ==========================================
OPU         columns 15 to 3824   BIP-8 of the frame, 15,240 bytes per frame
TTI         row 3, column 10     trace byte, index = frame mod 64
BIP-8       row 3, column 11     received BIP-8 of frame - 2
STAT        row 3, column 12     BEI in bits 7:4, BDI in bit 3, STAT in 2:0
==========  ===================  ==========================================

Bit 7 of a byte is bit 1 of G.709. The classifier forms two partial BIP-8
values and two OPU byte counts per cell, one for frame f (of payload byte 0)
and one for frame f + 1, and flags whether the cell reaches frame f + 1. A
frame has 15,296 bytes and spans 273.1 cells.

3 Context Window
================

3.1 Window State
----------------

For each of its 64 contexts a slice keeps a window of ``WINDOW`` frame slots,
a 16-bit base frame number (the oldest frame held) and a base-valid bit. Each
slot holds 31 bits, packed as {rx_valid, rx_bip[7:0], count[13:0],
parity[7:0]}. The layout of the two regfile words at each window size is
given below. The base-valid bits are registers at either size.

=========  ==========================================  ==========================================
Regfile    ``WINDOW`` 3 (as built)                     ``WINDOW`` 4
=========  ==========================================  ==========================================
0          slot 0 in 30:0, slot 1 in 61:31             slot 0 in 30:0, slot 1 in 61:31
1          slot 2 in 30:0, base in 46:31, head in      slot 2 in 30:0, slot 3 in 61:31
           48:47, 63:49 unused
registers  base-valid                                  base-valid, base (``oht_context_base_store``)
=========  ==========================================  ==========================================

At ``WINDOW`` 3 the slots are placed from the head, which is the slot of the
base frame. Frame g uses slot (head + g - base) mod 3, because 2^16 is not a
multiple of 3 and frames 65535 and 0 would share slot 0 under g mod 3
(counterexample M-2 in section 15). When the window advances and keeps some of
its slots, the head moves to the slot of the new base. When it keeps none
(first cell, restart, or an advance past every slot) the new base takes slot
0. At ``WINDOW`` 4 frame g uses slot g mod 4, which stays correct across the
wrap because 4 divides 2^16.

A slot whose frame has been checked is marked with a count of 3FFF hex and
takes no more bytes.

3.2 Placing a Cell
------------------

Let f be the frame of payload byte 0, t the newest frame that the cell
touches (f + 1 when it reaches the next frame, else f), and
d = (f - base) mod 2^16. The first rule that matches, in the order of the
table, is applied.

===============================  ===================================================
Condition                        Action
===============================  ===================================================
base-valid = 0                   base = t - (WINDOW - 1), all slots empty, apply
d >= 2^16 - WINDOW               late: the cell is dropped and counted in LATE
2^15 <= d < 2^16 - WINDOW        restart: retire every slot, base = t - (WINDOW - 1),
                                 apply
d + (t - f) < WINDOW             apply
otherwise                        advance: base = t - (WINDOW - 1), retire the slots
                                 that leave, apply
===============================  ===================================================

Late and restart are decided on f, the frame of payload byte 0. An advance is
decided on t, the newest frame that the cell touches. A late cell is one whose
first frame lies 1 to ``WINDOW`` frames below the base, and its PM bytes are
dropped with it. Because t sets the new base, both frames of a cell that
reaches f + 1 are held after an advance.

Applying a cell XORs parity0 into the slot of f and adds count0 to its count,
and does the same for f + 1 with parity1 and count1 when the cell reaches it.
A BIP-8 byte is the received BIP-8 of frame f - 2. When f - 2 is held after
placement, the byte and rx_valid are written to its slot. Otherwise the byte is
counted in RX_DISCARD.

3.3 Checks
----------

A check runs on a slot when its count reaches 15,240 and its received BIP-8 is
present, in whichever order they arrive. The result is the number of bit
errors, popcount(parity XOR rx_bip), from 0 to 8. The slot is then marked as
checked.

At ``WINDOW`` 3 one cell cannot complete two checks. To close f and f + 1
together, the BIP-8 of f + 1 must already be held, but it travels in f + 3,
and its arrival moves f out of the window. To complete f - 2 and f together,
the BIP-8 of f must be held, but it travels in f + 2, which moves f - 2 out.

At ``WINDOW`` 4 a cell can complete two checks, but never three, and the
older frame is always check 0. A reordered cell that closes frame f and
carries the last missing OPU bytes of f + 1 completes both (for example the
cell at row 4 column 3801 of frame f, with 24 OPU bytes of f and 18 of
f + 1). A cell with the BIP-8 byte lies in row 3, so it can complete f - 2
and, when reordered, f. The PM processor's second-check queue (section 5.2)
is built only at this size.

3.4 Incomplete Frames
---------------------

A slot that leaves the window unchecked while its count is not zero is retired
as an incomplete frame, counted in INCOMPLETE and given no BEI. A slot that
holds only a received BIP-8 is emptied without a count, because after a start,
a restart or a jump it belongs to a frame that was never received
(counterexample M-3). A frame that can never complete therefore costs exactly
one incomplete frame, and the context goes on with the next frames.

The cost of each disturbance follows from these rules and is given below. The
frame protocol model (section 15) checks that each such frame is counted once
and that no other frame is.

==========================  ====================================================
Disturbance                 Frames counted incomplete
==========================  ====================================================
Mid-frame start             1, or 0 when the first cell covers row 1 column 15
Lost cell                   1, or 2 when it spans two frames or holds the BIP-8
                            byte
Frame-number jump           2 (f - 1 and f), or 3 when the jump comes before
                            row 3 column 11 of f
Late cell                   the frames whose bytes it held, 1 or 2
Provisioning clear          none, the frames held are discarded
==========================  ====================================================

A jump costs two frames at least because the BIP-8 of frames f - 1 and f
travels in frames f + 1 and f + 2, which the old source never sends.

3.5 Reorder Tolerance
---------------------

A cell is placed unless a cell of its context that touches frame f +
``WINDOW`` or later has already arrived. The received BIP-8 is the tightest
case, because it lies two frames after the frame that it checks. The BIP-8 byte
of frame g sits 2 x 3824 + 10 = 7658 bytes into frame g + 2, and it must
arrive before any byte of frame g + ``WINDOW``. A cell that overtakes it by k
cells starts 56k bytes later and touches frame g + ``WINDOW`` when

    56k + 55 >= (WINDOW - 2) x 15,296 - 7658

with the BIP-8 byte as byte 0 of its cell, which is the worst case. At
``WINDOW`` 3 this is 56k >= 7,583, so the cell holding the BIP-8 byte can be
overtaken by up to 135 cells (7,560 bytes). A cell without the BIP-8 byte is limited by the
last OPU byte of its frame instead, 56k + 55 >= (WINDOW - 1) x 15,296 + 1.
The tolerance at each size is given below.

==========  ===================  =====================  =====================
WINDOW      Worst case, bytes    Worst case, cells      Other cells
==========  ===================  =====================  =====================
3           7,560                135                    545
4           22,848               408                    818
==========  ===================  =====================  =====================

Within this tolerance no cell is dropped and every complete frame is checked.

3.6 Limits of the Window Rules
------------------------------

The window decides on frame numbers alone, so some cases cannot be told apart.
They lie outside the reorder tolerance and are specified as follows.

* A cell delayed by 2 x ``WINDOW`` frames or more, including a cell overtaken
  across a frame-number jump of that size, restarts the window. The frames
  held at that moment are retired incomplete, and the frame of the stale cell
  can be counted a second time when the next cell restarts the window again
  (counterexample M-1).
* A backward jump of fewer than 2 x ``WINDOW`` frames below the newest frame
  held looks like late cells. Its first frames are dropped as late, and later
  bytes can fall into slots of the old frames (counterexample M-5). A slot
  that takes bytes twice counts on modulo 2^14, so it can be checked with
  bytes of both sources, or leave as checked, without INCOMPLETE, when its
  count lands on 3FFF hex.
* A forward jump of one or two frames looks like lost frames. The received
  BIP-8 of the new source is then compared with frames f - 1 and f of the old
  one, and up to two checks can report errors that are not there
  (counterexample M-4).

3.7 Initialisation and Provisioning
-----------------------------------

Initialisation clears every base-valid bit. A write of CTX_CFG with bit 0 = 1
issues a provisioning clear of that context, which clears its base-valid bit
and discards its window, so the next cell of the context loads the base. This
also serves a fresh context whose first frame number is 40,000 or any other
value, because no base is assumed before the first cell.

4 Update Pipeline
=================

4.1 Stages
----------

Edge k is the clock edge at which stage k loads. A cell presented at the slice
port in cycle 0 is in the stage-1 register after edge 1. The stages are as
follows.

=======  ======  ==================  ===================================================
Stage    Edge    Unit                Work
=======  ======  ==================  ===================================================
1        1       ingress             cell register beside the south edge, header checks
2        2       classifier          lane masks, row and frame, context read issued
3        3       classifier, engine  BIP-8 trees, counts, PM bytes, read data registered
4        4       context engine      bypass select, placement, slot update, checks
5        5       PM processor        BI word, counter, trace and event entries
6        6       top                 BI register beside the north edge
=======  ======  ==================  ===================================================

The BI latency from the top's fabric port to its BI port is therefore 6 cycles
without contention, against a limit of 12. Every one of the twelve testbench
runs measures 6 cycles (section 15.3). At ``WINDOW`` 4 a second check from one
cell leaves one cycle later or, while newer check words fill the port, in the
first cycle without one.

4.2 Context Word Timing
-----------------------

The fakeregfile_64x64 has no output register. A word read at edge E appears
about 218 ps after E and is replaced at the next read, so the read is issued at
edge 2 with the stage-1 context and the data is registered at edge 3. The new
word is written at edge 5 from the stage-4 register. A read and a write of one
address at the same edge return the old word.

Consecutive cells of one context must see each other's updates. When a cell is
updated (between edges 3 and 4), the results of the three cells ahead of it are
not yet in its read data. They are the result in stage 4, the one written at
edge 4, and the one written at edge 3, which was the edge of its own read. The
engine keeps these three results with their base, base-valid bits and
contexts, and the youngest one of the same context replaces the read data. For
a cell without such a result, base-valid is taken from its register and
registered with the read data.

4.3 Provisioning Clear in Flight
--------------------------------

A clear of context c at edge E removes base-valid from the register of c and
from every result of c that is in stage 4 or in the bypass after edge E,
including the result computed in the cycle before E. A cell of c that was read
before E but is updated after it must see an empty window. Sampling base-valid
with the read and clearing only the register loses the clear for such a cell
(counterexample M-6). A result of c computed before E must not set base-valid
again when it is written one edge after the clear (counterexample M-7). Cells
updated before E keep their results, so their checks and counts still reach
the PM processor.

5 PM Processing and Backward Indication
=======================================

5.1 Defects and Errors
----------------------

The PM processor keeps the defect persistence of each context in registers.
dBDI is set after 5 consecutive frames with BDI = 1 and cleared after 5 with
BDI = 0. dAIS, dOCI and dLCK are set after 3 consecutive frames with STAT 111,
110 and 101 and cleared after 3 consecutive frames without that value. Frames
are counted by their STAT bytes in arrival order. A BEI of 1 to 8 counts one
far-end block error and adds its value to the BEI total. BEI values 0 and 9 to
15 count as none. A check with one or more errors counts one near-end block
error and adds its errors to the BIP-8 violation count.

5.2 BI Word
-----------

The BI port carries one word per cycle at most. Its BDI is dAIS, dOCI, dLCK or
``tim_defect`` of the context. A check word carries the BDI as it stood before
the STAT bytes of its own cell and of the cell one cycle ahead of it. A change
that these make follows as a BDI word. The PM processor keeps the BDI last
sent for each context, and a context whose BDI differs from it is pending. A
provisioning clear keeps the BDI last sent, so a BDI that it changes is sent
as a BDI word. Words are sent in this priority:

1. the check word of the cell now in stage 4;
2. at ``WINDOW`` 4 only, a queued second check from a 64-entry queue;
3. a BDI word (BEI valid = 0) for the next pending context in round-robin
   order.

Every word sets the BDI last sent of its context to the BDI it carries, so a
check word also clears a pending change.

5.3 Delay of a BDI Change
-------------------------

The 15,240 OPU bytes of a frame take more than 272 cells, and the slice takes
at most one cell per cycle. In any interval of T cycles the slice can therefore complete
at most T/272 checks of frames started in the interval, plus the 64 x
``WINDOW`` frames already held. All 64 contexts can be pending at once, and
round-robin serves a given context after at most 63 others. The last change
leaves when T - T/272 - 64 x ``WINDOW`` >= 64, and the change detection and
the BI registers add 3 cycles. The derived bound at each size is given below
with the delay measured by the testbench.

==========  ====================  ===================================================
WINDOW      Bound (derived)       Measured
==========  ====================  ===================================================
3           257 + 3 = 260 cycles  106 cycles, the largest in any run (``pm``)
4           322 + 3 = 325 cycles  not measured at this size
==========  ====================  ===================================================

The testbench checks every BDI change against 325 cycles, the bound at
``WINDOW`` 4.

6 Buffering
===========

Counter updates, trace bytes and events are buffered per context, because with
all 64 contexts in phase each can arrive for all 64 contexts within 64 cycles.
At line rate the slice carries one cell per cycle, and a context reaches a new
frame at most once per 273 cycles, whatever the mix of context rates. The
bounds below hold for every mix.

=================  ======================  ==============  ==================================
Stream             Storage                 Drain           Worst case at line rate
=================  ======================  ==============  ==================================
Counter updates    accumulator per         4 cycles per    about 330 cycles to drain 64
                   context, saturating     context         contexts, at most 3 checks and 2
                                                           STAT bytes added meanwhile
Trace bytes        one byte per context,   one byte per    512 cycles to drain 64 bytes, the
                   one shared spare and    8 cycles        spare is needed only by a context
                   the output stage                        above 53% of line rate
Events             one coalescing entry    one per cycle   none lost, the flags are ORed
                   per context
Second checks      64 entries and a head   one per free    at most 64 waiting
(``WINDOW`` 4)     register                BI cycle
=================  ======================  ==============  ==================================

A drain reads and writes both counter words of a context in 4 cycles, and no
drain starts in a cycle that brings an increment, because the accumulators
have one port. In a burst of all 64 contexts the increments arrive in 64
consecutive cycles, so the last context is written about 64 + 64 x 4 = 320
cycles after the first increment, and the pipeline adds a few more. This
figure is derived.

The trace and event buffers each drain into a two-entry output stage, the
output register and a skid register behind it. The buffer loads the stage
whenever the skid register is empty. An item loaded while the output register
is stalled waits in the skid register and is offered next, so the order is
kept, and with ready held at 1 the stage passes one item per cycle.
``tti_tready`` and ``ev_tready`` reach only these two registers and never the
arbiter, the slot and entry clears or their clock gates (section 8.2). The
trace byte offered on ``tti_tdata`` is held until the top takes it. A slice
therefore holds up to 67 trace bytes, and one context up to four: two in the
output stage, one in its slot and one in the spare. An event leaves its
entry, and its sticky flags are cleared, when it is loaded into the output
stage.

The accumulator fields are 2 bits of near-end block errors, 5 of BIP-8 errors,
2 of far-end block errors and 5 of BEI. An accumulator that would exceed a
field saturates. An update that saturates one or more fields counts one
overflow in OVERFLOW, which is flagged in the event of its context. A trace
byte that finds its slot and the spare full is counted in the same way. At line
rate in normal operation neither can happen, because a context at full rate
adds at most 3 checks (24 errors) and 2 STAT bytes while it waits.

Trace bytes can overflow after a core reset. The slices accept cells about
134 cycles after ``rst_n`` rises, but the trace unit takes no trace byte until
it has initialised its RAMs, about 2,050 cycles after ``rst_n`` rises (section
7.2). A context that delivers more trace bytes in that time than it can hold
loses the rest, and each loss is counted and flagged as above.

7 Memories
==========

7.1 Macros
----------

Each slice has two fakeregfile_64x64 (``u_regfile0``, ``u_regfile1``) for the
window and one fakeram7_128x64 (``u_ram_counters``) for the counters. The top
has two fakeram7_2048x39 (``u_ram_received``, ``u_ram_expected``) for the
traces, with SEC-DED, and one fakeram7_256x32 (``u_ram_defect``). Each macro
sits behind a wrapper that holds its clock gate and the multiplexer between
its functional port and the test port used by initialisation and BIST.

The kit's simulation models cannot be used (the regfile has the wrong ports,
the 128x64 is an empty stub, and the others OR each write into the old word),
so the project keeps its own behavioural model of each macro, true to its
Liberty and LEF.

7.2 Initialisation and BIST
---------------------------

After reset and after every BIST, each word is written to its empty value
before traffic is accepted. The slice writes zero to the regfiles in the first
64 cycles and to the counter RAM in 128 cycles. The top writes the two trace
RAMs (encoded zero) in 2,048 cycles and the defect RAM in the first 256 of
them. Cells are dropped and counted while a slice is not ready, and register
accesses to a memory are held until it is. Counted from the rising edge of
``rst_n`` at the top's pin, a slice accepts cells after 2 + 2 + 2 + 128 = 134
cycles (synchroniser, reset pipeline at the top, reset pipeline in the slice,
initialisation), and the trace unit takes trace bytes, defect updates and
accesses after 2 + 2,048 = 2,050 cycles. Both figures are derived. Counted in
rising ``clk`` edges after ``rst_n`` rises at the pin, the cells sampled at
edges 1 to 6 are ignored, those at edges 7 to 133 are counted in DROP_INIT,
and the cell sampled at edge 134 is the first accepted.

BIST runs March C- (w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0
down) at core rate, one operation per cycle and 10 operations per word, on all
15 macros in parallel. Its length per macro is given below.

==================  ======  ==================
Macro               Words   BIST cycles
==================  ======  ==================
fakeregfile_64x64   64      640
fakeram7_128x64     128     1,280
fakeram7_256x32     256     2,560
fakeram7_2048x39    2,048   20,480
==================  ======  ==================

A BIST therefore takes about 20,500 cycles, followed by 2,048 cycles of
initialisation at the top. A slice registers ``bist_run`` before use, so its
test starts two cycles after ``bist_run`` rises and ``bist_done`` falls two
cycles after ``bist_run`` falls. Memory contents after BIST are undefined, so
the windows, counters, traces and defect words restart empty. BIST keeps the
provisioning bits and the status counters, and clears every context's
defects and dTIM.

No slice makes an event while ``bist_run`` is high, so every defect change
that the event merge, the trace unit or a slice's event output stage holds in
that time was made before BIST, and none is written after BIST. The merge and
the trace unit drop the changes that they hold while BIST runs. A slice
clears bit 5 of the event in its skid register while it initialises or runs
BIST, and the merge drops the change of the word that a slice offered through
BIST when it takes that word. These events still leave on the event port,
with bit 5 at 0 (interface specification, section 8.3). A trace-unit event
(a dTIM change or an accepted trace) that waits in the trace unit or in the
merge's input register when BIST starts is dropped, and so is every one that
the trace unit makes before it is ready again.

8 Clocks and Gating
===================

8.1 Clocks
----------

``clk`` is the core clock at 1.000 ns in ``func`` and ``mbist`` and 10 ns in
``shift``. ``pclk`` is 10 ns in every mode and asynchronous to ``clk``. The
only crossings are the APB handshake and the reset synchronisers at the top.
The BIST select inside each wrapper switches at core rate, so no mode holds it
by case analysis and its paths to the wrappers are timed at 1 ns in both
directions. ``scan_en`` is held at 0 in ``func`` and ``mbist`` and at 1 in
``shift``.

8.2 Gates
---------

Every clock gate is instantiated as an ICGx2 cell behind ``oht_clock_gate``,
with ``scan_en`` as its test enable. The clock tree stage upsizes the SRAM
clock gates. Every gate whose registers take a reset value includes
reset in its enable, so a synchronous reset reaches every such register. The
gates of data words without reset (queue entries, trace slots, base numbers,
accumulators) are enabled by their own write alone.

The gates and their enable terms are listed below.

=================  ==================  =====================================================
Gate               Place               Enable
=================  ==================  =====================================================
ingress data       slice, south band   ``fab_tvalid`` or reset
root               slice               stage-1, stage-2 and stage-3 valids, stage-4 valid
                                       and bypass results, any PM buffer or queue not
                                       empty, any pending BDI change, a counter update or
                                       access in flight, a ``tim_defect`` change, a
                                       configuration request, registered
                                       ``bist_run``, initialisation, reset
stage 2, stage 3   slice classifier    previous stage valid or reset
status counters    slice               any status increment or reset
BIST               slice               BIST running or starting, or reset
entry gates        slice PM, buffers   write of that entry, and reset where it has one
macro clocks       every wrapper       access enable of that port
trace pipeline     top trace unit      any operation, byte, update, access or event
                                       waiting, initialisation, BIST, or reset
dTIM registers     top trace unit      a dTIM update, initialisation or reset
=================  ==================  =====================================================

No input port of the slice reaches a clock gate enable in the same cycle,
because an input arrives 500 ps or more after the mean clock arrival at the
registers, while the gates near the root are clocked well ahead of that mean.
The slice registers ``bist_run`` on the ungated clock before the root gate and
the BIST control, and the trace and event buffers load their output stages
without ``tti_tready`` or ``ev_tready`` (section 6). The reset, configuration
and ``tim_defect`` inputs are registered before any enable. The one exception
is ``fab_tvalid`` at the ingress data gate, which sits on the clock pin's own
tree because ``fab_tvalid`` arrives too late to open a gate below the root
gate. The root gate is enabled from the registered stage-1 valid, in time for
stage 2. ``scan_en`` is the test enable of every gate and is constant in each
mode.

With no cells and every queue drained, only the ungated group (ingress valid,
activity detection, configuration, status and control), the gates and the tree
above them toggle.

At the top, each trace RAM's gate sits in the strip by the logic that enables
it, and its net runs 110 to 200 um down the RAM channel to the RAM's clock
pin. It carries a BUFx12 repeater every 40 um, and the RAM's branch is
balanced to the register mean with them. The top's tree clusters its
registers by 4 within 30 um, so that the tree divides the 500 um strip down
to branches about 40 um wide. Clusters of slow tree pins that stand far from
their driver get BUFx12 repeaters at the tree stage, one at most every 60 um,
the macro tree's slow loads get them after its last balance, and the drivers
of inner tree pins are sized to the slew target. At both levels the global
route stage then sizes and repeats the tree once more on the route's own
parasitics, to 42 ps at SS, and each slice's clock pin drives a buffer of its
own beside the pin (a BUFx24 in run 45), in place of the 75 um net to the
root buffer (runs 44 to 46, design review DR-44).

The registers on the top's port paths (108, the endpoints of paths from its
inputs and the startpoints of paths to its outputs) are clocked near the
register mean, since the port budgets count from that mean: the tree stage
and the global route stage move the leaf buffer of a late one up its own
branch, or the register to a leaf nearby, and put a delay buffer in front of
an early one. Once routed they lie 27.6 ps before to 28.7 ps after the mean
at SS on the route's parasitics (run 48), and the sign-off reads them within
28.1 ps of it on the final layout, against the 50 ps that it allows (run 49).

9 Resets
========

Both resets are active low and synchronous after the top's synchronisers,
because the ASAP7 scan flip-flops have no asynchronous reset. ``rst_n`` passes
a two-stage synchroniser on ``clk`` and a two-stage pipeline placed beside each
slice, and each slice registers it twice more. ``presetn`` passes a two-stage
synchroniser on ``pclk``. The ``pclk`` side of the APB bridge is cleared by
the APB reset alone. The core side raises its acknowledge during either reset,
taking the APB reset through a second reset synchroniser on ``clk``. The core
reset reaches the ``pclk`` side only through that acknowledge, which ends a
transfer in progress with an error and holds off a new one.

9.1 Core Reset Alone
--------------------

A core reset clears every core register, including the provisioning bits, the
status counters, the PM state and the event and trace buffers. After it ends
each slice initialises its memories for 128 cycles and the top for 2,048
cycles. Every context is then unprovisioned, the counters and defect words are
zero, and the expected traces are empty and must be written again. Cells that
arrive during reset are ignored, and cells during initialisation are counted in
DROP_INIT. An APB transfer in progress completes with ``pslverr``. The reset
clears the core side's access before the acknowledge carries the error
across, so no access is performed after it was reported failed. A transfer that starts during a core reset waits with
``pready`` low and is performed after the reset. The acknowledge stays high
after the reset until the ``pclk`` side has dropped its request, so a
transfer cut by the reset is never started again.

9.2 APB Reset Alone
-------------------

An APB reset clears the ``pclk`` side of the bridge. A transfer in progress is
abandoned. An access that the core side has already started still completes,
and its response is dropped. The core state, counters, traces and traffic are
not affected. The next transfer is taken only after the core side has shown
its acknowledge low.

9.3 Minimum Lengths
-------------------

Each reset must last long enough for its synchronisers and pipelines, for the
other domain's synchroniser, and for every clock gate to open. The minimum
lengths are as follows.

=================  =================  ==========================================================
Reset              Minimum            Derivation
=================  =================  ==========================================================
``rst_n``          35 ``clk`` cycles  2 (synchroniser) + up to 10 to the next ``pclk`` edge + 20
                                      (acknowledge synchroniser on ``pclk``) + 3 (request
                                      synchroniser on ``clk``, with one cycle for the
                                      asynchronous sample)
``presetn``        4 ``pclk`` cycles  2 (synchroniser) + 2 so that the acknowledge raised by the
                                      ``clk`` side has crossed back before the ``pclk`` side
                                      leaves reset
slice ``rst_n``    1 ``clk`` cycle    the gate latches pass the reset term in the low phase of
                                      the same cycle, so every register sees it at the next edge
=================  =================  ==========================================================

The ``rst_n`` minimum covers a transfer that the ``pclk`` side takes just
before it sees the acknowledge raised by the reset. Its request must reach the
core side while the reset still holds the acknowledge high. With a shorter
reset the acknowledge can fall first, and the core side would then perform an
access that the ``pclk`` side has already ended with ``pslverr``. The ``presetn``
minimum keeps the ``pclk`` side from taking a new transfer while the core side
still completes an old one, whose response it would otherwise return.

The slice reset reaches the registers 4 cycles after the top's synchronised
reset, and slice initialisation starts when it ends. All three lengths are
derived. The testbench (``reset_core``, ``reset_apb`` and ``reset_both``)
applies ``rst_n`` for exactly 35 ``clk`` cycles and ``presetn`` for 4 ``pclk``
cycles, alone and together. The four-state reset simulation applies the same.

10 Scan
=======

Every flip-flop is a scan flip-flop. The flow swaps them to SDFH cells and
stitches eight chains per level. Chains do not mix ``clk`` and ``pclk`` without
a lockup latch and never end on the first stage of a synchroniser. In the RTL
the slices' chains run in series from ``scan_in`` through ``u_slice0`` to
``u_slice3``, and the flow adds the top's own chains between
``u_slice3.scan_out`` and ``scan_out``. Scan shift runs at 10 ns on both
clocks with ``scan_en`` at 1.

11 Floorplan
============

11.1 Slice
----------

The slice outline is square at 48% utilisation of cells and macros. The macros
are two fakeregfile_64x64 of 8.36 x 28.0 um and one fakeram7_128x64 of
16.72 x 21.6 um, 829.3 um2 in all. The plan estimated 4,500 um2 of cells after
clock tree and repair, which gave a side of about 105 um. The floorplan stage
now derives the side from the scan netlist's cell and tap area A, grown by 15%
for the tree and repair, with a core margin of 1.08 um on each side and the
die on a 2.16 um grid (whole sites, rows and M5 tracks), so that every copy of
the slice lands on the top's grids.

    core side = sqrt((1.15 A + 829.3) / 0.48)

    die side  = 2.16 x ceil((core side + 2 x 1.08) / 2.16)

The outline at each netlist is given below.

=====================================  =========  ==========  ===========================
Netlist                                Cells      Die (um)    Run
=====================================  =========  ==========  ===========================
``WINDOW`` 4                           32,715     125.28      3
``WINDOW`` 3 with the second-check     29,719     118.80      5
queue
``WINDOW`` 3 as built                  27,747     114.48      7
=====================================  =========  ==========  ===========================

For the netlist as built A is 4,478.9 um2, so the core side is
sqrt((1.15 x 4,478.9 + 829.3) / 0.48) = 111.6 um and the die is 114.48 um
square. Run 7 placed it at 42.7% utilisation, which leaves the rest of the
48% for the tree, the hold buffers and repair.

The 10 x 10 um keep-out at the south-east corner, beside the fabric port, is
reserved for a process and voltage monitor. It has no cells and no wires on any
layer, supply straps included, and the slice abstract carries the blockage on
every layer. The rows under it are shortened, so that no rail or tap enters
it. The fabric pins are spread along the south edge in byte-lane order, clear
of the keep-out. The classifier and parity trees lie in a band along the south
edge, the context engine and its regfiles in the middle, and the PM processor,
the counter RAM and the interfaces to the top along the north edge. Each macro
faces its pin edge (left, M4) towards the logic that uses it, with room for
about five hold buffers on each input. Slice signals use M1 to M5. The grid is
M1 and M2 rails with M5 and M6 straps, and the M6 straps are the slice's
supply pins.

11.2 Top
--------

The four slices sit in a row along the south edge in orientation R0, slice N
at x = X0 + N (S + c) and y = 4.32 um, above a band of 4.32 um that holds the
top's fabric input buffers. S is the slice side (114.48 um from run 7), c the
channel between slices (0.432 um, the slice's x step) and X0 the start of the
row.

The two fakeram7_2048x39 (20.33 x 166.6 um) stand upright at the two ends of
the row. The kit's abstract gives every signal pin of these macros as a 24 nm
square on M4 at the left edge, inside an obstruction of M1 to M4 over the
whole macro. Turned by 90 degrees, such a pin has no access point (run 9,
design review DR-26). Upright, each pin lies on its own horizontal M4 track
and is left along it. The west RAM (received trace) is turned by 180 degrees
(R180), so its pins face east to slice 0, and the east RAM (expected trace)
is mirrored north to south (MX) with its pins facing west to slice 3. Both
are flipped north to south, which puts the 39 read-data pins (the lowest
68 um of the macro as drawn) at the height of the strip, where the logic that
reads them sits, and the write data, address, enables and clock low beside
the slice row, where their paths have the most slack. Upright in R0 and MY,
the expected RAM's read data ran to logic that the placer had pushed into the
band and climbed the gaps between the slices, and setup missed by 18.2 ps
(run 38, design review DR-40). Both RAMs stand on y = 0.56 um, the first y
above the core's south edge that puts every flipped pin on an M4 track
(pitch 0.048 um). The channel between a trace RAM and its slice carries the
RAM's 53 input nets and its clock south from the strip on M3, M5 and M7, and
holds the hold buffers at the RAM's inputs and the repeaters of the RAM's
clock (section 8.2).

The band under the slice row is closed to the logic during global placement
and opens afterwards for the fabric input buffers and their hold buffers, so
that no net between the strip and a RAM runs through the band.

The fakeram7_256x32 (8.36 x 42.0 um) stands upright in R0 against the north
edge of the core, between the core clock pins and the BI pins of slice 2,
with its pins facing west to the trace unit. The rows are cut below it and
2 um east of it, so that the crossing channel of 6.576 um between the RAM and
the slices keeps its M2 and M3 tracks for wires. Its west side is left open
for the hold buffers at its pins.

The top's logic fills the strip of 48.6 um between the slices' north edges
and the core's north edge, and the two RAM channels. Over the slices the top
has only M7, which is vertical, because M8 and M9 carry power alone. Every
east-west wire therefore runs in the strip, on M2, M4 and M6, or in the input
band. The placer puts the trace unit's control in the middle of the strip
(x = 250 to 300 um in run 20) and the SEC-DED logic of the received trace
beside its RAM. The event port is at the middle of the north edge, the core
clock and reset 20 um east of it, each BI port above its slice, and APB
above the west part of slice 0. The scan inputs stand above slice 0's own,
where the chains begin, because the functional mode times them at the core
clock. Scan enable and the scan outputs are above the east part of slice 3.

The outline follows from the macros and the slice. Slice 0 starts at the
first slice step past a trace RAM and a channel of at least 12 um, and the
die is as wide as the row with a trace RAM at each end. The core keeps two
rows of 0.27 um free at the south and north edges, so that the ends of the
M5 straps stay clear of the M5 pins on both edges (run 23). A trace RAM on
the first y that puts its pins on M4 tracks then sets the height, because
the stack of band, slice,
defect RAM and a crossing channel of at least 4.32 um (165.12 um) is lower.

    X0     = 0.432 x ceil((20.33 + 12.0) / 0.432) = 32.4 um

    width  = 2 X0 + 4 S + 3 c = 524.016 um

    height = rows(0.56 + 166.6) + 0.54 = 167.4 + 0.54 = 167.94 um

The RAM channels are X0 - 20.33 = 12.07 um wide, and the die holds 622 rows
and 9,704 sites across. The turned and upright outlines are compared below.

=======================================  ======================  ======================
Figure                                   Run 8 (turned RAMs)     Run 23 (upright RAMs)
=======================================  ======================  ======================
Slice side S                             114.48 um               114.48 um
Die                                      459.216 x 148.500 um    524.016 x 167.940 um
Aspect                                   3.09:1                  3.12:1
Channels between slices                  0.432 um                0.432 um
RAM channels                             none                    12.07 um
Strip above the slices                   8.93 um below the RAMs  48.60 um
Utilisation outside the slices, core     56.0%                   25.0%
Macro pins without an access point       all 259 (run 9)         none (run 20)
=======================================  ======================  ======================

Utilisation outside the slices counts the top's cells, grown by 30% from the
scan netlist, and its macros over the die less the slices. With 1,181.6 um2
of cells and 7,125.1 um2 of macros this is 8,661 um2. At the specification's
55% the die less the slices would be 15,748 um2, and the whole die 68,170
um2. An upright trace RAM needs a die at least 167.94 um tall, and it cannot
stand above a slice (114.48 + 166.6 um), so both stand beside the row and
the die is at least 4 S + 3 c + 2 x 20.33 = 499.876 um wide. That die of
83,949 um2 leaves 31,527 um2 outside the slices, where the top reaches at
most 27.5%. With its 12.07 um channels the outline as built reaches 24.3%
over the die and 24.7% over the core. The 55% target is therefore missed by
design and listed as open. The turned placement, which met it, cannot be
routed.

The monitor keep-out of slice N lies from (136.88 + 114.912 N, 4.32) to
(146.88 + 114.912 N, 14.32) um. Top signals use M1 to M7, and M8 and M9
carry only power. The top closes every routing layer over each keep-out,
its straps are cut around it, and no bump lies over one.

12 Power Grid and IR Drop
=========================

VDD and VSS bumps alternate at 50 um pitch in both directions over the whole
top. The array is centred on the die, with 11 columns and 3 rows from the
first bump at (12.008, 33.97) um, so that every pad of 20 um lies inside the
die. The lowest pads end 23.97 um above the south edge, clear of the slices'
keep-outs (y = 4.32 to 14.32 um). Each bump feeds the M9 straps of its net
beneath its pad, and the IR analysis takes as sources the points of those
straps under the pad, every 2 um, not one point per bump.

The top's grid is M1 and M2 rails, M5 and M6 straps in its own area, M7
straps over the whole die (joining the slices' M6 pins), and M8 and M9
straps. The M5 and M6 straps stop 2 um above the slices' north edge, so that
a wire leaving a slice's M5 pin there can turn before it meets a strap (run
25). The RAMs carry their supply as horizontal M4 stripes at a pitch of
0.768 um per net. Over each RAM, M5 straps at a pitch of 2.16 um cross these
stripes and are joined to them by V4 vias, and M6 straps at 4.32 um join the
M5 straps to the M7 grid. The V6 arrays between M6 and M7 use a cut pitch of
0.078 um, because the grid generator's default pitch leaves the cuts 34 nm
apart against the 45 nm that the kit's rules require. The flow gives M8 and
M9 the resistance of the kit's extraction rules, because the platform's layer
settings leave them without one, which stops the grid analysis.

Static drop scales with current, so the limit of 3% per rail at 1.25 times
full-load power is 3% / 1.25 = 2.4% at full-load power. The drops of the two
levels add, and the limit is shared as follows. The shares follow the ratio of
the first routed drops at full load, 0.48% in the slice (run 16) and 0.89% in
the top (run 26).

=========  ============  ==========================================
Level      Share         Path
=========  ============  ==========================================
top        1.6%          bumps, M9 to M7 and the top's own grid
slice      0.8%          M6 pins down to the rails
total      2.4%          at full load
=========  ============  ==========================================

The limit holds with every clock gate open as well. That case is taken at the
full load's data activity with every gated clock at the toggle rate of its
ungated clock, and every SRAM counted.

Full load is all four ports at line rate. Each SRAM counts at exactly the
stated power of 1.0 mW (64x64), 0.9 mW (128x64), 2.0 mW (2048x39) and 0.6 mW
(256x32), which is 2.9 mW per slice and 4.6 mW for the top's own macros. The
fakeram views state 1.345 pJ for each clock edge, so power analysis reads a
run-time copy of each view without its power tables and adds the stated
figure. The fakeram views also have typical-only timing models. Every power and
IR figure that includes SRAM power, and every timing figure through a macro,
is an estimate.

13 Slice Port Budgets
=====================

The slice's ports are timed against budgets derived from the top's floorplan
and its own port budgets, counted from the mean clock arrival at the port
registers.

=======================================  ======  =================================================
Slice ports                              Budget  Derivation
=======================================  ======  =================================================
``fab_tvalid``, ``fab_tdata``            600 ps  top input 500 ps + 100 ps for the band buffer and
                                                 the few um to the slice pin directly above
``bi_tvalid``, ``bi_tdata``              550 ps  the top registers the word again above the slice,
                                                 which leaves 450 ps for the strip wire and setup
``cfg_we``, ``cfg_addr``, ``cfg_wdata``  670 ps  the top's register file delivers them up to 668 ps
                                                 after the slice's mean clock arrival at SS (flat
                                                 timing of runs 16 and 26), which leaves the slice
                                                 330 ps
all other inputs and outputs             500 ps  registers of the top's units, half the cycle each
=======================================  ======  =================================================

The top's own budgets are 500 ps on the fabric inputs, 400 ps on the event
port, 450 ps on the BI ports and 4.5 ns each way on APB.

14 Size Plan
============

The first synthesis sets ``WINDOW`` to bring the slice nearest the planned
25,000 cells. It gave 32,715 cells at ``WINDOW`` 4 (run 3) and 29,719 at
``WINDOW`` 3 (run 5). Both are above 25,000, so ``WINDOW`` is 3, the nearer.
At that size the base frame number moves into the regfile word and the 64
base registers go, which takes the context engine from 6,407 to 3,386 cells,
and the reorder tolerance falls from 408 to 135 cells. Because one cell can no
longer complete two checks, the second-check queue is then built only at
``WINDOW`` 4, which removes about 1,970 cells from the PM processor.

The plan is compared below with the synthesis of the design as built (runs 7
and 8).

=====  ===========================  ======  ======================================
Level  Unit                         Plan    Synthesis, ``WINDOW`` 3
=====  ===========================  ======  ======================================
slice  ingress                       1,500   1,127
slice  byte classifier               6,500   3,904
slice  context engine                5,500   3,386
slice  PM processor and buffers      8,500  12,048 (PM 4,417, counters 3,903,
                                                   trace 3,728)
slice  events, configuration, BIST   3,000   6,679 (events 3,443, control 3,236)
slice  wrappers and glue                 0     603
slice  total                        25,000  27,747
top    APB bridge and registers      3,000   1,262
top    trace unit, defect state      4,000   6,456
top    event merge                   4,000     643
top    MBIST, BI, reset              5,000     372
top    total                        16,000   8,733
=====  ===========================  ======  ======================================

The design comes to 4 x 27,747 + 8,733 = 119,721 cells. The slice stays above
its plan mainly in the per-context buffers of the PM processor, the counter
store and the trace and event buffers. The top's 9 cells more than in run 4
(8,724) come from the trace unit's byte placement (DR-24 in the design review).

15 Verification
===============

15.1 Models
-----------

The window protocol and the update pipeline were model-checked with rumur
before the context engine's RTL, at the smallest size at which requests
collide. ``make -C model/murphi`` builds and runs both with two threads, the frame
protocol at ``WINDOW`` 4 and again at 3.

``oht_frame_protocol.m`` checks the window rules of section 3 on two contexts.
A frame is scaled to 7 byte positions (position 3 is the BIP-8 byte, five are
OPU bytes) and a cell to 3, so cells meet every phase and some reach two
frames. Frame numbers wrap at 32, the first frame number is near the wrap or
more than half the modulus away from 0, and context 0 starts at any phase. The
fabric may hold one cell back and release it at any later time, lose one cell,
and make one jump (3 or 4 frames forward, 12 back). Parity is the set of OPU
positions received, so a byte counted twice or into the wrong frame is seen.
Any cell that a slot does not expect is an error. The invariants are that every
complete frame is checked exactly once against its own BIP-8, that a frame is
retired incomplete only when it cannot complete, and that no in-order cell is
dropped as late.

``oht_context_pipeline.m`` checks section 4 cycle by cycle on two contexts. It
holds the regfile as one memory with the read at edge 2, data at edge 3 and
the write at edge 5, a read and a write of one address at one edge returning
the old word, the base registers, the base-valid bits and the three bypass
results. A frame is 5 positions and a cell 2. Each run holds one cell back and
adds a lost cell, a jump or a provisioning clear of either context at any
edge. The word that the pipeline selects must equal a reference updated
atomically, every check must see its own parity and BIP-8, and every complete
frame must be reported.

The results of ``make -C model/murphi`` on the project machine are listed
below.

=============================  ==========  =======  ==========================================
Model                          States      Time     Cases reached (cover statements)
=============================  ==========  =======  ==========================================
oht_frame_protocol             1,826,928   41 s     late, restart, RX_DISCARD, incomplete, two
                                                    checks from one cell, checks on both
                                                    contexts
oht_frame_protocol, WINDOW 3   1,651,644   35 s     late, restart, RX_DISCARD, incomplete,
                                                    checks on both contexts
oht_context_pipeline           8,479,943   167 s    two checks from one cell, oldest bypass
                                                    result, read and write of one word at one
                                                    edge, cleared bypass results
=============================  ==========  =======  ==========================================

The pipeline model leaves out a jump, a loss and a clear in the same run, more
than one held cell per run, and a mid-frame start of context 0 other than one
byte in (context 1 always starts in mid-frame). These cuts keep the run under
five minutes. The pipeline model is built at ``WINDOW`` 4 only, with the base
in registers and slot g mod 4. The ``WINDOW`` 3 pipeline as built, with the
base and head in the regfile word and in each bypass result, is covered by the
frame protocol model at 3 and by the testbench, not by the pipeline model. The
PM processor beyond the check words is not modelled.

15.2 Findings
-------------

Each counterexample that the models gave, and the rule or limit that answers
it, is listed below. The design review table carries them as DR-17 to DR-23.

=====  ==========================================================  ========================
No.    Counterexample (trace summary)                              Answer
=====  ==========================================================  ========================
M-1    A cell is held back, the source jumps 8 frames back (of     3.6, outside the reorder
       16), the first new cell loads the window, and the held      tolerance
       cell restarts it and retires the new frame, which is later
       counted a second time
M-2    ``WINDOW`` 3 with the slot g mod 3, first frame 14 of 16:   3.1, slot counted from
       frames 15 and 0 land in slot 0                              the head
M-3    Slots with only a received BIP-8 counted as incomplete:     3.4, only slots with
       the first cell's BIP-8 marks frame f - 2, never received,   bytes are counted
       and that frame is later counted incomplete
M-4    A jump of 2 frames at a frame boundary: the BIP-8 of the    3.6, specified limit
       new source checks the old frame f
M-5    A jump of 7 frames back (of 32): the first new cell is      3.6, specified limit
       dropped as late although it is in order
M-6    Base-valid sampled with the read: a cell is read, its       4.3
       context is cleared one edge later, and the cell updates
       the old window
M-7    A clear while a cell of the context is in stage 3: its      4.3
       result sets base-valid again one edge later
M-8    Two bypass results only: two cells of one context 3 cycles  4.2, three results
       apart, the second updates a stale word
M-9    One check result per cell to stage 5: a reordered cell      3.3, two results
       completes frames f and f + 1, and f + 1 is never reported
M-10   Base at 0 with no base-valid bit: a context starting at     3.2, base-valid
       frame 14 of 16 drops every cell as late
=====  ==========================================================  ========================

M-6 to M-9 were found by editing the pipeline model into the rule that was
rejected and running it again. M-8 and M-9 confirm that the third bypass
result and the second check result are needed. M-10 reproduces the fault that
base-valid answers. Two choices were made while writing the models: a
provisioning clear starts the frame accounting of its context afresh, and the
pipeline model takes base-valid from its register for a cell without a bypass
result, as section 4.2 states.

15.3 Testbench
--------------

The testbench is self-checking at the top level against the reference model
and is written from this specification. Its twelve runs are ``full``,
``quarter``, ``idle``, ``window``, ``pm``, ``trace``, ``reset_core``,
``reset_apb``, ``reset_both``, ``mbist``, ``backpressure`` and ``config``.
Each prints ``FIGURE bi_latency_cycles N`` and the full run also prints
``FIGURE odu_gbps N``. Each counterexample above has a case in the ``window``
run (M-1 to M-5, M-9, M-10) or the ``config`` run (M-6, M-7), and M-8 is
covered by back-to-back cells of one context at gaps of 0 to 3 cycles. At
``WINDOW`` 3 the cell of M-9 arrives late instead of completing two checks,
and the run checks that outcome against the reference model.

All twelve runs pass in the sign-off's bench check of the top of run 42
(run 43), in 20.2 s of simulation together, and reach 98.7% of the RTL's
lines and 97.5% of its branches. Their figures are
given below.

=================  ==========================  ===================================
Figure             Result                      Run
=================  ==========================  ===================================
BI latency         6 cycles                    every run
ODU throughput     1792.0 Gb/s (4 x 448)       ``full``
Largest BDI delay  106 cycles (bound 260)      ``pm``
=================  ==========================  ===================================

The counter drain, the initialisation times and the slice reset of one cycle
are derived and are not measured by the testbench.

The second-check queue of section 5.2 is built only at ``WINDOW`` 4, and the
twelve runs are made at 3, where no output can show it. The run
``second_checks`` therefore runs, outside the twelve, on the bench built at
``WINDOW`` 3 and again on a bench built at ``WINDOW`` 4, where a copy of the
package sets the window size (``make bench-build BENCH_WINDOW=4``). Each
context of each slice holds back the cell of M-9 while the rest of frames F
and F + 1 and the BIP-8 bytes of both pass, and the 64 held cells of a slice
then arrive in consecutive cycles. At ``WINDOW`` 4 each completes two checks,
63 second checks wait in the queue behind the head register, and each BI port
must carry 128 check words in the order of section 5.2 with the BEI of each
context and frame. At ``WINDOW`` 3 the held cells arrive late. The run fails
on a PM processor whose queue count falls on a push (``make
bench-queue-selftest``).

15.4 RTL Freeze
---------------

The RTL was frozen at commit 7c164b8, which registers the slice inputs
before the clock gate enables (DR-27). From that commit on, a change to ``rtl/`` needs a reason from a sign-off report, a
design review finding or a failing test, and its commit message gives that
reason.

The changes after the freeze are listed below, each with its reason.

=================================  ==========================================================
Change                             Reason
=================================  ==========================================================
Assertions of the context engine,  The gate-level and RTL runs of the sign-off start from
the trace event queue, the event   random and all-ones states, where the synchronised reset
buffer and the PM processor start  is already high. The assertion on the BIP-8 cell and frame
at the first reset                 f+1 fired before the reset arrived (top sign-off, run 26),
                                   and so did the event buffer's check of its three write
                                   sources on the top's synthesised netlist (top sign-off,
                                   run 69, design review DR-65).
Assertion of one check a cycle at  At WINDOW 3 no check held the context engine to one BIP-8
WINDOW 3                           check a cycle, since the queue for a second check is built
                                   only at WINDOW 4 (design review DR-15).
Defect changes dropped by the      The testbench test bist_defect failed (design review
event merge and the trace unit     DR-35). A defect change that waited at the event merge when
while BIST runs (section 7.2)      BIST started was written after the trace unit had
                                   initialised again, so DEFECT read dAIS where every defect
                                   word must restart empty. The top of run 38 is the first
                                   built with this change.
Clear markers of the PM processor  The testbench test clear_report failed (design review
cleared by reset alone             DR-35). The markers were cleared while the slice
                                   initialised or ran BIST, so a provisioning clear made then
                                   gave no event with bit 5 at the context's first STAT byte
                                   (interface specification, section 4.3).
Bit 5 of the slice's event skid    The testbench test bist_held_events failed (design review
register cleared during            DR-35). With ``ev_tready`` low through BIST, the events
initialisation and BIST, and the   that a slice held in its event output and skid registers
defect change of a word offered    were written into their defect words after BIST, so DEFECT
through BIST dropped by the event  kept a defect that the context no longer had.
merge
Bit 5 cleared with the defect      The testbench test bist_event_flag failed (design review
change by the event merge while    DR-35). Events whose defect change the merge dropped while
BIST runs                          BIST ran still left with bit 5 set, although no defect word
                                   was written for them (interface specification, section
                                   4.4).
Trace unit's event queue emptied   The testbench test bist_trace_events failed (design review
until the unit is ready, and the   DR-35). The queue was cleared by reset alone, so a dTIM
merge's trace-unit register        change and an accepted trace that waited when BIST started
dropped while BIST runs            left after it, or during it once ``ev_tready`` rose, and
                                   reported a dTIM and a trace that BIST had cleared
                                   (section 7.2).
=================================  ==========================================================
