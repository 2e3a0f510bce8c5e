H4 to H6: clock insertion and hold buffers at their causes
==========================================================

Release 1.0 (run R5) closed with 8,900 hold buffers among 50,342 instances (17.7%) and a mean clock insertion of
295.1 ps at SS (337.7 ps late), which left the chip-level trial on the standalone views 9.4 ps short at the bitstream
inputs and 6.2 ps at ``hdr_ready`` with propagated clocks. This record follows the trials that took both to their
causes on the respin's netlists. Each trial ran the flow from the clock trunk onwards on a placed netlist of the
respin, four to eight threads, and its figures are the router's unless a line names sign-off.

Where the insertion went
------------------------

A timing session on R5's final layout with sign-off's SS parasitics gave the mean arrival at each trunk buffer and
sink (``clk``, SS, midway between early and late)::

    clk_trunk_entry  31.7    clk_trunk_root  67.9    clk_trunk_*  116.5 to 122.7    clk_tap_*  145.3 to 157.3
    tap delay chains up to 309.6 (clk_tap_0_2: one BUFx12 and four BUFx4)
    sinks 7,519: mean 295.1, 277.7 to 364.3; 5,763 behind one of 120 clock gates (up to 229 registers a gate)

Half the insertion was the trunk, and most of the rest the trees below the large clock gates (the header FIFO
entries, the sequencer's CU banks, the walker's levels, the working set), two buffer levels deeper than the ungated
registers. The tap balance then padded every early tap to the latest with chains of buffers. Before the balance the
taps' mean latencies at the clock tree stage spread from 160.8 to 316.6 ps.

The unshared part of the tree is also where the hold misses come from: at SS the capturing clock takes the late
derate of 1.134 and the launching clock the early 0.95, so two registers with 100 ps of tree that they do not share
lose about 18 ps of hold before any skew.

Fixes
-----

- H4 (commit 06ff6dc): clock gates with more than 24 registers are cloned by place before the tree, the context banks
  are clocked one tree level earlier, and the shift mode no longer checks hold on the registers' D pins. On the
  lower-edge netlist of commit 4d34a41 (33,725 cells from synthesis) 88 gates became 278.
- A trunk of ``BUFx24`` in place of ``BUFx16f`` was slower (taps at 168 to 177 ps against 151 to 162 ps at the clock
  tree stage) and was dropped.
- H5: the flow of H4 on the netlist of commit 1d35b35, whose walker registers its last-row flag. Sign-off's slack,
  electrical, equivalence and structure checks were run on its final layout.
- H6 (commit fe18a6b): H5 with no tree below a gate of 24 registers or fewer, so each gate copy drives its registers
  itself, and the leaf trees balanced to 15 ps in place of 25 ps.

Results
-------

Clock tree stage, taps' mean register latency at SS before and after the balance (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Before balance (ps)
     - After balance (ps)
   * - Release 1.0 flow
     - 4d34a41
     - 235.9 to 336.0
     - 310.6 to 336.0
   * - H4
     - 4d34a41
     - 201.4 to 255.7
     - 231.9 to 255.7
   * - H5
     - 1d35b35
     - 198.0 to 275.0
     - 249.8 to 275.0
   * - H6
     - 1d35b35
     - 216.5 to 251.1
     - 222.6 to 251.1

Hold buffers by class (``make hold_buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - R5
     - H4 (ECO stage)
     - H5
     - H6
   * - Scan link
     - 446
     - 1,147
     - 1,372
     - 1,417
   * - Scan enable
     - 4
     - 4
     - 10
     - 5
   * - Macro input
     - 905
     - 392
     - 313
     - 502
   * - Port register
     - 548
     - 837
     - 649
     - 352
   * - Register to register
     - 6,997
     - 2,036
     - 2,652
     - 1,724
   * - All, share of instances
     - 8,900 (17.7%)
     - 4,416 (9.5%)
     - 4,996 (10.7%)
     - 4,000 (8.8%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 flow, 4d34a41
     - H4
     - H5
     - H6
   * - Setup after the post-tree repair (ps)
     - -72.0
     - -27.4
     - -95.8
     - not recorded
   * - Setup on global routes (ps)
     - -80.0, stopped by the gate at -45
     - -37.6
     - -99.5
     - -97.5
   * - Setup and hold (FF) on the final layout (ps)
     - not routed
     - -21.7 / +6.6 (ECO stage)
     - -95.0 / +6.8
     - -90.4 / +6.8
   * - Utilization after routing
     - not routed
     - not recorded
     - 65%
     - 64%

Notes
-----

- The scan-link class grew. Of H6's 1,417 such buffers, 1,017 sit on links between two registers of one gate copy,
  one buffer each; about 460 links between leaves took the rest. A link of one gate copy, timed alone at the scan
  order stage, met hold by 7.5 ps at FF and 33.5 ps at SS, so the routed wires take these links under the 5 ps
  margin. A chain order that walks each tree net's branches before its own registers gave the same chain
  list byte for byte on H6's tree, and was not kept.
- The router's timer and sign-off disagree more than before: on H5's final layout the router read -95.0 ps and
  sign-off's slack check passed with +51.5 ps (``state[33]`` to ``context_q[18]``, 42 of 42 items), where the router
  timed the data path of the worst ``context_q`` path at 1,190 ps and sign-off its own worst at 1,027 ps. In R5 the
  two were 100 ps apart. The gate before detailed routing moved from -45 to -100 ps on this evidence.
- On H5's layout sign-off's equivalence check passed with the gate copies (6 of 6 items), and its electrical (19 of
  19) and structure (7 of 7) checks passed. Nothing else of sign-off was run on the trials, and no views or
  chip-level trial were made from them.
- The lower-edge netlist's worst path at global routing ran from the walker's ``lcu_y`` through the sequencer's
  last-row compare into ``context_q`` (-80 ps at the release 1.0 flow). Commit 1d35b35 registers that flag. The
  following netlists' worst paths run from the sequencer's state and the slice's picture height into
  ``context_q``.
