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

![Routed layout of run R10](runs/routed_r10.png)

The design is described in `doc/specification.rst` (the plan, with floorplan and clocking) and
`doc/interface.rst` (ports, registers, records and handoff); `doc/integration.rst` has the notes for the
chip team and `doc/design_review.rst` the reviews of the plan. `runs/` keeps the run table and a record of
each run that decided something.

## Status

**Release 3.0 is not signed off yet.** Its release run, R11, was started from a clean checkout of commit 8d058c0 with
an empty build folder and the locked limits beside it (`make signoff SIGNOFF_FLAGS="--record -j 12" TOOL_THREADS=8`)
and was running when this README was written; its verdict is not known here. The run before it, R10 (commit c822ba7,
the same frozen netlist), failed one item of sign-off's electrical check, a bitstream input port without a buffer, and
passed every other check that finished (25 of them, among them slack, clocks, electrical's 18 other items, gate
simulation, equivalence, crossings, DRC, LVS, power, IR, coverage and mutants); it was stopped during the RTL
comparison. The ECO stage now buffers such a port, and R11 rebuilds R10's layout with that one buffer
(`runs/r10_release_3_0.rst`). The figures below come from R10's layout and sign-off unless a row names another run.
`signoff/pending` is empty. Release 2.0 stays signed off at commit a83c83c (run R7, release bars R8), and release 1.0
at bc2fa18 (run R5).

Release 3.0 reopened release 2.0's RTL (commit a83c83c, run R7, signed off; its release bars passed in run R8) for
the coding tools that a stock random-access configuration of an AVS3 encoder turns on, which release 2.0 required off
(design review R51 to R59):

- sequence registers SEQ0 and SEQ1 with the tool enables, the HMVP count, `max_dt_size`, the sample precision and the
  split parameters, carried with each slice command; a command with a field that the block does not take ends at once
  with error code 5 and drops its words;
- the split rules from `max_bt_size` (up to 128), `max_eqt_size`, `min_qt_size`, `max_part_ratio` and
  `max_split_times`, with a 4-bit multi-type depth in the record;
- intra DT by the reference decoder's test, with each prediction unit's MPMs from its own neighbors and four entries
  an edge in the neighbor storage, IPF, TSCPM and IPCM (raw samples skipped by the bit window while the handoff is
  out, the raw planes and the sample precision in the handoff);
- the extended AMVR flag, SMVD, PBT and `cu_skip_idx` from the HMVP count;
- a handoff of one cycle, under the integration requirement that the coefficient decoder holds `coef_tx_ready` at 1
  while no handoff is outstanding.

The flow now aims every stage at sign-off's own reading of the layout (run A1): the router had read setup 155 to
211 ps and hold 38 to 58 ps more pessimistically than sign-off, and its repairs put 11.0% of the instances into hold
buffers on release 2.0; the same flow on release 2.0's netlist left 2.6%.

RTL freeze is declared at commit d20450f: the RTL, reference model, stream generator, testbench and cases of that
commit pass every bench run, the model's self-check and the throughput run at FIFO depths 8 and 14. Later commits
change documents and run records, the ECO stage (a buffer for a port without one, commit 22b5efc) and the scan shift
check (commits 8d058c0 and 349d734), and leave the RTL and the synthesized netlist as they were. The outline comes from that netlist at 56%: 162.972 x 116.640 um
(19,009 um2, goal at most 19,500).

What is closed:

- RTL, reference model, stream generator and testbench at the frozen RTL: all 24 runs of `make bench` pass (12 of them
  in sign-off's bench), and the model's self-check passes. New runs of release 3.0, each seen to fail on release 2.0's
  RTL (run C2): `split_params`, `dt`, `ipf_tscpm`, `ipcm`,
  `inter_tools`, `hmvp`, `tools` (the six in one run), `refused` and `sequence_write`.
- Throughput at FIFO depths 8 and 14 with every tool of the stock configuration on: `lcu_cycles_max` 3,162 (the dense
  intra LCU 3,125, an IPCM LCU at 10 bits 751), `cu_gap_max` 2, and 3 (depth 8) and 2 (depth 14) in `fifo_full`,
  against 3,400 and 3 (`scripts/run_bench.sh throughput`, commit d20450f).
- Coverage and mutants at or above release 2.0's (run M1, cases of 070d4c0): 99.43% of lines, 98.78% of branches,
  29 of 30 mutants (17 of 20 in control logic); mutant 18 is proved equivalent.
- The plan's review of release 3.0 (F1 to F9) and a fresh review of the changed specification (five serious faults
  and ten minor ones) are in the review table, R51 to R65, each fixed in the text or the RTL or listed below.
- The project's own checks each have a planted fault in sign-off's configuration, and sign-off's fault check shows all
  eight caught (finding F2).
- Hold buffers at their cause: the flow aims at sign-off's reading (run A1), and the frozen netlist's layout has 728
  hold buffers of 51,456 instances (1.4%; release 2.0 11.0%).
- Layout of the frozen netlist (R10): sign-off's slack (setup +26.3 ps at SS, hold +9.1 ps at FF, both modes),
  clocks and port-register skew, corners, parasitics, placement, grid, routing, DRC, LVS, power, IR, structure,
  crossings, equivalence, gate simulation of the synthesized and final netlists, and the constraint checks passed.
- The project's own checks on that layout: scan shift through all eight chains of the final netlist, no unknown
  control output after reset, SLVT share, outline, all clock trunk wire on M6 and M7, hold buffers, and the chip-level
  trial on `make views`: every port group meets at the slow and fast models with ideal and with propagated clocks
  (closest +81.6 ps at `hdr_ready` with propagated clocks, slow; hold +17.8 ps at the AHB inputs, fast).
- The flow reads the layout as sign-off does: on R10's layout the router read setup +14.2 ps and hold +9.5 ps where
  sign-off read +26.3 ps and +9.1 ps (its old default aim reads -183.3 ps and -31.1 ps there).

What is open or not checked:

- Sign-off of release 3.0: R11's verdict, the RTL comparison of the frozen netlist (R10 was stopped in it), sign-off's
  fault check on this release and the goals check were not seen when this README was written. The release bars
  (`--release`) have not been run.
- Two kinds of intra LCU pass 3,400 cycles at the one context bin a cycle that the requirements fix (review R61 and
  R62): 256 intra 8x8 CUs in a P or B slice (about 3,810 to 4,090 cycles; the kind passes the limit from 187 intra CUs
  among skip CUs) and LCUs dense with DT CUs (3,760 to 3,965 cycles at 128 CUs; from 91 DT CUs). The specification's
  general formula gives both; the sustained workload, a representative mix, does not hold them, and that part of the
  requirement is open. So, as in release 2.0, is an LCU of more than 267 dense intra CUs.
- The 3,400-cycle budget holds only if the coefficient decoder keeps `coef_tx_ready` at 1 while no handoff is
  outstanding (integration notes), and IPCM's raw samples count as residual time only if it returns after the block
  has dropped the raw words.
- The arithmetic engine and the initial context values stay the block's own, as the requirements fix them, so a
  stream of a conforming encoder does not decode bit for bit; every other row of the specification's comparison with
  the reference decoder reads "none" or "fixed".
- The bin loop's two arcs (sequencer state to the engine's context register, and back through the bin decision)
  together leave about 10 ps after the clock tree, so the setup slack moves by tens of picoseconds between nearly
  equal netlists (runs R9, T1 to T3). A change of the RTL must expect to rework this path.
- Mutants 93, 96 and 103 survive without a proof (run M1); 15 branches are not reached.
- Power and IR drop are estimates (typical-only macro views, the specification's macro power).
- The hclk scan chain holds fewer flops than the clk chains.

## Targets against results

Figures from run R10 (commit c822ba7, clean checkout; RTL of d20450f), its sign-off and the project's checks on the
layout that it rebuilt, unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS aged with OCV | 1,176 ps, slack >= 0 | +26.3 ps (TT +245.9, FF +319.6); R7 +56.3; router +14.2 | R10 sign-off |
| Hold at SS and FF, both modes | >= 0 | +9.1 ps (FF), +23.2 ps (SS); router +9.5 (FF) | R10 sign-off |
| Transition 120 ps data / 70 ps clock, fanout 24 | limits | slew, capacitance and fanout met; one port without a buffer in R10 (`bs_data[31]`), buffered by the ECO stage for R11 | R10 sign-off |
| Port-register arrival | 30 ps of the mean | 14.2 ps (clk at SS; R7 17.4) | R10 sign-off |
| Static IR drop per rail | 2.5% | 1.84% VDD, 1.83% VSS (estimate) | R10 sign-off |
| Clock trunk on M6 and M7 only | all trunk wire | all on M6 and M7 (790.5 um) | R10, `check_clock_trunk` |
| SLVT share of instances | 35% | 26.1% | R10, `make check-slvt` |
| Outline, utilization | 1.4:1 at 56%, die at most 19,500 um2 | 162.972 x 116.640 um (1.397:1, 19,009 um2), 56.0%; 64% after routing | R10 |
| Hold buffers | 10% of instances (target) | 1.4% (728 of 51,456); release 2.0 11.0% | R10, `make hold_buffers` |
| Clock insertion, clk at SS | reported | mean 279.9 ps, skew 49.8 ps (R7: 294.7, 46.3) | R10, `make check-skew` |
| Chip-level trial, propagated clocks | every port group met | met at the slow and fast models; closest +81.6 ps at `hdr_ready` (propagated, slow) | R10 views, `make chip-level-timing` |
| LCU cycles outside residual decoding | 3,400 | 3,162 at depths 8 and 14 (dense intra 3,125) | `scripts/run_bench.sh throughput`, commit d20450f |
| CU gap, FIFO-full cycles left out | 3 | 2 at depths 8 and 14; 3 (depth 8) and 2 (depth 14) in `fifo_full` | `scripts/run_bench.sh throughput`, commit d20450f |
| CU gap, FIFO-full cycles counted | reported | 29 (depth 8), 31 (depth 14) | `scripts/run_bench.sh throughput`, commit d20450f |
| Cells | about 50,000 planned | 41,437 standard cells synthesized (and 12 macros); 51,456 placed and routed | R10 |
| Power at the workload | reported | 30.5 mW (estimate) | R10 sign-off |
| DRC, LVS | clean | pass (the kit's deck; 30,227 markers in 16 rules that stock blocks break too) | R10 sign-off |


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
run R13's figures); `--record` rewrites that file from a run of its own. The functional ECO stage of run E1 stays as the block's ECO flow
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
