======================
Run 4: First Top Place
======================

``oht_top`` was placed with the slice's abstract from run 3. The die came
out at 518.40 x 170.64 um (3.04:1) and setup met at +0.3 ps at SS. The worst
path left the trace unit's held data for ``scan_out[1]`` under the 500 ps
functional budget of the scan outputs. The worst path between registers was
in the trace unit's SEC-DED logic, +17 ps in the first attempt.

========================================  =========
Figure                                    Run 4
========================================  =========
Top cells at synthesis                    8,724
Placed cells (no taps)                    11,432
WNS / TNS at SS (ps)                      +0.3 / 0
Utilisation outside the slices (%)        38.0
Trial route overflow                      0
Scan chains                               8 x 171
========================================  =========

The utilisation outside the slices misses the specification's 55%. The
height held the input band, a slice, the turned trace RAMs, a north gap and
a strip of 10 um, while the top's own logic is about half of the planned
16,000 cells. The outline is being derived from the 55% target instead,
with the stack of slice and RAMs as its floor.
