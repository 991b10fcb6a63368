=========================================
Run 41: Slice Built from an Empty Folder
=========================================

Run 41 built the slice from synthesis to its views in an empty build folder
by ``make slice-views THREADS=8``, with the flow of commit e078484 for every
stage up to the detailed route. The release build folder could not be
reused: its slice stamps no longer matched the committed stage inputs, and
``make`` would have rebuilt the slice from global placement anyway.

A first ECO stage ran with two steps that were then taken out again:

- a BUFx16f at the slice's clock pin in front of all its loads, since the
  pin stands on the north edge and the root buffer 100 um away
  (``u_slice*/clkbuf_0_clk/A`` at 72 ps in run 39's flat timing), and
- the drivers of tree pins over 55 ps on the routed wires sized up.

It took the tree pins over 55 ps from 17 to 2 in its own session, but the
timing repairs that follow in the same stage saw the changed clock nets
without their routed parasitics, and the rerouted slice missed hold at FF
by 27.0 ps on 269 endpoints (``fab_tdata`` to the ingress registers), with
setup at +6.4 ps. The ECO stage runs as in run 36, with the hold mend's
path reading of commit d96a4fd.

=================================  ============  ============
Figure, flow's final report        Run 36        Run 41
=================================  ============  ============
Setup WNS at SS (ps)               +6.4          +6.4
Hold WNS at FF (ps)                +5.3          +5.3
Delay cells of the ECO's mend      29            29
Cells (no taps or fill)            32,939        32,939
Cell area (um2)                    5,272.8       5,272.8
Utilisation (%)                    48.8          48.8
Clock-pin slew at TT (ps)          28.7          28.7
=================================  ============  ============

The slice's views, final netlist and DEF are byte for byte those of run 36.
The ECO stage ran twice more on the same routed slice after later edits to
``eco.tcl`` (commits 2cc8086 and f9dd45d, which touch the top's cases
alone), with the same result. The slice's early stages ran once more when
``make`` was started with the build folder named through its link, since the
stamps hash each input's path with its content; the sign-off of run 43 names
the folder as the stages were built. The stages took 30 s for synthesis, 147 s for global placement, 779 s for the
tree, 632 s for global route, 771 s for detailed routing, 691 s for the ECO
(with its second attempt on one pin without access), 97 s for the final
stage and 93 s for the views.
