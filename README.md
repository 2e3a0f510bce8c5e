# AVS3 coding-unit syntax decoder

`avs3_syntax_decoder` decodes every coding-unit syntax element of an AVS3 slice except the residual
coefficients, at one context bin per clock, for one 8K60 stream. It takes the bitstream on a 64-bit
valid/ready port, hands each residual's arithmetic decoder state to the neighboring coefficient decoder
over two 96-bit ports, and writes 128-bit CU header records through a 14-entry FIFO. A 32-bit AHB-Lite
slave on its own clock carries the slice command, status and interrupt. The block is one flat level on
ASAP7 with twelve SRAM macros (four context banks, eight above-line banks), built for 850 MHz on the
long-life grade.

![Placement of run P1](runs/placement_first.png)

The design is described in `doc/specification.rst` (the plan, with floorplan and clocking) and
`doc/interface.rst` (ports, registers, records and handoff); `doc/integration.rst` has the notes for the
chip team and `doc/design_review.rst` the review of the plan.

## Status

**Not signed off.** The figures below come from commit 3e7b62a and the runs named in each row.
What is closed:

- RTL of all units, the reference model and stream generator, and the testbench: all ten bench runs pass
  in signoff's `bench` check; `coverage` and `mutants` pass (26 of 30 and at least 14 of 20 caught).
- Constraints for both modes and the generated long-life grade file; synthesis; placement with
  setup met at the slow corner with ideal clocks (run P1).

What is open:

- Clock trunks and tree, routing, GDS, hand-off views and the full sign-off run in both modes.
  Until then every layout, timing, power, IR, DRC and LVS check is unmeasured.
- The hclk scan chain holds 258 flops against about 1,071 on each clk chain, because only 258 flops
  are on hclk.
- Half of the above-line banks hold entries that no output reads: every CU edge of this syntax lies on
  an 8-pixel grid, so the entries of odd 4-pixel columns (banks 1, 3, 5 and 7) are written and never
  read. Two surviving mutants show it. The entry per 4-pixel column is the specification's.
- Bit-exact conformance with the AVS3 standard's tables (context initial values, binarizations) has
  not been checked, because the standard's text is not in the project.
- RTL freeze has not been declared.

## Targets against results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1,176 ps) at SS, aged | WNS +39.5 ps, TNS 0 (placed, ideal clocks) | P1 |
| LCU cycles outside residual decoding | 3,400 | 2,950 | bench test=workload, depth 14 |
| CU gap, FIFO-full cycles left out | 3 | 2 | bench test=workload |
| CU gap, FIFO-full cycles counted | reported | 46 (45 at depth 8) | bench test=workload |
| Throughput at FIFO depth 8 and 14 | 3,400 / 3 | 2,950 / 2 at both | `scripts/run_bench.sh throughput` |
| Cells | about 50,000 planned | 32,272 synthesized (first synthesis 32,928 at depth 12) | synthesis |
| SLVT share of instances | 35% | 24.1% | P1 |
| Utilization, outline | 56%, 1.4:1 | 56.0%, 1.398:1 (floorplan); 61% after repair | P1 |
| Setup and hold, all modes and corners | 0 | not measured | |
| Transition 120/70 ps, fanout 24 | | not measured on a routed design | |
| Static IR drop | 2.5% | not measured | |
| Clock trunk on M6 and M7 only | all trunk wire | not measured | |

## Building and testing

The test command, which CI runs, is:

    make ci

It checks that the committed grade constraints match the installed kit, runs sign-off's `lock`,
`design`, `bench`, `coverage` and `mutants` checks, synthesizes, takes the flow through scan stitching
after global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), runs sign-off's early check on that DEF, proves that netlist
equal to the RTL, and runs the project's checks on the placed design.

Other targets: `make bench` (all runs in Verilator), `make synth`, `make floorplan`, `make scan_stitch`,
`make detail_place`, `make early`, `make equiv`, `make checks`, `make signoff`.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result, and the team's
synthesis, place-and-route, simulation and equivalence tools. `tools/` holds everything that names
those four tools (their make include, the synthesis script, hooks) and `tools/README.rst` gives their
versions and which tool runs each step. Open tools do the rest: OpenROAD and OpenSTA (Python on layouts,
pictures), Verilator (the testbench) and KLayout (GDS merge). Python scripts use the standard library.

The block is one flat level, so flat timing across a hierarchy does not apply.
