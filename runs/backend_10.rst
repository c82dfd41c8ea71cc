=====================================================================
Runs 38 to 43: clock insertion delay, area recovery and repair margin
=====================================================================

1 Insertion delay and the derates
=================================

Sign-off 11 (run 37) missed setup by 0.190 ns, from lane 1's
``u_grid.mask_q[4]`` to ``u_cut.boundary_x[23]``. Its launch clock arrived
at 4.787 ns and its capture clock at 4.193 ns (11.463 ns less the period).
The two clock paths share only the clock port and its first buffer, so
clock reconvergence pessimism gives back 0.046 ns, and the 5% late and
early derates of the constraints (section "Timing constraints" of the
specification) charge about 0.45 ns to the rest of the two paths. The
registers' insertion delay was 4.6 ns at the slow corner against a period
of 7.27 ns. Most of the tree is runs of ``sg13g2_buf_16`` every 100 um
(five in a row on each first-level branch) and delay buffers that balance
the plain registers against the gated ones.

Three clock-tree stages ran on run 37's placed database, each with one
change to ``flow/cts.tcl`` and 8 threads. The figures are those of the
tree stage's report (placement estimates, slow corner for the registers'
median, both corners for hold).

==========================  ===========  ==========  ===========  ==========================
Run, tree                   Registers'   Hold        Tree stage   Global route
                            median (ns)  buffers     WNS, TNS     WNS, TNS (ns), overflow
==========================  ===========  ==========  ===========  ==========================
37, buffers every 100 um    4.617        2,622       -0.09, -0.6  -0.38, -12.2, 0
38, gate groups in 200 um   4.045        1,993       -0.09, -0.7  -0.25, -10.8 (stopped)
39, and buffers every       3.301        1,493       -0.14, -1.0  -0.19, -5.3, 0
300 um
40, buffers every 500 um    ..           ..          stopped      ..
==========================  ===========  ==========  ===========  ==========================

Run 38's global-route stage was stopped after its last legalization,
before its second antenna round. Run 40's tree stage stopped in
the macro branch ("no tree net is early enough for the offset"): with
fewer buffers the register tree had no net early enough to tap the
macros' lead from. Run 39's setting (300 um) is the flow's. Its registers'
median is 3.30 ns at the slow corner and 1.43 ns at the fast corner
(run 37: 4.62 and 1.94 ns), and it needs 1,129 fewer hold buffers than run
37, since the derates of a shorter tree open less hold between branches.

2 Clock gate copies within 200 um
=================================

Sign-off 11 read 200.6 ps of clock slew at the typical corner on three
clock pins of lane 0's input register. They hang on the leaf net of one
copy of the lane's input clock gate, whose 15 registers the tree stage had
grouped over 764 to 2,394 um of the lane's band: the group of 16 was
halved by count only, and one register lay 1.2 mm from the others. The
gate copies are now also halved while a group spans more than 200 um
(``split_by_place`` in ``flow/be_clock.tcl``), which gives 914 copies
against 749. The effect on the sign-off slew is given with run 43 in
section 6.

3 Routed clock balance and the project's clock check
====================================================

- The repair stage's trunk step compares the two branches of the first
  split of ``clk`` on the routed block and takes delay buffers out of the
  later one. On run 37 the plain registers' branch was 0.42 ns late, but
  its chain began with a pad of the tree stage (``clkpad_120485``), which
  ended the search, and nothing was taken out. Pads now count as part of
  the chain. On run 39 the branches were 0.125 ns apart; the first buffer
  of the chain was slower than that less the tolerance, and none was
  taken out.
- No balancing buffer is taken out where its driving net would then drive
  more than 8 pins. The 10-pin net of run 37's clock check,
  ``clknet_5_24_0_clk``, drove five pads and a delay buffer; the other
  four pins were antenna diodes, which this guard does not prevent.
- The setup-driven skew step writes each register that it moves on
  purpose to its report (``delayed register`` for a buffer at its clock
  pin, ``early register`` below a buffer taken out), with the endpoint
  that needs it. The project's clock check reads that list, prints each
  such register with its offset from the median and the endpoint, and
  judges the 0.30 ns register skew on the others. It fails if a register
  listed as delayed has no such buffer at its clock pin; its self-test
  runs it with such a list and sees that failure. On run 37's final
  database, with its 86 delayed registers taken apart, the other
  registers still spread over 0.789 ns (3.803 to 4.592 ns).

On run 39's routed block the registers arrived between 2.754 and 3.514 ns
(median 3.007 ns) at the slow corner, and 2.754 to 3.437 ns after the
balance's three rounds took out 301 late pads; the macros led the median
by 0.622 ns.

4 Area recovery at placement
============================

The project's utilization check holds the placed design to 46% within
2.5 points; run 37 placed 48.55%. The placement stage now ends with
``repair_timing -recover_power``, which downsizes cells on paths with
slack, and legalizes the changed cells. Both runs below placed the netlist
of run 37 from a clean global placement with 8 threads.

======================  ===========  =============  ============  ===========  ==============
Run                     Resized      Placed         Placed WNS,   Tree stage   Global route
                        cells        utilization    TNS (ns)      WNS, TNS     WNS, TNS
======================  ===========  =============  ============  ===========  ==============
37, no recovery         ..           48.55%         -0.23, -3     -0.09, -0.6  -0.38, -12.2
41, 10% of the paths    399          48.51%         -0.24, -4     stopped      ..
42, 40% of the paths    1,609        48.45%         -0.23, -13    -0.05, -0.2  -0.21, -3.1
======================  ===========  =============  ============  ===========  ==============

Run 42 (with the tree of run 39) is within the band by 0.05 points and its
global-route figures equal run 39's within 0.02 ns, so 40% is the flow's
setting.

5 The repair stage on run 39's routed block
===========================================

Run 39 routed with 0 router violations and one antenna net, and sign-off's
extraction read -0.32 ns (TNS -10.6 ns) and hold +0.12 and +0.07 ns
(run 37: -0.45 ns, TNS -19.6 ns). The repair stage ran on this block in
three forms.

====================================  ===============  ===============  ==========================
Repair stage                          Estimated after  Routed and       Changes
                                      repair (ns)      extracted (ns)
====================================  ===============  ===============  ==========================
without margin                        0.00             -0.14, TNS -1.5  86 cells added, 34 resized
setup margin 0.1 ns                   +0.02            -0.11, TNS -0.5  86 added, 125 resized
second pass on the margin pass        +0.09            stopped          17 added, 35 resized
====================================  ===============  ===============  ==========================

Both first passes took out 302 balancing buffers and put 56 buffers at
clock pins. The margin is the flow's setting. The second pass, on the
first pass's routed and extracted block, stopped in detailed routing with
DRT-0352 ("Input route guides are congested"), after its incremental
global route had reported congestion; it is not part of the flow.

After the margin pass the endpoints that still fail are lane 3's held
store, from ``offer_low[1]`` and ``pending_low[13]`` to ``offer_low``
(seven endpoints, -0.111 to -0.044 ns), and lane 1's boundary sum
(-0.012 ns). The offer registers load from themselves, so the skew step,
which moves one register's clock, cannot help that loop; sizing had
reached its limit on the estimates.

6 Run 43 and sign-off 12
========================

Run 43 is ``make signoff`` from a clean clone of commit f5e3953 with an
empty HOME, 8 threads a stage, started at 20:55 and ended after the
self-tests of the project's checks 2 h 52 min later (exit status 2, from
the failing clock check; every self-test passed, the clock check's new
one included) (place
1,442 s, tree 673 s, global route 820 s, detailed route 3,103 s, repair
stage 1,471 s, the sign-off run about 28 minutes). During its tree
stage's reports the clone was moved on to commit 515e58a, which changes
only ``signoff/pending`` and this record, so that sign-off read the
pending rows that match this flow (the clock row of sign-off 11 no longer
failed, and ``--record`` makes the record row void). No stage input
changed. Its placed and tree stages equal run 42's figure for figure.

==================  =========  ==========  =============================
Stage               WNS (ns)   TNS (ns)    Other
==================  =========  ==========  =============================
placement           -0.23      -13         48.45% placed
clock trees         -0.05      -0.2        hold +0.07 ns fast
global route        -0.21      -3.1        overflow 0
detailed route      -0.29      -4.9        0 router violations
repair stage        -0.09      -0.3        149 cells added, 56 resized
sign-off 12         -0.085     -0.26       hold +0.011 ns fast
==================  =========  ==========  =============================

Sign-off 12 ended ``SIGNOFF OPEN``: 27 checks pass, among them clocks
(clock-pin slew at most 66.1 ps, port-register skew 0.394 ns), hold at
every corner, antenna, routing, DRC (0 markers), LVS, IR (1.584% on VDD,
1.55% on VSS, at 312.7 mW), electrical, equivalence, gate-level
simulation, bench, coverage and mutants. The record check is void in a
run that records, and ``runs/signoff.csv`` holds this run's figures.
Setup misses by 0.085 ns on 12 of 28,009 endpoints (TNS -0.26 ns):

=========  ====================================  =================================
Slack      Start                                 End
=========  ====================================  =================================
-0.085 ns  lane 3 ``u_held_store.pending_open``  lane 3 ``u_held_store.offer_low``
           ``[4]``                               ``[15]``
-0.040 ns  ``u_shot_in.input_data[49]``          ``u_dispatch.broadcast_record``
                                                 ``[112]``
-0.031 ns  lane 3 ``pending_open[4]``            lane 3 ``offer_low[7]``
-0.029 ns  ``u_shot_in.input_data[25]``          ``u_dispatch.broadcast_record``
                                                 ``[137]``
-0.022 ns  lane 1 ``u_grid.mask_q[4]``           lane 1 ``u_cut.boundary_x[23]``
=========  ====================================  =================================

The project's checks on the same database: reset, scan, floorplan, taps
and utilization pass (48.45% placed, 53.86% final: clock trees 3.88,
hold padding 0.59, repair and resizing 0.79, diodes 0.14 points). The
clock check fails on three figures. The register skew is 0.742 ns
(2.629 to 3.370 ns) with the 89 registers that the skew step moved on
purpose listed apart; the macro clock pins lead the register median by
0.290 to 0.707 ns (median 0.558 ns); and ``clknet_clk_macro_column_3``
drives 15 pins, five buffers and ten antenna diodes that the global-route
stage's antenna repair put on the long macro column net.

7 Still open
============

- Setup: the held store's offer loop in lane 3 reads from and loads the
  same registers, so neither sizing nor a clock offset closes it; it
  needs a shorter loop in the RTL (a change after freeze, with its
  review) or a repair that works on routed figures. The input register
  into the dispatch spans the west column to the dispatch, about 2 mm.
- The repair stage's estimates for changed nets read 0.13 to 0.14 ns
  better than the routed result on runs 39 and 43; a second pass on its
  own extraction stopped with DRT-0352.
- Clock check: the routed register spread (0.74 ns) is wider than the
  tree stage's estimate (0.20 ns on run 39); diodes on clock nets need jumpers or
  clock nets on upper layers.
