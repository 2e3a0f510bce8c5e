X1 to X3 and R12: release 3.0's respin
======================================

Release 3.0's frozen RTL (commit d20450f, laid out in R10) had six faults seen at the ports. They were mended in the
RTL (run C3, ``c3_respin_faults.rst``, and run B1, ``b1_bypass_pairs.rst``), so the design was laid out again. The
respin's RTL is that of commit 607759c.

Layout trials
-------------

X1 took the merged RTL through the unchanged flow. Synthesis gave 10,083 um2, and the outline at 56% came to
166.860 x 119.070 um (19,868 um2), over the die goal of at most 19,500 um2. The router read +8.5 ps after the clock
tree and stopped at the gate before detailed routing::

    Error: global_route.tcl, 66 setup slack on global routes is -40.1 ps, under the -30 ps that detailed routing needs

The worst path was the bin loop's first arc, from the sequencer's ``state[74]`` to the engine's ``context_q[19]``,
with the capturing register clocked 62 ps before the launching one. An earlier merge (walk and error repairs only)
had read -34.2 ps there on a path from ``pic_height8`` through the lower-edge fitting into the double forced split;
commit 2203f58 took the picture height off that path.

The die needed about 220 um2 less cell area. Seeds and an area goal in synthesis moved it by 0.6% at most, so the
cell choice was opened instead. The flow had barred every cell of fractional drive (xp), as the kit's stock settings
do. X2 allowed all of them: synthesis gave 9,132 um2 (die 18,200 um2), but after the tree the bin loop's own arc
(``context_q`` to ``context_q``) read -9.4 ps against +16.7 ps in X1, and global routing stopped at -30.6 ps. Synthesis
had left single xp33 cells driving up to 11 loads. X3 bars the xp33 cells alone (tools commit ea0e1c8): 47,847 cells,
9,457 um2, a die of 162.108 x 115.560 um (18,733 um2), and the flow reached GDS::

    detailed placement +42.4 ps, after the tree +14.7 ps, global routes +29.3 ps, final +39.4 ps (hold +9.3 ps, FF)

with no violation left by the router.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (frozen RTL)
     - X1 (respin RTL)
     - X2 (every xp cell)
     - X3 (xp but xp33)
   * - Area from synthesis
     - 9,612 um2
     - 10,083 um2
     - 9,132 um2
     - 9,457 um2
   * - Die at 56%
     - 19,009 um2
     - 19,868 um2
     - 18,200 um2
     - 18,733 um2
   * - Router's setup after the tree, SS
     - +12.3 ps
     - +8.5 ps
     - -18.5 ps
     - +14.7 ps
   * - Router's setup on global routes, SS
     - +8.8 ps
     - -40.1 ps (stopped)
     - -30.6 ps (stopped)
     - +29.3 ps
   * - Router's final setup and hold
     - +14.2 / +9.5 ps
     - not routed
     - not routed
     - +39.4 / +9.3 ps

R12
---

R12 was a clean checkout of commit c0f94eb beside the locked limits, with an empty build folder::

    make signoff SIGNOFF_FLAGS="--record -j 12" TOOL_THREADS=8

A first start of it, from commit fbe232f, was stopped after sign-off's design check failed: the bench's
``short_return`` run counted the engine's bins through a name inside the design, which the design check refuses and
the gate simulations could not build. The run now checks the ports alone (commit c0f94eb).

R12 rebuilt X3's layout exactly (router +39.4 ps and +9.3 ps). Every check of sign-off passed but one::

    PASS  rtl          7 of 7 items passed, 4983 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR faults       7 of 8 items passed, 22 s
            error slvt_over_limit: the command fails without the fault: make[1]: *** [scripts/checks.mk:36: check-slvt] Error 1
    SIGNOFF FAIL avs3_syntax_decoder (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The fault check runs each of the project's own checks once without its planted fault, and the SLVT check failed on
the final layout::

    check-slvt FAIL: SLVT 22156 of 62553 standard cells, 35.4% (limit 35%; LVT 40397, RVT 0) in build/pnr/6_final.def

The share was 28.0% after placement and 29.6% after the tree, and the setup repair on global routes took it to 35.4%
(3,837 more SLVT cells). CI runs the check on the placed design, where it passed. The flow now swaps the SLVT cells
with the most setup slack back to their LVT twins after that repair, until the share is 33%, and keeps SLVT on any
cell with 60 ps of slack or less (commit 426879a, ``flow/vt_limit.tcl``). On R12's placement the step swapped 1,708
cells: 32.7% SLVT on the final layout, router +37.6 ps and +9.3 ps.

R12's other figures: setup +45.2 ps at SS (TT +271.9, FF +342.8) and hold +9.1 ps at FF (+27.2 at SS), both modes;
static IR drop 1.62% VDD and 1.87% VSS, and 31.5 mW at the workload (estimates); port registers within 24.1 ps of the
mean clk arrival; 99.49% of lines and 98.84% of branches covered; mutants 27 of 30 (17 of 20 in control logic);
30,803 DRC markers in 17 rules that stock blocks break too, none judged; the RTL comparison took 83 minutes. Because
``make signoff`` stops when sign-off fails, the project's checks, the hold-buffer count and the chip-level trial did
not run in R12; they ran on an identical build of the same commit, where the SLVT check alone failed.

The mutant check's survivors were 18 (equivalent, run M1), 21 (``seek_quiet`` held at 0), 27 (``implicit_large``
held at 0), and in control logic 92 and 96 (run M1) and 108 (the PERF counters counting while idle). Run M2
(``m2_mutants.rst``) proves 27 and 108 equivalent and adds ``raw_past_end`` to ``make bench``, which catches 21.
Sign-off's bench holds twelve runs, its most, so its own draw still counts 21 as a survivor.

R13
---

R13 is a clean checkout of commit 426879a beside the locked limits, with an empty build folder and the same command.

Its flow read, in the router at SS::

    detailed placement +42.4 ps, after the tree +14.7 ps, global routes +29.7 ps, final +37.6 ps (hold +9.3 ps, FF)

and sign-off passed::

    PASS  rtl          7 of 7 items passed, 4972 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 20 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS avs3_syntax_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's checks that ``make signoff`` runs after it passed on the same layout::

    check-scan PASS: 8 chains, 8551 flops, each pattern out after its chain length (0:1176 1:1188 2:1171i 3:1184 4:1172 5:1178 6:1184 7:298; i = inverted)
    check-xreset PASS: 7 control outputs known from 8 cycles into reset to 64 cycles after it
    check-slvt PASS: SLVT 20451 of 62554 standard cells, 32.7% (limit 35%; LVT 42103, RVT 0) in build/pnr/6_final.def
    check-outline PASS: die 162.108 x 115.560 um, aspect 1.4028 (1.4 +/- 0.0036), core utilization 55.996%
    check-skew PASS: clk SS insertion 281 ps mean 315 max, skew 57 ps; clk FF insertion 167 ps mean, skew 33 ps
    build/pnr/6_final.def: 969 hold buffers of 62554 instances (1.5%); fill, decap, taps and macros are not counted
    chip-level-timing PASS: 8 port groups met at the top with the slow model, with ideal and with propagated clocks
    chip-level-timing PASS: 8 port groups met at the top with the fast model, with ideal and with propagated clocks

``runs/signoff.csv`` was copied from R13's checkout. The layout picture ``routed_r13.png`` was drawn from an
identical build of the same commit (its final DEF has the same checksum).

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (frozen RTL)
     - R12
     - R13
   * - Setup slack, func, SS / TT / FF
     - +26.3 / +245.9 / +319.6 ps
     - +45.2 / +271.9 / +342.8 ps
     - +47.0 / +271.2 / +342.0 ps
   * - Hold slack, both modes, FF / SS
     - +9.1 / +23.2 ps
     - +9.1 / +27.2 ps
     - +9.1 / +27.7 ps
   * - Router's final setup and hold
     - +14.2 / +9.5 ps
     - +39.4 / +9.3 ps
     - +37.6 / +9.3 ps
   * - Cells from synthesis, instances after routing
     - 41,437, 51,456
     - 47,847, 62,553
     - 47,847, 62,554
   * - Die
     - 162.972 x 116.640 um (19,009 um2)
     - 162.108 x 115.560 um (18,733 um2)
     - 162.108 x 115.560 um (18,733 um2)
   * - SLVT share on the final layout
     - 26.1%
     - 35.4% (fails the 35% limit)
     - 32.7%
   * - Hold buffers
     - 728 (1.4%)
     - 968 (1.5%)
     - 969 (1.5%)
   * - Port registers from the mean clk arrival (SS)
     - 14.2 ps
     - 24.1 ps
     - 27.2 ps
   * - Clock insertion, clk at SS: mean / skew
     - 279.9 / 49.8 ps
     - 279.2 / 49.7 ps
     - 281.0 / 57.1 ps
   * - Static IR drop VDD / VSS (estimate)
     - 1.84% / 1.83%
     - 1.62% / 1.87%
     - 1.62% / 1.87%
   * - Power at the workload (estimate)
     - 30.5 mW
     - 31.5 mW
     - 31.5 mW
   * - Coverage, lines / branches
     - 99.43% / 98.78% (M1)
     - 99.49% / 98.84%
     - 99.49% / 98.84%
   * - Mutants caught, all / control
     - 29 of 30 / 17 of 20 (M1)
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

Not run: the release bars (``--release``, a second whole run held to R13's record within 2%). The port registers'
offset grew from 24.1 to 27.2 ps and the clk skew at SS from 49.7 to 57.1 ps with the SLVT step; the cause was not
looked for. R12's project checks, hold-buffer count and chip-level trial come from an identical build, since
``make signoff`` stopped after sign-off failed.
