=========================================
Leerfish-SPL power grid
=========================================

1 Grid
======

The block has one supply domain with the nets VDD (1.2 V) and VSS.
Standard cells take their supply from Metal1 rails along the rows, and
the 15 SRAM macros from upright Metal4 pins. Both reach a mesh of
TopMetal1 and TopMetal2 stripes that ends on a ring of the same two
layers. The block is fed on TopMetal2 at five taps a rail on the ring's
north and south sides. The grid is drawn by the flow's grid stage.

The shapes of each layer are listed in the following table. The pitch is
that of one net, and the stripes of VDD and VSS on a layer interleave at
half of it.

=========  ==============  ===========  =====  =====  ==============================================
Layer      Shape           Direction    Width  Pitch  Place (um)
                                        (um)   (um)
=========  ==============  ===========  =====  =====  ==============================================
Metal1     rails           east-west    0.44   7.56   every row edge (3.78 um rows), cut at the macros
Metal5     macro stripes   east-west    2.00   30     over each macro only, 4 VDD and 5 VSS, the
                                                      first VSS stripe 10 um inside the macro's south
                                                      edge and VDD 15 um above each VSS stripe
TopMetal1  stripes         north-south  4.00   60     VDD x = 80.16 to 3020.16 (50),
                                                      VSS x = 50.16 to 3050.16 (51)
TopMetal1  straps          north-south  4.00   60     VDD x = 95.16 to 3035.16 (50),
                                                      VSS x = 65.16 to 3065.16 (51)
TopMetal2  stripes         east-west    4.00   60     VDD y = 82.68 to 2002.68 (33),
                                                      VSS y = 52.68 to 2032.68 (34)
TopMetal2  straps          east-west    4.00   60     VDD y = 97.68 to 2017.68 (33),
                                                      VSS y = 67.68 to 1987.68 (33)
TopMetal1  ring, east and  north-south  5.00          VDD x = 6.16 and 3086.00,
           west sides                                 VSS x = 13.16 and 3079.00
TopMetal2  ring, north     east-west    5.00          VDD y = 8.68 and 2051.42,
           and south                                  VSS y = 15.68 and 2044.42
=========  ==============  ===========  =====  =====  ==============================================

The ring lies in the core margin, 4.5 um from the core with 2.0 um
between the two nets, VDD outside. Each strap runs 15 um beside a stripe
of its net over the same length. Straps join the crossing TopMetal1 and
TopMetal2 shapes of their net, but no rail or macro stripe, so they add
no cut below TopMetal1. The VSS strap beside the northmost VSS stripe is
left out, since it would come within 5 um of the ring. No Metal2 to
Metal5 strap runs over the standard cells, so those layers are left to
signals there. Over the
macro rows, Metal5 carries both the macro stripes and the east-west
signal wires.

The connections are listed in the following table with their counts.
Each rail meets every TopMetal1 stripe and ring side of its net through
a stack, and the TopMetal1 and TopMetal2 shapes of a net are joined at
every crossing.

==============================  ==================================  =======  =======
Connection                      Cuts                                VDD      VSS
==============================  ==================================  =======  =======
Metal1 rail to TopMetal1        Via1 to Via4 10 each, TopVia1 4     10,046   10,212
                                (12 and 5 under the ring)
TopMetal1 to TopMetal2          TopVia2 2 x 2                       6,936    7,176
TopMetal1 to TopMetal2 at a     TopVia2 2 x 2, part of the above    5,116    5,268
strap
Macro Metal4 pin to Metal5      Via4 4 x 9 or 4 x 6                 2,208    3,000
Macro Metal5 to TopMetal1       TopVia1 4                           700      875
==============================  ==================================  =======  =======

The shapes and counts were read from run 49's final database (section
3). The stripes, ring and rail stacks are those of run 18, and the
straps were added in run 49.

The sign-off IR check uses the kit's resistances, whatever the flow's
extraction assumes. They are given in the following table.

==================  ===================
Layer or cut        Resistance
==================  ===================
Metal1              0.135 ohm/square
Metal2 to Metal5    0.103 ohm/square
TopMetal1           0.021 ohm/square
TopMetal2           0.0145 ohm/square
Via1 to Via4        20 ohm a cut
TopVia1             4.0 ohm a cut
TopVia2             2.2 ohm a cut
==================  ===================

A rail stack is therefore 9 ohm (2 ohm for each of the four Via1 to Via4
arrays and 1 ohm for TopVia1).

2 Taps
======

The taps sit on the ring's TopMetal2 sides at sixths of the die width:
VDD at three on the north edge and two on the south, VSS the other way
round. The flow writes them with the grid, and the sign-off
configuration names the same points as its supply sources. The sign-off
check models each tap as an ideal source on a 5 um square of TopMetal2,
and the solver feeds it at the nearest node of its mesh.

The taps are listed in the following table with the current that each
carries at the power of section 3.

====  =====  =======  =======  ============
Rail  Edge   x (um)   y (um)   Current (mA)
====  =====  =======  =======  ============
VDD   north  515.36   2051.42  50.7
VDD   north  1546.08  2051.42  54.6
VDD   north  2576.80  2051.42  53.1
VDD   south  1030.72  8.68     58.2
VDD   south  2061.44  8.68     62.2
VSS   north  1030.72  2044.42  58.3
VSS   north  2061.44  2044.42  60.7
VSS   south  515.36   15.68    49.9
VSS   south  1546.08  15.68    56.2
VSS   south  2576.80  15.68    53.8
====  =====  =======  =======  ============

Each rail carries 279.0 mA in total, which is the block's power at
1.2 V.

3 Workload and limit
====================

The figures of sections 2 to 5 come from sign-off 14 on run 49, except
where a figure is marked as another run's. Run 49 is the whole sign-off
build (``make signoff``) of commit ca2ff33 with 8 threads a stage (record
"Runs 49 to 51", section 3), whose clone was moved to commit d2fb094
before its sign-off run. Timing was signed off in sign-off 14 on the same
database, after the last grid change.

The drop is solved at the power of the power-virus workload
(``+test=virus``). After 24 configuration writes it offers 5,000 shots
and cuts every shot four ways in every pass. Every lane holds slivers,
every feedthrough bit toggles on every cycle, and each of the 12
held-piece macros is read and written on every cycle. The three
shot-buffer macros are written and read 5,000 times each, as fast as the
lanes drain them. The traffic takes 20,019 cycles of ``clk`` from the
first shot offered to the last piece sent.

The power check simulates the workload on the final netlist without cell
delays, so glitches are not counted, and annotates the activity on every
pin. The power is the mean over the traffic alone, from the first shot
offered (``traffic_start_ns``, 4,425.6 ns) to the edge that takes the
last piece (``traffic_end_ns``, 149,961.9 ns), which the virus run prints.
Resets, configuration, read-back, the drains and the counter reads fall
outside that window. The power is computed in the func mode at the
typical corner (typ_1p20V_25C) with the typical extraction, with ``clk``
at 7.27 ns and ``axi_aclk`` at 14.54 ns.

The power is split in the following table.

==================  ==========
Group               Power (mW)
==================  ==========
Clock network       112.4
SRAM macros         101.5
Sequential          83.1
Combinational       37.9
Total               334.8
==================  ==========

Internal power is 267.5 mW, switching power 67.3 mW and leakage
0.03 mW. Over the whole simulation, as sign-off 13 took it on run 47,
the power was 309.6 mW.

The requirement is a static drop of at most 2% of the supply at 1.25
times the power-virus power (specification "Leerfish-SPL multi-pass
splitter", section 11). The grid is a linear resistor network fed at
fixed voltages, so its drop scales with the current drawn, and the
current scales with power at a fixed supply. A drop of 2% at 1.25 times
the power is therefore 2% / 1.25 = 1.6% at the power-virus power
itself, and 1.6% (19.2 mV) is the limit that sign-off applies at the
power that the workload gives.

The results are given in the following table at the workload's power,
against 19.2 mV, and scaled to 1.25 times that power, against 24 mV.

====  ===================  ===================  ================
Rail  At 334.8 mW          At 418.5 mW          Power at the
                                                limit (mW)
====  ===================  ===================  ================
VDD   13.59 mV, 1.132%     16.99 mV, 1.415%     473.1
VSS   13.17 mV, 1.097%     16.46 mV, 1.371%     488.4
====  ===================  ===================  ================

The figures at 418.5 mW are the sign-off figures times 1.25, by the
linear scaling above, and were not solved.

Every whole sign-off run that measured the drop is listed in the
following table with its record. Up to sign-off 13 the grid had no
straps and the power was the mean over the whole simulation, resets and
configuration included.

========  =======  =======  =======  ==========  ===============================
Sign-off  Run      VDD (%)  VSS (%)  Power (mW)  Record
========  =======  =======  =======  ==========  ===============================
2         18       1.497    1.418    287.9       "Grid 1", section 2
3         18       1.50     ..       288.4       "Sign-off 3", section 2
5         25       1.549    1.481    304         "Runs 25 and 26", section 5
6         26       1.558    1.487    305         "Runs 25 and 26", section 7
7         27       1.558    1.487    305.2       "Runs 25 and 26", section 8
8         30       1.548    1.476    303         "Runs 27 to 30", section 6
9         trial 3  1.548    1.477    303.5       "Runs 27 to 30", section 8
10        32       1.550    1.481    303.9       "Runs 32 and 33", section 4
11        37       1.561    1.503    307.4       "Runs 34 to 37", section 3
12        43       1.584    1.55     312.7       "Runs 38 to 43", section 6
13        47       1.571    1.508    309.6       "Runs 44 to 48", section 5
14        49       1.132    1.097    334.8       "Runs 49 to 51", section 5
========  =======  =======  =======  ==========  ===============================

Sign-off 12's record gives VSS to two decimals only. Sign-off 3's
record gives only the check's own figure, which is the larger drop of
the two rails. It is listed under VDD, whose drop is the
larger in every other run. Sign-off 4 (run 21) is missing because its
IR check had not ended when its record was written (record "Runs 20 to
23", section 4).

4 Static drop
=============

The drop over the die is shown in the picture below. The map gives the
worst drop in each 10 um square, and the contours are drawn every 1 mV.

.. figure:: ../runs/ir_map.png
   :width: 100%

   Static drop of VDD (left) and VSS (right) at the power-virus power
   over the traffic, run 49, sign-off 14. The triangles are the rail's
   taps, and the cross is the worst node with circles of 100 and 300 um
   around it. Macros are outlined and filled with the drop at their
   supply pins.

The worst node of each rail in run 49 is described in the following
table, from the map generator's output. The ring median is that of every
cell terminal 100 to 300 um from the worst node.

============================  ===============================  ===============================
Item                          VDD                              VSS
============================  ===============================  ===============================
Worst drop                    13.59 mV (1.132%)                13.17 mV (1.097%)
Place (um)                    (2638.32, 683.67)                (1448.88, 1194.09)
Cell named by sign-off        ``clkbuf_leaf_155_clk``          ``clkbuf_5_13_0_clk``
Nearest tap of the rail       888 um                           948 um
Median within 100 um          13.20 mV                         12.45 mV
Median of the ring            12.88 mV                         12.14 mV
Worst over the ring           0.71 mV                          1.02 mV
Die median                    11.60 mV                         11.10 mV
Nodes within 0.5 mV of worst  5,925, over 1670 x 760 um        ..
============================  ===============================  ===============================

The median drop by distance from the nearest tap of the rail is given
in the following table.

==================  ========  ========
Distance from tap   VDD (mV)  VSS (mV)
==================  ========  ========
0 to 100 um         6.30      6.32
100 to 300 um       9.54      9.34
300 to 600 um       10.86     10.55
600 to 900 um       11.99     11.48
900 to 1400 um      12.30     11.77
==================  ========  ========

As in earlier runs, the worst node lies on a broad plateau far from the
taps, and it rises less than 1.1 mV over its ring.

Run 18's worst nodes were studied further from sign-off 2's output
(record "Grid 1", sections 2 and 3). Its map is shown in the picture
below.

.. figure:: ../runs/ir_map_run18.png
   :width: 100%

   Static drop of VDD (left) and VSS (right) at 287.9 mW, run 18,
   sign-off 2, with the same marks as the picture above.

The cells within 100 um of each of run 18's worst nodes are counted by
kind in the following table, from run 18's final database, with their
power in sign-off 2. Lane ownership is known only for cells whose names
keep their hierarchy (192 of lane 2 at the VDD node, 165 of lane 1 and
35 of lane 0 at the VSS node), and most of the others are synthesis and
repair cells of no recorded hierarchy.

=======================  =========  ==========  =========  ==========
Kind                     VDD cells  VDD (mW)    VSS cells  VSS (mW)
=======================  =========  ==========  =========  ==========
Clock buffers            41         1.030       60         1.434
Flip-flops               140        0.847       143        1.017
Clock gates              13         0.088       11         0.082
Buffers and inverters    122        0.053       192        0.240
Logic gates              213        0.042       295        0.116
Hold delay cells         21         0.022       74         0.074
Tie cells                6          0           9          0
Antenna diodes           29         0           23         0
Fill cells               853        0           735        0
SRAM macros              1                      1
=======================  =========  ==========  =========  ==========

In run 18, half of the power within 100 um of each worst node is in
clock buffers (``sg13g2_buf_16``), the held-store clock roots of the
lane and buffers of the top clock tree, and most of the rest in
flip-flops. The macro in reach draws 7.2 mW at the VDD node and 7.3 mW
at the VSS node over its whole 703 um width.

5 Hot-spot changes
==================

Up to run 47 the drop rose from about 6 mV at the taps to its worst on
a plateau in the middle of the die more than 1,800 um wide, and no
local change could lower it by as much as 0.5 mV. It is set by the taps
and by the top-metal mesh that carries the current from them. Run 49
adds a strap beside each TopMetal1 and TopMetal2 stripe (section 1),
which doubles the mesh's metal in both directions without taking a
signal track.

The change was measured on run 49's final database by ``make
ir-without-straps``, which takes the 167 straps and their 10,384 TopVia2
arrays out of a copy (``flow/analysis/remove_straps.tcl``) and solves the
same power and drop with the same cells, routing and activity. The
following table gives both solves.

==============================  ==================  ==================
Figure                          Without straps      With straps
==============================  ==================  ==================
Power over the traffic          334.6 mW            334.8 mW
VDD worst drop                  20.30 mV (1.692%)   13.59 mV (1.132%)
VDD worst node                  ``clkbuf_leaf_``    the same
                                ``155_clk``
VDD die median                  17.18 mV            11.60 mV
VDD median 0 to 100 um from     8.41 mV             6.30 mV
a tap
VDD median 900 to 1400 um       18.62 mV            12.30 mV
VSS worst drop                  19.41 mV (1.618%)   13.17 mV (1.097%)
VSS worst node                  ``clkbuf_5_13_0_``  the same
                                ``clk``
VSS die median                  16.39 mV            11.10 mV
Verdict of the IR check         fails on both       passes
                                rails
==============================  ==================  ==================

Without the straps both rails exceed 1.6% at the traffic's power, so the
grid of run 47 would not have passed. With them VDD keeps 5.6 mV of
margin. Timing was signed off on the same database, after this change.

6 Not measured
==============

The check is static, at the typical corner, with each tap an ideal
source. Dynamic drop was not computed. The tap currents and the segment
currents of the grid were not judged against electromigration limits.
The drop of the grid without straps in section 5 was solved on run 49's
final database with the straps taken out by a script, not on a layout
routed without them.
