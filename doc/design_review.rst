==========================================
burzil-oht ODU Overhead Terminator
==========================================

------------------------------------------
Design Review
------------------------------------------

1 Findings
==========

The plan was reviewed against the requirements, apart from its writing, by
working concrete cases through the design to break it. Their findings are
DR-1 to DR-12 from the first round and DR-13 to DR-16 from the second. DR-17
to DR-23 are the faults found by the Murphi models of the window protocol and
the update pipeline, numbered M-1 to M-7 in the specification, section 15.2.
DR-24 and DR-25 are faults found later in sign-off runs and testbench runs of
the RTL, DR-26 in the pin access trial of the placed top, and DR-27 in the
first clock tree of the slice. DR-28 to DR-34 come from the review of the
changed plan, with the trace RAMs upright and the slice inputs registered
before the gate enables. DR-35 was found by the testbench's cases of requests
that meet on one resource (interface specification, section 8) and by cases
worked through the event and defect path after release 1.4, DR-36 to
DR-39 in the sign-off and flat timing of runs 16 and 26 and the rebuild after
them, DR-40 and DR-41 in the sign-off of runs 30 and 32 and the runs
after them, and DR-42 and DR-43 in the top's tree trials and the slice's
rebuild of runs 40 and 41, DR-44 and DR-45 in the flat timing of run 43
and the tree rebuilds of runs 44 to 47, DR-46 and DR-47 in the top's
rebuild of run 48, DR-48 and DR-49 in the slice's tree trial of run
51, and DR-50 to DR-56 in the cases worked through the plan of release 1.4,
the hold-buffer count of run 53, the slice trials of run 54 and the top's
hand-off views, DR-57 to DR-61 in the top trial of run 55, its analysis
in run 56 and the release run of release 1.4 (run 57), and DR-62 in the
release trial with the clock port repeaters and its top trial (runs 58 and
59), DR-63 in the release trial of run 60, DR-64 in the clean sign-off of
run 66, DR-65 and DR-66 in the release run of run 69, DR-67 in the build of run 77, and DR-68 in the flat timing of run 78. Each finding is
listed below with its failing case, its severity, the fix or the reason
for none, and the test or run that covers it. The design is built at ``WINDOW`` 3, and the fixes that apply only at
``WINDOW`` 4 are marked as such.

=====  ========  ==========================================  ==========================================  ============================
No.    Severity  Failing case                                Fix, or reason for none                     Covered by
=====  ========  ==========================================  ==========================================  ============================
DR-1   high      A frame that can never reach 15,240 OPU     A cell at distance WINDOW or more advances  Both Murphi models;
                 bytes (cells dropped during                 the window, and unchecked slots that leave  testbench runs window and
                 initialisation, a lost cell, a mid-frame    it are counted as incomplete frames with    reset_core
                 start or a frame jump) stays open, the      no BEI. A received BIP-8 for a frame no
                 window fills and the context stops for      longer held is discarded. Provisioning
                 good.                                       clears the window.
DR-2   medium    At WINDOW 4 the slots fill the 128-bit      A 16-bit base frame number per context,     Frame protocol model;
                 word, so a frame is known only modulo 8     with 31-bit slots. At WINDOW 3 it is held   testbench run window (jumps
                 and a jump of 1,008 frames adds new bytes   in bits 46:31 of regfile 1, with the head   of 1,008 and across the
                 to an old frame.                            in 48:47. At WINDOW 4 it is held in         wrap)
                                                             registers.
DR-3   medium    The read data was registered one cycle      Read issued at edge 2, data registered at   Pipeline model (M-8 shows
                 after the regfile had already replaced it   edge 3, write at edge 5, old word on a      the third result is needed);
                 with the next cell's word.                  read and write of one address at one edge,  testbench back-to-back cells
                                                             bypass of the three results not yet in the  of one context
                                                             read data.
DR-4   high      With a toggle handshake and separately      Four-phase handshake. As built, the pclk    Testbench runs reset_core,
                 reset halves, an APB reset alone repeats    side is cleared by presetn alone. The core  reset_apb and reset_both, in
                 the last write, and a core reset during a   side's acknowledge is raised by either      each cycle of a transfer and
                 write performs a write already reported as  reset (presetn through a synchroniser on    with an access in the first
                 failed.                                     clk) and carries the core reset across, so  cycle after each reset
                                                             a transfer in progress ends with pslverr
                                                             after its access was cleared, and a new
                                                             one waits. The acknowledge falls only with
                                                             no access in flight and the request seen
                                                             low. rst_n lasts at least 35 cycles.
DR-5   high      A synchronous reset does not reach          Every gate whose registers take a reset     Four-state Icarus simulation
                 registers behind closed clock gates, so PM  value has reset in its enable. The minimum  from X; gate-level runs from
                 persistence and buffer valid bits keep      reset length covers the reset pipeline and  random starts
                 random values after power-up.               the gate latch.
DR-6   medium    A BDI change finds no free cycle on the BI  A pending bit per context, a BDI word in    Testbench run pm, dTIM and
                 port during a 64-context burst and is       the first cycle with no check word, and a   defect changes during the
                 lost, displaces a check word or waits a     check word that carries the BDI as well.    in-phase burst
                 whole frame.                                The delay is bounded at 260 cycles at
                                                             WINDOW 3 (325 at 4), and 106 were
                                                             measured in run pm.
DR-7   medium    The root gate closes when cells stop while  The root gate is enabled by the stage       Testbench runs pm and idle;
                 counter updates, trace bytes and events     valids, every buffer and queue not empty,   idle power after the queues
                 are still queued, so counter reads miss     pending counter work or configuration, a    drain
                 frames or never answer.                     tim_defect change, BIST, initialisation
                                                             and reset.
DR-8   high      Each SRAM was counted at its stated power   Power analysis reads a copy of each SRAM    Power reports of each level
                 on top of its Liberty power (1.345 pJ per   view without power tables and adds exactly  list each SRAM at its stated
                 edge), about 43 mW too much over four       the stated figure. Every figure with SRAM   figure
                 slices.                                     power is an estimate.
DR-9   high      fab_tvalid cannot open a root gate above    The ingress data gate sits on the clock     Routed timing of the gate
                 the ingress gate in time (about 25 ps late  pin's own tree in the south band. The root  enables at SS; testbench
                 at SS), or the first cell after idle is     gate is enabled from the registered         first cell after a long idle
                 lost.                                       ingress valid, in time for stage 2.
DR-10  medium    The top's straps and bumps ran over the     No cells and no wires on any layer of the   Floorplan check in CI
                 slices' monitor keep-outs, which must take  keep-out at either level. The top's straps
                 no routing.                                 are cut around it and no bump lies over
                                                             it.
DR-11  medium    The fakeram7_256x32 (42.0 um tall) does     First turned 90 degrees beside the west     Top floorplan (runs 6 and 8
                 not fit upright in the band above the       trace RAM, which left its pins without an   turned, runs 20 and 23
                 slices.                                     access point (DR-26). It now stands         upright) and pin access
                                                             upright in R0 against the north edge of     trials (run 9 fails, run 20
                                                             the core, in a strip of 48.6 um, above a    passes)
                                                             crossing channel of 6.576 um.
DR-12  medium    With one source point per bump, the top's   Sources at the points of each bump's own    IR run at each level at full
                 1.9% share holds only to about 1.1 W/mm2,   M9 straps under its pad, wider M8 and M9    load on the first placed top
                 and half that with same-rail bumps 100 um   straps under the bumps, split kept at 1.9%
                 apart.                                      and 0.5%.
DR-13  high      No rule loads the base frame number, so a   A base-valid bit per context, cleared by    Testbench run window (first
                 context whose first frame is 40,000 sees a  initialisation and provisioning. The first  frame 40,000); frame
                 distance above 2^15 and drops every cell    cell loads the base. Only distances of -1   protocol model (M-10)
                 as late until the number wraps, 0.45 s      to -WINDOW are late, any other negative
                 with 64 contexts.                           distance restarts the window.
DR-14  high      The root gate closes while a BDI word or a  Every stage valid, any pending BDI change   Testbench run pm: traffic
                 lone cell is still in the pipeline,         and bist_run are enable terms of the root   stopped, then a tim_defect
                 because pending BDI and the stage valids    gate.                                       change must still give a BI
                 were not enable terms.                                                                  word
DR-15  high      A reordered cell can complete two BIP-8     At WINDOW 3 it cannot happen, because the   Frame protocol model at
                 checks (row 4 column 3801 of frame f held   BIP-8 of f + 1 travels in f + 3, which      WINDOW 3 (never two checks)
                 back, with 24 OPU bytes of f and 18 bytes   moves f out of the window. At WINDOW 4 two  and pipeline model at 4
                 of f + 1), but the pipeline carried one.    check results go from stage 4 to stage 5,   (M-9); testbench run window,
                                                             both counted, and the second BI word is     where the cell arrives late
                                                             queued. The queue is built only at WINDOW   at WINDOW 3
                                                             4.
DR-16  medium    The BIST select switches at 1 GHz, but      No case value on the BIST select in any     Sign-off timing run in every
                 case analysis by mode would fix it at 0 in  mode. Its paths are timed at 1 ns in both   mode
                 func and 1 in mbist, leaving its paths to   directions.
                 the wrappers untimed.
DR-17  low       A cell delayed across a frame jump of 2 x   None in the logic. It lies outside the      Frame protocol model, M-1;
                 WINDOW frames or more restarts the window,  reorder tolerance of 135 cells (408 at      testbench run window (a
                 retires new frames that would complete and  WINDOW 4), and the specification states     held cell across a jump of 8
                 counts its own frame a second time (M-1).   the cost.                                   frames back)
DR-18  medium    At WINDOW 3 the slot g mod 3 breaks at the  The slot is counted from a 2-bit head kept  Frame protocol model at
                 2^16 wrap, where frames 65535 and 0 share   beside the base at WINDOW 3. WINDOW 4       WINDOW 3 with the head, M-2;
                 slot 0 (M-2).                               keeps g mod 4.                              every testbench run, built
                                                                                                         at WINDOW 3 (run window
                                                                                                         crosses the wrap)
DR-19  medium    Counting a slot that holds only a received  Only slots with OPU bytes are counted as    Frame protocol model;
                 BIP-8 as incomplete adds frames that were   incomplete.                                 testbench run window checks
                 never received after every start, restart                                               INCOMPLETE
                 or jump (M-3).
DR-20  low       A forward jump of one or two frames looks   None. Frame numbers alone cannot tell the   Frame protocol model, M-4;
                 like lost frames, and the new source's      cases apart, and the specification states   testbench run window (a new
                 BIP-8 checks up to two old frames (M-4).    the limit.                                  source two frames on at a
                                                                                                         frame boundary)
DR-21  low       A backward jump of fewer than 2 x WINDOW    None. The specification states the limit,   Frame protocol model, M-5;
                 frames looks like late cells, drops the     and a restart needs a jump of 2 x WINDOW    testbench run window (a new
                 first new frames and can mix bytes into     frames or more.                             source some frames back),
                 old slots (M-5).                                                                        checked against the model
DR-22  high      A cell read before a provisioning clear     The clear removes base-valid from the       Pipeline model, M-6;
                 and updated after it keeps the old window   register and from every result of the       testbench run config (a
                 when base-valid is sampled with the read    context in stage 4 and the bypass, and      clear while cells of the
                 (M-6).                                      from the sample of a cell in stage 2.       context are in every stage)
DR-23  high      The result computed in the cycle of a       That result leaves stage 4 without base-    Pipeline model, M-7;
                 clear sets base-valid again when it is      valid, so its write keeps the clear.        testbench run config, as
                 written one edge later (M-7).                                                           for DR-22
DR-24  medium    The trace unit placed the received trace    The byte is placed by a compare at each of  The sign-off bench on the
                 byte through a variable part-select. Yosys  the four fixed positions (commit            RTL as Yosys reads it (the
                 writes that target out with a negative      5b770f2).                                   mutant check's runs without
                 base, which Verilator reads from bit 0, so                                              a mutant); gate-level runs
                 the pm, trace and config runs failed on
                 the RTL as Yosys reads it in the mutant
                 check's runs without a mutant.
DR-25  medium    The PM processor moved the defect           Only a cell with a STAT byte moves the      Testbench run backpressure
                 persistence counts for every cell, so the   counts, and the events of other cells
                 events of late, incomplete and check-only   carry the stored defects (commit 5ad3efe).
                 cells carried defect flags that no STAT
                 byte had given. Found by run
                 backpressure.
DR-26  high      The pins of the turned trace and defect     Fixed. All three RAMs stand upright, so     Pin access trial on the
                 RAMs have no access point. Their 24 nm M4   each pin lies on its own M4 track and is    placed top (run 9 fails; run
                 squares lie on the south edge of each       left along it. The trace RAMs stand at the  20 finds an access point on
                 macro, so the planar access along M4 runs   two ends of the slice row, the west one     all 259 RAM pins); detailed
                 along the edge into the next pin, and no    mirrored, and the defect RAM against the    route of the top with no
                 via fits beside the macro's M4              north edge of the core. The outline then    violation (run 25)
                 obstruction. The trial of DR-11 fails       misses the 55% target (DR-34).
                 (DRT-0073 on rd_out[0] of all three).
DR-27  high      Inputs of the slice that feed a clock gate  bist_run is registered on the ungated       Testbench runs mbist and
                 enable (bist_run into the root gate,        clock. The trace and event buffers drain    backpressure; clock tree of
                 tti_tready and ev_tready into the per-      into an output register and a skid          the slice (run 11, before
                 entry gates) arrive 500 ps after the mean   register, and load them only while the      the fix)
                 clock arrival, while the gates sit near     skid register is empty, so tti_tready and
                 the root with an early clock. Setup missed  ev_tready reach only those two registers.
                 by 110.3 ps at SS after global route, with  No other input reaches a gate enable in
                 410 ps of skew between branches.            the same cycle, fab_tvalid at the ingress
                                                             gate aside. The skew between gated and
                                                             free branches is left to the clock tree.
DR-28  medium    With tready off every gate enable, an       None needed in the RTL as built. The        Testbench run backpressure
                 output or skid register under a closed      buffers' busy terms hold the output and     (event order and counts
                 gate keeps its valid bit when the receiver  skid valid bits, and busy keeps the root    after long stalls). Two BIST
                 takes the item, so the item is offered      gate open. The BIST state machine runs on   runs back to back are not
                 twice. A BIST state under the root gate     the ungated clock.                          tested.
                 would miss bist_run falling and report a
                 stale result at the next run.
DR-29  medium    The rule that no input reaches a gate       The RTL registers rst_n twice, cfg_req      Clock tree and global route
                 enable in the same cycle is false for       into the pending access and the tim_defect  of the slice after the fix
                 fab_tvalid, and tim_defect, cfg_req and     change flag before the root enable. The     (runs 12 onward)
                 rst_n feed the root enable. Unregistered,   specification, section 8.2, names
                 a change of tim_defect would reach the      fab_tvalid at the ingress gate as the one
                 root gate about 170 ps late at SS.          exception.
DR-30  low       A case value on bist_run would stop at the  None needed. No mode sets a case value on   Sign-off timing of the slice
                 new register, so func and mbist would both  bist_run or the BIST select, so both legs   in all three modes
                 time the BIST and functional legs.          are timed at 1 ns in every mode (DR-16).
DR-31  low       Wires cannot cross up to 480 um of the die  East-west wires run in the strip on M2, M4  Trial route after placement
                 on M7, which is vertical. Over the slices   and M6, and M5 and M6 pass over the defect  (run 20) and global route of
                 the top has only M7, so every east-west     RAM. The trace control is placed in the     the top (runs 22 and 23),
                 wire must run in the strip or the input     middle of the strip. The defect RAM stands  all without overflow
                 band. The defect RAM blocks M1 to M4 over   against the north edge of the core with
                 42.0 um of the strip, and the platform's    its rows cut below it and 2 um east of it,
                 default macro halo of 10 um does not fit    which leaves a crossing channel of 6.576
                 beside it.                                  um, and its west side open for the hold
                                                             buffers.
DR-32  low       A slice of about 114.5 um and trace RAM     The slice is 114.48 um (265 steps) and      Floorplan of the top (run
                 channels of 12 um put the slices off the    slice 0 starts at x = 32.4 um (75 steps),   20); floorplan check
                 0.432 um x step, and so off the top's site  so the RAM channels are 12.07 um and the
                 and M5 track grids.                         die 524.016 um wide. The floorplan script
                                                             derives all four from the slice abstract
                                                             and the RAM.
DR-33  low       The plan counted 95 nets at each trace      The specification counts 92 pins. The       Pin access trial of run 20
                 RAM. A fakeram7_2048x39 has 92 signal       channel of 12.07 um holds their wires and   (all 259 RAM pins reached)
                 pins, 53 inputs and 39 outputs.             the hold buffers at the 53 inputs.
DR-34  low       The utilisation figures of the plan rested  One basis, the scan netlist's 1,181.6 um2   Floorplan report of runs 20
                 on two cell-area bases (1,600 um2 of        of cells grown by 30% with 7,125.1 um2 of   and 23; the floorplan check
                 cells, and 0.18 um2 a cell), which gave     macros. The smallest die with upright       reports the miss
                 ceilings of 27.9% to 32.4% outside the      trace RAMs reaches at most 27.5% outside
                 slices.                                     the slices, and the outline as built
                                                             24.3%. The 55% target is listed as open
                                                             (top_utilisation).
DR-35  medium    The event port stalls while context 5 of    While bist_run is high, the merge clears    Testbench tests bist_defect,
                 slice 0 declares dAIS, and its event waits  bit 5 and the defect change of every slice  clear_report,
                 at the merge when BIST starts. Its defect   event in its input registers and empties    bist_held_events,
                 write is taken once the trace unit has      its defect register, and the trace unit     bist_event_flag and
                 initialised again, so DEFECT reads dAIS     drops an update that it still holds. The    bist_trace_events on the
                 while CTX_CFG reads no defect, and keeps    merge does the same to the word that a      RTL, run by make test since
                 it until the context's defects change. The  slice offered through BIST when it takes    the bench has at most twelve
                 same follows from an event that a slice     it, and the slice clears bit 5 of the       runs, and bist_defect also
                 still holds in its event output or skid     event in its skid register while it         on the synthesised netlist
                 register when BIST ends, with ev_tready     initialises or runs BIST. The slice events  from four starts; sign-off
                 low through BIST. An event whose defect     still leave on the port. The trace unit     gatesim of the twelve runs.
                 change is dropped during BIST leaves with   empties its event queue until it is ready   No test reaches the trace
                 bit 5 set, and a provisioning clear made    again, and the merge drops a trace-unit     unit's drop of a defect
                 while a slice initialises or runs BIST      event from its input register while         update.
                 gives no event with bit 5. A dTIM change    bist_run is high. Only an event already in
                 and an accepted trace that wait in the      the merge's output stage when BIST starts
                 trace unit's event queue when BIST starts   keeps bit 5 or leaves as a trace-unit
                 leave after it, or during it once           event (interface specification, section
                 ev_tready rises, and report a dTIM and a    8.3). The PM processor keeps its
                 trace that BIST has cleared. The            provisioning clear markers through
                 specification, section 7.2, has every       initialisation and BIST, and only reset
                 defect word restart empty after BIST.       clears them (specification, section 15.4).
DR-36  medium    The gate-level and RTL runs of the top's    Fixed. The assertions of the context        Sign-off gatesim of runs 30
                 sign-off start from random and all-ones     engine and of the trace event queue start   and 32 (24 of 24 at each
                 states, in which the slice's synchronised   at the first reset (specification, section  level)
                 reset is already high. The context          15.4).
                 engine's assertion on the BIP-8 cell and
                 frame f+1 then fired before the first
                 reset (run 26).
DR-37  medium    Scan chains stitched by location linked     The flops of each 5 um tile follow each     Runs 27, 29 and 30; make
                 flops of different gated branches, which    other by branch, which left 1,569 such      floorplan-final
                 arrive up to 35 ps apart at FF. 2,338 of    buffers and 48.8% (run 30). Chains ordered
                 the slice's 3,498 hold buffers mended       by branch across the whole slice left 56
                 those shift paths and put the final layout  but lengthened the links until the global
                 at 49.1% against 48% (run 16).              route detoured (run 29).
DR-38  medium    The clock-slew repair of the tree stage     Fixed. Both trees are sized and repeated    make flat-timing in runs 39,
                 read only the register and macro clock      at the tree stage and again on the global   43, 47 and 49; runs 31, 35,
                 pins. Long nets between tree buffers at     route's parasitics (DR-44), each slice's    37, 40, 42, 44 to 46 and 48
                 the top then reached 172.2 ps at SS at 114  clock pin drives a buffer of its own, and
                 pins (make flat-timing on run 26).          the top repeats the macro tree's slow
                                                             loads after its last balance. Flat timing
                                                             reads no tree pin over 60 ps at any corner
                                                             in any mode, worst 57.9 ps at SS inside
                                                             the slices and 51.4 ps in the top's tree
                                                             (runs 48 and 49; run 43: 76 of 42,041 pins
                                                             over, worst 95.2 ps). Repeaters and clones
                                                             at inner pins had moved single branches
                                                             against their neighbours (runs 31 and 37),
                                                             and clock changes in the ECO broke the
                                                             slice's hold (DR-43).
DR-39  medium    The top read the slices through their       Fixed in the constraints. The slices' arcs  make flat-timing on runs 30
                 timing views. Its port budgets counted      take an early derate of 0.89 and their      and 32; run record on flat
                 from the mean of its own 1,281 registers,   clock pins a larger hold uncertainty, and   timing
                 17 to 31 ps after the whole design's, and   the slice's fabric and configuration
                 the views lost the early side of the        budgets follow flat timing. The top's port
                 slices' spread, so ev_tready to the event   budgets count from its own mean, where the
                 merge met hold at the top and missed it by  sign-off holds them (DR-60). Flat hold is
                 10.5 ps flat.                               met at every corner.
DR-40  medium    The top's placement buffers drive 120 to    Fixed. The trace RAMs are flipped north to  ECO trials of run 34; runs
                 180 um of wire from the expected trace RAM  south, so their read data leave at the      35 and 38; placements of
                 at the die's east end to the trace strip,   strip's height, and the band is closed to   run 40; run 42 and its
                 through the band under the slices and the   the logic during global placement. The      sign-off in run 43
                 0.43 um gaps between them. The estimates    address and write data that now run down
                 read 173 ps at place2079/A where the        the RAM channels take a repeater every
                 routed wire gave 399 ps, and the ECO's      60 um at the tree stage, and the RAMs are
                 BUFx2 repeater left setup 23.3 ps short     clocked 50 ps after the register mean. The
                 (run 32).                                   top's sign-off passes slack (worst
                                                             register setup +16.6 ps, hold +0.7 ps) and
                                                             electrical (run 43).
DR-41  medium    Hold repair stops on an endpoint whose      Fixed. A delay cell goes in front of each   Runs 34, 36 and 38; hold in
                 driver also feeds paths with little setup   endpoint pin that repair leaves, alone,     the sign-off of run 39
                 slack, even where the endpoint itself has   where that pin has 60 ps of setup to
                 plenty: fab_tdata[380] with 138.8 ps of     spare, in the ECO stage of both levels and
                 setup missed hold by 6.1 ps in the slice    in the top's tree stage.
                 (run 30), and ev_tready to the event merge
                 by 17.0 ps at the top's global route (run
                 37).
DR-42  medium    With the trace RAMs flipped, their clock    Fixed. Each RAM gate's net to its RAM       Tree trials of run 40; tree
                 pins stand at the south end of the RAM      carries a BUFx12 repeater 4 um from the     stage and global route of
                 channels. The tree stage's slew repair      RAM's pin and one every 40 um up the        run 42
                 moved each RAM gate from the strip onto     channel, held in place during the slew
                 its RAM's pin, and the macro tree           repair, and the RAM is balanced behind
                 followed: 170 ps of slew on a delay chain   them. Global route read 54.3 ps at the
                 and 160 ps on a split, slice 3 clocked      RAM pins and met hold (run 42).
                 7 ps after the register mean, and its
                 fabric inputs 16.2 ps short of hold (run
                 40).
DR-43  medium    Clock changes in the ECO stage (a buffer    Withdrawn from the ECO, which changes no    Runs 41, 45 and 49
                 at the slice's clock pin, larger clock      clock net. The buffer at each slice's
                 drivers) are timed in that stage without    clock pin and the sizing of the tree's
                 routed parasitics on the changed nets. The  drivers went in at the tree stage and in
                 rerouted slice then missed hold at FF by    the clock session of global route instead,
                 27.0 ps on 269 endpoints (run 41).          where the stages that follow time them on
                                                             their own routes (DR-44): the slice meets
                                                             hold at +4.8 ps at FF (run 49).
DR-44  medium    The tree stages size the tree on a          Fixed. The tree is sized and repeated on    Runs 44 to 49; sign-off
                 placement estimate of M5 wire, which read   the global route's parasitics (within 15    clocks of run 49
                 the routed slew 20 to 45 ps low on long     ps of the routed slew at most pins), with
                 nets (79% of it on average over 134 slow    repeaters at the top's tree stage on the
                 pins of the top), so routed leaf-buffer     M3 estimate and a buffer at each slice's
                 inputs reached 90 ps behind BUFx24 drivers  clock pin. The repeaters had put the top's
                 whose own output was 20 ps, and the         port registers up to 62.1 ps from the
                 slice's root buffer 72 ps at the end of     register mean, over the sign-off's 50 ps,
                 the clock port's 75 um net (make flat-      in each of three top builds (runs 46 and
                 timing in run 43).                          47), so the top brings each port register
                                                             to the mean at the tree stage and again on
                                                             the global route (run 48): routed, they
                                                             lie 27.6 ps before to 28.7 ps after it,
                                                             and the sign-off's port skew passes (run
                                                             49).
DR-45  medium    A repeater in front of part of a net's      Fixed in the flow. The global route         Runs 44 to 46 and 48; make
                 loads delays them against the rest. One in  stage's clock session repeats only whole    flat-timing in run 49
                 the slice's ingress tree put 35 ps between  nets, and the slices are balanced at the
                 fabric registers, whose port budget leaves  tree stage alone. The one partial repeater
                 little room: global route missed setup by   of the top's macro tree in run 48 went in
                 18.4 ps and hold by 10.6 ps on the fabric   after the tree stage's balance, in front
                 inputs (run 44). Delay cells in front of    of the branch to slice 3 and the expected
                 one slice's clock pin after the tree was    RAM: the routed top clocks slice 3 11.3 to
                 sized made the top's hold repair put HB4    21.4 ps after the other slices and the
                 cells on that slice's fabric inputs, and    expected RAM 25.2 ps after the register
                 flat setup missed by 48.1 ps (run 46).      mean, where the balance aims at 50 ps.
                                                             Flat setup and hold are met at every
                                                             corner in every mode (run 49).
DR-46  medium    The clock session of global route put a     Fixed. The top's global route stage brings  Trials and global route of
                 repeater in front of a whole net whose one  the port registers inside 30 ps before to   run 48; sign-off clocks of
                 slow pin read 42.4 ps and whose driver      25 ps after the mean on the route's         run 49
                 could grow no more, and the two event       parasitics in a session of its own after
                 merge skid registers below it came 53.1 ps  the clock session (port_route_top.tcl),
                 after the register mean on the route's      allowing for the 9.0 ps by which they
                 parasitics, where the tree stage had held   moved later against the mean from those
                 them within 22 ps (a trial of run 48).      parasitics to the routed SPEF in run 46.
DR-47  low       The top's ECO met the received RAM's        Fixed. The top's ECO repairs setup with 20  Run 48; sign-off slack of
                 address (26.2 ps short once routed) and     ps of margin (ECO_SETUP_MARGIN); the final  run 49
                 its gate enable by sizing with 5 ps of      top meets setup, the worst register path
                 margin, and the nets that it routed again   at +0.0 ps being the scan lockup latch,
                 then took 1.1 ps from the gate enable: the  which borrows.
                 final top missed setup by 1.1 ps (run 48).
DR-48  low       Every clock path of the slice carries at    Open at its figure. The tree stage takes    Runs 51, 54, 57 and 69
                 least 40 ps of delay buffers more than its  the balancing delay common to every clock
                 slowest branch needs: the routed slice's    path out (trim_clock_delay), which cut a
                 registers stand at 441.2 ps mean at SS,     slice without spares to 391.7 ps (run 51).
                 and without their delay buffers they would  It took 48.2 ps in release 1.4 and 53.8 of
                 reach at most 386.8 ps (run 51).            58.8 ps in run 69. The routed slice stands
                                                             at 430.8 ps at SS in run 69, and the top
                                                             at 705.2 ps against 674.7 ps in release
                                                             1.4.
DR-49  low       The tree stage's slew repair, run on the    None needed in the flow: its slew repair    Run 51, passes a and b
                 clock port's net after the port's buffer    never runs on that net once the port's
                 is in, splits that net again in every       buffer is in, and the global route stage
                 round, in series: five split buffers took   sizes and repeats the port's net. Listed
                 the register mean from 434.4 to 523.6 ps    so that no later step runs the repair
                 although 24 ps of delay buffers had been    there.
                 taken out (run 51, pass a).
DR-50  low       A narrower slice, which square steps of     Fixed. The slice keeps its 114.48 um width  Runs 54 and 55
                 2.16 um would give below 48.5%, would take  and grows only from north to south
                 one of the top's 11 bump columns, and with  (SLICE_OUTLINE_STEPS), to 114.48 x 116.64
                 it the top's IR share with every clock      um, 13,353 um2 against the goal of 13,550
                 gate open, 1.557% of its 1.6% in run 50.    um2. The top keeps its width, its bump
                                                             columns and its height of 167.94 um, since
                                                             the slice row and the defect RAM above it
                                                             still fit under the trace RAMs.
DR-51  low       Square outlines in steps of 2.16 um cannot  Open at its figure. A step of one side      Run 54, passes d and e; make
                 hold 48% within half a point: one step on   moves it by about 0.9 points, and the       floorplan-final in run 69
                 both sides moves the slice's utilisation    outline steps only where the square leaves
                 by about 1.9 points, and run 50's 114.48    the utilisation outside 47.5% to 48.5%.
                 um square gave 48.7%, which the spare       With the spare cells the square stood at
                 cells then raise by about one point.        48.9% after the tree stage (run 54, pass
                                                             e), and one step gives 46.9% once routed
                                                             (pass d), which is outside the band on the
                                                             other side: no outline of these steps
                                                             holds 48% within half a point. Run 69
                                                             keeps the outline of release 1.4 at 48.5%.
DR-52  medium    The top's tree stage read the ingress gate  Fixed. No repair at the top puts a cell on  Runs 54 and 55; make flat-
                 enable's setup through the slice's view,    a slice's fab*_tvalid net or on the port's  timing on run 55
                 which flat timing showed 3.2 ps             net in front of its input buffer: both are
                 optimistic, and put a second delay cell on  marked not to be touched and the hold
                 fab3_tvalid for that enable's hold: flat    mends skip them. The slice's constraints
                 setup at SS then missed by 3.2 ps (run      give the valid the arrival that run 50's
                 52).                                        top gives it without its delay cell, 61.2
                                                             ps before the register mean at FF and 76.2
                                                             ps at SS, so the slice meets that hold
                                                             behind its fork to the ingress gate: one
                                                             HB4 on the register's branch and none on
                                                             the gate's (run 54). Flat timing of run 55
                                                             meets the enable's setup and hold but
                                                             misses setup at SS by up to 4.2 ps on 18
                                                             fabric data bits of slices 2 and 3 (open,
                                                             not traced).
DR-53  medium    The scan-order and fabric classes bound     Open. Each class's cause leaves a target    Runs 53, 54, 57 and 69
                 the hold-buffer totals. Of the slice's      above the stated one: the uncredited early
                 3,277 hold buffers, 1,493 sit on scan       and late spread below the last shared
                 links between branches and 1,112 on input   clock pin, the fabric's minimum input
                 ports; of the top's 2,121, 1,610 sit on     delay and the slice views' hold give 2,686
                 the fabric bits in front of the slices      and 1,882 buffers, against 2,180 and
                 (run 53).                                   1,150. Run 27's branch order cleared the
                                                             scan class but broke the route (run 29).
                                                             Moving hold repair from the tree stage to
                                                             global route inserted as many buffers (run
                                                             54, pass c). Run 69 holds 3,284 in the
                                                             slice (DR-64) and 1,994 at the top, where
                                                             1,399 sit on input ports, 1,388 of them on
                                                             the fabric bits (run 69).
DR-54  low       Spare flops clocked from the clock port's   Fixed. Each spare flop takes the clock net  Run 54
                 net spread the ungated branch over the      of the nearest register.
                 whole slice, and the builder's balance put
                 every register 35 ps later before the
                 tree's common delay was taken out (run 54,
                 pass a).
DR-55  low       A row of spare groups 9.7 um above the      Fixed. Spare groups keep 15 um clear of     Run 54
                 slice's south edge crossed the rows that    the south edge at both levels.
                 hold the fabric's input buffers, hold
                 cells and ingress registers, which moved
                 up to 9.45 um from the edge against 6.21
                 um, and the fabric paths missed setup by
                 up to 16.9 ps after the ECO (run 54, pass
                 c).
DR-56  low       write_timing_model ranks the clock pins by  Fixed in the hand-off views. Each clock     make handoff on runs 43 and
                 their whole latency, a slice view's own     tree path of a view is written again with   50
                 clock tree path included, but writes only   the whole latency that
                 the arrival at the pin that it picked. The  report_clock_latency gives, without
                 top's views then gave a minimum clk tree    derates. The views of run 43's top read
                 path out of corner order where a slice's    608.2, 464.2 and 382.0 ps at SS, TT and FF
                 registers were the earliest (runs 32 and    for the minimum, against 237.1, 179.4 and
                 43).                                        146.5 ps before. Run 50's top never hit
                                                             the fault.
DR-57  medium    The top's scan stitch orders the APB flops  Fixed in the stitch. A first stage in       Order check of run 56; top
                 ahead of the core flops and joins the       front of a clock change or a chain's tail   sign-off crossings in run 57
                 clocks through a lockup latch. Where a      takes the nearest flop before it of its
                 synchroniser's first stage was the last     own clock, not a first stage itself,
                 pclk flop of a chain, it fed the latch      behind it, and the stitch stops if there
                 besides its second stage, and the top's     is none. The floorplan check still rejects
                 sign-off failed crossings (run 55,          a chain that ends on a first stage.
                 u_apb.u_acknowledge_sync.sync_q1).
DR-58  medium    The tree stage balances each slice's clock  Fixed in the port session at global route.  make flat-timing in runs 60,
                 pin on the placement estimate. The routed   A slice more than 25 ps before the          66, 69, 77 and 78
                 top of run 55 clocked slices 2 and 3 40.9   register mean on the global route's
                 and 29.4 ps before the register mean and    parasitics gets one more BUFx4 in front of
                 slices 0 and 1 within 8.8 ps, and flat      its clock pin a round. One buffer moves a
                 timing missed setup at SS by up to 4.2 ps   slice by 25 to 30 ps (run 56), so every
                 on 18 fabric bits of slices 2 and 3.        slice ends at most 25 ps early and at most
                                                             5 ps late, since a late slice takes a top
                                                             hold cell on each fabric bit (DR-63). In
                                                             run 78 slices 0, 2 and 3 took one, at 25.0
                                                             to 29.0 ps before the mean, and the four
                                                             slices lay between 21.1 ps before and 5.0
                                                             ps after it.
DR-59  medium    The slice's clock port buffer stands at     Fixed in the ECO stage. Its first session   make flat-timing in runs 58,
                 the pin on the north edge, and its net      puts a BUFx16f halfway to the root buffer   60, 66 and 69
                 runs 98.7 um to the builder's root buffer   and a BUFx6f on the near load on the
                 at the registers' centre. The root          routed database, routes only those nets
                 buffer's input read 63.2 ps at SS in flat   again, and retries from the placed
                 timing against 60 ps (run 55). The global   repeaters on a pin without access. The
                 route stage's clock session repeats whole   tree stage and the global route's clock
                 nets only, and this net has a second load   session keep the net as it was, since a
                 beside the pin.                             repeater there moved the slice's timing
                                                             past the floor for detailed routing (runs
                                                             56 and 57). In run 69 the repeaters took
                                                             the root buffer's input from 69.1 to 27.2
                                                             ps at SS on the slice's extracted wires at
                                                             the second attempt.
DR-60  medium    The slice views keep one value for each     Fixed in the constraints. Runs 57, 58 and   Runs 56, 57, 61, 66 and 69
                 check, so the top's timing on them reads    60 measure the top's own mean 16.2 to 21.2
                 setup at the slices' inputs 17 to 122 ps    ps before the whole design's at FF, 16.7
                 more optimistic than flat timing at SS, by  to 23.9 ps at TT and 17.0 to 27.8 ps at
                 the length of the slice's own path (runs    SS. Lags of that size pass flat timing but
                 56 and 57). The port lags of DR-39 have     loosen the budgets against the mean at
                 also turned: in run 57 the whole design's   which the sign-off holds them, and its sdc
                 register mean lies 21.2 ps after the top's  check fails (run 61). The budgets
                 own at SS (26.5 ps on the fabric inputs'    therefore count from the top's own mean
                 launch reference with its late derate),     with no lag, which keeps the views' input
                 where the constraints take it 32 ps         hold and output setup at least as
                 before, so the fabric bits read 53.7 to     pessimistic as flat timing. Flat timing at
                 55.5 ps more setup slack on the views than  every corner and mode judges the paths
                 flat, where they meet setup by 0.6 ps.      across the levels in every make signoff.
                 Outputs and hold stay pessimistic on the    It met setup and hold at SS, TT and FF in
                 views at every pin read but one,            every mode in run 66, and in run 69 it
                 u_slice2/tti_tready, by up to 2.4 ps at     misses setup at SS by up to 56.7 ps on 259
                 more than 100 ps of slack.                  fabric bits (DR-63).
DR-61  low       The floorplan check counted the spare       Fixed in the check. A flop named spare_*    make test (check-floorplan-
                 flops as scan flops off the chains: run     whose output drives nothing is set aside    selftest); floorplan step of
                 55's final layouts read 6,306 of 6,351      and counted apart, as in the scan shift     run 57
                 flops chained at the slice and 1,370 of     check. The self-test adds one spare flop
                 1,386 at the top, so make signoff would     to the placed slice, idle and then driving
                 have failed on the spares alone.            an inverter, and the check must pass the
                                                             first and fail the second.
DR-62  medium    The ECO repeaters of DR-59 raise the        Fixed with DR-58 and DR-63. A slice more    make flat-timing in runs 58,
                 slices' register mean by 11.3 ps at SS (a   than 25 ps early takes its buffer (run 66:  59, 60, 66, 69, 77 and 78
                 BUFx16f halfway to the root buffer, and a   slices 2 and 3 at 30.2 and 27.8 ps). Run
                 BUFx6f on the near load so that the early   60 still missed flat setup at SS by 3.4 ps
                 port registers keep their place, where      on 6 fabric bits of slice 3, which DR-63
                 without it the slice's port skew read 52.7  traces to the top's hold repair on the
                 ps against 50). The top's mean rose by      views. Run 66 met flat setup at SS in
                 19.9 ps, the fabric inputs' flat launch     every mode, run 69 missed it by up to 56.7
                 reference by 17.0 ps, and the ingress       ps on 259 fabric bits (DR-63), and run 77
                 registers' clock stayed where it was: flat  met it on every fabric bit. Run 78 met it
                 setup at SS missed by up to 15.6 ps on 48   in every mode, at +4.5 ps.
                 fabric bits of slice 2 (run 58).
DR-63  medium    With the hold lag of DR-39, the views read  Fixed in the constraints with DR-60 and in  Runs 60, 61, 66, 69, 77 and
                 the fabric inputs' hold about 38 ps more    the block clock balance with DR-58. With    78
                 pessimistically than flat timing            the lags measured (run 61) no fabric bit
                 (fab0_tdata[213]: +0.6 ps on the views at   took a hold cell, and flat timing met
                 FF, +38.3 ps flat), and the top's hold      fabric setup at SS with +75.8 ps and
                 repair put a HB4 on 1,989 fabric bits,      fabric hold at FF with +11.4 ps. With no
                 each adding 101.6 ps at SS for 33.2 ps at   lag the top's repair left 22 hold buffers
                 FF. Flat setup at SS then missed by 3.4 ps  on its input ports, and flat timing met
                 on 6 fabric bits of slice 3 (run 60).       setup and hold at every corner and mode
                                                             (run 66). In run 69 the balance left
                                                             slices 0 and 1 14.0 and 15.4 ps after the
                                                             register mean, the top put 1,388 hold
                                                             buffers on their fabric bits in series
                                                             with the slice's own, and flat setup at SS
                                                             missed by up to 56.7 ps on 259 of them. A
                                                             slice now takes a balance buffer only when
                                                             it is more than 25 ps early, so it ends at
                                                             most 5 ps late. In run 78 the top holds 2
                                                             hold buffers on input ports and none on
                                                             the fabric bits, and flat timing meets
                                                             setup at SS in every mode (+4.5 ps).
DR-64  medium    The slice's tree stage of run 66 built a    Fixed in the flow. Every read of a          Tree stage trial run 68;
                 clock tree whose gated and ungated          vertex's slews follows a timing update:     make floorplan-final and
                 registers met at 452.2 ps, where those of   slow_clock_nets, the top's                  make flat-timing in run 69
                 release 1.4's flow stood at 397.6 and       slow_clock_pins, clock_pin_slew and the
                 430.7 ps (run 54, pass f). Its slew repair  ECO stage's clock port repeaters. In run
                 cloned the buffers below the classifier's   69 the slice's tree stage upsized 4 clock
                 stage clock gates onto the gates' outputs,  drivers, the final slice holds 1 cloned
                 10 BUFx24 on u_classifier.clk_stage2 and 7  clock buffer against 45 in run 66, and the
                 on clk_stage3, and flat timing reads their  tree stage took 53.8 of 58.8 ps of common
                 inputs at up to 152.8 ps at SS, 108 tree    balancing delay out. The routed slice
                 pins over 60 ps. The tree stage repaired    stands at 48.5% with 3,284 hold buffers
                 hold at 2,670 ends on the placement         and 430.8 ps at SS, and make
                 estimate (worst -185.6 ps) with about       floorplan-final passes. Its hold buffers,
                 3,940 cells. The routed slice holds 4,174   430.8 ps and clock power of 4.44 mW stay
                 hold buffers against 2,876, and 2,268 of    above release 1.4's 2,876, 430.4 ps and
                 them meet hold at both corners without      3.85 mW: 1,171 buffers sit on input ports,
                 their chain, 886 of these between           against 673, and 1,205 chains meet hold
                 u_ingress.cell_data and                     without their buffers (run 69, not traced
                 u_classifier.s2_payload (run 66).           further).
DR-65  medium    The top's gate-level runs on its            Fixed in the RTL's assertions. The event    Top sign-off gatesim in runs
                 synthesised netlist fail from the third     buffer's two checks and the PM processor's  69 and 75
                 random start, at 1 ns, on the assertion of  queue check start at the first reset, as
                 slice 3's event buffer that compares the    those of the context engine and the trace
                 contexts of its three write sources (run    event queue do. The reset pipeline keeps
                 69). The top's reset pipeline in front of   its synchronous stages, since the scan
                 each slice, u_reset.slice_rst_q1 and        flops have no asynchronous clear
                 slice_rst_q2, has no reset, so at power-up  (specification, section 9). The sign-off's
                 a slice can see rst_n high for up to two    gate-level runs on run 69's top netlists
                 cycles while its registers hold their       then passed 24 of 24 (run 75).
                 random start. Run 66 passed the same runs.
DR-66  low       The top's ECO stage repaired hold to its 5  Fixed in the ECO stage. eco.sh reads setup  Run 79; sign-off slack at
                 ps margin on its own extracted wires, and   and hold on the ECO's own extracted wires   both levels in run 78
                 the nets that it routed again then took     after each route and, while either is
                 5.05 ps from u_trace.hold_data[0][8] to     short, repairs them again on those wires
                 u_trace.tim_defect[74]/SI: hold at FF       and routes the changed nets again, up to
                 misses by 0.045 ps in every mode (run 69).  three rounds. A register still short of
                                                             setup after sizing takes the SLVT flavour
                                                             of its cell, which moves no pin (run 79:
                                                             -1.55 to +2.58 ps on the slice). In run 78
                                                             the slice met setup and hold after its
                                                             first round (+4.2 and +5.0 ps in the
                                                             sign-off), and the top's route met both
                                                             without a repair (+34.0 and +0.5 ps).
DR-67  medium    The slice's ECO left fab_tvalid to          Fixed in the ECO stage. The slice asks 50   Run 79; slice sign-off slack
                 u_ingress.cell_valid 3.4 ps short of hold   ps of setup for a delay cell (one HB1xp67   in run 78
                 at FF, where the delay cell of DR-41 asked  costs about 30 ps at SS, and a net routed
                 for 60 ps of setup and the pin had 52.1     again can lose 20 ps), and a register
                 ps, and sizing left two counter store       still short of setup takes the SLVT
                 registers behind                            flavour of its cell (DR-66). Run 79 met
                 u_counters.u_drain_arbiter 0.9 ps short of  both on run 77's slice. In run 78 three
                 setup at SS: the slice's sign-off failed    registers took the SLVT flavour and one
                 slack (run 77).                             delay cell went in front of
                                                             u_ingress.cell_valid, and the slice signed
                                                             off with setup at +4.2 ps and hold at +5.0
                                                             ps.
DR-68  medium    make flat-timing read 12 tree pins over 60  Fixed in the ECO stage. Its first session   make flat-timing in run 80;
                 ps at SS in run 78, at worst 66.3 ps at     reads every tree pin at SS on the routed    ECO logs of both levels
                 each slice's clkclone_3/A, 46.9 um from     wires, and a pin over 55 ps has its driver
                 its BUFx24 driver on the root net of the    upsized or, at the largest size, its
                 register tree, and 63.1 and 63.0 ps at TT   buffer moved halfway to the driver and
                 and FF. The slew hardly changed with the    upsized, which keeps the branch's stage
                 corner, so it came from the routed wire,    count. In run 80 the slice's session moved
                 which the tree stages had sized on          7 buffers and the top's 7, and flat timing
                 estimates.                                  read no pin of 43,223 over 60 ps, 54.7 ps
                                                             at worst at SS.
=====  ========  ==========================================  ==========================================  ============================

2 Found to Hold
===============

The reviewers also worked these cases through and found that they hold: the
byte classifier on cells that wrap a row or a frame, the BIP-8 check in both
orders of close and received BIP-8, BEI, BDI and STAT persistence and the BI
word, the latency of 6 register stages against 12, the slice's 829 um2 of
macros, the top outline at 3:1, 3% at 1.25 times full load as 2.4% at full
load, and the fakeram hold of 50 ps against room for about five hold buffers
on each input.
