=====================================================================
Runs 44 to 48: timing-driven placement and global-route repair rounds
=====================================================================

1 Sign-off 12 and its cause
===========================

Sign-off 12 (run 43) missed setup by 0.085 ns on lane 3's held-store
offer loop. The path had met the repair of each stage on estimates, and
each later stage gave part of it back. The global-route stage of run 43
ended at -0.21 ns, detailed routing at -0.29 ns, and the repair stage,
which sizes only, at -0.09 ns. Two causes were examined, each with one
change to the flow.

- Global placement was driven by wire length alone. The nets of a
  critical path were placed no closer than any others, so the repair
  stages met it with buffers and upsized cells on long wires.
- Each repair stage legalizes the cells that it changed and routes their
  nets again, and that step gives back slack that the repair had won.
  On run 45 the global-route stage's last setup repair reached 0.00 ns,
  and its legalization and incremental global route left -0.26 ns.

A recoding of the offer search in groups of 16 (the same function, with
the two prefix searches side by side) was also synthesized on its own
against the tree of pairs. ABC mapped it 1.3 ns deeper (2.55 ns of slack
against 3.84 ns on the held store alone), so the RTL was left as it is.

2 Timing-driven global placement
================================

``global_placement -timing_driven`` reads the constraints with the
fitted wire estimates of the later stages and weights the nets of the
worst paths at two overflow points. By default it keeps the buffers of
its own ``repair_design``, so those buffers are placed with the rest of
the netlist instead of being added to a placed design. The following
table compares the placement stage of the three variants on the same
netlist (8 threads, slow corner, placement estimates).

========================  ========  =======  ===========  ============
Global placement          Cells     WNS      TNS (ns)     Placed
                          placed    (ns)                  utilization
========================  ========  =======  ===========  ============
wire length (run 46)      89,229    -0.23    -13          48.45%
timing driven, buffers    89,324    -0.34    -32          48.46%
not kept (trial A)
timing driven (run 45)    92,352    0.00     0            48.62%
========================  ========  =======  ===========  ============

The kept buffers cost 0.17 points of utilization, which takes the placed
design 0.12 points over the band of the project's utilization check
(46% +- 2.5). Global placement takes about 5 minutes instead of half a
minute, so the flow part of CI grows by the same.

3 Repair rounds at global route
===============================

The global-route stage now repeats its last setup repair, with a margin
of 0.1 ns, its hold repair and the legalization of the changed cells
until a round ends with setup met, at most three times. The following
table gives the stage's figures at each step (global-route estimates,
slow corner).

======================================  ==============  ==============  ==============
Step                                    Run 45          Run 46          Run 47
======================================  ==============  ==============  ==============
after the first legalization            -0.22, -1.9     -0.28, -14.0    -0.22, -1.9
round 1, repaired / legalized           0.00 / -0.26    .. / -0.12      +0.02 / -0.17
round 2, repaired / legalized           ..              .. / -0.02      +0.09 / +0.06
round 3, repaired / legalized           ..              .. / +0.02      ..
end of the stage (WNS, TNS)             -0.26, -1.1     +0.02, 0        +0.06, 0
======================================  ==============  ==============  ==============

Run 45 has the single round of the earlier flow. Run 47's first global
route left 8 cells over capacity, which its incremental routes and
detailed routing cleared (0 router violations); runs 43 and 46 left none. Each round's repair
works on fewer cells, so its legalization moves fewer and gives back
less. Runs 46 and 47 both end the stage with setup met.

4 Runs
======

Every run below used 8 threads a stage. The following table lists what
each run was and where it ended.

=====  =======  =====================================  ==================================
Run    Commit   Flow                                   End
=====  =======  =====================================  ==================================
44     0132b51  sign-off 12's flow, clean clone        stopped in placement to free its
                                                       cores for run 45
45     0955780  timing-driven global placement         sign-off: -0.088 ns, slack open
A      trial    as run 45, resizer buffers not kept    placement only
46     not      wire-length placement, repair rounds   stopped after detailed routing
       kept
47     449fc08  timing-driven placement, repair        ``make signoff``, sign-off 13
                rounds
B      trial    run 45's routed block, repair stage    repair stage only
                with a 0.2 ns setup margin
48     not      as run 46, with the 0.2 ns repair      stopped in placement, since it
       kept     margin                                 could not end in time
=====  =======  =====================================  ==================================

Stage by stage the runs read as follows (slow corner; placement and tree
stages with placement estimates, global route with its own estimates,
detailed routing and later with sign-off's extraction).

=====================  ============  =============  =============  =============
Stage                  Run 43        Run 45         Run 46         Run 47
=====================  ============  =============  =============  =============
placement              -0.23, -13    0.00, 0        -0.23, -13     0.00, 0
clock trees            -0.05, -0.2   -0.08, -0.3    -0.05, -0.2    -0.08, -0.3
global route           -0.21, -3.1   -0.26, -1.1    +0.02, 0       +0.06, 0
detailed route         -0.29, -4.9   -0.37, -1.9    -0.25, -2.3    +0.01, 0
repair stage           -0.09, -0.3   -0.09, -0.2    ..             0.00, 0
sign-off setup         -0.085        -0.088         ..             +0.000136
=====================  ============  =============  =============  =============

Run 45's worst routed path runs from lane 1's ``u_grid.shot_shape[0]``
to the enable of a copy of the lane's input clock gate,
``u_input_gate.u_gate_clone554``, through a tree of eight buffers that
drives the enables of the gate's copies. The gate's clock arrives
0.74 ns before the launching register's, as any clock gate's does. The
repair stage sized it to +0.09 ns on its estimates and it read -0.088 ns
at sign-off. Trial B ran the repair stage on the same routed block with
a 0.2 ns margin. Its estimate stayed at +0.09 ns, since sizing had
reached its limit on that path, but the other cells it sized brought the
routed and extracted block to +0.08 ns. Run 48 was to carry that margin
with the wire-length placement, but it could not have ended in time for
its records, and run 47 met setup with the 0.1 ns margin.

5 Run 47 and sign-off 13
========================

Run 47 is ``make signoff`` from a clean clone of commit 449fc08 with an
empty HOME and 8 threads a stage. Its stages took 2 h 15 min (global
placement 440 s, placement 430 s, tree 547 s, global route 901 s,
detailed route 3,540 s, repair stage 1,214 s), while runs 45, 46 and 48
and trials A and B shared the machine. Its first sign-off run reported
slack as failed with every slack item met::

    fail pending/*: nothing fails under the pending row leerfish_spl:slack: remove the row

That run was stopped. The clone was moved to commit fc269bd, which only
removes that row, and ``make signoff`` ran again. It rebuilt no stage,
since no stage input had changed, and its sign-off run is sign-off 13::

    SIGNOFF PASS leerfish_spl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its main figures are given in the following table, and all of them are
in ``runs/signoff.csv``.

=================================  ===================================
Figure                             Sign-off 13
=================================  ===================================
setup, func, slow corner           +0.000136 ns
setup, shift, slow corner          +1.175 ns
hold, fast / typical / slow        +0.023 / +0.104 / +0.164 ns
port-register skew, clock slew     0.271 ns, 78.1 ps
static IR drop, VDD / VSS          1.571% / 1.508% at 309.6 mW
DRC, router violations             0, 0
placed cells, cell area            104,155, 1.868 mm2 (53.87%)
bench, latency                     106.91%, 11 cycles
coverage, mutants                  100% / 100%, 96.7% / 100%
=================================  ===================================

Setup is met by 0.14 ps. The repair stage estimated +0.05 ns after its
sizing and read 0.00 ns once routed and extracted, the gap that trial B
shows. Hold at the fast corner keeps 23 ps, against 11 ps on sign-off 12.

The project's checks ran on the same database. Reset and scan pass
(eight chains, 1,860 and 1,861 flops on ``clk`` and 89 on
``axi_aclk``). The clock check fails on three figures: register skew
0.503 ns (2.641 to 3.144 ns) against 0.30 ns, the macro clock lead
0.197 to 0.735 ns (median 0.613 ns) against 0.50 +- 0.15 ns, and
``clknet_clk_macro_column_2`` with 13 pins, of which eight are antenna
diodes. The setup-driven skew step moved no register in run 47. The
utilization check fails at 48.62% placed, and the floorplan check fails
on the same figure. The final design holds 53.87% (clock trees 3.89,
hold padding 0.50, repair and resizing 0.71, diodes 0.14 points).

The release run, ``signoff run --release`` on the same database, is
recorded in the README.

6 Still open
============

- The project's clock check: register skew, macro clock lead and the
  diodes on a macro column net, as in section 5. The register skew fell
  from 0.742 ns (run 43) to 0.503 ns without the skew step's moved
  registers, but the tree stage still balances on placement estimates.
- Placed utilization, 0.12 points over the band with timing-driven
  placement. Trial A shows that without its kept buffers the placement
  fits the band but ends 0.34 ns short at placement.
- Setup holds by 0.14 ps, so any change that touches a lane's input
  clock gate or the held store's offer loop needs the whole flow again.
- Run 48 (wire-length placement with the 0.2 ns repair margin), which
  would have kept the utilization band, was not run to its end.
