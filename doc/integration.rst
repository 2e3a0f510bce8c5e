=================
Integration notes
=================

``avs3_syntax_decoder`` is a hard block with one flat level on ASAP7, 161.622 x 115.560 um, with twelve SRAM macros
inside. These notes give what the chip needs to place it, clock it, reset it, time its ports and feed its supply. The
ports, registers and records are specified in the Interface specification, and the plan with its floorplan and clocking
in the block's specification.

These notes are for release 3.0. Its ports, pins, clocks and resets are those of release 2.0, and what changes for
software and the neighbours is listed under Changes against release 2.0 below. Every figure below names the run that
made it. Run R14 is the release run of release 3.0. It rebuilt the block from a clean checkout of commit 8e4ad83,
whose RTL is that of commit 264c9d6, and its layout is release 3.0's (runs/r14_release_3_0_perf1.rst). Synthesis and
layout may use the kit's cells of fractional drive except xp33, and the flow swaps SLVT cells with setup slack to spare
back to LVT after the setup repair on global routes, which leaves 32.8% SLVT on R14's final layout. The figures marked
R14 were read from its layout: the die, the pin spans, the clock trunks, the insertion delay and skew, the mean clock
arrivals, the timing models, the chip-level trial and the scan chains. The port-register offsets, the static IR drop,
the power and the sign-off columns of the chip-level trial come from R14's sign-off. Figures marked R13 come from the
release run before it, on the RTL of commit 607759c, which differs only in PERF1's saturation
(runs/r12_release_3_0_respin.rst). Figures marked R7 come from release 2.0's sign-off run (runs/r7_release_2_0.rst),
figures marked R5 from release 1.0's layout (run R5, commit 33665c4, 154.872 x 110.430 um) and figures marked R3 from
the layout before it. None of these was measured again on R14's layout. They show the method and the order of
magnitude, and may differ on it.


Instances
=========

The chip carries two instances. Each decodes the CU syntax of one 8K60 stream, and together they decode 8K120 by taking
alternate pictures (instance 0 the even pictures, instance 1 the odd ones).

- Each instance has its own bitstream source, coefficient decoder, header consumer and 4 KB AHB window
  (``haddr[11:0]``). The instances share no state and no signal.
- The contexts are reset at each slice, so no syntax state passes from one picture to the next, and the two instances
  can decode overlapping pictures with no ordering between them.
- Each instance's header stream is in decoding order within its pictures. The reconstruction pipeline merges the two
  streams in picture order.
- Each instance has the full 8K60 budget of 6,944 cycles per LCU at 850 MHz, of which it uses at most 3,400 outside
  residual decoding.

The 3,400-cycle budget holds only if the coefficient decoder keeps ``coef_tx_ready`` at 1 in every cycle in which no
handoff is outstanding, so that each transfer happens in the cycle in which ``coef_tx_valid`` rises. This is an
integration requirement of release 3.0. Residual decoding starts at the ``coef_tx`` transfer, so every cycle in which
``coef_tx_valid`` waits for ``coef_tx_ready`` counts as LCU time, and the dense intra LCU with every tool on has no
margin for such waits. The block stays correct with any ready. The conditions under which we measured the throughput
are in the specification (Throughput, Measured).

The block decodes CUs down to 4x4. As in the standard, a CU with a side of 4 pixels is luma only, and the chroma of
its node is coded once by a chroma unit after the node's last luma CU, with a record and a handoff of its own. The
coefficient decoder therefore gets luma-only handoffs and, per such node, one chroma handoff of at least 4x4 pixels a
block, in decoding order (Interface specification, Coefficient decoder handoff). The header consumer tells the three
kinds apart by the tree-type field of the CU header record.


Changes against release 2.0
===========================

The Interface specification (Changes against release 2.0) gives each change in full. In short:

- Software writes the sequence fields into SEQ0 (0x028) and SEQ1 (0x02C) from the sequence header before the first
  slice. Like CFG0 to CFG2 they have no reset, keep their values through an AHB reset, are captured with the command
  and are locked while it is pending or in flight. The bit depth is the header's sample precision, not its encoding
  precision.
- The ID register is unchanged. A driver tells release 3.0 from release 2.0 by reading SEQ0, which release 2.0
  answers with ERROR.
- The tool enables of CFG0 bits 11 to 14 are retired and move to SEQ0. CFG0 bit 19 carries SMVD's per-slice condition.
- A command with a sequence field that the block does not take (an LCU other than 128x128, for example) ends at once
  with error code 5 (unsupported), drops its words through ``bs_last`` and writes its slice end record, so the next
  command starts on its own words. It counts as a finished slice with an error, not as a refused START.
- The CU header record has a new place for the multi-type-tree depth and new fields for DT, per-part ``cbf_y``, IPF,
  PBT, extended AMVR, SMVD and IPCM. A SMVD CU writes one MVD record, which the consumer mirrors for list 1.
- ``coef_tx_data`` has a new layout: the CU position within the LCU, per-part ``cbf_y``, the transform split, the
  raw IPCM planes and their sample precision (bit 84). ``coef_rx_data`` is unchanged.
- The coefficient decoder reads the raw samples of an IPCM CU after its terminating bin, at the precision of bit 84,
  and returns the position after them. Such a CU hands off even when every cbf is 0. A returned position behind the
  end of the raw samples is the bad-position error, and a return that comes before the block has dropped the raw
  words costs LCU time.
- Two kinds of intra LCU take more than 3,400 cycles at one context bin a cycle: 256 intra CUs of 8x8 in a P or B
  slice (about 4,090 cycles), and LCUs dense in intra DT units (about 3,760 to 3,965 cycles at 128 CUs). The
  specification (Throughput, General formula) gives the share at which each passes the limit. They are open, and
  they lie beyond the sustained workload.
- The coefficient decoder must keep ``coef_tx_ready`` at 1 whenever no handoff is outstanding (above).

Known faults of release 1.0
===========================

Release 1.0 decodes three kinds of legal stream wrongly, and a chip that carries it must not rely on it for them:

- A picture whose height is not a multiple of 128 lines, from the first split in its last LCU row. An 8K picture
  (4,320 lines) and a 1080-line picture are such pictures. Release 1.0 splits a node that crosses the lower edge by
  an implicit quad split, where the standard's reference decoder does otherwise.
- A slice with UMVE off in which a CU ends with ``cu_skip_idx`` and the next CU, of another size class, starts with
  ``skip_flag`` at once, when affine is off or that CU has a side under 16 pixels. Its ``cu_skip_idx`` takes the old
  size class's context.
- A slice with a chroma-tree split (a binary split across a side of 8, or an extended-quad split of a node 16 high or
  wide or with a side of 8), from that split on. Release 1.0 codes chroma in every CU below it, where the reference
  decoder codes it once for the node, and it hands over chroma blocks 2 pixels wide.

A functional ECO of both on release 1.0's routed database did not close (run E1): it added 9,975 cells and removed
10,164, setup fell by 194 ps in the router's view, and detailed routing did not converge. Release 2.0 corrects all
three in its RTL. It changes no pin and no pin timing, and the registers stay as they are. What the records and
handoffs carry changes as the Interface specification lists (Changes against release 1.0): CUs of 128x64, 128x32 and
128x16 in the last LCU row, in an I slice a 128x128 CU, with its residual, that reaches below the picture, the
tree-type field of the CU header record, luma-only CUs, and the chroma unit's record and handoff after the luma of
its node.

Release 2.0 decodes only streams with the split parameters of release 1.0 (binary and extended-quad splits up to
64x64, among others) and with IPF, TSCPM, intra DT, PBT, SMVD, extended AMVR and IPCM off, because it cannot see the
sequence header. Release 3.0 takes these fields from SEQ0 and SEQ1 and ends a command with a value that it does not
support with code 5 (unsupported).


Pins
====

The floorplan script gives each interface half of its edge, and the reset and scan ports the middle 24 um of the south
edge. It places the two clock pins at fixed points, and the pin placer spreads the other pins within their regions.
The regions below are those rules on R14's die, and the spans are the pin centres that R14's abstract gives, which the
final DEF confirms.

In R14's abstract the pins on M4 and M5 are 0.024 um wide and reach 0.084 um into the die, and the clock pins on M6
and M7 are 0.032 um wide and reach 0.07 um. The chip must not route signals over the block.

.. list-table:: Pins (positions in um from the die's lower left corner)
   :header-rows: 1
   :widths: 8 28 6 7 29 22

   * - Edge
     - Ports
     - Pins
     - Layer
     - Region, floorplan script's rule on R14's die
     - Span in R14's abstract
   * - West
     - ``bs_valid``, ``bs_data``, ``bs_last``, ``bs_ready``
     - 67
     - M4
     - Upper half, y = 57.78 to 115.56
     - y = 57.9 to 64.2
   * - West
     - AHB ports, ``irq``
     - 88
     - M4
     - Lower half, y = 0 to 57.78
     - y = 0.7 to 57.8
   * - West
     - ``hclk``
     - 1
     - M6
     - A quarter of the die height, y = 28.89
     - y = 28.88
   * - East
     - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - 130
     - M4
     - Upper half, y = 57.78 to 115.56
     - y = 57.9 to 96.0
   * - East
     - ``coef_tx_*``, ``coef_rx_*``
     - 196
     - M4
     - Lower half, y = 0 to 57.78
     - y = 0.7 to 57.8
   * - South
     - ``clk``
     - 1
     - M7
     - The centre, x = 80.81
     - x = 80.78
   * - South
     - ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - M5
     - The middle 24 um, x = 68.81 to 92.81
     - x = 68.9 to 92.8
   * - Top
     - ``VDD``, ``VSS``
     -
     - M8, M9
     - The supply straps, given under Power
     -

That makes 502 signal pins. The north edge has none.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 54

   * - Clock
     - Function
     - Shift mode
     - Notes
   * - ``clk``
     - 850 MHz (1,176 ps)
     - 100 MHz
     - Drives the core and the bitstream, header and coefficient ports
   * - ``hclk``
     - 400 MHz (2,500 ps)
     - 100 MHz
     - Drives the AHB slave and its ports. Asynchronous to ``clk``

The block has no generated clocks. Every crossing between ``clk`` and ``hclk`` is inside the block and synchronized
there, so the chip treats the two clocks as asynchronous with no path between them at the block's boundary.

Trees
-----

Each clock enters through a trunk on M6 and M7 only, from the pin to the last trunk buffer, at single width with
double spacing. The kit has no double width on M6 and M7, and the next width up (0.16 um) cannot pass between the
power grid's via stacks on M6. The ``clk`` trunk runs from the south pin to the core centre on M7 and branches as an H-tree to sixteen tap
buffers. The ``hclk`` trunk runs from the west pin to one tap at the centre of the AHB registers, which in R14 stands
at x = 54.5 um, y = 87.5 um. The tree builder made the leaf trees below the taps. The script on the routed database
(``check_clock_trunk``) found all trunk wire on M6 and M7 in R14, 806.0 um on nine trunk nets (R7: 845.1 um). Other
layers carry only the via stacks within 0.5 um of a pin, which the last column gives.

.. list-table:: Trunk wire by net, R14
   :header-rows: 1
   :widths: 12 36 14 14 24

   * - Clock
     - Net
     - M6 (um)
     - M7 (um)
     - Via access (um)
   * - ``clk``
     - ``clk`` (pin to entry buffer)
     - 4.24
     - 1.22
     - 0.12
   * - ``clk``
     - ``clk_trunk_entry_net``
     - 6.18
     - 56.35
     - 0.21
   * - ``clk``
     - ``clk_trunk_root_net``
     - 81.88
     - 117.25
     - 0.71
   * - ``clk``
     - ``clk_trunk_0_0_net``
     - 43.98
     - 62.18
     - 0.64
   * - ``clk``
     - ``clk_trunk_0_1_net``
     - 43.67
     - 58.72
     - 0.62
   * - ``clk``
     - ``clk_trunk_1_0_net``
     - 46.32
     - 61.63
     - 0.63
   * - ``clk``
     - ``clk_trunk_1_1_net``
     - 46.66
     - 60.38
     - 0.57
   * - ``hclk``
     - ``hclk`` (pin to entry buffer)
     - 1.29
     - 0.16
     - 0.14
   * - ``hclk``
     - ``hclk_trunk_entry_net``
     - 53.09
     - 60.83
     - 0.24

In all, the ``clk`` trunk has 272.9 um on M6 and 417.7 um on M7, and the ``hclk`` trunk 54.4 um and 61.0 um.

The insertion delay is counted from the clock pin to the flops' clock pins, with the grade's derates, late edge. The
skew is the spread of those arrivals. The macros' clock pins are left out here. They join the register tree after it is
built. On R14's layout at SS the latest sink of ``clk`` is a register of the arithmetic decoder, and the latest macro, a
line-buffer bank, is reached 6 ps before it. We ran the skew check's script on R14's routed DEF, with the wires
extracted by the kit's rules.

.. list-table:: Insertion delay and skew, R14 layout, ``check_clock_skew``
   :header-rows: 1
   :widths: 12 10 12 14 14 14 12

   * - Clock
     - Corner
     - Flops
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 8,255
     - 264.1
     - 280.9
     - 304.3
     - 40.3
   * - ``clk``
     - FF
     - 8,255
     - 154.1
     - 164.7
     - 183.8
     - 29.7
   * - ``hclk``
     - SS
     - 298
     - 192.6
     - 197.4
     - 204.5
     - 11.9
   * - ``hclk``
     - FF
     - 298
     - 112.7
     - 117.3
     - 123.4
     - 10.8

Release 2.0 (R7) had a mean ``clk`` insertion of 294.7 ps at SS with 46.3 ps of skew and 175.6 ps with 29.8 ps at FF,
and a mean ``hclk`` insertion of 200.7 ps at SS with 15.5 ps of skew. Release 3.0's trees are 3 to 14 ps shorter on
average, and the ``clk`` skew is 6.0 ps narrower at SS and 0.1 ps narrower at FF. The latest ``clk`` flop is a register
of the arithmetic decoder at SS and one of the AHB slave's ``clk`` registers at FF.

Port registers sit within 18.9 ps of their clock's mean arrival in sign-off (R14, ``clk`` at SS, R13: 27.2 ps, R7: 17.4
ps), inside the specification's window of 30 ps. The ``hclk`` port registers sit within 5.6 ps of theirs. Sign-off's own
bar is the larger of 5% of the period and 30 ps, which is 58.8 ps for ``clk`` and 125 ps for ``hclk``. The timing models
give the clock tree delay without derates, from the pin to the earliest and the latest sink, macros included, for a
rising clock edge at zero input transition. R14's slow model gives 202.4 and 250.3 ps for ``clk`` and 148.8 and 165.6 ps
for ``hclk``, and its fast model 126.9 and 159.8 ps and 94.4 and 105.8 ps (R7's slow model: 205.3 and 262.3 ps for
``clk``, 151.1 and 169.8 ps for ``hclk``). The chip's tree must deliver each clock to the block's pin that much earlier
than to the block's neighbors, so that the neighbors' registers and the block's port registers see the edge together.
The port budgets below assume exactly that.


Resets
======

``rst_n`` is the reset of the whole core clock domain. That domain includes the block's neighbors on ``clk``: the
bitstream source, the coefficient decoder and the header consumer. They must be reset by the same ``rst_n``, or by a
reset that is asserted whenever it is. Otherwise a coefficient decoder that survives a block reset returns an old state
to the next slice, and a source that survives it sends the rest of an old slice.

- ``rst_n`` is asynchronous at the pin and active low. It asserts the core reset at once, so the core is in reset from
  the first ``clk`` edge after ``rst_n`` falls, however short the pulse, and a synchronizer releases it two ``clk``
  edges after ``rst_n`` rises. ``clk`` must run for the block to leave reset. The block needs no pulse width beyond the
  minimum of its synchronizer flops' clear pins, so the neighbors on the same ``rst_n`` set the pulse width. In scan
  mode ``rst_n`` drives the core reset directly.
- ``hresetn`` follows the AHB convention: active low and deasserted synchronously to ``hclk``. It is timed like the
  other AHB inputs and used directly as a synchronous reset, so ``hclk`` must run while it is low.
- While the core is in reset, ``bs_ready``, ``hdr_valid``, ``coef_tx_valid`` and ``coef_rx_ready`` are 0, so no port
  on ``clk`` accepts or offers a transfer. While ``hresetn`` is 0, ``hreadyout`` is 1 and ``hresp`` and ``irq`` are 0.

Either reset may be applied alone at any time.

- A core reset alone abandons the slice in flight, its records in the FIFO, an outstanding handoff and the words in
  the front end. AHB accesses complete normally. The AHB side marks a pending command or a slice in flight as aborted
  and refuses START until it sees the core out of reset. The slice count in slice end records restarts at 0.
- An AHB reset alone returns the registers to their reset values except CFG0 to CFG2, which keep theirs. A slice in
  flight completes on its captured parameters, and its status is written if the AHB side is out of reset when it
  returns. A pending command runs once or not at all, never twice and never on changed parameters.

The outcomes in full, with the cycle counts, are in the Interface specification (Resets).


Port timing
===========

The chip owns the external delay of each interface, and the block owns the rest of the cycle less the setup
uncertainty. Both figures hold in both directions, so an input has the block's share from the pin to its first flop and
an output from its flop to the pin. The shares count from the mean clock arrival at the block's registers, which the
chip's tree must match at the neighbors' registers (see Trees).

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 16 30

   * - Interface
     - Period
     - External delay
     - Uncertainty
     - Block's share
   * - ``bs_*``
     - 1,176 ps
     - 470 ps
     - 35 ps
     - 671 ps
   * - ``hdr_*``
     - 1,176 ps
     - 530 ps
     - 35 ps
     - 611 ps
   * - ``coef_tx_*``, ``coef_rx_*``
     - 1,176 ps
     - 440 ps
     - 35 ps
     - 701 ps
   * - AHB ports, ``hresetn``, ``irq``
     - 2,500 ps
     - 1,250 ps
     - 75 ps
     - 1,175 ps

- The minimum external delay is 0 ps, and hold is checked with 10 ps of uncertainty at SS and FF.
- The block's timing assumes each input driven by a ``BUFx2_ASAP7_75t_L`` and each output loaded with 5 fF (a
  neighbor's input buffer and about 20 um of wire). A longer route at chip level must be buffered there.
- Every port is registered at the block edge, and port registers are never clock gated.
- ``rst_n`` has a bound of one ``clk`` period with no clock latency and no hold check, since it enters only the reset
  synchronizer. ``scan_mode`` and ``scan_en`` are held at 0 in function. The scan ports have 30% of their clock's period
  outside the block in both modes, and ``scan_en`` is timed in shift mode against both clocks.

The slack that sign-off measured on each group is in the chip-level trial's table below.


Scan
====

The block has full scan with eight chains, shifted at 100 MHz. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``.
No chain mixes clocks or ends on a synchronizer's first stage. ``scan_mode`` is 1 through a whole test and makes
``rst_n`` drive the core reset directly. ``scan_en`` selects shift. In function both must be held at 0.

Every scan flop passes its bit on from its inverted output, and a link between two flops can also pass through an
inverter, so a chain's polarity does not follow from its length alone. The table gives it as the chain check found it.
The flow stitches the chains a second time after the clock tree is built, in an order along the tree, so the order of
each chain is the one in the routed netlist.

R14's chain list, which the flow writes when it stitches along the tree, has 1,160 to 1,192 flops on each ``clk`` chain
and 298 on chain 7, 8,551 in all, so a pattern takes 1,192 shift cycles. The chain check passed on R14's routed netlist
with the same lengths, and the table gives what it found.

.. list-table:: Chains, R14 (``make check-scan``)
   :header-rows: 1
   :widths: 16 16 16 52

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0
     - ``clk``
     - 1,182
     - Not inverted
   * - 1
     - ``clk``
     - 1,181
     - Inverted
   * - 2
     - ``clk``
     - 1,169
     - Inverted
   * - 3
     - ``clk``
     - 1,192
     - Not inverted
   * - 4
     - ``clk``
     - 1,160
     - Not inverted
   * - 5
     - ``clk``
     - 1,184
     - Not inverted
   * - 6
     - ``clk``
     - 1,185
     - Inverted
   * - 7
     - ``hclk``
     - 298
     - Not inverted

In R14 that makes 8,551 scan flops. The longest chain sets the shift, so a pattern takes 1,192 shift cycles, and chain
7 is padded for the other 894. Balanced over the same eight chains, the flops would give chains of 1,068 and 1,069 and
1,069 shift cycles a pattern, which saves 123 cycles (10.3%), or 1.23 us a pattern at the 100 MHz shift clock. For
1,000 patterns, with load and unload overlapped, that is 1,193,192 shift cycles (11.93 ms) against 1,070,069
(10.70 ms), so balancing saves about 1.2 ms per 1,000 patterns and instance. Capture cycles are the same in both and
are not counted. The pattern count is not known yet, because no ATPG has been run on the block.

We did not balance, because the saving does not pay for what a mixed chain needs:

- One chain would carry the 298 ``hclk`` flops and about 771 ``clk`` flops, joined by a lockup latch. The two trees are
  far apart (their mean insertion delays differ by 84 ps at SS and 47 ps at FF in R14, see Trees), so the hop between
  the segments is a hold hazard that the latch has to cover.
- The tester must then pulse ``clk`` and ``hclk`` in phase during shift, and the shift constraints must time that hop
  between the two clocks. They treat the clocks as asynchronous in shift too, with a one-period bound and no hold check
  between them, which is correct only while no chain crosses between the clocks.
- The chain stitching, the chain checks and a routed, signed-off layout would all have to be redone.

If the chip concatenates the chains of both instances on one set of scan pins, the shift length doubles in either
arrangement (2,384 against 2,138 cycles a pattern). A ninth scan port pair for ``clk`` would give 1,032 cycles a pattern
with chains on one clock each, but it changes the port list and the pin plan, so we have not taken it either.


Power
=====

The block's supply pins are its straps above the signal layers. M9 carries VDD and VSS straps 0.98 um wide, upright,
each net at a pitch of 3.24 um with 0.64 um between neighbours. M8 carries a 0.2 um strap over every cell rail, on the
rail's net, across the die. Stacked vias reach the cell rails on M1 and M2, and each macro has M5 and M6 straps of its
own, joined to its M4 supply pins and to the M9 straps. The chip must put no other shape on M8 or M9 over the block.

Bumps
-----

The block assumes that the chip's bumps land directly on its M9 straps. Each rail has a bump every 50 um along a row,
rows are 50 um apart, and VDD and VSS alternate along a row and swap places from one row to the next. The supply enters
at the straps under each 16 um pad, which covers four or five straps of its net. The IR analysis uses one alignment of
this pattern to the die: rows at y = 30 um and 80 um, and a VDD bump at x = 27 um in the first row. A bump map without
the swap from row to row leaves parts of the die 50 um from the nearest bump of one rail, and in a trial on the cells of
run R1, with 1.2 um M9 straps, it gave about twice the drop on VDD.

IR budget
---------

The IR limit is 2.5% of the supply per rail. The block takes the whole 2.5%, because M9 is the chip's top metal and no
other level lies between the bumps and the block's grid. It is split as 1.0% from a bump along the M9 straps to the
farthest rail crossing and 1.5% through the stacked vias and the rails to the cell pins. R14's static drop at the
workload is 1.55% on VDD (10.9 mV) and 1.86% on VSS (13.0 mV), at the alignment above (R7: 1.72% and 1.66%).

We also analysed two other alignments, on R3's layout only. The pattern moved by half its pitch (25 um) in both
directions puts three rows on the die. Rows at y = 49 um and 99 um leave the lower line-buffer banks up to 48 um from a
row. R3's worst static drop was 1.46% (VDD) and 1.38% (VSS) at the half-pitch alignment and 1.67% and 1.69% at rows 49
and 99, so on R3 the grid held its 2.5% at each of the three (``runs/ir_alignments.rst``). Neither of the two was
analysed again on a later layout. Other row positions, another pitch and dynamic drop were not analysed.

If the chip adds a redistribution level or feeds the block through a grid of its own, the drops add, and the 2.5% must
be shared out between that level and the block. At R14's figures the block needs 1.86% of it, which leaves 0.64% for
the chip's level at this bump alignment.

Power at the workload
---------------------

At the signoff workload (one 8K60 stream) R14 draws 31.2 mW per instance, and the two instances draw 62.4 mW. Of the
31.2 mW, 20.0 mW are the macros, 5.6 mW the buffers and gates of the clock trees and 0.26 mW leakage (R7: 30.3 mW in
all). The macros' power is the specification's (2 mW per context bank, 1.5 mW per line-buffer bank), not their views',
because those state more and are typical only.


Grade constraints
=================

The long-life grade is a set of constraints that a script derives from the installed kit: 5% OCV on cells and nets at
every corner, the aged late derate of 1.05 x 1.08 = 1.134 on cells at the slow corner, 10% each way and the ageing on
top for macros that have a typical view only, 120 ps maximum transition on data and 70 ps on clocks, and a fanout of
24. The limits are taken no looser than the kit's own.

The chip team runs the script on its own installed kit and keeps the output beside the mode constraints, which source
it from their own folder::

    python3 constraints/make_grade.py --platform $FLOW_HOME/platforms/asap7 -o grade.sdc

- ``--platform`` names the ASAP7 platform (default ``$FLOW_HOME/platforms/asap7``), ``--vt`` the Vt flavours in use
  (LVT and SLVT) and ``--macros`` the macros (``fakeregfile_64x64``, ``fakeram7_256x32``).
- It reads the SS, TT and FF Liberty of the AO, INVBUF, OA, SEQ and SIMPLE cells in each flavour and each macro's
  Liberty. It takes the slow, typical and fast corners from their voltage and temperature, and finds which macros have
  a typical view alone.
- The grade file picks its corner from ``SIGNOFF_ROLE`` or ``SIGNOFF_CORNER`` (set by the sign-off command) or from
  ``GRADE_CORNER`` (``SS``, ``TT``, ``FF``, or ``slow``, ``typical``, ``fast``), as a Tcl or an environment variable.
  With none of them it applies the slow corner's figures. A session holds one corner.
- On a kit that lacks what it needs the script writes nothing and exits 1 with a message that names the file or the
  corner: a missing Liberty folder, a corner with no libraries, a cell group missing at one corner, a macro without
  Liberty, a file that cannot be read (a gzip file cut short, for example), a file that is not a Liberty library or is
  cut short (its braces do not balance), a missing header field or unknown unit, or libraries of one corner that
  disagree on supply and temperature.
- ``make grade-check`` writes the file again from the installed kit and compares it with the committed one. On this
  machine's kit it is the same byte for byte.

We saw the script fail on a copy of the kit without the INVBUF LVT library at SS, given by ``--platform`` and also by
``FLOW_HOME`` through ``make grade-check``::

    make_grade: the SS corner lacks the Liberty of INVBUF LVT in .../platforms/asap7/lib/NLDM

It failed likewise, with exit status 1, on a kit without any SS library, on a gzip file cut short, on a plain file in
place of a library, on a library cut short, and on a kit without ``fakeram7_256x32``.

At chip level the grade's global cell derate reaches the block instance's delay arcs, which is wanted, because the slow
model's clock-to-output arcs carry no derate (see Timing models). It leaves the model's setup and hold checks alone,
which carry the derates already. The macro lines name the kit's macro cells. Where their Liberty is not read, the timer
warns and applies nothing.


Hand-off views
==============

``make views`` builds the set from the final database into the flow's ``views`` folder.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Content
   * - GDS
     - ``avs3_syntax_decoder.gds``
     - The routed block with the kit's standard cells merged. The twelve macros are empty cells, because the kit has
       no layout for them
   * - LEF
     - ``avs3_syntax_decoder.lef``
     - Abstract with the die outline and the 502 signal pins. ``VDD`` and ``VSS`` are made of their M8 and M9 straps
       whole. Obstructions cover the die on M1 to M7 and on the implant layers, and on M8 and M9 they fill exactly the
       gaps between the straps
   * - Liberty
     - ``avs3_syntax_decoder_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model per corner (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), each written in a session that held
       its corner alone, from the functional constraints without their driving cells
   * - Netlist
     - ``avs3_syntax_decoder.v``
     - Routed Verilog netlist with the scan chains stitched, without supply pins
   * - SPEF
     - ``avs3_syntax_decoder_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Sign-off's extraction of each corner where sign-off has run on this layout, else the flow's own extraction for
       every corner. The kit has one set of RC rules, so the three are the same file
   * - SDC
     - ``constraints/func.sdc``, ``shift.sdc``, ``grade.sdc``
     - The constraints of the ``func`` and ``shift`` modes, with the port budgets as numbers, and the grade file that
       the script wrote from the installed kit. They read no file outside their folder

Notes on the views:

- ``make signoff`` builds the views before sign-off runs. Run ``make views`` again after it to hand over sign-off's
  parasitics, which use its own via resistance. The rule says which source each SPEF came from.
- A timing model with the clock port's driving cell counts that cell into every arc (about 25 ps on ASAP7), so the
  models are written without ``set_driving_cell``. With several corners in one session the fast model would take the
  slow corner's clock-to-output, which hides hold at the top, so each corner has a session of its own.
- The flow's constraints count the port budgets from each clock's mean arrival at its registers through a helper of
  the sign-off command. The views' constraints carry that arrival as numbers instead. ``make views`` measures it with
  the helper in each mode at each corner on the final layout, with propagated clocks and the parasitics that go over
  with the views, and writes each port delay as its budget plus the arrival (inputs) or less it (outputs). The
  delays carry ``-network_latency_included``, and each clock gets the arrival as its ideal latency, so the budgets
  count from the same edge whether the clocks are ideal or propagated. The grade file's corner selects the numbers.
- ``make views`` then checks that the mode files read no file outside their folder. It failed on R5's plain copies
  of the flow's constraints::

    check-view-constraints FAIL: .../views/constraints/func.sdc:25: source /opt/signoff/sdc.tcl reads a file not named from .../views/constraints

.. list-table:: Mean clock arrival at the registers, R14 (ps)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 246.5
     - 179.3
     - 146.7
   * - ``hclk``
     - 173.7
     - 128.0
     - 105.4

R14's views were written before its sign-off, so these arrivals rest on the flow's own extraction. The two modes give
the same figures, and at SS they lie within 0.9 ps of the mean that R14's sign-off read (247.4 ps for ``clk``, 173.5 ps
for ``hclk``). On R5's views (``clk`` 295.1 ps at SS) they lay within 0.05 ps. Timed on the block with sign-off's SPEF
at SS, R5's numbers read the inputs about 31 ps better for setup and 36 ps better for hold than sign-off's constraints,
and the outputs worse by the same amounts. The helper counts from one register near the mean, taking its late arrival
for setup and its early arrival for hold, while the numbers take the mean, which lies midway. R5's worst slack at SS
stayed positive with the numbers (setup +104.3 ps, hold +33.3 ps, against +80.9 ps and +33.3 ps with the flow's
constraints in the same session).

Timing models
-------------

The router writes the models with its own timer, as the flow sets it for sign-off. We compared R3's slow model with
models written in trial sessions, one with the grade's derates removed and one without the router's sign-off margin.
The trial sessions were not repeated on later views, so the trial figures below are R3's.

- The setup and hold checks at the inputs carry the grade's OCV and aged derate. The setup check at ``bs_valid`` is
  275.3 ps, and 206.3 ps without the derates.
- The clock-to-output arcs carry neither (``bs_ready`` 465.0 ps, and 463.6 ps without the derates), and the clock tree
  arcs neither (235.4 and 332.8 ps in both). The chip's grade file derates them at the top.
- Release 1.0's models carried the router's margin on late data and on coupling, which sign-off does not apply. The
  slow session read the block's worst setup slack as +4.8 ps where R3's sign-off read +82.3 ps. Release 2.0's views'
  sessions read the layout as sign-off does (``tools/pnr_views.tcl``), so the models carry no such margin. On R14 the
  slow model's setup lies within 15.1 ps below and 47.2 ps above sign-off's at the ports with ideal clocks (next
  section). Release 3.0's flow aims every stage at the same reading, and on R14's final layout the router read setup
  +20.1 ps where sign-off reads +31.9 ps (R7, whose stages kept the margin: -98.3 ps against +56.3 ps).
- The macros have typical Liberty only, with the grade's 10% and ageing on top. Every model figure that passes a macro
  (internal paths, the minimum period, the clock tree delay to the banks) is an estimate.

Chip-level trial
----------------

``make chip-level-timing`` tries the views as a new user would. A fresh OpenROAD session reads the kit's technology and
cell LEF, the kit's Liberty at one corner (slow unless ``CHIP_CORNER`` names another) and the views alone. It checks
that every signal pin of the abstract is a pin of the model with the same direction and the other way round, writes a
top with one instance of the block, each pin on a top port of its own name, and reads the functional constraints of the
views at the top. Drivers, loads, external delays, clocks and the grade then apply as the block's constraints state
them. It reports the worst slack of each port group twice: with the clocks ideal, as the constraints leave them, and
with the clocks propagated through the model's clock tree. In both readings the constraints place the neighbours' edges
at the block's mean arrival. Beside each it puts sign-off's worst slack of the same ports at the same corner. It first
checks that the constraints read no file outside the views, and it fails on a missing view, a pin that the abstract and
the model do not share, a missing sign-off timing report, a port group without figures, or a negative slack with ideal
clocks. Without a sign-off folder (``CHIP_SIGNOFF=``) it leaves the comparison out. With the sign-off helper made
unreadable it gave the same tables on R7's views as with it. On R5's plain copies of the flow's constraints the session
stopped at ``invalid command name "at_mean_arrival"``. We saw it fail on a views folder without the LEF (``no view
.../avs3_syntax_decoder.lef``) and on a model with ``irq`` renamed (``pin irq of the abstract is not in the timing
model``).

.. list-table:: Slack at SS (ps), R14 views, slow model, and R14's sign-off
   :header-rows: 1
   :widths: 24 6 12 12 12 12 11 11

   * - Port group
     - Pins
     - Setup, ideal
     - Hold, ideal
     - Setup, propagated
     - Hold, propagated
     - Setup, sign-off
     - Hold, sign-off
   * - Bitstream inputs
     - 66
     - +146.8
     - +92.8
     - +120.1
     - +66.2
     - +99.6
     - +39.5
   * - ``bs_ready``
     - 1
     - +380.5
     - +217.8
     - +354.2
     - +190.8
     - +393.3
     - +214.8
   * - ``hdr_ready``
     - 1
     - +84.8
     - +137.6
     - +58.1
     - +110.9
     - +38.4
     - +78.6
   * - CU header outputs
     - 129
     - +378.5
     - +84.3
     - +352.3
     - +57.6
     - +389.4
     - +84.7
   * - Coefficient inputs
     - 98
     - +167.4
     - +96.6
     - +140.7
     - +70.0
     - +128.6
     - +44.9
   * - Coefficient outputs
     - 98
     - +452.1
     - +96.7
     - +425.9
     - +70.0
     - +463.3
     - +97.4
   * - AHB inputs
     - 53
     - +794.5
     - +60.4
     - +783.7
     - +49.0
     - +780.0
     - +30.3
   * - AHB outputs
     - 35
     - +915.9
     - +92.2
     - +904.5
     - +81.4
     - +931.0
     - +99.4

Every group meets with both readings of the clocks. The closest setup is at ``hdr_ready`` (+84.8 ps ideal, +58.1 ps
propagated), and the closest hold at the AHB inputs (+49.0 ps propagated). With ideal clocks the timer takes the
model's clock tree delay off its arcs, so the top's edge stands at the block's registers as in the budgets, but it
counts from the earliest or the latest sink rather than from the port register's own arrival. Hold at the block's
inputs must not be judged with ideal clocks.

With propagated clocks the grade's OCV reaches the block's whole insertion delay, which the neighbours' registers do
not share, so every group loses 11 to 27 ps of setup and as much of hold against the ideal reading. The slow model
gives 202.4 to 250.3 ps from the ``clk`` pin to the earliest and the latest sink (R7: 205.3 to 262.3 ps, R5: 248.0 to
348.3 ps, where the bitstream inputs missed by 9.4 ps and ``hdr_ready`` by 6.2 ps with the flow's aim).

The last two columns are R14's sign-off of the same ports at the same corner, which the trial printed when given
sign-off's folder. With ideal clocks the slow model's setup lies between 15.1 ps below and 47.2 ps above sign-off's
(R7: 19 ps below and 59 ps above), and its hold between 7.3 ps below and 59.0 ps above.

.. list-table:: Slack at FF (ps), R14 views, fast model, and R14's sign-off
   :header-rows: 1
   :widths: 24 6 12 12 12 12 11 11

   * - Port group
     - Pins
     - Setup, ideal
     - Hold, ideal
     - Setup, propagated
     - Hold, propagated
     - Setup, sign-off
     - Hold, sign-off
   * - Bitstream inputs
     - 66
     - +409.1
     - +58.7
     - +398.0
     - +34.9
     - +390.4
     - +26.1
   * - ``bs_ready``
     - 1
     - +537.8
     - +116.5
     - +514.2
     - +105.2
     - +528.7
     - +114.1
   * - ``hdr_ready``
     - 1
     - +340.4
     - +82.4
     - +329.3
     - +58.6
     - +321.4
     - +62.4
   * - CU header outputs
     - 129
     - +520.3
     - +40.0
     - +496.7
     - +28.9
     - +510.7
     - +39.4
   * - Coefficient inputs
     - 98
     - +436.7
     - +57.5
     - +425.6
     - +33.7
     - +422.3
     - +22.9
   * - Coefficient outputs
     - 98
     - +591.4
     - +45.2
     - +567.8
     - +34.0
     - +581.8
     - +44.7
   * - AHB inputs
     - 53
     - +965.7
     - +40.0
     - +962.0
     - +30.3
     - +964.5
     - +22.0
   * - AHB outputs
     - 35
     - +1,053.6
     - +43.7
     - +1,043.9
     - +39.9
     - +1,054.5
     - +47.3

At the fast corner every group meets both ways as well. The closest hold is +28.9 ps at the CU header outputs with
propagated clocks, where sign-off reads +39.4 ps, and sign-off's closest is +22.0 ps at the AHB inputs, where the model
reads +30.3 ps (fast model: 126.9 to 159.8 ps of ``clk`` tree). With propagated clocks the model's hold lies 8.3 to
10.9 ps above sign-off's at the inputs, except 3.8 ps below it at ``hdr_ready``, and 7.3 to 10.7 ps below it at the
outputs (R7: between 10 ps below and 12 ps above at the inputs).

In release 1.0 the models were written with the flow's own timing aim, which puts a 15% margin on late data and
couples neighbouring wires, and they read 23 to 125 ps below sign-off (R5). Written so on R7's layout they read 96 to
192 ps below it. The shift mode's constraints were read at the top with the slow model on R5's views only.

The typical model, the netlist and the SPEF were not tried at chip level, and the LEF and GDS were read but not placed
in a chip or merged with one.


Estimates and open items
========================

- Every timing figure on an SRAM path, the macros' hold and the clock tree delay to the banks rest on the macros'
  typical-only Liberty with the grade's derates. These figures are estimates, also in the timing models.
- The macros' power (2 mW and 1.5 mW each), and so the whole power and IR analysis, are estimates.
- The IR analysis used one alignment of an assumed bump pattern on R14's, R13's, R12's, R10's, R7's and R5's layouts,
  and three on R3's. The chip's real bump map must be checked against the block's grid.
- The timing models' clock-to-output arcs need the grade file at the top to carry the derates.
- With propagated clocks and the chip's OCV on the block's unshared insertion, R14's slow model meets every port group,
  the closest with +58.1 ps at ``hdr_ready`` (R13: +109.4 ps, R7: +90.2 ps). Release 1.0's model read -9.4 ps at the
  bitstream inputs and -6.2 ps at ``hdr_ready``.
- The GDS holds the macros as empty cells, since the kit has no layout for them.
- The views' port delays count from the mean arrival, where sign-off counts setup from a register's late arrival
  and hold from its early one. On the block at SS they read the inputs 31 ps (setup) and 36 ps (hold) looser than
  sign-off, and the outputs tighter by as much (see Hand-off views).
- No ATPG has been run on the block, so its pattern count and test time are not known.
- The decoded syntax has been set beside the AVS3 reference decoder's parsing (specification, Comparison with the
  reference decoder), and every element agrees but the arithmetic engine and the initial context values, which are
  the block's own as the requirements fix them. So the block does not decode a stream of a conforming encoder bit for
  bit.

The README gives the measured results against the targets and states whether the block is signed off.
