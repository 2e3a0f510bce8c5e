# AVS3 coding-unit syntax decoder

`avs3_syntax_decoder` decodes every coding-unit syntax element of an AVS3 slice except the residual
coefficients, at one context bin per clock, for one 8K60 stream. Its coding tree follows the split rules
of the standard's reference decoder, with CUs from 4x4 to 128x128 pixels, the reference decoder's split at the
picture's lower edge and its separate chroma tree, and its syntax has been set beside the reference decoder's
parsing element by element. It takes the bitstream on a 64-bit valid/ready port, hands each residual's arithmetic
decoder state to the neighboring coefficient decoder over two 96-bit ports, and writes 128-bit CU header records
through an 8-entry FIFO. A 32-bit AHB-Lite slave on its own clock carries the slice command, status and interrupt.
The block is one flat level on ASAP7 with twelve SRAM macros (four context banks, eight above-line banks), built
for 850 MHz on the long-life grade.

![Routed layout of run R7](runs/routed_r7.png)

The design is described in `doc/specification.rst` (the plan, with floorplan and clocking) and
`doc/interface.rst` (ports, registers, records and handoff); `doc/integration.rst` has the notes for the
chip team and `doc/design_review.rst` the reviews of the plan. `runs/` keeps the run table and a record of
each run that decided something.

## Status

**Release 2.0 is signed off, and is commit a83c83c.** It was built and signed off in run R7 from a clean checkout of that commit, with an
empty build folder and the locked limits beside it (`make signoff SIGNOFF_FLAGS="--record -j 12" TOOL_THREADS=8`,
135 minutes, of which the comparison of the final netlist with the RTL took two hours): SIGNOFF PASS with 28 checks
passed and frozen, antenna, rebuilt, levels, faults and record not applicable, the lock and the three goals among
them (die 17,948 um2 against at most 18,000). The project's own checks passed on the same layout (scan shift through
all eight chains of the final netlist, no unknown control output after reset, SLVT share, outline, skew figures, all
clock trunk wire on M6 and M7), except the hold-buffer count (below). The figures below come from that run unless a
row names another (`runs/r7_release_2_0.rst`), and `runs/signoff.csv` holds its recorded figures, to which a later
whole run is held within 2%. The hand-off views of the tables below were written again on R7's final database with
commits 1f48a7a and 31b24cd, which read the timing models as sign-off reads the layout. The release bars
were run in R8 (`--release`, a second whole run from a clean checkout of 9241398, 161 minutes): SIGNOFF PASS with 29
checks passed, every recorded figure equal to R7's (`runs/r8_release_bars.rst`). `signoff/pending` is empty. Release 1.0
stays buildable at commit bc2fa18 (run R5).

Release 2.0 is a respin of release 1.0 (commit bc2fa18, run R5), whose RTL was reopened for three faults that each
desynchronize every later bin of a slice, and two hand-off weaknesses:

- the reference decoder's split at the picture's lower edge, with the context forwarding fix found beside it
  (design review R31; an ECO of it on release 1.0's layout did not close, run E1);
- the separate chroma tree of small CUs (R41, run C1 shows release 1.0 failing every case);
- 25 differences from the reference decoder's parsing, found by setting the syntax beside it (R42, run S1);
- a CU gap of 4 behind a full header FIFO, which a directed run showed (R43), fixed by writing a CU's records in
  one cycle;
- hold buffers at 17.7% of the instances and a clock insertion that the chip-level trial missed by 9.4 ps
  (R21, R33), worked at their causes in runs H4 to H6.

RTL freeze is declared at commit 0366a96: the RTL, reference model, stream generator, testbench and cases of that
commit pass every bench run, the model's self-check and the throughput run at FIFO depths 8 and 14. Later commits
change documents, the flow and its settings only. The outline comes from that netlist at 56%: 158.652 x 113.130 um
(17,948 um2, goal at most 18,000).

What is closed:

- RTL, reference model, stream generator and testbench at the frozen RTL: every bench run passes (15 runs of
  `make bench`, 12 of them in sign-off's bench), the model's self-check passes, coverage 99.35% of lines and 98.71% of branches and mutants 28 of 30 (16 of 20 in control logic) in CI on commit
  0e8afc7, gate
  simulation of the synthesized and final netlists, equivalence and the RTL comparison (R7). New runs of release 2.0:
  `chroma_tree` (57 slices, each split of the chroma tree in I, P and B slices; run C1 shows every slice failing on
  release 1.0's RTL), `syntax` (one slice for each of the 25 fixed differences; run S1 shows them failing before the
  fixes) and `fifo_full` of the throughput mode (a full FIFO behind each bi-predicted CU). `chroma_tree` and `syntax`
  run in `make bench` and CI only, because sign-off's bench takes at most 12 runs.
- Throughput at FIFO depths 8 and 14: `lcu_cycles_max` 2,895, `cu_gap_max` 2, and 3 in `fifo_full`, against 3,400 and
  3; the last LCU row of an 8K picture took at most 1,905 cycles.
- Layout: placement, grid, routing (no router violation), DRC, LVS, static IR drop, setup and hold in both modes at
  every corner, clocks and port-register skew, slew, capacitance and fanout, constraints and exceptions.
- The project's own checks on R7's layout: scan shift through all eight chains of the final netlist, no unknown
  control output after reset, SLVT share, outline, clock skew and insertion figures, all clock trunk wire on M6 and
  M7.
- Clock insertion: the mean `clk` insertion at SS fell from 337.7 ps (R5) to 294.7 ps and its skew from 50.3 to
  46.3 ps (runs H4 to H6).
- Hand-off: `make views` writes GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC by mode, whose port
  budgets are numbers from the final clock tree, and timing models read as sign-off reads the layout.
  `make chip-level-timing` times R7's views in a new session: every port group meets at SS and FF with ideal and with
  propagated clocks.

What is open or not checked:

- R7's comparison of the final netlist with the RTL rests 8 of 24,925 compare points (the walker's `first_index`) on
  20,000 random cycles rather than a proof.
- Hold buffers: 5,711 of 51,899 instances (11.0%) against the target of 10% (R5: 17.7%). The causes of R5's count
  were worked in runs H4 to H6, which reached 8.8% on an earlier netlist; the frozen netlist's larger context storage
  and more clock gates doubled the register-to-register class, and gate copies of 12 registers (9.4%) broke the
  clock slew limit. The flow's repairs aim at a timing view 150 to 190 ps more pessimistic than sign-off's, which
  the next respin should set to sign-off's reading as the views now are (`runs/r7_release_2_0.rst`). `make
  hold_buffers` fails for it.
- DT partitions: the one difference from the reference decoder's parsing that stays (specification, Comparison with
  the reference decoder): an intra CU of 16 to 64 pixels a side with DT on whose first DT bin is 1 decodes wrongly.
  The arithmetic engine and the initial context values stay the block's own, as the requirements fix them, so a stream
  of a conforming encoder still does not decode bit for bit.
- The stream must use the split parameters that the block supports (binary and extended-quad splits up to 64x64 and
  the tools that the comparison table names off); the block cannot see the sequence header (design review R34).
- Throughput: an LCU of more than 315 dense intra CUs or more than 425 header entries passes 3,400 cycles by the
  specification's formula. Such LCUs are outside the sustained workload, and that part of the requirement is open.
- Mutants: six survive sign-off's bench. 93 is killed by the core check `drain` of `make bench`; 29, 95 and 98 cannot be
  seen at the ports; 23 needs an MVD prefix of 15 zeros (|MVD| of 65,537 or more, beyond the record's field), which a
  conforming stream never has; 103 needs an LCU that crosses the right and the lower edge at once, which the picture
  width (a multiple of 128) rules out.
- The router's timer reads setup 100 to 190 ps below sign-off's slack check on the same layout, so the flow repairs
  against a pessimistic view; sign-off judges the layout.
- Power and IR drop are estimates (typical-only macro views, the specification's macro power).
- The hclk scan chain holds 258 flops against about 1,070 on each clk chain.

## Targets against results

Figures from run R7 (commit a83c83c, clean checkout) unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS aged with OCV | 1,176 ps, slack >= 0 | +56.3 ps (TT +260.2, FF +333.1); R5 +78.3 | R7 sign-off |
| Hold at SS and FF, both modes | >= 0 | +12.0 ps (FF), +33.6 ps (SS) | R7 sign-off |
| Transition 120 ps data / 70 ps clock, fanout 24 | limits | met (electrical 19 of 19) | R7 sign-off |
| Port-register arrival | 30 ps of the mean | 17.4 ps (clk at SS; R5 21.3) | R7 sign-off |
| Static IR drop per rail | 2.5% | 1.72% VDD, 1.66% VSS (estimate) | R7 sign-off |
| Clock trunk on M6 and M7 only | all trunk wire | all on M6 and M7 (845.1 um) | R7, `check_clock_trunk` |
| SLVT share of instances | 35% | 21.5% | R7, `make check-slvt` |
| Outline, utilization | 1.4:1 at 56%, die at most 18,000 um2 | 158.652 x 113.130 um (1.402:1, 17,948 um2), 56.0%; 66% after routing | R7 |
| Hold buffers | 10% of instances (target) | 11.0% (5,711 of 51,899), not met; R5 17.7% | R7, `make hold_buffers` |
| Clock insertion, clk at SS | reported | mean 294.7 ps, skew 46.3 ps (R5: 337.7, 50.3) | R7, `make check-skew` |
| Chip-level trial, propagated clocks | every port group met | met at SS and FF; worst +8.3 ps (AHB inputs), +90.2 ps at `hdr_ready` (R5: -9.4 and -6.2 ps) | R7 views, `make chip-level-timing` |
| LCU cycles outside residual decoding | 3,400 | 2,895 at depths 8 and 14 | `scripts/run_bench.sh throughput`, commit 0366a96 |
| CU gap, FIFO-full cycles left out | 3 | 2 at depths 8 and 14; 3 in `fifo_full` | `scripts/run_bench.sh throughput`, commit 0366a96 |
| CU gap, FIFO-full cycles counted | reported | 44 (depth 8), 38 (depth 14) | `scripts/run_bench.sh throughput`, commit 0366a96 |
| Cells | about 50,000 planned | 36,938 standard cells synthesized (and 12 macros); 51,899 placed and routed | R7 |
| Power at the workload | reported | 30.3 mW (estimate; R5 27.3) | R7 sign-off |
| DRC, LVS | clean | pass (the kit's deck; 32,784 markers in 16 rules that stock blocks break too) | R7 sign-off |

## Building and testing

The test command, which CI runs, is:

    make ci

It checks that the committed grade constraints match the installed kit, runs sign-off's `lock`,
`design`, `bench`, `coverage` and `mutants` checks, runs the bench again on the RTL with the core
checks bound in (`make bench`), synthesizes, takes the flow through scan stitching
after global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), runs sign-off's early check on that DEF, proves that netlist
equal to the RTL, and runs the project's checks on the placed design.

Other targets: `make bench` (all runs in Verilator, with the core checks bound in; `scripts/run_bench.sh throughput`
runs the workload and the FIFO-full run at depths 8 and 14), `make synth`, `make floorplan`, `make scan_stitch`,
`make detail_place`, `make final` (clock gate copies, clock tree, second scan stitch, routing, ECO, fill, GDS),
`make views` (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC by mode with the grade file),
`make chip-level-timing` (the views timed in a new session as a chip would), `make hold_buffers` (hold buffers by
endpoint class), `make early`, `make equiv`, `make checks`. `make signoff` rebuilds every result from a clean checkout
to GDS and views, then runs the whole sign-off and the project's own checks. `SIGNOFF_FLAGS="--release -j 10"` applies
the release bars (nothing may be pending, and the figures must lie within 2% of `runs/signoff.csv`); `--record`
rewrites that file from a run of its own. The functional ECO stage of run E1 stays as the block's ECO flow
(`flow/eco_stages.mk`, `make functional_eco ECO_DESIGN_JSON=...` on a copy of the changed RTL), outside `make signoff`,
and `make check-eco-frozen` holds an ECO's LEF pins and supply wiring to the release's.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result, and the team's
synthesis, place-and-route, simulation and equivalence tools. `tools/` holds everything that names
those four tools (their make include, the synthesis script, hooks) and `tools/README.rst` gives their
versions and which tool runs each step. Open tools do the rest: OpenROAD and OpenSTA (Python on layouts,
pictures, the chip-level trial), Verilator (the testbench), KLayout (GDS merge) and ImageMagick (the
README picture, scaled from `make final_picture`). Python scripts use the standard library.

The block is one flat level, so flat timing across a hierarchy does not apply.
