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

![Final layout of run 14](runs/final.png)

The design is **not signed off**. The RTL is frozen at run 14. Run 17,
on the outline that the freeze figures give, meets the placement target,
and is the first `make signoff` from a clean clone (`runs/backend_02.rst`).
The first whole `signoff run`, on run 14, is recorded in
`runs/signoff_01.rst`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock 7.27 ns, placed setup WNS at the slow corner | at least -0.36 ns at placement, 0 at sign-off | -0.12 ns (TNS -10 ns) | run 17 |
| Setup after the clock tree, slow corner | 0 ns | -0.88 ns (TNS -13 ns) | run 17 back end |
| Hold after the clock tree, slow and fast corners | 0 ns | +0.11 ns and +0.07 ns, 1,932 hold buffers | run 17 back end |
| Setup at sign-off, extracted, both modes | 0 ns | -3.67 ns func, -4.18 ns shift recovery | run 14, sign-off 1 |
| Hold at sign-off, slow and fast corners | 0 ns | -1.05 ns slow, -0.57 ns fast (func) | run 14, sign-off 1 |
| Sustained throughput | at least 99% | 99.68% | bench `+test=sustained` |
| Latency, shot accepted to first piece | at most 12 cycles | 10 cycles | bench `+test=latency` |
| Feedthrough latency | exactly 2 cycles | 2, checked on every edge | every bench run |
| Line and branch coverage | at least 90% each | 100% and 100% | `make bench` |
| Instances | about 31,000 planned; the limits set `cells = 62000`, and sign-off holds the synthesized netlist to 1.5 times that | 66,618 after synthesis without ABC buffers, 80,880 placed, 88,664 after the clock tree | run 17 |
| Macros | 15, 1,443,900 um2 | 15, 1,443,999 um2 | synthesis |
| Outline | 3:2 at 46%, fixed at RTL freeze | 3092.16 um by 2061.36 um, 46.1% placed, 50% after the clock tree | run 17 |
| Macro clock lead on the register tree | about 0.5 ns | 0.500 ns mean (0.445 to 0.552 ns) at the slow corner, -0.010 ns at the fast corner | run 17 back end |
| Register clock skew (own check) | at most 0.30 ns | 0.390 ns on `clk` | run 17 clock trees |
| Port-register skew and clock slew | at most 0.5 ns and 150 ps | 1.02 ns and 615 ps | run 14, sign-off 1 |
| Global routing on Metal2 to Metal5 | no overflow | 30 overflows (4,977 on run 14) | run 17 back end |
| Detailed routing on Metal2 to Metal5 | no violation | 0 after six passes and 0 after antenna repair (7,115 left on run 14) | run 17 back end |
| Antennas | no violation | 21 nets after one round of repair (flow check; 257 on run 14 at sign-off) | run 17 back end |
| Static IR drop at power-virus power | 1.6% per rail | 1.48% on VDD, 1.40% on VSS, at 284 mW | run 14, sign-off 1 |
| Equivalence and gate-level simulation | pass | pass | run 14, sign-off 1 |
| DRC and LVS | clean | 579 DRC markers and 8 LVS shorts, all at routing shorts | run 14, sign-off 1 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL | run 14, sign-off 1 |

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

- The whole sign-off run on run 14 failed (`runs/signoff_01.rst`):
  extracted setup -3.67 ns in lane 2's cutter and hold -1.05 ns at the
  held-piece macros' data pins, slew and capacitance on nets that were
  not repaired after global routing, port-register skew of 1.02 ns
  against 0.5 ns, clock slew of 615 ps against 150 ps at the typical
  corner, 257 antenna violations, and DRC and LVS errors at the routing
  shorts. Runs 16 and 17 address the congestion, the reset bound in shift
  mode, the missing repair after global routing and the sign-off
  configuration. The port-register skew and the clock slew are not
  addressed yet.
- Run 17 is the first `make signoff` from a clean clone. It routed with
  no router violation, before and after one round of antenna repair
  (339 nets over the ratio, 558 diodes, 21 nets left), and then ended
  with the session before fill, so it has no final database, GDS or
  sign-off figure (`runs/backend_02.rst`).
- Hold repair at the global-route stage costs setup (TNS -54 ns to
  -551 ns on run 17), and the route stage reads -1.51 ns at the slow
  corner before extraction.
- Removing chained rebuffer cells after the global-route repair cost
  run 17 0.92 ns (-0.56 ns to -1.48 ns). The step is taken out of the
  global-route stage after run 17, so the committed scripts no longer
  rebuild run 17's routed database exactly.
- At the fast corner the macros do not lead the register tree (mean
  -0.010 ns), because the macro branch is tapped by its slow-corner delay.
- The utilization after the clock tree is 50% against 46%, from hold
  buffers and clock-gate copies; the outline was fixed at placement.
- `runs/signoff.csv` has not been recorded, since no whole run has
  passed its main figures yet.
- An earlier mutant draw left one survivor, a repeated macro read during
  a stall that no port shows (`doc/verification.rst`, section 2.8). The
  draw on the frozen RTL caught every mutant.
