=====================================================
Run 14 back end: clock trees, routing and sign-off
=====================================================

1 Clock trees
=============

The clock-tree stage took the run-14 placement. The macros' 30 clock
pins are taken off the root before the tree builder runs, the register
trees of ``clk`` and ``axi_aclk`` are built with clusters of at most
eight sinks, every branch is padded towards one target, and the macro
pins are driven from a short branch of their own that is tapped so that
they lead the registers. The SDC is then read again for the port budgets,
and setup and hold are repaired with the slow and fast corners loaded.
The stage took 25 minutes on 8 threads.

The arrivals at the end of the stage are listed in the following table
(late arrivals at the slow corner, early ones at the fast corner, in ns,
with estimated wire parasitics).

============================  =====  ======  =====  ===========  =======
Sinks                         min    median  max    skew         largest
                                                    (1% to 99%)  fan-out
============================  =====  ======  =====  ===========  =======
clk registers, slow           4.061  4.206   4.505  0.281        8
clk registers, fast           1.873  2.022   2.117  0.197
axi_aclk, slow                4.477  4.484   4.505  0.028        6
axi_aclk, fast                1.732  1.735   1.742  0.010
macro clock pins, slow        3.514  3.590   4.063  0.549
macro clock pins, fast        1.548  1.706   1.886  0.338
============================  =====  ======  =====  ===========  =======

The macros lead the median register by 0.476 ns on average at the slow
corner (0.143 to 0.692 ns) and by 0.292 ns at the fast corner, against
the plan's 0.5 ns. Their clock slew is 0.044 to 0.065 ns. The insertion
delay of about 4.2 ns at the slow corner comes from the padding that
balances the gated branches against the free ones, and is long for a
7.27 ns clock.

The repair steps reported the following.

::

    after the clock tree          slow wns -5.95 tns -1834.0  hold -0.45   fast hold -0.22
    after repair_design           slow wns -5.15 tns  -839.1  hold -0.45   fast hold -0.22
    after repair_timing -setup    slow wns -0.56 tns   -22.1  hold -0.45   fast hold -0.22
    after repair_timing -hold     slow wns -0.56 tns   -22.0  hold  0.10   fast hold  0.10
    after detailed_placement      slow wns -1.07 tns   -26.3  hold  0.07   fast hold  0.08

Hold repair added 1,533 buffers, of which 34 sit on macro input nets.
The worst setup paths after the tree end at the enables of the shot
buffer's queue clock gates, whose clock pins sit high in the tree and
so see the clock about 1 ns before the registers that launch the
enable.

::

    u_shot_buffer.stored_count[3] -> u_shot_buffer.g_queue[2].u_queue_gate.u_gate_clone20/GATE   -1.07

The clock buffers, the padding and the hold buffers brought the design
from 2,829,500 um2 to 3,055,400 um2, or 52% of the core.

The clock scripts were still being revised while this stage ran, so the
tree above was made by an earlier revision of them than the one that is
committed, and a rebuild may differ.

2 Routing
=========

Diodes (``sg13g2_antennanp``) were placed beside each macro input that
logic drives and beside each gate that a macro output drives, and the
design was routed globally on Metal2 to Metal5 with the layer
adjustments of the closing notes (0.65, 0.50, 0.15 and 0.15). The global
route took 7 minutes, against 44 minutes for a trial on the placement
without a clock tree, whose unbuffered clock nets reached 2,384 pins.
The router was allowed ten passes to remove overflow and left the
following.

::

    Layer   Resource   Demand   Usage   Overflow
    Metal2    379259   174531  46.02%        917
    Metal3    721543   357924  49.61%        262
    Metal4    930038   226714  24.38%       3084
    Metal5   1266638   400416  31.61%        714
    Total    3297478  1159585  35.17%       4977

The overflow lies between x = 750 um and 1500 um and between y = 600 um
and 1200 um, that is in the dispatch band and over the west ends of the
shot-buffer and lane-2 macro rows, where the broadcast register and the
shot buffer's logic fan out to the four lanes.

Timing with global-route parasitics, at both corners in one session, was
as follows.

::

    setup  -2.76 ns  TNS -674.8 ns   g_lane[2].u_cut.y_select -> cut_piece[78]
    hold   -1.46 ns                  g_lane[2].u_held_store.result_piece[3] -> u_bank0.u_macro/A_DIN[3]

The worst setup paths are now in the cutters, from the select flops into
the 99-bit piece mux. The hold misses are at the data pins of lane 2's
held-store macros. Neither set of paths was read further in this pass.

Antenna repair ahead of detailed routing inserted 224 diodes for 268
violations, after which the incremental global route had not ended in 20
minutes. The stage was stopped, and this pass only counts antennas.

Detailed routing started from the saved global route and was capped at
five passes. The first pass took about 20 minutes, and the stage 63
minutes on 8 threads. Its violation counts fell as follows.

=====  ===========
Pass   Violations
=====  ===========
0      47,964
1      14,343
2      12,958
3      7,486
4      7,115
=====  ===========

The router left 7,115 violations and 8,444,000 um of signal wire
(Metal2 1,376,000 um, Metal3 2,590,000 um, Metal4 1,590,000 um, Metal5
2,888,000 um) with 748,300 vias, and ``check_antennas`` counted 257
antenna violations. Neither the places of the violations nor the
antenna nets were read in this pass.

3 Final database and GDS
========================

The finish stage placed 222,479 filler cells (``sg13g2_fill_*``, no decap
cells), found VDD and VSS connected by ``check_power_grid``, and wrote the
final database, DEF and netlists in 6 minutes. KLayout streamed the GDS
in 40 seconds, and its 311,617 instances and 854,178 vias equal the
database's. ``final.png`` in this folder shows the final layout, with the
filler cells drawn like the logic.

The project's own checks on the final database gave the following.

==================  =======  ===========================================================
Check               Result   Figures
==================  =======  ===========================================================
Scan shift          pass     11,790 scan flops, seven chains of 1,671 or 1,672 on
                             ``clk`` and one of 89 on ``axi_aclk``, 128 bits through each
Clock               fail     ``clk`` register skew 0.437 ns (target 0.30); macro lead
                             0.121 to 0.648 ns, median 0.579 (target 0.50 +- 0.15)
Utilization         fail     52.12% without fill (target 46% +- 2.5)
==================  =======  ===========================================================

The four-state reset check was not run on this netlist in this pass.

4 Hand-off views
================

The four sessions of ``flow/views.tcl`` (abstract, slow, typical and
fast) were run by hand on this final database, outside make, because
make would have rebuilt the back-end stages after later script changes.
They took 123, 229, 274 and 257 seconds and wrote the abstract LEF, the
netlist, the SDC of each mode, and the SPEF and Liberty of each corner.
The corners differ as they must. The clock-to-output arc of
``piece_valid[0]`` starts at 5.22 ns in the slow view and at 2.58 ns in
the fast one. The views have not been read back by a top level, and the
GDS copy that ``make views`` adds was not made in this trial.

5 Open items
============

The whole sign-off run on this layout is recorded in "Sign-off 1: the
whole sign-off run on run 14". The misses it measured stand in the
sign-off pending list.
