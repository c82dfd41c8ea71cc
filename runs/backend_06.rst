================================================================
Runs 25 and 26: the repair stage after routing and the cut sizes
================================================================

1 Changes to the flow
=====================

Run 25 is a ``make signoff`` from a clean clone on a new machine, with
8 threads a stage. It was started on commit 94ddd44 and brought forward
to 85f63c0 after placement and to 576af37 after its global-route
stage's first try (the last row below). Its clock-tree stage ran on
85f63c0, whose clock-tree files equal 576af37's, and the later stages on
576af37. The changes:

========================================  ==========================================================
Change                                    Cause
========================================  ==========================================================
The route stage writes ``route.odb``      sign-off's routing check: ``extract_parasitics`` drops the
before any extraction (commit 85f63c0)    router's patches from the stored wires. Runs 19 and 21
                                          extracted in the route stage before writing its database,
                                          and sign-off 3 and sign-off 4 then found 19,476 and 19,097
                                          routing faults, nearly all of them minimum-area faults
The repair after routing is a stage of    in-session repair stopped twice: a segmentation fault on
its own (``eco.odb``, ``flow/eco.tcl``)   run 19's trial and RSZ-0074 ("Failed to build tree from
                                          global routes") on run 24
The repair keeps placement estimates      RSZ-0074 came from global-route estimates of a net whose
for the nets it changes, and the route    routes, restored from guides, reached 1 of its 4 pins
stage's extraction for all others
The wires of every net whose pins         the router lays those nets again from the incremental
changed or moved are taken out            global route
Antenna repair on the global routes       run 25's first try stopped in ``repair_design`` with
before the first parasitic estimate       EST-0104 ("inconsistent parasitics state"): the estimator
(commit 576af37)                          marks each net that a diode joins, and a full estimate
                                          does not clear the marks
========================================  ==========================================================

Run 26 is a ``make back-end`` from a clean clone of commit 20d53ea, which
adds one RTL change to run 25's files (section 4).

2 Run 25
========

Stage times on this machine: synthesis 68 s, placement 567 s, clock
trees 528 s, global route 1,179 s, detailed route with the antenna
rounds 2,995 s, repair stage 1,775 s (run 24 on the earlier machine:
180 s, 1,459 s, 1,368 s and 2,067 s for the first four).

Global-route stage, slow corner, the fitted wire estimates:

=========================================  ========  =========  =========  =========
Point of the stage                         WNS (ns)  TNS (ns)   Hold slow  Hold fast
=========================================  ========  =========  =========  =========
after global routing and antenna repair    -3.20     -192.3     -0.39      -0.34
after ``repair_design``                    -3.09     -262.1     -0.39      -0.34
after setup repair                         -0.32     -22.4      -0.39      -0.34
after hold repair                          -0.32     -22.3      -0.04      -0.17
after legalization                         -0.95     -26.7      -0.04      -0.17
after setup repair on the legal placement  -0.33     -13.7      -0.04      -0.17
after hold repair on the legal placement   -0.33     -13.7      +0.15      +0.09
after legalization and the second antenna  -0.33     -15.6      +0.15      +0.09
round (end of stage)
=========================================  ========  =========  =========  =========

The antenna repair on the global routes found 342 nets before timing
repair and left none (323 diodes, 28 s), and 17 nets after it (7
diodes, 21 s); the stage ended with 1,612 diodes, 1,282 of them beside
macro pins, and 36 global-route cells over capacity. Legalization after
the first hold repair cost 0.63 ns, and the repair on the legal
placement won it back (run 24's stage, which ended after that
legalization, read -0.62 ns).

Route stage: the router ended its ten passes with no violation. The
antenna check then found 53 nets (run 21: 321), and the rounds left 2, 2
and 1. The net left is a clock net, ``clknet_7_60_0_clk_regs``: a
``sg13g2_buf_16`` drives five balancing buffers up to 700 um apart, and
the input of ``clkpad_16020288`` reads a cumulative area ratio of 281.8
on Metal3 against 200, with two diodes 11 um and 15 um from it.

Repair stage (``eco_stages.txt``), slow corner, sign-off's extraction
and, for the changed nets, placement estimates:

===================================  ========  =========  =========  =========  =======
Point of the repair stage            WNS (ns)  TNS (ns)   Hold slow  Hold fast  Cells
===================================  ========  =========  =========  =========  =======
routed, extracted                    -0.68     -19.9      +0.09      +0.05      101,504
after setup repair, sizing only      -0.47     -2.1       +0.09      +0.05      101,504
after hold repair                    -0.47     -2.1       +0.09      +0.05      101,504
after routing the repair, extracted  -0.67     -8.6       +0.09      +0.05      101,507
===================================  ========  =========  =========  =========  =======

The repair resized 129 cells (131 up) and swapped pins on 115, took
the wires of 500 nets out, and the router laid them again to no
violation; the antenna rounds left the same clock net. It ran without
an error in a new session on the routed database. Extracted again,
the repair's gain is 0.01 ns of WNS and 11.3 ns of TNS: the placement
estimates of the 500 changed nets promised 0.21 ns that their routes
did not give.

The worst classes of the routed block before the repair, slow corner
(``route_func_timing.txt``):

=============================================================  ==========
Path                                                           Slack (ns)
=============================================================  ==========
lane 0 ``u_grid.mask_q[7]`` to ``u_cut.cut_piece[78]``         -0.68
(the piece height)
``u_shot_buffer.pin_valid`` to a queue clock-gate clone        -0.56
lane 3 ``u_held_store.offer_high[5]`` to ``offer_low[10]``     -0.44
``u_dispatch.broadcast_record[98]`` to lane 0                  -0.39
``u_grid.cross_x``
lane 1 ``u_held_store.result_release`` to ``u_weight.weight``  -0.35
=============================================================  ==========

3 The cut stage's piece sizes
=============================

On run 25's global-route database (placement estimates, the probe in a
session of its own), the path from lane 0's ``u_cut.y_select`` to
``cut_piece[79]``, the top bit of the piece height, ran through 30
gates of a carry chain. The RTL selects between two sizes that are
each added to 1: the bottom height from the grid register and the top
height from the last delta. Synthesis shared one incrementer between
them and put the select ahead of its carry chain. Timed without wires
on the synthesized netlist (``sta``, slow corner):

===========================================  ====================  ===================
Path                                         Before (run 25 RTL)   After (commit 20d53ea)
===========================================  ====================  ===================
worst path from ``y_select``                 +1.10 ns              +5.08 ns
worst path from ``x_select``                 +1.17 ns              +5.08 ns
worst path to lane 0 ``cut_piece[79]``       +1.10 ns (from        +1.76 ns (from
                                             ``y_select``)         ``delta_y[1]``)
===========================================  ====================  ===================

The right piece's width and the top piece's height now load with the
boundary register, one edge after the grid register, as the boundary
does, since those pieces never come first. The bench passed 16 of 16
tests, coverage passed, and the mutants passed with the one listed
survivor (29 of 30 in the general draw, 96.7%), on a scratch copy of
that commit.

4 Run 26
========

Run 26 runs the files of run 25 on the RTL of section 3. Its stage
times: synthesis 90 s, placement 570 s, clock trees 667 s, global route
1,968 s, beside run 25's routing.

=========================================  ========  =========  =========  =========
Point of the stage                         WNS (ns)  TNS (ns)   Hold slow  Hold fast
=========================================  ========  =========  =========  =========
clock trees (placement estimates)          -0.29     -2.9       +0.18      +0.09
after global routing and antenna repair    -1.89     -244.2     -0.49      -0.34
after setup repair                         -0.73     -41.0      -0.49      -0.34
after hold repair and legalization         -0.71     -51.5      +0.21      -0.04
after setup and hold repair on the legal   -0.58     -33.8      +0.21      -0.01
placement
after legalization and the second antenna  -0.92     -39.9      +0.21      -0.01
round (end of stage)
=========================================  ========  =========  =========  =========

The y_select class is gone; the worst paths at the end of the stage are
lane 0's ``u_grid.mask_q[5]`` to ``u_cut.boundary_y[20..23]`` (-0.92 ns to
-0.67 ns, the boundary adder) and a held store's ``from_merged`` to
``result_width[15]`` (-0.59 ns). The last legalization cost 0.34 ns,
and the hold repair at the fast corner ended 0.01 ns short of its
target. Run 25 read -0.18 ns after its clock trees and run 26 -0.29 ns,
so the placement, not the RTL change, sets the larger part of this
difference; a single run does not separate the two.

5 Sign-off 5
============

Sign-off 5 is the whole ``signoff run`` of run 25's final database, run
at 6 jobs beside run 26 (17:05 to 17:35), with the own checks after it.

==============  =======  ==================================================================
Check           Verdict  Figures
==============  =======  ==================================================================
slack           open     setup -0.669 ns in func at the slow corner, lane 0 ``y_select`` to
                         ``cut_piece[79]``, 111 of 26,373 endpoints, TNS -9.85 ns; shift
                         +0.69 ns; output hold -0.021 ns at the fast corner on 13
                         ``piece_data`` ports (func and shift); hold +0.008 ns typical and
                         +0.089 ns slow
electrical      open     1 pin over slew: lane 0 bank 0 ``B_ADDR[1]``, 0.883 ns at the slow
                         corner (limit 0.595 ns) and 0.535 ns at the typical (limit 0.476
                         ns); no capacitance fault
antenna         fail     1 net: ``clknet_7_60_0_clk_regs`` at ``clkpad_16020288/A``, ratio
                         281.79 against 200 on Metal2
routing         pass     no open, short or rule fault in 100,573 signal nets; the check
                         fails only on its pending row, which is now removed
drc             pass     0 markers in 590 rules of the kit's main deck; fails only on its
                         pending row, now removed
clocks          fail     port-register skew 0.596 ns against 0.5 at the slow corner
                         (``u_shot_in.input_data[26]`` at 4.617 ns, mean 4.021 ns, 10 of
                         1,240 port registers over; 0.427 ns typical, 0.326 ns fast);
                         clock slew 170.2 ps against 150 ps at the typical corner on 3
                         held-store register clock pins
ir              pass     1.549% on VDD, 1.481% on VSS, at 304 mW of the power-virus run
21 more         pass     design, size, structure, equiv, crossings, placement, bench, grid,
                         coverage, macros, parasitics, corners, lvs, power, rtl, exceptions,
                         constrained, sdc, gatesim, mutants, goals
record          open     ``runs/signoff.csv`` is not recorded
==============  =======  ==================================================================

The routing check passes for the first time since sign-off 2, with
sign-off 2's kind of database: written before any extraction. Sign-off
3 and sign-off 4 had read databases written after ``extract_parasitics``
in the route stage. The DRC's Metal2 markers of sign-off 4 are gone
with them. Own checks on the same database: floorplan, taps, reset,
scan and utilization pass (48.02% placed against 46 +- 2.5, 52.99%
final, of which the clock trees add 3.38 points, hold padding 0.89,
repair and resizing 0.55 and antenna diodes 0.15); the clock check fails
on ``clknet_clk_macro_column_3``, which drives 13 pins against 8, and on
the macro clock lead, 0.329 to 0.462 ns against 0.50 +- 0.15 ns; the
register skew is 0.253 ns against 0.30 ns. Every own check failed on its
broken input in the self-tests.

6 Port budgets and the corners of a session
===========================================

The constraints refer each port budget to the register clock pin whose
arrival lies nearest the mean, and they choose that pin when they are
read. The flow's stages read them before any parasitics, and with both
corners loaded; sign-off loads one corner a session and reads its
extraction first. On run 25's repaired database, the output hold of
``piece_data[117]`` read:

==================================================================  ===========
Session                                                             Slack (ns)
==================================================================  ===========
both corners, constraints before the extraction (the flow until     +0.070
now)
fast corner alone, constraints before the extraction                -0.135
fast corner alone, extraction before the constraints                -0.021
sign-off 5                                                          -0.021
==================================================================  ===========

The hold stage at the fast corner alone (``flow/eco_hold.tcl``, commit
b32e604) reads the extraction first. Tried on run 25's repaired database
(the commit's stage file, 6 threads), it read -0.021 ns (TNS -0.104 ns),
added 90 hold cells, took out the wires of 180 nets, and the router laid
them to no violation; the antenna rounds found 1 net and then none, so
the clock net of section 2 was cleared too. Extracted again, fast hold
read +0.048 ns. This trial database was not put through sign-off. The
repair stage and the stage reports now read the parasitics before the
constraints as well (commit 8dc3604): on run 25's final database the
report then reads fast hold -0.03 ns and TNS -9.4 ns, against +0.05 ns
and -8.6 ns before, and sign-off 5's -0.021 ns and -9.85 ns.

Run 26's route stage (the stage times: detailed route with the antenna
rounds 3,243 s, repair stage 1,717 s, hold stage 36 s) read, with
sign-off's extraction:

=============================================  ========  =========  =========  =========
Point                                          WNS (ns)  TNS (ns)   Hold slow  Hold fast
=============================================  ========  =========  =========  =========
routed, extracted (antenna rounds 40, 1, 1)    -0.95     -39.2      +0.15      -0.05
repair stage, after ``repair_design``          -1.16     -94.6      +0.15      -0.05
(placement estimates for 8 new cells' nets)
after setup repair, sizing only                -0.46     -12.4      +0.15      -0.05
after hold repair                              -0.46     -14.2      +0.15      +0.05
after routing the repair (485 nets),           -0.96     -23.9      +0.17      +0.03
extracted
hold stage, fast corner alone (no repair)      ..        ..         ..         +0.005
=============================================  ========  =========  =========  =========

The repair stage's ``repair_design`` found no slew or capacitance fault
under the extraction and still added 8 cells (fanout), which its
placement estimates read 0.21 ns worse; the sizing then promised
-0.46 ns, and the rerouted, extracted block gave -0.96 ns, no better
than routed. As on run 25, the estimates of the changed nets do not
hold once they are routed. The worst paths after routing are lane 0's
``u_grid.mask_q[5]`` to ``u_cut.boundary_y[20..23]`` (-0.95 ns to
-0.76 ns), lane 1's ``mask_q[8]`` to ``u_grid.cross_y`` (-0.78 ns), a held
store's ``result_merge`` to ``u_weight.weight[3]`` (-0.66 ns) and
``u_shot_in.input_data[25]`` to the broadcast record's end coordinate
(-0.61 ns): the subfield mask, a static configuration copy, on adders
into the grid and boundary registers.

7 Sign-off 6
============

Sign-off 6 is the ``make signoff`` of run 26 in its clone: the stages
to detailed routing ran commit 20d53ea, the repair stage commit 66dd1f7,
and the hold stage at the fast corner, fill, GDS and the sign-off run
commit 0063bb6 (with that commit's pending rows), 18:07 to 18:35. It
passes 24 checks and fails on four:

==============  =======  ==================================================================
Check           Verdict  Figures
==============  =======  ==================================================================
slack           open     setup -0.963 ns in func at the slow corner, lane 0
                         ``u_grid.mask_q[5]`` to ``u_cut.boundary_y[23]``, 100 of 26,646
                         endpoints, TNS -21.4 ns; hold passes at every corner (fast
                         +0.005 ns)
electrical      pass     no slew or capacitance fault; the check fails only on its pending
                         row, now removed
antenna         open     1 net, ``u_feedthrough.stage1_data[102]`` at a scan input of
                         ``stage1_data[118]``, ratio 341.8 against 200 on Metal2
clocks          open     port-register skew 0.692 ns against 0.5 at the slow corner
                         (``u_shot_in.input_data[26]`` at 4.601 ns, mean 3.909 ns, 30 of
                         1,239 over); clock slew 128.7 ps passes
ir              pass     1.558% on VDD, 1.487% on VSS, at 305 mW
record          open     ``runs/signoff.csv`` is not recorded
==============  =======  ==================================================================

Routing, DRC, LVS, equivalence, gate-level simulation, bench (16 of 16),
coverage and mutants pass on the RTL of section 3. Own checks:
floorplan, taps, reset, scan and utilization pass (48.13% placed, 53.28%
final); the clock check fails on ``clknet_clk_macro_column_2`` (13 pins
against 8) and the macro clock lead (0.296 to 0.412 ns against 0.50 +-
0.15 ns); register skew 0.229 ns passes. The self-tests caught every
broken input.

8 Run 27: the repair stage of commit 8dc3604
============================================

Run 27 is a clone of commit f138dc0 that starts from a copy of run 26's
database folder, so that only the stages whose input files changed ran
again: the stage reports, the repair stage (parasitics before the
constraints, the shared net procedures), the hold stage, fill, GDS and
sign-off. Run 26's routed block read -0.95 ns (TNS -37.5 ns) in the
route stage's report with the parasitics read first, against TNS -39.2
ns before.

=============================================  ========  =========  =========  =========
Point of the repair stage                      WNS (ns)  TNS (ns)   Hold slow  Hold fast
=============================================  ========  =========  =========  =========
routed, extracted                              -0.95     -37.5      +0.15      -0.05
after ``repair_design``                        -1.16     -92.9      +0.15      -0.05
after setup repair, sizing only                -0.46     -12.3      +0.15      -0.05
after routing the repair, extracted            -0.98     -20.9      +0.17      +0.04
hold stage, fast corner alone (no repair)      ..        ..         ..         +0.045
=============================================  ========  =========  =========  =========

The stage ran without an error in 1,655 s, and the repair stage's
two-corner reading of fast hold (+0.04 ns) now agrees with the
fast-corner stage's (+0.045 ns); run 26's stage had read +0.03 ns where
the fast-corner stage read +0.005 ns.

Sign-off 7 is the ``signoff run`` of run 27 (19:37 to 20:00): SIGNOFF
OPEN, 25 checks passed, and every failing item stands on a pending row.
Setup -0.983 ns in func at the slow corner (lane 0 ``u_grid.mask_q[5]``
to ``u_cut.boundary_y[23]``, 94 of 26,646 endpoints, TNS -20.9 ns); hold
passes at every corner (fast +0.045 ns); one antenna net,
``u_feedthrough.stage1_data[102]``, as on sign-off 6; port-register skew
0.696 ns (30 of 1,239 over); IR 1.558% on VDD and 1.487% on VSS at 305.2
mW; electrical, routing, DRC, LVS, equivalence and gate-level simulation
pass. The own clock check fails as on run 26 (13 pins on a macro column
net, macro lead 0.296 to 0.412 ns); the other own checks and every
self-test pass.

9 Open
======

- Setup: the worst classes move with each placement. Run 25's routed
  block missed on the shared incrementer (now removed), run 26's on the
  subfield mask into the boundary and grid adders; the held stores'
  offer and result paths and the dispatch's end coordinates follow at
  -0.2 to -0.7 ns. The mask is a static copy of configuration; its
  adders are the next RTL candidates.
- Legalization after hold repair at global routing costs 0.3 to 0.6 ns on
  each run; the second repair on the legal placement wins it back only
  when its own legalization moves little (run 26: 0.34 ns lost again).
- The repair stage resizes against placement estimates of the changed
  nets, and rerouting those nets gives the gain back (runs 25 and 26). A
  trial without any estimate stopped with a segmentation fault in
  ``repair_timing``.
- Port-register skew: ``u_shot_in.input_data[26]`` and its neighbours
  are clocked up to 0.69 ns after the mean at the slow corner on both
  runs; the clock-tree stage does not yet balance port registers apart.
- The macro clock lead reads below 0.35 ns in the own check on both runs,
  and a macro column's clock net drives 13 pins.
- One antenna net is left after the rounds on each run, a different net
  each time, on Metal2.
- The hold stage repairs only a miss; run 26 passed with +0.005 ns, so
  it has no margin.
