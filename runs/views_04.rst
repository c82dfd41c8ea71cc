===================================================
Run 52 hand-off views against the block's timing
===================================================

1 Views and method
==================

``make views`` wrote the hand-off views from run 52's final database, the
database of sign-off 15, in 12 minutes and ended with status 0. It
rebuilt no flow stage. The comparison repeats that of record "Run 47
hand-off views against the block's timing", sections 1 to 5.
``flow/analysis/compare_views.tcl`` timed the flat block with the views'
own SPEF on one thread a session, in the func mode at each corner, once
with the derates of the constraints (0.95 early and 1.05 late) and once
with ``DERATE=0``. The six sessions took 210 to 253 s each, and
they also read the clock arrival at every register and macro clock pin.
``flow/analysis/compare_views.py`` compared the tables with the Liberty
models and the LEF with the floorplan. The shift sessions were queued
after them and had not ended when this record was written (section 5).

The LEF check passes. The LEF's SIZE is the die, its 908 signal pins
touch the edges of the floorplan's rules with their layers and sizes,
every layer from Metal1 to TopMetal2 is closed over the whole outline,
and the slow Liberty model holds the same 908 pins. VDD and VSS are drawn
on Metal1, Metal5, TopMetal1 and TopMetal2.

2 Liberty against flat timing
=============================

Without the derates the models hold the inputs' timing as the flat block
reads it. Every setup and hold figure of every input group is equal to
the picosecond at all three corners, for 297 inputs and 599 outputs a
corner. The outputs read 5 to 36 ps later in the flat block than in the
models, the wire between each output's driver and its pin that the
model's table leaves out. The comparison marks six of these rows over
its 20 ps bound, four at the slow corner and the latest ``pchk_out_*``
output at the typical (+20 ps) and fast (+21 ps) corners. With the derates every one of
the 78 func rows is over the bound.

The differences per figure are listed in the following table as ranges
over the port groups (flat less Liberty, in ps). The setup row includes
the two resets, whose only figure is setup.

=======  =========  ============  ============  ===========
Figure   Derates    Slow          Typical       Fast
=======  =========  ============  ============  ===========
setup    none       0             0             0
setup    0.95/1.05  +137 to +301  +89 to +186   +63 to +123
hold     none       0             0             0
hold     0.95/1.05  +142 to +191  +92 to +118   +64 to +79
max      none       +17 to +36    +10 to +20    +6 to +21
max      0.95/1.05  +190 to +225  +120 to +145  +81 to +100
min      none       +16 to +28    +9 to +16     +5 to +10
min      0.95/1.05  -163 to -130  -105 to -86   -74 to -61
=======  =========  ============  ============  ===========

The margin of each port group, the flat figure with the derates less
the Liberty figure, is listed in the integration description
(Leerfish-SPL integration, section 10).

3 Clock insertion delay
=======================

The clock arrival at the registers' clock pins in the flat func timing
is listed in the following table in ns, over the 13,295 registers of
``clk`` and the 89 of ``axi_aclk`` (the macros are left out). With the
derates the table gives the mean of the midway points between early and
late, the earliest early arrival and the latest late arrival. The
Liberty columns are the rising ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the models.

============  ======  =====  =====  =====  =========  =========  =========  =======  =======
Clock         Corner  Mean   Min    Max    Mean       Earliest   Latest     Liberty  Liberty
                                           (derated)  (derated)  (derated)  min      max
============  ======  =====  =====  =====  =========  =========  =========  =======  =======
``clk``       slow    2.530  2.327  2.977  2.530      2.211      3.126      1.799    2.977
``clk``       typ     1.679  1.534  2.041  1.679      1.457      2.144      1.173    2.041
``clk``       fast    1.188  1.080  1.479  1.188      1.026      1.552      0.820    1.479
``axi_aclk``  slow    2.893  2.888  2.899  2.893      2.744      3.044      2.888    2.899
``axi_aclk``  typ     1.799  1.795  1.806  1.799      1.705      1.896      1.795    1.806
``axi_aclk``  fast    1.213  1.209  1.220  1.213      1.149      1.281      1.209    1.220
============  ======  =====  =====  =====  =========  =========  =========  =======  =======

The Liberty maximum equals the flat maximum of the registers at every
corner. The Liberty minimum of ``clk`` is earlier because it includes
the macro clock pins, the earliest of them
``g_lane[1].u_lane.u_held_store.u_bank2.u_macro/A_CLK``.

4 Against run 47
================

Run 52's netlist has 13,384 flops against run 47's 13,110, and it
was placed, clock-tree built and routed afresh on the grid with run 49's
top-metal straps. The figures of this record that changed against record
"Run 47 hand-off views against the block's timing" are listed in the
following table.

=========================================  ==============  ==============
Figure                                     Run 47          Run 52
=========================================  ==============  ==============
``clk`` registers timed                    13,021          13,295
``clk`` flat mean, slow (ns)               2.557           2.530
``clk`` registers, slow (ns)               2.378 to 2.881  2.327 to 2.977
``axi_aclk`` flat mean, slow (ns)          2.898           2.893
Outputs without derates (ps)               +4 to +36       +5 to +36
Rows over 20 ps without derates            7               6
Largest margin, slow, typical, fast (ps)   270, 172, 117   301, 186, 123
VDD shapes on TopMetal1 and TopMetal2      52 and 35       102 and 68
=========================================  ==============  ==============

The register skew of the project's clock check at the slow corner grew
from 0.503 ns (run 47) to 0.650 ns, and the largest margin at the ports now falls on
the ``axi_*`` inputs' setup rather than on the ``shot_*`` inputs.

5 Not checked
=============

The following were not checked:

- the shift mode, whose six sessions had not ended, so the scan ports'
  shift figures of run 52 were not compared with the func models;
- the shift reset figures of record "Run 47 hand-off views against the
  block's timing", section 4, which the models do not carry;
- the scan capture cycle, and the functional ports in shift against any
  model, since none is written for the mode;
- the Liberty models' pin capacitances and output transitions, and the
  macro clock pins' arrivals beyond the earliest one;
- the LEF pin positions along their edges, the VDD and VSS shapes
  against the supply taps, and the LEF's antenna data;
- the netlist and SDC views, apart from the SDC's reference registers;
- how a top-level tool's own derates apply to the models.
