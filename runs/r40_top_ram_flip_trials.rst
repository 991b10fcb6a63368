==================================================
Run 40: Top Trials on the Trace RAMs and the Tree
==================================================

Run 40 placed the top again on the slice of run 36, in scratch build folders,
to take the expected trace RAM's read data off the band under the slices
(design review DR-40), and then ran the tree stage in trials on that
placement to meet the clock slew at every tree pin (DR-38). The placements
ran at 4 and 6 threads and the tree trials at 1 to 6. None of these trials
was routed; run 42 is the top built by the flow with what they kept.

Placement
=========

In run 38 the placer had put 47 trace-unit cells in the band under the slice
row. Logic that reads the expected RAM (pins at the RAM's south end) and
feeds the strip has its best place inside the slice row, and the placer
pushed it out to the nearer edge. Two placements were compared, both with the
band closed to the logic during global placement (``global_place_top.tcl``):
one with the RAMs upright as before (R0 and MY), and one with both RAMs
flipped north to south (MX and R180), which brings the read-data pins to the
strip's height and puts the write data, address, enables and clock low in
the RAM channels. Slack is in the placement estimate, with ideal clocks, at
SS::

    flipped:  u_ram_expected rd_out through worst 181.9, write side worst 33.5
              u_ram_received rd_out through worst 257.7, write side worst 13.4
    upright:  u_ram_expected rd_out through worst 76.0, write side worst 107.5
              u_ram_received rd_out through worst 160.0, write side worst 145.5

With the RAMs upright, repair after global placement still put 6 read-data
buffers of the expected RAM in the band (``place2211`` at y = 1.89 um and
five more). Flipped, the read logic stands beside the RAM's pins in the
channel and the strip (x = 498 to 501 um, y = 123 to 133 um), and no
trace-unit cell is in the band. The write side loses slack with ideal clocks,
but these paths had over 300 ps once the tree was built in run 38. The
flipped floorplan was kept (commit 1a8cde8); the die is unchanged.

Tree
====

Tree pins are counted as in run 35: every pin of the top's netlist that
carries a clock, rise and fall, at SS, over 60 ps, in the placement estimate.

The builder stops dividing its H-tree once a branch holds fewer than 16
leaf clusters. Trials of the builder alone, without repair:

=====================================================  ===========  ==========
Clusters (registers, diameter)                         Pins over    Inner pins
=====================================================  ===========  ==========
16, 40 um (the tree stage of run 38)                   130 / 1,758  37
16, 40 um, ``-distance_between_buffers 40``            137 / 1,754  44
8, 40 um                                               75 / 1,960   44
4, 30 um                                               29 / 2,370   19
=====================================================  ===========  ==========

``configure_cts_characterization -max_slew 45e-12`` built the same tree as
without it (the same register mean of 736.9 ps and the same delay buffers).

The whole tree stage then ran in these trials:

- The stage as committed, and a copy with reports, stopped on SIGABRT in the
  hold mend: a slack query between the reads of the paths that
  ``find_timing_paths`` returned freed the paths still to be read. The mend
  now reads every path first (commit d96a4fd).
- Clusters of 4 within 30 um, with the drivers of inner pins sized to 45 ps:
  12 of 2,517 pins over 60 ps, all inner, worst 170.3 ps at the delay chain
  in front of the west RAM's gate and 160.0 ps at a split in the east
  channel. Hold at FF missed by 14.4 ps after 1,482 delay cells, on
  ``u_slice3/fab_tvalid``.
- The same with clusters of 16: 49 of 1,959 pins over 60 ps, and hold missed
  by 12.3 ps after 1,283 delay cells.

In both, the slew repair had moved each RAM's gate from the strip onto the
RAM's clock pin at the channel's south end, since the gate's net had one
slow load, and the macro tree followed the gates down: slice 3 then arrived
7 ps after the register mean and could not be balanced, and its fabric
inputs missed hold. A last trial put a BUFx12 repeater every 40 um on each
gate's net to its RAM and balanced each RAM behind its repeaters: 7
repeaters, every slice early enough to take 1 to 4 delay buffers, and hold
at -0.9 ps after 569 delay cells in the estimate. It stopped on DPL-0033,
because a repeater held in place for the slew repair was then upsized; the
stage now releases the repeaters before the sizing (commit d96a4fd).
