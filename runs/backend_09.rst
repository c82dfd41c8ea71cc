======================================================================
Runs 34 to 37: lane input registers, settings paths and the ABC target
======================================================================

1 Lane input registers and the settings paths
=============================================

Sign-off 10 (run 32) missed setup by 0.834 ns. Its worst path ran from
the register file's ``sf_offset_y_value`` of pass 1 to lane 1's grid
register, 905 um away, and with equal clock arrivals the dispatch's
broadcast record still missed by 0.50 ns into lane 0's ``delta_y``, over
up to 2,071 um (record "Runs 32 and 33", section 5). Two changes take
these paths out of the grid stage's cycle.

- Each lane takes the broadcast record into an input register in its own
  band, and the grid stage reads only that register (commit 838817f,
  specification section 6.1). The dispatch keeps one offer flag a lane.
  A lane takes when it is offered the record and its input register is
  empty or its grid stage takes that register's record on the same edge,
  and the dispatch loads the next record on the edge of the last take.
  The change adds 560 flip-flops (4 x 139 and four offer flags) and four
  clock gates, and one cycle of latency (10 for a shot into an empty
  block, 11 on the bench's latency run).
- The paths from a pass's grid settings into its lane's grid stage are
  timed over two cycles for setup, with hold at the launch edge (commit
  8f6f756). A setting changes only on a write that found ``busy`` clear,
  and the first grid load that can use it comes three edges later
  (specification section 8). An assertion in the grid stage fails when
  the grid register loads a shot within two edges of a settings change.
  It holds in the twelve bench runs and fails on a bench mutant that
  writes a setting while 266 shots are in flight.

The placed timing of run 37 (commit 838817f with the constraints of
8f6f756) against run 34 (commit c6e9883, the RTL of sign-off 10) is
listed below for the worst path into each lane stage, from
``flow/analysis/stage_paths.tcl``. Depth counts cells other than buffers
and inverters, and distance is the Manhattan distance between the two
registers.

=================  =============================  =============================
Endpoint class     Run 34: slack, depth, um       Run 37: slack, depth, um
=================  =============================  =============================
lane 0 grid        +0.010 ns, 9, 1,659            +0.678 ns, 21, 293
lane 1 grid        -0.086 ns, 24, 905             +0.844 ns, 20, 530
lane 2 grid        +0.117 ns, 9, 613              +0.001 ns, 23, 436
lane 3 grid        +0.191 ns, 9, 760              +0.444 ns, 23, 309
lane 0 cut         +0.042 ns, 24, 492             +0.084 ns, 21, 398
lane 1 cut         +0.040 ns, 22, 585             +0.005 ns, 26, 684
lane 2 cut         +0.015 ns, 23, 299             +0.079 ns, 12, 1,296
lane 3 cut         +0.065 ns, 14, 1,373           +0.232 ns, 22, 553
lane input         ..                             +1.076 ns or more
dispatch flags     +1.041 ns, 9, 1,247            +0.080 ns, 7, 1,219
dispatch record    +0.039 ns, 25, 1,930           +0.011 ns, 29, 2,070
whole block        -0.09 ns, TNS -0.09 ns         -0.23 ns, TNS -2.92 ns
=================  =============================  =============================

In run 34 the grid registers of lanes 0, 2 and 3 were bound by the
lock-step handshake (lane 3's cut stage to every lane's grid load, up to
1,659 um) and lane 1's by the settings. In run 37 every grid path starts
and ends in its lane (293 to 530 um), and the handshake now ends at the
dispatch's offer flags. That path, from lane 3's output skid register
through its stall, cut-stage readiness and take to the dispatch, is the
one-cycle round trip of section 6.1, and it placed at +0.080 ns over
1,219 um and seven cells. The whole block's worst placed path moved to
lane 0's held-store token offer (-0.23 ns), which the clock-tree stage
repaired. Placed utilization rose from 48.13% to 48.55%.

2 Synthesis target and prefix adders
====================================

Yosys fills in ``{D}`` only in its own ABC script, so flow/abc.script
never saw the target of 4.9 ns. Run 35 wrote the target into a copy of
the script (``map -D``, ``upsize -D``, ``dnsize -D``): the netlist was
byte-identical to run 34's. ABC's mapper already reaches no better than
the target in its own delay model, so it maps for least delay with or
without it. Its report shows why the timing-driven sizing does little
here: after mapping, the critical path in ABC's view runs through an
inverter with 588 loads (19.4 ns), which placement buffers anyway. The
target stays written into the script (commit ea92baf), with the same
netlist.

Run 36 mapped every adder's carry chain as a Kogge-Stone tree (Yosys's
``-extra-map +/choices/kogge-stone.v`` in place of its default
Brent-Kung). ABC restructures the logic after that, and the depth of the
grid and cut paths did not fall. The figures at placement against run 34
are listed below, and the change was not kept.

==============================  ======================  ======================
Figure                          Run 34                  Run 36
==============================  ======================  ======================
cells without ABC buffers       72,692                  73,994
synthesized area (no macros)    1,862,777 um2           1,931,283 um2
placed cells, area              89,353, 1.515 mm2       90,936, 1.530 mm2
placed utilization              48.13%                  48.36%
WNS, TNS at placement           -0.09, -0.09 ns         -0.54, -0.85 ns
lane 1 grid (settings path)     -0.086 ns, depth 24     -0.542 ns, depth 28
cut paths, depth                14 to 24                12 to 24
==============================  ======================  ======================

Mapping each lane on its own, so that each has its own critical delay,
needs the lane modules kept apart until mapping. The SystemVerilog
front end hands Yosys one flat module, so this was not tried.

3 Run 37 through sign-off 11
============================

Run 37 is ``make place`` and ``make back-end`` at 8 threads a stage on a
copy of the working tree whose stage inputs equal those of commit
ea92baf: its synthesized netlist is byte-identical to that of a clean
checkout of ea92baf. The first global route stopped on a fault of the
flow, since the router writes no congestion report when no overflow is
left and the stage opened it (fixed in ea92baf), and the stage ran again
with the fixed script. Sign-off 11 is ``signoff run`` with 8 jobs on its
final database, with the testbench of commit e55c86a. It is not one
uninterrupted ``make signoff`` from a clean checkout. Its stages against
run 32 are listed below (WNS and TNS at the slow corner in ns, hold in ns
at the fast corner, each with its stage's parasitics).

==========================================  ========================  ========================
Stage                                       Run 32                    Run 37
==========================================  ========================  ========================
clock trees                                 -0.29, -2.9, 0.09         -0.09, -0.60, 0.09
global route, after its repair              -0.92, -39.9, -0.01       -0.38, -12.2, -0.08
global route overflow                       26                        0
detailed route, extracted                   -0.95, -37.5, -0.05       -0.45, -19.6, -0.12
repair stage, extracted                     -0.83, -8.2, 0.00         -0.19, -1.6, 0.04
sign-off setup, func slow                   -0.834, 73 endpoints,     -0.190, 38 endpoints,
                                            TNS -8.56                 TNS -1.58
sign-off hold, fast                         +0.0036                   +0.037
port-register skew, slow                    0.589 (6 over)            0.460 (0 over)
clock-pin slew, typical                     128.8 ps                  200.6 ps (3 pins)
static drop VDD, VSS at power-virus power   1.550%, 1.480%            1.561%, 1.503%
power-virus power                           303.9 mW                  307.4 mW
stage times: place, tree, global route,     ..                        858, 572, 601,
route, repair (s)                                                     2,908, 1,430
==========================================  ========================  ========================

Sign-off 11 ended ``SIGNOFF OPEN`` with 26 checks passed and slack,
clocks and record open. The failing endpoints by class are listed below.

=====================================================  =========  =========
Launch to capture                                      Endpoints  WNS (ns)
=====================================================  =========  =========
lane 1 ``u_grid.mask_q`` to ``u_cut.boundary_x``       2          -0.190
held store pending state to token offer                25         -0.129
``u_shot_in.input_data`` to ``u_dispatch``             7          -0.117
other held-store and piece pairs                       4          -0.038
total                                                  38         TNS -1.58
=====================================================  =========  =========

The settings and broadcast classes of sign-off 10 are gone, and the
round trip of the take rule is not among the misses. What remains is the
cut stage's three-input boundary sum, the held store's token offer loop
and the path from the input register into the dispatch, each within a
lane or the west column.

The clocks check fails on clock-pin slew (200.6 ps against 150 ps at the
typical corner) at three of lane 0's input registers. Their leaf net
(``clknet_2_3__leaf_g_lane[0].u_lane.input_clock_clone628``) joins a
buffer at x = 1,215 um to registers at 859 um and 2,383 um: the clock
gate copies of the tree stage group 16 registers within one band, and
this group spans most of the band. Port-register skew passes at every
corner (0.460 ns slow, 0.345 ns typical, 0.275 ns fast).

The project's checks on the same database: reset, scan and taps pass.
The scan check first failed on chain 7, whose last flop is now
``u_axi_slave.axi_rdata[9]``, a port register whose Q drives both its
output and ``scan_out[7]``. The tracer wanted ``scan_out[7]`` alone, and
now accepts it among the ports (the shift simulation had passed 128 bits
on the chain), and its self-test still fails on a broken chain.
Utilization fails at 48.55% placed, and the floorplan check with it. The
clock check fails: register skew 0.897 ns (3.803 to 4.700 ns), macro lead
0.276 to 0.570 ns against 0.50 +- 0.15, and one tree net of 10 pins.

4 Estimates against the routed block
====================================

``flow/analysis/estimate_gap.tcl`` timed run 37's routed database (before
its repair stage) once with the route stage's extraction and once with
the placement estimates that the tree stage repairs against. Over the 134
endpoints that miss after routing, the estimates read 0.30 ns better
(median), up to 0.97 ns. The loss is largest where the nets of a path are
long, as listed below. The figure includes the clock nets, whose
estimated arrivals also differ from the routed ones: at the tree stage
the registers spread over 0.33 ns by estimate, and routed over 1.06 ns,
with the gated branch 0.42 ns after the other.

===============================================  =========  ===========  ===========  ==============
Endpoint class                                   Endpoints  Worst (ns)   Median loss  Half-perimeter
                                                                         (ns)         on path (um)
===============================================  =========  ===========  ===========  ==============
held store result to lane 1 weight               11         -0.450       0.745        6,144
shot buffer valid to its queue gates             11         -0.401       0.728        6,153
held store pending state to token offer          71         -0.328       0.259        2,235
grid mask to cut boundary                        5          -0.297       0.444        2,867
input register to dispatch                       13         -0.208       0.369        2,660
===============================================  =========  ===========  ===========  ==============

The repair stage, which repairs on the routed extraction, brought the
first two classes within 0.01 ns (sign-off 11 has two weight endpoints
at -0.007 ns and no queue-gate endpoint). The rest pass through
it with their placed structure.

5 What stays open
=================

Setup misses by 0.190 ns at sign-off 11, against 0.834 ns at sign-off
10, and the block is not signed off. The next run should take the clock
gate copies' groups within a span (the slew fault), balance the gated
and plain branches on the routed clock (the register skew, which the
tree stage cannot see with its estimates), and keep the macro branch's
lead at both corners. The utilization band is missed by 0.05 points
with the lane input registers in, and the timing fix stays in. None
of runs 34 to 37 was one uninterrupted ``make signoff`` from a clean
checkout of the final commit, and ``runs/signoff.csv`` is not recorded.
