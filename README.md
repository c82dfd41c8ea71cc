# Leerfish-SPL

Leerfish-SPL is the multi-pass offset and stitching splitter in the data
path of a variable-shaped-beam mask writer. It takes 96-bit shot records
from the fracture engine, buffers 256 of them in three SRAM macros, and
issues every shot to four clip lanes, one per writing pass. Each lane
applies its pass's field and subfield grid, cuts the shot at the
boundaries it crosses, weights each piece's dose by its edge class, holds
slivers in a 256-entry store of three macros until they merge or are
released, and drives its own 104-bit piece stream east. A 128-bit
pattern-check bus crosses the block through two register stages, and a
32-bit AXI4-Lite slave holds the configuration and the counters. The block
is one flat level, `leerfish_spl`, in IHP SG13G2 at 137.5 MHz with 15
`RM_IHPSG13_2P_256x32_c2_bm_bist` macros.

![Final layout of run 18](runs/final.png)

The design is **not signed off**. The RTL is frozen at run 14. Run 18 is
a `make signoff` from a clean clone through a whole `signoff run`
(`runs/backend_03.rst`, `runs/signoff_02.rst`): detailed routing ends
with no violation, hold, clocks, crossings, IR drop and the shift mode
pass, and setup misses by 2.03 ns on the register file's read path.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock 7.27 ns, placed setup WNS at the slow corner | at least -0.36 ns at placement, 0 at sign-off | -0.12 ns (TNS -10 ns) | run 17 |
| Setup after the clock tree, slow corner | 0 ns | -0.88 ns (TNS -13 ns) | runs 17 and 18 back end |
| Hold after the clock tree, slow and fast corners | 0 ns | +0.11 ns and +0.07 ns, 1,932 hold buffers | runs 17 and 18 back end |
| Setup after global routing, slow corner | 0 ns | -0.98 ns (TNS -106 ns) | run 18 back end |
| Setup at sign-off, extracted, both modes | 0 ns | -2.03 ns func (2,434 endpoints), func recovery -0.20 ns; shift passes | run 18, sign-off 2 |
| Hold at sign-off, slow and fast corners | 0 ns | pass in both modes | run 18, sign-off 2 |
| Sustained throughput | at least 99% | 99.68% | bench `+test=sustained` |
| Latency, shot accepted to first piece | at most 12 cycles | 10 cycles | bench `+test=latency` |
| Feedthrough latency | exactly 2 cycles | 2, checked on every edge | every bench run |
| Line and branch coverage | at least 90% each | 100% and 100% | `make bench` |
| Instances | about 31,000 planned; the limits set `cells = 62000`, and sign-off holds the synthesized netlist to 1.5 times that | 66,618 after synthesis without ABC buffers, 80,880 placed, 88,664 after the clock tree | run 17 |
| Macros | 15, 1,443,900 um2 | 15, 1,443,999 um2 | synthesis |
| Outline | 3:2 at 46%, fixed at RTL freeze | 3092.16 um by 2061.36 um, 46.1% placed, 50% after the clock tree | run 17 |
| Macro clock lead on the register tree | about 0.5 ns | 0.500 ns mean (0.445 to 0.552 ns) at the slow corner, -0.010 ns at the fast corner | run 17 back end |
| Register clock skew (own check) | at most 0.30 ns | 0.390 ns on `clk` | run 17 clock trees |
| Port-register skew and clock slew | at most 0.5 ns and 150 ps | 0.483 ns (slow) and 132.4 ps (typical) | run 18, sign-off 2 |
| Global routing on Metal2 to Metal5 | no overflow | 29 cells over capacity (4,977 on run 14) | run 18 back end |
| Detailed routing on Metal2 to Metal5 | no violation | 0 after six passes and 0 after antenna repair; sign-off's routing check passes | run 18, sign-off 2 |
| Antennas | no violation | 19 nets after one round of repair (sign-off and flow check agree) | run 18, sign-off 2 |
| Static IR drop at power-virus power | 1.6% per rail | 1.50% on VDD, 1.42% on VSS, at 287.9 mW | run 18, sign-off 2 |
| Slew and capacitance at sign-off | within the cells' limits | 5 macro input pins over their slew limit, 39 macro `B_DOUT` pins over 64 fF | run 18, sign-off 2 |
| Equivalence, crossings and gate-level simulation | pass | pass | run 18, sign-off 2 |
| DRC and LVS | clean | clean: no marker in the kit's main rules (the extra rules left out, as at a release), no open, short or port fault | run 18, sign-off 2 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: open on slack, electrical, antenna and record; clocks, routing, DRC and LVS failed only on their pending rows, which are taken off | run 18, sign-off 2 |

The instance count is about twice the plan's estimate, with LANES = 4,
and the placed design (with scan, ties and repair buffers) holds more
than the 62,000 cells of the limits. Three lanes would give 12 macros instead of the 15 that
the plan fixes, so the parameter stays at 4, and nothing is padded or cut.
Runs are listed in `runs/README.rst`. The outline is 3092.16 um by
2061.36 um, derived from the frozen RTL in `runs/floorplan.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator, KLayout and Python 3.11
with the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow scripts'
platform files in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts
as signed off.

## Test command

    make ci

`.ci/run` calls it. It runs the model's unit tests, checks that the
vector generator reproduces the committed vectors, runs
`signoff run signoff/leerfish_spl.toml --only lock,design,bench,coverage,mutants`,
takes the flow through synthesis, scan replacement, floorplan, power grid
and placement, holds the placed design to the floorplan and scan targets
and the supply taps to the sign-off power sources, and runs
`signoff run --early` on the placed database.

## Build

| Target | Result |
|---|---|
| `make synth` | `build/flow/synth.v`, the synthesized netlist |
| `make place` | `build/flow/place.odb` and placed timing reports |
| `make check-floorplan` | floorplan and scan target check, with its self-test |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | `runs/place.png`, the placed design |
| `make picture-final` | `runs/final.png`, the final database |
| `make bench` | the lock, design, bench, coverage and mutants checks of `signoff` |
| `make back-end` | clock trees, routing, fill and `build/flow/final.gds` |
| `make checks` | the project's own reset, scan, clock and utilization checks (`make checks-self-test` shows each failing on a broken input) |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, netlist, SDC per mode, SPEF and Liberty per corner |
| `make signoff` | everything above from a clean checkout, the whole `signoff run`, and the own checks |

Each stage reruns only when the content of its inputs changes.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface description, design review, verification |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and its unit tests |
| `tests/cases/` | generated vectors and their generator |
| `constraints/` | SDC by mode |
| `flow/` | Yosys, OpenROAD and KLayout stage scripts, the floorplan and tap checks |
| `checks/` | the project's own checks for what `signoff` does not measure |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table, run records and the layout picture |

## Open items

- Setup misses at sign-off by 2.03 ns on run 18 (`runs/signoff_02.rst`),
  worst on the register file's read path (`u_regs.pass_hit` to
  `u_regs.access_read_data`), which carries a hold buffer of 0.80 ns and
  repeater chains; func recovery misses by 0.20 ns behind `sg13g2_buf_1`
  fanout buffers of the core reset. The flow's own extraction rules
  (the platform's, nominal) read these paths 0.51 ns better than
  sign-off's.
- Nothing is repaired after detailed routing. A repair stage on the
  routed database with sign-off's extraction (`flow/eco.tcl`, not part of
  `make back-end`) resized run 18's routed database from -2.03 ns to
  -0.90 ns before rerouting, and its detailed route then stopped with
  DRT-1010 on non-orthogonal Metal2 wires of nets that it had kept
  (`runs/backend_03.rst`, section 6).
- Slew on 5 macro input pins and capacitance on 39 macro `B_DOUT` pins
  exceed their limits at sign-off; repair after routing would take them.
- 19 nets stay over the antenna ratio after one round of repair.
- Hold repair and the legalization after it cost setup: on run 18 the
  clock-tree stage lost 0.64 ns and the global-route stage 0.42 ns in
  legalization after hold repair, where new cells moved up to 79 um.
  Hold buffers on shared input paths (such as `piece_ready`) delay
  the clock-gate enables as well.
- Register clock skew is 0.409 ns against the own target of 0.30 ns:
  registers behind balancing buffers overshoot where the buffer drives a
  long wire (`runs/backend_03.rst`, section 5). At the fast corner the
  macros do not lead the register tree (mean -0.010 ns).
- Antenna diodes count as loads in the flow's fanout report: a macro
  column's clock buffer drives 5 buffers and 10 diodes (15 pins, limit
  8) on run 18; sign-off's fanout check passes.
- The utilization after the clock tree is 50% against 46%, from hold
  buffers and clock-gate copies; the outline was fixed at placement.
- `runs/signoff.csv` has not been recorded, since the main figures still
  move from run to run.
- The utilization self-test's crowded copy (50.77%) lies close to the
  final database's own 50.67%, which already fails the target.
- An earlier mutant draw left one survivor, a repeated macro read during
  a stall that no port shows (`doc/verification.rst`, section 2.8). The
  draw on the frozen RTL caught every mutant.
