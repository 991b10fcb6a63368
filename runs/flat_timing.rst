==================================================
Flat Timing of Runs 16 and 26 and the Port Budgets
==================================================

``make flat-timing`` reads the top of run 26 with the slice of run 16 linked
in four times, each copy with the slice's SPEF under its instance path, and
times it with ``constraints/oht_top.sdc`` and ``constraints/oht_top_scan.sdc``
in every mode. It failed hold at FF by 10.5 ps and at SS by 0.5 ps, while the
top's own sign-off, which reads the slice through its Liberty views, passed
the same paths. Setup met flat at SS (+6.6 ps, inside the slices' counter
store). The record of the miss in ``signoff/pending`` counted 5 endpoints,
which was the report's path count: 19 endpoints fail at FF and 8 at TT.

1 What Fails Flat
=================

Every hold miss at FF ends in the top. Thirteen end in ``u_merge``
(``skid_word``, ``skid_valid`` and three ``ev_tdata`` bits) on the paths from
the top's own input ``ev_tready``, and six start in the slices and end in the
top's backward-indication registers. The slice's own input of the same name is
driven by a register of the top (``head_valid`` of ``u_merge``) and has 134 ps
of hold flat.

============================================  =========  ==========
Endpoint at FF, func                          Slack      Source
============================================  =========  ==========
``u_merge.skid_word[55]``                     -10.5 ps   ``ev_tready``
``u_merge.skid_word[54]``                     -10.4 ps   ``ev_tready``
``u_merge.ev_tdata[56]``                      -7.5 ps    ``ev_tready``
``slice_bi_data_q[11]``                       -5.2 ps    ``u_slice0``
``slice_bi_data_q[43]``                       -2.9 ps    ``u_slice3``
``u_merge.skid_valid``                        -1.4 ps    ``ev_tready``
============================================  =========  ==========

2 Cause
=======

The figures below come from sessions on the final databases of runs 16 and
26, set up as ``flat_sta.tcl`` sets up its own: the flat design in OpenSTA,
the top in OpenROAD from its final database with the slice's view of the
corner, as its sign-off reads it, and the slice alone with its netlist, SPEF
and SDC. Arrivals and slacks were read at pins with ``get_property``.

The port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``). Read through the views, the slices are macros and
their 25,224 registers are not counted, so the top's mean is that of its own
1,281 registers. Flat, the mean covers all 26,520, and the slices' registers
are clocked earlier than the top's. The ``ev_tready`` path is otherwise
identical in both sessions; only the reference moves::

    top, views (FF)    411.7  411.7   clock network delay (propagated)
                         6.6   slack (MET)
    flat (FF)          394.7  394.7   clock network delay (propagated)
                       -10.5   slack (VIOLATED)

The clock arrivals below are the mean of the early and late arrival at each
register's clock pin, in func mode on runs 16 and 26. The last two columns
are the early arrival of the reference register that each session picks.

======  ===========  ===============  ============  ==========  ==========
Corner  Top's own    Each slice's     Whole design  Reference,  Reference,
        (1,281)      (6,306)          (26,520)      views       flat
======  ===========  ===============  ============  ==========  ==========
FF      437.8 ps     415.3-426.5 ps   422.0 ps      411.7 ps    394.7 ps
TT      538.1 ps     507.4-524.6 ps   517.9 ps      506.2 ps    483.6 ps
SS      716.7 ps     670.7-698.7 ps   688.1 ps      673.2 ps    642.1 ps
======  ===========  ===============  ============  ==========  ==========

The views add a second credit. ``views.tcl`` writes each corner in a session
of its own and without the clock port's driving cell, as it should, but
``write_timing_model`` keeps one value for each arc and check. On these
figures the early side of the 5% spread on the slice's own tree and paths is
lost, and the top's early derate of 0.95 on the arc does not restore it. The launch of
``slice_bi_data_q[11]`` shows it::

    views (FF)    2.5  146.1 ^ u_slice0/clk (oht_slice)
                369.5  515.6 v u_slice0/bi_tdata[11] (oht_slice)
                         11.9   slack (MET)
    flat (FF)    34.5  497.8 v u_slice0/output3566/Y (BUFx4_ASAP7_75t_L)
                         -5.2   slack (VIOLATED)

At every output of every copy, the flat arrival needs an early derate of
0.898 (FF), 0.895 (TT) and 0.892 (SS) on the view's arc. At the slices'
inputs that the top's registers drive, the views read up to 17, 21 and 29 ps
more hold slack than flat at FF, TT and SS, and up to 78 ps (FF) and 131 ps
(SS) more setup slack, on the configuration bus and ``tim_defect``.
The top's tree reaches the slices' clock pins 2.3 ps (FF) and 4.6 ps (SS)
later in the views than flat, where the pin carries the view's 19.6 fF.

The slice's own budgets were checked against what the top gives, port by
port, as the difference between the flat slack at each port's loads (worst
of the four copies) and the slack of the slice alone with its SDC. Only the
fabric inputs arrive earlier than the zero minimum allows, and only the
configuration bus later than 500 ps.

======================  ==========  ==========  ==========  =============
Slice input             Hold, FF    Hold, TT    Hold, SS    Setup, SS
======================  ==========  ==========  ==========  =============
``fab_tdata``           -13.8 ps    -20.7 ps    -38.0 ps    +26.1 ps
``fab_tvalid``          -9.1 ps     -9.8 ps     -10.6 ps    +35.8 ps
``cfg_wdata``           +120.2 ps   +152.9 ps   +210.9 ps   -168.3 ps
``cfg_addr``            +128.6 ps   +161.8 ps   +220.5 ps   -123.1 ps
``cfg_we``              +132.1 ps   +172.4 ps   +247.8 ps   -74.8 ps
``ev_tready``           +118.9 ps   +162.7 ps   +238.0 ps   +72.8 ps
``tim_defect``          +8.3 ps     +17.7 ps    +35.2 ps    +207.5 ps
``scan_in``             +2.9 ps     +7.1 ps     +13.7 ps    -78.3 ps
======================  ==========  ==========  ==========  =============

3 Fix
=====

Flat timing on the real netlists and parasitics is the reference, so both
SDCs were brought to it (commits 46bac29 and 8d4c47a).

- ``oht_top.sdc``, where the slices are read as blocks: the core inputs'
  minimum delay is -18, -23 and -32 ps and the event and BI outputs' maximum
  grows by the same at FF, TT and SS; the slices' arcs take an early derate
  of 0.89; the slices' clock pins take 25, 29 and 37 ps of hold uncertainty
  (8 ps and the margins above) and keep 30 ps for setup. A sign-off session
  takes its corner's figure from ``SIGNOFF_CORNER``; the flow takes FF for
  hold and SS for setup. Read flat, none of this applies.
- ``oht_slice.sdc``: ``fab_tdata`` takes a minimum of -14, -21 and -38 ps and
  ``fab_tvalid`` -11 ps; ``cfg_addr``, ``cfg_wdata`` and ``cfg_we`` take a
  maximum of 670 ps in func and mbist. Every other input keeps 0 and 500 ps.

``flat_sta.tcl`` now also fails a session with a loaded net that has no
parasitics (the tree's dummy loads and unread ports are left out), lists
every failing endpoint in its report and counts them, and ``flat-timing``
judges setup and hold at TT as well, since the sign-off judges slack at every
corner (commits e94326c, 3ac4b4b and c9bd5c4). ``make flat-timing-selftest``
fails on the long-path case and on a SPEF that holds one of its nets::

    FLAT FAIL  ss func  setup WNS   -446.5 ps TNS    -2867.0 ps on 8 endpoints,
               hold WNS   -210.6 ps TNS     -842.4 ps on 4 endpoints, parasitics none (trial)
    FLAT FAIL  ss func: 491 loaded nets without parasitics, first clk

4 Before and After
==================

The databases were not rebuilt, so flat timing reads the same figures with
the new constraints. The table gives the sessions that read the new
constraints on runs 16 and 26: the top through its views, as its sign-off
reads it, and the slice alone.

=====================================================  ==========  ==========  ==========
Path                                                   Before      After       Flat
=====================================================  ==========  ==========  ==========
Top, ``ev_tready`` to ``skid_word[55]``, hold FF       +6.6 ps     -11.4 ps    -10.5 ps
Top, ``ev_tready`` to ``skid_word[4]``, hold SS        +30.6 ps    -1.4 ps     -0.5 ps
Top, ``u_slice0`` to ``slice_bi_data_q[11]``, hold FF  +11.9 ps    -11.4 ps    -5.2 ps
Top, most hold credited at a slice input, FF           +32.7 ps    +13.9 ps    0 ps
Slice, ``fab_tdata`` hold FF                           +11.3 ps    -2.7 ps     +2.1 ps
Slice, ``fab_tdata`` hold SS                           +48.0 ps    +10.0 ps    +30.0 ps
Slice, ``cfg_wdata`` setup SS                          +205.4 ps   +31.3 ps    +37.1 ps
=====================================================  ==========  ==========  ==========

Flat timing of runs 16 and 26, before and after, in func mode (shift and
mbist read the same hold):

======  =============================  ==============================
Corner  Setup                          Hold
======  =============================  ==============================
SS      +6.6 ps                        -0.5 ps on 1 endpoint
TT      +150.0 ps (not judged before)  -6.9 ps on 8 endpoints
FF      +188.7 ps                      -10.5 ps on 19 endpoints
======  =============================  ==============================

The credit at a slice input is the views' hold slack less the flat one, for
the worst port; after the change it is left only on ``scan_in`` (see
section 5), and every other input reads at least 0.1 ps less in the views
than flat. With the new constraints neither level reads more slack in its
own timing than flat timing gives, so both fail their own hold on runs 16
and 26 and the rebuild is to repair them: about 11 ps at FF on the
``ev_tready`` paths and up to 3 ps at FF on ``fab_tdata`` in the slice. The
delay has room at SS, because the bits that miss hold are clocked late
(``skid_word[4]`` at 760.8 ps) and the bit with the worst setup on that input
early (``skid_word[56]`` at 679.6 ps, +24.1 ps).

5 Open Items and What Was Not Run
=================================

- Setup at the slices' inputs is still credited by the views, from 0 to
  131 ps by port at SS, so no single margin in the top's SDC fits: the
  fabric inputs would fail in the top with it. Only flat timing judges these
  paths. ``views.tcl`` would need an early and a late model for each corner
  (read with ``read_liberty -min`` and ``-max`` at the top), since
  ``write_timing_model`` writes one value.
- The sign-off reads the top's port registers at most 40.6 ps from the top's
  own mean at SS (``slice_bi_valid_q[0]`` at 757.3 ps). Against the whole
  design's mean of 688.1 ps that register is 69.2 ps late, beyond the 50 ps
  that the sign-off allows a port register. The top's tree stage would need
  to balance its port registers to the slices' mean (the arrival at the
  slice's clock pin and the slice's own latency).
- ``constraints/oht_top_scan.sdc`` still counts ``scan_in`` and ``scan_out``
  from the top's own mean, so the views read ``scan_in`` up to 13.9 ps (FF)
  and 26.8 ps (SS) more hold than flat. ``constraints/oht_slice_scan.sdc``
  gives the slice's ``scan_in`` 500 ps in func and mbist, where the top
  delivers it up to 578 ps after the slice's mean at SS.
- The slices' output budgets were not derived again; the top's derate on the
  arcs covers their hold at the top's registers.
- Neither level was rebuilt. ``signoff run --only sdc`` passes the new
  constraints on run 26 (30 of 30 items) and on run 16 (29 of 29). Its own
  sessions read -11.4 ps on ``ev_tready`` at FF in the top, as in the table
  above, and -2.9 ps on ``fab_tdata[255]`` at FF in the slice, 0.2 ps below
  the table; the slack checks themselves were not run. The probes timed func mode only; shift and mbist
  share its tree and hold budgets, and ``make flat-timing`` covers all three.
- The flat sessions read one extraction for every corner, as the sign-off
  does on ASAP7. Whether OpenSTA joins the top's and the slice's parasitics
  on a net that crosses the boundary was not checked.
