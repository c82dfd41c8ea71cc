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

Three rules are read as follows, and the generated cases avoid all three
situations:

- A subfield offset is reduced modulo the pitch before the column number is
  computed, so its upper bits move neither the columns nor the field
  boundaries.
- A shot in column 0 after a shot in the top column 2^(24-s) - 1 is not in
  the next column, so every entry is closed.
- A merge 2^16 or more wide would not fit the piece record. The subfield
  pitch is at most 2^15, so no legal configuration reaches it, and the
  model stops with an error if one does.

2 Testbench
===========

The testbench ``leerfish_spl_tb`` (``tb/leerfish_spl_tb.sv``) holds one
instance of the block, ``dut``, with its default parameters. It plays the
shot stream of a case folder in ``tests/cases/``, writes the configuration
through the AXI4-Lite port and checks every output against the vectors and
against the interface description (Leerfish-SPL interface). It is built by
Verilator with ``--binary --timing`` and is run from the repository root,
once for each test named by ``+test=``. It uses no DPI, writes no file and
never looks inside the design.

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
  accepted shots have not all their pieces out, and no more than 258 + 12
  shots may be in the block. The 12 cover the broadcast register, the lane
  stages and skid entries, and lanes that run a few cycles apart. A shot
  counts as out once every lane has sent the number of pieces given for it
  in ``done.hex``. The check is left out for cases in which a shot can have
  every piece held, since such a shot leaves no trace at the ports.
- While a lane waits on a low ``piece_ready``, no other lane may send a
  piece of a shot more than 8 shots after the one that owns the waiting
  lane's second next piece. The 8 cover the lane stages behind the skid
  buffer and the broadcast register. The block comes within 4 shots of the
  bound, and a dispatch that does not hold the other lanes fails it.
- The AXI slave takes one transfer at a time, raises ``awready`` and
  ``wready`` together and only for a waiting transfer, and keeps each
  response stable until it is taken. A response comes no earlier than two
  ``axi_aclk`` cycles after its transfer, and a read that ends with an
  error returns zero data.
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
latency         Isolated shots, cycles from acceptance to the first piece       ``latency_cycles``
                of the shot on any lane
virus           Power-virus stream, back to back with every feedthrough bit
                toggling, access counts of every macro printed from the model
backpressure    ``piece_ready`` low on one lane or two at once, for 1 to 40
                cycles at random
reset_core      ``rst_n`` alone for 40 cycles, first sampled on an
                ``axi_aclk`` edge, with a shot offered and a write being
                taken (SLVERR), a write offered with the release (OKAY once
                the slave is ready), registers back at their reset values,
                then a one-cycle pulse first sampled between ``axi_aclk``
                edges with a cut write (SLVERR), registers back at their
                reset values, then a reset one cycle after a write is
                offered (SLVERR when the write is taken on the edge that
                first sees the request, OKAY when taken after the reset),
                then an ``rst_n`` pulse in scan mode, then a read of ID
                cut by a core reset first sampled between ``axi_aclk``
                edges (SLVERR, zero data), registers back at their reset
                values, then the whole stream
reset_axi       ``axi_aresetn`` alone during a write and again during a read,
                each followed by an access offered with the release, then
                an ``axi_aresetn`` pulse in scan mode with a write response
                pending, with the stream and the configuration unchanged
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
                ``min_width``
bypass          Three passes, without stalls, with short stalls on lanes 1
                and 3, and with short stalls on lanes 0 and 2
merge           Merge case, one pass
flush           Two passes, the second with every lane stalled for 2 to 12
                cycles just after each shot ahead of a column change, each
                ending with the sweep of every store index, then a reset and
                one pass of the drain case, whose drain time must be judged
grid            Grid limits, one pass
prefetch        Burst after the longest pause taken at one shot per cycle,
                and a buffer that fills
==============  ==============================================================  ======================

2.3 Figures
-----------

``throughput_pct`` is the sum of the ideal cycles of ``shots.hex`` divided
by the cycles in which at least one accepted shot is not done, in percent
with two decimals. A shot is done once it and every shot before it have
their pieces out, as defined in section 2.1. Idle gaps of the source count
whenever shots are still in the block, so the sustained case offers its
shots back to back. ``latency_cycles`` is the largest number of ``clk``
edges from the edge that takes a shot to the first edge on which a lane
offers the first piece of that shot that is not released. When the first
piece of a shot is held in every lane, its latency is that of the next
piece. A shot whose pieces are all held has no latency and is only
counted. Both figures are judged by sign-off against the goals of the
specification (at least 99% and at most 12 cycles), not by the bench.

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

All twelve runs take about 7 s of simulation together. The drain case
can also be run alone with ``+test=drain``, which is not one of the twelve.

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
- ``busy`` is not observed edge by edge. Configuration writes that must be
  refused are made just after a shot is accepted, while the shot is
  certainly in the block.
- The AXI windows of section 2.1 are the spans in which the slave must not
  take a transfer. How soon after them it takes one again is checked only
  by the timeout of the access that follows.
- The scan chains and the clock gates' test enable are not exercised.
  ``scan_en`` is held low, and ``scan_mode`` is raised only for the two
  reset pulses of section 2.1.

2.7 Coverage
------------

``signoff`` measures line and branch coverage over all twelve runs
together. On the RTL of this revision the runs reach 100% of the 738
lines and of the 256 branches, against the bar of 90%, with no exclusion.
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

An earlier draw also left the collision read suppression (the compare of
the write-back and read addresses stuck at 0). Only the memory wrapper's
assertion sees that mutant, and mutant runs leave assertions out.
