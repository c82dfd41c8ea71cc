=========================================
Run records of leerfish_spl
=========================================

1 Runs
======

Every run of the flow that decided something is listed in the following
table. Timing is at the slow corner (slow_1p08V_125C) after detailed
placement, with ideal clocks, the uncertainties and derates of the SDC,
and wire parasitics estimated from placement. WNS, TNS and hold are for
the func mode. Utilization counts cells and macros over the core.

===  ==========================  ========  =========  =====  ========  =====  ==========  ===========  ============
Run  Stage reached               WNS (ns)  TNS (ns)   Hold   Overflow  DRC    Cell area   Utilization  Record
                                                      (ns)                    (mm2)
===  ==========================  ========  =========  =====  ========  =====  ==========  ===========  ============
1    placement, stopped at       ..        ..         ..     ..        ..     ..          ..           Runs 1 and 2
     check_setup (10,568
     endpoints)
2    placement, stopped at       -16.04    -42,109    -0.62  ..        ..     ..          47.7%        Runs 1 and 2
     check_setup (2 endpoints)
3    placement                   -16.51    -39,669    -0.62  ..        ..     ..          47.8%        Runs 3 to 5
4    placement                   -15.01    -39,353    -0.63  ..        ..     ..          48.0%        Runs 3 to 5
5    placement                   -13.35    -32,752    -0.63  ..        ..     ..          47.6%        Runs 3 to 5
6    placement, stopped in       ..        ..         ..     ..        ..     ..          ..           Runs 6 to 8
     ``repair_design``
7    placement, stopped in       -3.49     -8,776     -0.63  ..        ..     ..          ..           Runs 6 to 8
     ``repair_timing``
8    placement                   -4.23     -5,324     -0.62  ..        ..     1.28        49.1%        Runs 6 to 8
9    placement                   -2.61     -2,212     -0.59  ..        ..     1.31        46.9%        Runs 9 and 10
10   placement                   -2.05     -1,916     -0.56  ..        ..     1.31        46.9%        Runs 9 and 10
11   placement                   -2.25     -201       -0.56  ..        ..     ..          47.8%        Runs 11 to 15
12   placement                   -0.94     -110       -0.52  ..        ..     ..          47.8%        Runs 11 to 15
13   placement                   -1.02     -278       -0.47  ..        ..     1.39        48.2%        Runs 11 to 15
14   placement                   -0.52     -25        -0.53  ..        ..     1.39        48.2%        Runs 11 to 15
15   placement                   -1.21     -659       -0.53  ..        ..     ..          ..           Runs 11 to 15
16   placement                   -0.90     -44        -0.40  ..        ..     1.39        46.1%        Runs 16 and 17
17   placement                   -0.12     -10        -0.40  ..        ..     1.39        46.1%        Runs 16 and 17
===  ==========================  ========  =========  =====  ========  =====  ==========  ===========  ============

Each run used the RTL as it stood at the time, except runs 6 and 7,
which took the netlist of run 5, and runs 16 and 17, which took the
frozen RTL of run 14. Runs 2 to 8 had the outline of 2937.60 um by
1958.40 um, runs 9 to 15 the outline of 3024.00 um by 2016.00 um, and
runs 16 and later the outline of 3092.16 um by 2061.36 um that the
floorplan record derives from the frozen RTL. Runs 7 and later include
``repair_timing``, and run 7 was not legalized. The cell area counts
placed standard cells without the macros. The back-end stages of the runs
that reached them are listed in section 2.

2 Back-end runs
===============

The runs that went past placement are listed in the following table.
Setup and hold are the last figures of each stage, at the slow corner
(hold at both corners), with the parasitics of that stage: placement
estimates at the clock-tree stage, global-route estimates at the
global-route stage, and sign-off's extraction after detailed routing
and at sign-off. Run 29's stages up to detailed routing equal run 26's
to the byte, and so do run 32's. T3 and T4 are trials of the repair
stage on run 26's routed block, T3 of commit 237a62b and T4 with the
setup-driven clock skew step. Run 34 is the placement of commit
c6e9883, runs 35 and 36 its synthesis variants, and run 37's stage
inputs equal those of commit ea92baf (its placement rows give the slow
corner only). Runs 38 to 40 are tree-stage trials on run 37's placement,
and run 39 went on through routing and the repair stage (its sign-off
row is the timing checks alone); runs 41 and 42 are placements of the
same netlist with area recovery. Run 43 is ``make signoff`` from a clean
clone of commit f5e3953. Runs 45 and 47 are ``make signoff`` from clean
clones of commits 0955780 and 449fc08, run 46 a clean clone of the same
flow with wire-length placement that was stopped after detailed routing,
trial A run 45's placement without the kept buffers of timing-driven
placement, and trial B the repair stage on run 45's routed block with a
0.2 ns margin. Run 47's sign-off 13 setup is +0.000136 ns. Run 53 is
``make signoff`` of commit 66d3985 in run 52's clone, which reused run
52's stages through the repair stage and added the setup stage. Runs 14 to 18
estimated with the platform's layer RC, which read sign-off's worst
paths 1.27 ns optimistic on run 18; run 19 estimates with the values
fitted to sign-off's extraction. Overflow is that of the global route,
DRC counts the sign-off run's markers, cell area counts the standard
cells without fill, and IR is the static drop of VDD and VSS at the
power-virus workload.

=========  ===================  ========  =========  ==========  ========  =====  =========  ===========  ===========  ========================
Run        Stage                WNS (ns)  TNS (ns)   Hold (ns)   Overflow  DRC    Cell area  Utilization  IR (%)       Record
                                                                                  (mm2)
=========  ===================  ========  =========  ==========  ========  =====  =========  ===========  ===========  ========================
14         clock trees          -1.07     -26        0.07        ..        ..     ..         52%          ..           Run 14 back end
14         global route         -2.76     -675       -1.46       4,977     ..     ..         ..           ..           Run 14 back end
14         sign-off 1           -3.67     ..         -1.05       4,977     579    ..         52.1%        ..           Sign-off 1
16         global route trials  ..        ..         ..          2,464     ..     ..         ..           ..           Run 17 back end
17         clock trees          -0.88     -13        0.07        ..        ..     ..         50%          ..           Run 17 back end
17         global route         -1.51     -560       -0.16       30        ..     ..         ..           ..           Run 17 back end
17         detailed route       ..        ..         ..          30        ..     ..         ..           ..           Run 17 back end
18         clock trees          -0.88     -13        0.07        ..        ..     ..         50%          ..           Run 18 back end
18         global route         -0.98     -106       -0.16       29        ..     ..         ..           ..           Run 18 back end
18         sign-off 2           -2.03     -782       pass        29        0      1.67       50.67%       1.50, 1.42   Sign-off 2
18         sign-off 3           -2.93     -501       pass        29        12     1.69       50.96%       1.50         Sign-off 3
19         clock trees          -0.85     -578       0.09        ..        ..     ..         51%          ..           Run 19 back end
19         global route         -1.24     -1,295     0.10        40        ..     ..         ..           ..           Run 19 back end
19         detailed route       -1.12     -654       0.02        40        ..     ..         ..           ..           Run 19 back end
20         placement            -1.09     -36        -0.55       ..        ..     ..         ..           ..           Runs 20 to 23
21         placement            -0.81     -27        -0.41       ..        ..     ..         ..           ..           Runs 20 to 23
21         clock trees          -0.48     -35        0.09        ..        ..     ..         ..           ..           Runs 20 to 23
21         global route         -1.50     -228       0.10        39        ..     ..         ..           ..           Runs 20 to 23
21         detailed route       -1.18     -144       0.01        39        ..     ..         ..           ..           Runs 20 to 23
21         antenna rounds       -1.67     -435       -0.17       39        ..     ..         ..           ..           Runs 20 to 23
22         placement            -1.27     -19        -0.51       ..        ..     ..         ..           ..           Runs 20 to 23
23         placement            -0.09     -0.4       -0.42       ..        ..     ..         ..           ..           Runs 20 to 23
23         clock trees          -0.18     -2.4       -0.10       ..        ..     ..         ..           ..           Runs 20 to 23
23         global route         -0.62     -24.6      0.10        34        ..     ..         ..           ..           Runs 20 to 23
24         global route         -0.62     -24.6      0.10        34        ..     ..         ..           ..           Runs 20 to 23
24         detailed route       -0.94     -23.0      0.06        34        ..     ..         ..           ..           Runs 20 to 23
25         clock trees          -0.18     -3.3       -0.10       ..        ..     ..         ..           ..           Runs 25 and 26
25         global route         -0.33     -15.6      0.09        36        ..     ..         ..           ..           Runs 25 and 26
25         detailed route       -0.68     -19.9      0.05        36        0      ..         ..           ..           Runs 25 and 26
25         repair stage         -0.67     -8.6       0.05        36        0      ..         ..           ..           Runs 25 and 26
25         sign-off 5           -0.67     -9.9       -0.02       36        0      1.81       52.99%       1.55, 1.48   Runs 25 and 26
26         clock trees          -0.29     -2.9       0.09        ..        ..     ..         ..           ..           Runs 25 and 26
26         global route         -0.92     -39.9      -0.01       26        ..     ..         ..           ..           Runs 25 and 26
26         detailed route       -0.95     -39.2      -0.05       26        0      ..         ..           ..           Runs 25 and 26
26         repair stage         -0.96     -23.9      0.03        26        0      ..         ..           ..           Runs 25 and 26
26         sign-off 6           -0.96     -21.4      0.01        26        0      1.83       53.28%       1.56, 1.49   Runs 25 and 26
27         repair stage         -0.98     -20.9      0.04        26        0      ..         ..           ..           Runs 25 and 26
27         sign-off 7           -0.98     -20.9      0.04        26        0      1.83       53.27%       1.56, 1.49   Runs 25 and 26
28         placement            -0.70     -36        -0.49       ..        ..     ..         48.40%       ..           Runs 27 to 30
28         clock trees          -1.12     -114       0.08        ..        ..     ..         ..           ..           Runs 27 to 30
28         global route         -2.49     -250       0.10        58        ..     ..         ..           ..           Runs 27 to 30
30         repair stage         -0.93     -14.5      0.00        26        0      ..         ..           ..           Runs 27 to 30
30         sign-off 8           -0.93     -14.8      0.001       26        0      1.83       53.20%       1.55, 1.48   Runs 27 to 30
29         clock trees          -0.29     -2.9       0.09        ..        ..     ..         ..           ..           Runs 27 to 30
29         global route         -0.92     -39.9      -0.01       26        ..     ..         ..           ..           Runs 27 to 30
29         detailed route       -0.95     -39.2      -0.05       26        0      ..         ..           ..           Runs 27 to 30
29         repair stage,        ..        ..         ..          26        ..     ..         ..           ..           Runs 27 to 30
           stopped (fault)
T3         repair stage         -0.85     -14.7      0.00        26        0      ..         ..           ..           Runs 27 to 30
T3         sign-off 9           -0.85     -15.0      0.002       26        0      1.83       53.20%       1.55, 1.48   Runs 27 to 30
T4         repair stage         -0.83     -8.2       0.00        26        0      ..         ..           ..           Runs 32 and 33
33         clock trees          -0.39     -5.7       0.08        ..        ..     ..         ..           ..           Runs 32 and 33
33         global route         -0.96     -59.7      -0.28       290       ..     ..         ..           ..           Runs 32 and 33
33         detailed route       -1.07     -70.2      -0.21       290       0      ..         ..           ..           Runs 32 and 33
33         repair stage,        ..        ..         ..          290       ..     ..         ..           ..           Runs 32 and 33
           stopped
32         detailed route       -0.95     -37.5      -0.05       26        0      ..         ..           ..           Runs 32 and 33
32         repair stage         -0.83     -8.2       0.00        26        0      ..         ..           ..           Runs 32 and 33
32         sign-off 10          -0.83     -8.6       0.004       26        0      1.83       53.22%       1.55, 1.48   Runs 32 and 33
34         placement            -0.09     -0.09      -0.60       ..        ..     1.52       48.13%       ..           Runs 34 to 37
35         synthesis, stopped   ..        ..         ..          ..        ..     ..         ..           ..           Runs 34 to 37
36         placement            -0.54     -0.85      ..          ..        ..     1.53       48.36%       ..           Runs 34 to 37
37         placement            -0.23     -2.92      -0.42       ..        ..     1.54       48.55%       ..           Runs 34 to 37
37         clock trees          -0.09     -0.60      0.09        ..        ..     ..         ..           ..           Runs 34 to 37
37         global route         -0.38     -12.2      -0.08       0         ..     ..         ..           ..           Runs 34 to 37
37         detailed route       -0.45     -19.6      -0.12       0         0      ..         ..           ..           Runs 34 to 37
37         repair stage         -0.19     -1.6       0.04        0         0      ..         ..           ..           Runs 34 to 37
37         sign-off 11          -0.19     -1.6       0.037       0         0      1.86       53.73%       1.56, 1.50   Runs 34 to 37
38         clock trees          -0.09     -0.7       0.09        ..        ..     ..         ..           ..           Runs 38 to 43
38         global route,        -0.25     -10.8      0.10        ..        ..     ..         ..           ..           Runs 38 to 43
           stopped
39         clock trees          -0.14     -1.0       0.08        ..        ..     ..         ..           ..           Runs 38 to 43
39         global route         -0.19     -5.3       0.10        0         ..     ..         ..           ..           Runs 38 to 43
39         detailed route       -0.32     -10.6      0.07        0         0      ..         ..           ..           Runs 38 to 43
39         repair stage         -0.11     -0.5       0.04        0         0      ..         ..           ..           Runs 38 to 43
39         sign-off timing      -0.11     -0.54      0.040       0         ..     ..         ..           ..           Runs 38 to 43
40         clock trees,         ..        ..         ..          ..        ..     ..         ..           ..           Runs 38 to 43
           stopped
41         placement            -0.24     -4         ..          ..        ..     ..         48.51%       ..           Runs 38 to 43
42         placement            -0.23     -13        ..          ..        ..     ..         48.45%       ..           Runs 38 to 43
42         clock trees          -0.05     -0.2       0.07        ..        ..     ..         ..           ..           Runs 38 to 43
42         global route         -0.21     -3.1       0.10        0         ..     ..         ..           ..           Runs 38 to 43
43         placement            -0.23     -13        ..          ..        ..     1.53       48.45%       ..           Runs 38 to 43
43         clock trees          -0.05     -0.2       0.07        ..        ..     ..         ..           ..           Runs 38 to 43
43         global route         -0.21     -3.1       0.10        0         ..     ..         ..           ..           Runs 38 to 43
43         detailed route       -0.29     -4.9       0.06        0         0      ..         ..           ..           Runs 38 to 43
43         repair stage         -0.09     -0.3       0.04        0         0      ..         ..           ..           Runs 38 to 43
43         sign-off 12          -0.085    -0.26      0.011       0         0      1.87       53.86%       1.58, 1.55   Runs 38 to 43
45         placement            0.00      0          ..          ..        ..     1.55       48.62%       ..           Runs 44 to 48
45         clock trees          -0.08     -0.3       0.08        ..        ..     ..         ..           ..           Runs 44 to 48
45         global route         -0.26     -1.1       0.10        0         ..     ..         ..           ..           Runs 44 to 48
45         detailed route       -0.37     -1.9       0.05        0         0      ..         ..           ..           Runs 44 to 48
45         repair stage         -0.09     -0.2       0.04        0         0      ..         ..           ..           Runs 44 to 48
45         sign-off timing      -0.088    -0.2       0.036       0         0      1.87       ..           ..           Runs 44 to 48
A          placement            -0.34     -32        ..          ..        ..     ..         48.46%       ..           Runs 44 to 48
46         placement            -0.23     -13        ..          ..        ..     ..         48.45%       ..           Runs 44 to 48
46         clock trees          -0.05     -0.2       0.07        ..        ..     ..         ..           ..           Runs 44 to 48
46         global route         +0.02     0          0.10        0         ..     ..         ..           ..           Runs 44 to 48
46         detailed route       -0.25     -2.3       0.04        0         0      ..         ..           ..           Runs 44 to 48
B          repair stage         +0.08     0          0.04        0         0      ..         ..           ..           Runs 44 to 48
47         placement            0.00      0          ..          ..        ..     1.55       48.62%       ..           Runs 44 to 48
47         clock trees          -0.08     -0.3       0.08        ..        ..     ..         ..           ..           Runs 44 to 48
47         global route         +0.06     0          0.10        8         ..     ..         ..           ..           Runs 44 to 48
47         detailed route       +0.01     0          0.05        0         0      ..         ..           ..           Runs 44 to 48
47         repair stage         0.00      0          0.02        0         0      ..         ..           ..           Runs 44 to 48
47         sign-off 13          +0.0001   0          0.023       0         0      1.87       53.87%       1.57, 1.51   Runs 44 to 48
49         placement            +0.01     0          ..          ..        ..     ..         48.63%       ..           Runs 49 to 51
49         clock trees          0.00      0          0.08        ..        ..     ..         ..           ..           Runs 49 to 51
49         global route         -0.04     0.0        0.10        15        ..     ..         ..           ..           Runs 49 to 51
49         detailed route       -0.20     -0.4       0.03        0         0      ..         ..           ..           Runs 49 to 51
49         repair stage         +0.09     0          ..          0         0      ..         ..           ..           Runs 49 to 51
49         sign-off 14          +0.087    0          0.051       0         0      1.88       53.99%       1.13, 1.10   Runs 49 to 51
50         placement            -1.32     -111       ..          ..        ..     ..         48.51%       ..           Runs 49 to 51
51         placement            -0.02     0          ..          ..        ..     ..         48.41%       ..           Runs 49 to 51
51         clock trees          -0.01     0          0.08        ..        ..     ..         ..           ..           Runs 49 to 51
51         global route         -0.43     -1.2       0.10        ..        ..     ..         ..           ..           Runs 49 to 51
52         placement            -0.01     0          ..          ..        ..     ..         49.10%       ..           Run 52
52         clock trees          -0.02     -0.04      0.07        ..        ..     ..         ..           ..           Run 52
52         global route         +0.01     0          0.10        0         ..     ..         ..           ..           Run 52
52         detailed route       -0.21     -0.3       0.04        0         0      ..         ..           ..           Run 52
52         repair stage         -0.02     -0.0       0.01        0         0      ..         54.58%       ..           Run 52
53         setup stage          +0.08     0          0.03        0         0      ..         54.58%       ..           Run 53
53         sign-off 16          +0.078    0          0.033       0         0      1.91       54.58%       1.12, 1.10   Run 53
=========  ===================  ========  =========  ==========  ========  =====  =========  ===========  ===========  ========================

3 Records
=========

The records in this folder are listed in the following table.

========================================================  =========================================================
Record                                                    Content
========================================================  =========================================================
Floorplan of leerfish_spl                                 outline derivation, macro rows, pins, keep-outs, grid
Runs 1 and 2: first placement of the RTL                  two faults of the flow and the constraints
Runs 3 to 5: placed timing                                placed timing and the paths that miss
Runs 6 to 8: timing repair at placement                   repair steps, reset tree, tie cells, global-route trial
RTL changes for placed timing                             the RTL paths of runs 3 to 8 and how they were cut
Runs 9 and 10: the new outline                            placement from a clean checkout, remaining paths
Runs 11 to 15: the held-piece store                       store pipeline, prefix carries, ABC target
Runs 16 and 17: the frozen outline and rebuffer chains    outline from the freeze figures, rebuffer chains
Run 14 back end: clock trees, routing and sign-off        clock trees, routing, fill and GDS of run 14
Sign-off 1: the whole sign-off run on run 14              every check's verdict, causes and fixes
Run 17 back end: the frozen outline through routing       the first ``make signoff`` from a clean clone
Run 18 back end: a clean clone through sign-off           routing to GDS, balancing buffers, repair trial
Sign-off 2: the whole sign-off run on run 18              every check's verdict, the worst paths, failing endpoints
                                                          and hold buffers by class
Run 18 parasitics: flow estimates against sign-off        wire RC fitted to sign-off's extraction, path correlation
Grid 1: static IR map of run 18                           IR map of each rail, worst nodes, hot-spot finding
Run 19 back end: correlated wire estimates                RTL read stage, fitted estimates, balancing trim, ECO in
                                                          the detailed-route session
Run 18 hand-off views against the block's timing          Liberty models against flat timing per port group and
                                                          corner, LEF against the floorplan
Sign-off 3: run 18 with the repair after routing          the repair step's effect at sign-off, routing faults
Runs 20 to 23: the held store's state and token loops     pending state action, token offer, comparison with the
                                                          reference, routing trials, run 21 routed once
Runs 25 and 26: the repair stage after routing and the    routed database written before extraction, repair stage
cut sizes                                                 after routing, antenna repair on global routes, cut sizes
Runs 27 to 30: routed clock arrivals, the antenna split,  tree-stage estimates against routed arrivals, clock
the boundary sum                                          balance on the routed block, antenna split, boundary sum
                                                          trial, synthesis target, sign-off 8
Runs 32 and 33: the two-input boundary sum and            failing paths by clock arrival, the boundary sum routed,
setup-driven clock skew                                   clock-pin buffers and buffers out by slack, sign-off 10
Run 32 hand-off views against the block's timing          Liberty models against flat timing per port group and
                                                          corner with and without derates, LEF against the floorplan
Runs 34 to 37: lane input registers, settings paths and   lane input registers and two-cycle settings paths placed,
the ABC target                                            ABC target and prefix adders, run 37 to sign-off 11,
                                                          estimates against the routed block
Runs 38 to 43: clock insertion delay, area recovery and    buffer distance and gate groups of the tree, routed clock
repair margin                                             balance, area recovery at placement, repair margin, run
                                                          43 to sign-off 12
Runs 44 to 48: timing-driven placement and global-route   timing-driven global placement, repair rounds at global
repair rounds                                             route, repair margin trial, run 47 to sign-off 13
Run 47 hand-off views against the block's timing          Liberty models against flat timing per port group, corner
                                                          and mode, insertion delay, LEF against the floorplan
Runs 49 to 51: handshake and column wrap, top-metal        RTL mends, grid straps with IR before and after, power
straps, power window                                      over the traffic, placed utilization trials, sign-off 14
Run 52: shot buffer behind a macro read                   shot buffer mend, run 52 stage by stage, the routed
                                                          repair's steps, sign-off not complete
Run 52 hand-off views against the block's timing          Liberty models against flat timing per port group, corner
                                                          and mode, insertion delay, LEF, changes from run 47
Run 53 hand-off views against the block's timing          Liberty models against flat timing per port group, corner
                                                          and mode, the shift mode compared, insertion delay, LEF,
                                                          changes from run 52
Run 53: setup stage on the repaired block                 setup and slew on the repair stage's extraction by
                                                          resizing, run 53, sign-off 16, skew pads' reading
========================================================  =========================================================

The picture of the placed cells and macros (``place.png``, run 17) is
made by ``make picture``, that of the final database without fill
(``final.png``, run 53) by ``make picture-final``, and the IR map
(``ir_map.png``, run 53, sign-off 16) by ``make ir-map``; ``ir_map_run18.png`` is the
same generator's map of run 18, sign-off 2, which the grid record reads.
