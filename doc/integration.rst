=================
Integration notes
=================

``avs3_syntax_decoder`` is a hard block with one flat level. These notes give what the chip needs to place it, clock
it, reset it, time its ports and connect its supply. The ports, registers and records are specified in the Interface
specification.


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

The 3,400-cycle budget assumes that the coefficient decoder takes the state on ``coef_tx`` within a few cycles.
Residual decoding starts at the ``coef_tx`` transfer, so every cycle in which ``coef_tx_valid`` waits for
``coef_tx_ready`` counts as LCU time, and a coefficient decoder that stalls its input for long adds those cycles to the
LCU. The conditions under which we measured the throughput are in the specification (Throughput, Measured).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 24 18 46

   * - Clock
     - Function
     - Shift mode
     - Notes
   * - ``clk``
     - 850 MHz (1,176 ps)
     - 100 MHz
     - Pin at the center of the south edge. Drives the core, the bitstream, header and coefficient ports
   * - ``hclk``
     - 400 MHz (2,500 ps)
     - 100 MHz
     - Pin on the lower west edge with the AHB ports. Asynchronous to ``clk``

The block has no generated clocks. Every crossing between ``clk`` and ``hclk`` is inside the block and synchronized
there, so the chip treats the two clocks as asynchronous with no path between them at the block's boundary. The block's
clock insertion delay and the latency of each port register are in its Liberty model.


Resets
======

``rst_n`` is the reset of the whole core clock domain. That domain includes the block's neighbors on ``clk``: the
bitstream source, the coefficient decoder and the header consumer. They must be reset by the same ``rst_n``, or by a
reset that is asserted whenever it is. Otherwise a coefficient decoder that survives a block reset returns an old state
to the next slice, and a source that survives it sends the rest of an old slice.

- ``rst_n`` is asynchronous at the pin and active low. It asserts the core reset at once, so the core is in reset from
  the first ``clk`` edge after ``rst_n`` falls, however short the pulse, and a synchronizer releases it two ``clk``
  edges after ``rst_n`` rises. ``clk`` must run for the block to leave reset. The block needs no pulse width beyond the
  minimum of its synchronizer flops' clear pins, so the neighbors on the same ``rst_n`` set the pulse width.
- ``hresetn`` follows the AHB convention: active low and deasserted synchronously to ``hclk``. It is timed like the
  other AHB inputs and used directly as a synchronous reset, so ``hclk`` must run while it is low.
- Either reset may be applied alone at any time. What each does alone is specified in the Interface specification
  (Resets).


Port timing
===========

The chip owns the external delay of each interface, and the block owns the rest of the cycle less the setup
uncertainty. Both figures hold in both directions, so an input has the block's share from the pin to its first flop and
an output from its flop to the pin.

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
- Every port is registered at the block edge. Port registers are never clock gated and sit within 30 ps of the mean
  clock arrival.
- ``rst_n``, ``scan_mode`` and ``scan_in`` have no functional timing. ``scan_en`` is timed in shift mode.


Hand-off views
==============

The Makefile builds every view from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - The routed block with the kit's cells merged
   * - LEF
     - Abstract with the die outline, signal pins on M4 (east and west) and M5 (south), ``clk`` on M7 and ``hclk`` on
       M6, VDD and VSS as M9 straps, and obstructions over the die on the layers the block uses
   * - Liberty
     - Timing model of the block per corner: SS at 0.63 V and 100 C with the grade's derates for setup and hold, and FF
       for hold
   * - Netlist
     - Routed Verilog netlist with the scan chains stitched
   * - SPEF
     - Parasitics of the routed block per corner
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes, with the grade file written by the grade set-up script, which is
       handed over too

The chip must not route over the block. M1 to M7 carry the block's signals, and M8 and M9 its power grid.


Power
=====

The block's supply pins are its M9 straps, 0.98 um wide, with each net at a pitch of 3.24 um and 0.64 um between
neighbours. Stacked vias reach the cell rails on M1 and M2, and M8 carries a 0.2 um strap over every rail. Each
macro has M5 and M6 straps of its own over it, joined to its M4 supply pins and to the M9 straps.

The block assumes that the SoC's bumps land directly on these straps. Each rail has a bump every 50 um along a row, rows
are 50 um apart, and VDD and VSS alternate along a row and swap places from one row to the next. The supply enters at the
straps under each 16 um pad, which covers four or five straps of its net. The IR analysis uses one alignment of this
pattern to the die: rows at y = 30 um and 80 um, and a VDD bump at x = 27 um in the first row. Other alignments were not
analysed. A bump map without the swap from row to row leaves parts of the die 50 um from the nearest bump of one rail,
and in a trial on the cells of run R1, with 1.2 um M9 straps, it gave about twice the drop on VDD.

The IR limit is 2.5% of the supply per rail. The whole 2.5% belongs to the block, because M9 is the chip's top metal and
no other level lies between the bumps and the block's grid. If the chip adds a redistribution level or feeds the block
through its own grid, the drops add, and the limit must be shared out between that level and the block.

The IR analysis uses the power of the signoff workload with 2 mW per context bank and 1.5 mW per line-buffer bank, and
no other power for the macros (the kit's abstract views state more, and sign-off reads copies without it).


Scan
====

Eight scan chains: chains 0 to 6 on ``clk`` and chain 7 on ``hclk``, shifted at 100 MHz. ``scan_mode`` is 1 in test
and makes ``rst_n`` drive the core reset directly. In function ``scan_mode`` and ``scan_en`` must be held at 0. The chain
lengths and order are in the netlist.


What is estimated
=================

- The cell area, and with it the core and die size, until the first synthesis replaces the estimate.
- Every timing figure on an SRAM path, because the macros' Liberty is typical only, and the macros' hold. These paths
  keep 75 ps of slack beyond the derated figure.
- The macros' power (2 mW and 1.5 mW each), and so the whole power and IR analysis.
- The throughput budget's value statistics. The workload measures the real figures.
- The bin-loop budget, until placed timing replaces it.

Bit-exact conformance of the decoded syntax with the tables of the AVS3 standard has not been checked. The block follows
its own specification, which follows the structure of the standard.

The README gives the measured results against the targets and states whether the block is signed off.
