# AVS3 coding-unit syntax decoder

`avs3_syntax_decoder` decodes every coding-unit syntax element of an AVS3 slice except the residual
coefficients, at one context bin per clock, for one 8K60 stream. It takes the bitstream on a 64-bit
valid/ready port, hands each residual's arithmetic decoder state to the neighboring coefficient decoder
over two 96-bit ports, and writes 128-bit CU header records through a 14-entry FIFO. A 32-bit AHB-Lite
slave on its own clock carries the slice command, status and interrupt. The block is one flat level on
ASAP7 with twelve SRAM macros (four context banks, eight above-line banks), built for 850 MHz on the
long-life grade.

![Routed layout of run R1](runs/routed_r1.png)

The design is described in `doc/specification.rst` (the plan, with floorplan and clocking) and
`doc/interface.rst` (ports, registers, records and handoff); `doc/integration.rst` has the notes for the
chip team and `doc/design_review.rst` the review of the plan. `runs/` keeps the run table and a record of
each run that decided something.

## Status

**Not signed off.** The figures below come from commit 60fa33b (run R1, the first full pass from the
floorplan to GDS with the whole sign-off in both modes) and the bench runs named in each row. The last
sign-off verdict is SIGNOFF FAIL with 26 checks passed; structure has passed since (commit dfb3576), and
two items stand in `signoff/pending`.

RTL freeze is declared at commit f0e6379. An RTL change after it needs a reason from a report, a
review or a failing test, named in its commit message.

What is closed:

- RTL, reference model, stream generator and testbench: bench, coverage (90% of lines and branches),
  mutants, gate simulation of the synthesized and final netlists, equivalence and the RTL comparison pass.
- Layout: placement, routing (no router violation), DRC, LVS, setup and hold in both modes at every
  corner, clocks and port-register skew, slew, capacitance and fanout, constraints and exceptions.
- The project's own checks on the same layout: scan shift through all eight chains, no unknown control
  output after reset, SLVT share, outline, skew, all clock trunk wire on M6 and M7.

What is open:

- Static IR drop: 8.37% on VDD and 14.1% on VSS against 2.5%, worst at the context banks, whose M4
  supply pins reach the M9 straps through single via stacks (M8 carries only thin lines). The banks
  need a macro grid of their own. Power and IR are estimates (typical-only macro views, the
  specification's macro power).
- `runs/signoff.csv` is not written: R1 was not recorded, and the run after the grid fix records it.
- 17,166 of the 58,204 cells are hold buffers, most on scan-chain links in the shift mode, because the
  kit's delay cells are excluded from hold repair.
- The hclk scan chain holds 258 flops against about 1,071 on each clk chain, because only 258 flops
  are on hclk.
- Half of the above-line banks hold entries that no output reads: every CU edge of this syntax lies on
  an 8-pixel grid, so the entries of odd 4-pixel columns (banks 1, 3, 5 and 7) are written and never
  read. Two surviving mutants show it. The entry per 4-pixel column is the specification's.
- Bit-exact conformance with the AVS3 standard's tables (context initial values, binarizations) has
  not been checked, because the standard's text is not in the project.

## Targets against results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS aged with OCV | 1,176 ps, slack >= 0 | +84.7 ps (TT +272.8, FF +340.1) | R1 sign-off |
| Hold at SS and FF, both modes | >= 0 | +8.7 ps (FF), +20.7 ps (SS) | R1 sign-off |
| Transition 120 ps data / 70 ps clock, fanout 24 | limits | met (electrical 19 of 19) | R1 sign-off |
| Port-register arrival | 30 ps of the mean | 22.0 ps | R1, `make check-skew` |
| Static IR drop per rail | 2.5% | 8.37% VDD, 14.1% VSS (estimate) | R1 sign-off |
| Clock trunk on M6 and M7 only | all trunk wire | 740 um on 9 nets, all on M6 and M7 | R1, `check_clock_trunk` |
| SLVT share of instances | 35% | 15.9% | R1, `make check-slvt` |
| Utilization, outline | 56%, 1.4:1 | 56.0%, 1.397:1 (floorplan); 72% after routing | R1 |
| LCU cycles outside residual decoding | 3,400 | 2,950 | bench test=workload, depth 14 |
| CU gap, FIFO-full cycles left out | 3 | 2 | bench test=workload |
| CU gap, FIFO-full cycles counted | reported | 46 (45 at depth 8) | bench test=workload |
| Throughput at FIFO depth 8 and 14 | 3,400 / 3 | 2,950 / 2 at both | `scripts/run_bench.sh throughput` |
| Cells | about 50,000 planned | 32,160 synthesized (first synthesis 32,928 at depth 12); 58,204 placed and routed | R1 |
| Power at the workload | reported | 65.4 mW (estimate) | R1 sign-off |
| DRC, LVS | clean | pass (the kit's deck; 22,574 markers in rules that stock blocks break too) | R1 sign-off |

## Building and testing

The test command, which CI runs, is:

    make ci

It checks that the committed grade constraints match the installed kit, runs sign-off's `lock`,
`design`, `bench`, `coverage` and `mutants` checks, runs the bench again on the RTL with the core
checks bound in (`make bench`), synthesizes, takes the flow through scan stitching
after global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), runs sign-off's early check on that DEF, proves that netlist
equal to the RTL, and runs the project's checks on the placed design.

Other targets: `make bench` (all runs in Verilator), `make synth`, `make floorplan`, `make scan_stitch`,
`make detail_place`, `make final` (routing, ECO, fill, GDS), `make views` (LEF, Liberty per corner,
netlist, SPEF, SDC), `make early`, `make equiv`, `make checks`. `make signoff` rebuilds every result
from a clean checkout to GDS and views, then runs the whole sign-off and the project's own checks.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result, and the team's
synthesis, place-and-route, simulation and equivalence tools. `tools/` holds everything that names
those four tools (their make include, the synthesis script, hooks) and `tools/README.rst` gives their
versions and which tool runs each step. Open tools do the rest: OpenROAD and OpenSTA (Python on layouts,
pictures), Verilator (the testbench) and KLayout (GDS merge). Python scripts use the standard library.

The block is one flat level, so flat timing across a hierarchy does not apply.
