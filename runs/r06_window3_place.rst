=====================================
Runs 7 and 8: Both Levels at WINDOW 3
=====================================

Both levels were rebuilt from synthesis with WINDOW 3 and the second-check
queue built only at WINDOW 4 (``make top-place THREADS=4``). The slice fell
to 27,747 cells, the nearest to the planned 25,000 so far, and the top's
outline followed the smaller slice.

=====================================  ===================  ===================
Figure                                 Slice (run 7)        Top (run 8)
=====================================  ===================  ===================
Synthesised cells                      27,747               8,733
Placed cells (no taps)                 28,309               11,289
Cell area (um2)                        4,502.1              1,476.8
Die (um)                               114.48 x 114.48      459.22 x 148.50
Utilisation (%)                        42.7                 56.0 outside slices
WNS / TNS at SS (ps)                   -0.1 / -0.2          +8.9 / 0
Failing endpoints                      4                    0
Trial route overflow                   0                    0
=====================================  ===================  ===================

The slice is placed at 42.7% because the outline leaves room for the clock
tree, hold buffers and repair, which added 8 to 24% of cell area in earlier
ASAP7 runs of this size. Clocks are ideal at this stage.

The flow's placement summaries of the two runs begin as follows::

    oht_slice at place, mode func, corners ss (setup) and ff
    
    setup WNS (ps)                       -0.1
    setup TNS (ps)                       -0.2
    failing endpoints                       4
    cells (no taps)                     28309
    cell area (um2)                    4502.1
    macro area (um2)                    829.3
    core area (um2)                   12615.8
    utilisation (%)                      42.7
    
    Vt mix
      LVT                               27892   98.5 %
      RVT                                 270    1.0 %
      SLVT                                147    0.5 %
    

::

    oht_top at place, mode func, corners ss (setup) and ff
    
    setup WNS (ps)                        8.9
    setup TNS (ps)                        0.0
    failing endpoints                       0
    cells (no taps)                     11289
    cell area (um2)                    1476.8
    macro area (um2)                   7125.1
    core area (um2)                   15398.9
      core area and utilisation count outside the hardened blocks
    utilisation (%)                      56.0
    
    Vt mix
      LVT                               11069   98.1 %
      RVT                                 220    1.9 %
      SLVT                                  0    0.0 %
    
