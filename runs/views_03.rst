===================================================
Run 47 hand-off views against the block's timing
===================================================

1 Views of run 47
=================

``make views`` wrote the hand-off views from run 47's final database, the
database of sign-off 13, and ended with status 0. The views are an
abstract LEF, the final netlist, one SDC for each of the func and shift
modes, the GDS, and a SPEF and a Liberty model for each of the slow,
typical and fast corners. As in sign-off, the SPEF of each corner is the
kit's extraction with capacitance times 1.12 at the slow corner, 1.0 at
the typical corner and 0.88 at the fast corner.

The method is that of record "Run 18 hand-off views against the block's
timing", section 2. ``flow/analysis/compare_views.tcl`` times the flat
block per corner on one thread, with the port delays of the constraints
skipped and every port at a delay of 0 ns against the clock of its
group. ``flow/analysis/compare_views.py`` compares the flat figures with
the Liberty models and the LEF with the floorplan, and marks every figure
that differs by more than 20 ps. Unlike the record of run 32, every run
here reads the views' own SPEF, so the difference between the runs with
and without derates is the derates alone. Each corner was timed four
times (func and shift, each with the derates of the constraints, 0.95
early and 1.05 late, and with ``DERATE=0``), in 91 to 160 s a session.

Two small changes to the scripts made the shift comparison possible.
``compare_views.tcl`` takes the mode from ``MODE`` (``func`` by default,
or ``shift``) and reads ``constraints/$MODE.sdc``, and
``compare_views.py`` takes ``--groups`` to restrict the timing comparison
to the named port groups. A shift run and its comparison read as
follows, with ``VIEWS`` run 47's views folder and ``OUT`` the folder of
the tables.

.. code-block:: sh

   MODE=shift CORNER=slow ODB=$VIEWS/../final.odb \
   SPEF=$VIEWS/leerfish_spl_slow.spef COMPARE_OUT=$OUT/flat_slow.tsv \
       openroad -exit -no_init -threads 1 flow/analysis/compare_views.tcl
   python3 flow/analysis/compare_views.py --views $VIEWS --flat $OUT \
       --groups 'scan_*'

2 Liberty against flat timing
=============================

Without the derates the models hold the block's func timing as the flat
block reads it. Every setup and hold figure of every input group is
equal to the picosecond at all three corners, for 297 inputs and 599
outputs a corner. The outputs read 4 to 36 ps later in the flat block
than in the models. Run 18's record traced this part to the wire between
each output's driver and its pin, which the model's table leaves out,
and it was not traced again here. The comparison marks seven rows over its 20 ps bound there, six at the
slow corner and the AXI outputs' latest arrival at the typical corner
(+22 ps).

The differences per figure are listed in the following table as ranges
over the port groups (flat less Liberty, in ps). The setup row includes
the two resets, whose only figure is setup.

=======  =========  ============  ============  ===========
Figure   Derates    Slow          Typical       Fast
=======  =========  ============  ============  ===========
setup    none       0             0             0
setup    0.95/1.05  +134 to +270  +88 to +171   +62 to +114
hold     none       0             0             0
hold     0.95/1.05  +150 to +189  +97 to +117   +67 to +78
max      none       +12 to +36    +7 to +22     +4 to +13
max      0.95/1.05  +187 to +268  +120 to +172  +80 to +117
min      none       +15 to +31    +8 to +17     +5 to +10
min      0.95/1.05  -161 to -120  -106 to -82   -74 to -58
=======  =========  ============  ============  ===========

With the derates every one of the 78 rows is over the bound. The model
writer sets the derates of the constraints aside, so the models carry no
on-chip variation. Setup and hold widen by 5% of the data path and of
the clock path, and the latest output arrives about 5% later and the
earliest about 5% earlier. The clock path at the slow corner, 2.4 to
2.9 ns to the registers (section 5), is shorter than run 32's 3.2 to
4.3 ns, and the derate part is smaller with it (run 32's slow corner
read up to +308 ps).

3 Margin at the ports
=====================

A Liberty model has no place for the derates, so the figure that a
top-level tool must add at the block's ports is given here. It is the
flat figure with the derates less the Liberty figure, for the worst pin
of each group, as listed in the following table in ps. A positive setup
or hold figure widens the window in which the input must be stable. A
positive maximum delays the latest output, and a negative minimum
advances the earliest one.

=================  ============  ======  ====  =======  ====
Ports              Clock         Figure  Slow  Typical  Fast
=================  ============  ======  ====  =======  ====
``rst_n``          ``clk``       setup   +134  +88      +62
``axi_aresetn``    ``axi_aclk``  setup   +157  +97      +65
``shot_*``         ``clk``       setup   +270  +171     +114
``shot_*``         ``clk``       hold    +150  +101     +73
``shot_*``         ``clk``       max     +187  +120     +81
``shot_*``         ``clk``       min     -145  -95      -66
``piece_*``        ``clk``       setup   +204  +126     +85
``piece_*``        ``clk``       hold    +165  +108     +75
``piece_*``        ``clk``       max     +199  +130     +90
``piece_*``        ``clk``       min     -120  -82      -58
``pchk_in_*``      ``clk``       setup   +181  +117     +81
``pchk_in_*``      ``clk``       hold    +166  +108     +75
``pchk_out_*``     ``clk``       max     +237  +150     +101
``pchk_out_*``     ``clk``       min     -147  -97      -67
``axi_*``          ``axi_aclk``  setup   +225  +139     +94
``axi_*``          ``axi_aclk``  hold    +169  +104     +70
``axi_*``          ``axi_aclk``  max     +221  +137     +90
``axi_*``          ``axi_aclk``  min     -143  -91      -62
``scan_*``         ``axi_aclk``  setup   +189  +117     +79
``scan_*``         ``axi_aclk``  hold    +189  +117     +78
``scan_*``         ``axi_aclk``  max     +197  +121     +80
``scan_*``         ``axi_aclk``  min     -160  -100     -68
``scan_*``         ``clk``       setup   +171  +110     +80
``scan_*``         ``clk``       hold    +150  +97      +67
``scan_*``         ``clk``       max     +268  +172     +117
``scan_*``         ``clk``       min     -161  -106     -74
=================  ============  ======  ====  =======  ====

The worst figures are ``shot_*`` setup (+270 ps) and the latest
``scan_out`` of the ``clk`` chains (+268 ps) at the slow corner. A
top-level tool that reads the models without its own derates therefore
judges the block's ports up to 0.27 ns (slow), 0.17 ns (typical) and
0.12 ns (fast) optimistic. It must keep that margin at the ports, or
time the block flat with the netlist and SPEF of the views.

4 Shift mode
============

The Liberty models are written from the func constraints only, so no
model describes the shift mode, and only the scan ports can be compared
with them. In shift the flat figures of ``scan_in`` and ``scan_out`` are
those of func within 1 ps at every corner, and the comparison of the
``scan_*`` group gives the rows of sections 2 and 3 again (0 ps on setup
and hold and +5 to +23 ps on the outputs without derates). The figures
count from the clock pin and do not depend on the period, so a top-level
shift check can use the func models for the scan ports, with the margin
of section 3.

Every other port also reads its func figure in shift, within 1 ps,
apart from the two resets. With the synchronizers bypassed, each reset
drives its whole tree, and ``axi_aresetn`` is then captured by ``clk``
registers. Their setup figures and the latest arrival of each tree from
the pin are listed in the following table in ns. The models carry
neither, and the shift constraints bound both resets at 7.27 ns from the
pin, with the clock latency ignored.

===============  ======  ==============  ===============  ==============
Port             Corner  Setup figure    Setup figure     Tree arrival
                         (no derates)    (derated)        (derated)
===============  ======  ==============  ===============  ==============
``rst_n``        slow    3.325           3.722            5.752
``rst_n``        typ     1.829           2.074            3.448
``rst_n``        fast    1.001           1.161            2.148
``axi_aresetn``  slow    1.743           2.070            4.157
``axi_aresetn``  typ     0.925           1.129            2.517
``axi_aresetn``  fast    0.445           0.579            1.574
===============  ======  ==============  ===============  ==============

5 Clock insertion delay
=======================

The clock arrival at the registers' clock pins in the flat func timing
is listed in the following table in ns, over the 13,021 registers of
``clk`` and the 89 of ``axi_aclk`` (the memory macros are left out).
Without derates the early and late arrivals are equal. With the derates
the table gives the mean of the midway points, the earliest early
arrival and the latest late arrival. The Liberty columns are the rising
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the models.

============  ======  =====  =====  =====  =========  =========  =========  =======  =======
Clock         Corner  Mean   Min    Max    Mean       Earliest   Latest     Liberty  Liberty
                                           (derated)  (derated)  (derated)  min      max
============  ======  =====  =====  =====  =========  =========  =========  =======  =======
``clk``       slow    2.557  2.378  2.881  2.557      2.259      3.025      1.812    2.881
``clk``       typ     1.698  1.575  1.955  1.698      1.496      2.053      1.176    1.955
``clk``       fast    1.200  1.110  1.400  1.200      1.054      1.469      0.826    1.400
``axi_aclk``  slow    2.898  2.889  2.911  2.898      2.744      3.057      2.889    2.911
``axi_aclk``  typ     1.803  1.796  1.813  1.803      1.706      1.904      1.796    1.813
``axi_aclk``  fast    1.216  1.211  1.224  1.216      1.150      1.286      1.211    1.224
============  ======  =====  =====  =====  =========  =========  =========  =======  =======

The Liberty maximum equals the flat maximum of the registers at every
corner. The Liberty minimum of ``clk`` is earlier because it includes the
macro clock pins, the earliest of them
``g_lane[2].u_lane.u_held_store.u_bank2.u_macro/B_CLK`` (1.812 ns at the
slow corner without derates). Run 47's ``clk`` registers see their clock
about 1.3 ns earlier at the slow corner than run 32's, whose mean of
3.886 ns stands in the integration description (Leerfish-SPL
integration, section 3.2). That table must take run 47's figures,
because a top-level register that exchanges data with the block must see
its clock about as late as that mean. At the slow corner
``axi_aclk`` reaches its registers 0.341 ns after the mean of ``clk``,
0.105 ns after it at the typical corner and 0.016 ns after it at the
fast corner.

6 LEF against the floorplan
===========================

The LEF's SIZE is 3092.16 by 2061.36 um, equal to the die. Each of its
908 signal pins is one rectangle that touches one edge, with the side,
layer and size of the floorplan's rules, as listed in the following
table. The slow Liberty model holds the same 908 pins.

==============  ======  ======  ===========  ====
Ports           Side    Layer   Size (um)    Pins
==============  ======  ======  ===========  ====
``shot_*``      west    Metal3  0.84 x 0.24  98
``piece_*``     east    Metal3  0.84 x 0.24  424
``pchk_in_*``   north   Metal2  0.24 x 0.84  129
``pchk_out_*``  south   Metal2  0.24 x 0.84  129
``axi_*``       south   Metal2  0.24 x 0.84  108
``scan_*``      south   Metal2  0.24 x 0.84  18
``clk``         south   Metal2  0.24 x 0.84  1
``rst_n``       south   Metal2  0.24 x 0.84  1
==============  ======  ======  ===========  ====

The obstructions of the LEF per layer are listed in the following table.
Every metal layer is closed over the whole block, as the integration
description states (Leerfish-SPL integration, section 9).

=========  ==========  ========================
Layer      Rectangles  Cover
=========  ==========  ========================
Metal1     1           whole outline
Metal2     1           whole outline
Metal3     1           whole outline
Metal4     1           whole outline
Metal5     1           whole outline
TopMetal1  1           whole outline
TopMetal2  1           whole outline
=========  ==========  ========================

VDD is drawn on Metal1 (469 shapes), Metal5 (10,106), TopMetal1 (52) and
TopMetal2 (35), and VSS on the same layers (469, 10,287, 53 and 36).

7 Not checked
=============

The following were not checked:

- sign-off 13's own SPEF against the views' SPEF, since every run here
  read the views' extraction;
- the scan capture cycle, and the functional ports in shift against any
  model, since none is written for the mode;
- the Liberty models' pin capacitances and output transitions, and the
  macro clock pins' arrivals beyond the earliest one;
- the LEF pin positions along their edges, the VDD and VSS shapes
  against the supply taps, and the LEF's antenna data;
- the netlist, SDC and GDS views;
- how a top-level tool's own derates apply to the models, which would
  cover part of the margin of section 3.
