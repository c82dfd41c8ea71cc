===============================
Leerfish-SPL design review
===============================

1 Scope
=======

The plan of the block was reviewed before design work by readers who had
only the requirements and the plan. Each finding below comes with the
case that fails, its severity, the fix that the specification
(Leerfish-SPL multi-pass splitter) now carries, and the test or run that
covers it. A second reading of the plan, against the same two documents,
found the cases of section 3.

2 First review
==============

The findings of the first review are listed below.

===  =========================================  ========  ==========================================  =================================
No.  Failing case                               Severity  Fix                                         Covered by
===  =========================================  ========  ==========================================  =================================
1    A sliver reads entry 0x5A, its select      serious   The write-back register and two delayed     bench ``+test=bypass`` (distances
     loads the write-back register two edges              copies, with indices, are compared with     1 to 4, with stalls); wrapper
     later and port A writes one edge after               the read index and the youngest match       assertion in every run
     that. A piece three positions behind                 wins. The macro read of the edge on which
     reads 0x5A on the same edge as the write             port A writes that address is suppressed,
     and merges with stale data.                          and the memory wrapper asserts on such a
                                                          collision. (spec 7)
2    Doses weighted before the store: a sliver  serious   The entry keeps the raw dose code and the   bench ``+test=merge``; model
     at an edge (weight 154/128) is held with             two edge flags. Weighting follows the       unit tests
     2406, the interior piece arrives with                store and uses the merged extent's edge
     2000, and the equal-dose compare fails.              class. (spec 2.3, 4.2, 5.4)
3    ``axi_aresetn`` falls just before a core   serious   Both clocks run in reset. Each reset is     bench ``+test=reset_core``,
     edge with a write pending, and                       sampled on its own clock, is timed by       ``+test=reset_axi``; four-state
     ``rst_n`` falls 0.2 ns before an edge                recovery and removal, and reaches the       simulation after reset
     while ``shot_ready`` is high: the                    other domain as a timed flag, and
     register file writes part-cleared data,              requests and acknowledges are ignored
     and a shot is taken into logic in reset.             while that flag is set. (spec 9.2)
4    Reading the buffer head costs three        serious   The buffer reads ahead into a three-entry   bench ``+test=sustained``
     cycles per buffered shot, so the buffer              prefetch queue, and a shot enters the       (``throughput_pct`` at least
     fills and ``shot_ready`` falls to one in             queue directly when the macros hold none.   99), ``+test=prefetch``
     three.                                               (spec 6)
5    A sliver whose valid bit is set four       moderate  Closing acts in stream order at the         bench ``+test=flush`` with and
     cycles after it is cut misses a column               select stage, so every earlier write has    without a stall
     close that scans the valid flops one                 landed when the entries are closed.
     cycle later, and stays held in a closed              (spec 5.3)
     column.
6    Separate field and subfield offsets let a  minor     The field offset is counted in whole        bench ``+test=grid``; model
     40,000-wide shot cross a subfield and a              subfields, so every field boundary is a     unit tests
     field boundary: nine pieces.                         subfield boundary. A shot as wide or as
                                                          high as a subfield is an input error.
                                                          (spec 3)
7    Hold on the macro inputs is 1.03 to 1.07   minor     Hold padding is sized from these figures    placed and clock-tree timing
     ns on A_DIN and up to 1.38 ns on A_ADDR              and the derated clock advance, and counted  reports in runs/
     at the slow corner, not 0.85 to 1.0 ns.              in the area and power estimates.
8    With every shot cut four ways, the shot    note      None in the design. The specification       bench ``+test=virus`` prints the
     buffer cannot be written and read on                 states the access rate that the virus run   access count of every macro
     every cycle, as the workload asks.                   reaches. (spec 11)
===  =========================================  ========  ==========================================  =================================

3 Second reading
================

Every case of the second reading held for the plan. They are listed below
with the fix now in the specification.

===  =========================================  ========  =========================================  =============================
No.  Failing case                               Severity  Fix                                        Covered by
===  =========================================  ========  =========================================  =============================
9    Pitch 4096, minimum width 8: shot 1 (x =   serious   A change to column c + 1 closes only the   model unit tests; bench
     4000, width 100) leaves a 4-wide sliver              entries of column c (index bit 7), so the  ``+test=flush``
     at x = 4096 for column 1. Shot 2 starts              sliver merges into one piece at x = 4096,
     in column 1 at x = 4100, and the plan                width 54. (spec 5.3)
     flushed every valid entry ahead of it,
     so the sliver left unmerged.
10   A held rectangle at x = 4096, width 4,     serious   Only rectangles are held and merged.       model unit tests; bench
     height 40 and an uncut triangle at x =               Triangles pass the store unchanged.        ``+test=merge``
     4100, width 40, height 40, same dose,                (spec 5.1, 5.4)
     merge into a 44 by 40 rectangle. A
     narrow triangle is held without its
     shape.
11   Five held slivers in column 0 and one      serious   Closing marks entries, and flush tokens    bench ``+test=latency`` (five
     uncut shot in column 1: five flush tokens            use only cycles in which the lane has no   held slivers ahead of a shot)
     pass ahead of it, so its first piece                 piece. (spec 5.5)
     leaves after 13 cycles (264 with 256
     entries), against 12.
12   A one-cycle core reset between two         serious   The core reset request is held until the   bench ``+test=reset_core``
     ``axi_aclk`` edges is missed by the AXI              AXI domain has seen it. The AXI readies    (one-cycle pulse, and a reset
     slave, and a longer one that starts                  fall first and the core enters reset on    starting between AXI edges)
     between AXI edges lets ``axi_awready``               the next ``clk`` edge. (spec 9.2)
     accept a transfer while the core is in
     reset.
13   Software writes job B's offsets while 256  moderate  Configuration writes take effect only      bench ``+test=axi``
     shots of job A are still buffered, so                while the block is idle, and end with
     most of job A is cut on job B's grid.                SLVERR otherwise. STATUS.busy tells
                                                          software when a write is safe. (spec 8)
===  =========================================  ========  =========================================  =============================

Finding 12 adds a hand-shake between the reset synchronizer and the core's
reset tree. It changes no port, and its timing is the ordinary timing of
the two related clocks.

4 Changes after the review
==========================

Three changes to the micro-architecture were made to meet the clock after
the first placement (see the run record "RTL changes for placed timing").
They were reviewed in the same way, by a reader who had no part in them,
with directed and random simulations of each change against a model that
applies every item in issue order. The cases tried and the result are
listed below.

===  =========================================  ========  =========================================  =============================
No.  Change and cases tried                     Severity  Result                                     Covered by
===  =========================================  ========  =========================================  =============================
14   Held-piece store: entry state read one     none      No fault. 26 runs of 100,000 cycles with   bench ``+test=bypass``,
     stage early, bypass compares one stage               random stalls, close before and after,     ``+test=flush`` (index sweep)
     early, key and abutment compared against             tokens on the cycle of a select write,
     every bypass candidate. Distances 1 to 3,            and asynchronous resets gave no mismatch.
     same-edge read suppression, a token and a
     write on one index, resets mid-stream.
15   Dispatch skid: lanes blocked for 700       none      No fault. 268 shots were held with 259     bench ``+test=prefetch``,
     cycles, ready alternating between lanes,             ahead of the broadcast register, none      ``+test=backpressure``
     core reset with the skid full.                       lost or repeated.
16   Register file on three edges: a shot       low       The RTL follows the busy rule. The         bench ``+test=axi``
     accepted on each edge, GRID checks with              interface description placed the perform
     strobes, core and AXI resets on each                 edge one edge late, and now gives the
     edge after the request.                              third edge that samples the request.
===  =========================================  ========  =========================================  =============================

A read cut by either reset, a counter clear on the edge of a count, scan
mode and a build with three lanes were not tried in that review.

5 Lane input registers and settings paths
=========================================

The lane input registers, the take rule of the dispatch, ``busy`` and
the two-cycle settings paths (Leerfish-SPL multi-pass splitter, sections
6.1 to 6.3, 7 and 8) were reviewed by a reader who had no part in them.
Each case was simulated on the top level with a bench written for the
review, which checks every lane's pieces against the cutting rule of
section 4.1, each lane's take and grid-load order, ``busy`` against the
shots in flight and every grid load against the last settings change.
Each check was seen to fail once, on a copy of the RTL with one fault
put in or, for the settings check, with its limit raised by one edge.
The cases tried and the results are listed below.

===  =========================================  ========  =========================================  =============================
No.  Change and cases tried                     Severity  Result                                     Covered by
===  =========================================  ========  =========================================  =============================
17   Take rule. Shot 1 cut four ways in lane 2  none      No fault. Shot 1, accepted on edge 108,    bench ``+test=backpressure``
     only, then plain shots. Shots 7 and 8 cut            is loaded into the broadcast register on   (first pass, lanes one shot
     four ways in lanes 1 and 3, shot 9 two               109, taken by every lane on 110 and        apart), ``+test=sustained``
     ways in lane 1. 1,000 plain shots with               loaded into the grid registers on 111. On  (``throughput_pct``)
     every lane free, and two-way cuts                    112 lanes 0, 1 and 3 take shot 3, and
     alternating between lanes 1 and 3.                   lane 2, still cutting, keeps shot 2 in
                                                          its input register. On 115 lane 2 loads
                                                          shot 2 into its grid register and takes
                                                          shot 3, and the dispatch loads shot 4 on
                                                          the same edge. Shots 7 to 9 held the
                                                          dispatch for lane 1, lane 3 and lane 1 in
                                                          turn, never more than one shot apart.
                                                          Every lane took and loaded every shot
                                                          once, in order. With every lane free the
                                                          dispatch loaded 1,000 shots in 1,000
                                                          cycles, and with alternating cuts 400 in
                                                          600 cycles, which is the bound of lane 1.
18   Lane 1 held by ``piece_ready`` from edge   none      No fault. Lanes 0, 2 and 3 took 15 shots   bench ``+test=backpressure``
     118 for 800 cycles while 600 shots are               and lane 1 took 14, the last of them       (third pass, one lane held
     offered, every seventh cut four ways in              waiting in its input register. The         30 to 400 cycles)
     one lane, then released.                             broadcast register held shot 15 with only
                                                          lane 1's offer set, and ``shot_ready``
                                                          was low after 274 accepts.
                                                          ``piece_ready`` rose before edge 918 and
                                                          the stall cleared on 919. On that edge
                                                          lane 1 loaded its waiting shot into the
                                                          grid register and took shot 15, and the
                                                          dispatch loaded shot 16. One shot a cycle
                                                          followed from 920, with no piece lost or
                                                          repeated.
19   Core reset alone with lane 2 stalled, its  none      No fault. The core entered reset on n + 3  bench ``+test=reset_core``,
     input register full and only its offer               and n + 4, left it on m + 3, and           ``+test=reset_axi`` (input
     set, with n on an AXI edge and between               ``shot_ready`` rose on m + 4. In reset     register held at the reset,
     AXI edges, and an AXI write valid from               the offer flags, input registers, grid     first access after it)
     before the release. AXI reset alone for              registers and ``busy`` were clear, and
     four AXI cycles during 300 shots, with a             the buffered shots were dropped. The
     read valid from before its release.                  waiting write was taken on m + 8 and
                                                          m + 7, ended OKAY and took effect, and
                                                          the next shot was cut with the reset
                                                          settings in 10 cycles. After the AXI
                                                          reset the waiting read was taken on j + 4
                                                          and ended OKAY, and the traffic went on
                                                          with every piece correct.
20   ``busy`` over one shot, edge by edge, and  none      No fault. For a shot accepted on 98        RTL assertion
     a configuration write offered at 24                  ``busy`` comes from the occupancy count    ``settings_settled``; a gap
     offsets around one shot. A monitor in                after 98, from the broadcast register      of one cycle is not seen by
     every run checks ``busy`` from each                  after 99, from the delayed broadcast flag  the bench (Leerfish-SPL
     accept edge until the shot's last piece              after 100 (the lanes take on 100 and       verification, section 2.10)
     has left.                                            their busy flags are registered) and from
                                                          the lane flags after 101 until one cycle
                                                          after the last piece left on 108. The
                                                          monitor found no gap in about 0.7 million
                                                          cycles. The earliest write to take effect
                                                          did so on the accept edge, and that shot
                                                          was cut with the new setting. In a copy
                                                          without the delayed flag, a write took
                                                          effect on 196 for a shot accepted on 193
                                                          and taken on 195, the grid register
                                                          loaded the shot on 196 and the cut stage
                                                          used it on 197 and 198.
21   Two-cycle settings paths. A write of       none      No fault, and W + 3 is right. A shot       RTL assertion
     SF_OFFSET_X to each lane with a shot                 accepted on W is loaded into the           ``settings_settled`` in every
     offered 0 to 15 cycles after the write               broadcast register on W + 1, the lane      run; bench ``+test=axi``
     starts, in both AXI phases, and a GRID               input register on W + 2 and the grid
     write. A search of the RTL for every                 register on W + 3, as seen in five cases.
     register that reads the settings or the              A shot accepted before W always made the
     decoded masks.                                       write end with SLVERR. ``mask_q`` and the
                                                          field registers load from W + 1 (a GRID
                                                          write on 1128 changed ``mask_q`` on
                                                          1129). They are read by the grid
                                                          register, which loads from W + 3, and by
                                                          the boundary, context and cut registers,
                                                          whose enables were low on W + 1 and W + 2
                                                          in every case while the cut register
                                                          selects the token index. The register
                                                          file's value register and range flag also
                                                          read the settings, at the earliest on
                                                          W + 9. A core reset changes the settings
                                                          as well, and ``mask_q``, reset with them,
                                                          first loads on m + 4, four edges before
                                                          the first grid load.
22   Latency. A shot into the empty block, a    none      No fault. The empty block gives 10 cycles  bench ``+test=latency``
     shot whose first piece is a 4-wide sliver            (grid register on A + 3, output register
     (``min_width`` 8), shots that close a                on A + 9). A held first piece makes the
     column behind 1 to 16 held slivers, and              second piece the shot's first, at 11.
     24 shots one to three cycles apart while             Behind held slivers, and between the
     the tokens of 16 closed slivers run.                 tokens, the latency stayed at 10, with 15
                                                          tokens issued among the 24 shots, because
                                                          a token is issued only while the grid
                                                          register is empty. The largest latency
                                                          was 11, within the limit of 12.
23   Build with ``LANES`` = 3. Every case       none      No fault. The design builds and every run  not covered: the bench is
     above and 20 random runs.                            passes. STATUS reads 0x301 and eight core  built with four lanes only
                                                          reset copies are made.
24   Random traffic. 40 runs with four lanes    none      No fault. Every piece matched in order,    bench ``+test=backpressure``,
     and 20 with three, each of 6,000 shots of            every lane took every shot once and in     ``+test=prefetch``
     random size, shape and last flag with                order, and ``busy`` had no gap.
     some input errors, random ``piece_ready``
     in every lane (70% to 97% ready), spread
     grid offsets and one lane at a pitch of
     2^11.
25   Finding on the plan: a take rule that      none      The RTL has neither fault. A take needs    assertion ``taken_twice``;
     takes a held record twice, or halves the             the lane's offer flag, which clears on     bench ``+test=sustained``
     throughput if the take waits for a                   that edge, and the dispatch adds the       (``throughput_pct``)
     registered flag.                                     takes of the current edge to the flags,
                                                          so it loads the next shot on the edge of
                                                          the last take. A copy that keeps the
                                                          offer set after a take sent repeated
                                                          pieces in the case of row 17, and a copy
                                                          that takes only into an empty input
                                                          register loaded 500 shots in 1,000
                                                          cycles.
26   Finding on the plan: flush tokens that     none      The RTL does not have the fault. A token   bench ``+test=latency``
     push a shot's own first piece past 12                slot needs an empty grid register and no   (groups behind held slivers)
     cycles.                                              stall, so tokens never take a cycle from
                                                          a shot's pieces, and row 22 measured 10
                                                          behind and between tokens.
===  =========================================  ========  =========================================  =============================

Gate-level and timed simulation were not tried, so the settling of the
two-cycle paths was argued from the RTL alone. Neither were the timing
constraints, held pieces in the random runs, configuration writes while
pieces are held, a core reset of one cycle, an AXI reset that overlaps a
core reset, or scan mode.
