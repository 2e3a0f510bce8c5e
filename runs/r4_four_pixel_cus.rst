P4 and R4: the first layouts of the 4-pixel syntax
==================================================

The RTL of commit ea711e8 decodes CUs of 4 pixels. Synthesis gave 32,453 cells (R3: 32,620), and the floorplan
script sized the die at 154.872 x 110.430 um for 56.0%. We laid it out twice before the run that was signed off.

P4: the new netlist with R3's flow
----------------------------------

P4 ran the flow of R3 unchanged on the new netlist, to see whether the netlist alone moved timing. Only sign-off's
slack and electrical checks were run on it, and both passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=1.176 setup_slack_ns=0.069774 hold_slack_ns=0.008214

The router's own final report read -21.4 ps of setup where sign-off read +69.8 ps. The layout held 19,584 hold
buffers among 60,819 instances (32%) at 73% utilization, so the new netlist is no easier on hold than R3's.

R4: the new netlist with the flow of run H1
-------------------------------------------

R4 took the flow of run H1 (scan chains stitched again along the clock tree, each corner timed with its own derates,
the shift mode in every hold repair, the kit's delay cells for hold). It stopped at global route on the flow's own
gate::

    slow: setup slack -37.2 ps, hold slack 17.2 ps
    Error: global_route.tcl, 66 setup slack on global routes is -37.2 ps, under the -35 ps that detailed routing needs

The worst paths run from ``u_syntax_sequencer.state`` to the arithmetic decoder's ``context_q`` (about 30 levels,
with the launch clock 63 ps later than the capture clock) and to a context bank's read address, behind seven hold
buffers (165 ps). Since the router reads setup 70 to 90 ps below sign-off on the same layout (R3: +3.8 against +82.3,
P4: -21.4 against +69.8), the gate moved to -45 ps (commit 0bdb51a) and the run went on to GDS: setup -32.0 ps in the
router's view, hold +7.0 ps, 67% utilization, no router violation.

The whole sign-off failed::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/SS: 2 pins over; worst output8471/A 0.1258 ns (at most 0.12), hold52609/Y 0.1256 ns
    PASS  slack        42 of 42 items passed
    FAIL  equiv        4 of 6 items passed
            fail registers: 570 of 7765 registers' next states differ from the synthesised netlist
    FAIL  rtl          4 of 6 items passed
    FAIL  gatesim      11 of 22 items passed
            fail final/test=workload: ... BENCH FAIL: header record mismatch in slice 0

Every synthesized-netlist simulation passed and every final-netlist simulation failed, so the layout had changed the
function. We wrote the netlist of each stage and proved it against the RTL: the clock tree stage's netlist was
equal, and the netlist after the second scan stitch was not. The stitch found a chain's tail by walking back from
``scan_out`` to the first cell fed by a scan flop. The first stitch had ended three chains through inverters that
also drive functional logic, and the walk moved those inverters' inputs to the new last flops. The stitch now takes
the input of the cell nearest the flops that serves the ``scan_out`` path alone (commit 8784569), and the netlist
after it was proved equal to the RTL. Run H1 used the same stitch on R3's netlist and was not checked for
equivalence, so its layout may carry the same fault.

The two slew misses were on the input of an output buffer and on a hold delay cell, 5% over the limit on the routed
layout, where the router's estimate on global routes had met it. The electrical repair after hold repair in the ECO
now aims 10% under the limit.

R4 held 8,789 hold buffers among 50,536 instances (17.4%), against H1's 4,450 of 47,472 on R3's netlist. By endpoint
class: scan link 858, scan enable 5, macro input 1,087, port register 668, register to register 6,171. The
post-tree repair put in 7,092 of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Setup (sign-off, SS)
     - Hold (sign-off)
     - Hold buffers
     - Utilization after routing
     - Sign-off
   * - P4
     - R3's
     - +69.8 ps
     - +8.2 ps
     - 19,584 of 60,819 (32%)
     - 73%
     - slack and electrical only: pass
   * - R4
     - H1's, gate at -45 ps
     - met (slack 42 of 42)
     - met
     - 8,789 of 50,536 (17.4%)
     - 67%
     - FAIL: equiv, rtl, gatesim, electrical (2 pins)

Not checked on R4: the sign-off run was stopped after gatesim failed, so DRC, power, IR and the goals were not
judged.
