E1: ECO 1 on release 1.0's routed database (not closed)
=======================================================

ECO 1 takes the reference decoder's split at the picture's lower edge (specification, ECO 1). Its RTL, model,
generator, testbench and cases are patches in ``eco/`` that make applies to a copy of release 1.0's files. Run E1
applied the patched RTL to release 1.0's routed database with the scripted stage of ``flow/eco_stages.mk``, from
commit b3392ee, and stopped at detailed routing. The ECO cannot be closed on the released layout, so release 1.1 was
not made, and the next respin folds the change into the RTL.

The patched RTL
---------------

Release 1.0's RTL fails the new directed cases at their first crossing LCU (``test=lower_edge``, frozen RTL, first
slice of a 4,320-line picture)::

    residual handoff 0 of slice 0 differs:
      log2_w       expected 6 actual 5  <-- differs
      log2_h       expected 6 actual 5  <-- differs
    BENCH FAIL: coef_tx_data mismatch in slice 0 (at 366.324 ns)

Each of the 39 slices fails on its own as well, and so do ``workload``, ``edge``, ``small`` and ``queue_order`` with
the regenerated cases. The two forwarding slices fail with ``context 112 (class 0) decoded with 65804fb0, its live
copy is 68005000``: release 1.0 forwards a bank context updated in the old size class to the first bin of the new one.

On the patched copy all 13 runs of ``make eco-bench`` pass, and sign-off's ``lock``, ``design`` and ``bench`` checks
of the ECO's configuration pass (``make ci-eco``). The throughput run gives the figures of release 1.0, and the last
LCU row of the 8K picture stays far below the limits.

.. list-table::
   :header-rows: 1

   * - FIFO depth
     - ``lcu_cycles_max``
     - ``cu_gap_max``
     - 8K last row: cycles / gap
   * - 8
     - 3,160
     - 3
     - 1,715 / 2
   * - 14
     - 3,164
     - 2
     - 1,715 / 1

Sign-off's function checks of the ECO's configuration on the patched copy (``--only`` lock, design, bench,
coverage, mutants and gatesim, commit b3392ee)::

    PASS  bench        16 of 16 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 58 s
    ERROR gatesim      12 of 13 items passed, 205 s
            error final/build: files.def: there is no file build/eco/pnr/7_eco.def
    PASS  mutants      2 of 2 items passed, 283 s

Every simulation of the synthesized netlist passes; the final netlist's fails because there is none. Six mutants
survived. Three match release 1.0's survivors: a clock-gate inversion that a zero-delay simulation cannot show (9), an
extra line-buffer write hold that only costs time (93) and a state test in the walker's search (95). The other three
were worked through by applying each to a copy of the RTL by hand:

- 104, a bit of the sequencer's 128x64 branch, is taken only where the last SAO offset leads straight into a crossing
  128x64 node, which needs ALF off. Four P and B slices with ALF off at last LCU rows of 56, 40 and 16 lines now kill
  it (``BENCH FAIL: header record mismatch in slice 39``).
- 101, the walker's test for a quad-split level held at 0, acts only at split level 3. A quad node at that level is a
  16x16 node inside the picture, whose lower children never lie below it, so no legal stream shows it.
- 107, a bit of ``P_SAO_FLAG`` held at 1, acts in the branch for a slice's first LCU reached from the end of a skip
  CU, and a slice's first node is taken before any CU ends, so no legal stream shows it.

With those slices, at commit cda8152::

    PASS  coverage     3 of 3 items passed, 71 s
    PASS  mutants      2 of 2 items passed, 275 s

Coverage is 99.2% of lines and 98.5% of branches, and 29 of 30 mutants and 16 of 20 in control logic are caught.

Two faults came up on the way and are fixed in the patch. Two 128-wide CUs one above the other, each a two-bin skip CU
with UMVE and affine off, filled the two-place line-buffer write queue and gave a CU gap of 4 (finding R35). A CU at the
picture's last row now writes no bottom edge, and an edge with the first column and width of the newest queued edge
replaces it; ``lower_edge`` then keeps the gap at 2 or less. Stress streams of the lower edge also showed release 1.0's
context forwarding fault, which the patch corrects.

Synthesis of the patched copy gives 33,713 cells against release 1.0's 32,453. The register count grows by 26: the new
resident context (32 flops) less the six ``implicit`` bits of the walker's levels.

The ECO on the layout
---------------------

The stage synthesizes the patched copy with the flow's own script, compares every register, port and macro input of
the two synthesized netlists by cone hashing, 4,096 random patterns and a proof, and copies each changed cone from the
new netlist into the routed database until it meets a net of the layout that is equal or inverted. It then sweeps the
dead gates, places the new cells with every other cell locked, repairs setup and hold in both modes at both corners,
and routes the changed nets again. Its reports for E1, against release 1.0's layout (``7_1_changes.rpt``,
``7_3_changes.rpt`` and the step logs)::

    endpoints changed 695
    endpoints rebuilt by synthesis, not proved and so copied 198
    registers added 51
    registers removed 24
    gates copied 7924
    eco_report: 9975 added, 10164 removed, 95 resized, 585 moved, 17273 nets rerouted
    [WARNING DPL-9537] On the routed layout 4543 cell(s) moved over 12 rows, eco_cell_267 by 33.0 um
    [INFO RSZ-0032] Inserted 1657 hold buffers.
    after repair: slow: setup slack -216.2 ps, hold slack 12.1 ps
    after repair: fast: setup slack 285.6 ps, hold slack -18.2 ps
    [WARNING DRT-9910] 56833 violations are left after 1 rounds; this call does not close the route.

.. list-table:: Release 1.0 against the ECO, router's timing at SS and FF
   :header-rows: 1

   * - 
     - Release 1.0
     - After the ECO's repair
   * - Cells added / removed
     - 
     - 9,975 / 10,164 (1,657 of the added are hold buffers)
   * - Setup, SS (router's view)
     - -21.9 ps
     - -216.2 ps
   * - Hold, FF, func / shift
     - +6.2 / +5.8 ps
     - -18.2 / -24.0 ps
   * - Nets routed again
     - 
     - 17,273
   * - Router violations
     - 0
     - 56,833 after the first round, not falling

The router reads setup 70 to 90 ps below sign-off on these layouts, so -216 ps in its view is about -130 ps at sign-off.

Why it does not close
---------------------

The change is not small where it lands. The walker's level entries lose their ``implicit`` bit and every implicit split
is rebuilt, the sequencer's split phases change, and the resident context lookup that feeds the arithmetic decoder's
``context_q`` on the bin loop grows from 43 to 44 inputs. Some 700 registers, ports and macro inputs therefore get a new next-state function,
and synthesis of the patched copy restructures the logic around them, so equal nets between the two netlists are found
only near the cones' leaves. The stage copies nearly 8,000 gates and removes over 10,000, a fifth of the block, into a
layout at 66.8% utilization whose free sites lie far from the walker and the sequencer. The new cells land up to 33 um
from their neighbors, the worst setup slack falls by 194 ps in the router's view, and the router cannot route the
17,273 opened nets around the locked cells. The changed cells, in green, spread over the middle of the die between the
context banks and the line-buffer banks:

.. image:: e1_eco_changed_cells.png

An earlier trial of the same stage on a one-line change to the walker's comparison copied 2,833 gates and still left
121 router violations after 16.5 minutes of detailed routing, so even a small RTL change resynthesizes into thousands
of gates here. Finding the smallest change point against the layout itself, or a patch written by hand in gates,
would be the way to a true ECO; neither was tried.

What was not run
----------------

- Sign-off of the ECO's layout, its views, GDS and LEF, the frozen table and ``check-eco-frozen``: there is no routed
  ECO layout.
- Equivalence of the ECO netlist after repair with the patched RTL was not proved for E1. It was proved for the trial
  change and for an earlier version of the patch (commit 954521b of the RTL), both EQUIVALENT with the project's
  equivalence script.
- The release run of release 1.1.

Release 1.0's own configuration passed again on its database, rebuilt by make at commit 3dc469d, with the
standalone hand-off constraints and the configuration split for the ECO (``make signoff``)::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS avs3_syntax_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal R5's (setup +78.3 ps, hold +11.8 ps, 27.3 mW), the project's checks passed on the same layout, and
the views' constraints read nothing outside their folder (``check-view-constraints PASS``).

Weaknesses found on the way
---------------------------

- The core checks accept either the new edge's or the old edge's writes in the cycle of a head replacement, so a design
  that never replaces an edge of 32 pixels or less that is written at once looks the same to them. The specification
  now states that the new edge is written.
- Replacement removes most pairs of equal queued edges from ``queue_order``, so its youngest-first check met two
  different queued edges in 2 reads, against 5 before.
- ``flow/final.tcl`` of release 1.0 writes its SDC from the mode ``func_slow``, which does not exist, so
  ``6_final.sdc`` holds no constraint. Nothing reads it, and the frozen script stays as it is.
