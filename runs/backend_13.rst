=======================================
Run 52: shot buffer behind a macro read
=======================================

1 Change
========

A shot that arrived while the previous shot's macro read was still in
flight was written to the macros, although nothing was stored and the
prefetch queue had room. It started a read of its own, so a stream with
up to two idle cycles between shots never went back to the direct path,
and every shot of it took the three macro cycles. In the bench's
queued-burst case (verification document, section 2.3) the shots that
catch up with their ideal ends took 13 cycles on the RTL of commit
311d4b9, against the 10 of the latency table.

Commit 6c66701 gives the read pipeline of the shot buffer a 138-bit
register beside each of its two stages. A shot that arrives with no shot
stored while a read or such a shot is in flight is loaded into the
register of the stage behind the youngest shot in flight and leaves on
the cycle after it. The macros are written only when shots are stored
or the three slots of the prefetch queue are held. The same case then
gives 10 cycles for every shot that catches up. The change adds 276
flip-flops and two clock gates, and synthesis grew by 27,474 um2
(3,347,221 to 3,374,695 um2 with the macros), which is 0.43 points of
the core.

The block was laid out again from synthesis. Outline, pins, grid,
constraints and flow are those of run 49 (record "Runs 49 to 51").

2 Run
=====

Run 52 is ``make signoff`` of commit 6c66701 from a clean clone, with an
empty HOME and 8 threads a stage. It built every stage. The clone was
moved to commit 32678f0 during the clock-tree stage. That commit adds
the queued-burst case to the bench and changes no stage input, so the
sign-off run used the new bench.

Stage by stage run 52 read as follows (slow corner; placement and tree
stages with placement estimates, global route with its own estimates,
detailed routing and later with sign-off's extraction).

======================  =============  =============
Stage                   Run 49         Run 52
======================  =============  =============
placement               +0.01, 0       -0.01, 0
clock trees             0.00, 0        -0.02, -0.04
global route            -0.04, 0.0     +0.01, 0
detailed route          -0.20, -0.4    -0.21, -0.3 
repair stage            +0.09, 0       -0.02, -0.0
sign-off setup          +0.087         not complete
======================  =============  =============

Global routing met the placement's netlist at -2.32 ns on its own
estimates (run 49: -1.68 ns), and its three rounds of repair ended at
+0.01 ns with 106,640 cells. The first route had no overflow, and the
congestion report of the stage's last incremental route lists one gcell
over by one track. Detailed routing
took two antenna rounds (34 nets, then 1) and left no violation. The
routed block missed by 0.21 ns on lane 1's ``u_grid.mask_q[4]`` to
``u_grid.cross_y``, the grid stage's class of run 49's worst path. The
new stage's valid flag ``u_shot_buffer.behind_pin_valid`` to the
dispatch's ``broadcast_record[91]`` read -0.03 ns, through the extra
select ahead of the broadcast register.

Placed utilization is 49.10% (run 49: 48.63%), 0.60 points over the
band of the project's utilization check, of which the stage registers
and their gates take about 0.43 points.

3 Repair stage
==============

The routed repair stage ended at -0.02 ns on sign-off's extraction, with
15 slew faults and 1 capacitance fault at the Liberty limits, where run
49's ended at +0.09 ns with none. Its steps read as follows on the slow
corner (the stage's own report).

=====================================  ===========  ==========
Step                                   WNS (ns)     TNS (ns)
=====================================  ===========  ==========
routed, extracted                      -0.21        -0.3
after the clock balance (419 taken)    -0.03        -0.1
after the setup-driven skew (4 pads)   -3.67        -14.4
after repair_design                    -3.67        -47.5
after sizing, 0.2 ns margin            -0.36        -12.7
routed again, extracted                -0.02        -0.0
=====================================  ===========  ==========

In run 49 the same steps read -3.61 ns after the skew pads and -0.65 ns
after ``repair_design``, and sizing reached +0.18 ns. In run 52
``repair_design`` buffered nine nets (eight over the fanout limit of 8,
antenna diodes counted, and one slew fault) and left the worst slack as
it was. Sizing then started at -1.12 ns on 139 endpoints, the held
store's offer and select registers of lanes 0 and 2, and stopped at
-0.36 ns on 61. Routed and extracted, those paths read better than the
placement estimates for the changed nets, and the block ended at
-0.02 ns. The cause of the -3.67 ns after the skew pads, which run 49
showed too, was not traced. The hold stage found hold met at the fast
corner alone (+0.033 ns) and repaired nothing.

Placed utilization is 49.10% and final 54.58% by the project's
utilization check, against 48.63% and 53.99% for run 49.

4 Sign-off
==========

``make signoff`` started the whole sign-off run on run 52's final
database (sign-off 15). It had not ended when the run was stopped, so no
verdict, no ``runs/signoff.csv`` and no own checks other than the
utilization check above come from run 52. Its checks that had ended by then
passed: design, size, structure, crossings, sdc, equiv, placement,
bench (with the queued-burst case), antenna, grid and coverage.

Sign-off's slack, clocks and electrical checks were also run on their
own on the same database. Slack fails: setup misses by 0.021 ns at the
slow corner in the functional mode (-0.020535 ns), from lane 1's
``u_grid.mask_q[4]`` to ``u_grid.cross_x``, and ``delta_x[22]`` misses
by 0.003 ns. Electrical fails on 15 pins over their slew limit at the
slow corner, the worst 2.53 ns against 2.507 ns at ``fanout45410/A`` and
its antenna diode. On the same database the project's clock check fails
(register skew 0.650 ns, macro lead 0.391 to 0.711 ns,
``clknet_clk_macro_column_2`` with 13 pins), as do the utilization and
floorplan checks, and the reset, scan and tap checks pass.

5 Still open
============

- Setup and the electrical faults of the routed repair. The skew pads
  and ``repair_design`` on the estimated nets are the step to study
  first, and a sizing pass on the repaired block's own extraction is a
  candidate.
- The project's clock check and placed utilization, as for run 49.
  Placed utilization grew with the stage registers of section 1.
- Views, integration notes and release for the new RTL.
