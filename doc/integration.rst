=========================================
Leerfish-SPL integration
=========================================

1 Block
=======

Leerfish-SPL enters the chip as one hard block, ``leerfish_spl``, in IHP
SG13G2. It is a rectangle of 3092.16 um by 2061.36 um with 908 signal pins
on its four edges, a supply ring and mesh on TopMetal1 and TopMetal2 that
is fed at ten taps, and two clocks, ``clk`` at 7.27 ns and ``axi_aclk`` at
14.54 ns. Its function, ports and registers are given in the specification
(Leerfish-SPL multi-pass splitter) and the interface description
(Leerfish-SPL interface).

The figures in this description come from sign-off 10, the latest whole
sign-off run, and from the final database that it checked, which is that
of run 32 (record "Runs 32 and 33", section 4). Run 32 is ``make signoff``
from a clean clone of commit d01e8f8 with 8 threads a stage, brought to the
content of commit f9dea39 ahead of its repair stage, so that the repair
stage, which has the setup-driven clock skew step, and every later stage
ran with that commit's files. Every stage input up to routing is the same
in both commits, so a clean checkout of commit f9dea39 gives the same
database at 8 threads. The project's own checks, the static IR analysis,
the hand-off views, their comparison with flat timing and the scan chain
lengths were all taken from that database. The block is not signed off.
The sign-off run ended with SIGNOFF OPEN. No check failed outside the
items that stand open, and those items are listed in section 11.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is a 3:2 rectangle of 3092.16 um by 2061.36 um (6.374 mm2),
fixed at RTL freeze. Its origin is the lower-left corner, and coordinates
below are in micrometres from that corner with the block in R0.
The core is inset by 20.16 um in x and 22.68 um in y and measures
3051.84 um by 2014.74 um.

The fifteen SRAM macros stand in five rows of three against the east core
edge, from x = 662.88 um eastwards. The macro-free west column, 612.7 um
wide, holds the shot input, the feedthrough, the register file and the AXI
slave. In the final database cells and macros fill 53.22% of the core
without fill, and 48.13% after placement.

2.2 Pins
--------

Each signal pin is a rectangle that touches the outline. Pins on the
north and south edges are on Metal2, 0.24 um wide and 0.84 um deep, at a
pitch of 0.96 um. Pins on the east and west edges are on Metal3, 0.84 um
deep and 0.24 um wide, at a pitch of 0.84 um. The pin groups of the final
DEF are listed in the following table, with the centre of the first and
the last pin of each group.

=====  ===================================================  ======  ========================
Edge   Pins, in order                                       Layer   Place (um)
=====  ===================================================  ======  ========================
west   ``shot_valid``, ``shot_ready``, ``shot_data[0]``     Metal3  y 989.52 to 1071.00
       to ``[95]``
east   lane 3: ``piece_valid[3]``, ``piece_ready[3]``,      Metal3  y 254.10 to 342.30
       ``piece_data[312]`` to ``[415]``
east   lane 2: ``piece_valid[2]``, ``piece_ready[2]``,      Metal3  y 531.72 to 619.92
       ``piece_data[208]`` to ``[311]``
east   lane 1: ``piece_valid[1]``, ``piece_ready[1]``,      Metal3  y 1440.18 to 1528.38
       ``piece_data[104]`` to ``[207]``
east   lane 0: ``piece_valid[0]``, ``piece_ready[0]``,      Metal3  y 1717.80 to 1806.00
       ``piece_data[0]`` to ``[103]``
north  ``pchk_in_valid``, ``pchk_in_data[0]`` to ``[127]``  Metal2  x 138.24 to 261.12
south  ``axi_aclk``, ``axi_aresetn``, the AXI channels      Metal2  x 24.96 to 127.68
south  ``pchk_out_valid``, ``pchk_out_data[0]`` to          Metal2  x 138.24 to 261.12
       ``[127]``
south  ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``,      Metal2  x 271.68 to 289.92
       ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to
       ``[7]``
=====  ===================================================  ======  ========================

Pins run upwards on the east and west edges and eastwards on the north
and south edges, in the order of the table. The AXI channels follow in
the order write address, write data, write response, read address and
read data, each with its payload bits first and its valid and ready
after. Each ``pchk_out`` pin stands directly under the ``pchk_in`` pin of
the same bit. Each lane's pins are centred on its half of a lane band, and
the shot pins on the middle of the core height.

3 Clocks
========

3.1 Clock pins and phase
------------------------

``clk`` (137.5 MHz) and ``axi_aclk`` (68.75 MHz) enter on the south edge at
x = 271.68 um and x = 24.96 um. ``axi_aclk`` is ``clk`` divided by two
outside the block, and its rising edges must coincide with every second
rising edge of ``clk`` at the block's pins. The constraints define both
clocks at their pins with a rising edge at time zero, so that phase is the
one the block was timed against. The two are timed as related clocks with
all paths between them checked, and each has its own tree inside the
block. In scan shift both run at 40 ns.

At the slow corner the ``clk`` pin loads the top-level tree with 146 fF and
the ``axi_aclk`` pin with 36 fF (Liberty views of the final database).

3.2 Insertion delay
-------------------

The insertion delays of the final database are listed in the following
table in ns. The mean is the sign-off run's clock arrival, the mean over
each clock's registers of the latency midway between early and late, with
the kit's extraction (capacitance times 1.12 at the slow corner and 0.88
at the fast one) and the derates of the constraints. The minimum and
maximum are the rising-edge clock-tree path arcs of the Liberty views,
which use the same extraction without the derates (section 10). The
port-register skew is the sign-off run's largest distance of a port
register's clock from the mean (at most 0.5 ns).

============  ======  ==========  =========  =========  ==================
Clock         Corner  Mean        Minimum    Maximum    Port-register skew
                      (sign-off)  (Liberty)  (Liberty)  (sign-off)
============  ======  ==========  =========  =========  ==================
``clk``       slow    3.886       3.174      4.316      0.589
``clk``       typ     2.568       2.152      2.896      0.429
``clk``       fast    1.811       1.550      2.081      0.330
``axi_aclk``  slow    3.937       3.835      3.862      0.014
``axi_aclk``  typ     2.431       2.375      2.392      0.009
``axi_aclk``  fast    1.624       1.593      1.605      0.006
============  ======  ==========  =========  =========  ==================

The ``axi_aclk`` registers see their clock 0.052 ns after the mean of the
``clk`` registers at the slow corner, 0.136 ns before it at the typical
corner and 0.187 ns before it at the fast corner. The latest port register
of ``clk`` is ``u_shot_in.input_data[26]``, at 4.475 ns at the slow corner.
It sits behind balancing buffers whose nets cross a macro row, which the
repair stage's clock balance keeps. Six of the 1,239 port registers of
``clk`` lie more than 0.5 ns from the mean at the slow corner, and none at
the typical and fast corners. The project's clock check on the final
database (slow corner, the sign-off extraction, no derate) reads the
``clk`` registers from 3.622 ns to 4.557 ns, a register skew of 0.935 ns,
and puts the macro clock pins 0.102 to 0.455 ns ahead of the register
median (median 0.327 ns). The skew is wider than the 0.851 ns of sign-off 9
(record "Runs 32 and 33", section 4) because the repair stage's
setup-driven clock skew step delays chosen registers on purpose with
buffers at their clock pins. The latest register of the check,
``g_lane[1].u_lane.u_cut.cut_index[3]``, is clocked through such buffers.
Port registers are left out of that step. Clock slew is at most 128.8 ps
at the typical corner (limit 150 ps).

The port budgets of section 5 count from the mean arrival. A top-level
register that exchanges data with the block must therefore see its clock
about as late as that mean at each corner, or the difference comes out
of the budget.

3.3 Margin between the two clocks
---------------------------------

The request, acknowledge and read-data paths between the two domains are
timed as synchronous paths. Their worst slacks in the sign-off run are
listed in the following table. The sign-off timing table keeps only the
worst path of each endpoint, so these are the worst crossing paths that it
shows and not a full crossing report.

=======================  =====  ======  ==========  =========================================
Direction                Check  Corner  Slack (ns)  Path
=======================  =====  ======  ==========  =========================================
``axi_aclk`` to ``clk``  setup  slow    +0.913      ``u_axi_reset_sync.stage2`` to
                                                    ``u_regs.any_strobe``
``axi_aclk`` to ``clk``  hold   fast    +0.075      ``u_axi_slave.access_address[5]`` to
                                                    ``u_regs.global_hit[2]``
``clk`` to ``axi_aclk``  setup  slow    +3.805      ``u_reset_control.core_reset_request`` to
                                                    ``u_axi_slave.axi_rdata[13]``
``clk`` to ``axi_aclk``  hold   fast    +0.246      ``u_reset_control.core_reset_request`` to
                                                    ``u_axi_slave.core_reset_seen``
=======================  =====  ======  ==========  =========================================

The clock uncertainties of the constraints (0.22 ns for setup and 0.05 ns
for hold) are already counted in these slacks. A phase error between the
two clock pins adds to or takes from them one for one. If ``clk`` lags
``axi_aclk`` at the pins by more than 0.075 ns, hold fails at the fast
corner. If ``axi_aclk`` lags ``clk`` by more than 0.246 ns, hold fails the
other way, and any lag of ``axi_aclk`` also comes off the setup slack of
the first row (+0.91 ns).

4 Resets
========

``rst_n`` resets the core and ``axi_aresetn`` the AXI slave. Both are
active low and asynchronous at the pins. Each is sampled by a two-stage
synchronizer on its own clock, so that assertion and release both fall on
a clock edge, and both clocks must run while either reset is asserted.

At the pin each reset reaches only the first stage of its synchronizer.
The constraints bound that path to 7.27 ns from the pin with the clock
latency ignored, and check no hold on it. The sign-off run met the bound
with 2.68 ns to spare on ``rst_n`` and 2.36 ns on ``axi_aresetn`` at the
slow corner.

The specification (Leerfish-SPL multi-pass splitter, section 9.2) sets
no order between the two resets. A core reset is passed to the AXI domain
first, and the AXI ready outputs fall before the core enters reset. The
request is held until the AXI domain has seen it, which keeps a core reset
of one ``clk`` cycle from being missed. The edges are listed in the
following table, with n the first ``clk`` edge that samples ``rst_n`` low
and m the first that samples it high.

========================================  ================  ===================
Event                                     n on an AXI edge  n between AXI edges
========================================  ================  ===================
request flag set                          n + 1             n + 1
``axi_awready``, ``axi_wready`` and       n + 2             n + 3
``axi_arready`` low
core in reset                             n + 3             n + 4
synchronizer released                     m + 1             m + 1
core out of reset                         m + 3             m + 3
``shot_ready`` high again                 m + 4             m + 4
========================================  ================  ===================

While the core is in reset, ``shot_ready``, ``piece_valid`` and
``pchk_out_valid`` are low, the configuration returns to its reset values,
and the AXI slave takes no transfer. A transfer that the slave had taken
and not yet answered ends with SLVERR. The slave takes a transfer again
from the second ``axi_aclk`` edge after it sees the release at m + 3 or
m + 4.

An AXI reset alone clears only the AXI slave, and traffic and
configuration are unchanged. With k the first ``axi_aclk`` edge that
samples ``axi_aresetn`` low and j the first that samples it high, the
slave is in reset from k + 1, sees the release at j + 2 and takes a
transfer from j + 4.

With ``scan_mode`` high both synchronizers are bypassed, and each reset
drives its tree straight from the pin. The shift constraints bound that
path by the same 7.27 ns, which the sign-off run met with 0.33 ns of
recovery slack on ``rst_n`` at the slow corner. Both resets must be held
steady while the shift clocks run, because their removal is not timed in
shift.

5 Port budgets
==============

5.1 Constraints
---------------

Each data port carries an input or output delay against its clock,
counted from the mean clock arrival at the block's registers (section
3.2) and not from the clock pin. The constraints take as reference the
register nearest that mean over the corners of the timing session. An
input delay is the part of the period that the outside takes before the
data reaches the pin. An output delay is the part that the outside needs
between the pin and the next edge. All minimum delays are 0 ns. An input
must stay steady until the edge reaches the block's mean arrival, and an
output changes no earlier than that.

The sign-off run timed each corner in a session of its own, so its
reference register differs by corner. Each lies within 0.006 ns of the
mean at its corner, and they are listed in the following table.

============  ======  ====================================================
Clock         Corner  Reference register in the sign-off run
============  ======  ====================================================
``clk``       slow    ``u_regs.g_count[0].u_crossed_counter.low[5]``
``clk``       typ     ``g_lane[1].u_lane.u_held_store.result_x[16]``
``clk``       fast    ``g_lane[1].u_lane.u_held_store.delay1_entry[54]``
``axi_aclk``  slow    ``u_axi_slave.access_data[25]``
``axi_aclk``  typ     ``u_axi_slave.access_data[25]``
``axi_aclk``  fast    ``u_axi_slave.axi_rdata[22]``
============  ======  ====================================================

The functional budgets against which the sign-off run timed the block are
listed in the following table, with the fraction of the period that goes
to the outside.

=================================  ============  =========  ==========  ========
Ports                              Clock         Direction  Delay (ns)  Fraction
=================================  ============  =========  ==========  ========
``shot_valid``, ``shot_data``      ``clk``       in         2.9         0.40
``shot_ready``                     ``clk``       out        2.9         0.40
``piece_ready``                    ``clk``       in         3.6         0.50
``piece_valid``, ``piece_data``    ``clk``       out        3.6         0.50
``pchk_in_valid``,                 ``clk``       in         3.3         0.45
``pchk_in_data``
``pchk_out_valid``,                ``clk``       out        3.3         0.45
``pchk_out_data``
``scan_in[6:0]``                   ``clk``       in         2.9         0.40
``scan_out[6:0]``                  ``clk``       out        2.9         0.40
AXI inputs                         ``axi_aclk``  in         7.3         0.50
AXI outputs                        ``axi_aclk``  out        7.3         0.50
``scan_in[7]``                     ``axi_aclk``  in         2.9         0.20
``scan_out[7]``                    ``axi_aclk``  out        2.9         0.20
``rst_n``, ``axi_aresetn``         none          in         7.27 max    1.00 of
                                                            from pin    ``clk``
=================================  ============  =========  ==========  ========

Counted from the clock pin, an input may arrive as late as the mean
arrival plus its budget. For ``shot_data`` at the slow corner that is
3.89 + 2.9 = 6.79 ns after the edge at the pin, 0.48 ns before the next
one.

In scan shift the data and scan ports have 16.0 ns against their clock
at 40 ns (0.40 of the period), counted in the same way. ``scan_en`` and
``scan_mode`` carry no delay in either mode. The constraints hold them
constant (0 in the functional mode and 1 in shift) and time no path from
them, and they must be settled before the clocks run in a mode. The
interface description lists a shift budget of 16 ns for both, which the
constraints do not apply.

The constraints drive each input with ``sg13g2_buf_4`` and load each
output with 20 fF. The Liberty views give 4.5 to 29.5 fF on data inputs
at the slow corner, and 0 fF on the eight inputs that no register reads
(``axi_awaddr[1:0]``, ``axi_araddr[1:0]`` and ``axi_wdata[31:28]``).

5.2 Slack at the boundary
-------------------------

The worst slack of each port group in the functional mode of the sign-off
run is listed in the following table, setup at the slow corner and hold
at the fast corner. As in section 3.3, only the worst path of each
endpoint is counted.

===============================  ===============  ==============
Ports                            Setup slow (ns)  Hold fast (ns)
===============================  ===============  ==============
``shot_valid``, ``shot_data``    +0.739           +0.135
``shot_ready``                   +3.428           +0.189
``piece_ready``                  -0.161           +0.167
``piece_valid``, ``piece_data``  +1.758           +0.139
``pchk_in_*``                    +1.729           +0.108
``pchk_out_*``                   +2.185           +0.243
AXI inputs                       +4.265           +0.145
AXI outputs                      +5.414           +0.176
``scan_in``                      +1.972           +0.149
``scan_out``                     +2.228           +0.256
``rst_n``                        +2.675           not timed
``axi_aresetn``                  +2.357           not timed
===============================  ===============  ==============

``piece_ready`` misses its budget. In the sign-off run three endpoints
whose worst path starts at ``piece_ready`` fail at the slow corner. All
three start at ``piece_ready[3]`` and end at clock-gate enables of lane
3's output slot 0, the worst by 0.161 ns. The input passes at the typical
(+1.203 ns) and fast (+1.975 ns) corners. Until the block is repaired, the
top level must deliver ``piece_ready`` with an input delay of no more than
3.43 ns at the slow corner. Of the other inputs, ``shot_valid`` has the
least setup slack, 0.739 ns into ``u_shot_in.shot_ready``. In shift all
data and scan ports meet their budgets with at least 20.17 ns of setup
slack, and their hold at the fast corner is the same as in the functional
mode to within 0.1 ps.

6 Pattern-check feedthrough
===========================

The 128-bit pattern-check bus and its valid bit cross the block from north
to south through two register stages on ``clk``. ``pchk_out_valid`` and
``pchk_out_data`` on edge n + 2 equal ``pchk_in_valid`` and
``pchk_in_data`` sampled on edge n, on every edge and whatever the value
of the valid bit. The feedthrough has a fixed latency of two ``clk``
cycles and no back-pressure, and a chain of blocks on the bus must
count those two cycles for this one. A core reset clears both stages, and
the outputs read zero for two edges after the reset ends.

In the final database the first stage stands at y 1504.4 to 1553.6 um and
the second at y 510.3 to 540.5 um, both within x 53.8 to 328.8 um and
under the feedthrough pins. The three wire segments, from the north pins
to the first stage, between the stages and from the second stage to the
south pins, are about 530 um, 1,000 um and 525 um long. Inputs and outputs
have a budget of 3.3 ns (section 5.1). The sign-off run met it with
1.73 ns on the inputs and 2.19 ns on the outputs at the slow corner, and
held with 0.11 ns and 0.24 ns at the fast corner.

7 Scan
======

7.1 Chains
----------

Scan is full. Every flop of the block is on one of eight chains, and chain
n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains are stitched
after global placement in a serpentine over horizontal strips of 40 um,
seven on ``clk`` and one on ``axi_aclk``. Their lengths in the flow's scan
report are listed in the following table.

=====  ============  ======
Chain  Clock         Flops
=====  ============  ======
0      ``clk``       1,780
1      ``clk``       1,780
2      ``clk``       1,780
3      ``clk``       1,780
4      ``clk``       1,780
5      ``clk``       1,780
6      ``clk``       1,781
7      ``axi_aclk``  89
total                12,550
=====  ============  ======

The macros are on no chain. A load of the longest chain takes 1,781 shift
cycles, 71.2 us at 40 ns. The project's scan check shifted 128 bits
through each chain of the final netlist and received them as sent, after
exactly the number of cycles in the table.

7.2 Modes
---------

The block has two timing modes, selected by ``scan_en`` and ``scan_mode``
as listed in the following table.

==========  ===========  =============  ======================  ===============
Mode        ``scan_en``  ``scan_mode``  Clocks (ns)             Port budgets
==========  ===========  =============  ======================  ===============
functional  0            0              7.27 and 14.54          section 5.1
shift       1            1              40 for both             16.0 ns
==========  ===========  =============  ======================  ===============

``scan_mode`` bypasses both reset synchronizers, so the resets come
straight from the pins. ``scan_en`` is the test enable of every clock gate
and holds the macros disabled. A capture cycle, with ``scan_mode`` high
and ``scan_en`` low, is not a mode of the constraints, and its timing is
not yet measured. The sign-off run compared the netlists for equivalence
with ``scan_en`` and ``scan_mode`` at 0 and left the scan outputs out.

8 Power
=======

8.1 Supply taps
---------------

The block has one supply pair, VDD and VSS, at 1.20 V typical. A ring of
5 um surrounds the core, on TopMetal2 along the north and south and on
TopMetal1 along the east and west. Inside it each rail has a mesh of 4 um
stripes at a pitch of 60 um on TopMetal1 (north-south) and TopMetal2
(east-west). The rails are fed at five taps each on the TopMetal2 sides
of the ring, at sixths of the die width. The taps written by the power
grid stage, which equal the sources of the sign-off configuration, are
listed in the following table with the current that each carries in the
static analysis of section 8.2. Each tap is a 5 um square on TopMetal2
centred on its point.

====  =====  ========  ========  ============
Rail  Edge   x (um)    y (um)    Current (mA)
====  =====  ========  ========  ============
VDD   north  515.36    2051.42   43.6
VDD   north  1546.08   2051.42   48.9
VDD   north  2576.80   2051.42   47.1
VDD   south  1030.72   8.68      54.7
VDD   south  2061.44   8.68      59.0
VSS   north  1030.72   2044.42   52.2
VSS   north  2061.44   2044.42   56.7
VSS   south  515.36    15.68     44.9
VSS   south  1546.08   15.68     51.4
VSS   south  2576.80   15.68     48.1
====  =====  ========  ========  ============

The top-level grid must connect at these points. Sign-off computed the
drop with ideal supplies at these ten points, so a connection elsewhere,
or at fewer of them, is not covered by the figures of section 8.2.

8.2 Static drop
---------------

The static drop of the final database is listed in the following table.
The power is that of the ``+test=virus`` workload at the typical corner,
303.92 mW, of which 100.1 mW is clock power and 88.3 mW macro power. The
limit of 2% at 1.25 times the power-virus power is held as 1.6% at that
power, because static drop is linear in current.

====  ========  ===========  =========  ==================================================
Rail  Drop (%)  Drop (mV)    Limit (%)  Worst point (um)
====  ========  ===========  =========  ==================================================
VDD   1.550     18.6         1.6        2562.00, 660.99 (clock buffer 53 um below lane 2's
                                        held-piece bank 2)
VSS   1.480     17.8         1.6        1762.40, 1360.90 (lane 1's held-piece bank 1)
====  ========  ===========  =========  ==================================================

Both worst points lie far from the taps, 822 um (VDD) and 746 um (VSS)
from the nearest one. Each rail carries 253.3 mA in all (303.92 mW at
1.20 V), and a single tap carries 43.6 to 59.0 mA (section 8.1).
Electromigration against a limit and dynamic drop are not yet measured.

9 Layers
========

The block uses all seven metal layers of the kit as listed in the following
table, with the signal wire of the sign-off run.

=========  ================================================  ========
Layer      Use in the block                                  Signal
                                                             wire (m)
=========  ================================================  ========
Metal1     cell rails (0.44 um) and cell pins                0
Metal2     signals, north and south pins                     1.52
Metal3     signals, east and west pins                       3.34
Metal4     signals, macro supply pins                        1.55
Metal5     signals, supply stripes over the macros (2 um at  2.33
           a pitch of 30 um)
TopMetal1  supply ring (east and west) and mesh              0
TopMetal2  supply ring (north and south), mesh and taps      0
=========  ================================================  ========

Signals route on Metal2 to Metal5. The macros block Metal1 to Metal4, so
over a macro row a signal runs east-west on Metal5, and north-south wires
use the west column or the channels between the macros.

No layer is left free over the block. The abstract LEF of the final
database carries an obstruction over the whole outline on all seven layers
from Metal1 to TopMetal2, because it is written with the occupied layers
bloated, so top-level wires must route around the block. The LEF draws the
VDD and VSS pins on Metal1, Metal5, TopMetal1 and TopMetal2.

10 Hand-off views
=================

``make views`` writes the hand-off views from the flow's final database
to ``build/flow/views``. It needs ``build/flow/final.gds`` and runs after
``make signoff``, which builds the back end and runs sign-off and the
project's own checks. ``make signoff`` ends with an error when sign-off
fails or one of the own checks fails, as the clock check does on the final
database (section 11), so the views are made by a second command rather
than as a second goal of the same make:

.. code-block:: sh

   make signoff
   make views

Each view is written in an OpenROAD session of its own (``VIEW`` set to
``abstract``, ``slow``, ``typ`` or ``fast``), because with several corners
loaded the fast model would take the slow clock-to-output. The views of
the final database took about 6 minutes. They are listed in the following
table.

===============================  ===============================================
File                             Content
===============================  ===============================================
``leerfish_spl.gds``             layout, a copy of the flow's final GDS
``leerfish_spl.lef``             abstract, SIZE 3092.16 BY 2061.36, CLASS BLOCK,
                                 908 signal pins, VDD and VSS, obstructions on
                                 all layers
``leerfish_spl.v``               final netlist, 324,283 instances with fill
``leerfish_spl_func.sdc``        functional constraints, written after the
                                 clock trees
``leerfish_spl_shift.sdc``       shift constraints, written the same way
``leerfish_spl_slow.spef``,      parasitics of sign-off's extraction, one a
``_typ.spef``, ``_fast.spef``    corner
``leerfish_spl_slow.lib``,       timing models of the functional mode, one a
``_typ.lib``, ``_fast.lib``      corner
===============================  ===============================================

The GDS in the views of the final database equals the flow's
``build/flow/final.gds`` byte for byte. The corners take the cell
libraries at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The kit's
macro library has no fast corner at -40 C, so the fast model uses the
macros at -55 C.

The SPEF files hold sign-off's extraction of each corner, with the kit's
rules and capacitance times 1.12 at the slow corner and 0.88 at the fast
one. The typical file equals sign-off's apart from its date line. The slow
and fast files carry the factor in each capacitance, where sign-off's
files carry it in the capacitance unit. The views differ from sign-off in
the following points.

- The Liberty models carry no on-chip-variation derate (see below).
- The SDC views name a register inside the block as the reference of each
  port delay, so they apply only together with the netlist. They are
  written in one session at the slow corner without parasitics, and name
  ``g_lane[3].u_lane.u_grid.field_high_x_q[17]`` for ``clk`` and
  ``u_axi_reset_sync.stage1`` for ``axi_aclk``. With sign-off's
  extraction these registers lie within 0.04 ns of the mean arrival at
  every corner. With the Liberty models the same budgets count from the
  mean arrival of section 3.2.
- The Liberty area of 5,715,115.5 um2 is not the outline area of
  6,374,054.9 um2. The floorplan takes the size from the LEF.

The model writer leaves out the derates of the constraints (0.95 early and
1.05 late), so the Liberty models hold the block's timing without on-chip
variation. They were compared with flat timing of the final database per
port group and corner, with the method of record "Run 18 hand-off views
against the block's timing and floorplan", section 2. All 78 figures
differ by more than the comparison's tolerance of 20 ps, and every
difference makes the model optimistic. The largest difference of each
kind of figure at each corner is listed in the following table in ps.

==================================  ====  ===  ====
Figure                              slow  typ  fast
==================================  ====  ===  ====
input setup                         308   199  137
input hold                          235   145  116
output, latest arrival              298   188  130
output, earliest arrival            217   145  103
==================================  ====  ===  ====

The largest setup differences are on the ``shot_*`` inputs at every
corner. The models therefore ask less setup and hold time of every input
than the block needs, and they put the latest output arrival too early and
the earliest too late. A top-level check with the models must keep a
margin at the block's ports of at least 0.31 ns at the slow corner,
0.20 ns at the typical corner and 0.14 ns at the fast corner, on setup and
hold alike. Otherwise the block must be timed flat at the top level, with
the netlist, the SPEF of the corner and the SDC of the mode, which carries
the derates. How a top-level tool's own derate acts on the models was not
checked.

11 Open items
=============

The sign-off run ended with the line below.

::

    SIGNOFF OPEN leerfish_spl (not signed off): 26 passed; open: slack, clocks, record; not applicable: lock, frozen, rebuilt, levels, faults

The block is not signed off. No check failed outside the items that stand
open, which are listed in the following table with the figures of the
sign-off run.

==================  =======================================================================
Item                Figure
==================  =======================================================================
setup               -0.834 ns in the functional mode at the slow corner, on 73 of 26,646
                    endpoints (TNS -8.56 ns), worst from
                    ``u_regs.g_pass[1].sf_offset_y_value[0]`` to
                    ``g_lane[1].u_lane.u_grid.cross_y`` on lane 1's grid. The typical
                    (+1.203 ns) and fast (+1.975 ns) corners and the shift mode
                    (+0.333 ns) pass.
input budget        ``piece_ready`` -0.161 ns at the slow corner on 3 endpoints (section
                    5.2), within the setup item
port-register skew  0.589 ns against 0.5 ns for ``clk`` at the slow corner, 6 of 1,239 port
                    registers over, worst ``u_shot_in.input_data[26]`` at 4.475 ns against
                    the mean of 3.886 ns (section 3.2)
record              no sign-off record row is written, since the block is not signed off
==================  =======================================================================

Recovery, slew, capacitance, antenna, routing, DRC and LVS pass. Recovery
has 0.116 ns of slack in the functional mode at the slow corner. The worst
slew is 0.454 ns against 0.595 ns on ``A_ADDR[7]`` of lane 2's held-piece
bank 1, and the worst load 22.0 fF against 64 fF on a ``B_DOUT`` pin of
the shot buffer. No net breaks an antenna rule, and routing has no open,
short or rule violation. DRC ran the kit's main rules (no marker in 590
rules) without the extra rules and without density, and DRC and LVS do not
look inside the macros. Hold passes at every corner, by 0.0036 ns at the
fast corner.

Of the project's own checks on the final database, the reset, scan,
floorplan, tap and utilization checks pass (48.13% placed against
46% ± 2.5%). The clock check fails on three figures. The register skew of
``clk`` is 0.935 ns against the own target of 0.30 ns, widened on purpose
by the setup-driven clock skew step (section 3.2). The macro clock pins
lead the register median by 0.102 to 0.455 ns against 0.50 ± 0.15 ns, and
the clock net ``clknet_clk_macro_column_2`` drives 13 pins against 8.

Electromigration, dynamic drop, the timing of a scan capture cycle and a
full report of the paths between the two clocks are not yet measured.
