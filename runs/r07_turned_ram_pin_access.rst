====================================
Run 9: Pin Access of the Turned RAMs
====================================

The top's floorplan turns the two fakeram7_2048x39 and the fakeram7_256x32 by
90 degrees, and their pins must still be reached by the router. The trial
ran the detailed router's pin access alone on the placed top of run 8, with
signal layers M2 to M7 and two threads::

    [INFO DRT-0165] Start pin access.
    [INFO DRT-0076]   Complete 1000 pins.
    [ERROR DRT-0073] No access point for u_trace.u_ram_defect.u_macro/rd_out[0] (fakeram7_256x32).
    [ERROR DRT-0073] No access point for u_trace.u_ram_expected.u_macro/rd_out[0] (fakeram7_2048x39).
    [ERROR DRT-0073] No access point for u_trace.u_ram_received.u_macro/rd_out[0] (fakeram7_2048x39).

Every signal pin of these macros is a 24 nm square on M4 at the macro's
edge. Upright, as in the slice, each pin lies on its own horizontal M4 track
and the router leaves it westward in the preferred direction: the same
trial on the placed slice found all 554 macro pins with a planar access
point and none by a via. Turned, the pins stand side by side on the south
edge, so the planar access along M4 runs into the next pin, and no via fits
beside the macro's M4 obstruction.

==================================  ==============  ==============
Trial                               Placed slice    Placed top
==================================  ==============  ==============
Macro pins with a planar access     554 of 554      none
Macro pins with a via access        0               none
Result                              pass            DRT-0073
==================================  ==============  ==============

The same failure stays with vias allowed inside M4 and M5 pins, and with the
power grid and every obstruction removed from a scratch copy, so the
orientation alone causes it. Standing the 2048x39 upright needs a die at
least 166.6 um tall, which misses the 3:1 outline and the 55% utilisation
outside the slices. The top therefore cannot be routed as planned. The
finding stands as DR-26, open, and the top floorplan needs a new review.
