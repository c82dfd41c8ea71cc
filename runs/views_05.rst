===================================================
Run 53 hand-off views against the block's timing
===================================================

1 Views and method
==================

Run 53 is ``make signoff`` of commit 66d3985 in the clone of run 52. It
reused run 52's stages up to the routed repair stage and ran the new
setup stage, the hold stage, fill, the final reports and the GDS again.
The setup stage resized the skew pad ``clkpad_7348751`` from
``sg13g2_buf_2`` to ``sg13g2_buf_16`` and the driver ``fanout54334`` from
``sg13g2_buf_1`` to ``sg13g2_buf_4``, and routed four nets again
(record "Run 53: setup stage on the repaired block").

``make views`` wrote the hand-off views from run 53's final database, the
database of sign-off 16, in 13 minutes and ended with status 0. It
rebuilt no flow stage. The comparison repeats that of record "Run 52
hand-off views against the block's timing", and this time the shift
mode was compared as well. ``flow/analysis/compare_views.tcl`` timed the
flat block with the views' own SPEF on one thread a run, in the func
and shift modes at each corner, once with the derates of the constraints
(0.95 early and 1.05 late) and once with ``DERATE=0``. Four runs went
side by side. The six func runs took 287 to 337 s each and also read
the clock arrival at every register and macro clock pin, and the six
shift runs took 192 to 281 s. ``flow/analysis/compare_views.py``
compared the tables with the Liberty models and the LEF with the
floorplan.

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
output at the typical (+20 ps) and fast (+21 ps) corners. With the
derates every one of the 78 func rows is over the bound.

The differences per figure are listed in the following table as ranges
over the port groups (flat less Liberty, in ps). The setup row includes
the two resets, whose only figure is setup. The ranges are those of run
52.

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

3 Shift mode
============

No model describes the shift mode, so only the scan ports can be
compared with the func models. Without the derates the ``scan_*`` group
in shift gives 0 ps on setup and hold and +6 to +19 ps on the outputs,
all within the bound, and with the derates its 24 rows are over the
bound as in func. Every scan port reads the same flat figure in shift
as in func, within 0.4 ps at every corner and with or without the
derates, and so does every other port apart from the two resets. A
top-level shift check can therefore use the func models for the scan
ports, with the margins of the func comparison.

With the synchronizers bypassed each reset drives its tree straight from
the pin, and ``axi_aresetn`` is then captured by ``clk`` registers. The
setup figure of each reset in shift and the data arrival at its worst
endpoint are listed in the following table in ns. The models carry
neither, and the shift constraints bound both resets at 7.27 ns from the
pin with the clock latency ignored.

===============  ======  ============  ============  ============
Port             Corner  Setup figure  Setup figure  Arrival
                         (no derates)  (derated)     (derated)
===============  ======  ============  ============  ============
``rst_n``        slow    2.714         3.087         5.182
``rst_n``        typ     1.480         1.713         3.135
``rst_n``        fast    0.768         0.925         1.982
``axi_aresetn``  slow    1.210         1.514         3.634
``axi_aresetn``  typ     0.576         0.764         2.160
``axi_aresetn``  fast    0.250         0.374         1.365
===============  ======  ============  ============  ============

4 Clock insertion delay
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
``clk``       slow    2.529  2.327  2.977  2.529      2.211      3.126      1.799    2.977
``clk``       typ     1.678  1.534  2.041  1.678      1.457      2.144      1.173    2.041
``clk``       fast    1.187  1.080  1.479  1.187      1.026      1.552      0.821    1.479
``axi_aclk``  slow    2.893  2.888  2.899  2.893      2.744      3.044      2.888    2.899
``axi_aclk``  typ     1.799  1.795  1.806  1.799      1.705      1.896      1.795    1.806
``axi_aclk``  fast    1.213  1.209  1.220  1.213      1.149      1.281      1.209    1.220
============  ======  =====  =====  =====  =========  =========  =========  =======  =======

The Liberty maximum equals the flat maximum of the registers at every
corner. The Liberty minimum of ``clk`` is earlier because it includes
the macro clock pins, the earliest of them
``g_lane[1].u_lane.u_held_store.u_bank2.u_macro/A_CLK``.

The larger skew pad moves 268 ``clk`` registers, all those under
``clkpad_7348751`` with 77 clock buffers between, 0.058 ns earlier at
the slow corner without derates. Among them is the launch register of
the path that missed setup in run 52
(``g_lane[1].u_lane.u_grid.mask_q[4]``, now at 2.582 ns). Another 754
registers read 2 to 12 ps earlier, and the earliest and latest
registers of the table did not move.

5 Against run 52
================

The figures of this record that changed against record "Run 52 hand-off
views against the block's timing" are listed in the following table.
Every other figure of that record is unchanged, and so are the margins
of the other port groups and the LEF.

===========================================  ====================  =====================
Figure                                       Run 52                Run 53
===========================================  ====================  =====================
``clk`` flat mean, slow, typical, fast (ns)  2.530, 1.679, 1.188   2.529, 1.678, 1.187
``clk`` registers moved over 1 ps, slow      ..                    1,022, of them 268 by
                                                                   -58 ps
Liberty minimum of ``clk``, fast (ns)        0.820                 0.821
``scan_*`` setup figure on ``clk``, slow     -0.716                -0.746
(ns, no derates)
``scan_*`` setup margin on ``clk``, slow     +184                  +183
(ps)
``piece_*`` hold margin, fast (ps)           +73                   +72
SDC reference register of ``clk``            lane 0,               lane 1,
                                             ``middle_piece[81]``  ``context_next[13]``
Netlist instances with fill                  327,886               327,882
Liberty area (um2)                           5,711,966.0           5,711,966.5
Shift mode compared                          no                    yes
===========================================  ====================  =====================

The ``scan_in[6]`` path into chain 6 reads 21 ps less data arrival and
9 ps less setup time at its flop than in run 52, with the same clock
arrival. Its cause was not traced further.

6 Not checked
=============

The following were not checked:

- the scan capture cycle, and the functional ports in shift against any
  model, since none is written for the mode;
- the Liberty models' pin capacitances and output transitions, and the
  macro clock pins' arrivals beyond the earliest one;
- the LEF pin positions along their edges, the VDD and VSS shapes
  against the supply taps, and the LEF's antenna data;
- the netlist and SDC views, apart from the SDC's reference registers;
- how a top-level tool's own derates apply to the models.
