H2 and H3: hold buffers on the 4-pixel CU netlist
=================================================

The flow of run H1 took the 4-pixel CU netlist (32,450 cells from synthesis) to a final layout with 8,789 hold
buffers among 50,536 instances (17.4%), against the 10% that the hold-buffer count allows. This record gives where
those buffers come from, two trial flow changes (run H2: hold repaired to a margin of -0.5 ps in place of 5 ps; run
H3: H2 and spare hold buffers taken out after the post-tree repair), and what was tried and dropped. The trials
started from commit 0bdb51a and were not taken into the signed-off flow (see the end). The counts are those of
``make hold_buffers``, by the class of endpoint that each buffer serves.

Hold before repair
------------------

A timing session of the four repair scenes on the stitched clock tree (``4_2_scan_order``), before any repair,
counted the ends below the 5 ps margin and below zero:

.. list-table::
   :header-rows: 1

   * - Scene
     - Register to register (under 5 / failing / TNS)
     - Bank pins (failing / TNS)
     - Port registers (failing)
     - Scan links (failing)
     - Scene TNS
   * - fast
     - 953 / 544 / -4.2 ns
     - 589 / -17.2 ns
     - 162
     - 96
     - -24.5 ns
   * - shift_fast
     - 1,388 / 930 / -8.2 ns
     - 599 / -19.8 ns
     - 190
     - 117
     - -31.7 ns
   * - slow
     - 151 / 89 / -0.6 ns
     - 256 / -6.7 ns
     - 165
     - 28
     - -12.3 ns
   * - shift_slow
     - 270 / 185 / -1.6 ns
     - 298 / -8.4 ns
     - 208
     - 36
     - -16.6 ns

- Register-to-register ends bind in the shift mode at the fast corner. With ``scan_en`` free, which sign-off
  requires of the shift mode, every scan flop's D pin is held to the Liberty's unconditional hold arc (16.7 ps at
  the fast corner, against 7.6 ps under ``SE`` = 0). 446 of these ends fail in the shift mode alone. A hold
  repair of the functional scenes alone, from the same state, inserted 5,312 buffers against 7,076 with both modes.
- Setup repair does not make hold worse. After it, the shift_fast TNS is -29.2 ns (from -31.7) and 1,323 register
  ends are under 5 ps (from 1,397), although it swapped the threshold of 10,187 cells and rebuilt 818 cones.
- Most failing register ends are header FIFO entries (721, fed from the two ``g_unit`` value registers that fan
  out to all fourteen entries), context slots (166) and ``hdr_data`` (93). 1,112 of the 1,323 have more than
  200 ps of setup slack at the end itself.

Where the buffers go
--------------------

The post-tree repair put 7,135 buffers on about 2,500 ends. Half of them lie in the D fan-in of four groups of
registers with wide fan-in and little setup slack, where a buffer cannot stand at the D pin and the repair pads each
short branch at its launching register instead:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Hold buffers in their D fan-in
   * - ``u_arithmetic_decoder.context_q``
     - 32
     - 1,950
   * - ``u_bitstream_frontend.slot_data``
     - 384
     - 895
   * - ``u_header_fifo.hdr_data``
     - 128
     - 689
   * - ``u_context_modeler.g_bank_slots``
     - 975
     - 466

The ``context_q`` D pins met hold in every scene before the repair (+6 to +20 ps, one bit at +4.3 ps in
shift_slow) and stood at +68 ps after it. Some 360 hold buffers stand on paths that miss setup, such as five to
seven cells (about 160 ps) on ``g_bank[1]`` ``raddr_in`` after the gate where the short path from the working
class and index registers meets the long one from the sequencer state. A buffer on the short input of that gate
would serve hold without costing the setup path.

The repairs also padded ends that met hold. With a margin of 5 ps the ECO inserted 1,011 hold buffers on four ends
whose slack was between 4.7 and 5 ps, and the repair on global routes 580 on eighteen such ends. Hold repair keeps
slack in hand above a margin of zero or more, and its timing already counts what switching neighbours take from
early paths, so the 5 ps was paid twice.

Fix
---

Hold is repaired to a margin of -0.5 ps at every step (``HOLD_MARGIN``), which ends the padding of ends that meet
hold. Sign-off read hold 5.6 ps better than the flow on the final layout, as in H1, which covers the 4 to 6 ps that
flat timing of the chip loses inside a block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (main, 0bdb51a)
     - H2
     - H3
   * - Hold buffers: scan links
     - 858
     - 268
     - 267
   * - Hold buffers: scan enables
     - 5
     - 4
     - 4
   * - Hold buffers: macro inputs
     - 1,087
     - 898
     - 990
   * - Hold buffers: port registers
     - 668
     - 485
     - 518
   * - Hold buffers: register to register
     - 6,171
     - 5,154
     - 3,486
   * - Hold buffers, all
     - 8,789 of 50,536 (17.4%)
     - 6,809 of 48,503 (14.0%)
     - 5,265 of 46,973 (11.2%)
   * - Inserted after the tree / on global routes / in the ECO
     - 7,135 / about 870 / 1,011
     - 6,692 / 436 / 12
     - 6,692 less 1,744 taken out / 581 / 36
   * - Global route, setup WNS (router's timing)
     - -37.2 ps
     - -32.8 ps
     - -33.4 ps
   * - Global route, hold WNS (SS / FF, shift SS / FF)
     - +17.2 / +5.3, +14.3 / +5.0 ps
     - +5.6 / +3.6, +2.6 / -0.1 ps
     - +6.8 / +0.4, +0.4 / -0.4 ps
   * - Final layout, flow's own timing
     - setup -32.0 ps, hold +7.0 ps
     - setup -28.3 ps, hold +4.2 ps
     - setup -34.1 ps, hold +4.2 ps
   * - Sign-off, setup (func, SS / TT / FF)
     - not run
     - +58.8 / +252.0 / +328.8 ps
     - +54.4 / +248.5 / +324.6 ps
   * - Sign-off, hold (both modes, SS / TT / FF)
     - not run
     - +29.2 / +17.3 / +9.8 ps
     - +28.9 / +16.8 / +9.5 ps

In H3 the spare buffers are taken out once the post-tree hold repair is done. The hold buffers are
grouped by the endpoints that they reach, and of the 150 largest groups each is removed in turn; the database's undo
puts a group back when one of its endpoints would end under 2 ps in any scene. 1,744 buffers came out, 794 stayed in
groups that needed them, and every scene's worst hold was unchanged but shift_slow (+7.4 to +3.8 ps, at
``context_q``). No hold repair may follow in the same stage: one that did put 2,355 buffers back, because the repair
counts the wires still to come against ends that already meet its margin. The repair on global routes then added 581
(436 in H2).

Slack and electrical sign-off of H2's final layout (``signoff run --only slack,electrical``)::

    PASS  electrical   19 of 19 items passed, 294 s
    PASS  slack        42 of 42 items passed, 296 s
    figures: period_ns=1.176 setup_slack_ns=0.058843 hold_slack_ns=0.009832

and of H3's::

    PASS  electrical   19 of 19 items passed, 374 s
    PASS  slack        42 of 42 items passed, 375 s
    figures: period_ns=1.176 setup_slack_ns=0.054388 hold_slack_ns=0.009548

Tried and dropped
-----------------

- Tap balance aimed at the latest tap before balancing, with a rounded buffer count. It halved the register hold
  TNS before repair (shift_fast -8.2 to -4.0 ns) and the post-tree repair needed 5,615 buffers, but that repair
  left hold at -10 ps, the repair on global routes added 2,746 more and setup fell to -46.8 ps, below the gate for
  detailed routing.
- A 5 ps hold uncertainty in place of the margin: the repair stopped at its buffer cap (9,122) with hold at -41 ps.
- Removing the 4,546 buffers whose output had more than 30 ps of hold slack, then repairing again: 4,438 went
  back. A buffer in a chain sees the slack of the whole chain.

Open
----

- The block stays at 11.2%, over the 10% that the count allows.
- The shift mode's unconditional D arc costs about 1,760 buffers at the post-tree repair. It binds because sign-off
  times the shift mode with ``scan_en`` free; removing it is a change to the sign-off modes, not to the flow.
- The padding of wide-fan-in registers branch by branch and the buffers on setup paths after the point where short
  and long paths meet come from how the repair picks its place. Taking spare groups out recovers part of it; only
  the 150 largest groups are tried, since each try retimes all four scenes (about a second each).
- The bin loop's capture clock comes 53 ps after CRPR earlier than its launch at SS. About 40 ps of that is the
  derate on the 250 ps of clock path that ``state`` (tap 2_2) and ``context_q`` (tap 1_1) do not share, since the
  loop straddles the die centre where the four quarter trunks meet, and about 15 ps is nominal. Tap balance cannot
  remove the derate part; a tap shared by the loop's registers would recover some 15 ps of setup. It was not done,
  because setup repair was not found to drive hold.
- Not run: the rest of the sign-off, the hand-off views, and the project's checks on this layout (scan shift, clock
  trunk, floorplan, Vt share). Bank figures rest on typical-only views and are estimates.

Not adopted
-----------

Run R5 was signed off with the flow of run H1 (hold margin 5 ps, no spare-buffer step) and 8,900 hold buffers
(17.7%). H2 and H3 were not taken into it:

- Neither reaches the 10% target, and both cost setup at sign-off (+58.8 and +54.4 ps against R5's +78.3 ps).
- Both started from commit 0bdb51a, before the fix to the second scan stitch (commit 8784569), so their layouts may
  carry the fault that broke the function of R4's netlist. Neither was proved equal to the RTL or simulated.
- H3 takes buffers out of the database by script, which needs the equivalence proof and the gate simulations of a
  whole sign-off before it can be trusted.

The margin just under zero and the spare-buffer step are the next changes to try on the signed-off flow, with a whole
sign-off.
