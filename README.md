# AVS3 coding-unit syntax decoder

`avs3_syntax_decoder` decodes every coding-unit syntax element of an AVS3 slice except the residual
coefficients, at one context bin per clock, for one 8K60 stream. Its coding tree follows the split rules
of the standard's reference decoder, with CUs from 4x4 to 128x128 pixels, except at the picture's lower edge,
which ECO 1 corrects in a patch that is not yet in the layout (see Status). It takes the bitstream on a
64-bit valid/ready port, hands each residual's arithmetic decoder state to the neighboring coefficient
decoder over two 96-bit ports, and writes 128-bit CU header records through an 8-entry FIFO. A 32-bit
AHB-Lite slave on its own clock carries the slice command, status and interrupt. The block is one flat
level on ASAP7 with twelve SRAM macros (four context banks, eight above-line banks), built for 850 MHz on
the long-life grade.

![Routed layout of run R5](runs/routed_r5.png)

The design is described in `doc/specification.rst` (the plan, with floorplan and clocking) and
`doc/interface.rst` (ports, registers, records and handoff); `doc/integration.rst` has the notes for the
chip team and `doc/design_review.rst` the reviews of the plan. `runs/` keeps the run table and a record of
each run that decided something.

## Status

**Release 1.0 is the signed-off design.** It was signed off in run R5 (commit 33665c4): the whole sign-off gave
SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable, and the
project's own checks passed on the same layout (`runs/r5_signed_off.rst`). The figures below come from that run unless
a row names another. `runs/signoff.csv` holds the run's recorded figures, written by `signoff run --record`, and a
later whole run is held to them within 2%. `signoff/pending` was empty then, and is empty again since the
respin's FIFO-full run passes (below). Release 1.0 is commit bc2fa18: a release run of that commit from a clean checkout
with an empty build folder and the locked limits beside it (`make signoff SIGNOFF_FLAGS="--release -j 10"`,
51 minutes) rebuilt every result to GDS and views, gave the same netlist and final layout as R5 byte for byte, and ended in SIGNOFF PASS with 29 checks passed, the lock and all 21
recorded figures among them. At commit 3dc469d `make signoff` passed again on the release database that make rebuilt, with
29 checks passed and the same figures, the die-area goal of the limits among them (`runs/runs.rst`, row R5 check).

**ECO 1 is not closed, and there is no release 1.1.** Release 1.0 decodes two kinds of legal stream wrongly: a
picture whose height is not a multiple of 128 lines (an 8K picture has 4,320) from the first split in its last LCU
row (design review R31), and a slice with UMVE off where a CU that ends with `cu_skip_idx` is followed by a skip CU of
another size class (context forwarding, found in the lower-edge stress runs). ECO 1 corrects both. Its
specification is the last section of `doc/specification.rst`, and its RTL, model, generator, testbench and cases are
patches in `eco/` that make applies to a copy of the frozen files (`make eco-src`). The lower-edge cases fail on the
frozen RTL, and every bench run passes on the patched copy, with the throughput of release 1.0 at FIFO depths 8 and
14. Applied to release 1.0's routed database as an all-layer ECO (the block carries no spare cells), the change copies
7,924 gates and removes 10,164 cells, setup falls from -21.9 to -216.2 ps in the router's view, hold misses by 24 ps,
and detailed routing is left with 56,833 violations (run E1, `runs/e1_lower_edge_eco.rst`). The ECO therefore cannot
be closed on the released layout, and the next respin folds the change into the RTL. The ECO's sign-off configuration
(`signoff/avs3_syntax_decoder_eco.toml`) passes its lock, design and bench checks in CI and has no layout to judge.

RTL freeze is declared at commit ea711e8, the RTL that decodes CUs of 4 pixels; the bench that passes on
it is at commit 1d80807. The earlier freeze (commit f0e6379) was reopened for that change, whose reason
is given in the commit message: the syntax had no CU below 8x8, so a conforming stream with 4-pixel CUs
could not be decoded and half of the line-buffer banks were never read. The locked files hold the RTL, testbench
and cases at release 1.0, so ECO 1 stays a patch until the next respin.

What is closed:

- RTL, reference model, stream generator and testbench: bench, coverage (99.0% of lines, 98.5% of
  branches), mutants (28 of 30), gate simulation of the synthesized and final netlists, equivalence and
  the RTL comparison pass. The core checks bound into the RTL bench (`make bench`) hold the above-line
  and left-column reads, the slice start, bubbles B1 and B4 and the size class to the specification.
  The workload reads all eight line-buffer banks (569, 16, 525, 14, 561, 26, 507 and 24 reads on banks
  0 to 7); the odd banks are read by CUs 4 pixels wide.
- The youngest-first order of two queued CU edges is exercised by the run `queue_order` of `make bench`,
  which holds line-buffer writes from the testbench, since no natural run queues two edges.
- Layout: placement, grid, routing (no router violation), DRC, LVS, static IR drop, setup and hold in
  both modes at every corner, clocks and port-register skew, slew, capacitance and fanout, constraints and
  exceptions.
- The project's own checks on the same layout: scan shift through all eight chains, no unknown control
  output after reset, SLVT share, outline, clock skew and insertion figures, all clock trunk wire on M6
  and M7.
- Hand-off: `make views` writes GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC by mode,
  whose port budgets are numbers from the final clock tree, so they read no file outside the views.
  `make chip-level-timing` times the views of R5 in a new session: every port group meets with ideal
  clocks, and with propagated clocks the bitstream inputs and `hdr_ready` miss by 9.4 and 6.2 ps at the
  model, which the integration notes explain (`doc/integration.rst`).

What is open or not checked:

- ECO 1 (above): release 1.0 splits a node at the picture's lower edge by an implicit quad split, where the
  standard's reference decoder uses the rule of ECO 1, and it has the context forwarding fault. The patch is verified
  in simulation only (bench, the model's self-check, the four-state reset check), and the ECO did not route on the
  released layout. Sign-off's coverage and mutant figures of the patched copy are in `runs/e1_lower_edge_eco.rst`.
- The stream must use the split parameters that release 1.0 supports (binary and extended-quad splits up to 64x64,
  among others; Interface specification, ECO 1). The block cannot see the sequence header, so a stream with
  the standard's larger `max_bt_size` of 128 decodes wrongly without an error (design review R34).
- 8,900 of R5's 50,342 cells are hold buffers (17.7%), over the 10% target, and routed utilization is
  66.8% against the floorplan's 56%. The scan-link class fell from 10,969 (R3) to 446 by stitching the
  chains again along the clock tree; 6,997 are on register-to-register paths, mostly padding the short
  branches into four wide, setup-critical register groups, and about 1,760 come from the shift mode,
  which times every scan flop's D pin with its unconditional hold arc. Trials with a hold margin just
  under zero and spare buffers taken out reached 11.2% but cost 24 ps of setup and were not taken into
  the signed-off flow (`runs/r5_signed_off.rst`, `runs/h2_hold_margin.rst`). `make hold_buffers` fails
  for it.
- Throughput: an LCU of more than 315 dense intra CUs or more than 425 header entries passes 3,400
  cycles by the specification's formula. Such LCUs are outside the sustained workload, and that part of
  the throughput requirement is open.
- The syntax has been set beside the AVS3 reference decoder's parsing, element by element (specification,
  Comparison with the reference decoder). The respin's RTL follows it except for the DT partitions, listed there
  with its failing case. The arithmetic engine and the initial context values stay the block's own, as the
  requirements fix them, so a stream of a conforming encoder still does not decode.
- Power and IR drop are estimates: the macros' views are typical only, and the macro power is the
  specification's (2 mW per context bank, 1.5 mW per line-buffer bank). Sign-off reads copies of the
  kit's macro Liberty without power groups, because it adds the specification's figure to the Liberty's.
  Three alignments of the assumed bump map were analysed on R3's layout (`runs/ir_alignments.rst`) and
  one on R5's.
- The hclk scan chain holds 258 flops against about 1,070 on each clk chain. The chains stay per clock,
  which costs about 1 ms of shift per 1,000 patterns (`doc/integration.rst`).
- Six mutants survive, each with its reason in `runs/r5_signed_off.rst`: a clock-gate inversion that a zero-delay
  simulation cannot show, two unreachable conditions in the walker, an extra write hold that only costs
  time (the core check `drain` catches it in `make bench`), and two counters and a state copy that no
  output sees.
- The synthesis make rule is timestamp-based, so a fresh checkout may synthesize again.

## Targets against results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS aged with OCV | 1,176 ps, slack >= 0 | +78.3 ps (TT +264.1, FF +331.0) | R5 sign-off |
| Hold at SS and FF, both modes | >= 0 | +11.8 ps (FF), +33.2 ps (SS) | R5 sign-off |
| Transition 120 ps data / 70 ps clock, fanout 24 | limits | met (electrical 19 of 19) | R5 sign-off |
| Port-register arrival | 30 ps of the mean | 21.3 ps | R5 sign-off |
| Static IR drop per rail | 2.5% | 1.67% VDD, 1.69% VSS (estimate) | R5 sign-off |
| Clock trunk on M6 and M7 only | all trunk wire | all on M6 and M7 | R5, `check_clock_trunk` |
| SLVT share of instances | 35% | 30.0% | R5, `make check-slvt` |
| Utilization, outline | 56%, 1.4:1 | 56.0%, 1.402:1 (floorplan); 66.8% after routing | R5 |
| Hold buffers | 10% of instances (target) | 17.7% (8,900 of 50,342), not met | R5, `make hold_buffers` |
| LCU cycles outside residual decoding | 3,400 | 3,164 | bench test=workload, depth 14, commit ea711e8 |
| CU gap, FIFO-full cycles left out | 3 | 2 | bench test=workload |
| CU gap, FIFO-full cycles counted | reported | 44 | bench test=workload |
| Throughput at FIFO depth 8 and 14 | 3,400 / 3 | 3,160 / 3 at depth 8, 3,164 / 2 at depth 14 | `scripts/run_bench.sh throughput` |
| CU gap, full FIFO behind each bi-predicted CU | 3 | 3 at depths 8 and 14 | `scripts/run_bench.sh throughput`, test=fifo_full, commit afd685a |
| Cells | about 50,000 planned | 32,453 synthesized (first synthesis 32,928 at depth 12); 50,342 placed and routed | R5 |
| Power at the workload | reported | 27.3 mW, of which 20.0 mW in the macros (estimate) | R5 sign-off |
| DRC, LVS | clean | pass (the kit's deck; 27,425 markers in rules that stock blocks break too) | R5 sign-off |
| ECO 1 on the released layout | routed, signed off | not closed: 9,975 cells added, 10,164 removed, setup -216.2 ps (router), 56,833 router violations | E1, commit b3392ee |
| ECO 1 throughput, depth 8 / 14 | 3,400 / 3 | 3,160 / 3 and 3,164 / 2; 8K last row 1,715 / 2 | patched copy, `scripts/run_bench.sh throughput` |

## Building and testing

The test command, which CI runs, is:

    make ci

It checks that the committed grade constraints match the installed kit, runs sign-off's `lock`,
`design`, `bench`, `coverage` and `mutants` checks, runs the bench again on the RTL with the core
checks bound in (`make bench`), synthesizes, takes the flow through scan stitching
after global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), runs sign-off's early check on that DEF, proves that netlist
equal to the RTL, and runs the project's checks on the placed design. It also applies ECO 1's patches to a
copy of the frozen files and runs the ECO configuration's `lock`, `design` and `bench` checks on it (`make ci-eco`).

Other targets: `make bench` (all runs in Verilator, with the core checks bound in), `make synth`,
`make floorplan`, `make scan_stitch`, `make detail_place`, `make final` (clock tree, second scan stitch,
routing, ECO, fill, GDS), `make views` (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC by
mode with the grade file), `make chip-level-timing` (the views timed in a new session as a chip would),
`make hold_buffers` (hold buffers by endpoint class), `make early`, `make equiv`, `make checks`.
`make signoff` rebuilds every result from a clean checkout to GDS and views, then runs the whole
sign-off and the project's own checks. It covers release 1.0 alone, because ECO 1 has no routed layout.
ECO 1's targets: `make eco-src` (the patched copy), `make eco-bench`, `make eco-cases-patch` (writes the
cases' patch again from the generator), and the layout stage `make functional_eco` with its steps
`eco_synth`, `eco_cones`, `eco_edit`, `eco_repair` and `eco_route` (`flow/eco_stages.mk`), which stops at
`eco_route` today. `make check-eco-frozen` holds an ECO's LEF pins and supply wiring to the release's. `SIGNOFF_FLAGS="--release -j 10"` applies the release bars
(nothing may be pending, and the figures must lie within 2% of `runs/signoff.csv`); `--record` rewrites
that file from a run of its own.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result, and the team's
synthesis, place-and-route, simulation and equivalence tools. `tools/` holds everything that names
those four tools (their make include, the synthesis script, hooks) and `tools/README.rst` gives their
versions and which tool runs each step. Open tools do the rest: OpenROAD and OpenSTA (Python on layouts,
pictures, the chip-level trial), Verilator (the testbench), KLayout (GDS merge) and ImageMagick (the
README picture, scaled from `make final_picture`). Python scripts use the standard library.

The block is one flat level, so flat timing across a hierarchy does not apply.
