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
north and south sides. The grid is drawn by the flow's grid stage, and
the shapes below are those of run 18's final database.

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

The connections are listed in the following table with their counts in
run 18's final database. Each rail meets every TopMetal1 stripe and ring
side of its net through a stack, and the TopMetal1 and TopMetal2 shapes
of a net are joined at every crossing.

==============================  ==================================  ======  ======
Connection                      Cuts                                VDD     VSS
==============================  ==================================  ======  ======
Metal1 rail to TopMetal1        Via1 to Via4 10 each, TopVia1 4     10,046  10,212
                                (12 and 5 under the ring)
TopMetal1 to TopMetal2          TopVia2 2 x 2                       1,820   1,908
Macro Metal4 pin to Metal5      Via4 4 x 9 or 4 x 6                 2,208   3,000
Macro Metal5 to TopMetal1       TopVia1 4                           700     875
==============================  ==================================  ======  ======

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
arrays and 1 ohm for TopVia1). At the mean stack current of run 18,
sign-off 2 (240 mA over 10,046 VDD stacks, 24 uA) it drops 0.2 mV.

2 Taps
======

The taps sit on the ring's TopMetal2 sides at sixths of the die width:
VDD at three on the north edge and two on the south, VSS the other way
round. The flow writes them with the grid, and the sign-off
configuration names the same points as its supply sources. The sign-off
check models each tap as an ideal source on a 5 um square of TopMetal2,
and the solver feeds it at the nearest node of its mesh.

The taps and the current that each carried in run 18, sign-off 2 are
listed in the following table.

====  =====  =======  =======  ============
Rail  Edge   x (um)   y (um)   Current (mA)
====  =====  =======  =======  ============
VDD   north  515.36   2051.42  40.0
VDD   north  1546.08  2051.42  46.3
VDD   north  2576.80  2051.42  44.9
VDD   south  1030.72  8.68     52.2
VDD   south  2061.44  8.68     56.4
VSS   north  1030.72  2044.42  48.5
VSS   north  2061.44  2044.42  53.8
VSS   south  515.36   15.68    42.9
VSS   south  1546.08  15.68    48.8
VSS   south  2576.80  15.68    45.9
====  =====  =======  =======  ============

Each rail carries 239.9 mA in total, which is the block's power at
1.2 V.

3 Workload and limit
====================

The drop is solved at the power of the power-virus workload
(``+test=virus``), which cuts every shot four ways in every pass, holds
slivers in every lane, and reads and writes every held-piece macro on
every cycle. The power check runs it on the final netlist with extracted
parasitics in the func mode at the typical corner (typ_1p20V_25C), with
``clk`` at 7.27 ns and ``axi_aclk`` at 14.54 ns. Activity is annotated
on every one of the 311,194 pins, and glitches are not counted.

The power of run 18, sign-off 2 is split in the following table.

==================  ==========
Group               Power (mW)
==================  ==========
Clock network       91.2
SRAM macros         88.6
Sequential          72.8
Combinational       35.2
Total               287.9
==================  ==========

Each of the 12 held-store macros draws 7.2 to 7.3 mW and each of the
three shot-buffer macros 0.55 to 0.58 mW, because the shot buffer is
accessed only as fast as the lanes drain it. Internal power is
225.0 mW, switching power 62.8 mW and leakage 0.03 mW.

The requirement is a static drop of at most 2% of the supply at 1.25
times the power-virus power (specification "Leerfish-SPL multi-pass
splitter", section "Power"). The grid is a linear resistor network fed
at fixed voltages, so its drop scales with the current drawn, and the
current scales with power at a fixed supply. A drop of 2% at 1.25 times
the power is therefore 2% / 1.25 = 1.6% at the power-virus power
itself, and 1.6% (19.2 mV) is the limit that sign-off applies at the
287.9 mW that the workload gives.

The results of run 18, sign-off 2 are given in the following table at
the workload's power, against 19.2 mV, and scaled to 1.25 times that
power, against 24 mV.

====  ===================  ===================  ================
Rail  At 287.9 mW          At 359.9 mW          Power at the
                                                limit (mW)
====  ===================  ===================  ================
VDD   17.96 mV, 1.497%     22.45 mV, 1.871%     307.7
VSS   17.02 mV, 1.418%     21.27 mV, 1.772%     324.9
====  ===================  ===================  ================

VDD keeps 1.24 mV of margin and VSS 2.18 mV. VDD reaches its limit at
6.9% more power than the workload gives.

4 Static drop
=============

The drop over the die is shown in the picture below for run 18,
sign-off 2. The latest whole sign-off run, sign-off 6 on run 26, reads
1.558% (18.70 mV) on VDD and 1.487% (17.85 mV) on VSS at 305.3 mW, with
the same pattern and the worst nodes near the middle of the die (record
"Runs 25 and 26", section 7); the figures of this record are run 18's. The map gives the worst drop in each 10 um square, and the
contours are drawn every 1 mV.

.. figure:: ../runs/ir_map_run18.png
   :width: 100%

   Static drop of VDD (left) and VSS (right) at 287.9 mW, run 18,
   sign-off 2. The triangles are the rail's taps, and the cross is the
   worst node with circles of 100 and 300 um around it. Macros are
   outlined and filled with the drop at their supply pins.

Both rails show the same pattern. The drop rises from the taps towards
the middle of the die and is highest where the macro rows and the lane
logic draw their current farthest from a tap of the rail. The median
drop by distance from the nearest tap of the rail is given in the
following table (run 18, sign-off 2).

==================  ========  ========
Distance from tap   VDD (mV)  VSS (mV)
==================  ========  ========
0 to 100 um         6.92      7.25
100 to 300 um       11.71     11.28
300 to 600 um       13.68     13.05
600 to 900 um       15.53     14.55
900 to 1400 um      16.18     15.21
==================  ========  ========

Even the cells nearest a tap see 5.6 mV (VDD) and 5.7 mV (VSS), spent
in the ring and stripes around a tap that takes 40 to 56 mA through a
5 um square. Only a small part of the drop is local. A rail stack drops
0.2 mV at the mean current, and the rails between stacks much less.

The worst node of each rail is described in the following table. The
ring median is that of every cell terminal 100 to 300 um from the worst
node, and the bump rank places the worst node's 20 um square among all
squares of the die by its height over its own ring.

===============================  ===========================  ===========================
Item                             VDD                          VSS
===============================  ===========================  ===========================
Worst drop                       17.96 mV (1.497%)            17.02 mV (1.418%)
Place (um)                       (2741.52, 668.55)            (2184.24, 1398.21)
Cell named by sign-off           ``clkbuf_0_g_lane[2].``      ``clkbuf_0_g_lane[1].``
                                 ``u_lane.u_held_store.``     ``u_lane.u_held_store.``
                                 ``delay1_clock_clone351``    ``delay1_clock_clone494``
Band                             lanes 2 and 3, 46 um south   lanes 0 and 1, 52 um north
                                 of lane 2's held-store       of lane 1's held-store
                                 bank 2 macro                 bank 1 macro
Nearest tap of the rail          948 um (2061.44, 8.68)       658 um (2061.44, 2044.42)
Median within 100 um             17.51 mV                     16.16 mV
Median of the 100 to 300 um      17.04 mV                     15.47 mV
ring
Worst over the ring              0.92 mV                      1.55 mV
Bump rank                        471 of 10,969                7 of 11,198
Cells within 0.25 mV of worst    411, over 590 x 390 um       105, over 560 x 220 um
Cells within 0.5 mV of worst     3,105, over 1230 x 610 um    1,096, over 1180 x 410 um
Die median                       14.91 mV                     13.93 mV
===============================  ===========================  ===========================

The cells within 100 um of each worst node are counted by kind in the
following table, from run 18's final database, with their power in
sign-off 2. Lane ownership is known
only for cells whose names keep their hierarchy (192 of lane 2 at the
VDD node, 165 of lane 1 and 35 of lane 0 at the VSS node), and most of
the others are synthesis and repair cells of no recorded hierarchy.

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

The cells within 100 um draw 2.08 mW at the VDD node and 2.96 mW at the
VSS node, 1.6 and 2.2 times the mean power density of the standard cells
over the core. Half of it is in clock buffers (``sg13g2_buf_16``), the
held-store clock roots of the lane and buffers of the top clock tree,
and most of the rest in flip-flops. The macro in reach is 46 um away at
the VDD node and 52 um at the VSS node, and draws 7.2 and 7.3 mW over
its whole 703 um width.

5 Hot-spot changes
==================

No change has been made to the grid for a hot spot, and none is
proposed. Neither worst node is a hot spot. Both lie on the broad
far-from-tap plateau of their rail.

On VDD the worst node stands 0.92 mV over its ring, a bump that 470
other squares of the die exceed, and the cells within 0.25 mV of it
spread over 590 um by 390 um. On VSS the worst node sits on a ridge of
clock buffers about 50 um north of lane 1's bank 1 macro, 1.55 mV over
its ring. The ridge decides where on the plateau the maximum falls,
not how high the plateau is. Cells within 0.5 mV of the worst spread
over 1180 um by 410 um, so removing the ridge entirely would lower the
VSS figure by less than 0.5 mV. The largest local bumps of the die
(1.8 mV on VDD and 2.3 mV on VSS) are at the port input buffers in the
north-west corner, where the drop is only 11.7 and 15.0 mV.

The drop is set by the five taps of each rail and by the TopMetal mesh
that carries the current from them to the macro rows. It falls with more
taps or a wider feed of the ring at the top level, or with a denser
TopMetal mesh, and hardly with local straps inside the block.
