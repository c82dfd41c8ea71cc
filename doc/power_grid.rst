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
TopMetal2  stripes         east-west    4.00   60     VDD y = 82.68 to 2002.68 (33),
                                                      VSS y = 52.68 to 2032.68 (34)
TopMetal1  ring, east and  north-south  5.00          VDD x = 6.16 and 3086.00,
           west sides                                 VSS x = 13.16 and 3079.00
TopMetal2  ring, north     east-west    5.00          VDD y = 8.68 and 2051.42,
           and south                                  VSS y = 15.68 and 2044.42
=========  ==============  ===========  =====  =====  ==============================================

The ring lies in the core margin, 4.5 um from the core with 2.0 um
between the two nets, VDD outside. No Metal2 to Metal5 strap runs over
the standard cells, so those layers are left to signals there. Over the
macro rows, Metal5 carries both the macro stripes and the east-west
signal wires.

The connections are listed in the following table with their counts.
Each rail meets every TopMetal1 stripe and ring side of its net through
a stack, and the TopMetal1 and TopMetal2 shapes of a net are joined at
every crossing.

==============================  ==================================  ======  ======
Connection                      Cuts                                VDD     VSS
==============================  ==================================  ======  ======
Metal1 rail to TopMetal1        Via1 to Via4 10 each, TopVia1 4     10,046  10,212
                                (12 and 5 under the ring)
TopMetal1 to TopMetal2          TopVia2 2 x 2                       1,820   1,908
Macro Metal4 pin to Metal5      Via4 4 x 9 or 4 x 6                 2,208   3,000
Macro Metal5 to TopMetal1       TopVia1 4                           700     875
==============================  ==================================  ======  ======

The shapes and counts were first read from run 18's final database.
Run 32's final database (section 3) holds the same stripes, ring shapes
and connection counts.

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
VDD   north  515.36   2051.42  43.6
VDD   north  1546.08  2051.42  48.9
VDD   north  2576.80  2051.42  47.1
VDD   south  1030.72  8.68     54.7
VDD   south  2061.44  8.68     59.0
VSS   north  1030.72  2044.42  52.2
VSS   north  2061.44  2044.42  56.7
VSS   south  515.36   15.68    44.9
VSS   south  1546.08  15.68    51.4
VSS   south  2576.80  15.68    48.1
====  =====  =======  =======  ============

Each rail carries 253.3 mA in total, which is the block's power at
1.2 V.

3 Workload and limit
====================

The figures of sections 3 to 6 and the tap currents of section 2 come
from sign-off 10 on run 32, except where a figure is marked as another
run's. Run 32 is the whole sign-off build (``make signoff``) from a
clean clone of commit d01e8f8, with 8 threads a stage, whose tree was
brought to the content of commit f9dea39 before its repair stage (record
"Runs 32 and 33", section 4). Every stage input up to routing is the
same in the two commits, so a clean checkout of f9dea39 gives the same
database. Timing is not signed off on that database, whose setup misses
by 0.834 ns in the func mode at the slow corner. The grid has not
changed since run 18, and every run since, the final one included, was
timed on it.

The drop is solved at the power of the power-virus workload
(``+test=virus``). After 24 configuration writes it offers 5,000 shots
and cuts every shot four ways in every pass. Every lane holds slivers,
every feedthrough bit toggles on every cycle, and each of the 12
held-piece macros is read and written on every cycle (20,000 reads and
20,000 writes a macro). The three shot-buffer macros are written and
read 5,000 times each, as fast as the lanes drain them. The shots are
planned for 20,000 cycles and take 20,018 cycles of ``clk`` from the
first shot offered to the last piece sent.

The power check simulates the workload on the final netlist without cell
delays, so glitches are not counted, and annotates the activity on every
one of the 338,495 pins. The power is the mean over the whole simulation
of 156.2 us, reset and configuration included. It is computed in the
func mode at the typical corner (typ_1p20V_25C) with the typical
extraction, with ``clk`` at 7.27 ns and ``axi_aclk`` at 14.54 ns.

The power is split in the following table.

==================  ==========
Group               Power (mW)
==================  ==========
Clock network       100.1
SRAM macros         88.3
Sequential          78.5
Combinational       37.0
Total               303.9
==================  ==========

Each of the 12 held-store macros draws 7.19 to 7.24 mW and each of the
three shot-buffer macros 0.55 to 0.56 mW, because the shot buffer is
accessed only as fast as the lanes drain it. Internal power is
238.5 mW, switching power 65.4 mW and leakage 0.03 mW.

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
Rail  At 303.9 mW          At 379.9 mW          Power at the
                                                limit (mW)
====  ===================  ===================  ================
VDD   18.60 mV, 1.550%     23.25 mV, 1.937%     313.8
VSS   17.77 mV, 1.481%     22.21 mV, 1.851%     328.4
====  ===================  ===================  ================

VDD keeps 0.60 mV of margin and VSS 1.43 mV. VDD reaches its limit at
3.2% more power than the workload gives.

Every whole sign-off run on the present grid that measured the drop is
listed in the following table with its record.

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
========  =======  =======  =======  ==========  ===============================

Sign-off 3's record gives only the check's own figure, which is the
larger drop of the two rails. It is listed under VDD, whose drop is the
larger in every other run. Sign-off 4 (run 21) is missing because its
IR check had not ended when its record was written (record "Runs 20 to
23", section 4). Sign-off 1 read 1.48% and 1.40% at 284 mW on run 14
(record "Sign-off 1", section 2), whose outline of 3024.00 um by
2016.00 um was smaller than the present one.

4 Static drop
=============

The drop over the die is shown in the picture below. The map gives the
worst drop in each 10 um square, and the contours are drawn every 1 mV.

.. figure:: ../runs/ir_map.png
   :width: 100%

   Static drop of VDD (left) and VSS (right) at the power-virus power
   of 303.9 mW, run 32, sign-off 10. The triangles are the rail's taps,
   and the cross is the worst node with circles of 100 and 300 um around
   it. Macros are outlined and filled with the drop at their supply pins.

Both rails show the same pattern. The drop rises from the taps towards
the middle of the die and is highest where the macro rows and the lane
logic draw their current farthest from a tap of the rail. The median
drop by distance from the nearest tap of the rail is given in the
following table.

==================  ========  ========
Distance from tap   VDD (mV)  VSS (mV)
==================  ========  ========
0 to 100 um         7.55      7.52
100 to 300 um       12.26     11.99
300 to 600 um       14.39     13.91
600 to 900 um       16.35     15.56
900 to 1400 um      17.15     16.15
==================  ========  ========

Even the cells nearest a tap see 6.1 mV (VDD) and 6.0 mV (VSS), spent in
the ring and stripes around a tap that takes 43.6 to 59.0 mA through a
5 um square. Only a small part of the drop is local. At the mean stack
current (the rail current of section 2 over 10,046 VDD stacks, 25 uA) a
rail stack drops 0.2 mV, and the rails between stacks much less.

The worst node of each rail is described in the following table, for
run 32 (sign-off 10) and for run 18 (sign-off 2). The ring median is that
of every cell terminal 100 to 300 um from the worst node, and the bump
rank places the worst node's 20 um square among all squares of the die
by its height over its own ring. Cell power near the worst node is also
given as a multiple of the mean power density of the standard cells over
the core.

============================  ==========================  ==========================  ==========================  ==========================
Item                          VDD, run 32                 VDD, run 18                 VSS, run 32                 VSS, run 18
============================  ==========================  ==========================  ==========================  ==========================
Worst drop                    18.60 mV (1.550%)           17.96 mV (1.497%)           17.77 mV (1.481%)           17.02 mV (1.418%)
Place (um)                    (2562.00, 660.99)           (2741.52, 668.55)           (1762.40, 1360.90)          (2184.24, 1398.21)
Cell named by sign-off        ``clkbuf_leaf_115_clk``,    ``clkbuf_0_g_lane[2].``     ``g_lane[1].u_lane.``       ``clkbuf_0_g_lane[1].``
                              an ``sg13g2_buf_16`` leaf   ``u_lane.u_held_store.``    ``u_held_store.u_bank1.``   ``u_lane.u_held_store.``
                              clock buffer of four clock  ``delay1_clock_clone351``   ``u_macro_843``, a tie-low  ``delay1_clock_clone494``
                              gates of lane 2's held                                  cell of that macro
                              store
Band                          lanes 2 and 3, 53 um        lanes 2 and 3, 46 um        lanes 0 and 1, 14 um        lanes 0 and 1, 52 um
                              south of lane 2's           south of lane 2's           north of lane 1's           north of lane 1's
                              held-store bank 2 macro     held-store bank 2 macro     held-store bank 1 macro     held-store bank 1 macro
Nearest tap of the rail       822 um (2061.44, 8.68)      948 um (2061.44, 8.68)      746 um (2061.44, 2044.42)   658 um (2061.44, 2044.42)
Median within 100 um          18.10 mV                    17.51 mV                    16.78 mV                    16.16 mV
Median of the 100 to 300 um   17.69 mV                    17.04 mV                    16.10 mV                    15.47 mV
ring
Worst over the ring           0.91 mV                     0.92 mV                     1.66 mV                     1.55 mV
Bump rank                     475 of 10,969               471 of 10,969               8 of 11,198                 7 of 11,198
Cells within 0.25 mV of       430, over 1150 x 360 um     411, over 590 x 390 um      139, over 350 x 360 um      105, over 560 x 220 um
worst
Cells within 0.5 mV of worst  4,779, over 1890 x 450 um   3,105, over 1230 x 610 um   1,020, over 1380 x 480 um   1,096, over 1180 x 410 um
Die median                    15.73 mV                    14.91 mV                    14.95 mV                    13.93 mV
Cell power within 100 um      2.12 mW, 1.5 times          2.08 mW, 1.6 times          1.69 mW, 1.2 times          2.96 mW, 2.2 times
============================  ==========================  ==========================  ==========================  ==========================

In run 32 the cells within 100 um of the VDD node draw most of their
power in clock buffers (46 cells, 0.96 mW) and flip-flops (144 cells,
0.91 mW). At the VSS node the clock buffers (23 cells, 0.56 mW) and
flip-flops (52 cells, 0.53 mW) draw about two thirds, and buffers,
inverters and logic gates most of the rest. The macro in reach draws
7.19 mW at the VDD node and 7.24 mW at the VSS node.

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

No change has been made to the grid for a hot spot, and none is
proposed, so there are no figures from before and after such a change.
The drop of both rails in each sign-off run is given in section 3.
Neither worst node is a hot spot, in run 18 or in run 32.
Both lie on the broad far-from-tap plateau of their rail.

In run 18 the VDD worst node's bump over its ring was exceeded by 470
other squares of the die. The VSS worst node sat on a ridge of clock
buffers about 50 um north of lane 1's bank 1 macro. The ridge decided
where on the plateau the maximum fell, not how high the plateau was.
Cells within 0.5 mV of the worst spread over 1180 um by 410 um, so
removing the ridge entirely would have lowered the VSS figure by less
than 0.5 mV. The largest local bumps of the die (1.8 mV on VDD and
2.3 mV on VSS) were at the port input buffers in the north-west corner,
where the drop was only 11.7 and 15.0 mV.

Run 32 gives the same picture (section 4). On both rails the cells
within 0.5 mV of the worst spread over more than 1,300 um, so no local
change could lower either figure by as much as 0.5 mV. The
largest local bumps are 1.74 mV on VDD at (1190, 630), where the drop is
18.32 mV, and 1.77 mV on VSS at (210, 2030) in the north-west corner,
where it is 15.68 mV.

The drop is set by the five taps of each rail and by the TopMetal mesh
that carries the current from them to the macro rows. It falls with more
taps or a wider feed of the ring at the top level, or with a denser
TopMetal mesh, and hardly with local straps inside the block.

6 Not measured
==============

The check is static, at the typical corner, with each tap an ideal
source. Dynamic drop was not computed. The tap currents and the segment
currents of the grid were not judged against electromigration limits.
The largest segment current in run 32 is 30.6 mA on VDD and 30.4 mA on
VSS.
