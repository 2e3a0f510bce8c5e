Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with the aged
derate, OCV and setup uncertainty; before the clock tree, clocks are ideal and wires estimated from
placement. Hold is the worst hold slack at the corner named. Area is the design area, cells and macros, from the
router's report.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - f776eb4
     - detailed placement
     - +39.5
     - 0
     - -9.9 (SS, no hold repair yet)
     - not routed
     - not routed
     - 10,080 (61% of core)
     - ``p1_first_placement.rst``
   * - T5
     - f776eb4 (scratch)
     - detailed route, partial sign-off
     - +116 (sign-off)
     - 0
     - -48 (shift, scan_en)
     - 0 gcell edges short of tracks
     - 2
     - not recorded
     - ``r1_first_full_pass.rst``
   * - R1
     - 60fa33b
     - GDS, views, whole sign-off
     - +84.7 (sign-off, SS)
     - 0
     - +8.7 (FF)
     - 64 edges over the adjusted capacity by 68 tracks, all with free tracks
     - 0
     - 11,822 (72% of core)
     - ``r1_first_full_pass.rst``
   * - R2
     - ddaecff
     - GDS, views, whole sign-off
     - +68.8 (sign-off, SS)
     - 0
     - +8.9 (FF)
     - 107 edges over the adjusted capacity by 107 tracks, all with free tracks
     - 0
     - 11,950 (73% of core)
     - ``r2_bank_grid.rst``
   * - R3
     - cbcd2a0
     - GDS, views, whole sign-off: SIGNOFF PASS
     - +82.3 (sign-off, SS)
     - 0
     - +8.7 (FF)
     - 582 edges over the adjusted capacity by 722 tracks, all with free tracks
     - 0
     - 11,784 (72% of core)
     - ``r3_signed_off.rst``
   * - R3 release
     - 00046e7 (clean clone)
     - GDS, views, whole sign-off with --release: SIGNOFF PASS, record 21 of 21
     - +82.3 (sign-off, SS)
     - 0
     - +8.7 (FF)
     - as R3
     - 0
     - as R3
     - ``r3_signed_off.rst``
   * - H1
     - 86abef8
     - GDS; sign-off of slack and electrical only, both pass
     - +76.1 (sign-off, SS)
     - 0
     - +11.9 (FF)
     - 529 edges over the adjusted capacity by 647 tracks at the first route, all with free tracks (R3 rebuilt: 429
       by 528)
     - 0
     - 10,907 (66% of core)
     - ``h1_hold_classes.rst``
   * - P4
     - ea711e8
     - GDS with R3's flow; sign-off of slack and electrical only, both pass
     - +69.8 (sign-off, SS)
     - 0
     - +8.2
     - not recorded
     - 0
     - 12,054 (73% of core)
     - ``r4_four_pixel_cus.rst``
   * - R4
     - 0bdb51a
     - GDS, whole sign-off stopped after gatesim: FAIL (equiv, rtl, gatesim, electrical)
     - -32.0 (router, SS); slack check passed
     - -2,638 (router)
     - +7.0 (router)
     - 41 edges over the adjusted capacity by 41 tracks at the first route, all with free tracks
     - 0
     - 11,032 (67% of core)
     - ``r4_four_pixel_cus.rst``
   * - R5
     - 33665c4
     - GDS, views, whole sign-off: SIGNOFF PASS
     - +78.3 (sign-off, SS)
     - 0
     - +11.8 (FF)
     - 38 edges over the adjusted capacity by 38 tracks, all with free tracks
     - 0
     - 11,041 (67% of core)
     - ``r5_signed_off.rst``
   * - H2
     - trial from 0bdb51a, not in the signed-off flow
     - GDS; sign-off of slack and electrical only, both pass
     - +58.8 (sign-off, SS)
     - 0
     - +9.8 (FF)
     - 76 edges over the adjusted capacity by 76 tracks at the first route, all with free tracks
     - 0
     - 10,909 (66% of core)
     - ``h2_hold_margin.rst``
   * - H3
     - trial from 0bdb51a, not in the signed-off flow
     - GDS; sign-off of slack and electrical only, both pass
     - +54.4 (sign-off, SS)
     - 0
     - +9.5 (FF)
     - not recorded
     - 0
     - 10,820 (65% of core)
     - ``h2_hold_margin.rst``
   * - R5 release
     - bc2fa18 (clean clone)
     - GDS, views, whole sign-off with --release and the lock: SIGNOFF PASS, record 21 of 21
     - +78.3 (sign-off, SS)
     - 0
     - +11.8 (FF)
     - as R5
     - 0
     - as R5
     - ``r5_signed_off.rst``
   * - R5 check
     - 3dc469d, on R5's database rebuilt by make
     - GDS, views with standalone constraints, whole sign-off: SIGNOFF PASS, 29 passed, record 21 of 21, the
       die-area goal met (17,102.5 um2)
     - +78.3 (sign-off, SS)
     - 0
     - +11.8 (FF)
     - as R5
     - 0
     - as R5
     - ``e1_lower_edge_eco.rst``
   * - E1
     - b3392ee, ECO 1 on R5's database
     - repair after the patch; detailed route stopped with 56,833 violations
     - -216.2 (router, SS)
     - not recorded
     - -18.2 (FF), -24.0 (shift, FF)
     - incremental global route; 17,273 nets opened
     - 56,833 (router)
     - 9,975 cells added, 10,164 removed
     - ``e1_lower_edge_eco.rst``
   * - C1
     - a30dea5 bench on bc2fa18 RTL
     - bench only: every slice of ``test=chroma_tree`` fails on release 1.0's RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - ``chroma_tree_release1.rst``
   * - S1
     - 817118a cases on 413a59c RTL
     - bench only: every directed slice of a fixed syntax difference fails before the fixes
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - ``s1_syntax_differences_before.rst``
   * - H4
     - 06ff6dc, netlist of 4d34a41
     - ECO stage: clock gate copies, earlier context banks, no D-pin hold in shift
     - -21.7 (router, SS)
     - not recorded
     - +6.6 (FF)
     - not recorded
     - 0
     - not recorded; 4,416 hold buffers (9.5%)
     - ``h4_clock_and_hold.rst``
   * - H5
     - 1d35b35 flow of H4
     - final layout, sign-off's slack, electrical, equivalence and structure checks
     - -95.0 (router), +51.5 (sign-off, SS)
     - -26,861 (router)
     - +6.8 (FF, router)
     - not recorded
     - 0
     - 10,871 (65%); 4,996 hold buffers (10.7%)
     - ``h4_clock_and_hold.rst``
   * - H6
     - fe18a6b, netlist of 1d35b35
     - final layout: gates drive their registers, leaf skew 15 ps
     - -90.4 (router)
     - -20,569 (router)
     - +6.8 (FF, router)
     - not recorded
     - 0
     - 10,779 (64%); 4,000 hold buffers (8.8%)
     - ``h4_clock_and_hold.rst``
   * - R6
     - 1962e17
     - GDS, views, whole sign-off on the frozen netlist: constrained failed (port hold cut in shift), RTL comparison
       stopped unfinished
     - +45.6 (sign-off, SS, earlier layout of the same netlist)
     - 0
     - not recorded
     - not recorded
     - 0
     - 11,327 (65%); 5,542 hold buffers (10.8%)
     - ``r7_release_2_0.rst``
   * - R7
     - a83c83c (clean clone)
     - GDS, views, whole sign-off with ``--record``: SIGNOFF PASS, 28 passed; the project's checks pass but the
       hold-buffer count
     - +56.3 (sign-off, SS)
     - 0
     - +12.0 (FF)
     - 679 edges over the adjusted capacity by 686 tracks, all with free tracks
     - 0
     - 11,392 (66%); 5,711 hold buffers (11.0%)
     - ``r7_release_2_0.rst``
   * - R8
     - 9241398 (clean clone)
     - whole sign-off with ``--release``, held to R7's record: SIGNOFF PASS, 29 passed, every recorded figure equal
       to R7's
     - +56.3 (sign-off, SS)
     - 0
     - +12.0 (FF)
     - as R7
     - 0
     - as R7
     - ``r8_release_bars.rst``
   * - A1
     - ec17dbd (release 2.0's RTL)
     - hand-off views; sign-off's slack, electrical and clocks checks only: the whole flow aimed at sign-off's plain
       reading
     - +35.3 (sign-off, SS); router +22.2
     - 0
     - +9.5 (FF)
     - 297 edges over the adjusted capacity by 298 tracks, all with free tracks
     - 0
     - 11,057 (64%); 1,208 hold buffers (2.6%)
     - ``a1_signoff_aim.rst``
   * - M1
     - 070d4c0 cases on d0419bd RTL
     - sign-off's coverage and mutants only: 99.43% of lines, 98.78% of branches, 29 of 30 mutants caught (17 of 20
       in control logic)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - ``m1_mutants.rst``
   * - R9
     - 732f55d (clean clone)
     - global routing: stopped at the gate before detailed routing (release run of release 3.0)
     - -40.7 (router, global routes)
     - not recorded
     - +7.8 (FF, router, global routes)
     - not recorded
     - not routed
     - not recorded
     - ``r9_bin_loop_setup.rst``
   * - T1
     - 732f55d, tools of edd2dc6
     - global routing: stopped at the gate; repairs at a higher price in area
     - -35.0 (router, global routes)
     - not recorded
     - +7.6 (FF, router, global routes)
     - not recorded
     - not routed
     - not recorded
     - ``r9_bin_loop_setup.rst``
   * - T2
     - 95479c8 (split tables)
     - hand-off views; its netlists failed sign-off's gate simulation (inexact index casts), so its figures are void
     - +7.5 (router, final)
     - 0
     - +9.3 (FF, router)
     - none recorded
     - 0
     - 12,041 (65%); 1,627 hold buffers (3.0%)
     - ``r9_bin_loop_setup.rst``
   * - C2
     - bd9fc56's RTL, cases of c644db6
     - bench only: every new run of release 3.0 fails on release 2.0's RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - ``c2_tools_release2.rst``
   * - T3
     - d20450f (frozen RTL)
     - hand-off views in the working folder: the frozen netlist's layout, which R10 rebuilt
     - +14.2 (router, final)
     - 0
     - +9.5 (FF, router)
     - 89 edges over the adjusted capacity by 90 tracks, all with free tracks
     - 0
     - 11,692 (64%); 728 hold buffers (1.4%)
     - ``r10_release_3_0.rst``
   * - R10
     - c822ba7 (clean clone)
     - whole sign-off with ``--record``, stopped in the RTL comparison: 25 checks passed, electrical failed
       (``bs_data[31]`` without a port buffer)
     - +26.3 (sign-off, SS)
     - 0
     - +9.1 (FF)
     - as T3
     - 0
     - 11,692 (64%); 728 hold buffers (1.4%)
     - ``r10_release_3_0.rst``
   * - R11
     - 8d058c0 (clean clone)
     - whole sign-off: every check that finished passed; stopped with the session before the RTL comparison, goals
       and faults printed, so no verdict
     - +26.3 (sign-off, SS)
     - 0
     - +9.1 (FF)
     - as R10
     - as R10
     - as R10
     - ``r10_release_3_0.rst``
   * - B1
     - c03e5ec (worktree)
     - global routing, to time the bin loop with bypass pairs
     - +16.6 (router, global routes)
     - 0
     - +7.6 (FF, router, global routes)
     - 217 gcell edges over capacity, all with free tracks
     - not routed
     - 12,264 (64%); die 19,785 um2, over the 19,500 goal
     - ``b1_bypass_pairs.rst``
   * - B2
     - 1bcf1f2 (worktree)
     - global routing: stopped at the gate before detailed routing
     - -36.7 (router, global routes)
     - -409.1
     - +7.6 (FF, router, global routes)
     - not recorded
     - not routed
     - 12,338 (65%); die 19,605 um2, over the 19,500 goal
     - ``b1_bypass_pairs.rst``
   * - C3
     - 607759c bench on d20450f RTL
     - bench only: each directed run of the respin fails on the frozen RTL and passes after
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - ``c3_respin_faults.rst``
   * - X1
     - 607759c (worktree), merged respin RTL
     - global routing: stopped at the gate (-40.1 ps); die 19,868 um2, over the goal
     - -40.1 (router, global routes)
     - not recorded
     - +8.0 (FF, router, global routes)
     - not recorded
     - not routed
     - die 19,868 um2
     - ``r12_release_3_0_respin.rst``
   * - X2
     - 607759c with every xp cell allowed (worktree)
     - global routing: stopped at the gate (-30.6 ps)
     - -30.6 (router, global routes)
     - not recorded
     - +7.0 (FF, router, global routes)
     - 165 tracks on 156 gcell edges
     - not routed
     - die 18,200 um2
     - ``r12_release_3_0_respin.rst``
   * - X3
     - 607759c with xp cells but xp33 (worktree)
     - GDS
     - +39.4 (router, final)
     - 0
     - +9.3 (FF, router)
     - not recorded
     - 0 (router)
     - 11,957 (66%); die 18,733 um2
     - ``r12_release_3_0_respin.rst``
   * - M2
     - 59b14b2 bench on c0f94eb RTL
     - bench and proofs only: mutant 21 caught by ``raw_past_end``, mutants 27 and 108 proved equivalent
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - ``m2_mutants.rst``
   * - R12
     - c0f94eb (clean clone)
     - whole sign-off: SIGNOFF FAIL, 28 passed; the fault check found the project's SLVT check failing (35.4%)
     - +45.2 (sign-off, SS)
     - 0
     - +9.1 (FF)
     - 0 (router)
     - 0 (30,803 stock markers)
     - 8,094 (cells); die 18,733 um2
     - ``r12_release_3_0_respin.rst``
   * - R13
     - 426879a (clean clone)
     - whole sign-off: SIGNOFF PASS, 29 passed; project checks, hold buffers and chip-level trial passed
     - +47.0 (sign-off, SS)
     - 0
     - +9.1 (FF)
     - 0 (router)
     - 0 (30,879 stock markers)
     - 8,094 (cells); die 18,733 um2
     - ``r12_release_3_0_respin.rst``
   * - C4
     - f82b8cd bench on the sequencer of 607759c
     - bench only: ``perf1_saturation`` fails on the sequencer of 607759c and passes on 264c9d6
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - ``c4_perf1_saturation.rst``
   * - X4
     - 264c9d6 (working folder)
     - GDS; sign-off's timing, layout and function groups passed on it
     - +20.1 (router, final); -9.5 on global routes
     - 0
     - +9.2 (FF, router)
     - 284 gcell edges on global routes; 0 after detailed routing
     - 0 (router)
     - 11,885 (66%); die 18,677 um2
     - ``r14_release_3_0_perf1.rst``
   * - R14
     - 8e4ad83 (clean clone)
     - whole sign-off: SIGNOFF PASS, 29 passed; project checks, hold buffers and chip-level trial passed
     - +31.9 (sign-off, SS)
     - 0
     - +9.1 (FF)
     - 0 (router)
     - 0 (32,376 stock markers)
     - 8,022 (cells); die 18,677 um2
     - ``r14_release_3_0_perf1.rst``
   * - R15
     - 4a397dd (clean clone)
     - release bars: stopped in the RTL comparison after about 200 minutes; 26 checks passed before, no verdict
     - equal to R14 (same DEF)
     - 0
     - equal to R14
     - 0 (router)
     - 0
     - same as R14
     - ``r15_release_bars.rst``
   * - C5
     - a7027a2 bench on b78207f's RTL, with and without a one-line change of the engine hold
     - bench only: ``lcu_change`` fails on the changed RTL (CU gap 2 in all seven slices) and passes on b78207f's;
       all 33 runs of ``make bench`` pass there
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - ``c5_lcu_change.rst``
