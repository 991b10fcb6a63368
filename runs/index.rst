====================
burzil-oht Run Table
====================

Every run below was made on this machine with the project's own flow, at
THREADS 8 unless the record says otherwise. The table gives the last stage
that each run reached and its figures at that stage. Slack is at the SS
corner in the func mode, with ideal clocks before the clock tree. Hold is
given once the tree exists. Area is the standard-cell area without taps.
Runs 1 to 33 are of 2026-12-25, runs 34 to 49 of 2026-12-26, runs 50 to 57 of 2026-12-27, runs 58 to 62 of 2026-12-28, runs 63 to 65 of 2026-12-28 and 29, runs 66 to 68 of 2026-12-29, run 69 of 2026-12-29 and 30, runs 70 to 79 of 2026-12-30, and run 80 of 2026-12-30 and 31. Runs 1 to 4 and 6 are at WINDOW 4, the others
at WINDOW 3.

==  =====  =====================  ========  =========  =========  ========  =====  ==========  =========================
No  Level  Stage reached          WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)  Record
==  =====  =====================  ========  =========  =========  ========  =====  ==========  =========================
1   slice  place                  +1.0      0.0        n/a        0         n/a    5583.6      r01_slice_first_place
2   top    place                  -3548.8   -3548.8    n/a        0         n/a    1462.0      r02_top_reset_bound
3   slice  place                  -0.8      -6.2       n/a        0         n/a    5619.6      r01_slice_first_place
4   top    place                  +0.3      0.0        n/a        0         n/a    n/a         r03_top_first_place
5   slice  place, WINDOW 3        +0.4      0.0        n/a        0         n/a    4997.2      r04_window_choice
6   top    place                  +3.7      0.0        n/a        0         n/a    n/a         r05_top_outline
7   slice  place                  -0.1      -0.2       n/a        0         n/a    4502.1      r06_window3_place
8   top    place                  +8.9      0.0        n/a        0         n/a    1476.8      r06_window3_place
9   top    pin access trial       n/a       n/a        n/a        n/a       n/a    n/a         r07_turned_ram_pin_access
10  top    mutant check           n/a       n/a        n/a        n/a       n/a    n/a         r08_mutants
11  slice  global route           -110.3    -12633.8   -8.2       0         n/a    5199.9      r09_slice_clock_tree
12  slice  route trial            n/a       n/a        n/a        0         1,413  n/a         r12_slice_route_time
13  slice  clock tree             +7.2      0.0        +5.3       n/a       n/a    5284.3      r13_slice_clock_balance
14  slice  GDS, views             +4.0      0.0        +5.0       0         0      5310.9      r14_slice_to_gds
15  slice  ECO, stopped           +14.9     0.0        -0.2       0         11     5333.8      r15_slice_macro_grid
16  slice  GDS, views             -1.7      -1.7       +5.2       0         0      5307.4      r16_slice_grid_pitch
20  top    pin access trial       +2.1      0.0        n/a        0         n/a    1511.5      r20_top_upright_rams
21  top    clock tree             n/a       n/a        n/a        n/a       n/a    n/a         r21_top_clock_tree
22  top    route, stopped         -401.5    -788.8     +8.1       0         246    1635.7      r23_top_edge_margins
23  top    route, stopped         -376.6    -4203.2    +8.0       0         2,695  1648.8      r23_top_edge_margins
24  top    route, stopped         -343.0    -343.0     +8.0       0         66     1626.0      r24_top_to_gds
25  top    GDS                    +3.2      0.0        -2.3       0         0      1627.7      r24_top_to_gds
26  top    GDS                    +22.7     0.0        +3.0       0         0      1633.2      r26_top_final
27  slice  clock tree trial       +10.3     0.0        +7.8       n/a       n/a    5050.2      r27_slice_scan_order
28  top    ECO trial              -22.7     -52.5      +3.7       n/a       0      n/a         r28_top_eco_trial
29  slice  global route, stopped  -380.5    -277193.4  -63.8      0         n/a    5079.2      r29_slice_branch_order
30  slice  GDS, views             +5.9      0.0        -6.1       0         0      5271.1      r30_slice_rebuild
31  top    route, stopped         -50.8     -460.1     -3.0       0         n/a    n/a         r31_top_inner_slew
32  top    GDS                    -23.3     -27.1      +1.5       0         0      1639.6      r32_top_rebuild
33  both   make signoff           -23.3     -27.1      -6.1       0         0      n/a         r33_release_signoff
34  both   ECO trials             +17.3     0.0        +4.8       n/a       0      n/a         r34_eco_trials
35  top    global route trials    0.0       0.0        +7.6       n/a       n/a    n/a         r35_top_tree_trials
36  slice  ECO, GDS, views        +6.4      0.0        +5.2       0         0      5272.8      r36_slice_eco
37  top    global route, stopped  +10.4     0.0        -12.9      0         n/a    1681.6      r37_top_every_pin_tree
38  top    GDS                    -18.2     -44.6      +5.9       0         0      1685.6      r38_top_rebuild
39  both   make signoff           -18.2     -38.4      +5.2       0         0      n/a         r39_release_signoff
40  top    tree trials            n/a       n/a        -0.9       0         n/a    n/a         r40_top_ram_flip_trials
41  slice  GDS, views             +6.4      0.0        +5.3       0         0      5272.8      r41_slice_from_empty
42  top    GDS                    0.0       0.0        +0.2       0         0      1968.4      r42_top_flipped_rams
43  both   make signoff           0.0       0.0        +0.7       0         0      n/a         r43_release_signoff
44  both   tree trials            n/a       n/a        n/a        0         n/a    n/a         r44_tree_slew_trials
45  slice  GDS, views             +5.1      0.0        +4.7       0         0      5262.5      r45_slice_tree_slew
46  top    GDS, five passes       0.0       0.0        +4.2       0         0      1994.1      r46_top_tree_slew
47  both   sign-off steps         n/a       n/a        n/a        n/a       n/a    n/a         r47_tree_slew_signoff
48  top    GDS                    0.0       0.0        +5.2       0         0      1999.6      r48_top_port_balance
49  both   make signoff           0.0       0.0        +4.6       0         0      n/a         r49_release_signoff
50  both   make signoff, empty    0.0       0.0        +4.6       0         0      n/a         r50_clean_signoff
51  slice  tree trial, sign-off   +5.2      0.0        +5.1       0         0      5263.3      r51_slice_tree_latency
52  both   tree trial, GDS        0.0       0.0        +3.1       0         0      1958.4      r52_trimmed_tree_both_levels
53  both   analysis of run 50     n/a       n/a        n/a        n/a       n/a    n/a         r53_release13_baseline
54  slice  trials, sign-off       +6.4      0.0        +5.1       0         0      5144.5      r54_release14_slice_trials
55  top    trial, sign-off        0.0       0.0        +0.6       0         0      2102.3      r55_release14_top_trial
56  both   analysis of run 55     n/a       n/a        n/a        n/a       n/a    n/a         r56_release14_misses
57  both   make signoff, empty    0.0       0.0        +4.9       0         0      n/a         r57_release14_signoff
58  both   make signoff, empty    0.0       0.0        +4.8       0         0      n/a         r58_clock_port_repeaters
59  top    trial, flat timing     0.0       0.0        +5.2       0         0      n/a         r59_slice_clock_balance_trial
60  both   make signoff, empty    0.0       0.0        +0.5       0         0      n/a         r60_release_candidate
61  top    trial, flat timing     0.0       0.0        +5.1       0         0      n/a         r61_port_lag_trial
62  top    trial, final           n/a       n/a        +5.0       n/a       n/a    n/a         r62_zero_port_lag_trial
63  both   stopped, slice ECO     n/a       n/a        n/a        n/a       n/a    n/a         r64_head_build
64  slice  final, resumed         +4.8      0.0        +1.7       0         n/a    5465.6      r64_head_build
65  both   stopped, slice tree    n/a       n/a        n/a        n/a       n/a    n/a         r64_head_build
66  both   make signoff, empty    0.0       0.0        +2.8       0         0      n/a         r66_clean_signoff
67  both   stopped, top route     +3.3      0.0        +3.3       0         0      5465.5      r67_stopped_release_run
68  slice  tree trial             -33.7     n/a        -63.7      n/a       n/a    n/a         r68_slice_tree_slew_trial
69  both   make signoff, empty    0.0       0.0        -0.05      0         0      n/a         r69_release_run
70  slice  trial, sign-off        +5.2      0.0        +0.87      0         0      n/a         r70_run69_trials
71  both   flat session           n/a       n/a        n/a        n/a       n/a    n/a         r70_run69_trials
72  top    trials, stopped        n/a       n/a        n/a        n/a       n/a    n/a         r70_run69_trials
73  both   trials, stopped        n/a       n/a        n/a        n/a       n/a    n/a         r70_run69_trials
74  both   trials, stopped        n/a       n/a        n/a        n/a       n/a    n/a         r70_run69_trials
75  top    gate-level runs        n/a       n/a        n/a        n/a       n/a    n/a         r70_run69_trials
76  slice  tree trial             n/a       n/a        n/a        n/a       n/a    n/a         r70_run69_trials
77  both   builds, flat timing    -0.9      -1.8       -3.8       0         0      n/a         r77_head_build
78  both   make signoff, empty    +4.2      0.0        +0.5       0         0      n/a         r78_release_run
79  slice  ECO trials             +2.6      0.0        +5.1       n/a       n/a    n/a         r79_eco_trials
80  both   make signoff, empty    0.0       0.0        +2.8       0         0      n/a         r80_release_run
==  =====  =====================  ========  =========  =========  ========  =====  ==========  =========================

Overflow is that of a trial global route after placement. DRC is counted
only after detailed routing.
