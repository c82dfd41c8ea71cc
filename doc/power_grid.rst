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
Run 47's final database (section 3) holds the same stripes, ring shapes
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
VDD   north  515.36   2051.42  44.8
VDD   north  1546.08  2051.42  49.9
VDD   north  2576.80  2051.42  48.3
VDD   south  1030.72  8.68     55.4
VDD   south  2061.44  8.68     59.7
VSS   north  1030.72  2044.42  53.8
VSS   north  2061.44  2044.42  57.8
VSS   south  515.36   15.68    45.6
VSS   south  1546.08  15.68    52.0
VSS   south  2576.80  15.68    48.8
====  =====  =======  =======  ============

Each rail carries 258.0 mA in total, which is the block's power at
1.2 V.

3 Workload and limit
====================

The figures of sections 3 to 6 and the tap currents of section 2 come
from sign-off 13 on run 47, except where a figure is marked as another
run's. Run 47 is the whole sign-off build (``make signoff``) from a
clean clone of commit 449fc08, with 8 threads a stage (record "Runs 44
to 48", section 5). Its first sign-off run failed its slack check only
on a stale pending row, with every slack figure met, and it was stopped.
The clone was then moved to commit fc269bd, which only removes that row,
and ``make signoff`` ran again without rebuilding any stage. That second
run is sign-off 13, and it ended with SIGNOFF PASS.

The grid has not changed since run 18, and run 47 holds the same grid
(section 1). Timing was signed off in sign-off 13 on run 47, so after
the last grid change (run 18), with setup met in the func mode at the
slow corner (+0.000136 ns) and hold met at every corner (+0.023 ns at
the fast corner).

The drop is solved at the power of the power-virus workload
(``+test=virus``). After 24 configuration writes it offers 5,000 shots
and cuts every shot four ways in every pass. Every lane holds slivers,
every feedthrough bit toggles on every cycle, and each of the 12
held-piece macros is read and written on every cycle (20,000 reads and
20,000 writes a macro). The three shot-buffer macros are written and
read 5,000 times each, as fast as the lanes drain them. The shots are
planned for 20,000 cycles and take 20,019 cycles of ``clk`` from the
first shot offered to the last piece sent.

The power check simulates the workload on the final netlist without cell
delays, so glitches are not counted, and annotates the activity on every
one of the 346,303 pins. The power is the mean over the whole simulation
of 156.2 us, reset and configuration included. It is computed in the
func mode at the typical corner (typ_1p20V_25C) with the typical
extraction, with ``clk`` at 7.27 ns and ``axi_aclk`` at 14.54 ns.

The power is split in the following table.

==================  ==========
Group               Power (mW)
==================  ==========
Clock network       106.4
SRAM macros         88.3
Sequential          79.6
Combinational       35.3
Total               309.6
==================  ==========

Each of the 12 held-store macros draws 7.19 to 7.24 mW and each of the
three shot-buffer macros 0.55 to 0.56 mW, because the shot buffer is
accessed only as fast as the lanes drain it. Internal power is
245.9 mW, switching power 63.7 mW and leakage 0.03 mW.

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
Rail  At 309.6 mW          At 387.0 mW          Power at the
                                                limit (mW)
====  ===================  ===================  ================
VDD   18.86 mV, 1.571%     23.57 mV, 1.964%     315.3
VSS   18.09 mV, 1.508%     22.61 mV, 1.884%     328.6
====  ===================  ===================  ================

The figures at 387.0 mW are the sign-off figures times 1.25, by the
linear scaling above, and were not solved. VDD keeps 0.35 mV of margin
and VSS 1.11 mV. VDD reaches its limit at 1.8% more power than the
workload gives, against 3.2% in run 32 (sign-off 10).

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
11        37       1.561    1.503    307.4       "Runs 34 to 37", section 3
12        43       1.584    1.55     312.7       "Runs 38 to 43", section 6
13        47       1.571    1.508    309.6       "Runs 44 to 48", section 5
========  =======  =======  =======  ==========  ===============================

Sign-off 12's record gives VSS to two decimals only. Sign-off 3's
record gives only the check's own figure, which is the larger drop of
the two rails. It is listed under VDD, whose drop is the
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
   of 309.6 mW, run 47, sign-off 13. The triangles are the rail's taps,
   and the cross is the worst node with circles of 100 and 300 um around
   it. Macros are outlined and filled with the drop at their supply pins.

Both rails show the same pattern. The drop rises from the taps towards
the middle of the die and is highest where the macro rows and the lane
logic draw their current farthest from a tap of the rail. In run 47 the
worst node of both rails is the same clock buffer in the middle of the
die, about 1,000 um from the nearest tap of each rail. The median drop
by distance from the nearest tap of the rail in run 47 is given in the
following table.

==================  ========  ========
Distance from tap   VDD (mV)  VSS (mV)
==================  ========  ========
0 to 100 um         7.75      7.63
100 to 300 um       12.62     12.19
300 to 600 um       14.67     14.18
600 to 900 um       16.59     15.84
900 to 1400 um      17.17     16.32
==================  ========  ========

Even the cells nearest a tap see 6.3 mV (VDD) and 6.1 mV (VSS), spent in
the ring and stripes around a tap that takes 44.8 to 59.7 mA through a
5 um square. Only a small part of the drop is local. At the mean stack
current (the rail current of section 2 over 10,046 VDD stacks, 26 uA) a
rail stack drops 0.2 mV, and the rails between stacks much less.

The worst node of each rail is described in the following table, for
run 47 (sign-off 13) and for run 32 (sign-off 10). The ring median is that
of every cell terminal 100 to 300 um from the worst node, and the bump
rank places the worst node's 20 um square among all squares of the die
by its height over its own ring. Cell power near the worst node is also
given as a multiple of the mean power density of the standard cells over
the core.

============================  ==========================  ==========================  ==========================  ==========================
Item                          VDD, run 47                 VDD, run 32                 VSS, run 47                 VSS, run 32
============================  ==========================  ==========================  ==========================  ==========================
Worst drop                    18.86 mV (1.571%)           18.60 mV (1.550%)           18.09 mV (1.508%)           17.77 mV (1.481%)
Place (um)                    (1441.88, 1017.27)          (2562.00, 660.99)           (1441.88, 1020.30)          (1762.40, 1360.90)
Cell named by sign-off        ``clkbuf_clk_macro_``       ``clkbuf_leaf_115_clk``,    ``clkbuf_clk_macro_``       ``g_lane[1].u_lane.``
                              ``column_2``, an            an ``sg13g2_buf_16`` leaf   ``column_2``, the same      ``u_held_store.u_bank1.``
                              ``sg13g2_buf_8`` of the     clock buffer of four clock  cell as on VDD              ``u_macro_843``, a tie-low
                              macro clock tree            gates of lane 2's held                                  cell of that macro
                                                          store
Band                          shot-buffer row, in the     lanes 2 and 3, 53 um        shot-buffer row, in the     lanes 0 and 1, 14 um
                              channel between banks 0     south of lane 2's           channel between banks 0     north of lane 1's
                              and 1, 11 um below the row  held-store bank 2 macro     and 1, 11 um below the row  held-store bank 1 macro
Nearest tap of the rail       1039 um (1546.08, 2051.42)  822 um (2061.44, 8.68)      1010 um (1546.08, 15.68)    746 um (2061.44, 2044.42)
Median within 100 um          17.83 mV                    18.10 mV                    17.06 mV                    16.78 mV
Median of the 100 to 300 um   17.83 mV                    17.69 mV                    17.02 mV                    16.10 mV
ring
Worst over the ring           1.02 mV                     0.91 mV                     1.07 mV                     1.66 mV
Bump rank                     207 of 10,969               475 of 10,969               95 of 11,198                8 of 11,198
Cells within 0.25 mV of       354, over 1400 x 370 um     430, over 1150 x 360 um     94, over 920 x 340 um       139, over 350 x 360 um
worst
Cells within 0.5 mV of worst  4,069, over 1840 x 480 um   4,779, over 1890 x 450 um   1,642, over 2580 x 500 um   1,020, over 1380 x 480 um
Die median                    15.92 mV                    15.73 mV                    15.17 mV                    14.95 mV
Cell power within 100 um      1.66 mW, 1.1 times          2.12 mW, 1.5 times          1.62 mW, 1.1 times          1.69 mW, 1.2 times
============================  ==========================  ==========================  ==========================  ==========================

In run 47 the cells within 100 um of the worst node draw about two
thirds of their power in clock buffers (43 cells and 1.08 mW for VDD, 39
cells and 1.05 mW for VSS), and most of the rest in flip-flops (63 cells,
0.26 mW, and 58 cells, 0.24 mW) and in buffers and inverters (0.23 mW).
The macros in reach are shot-buffer banks 0 and 1, 75 to 78 um away,
which draw 0.56 mW each.

In run 32 the cells within 100 um of the VDD node drew most of their
power in clock buffers (46 cells, 0.96 mW) and flip-flops (144 cells,
0.91 mW). At the VSS node the clock buffers (23 cells, 0.56 mW) and
flip-flops (52 cells, 0.53 mW) drew about two thirds, and buffers,
inverters and logic gates most of the rest. The macro in reach drew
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
Neither worst node is a hot spot, in run 18, run 32 or run 47.
Each lies on the broad far-from-tap plateau of its rail.

In run 18 the VDD worst node's bump over its ring was exceeded by 470
other squares of the die. The VSS worst node sat on a ridge of clock
buffers about 50 um north of lane 1's bank 1 macro. The ridge decided
where on the plateau the maximum fell, not how high the plateau was.
Cells within 0.5 mV of the worst spread over 1180 um by 410 um, so
removing the ridge entirely would have lowered the VSS figure by less
than 0.5 mV. The largest local bumps of the die (1.8 mV on VDD and
2.3 mV on VSS) were at the port input buffers in the north-west corner,
where the drop was only 11.7 and 15.0 mV.

Run 32 gave the same picture. On both rails the cells within 0.5 mV of
the worst spread over more than 1,300 um, and the largest local bumps
were 1.74 mV on VDD at (1190, 630), where the drop was 18.32 mV, and
1.77 mV on VSS at (210, 2030) in the north-west corner, where it was
15.68 mV.

Run 47 does too (section 4). Its worst node lies in the middle of the
die, midway between the taps of the north and south edges, and it
rises only 1.02 mV (VDD) and 1.07 mV (VSS) over its ring. The cells
within 0.5 mV of the worst spread over 1,840 um on VDD and 2,580 um on
VSS, so no local change could lower either figure by as much as 0.5 mV.
The largest local bumps are 1.34 mV on VDD at (2150, 1410), where the
drop is 17.38 mV, and 2.11 mV on VSS at (210, 1510) in the west column,
where it is 17.61 mV.

The drop is set by the five taps of each rail and by the TopMetal mesh
that carries the current from them to the macro rows. It falls with more
taps or a wider feed of the ring at the top level, or with a denser
TopMetal mesh, and hardly with local straps inside the block.

6 Not measured
==============

The check is static, at the typical corner, with each tap an ideal
source. Dynamic drop was not computed. The tap currents and the segment
currents of the grid were not judged against electromigration limits.
The largest segment current in run 47 is 31.0 mA on VDD and 31.1 mA on
VSS.

While sign-off 13 ran, a VDD result in its IR folder, written before
its final VDD solve, read 28.0 mV (2.33%) with the tap at (2061.44, 8.68)
carrying 2.5 mA. The final solve of the same check reads 18.86 mV
(1.571%) with every tap between 44.8 and 59.7 mA. The earlier result
was not traced to its cause. With 0.35 mV of margin on VDD, the drop
deserves a second solve whenever the grid or the workload changes.
