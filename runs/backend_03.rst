=====================================================
Run 18 back end: a clean clone through sign-off
=====================================================

1 Run
=====

Run 18 is a ``make signoff`` from a clean clone of the repository,
started on commit 9dc2d71 at 13:08 and run on 8 threads a stage. During
the global-route stage the clone took commit df6f777, whose only change
is the detailed-route stage's report: the line that summed the wire
length had stopped run 17's detailed-route stage before ``route.odb``
was written (record "Run 17 back end", section 4). The stamps of the
earlier stages were unchanged, so no stage ran twice. Other runs shared
the machine during the run: a timing-repair trial on run 14's routed
database (section 6) and a repeat of run 17's detailed routing, each on
4 to 8 threads, so the stage times below are longer than on an idle
machine.

2 Placement and clock trees
===========================

Synthesis, placement and the clock trees equal those of run 17 to the
last figure: placement -0.12 ns (TNS -10 ns) with ideal clocks, hold
-0.40 ns, 80,880 cells, 46.1% utilization; after the clock trees and
their repair -0.88 ns (TNS -13.1 ns) at the slow corner, hold +0.11 ns
slow and +0.07 ns fast, 88,664 cells, with the clock figures of the
run-17 record. The clock-tree stage took 39 minutes (33 on run 17), with
the other runs on the machine. The shift mode's worst slack after the
clock trees is +0.95 ns at the slow corner, under the reset bound of
7.27 ns.

3 Global routing
================

The global-route stage took 77 minutes. Its steps are listed in the
following table (slow-corner setup, hold at both corners, with
global-route parasitics).

=============================  ========  =========  =========  =========  ======
Step                           WNS (ns)  TNS (ns)   Hold slow  Hold fast  Cells
=============================  ========  =========  =========  =========  ======
after global routing           -4.61     -909.4     -0.74      -0.56      89,946
after ``repair_design``        -1.47     -804.0     -0.74      -0.56      90,335
after setup repair             -0.56     -47.0      -0.65      -0.50      90,531
after hold repair              -0.56     -75.5      +0.11      -0.16      91,958
after legalization             -0.98     -106.4     +0.10      -0.16      91,958
=============================  ========  =========  =========  =========  ======

The first three steps equal run 17's. Without the removal of chained
rebuffer cells, hold repair keeps the setup WNS at -0.56 ns and moves
the TNS from -47 ns to -75.5 ns (run 17: -1.48 ns and -551 ns after the
removal and a second setup repair). Legalization after the hold repair
moved cells by up to 79.4 um and cost 0.42 ns, as it cost 0.64 ns after
the clock-tree stage's hold repair. Hold at the fast corner is left at
-0.16 ns on ``g_lane[1].u_lane.u_held_store.match_delay1[2]``
(RSZ-0064). The first hold endpoint was
``u_shot_in.input_data[47]$_DFF_PN0_/D`` (-0.655 ns), a port register
whose clock arrives 0.25 ns after the register median behind a
balancing buffer (section 5). The global route left 29 cells over
capacity.

4 Detailed routing
==================

Detailed routing ended with no violation after six passes in 60 minutes,
as run 17's did (pass 0 to 5: 39,027 / 8,868 / 7,395 / 141 / 4 / 0; run
17: 38,804 / 8,379 / 7,372 / 117 / 3 / 0). The pass times were 19.6,
17.4, 16.0, 6.2, 0.3 and 0 minutes. The signal wire is 8,561,372 um long
with 758,932 vias. ``check_antennas`` then found 338 nets (368 pins) over
the antenna ratio, and ``repair_antennas`` inserted 568 diodes. The
routing pass after the repair took 31 minutes (11,702 / 839 / 564 / 42 /
0, the last pass 15 minutes on one thread) and ended with no violation,
and the flow's check left 19 nets (23 pins) over the ratio. The stage
took 117 minutes and wrote ``route.odb``, which run 17's had not.

5 Port registers and balancing buffers
======================================

Sign-off 1 failed the port-register skew of ``clk`` on run 14 (1.02 ns
on ``u_shot_in.input_data[46]``). On the clock-tree database of runs 17
and 18 (equal), with placement parasitics, the 1,239 ``clk`` registers
that take a port's data or drive a port arrive between 4.166 ns and
4.523 ns at the slow corner, mean 4.271 ns, so none is more than 0.5 ns
from the mean (an analysis script, not the sign-off check; the registers
were found from the port paths, clock gates and ``axi_aclk`` registers
left out). The latest is ``u_shot_in.input_data[47]``, the first hold
endpoint of the global-route stage. Its clock path, read with
``report_checks -format full_clock_expanded``, ends in two balancing
buffers placed at the register:

::

     6    0.181    0.048    0.125   10.927 ^ clkbuf_6_57_0_clk_regs/X (sg13g2_buf_16)
     1    0.005    0.046    0.328   11.255 ^ clkpad_3417752/X (sg13g2_buf_2)
     1    0.006    0.039    0.107   11.362 ^ clkpad_3517753/X (sg13g2_buf_2)

The register hangs on a level-6 buffer of the tree rather than on a
leaf. The first balancing buffer's line shows 0.328 ns where the
balancing step counts 0.1 ns a buffer; the difference is read as the
wire from the level-6 buffer, whose net carries 0.181 pF. The 15 latest
``clk`` registers of the stage sit behind such buffers or on leaves 230,
240 and 245; the earliest on leaves 126 to 133 (lane 0's grid fields).
This spread gives the register skew of 0.409 ns (1 to 99%: 0.247 ns)
against the own target of 0.30 ns. A balancing step that measures each
buffer's delay where it stands, or takes back a buffer that overshoots,
has not been written.

6 Timing repair on the routed database
======================================

``flow/eco.tcl`` is a trial stage, not part of ``make back-end``. It
extracts the routed database with the kit's OpenRCX rules (capacitance
times 1.12 at the slow corner and 0.88 at the fast one, as sign-off
reads them), repairs slew, setup and hold against those parasitics,
legalizes only new and resized cells (the others locked), takes the
wires off every net whose pins changed or whose cells moved or were
resized, and routes those nets again. Its steps on a copy of run 18's
``route.odb`` are listed in the following table (8 threads, at lower
priority beside the sign-off run).

==========================  ========  =========  =========  =========  ======
Step                        WNS (ns)  TNS (ns)   Hold slow  Hold fast  Cells
==========================  ========  =========  =========  =========  ======
routed, extracted           -2.03     -767.6     +0.13      +0.02      92,526
after ``repair_design``     -2.03     -674.5     +0.13      -0.02      92,769
after setup repair          -0.90     -68.0      +0.13      -0.02      92,769
after hold repair           -0.90     -68.0      +0.13      +0.05      92,779
==========================  ========  =========  =========  =========  ======

The extracted figures before repair equal sign-off 2's (-2.03 ns). The
repair figures are optimistic: nets that the repair changed have no
extracted parasitics until they are routed again (EST-0027, wire load
models in their place). ``repair_design`` found 905 slew, 32 fanout and
42 capacitance violations; setup repair resized 589 cells and inserted
none, printing RSZ-0075 (``makeBufferedNet failed``) for its buffering
attempts, which are read as failing for want of estimated parasitics. Legalization moved the 1,375 unlocked cells by up to
99.4 um, and 3,964 nets were unrouted for rerouting. The detailed route
then stopped on 17 wires that it could not read, on nets that kept their
wires, among them two port nets:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(118.08, 0.84) end=(116.16, 2.94), layer Metal2 on net axi_rdata[25]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(201.6, 0.84) end=(202.08, 1.26), layer Metal3 on net pchk_out_data[65]
    Error: eco_trial.tcl, 163 DRT-1010

The same steps on run 14's routed database (a trial that stopped before
detailed routing) went from -3.67 ns to -2.04 ns and repaired hold from
-1.05 ns to +0.05 ns with 1,263 buffers. Which step leaves the
non-orthogonal wires has not been found; taking those nets' wires off as
well and routing again is the next trial.

7 Finish, sign-off and own checks
=================================

Fill took the finish stage 7 minutes (228,552 filler cells), the GDS 30
seconds, and the whole sign-off run 42 minutes; its results are in the
record "Sign-off 2". With the flow's nominal extraction, the final
database reads -1.52 ns setup (TNS -207 ns) at the slow corner and hold
+0.12 ns slow and -0.01 ns fast in func, and +1.16 ns setup in shift.

The own checks ran after the sign-off run, on the final database. The
floorplan and tap checks and their self-tests pass, the reset check
passes on the synthesized netlist, and the scan shift simulation of the
final netlist pushes 128 bits through each of the eight chains (1,671
or 1,672 flops on ``clk``, 89 on ``axi_aclk``) as sent. The clock check
fails:

::

    sinks                    pins      min   median      max     skew
    clk registers           11701    3.958    4.112    4.368    0.409
    clk macros                 30    3.587    3.640    3.674    0.087
    axi_aclk registers         89    4.393    4.396    4.402    0.009

    macro clock pins lead the clk register median by 0.438 to 0.525 ns, median 0.472 (target 0.50 +- 0.15)
    macro clock slew at most 0.098 ns (target 0.15)

    FAIL net clknet_clk_macro_column_3 of clk drives 15 pins, over 8
    FAIL register skew of clk is 0.409 ns, over 0.30

The column net drives its five macro buffers and ten antenna diodes that
the detailed-route stage's repair added. The utilization check fails at
50.67% without fill (92,511 cells, 1.672 mm2, and 15 macros, 1.444 mm2,
over a core of 6.149 mm2) against 46% +- 2.5%.

The make target stopped after the failing own checks, before their
self-tests, since one make stops at its first failing goal; the
self-tests were then run by hand in the clone (``make
checks-self-test``): each own check failed on its broken input (a lost
reset, a broken, an inverted and a short chain, a database without a
tree, a crowded copy at 50.77%). The target runs each in a make of its
own after run 18.

``make views`` then wrote the hand-off views from run 18's final
database in the clone, one OpenROAD session each for the abstract and
for the slow, typical and fast corners: GDS, LEF, netlist, SDC for
func and shift, and SPEF and Liberty for each corner.
