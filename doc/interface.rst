==========================================
burzil-oht ODU Overhead Terminator
==========================================

------------------------------------------
Interface Specification
------------------------------------------

1 Overview
==========

``oht_top`` receives four fabric ports of 64-byte cells, sends one backward
indication (BI) port per fabric port to the transmit framer, merges events
onto one stream to the OAM block and gives software access over APB3. Each
fabric port is served by one ``oht_slice``, which talks to the top over the
ports listed in section 3. All ports of a level are synchronous to ``clk``
except the APB ports, which are synchronous to ``pclk``. Behaviour behind the
ports is given in the specification.

2 Top Ports
===========

The ports of ``oht_top`` are listed below. Budgets count from the mean clock
arrival at the port registers.

=====================================  ======  =====  ==============  =======================================
Port                                   Dir     Clock  Budget          Function
=====================================  ======  =====  ==============  =======================================
``clk``                                in             1.000 ns        core clock (10 ns in ``shift``)
``rst_n``                              in                             core reset, active low, at least 35 cycles
``pclk``                               in             10 ns           APB clock, asynchronous to ``clk``
``presetn``                            in                             APB reset, active low, at least 4 cycles
``fabN_tvalid`` (N = 0 to 3)           in      clk    500 ps          cell valid, no back-pressure
``fabN_tdata[511:0]``                  in      clk    500 ps          cell (section 4.1)
``ev_tvalid``                          out     clk    400 ps          event valid
``ev_tready``                          in      clk    500 ps          event ready
``ev_tdata[63:0]``                     out     clk    400 ps          event word (section 4.4)
``biN_tvalid`` (N = 0 to 3)            out     clk    450 ps          BI word valid, one per cycle at most
``biN_tdata[11:0]``                    out     clk    450 ps          BI word (section 4.2)
``psel``, ``penable``, ``pwrite``      in      pclk   4.5 ns          APB3 control
``paddr[15:0]``, ``pwdata[31:0]``      in      pclk   4.5 ns          APB3 address and write data
``prdata[31:0]``                       out     pclk   4.5 ns          APB3 read data
``pready``, ``pslverr``                out     pclk   4.5 ns          APB3 completion and error
``scan_en``                            in             50% of 10 ns    1 in ``shift``, 0 otherwise
``scan_in[7:0]``, ``scan_out[7:0]``    in/out         50% of 10 ns    scan chains
=====================================  ======  =====  ==============  =======================================

Port ``fabN`` and ``biN`` belong to slice N, counted from west to east. The
fabric ports lie on the south edge under their slices, and the event, BI and
APB ports on the north edge.

3 Slice Ports
=============

The ports of ``oht_slice`` are listed below. Their budgets are derived in the
specification, section 13.

==================================================  ======  ======  ===================================================
Port                                                Dir     Budget  Function
==================================================  ======  ======  ===================================================
``clk``                                             in              core clock
``rst_n``                                           in      500 ps  reset from the top's pipeline, at least 1 cycle
``fab_tvalid``, ``fab_tdata[511:0]``                in      600 ps  fabric cell
``bi_tvalid``, ``bi_tdata[11:0]``                   out     550 ps  BI word, registered again by the top
``ev_tvalid``, ``ev_tdata[15:0]``                   out     500 ps  slice event word (section 4.3)
``ev_tready``                                       in      500 ps  event ready
``tti_tvalid``, ``tti_tdata[18:0]``                 out     500 ps  trace byte (section 4.5)
``tti_tready``                                      in      500 ps  trace byte ready
``cfg_req``                                         in      500 ps  configuration request, one-cycle pulse
``cfg_we``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``  in      670 ps  configuration write enable, address and write data
``cfg_ack``, ``cfg_rdata[31:0]``                    out     500 ps  configuration response, one-cycle pulse
``tim_defect[63:0]``                                in      500 ps  dTIM of each context, level
``bist_run``                                        in      500 ps  BIST request, level
``bist_done``                                       out     500 ps  BIST ended, held while ``bist_run`` is 1
``bist_fail[2:0]``                                  out     500 ps  {counter RAM, regfile 1, regfile 0}
``scan_en``                                         in              scan enable
``scan_in[7:0]``, ``scan_out[7:0]``                 in/out          chains, stitched by the flow
==================================================  ======  ======  ===================================================

``ev`` and ``tti`` transfer a word when valid and ready are both 1 at a rising
edge. A word offered on ``ev_tdata`` or ``tti_tdata`` stays offered,
unchanged, until it is taken. Each of the two ports ends in an output register
and a skid register, so the slice can hold one more word behind the one it
offers, and ``ev_tready`` and ``tti_tready`` reach only those two registers.
The two trace bytes in that stage are part of the slice's trace storage, so
one context can hold four bytes (the specification, section 6). After a core
reset the top takes no trace byte until its trace unit has initialised, which
ends long after the slices accept cells again (the specification, section
7.2).

4 Word Formats
==============

4.1 Fabric Cell
---------------

A cell is one beat of ``fab_tdata``, taken when ``fab_tvalid`` is 1. Its
fields are placed as follows.

==============  ==========  ================================================
Bits            Field       Content
==============  ==========  ================================================
15:0            context     0 to 63 are served, 64 and above are dropped
31:16           frame       ODU frame number of payload byte 0, wraps at 2^16
47:32           row         row of payload byte 0, 1 to 4
63:48           column      column of payload byte 0, 1 to 3824
64+8k+7:64+8k   byte k      payload byte k, k = 0 to 55, row-major order
==============  ==========  ================================================

4.2 BI Word
-----------

The BI word is laid out as follows.

==========  ==========  =====================================================
Bits        Field       Content
==========  ==========  =====================================================
11:6        context     context of the slice
5:2         BEI         errors of the check, 0 to 8, and 0 in a BDI word
1           BDI         dAIS, dOCI, dLCK or ``tim_defect`` of the context
0           BEI valid   1 for a check word, 0 for a word that reports BDI only
==========  ==========  =====================================================

4.3 Slice Event Word
--------------------

A slice keeps one pending event per context. Bits 5 to 0 are ORed in and
cleared when the event leaves for the slice's output stage, and bits 9 to 6
carry the latest defect values. Events are sent round-robin over the contexts.
Only a cell with a STAT byte moves the defect persistence. An event is made
only for a cell or an overflow that sets one of bits 5 to 0, and the event of
a cell without a STAT byte carries the stored defects. After a provisioning
clear, bit 5 is set in the event of the first STAT byte of the context, even
when no defect changes, so the top learns the cleared state. This holds also
for a clear made while the slice initialises or runs BIST.

==========  ================================================================
Bits        Field
==========  ================================================================
15:10       context
9           dAIS, current
8           dOCI, current
7           dLCK, current
6           dBDI, current
5           a defect changed since the context's last event
4           near-end block error since the last event
3           far-end block error (BEI 1 to 8) since the last event
2           incomplete frame (a slot with OPU bytes retired unchecked) since the
            last event
1           late cell since the last event
0           counter accumulator or trace buffer overflow since the last event
==========  ================================================================

4.4 Top Event Word
------------------

The top merges the four slices and the trace unit round-robin onto
``ev_tdata``. Its word is laid out as follows.

==========  ================================================================
Bits        Field
==========  ================================================================
63:61       source: 0 to 3 slice, 4 trace unit
60:56       kind: 0 slice event, 1 dTIM changed, 2 trace accepted
55:48       global context {slice[1:0], context[5:0]}
47:10       0
9:0         slice event bits 9:0 (kind 0), new dTIM in bit 0 and 0 in bits 9:1
            (kind 1), or 0 (kind 2)
==========  ================================================================

A slice event with bit 5 set is also written into the defect word of its
context (section 6), and it leaves the merge only when the event port and the
merge's defect register can take it.

4.5 Trace Byte
--------------

A slice sends trace bytes of indices 0 to 31 (SAPI and DAPI) to the top. Each
trace byte is sent as one word in the layout below.

==========  ================================================================
Bits        Field
==========  ================================================================
18:13       context
12:8        index, frame number mod 64, 0 to 31
7:0         TTI byte, row 3 column 10
==========  ================================================================

5 APB
=====

5.1 Transfers
-------------

The APB3 slave takes a transfer in its access phase (``psel`` and ``penable``
at 1). It holds the transfer, passes it to the core through a four-phase
handshake and raises ``pready`` when the core's answer has crossed back
through the two ``pclk`` synchroniser stages. ``paddr[1:0]`` are ignored.

A transfer that starts while the core is in reset waits with ``pready`` low
and is performed after the reset. Once the core is out of reset, how long an
access waits depends on its target, as listed below. A slice and the trace
unit each initialise their memories after reset and after BIST (the
specification, section 7.2).

=============================================  ============================================
Target                                         Answered
=============================================  ============================================
ID, BIST_CTRL, BIST_STATUS, ECC_INJECT,        at once, also during initialisation and BIST
ECC_STATUS, unmapped addresses
writes to DEFECT and TTI_RECEIVED              at once, and ignored
DEFECT and TTI_RECEIVED reads, TTI_EXPECTED    once the trace unit has initialised and no
reads and writes                               BIST runs
slice CTX_CFG and status counters              at once, also during initialisation and BIST
slice COUNTER                                  once that slice's memories are ready
=============================================  ============================================

``pslverr`` is 1 with ``pready`` in two cases: a read of a trace word with an
uncorrectable error, and a transfer cut by a core reset. The ``pclk`` side is
cleared by ``presetn`` alone and learns of a core reset only through the
acknowledge, which the reset raises with an error. The reset clears the
access in flight before that error reaches the ``pclk`` side, so an access
reported as failed is never performed afterwards. Unmapped addresses read 0
and ignore writes, and writes to read-only registers are ignored, all with
``pslverr`` at 0.

5.2 Register Map
----------------

The APB register map is given below. Addresses are byte addresses.

=================  ==================  ======  ========================================================
Address            Name                Access  Content
=================  ==================  ======  ========================================================
0x0000             ID                  RO      0x0D7A0100
0x0004             BIST_CTRL           RW      bit 0: write 1 starts BIST of all 15 macros, reads 1
                                               while it runs; a write while it runs is ignored
0x0008             BIST_STATUS         RO      bits 14:0 fail (slice s at bits 3s+2:3s = {counter
                                               RAM, regfile 1, regfile 0}, bits 14:12 = {defect RAM,
                                               expected trace RAM, received trace RAM}), bit 16 done
                                               since the last start, bit 17 busy
0x000C             ECC_INJECT          RW      bits 1:0 flip data bit 0 or 1 of the next APB write
                                               to the expected trace RAM, then clear
0x0010             ECC_STATUS          RW      bits 15:0 corrected single errors, bits 31:16
                                               uncorrectable errors, both trace RAMs, saturating;
                                               any write clears both. Each word read from a trace
                                               RAM with an error counts once, whether an APB read
                                               or a trace byte reads it.
0x0400 to 0x07FC   DEFECT[256]         RO      defect word of global context paddr[9:2] (section 6)
0x2000 to 0x3FFC   TTI_EXPECTED[2048]  RW      expected trace, word {context[7:0], word[2:0]} =
                                               paddr[12:2], byte j of the word = trace byte 4 x word
                                               + j in bits 8j+7:8j
0x4000 to 0x5FFC   TTI_RECEIVED[2048]  RO      last received multiframe, same layout
0x8000 to 0xBFFC   SLICE s             RW      slice s = paddr[13:12], configuration word
                                               ``cfg_addr`` = paddr[11:2] (section 7)
=================  ==================  ======  ========================================================

6 Defect Word
=============

Each global context has one defect word, read at DEFECT. Bits 3:0 are written
from the slices' events and the trace fields by the trace unit.

==========  ================================================================
Bits        Field
==========  ================================================================
0           dAIS
1           dOCI
2           dLCK
3           dBDI
4           dTIM
5           a trace has been accepted
7:6         consecutive identical multiframes, 0 to 3
8           the current multiframe differs from the stored one
9           the current multiframe differs from the expected trace
14:10       next expected index
31:15       0
==========  ================================================================

A multiframe is indices 0 to 31 in order. Each trace byte is compared with
the byte of the same index in TTI_RECEIVED (bit 8) and in TTI_EXPECTED
(bit 9), and is then stored in TTI_RECEIVED. A word read with an
uncorrectable error counts as differing. The count moves as follows.

* Index 0 starts a multiframe and bits 8 and 9 start again from its byte. If
  another index was expected, the previous multiframe lost its tail and the
  count is set to 0.
* An index other than the expected one is a skipped index. It sets bit 8 and
  sets the count to 0. Until the next index 0 no byte moves the count and
  bits 14:10 read 0, but each byte is still compared (bits 8 and 9) and
  stored in TTI_RECEIVED.
* At index 31 of a multiframe with no skipped index, the count is set to 1 if
  bit 8 is 1 and is otherwise incremented, saturating at 3.

At the end of every multiframe that leaves the count at 3, the trace is
accepted (bit 5, which then stays set) and dTIM takes the value of bit 9. A
top event of kind 2 is sent each time the count reaches 3 from 2, so a trace
that was interrupted is reported again once it has been accepted again. A
change of dTIM is sent as kind 1 and drives ``tim_defect`` of the slice. When
one multiframe gives both, kind 2 goes first.

7 Slice Configuration
=====================

7.1 Protocol
------------

``cfg_req`` is a one-cycle pulse with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` valid in the same cycle. The slice answers with a one-cycle
``cfg_ack`` and, for a read, ``cfg_rdata`` in the same cycle. A register
access is answered two cycles after the request. A counter access is answered
when its RAM operation ends, some cycles later. The
requester issues no new request before the acknowledge. A request that arrives
while the slice's reset pipeline is still low is held and answered after the
reset.

7.2 Configuration Map
---------------------

The slice configuration map is given below. Addresses are word addresses.

===============  ============  ======  ============================================================
``cfg_addr``     Name          Access  Content
===============  ============  ======  ============================================================
0x000 to 0x0FF   COUNTER       RW      {context[5:0], k[1:0]}, k = 0 near-end block errors, 1
                                       BIP-8 errors, 2 far-end block errors, 3 BEI total,
                                       32 bits, wrapping
0x100 to 0x13F   CTX_CFG       RW      bit 0 provisioned, a write with bit 0 = 1 also clears the
                                       context's window and PM state; bits 4:1 read {dBDI, dLCK,
                                       dOCI, dAIS}. The context's COUNTER words, and the
                                       increments waiting for them, are kept.
0x140            CELLS         RO      cells past the header and initialisation checks, late
                                       cells included
0x141            DROP_HEADER   RO      cells dropped for the header or an unprovisioned context
0x142            DROP_INIT     RO      cells dropped during initialisation or BIST
0x143            LATE          RO      late cells dropped
0x144            INCOMPLETE    RO      frames with OPU bytes retired unchecked (a slot holding
                                       only a received BIP-8 is not counted)
0x145            RX_DISCARD    RO      received BIP-8 bytes for frames no longer held
0x146            OVERFLOW      RO      accumulator and trace buffer overflows
0x147            CHECKS        RO      BIP-8 checks done
===============  ============  ======  ============================================================

The status counters at 0x140 to 0x147 are 32 bits, wrap, and are cleared by
reset only. Other addresses read 0 and ignore writes.

8 Requests on One Resource
==========================

Where two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free. The last column of each table names
the testbench run that checks the outcome. Where the two requests can meet in
one cycle, that run makes them meet in exactly that cycle, either with cells
in every cycle or with a sweep of one request over the cycles around the
other. The tests ``bist_defect``, ``clear_report``, ``bist_held_events``,
``bist_event_flag``, ``bist_trace_events`` and ``second_checks`` are not among
the sign-off's runs, which are at most twelve, and run on the RTL in the
landing tests, ``second_checks`` also at ``WINDOW`` 4.

8.1 Registers, Counters and Defect Words
----------------------------------------

The counter RAM of a slice has one port, which counter accesses and the
drains of the accumulators share. The trace unit performs register accesses,
trace bytes and defect updates one at a time, each operation at least two
cycles after the one before. The outcomes of requests on these resources are
listed below.

================================  ==========================================================  ============
Requests                          Outcome                                                     Run
================================  ==========================================================  ============
Counter access and the drain of   The access goes first, also when both are ready in one      ``config``
the same counter                  cycle. A read returns the word as it stands in the RAM,
                                  without the increments still in the accumulator, which a
                                  later drain adds, within about 330 cycles at line rate. A
                                  write stores its value, and the drain then adds the
                                  increments to it.
Increment in the cycle of a       The increment goes into the accumulator of its context,     ``pm``,
counter access or a drain         which an access never touches, and no drain starts in that  ``config``
                                  cycle. No increment is lost.
DEFECT read and an update of the  The read is granted first, also when both wait in one       ``trace``
same word                         cycle, and returns the word before the update. An update
                                  granted before the read is seen by it.
Slice defect change and trace     The trace unit performs them one after the other, in grant  ``trace``
byte of the same context          order. The change writes bits 3:0 and the trace byte bits
                                  14:4, so the word keeps both.
Expected-trace write and a trace  Operations are done in grant order, and an access is        ``config``
byte of the same context          granted before a byte waiting in the same cycle. A byte
                                  granted after the write is compared with the new word, one
                                  granted before with the old. The multiframe in progress
                                  can mix both, and dTIM follows the new trace from the next
                                  complete multiframe.
CTX_CFG read and a defect change  Order free. The read returns the defects before or after
of that context                   the change.
Status counter read and an        The read returns the count before the increment of its      ``config``,
increment of that counter         cycle, which the next read includes.                        ``reset_apb``
CTX_CFG write with bit 0 = 1 and  Cells updated before the clear keep their results. Cells    ``config``
cells of that context in flight   updated after it see an empty window (the specification,
                                  section 4.3).
CTX_CFG write with bit 0 = 0 and  A cell that reaches the ingress after the write is dropped  ``config``
cells of that context in flight   and counted in DROP_HEADER. Cells accepted before it
                                  complete.
ECC_STATUS write and a new ECC    The clear wins and the event is not counted.                ``trace``
event in the same cycle
BIST_CTRL start while BIST runs   Ignored while BIST_STATUS reads busy.                       ``mbist``
================================  ==========================================================  ============

8.2 Events, Trace Bytes and BI Words
------------------------------------

The event merge, the trace unit's intake and the BI port of each slice serve
several sources. The outcomes where these sources meet are listed below.

================================  ==========================================================  ================
Requests                          Outcome                                                     Run
================================  ==========================================================  ================
Events of two or more sources at  Each event is sent, one per cycle at most, round-robin in   ``backpressure``
the merge in one cycle            the order slice 0, 1, 2, 3, trace unit, from the source
                                  after the one sent last.
Slice event with bit 5 while the  The merge holds one defect write in a register of its own.  ``backpressure``,
defect write cannot be taken      An event with bit 5 leaves when that register is free, and  ``config``
                                  the next waits at the merge, with the other sources behind
                                  it, until the trace unit takes the held write, which it
                                  does not while it initialises. After a core reset one such
                                  event therefore leaves while the trace unit initialises.
                                  BIST is given in section 8.3.
Trace bytes of two or more        Order free, because they belong to different contexts.      ``trace``
slices at the trace unit in one   Register accesses are granted first, then the slices and
cycle                             the defect updates round-robin.
Trace byte while the trace unit   The byte waits in the slice. A byte that finds no room for  ``config``
initialises                       its context is lost, counted in OVERFLOW and flagged in
                                  bit 0 of its context's event.
Trace byte while the event port   While three or more trace-unit events wait for the event    none
is stalled                        port, the trace unit takes no trace byte, so a long stall
                                  of ``ev_tready`` can cost trace bytes, which are counted
                                  in OVERFLOW and flagged in bit 0 of their context's event.
Two checks in one cycle (one      Cannot happen at ``WINDOW`` 3. At ``WINDOW`` 4 the first    ``window``,
cell)                             check word leaves at once and the second from the queue in  ``second_checks``
                                  the next cycle without a newer check word. Both are
                                  counted in CHECKS and in the counters.
BI word: check, queued check and  A new check word goes first, then at ``WINDOW`` 4 a queued  ``pm``
BDI change in one cycle           second check, then a BDI word, round-robin over pending
                                  contexts.
================================  ==========================================================  ================

8.3 Initialisation, BIST and Traffic
------------------------------------

Initialisation and BIST take every memory of the slices and of the trace
unit, while cells can arrive in every cycle. The outcomes are listed below.

================================  ==========================================================  =====================
Requests                          Outcome                                                     Run
================================  ==========================================================  =====================
Access during initialisation or   Counter accesses are held, with ``cfg_ack`` deferred,       ``config``,
BIST                              until the slice's memories are ready. Trace and defect      ``mbist``,
                                  accesses are held until the trace unit is ready. Every      ``clear_report``
                                  other access is answered at once (section 5.1), and a
                                  provisioning clear is kept through initialisation and
                                  BIST (section 4.3).
Cells when a slice starts BIST    A cell that reaches the ingress in the first cycle of BIST  ``mbist``
                                  or later is dropped and counted in DROP_INIT until
                                  initialisation ends. Cells accepted before it are counted
                                  in CELLS, and their window, counter, event and trace
                                  updates are discarded with the memories. The two cells
                                  that reach the ingress just before the first cell dropped
                                  get no check word and no CHECKS count. Earlier cells keep
                                  theirs, and a check word already on its way to the BI port
                                  still leaves.
Event or trace byte that a slice  It stays offered, unchanged (section 3). While BIST runs,   ``mbist``,
offers when BIST starts           the merge clears bit 5 and drops the defect write of every  ``bist_defect``,
                                  event in its input registers, and empties its defect        ``bist_held_events``,
                                  register. A word that a slice offered through BIST gets     ``bist_event_flag``,
                                  the same when the merge takes it, also after BIST, and the  ``bist_trace_events``
                                  slice clears bit 5 of the event in its skid register while
                                  it initialises or runs BIST. These events leave with their
                                  bits 9:6 as made and bit 5 at 0, and every defect word
                                  restarts empty. An event that had already passed to the
                                  merge's output or skid register when BIST started keeps
                                  bit 5, and its defect write is dropped unless the trace
                                  unit had started it by then. A trace-unit event in one of
                                  these two registers leaves as made as well. A trace-unit
                                  event (kind 1 or 2) that waits in the trace unit or in the
                                  merge's input register when BIST starts, or that the trace
                                  unit makes before it is ready again, is dropped and never
                                  leaves. A trace byte in the trace unit's intake register,
                                  or in a slice's output or skid register, is taken once the
                                  trace unit has initialised, and starts the restarted
                                  trace. The bytes behind it, in the context slots and the
                                  spare, are lost and not counted.
================================  ==========================================================  =====================

8.4 Resets in Mid-Transfer
--------------------------

Either reset can arrive in any cycle of an APB transfer or of traffic. The
outcomes follow from the specification, section 9, and are listed below.

================================  ==========================================================  ================
Requests                          Outcome                                                     Run
================================  ==========================================================  ================
``presetn`` during an APB         The transfer is abandoned without ``pready``. An access     ``reset_apb``
transfer                          that the core side has already started still completes,
                                  and its response is dropped. The next transfer is taken
                                  once the core side shows its acknowledge low, and then
                                  gets its own answer.
``rst_n`` during an APB transfer  The transfer completes with ``pslverr``, and the access is  ``reset_core``
                                  not performed after that. A transfer that starts during
                                  the reset waits with ``pready`` low and is performed after
                                  it.
``rst_n`` during traffic          Cells during the reset are ignored and cells during         ``reset_core``
                                  initialisation are counted in DROP_INIT. Afterwards every
                                  context is unprovisioned, and the counters, status
                                  counters and defect words are zero.
Both resets during an APB         The transfer is abandoned on the ``pclk`` side, and the     ``reset_both``
transfer and traffic              access is not performed after the core reset. The first
                                  transfer after both resets completes normally.
================================  ==========================================================  ================
