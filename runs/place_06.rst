======================================================
Runs 16 and 17: the frozen outline and rebuffer chains
======================================================

1 Run 16
========

Run 16 took the frozen RTL of run 14 onto the outline that the freeze
figures give (3092.16 um by 2061.36 um) and widened the channels between
the banks of each macro row from 60 um to 150 um, with a placement
blockage over each, as the floorplan record describes. Synthesis and scan
replacement were not rerun, since neither depends on the outline.

Placement reached the following figures (``place_repair.txt``).

::

    after repair_design at 0.75 ns   wns -4.45   tns -3621   hold -0.38
    after repair_timing -setup       wns -0.43   tns   -22   hold -0.38
    after detailed_placement         wns -0.90   tns   -44   hold -0.40

The worst path after legalization runs from the held-piece store's read
word of lane 0 to its bypass flags, through 27 ``sg13g2_buf_1`` cells that
``repair_timing`` had strung one after another on a side branch. They
take about 3.1 ns of the path.

::

    g_lane[0].u_lane.u_held_store.read_word[33]/Q
      ...
      rebuffer17600/X (sg13g2_buf_1)     0.198    3.776
      rebuffer17590/X (sg13g2_buf_1)     0.167    4.126
      ... 24 more rebuffer cells ...
      rebuffer17539/X (sg13g2_buf_1)     0.098    6.842
    g_lane[0].u_lane.u_held_store.from_piece/D                 slack -0.901

The placed design held 149 rebuffer cells, of which 26 drove only another
rebuffer cell. Run 14 had 127 and 2.

2 Run 17
========

Run 17 takes every rebuffer cell that drives only another rebuffer cell
out after each setup repair, and repairs again, at most twice. The same
step follows the setup repairs of the clock-tree and global-route stages.
The figures of the repair steps are listed below.

::

    after repair_timing -setup                     wns -0.43   tns -22
    after removing 26 chained rebuffer cells       wns -0.43   tns -18
    after repair_timing -setup, round 2            wns -0.00   tns  -0
    after removing 8 chained rebuffer cells        wns -0.00   tns  -0
    after repair_timing -setup, round 3            wns  0.00   tns   0
    after detailed_placement                       wns -0.12   tns -10   hold -0.40

The placed figures of runs 14, 16 and 17 are compared in the following
table (slow corner, func mode, ideal clocks).

=====  ========  ========  =========  ======  ===========
Run    WNS (ns)  TNS (ns)  Hold (ns)  Cells   Utilization
=====  ========  ========  =========  ======  ===========
14     -0.52     -25       -0.53      80,641  48.2%
16     -0.90     -44       -0.40      80,889  46.1%
17     -0.12     -10       -0.40      80,880  46.1%
=====  ========  ========  =========  ======  ===========

Run 17 meets the placement target of -0.36 ns (5% of the period). The
remaining misses after legalization are in lane 0's held-piece store
(read word to the entry tags and closed flags, -0.12 ns) and the
dispatch band's record into lane 0's grid (-0.11 ns). Shift mode has no
setup miss (worst slack 17.03 ns) and a hold slack of 0.29 ns. The hold
miss of -0.40 ns in func mode is at macro data inputs with ideal clocks,
and is repaired in the clock-tree stage. The floorplan check passes
(46.1%, west column 612.7 um, eight chains of 1,671 or 1,672 flops on
``clk`` and 89 on ``axi_aclk``).
