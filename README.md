# AVS3 coding-unit syntax decoder

`avs3_syntax_decoder` decodes every coding-unit syntax element of an AVS3 slice except the residual
coefficients, at one context bin per clock, for one 8K60 stream. It decodes the CU syntax of the Main profile as the
standard's reference decoder parses it: the split rules from the sequence's split parameters (binary splits up to
128x128, CUs from 4x4), the split at the picture's lower edge, the separate chroma tree, intra DT, IPF, TSCPM, IPCM,
extended AMVR, SMVD, PBT and the HMVP candidate count, with the sequence fields written by software into two
registers. It takes the bitstream on a 64-bit valid/ready port, hands each residual's arithmetic decoder state to the
neighboring coefficient decoder over two 96-bit ports, and writes 128-bit CU header records through an 8-entry FIFO.
A 32-bit AHB-Lite slave on its own clock carries the sequence fields, the slice command, status and interrupt. The
block is one flat level on ASAP7 with twelve SRAM macros (four context banks, eight above-line banks), built for
850 MHz on the long-life grade.

![Routed layout of run R14](runs/routed_r14.png)

The design is described in `doc/specification.rst` (the plan, with floorplan and clocking) and
`doc/interface.rst` (ports, registers, records and handoff); `doc/integration.rst` has the notes for the
chip team and `doc/design_review.rst` the reviews of the plan. `runs/` keeps the run table and a record of
each run that decided something.

## Status

**Release 3.0 is signed off at commit 8e4ad83.** Its release run, R14, rebuilt every result from a clean checkout of
that commit with an empty build folder and the locked limits beside it (`make signoff SIGNOFF_FLAGS="--record -j 12"
TOOL_THREADS=8`) and gave **SIGNOFF PASS with 29 checks passed**, among them the goals (3 of 3), the RTL comparison
and the fault check; the project's own checks, the hold-buffer count and the chip-level trial passed after it
(`runs/r14_release_3_0_perf1.rst`). `runs/signoff.csv` holds R14's figures. The figures below come from R14 unless a
row names another run. `signoff/pending` is empty. The release bars (`--release`, a second whole run held to that
record within 2%) have not been applied: run R15 rebuilt the same layout from a clean checkout, but was stopped after
its RTL comparison had run for about 200 minutes (`runs/r15_release_bars.rst`). Release 2.0 stays signed off at commit
a83c83c (run R7, release bars R8), and release 1.0 at bc2fa18 (run R5). Commits after 8e4ad83 change no RTL,
constraint or layout file: they change documents, run records and `runs/signoff.csv`, and add the bench run
`lcu_change` with its case (run C5).

Release 3.0 reopened release 2.0's RTL (commit a83c83c, run R7, signed off; its release bars passed in run R8) for
the coding tools that a stock random-access configuration of an AVS3 encoder turns on, which release 2.0 required off
(design review R51 to R59):

- sequence registers SEQ0 and SEQ1 with the tool enables, the HMVP count, `max_dt_size`, the sample precision and the
  split parameters, carried with each slice command; a command with a field that the block does not take ends with
  error code 5 and drops its words;
- the split rules from `max_bt_size` (up to 128), `max_eqt_size`, `min_qt_size`, `max_part_ratio` and
  `max_split_times`, with a 4-bit multi-type depth in the record;
- intra DT by the reference decoder's test, with each prediction unit's MPMs from its own neighbors and four entries
  an edge in the neighbor storage, IPF, TSCPM and IPCM (raw samples skipped by the bit window while the handoff is
  out, the raw planes and the sample precision in the handoff);
- the extended AMVR flag, SMVD, PBT and `cu_skip_idx` from the HMVP count;
- a handoff of one cycle, under the integration requirement that the coefficient decoder holds `coef_tx_ready` at 1
  while no handoff is outstanding.

The first layout of release 3.0 (RTL frozen at commit d20450f, run R10) had six faults that show at the ports. The
respin mends them in the RTL of commit 607759c:

- a split at the picture's lower edge now visits its right-hand children after a vertical split or an I slice's quad
  split;
- bypass bins pair along every bypass run and across adjacent elements, so a run of *k* bypass bins takes ceil(*k*/2)
  cycles;
- an error slice returns its status only after its words through the `bs_last` word have been taken and dropped (code
  5 alike);
- PERF0's maxima saturate at 65,535 and 255;
- a return behind the end of the raw IPCM samples stops the next bin;
- a 128x8 node's two forced splits take one cycle, so the CU gap after them is 3.

Each has a directed run in `make bench` that fails on the frozen RTL and passes after (run C3). The bypass pairs cost
about 420 um2 of cells, which took the die over its goal, so synthesis and layout now may use the kit's cells of fractional
drive except xp33 (runs X1 to X3, `runs/r12_release_3_0_respin.rst`, tools commit ea0e1c8). The flow aims every stage
at sign-off's own reading of the layout (run A1).

Release 3.0's RTL is that of commit 264c9d6: the respin's RTL (commit 607759c, signed off in run R13) with PERF1's
slice cycle count held at 2^32 - 1, as the Interface specification says, where it wrapped before. The directed run
`perf1_saturation` of `make bench` places the counter near its top through the core checks and fails on the respin's
RTL (run C4). The flow holds SLVT under its limit after the setup repair on global routes (commit 426879a, after run R12
failed on it). The outline comes from the netlist at 56%: 161.622 x 115.560 um (18,677 um2, goal at most 19,500).

What is closed:

- RTL, reference model, stream generator and testbench at release 3.0's RTL: all 33 runs of `make bench` pass (12 of
  them in sign-off's bench), and the model's self-check passes. Each run that the respin added fails on the frozen
  RTL of d20450f and passes after (run C3): `lower_edge` (six new slices), `forced_split`, `bypass`,
  `gap_saturation`, `short_return`, `perf_saturation`, `error_drop` and `refused` (changed). `perf1_saturation`
  fails on the respin's RTL of 607759c and passes on 264c9d6 (run C4). `raw_past_end` (run M2) answers a surviving
  mutant and passes on the frozen RTL too. Release 3.0's own runs each fail on release 2.0's RTL (run C2).
- `lcu_change` (run C5) holds `cu_gap_max` and `cu_gap_raw_max` to exactly 1 in seven slices in which no listed
  bubble of the specification applies, so that each LCU change, after a QP delta, SAO, ALF or split bin, costs no
  cycle. It fails on the RTL with a one-line change of the engine hold that makes the coding tree's first bin wait
  for the LCU header, which all 32 runs before it passed, and passes on release 3.0's RTL.
- Throughput at FIFO depths 8 and 14 with every tool of the stock configuration on: `lcu_cycles_max` 3,377 (an
  MVD-heavy mixed inter LCU; 3,713 on the frozen RTL), `cu_gap_max` 2, and 3 in `fifo_full` at both depths, against
  3,400 and 3 (`scripts/run_bench.sh throughput`, commit 264c9d6; the same figures as on 607759c).
- Coverage and mutants in R14's sign-off: 99.49% of lines and 98.84% of branches, 27 of 30 mutants (17 of 20
  in control logic). Of the survivors, 18 (run M1), 27 and 108 (run M2) are proved equivalent, 92 and 96 keep their
  reasons from run M1, and 21 is caught by `raw_past_end` in `make bench`, which sign-off's bench of twelve runs
  does not hold.
- The plan's review of release 3.0 (F1 to F9) and a fresh review of the changed specification (five serious faults
  and ten minor ones) are in the review table, R51 to R65, each fixed in the text or the RTL or listed below.
- The project's own checks each have a planted fault in sign-off's configuration, and sign-off's fault check shows all
  eight caught (R14).
- Layout of release 3.0 (R14): sign-off's slack (setup +31.9 ps at SS, hold +9.1 ps at FF, both modes),
  clocks and port-register skew, corners, parasitics, placement, grid, routing, DRC, LVS, power, IR, structure,
  crossings, equivalence, the RTL comparison, gate simulation of the synthesized and final netlists, the constraint
  checks and the goals passed.
- The project's own checks on that layout: scan shift through all eight chains of the final netlist, no unknown
  control output after reset, SLVT share (32.8%), outline, all clock trunk wire on M6 and M7, hold buffers, and the
  chip-level trial on `make views`: every port group meets at the slow and fast models with ideal and with propagated
  clocks (closest +58.1 ps at `hdr_ready` with propagated clocks, slow; hold +28.9 ps at the CU header outputs, fast).
- The flow reads the layout much as sign-off does: on R14's layout the router read setup +20.1 ps and
  hold +9.2 ps where sign-off read +31.9 ps and +9.1 ps.
- CI (`make ci`) passed on clean clones of commits 8e4ad83, 4a397dd, 900c96a and d8cd169 with an empty HOME in 8,
  12, 17 and 22 minutes; the commits after d8cd169 change the README only.

What is open or not checked:

- The release bars (`--release`) have not been applied: R15 was stopped in its RTL comparison (about 200 minutes,
  against 64 in R14); the cause of the long run was not looked into.
- Two kinds of intra LCU pass 3,400 cycles at the one context bin a cycle that the requirements fix (review R61 and
  R62): 256 intra 8x8 CUs in a P or B slice (about 3,810 to 4,090 cycles; the kind passes the limit from 187 intra CUs
  among skip CUs) and LCUs dense with DT CUs (3,760 to 3,965 cycles at 128 CUs; from 91 DT CUs). The specification's
  general formula gives both; the sustained workload, a representative mix, does not hold them, and that part of the
  requirement is open. So, as in release 2.0, is an LCU of more than 267 dense intra CUs. The workload's maximum,
  3,377 cycles, leaves 23 cycles to the limit.
- The 3,400-cycle budget holds only if the coefficient decoder keeps `coef_tx_ready` at 1 while no handoff is
  outstanding (integration notes), and IPCM's raw samples count as residual time only if it returns after the block
  has dropped the raw words.
- The arithmetic engine and the initial context values stay the block's own, as the requirements fix them, so a
  stream of a conforming encoder does not decode bit for bit; every other row of the specification's comparison with
  the reference decoder reads "none" or "fixed".
- The bin loop's arcs (sequencer state to the engine's context register, the register to itself, and back through
  the bin decision) move by tens of picoseconds between nearly equal netlists: the respin's RTL read -40.1 ps on
  global routes with the stock cell choice and +29.3 ps with the fractional-drive cells (runs X1 to X3), and release
  3.0's RTL, which adds only PERF1's stop, read -9.5 ps there and +20.1 ps after routing (R14), where R13's worst
  slack was +29.7 ps and +37.6 ps. A change of the RTL must expect to rework this path.
- Synthesis with the fractional-drive cells leaves weak cells on nets of many loads (up to 58 in R13's netlist), which
  placement buffers; its own timing report reads -321 ps on such nets in R14 (-377 ps in R13) and is not a measure of
  the design.
- The port registers' offset from the mean clk arrival and the clk skew at SS move between layouts of nearly equal
  netlists: 18.9 ps and 40.3 ps in R14, 27.2 ps and 57.1 ps in R13 (30 ps in the specification, 58.8 ps in
  sign-off's bar). The cause was not looked for.
- PERF1's stop at 2^32 - 1 is checked only by `perf1_saturation` in `make bench`, through the core checks, because no
  run reaches the top from the ports; sign-off's bench cannot see it, so a mutant of it would survive sign-off's
  draw.
- The LCU change's cost is held only by `lcu_change` in `make bench`: sign-off's bench, at its twelve runs, does not
  take it, so the engine-hold change of run C5 would likely survive sign-off's draw (not run there).
- A prefix of 15 zeros in an MVD's Exp-Golomb code (outside a conforming stream) takes one cycle more than ceil(k/2).
- The bounds of the START after a core reset and of the status latency (Interface specification) are derived from
  the RTL's synchronizers and are not held by a bench run.
- 15 lines and branch arms are not reached (sign-off's coverage list).
- Power and IR drop are estimates (typical-only macro views, the specification's macro power).
- The hclk scan chain holds fewer flops than the clk chains.

## Targets against results

Figures from run R14 (commit 8e4ad83, clean checkout; release 3.0's RTL of 264c9d6), its sign-off and the project's
checks on the layout that it built, unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS aged with OCV | 1,176 ps, slack >= 0 | +31.9 ps (TT +243.2, FF +321.4); router +20.1; R13 +47.0 | R14 sign-off |
| Hold at SS and FF, both modes | >= 0 | +9.1 ps (FF), +26.4 ps (SS); router +9.2 (FF) | R14 sign-off |
| Transition 120 ps data / 70 ps clock, fanout 24 | limits | slew, capacitance and fanout met | R14 sign-off |
| Port-register arrival | 30 ps of the mean | 18.9 ps (clk at SS; R13 27.2) | R14 sign-off |
| Static IR drop per rail | 2.5% | 1.55% VDD, 1.86% VSS (estimate) | R14 sign-off |
| Clock trunk on M6 and M7 only | all trunk wire | all on M6 and M7 (806.0 um) | R14, `check_clock_trunk` |
| SLVT share of instances | 35% | 32.8% (R12 35.4%, failed) | R14, `make check-slvt` |
| Outline, utilization | 1.4:1 at 56%, die at most 19,500 um2 | 161.622 x 115.560 um (1.399:1, 18,677 um2), 56.0%; 66% after routing | R14 |
| Hold buffers | 10% of instances (target) | 1.3% (786 of 61,822) | R14, `make hold_buffers` |
| Clock insertion, clk at SS | reported | mean 280.9 ps, skew 40.3 ps (R13: 281.0, 57.1) | R14, `make check-skew` |
| Chip-level trial, propagated clocks | every port group met | met at the slow and fast models; closest +58.1 ps at `hdr_ready` (propagated, slow) | R14 views, `make chip-level-timing` |
| LCU cycles outside residual decoding | 3,400 | 3,377 at depths 8 and 14 (an MVD-heavy mixed inter LCU; dense intra 3,125) | `scripts/run_bench.sh throughput`, commit 264c9d6 |
| CU gap, FIFO-full cycles left out | 3 | 2 at depths 8 and 14; 3 at both depths in `fifo_full` | `scripts/run_bench.sh throughput`, commit 264c9d6 |
| CU gap, FIFO-full cycles counted | reported | 31 (depth 8), 30 (depth 14) | `scripts/run_bench.sh throughput`, commit 264c9d6 |
| Cells | about 50,000 planned | 47,460 standard cells synthesized (and 12 macros); 61,822 placed and routed | R14 |
| Power at the workload | reported | 31.2 mW (estimate) | R14 sign-off |
| DRC, LVS | clean | pass (the kit's deck; 32,376 markers in 16 rules that stock blocks break too, on 41 of 204 windows) | R14 sign-off |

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
to GDS and views, then runs the whole sign-off, the project's own checks, the hold-buffer count and the chip-level trial
at the slow and the fast corner. `SIGNOFF_FLAGS="--release -j 10"` applies
the release bars (nothing may be pending, and the figures must lie within 2% of `runs/signoff.csv`, which holds
run R14's figures); `--record` rewrites that file from a run of its own. The functional ECO stage of run E1 stays as the block's ECO flow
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
