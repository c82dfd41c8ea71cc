=========================================================================
Runs 49 to 51: handshake and column wrap, top-metal straps, power window
=========================================================================

1 Changes
=========

Two RTL defects were mended after run 47, so the block was laid out
again from synthesis. The following table lists every change that the
new runs carry against run 47.

==========================  ===============================================  =========
Part                        Change                                           Commit
==========================  ===============================================  =========
AXI slave                   a transfer is taken only on an edge with ready   57b3c81
                            and valid both high; a write offered and
                            withdrawn in the AXI reset was performed
cut stage                   the column after the last is column 0 (c + 1     57b3c81
                            modulo 2^(24-s)); such a shot closed every
                            entry
repair stage                setup sizing with a 0.2 ns margin instead of     57b3c81
                            0.1 ns (trial B of record "Runs 44 to 48")
power grid                  a TopMetal1 and a TopMetal2 strap beside each    ca2ff33
                            top-metal stripe (section 2)
sign-off power window       power from the first shot offered to the last    5886b03
                            piece sent (``traffic_start_ns`` to
                            ``traffic_end_ns``), not over the whole run
placement, run 51 only      area recovery over every path with slack         not kept
==========================  ===============================================  =========

The bench cases of both defects fail on the RTL of run 47 and pass on
the new RTL (verification document, section 2).

2 Power window and straps
=========================

Sign-off 13 solved the drop at the mean power of the whole power-virus
simulation, 21,486 ``clk`` cycles, of which the traffic from the first
shot offered to the last piece sent takes 20,019. The other cycles hold
the resets, the configuration, its read-back and the drains, in which no
shot is cut and no held-store macro is accessed. Run 47 kept 1.8% of
power to the VDD limit, so the drop at the traffic's own power could
not be shown to pass. The virus run now prints the two times as figures,
and the sign-off configuration takes the power between them.

The drop of run 47 rose from about 6 mV at the taps to 18.9 mV in the
middle of the die, over a plateau more than 1,800 um wide (power grid
record, section 5). Most of it builds up in the top-metal mesh between
the taps on the north and south edges and the middle rows. A resistive
model of the mesh alone (TopMetal1 and TopMetal2 stripes and ring, fed
at the ten taps, with the rail current spread evenly over the stripes)
put the mesh's part of the worst drop at 15.4 mV. With a TopMetal1
strap beside each stripe it read 11.0 mV, and with straps on both
layers 9.5 mV. The straps need no cut below TopMetal1, so they take no
signal track, and the grid stage adds them after ``pdngen``.

On run 49's final database, sign-off 14 reads 1.132% on VDD and 1.097%
on VSS at 334.8 mW over the traffic. The same solve with the straps
taken out of a copy of that database (``make ir-without-straps``) reads
1.692% and 1.618% at 334.6 mW, so without the straps both rails would
fail. The figures by rail are in the power grid record, section 5::

    fail drop/VDD: 1.692 % (at most 1.6), 20.3 mV at clkbuf_leaf_155_clk (2638.32, 683.672)
    fail drop/VSS: 1.6176 % (at most 1.6), 19.4 mV at clkbuf_5_13_0_clk (1448.88, 1194.09)
    drop/VDD 1.1324 % (at most 1.6), 13.6 mV at clkbuf_leaf_155_clk (2638.32, 683.672)
    drop/VSS 1.0971 % (at most 1.6), 13.2 mV at clkbuf_5_13_0_clk (1448.88, 1194.09)

3 Runs
======

Every run below used 8 threads a stage. The following table lists what
each run was and where it ended.

=====  =======  ======================================  ==================================
Run    Commit   Flow                                    End
=====  =======  ======================================  ==================================
49     ca2ff33  as run 47, with the changes of          ``make signoff``, sign-off 14
                section 1
50     not      as run 49, wire-length global           stopped after placement
       kept     placement
trial  not      run 49's global placement, area         placement only
       kept     recovery over every path with slack
51     not      as run 49, with the trial's placement   stopped after global route
       kept
=====  =======  ======================================  ==================================

Runs 49 and 50 were first started at commit 57b3c81 and stopped in the
grid stage when the straps were added. Their restarts at ca2ff33 took
synthesis, scan and floorplan from that first start, whose stage inputs
were the same. Run 49's clone was moved to commit d2fb094 during its
global route, and that commit changes no stage input (bench,
documents, sign-off configuration and records only). Run 51 took the
trial's placement, whose script differs from run 51's only in a comment.

Stage by stage run 49 read as follows (slow corner; placement and tree
stages with placement estimates, global route with its own estimates,
detailed routing and later with sign-off's extraction).

======================  =============  =============
Stage                   Run 47         Run 49
======================  =============  =============
placement               0.00, 0        +0.01, 0
clock trees             -0.08, -0.3    0.00, 0
global route            +0.06, 0       -0.04, 0.0
detailed route          +0.01, 0       -0.20, -0.4
repair stage            0.00, 0        +0.09, 0
sign-off setup          +0.000136      +0.087
======================  =============  =============

The global-route stage used all three of its rounds and ended at
-0.04 ns, with 15 cells over capacity after the first route, which the
later routes cleared (0 router violations). Detailed routing took three
antenna rounds (31, 3 and 1 nets) and left one antenna violation on
lane 0's ``input_data[91]``, which the repair stage's antenna step gave
a buffer of its own. The routed block missed by 0.20 ns on lane 1's
``u_grid.mask_q[7]`` to ``u_cut.boundary_y[23]``. The repair stage's
sizing with the 0.2 ns margin read +0.18 ns on its estimates and
+0.09 ns once routed and extracted, against 0.00 ns for run 47 with
0.1 ns.

4 Placed utilization
====================

Run 49 placed 48.63%, 0.13 points over the band of the project's
utilization check. Two ways to lower it were tried on the same netlist.

===========================================  ==========  ==========  ===============
Placement                                    Placed      WNS (ns)    Global route
                                                                     WNS (ns)
===========================================  ==========  ==========  ===============
timing driven, recovery over 40% (run 49)    48.63%      +0.01       -0.04
wire length, recovery over 40% (run 50)      48.51%      -1.32       ..
timing driven, recovery over 100% (run 51)   48.41%      -0.02       -0.43
===========================================  ==========  ==========  ===============

Run 50's last repair on the legal placement took it from -0.39 to
-1.32 ns, and it still placed over the band, so it was stopped. Run 51
fits the band, but its clock-tree stage read -0.01 ns and its
global-route stage ended at -0.43 ns after its three rounds, where run
49's ended at -0.04 ns. It was stopped there, since the repair stage
wins about 0.3 ns at most. Its worst paths were not studied.

5 Sign-off 14
=============

The sign-off run of ``make signoff`` in run 49's clone is sign-off 14::

    SIGNOFF PASS leerfish_spl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its main figures are given in the following table, and all of them are
in ``runs/signoff.csv``.

=================================  ===================================
Figure                             Sign-off 14
=================================  ===================================
setup, func, slow corner           +0.087 ns
setup, shift, slow corner          +2.060 ns
hold, fast / typical / slow        +0.051 / +0.111 / +0.193 ns
port-register skew, clock slew     0.241 ns, 74.4 ps
static IR drop, VDD / VSS          1.132% / 1.097% at 334.8 mW
DRC, router violations             0, 0
placed cells, cell area            104,274, 1.875 mm2 (53.99%)
bench, latency                     106.91%, 11 cycles
coverage, mutants                  100% / 100%, 96.7% / 100%
=================================  ===================================

The project's checks ran on the same database. The clock check fails on
three figures: register skew 0.491 ns against 0.30 ns, the macro clock
lead 0.233 to 0.814 ns (median 0.679 ns) against 0.50 +- 0.15 ns, and
``clknet_clk_macro_column_2`` with 13 pins, antenna diodes counted. The
utilization check fails at 48.63% placed, and the floorplan check fails
on the same figure. The reset and scan checks pass, and the self-tests
of the reset, scan, clock and utilization checks catch their broken
inputs. ``make signoff`` therefore ended with an error, on the clock,
utilization and floorplan checks.

6 Still open
============

- The project's clock check and placed utilization, as in sections 4
  and 5. Area recovery over every path with slack fits the band, but it
  needs a placement that keeps run 49's timing at global route.
- Run 49 has no hand-off views and no release run, and the integration
  notes still give run 47's port figures.
