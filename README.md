# AVS3 coding-unit syntax decoder

`avs3_syntax_decoder` decodes every coding-unit syntax element of an AVS3 slice except the residual
coefficients, at one context bin per clock, for one 8K60 stream. It takes the bitstream on a 64-bit
valid/ready port, hands each residual's arithmetic decoder state to the neighboring coefficient decoder
over two 96-bit ports, and writes 128-bit CU header records through a 14-entry FIFO. A 32-bit AHB-Lite
slave on its own clock carries the slice command, status and interrupt. The block is one flat level on
ASAP7 with twelve SRAM macros (four context banks, eight above-line banks), built for 850 MHz on the
long-life grade.

![Routed layout of run R3](runs/routed_r3.png)

The design is described in `doc/specification.rst` (the plan, with floorplan and clocking) and
`doc/interface.rst` (ports, registers, records and handoff); `doc/integration.rst` has the notes for the
chip team and `doc/design_review.rst` the review of the plan. `runs/` keeps the run table and a record of
each run that decided something.

## Status

**Signed off in run R3** (commit cbcd2a0): the whole sign-off gave SIGNOFF PASS with 28 checks passed
and frozen, antenna, rebuilt, levels, faults and record not applicable, and the project's own checks
passed on the same layout (`runs/r3_signed_off.rst`). The figures below come from that run unless a row
names another. `runs/signoff.csv` holds the run's recorded figures, written by `signoff run --record`,
and a later whole run is held to them within 2%. `signoff/pending` is empty. A release run of commit
00046e7 from a clean checkout with an empty build folder (`make signoff SIGNOFF_FLAGS="--release -j 10"`,
39 minutes) rebuilt every result, gave SIGNOFF PASS with all 21 recorded figures within 2% (lock not
applicable there, because that checkout had no locked limits beside it), and the project's checks
passed again.

RTL freeze was declared at commit f0e6379. Two RTL changes followed it, each from a failing check named
in its commit message (commits b423ba2 and its follow-up): the working set reloads in the order of need,
and a neighbor read left from the slice before is dropped.

What is closed:

- RTL, reference model, stream generator and testbench: bench, coverage, mutants, gate simulation of the
  synthesized and final netlists, equivalence and the RTL comparison pass. The core checks bound into the
  RTL bench (`make bench`) hold the above-line reads, the slice start and bubble B1 to the specification.
- Layout: placement, grid, routing (no router violation), DRC, LVS, static IR drop, setup and hold in
  both modes at every corner, clocks and port-register skew, slew, capacitance and fanout, constraints and
  exceptions.
- The project's own checks on the same layout: scan shift through all eight chains, no unknown control
  output after reset, SLVT share, outline, port-register skew, all clock trunk wire on M6 and M7.

What is open or not checked:

- Power and IR drop are estimates: the macros' views are typical only, and the macro power is the
  specification's (2 mW per context bank, 1.5 mW per line-buffer bank). Sign-off reads copies of the
  kit's macro Liberty without power groups, because it adds the specification's figure to the Liberty's.
  The IR analysis feeds the grid from one alignment of the assumed bump map (`doc/integration.rst`);
  other alignments were not analysed.
- 16,024 of R3's 58,982 cells are hold buffers, 10,969 of them on scan links. The flow of run H1
  stitches the chains again along the clock tree, times each corner with its own derates and gives hold
  repair the kit's delay cells; on R3's netlist it routes with 4,450 hold buffers of 47,472 cells (66%
  utilization), and only its slack and electrical sign-off were run (`runs/h1_hold_classes.rst`).
- The hclk scan chain holds 258 flops against about 1,073 on each clk chain, because only 258 flops are
  on hclk.
- Half of the above-line banks hold entries that no output reads: every CU edge of this syntax lies on
  an 8-pixel grid, so the entries of odd 4-pixel columns (banks 1, 3, 5 and 7) are written and never
  read. Surviving mutants show it. The entry per 4-pixel column is the specification's.
- No bench run queues two CU edges at once, so the youngest-first order of the neighbor unit's queued-edge
  compare is not exercised.
- Bit-exact conformance with the AVS3 standard's tables (context initial values, binarizations) has
  not been checked, because the standard's text is not in the project.

## Targets against results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS aged with OCV | 1,176 ps, slack >= 0 | +82.3 ps (TT +260.5, FF +328.5) | R3 sign-off |
| Hold at SS and FF, both modes | >= 0 | +8.7 ps (FF), +20.1 ps (SS) | R3 sign-off |
| Transition 120 ps data / 70 ps clock, fanout 24 | limits | met (electrical 19 of 19) | R3 sign-off |
| Port-register arrival | 30 ps of the mean | 24.7 ps (sign-off), 26.6 ps (`make check-skew`) | R3 |
| Static IR drop per rail | 2.5% | 1.67% VDD, 1.70% VSS (estimate) | R3 sign-off |
| Clock trunk on M6 and M7 only | all trunk wire | all on M6 and M7 | R3, `check_clock_trunk` |
| SLVT share of instances | 35% | 23.5% | R3, `make check-slvt` |
| Utilization, outline | 56%, 1.4:1 | 56.0%, 1.397:1 (floorplan); 72% after routing | R3 |
| LCU cycles outside residual decoding | 3,400 | 2,934 | bench test=workload, depth 14, commit b423ba2 |
| CU gap, FIFO-full cycles left out | 3 | 2 | bench test=workload |
| CU gap, FIFO-full cycles counted | reported | 49 | bench test=workload |
| Throughput at FIFO depth 8 and 14 | 3,400 / 3 | 2,934 / 2 at both | `scripts/run_bench.sh throughput` |
| Cells | about 50,000 planned | 32,620 synthesized (first synthesis 32,928 at depth 12); 58,982 placed and routed | R3 |
| Power at the workload | reported | 27.3 mW, of which 20.0 mW in the macros (estimate) | R3 sign-off |
| DRC, LVS | clean | pass (the kit's deck; 27,866 markers in rules that stock blocks break too) | R3 sign-off |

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
`SIGNOFF_FLAGS="--release -j 10"` applies the release bars (nothing may be pending, and the figures
must lie within 2% of `runs/signoff.csv`); `--record` rewrites that file from a run of its own.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result, and the team's
synthesis, place-and-route, simulation and equivalence tools. `tools/` holds everything that names
those four tools (their make include, the synthesis script, hooks) and `tools/README.rst` gives their
versions and which tool runs each step. Open tools do the rest: OpenROAD and OpenSTA (Python on layouts,
pictures), Verilator (the testbench) and KLayout (GDS merge). Python scripts use the standard library.

The block is one flat level, so flat timing across a hierarchy does not apply.
