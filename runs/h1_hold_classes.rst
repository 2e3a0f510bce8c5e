H1: hold buffers by class, and their causes
===========================================

Run R3 signed off with 16,024 hold buffers among its 58,982 cells, so the core that the floorplan sized at 56% held
72% after routing. This record counts those buffers by the endpoint that each serves, gives the cause of each class,
and follows the flow changes of commits 0c9fc5e to 86abef8 from the clock trunk to the final layout. Synthesis and
placement are R3's (the same netlist and placed database), and R3's layout was rebuilt from commit 476a576 for the
comparison, with the same 16,024 hold buffers.

Counting
--------

Hold repair names its buffers ``hold<N>``. ``make hold_buffers`` reads a stage's DEF, follows each such buffer through
buffers, inverters and gates to the pins it reaches, and takes each endpoint's worst hold path from a timing session
of both corners. A buffer serves the reached pin of least hold slack, and that pin gives its class:

- scan link: a scan input fed from the previous flop of its chain;
- scan enable: an SE pin of a scan flop or clock gate (timed in the shift mode only);
- macro input: a data or control pin of a bank;
- port register: a data pin whose worst hold path starts at an input port, an output port, or the first flop of a
  chain;
- register to register: every other data pin.

It fails over ``HOLD_MAX_PCT`` (10%) of the instances, and on a layout that it cannot read::

    count_hold_buffers FAIL: hold buffers are 27.2% of the instances, over 10.0%
    count_hold_buffers FAIL: /tmp/hx/truncated.def could not be read (ODB-0421)
    count_hold_buffers FAIL: no /tmp/hx/missing.def

Causes
------

At R3's clock tree stage, before any repair, 7,181 endpoints missed hold in the functional mode: 4,710 scan inputs
(TNS -97 ns), 629 bank pins (worst -92.6 ps), 537 paths from input ports and 1,239 other data pins.

- Scan links. Of the 4,710 failing links, 4,186 joined flops on different clock taps and 517 flops on different
  leaves of one tap; none joined two flops of one leaf. The chains were stitched by location before the tree existed,
  and the tap assignment (nearest first, with a capacity) interleaves neighbouring flops between taps. Such a link
  shares only the clock root, and the slow corner's late derate (1.134 with the ageing) on the capturing side of some
  240 ps of tree outweighs a flop's clock to output::

      251.40 ^ u_header_fifo.g_entry[8].entry_register[6]$_DFF_P_/CLK     (clk_tap_2_0, early)
      300.81 v u_header_fifo.hdr_data[83]$_SDFFE_PP0P_/SI
      364.19 ^ u_header_fifo.hdr_data[83]$_SDFFE_PP0P_/CLK                 (clk_tap_3_3, late)
      -15.25   clock reconvergence pessimism
      -85.29   slack (VIOLATED)

- Banks. Their views are typical only and ask about 50 ps of hold (56 ps derated). Each bank has a clock buffer of its
  own fed from a leaf-level net, so a bank was clocked up to 130 ps after the register that launches into it at the
  slow corner (``g_bank[0]`` ``raddr_in[3]``: -92.6 ps).
- Port registers. The outside launch is the mean clock arrival with the limit's 0 ps of minimum delay, so the capture
  clock's late derate has no common path to cancel (``coef_rx_data[23]`` to ``rx_position_q[5]``: -85.7 ps).
- Register to register. Mostly pairs on different taps: 1,352 of 1,993 such buffers at the global route of a trial.
- Two effects of the flow's own timing added to every class. Both corners were read with one set of constraints, so
  the fast corner took the slow corner's aged derate (1.134 where sign-off uses 1.05): at the clock tree stage that
  doubled the fast-corner hold TNS (-49 ns against -26 ns). And the shift mode was loaded in the ECO alone. With
  ``scan_en`` free, the timer holds every scan flop's D pin to the Liberty's unconditional hold arc (16.7 ps at the
  fast corner, 7.6 ps under ``SE`` = 0), and the ECO padded these on routed wires: 944 of its 1,200 buffers in the
  trial with the new stitch alone.

Fixes
-----

- Scan chains are stitched again once the tree is built (stage ``4_2_scan_order``). ``scan_chains.py --tree`` walks
  each clock's tree from its port, nearest branch or flop first, so that a chain takes all flops of one leaf before
  the next, and cuts the seven ``clk`` chains at a change of leaf within 2% of equal length. ``scan_order.tcl``
  re-stitches the scan inputs by query from the scan ports and removes the 128 buffers left without loads. Links
  within one leaf went from 2,270 to 7,183, links between taps from 2,939 to 15. The flop-to-flop distance along
  the chains grew from 15.1 to 27.3 mm (placed HPWL +4%).
- Each corner is timed in a mode of its own, with the grade's derates for that corner, from the post-tree repair on
  (``flow/corners.tcl``), and the shift mode is loaded wherever hold is repaired. Hold is repaired to 5 ps, for the
  4 to 6 ps that flat timing of a chip has been seen to lose inside a block.
- Hold repair, and no other step, may use the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (LVT), which the stock cell
  exclusions bar. At the fast corner an ``HB4xp67`` gives about 30 ps for 1.4 times the area of a ``BUFx2`` (11 ps).
  In R2's trial the delay cells did not lower the count, because nearly every failing end was a scan link that
  needed one cell whatever its delay. With the links mended, the ends that are left miss by up to 90 ps, several
  cells' worth, and the delay cells took the final count from 6,055 to 4,450.

An earlier clock for the banks was tried and dropped. Each bank's buffer was moved to the tree net whose arrival gave
its inputs the hold they missed, within the setup slack into the bank less 50 ps. The context banks had the room; the
line-buffer banks have 9 to 50 ps of setup into them (the address from the partition walker) and stayed. Worst slacks
at the clock tree stage, SS / FF (ps):

.. list-table::
   :header-rows: 1

   * - Bank
     - Clock earlier
     - Hold at its inputs
     - Setup into it
     - Setup of read paths
   * - ``g_bank[0]``
     - 55.8 / 25.5
     - -92.6 / -86.0 to -42.9 / -64.0
     - 145.2 to 102.2
     - 491.5 to 546.6
   * - ``g_bank[1]``
     - 22.3 / 10.8
     - -53.6 / -69.2 to -42.4 / -65.7
     - 95.7 to 70.6
     - 541.7 to 552.2
   * - ``g_bank[2]``
     - 69.3 / 27.4
     - -78.5 / -74.5 to +2.8 / -46.4
     - 167.2 to 108.1
     - 555.0 to 604.9
   * - ``g_bank[3]``
     - 39.7 / 20.0
     - -67.0 / -69.7 to -35.1 / -60.3
     - 114.3 to 85.5
     - 488.1 to 522.6

The fast corner gains about half of what the slow corner gains, and the nets that the buffers moved to lie high in
the tree, where their load delayed a whole tap: a port register there then missed hold by 85.7 ps, and the post-tree
repair stopped at -45.8 ps (SS) and -66.3 ps (FF). The banks stay on ordinary repair; their hold buffers are now
about a sixth of the total.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - H1
   * - Hold buffers: scan links
     - 10,969
     - 421
   * - Hold buffers: scan enables
     - 11
     - 9
   * - Hold buffers: macro inputs
     - 1,388
     - 711
   * - Hold buffers: port registers
     - 742
     - 772
   * - Hold buffers: register to register
     - 2,914
     - 2,537
   * - Hold buffers, all
     - 16,024 of 58,982 (27.2%)
     - 4,450 of 47,472 (9.4%)
   * - Hold buffers at global route
     - 14,257 inserted
     - 3,286
   * - Global route, setup WNS (SS)
     - +0.9 ps
     - +0.6 ps
   * - Global route, hold WNS
     - +4.0 ps (SS), -0.3 ps (FF, slow derate)
     - +7.1 / +4.8 ps (SS / FF), +6.3 / +3.8 ps (shift)
   * - Final layout, flow's own timing
     - setup +3.8 ps, hold +5.0 / -1.1 ps (SS / FF, slow derate)
     - setup +4.8 ps, hold +17.1 / +6.4 ps (SS / FF)
   * - Utilization after routing (floorplan 56%)
     - 72%
     - 66%
   * - Signal wire
     - 339,549 um
     - 324,372 um
   * - Clock trunk to final layout (four threads, machine shared)
     - 6 min
     - 12 min (post-tree repair 6.5 min, global route 3 min)

Slack and electrical sign-off on the final layout (``signoff run --only slack,electrical``, 5 minutes)::

    PASS  electrical   19 of 19 items passed, 322 s
    PASS  slack        42 of 42 items passed, 323 s
    figures: period_ns=1.176 setup_slack_ns=0.07608 hold_slack_ns=0.011879

Setup slack in the functional mode is +76.1 / +264.0 / +332.6 ps at SS / TT / FF (R3: +82.3 / +260.5 / +328.5), and
hold slack in both modes +32.0 / +20.0 / +11.9 ps (R3: +20.1 at SS, +8.7 at FF).

The project's checks on the final layout pass: the scan shift through all eight chains of the final netlist against
the chain list of stage ``4_2_scan_order`` (7,772 flops), the floorplan and scan check on the final DEF (chains 1,065
to 1,083 flops and 258), the clock trunk on M6 and M7, SLVT 30.4% (limit 35%; R3 23.5%, since the LVT hold buffers
that left were part of the total), and port registers within 24.6 ps of their clock's mean arrival (window 30 ps).

Notes
-----

- The repair's results move between runs that differ in one setting by up to 1,600 hold buffers at global route
  and several hundred at the final layout. In the chosen set-up the post-tree hold repair stops early (-93.8 ps,
  most ends lack the setup slack that its row moves would take) and the global route repairs the rest, so stage
  counts are judged at global route and on the final layout only.
- The ECO still adds about 1,160 buffers, mostly to bring ends that routing left between 0 and 5 ps back to the
  margin.
- The post-tree repair takes four times as long with four scenes loaded.
- The first global route overflows 529 gcell edges by 647 tracks (R3 rebuilt: 429 by 528), all with free tracks;
  the longer scan links add wire where the hold buffers that left took cell area. Detailed routing, the ECO route
  and the fill check ended with no violation.
- Not run here: the rest of the sign-off (DRC, LVS, IR, clocks and the other checks), the hand-off views, and a
  rebuild on the new netlist. The ``[[inserted]]`` reason in the sign-off configuration still says that the chains
  are stitched after the first global placement.
- Bank hold figures rest on typical-only views and are estimates.
