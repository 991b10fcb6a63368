==============================
Run 1 and 3: First Slice Place
==============================

The first full-size synthesis of ``oht_slice`` at WINDOW 4 gave 31,295 cells
and was placed on a 125.28 um square at 44.3% utilisation (run 1). Setup met
at +1.0 ps at SS with ideal clocks. The worst path ran from ``ev_tready``
through the event buffer's round-robin grant into its 64 entries::

    Startpoint: ev_tready (input port clocked by clk)
    Endpoint: u_events.g_entry[34].entry[4]$_DFF_P_
    ...
    1.0   slack (MET)

Two faults of the flow were found here. With case analysis on ``scan_en``,
repair left the net of about 8,000 scan enables unbuffered at a 7.9 ns slew,
so the flow now removes that case analysis for its own repair and cuts the
paths from ``scan_en`` instead (the sign-off reads the constraints as
written). The placer also moved the ingress clock gate to the middle of the
slice, away from ``fab_tvalid``, so the gate is now placed in the first row
above that pin and held there.

Run 3 repeated the flow with the classifier's compare restructured and the
completed PM and context units. The classifier's mask path fell from 24 to
about 8 gate levels, and the slice grew to 32,715 cells.

=====================  =======  =======
Figure                 Run 1    Run 3
=====================  =======  =======
Synthesised cells      31,295   32,715
Placed cells           32,969   33,627
WNS at SS (ps)         +1.0     -0.8
TNS at SS (ps)         0.0      -6.2
Failing endpoints      0        16
Utilisation (%)        44.3     43.0
Trial route overflow   0        0
=====================  =======  =======

The context engine of both runs was the working copy before it was first
committed. In run 3 the worst path ran from the counter store's drain grant
into its accumulator entries, about 27 gate levels. Clocks were ideal, so
neither run says anything of the skew and insertion delay to come.
