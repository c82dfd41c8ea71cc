=====================================================
Sign-off 1: the whole sign-off run on run 14
=====================================================

1 Run
=====

The first whole ``signoff run signoff/leerfish_spl.toml`` took the run-14
final database, its GDS and its synthesized netlist, in both modes and at
the slow, typical and fast corners, with extracted parasitics. It was
started from the build cache of run 14 with the configuration of commit
86652b9 and ``patience = 4``, and its figures are the first extracted ones
of the block. The database was routed with 7,115 router violations left
and 257 antenna violations, as the run-14 back-end record says.

2 Results
=========

The results of the checks are listed in the following table. OPEN means
that every failing item stood on the pending list.

============  =======  ===============================================================
Check         Verdict  Figure or first failing item
============  =======  ===============================================================
lock          PASS     2 of 2
design        PASS     14 of 14
size          PASS     2 of 2
placement     PASS     3 of 3
structure     FAIL     8 unread inputs not listed: ``axi_awaddr[1:0]``,
                       ``axi_araddr[1:0]``, ``axi_wdata[31:28]``
grid          PASS     7 of 7
antenna       OPEN     257 nets over the ratio of 200, the worst 329.9 on a
                       clock leaf net
bench         PASS     16 of 16 on RTL
coverage      PASS     3 of 3
crossings     FAIL     811 crossings without an entry: the two reset inputs
                       and every path between ``axi_aclk`` and ``clk``
macros        PASS     7 of 7
equiv         PASS     6 of 6, with ``scan_en`` and ``scan_mode`` at 0
electrical    FAIL     slow corner: 38 pins over their slew limit (worst 4.43 ns
                       on a reset-tree buffer), 71 over their capacitance limit
                       (worst 803.6 fF against 600)
parasitics    PASS     3 of 3
slack         OPEN     see the table below
corners       PASS     12 of 12
gatesim       PASS     24 of 24
mutants       PASS     2 of 2
exceptions    PASS     3 of 3
clocks        FAIL     port-register skew 1.02 ns against 0.5 (slow, ``clk``,
                       44 of 1,238 port registers over); clock slew 614.9 ps
                       against 150 ps at the typical corner (32 of 11,790 pins)
constrained   PASS     19 of 19
sdc           PASS     23 of 23
power         PASS     4 of 4, 0.284 W at the ``+test=virus`` workload
rtl           PASS     6 of 6
routing       OPEN     456 shorts and 7,280 rule markers, most of them Metal4
                       shorts over bank 0 and 1 of the lane 2 and shot
                       buffer rows, against the macros' supply pins
ir            PASS     worst static drop 1.48% on VDD and 1.40% on VSS, limit 1.6%
lvs           FAIL     8 shorts between nets, from the routing shorts above
drc           FAIL     579 markers in six rules: M4.b (257), M5.b (155), M4.e
                       (90), V4.b (64), M2.b (11), M5.e (2), at the same places
                       as the routing shorts
goals         PASS     3 of 3
record        OPEN     ``runs/signoff.csv`` has no row yet
============  =======  ===============================================================

The verdict was SIGNOFF FAIL: 20 checks passed, structure, crossings,
drc, lvs, clocks and electrical failed, and routing, antenna, slack and
record stood open. The run took 2 hours and 24 minutes, most of it in
the DRC decks, while other runs shared the machine.

The timing items of the slack check are listed in the following table
(worst slack and the number of failing endpoints).

==================  =========  ============  =============  ===================================
Item                Corner     Worst (ns)    Endpoints      Worst path
==================  =========  ============  =============  ===================================
setup, func         slow       -3.669        2,830          lane 2 cutter, ``y_select`` to
                                                            ``cut_piece``
hold, func          slow       -1.049        427            lane 2 held-store result to its
                                                            bank 0 ``A_DIN``
hold, func          typical    -0.640        423            same
hold, func          fast       -0.571        587            same
recovery, func      slow       -0.608        27             ``core_release`` to the dispatch
                                                            records' resets
setup, shift        slow       -3.719        85             ``axi_aresetn`` into the register
                                                            file
recovery, shift     slow       -4.179        11,345         ``rst_n`` through the reset tree
hold, shift         slow       -0.601        97             ``shot_data`` into the input
                                                            register
hold, shift         typical    -0.488        150            same
hold, shift         fast       -0.413        244            same
==================  =========  ============  =============  ===================================

3 Causes and fixes
==================

The unread inputs are the byte offset of the word-aligned register map
and the four data bits that no register uses. They are listed under
``[[allow]]`` with that reason.

The crossings check takes clocks that are not named as related to be
unrelated. ``axi_aclk`` enters as ``clk`` divided by two, in a fixed phase,
so the configuration now names the pair under ``related_clocks``, and
the two asynchronous reset inputs get a ``reset`` entry each.

The shift-mode recovery and setup misses come from the reset bound of
7.27 ns that shift mode had taken over from func. In shift the
synchronizers are bypassed and each reset drives its whole tree, whose
bound counts from the mean clock arrival of about 4.3 ns. The tree alone
took 6.8 ns. The bound is now 24 ns, the part of the 40 ns shift period
that the shift input budget of 16 ns leaves.

The electrical misses, the func-mode recovery miss and most hold misses
are on nets that no step repaired after global routing. The worst slew
sits on a reset-tree buffer (``sg13g2_buf_1``) that drives 339 fF. The
global-route stage now repairs slew, capacitance, setup and hold with
the parasitics of the global route, as the stock flow does.

The setup miss in lane 2's cutter, the routing shorts and the LVS shorts
share one cause. 3,988 of the global route's 4,977 overflows were nets
pushed straight across the lane 2 and shot buffer rows, over macros whose
Metal4 is taken by their supply pins, where detailed routing then left
its shorts. Run 16 widens the channels to 150 um (floorplan record,
section 3), and run 17 gives the horizontal layers more of their tracks,
so that such nets reach the channels (run 17 back-end record, section 3).

The port-register skew and the clock slew are not addressed yet. The
late port registers (``u_shot_in.input_data``) hang under a chain of
padding buffers 1.0 ns later than the mean, and the slow clock pin sits
behind a gate copy far from its registers.

4 What was not judged
=====================

The DRC decks do not look inside the macros, and density was not
checked. Equivalence compared the netlists with ``scan_en`` and
``scan_mode`` at 0, and left the scan outputs out. The power figure
comes from activity without cell delays, so glitch power is left out.
