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

The figures in this description come from run 53 and from sign-off 16,
the whole sign-off run on its final database. Run 53 is ``make signoff``
of commit 66d3985 in the clone of run 52, which was ``make signoff`` from
a clean clone of commit 6c66701 with 8 threads a stage. Run 53 reused
run 52's stages up to the routed repair stage and ran the setup stage,
the hold stage, fill, the final reports and the GDS again. The setup
stage resized two cells, the skew pad ``clkpad_7348751`` from
``sg13g2_buf_2`` to ``sg13g2_buf_16`` and the driver ``fanout54334``
from ``sg13g2_buf_1`` to ``sg13g2_buf_4``, and routed four nets again
(record "Run 53: setup stage on the repaired block"). Its outline,
pins, clocks, grid and constraints are those of run 49 (record "Runs 49
to 51"). The timing, clock, electrical and drop figures of sections 3 to
5, 8 and 11 are those of sign-off 16. The project's own checks, the
hand-off views, their comparison with flat timing (record "Run 53
hand-off views against the block's timing"), the wire lengths and the
scan chain lengths were all taken from the same database.

Sign-off 16 ended with SIGNOFF PASS. Its 28 checks that apply passed,
among them slack, clocks, electrical, IR drop, DRC and LVS, and none
failed.
The project's own clock and utilization checks fail on the same
database, and the floorplan check fails on the same utilization figure,
while the reset and scan checks pass. The block is therefore not signed
off under the project's requirements. The checks that fail are listed
with the other open items in section 11.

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
slave. In the final database of run 53 cells and macros fill 54.58% of
the core without fill, and 49.10% after placement.

2.2 Pins
--------

Each signal pin is a rectangle that touches the outline. Pins on the
north and south edges are on Metal2, 0.24 um wide and 0.84 um deep, at a
pitch of 0.96 um. Pins on the east and west edges are on Metal3, 0.84 um
deep and 0.24 um wide, at a pitch of 0.84 um. The pin groups of run 53's
final DEF are listed in the following table, with the centre of the first
and the last pin of each group.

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

At the slow corner the ``clk`` pin loads the top-level tree with 143.3 fF
and the ``axi_aclk`` pin with 26.5 fF (Liberty views of run 53).

3.2 Insertion delay
-------------------

The insertion delays of run 53's final database are listed in the
following table in ns. The sign-off mean is sign-off's clock arrival,
the mean over each clock's registers of the
latency midway between early and late, with the kit's extraction
(capacitance times 1.12 at the slow corner and 0.88 at the fast one) and
the derates of the constraints. It counts from the input of the
``sg13g2_buf_4`` with which the constraints drive every input, the clock
pins included. The flat mean is the same mean counted from the pin
itself, without that driver, from the comparison of the hand-off views
with flat timing (record "Run 53 hand-off views against the block's
timing", section 4). The minimum and maximum are the rising-edge
clock-tree path arcs of the Liberty views, which use the same extraction
without the derates and without the driver (section 10). The
port-register skew is the clocks check's largest distance of a port
register's clock from the sign-off mean (at most 0.5 ns).

============  ======  ==========  ========  =========  =========  ==================
Clock         Corner  Mean        Mean      Minimum    Maximum    Port-register skew
                      (sign-off)  (flat)    (Liberty)  (Liberty)  (sign-off)
============  ======  ==========  ========  =========  =========  ==================
``clk``       slow    2.770       2.529     1.799      2.977      0.202
``clk``       typ     1.806       1.678     1.173      2.041      0.136
``clk``       fast    1.253       1.187     0.821      1.479      0.102
``axi_aclk``  slow    2.963       2.893     2.888      2.899      0.007
``axi_aclk``  typ     1.837       1.799     1.795      1.806      0.007
``axi_aclk``  fast    1.233       1.213     1.209      1.220      0.006
============  ======  ==========  ========  =========  =========  ==================

The two means differ by the driver alone. With the driver the ``clk``
registers see their clock 0.241 ns later at the slow corner, the
earliest, the mean and the latest alike, and 0.128 ns (typical) and
0.066 ns (fast) later at the other corners. For ``axi_aclk`` the
difference is 0.070, 0.038 and 0.020 ns. It is the delay of a
``sg13g2_buf_4`` into the pin's load and the slower edge that it gives
the first clock buffer, and the top-level tree takes its place. Without
the driver the ``clk`` registers see their clock from 2.327 ns to
2.977 ns at the slow corner. The Liberty minimum of ``clk`` is earlier,
because it includes the macro clock pins, the earliest of them
``g_lane[1].u_lane.u_held_store.u_bank2.u_macro/A_CLK``.

By the sign-off means, the ``axi_aclk`` registers see their clock
0.193 ns after the mean of the ``clk`` registers at the slow corner,
0.031 ns after it at the typical corner and 0.020 ns before it at the
fast corner. The latest port register of ``clk`` is
``g_lane[0].u_lane.u_piece_out.slot_valid[1]``, at 2.97 ns at the slow
corner. None of the 1,240 port registers of ``clk`` lies more than
0.5 ns from the mean at any corner. The project's clock check on the
final database (slow corner, the flow's extraction, no derate) reads the
``clk`` registers from 2.568 ns to 3.218 ns, a register skew of
0.650 ns, and puts the macro clock pins 0.389 to 0.709 ns ahead of the
register median (median 0.592 ns). The repair stage's setup-driven clock skew step
delayed four registers on purpose, and the check lists them apart,
0.135 to 0.201 ns after the register median. The setup stage's larger
skew pad ``clkpad_7348751`` brings the 268 registers under it 0.058 ns
earlier than in run 52, within that spread. The rest of the spread is
that of the trees as built and routed. Clock slew is at most 101.6 ps at
the typical corner (limit 150 ps).

The port budgets of section 5 count from the sign-off mean. A top-level
register that exchanges data with the block must therefore see its clock
about as late as the block's registers do at each corner, or the
difference comes out of the budget. Counted from the block's clock pin,
that is the flat mean and whatever delay the top-level edge at the pin
adds, as the driver does in the sign-off mean.

3.3 Margin between the two clocks
---------------------------------

The request, acknowledge and read-data paths between the two domains are
timed as synchronous paths. Their worst slacks in sign-off's timing are
listed in the following table. The sign-off timing table keeps only the
worst path of each endpoint, so these are the worst crossing paths that it
shows and not a full crossing report.

=======================  =====  ======  ==========  =========================================
Direction                Check  Corner  Slack (ns)  Path
=======================  =====  ======  ==========  =========================================
``axi_aclk`` to ``clk``  setup  slow    +2.469      ``u_axi_slave.access_request`` to
                                                    ``u_regs.pass_hit[12]``
``axi_aclk`` to ``clk``  hold   fast    +0.232      ``u_axi_slave.access_strobe[2]`` to
                                                    ``u_regs.any_strobe``
``clk`` to ``axi_aclk``  setup  slow    +3.837      ``u_regs.access_ack`` to
                                                    ``u_axi_slave.axi_rdata[11]``
``clk`` to ``axi_aclk``  hold   fast    +0.124      ``u_reset_control.core_reset_request`` to
                                                    ``u_axi_slave.core_reset_seen``
=======================  =====  ======  ==========  =========================================

The clock uncertainties of the constraints (0.22 ns for setup and 0.05 ns
for hold) are already counted in these slacks. A phase error between the
two clock pins adds to or takes from them one for one. If ``clk`` lags
``axi_aclk`` at the pins by more than 0.232 ns, hold fails at the fast
corner. If ``axi_aclk`` lags ``clk`` by more than 0.124 ns, hold fails the
other way, and any lag of ``axi_aclk`` also comes off the setup slack of
the first row (+2.47 ns).

4 Resets
========

``rst_n`` resets the core and ``axi_aresetn`` the AXI slave. Both are
active low and asynchronous at the pins. Each is sampled by a two-stage
synchronizer on its own clock, so that assertion and release both fall on
a clock edge, and both clocks must run while either reset is asserted.

At the pin each reset reaches only the first stage of its synchronizer.
The constraints bound that path to 7.27 ns from the pin with the clock
latency ignored, and check no hold on it. Sign-off met the bound with
3.85 ns to spare on ``rst_n`` and 3.36 ns on ``axi_aresetn`` at the slow
corner.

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
transfer from j + 4. A write whose handshake completed on edge k or
earlier is performed, and its response is lost. A write offered without a
completed handshake has no effect.

With ``scan_mode`` high both synchronizers are bypassed, and each reset
drives its tree straight from the pin. The shift constraints bound that
path by the same 7.27 ns, which sign-off met with 1.75 ns of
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

Sign-off times each corner in a session of its own, so its reference
register differs by corner. Each lies within 0.001 ns of the mean at
its corner, and they are listed in the following table.

============  ======  ====================================================
Clock         Corner  Reference register in sign-off
============  ======  ====================================================
``clk``       slow    ``g_lane[3].u_lane.u_held_store.entry_tag[74]``
``clk``       typ     ``g_lane[3].u_lane.u_grid.bit_q[20]``
``clk``       fast    ``u_regs.g_count[1].u_piece_counter.high[13]``
``axi_aclk``  slow    ``u_axi_slave.access_address[0]``
``axi_aclk``  typ     ``u_axi_slave.access_data[12]``
``axi_aclk``  fast    ``u_axi_slave.access_data[16]``
============  ======  ====================================================

The functional budgets against which sign-off timed the block are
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

Counted from the clock edge, an input may arrive as late as the mean
arrival plus its budget. For ``shot_data`` at the slow corner that is
2.77 + 2.9 = 5.67 ns after the edge, 1.60 ns before the next one.

In scan shift the data and scan ports have 16.0 ns against their clock
at 40 ns (0.40 of the period), counted in the same way. ``scan_en`` and
``scan_mode`` carry no delay in either mode. The constraints hold them
constant (0 in the functional mode and 1 in shift) and time no path from
them, and they must be settled before the clocks run in a mode. The
interface description lists a shift budget of 16 ns for both, which the
constraints do not apply.

The constraints drive each input with ``sg13g2_buf_4`` and load each
output with 20 fF. The Liberty views of run 53 give 4.6 to 284.1 fF on
data inputs at the slow corner, and 0 fF on the eight inputs that no
register reads (``axi_awaddr[1:0]``, ``axi_araddr[1:0]`` and
``axi_wdata[31:28]``). Thirteen ``shot_data`` inputs load more than
100 fF (bits 80, 81, 84 and 86 to 95).
The largest, ``shot_data[86]``, has about 1.2 mm of wire from its pin to its
first buffer at x = 1163 um. Sign-off timed
these inputs with the ``sg13g2_buf_4`` driver of the constraints, so a
weaker top-level driver takes its extra delay out of the input budget.

5.2 Slack at the boundary
-------------------------

The worst slack of each port group in the functional mode is listed in
the following table, setup at the slow corner and hold at the fast
corner. As in section 3.3, only the worst path of each endpoint is
counted.

===============================  ===============  ==============
Ports                            Setup slow (ns)  Hold fast (ns)
===============================  ===============  ==============
``shot_valid``, ``shot_data``    +2.238           +0.033
``shot_ready``                   +3.201           +0.233
``piece_ready``                  +0.353           +0.086
``piece_valid``, ``piece_data``  +2.034           +0.123
``pchk_in_*``                    +1.913           +0.047
``pchk_out_*``                   +2.594           +0.231
AXI inputs                       +3.072           +0.257
AXI outputs                      +6.108           +0.176
``scan_in``                      +2.000           +0.117
``scan_out``                     +2.425           +0.210
``rst_n``                        +3.849           not timed
``axi_aresetn``                  +3.360           not timed
===============================  ===============  ==============

Every port group meets its budget. ``piece_ready`` has the least setup
slack, 0.353 ns at the slow corner from ``piece_ready[0]`` to lane 0's
output slot 0 (``g_lane[0].u_lane.u_piece_out.slot0_data[73]``), and the
``pchk_in_*`` inputs follow with 1.913 ns. The worst setup path of the
whole block at the typical (+1.520 ns) and fast (+2.182 ns) corners
starts at ``piece_ready[0]``. In shift all data and scan ports meet
their budgets with at least 19.83 ns of setup slack, and their hold at
the fast corner is the same as in the functional mode to the
picosecond.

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

In run 53's final database the cells of the first stage stand at
y 1512.0 to 1549.8 um and those of the second at y 510.3 to 544.3 um,
both within x 53.8 to 345.6 um and under the feedthrough pins. The
three wire segments, from the north pins to the first stage, between the
stages and from the second stage to the south pins, are about 530 um,
1,000 um and 530 um long. Inputs and outputs have a budget of 3.3 ns
(section 5.1). Sign-off met it with 1.91 ns on the inputs and
2.59 ns on the outputs at the slow corner, and held with 0.05 ns and
0.23 ns at the fast corner.

7 Scan
======

7.1 Chains
----------

Scan is full. Every flop of the block is on one of eight chains, and chain
n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains are stitched
after global placement in a serpentine over horizontal strips of 40 um,
seven on ``clk`` and one on ``axi_aclk``. Their lengths in run 53's scan
report are listed in the following table.

=====  ============  ======
Chain  Clock         Flops
=====  ============  ======
0      ``clk``       1,899
1      ``clk``       1,899
2      ``clk``       1,899
3      ``clk``       1,900
4      ``clk``       1,899
5      ``clk``       1,899
6      ``clk``       1,900
7      ``axi_aclk``  89
total                13,384
=====  ============  ======

The macros are on no chain. A load of the longest chain takes 1,900 shift
cycles, 76.0 us at 40 ns. The project's scan check shifted 128 bits
through each chain of run 53's final netlist and received them as sent,
after exactly the number of cycles in the table.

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
not yet measured. Sign-off compares the netlists for equivalence with
``scan_en`` and ``scan_mode`` at 0 and leaves the scan outputs out.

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
static analysis of section 8.2 (run 53, sign-off 16). Each tap is a
5 um square on TopMetal2 centred on its point.

====  =====  =======  =======  ============
Rail  Edge   x (um)   y (um)   Current (mA)
====  =====  =======  =======  ============
VDD   north  515.36   2051.42  50.7
VDD   north  1546.08  2051.42  54.3
VDD   north  2576.80  2051.42  52.8
VDD   south  1030.72  8.68     57.7
VDD   south  2061.44  8.68     62.0
VSS   north  1030.72  2044.42  58.1
VSS   north  2061.44  2044.42  60.4
VSS   south  515.36   15.68    49.4
VSS   south  1546.08  15.68    55.9
VSS   south  2576.80  15.68    53.7
====  =====  =======  =======  ============

The top-level grid must connect at these points. Sign-off computed the
drop with ideal supplies at these ten points, so a connection elsewhere,
or at fewer of them, is not covered by the figures of section 8.2.

8.2 Static drop
---------------

The static drop of run 53's final database in sign-off 16 is listed in
the following table. The power is that of the ``+test=virus`` workload
at the typical corner over its traffic, from the first shot offered to
the last piece sent, 332.9 mW, of which 109.7 mW is clock power and
101.5 mW macro power. The limit of 2% at 1.25 times the power-virus
power is held as 1.6% at that power, because static drop is linear in
current.

====  ========  =========  =========  ======================================================================
Rail  Drop (%)  Drop (mV)  Limit (%)  Worst point (um)
====  ========  =========  =========  ======================================================================
VDD   1.122     13.5       1.6        2133.84, 660.99 (clock buffer
                                      ``clkbuf_1_1__f_g_lane[2].u_lane.u_held_store.delay1_clock_clone511``)
VSS   1.099     13.2       1.6        153.36, 1512.39 (clock buffer
                                      ``clkbuf_leaf_229_clk_regs``)
====  ========  =========  =========  ======================================================================

The worst points lie 656 um (VDD) and 1,026 um (VSS) from the nearest
tap of their rail. Scaled to 1.25 times the power, the drop is 1.403% on
VDD and 1.373% on VSS against the 2% of the requirement. VDD keeps
7.2 mV of margin there, and it reaches the limit at 43% more power than
the workload gives. Each rail carries 277.4 mA in all (332.9 mW at
1.20 V), and a single tap carries 49.4 to 62.0 mA (section 8.1).
Electromigration against a limit and dynamic drop are not yet measured.
The grid, its taps and its method are described in the power grid
description (Leerfish-SPL power grid).

9 Layers
========

The block uses all seven metal layers of the kit as listed in the following
table, with the signal wire of run 53's final database.

=========  ================================================  ========
Layer      Use in the block                                  Signal
                                                             wire (m)
=========  ================================================  ========
Metal1     cell rails (0.44 um) and cell pins                0
Metal2     signals, north and south pins                     1.55
Metal3     signals, east and west pins                       3.39
Metal4     signals, macro supply pins                        1.31
Metal5     signals, supply stripes over the macros (2 um at  2.22
           a pitch of 30 um)
TopMetal1  supply ring (east and west) and mesh              0
TopMetal2  supply ring (north and south), mesh and taps      0
=========  ================================================  ========

Signals route on Metal2 to Metal5. The macros block Metal1 to Metal4, so
over a macro row a signal runs east-west on Metal5, and north-south wires
use the west column or the channels between the macros.

No layer is left free over the block. The abstract LEF of run 53's final
database carries an obstruction over the whole outline on all seven layers
from Metal1 to TopMetal2, because it is written with the occupied layers
bloated, so top-level wires must route around the block. The LEF draws the
VDD and VSS pins on Metal1, Metal5, TopMetal1 and TopMetal2.

10 Hand-off views
=================

No view is kept in the repository. ``make views`` writes the hand-off
views from the flow's final database to ``build/flow/views``. It needs
``build/flow/final.gds`` and runs after ``make signoff``, which builds
the back end and runs sign-off and the project's own checks. ``make
signoff`` ends with an error when sign-off fails or one of the own
checks fails, as the clock and utilization checks do on run 53's final
database (section 11), so the views are made by a second command rather
than as a second goal of the same make:

.. code-block:: sh

   make signoff
   make views

Each view is written in an OpenROAD session of its own (``VIEW`` set to
``abstract``, ``slow``, ``typ`` or ``fast``), because with several corners
loaded the fast model would take the slow clock-to-output. The views of
run 53's final database took about 13 minutes. They are listed in the
following table.

===============================  ===============================================
File                             Content
===============================  ===============================================
``leerfish_spl.gds``             layout, a copy of the flow's final GDS
``leerfish_spl.lef``             abstract, SIZE 3092.16 BY 2061.36, CLASS BLOCK,
                                 908 signal pins, VDD and VSS, obstructions on
                                 all layers
``leerfish_spl.v``               final netlist, 327,882 instances with fill
``leerfish_spl_func.sdc``        functional constraints, written after the
                                 clock trees
``leerfish_spl_shift.sdc``       shift constraints, written the same way
``leerfish_spl_slow.spef``,      parasitics of sign-off's extraction, one a
``_typ.spef``, ``_fast.spef``    corner
``leerfish_spl_slow.lib``,       timing models of the functional mode, one a
``_typ.lib``, ``_fast.lib``      corner
===============================  ===============================================

The GDS in the views of run 53 equals the flow's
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
  ``g_lane[1].u_lane.u_cut.context_next[13]`` for ``clk`` and
  ``u_axi_slave.access_address[4]`` for ``axi_aclk``. With sign-off's
  extraction the ``clk`` register sees its clock 0.029 ns (slow),
  0.025 ns (typical) and 0.023 ns (fast) before the mean arrival, and
  the ``axi_aclk`` register lies within 0.001 ns of it. With the Liberty
  models the same budgets count from the mean arrival of section 3.2.
- The Liberty area of 5,711,966.5 um2 is not the outline area of
  6,374,054.9 um2. The floorplan takes the size from the LEF.

The model writer leaves out the derates of the constraints (0.95 early and
1.05 late), so the Liberty models hold the block's timing without on-chip
variation. They were compared with flat timing of run 53's final database
per port group and corner (record "Run 53 hand-off views against the
block's timing", section 2). Without the derates every setup and hold
figure of the inputs equals the model's to the picosecond, and the
outputs arrive 5 to 36 ps later in the flat block than in the models.
With the derates all 78 figures differ by more than the comparison's
tolerance of 20 ps. The margin that a top-level tool must add at the
block's ports for each group and corner is listed in the following table
in ps. It is the flat figure with the derates less the Liberty figure,
for the worst pin of the group. A positive setup or hold figure widens
the window in which the input must be stable. A positive maximum delays
the latest output, and a negative minimum advances the earliest one.

=================  ============  ======  ====  =======  ====
Ports              Clock         Figure  Slow  Typical  Fast
=================  ============  ======  ====  =======  ====
``rst_n``          ``clk``       setup   +137  +89      +63
``axi_aresetn``    ``axi_aclk``  setup   +160  +99      +66
``shot_*``         ``clk``       setup   +244  +154     +103
``shot_*``         ``clk``       hold    +142  +92      +64
``shot_*``         ``clk``       max     +190  +120     +81
``shot_*``         ``clk``       min     -153  -99      -69
``piece_*``        ``clk``       setup   +228  +138     +86
``piece_*``        ``clk``       hold    +151  +99      +72
``piece_*``        ``clk``       max     +214  +136     +92
``piece_*``        ``clk``       min     -130  -86      -61
``pchk_in_*``      ``clk``       setup   +182  +117     +80
``pchk_in_*``      ``clk``       hold    +143  +93      +65
``pchk_out_*``     ``clk``       max     +217  +136     +100
``pchk_out_*``     ``clk``       min     -141  -92      -64
``axi_*``          ``axi_aclk``  setup   +301  +186     +123
``axi_*``          ``axi_aclk``  hold    +185  +115     +78
``axi_*``          ``axi_aclk``  max     +211  +129     +85
``axi_*``          ``axi_aclk``  min     -156  -98      -66
``scan_*``         ``axi_aclk``  setup   +191  +119     +80
``scan_*``         ``axi_aclk``  hold    +191  +118     +79
``scan_*``         ``axi_aclk``  max     +202  +124     +81
``scan_*``         ``axi_aclk``  min     -163  -102     -69
``scan_*``         ``clk``       setup   +183  +118     +82
``scan_*``         ``clk``       hold    +149  +96      +66
``scan_*``         ``clk``       max     +225  +145     +99
``scan_*``         ``clk``       min     -159  -105     -74
=================  ============  ======  ====  =======  ====

Every figure makes the models optimistic. The largest are the setup of
the ``axi_*`` inputs (+301 ps) and of the ``shot_*`` inputs (+244 ps) at the
slow corner. A top-level check with the models must therefore keep at
the block's ports the margin of its group in the table, and at least
0.31 ns at the slow corner, 0.19 ns at the typical corner and 0.13 ns at
the fast corner where it keeps one margin
for all ports. Otherwise the block must be timed flat at the top level,
with the netlist, the SPEF of the corner and the SDC of the mode, which
carries the derates. No model describes the shift mode. On run 53 the
scan ports, and every other port apart from the two resets, read the
same flat figures in shift as in the functional mode to within 1 ps at
every corner, so a top-level shift check can use the functional models
for the scan ports with the same margins (record "Run 53 hand-off views
against the block's timing", section 3). How a top-level tool's own
derate acts on the models was not checked.

11 Open items
=============

Sign-off 16 passes every check on run 53's final database. Setup passes
with 0.078 ns of slack (0.077757 ns) at the slow corner in the
functional mode, on the path from ``g_lane[1].u_lane.u_grid.mask_q[4]`` to
``g_lane[1].u_lane.u_grid.cross_x`` in lane 1's grid stage that missed
by 0.021 ns in run 52. The flow's own extraction read 0.08 ns in the
final stage. The typical (+1.520 ns) and fast (+2.182 ns) corners and the
shift mode (+1.750 ns at the slow corner) pass. Hold passes at every
corner, by 0.075 ns at the slow corner and 0.033 ns at the fast corner.
Recovery has 2.175 ns of slack in the functional mode at the slow
corner. No pin exceeds its slew or capacitance limit. The worst slew at
the slow corner is 0.532 ns against 0.595 ns on
``g_lane[1].u_lane.u_held_store.u_bank1.u_macro/A_DIN[23]``, and the
worst load is 13.4 fF against 64 fF on that macro's ``B_DOUT[30]``. DRC
runs the kit's main rules without the extra rules and without density,
and DRC and LVS do not look inside the macros.

The items that stand open are listed in the following table with the
figures of run 53.

==================  =======================================================================
Item                Figure
==================  =======================================================================
own clock check     fails on three figures (slow corner, the flow's extraction, no
                    derate). The register skew of ``clk`` is 0.650 ns (2.568 to 3.218 ns)
                    against the own target of 0.30 ns. The macro clock pins lead the
                    register median by 0.389 to 0.709 ns against 0.50 ± 0.15 ns. The
                    clock net ``clknet_clk_macro_column_2`` drives 13 pins against 8
                    (clock buffers and antenna diodes together).
placed utilization  49.10% against the own band of 46% ± 2.5%, 0.60 points over, so the
                    utilization check and the floorplan check fail. The final
                    utilization is 54.58% (clock trees 3.96, hold 0.65, repair 0.73 and
                    diodes 0.15 points over placement).
Liberty models      no derates, so up to 0.31 ns (slow), 0.19 ns (typical) and 0.13 ns
                    (fast) optimistic at the ports (section 10)
==================  =======================================================================

The floorplan check stops at its utilization failure, so ``make
signoff`` does not run the tap check after it. Run on its own on run
53's tap file, the tap check passes. The reset and scan checks pass, and
so do the self-tests of the reset, scan, clock and utilization checks.
The floorplan check's self-test fails, since its clean copy carries the
same placed utilization.

Electromigration, dynamic drop, the timing of a scan capture cycle and a
full report of the paths between the two clocks are not yet measured.
