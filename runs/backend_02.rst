=====================================================
Run 17 back end: the frozen outline through routing
=====================================================

1 Run
=====

Run 17 is the first ``make signoff`` from a clean clone of the
repository. It was started on commit 5946b1a, stopped in the global-route
stage (section 3), and resumed on commit efb9d82, whose changes touch only
``flow/route.tcl`` and ``flow/route_detail.tcl``. The stamps of the earlier
stages matched, so synthesis, placement and the clock trees were kept.
During the global-route stage the clone took commit cd093ab, whose shift
constraints bound the resets by 7.27 ns again. That stage reads only the
func constraints, and the clock-tree stage's shift report had used the
earlier bound of 24 ns.
Synthesis and placement equal those of the run-17 placement in the record
"Runs 16 and 17" to the last figure.

2 Clock trees
=============

The clock-tree stage took 33 minutes on 8 threads, with the gate copies
grouped by band, the macro branch tapped against its latest macro, and
the rebuffer chains taken out after setup repair. The arrivals at the end
of the stage are listed in the following table (late arrivals at the slow
corner, early ones at the fast corner, in ns, with estimated wire
parasitics).

============================  =====  ======  =====  ===========  =======
Sinks                         min    median  max    skew         largest
                                                    (1% to 99%)  fan-out
============================  =====  ======  =====  ===========  =======
clk registers, slow           4.113  4.274   4.523  0.247        8
clk registers, fast           1.949  2.077   2.233  0.232
axi_aclk, slow                4.576  4.581   4.588  0.011        6
axi_aclk, fast                1.765  1.768   1.771  0.006
macro clock pins, slow        3.721  3.779   3.829  0.108
macro clock pins, fast        2.024  2.068   2.190  0.166
============================  =====  ======  =====  ===========  =======

The macros lead the median register by 0.500 ns on average at the slow
corner (0.445 to 0.552 ns), against 0.476 ns (0.143 to 0.692 ns) on
run 14. At the fast corner they do not lead (mean -0.010 ns, -0.112 to
0.054 ns), because the macro branch is tapped by its slow-corner delay
and its buffers scale differently from the register tree's. Their clock
slew is 0.044 to 0.093 ns at the slow corner.

The repair steps reported the following.

::

    after the clock tree                    slow wns -4.41 tns -1342.5  hold -0.28   fast hold -0.41
    after repair_design                     slow wns -3.26 tns  -570.6  hold -0.28   fast hold -0.41
    after repair_timing -setup              slow wns -0.32 tns   -12.0  hold -0.28   fast hold -0.41
    after removing 21 chained rebuffer cells
    after repair_timing -setup, round 2     slow wns -0.24 tns    -2.8  hold -0.28   fast hold -0.41
    after repair_timing -hold               slow wns -0.24 tns    -2.8  hold  0.10   fast hold  0.10
    after detailed_placement                slow wns -0.88 tns   -13.1  hold  0.11   fast hold  0.07

Hold repair added 1,932 buffers, 245 of them on macro input nets. The
legalization after hold repair costs 0.64 ns of setup, as on run 14,
where it cost 0.51 ns. The design area is 3,070,676 um2, 50% of the core.

3 Global routing
================

The first global route, with the adjustments of run 14 (0.65, 0.50,
0.15 and 0.15 on Metal2 to Metal5), left 2,464 overflows on run 16's
clock-tree database. Their places were counted from the congestion
report, as listed in the following table.

====================  ==========  ====================  ========
Place                 Direction   Global-route cells    Overflow
====================  ==========  ====================  ========
over the macros       vertical    1,557                 1,636
over the macros       horizontal  264                   351
bands                 horizontal  320                   444
channels              both        16                    32
====================  ==========  ====================  ========

The vertical overflow over the macros is 173 nets, each pushed straight
across a macro row through 19 cells of no capacity. The channels had
room. The horizontal layers along the rows' edges were full, so the nets
could not reach the channels. With 0.35 on Metal3 and 0
on Metal5, the same database left 30 overflows, none of them over the
macros. A trial with ``-use_cugr`` left 4,310. On run 14, with the 60 um
channels, 3,988 of the 4,977 overflows had been vertical ones over the
macros.

Run 17's global route also left 30 overflows (25 on Metal5, 5 on
Metal3). The repair with global-route parasitics that follows is new in
this run. Its first attempt reported the following, and then stopped
in the second incremental route with ``GRT-0232`` (routing congestion
too high). The incremental routes had not been given the overflow
allowance of the first route, and the resumed run gives it to them.

::

    after global routing     slow wns -4.61 tns -909.4  hold -0.74   fast hold -0.56
    after repair_design      slow wns -1.47 tns -804.0  hold -0.74   fast hold -0.56

The resumed run repeated the global route (30 overflows again) and
reported the following repair steps.

::

    after global routing                      slow wns -4.61 tns  -909.4  hold -0.74   fast hold -0.56
    after repair_design                       slow wns -1.47 tns  -804.0  hold -0.74   fast hold -0.56
    after repair_timing -setup                slow wns -0.56 tns   -47.0  hold -0.65   fast hold -0.50
    after removing 233 chained rebuffer cells slow wns -3.33 tns  -232.5  hold -0.65   fast hold -0.50
    after repair_timing -setup, round 2       slow wns -1.48 tns   -53.7  hold -0.65   fast hold -0.50
    after repair_timing -hold                 slow wns -1.48 tns  -550.8  hold  0.11   fast hold -0.16
    after detailed_placement                  slow wns -1.51 tns  -560.3  hold  0.10   fast hold -0.16

The slew repair took the worst setup path from -4.61 ns to -1.47 ns.
Taking the chained rebuffer cells out cost 0.92 ns here: with routed
wires most of the 233 were repeaters on long nets, and the second repair
did not rebuild them as well. The step is taken out of the global-route
stage after this run, so the committed scripts no longer rebuild run 17's
routed database exactly. Hold repair added 1,410 buffers and took about
20 minutes on one thread, and its buffers moved the setup TNS from
-54 ns to -551 ns. The stage took 80 minutes.

4 Detailed routing
==================

Detailed routing of run 17 ended with no violation after six passes, in
67 minutes on 8 threads. The passes are listed in the following table,
beside those of run 14, which stopped at its cap of five passes.

======  ==================  ==================  ================
Pass    Run 17 violations   Run 17 time (min)   Run 14 violations
======  ==================  ==================  ================
0       38,804              23.2                47,964
1       8,379               20.8                14,343
2       7,372               16.5                12,958
3       117                 6.0                 7,486
4       3                   0.6                 7,115
5       0                   0.0                 ..
======  ==================  ==================  ================

The signal wire is 8,557,935 um long on Metal2 to Metal5 with 757,325
vias (run 14: 8.44 m and 748,300). ``check_antennas`` then found 339
nets (370 pins) over the antenna ratio, against 257 on run 14, and
``repair_antennas`` inserted 558 diodes. The routing pass after the
repair ended with no violation in 20 minutes (11,026 / 776 / 531 / 45 /
0), and left 21 nets (22 pins) over the antenna ratio by the flow's own
check. The stage then stopped in its own report, on the line that sums
the signal wire length, before ``route.odb`` was written:

::

    Error: route_detail.tcl, 47 expected integer but got "_90368f89de550000_p_uint64_t"
    make: *** [flow/Makefile.flow:91: build/flow/route.odb] Error 1

``dbWire getLength`` returns an unconverted 64-bit pointer in Tcl. The
error was first read as the end of the session, so the record said that
fill and GDS were still running; the make log shows the stop at 12:23. A
repeat of the stage on run 17's global-route database stopped on the same
line. The line is taken out after run 17 (the router's log gives the
wire length by layer), and run 17 has no final database and no sign-off
figure.

5 Own checks
============

The four-state reset check passes on run 17's synthesized netlist (15
control outputs known over 400 ``clk`` cycles after release, none of the
576 data output bits unknown). The clock check, run on the clock-tree
database with placement parasitics and no derate, fails on register
skew and passes the macro targets.

::

    sinks                    pins      min   median      max     skew
    clk registers           11701    3.918    4.070    4.307    0.390
    clk macros                 30    3.544    3.599    3.647    0.103
    axi_aclk registers         89    4.359    4.363    4.369    0.011

    macro clock pins lead the clk register median by 0.423 to 0.526 ns, median 0.471 (target 0.50 +- 0.15)
    macro clock slew at most 0.093 ns (target 0.15)

    FAIL register skew of clk is 0.390 ns, over 0.30

