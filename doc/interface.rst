===============================
Leerfish-SPL interface
===============================

1 Ports
=======

The ports are listed below by interface. Budgets are input and output
delays against the mean clock arrival at the registers. Every input is
driven by ``sg13g2_buf_4`` and every output carries 20 fF. Lane n of
``piece_data`` is bits [104n+103:104n].

==============  ===  =====  ========  =====  ==============
Port            Dir  Width  Clock     Edge   Budget (ns)
==============  ===  =====  ========  =====  ==============
clk             in   1                south
rst_n           in   1      clk       south  7.27 max delay
shot_valid      in   1      clk       west   2.9
shot_ready      out  1      clk       west   2.9
shot_data       in   96     clk       west   2.9
piece_valid     out  4      clk       east   3.6
piece_ready     in   4      clk       east   3.6
piece_data      out  416    clk       east   3.6
pchk_in_valid   in   1      clk       north  3.3
pchk_in_data    in   128    clk       north  3.3
pchk_out_valid  out  1      clk       south  3.3
pchk_out_data   out  128    clk       south  3.3
axi_aclk        in   1                south
axi_aresetn     in   1      axi_aclk  south  7.27 max delay
axi_awaddr      in   12     axi_aclk  south  7.3
axi_awvalid     in   1      axi_aclk  south  7.3
axi_awready     out  1      axi_aclk  south  7.3
axi_wdata       in   32     axi_aclk  south  7.3
axi_wstrb       in   4      axi_aclk  south  7.3
axi_wvalid      in   1      axi_aclk  south  7.3
axi_wready      out  1      axi_aclk  south  7.3
axi_bresp       out  2      axi_aclk  south  7.3
axi_bvalid      out  1      axi_aclk  south  7.3
axi_bready      in   1      axi_aclk  south  7.3
axi_araddr      in   12     axi_aclk  south  7.3
axi_arvalid     in   1      axi_aclk  south  7.3
axi_arready     out  1      axi_aclk  south  7.3
axi_rdata       out  32     axi_aclk  south  7.3
axi_rresp       out  2      axi_aclk  south  7.3
axi_rvalid      out  1      axi_aclk  south  7.3
axi_rready      in   1      axi_aclk  south  7.3
scan_en         in   1                south  16 (shift)
scan_mode       in   1                south  16 (shift)
scan_in         in   8      both      south  16 (shift)
scan_out        out  8      both      south  16 (shift)
==============  ===  =====  ========  =====  ==============

2 Streams
=========

2.1 Shot input
--------------

A shot is transferred on a rising edge of ``clk`` on which ``shot_valid``
and ``shot_ready`` are both high. ``shot_ready`` is a register output. It
is high while the shot buffer has room and the core is out of reset, rises
one edge after room appears, and does not depend on ``shot_valid``. The record format is given in
section 2.1 of the specification (Leerfish-SPL multi-pass splitter).

2.2 Piece output
----------------

Each lane n drives its own stream. A piece is transferred on a rising
edge on which ``piece_valid[n]`` and ``piece_ready[n]`` are both high.
Once ``piece_valid[n]`` is high it stays high, with ``piece_data`` stable,
until the piece is transferred. ``piece_ready[n]`` may be low for any
number of cycles. A lane that meets a low ``piece_ready`` stops after at
most two more pieces are held in its skid buffer. While
``piece_valid[n]`` is high and ``piece_ready[n]`` low, no other lane sends
a piece of a shot later than the tenth shot after lane n's oldest shot
with a piece still to send. Only the shots of which lane n sends a piece
that is not released are counted, both for that oldest shot and for the
ten.

Pieces of one lane leave in the order given in section 5.6 of the
specification. Released pieces may leave at any point after their entry
was closed or taken. Lanes are not ordered against each other.

2.3 Pattern-check feedthrough
-----------------------------

``pchk_out_valid`` and ``pchk_out_data`` on the edge n + 2 equal
``pchk_in_valid`` and ``pchk_in_data`` sampled on edge n, on every edge
and whatever the value of ``pchk_in_valid``. The feedthrough has no
back-pressure. During a core reset both stages are cleared, so the outputs
read zero for two edges after the reset ends.

3 AXI4-Lite slave
=================

3.1 Transfers
-------------

The slave handles one transfer at a time. It raises ``axi_awready`` and
``axi_wready`` together, for one cycle, once both ``axi_awvalid`` and
``axi_wvalid`` are high. It raises ``axi_arready`` for one cycle once
``axi_arvalid`` is high. A write is waiting only while both
``axi_awvalid`` and ``axi_wvalid`` are high. When a write and a read are
both waiting on the same edge, the write is taken first. The slave
raises its request to the register file on the ``axi_aclk`` edge A that
takes the transfer, and the register file performs the access on ``clk``
edge A + 3, counting ``clk`` edges from A. The response comes at least two
``axi_aclk`` cycles after the transfer is taken, a transfer cut by a core
reset included.

A read takes its data on ``clk`` edge A + 2, one edge before the access is
performed, and returns the register as it stood just before that edge. A
configuration register cannot change between the two edges, since only a
write that the register file performs changes it, but a counter or the
``busy`` bit of ``STATUS`` can.

Write strobes select bytes. A byte whose strobe is low keeps its old
value, and the range checks below apply to the register value after the
merge. A write with every strobe low has no effect.

The responses are given below. The first row that applies gives the
response.

==========================================================  ========
Transfer                                                    Response
==========================================================  ========
address with no register, or a pass p >= LANES              DECERR
transfer cut by a core reset                                SLVERR
write with every strobe low                                 OKAY
write to a read-only register                               SLVERR
configuration write while ``busy`` is set                   SLVERR
write of ``GRID`` outside the ranges of the specification   SLVERR
read or write of a mapped register, within the rules above  OKAY
==========================================================  ========

A transfer that ends with SLVERR or DECERR changes nothing, and a read
that ends so returns zero data.

3.2 Register map
----------------

The global registers are listed below. Addresses are byte addresses, and
every register is 32 bits wide and word-aligned (the low two address bits
are ignored).

======  =============  ====  ==========  ============================================================
Offset  Name           Type  Reset       Fields
======  =============  ====  ==========  ============================================================
0x000   ID             RO    0x53504C01  block identifier
0x004   STATUS         RO    0x00000400  [0] busy, [11:8] LANES
0x008   COUNTER_CLEAR  WO    0x00000000  [0] write 1 (byte 0 strobed) to clear every counter; reads 0
0x00C   SHOT_COUNT     RO    0x00000000  shots accepted, wrapping at 2^32
======  =============  ====  ==========  ============================================================

Each pass p, for p below ``LANES``, has the registers below at
0x100 + 0x40 * p. The configuration registers (RW) follow the rule of
section 8 of the specification.

======  =============  ====  ==========  =====================================
Offset  Name           Type  Reset       Fields
======  =============  ====  ==========  =====================================
0x00    GRID           RW    0x0000100C  [4:0] sf_shift, [12:8] field_shift
0x04    SF_OFFSET_X    RW    0x00000000  [23:0] subfield offset in x
0x08    SF_OFFSET_Y    RW    0x00000000  [23:0] subfield offset in y
0x0C    FIELD_OFFSET   RW    0x00000000  [11:0] x, [27:16] y, in subfields
0x10    WEIGHTS        RW    0x00202020  [7:0] interior, [15:8] subfield edge,
                                         [23:16] field edge
0x14    MIN_WIDTH      RW    0x00000000  [15:0] sliver width
0x20    PIECE_COUNT    RO    0x00000000  pieces sent by the lane
0x24    MERGE_COUNT    RO    0x00000000  merges, whether sent or written back
0x28    RELEASE_COUNT  RO    0x00000000  pieces sent with ``released``
0x2C    CROSSED_COUNT  RO    0x00000000  crossed triangles
0x30    ERROR_COUNT    RO    0x00000000  input errors
======  =============  ====  ==========  =====================================

Bits not listed read as zero and ignore writes. Counters wrap at 2^32.
Pieces, releases, crossed triangles and input errors count when the piece
is transferred on its port, and a shot when it is accepted. Each of these
counts lands in its counter one ``clk`` edge after the event. A merge
lands in ``MERGE_COUNT`` after its shot is accepted and before the lane
transfers the merged piece, or, for a merge that is written back, the
lane's next piece that is not released.

4 Meeting requests
==================

Where two requests meet on one register or resource, the outcome is as
follows.

=============================================  ===========================================================
Case                                           Outcome
=============================================  ===========================================================
write and read of one register offered on      the write is taken first, and the read returns the
the same edge                                  new value
two writes to one register                     taken one after the other, in the order of the
                                               transfers; the second value stays
configuration write while shots are in the     SLVERR, no effect (``busy`` is set)
block
configuration write and a shot on one edge     the write takes effect if ``busy`` was clear on
                                               the edge on which the register file performs it, and
                                               the shot is then handled with the new settings
counter read while the counter counts          returns the count held before the ``clk`` edge on which the
                                               register file takes the read data, one edge before it
                                               performs the read
counter clear and a count on one edge          the count that lands on the clear's edge (its event
                                               one edge earlier) is lost, and an event on the
                                               clear's edge counts
sliver and flush token for one entry           the one issued first acts first; either way the
                                               old entry is sent once with ``released`` and the
                                               sliver is held
piece on an entry written one, two or three    the piece sees the written entry (bypass); the
positions earlier                              macro read of the same edge as the write is
                                               suppressed
piece on an entry written four or more         the piece reads the written entry from the macro
positions earlier
lane stalled while a piece waits on its entry  the stall holds every stage, and the outcome is
                                               the same as without the stall
core reset and an AXI transfer in progress     SLVERR, no effect
AXI reset and a transfer in progress           no response; a write whose handshake has completed
                                               is performed, and a write offered without a
                                               completed handshake has no effect
=============================================  ===========================================================
