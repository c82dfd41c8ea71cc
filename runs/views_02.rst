=====================================================
Run 32 hand-off views against the block's timing
=====================================================

1 Views of run 32
=================

``make views`` wrote the hand-off views from run 32's final database
(sign-off 10, record "Runs 32 and 33", section 4) in about five
minutes, one OpenROAD session for the abstract, netlist and SDC and one
for each corner. The SPEF of each corner is the kit's extraction with
capacitance times 1.12 at the slow corner, 1.0 at the typical corner
and 0.88 at the fast corner, as sign-off extracts. The method is that of
record "Run 18 hand-off views against the block's timing", section 2:
``flow/analysis/compare_views.tcl`` times the flat block per corner on
one thread with the port delays of the constraints skipped, and
``flow/analysis/compare_views.py`` compares the flat figures with the
Liberty models and the LEF with the floorplan. Each corner was timed
twice, once with sign-off's SPEF and the derates of the constraints
(0.95 early, 1.05 late) and once with the views' own SPEF and
``DERATE=0``.

2 Liberty against flat timing
=============================

Without the derates the models hold the block's timing as the flat
block reads it. The setup and hold figures of every input group are
equal to the picosecond at all three corners. The clock-to-output
figures of the flat block are 14 to 29 ps later at the slow corner, 9
to 17 ps at the typical corner and 5 to 10 ps at the fast corner, which
is the wire between each output's driver and its pin that the model's
table leaves out (run 18's record found the same part). The comparison
marks six rows over its 20 ps bound there, all outputs at the slow
corner.

With the derates the flat block reads every figure wider than the
models, as listed in the following table (flat less Liberty, in ps, as
ranges over the port groups).

======  ============  ============  ============
Figure  Slow          Typical       Fast
======  ============  ============  ============
setup   +191 to +308  +127 to +199  +86 to +137
hold    +199 to +235  +131 to +145  +93 to +116
max     +245 to +298  +158 to +188  +104 to +130
min     -217 to -190  -145 to -121  -103 to -82
======  ============  ============  ============

The model writer sets the constraints' derates aside, so the models
carry no on-chip variation. The clock path of 3.2 to 4.3 ns at the slow
corner weighs most, because its 5% counts in full against every input
and output. The worst groups are ``shot_*`` setup (+308 ps) and the AXI
outputs' latest arrival (+298 ps) at the slow corner. A top-level tool
that reads the models therefore judges the block's ports up to 0.31 ns
(slow), 0.20 ns (typical) and 0.14 ns (fast) optimistic. The top level
must time the block flat with its netlist and SPEF, or keep that margin
at the block's ports.

3 LEF against the floorplan
===========================

The LEF's SIZE is 3092.16 by 2061.36 um, equal to the die. Its 908
signal pins each touch one edge, with the sides, layers and sizes of
the floorplan's rules (``shot_*`` west on Metal3, ``piece_*`` east on
Metal3, ``pchk_in_*`` north and ``pchk_out_*``, ``axi_*``, ``scan_*``,
``clk`` and ``rst_n`` south on Metal2), and the slow Liberty model holds
the same 908 pins. VDD and VSS are drawn on Metal1, Metal5, TopMetal1
and TopMetal2. The LEF carries one obstruction over the whole outline on
each of the seven metal layers, so no layer is left free over the block,
as the integration notes state (Leerfish-SPL integration, section 9).

4 Not checked
=============

The shift mode, the clock-tree arcs and pin capacitances of the models,
the LEF pin positions along their edges, the netlist, SDC and GDS views,
and the effect of a top-level tool's own derates on the models were not
compared.
