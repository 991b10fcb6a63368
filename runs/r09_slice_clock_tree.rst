=====================================
Run 11: First Clock Tree of the Slice
=====================================

The slice of run 7 (WINDOW 3, 27,747 cells) was taken through the clock tree
stage and a global route with the back-end scripts as they stood, in a
build folder of their own. The tree met the 60 ps clock-pin slew at typical
and hold nearly met at FF, but setup missed at SS::

    oht_slice at cts, mode func, corners ss ff
    
    setup WNS at ss (ps)                -94.7
    setup TNS at ss (ps)             -28595.9
    hold WNS at ff (ps)                  -5.6
    hold TNS at ff (ps)                  -5.6
    setup WNS at ff (ps)                138.4
    hold WNS at ss (ps)                  18.8
    failing setup endpoints               587
    failing hold endpoints                  1
    clk mean latency at ss (ps)         426.1
    clk mean latency at ff (ps)         253.3
    worst setup skew (ps)               406.6
    worst hold skew (ps)                299.7
    clock pin slew at ss (ps)            44.5
    clock pin slew at ff (ps)            31.6
    slew violations                         0
    capacitance violations                  0
    cells (no taps or fill)             33434
    cell area (um2)                    5172.6

After global route the worst setup slack was -110.3 ps over 820 endpoints,
and the worst paths all start at an input port and end at a clock gate's
enable or behind a per-entry gate::

    Startpoint: bist_run (input port clocked by clk)
    Endpoint: u_ctrl.u_root_gate.u_icg
    ...
                         500.0  968.0 v input external delay
                               1152.9   data arrival time
                         24.8    5.0 1109.6 ^ u_ctrl.u_root_gate.u_icg/CLK
                              -110.3   slack (VIOLATED)

The port budgets count from the mean clock arrival at the registers, which
is 426 ps at SS behind the gated branches, while the root gate sits at the
top of the tree with its clock at about 110 ps. An input that arrives 500 ps
after the mean, such as ``bist_run``, ``tti_tready`` or ``ev_tready``, therefore
reaches an enable near the root about 860 ps after that enable's own clock.
The same holds for the per-entry gates of the trace and event buffers. The
cause lies in the RTL, not in the tree: these inputs must be registered
before they reach a gate enable, as ``fab_tvalid`` was planned to be for the
root gate. The change is not made yet. It is entered as design review
finding DR-27, and the skew of about 410 ps between gated and free branches
is its second part.

=====================================  ============  ============
Figure                                 Clock tree    Global route
=====================================  ============  ============
Setup WNS at SS (ps)                   -94.7         -110.3
Setup TNS at SS (ps)                   -28,595.9     -12,633.8
Failing setup endpoints                587           820
Hold WNS at FF (ps)                    -5.6          -8.2
Mean clock latency at SS (ps)          426.1         437.6
Worst setup skew (ps)                  406.6         413.7
Clock-pin slew at SS (ps)              44.5          65.9
Utilisation (%)                        48.0          n/a
Route overflow                         n/a           0
=====================================  ============  ============
