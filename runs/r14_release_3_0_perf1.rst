R14: release 3.0 with PERF1's stop
==================================

The respin's RTL (commit 607759c, signed off in run R13) let PERF1, the slice's cycle count, wrap at 2\ :sup:`32`
where the Interface specification says that it saturates. Commit 264c9d6 stops the counter at its top value (run C4,
``c4_perf1_saturation.rst``). The change is one comparison on the counter's enable, but the netlist goes through
synthesis and the whole flow again, so the release was laid out and signed off anew. No other file of the flow
changed.

X4
--

X4 was the trial of the mend in the working folder, with ``make final TOOL_THREADS=8``. Synthesis gave 47,460
standard cells and 9,426 um2 with the macros (R13: 47,847 and 9,457 um2), so the outline at 56% shrank to 161.622 x
115.560 um (18,677 um2). The flow read, in the router at SS::

    detailed placement +38.9 ps, after the tree +8.3 ps, global routes -9.5 ps, detailed routes +17.1 ps,
    ECO +20.2 ps, final +20.1 ps (hold +9.2 ps, FF)

On global routes the one failing path was the bin loop's own arc, from the engine's context register to itself::

    Startpoint: u_arithmetic_decoder.context_q[19]$_DFFE_PP_
    Endpoint: u_arithmetic_decoder.context_q[27]$_DFFE_PP_
     274.35  274.35   clock network delay (propagated)
     217.44 1393.44   clock network delay (propagated)
      49.19 1407.63   clock reconvergence pessimism
              -9.51   slack (VIOLATED)

The capturing register's clock arrives 57 ps before the launching one's, so the path loses that much against the
period. The repair on detailed routes and the ECO stage took it to +20.1 ps. Global routing left 284 gcell edges
over capacity (R13: 285), which the detailed router cleared with no violation. The SLVT step swapped 2,199 cells back
to LVT (R13: 1,708), and the final layout has 32.8% SLVT. Sign-off's timing, layout and function groups were run on
this build (``--only timing,layout`` and ``--only lock,design,bench,coverage,mutants``, each with its own ``--out``):
setup +31.9 ps at SS, hold +9.1 ps at FF, IR 1.55% and 1.86%, all passed, mutants 27 of 30 with the same survivors as
R13. The release run was started on that evidence.

R14
---

R14 is a clean checkout of commit 8e4ad83 beside the locked limits, with an empty build folder and the command
``make signoff SIGNOFF_FLAGS="--record -j 12" TOOL_THREADS=8``. Its synthesized netlist and its final DEF and
netlist have the same checksums as X4's, so the flow repeated exactly at eight threads, and the figures that the
integration notes read from the layout were read from X4's copy of it.

It took about 71 minutes, 64 of them in the RTL comparison (R13's comparison: 83 minutes). Sign-off passed::

    PASS  rtl          7 of 7 items passed, 3840 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 16 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS avs3_syntax_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's checks that ``make signoff`` runs after it passed on the same layout::

    check-scan PASS: 8 chains, 8551 flops, each pattern out after its chain length (0:1182 1:1181i 2:1169i 3:1192 4:1160 5:1184 6:1185i 7:298; i = inverted)
    check-xreset PASS: 7 control outputs known from 8 cycles into reset to 64 cycles after it
    check-slvt PASS: SLVT 20262 of 61822 standard cells, 32.8% (limit 35%; LVT 41560, RVT 0) in build/pnr/6_final.def
    check-outline PASS: die 161.622 x 115.560 um, aspect 1.3986 (1.4 +/- 0.0036), core utilization 55.997%
    check-skew PASS: clk SS insertion 281 ps mean 304 max, skew 40 ps; clk FF insertion 165 ps mean, skew 30 ps
    build/pnr/6_final.def: 786 hold buffers of 61822 instances (1.3%); fill, decap, taps and macros are not counted
    chip-level-timing PASS: 8 port groups met at the top with the slow model, with ideal and with propagated clocks
    chip-level-timing PASS: 8 port groups met at the top with the fast model, with ideal and with propagated clocks

``runs/signoff.csv`` was copied from R14's checkout. The layout picture ``routed_r14.png`` was drawn from X4's copy
of the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (RTL of 607759c)
     - R14 (RTL of 264c9d6)
   * - Setup slack, func, SS / TT / FF
     - +47.0 / +271.2 / +342.0 ps
     - +31.9 / +243.2 / +321.4 ps
   * - Hold slack, both modes, FF / SS
     - +9.1 / +27.7 ps
     - +9.1 / +26.4 ps
   * - Router's final setup and hold
     - +37.6 / +9.3 ps
     - +20.1 / +9.2 ps
   * - Cells from synthesis, instances after routing
     - 47,847, 62,554
     - 47,460, 61,822
   * - Die
     - 162.108 x 115.560 um (18,733 um2)
     - 161.622 x 115.560 um (18,677 um2)
   * - SLVT share on the final layout
     - 32.7%
     - 32.8%
   * - Hold buffers
     - 969 (1.5%)
     - 786 (1.3%)
   * - Port registers from the mean clk arrival (SS)
     - 27.2 ps
     - 18.9 ps
   * - Clock insertion, clk at SS: mean / skew
     - 281.0 / 57.1 ps
     - 280.9 / 40.3 ps
   * - Static IR drop VDD / VSS (estimate)
     - 1.62% / 1.87%
     - 1.55% / 1.86%
   * - Power at the workload (estimate)
     - 31.5 mW
     - 31.2 mW
   * - DRC markers in rules that stock blocks break too
     - 30,879 in 17 rules
     - 32,376 in 16 rules
   * - Coverage, lines / branches
     - 99.49% / 98.84%
     - 99.49% / 98.84%
   * - Mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

The setup margin fell by 15 ps against R13, on the bin loop's arc, with a netlist that differs from R13's mostly by
synthesis' own choices: the RTL change adds one 32-input comparison on a counter's enable, away from the bin loop.
The same arc moved by tens of picoseconds between the respin's trials (runs X1 to X3), and it stays the path that an
RTL change must expect to rework. Sign-off's draw of mutants did not fall on PERF1's stop. A mutant there would
survive it, since only ``perf1_saturation`` in ``make bench`` reaches the stop.

The release bars (``--release``) were not applied: run R15 (``r15_release_bars.rst``) was stopped in its RTL
comparison. The cause of the lower port-register offset and clk skew than R13's was not looked for, as the cause of
their rise in R13 was not.
