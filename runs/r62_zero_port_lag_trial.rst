=========================================
Run 62: Port Lags at Zero, Top Trial
=========================================

Run 62 rebuilds the top of run 60 from global placement on run 60's slice,
with both port lags of the top's constraints at 0, so that the core port
budgets count from the top's own mean clock arrival, the one at which the
sign-off holds them. It ran at commit 5801ab2 with that change to the top's
constraints alone, at THREADS=8, in a copy of run 60's build folder.

1. Result
---------

The build reached the final database. The figures below are from the flow's
own reports of that build.

=====================================  ================  ================
Figure                                 Run 60            Run 62
=====================================  ================  ================
Top cells                              16,337            15,014
Top cell area (um2)                    2,089.9           1,960.2
Top hold after the flow (ps)           +0.5              +5.0
Hold endpoints at the tree stage       not recorded      892
Hold buffers at the tree stage         not recorded      697
=====================================  ================  ================

2. Not Checked
--------------

Flat timing, the top's sign-off groups ``timing``, ``sdc``, ``slack``,
``clocks``, ``constrained``, ``exceptions`` and ``electrical``, and the
count of hold buffers by class had started on this build when the machine's
session ended, and their results and the build folder were lost. None of
them was run again. The change is judged by the next ``make signoff`` from
an empty folder.
