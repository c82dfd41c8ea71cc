==============================================
Run 53: setup stage on the repaired block
==============================================

1 Cause
=======

Run 52's repair stage ended at -0.021 ns of setup on sign-off's
extraction, with 15 pins over their slew limit and one capacitance
fault at the slow corner (record "Run 52: shot buffer behind a macro
read", section 3). Sign-off's slack and electrical checks, run on their
own on run 52's final database, read the same figures.

Every slew fault lies on one net. Its driver ``fanout54334`` is an
``sg13g2_buf_1`` that the repair stage's ``repair_design`` added against
placement estimates. Once routed, the net spans 400 um by 400 um with
0.38 pF of wire and drives five fanout buffers and nine antenna diodes.

==================  ==========  ==========
Pin                 Slew (ns)   Limit (ns)
==================  ==========  ==========
``ANTENNA_373/A``   2.530       2.507
``fanout45410/A``   2.530       2.507
``fanout45382/A``   2.519       2.507
``fanout54334/X``   2.513       2.507
==================  ==========  ==========

The failing path runs from lane 1's ``u_grid.mask_q[4]`` to
``u_grid.cross_x`` through a chain of ``sg13g2_nand3_1`` and
``sg13g2_nand2_2`` cells, for which the kit has no stronger cell. Its
launch register is clocked 0.38 ns after its capture register (3.026
against 2.645 ns), behind the skew pad ``clkpad_7348751``
(``sg13g2_buf_2``) above its branch of the register tree.

2 Setup stage
=============

Commit 66d3985 adds a stage between the repair stage and the hold stage
(``flow/eco_setup.tcl``, ``make eco``). It reads the repaired block with
that stage's own extraction and only resizes cells, so every net keeps
its extracted wire. No net is estimated.

The resizer's ``repair_timing`` did not serve here. After a
``replace_cell`` in the same session it stopped at once with EST-0104
("inconsistent parasitics state"), and with placement estimates and a
margin of 0.1 ns it made no move in three rounds on the two failing
endpoints. The stage therefore sizes by its own loop. The worst endpoint
under 0.05 ns takes the one step of drive that gains it most, on a cell
of its data path or a buffer of its launch register's clock path, as
long as the block's worst setup does not fall and hold at the slow and
fast corners stays at or above the lesser of its value before and
0.01 ns. Then the driver of each net with a pin over its slew or
capacitance limit gets the drive that brings the net to 40% of the
limit, with slew taken as inverse to drive at a fixed load.

On run 52's repaired block the stage made the following changes.

===================  ==============  ==============  ==========================
Cell                 Before          After           Reason
===================  ==============  ==============  ==========================
``clkpad_7348751``   sg13g2_buf_2    sg13g2_buf_16   ``cross_x`` -0.021 to
                                                     +0.036 ns in three steps
``fanout54334``      sg13g2_buf_1    sg13g2_buf_4    ``net53739`` at 1.01 of
                                                     its slew limit
===================  ==============  ==============  ==========================

No data path cell gained, and ``delta_x[22]`` (-0.003 ns) passed the
target with the same pad. The stage routed four nets again in one
detailed-route pass of 9 minutes, with no antenna round needed and no
violation left, and took 29 minutes in all.

3 Run
=====

Run 53 is ``make signoff`` of commit 66d3985 in run 52's clone, with 8
threads a stage. Every stage through the repair stage was reused from run
52, since none of their inputs changed. The setup stage, the hold stage,
fill, the final reports and the GDS were built again. The hold stage
found hold met at the fast corner alone (+0.033 ns) and repaired nothing.

The stage's own report reads as follows (slow corner unless named,
sign-off's extraction).

=====================================  ==========  ==========  ==========
Step                                   Setup (ns)  Hold slow   Hold fast
                                                   (ns)        (ns)
=====================================  ==========  ==========  ==========
repaired and routed (run 52)           -0.021      +0.014      +0.033
after sizing                           +0.036      +0.070      +0.033
after the electrical step              +0.036      +0.070      +0.033
routed again, extracted                +0.078      +0.075      +0.033
=====================================  ==========  ==========  ==========

The slew and capacitance faults fell from 15 and 1 to none. The final
report of the flow reads +0.08 ns at the slow corner and +0.03 ns of hold
at the fast corner. Placed utilization stays at 49.10% and final at
54.58% by the project's utilization check, since the two resized cells
take under 0.01 points.

4 Sign-off
==========

``make signoff`` ran the whole sign-off run on run 53's final database
(sign-off 16) in 68 minutes. It ended ``SIGNOFF PASS`` with 28 checks
passed and lock, frozen, rebuilt, levels, faults and record not
applicable. Its main figures are given in the following table.

======================================  =====================  =====================
Figure                                  Sign-off 14 (run 49)   Sign-off 16 (run 53)
======================================  =====================  =====================
setup, func, slow corner (ns)           +0.087                 +0.078
setup, shift, slow corner (ns)          +2.060                 +1.750
hold, fast corner (ns)                  +0.051                 +0.033
hold, typical and slow (ns)             +0.111, +0.193         +0.075, +0.075
port-register skew, slow (ns)           0.241                  0.202
clock slew (ps)                         74.4                   101.6
slew, capacitance, fanout               pass                   pass
IR drop VDD, VSS at the virus (%)       1.132, 1.097           1.122, 1.099
power at the virus (mW)                 334.8                  332.9
cell area (um2)                         1,875,390              1,911,913
utilization, final                      53.99%                 54.58%
======================================  =====================  =====================

The worst setup path is still lane 1's ``u_grid.mask_q[4]`` to
``u_grid.cross_x``, and the worst hold path runs into the scan input of
lane 1's ``u_held_store.select_room[2]`` at the fast corner. The bench
passed all 16 runs with the queued-burst case, throughput 106.91% and
latency 11 cycles. Coverage is 100% of lines and branches, and 96.7% and
100% of the mutants were caught. DRC passes with 0 markers, and the
LVS, routing and antenna checks pass.

The project's own checks on the same database give the following.

============  ======  =========================================================
Check         Result  Figure
============  ======  =========================================================
reset         pass    15 control outputs known over 400 cycles after release
scan          pass    8 chains, 128 bits out as sent on each
taps          pass    10 taps on VDD and VSS
clock         fail    register skew 0.650 ns (2.568 to 3.218 ns), macro lead
                      0.389 to 0.709 ns, ``clknet_clk_macro_column_2`` 13 pins
utilization   fail    49.10% placed against 46% +- 2.5, 54.58% final
floorplan     fail    on the same placed utilization, so its self-test fails too
============  ======  =========================================================

The self-tests of the reset, scan, clock and utilization checks passed,
each check failing on its broken input. Sign-off passes, but the
project's clock and utilization checks fail, so the block is not signed
off under the project's requirements.

5 Skew pads in the repair stage
===============================

The repair stage of runs 49 and 52 read -3.6 ns after its setup-driven
skew pads, and its ``repair_design`` and sizing then worked against that
figure. A session that repeated the stage's steps on run 52's routed
block read the timer's worst slack after the four pads as -3.675 ns (TNS
-14.35 ns, fast corner -1.76 ns), while ``report_checks`` in the same
session gave no path group below 0.00 ns. After ``estimate_parasitics
-placement`` the worst slack read -0.029 ns. The figure therefore comes
from the new pads' nets in that session and not from a path of the
block. The endpoints that carry it were not found, and the repair stage
is unchanged.

6 Still open
============

- The project's clock check: register skew 0.650 ns against 0.30, macro
  lead outside 0.50 +- 0.15 ns, and 13 pins on one macro column net with
  its antenna diodes counted.
- Placed utilization 49.10%, 0.60 points over the band, of which the
  shot buffer's stage registers take about 0.43 points.
- The skew pads' reading in the repair stage (section 5). A fresh run
  from a clean clone would also run the setup stage, and it has not been
  made.
