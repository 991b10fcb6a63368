=====================================
Run 69: Release Run with Every Repair
=====================================

Run 69 is ``make signoff THREADS=8`` at commit 03a7862 in a fresh clone,
with an empty build folder. The commit carries the four RTL repairs of the
event and defect path with their testbench tests (specification, section
15.4) and the flow in which every read of a vertex's slews follows a timing
update (DR-64). It started at 22:10 on 2026-12-29 and ended at 04:03 after 5 h 52 min,
of which the slice's build took 2 h 9 min and the top's 2 h 21 min.
``make pictures`` and ``make floorplan-final`` also ran on the finished
build folder from the working tree, whose flow files are those of 03a7862.
``make handoff`` was not run on it.

The top fails its sign-off, so run 69 is not a release.

1. Result
---------

The two sign-offs gave::

    SIGNOFF PASS oht_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL oht_top (not signed off): 25 passed; failed: gatesim, slack; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top fails two checks:

- ``slack``: hold at FF misses by 0.045 ps in the func, shift and mbist
  modes on one scan link, ``u_trace.hold_data[0][8]`` to
  ``u_trace.tim_defect[74]/SI``. The ECO stage's hold repair left this end
  at +5.0 ps on its estimate, and the nets routed again after it took the
  margin (DR-66).
- ``gatesim``: every test on the synthesised netlist fails from the third
  random start, at 1 ns, on the assertion of slice 3's event buffer that
  compares the contexts of its three write sources. The final netlist
  passes from every start. The top's reset pipeline in front of each slice
  (``u_reset.slice_rst_q1`` and ``slice_rst_q2``) has no reset of its own,
  so a slice can see ``rst_n`` high in its first cycles with its registers
  still at their random start (DR-65). This cause was read from the
  netlist and the assertion, and no waveform of the failing start was
  taken.

::

    fail hold/func/FF: -4.5e-05 ns (at least 0), u_trace.hold_data[0][8]$_DFFE_PP_/QN to u_trace.tim_defect[74]$_SDFFE_PP0P_/SI; 1 of 5418 endpoints miss, by 4.5e-05 ns in all
    fail synth/test=full: fails from seed3: %Error: oht_event_buffer.sv:63: Assertion failed in oht_tb.dut.u_u_slice3.u_events: 'assert' failed.

Run 66 passed the same gate-level runs with the same reset pipeline and
assertion. The random start that a seed gives depends on the netlist.

The lock check was not applicable, because the fresh clone has no locked
copy beside it. Record is not applicable because ``--record`` writes the
figures of this run to ``runs/signoff.csv``.

The top's open goal is its die area, which ``signoff/pending`` lists
(DR-34). The table gives each level's figures from its sign-off (setup and
hold over every mode and corner, latency at SS) and the hold buffers from
``flow/scripts/hold_classes.tcl`` on the final databases.

=====================================  ==================  ==================
Figure                                 oht_slice           oht_top
=====================================  ==================  ==================
Cells, without taps and fill           33,659              15,915
Cell area (um2)                        5,343.6             1,997.7
Utilisation                            48.5%               27.1% outside the
                                                           slices
Hold buffers                           3,284 (335.2 um2)   1,994 (175.8 um2)
Worst setup, every mode (ps)           +8.3 at SS          0.0 at SS (scan
                                                           lockup latch)
Worst hold, every mode (ps)            +0.05 at FF         -0.045 at FF
Mean register latency at SS (ps)       430.8               705.2
Clock slew at register pins, TT (ps)   36.6                36.1
Clock power, sign-off (mW)             4.44                2.63
Static IR drop, sign-off VDD           0.473%              0.889%
Lines and branches covered             98.5%, 97.2%        98.7%, 97.5%
Mutants caught, all and control        26 of 30, 19 of 20  28 of 30, 18 of 20
Gate-level runs                        24 of 24            12 of 24
DRC and router violations              0                   0
=====================================  ==================  ==================

The top's worst path into a register is +8.2 ps at SS, from
``u_apb.core_wdata[4]`` to ``u_trace.access_code[34]``. Of the top's 1,994
hold buffers, 1,388 sit on the fabric bits in front of the slices and 631
were put in by the ECO stage's hold mend, where run 66's top held 534 with
21 on fabric inputs. Why the fabric bits take so many more than in run 66
was not traced.

2. Own Checks
-------------

Each own check ran on the final layouts in the same folder, as the last
steps of ``make signoff``, which ended with ``signoff: 10 passed, 2
failed`` (``signoff_top`` and ``flat_timing``).

====================  ======  ===============================================
Step                  Result  Figures
====================  ======  ===============================================
``power``             pass    full load 59.18 mW of standard cells at TT
                              (slice 13.45 mW, top 5.42 mW), idle 11.8%,
                              quarter load 34.4%, no SRAM enabled in idle
``ir_workloads``      pass    top 0.914% VDD at full load, 1.529% with every
                              clock gate open, against its 1.6%
``ir_levels``         pass    sign-off 1.362% VDD together, 1.703% at 1.25
                              times against 3.0%
``flat_timing``       fail    setup at SS -56.7 ps on 259 endpoints in func
                              and mbist, hold at FF -0.0 ps on 1 endpoint,
                              28 of 43,841 clock-tree pins over 60 ps at SS
``floorplan``         pass    slice utilisation 48.5%, SLVT 4.22% and 1.90%
``fourstate``         pass    272,055 samples, none unknown
``scan``              pass    8 chains shifted 160 bits at each level
``selftests``         pass    every own check failed on its bad case
====================  ======  ===============================================

Flat timing::

    FLAT FAIL  ss func  setup WNS    -56.7 ps TNS    -5078.8 ps on 259 endpoints, hold WNS      8.0 ps TNS        0.0 ps on 0 endpoints, parasitics extracted
    SLEW FAIL  ss func  worst clock-tree pin slew   73.2 ps at clkbuf_leaf_25_u_trace.clk_tim/A, 28 of 43841 pins over 60 ps
    FLAT PASS  tt func  setup WNS      0.0 ps TNS        0.0 ps on 0 endpoints, hold WNS      6.2 ps TNS        0.0 ps on 0 endpoints, parasitics extracted
    FLAT FAIL  ff func  setup WNS     43.5 ps TNS        0.0 ps on 0 endpoints, hold WNS     -0.0 ps TNS       -0.0 ps on 1 endpoints, parasitics extracted

A second flat session at SS in func on this build, with full path reports,
traced both failures. Every one of the 259 setup endpoints is a fabric data
bit into ``u_ingress.cell_data`` of slice 0 or 1, where a hold cell of the
top stands in series with the slice's own. Each HB4 costs 104 to 122 ps at
SS:

=============================================  =========  ==========
Cells on the fabric bit                        Endpoints  Worst (ps)
=============================================  =========  ==========
Top HB4 and two slice HB4                      103        -56.7
Top HB4, top ECO HB1 and one slice HB4         150        -23.2
Two top HB4 and one slice HB4 (bit 17)         2          -38.6
Top HB4, one slice HB4, three BUFx4 on the     4          -14.4
slice's path
=============================================  =========  ==========

The worst path is ``fab1_tdata[503]`` to
``u_slice1/u_ingress.cell_data[503]``, through ``hold8356`` (119.1 ps),
``u_slice1/hold4305`` (122.5 ps) and ``u_slice1/hold4306`` (113.0 ps). In
run 66 the slice carried two HB4 on 332 fabric bits and the top about 10
hold cells on each fabric port. In run 69 the slice carries two on 138 bits
and the top 1,388, and the two repairs, which neither level sees of the
other, add up in series. Hold at FF and TT on these bits without one of
the cells was not checked.

The 28 tree pins over 60 ps sit on three nets, each driven by a BUFx24 with
an output slew of 21 to 28 ps and losing its edge along the wire:

- ``clknet_3_4_0_u_trace.clk_tim`` at the top: 9 pins, 78.8 um of mostly
  M4 to 10 leaves 52 to 77 um from the driver, 73.2 ps at worst.
- ``clknet_3_5_0_u_trace.clk_tim`` at the top: 7 pins, 115.3 um to 10
  loads, 64.1 ps at worst. In run 66 a BUFx12 repeater stood on each of
  these two nets with 3 or 4 loads.
- ``clknet_3_7__leaf_clk_root_regs`` in each slice: 3 pins in each of the
  four copies, the northern loads 23 to 31 um from the driver, 64.3 ps at
  worst (74 to 78 ps in run 66).

3. Slice Stages
---------------

With the timing update, the tree stage's first slew repair found 15 tree
pins over 45 ps at SS, upsized 4 drivers and left 3, where run 66's stage
cloned buffers onto the classifier's stage clock gates. The common
balancing delay came out at 58.8 ps, of which 53.8 ps were taken out
(21.4 ps in run 66, 48.2 ps in release 1.4)::

    tree slew round 0: 15 tree pins over 45 ps at ss
    tree slew round 1: 3 tree pins over 45 ps at ss
    4 clock drivers upsized, 3 tree pins left over 45 ps at ss
    common balancing delay 58.8 ps on every clock path (277 dummy loads left out), 53.8 ps taken out

The ECO stage's clock port session routed the repeaters at its second
attempt (the first left 24 router violations)::

    clock port load clkbuf_0_clk/A: 69.1 ps at SS, 100.2 um from the port buffer
    after the repeaters: clkbuf_0_clk/A 27.20 ps at SS

The table lists the slice's summary after each stage (setup WNS at SS, hold
WNS at FF, mean latency at SS).

=====================  ========  ========  =========  ========  ===========
Stage                  Setup     Hold      Latency    Cells     Utilisation
                       (ps)      (ps)      (ps)                 (%)
=====================  ========  ========  =========  ========  ===========
Tree, before repair    -221.4    -60.4     458.8      30,294    45.7
Tree                   -33.7     +7.3      404.1      33,477    48.3
Global route           -4.9      +6.4      431.1      33,657    48.5
Detailed route         +8.0      +0.8      420.9      33,657    48.5
ECO                    +7.0      +0.1      430.8      33,659    48.5
Run 66, ECO            +5.0      +2.2      437.8      34,640    49.4
Run 57, ECO            +5.8      +5.0      430.4      32,473    46.9
=====================  ========  ========  =========  ========  ===========

The slice build took 7,727 s against 9,778 s in run 67 with run 66's tree.

4. Hold Buffers
---------------

The slice holds 3,284 hold buffers (335.2 um2), against 4,174 in run 66
and 2,876 in release 1.4. The classes of ``hold_classes.tcl`` on the final
database are these:

=====================  ===============  ===============  ===============  ========================
Class                  Slice, run 57    Slice, run 66    Slice, run 69    Run 69, met without
                                                                          the chain
=====================  ===============  ===============  ===============  ========================
Scan input (SI)        1,490            1,550            1,529            747
Input port             673              1,194            1,171            227
SRAM input pin         204              73               104              40
Register D             509              1,357            480              191
Total                  2,876            4,174            3,284            1,205
=====================  ===============  ===============  ===============  ========================

The register-D class is back at release 1.4's size. The input-port class
is not. 1,041 of its buffers sit on ``fab_tdata``, the class's mean skew
at FF between the input's arrival and the capturing clock is 45.2 ps, and
227 of its chains meet hold at both corners without their buffers. 1,205 chains
in all meet hold without their buffers, which the tree stage's repair put
in on the placement estimate. Why the input-port class stays larger than
in release 1.4 was not traced.

5. Not Checked
--------------

- ``make handoff`` was not run on this build, so the integration notes keep
  the tree paths of the hand-off views of run 57.
- The cause of the larger input-port hold class was not traced (section 4).
- The flat session was traced at SS in func only. Why the top's tree stage
  left the trace-unit nets without their repeaters, and why the top's
  repair put 1,388 hold cells on the fabric bits, were not traced.
- The gate-level failure's cause was read from the netlist and the
  assertion, without a waveform (DR-65).
- The lock check was not applicable in the clone. ``signoff lock`` was run
  in the working tree at the same flow and RTL.
- The slice's figures rest on the SRAMs' abstract views, and every power
  figure that includes SRAM power is an estimate.
