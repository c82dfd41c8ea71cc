=========================================
Leerfish-SPL multi-pass splitter
=========================================

1 Design
========

Leerfish-SPL sits in the data path of a variable-shaped-beam mask writer,
between the fracture engine and the pass buffers. It takes shots on one
valid/ready stream, buffers them, and offers every shot to four clip
lanes, one lane per writing pass. Each lane places the shot on its
pass's field and subfield grid, cuts it at the boundaries it crosses,
weights each piece's dose by the piece's edge class, holds pieces that are
too narrow to expose until they merge with an abutting piece or are
released, and sends its pieces east on its own stream. A 128-bit
pattern-check bus crosses the block from north to south through two
register stages. A 32-bit AXI4-Lite slave holds the configuration and the
counters.

The block is one flat level, ``leerfish_spl``, in IHP SG13G2. The core
clock ``clk`` runs at 137.5 MHz (7.27 ns) and the AXI clock ``axi_aclk``
at half that rate, divided from the core clock outside the block. The
number of lanes is the parameter ``LANES`` (4; the design also builds
with 3). Ports and registers are given in the interface description
(Leerfish-SPL interface).

2 Records
=========

2.1 Shot record
---------------

Coordinates and sizes are unsigned integers in grid units. A shot is
described by the 96-bit record below, on ``shot_data``.

=======  ======  =================================================
Bits     Field   Meaning
=======  ======  =================================================
[23:0]   x       left edge
[47:24]  y       bottom edge
[63:48]  width   extent in x, at least 1
[79:64]  height  extent in y, at least 1
[91:80]  dose    dose code
[94:92]  shape   0 rectangle, 1 to 4 a 45-degree triangle, 5 to 7
                 reserved
[95]     last    closes every open subfield column after this shot
=======  ======  =================================================

The triangle codes give the corner that holds the right angle: 1 lower
left, 2 lower right, 3 upper left, 4 upper right. A shot must not reach
past 2^24 in x or y (x + width and y + height at most 2^24). Such shots
are outside this specification and are not tested.

2.2 Piece record
----------------

Every lane sends 104-bit piece records, as follows.

=======  =============  ================================================
Bits     Field          Meaning
=======  =============  ================================================
[23:0]   x              left edge
[47:24]  y              bottom edge
[63:48]  width          extent in x
[79:64]  height         extent in y
[94:80]  weighted_dose  (dose x weight) >> 5, truncated
[97:95]  shape          the shot's shape code
[98]     field_edge     the piece touches a field boundary
[99]     subfield_edge  the piece touches a subfield boundary
[100]    crossed        a triangle that crosses a boundary, sent whole
[101]    input_error    an oversize shot or a reserved shape, sent whole
[102]    merged         the piece is the union of held and later pieces
[103]    released       the piece left the held-piece store by a flush
                        or an eviction
=======  =============  ================================================

Positions stay in the frame of the shot record. The pass's grid decides
only where a shot is cut and which weight each piece gets.

2.3 Held-piece entry
--------------------

A held-piece entry is 96 bits wide and is stored across three macros, bank
k holding bits [32k+31:32k]. It keeps the raw dose code, never the
weighted dose, so that a piece at an edge can merge with an interior piece
of the same code.

=======  =============  ==================================
Bits     Field          Meaning
=======  =============  ==================================
[23:0]   x              left edge
[47:24]  y              bottom edge
[63:48]  width          extent in x
[79:64]  height         extent in y
[91:80]  dose           raw dose code
[92]     subfield_edge  as in the piece record
[93]     field_edge     as in the piece record
[94]     merged         the entry is the result of a merge
[95]     reserved       written as 0
=======  =============  ==================================

A held entry is always a rectangle, so the shape is not stored.

3 Grid
======

Every pass p has its own grid, set in its configuration registers.

=================  =========  ==========================================
Setting            Range      Meaning
=================  =========  ==========================================
sf_shift (s)       4 to 15    subfield pitch 2^s
field_shift (f)    s+1 to 23  field pitch 2^f
sf_offset_x, _y    any        subfield grid offset, used modulo 2^s
field_offset_x,_y  0 to 4095  field grid offset in whole subfields, used
                              modulo 2^(f-s)
=================  =========  ==========================================

The subfield pitch is at most 2^15, so that a piece, held or merged,
always fits the 16-bit width and height fields.

Subfield boundaries in x lie at sf_offset_x + k * 2^s for every integer k,
taken modulo 2^24. The subfield column of a position x is

    column(x) = ((x - (sf_offset_x mod 2^s)) mod 2^24) >> s

and the boundary at the left edge of column c is a field boundary when
(c - field_offset_x) mod 2^(f-s) is 0. Rows, boundaries and field
boundaries in y follow the same rules with the y settings. Every field
boundary is also a subfield boundary.

A shot whose width or height is at least 2^s, or whose shape code is
reserved, is an input error. It is sent whole with ``input_error`` set
and the interior weight. It never sets ``crossed`` or an edge flag, counts
in ``ERROR_COUNT`` and never in ``CROSSED_COUNT``, and is never held.

4 Cutting
=========

4.1 Pieces of a shot
--------------------

Let u be the position of the shot's left edge within its subfield,
(x - sf_offset_x) mod 2^s. The shot crosses a boundary in x when
u + width > 2^s, and is then cut at xb = x + 2^s - u into a left piece
[x, xb) and a right piece [xb, x + width). The same rule in y, with the
bottom edge's position v, gives a bottom piece and a top piece. Because a
valid shot is narrower and lower than a subfield, it crosses at most one
boundary in each direction and yields one, two or four pieces.

A lane issues the pieces of a shot in this order: bottom left, bottom
right, top left, top right, leaving out those that do not exist. A
rectangle that touches a boundary without crossing it (u + width = 2^s,
for example) is not cut.

A triangle (shape 1 to 4) that crosses a boundary is not cut. It is sent
whole as one piece with ``crossed`` set and is counted.

4.2 Edge class
--------------

A piece touches a boundary when its left edge, right edge, bottom edge or
top edge lies on a subfield boundary of the pass. ``subfield_edge`` is set
when it touches any boundary, and ``field_edge`` when one of those is a
field boundary. A crossed triangle counts the boundaries that it crosses
as well as those that it touches. The edge class picks the weight:

=============  ==================  =====================
Class          Condition           Weight register field
=============  ==================  =====================
field edge     field_edge set      weight_field
subfield edge  only subfield_edge  weight_subfield
interior       neither flag set    weight_interior
=============  ==================  =====================

The weighted dose is (dose x weight) >> 5, so a weight of 32 is unity and
the largest product, 4095 x 255 >> 5 = 32,632, fits the 15-bit field.

5 Held-piece store
==================

5.1 Slivers
-----------

A sliver is a rectangular piece, not an input error, whose width is below
the pass's ``min_width``. A sliver is not sent. It is held in the lane's
store until it merges with an abutting piece or is released. Triangles are
never held and never merged, because a triangle's outline is lost in a
rectangle's entry. With ``min_width`` at 0 nothing is held.

5.2 Index
---------

The store has 256 entries, direct-mapped. The index of a piece is

    index[7]   = bit 0 of column(x)
    index[6:0] = y[6:0] ^ y[13:7] ^ y[20:14] ^ {4'b0, y[23:21]}

so pieces in one row of one column share an entry, and the neighbouring
column uses the other half of the store.

5.3 Open and closed entries
---------------------------

Each lane keeps a column context, the start column of the latest shot
that it issued, or none after reset and after a shot with ``last``. An
entry is open or closed. A newly written entry is open. Entries are
closed, at the point in the lane's stream where the first piece of a new
shot is issued, as follows.

============================================  ================================
New shot's start column c' against context c  Entries closed
============================================  ================================
context none, or c' = c                       none
c' = c + 1 modulo 2^(24-s)                    those with index[7] = bit 0 of c
any other                                     all
============================================  ================================

After the last piece of a shot that carries ``last`` has been issued,
all entries are closed and the context becomes none. Every shot changes
the context, triangles and input errors included. A closing covers every
entry that holds a piece, and every entry that a piece issued earlier will
still write. An entry in the column just opened therefore stays open, so a
sliver at the left edge of column c + 1 can still merge with the next
shot's piece in that column. A closed entry never merges, and stays closed
until it is released, even if its column is later opened again.

5.4 Actions
-----------

Every piece that a lane issues reads the entry at its index. The first
row of the table below that applies decides what the store does. A piece
P and an open entry E match when both are rectangles, E.y = P.y,
E.height = P.height, E.dose = P.dose, and P abuts E on either side
(P.x = E.x + E.width or E.x = P.x + P.width). A match always lies within
one subfield, because entries of neighbouring columns have different
indices.

=================================  ===============================================
Case                               Action
=================================  ===============================================
P is a triangle or an input error  P is sent; the entry is unchanged
E open and matches P               merge: x = min(P.x, E.x), width = sum, edge
                                   flags ORed, ``merged`` set. If the merged width
                                   is below ``min_width`` it is written back and
                                   nothing is sent; otherwise it is sent and the
                                   entry is cleared
P is a sliver and E holds a piece  eviction: E is sent with ``released`` set, and
                                   P takes the entry (open)
P is a sliver and E is empty       P takes the entry; nothing is sent
otherwise                          P is sent; the entry is unchanged
=================================  ===============================================

5.5 Flush tokens
----------------

In every cycle in which a lane's cut stage has no piece to issue, it
issues a flush token for one closed entry. The entry is chosen a cycle
ahead, as the closed entry with the lowest index other than the one
offered in that cycle, so a token can find its entry already released or
taken by a sliver, and it then does nothing. A token reads its entry like
a piece. If the entry is still closed and
holds a piece, the piece is sent with ``released`` set and the entry is
cleared. Tokens use only idle slots, so they never delay a shot's pieces
and never lower the throughput. A held piece of a closed column is sent
once the lane has idle cycles or when a later sliver takes its entry.

5.6 What is fixed and what is free
----------------------------------

For a given configuration and shot stream, the set of pieces that a lane
sends is fixed. So is the order of every piece that is not released:
pieces that pass the store and merged pieces leave in the order in which
the pieces that produced them were issued. A released piece can leave at
any point after its entry was closed or taken, because its time depends
on idle cycles. A stream that ends with ``last`` and meets no
back-pressure leaves every store empty once at least 300 idle cycles have
followed the ideal end of its last shot (section 6.2).

6 Throughput and latency
========================

6.1 Dispatch and lane input registers
-------------------------------------

The dispatch holds one shot at a time in its broadcast register and
offers it to every lane. Each lane has an input register in its own band,
ahead of its grid stage, and a taken flag in the dispatch. A lane takes
the offered shot into its input register on an edge when the broadcast
register is valid, the lane's taken flag is clear, and the lane's input
register is empty or its grid stage takes that register's shot on the
same edge. The lane's taken flag is set on that edge. The dispatch loads
its next shot on the edge on which the last lane with a clear flag takes
the current one, or on any edge while the broadcast register is empty,
and every taken flag clears on that edge. A lane's grid
stage takes the shot in the input register when the cut stage can take a
new shot.

Lanes can therefore take one shot on different edges. A lane that is
still cutting a shot keeps the next one in its input register while the
other lanes take it and go on, and the dispatch waits for the slow lane
before it offers a further shot. One lane can be at most one shot ahead
of another at the dispatch, and every lane takes every shot exactly once.
With every lane free, each lane takes the offered shot on the edge after
it is loaded, and the dispatch loads one shot a cycle.

6.2 Throughput
--------------

A lane issues one piece a cycle. A shot takes as many cycles as its
most-cut pass has pieces: one when it crosses no boundary, and two or four
otherwise. Crossed triangles and input errors take one. Released pieces
add no cycles. A shot's ideal end is its acceptance or the ideal end of
the shot before, whichever is later, plus its own cycles. The ideal end
counts no back-pressure and holds only for a stream that has met none.
The throughput figure of the testbench is the ideal cycle count by this
rule, summed over the shots, divided by the cycles in which the block
held at least one accepted shot whose pieces had not all been sent, in
percent. Held pieces
are left out of that count, and a shot counts as done only once every shot
before it is done. The target is at least 99%. Because a lane can take the
next shot while another lane still cuts the current one, cut shots in
different passes overlap, and the figure can exceed 100%.

6.3 Latency
-----------

The latency of a shot runs from the edge on which it is accepted to the
first edge that samples one of its own pieces valid on a lane's port,
without back-pressure. It counts only pieces that are not held. A held
piece leaves when it merges or when a flush token releases it, so its
time follows later shots and idle cycles, and a shot with every piece
held has no latency. The stages of a shot accepted no earlier than the
ideal end of the shot before it, in a stream that has met no
back-pressure (section 6.2), are given below. The limit is 12 cycles.

==========================  =======  ===========================================
Stage                       Cycles   Note
==========================  =======  ===========================================
input register              1
shot buffer                 0        the macros hold no shot
broadcast register          1        taken from the prefetch queue
lane input register         1        in the lane's own band
grid                        1        offsets, columns, rows and boundary tests
cut                         1        first piece and its store index
store read                  2        address to the macros, read data registered
                                     at the macro pins
compare and select          1        decision registered as flags beside copies
                                     of the piece and its entry
result                      1        write-back entry and outgoing piece formed,
                                     weight chosen, send register loaded
weight and output register  1        12 x 8 multiply
total                       10
==========================  =======  ===========================================

Each held piece issued ahead of a shot's first sent piece adds one cycle,
so the latency is 10 to 12 cycles. No more than two can be held ahead of
it, because the top right piece can merge only with an entry to its right,
which a shot starting in the next column wrote, and such an entry is
closed before any later shot starts in the column before (section 5.3).

In such a stream, a shot accepted before the ideal end of the shot
before it also waits for the shots ahead, and its latency grows by at
most the cycles from its acceptance to that end. A shot passes the macros
(three more cycles) only when the three slots of the prefetch queue are
held or shots ahead of it are stored in the macros. A shot read from the
macros holds its slot while its read is in flight. A shot that arrives
while such a read is in flight and no shot is stored joins the read
pipeline one stage behind the youngest shot in it and leaves the cycle
after that shot, so the macro path adds no cycle that the shots ahead do
not already take. Flush tokens
use only idle slots of the cut stage (section 5.5), so a shot that closes
a column of held slivers is not delayed by the tokens that release them,
and its own first piece keeps the latency of the table. The testbench
measures the latency in a column close behind several held slivers, beside
the empty block.

7 Store pipeline and hazards
============================

The store is a loop of read, registered read, compare and select, and
write-back. The select stage registers its decision as a few flags beside
copies of the piece and of its entry, and the write-back entry (the piece
alone, or merged with the entry) is formed from these registers and
written to macro port A at the next edge. A piece one, two or three
positions behind reads its entry before that write lands or on the same
edge, so the write-back entry and two delayed copies of it, each with its
index, are compared with the read index, and the youngest match replaces
the read data. The valid and closed state of the 256 entries is kept in
flip-flops and is bypassed the same way.

Only the registered read data is compared with the piece in the select
stage. The write-back entry and its copies that a piece will meet in the
select stage are known one cycle earlier, so they are compared with the
piece while it is in the middle stage, and the key, abutment and room
results are registered. For the write-back entry both outcomes of the
item ahead are compared, its own fields and its merge with its entry, and
that item's registered merge flag picks one.

The macros have no collision handling. When port A writes an address on
the same edge on which port B would read it, the read is suppressed, since
the bypass supplies the data. The memory wrapper carries an assertion that
fails on a write and a read of one address on one edge.

A lane stalls as a whole when its output skid buffer is full. A stalled
cycle issues no macro access and holds the registered read data and the
bypass registers. A stalled lane takes at most one more shot into its
input register and then no further shot, so the dispatch stops and the other
lanes stop after at most one shot more. The shot buffer absorbs the
difference.

8 Configuration
===============

The configuration registers of every pass can be written only while the
block is idle, that is while the status bit ``busy`` is clear. ``busy`` is
set while any shot is in the input register, the shot buffer, the
dispatch, a lane's input register or any later stage of a lane, or an
output register, while any held-piece entry holds a
piece, and from the edge on which a shot is accepted. ``busy`` clears on
the edge after the last piece leaves, since the lanes' flags are
registered. A configuration write that meets ``busy`` set ends with
SLVERR and has no effect. A shot
accepted on the edge on which a write takes effect, or later, is handled
with the new settings, and every shot in the block was accepted under the
settings that were in force. Counters can be read and cleared at any
time.

The paths from a pass's grid settings (``sf_shift``, ``field_shift``,
``sf_offset_x``, ``sf_offset_y`` and the field offsets) into its lane's
grid stage are timed over two core cycles for setup, with hold at the
launch edge. A setting changes only on an edge W on which a write takes
effect, and the write takes effect only if ``busy`` was clear in the
cycle before W. No shot and no held piece is then in the block, and no
flush token can be issued. A shot accepted on W or later passes the input
register, the broadcast register and its lane's input register before
the grid register loads it, so the first grid load that can use the new
setting is at W + 3 or later, and nothing that the grid stage registers
on W + 1 or W + 2 is used. The decoded masks of the grid stage are
registered on every edge from the settings alone and are held to the
same two cycles, so they are settled from W + 2 on, and the grid and cut
stages read them over one cycle from there. The testbench checks this
in every run. It fails if a pass's grid settings changed on either of
the two edges before an edge on which that lane's grid register loads a
shot.

9 Clocks, resets and test
=========================

9.1 Clocks
----------

The rising edges of ``axi_aclk`` coincide with every second rising edge
of ``clk`` at the block's pins. The two are timed as related clocks, each
with its own tree, and the trees are balanced to each other. The AXI slave
and the register file exchange each access by a request and an
acknowledge that are timed as synchronous paths, so each access is taken
exactly once.

9.2 Resets
----------

Both clocks run while a reset is asserted. ``rst_n`` and ``axi_aresetn``
are each sampled by a two-stage reset synchronizer on their own clock, so
that both assertion and release fall on a clock edge, and the reset trees
are timed by recovery and removal checks.

A core reset is passed to the AXI domain as a timed flag before it takes
effect. At the next ``axi_aclk`` edge the AXI slave lowers ``axi_awready``,
``axi_wready`` and ``axi_arready``, and at the ``clk`` edge after that the
core enters reset. The request is held until the AXI domain has seen it,
so a core reset of a single ``clk`` cycle is never missed. The edges are
given below, with n the first ``clk`` edge that samples ``rst_n`` low and m
the first that samples it high.

=========================  ================  ===================
Event                      n on an AXI edge  n between AXI edges
=========================  ================  ===================
request flag set           n + 1             n + 1
AXI ready outputs low      n + 2             n + 3
core in reset              n + 3             n + 4
synchronizer released      m + 1             m + 1
core out of reset          m + 3             m + 3
``shot_ready`` high again  m + 4             m + 4
=========================  ================  ===================

A pulse of one ``clk`` cycle that starts between AXI edges keeps the core
in reset for exactly one cycle, and the core then leaves it at m + 4, with
``shot_ready`` high again at m + 5. The
AXI slave sees the release at m + 3 or m + 4 and takes a transfer from the
second ``axi_aclk`` edge after that. While the core is in reset:

- the shot buffer, the lanes, the held-piece state, the feedthrough and
  the register file are cleared, and the configuration returns to its
  reset values,
- ``shot_ready``, ``piece_valid`` and ``pchk_out_valid`` are low,
- the AXI slave accepts no transfer, and a transfer that it had accepted
  and not yet answered ends with SLVERR and no effect.

A shot accepted on the edge on which the core enters reset is lost with
the rest of the core's contents.

The core reset leaves the reset control from nine copies of its flip-flop,
one for each lane and one each for the input register, the shot buffer,
the dispatch, the feedthrough and the register file, each with its own
scan bypass. All copies are loaded from the same signals on the same
``clk`` edge, so every unit enters and leaves reset on the edges of the table.

An AXI reset alone clears only the AXI slave. With k the first
``axi_aclk`` edge that samples ``axi_aresetn`` low and j the first that
samples it high, the slave is in reset from k + 1, sees the release at
j + 2 and takes a transfer from j + 4. The core ignores the AXI slave's
request while the AXI reset flag is set, and traffic and configuration
are unchanged. A write whose handshake completed on edge k or earlier is
performed, and its response is lost. A write offered without a completed
handshake has no effect. While the AXI
domain is in reset its copy of the core reset request reads as seen, so a
core reset then enters the core one ``clk`` edge after the request flag.

9.3 Scan and clock gating
-------------------------

Scan is full. Every flip-flop is on one of eight chains, seven on ``clk``
and one on ``axi_aclk``, stitched after placement. In the scan shift mode
both clocks run at 40 ns (25 MHz) and ``scan_en`` and ``scan_mode`` are
high. ``scan_mode`` bypasses both reset synchronizers, so the resets come
straight from the ports. ``scan_en`` is the test enable of every clock
gate and holds the macros disabled. In functional mode both are low.

Clock gates (``sg13g2_slgcp_1``), synchronizers and the macros are used
only through their wrappers.

10 Floorplan
============

The outline is a 3:2 rectangle at 46% utilization (cells, taps and macros
over the core), fixed at RTL freeze. Derived from the placed design of the
frozen RTL, it is 3092.16 um by 2061.36 um, with a core of 3051.84 um by
2014.74 um. The 15
macros (702.83 um by 136.97 um, all signal pins on one long edge in
Metal2) stand in five rows of three, flush with the east core edge. From north to south the rows are
lane 0, lane 1, shot buffer, lane 2 and lane 3. Each macro is R0 or MX so
that its pin edge faces its logic band. Channels of 150 um between the
macros of a row, kept free of cells, carry wires between the bands. A
macro-free column of about 610 um at the west holds the shot pins at mid-height, the input and
buffer-write logic and the feedthrough. Its first register stage stands at
about a quarter of the height from the north edge and its second at about
three quarters. The AXI pins, the AXI slave and the register file are at
the south-west. Each lane's piece pins are on the east edge at its band.

Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4, and
Metal5 runs east-west, so over a macro row a signal can only run
east-west, and north-south wires use the west column or the channels.

11 Power
========

The grid is Metal1 rails, Metal5 stripes running east-west across the
macros' Metal4 supply pins, TopMetal1 stripes running north-south, and
TopMetal2. Each rail is fed at five taps on TopMetal2 along the north and
south edges: VDD at three on the north edge and two on the south, VSS the
other way round. Static drop is linear in current, so the limit of 2% at
1.25 times the power-virus power is held as 1.6% at that power.

The power-virus workload cuts every shot four ways in every pass, holds
slivers in every lane, alternates data, and toggles every feedthrough bit
every cycle. Every held-piece macro is read and written on every cycle of
the run. The shot buffer can be written and read only as fast as the
lanes drain it, one shot in four cycles once it is full, and the run
prints the access count of every macro.
