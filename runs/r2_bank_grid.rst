R2: bank grid and denser M9 straps
==================================

Run R1 failed the static IR check by a wide margin (8.37% on VDD, 14.1% on VSS). Before this run we rebuilt the grid on
R1's routed cells in scratch sessions and solved it with sign-off's layer resistances and feed points. Three causes
came out, and commit ddaecff answers each:

- Sign-off adds the configured macro power to what a macro's Liberty states, and the kit's abstract views state 4.7 mW
  per context bank and 2.4 mW per line-buffer bank. R1 therefore took 58 mW of macro power where the specification
  gives 20 mW. Sign-off now reads copies of the macro views without power groups.
- Each bank reached M9 through single M4-to-M9 stacks. The banks now have M5 and M6 straps over them, joined to M9 by
  single-cut stacks of the kit's vias.
- The line-buffer banks stand in 42 um columns with no rail beside them, so their current leaves along the M9 straps
  over them. The M9 pitch per net went from 6.48 to 3.24 um.

The bump map also changed to a checkerboard (VDD and VSS alternate along a row and swap on the next row, one bump per
rail every 50 um as before).

The design (RTL of f0e6379) was then built from the floorplan to GDS and views with the flow of commit ddaecff, and the
whole sign-off was run with ``--record``. Verdict: SIGNOFF FAIL, 26 checks passed::

    FAIL  electrical   17 of 19 items passed
          fail slew/func/SS: 22 pins over; worst hold66009/A 0.1502 ns (at most 0.12), hold37732/A 0.1483 ns (at most 0.12)
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.7053 % (at most 2.5), 18.9 mV at u_context_modeler.g_line[5].u_bank.u_macro (98.866, 22.272)
          fail drop/VSS: 2.5207 % (at most 2.5), 17.6 mV at u_context_modeler.g_line[2].u_bank.u_macro (107.226, 88.128)
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row avs3_syntax_decoder:record: remove the row

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - Power (estimate)
     - 65.4 mW
     - 27.2 mW (20.0 mW of it in the macros)
   * - Static IR drop, VDD / VSS
     - 8.37% / 14.1%
     - 2.71% / 2.52%
   * - Setup slack, func, SS
     - +84.7 ps
     - +68.8 ps
   * - Hold slack, both modes, FF
     - +8.7 ps
     - +8.9 ps
   * - Cells (no fill, decap or tap)
     - 58,204
     - 61,521
   * - Utilization after routing
     - 72%
     - 73%
   * - Signal wire
     - 316,525 um
     - 338,340 um

Diagnosis
---------

- The scratch estimate had predicted 1.7% on VDD. It was wrong: in those sessions R1's M9 supply pins, 1.6 um wide
  at R1's strap places, were turned into wires and stood beside the new straps as extra metal. Solved on R2's own
  layout the same way, the estimate gave 2.66% and 2.49%, within 0.05 points of sign-off, so the method holds once
  the old pins are left out.
- With that corrected, the drop is highest over the line-buffer banks, whose current runs up to 42 um along the M9
  straps over them. The M9 straps were 0.62 um wide because 1.2 um straps at this pitch left 0.42 um between them
  and the router flagged all 93 gaps (the LEF asks 1 um beside a wire of 1 um or more). Under 1 um wide the LEF asks
  only 0.5 um, so 0.98 um straps fit the same pitch. On R2's cells, 0.98 um straps gave 1.58% and 1.89%, and with an
  M8 strap 0.2 um wide over every rail instead of 0.3 um over every third, 1.39% and 1.70%. A clip of the kit's
  deck over a bank pair found no new rule class.
- The 22 slew misses are at inputs of hold buffers that the ECO inserted after its electrical repair. The ECO now
  repairs again after hold repair.
- The record row in ``signoff/pending`` must go once the run records (it did: runs/signoff.csv was written).

A trial in the same session freed the kit's delay cells (HB1 to HB4) for hold repair. Hold repair placed 13,153 of
them, and the cell count after detailed routing stayed about where R1's was, so the delay cells did not reduce the
hold repair's cost and the trial was dropped. (Its route also ended with 93 markers, all of them the M9 gaps of the
1.2 um straps described above.) The hold buffers stay as in R1.
