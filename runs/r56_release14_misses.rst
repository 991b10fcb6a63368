=============================================
Run 56: Causes of Run 55's Misses, and Fixes
=============================================

Run 56 traced the three misses of run 55 on its databases (slice of run 54,
pass f, and the top of run 55) with single-thread timing sessions, and tried
each fix on a copy of those databases. The scan and slice clock fixes went
into the flow at commit 2cb5fa2, and the release run (run 57) builds them
from an empty folder. The repeater of section 3 did not stay.

1. Scan Chain Through a Synchroniser
------------------------------------

The top's stitch orders the APB flops (``pclk``) ahead of the core flops in
chain 0 and joins the two clocks through a lockup latch. In run 55 the last
``pclk`` flop in front of that latch was ``u_apb.u_acknowledge_sync.sync_q1``,
so the first stage fed the latch as well as its second stage. The stitch
only kept a first stage off a chain's tail.

A first stage that stands in front of a clock change or a chain's tail now
takes the nearest flop before it of its own clock, not a first stage itself,
behind it. The stitch stops with an error if no such flop exists. A check of
the procedure on four hand-made orders (a first stage ahead of a clock
change, two first stages in a row, a chain of one stage, and a chain with
the second stage next) gave the expected order in each and the error for
the chain of one stage. The slice's chains are unchanged, since its one
first stage (``u_ctrl.rst_n_q1``) already feeds its second stage.

2. Fabric Setup at SS
---------------------

The 18 misses are fabric data bits into slices 2 and 3. The slices' clock
pins are balanced at the tree stage on the placement estimate, and the
routed top clocked them unevenly. The arrivals below are those of each
slice's registers (the pin's arrival plus the 402.5 ps midpoint of the slow
view's clock tree paths) against the mean of the top's own registers at SS.

=======  ======================  ==================  ===================
Slice    Tree stage, estimate    Global route        Routed (final SPEF)
=======  ======================  ==================  ===================
0        +3.2 ps                 -16.4 ps            -8.8 ps
1        +7.1 ps                 -12.9 ps            -1.0 ps
2        -7.0 ps                 -35.4 ps            -40.9 ps
3        +2.8 ps                 -22.6 ps            -29.4 ps
=======  ======================  ==================  ===================

The tree-stage column is the tree stage's own log. The other two come from
``make top-open`` on run 55's ``6_tree`` database after a global route, and
on its routed database with the route's SPEF. The worst path in flat timing
carries a delay cell at each level, and with the 5% derates the capture
register's clock arrives 131 ps before that of the launch reference::

    727.9 1227.9   input external delay (clock network delay 727.9 + 500.0)
    105.5 1336.3 v hold8493/Y (HB4xp67_ASAP7_75t_R)
    128.7 1504.4 v u_slice3/hold4960/Y (HB4xp67_ASAP7_75t_R)
    596.6 1596.6   clock network delay (propagated), capture
     -4.2          slack (VIOLATED)

The port session at global route now gives every slice more than 20 ps
before the register mean one more BUFx4 in front of its clock pin, a round
at a time. On a copy of run 55's ``6_tree`` one such buffer delayed slices
0, 2 and 3 by 30.1, 24.8 and 25.3 ps, hence the 20 ps threshold rather than
the tree stage's 15 ps (slice 0 would have gone from 17.1 ps early to 18.2
ps late). Slices 2 and 3 gain about 25 ps of setup on their fabric bits,
and their fabric bits keep 64.8 to 71.9 ps of hold slack at FF in the top's
sign-off timing, against about 25 ps that they lose.

3. Slice Root Buffer Slew
-------------------------

The four pins over 60 ps are the same pin in each slice, ``clkbuf_0_clk/A``,
at 63.2 ps at SS. Its driver is the slice's own port buffer, not the top.
The top's delay buffer gives the port buffer 18.5 ps at its input, and the
port buffer (``BUFx24``) leaves 15.5 ps at its output, so the slew is the
wire's. The port buffer stands at the pin on the north edge at (74.3,
115.3) um and the root buffer at the registers' centre at (41.5, 49.7) um,
98.7 um away. The global route stage read 59.7 ps there and left it, since
its clock session repeats whole nets only and this net has a second load
(``delaybuf_40_clk``) beside the pin.

A repeater (``BUFx16f``) halfway to every load of the port buffer's net
more than 60 um from it was tried in two places. On run 54's tree database
it placed one, in front of ``clkbuf_0_clk``, at (58.1, 82.6) um, and none at
the top, whose clock port has no such buffer. In the release run (run 57)
both places stopped the slice before detailed routing:

=================================  ===============  ===============  ==============
Repeater                           Setup at global  Hold at global   Mean latency
                                   route, SS        route, FF        at SS
=================================  ===============  ===============  ==============
none (run 54, pass f)              -20.8 ps         +2.4 ps          440.3 ps
at the tree stage                  -22.4 ps         -17.9 ps         424.6 ps
in the global route clock session  -47.6 ps         +5.4 ps          448.3 ps
=================================  ===============  ===============  ==============

At the tree stage the repeater moved the common delay cut, and the fabric
valid bit's register (on the branch behind ``delaybuf_40_clk``, which the
repeater leaves alone) came 21.5 ps later against the input delay's
reference register. In the clock session the tree's sizing and repeaters
came out otherwise, and the counters' drain path missed setup by 47.6 ps,
past the 40 ps floor for detailed routing. Both were taken out, and the
slice's flow is that of run 54's pass f. The root buffer's input stays at
63.2 ps at SS.

4. The Slice Views Against Flat Timing
--------------------------------------

The constraints of the top take the DR-39 figures from flat timing of runs
16 and 26. Both timings of run 55 were read through every slice input with
a path: the top's sign-off timing on the slice views, and flat timing. The
table gives the flat slack less the view's slack, for the 40 fabric pins and
40 other pins with the least setup slack in the views, at each corner.

==========  =========================  =========================
Corner      Setup, fabric / other      Hold, fabric / other
==========  =========================  =========================
SS          -36.7 to -35.5 / -120.1    +32.3 to +33.5 /
            to -28.4 ps                -2.4 to +68.1 ps
TT          -31.0 to -23.9 / -76.0     +24.4 to +27.9 /
            to -20.8 ps                -1.9 to +40.1 ps
FF          -26.0 to -21.4 / -52.6     +21.7 to +24.7 /
            to -16.9 ps                -1.0 to +28.6 ps
==========  =========================  =========================

The views read setup 17 to 120 ps more optimistic than flat timing, by the
length of the slice's internal path, since each view check keeps one value
and loses the 5% spread on the slice's tree and paths. On the fabric bits
8.1 ps of it is the launch. The top's own register mean, from which the
port budgets count, lay 8.1 ps before that of the whole design at SS (719.8
against 727.9 ps), where DR-39 had found it 31 ps after. Hold in the views
stays pessimistic at every pin read but one: ``u_slice2/tti_tready`` reads
2.4, 1.9 and 1.0 ps more hold slack in the view than flat, at 112 ps of
slack or more. Flat timing of every corner and mode in ``make signoff``
therefore stays the judge of setup at the slices' inputs, and the
constraints of the top were not changed.

5. Not Checked
--------------

The fixes were tried one at a time on copies of the databases, not as a
build. Whether the top's timing repair after the port session keeps setup
at the slices' outputs, which the later slice clocks make harder, is left
to the release run. The flat figures of section 4 cover 80 pins of 2,544 at
each corner. Slice 0's first 118 pins, read at SS in a first pass, gave
-47.5 to -25.2 ps for setup and +3.1 to +46.3 ps for hold.
