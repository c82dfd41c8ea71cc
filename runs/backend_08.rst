======================================================================
Runs 32 and 33: the two-input boundary sum and setup-driven clock skew
======================================================================

1 Failing paths of sign-off 9
=============================

Sign-off 9's 98 failing setup endpoints were split by the clock arrival
of their launch and capture registers (``sink`` arrivals of the timing
check, slow corner). Of the worst 20 endpoints, 16 had the launch
register's clock after the capture register's, 14 of them by more than
0.2 ns. With equal arrivals the worst path would still miss by 0.49 ns,
and 61 of the 95 register endpoints would still fail, so the skew adds
to a logic miss and does not make it. The registers' arrivals spread from
3.61 ns to 4.46 ns (1% to 99%: 3.69 ns to 4.34 ns), and the clock
insertion is about 4 ns, so the 5% derates of the constraints also take
0.2 to 0.25 ns from each path whose two clock branches part near the
root. The classes are listed in the following table.

=====================================================  =========  =========  ===============
Launch to capture                                      Endpoints  WNS (ns)   Launch less
                                                                             capture (ns)
=====================================================  =========  =========  ===============
lane 0 ``u_grid.delta_y`` to ``u_cut.boundary_y``      4          -0.847     0.45
register file ``sf_offset_y_value`` to ``cross_y``     1          -0.813     0.39
``u_shot_in.input_data`` to ``u_dispatch``             13         -0.491     -0.08 to 0.22
``u_dispatch.broadcast_record`` to ``u_grid``          6          -0.413     -0.26 to 0.47
``u_shot_in.input_data`` to the shot buffer queue      16         -0.277     -0.09 to 0.22
``u_held_store`` pending to offer                      24         -0.150     -0.34 to 0.15
``piece_ready`` to lane 3's slot gate copies           3          -0.157     port
other register pairs                                   31         -0.270     -0.25 to 0.49
=====================================================  =========  =========  ===============

The first class is a cause of its own: the boundary sum
``shot + inner + 1`` adds three 24-bit operands in a ripple of
``nand3`` stages behind the grid register. The second class starts at a
settings register of the west column whose clock passes a balancing
buffer that the repair stage keeps, because taking it out would join a
clock net across a macro row (record "Runs 27 to 30", section 2).

2 Boundary sum with two inputs
==============================

The boundary is ``shot + inner + 1 = (delta & ~mask) + offset + 2^s``,
and ``offset + 2^s`` equals ``offset | 2^s`` since the offset is below
``2^s``. The cut stage now registers that step (16 bits) on every edge
and adds it to the masked delta (commit d918369). The step depends on
the pass settings alone, and settings can be written only while the
block is idle, so a shot always meets the new step. The bench, coverage
and mutants pass on it (16 of 16 tests, 100% lines and branches, 29 of
30 mutants with the listed survivor; run 33's clone, ``make bench``).

Run 33 is ``make signoff`` from a clean clone of commit d918369, 8
threads a stage, brought to commit 6201483 after its route stage
(section 3). Its stages against run 32, which has the three-input sum
and whose stages up to routing equal run 26's, are listed in the
following table (WNS and TNS in ns at the slow corner, hold in ns at the
fast corner, each with its stage's parasitics).

==========================================  ==================  ==================
Stage                                       Run 32 (run 26)     Run 33
==========================================  ==================  ==================
placement, after the second repair          -0.09, -0           -0.08, -1
placed area                                 2,959,343 um2       2,966,834 um2
clock-tree stage                            -0.29, -2.4         -0.39, -5.7
global-route stage, end                     -0.92, -39.9;       -0.96, -59.7;
                                            hold 0.21 slow      hold -0.08 slow
global-route overflow                       26                  290
routed, extracted                           -0.95, -37.5;       -1.07, -70.2;
                                            hold -0.05          hold -0.21
cells after routing                         101,958             103,068
==========================================  ==================  ==================

The boundary class stayed. Routed, run 33's lane 0 ``boundary_y[22]``
failed by 0.90 ns, now from the subfield mask register (``mask_q[5]``),
which reaches every bit of the masked delta ahead of the sum. Run 32's
routed block reads the same endpoint class at -0.95 ns from the same
register. The worst path of run 33 was lane 0's ``cross_y`` from the
dispatch (-1.07 ns), and its global route needed 2,300 hold buffers
against run 26's 1,400, with eleven times the overflow. One placement
against another cannot separate the change from placement noise, but the
change did not remove its class, so it was reverted (commit f9dea39)
and run 33 was stopped in its repair stage.

3 Setup-driven clock skew in the repair stage
=============================================

The repair stage's clock balance (``flow/be_trunk.tcl``) aims every
register at one target. A new step after it (``flow/be_skew.tcl``,
commit 2027e59) moves single registers against the slack that they
have on each side, with the routed parasitics and both corners:

- a chain of ``sg13g2_buf_2`` at the clock pin of a failing endpoint's
  register, one for each 0.09 ns of its need, and no more than the
  setup slack of its own paths out allows at 0.13 ns each and the hold
  at its inputs (scan inputs included) allows at 0.06 ns each, with
  0.05 ns kept on both;
- a balancing buffer out above a failing path's launch register, when
  every register and clock gate below it has the buffer's delay to
  spare at its inputs and the hold of its paths out, no macro lies
  below, and the joined net stays in one macro band.

Port registers are left out, since their skew is the port budgets'. The
new buffers are legalized and routed with the repair. On run 26's routed
block (trial 4, in a scratch folder, 8 threads), 159 buffers went in at
93 registers and one balancing buffer came out. The stage's figures
against trial 3, the same stage without the step, are listed in the
following table. Trial 4 ran the step before its walk up the tree went
through clock gates and before a clock gate's clock pin was left out of
its input slacks; in trial 4 the settings registers' balancing buffer
was kept for its clock gate's inputs, and with the change it is kept only
for the macro row.

==========================================  ================  ================
Repair stage, run 26's routed block         Trial 3           Trial 4
==========================================  ================  ================
balancing buffers out                       306               307
buffers at clock pins                       ..                159
cells added, resized; nets routed again     42, 109; 671      200, 92; 850
router violations, antenna nets             0, 0              0, 0
setup after routing, extracted              -0.85 ns, TNS     -0.83 ns, TNS
                                            -14.7 ns          -8.2 ns
hold at the fast corner, extracted          0.00 ns           0.00 ns
==========================================  ================  ================

The worst endpoints of trial 4 are those whose hold at the fast corner
leaves no room for a later capture: ``cross_y`` of lane 1 (-0.83 ns,
hold 0.12 ns at its input) and the boundary sum of lane 0 (-0.67 ns,
hold 0.20 ns).

4 Run 32 and sign-off 10
========================

Run 32 is ``make signoff`` from a clean clone of commit d01e8f8, 8
threads a stage. After its route stage the clone was brought to the
content of commit f9dea39 (the clock skew step and the targets of
commits 2027e59 and 6201483, without the boundary sum change), and
``make signoff`` was started again, so that its repair stage and every
later stage ran with that commit's files. Every stage input up to
routing is the same in both commits, so the stamps of those stages held,
and a clean checkout of commit f9dea39 gives this database at 8 threads.
Its stages up to routing equal run 26's (the routed figures are those of
trial 3 and trial 4), and its repair stage read the same figures as
trial 4: 307 and 1 balancing buffers out, 159 buffers at clock pins,
200 cells added and 92 resized, 850 nets routed again, -0.83 ns (TNS
-8.2 ns) extracted. The hold stage repaired nothing.

The whole ``signoff run`` (8 jobs, 04:22 to 04:43) ended as follows.

::

    SIGNOFF OPEN leerfish_spl (not signed off): 26 passed; open: slack, clocks, record; not applicable: lock, frozen, rebuilt, levels, faults

Nothing fails outside the pending rows, a first for the block. The
checks are listed in the following table.

==============  =======  ==================================================================
Check           Verdict  Figures
==============  =======  ==================================================================
slack           open     setup -0.834 ns in func at the slow corner, lane 1 ``cross_y``
                         from ``u_regs.g_pass[1].sf_offset_y_value[0]``, 73 of 26,646
                         endpoints, TNS -8.56 ns; shift +0.333 ns; hold +0.0036 ns at
                         the fast corner, +0.075 ns typical, +0.144 ns slow
clocks          open     port-register skew 0.589 ns against 0.5 (``u_shot_in.input_data
                         [26]`` at 4.475 ns, mean 3.886 ns, 6 of 1,239 over); clock slew
                         128.8 ps passes
ir              pass     1.550% on VDD, 1.480% on VSS, at 303.9 mW
antenna         pass     no net
23 more         pass     design, size, structure, equiv, bench, coverage, placement,
                         crossings, grid, parasitics, electrical, corners, macros,
                         routing, power, exceptions, constrained, sdc, rtl, gatesim,
                         lvs, drc (0 markers), mutants
record          open     ``runs/signoff.csv`` is not recorded
==============  =======  ==================================================================

The failing endpoints by class are listed in the following table,
against sign-off 9 (section 1).

=====================================================  ===============  ===============
Launch to capture                                      Sign-off 9       Sign-off 10
=====================================================  ===============  ===============
register file ``sf_offset_y_value`` to ``cross_y``     1, -0.813        1, -0.834
lane 0 ``u_grid.delta_y`` to ``u_cut.boundary_y``      4, -0.847        4, -0.669
``u_dispatch.broadcast_record`` to ``u_grid``          6, -0.413        6, -0.415
``u_shot_in.input_data`` to ``u_dispatch``             13, -0.491       10, -0.287
``u_shot_in.input_data`` to the shot buffer queue      16, -0.277       10, -0.165
``u_held_store`` pending to offer                      24, -0.150       11, -0.112
ports and registers to clock-gate enables              3, -0.157        12, -0.161
other register pairs                                   31, -0.270       19, -0.120
total                                                  98, TNS -15.03   73, TNS -8.56
=====================================================  ===============  ===============

The step took half of the TNS and most of the small misses. The worst
endpoint is the lane 1 ``cross_y`` of section 1, whose launch register
stays late behind the balancing buffer that crosses a macro row and
whose input has 0.12 ns of hold at the fast corner, room for one buffer.
The boundary class of lane 0 improved by 0.18 ns, and the rest are
mostly paths from the dispatch into the grid and from the input register
into the dispatch. Taken with equal clock arrivals, 41 of the 61
register endpoints would still fail, the worst by 0.67 ns (lane 1's
``cut_index[2]`` from ``shot_shape[0]``, whose capture the step delayed
by 0.58 ns and which now passes within 0.09 ns), then lane 0's
``delta_y`` from the dispatch (0.50 ns), lane 1's ``cross_y`` (0.44 ns)
and lane 0's boundary sum (0.43 ns). Hold at the fast corner passes by
0.0036 ns (sign-off 9: 0.0016 ns).

The own checks on the same database: reset, scan, utilization and
floorplan pass (48.13% placed, 53.22% final, of which 3.36 points are
clock trees with the 160 new buffers and 1.00 hold padding). The clock
check fails: register skew 0.935 ns (sign-off 9: 0.851 ns), since the
step delays chosen registers on purpose, macro lead 0.102 to 0.455 ns
(median 0.327 ns), and the macro column net of 13 pins. The utilization
check counted the new clock-pin buffers and the antenna buffer as
"other" until commit aa68586 named them. On the same build
``make sustained`` gave 99.68% throughput and 10 cycles of latency, and
``make power-virus`` 303.9 mW and 1.550% (VDD) of static drop, as the
whole sign-off run did, and ``signoff run --release`` failed on the
three open checks alone (slack, clocks, record).

5 What stays open
=================

Setup has now missed at sign-off after three kinds of attempt, each
founded on a measured cause: cuts in the RTL (the register file's read
stage, the decoded index, the two-input boundary sum), parasitics that
match sign-off's (fitted wire values, repair on the extraction), and the
clock (balance on the routed block, then setup-driven skew). The miss
fell from -2.03 ns (sign-off 2) to -0.834 ns. What remains is logic:
with equal clock arrivals the worst paths would miss by 0.4 to 0.7 ns,
in the cut stage and from the settings and dispatch registers into each lane's grid
arithmetic, a ripple subtraction and compare, with launch and capture
registers 900 um to 2,100 um apart (final DEF of run 32: 905 um for the
worst path, 2,071 um from ``broadcast_record[24]`` to lane 0's
``delta_y[21]``), and from the input register into the dispatch (1,574
um). A register stage at each lane's input ahead of the grid would take
that wire out of the cycle, at one cycle of latency (11 against the
limit of 12) and several hundred flops (the broadcast record is 138 bits
wide, for each of four lanes). Run 28's 164 more flops already placed at
48.40% against the utilization limit of 48.5%, so such a stage does not
fit the fixed outline. The port-register skew (0.589 ns against 0.5) comes
from the input registers' balancing buffers that cross a macro row;
taking them out left 105 Metal4 shorts over a held-store macro (record
"Runs 27 to 30", section 2). Both stay in the pending list with these
figures, and the block is not signed off.
