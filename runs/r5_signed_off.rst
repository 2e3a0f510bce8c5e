R5: SIGNOFF PASS on the 4-pixel syntax
======================================

Commit 33665c4 carries the RTL that decodes CUs of 4 pixels (commit ea711e8), the flow of run H1 (scan chains stitched
again along the clock tree, each corner timed with its own derates, the shift mode in every hold repair, the kit's
delay cells for hold repair), the fix to that stitch found in run R4, the detailed-routing gate at -45 ps and a slew
margin of 10% in the ECO's last electrical repair. The flow from the second stitch to GDS ran in ``make final`` (14
minutes at four threads), and views, the whole sign-off and the project's own checks in
``make signoff SIGNOFF_FLAGS="--record -j 10"``. Sign-off took about 38 minutes.

Verdict::

    SIGNOFF PASS avs3_syntax_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in this run because it wrote ``runs/signoff.csv``. Excerpts::

    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 7 of 24478 compare points rest on 20000 random cycles (u_partition_walker.first_index[5], ...)
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
          note: paths that touch fakeram7_256x32, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed
          drop/VDD 1.6723 % (at most 2.5), 11.7 mV at u_context_modeler.g_line[6].u_bank.u_macro
          drop/VSS 1.6867 % (at most 2.5), 11.8 mV at u_context_modeler.g_line[4].u_bank.u_macro
    PASS  drc          3 of 3 items passed
          note: the deck ran on 39 of the die's 192 windows; --seed draws others
          note: 27425 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
          note: survivor 9 (all): rtl/clock_gate.sv:9: ... clk inverted at pin CLK of ... u_gate.u_cell (and five more)

The project's checks (``make checks``) on the same layout::

    check-scan PASS: 8 chains, 7763 flops, each pattern out after its chain length (0:1074 1:1074 2:1066 3:1071 4:1078 5:1075i 6:1067i 7:258; i = inverted)
    check-xreset PASS: 7 control outputs known from 8 cycles into reset to 64 cycles after it
    check-slvt PASS: SLVT 15106 of 50342 standard cells, 30.0% (limit 35%; LVT 35236, RVT 0)
    check-skew PASS: 4 clock and corner pairs measured (figures only, no bar)
    PASS clock trunk on M6 and M7 only, from each clock port to its taps

Surviving mutants
-----------------

Sign-off caught 28 of 30 mutants (16 of 20 in control logic). The six that survive, and why no test kills them:

- 9: a working-set slot's clock gate gets an inverted clock. That is a timing fault, which a simulation without cell
  delays cannot show.
- 29: a bit of the picture-bottom descent's level arithmetic. It cannot be reached, because that descent never writes
  level 4.
- 91: extra holds on line-buffer writes. They only cost cycles, and no port shows them. The core check ``drain``
  catches it in ``make bench``, which sign-off's bench does not bind.
- 94: the walker's successor search outside its idle state. The leaf event never arrives there.
- 100: a copy of the first-LCU phase with SAO off, in next-state logic that the state never uses; slices with SAO off
  pass.
- 108: the throughput counters running outside a slice. They are cleared at each slice start and copied out only at
  its end, so no output sees them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R5
   * - Setup slack, func, SS / TT / FF
     - +82.3 / +260.5 / +328.5 ps
     - +78.3 / +264.1 / +331.0 ps
   * - Hold slack, both modes, FF / TT / SS
     - +8.7 / not recorded / +20.1 ps
     - +11.8 / +19.7 / +33.2 ps
   * - Static IR drop, VDD / VSS (estimate)
     - 1.67% / 1.70%
     - 1.67% / 1.69% (11.8 mV)
   * - Power at the workload (estimate)
     - 27.3 mW
     - 27.3 mW (macros 20.0, clock 2.9)
   * - Cells (no fill, decap or tap); synthesized
     - 58,982; 32,620
     - 50,342; 32,453
   * - Hold buffers
     - 16,024 (27.2%)
     - 8,900 (17.7%)
   * - Utilization after routing (floorplan 56%)
     - 72%
     - 66.8%
   * - Signal wire
     - 338,859 um
     - 306,197 um
   * - Port-register skew (sign-off, clk at SS)
     - 24.7 ps
     - 21.3 ps
   * - Clock insertion, clk at SS: mean / skew (``make check-skew``)
     - 326.5 / 52.6 ps (rebuilt R3)
     - 337.7 / 50.3 ps
   * - Workload ``lcu_cycles_max``, ``cu_gap_max``
     - 2,934, 2
     - 3,164, 2

Hold buffers by class (``make hold_buffers``, which fails over 10% and so fails here):

.. list-table::
   :header-rows: 1

   * - Class
     - R3
     - H1 (R3's netlist)
     - R5
   * - Scan link
     - 10,969
     - 421
     - 446
   * - Scan enable
     - 11
     - 9
     - 4
   * - Macro input
     - 1,388
     - 711
     - 905
   * - Port register
     - 742
     - 772
     - 548
   * - Register to register
     - 2,914
     - 2,537
     - 6,997
   * - All, share of instances
     - 16,024 (27.2%)
     - 4,450 (9.4%)
     - 8,900 (17.7%)

Notes
-----

- The scan-link class, the cause that the second stitch addresses, fell from 10,969 to 446. The register-to-register
  class rose on the new netlist. Most of those buffers stand in the fan-in of four wide, setup-critical register
  groups (the arithmetic decoder's ``context_q``, the front end's ``slot_data``, the header FIFO entries and the
  working-set slots), where the repair pads the short branches near the launching flops, and a census after the
  post-tree repair found most of them on paths with 30 ps or more of hold slack to spare. The 10% target is not met
  in R5.
- The router's own slack after the ECO was -21.9 ps for setup and +6.2 ps for hold, against sign-off's +78.3 ps and
  +11.8 ps.
- Global routing ended with 38 gcell edges over the adjusted capacity by 38 tracks (40 after the repair), all with
  free tracks. Detailed routing and the ECO route ended with no marker.
- Not checked here: the release bars (``--release``), and a rebuild from a clean checkout.

Release rebuild
---------------

Commit bc2fa18 (R5's flow and record, with the README of R5) was cloned into a new folder beside the locked limits,
with an empty build folder, and built with ``make signoff SIGNOFF_FLAGS="--release -j 10"`` in 51 minutes. Synthesis
gave the same netlist and the flow the same final DEF as R5, byte for byte. The verdict::

    PASS  lock         2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS avs3_syntax_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks passed with R5's figures (scan 8 chains and 7,763 flops, reset X check, SLVT 30.0%, outline
1.4024 at 56.001%, clock trunk on M6 and M7). This is release 1.0.
