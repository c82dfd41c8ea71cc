=========================================
Leerfish-SPL verification
=========================================

1 Reference model
=================

The reference model (``model/spl_model.py``) gives, for a configuration of
every pass and a shot stream, the pieces that each lane sends, in order and
with their ``released`` flag. It follows sections 3 to 5 of the
specification (Leerfish-SPL multi-pass splitter) and also records the valid
and closed state of the 256 held-piece entries after each shot, the
counters, the pieces that each lane issues for each shot and the store
accesses. It needs Python 3.11 and its standard library only. Its unit
tests are hand-worked cases of the cutting, weighting and store rules, and
are run from the repository root with
``python3 -m unittest discover -s model``.

The testbench vectors in ``tests/cases/`` are written by
``python3 tests/cases/generate.py``, which rebuilds every case folder from
fixed seeds in about 15 seconds and prints the shots, ideal cycles and
pieces of each case. For every lane it also prints how many of the 256
store indices were written, closed and released at least once by the
model. The files must not be edited by hand. The model can
also be run on an existing folder with
``python3 model/spl_model.py tests/cases/sustained``, which prints the
counters and the access counts of each lane.

The ``flush`` case ends with a sweep of the held-piece store. Every lane
holds a sliver on each of its 256 indices, using 128 rows whose fold
(section 5.2 of the specification) takes every value of index[6:0], first
in an even column and then in the next. The first shot of the next column
closes only the entries of the old column. In the new column every even row
then merges into a piece that is still below every ``min_width``, and every
odd row is evicted by a sliver of another dose code. A jump of eight
columns closes all entries before ``last``. The generator stops with an
error unless every index of every lane of this case was written, closed and
released, so a fault in the state of any single entry shows at the ports as
a missing or an extra piece.

The ``drain`` case fills every store before ``last``. Every lane takes a
sliver on each of its 256 indices, 128 in an even column and 128 in the
next, with rows 0x4000 to 0x407F, whose fold takes every value of
index[6:0]. The shots come back to back, so the lanes have no idle cycle in
which to flush the first column after the second one closes it. The last
shot passes the store in every lane and carries ``last``, so all 256
entries of every lane are closed and held when the stream ends. The
generator stops with an error unless the model shows exactly that.

Every word of a lane file holds a piece record in bits 103:0 and its
``released`` flag in bit 104. A released piece also carries in bits
127:112 the number of the shot that released it, for the latency run
(section 2.3). That is the shot that closed its entry, whose flush tokens
send it, or, for an entry that was still open, the shot whose sliver
evicted it. A shot word holds the record in bits 95:0, the ideal cycles in
bits 103:96 and the idle cycles ahead of the shot in bits 119:104. Bit 120
is set by the latency case on the shots that stand close behind held
slivers.

The model sends flush tokens only when the stream is drained after its
last shot, so a released piece is listed at its eviction or at the end.
Because a released piece may leave at any point after its entry was closed
or taken, the testbench matches released pieces as a set and checks only
the order of the others.

Store reads are the pieces that a lane issues. Store writes are the entries
written by a sliver, written back by a merge, or cleared by a merge that is
sent. Flush tokens are left out of both counts, since their number depends
on idle cycles. The shot buffer is counted as one write and one read for
every accepted shot.

Two rules are read as follows, and the generated cases avoid both
situations:

- A subfield offset is reduced modulo the pitch before the column number is
  computed, so its upper bits move neither the columns nor the field
  boundaries.
- A merge 2^16 or more wide would not fit the piece record. The subfield
  pitch is at most 2^15, so no legal configuration reaches it, and the
  model stops with an error if one does.

Column numbers are taken modulo 2^(24-s), so column 0 is the column after
the top column 2^(24-s) - 1 (section 5.3 of the specification). The
``wrap`` case sets s = 6, ``sf_offset_x`` 40 and ``min_width`` 10 in every
pass, so the top column covers [0, 40). Its first shot (x 33, width 12)
leaves a sliver on each side of x = 40, and the next, 30 cycles later,
starts in column 0 at x 45 with width 20. It closes only the top column's
sliver and merges with the one at x = 40, so every lane sends one piece
(x 40, width 25, ``merged``, ``subfield_edge`` and ``field_edge``) and
releases the 7-wide sliver. A jump from the top column to column 1 follows,
which closes every entry. The generator stops with an error unless the
model gives exactly the pieces of the first two shots.

The ``queued_burst`` case sets s = 6 and f = 9 in every pass, with no
offsets, the weights at reset and ``min_width`` 0, so no piece is held.
Eight shots (x = 64(1000 + 4k) + 50 for k = 0 to 7, y 6450, width and
height 30, dose 7) come one a cycle. Each is cut four ways in every pass,
so together they fill the prefetch queue and the next shot is written to
the macros. From the ninth edge after the first, 60 shots of one piece
(x = 64(3000 + 4k) + 10, y 6410) follow one every two cycles. Each takes
one cycle against the two between acceptances, so the acceptances catch up
with the ideal ends, and from the 24th of these shots on each is accepted
no earlier than the ideal end of the shot before. After 200 idle cycles,
in which the block empties, the same burst is played again and the 60
shots follow one every three cycles from the tenth edge, of which the last
49 catch up. The generator stops with an error unless the burst is cut
four ways and the other shots are uncut in every pass.

2 Testbench
===========

The testbench ``leerfish_spl_tb`` (``tb/leerfish_spl_tb.sv``) holds one
instance of the block, ``dut``, with its default parameters. It plays the
shot stream of a case folder in ``tests/cases/``, writes the configuration
through the AXI4-Lite port and checks every output against the vectors and
against the interface description (Leerfish-SPL interface). It is built by
Verilator with ``--binary --timing`` and is run from the repository root,
once for each test named by ``+test=``. It uses no DPI and writes no file.
As sign-off builds it, it never looks inside the design. Built with
``+define+INSIDE_CHECKS`` it also reads a few signals of the design for
the checks of section 2.9.

Both clocks come from one process. The ``clk`` period is taken from
``+period_ns=`` (7.27 ns by default), and ``axi_aclk`` runs at twice that
period with its rising edges on every second rising edge of ``clk``.
Inputs change a quarter period after a rising edge, and outputs are sampled
at the falling edge of ``clk``, so no input changes in the time step of a
rising edge. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` after
its failures, each printed with its cycle and, for a piece, its lane and
the expected and received record. A run stops after 40 failures, after a
handshake that does not complete within its timeout, or when the watchdog
expires.

2.1 Checks on every run
-----------------------

Every run applies the checks below. Nothing is judged before the eighth
``clk`` edge, because a gate-level run starts from a random state.

- Every piece that a lane sends is compared with the lane's vector file.
  Pieces without ``released`` must come in exactly the listed order.
  Released pieces are matched against the pieces of the file that are
  still unmatched, because their order is free (section 5.6 of the
  specification). Once a stream has ended, the bench waits until every
  expected piece has arrived (2,500 cycles at most) and a further 300
  cycles without back-pressure, so a missing or an extra piece fails.
- The last released piece of a pass must be taken no more than 300 cycles
  after the last edge that takes a piece in order or sees ``piece_ready``
  low on any lane. This is the drain rule of section 5.6 of the
  specification, counted from the ports. The window starts a few cycles
  after the cut stages fall idle and ends a few cycles after the store
  gives up its last entry, so it never asks more than the rule. It is
  judged only when the last shot of the stream has a piece in order in
  every lane, because only then do the ports show that the lanes have
  issued every piece. The bench prints the drain time of every judged pass.
- ``piece_valid`` must stay high, with ``piece_data`` unchanged, until the
  piece is taken.
- ``pchk_out_valid`` and ``pchk_out_data`` on edge n + 2 must equal the
  inputs sampled on edge n, on every edge. The inputs are random on every
  cycle (every bit toggles in the virus run).
- ``shot_ready`` may be low outside a reset only while at least 258
  accepted shots have not all their pieces out. The check is left out for
  cases in which a shot can have every piece held, since such a shot
  leaves no trace at the ports. A shot counts as out once every lane has
  sent the number of pieces given for it in ``done.hex``.
- No more shots may be accepted and not out than the block can hold. Up to
  260 can stand ahead of the lanes (258 in the input register and the
  buffer, the dispatch's skid register and the broadcast register, of
  which the other lanes can have taken the last). A lane that has not sent
  every piece of the oldest of them holds at most one shot in each of its
  three skid-buffer pieces and of the seven registers behind them, which
  are the lane's cycles of the latency table from its input register on,
  the last of which loads the output register. Shots that a lane holds
  entirely leave its stages and do not count among the ten. With every
  shot showing in that lane the bound is 270 shots, which the third pass
  of the backpressure run reaches.
- While a lane waits on a low ``piece_ready``, no other lane may send a
  piece of a shot beyond the waiting lane's third skid piece's shot plus 8,
  counting only the shots that show at the waiting lane's port. The 8 are
  the seven registers behind the skid buffer, each holding one shot, and
  the one shot that the other lanes can take ahead of a lane (section 6.1
  of the specification). In the third pass of the backpressure run the
  other lanes reach the bound exactly, and a bench that allows them no
  shot ahead fails there (section 2.5).
- After a core reset no lane may offer a piece until the next stream
  starts, so a shot left in a lane input register or any later stage
  fails the run.
- The AXI slave takes one transfer at a time, raises ``awready`` and
  ``wready`` together and only for a waiting transfer, and keeps each
  response stable until it is taken. A ready may be high without its valid
  only at the sample after the master dropped that valid with
  ``axi_aresetn`` low, which AXI allows in reset. A response comes no
  earlier than two ``axi_aclk`` cycles after its transfer, and a read that
  ends with an error returns zero data.
- The counters are read at the end and compared with ``expect.hex``, times
  the number of passes of the stream.

The reset checks follow the edges of section 9.2 of the specification.
In a core reset ``shot_ready``, ``piece_valid`` and the feedthrough outputs
must be low, and so must the three AXI readies. In an AXI reset every ready
and response output of the slave must be low. In the table below n is the
first ``clk`` edge that samples ``rst_n`` low and m the first that samples
it high, and k and j are the same for ``axi_aresetn``. The entry edge of
the core is e = n + 3 when n is an ``axi_aclk`` edge and e = n + 4
otherwise, and its exit edge is x = max(m + 3, e + 1). An output sampled at
edge t shows the value that the design holds just before t.

=====================  ===============================
Window                 Outputs low at the samples of
=====================  ===============================
core reset, core side  e + 1 to x + 1
core reset, AXI side   e + 1 to m + 5
AXI reset              k + 4 to j + 6
=====================  ===============================

At the sample of edge x + 2 the feedthrough outputs may still read zero.
From x + 3 on every check applies again. Shifting the entry or the exit of
the core window by one edge makes the reset runs fail on the block, so the
core edges are checked exactly.

After the resets placed in traffic, an access is offered before the slave
can take one, and it must be taken on exactly the first edge that section
9.2 of the specification allows. After a core reset that is the second
``axi_aclk`` edge after whichever of m + 3 and m + 4 is an ``axi_aclk``
edge, so m + 7 or m + 8. After an AXI reset alone it is the fourth
``axi_aclk`` edge after j, or j + 8 in ``clk`` edges. The accesses that are
checked this way are listed below, with the edge on which the block took
each.

===================================  ==========================  ======  =====
Reset                                m or j                      Access  Taken
===================================  ==========================  ======  =====
``rst_n`` for 40 cycles in traffic   between ``axi_aclk`` edges  write   m + 7
``rst_n`` cutting a read             on an ``axi_aclk`` edge     read    m + 8
``axi_aresetn`` during a write       on an ``axi_aclk`` edge     read    j + 8
``axi_aresetn`` during a read        on an ``axi_aclk`` edge     write   j + 8
===================================  ==========================  ======  =====

Each reset run also checks the synchronizer bypass of section 9.3 of the
specification. With ``scan_en`` low, the bench raises ``scan_mode`` and
pulses the reset port low for an eighth of a ``clk`` period, starting a
quarter period after an edge. No clock edge samples the pulse, so only the
bypass can reset the domain. The checks are listed below.

=================  ========================================================
Pulse              Checked
=================  ========================================================
``rst_n``          Block configured and idle. ``shot_ready`` and the
                   feedthrough outputs low during the pulse, ``shot_ready``
                   high again 16 cycles later, every register at its reset
                   value afterwards.
``axi_aresetn``    Write response waiting on ``bready``. ``bvalid``,
                   ``rvalid`` and the three readies low during the pulse,
                   and a register read returns the configured value
                   afterwards.
=================  ========================================================

Because no sample sees these pulses, the core outputs are not judged for
three samples after the ``rst_n`` pulse, and the bench closes the open
write itself after the ``axi_aresetn`` pulse. ``scan_mode`` falls 16 cycles
after the ``rst_n`` pulse, once the reset request to the AXI domain has
been acknowledged, because a request still standing when it falls would
reset the core again. The gate-level runs of sign-off hold at 0 only the
inputs that the netlist alone has. ``scan_en`` and ``scan_mode`` are ports
of the RTL, so the bench drives them there too.

2.2 Runs
--------

The twelve runs of ``design.json`` are listed below in their order. A pass
is one play of the case's stream, which ends with ``last``, so the stores
are empty and the stream can be played again.

==============  ==============================================================  ======================
Run             Checks                                                          Figure
==============  ==============================================================  ======================
sustained       Stream as ``shots.hex`` gives it, without back-pressure,        ``throughput_pct``
                with bursts of four-way shots that fill the buffer
latency         Isolated shots, and three groups of shots close behind held     ``latency_cycles``
                slivers (section 2.3), cycles from acceptance to the first
                own piece of the shot on any lane, and with the pieces
                that the shot releases counted as its own, then a reset
                and one pass of the queued-burst case (section 1), whose
                every shot must meet the latency bound of section 2.3
virus           Power-virus stream, back to back with every feedthrough bit     ``traffic_start_ns``,
                toggling, access counts of every macro printed from the model   ``traffic_end_ns``
backpressure    Three passes. The first runs without back-pressure, and the
                120 shots that one pass each in turn cuts four ways must
                let the lanes run one shot apart (section 2.3). In the
                second ``piece_ready`` is low on one lane or two at once,
                for 1 to 40 cycles at random. In the third one lane at a
                time is held for 30 to 400 cycles while the others run, and
                a run of 150 shots of one piece in every pass lets them
                reach the bound of section 2.1
reset_core      ``rst_n`` alone for 40 cycles in a run of shots that pass 2
                alone cuts, at a moment when a lane input register holds a
                shot (section 2.9), first sampled on an ``axi_aclk`` edge,
                with a shot offered and a write being taken (SLVERR), a
                write offered before the release and taken on the first
                edge allowed (OKAY), no piece after the reset, registers
                back at their reset values,
                then a one-cycle pulse first sampled between ``axi_aclk``
                edges with a cut write (SLVERR), registers back at their
                reset values, then a reset one cycle after a write is
                offered (SLVERR when the write is taken on the edge that
                first sees the request, OKAY when taken after the reset),
                then an ``rst_n`` pulse in scan mode, then a read of ID
                cut by a core reset first sampled between ``axi_aclk``
                edges (SLVERR, zero data) and released on one, a read of
                ID offered before the release and taken on the first edge
                allowed, registers back at their reset values, then the
                whole stream
reset_axi       ``axi_aresetn`` alone during a write and again during a read,
                each in its own run of shots that pass 2 alone cuts, at a
                moment when a lane input register holds a shot, each
                followed by an access offered before the release and taken
                on the first edge allowed, then an ``axi_aresetn`` pulse in
                scan mode with a write response pending, with the stream
                and the configuration unchanged, then, with the block
                idle, a write of 0x2A2E to ``MIN_WIDTH`` of pass 0 (holding
                0) and a read of it, each with its ready raised on the edge
                before k and its valid dropped with ``axi_aresetn`` ahead
                of k: no response, and the register still reads 0
axi             Reset value of every register, low address bits, DECERR for
                unmapped addresses and passes 4 and up, SLVERR for read-only
                registers, writes without strobes (OKAY, no effect, DECERR
                where unmapped), unlisted bits, strobes, GRID ranges after
                the strobes, two writes in order, write and read on one
                edge, held ``bready`` and ``rready``, configuration write
                while busy (SLVERR, no effect), also while the last pieces
                wait only at the lane outputs, counters read while
                counting, COUNTER_CLEAR with bit 0 low or byte 0 not
                strobed, clear against counts, clear while idle, a
                configuration write while a sliver held in pass 1 is all
                that keeps the block busy (SLVERR, ``busy`` set in
                STATUS), after three back-to-back merges in pass 1 (pitch
                2048, ``min_width`` 1000) of which the third passes
                ``min_width``, then the busy sweep below, one shot and
                one configuration write at each offset from -4 to 30
bypass          Three passes, without stalls, with short stalls on lanes 1
                and 3, and with short stalls on lanes 0 and 2
merge           Merge case, one pass, then a reset and one pass of the wrap
                case (section 1)
flush           Two passes, the second with every lane stalled for 2 to 12
                cycles just after each shot ahead of a column change, each
                ending with the sweep of every store index, then a reset and
                one pass of the drain case, whose drain time must be judged
grid            Grid limits, one pass
prefetch        Burst after the longest pause taken at one shot per cycle,
                and a buffer that fills
==============  ==============================================================  ======================

The axi run ends with a sweep of ``busy`` over one shot, with the block
otherwise idle. For each offset d from -4 to 30 it offers one shot and one
write of ``SF_OFFSET_X`` of pass 2, placed so that the register file
performs the write on edge W = A + d, where A is the edge that accepts the
shot. Each write sets the other of the values 0 and 128. The register file
performs a write three ``clk`` edges after the edge that takes the
transfer (Leerfish-SPL interface, section 3.1), which always lies between
``axi_aclk`` edges, so an even offset places A between ``axi_aclk`` edges
and an odd one on an ``axi_aclk`` edge. The shot crosses a subfield corner
of pitch 256. Passes 0 and 3 cut it four ways, pass 2 four ways with an
offset of 0 and two ways with 128, and pass 1 holds it until its ``last``
flag releases it. The write, the shot and the pieces of every lane under
each value are written by the generator to ``busy.hex`` of the axi case.

The expected response follows the ``busy`` rule of section 8 of the
specification, from the edges that the bench sees at the ports. With L the
edge that takes the shot's last piece on any lane, the write must end with
SLVERR when A < W <= L, and with OKAY when W <= A or W >= L + 2. The lanes
register their busy flags, so ``busy`` falls one edge after L (Leerfish-SPL
design review, section 5). The specification does not say how soon it
falls, so at W = L + 1 either response is accepted. Whatever the response,
the shot's pieces must be those of the value in force on A, which is the
new value only when W <= A and the write ended OKAY. The register must
then read back the value that the response gives, and the next offset's
shot is checked against it. The run also fails when a shot and its write
land at any other offset than the one intended, or when a shot's last
piece comes less than 8 edges before the end of the sweep. The outcome on
the RTL is given below. The last piece was taken on A + 15 at every
offset, and the sweep adds about 2,100 cycles to the run.

=========  ===========  ===================================================
Offset d   Response     Effect
=========  ===========  ===================================================
-4 to 0    OKAY         the shot is cut with the new value
1 to 15    SLVERR       no effect, the shot is cut with the old value
16         SLVERR       W = L + 1, where either response is accepted
17 to 30   OKAY         the next shot is cut with the new value
=========  ===========  ===================================================

A bench that requires OKAY at W = L + 1 fails on the RTL at offset 16, on
the line below.

.. code-block:: text

   FAIL cycle 9507: busy sweep offset 16: write of 00000000 to 184 performed on edge 9480, shot accepted on edge 9464, last piece on edge 9479, ended with SLVERR, expected OKAY

2.3 Figures
-----------

``throughput_pct`` is the sum of the ideal cycles of ``shots.hex`` divided
by the cycles in which at least one accepted shot is not done, in percent
with two decimals. A shot is done once it and every shot before it have
their pieces out, as defined in section 2.1. Idle gaps of the source count
whenever shots are still in the block, so the sustained case offers its
shots back to back. Lanes take a shot on different edges, so cut shots of
different passes overlap and the figure exceeds 100%. It is 106.91% on the
RTL with the lane input registers.

The first pass of the backpressure run counts the shots whose next shot
reaches one lane's port no later than another lane's last piece of them.
Lanes that take every shot on one edge never do this without
back-pressure, since every lane has the same stages from its cut stage to
its port, so the run fails if the count is zero. It is 133 of 570 shots on
the RTL with the lane input registers, and 0 on the RTL before them.

``latency_cycles`` is the largest number of ``clk`` edges from the edge
that takes a shot to the first edge that samples one of its own pieces
valid on a lane's port (section 6.3 of the specification). Released pieces
are not counted, since their time follows later shots and idle cycles. A
shot with every piece held has no latency and is only counted. Both
figures are judged by sign-off against the goals of the specification (at
least 99% and at most 12 cycles), not by the bench.

The latency case holds isolated shots, each 40 idle cycles after the one
before, and three groups of marked shots close behind held slivers, each
group in a column of its own. In the first, six slivers are held back to
back, and eight shots of the next column of every pass follow them 0 to 3
idle cycles apart. The first of these closes the slivers, whose flush
tokens then take the idle slots between the others, and no token may
delay a shot's own piece. The second group is the same with four slivers
and a sliver that opens the next column, so that its own piece is held
and it is the shot whose tokens release the slivers. In the third a sliver
evicts a held sliver of another dose code. The run prints the worst
latency of the isolated shots and of the marked ones, and the figure is
the larger. It also prints the worst of each when the pieces that a shot
releases count as its own, that is the pieces of the entries that it
closed and of those that its slivers evicted. The results on the RTL with
the lane input registers are given below, with the worst shot in
parentheses. The last three rows are marked shots.

=================================  ===========  ===========  ==========================================
Shots                              Own pieces   With its     First piece with its releases
                                                releases
=================================  ===========  ===========  ==========================================
isolated, own piece first          11 (95)      11 (95)      its own second piece, since every lane
                                                             holds the first (10 for the others)
isolated, own pieces all held      none         15 (51, 77)  released by the tokens of the entries
                                                             that it closed
behind slivers, own piece first    10           10           its own, with tokens in the idle slots
                                                             between the shots
sliver opening the next column     none         17 (128)     released by its tokens, which wait for
                                                             the shots behind it
sliver jumping columns             none         15 (133)     as for the isolated ones
sliver evicting a sliver           none         10 (134)     the evicted piece
figure                             11           17
=================================  ===========  ===========  ==========================================

The figure is 11 cycles, within the limit of 12. Every shot whose first
piece is its own takes 10 cycles, or 11 when every lane holds its first
piece, in the empty block and close behind held slivers alike, so the
flush tokens never delay a shot's own piece. Counted with its releases, a
shot whose own pieces are all held would miss the limit. Its first flush
token leaves the cut stage five cycles after the shot's first piece,
which makes 15 cycles in the empty block, and a token waits for an idle
slot of the cut stage, so shots close behind it add their cycles. On the
RTL without lane input registers the same shots took 14 and 16 cycles.

The queued-burst case (section 1) follows in the latency run. The bench
finds the ideal end of every shot by section 6.2 of the specification,
from the edge that accepted it and its ideal cycles in ``shots.hex``. A
shot accepted before the ideal end of the shot before may wait for the
shots ahead, so its bound is 10 cycles plus the cycles from its acceptance
to that end. A shot accepted no earlier is bound by the 10 cycles of the
table, because no piece of the case is held. The run fails on the first
shot of each stream over its bound. For each stream it prints the shots
checked and their worst latency, the number accepted no earlier than the
ideal end of the shot before and their worst, and the number of shots at
each latency. The case adds nothing to ``latency_cycles``, since the shots
behind the burst wait up to 33 cycles for the pieces ahead. The results
on the RTL of commit 6c66701, whose shot buffer holds a shot one stage
behind a macro read in flight, and on the RTL of commit 311d4b9 before it
are given below.

=================================  ==============  ==================  ==================
Shots                              Spacing         6c66701             311d4b9
=================================  ==============  ==================  ==================
first shot of the burst            one a cycle     10                  10
caught up with their ideal ends    two cycles      10 (37 shots)       13 (37 shots)
caught up with their ideal ends    three cycles    10 (49 shots)       13 (49 shots)
accepted 1 or 2 cycles before the  two cycles      11 and 12           13 and 13
ideal end of the shot before
accepted 2 cycles before it        three cycles    12                  13
others behind the burst            both            at their bound      at their bound
shots over their bound             both            0                   39 and 50
=================================  ==============  ==================  ==================

On the earlier RTL every shot that caught up took 13 cycles, three more
than the table, which are the cycles of the macro path (section 6.3 of the
specification). The run failed on the line below, and on the same line
for shot 86 of the second stream (accepted on edge 6868).

.. code-block:: text

   FAIL cycle 7579: queued burst: shot 29 accepted on edge 6551, 13 cycles to its first piece, bound 12 (ideal end of the shot before on edge 6553)

The virus run prints the window of its traffic, in ns of simulation time
whatever the time unit of the build. ``traffic_start_ns`` is the time at
which the first shot is offered, and ``traffic_end_ns`` the time of the
``clk`` edge that takes the last piece. Sign-off takes the power over this
window. On the RTL they are 4,425.613 ns and 149,961.925 ns, which span
the 20,019 cycles that the run prints.

2.4 Running
-----------

The runs are made as sign-off makes them with the command below, which
builds the bench, runs all twelve and prints the figures.

.. code-block:: sh

   signoff run signoff/leerfish_spl.toml --only design,bench

A single run can be built and repeated with Verilator directly. The build
needs the RTL files of ``design.json``, the bench, the two macro models of
the PDK (``RM_IHPSG13_2P_256x32_c2_bm_bist.v`` and
``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``, with ``-DFUNCTIONAL``)
and a behavioural model of ``sg13g2_slgcp_1`` (a latch open while the clock
is low, and an AND gate).

.. code-block:: sh

   verilator --binary --timing -DFUNCTIONAL --top-module leerfish_spl_tb \
       --Mdir build/bench -o bench MODELS RTL tb/leerfish_spl_tb.sv
   build/bench/bench +test=flush +period_ns=7.27

The checks inside the design (section 2.9) are built in with
``+define+INSIDE_CHECKS`` on the same command line, and the twelve runs
are then repeated with that build. All twelve runs take about 2.3 to
3.8 s of simulation together. The drain, wrap and queued-burst cases can
also be run alone with ``+test=drain``, ``+test=wrap`` and
``+test=queued_burst``, which are not among the twelve.

2.5 Failure on bad vectors
--------------------------

Every run was checked to fail when one word of its vectors is changed, in
a scratch copy of ``tests/cases/``. The changes and the first failure that
each run reported are listed below.

==============  ===========================================  ==============================================
Run             Change                                       First failure
==============  ===========================================  ==============================================
sustained       lane 1, piece 4000 in order, bit 40          piece 4000 of lane 1 differs
latency         lane 2, piece 50 in order, bit 80            piece 50 of lane 2 differs
virus           lane 0, released piece 17000, bit 3          released piece not expected
backpressure    ``expect.hex`` word 7, bit 0                 MERGE_COUNT of pass 1 differs
reset_core      lane 3, piece 290 in order, bit 60           piece 290 of lane 3 differs
reset_axi       lane 1, piece 100 in order, bit 98           piece 100 of lane 1 differs
axi             ``expect.hex`` word 0, bit 1                 SHOT_COUNT differs
bypass          lane 0, released piece 5, bit 102            released piece not expected
merge           lane 3, piece 20 in order, bit 85            piece 20 of lane 3 differs
flush           lane 2, released piece 3, bit 10             released piece not expected
flush (drain)   lane 3, released piece 200, bit 10           released piece not expected
grid            lane 1, piece 30 in order, bit 99            piece 30 of lane 1 differs
prefetch        ``shots.hex`` shot 900, bit 0                piece 3000 of lane 0 differs
==============  ===========================================  ==============================================

The table above was made on the vectors before the lane input registers.
The checks added with them were each seen to fail once, on the block with
the lane input registers unless stated, in a scratch copy of the bench
built with ``+define+INSIDE_CHECKS`` in which one plusarg selects the
fault. The faults and the first failures are listed below.

=================  =========================================  ==================================================
Check              Fault                                      First failure
=================  =========================================  ==================================================
lanes one shot     block without lane input registers, whose  backpressure: lanes never ran one shot apart
apart              dispatch issues every shot on one edge     (0 of 570 shots)
bound while a      bench that allows the other lanes no       backpressure, pass 3: lane 0 sent a piece of shot
lane waits         shot ahead of the waiting lane             110 while lane 3 waits with shot 102 third in its
                                                              skid buffer, bound 109
shots in flight    bench that allows one shot fewer ahead     backpressure, pass 3: 270 shots accepted and not
                   of the lanes                               finished, more than the block holds (269)
no piece after a   lane 2's input register forced valid for   reset_core: lane 2 sent a piece after the core
core reset         one cycle after the long core reset        reset, before any new shot
first transfer     write offered three ``axi_aclk`` cycles    reset_core: write taken on edge 943, expected
after a reset      after the release                          edge 941
lane input         long core reset placed after the first     reset_core: no lane input register held a shot
register held at   shot instead of in the run that pass 2     on the edge the reset took effect
a reset            cuts
=================  =========================================  ==================================================

2.6 Limits of the bench
-----------------------

The bench sees only the ports, so the following are not checked directly.

- The macro access counts of the virus run are the model's. The bench
  prints them with the measured shot and cycle counts.
- Flush tokens and the bypass of the held-piece store are seen only in the
  pieces that result. The drain case takes 256 cycles against the limit
  of 300, so a fault that costs a token loop of a few cycles once in a
  drain stays within the rule. The assertion in the memory wrapper, which
  fails on a write and a read of one address on one edge, is live in every
  run.
- The edge on which the register file takes a counter read or a clear is
  not visible, so those values are checked between the counts seen before
  the transfer and after its response.
- ``busy`` is observed only through the responses of the write sweep of
  the ``axi`` run (section 2.2), one shot at a time in an idle block. A gap
  in ``busy`` while several shots are in flight is not looked for.
- The bench's own versions of the checks of section 2.9 are not part of
  sign-off's twelve runs, as explained there. The settings assertion of
  the grid stage is.
- A shot whose own pieces are all held has no latency. Counted with the
  pieces that it releases it would take 15 to 17 cycles (section 2.3).
- The AXI windows of section 2.1 are the spans in which the slave must not
  take a transfer. How soon after them it takes one again is checked to
  the edge only after the four resets placed in traffic, and elsewhere
  only by the timeout of the access that follows.
- The scan chains and the clock gates' test enable are not exercised.
  ``scan_en`` is held low, and ``scan_mode`` is raised only for the two
  reset pulses of section 2.1.

2.7 Coverage
------------

``signoff`` measures line and branch coverage over all twelve runs
together. On the RTL of commit 6c66701, with the queued-burst case in the
latency run, the runs reach 100% of the 788 lines and of the 274
branches, against the bar of 90%, with no exclusion.
``make bench`` runs the check with the bench and the mutants.

2.8 Mutants
-----------

``signoff`` draws the mutants and judges the bench on them. On the RTL
with the register file's read stage and the core reset copies, the bench
caught all 30 mutants of the general draw (three more were proved
equivalent) and all 20 of the control draw, as it did on the RTL frozen
at run 14 (two proved equivalent there). A draw before that listed the
first survivor below, which no port can show. The second is left by the
draw on the store with the registered token offer, because its only
effect is a delay that the specification allows.

===============================  ================================================================
Survivor                         Why no test catches it
===============================  ================================================================
``spl_held_store``, the          The read register then also loads in cycles without a read. It
registered read enable of the    takes the word that the macro still holds from its last read,
middle stage stuck at 1          and only items that do not use the store, or whose entry comes
                                 from the bypass, see such a cycle
``spl_held_store`` of lane 0,    An entry is not marked as having its token, so the lane offers
the token slot stuck at 0 in     it again until the first token releases it. This costs a few
one entry's mark                 cycles once in a drain, within the 300 of the rule, and the
                                 time of a released piece is otherwise free
===============================  ================================================================

The drain rule of section 2.1 catches the mutant that holds low the token
slot of the cut stage in lane 3, which the bench missed while it only
waited for the pieces to arrive. No closed entry of lane 3 is then marked
as having its token, so the lane issues tokens for the same entry until
the first one reaches the select stage, and the drain case took 1,021
cycles on the store that found the token in the same cycle. A copy of
that store with the whole one-hot entry of lane 0 held at 0 but for
index 0 took 1,018 cycles and failed the same way. The flush case fills
every store as well, but its drain of the same length stayed within the
2,500 cycles that the bench allows for the pieces. On that store the draw
caught 28 of the 30 general mutants (three more were proved equivalent),
leaving one bit each of the one-hot token entry of entries 175 and 206,
and all 20 of the control draw. On the store with the registered token
offer, the drain case takes 256 cycles, and the draw catches 29 of the 30
general mutants (three more proved equivalent), leaving the mark of the
table, and all 20 of the control draw.

On the RTL with the lane input registers the first draw left
``broadcast_held`` of the dispatch stuck at 0, a gap of one cycle in
``busy`` (section 2.10). The write sweep of the ``axi`` run catches it,
and the draw on commit 57b3c81 catches 29 of the 30 general mutants
(three more proved equivalent), leaving the token mark of the table, and
all 20 of the control draw.

An earlier draw also left the collision read suppression (the compare of
the write-back and read addresses stuck at 0). Only the memory wrapper's
assertion sees that mutant, and mutant runs leave assertions out.

2.9 Checks inside the design
----------------------------

Two checks need signals that the ports do not show. Sign-off's design
check fails a bench that reaches inside the design (``bench/inside``), and
then runs none of the twelve, and a netlist of the gate-level runs has none
of these names. The bench's versions of them are therefore built only with
``+define+INSIDE_CHECKS``, and sign-off's build leaves them out. The
settings check is also an assertion in the RTL of the grid stage
(``settings_settled``, left out of synthesis), so it is live in every run
of sign-off's bench. With the define the bench reads the signals below.

=========================================  ====================================================
Signal                                     Use
=========================================  ====================================================
``u_regs.g_pass[p].sf_shift_value``        grid settings of pass p, with ``field_shift_value``,
                                           ``sf_offset_x_value``, ``sf_offset_y_value``,
                                           ``field_offset_x_value`` and ``field_offset_y_value``
``g_lane[p].u_lane.u_grid.shot_load``      the grid register of lane p loads a shot
``g_lane[p].u_lane.input_valid``           lane p's input register holds a shot
=========================================  ====================================================

The settings assertion follows section 8 of the specification. The paths
from a pass's grid settings into its lane's grid stage are timed over two
cycles, so on every edge on which lane p's grid register loads a shot the
bench fails if any grid setting of pass p changed on either of the two
edges before. It is live in all twelve runs of the inside build, which all
pass on the RTL with the lane input registers. The RTL assertion compares
the grid settings at the grid stage's inputs with their value one edge
earlier and fails when the grid register loads a shot on the edge after a
change or on the edge after that. It holds in all twelve runs of
sign-off's bench.

The resets placed in traffic (section 2.2) must meet a shot in at least
one lane input register on the edge on which they take effect, which is
edge e for a core reset and the second ``clk`` edge after k for an AXI
reset. The run fails if none held one. The inside build found lane 2's
register holding a shot at the long core reset and at the AXI reset
during a write, and all four at the AXI reset during a read. Without the
define the bench places the resets on the same shots and only prints that
the registers were not seen.

The assertion was seen to fail on a bench mutant, selected by the define
``SETTINGS_MUTANT``, which no run of ``design.json`` sets. Once half of the
sustained stream has been accepted, the mutant forces the register file's
``busy`` input low for one write of GRID of pass 2 (``sf_shift`` 10 for
9), so that the write takes effect while 266 shots are in flight. It was
built and run as below.

.. code-block:: sh

   verilator --binary --timing -DFUNCTIONAL +define+INSIDE_CHECKS+SETTINGS_MUTANT \
       --top-module leerfish_spl_tb --Mdir build/bench_mutant -o bench MODELS RTL tb/leerfish_spl_tb.sv
   build/bench_mutant/bench +test=sustained +period_ns=7.27

The write ended with OKAY, and the first failure was the line below. The
pieces of lane 2 that were cut with the new pitch then failed against the
vectors as well.

.. code-block:: text

   FAIL cycle 6182: grid settings of pass 2 changed on edge 6182, and lane 2 loads a shot into its grid register on edge 6183

The same mutant built without ``INSIDE_CHECKS``, so that only the RTL
assertion can see the write, stopped on the line below.

.. code-block:: text

   %Error: spl_grid.sv:238: Assertion failed in leerfish_spl_tb.dut.g_lane[2].u_lane.u_grid.settings_settled: spl_grid: shot loaded within two edges of a settings change

2.10 Take rule mutants
----------------------

The lane input registers carry three assertions (``taken_twice`` and
``take_unoffered`` in the dispatch, ``input_overwritten`` in the lane),
live in every run. Each was seen to fail on a copy of the RTL with one
fault in the take rule, run through the twelve runs. The faults and the
first line that each gave are listed below.

=========================================  ================================================================
Fault in the take rule                     First failure
=========================================  ================================================================
offer ignores the taken flags              ``spl_dispatch: lane 1 took a shot that it had taken``
lane takes without an offer                ``spl_dispatch: lane 0 took a shot that was not offered``
lane ignores a full input register         ``spl_lane 2: shot taken over a full input register``
busy without the delayed broadcast flag    axi: busy sweep offset 3 ended with OKAY, expected SLVERR
busy without the lane input register       axi: busy sweep offset 4 ended with OKAY, expected SLVERR
=========================================  ================================================================

The two faults of ``busy`` are caught by the busy sweep of the axi run
(section 2.2), and by no other run. Each leaves ``busy`` clear for one
cycle while the shot is in a lane. Without the delayed broadcast flag
(``broadcast_held`` held at 0 in the dispatch) that is the cycle before
A + 3, in which the shot has just left the broadcast register for the lane
input registers. Without the lane input register in the lane's registered
busy it is the cycle before A + 4, in which the shot is in the grid
register. A write performed on that edge ended with OKAY and took effect
with the shot in the block. The shot was still cut with the old value,
because its grid register had loaded it on W or one edge before, so its
pieces were right and neither the assertion ``settings_settled`` nor the
settings check of the inside build (section 2.9) failed. Only the response
shows these faults. Each copy was run through the twelve runs, with and
without ``INSIDE_CHECKS``, and only the axi run failed, on the lines below.

.. code-block:: text

   FAIL cycle 8792: busy sweep offset 3: write of 00000000 to 184 performed on edge 8756, shot accepted on edge 8753, last piece on edge 8768, ended with OKAY, expected SLVERR
   FAIL cycle 8847: busy sweep offset 4: write of 00000000 to 184 performed on edge 8812, shot accepted on edge 8808, last piece on edge 8823, ended with OKAY, expected SLVERR

The other checks of the sweep were each seen to fail once on the RTL, with
the changes below made to scratch copies of the vectors or the bench.

=======================================  ====================================================================
Change                                   First failure
=======================================  ====================================================================
``busy.hex``, lane 2 under the value     busy sweep offset -4: lane 2 piece 0 in order differs
128, first piece, bit 40
write taken two ``clk`` edges after the  busy sweep offset -4: write performed on edge 8336 and shot accepted
offer instead of four                    on edge 8338, -2 apart
sweep ending at offset 20                busy sweep ends 20 edges after acceptance, less than 8 past the last
                                         piece
=======================================  ====================================================================

A lane that takes only into an empty input register loaded 500 shots in
1,000 cycles in the design review's own simulation (Leerfish-SPL design
review, section 5). The twelve runs were not run on that copy.

