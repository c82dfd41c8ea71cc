=========================================
Floorplan of leerfish_spl
=========================================

1 Outline
=========

The outline is a 3:2 rectangle sized so that standard cells and macros
fill 46% of the core. It is derived from the synthesized netlist after
scan replacement, because every flop grows by 14.47 um2 when it takes its
scan twin (``sg13g2_dfrbpq_1`` at 49.03 um2 to ``sg13g2_sdfrbpq_1`` at
63.50 um2).

The area that sets the outline is listed in the following table. It was
taken from the RTL of run 4 (see the run table in this folder).

=====================================  ==========  ==============
Item                                   Cells       Area (um2)
=====================================  ==========  ==============
Logic without ABC buffers              57,430      954,100
Scan growth (10,493 flops)                         151,800
Standard cells after scan              57,430      1,105,600
SRAM macros (15 x 96,266.6 um2)        15          1,444,000
Total                                              2,549,600
=====================================  ==========  ==============

At 46% the core must hold 2,549,600 / 0.46 = 5,542,600 um2. With the
core margins of 20.16 um (x) and 22.68 um (y), which keep the core on the
site and row grid and leave room for the TopMetal ring, a 3:2 die of
2937.60 um by 1958.40 um gave a core of 2897.28 um by 1912.68 um
(506 rows), or 5,541,600 um2, which the scan netlist filled to 46.0%.

Placement adds tie cells, port buffers, the two repair_design passes and
repair_timing. On run 8 they brought the placed design to 2,721,800 um2,
or 49.1% of that core, outside the 2.5-point allowance of the floorplan
check. The outline was therefore derived again from the placed area of
run 8: 2,721,800 / 0.46 = 5,917,000 um2 of core. A 3:2 die of
3024.00 um by 2016.00 um, with the same margins, gives a core of
2983.68 um by 1970.64 um, or 5,879,800 um2, which run 8's placed design
fills to 46.3%.

The first estimate of 2.62 mm by 1.75 mm assumed about 0.66 mm2 of
standard cells. The RTL needs 1.11 mm2 before placement and 1.28 mm2
after repair, so the die grew by 15% in each direction. The outline is
fixed at RTL freeze and is derived again from the frozen netlist below.

The RTL was frozen at run 14, whose placed design holds 1,385,545 um2
of standard cells beside 1,443,999 um2 of macros, 2,829,544 um2 in all.
At 46% the core must hold 6,151,200 um2. A 3:2 die of 3092.16 um by
2061.36 um, on the 0.48 um and 0.42 um grids and with the same margins,
gives a core of 3051.84 um by 2014.74 um (533 rows), which run 17's
placed design fills to 46.1%. This outline is fixed from run 16 on.

2 Macro rows and bands
======================

The fifteen macros stand in five rows of three, flush with the east core
edge. Each row faces the logic band that its pins serve, as given in the
following table (north to south, y of the lower edge).

===========  =========  ===========  =======================================
Row          y (um)     Orientation  Pin edge faces
===========  =========  ===========  =======================================
lane 0       1897.56    R0           south, band of lanes 0 and 1
lane 1       1209.60    MX           north, band of lanes 0 and 1
shot buffer  1031.94    R0           south, dispatch band
lane 2       714.42     R0           south, band of lanes 2 and 3
lane 3       22.68      MX           north, band of lanes 2 and 3
===========  =========  ===========  =======================================

The core height of 2014.74 um is shared out as five macro rows of
136.97 um, a gap of 40 um between the backs of the lane 1 and shot buffer
rows, a dispatch band of 180 um, and two lane bands of about 555 um each. A
lane band holds two lanes, one above the other, and each lane's piece pins
stand on the east edge at the middle of its half of the band.

Within a row, bank 0 is at the west, bank 1 in the middle and bank 2 at
the east end, with channels of 150 um between them. Bank 0 holds bits
[31:0] of a shot or held entry (x and the low byte of y), which the grid
and cut logic at the west end of the band use first. Bank 2 holds height,
dose code and flags, which the weight multiplier and the piece output
register at the east end use, next to the piece pins. The same order in
the shot buffer row keeps each bit above and below its lane logic.

The macros' west edge is at x = 662.88 um. With the keep-out of 30 um, the
macro-free west column is 612.7 um wide. It holds the shot pins at
mid-height, the input register and buffer-write logic, the feedthrough,
the register file and the AXI slave. It is wider than the planned 400 um
only because the logic is larger than planned.

3 Keep-outs
===========

Rows are cut around every macro by 30 um east and west and 10 um north
and south. A placement blockage covers each channel over the height of
its macro row and the row's keep-outs, so the channels carry wires and no
cells. The global placer treats the cut rows as blocked.

The macros block Metal1 to Metal4, so a north-south wire that crosses a
macro row east of the west column takes a channel on Metal2 or Metal4.
On run 14's global route, 503 signal nets crossed the lane 2 row, 311 the
shot buffer row and 299 the lane 1 row, among them the dispatch band's
records and the register file's fields on their way to the lanes.
Two channels of 60 um offer about 500 tracks on those layers before the
global router's adjustments (0.65 on Metal2, 0.15 on Metal4), which leave
about 300. The global route of run 14 overflowed by 4,977 resources at the
channels' mouths and in the dispatch band. Channels of 150 um give about
750 tracks after adjustment, and take 90 um from the west column.

4 Pins
======

Pins on the north and south edges are on Metal2 at 0.96 um pitch, and
pins on the east and west edges on Metal3 at 0.84 um pitch. Their places
are listed in the following table.

=================================  ======  ==============================
Pins                               Edge    Place (um)
=================================  ======  ==============================
``shot_valid``, ``shot_ready``,    west    y 989.5 to 1071.0, centred at
``shot_data``                              mid-height
``piece_*`` of lane 0              east    y 1717.8 to 1806.0
``piece_*`` of lane 1              east    y 1440.2 to 1528.4
``piece_*`` of lane 2              east    y 531.7 to 619.9
``piece_*`` of lane 3              east    y 254.1 to 342.3
``pchk_in_*``                      north   x 138.2 to 261.1
``pchk_out_*``                     south   x 138.2 to 261.1, bit by bit
                                           under its input
``axi_*``                          south   x 25.0 to 127.7
``clk``, ``rst_n``, ``scan_*``     south   x 271.7 to 289.9
=================================  ======  ==============================

The first feedthrough stage (129 flops) is placed by script in nine lines
of 16 around a quarter of the core height below the north edge
(y 1516 um), and the second stage around a quarter above the south edge
(y 510 um), both under the feedthrough pins. They are held through
global placement and legalized with the rest.

5 Power grid
============

The grid is listed in the following table.

===========  ===========  ==========  ==========  ===============================
Layer        Direction    Width (um)  Pitch (um)  Role
===========  ===========  ==========  ==========  ===============================
Metal1       east-west    0.44        3.78        cell rails
Metal5       east-west    2.00        30.00       over each macro, across its
                                                  Metal4 VDD!, VDDARRAY! and VSS!
TopMetal1    north-south  4.00        60.00       main path from the edges inward
TopMetal2    east-west    4.00        60.00       mesh with TopMetal1
Ring         both         5.00        ..          TopMetal2 east-west, TopMetal1
                                                  north-south, 4.5 um off the core
===========  ===========  ==========  ==========  ===============================

Each rail is fed at five taps on the TopMetal2 sides of the ring: VDD at
x = 515.36, 1546.08 and 2576.80 um on the north side and at 1030.72
and 2061.44 um on the south side, VSS the other way round. The flow writes
their coordinates to ``build/flow/taps.toml`` as a ``[power]`` table, so
that the sign-off configuration can name them as sources.
