=============
Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets. The faults below were confirmed, and the plan was fixed before the
specification and the RTL were written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A run of one-bin flags (split flag 0, skip, direct, UMVE, affine) needs the next element's context from a bank
       two bins ahead. The working set of the current and next element misses it, giving one or two bubbles three
       times a CU, 480 to 960 cycles on a 160-CU LCU
     - serious
     - Contexts of one-bin elements and all partition contexts are resident in flops for the slice. The working set
       covers both possible next elements
     - ``test=flags`` and ``test=repeat``, which hold ``cu_gap_max`` to 3 in every slice, and ``test=workload``
   * - R2
     - A repeated element reads a stale context: the PUs of a DT CU, list 1 MVDs after list 0, and a binary-split
       child sharing its parent's split context load a copy before the previous update. The slice decodes wrongly
       from that bin
     - serious
     - One live copy of each context: four-way next-context select, tagged working set written through to the banks,
       and forwarding in the bank wrapper
     - ``test=repeat``, including a bank read one cycle before a write of the same word completes
   * - R3
     - At 8.75 bins a CU, 3-cycle gaps, 4-cycle handoffs and 2.5 cycles of realignment, an LCU passes 3,400 cycles
       above 183 to 211 CUs. 256 coded 8x8 intra CUs took 4,700 cycles
     - serious
     - Handoffs of one cycle each way with the state loaded straight into the engine, realignment as a pointer move
       within the buffer, back-to-back CUs. The budget covers a mixed, a dense intra and a dense skip LCU
     - ``test=workload`` (``lcu_cycles_max``), ``test=coef_stall``, and the throughput script at FIFO depths 8 and 14
   * - R4
     - The bin decision drives about 200 loads, and the sequencer and working set were placed 45 um from the engine.
       Buffering and wire take about 150 ps of the 1,025 ps loop budget at SS
     - serious
     - Engine, resident contexts, working set, candidate muxes and bin-dependent next-state logic form one placement
       group. The loop budget is written in ps. As built, registered copies of the decision serve the write-back
       select and the retire stage, and the decision drives the lookahead state select in its own cycle through
       buffers that synthesis adds. This remains a known weakness to be judged on placed timing
     - Signoff setup timing at SS, and the placement run record in ``runs/`` with the worst bin-loop path
   * - R5
     - The four-phase crossings hang or misfire after a reset of one side. A START during a core reset leaves the
       request high and the acknowledge low. An AHB reset just after a START clears the parameters while the core
       captures them. A status handshake cut by an AHB reset freezes status and ``irq``
     - serious
     - Each domain's reset state crosses to the other and is held until seen. Pending requests are dropped and marked
       aborted, a START during a core reset is refused, and the parameter holding registers have no reset
     - ``test=core_reset``, ``test=ahb_reset`` and ``test=crossing`` (each reset at each phase of both handshakes, a
       reset shorter than the synchronizer latency, a good command after each), and the signoff crossing check
   * - R6
     - With ``hresetn`` through a two-stage synchronizer, the first address phase after reset is sampled while the
       slave is still in reset and completed with OKAY. The write is lost
     - serious
     - ``hresetn`` is deasserted synchronously to ``hclk`` and used directly. Only the core's copy is synchronized
     - ``test=ahb_reset`` (a write and a read in the first ``hclk`` cycle after reset) and ``test=registers``
   * - R7
     - ``scan_en`` held by case analysis in both modes is never timed, which the signoff constraint check fails
     - serious
     - In shift mode only ``scan_mode`` is held. ``scan_en`` is timed and has its own buffer tree
     - Signoff timing in the shift mode, and the scan shift simulation
   * - R8
     - A core reset with a handoff outstanding leaves the coefficient decoder holding its return, and the next slice
       takes it as its own. The bitstream source likewise keeps sending the old slice
     - serious
     - ``rst_n`` is the reset of the whole core clock domain, the neighbors included, and the integration notes say
       so. The pin asserts the core reset asynchronously, so the core is in reset whenever its neighbors are,
       however short the pulse
     - ``test=core_reset``: a core reset mid-slice with a handoff outstanding and the bench's neighbor models reset,
       then a good slice
   * - R9
     - Nothing stops the block at ``bs_last``. A corrupt residual returning a position 20,000 bits on drops about 281
       words of the next slice, and a truncated slice hangs the engine
     - serious
     - The front end never reads past ``bs_last``. Overrun, a bad position, a missing end and trailing data end the
       slice with an error code and ``irq`` and drop words through ``bs_last``
     - ``test=errors``: a truncated, a corrupt, a padded slice and one with a missing end, each followed by a good
       slice
   * - R10
     - A dense 8x8 skip LCU writes a header every 6 to 7 cycles against a consumer at 8, so the FIFO fills at any
       depth from 8 to 14 and later gaps exceed 3 cycles. A gap figure that leaves out full cycles hides this
     - serious
     - None is possible, because the consumer is slower than the decoder. ``cu_gap`` leaves out full cycles for that
       stated reason, and ``cu_gap_raw`` counts them and is reported beside it
     - ``test=workload`` prints both figures. The throughput script at FIFO depths 8 and 14
   * - R11
     - Port data registers behind clock gates sit 45 to 84 ps off the mean clock arrival, outside the 30 ps window for
       port registers
     - serious
     - Port registers are never gated. They use enables on the D side
     - Sign-off clock check
   * - R12
     - A grid fed along every M9 strap shows almost no drop and hides where the current enters
     - serious
     - The grid is fed at the bump points (each rail on a 50 um grid, under 16 um pads). The whole 2.5% belongs to the
       block, because the bumps land on its M9, the chip's top metal
     - Signoff IR check with those sources, recorded with the routed run in ``runs/``
   * - R13
     - The macros' views are typical only and the kit slows 1.30 to 1.39 from TT to SS, so SRAM reads may be 75 ps
       slower than derated. The die, not the core, was sized at 56%, and about 4,500 hold buffers at macro inputs were
       not counted
     - minor
     - SRAM outputs go straight into flops with 75 ps of extra slack, and their figures are estimates. The core is
       sized at 56% with the hold buffers counted, and pin channels are at least 14 um wide
     - Signoff setup timing of the SRAM paths, the floorplan check in CI, and the placement run record in ``runs/``
   * - R14
     - A register behind a clock gate whose enable ignores reset never takes its synchronous reset, so ``irq`` starts
       at 1 from an all-ones state
     - minor
     - Every gate's enable includes its domain's reset, except the gates of CFG0 to CFG2 and of the status snapshot,
       whose registers have no reset by design
     - The four-state simulation after reset, gate-level simulation from all ones, and ``test=registers``

A second review of the plan, made on the same terms after the first full layout, raised the cases below. Each was
worked on the design as built with a directed test or a bench check, and the outcome is given.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - A 16x16 block is split into four 8x8 CUs. CU0's bottom edge is still queued when the entries above CU2 are read
       during CU1. If only the current CU's own fields were bypassed, the line buffer would return the CU above the
       whole block, and CU2 would take a wrong context index
     - serious as raised, not confirmed
     - None needed for the case: every read is compared with the incoming edge and both queued edges, youngest first.
       The check found a smaller fault: in the first cycle after a slice command a read issued for the old slice's last
       node stood in for the new slice's first node (masked by availability). That read is now dropped
     - Core checks in ``make bench``: a copy of the above line updated at each edge handover, compared with every entry
       returned (837 reads served from a queued edge over the ten runs). No run queues two edges at once, so the
       youngest-first order is not exercised
   * - R16
     - A slice ends, normally or on an error, with an adapted bank word in the working set or a write-back pending.
       If the next slice's initialization left the tags or the write-back, that slice would decode with the old
       probability
     - serious as raised, not confirmed
     - None needed. The slice command clears the class tag and every slot, and a write-back is a pulse in the cycle
       after its bin, which comes before any command is accepted
     - Core checks: bank writes during initialization, the slice of every write-back, no valid slot at a slice's first
       bin, and a live copy of every context compared at each bin. ``test=errors`` has a slice ending on an error
       mid-CU and one ending normally, each followed by a slice whose first CU uses adapted words of the same class
   * - R17
     - A command raises its request, and ``hresetn`` falls before the next ``hclk`` edge. If the reset opened the
       clock gates of CFG0 to CFG2, they would load whatever ``hwdata`` carries while the core captures them, and
       the slice would run on changed or mixed parameters
     - serious as raised, not confirmed
     - None needed. The gates of CFG0 to CFG2 open only for a committed CFG write, from registered write state that
       the AHB reset clears, and never for the reset
     - ``test=ahb_reset``: a reset from each of six ``hclk`` edges after START, at four phases, with writes of other
       data on the bus during it; CFG0 to CFG2 are read back and the slice runs once on them or not at all
   * - R18
     - A banked intra mode is loaded while a one-bin ``mpm_flag`` decodes and waits two bubbles, so 256 dense intra CUs
       pass 3,400 cycles
     - serious as raised, not confirmed for intra
     - None needed for intra: ``mpm_idx`` is resident, and a dense intra LCU keeps one size class, so it has no reload
       (at most 2,913 cycles, now 2,905). The check found UMVE and affine merge CUs waiting up to four cycles after a
       class change, against the specification's two. Words now reload in the order of need
     - Core checks: B1 only within a reload and at most two cycles a CU, in every run; ``test=workload`` per LCU
   * - R19
     - After an AHB reset alone, software starts a new command while an older slice still runs. If the START were
       taken, the older slice's status and ``irq`` would be taken as the new command's, with the older error code
     - serious as raised, not confirmed
     - None needed. After the reset, busy reads 1 while the older slice runs, so a START is refused. The older
       slice's status is written as usual, or lost if it ends in the reset, and a START after it runs normally
     - ``test=ahb_reset``: START 0, 3 and 20 cycles after the reset with a slice in flight, and a slice that ends
       inside the reset, with every STATUS field, IRQ_STATUS and ``irq`` checked at each step

The specification was changed to the standard's split rules, which allow CUs of 4 pixels in either dimension. The
changed specification was reviewed on the same terms before the RTL was changed, by a reader who had only the
requirements and the changed specification. The faults and ambiguities below were raised, and the specification was
fixed before the RTL change was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R20
     - Every 8x8 node now codes ``bet_split_flag``, so an I slice of 256 CUs of 8x8 takes about 3,300 cycles, and
       three 8x8 nodes split into 4x4 CUs (265 CUs) pass 3,400. Fine intra detail is where such CUs appear
     - serious
     - No design at one bin a cycle decodes every LCU that the syntax allows within 3,400 cycles. The specification
       gives, from its formula, the CU counts at which each dense kind passes 3,400 cycles and the consumer's own
       limit, and states that LCUs beyond them are outside the sustained workload. This part of the throughput
       requirement is open for such LCUs and is listed in the README
     - ``test=workload`` (``lcu_cycles_max``), with LCUs of 4-pixel CUs
   * - R21
     - A 4x4 CU with ``cbf_u`` 1 hands over a 2x2 chroma residual, and a 4x16 CU a 2x8 one. The standard codes the
       chroma of such CUs once for their parent node, and the interface did not say that these blocks occur
     - serious
     - The Interface specification now states that chroma blocks 2 pixels wide or high are handed over. The
       standard's separate chroma tree is not taken over, and the difference is listed as open
     - ``test=small``: handoffs of 4-pixel CUs with chroma ``cbf`` compared with the reference model
   * - R22
     - A 4x4 CU sends log2 width 2 on ``coef_tx``, but the interface gave the range as 3 to 7
     - moderate
     - The range is now 2 to 7
     - ``test=small``
   * - R23
     - The budget of the mixed inter LCU was not recounted, although its 8x8 CUs now code a split flag and split
       16x16, 16x8 and 8x16 nodes code more split bins
     - moderate
     - The partition bins of the mixed tree were recounted under the new rules, with the new margin and expected
       maximum
     - ``test=workload``
   * - R24
     - The workload's LCUs with 4-pixel CUs were not specified, so their share and result could not be checked
     - moderate
     - The specification names the kind, its CU counts and budget, and the largest count that the workload holds
     - ``test=workload``
   * - R25
     - Bubble B4 was bounded at three cycles and counted in the CU gap, which allows a gap of 4. Small CUs end at most
       every three cycles, and no case of two queued edges during a run of 4x4 CUs could be built from the text
     - minor
     - B4 is bounded per edge width (one cycle behind an edge of 32 pixels or less, two behind 64 pixels, three only
       behind the 128-pixel edge of a whole-LCU CU), and the text says that it needs reads to the banks of a queued
       edge
     - ``test=small``, core checks (queued-edge counts)
   * - R26
     - The measured section said that the dense kinds match the budget's tree, which now has 341 partition bins, not 85
     - minor
     - The measured figures are given for the new syntax
     - ``test=workload``
   * - R27
     - The text said that the splits which code the prediction-mode constraint are exactly those with children under
       64 pixels, which a binary split of a 4x8 node contradicts
     - minor
     - Reworded: every CU under 64 pixels lies below one of those splits, so its constraint is decided
     - ``test=small``
   * - R28
     - At a picture height of 1,080 or 4,320 lines the standard splits a node at the lower edge by an implicit
       horizontal binary split, and this block by a quad split, so the trees and bins differ
     - serious
     - Not changed. The quad split at the lower edge stays, and the difference is listed as open in the
       specification and the README
     - none; listed open
   * - R29
     - Ambiguity: does the working set switch class when a split fixes the sizes of its children, or when each CU
       becomes current? The B1 counts differ
     - minor
     - When the CU becomes current
     - Core checks (B1 only after a class change, at most two cycles a CU)
   * - R30
     - Ambiguities: whether the resume cycle after a full FIFO is in ``cu_gap``, whether split bins between two CUs
       count as the next CU's bins in the 3-cycle gap, and whether a CU's right edge takes a place in the two-edge
       write queue
     - minor
     - Stated in the specification: the resume cycle counts in ``cu_gap`` and the full cycles do not, cycles of
       partition bins are left out of the gap, and only bottom edges wait in the queue (the left column is written in
       place)
     - ``test=workload``, ``test=small``

Release 1.0 and ECO 1
---------------------

A read of release 1.0 found one fault in function and two in the hand-off. The first is fixed by ECO 1, a functional
ECO on the released database, which did not close (run E1). A reader who had only the requirements and the changed specification
then worked concrete cases through ECO 1 and found the faults from R34 on.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R31
     - An 8K picture is 4,320 lines high, so its last LCU row holds 96 lines and every LCU in it crosses the lower
       edge. The block splits such a node by an implicit quad split and the reference decoder otherwise, so from the
       first split in that row the block parses bins that the encoder did not code, and the rest of the slice
       decodes wrongly (R28 left this open)
     - serious
     - ECO 1 takes the reference decoder's rule at the lower edge (specification, The picture's lower edge)
     - ``test=lower_edge`` at picture heights of 4,320, 2,160 and 1,080 lines and last LCU rows of 8 to 64 lines,
       seen to fail on the release 1.0 RTL; the workload with an 8K picture's last LCU row
   * - R32
     - The hand-off constraints count the port budgets through a helper of the sign-off command, which a chip team
       does not have, so the views' constraints cannot be read alone
     - minor
     - ``make views`` writes constraints that stand alone, with the budgets as numbers from the final tree
     - The chip-level trial, which reads only the views
   * - R33
     - Mean clock insertion is 338 ps at SS (earliest 316 ps), 29% of the period, in a block 155 um wide. The chip's
       OCV on that unshared insertion makes the bitstream inputs miss by 12.5 ps and ``hdr_ready`` by 9.2 ps at the
       chip-level trial with propagated clocks
     - minor
     - Not changed by the ECO, which keeps the clock tree. Less insertion is work for the next respin
     - The chip-level trial with propagated clocks
   * - R34
     - The rule matches the reference decoder only for a stream whose ``max_bt_size`` is 64. The reference encoder's
       own configurations use 128, which allows binary splits of 128x32, 128x16 and 128x128 nodes, so such a stream
       decodes wrongly at the edge and inside the picture
     - serious
     - Not changed: the limit is release 1.0's and the slice command does not carry the parameter. The
       specification, the Interface specification and the integration notes state the supported split parameters as
       a stream requirement
     - none; stated as a requirement on the stream
   * - R35
     - In a P or B slice with 96 or 112 lines in the last LCU row, an inside 128x64 node split horizontally gives two
       128-wide CUs back to back with no split bin between them. Two 2-bin skip CUs then queue two 128-pixel bottom
       edges, and the CU gap reaches the limit of 3 or passes it
     - serious
     - A CU whose bottom edge reaches the picture's last row writes no line-buffer edge, and an edge with the same
       first column and width as the newest queued edge replaces it (specification, The picture's lower edge). The first rule alone left
       the gap at 4 for the two inside CUs, so the second was added
     - ``test=lower_edge`` slices with UMVE and affine off, which hold ``cu_gap_max`` to 3; the core checks of
       ``make bench``
   * - R36
     - The reference decoder gives the split flag of every 128x128 node in an I slice a context of its own, and the
       ECO uses ``QT + n`` at the crossing LCU
     - minor
     - Release 2.0 gives the 128x128 node of an I slice the context ``QT + 3``, at the lower edge and inside the
       picture, as the reference decoder does (specification, Comparison with the reference decoder)
     - ``test=syntax``, slice ``intra_residual``, seen to fail on the release 1.0 RTL
   * - R37
     - After a crossing 128x64 node's ``split_dir_flag`` the next node depends on that bin through a chain of
       implicit splits, which release 1.0 never had behind a decoded bin
     - minor
     - The specification states what the chain costs (specification, Measured)
     - ``test=lower_edge`` with both bin values at every crossing 128x64 node
   * - R38
     - Two statements of release 1.0 no longer hold (every child keeps an aspect ratio of 8 or less, the node at the
       lower edge is square), and the patch must carry the model and the stream generator too
     - minor
     - Stated in the ECO section, which holds where the two disagree. The patch carries the model and the generator
     - ``python3 model/check_model.py`` on the patched copy
   * - R39
     - The listed heights leave out last LCU rows of 24 and 40 lines, where a 128x8 node would follow an inside 128x16
       or 128x32 CU
     - minor
     - Added to the directed cases
     - ``test=lower_edge``
   * - R40
     - New shapes reach the ports (CUs of 128x64, 128x32 and 128x16, and a 128x128 CU and residual that reach below
       the picture), and the Interface specification and integration notes say nothing of them
     - minor
     - Both describe what ECO 1 changes at the ports
     - ``test=lower_edge``

Run E1 and the respin
---------------------

A read of run E1 and of release 1.0's specification found that the ECO route is closed, that parts of the syntax
still differ from the reference decoder, and that the CU gap at the smallest FIFO depth rested on an argument that no
run had tested. Release 2.0 is a respin with the RTL reopened.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R41
     - An I-slice 8x8 node split into four 4x4 CUs codes chroma in each CU, so the block parses four chroma modes and
       four pairs of chroma cbf where the reference decoder parses one of each for the node after the last luma CU.
       From that node on, a conforming stream decodes wrongly, and the coefficient decoder is handed chroma blocks
       2 pixels wide
     - serious
     - The chroma tree as the reference decoder codes it: luma-only CUs below the split, one chroma unit for the node
       after them, with the tree type in the CU header record, the handoff order, and no neighbor entry from the
       chroma unit (specification, Chroma tree; Interface specification, Changes against release 1.0). No port
       changes
     - ``test=chroma_tree``: every chroma-tree split of the split rules (binary splits across a side of 8,
       extended-quad splits of nodes 16 high or wide or with a side of 8) in I, P and B slices, both values of
       ``cons_pred_mode_flag`` where the split codes it, intra and inter chroma units, at LCU and picture edges
       including the lower edge, with and without a chroma residual, each seen to fail on release 1.0's RTL (run C1).
       The bench fails any handoff of a chroma block under 4 pixels in every run. The quad split of an 8x8 node that
       the reference decoder's test names is never allowed here and has no case
   * - R42
     - The specification said that its syntax follows the structure of the standard, but it was never set beside the
       reference decoder's parsing element by element. R31 and R41 were differences of that kind, found late, and each
       desynchronizes every later bin of the slice
     - serious
     - A table in the specification (Comparison with the reference decoder) gives each element's presence condition,
       order, binarization and context selection beside the reference decoder's. 25 differences were fixed in the
       RTL, model and generator; the DT partitions stay open with their failing case, and the engine and the initial
       context values stay the block's own, as the requirements fix them
     - ``test=syntax``, one slice for each fixed difference, all seen to fail on release 1.0's RTL
       (run S1, ``runs/s1_syntax_differences_before.rst``)
   * - R43
     - At FIFO depth 8 the workload's ``cu_gap_max`` is 3, the limit, and a CU two back with three records (a CU header
       and two MVD records) in a full FIFO could make it 4. No run or proof settled it
     - minor
     - A directed run of that case. It gave 4 at depths 8 and 14, because each record of the CU two back that entered
       the FIFO after the previous CU ended counted one cycle of the gap (specification, Measured). The record path
       was changed: the FIFO takes all records of a CU, an LCU header or a slice end in one cycle once it has room for
       all of them, from registered room flags, and the cycles without that room are left out of the gap. The run
       gives 3 at both depths, and at most 2 where the three records of the CU two back wait
     - ``test=fifo_full`` of ``scripts/run_bench.sh throughput``, which fills the FIFO behind each bi-predicted CU of
       the workload at depths 8 and 14 and fails above 3; the workload at depths 8 and 14; the core checks, which
       fail when a CU's records enter the FIFO in more than one cycle
   * - R44
     - ECO 1 on the routed database copies 7,924 gates and removes 10,164 cells of 50,342, into a layout at 66.8% with
       no spare cells. Setup falls to -216.2 ps in the router's view and 56,833 router violations stay
     - serious
     - Release 2.0 is a respin: ECO 1 is in the RTL, its patches and ECO configuration are retired, and R31 is closed
       there. The functional ECO stages stay as the block's ECO flow
     - ``test=lower_edge`` and the workload with an 8K picture's last LCU row, on the respin's RTL and final netlist

Review of the respin's specification
------------------------------------

A reader who had only the requirements, the specification and the Interface specification worked cases through the
chroma tree and the fixed differences of the comparison table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R45
     - R43 reached through a chroma unit: in a B slice a 64x8 node split by a vertical extended-quad split whose last
       luma CU is a bi-predicted AMVP CU with a residual (three records), followed by an inter chroma unit with both
       cbf 0, makes the next CU wait for three records, a gap of 4. The specification did not say whether a chroma unit
       counts as a CU for the gap
     - serious
     - The record path of R43, which does not depend on the kind of unit. A gap opens at the end of every unit,
       chroma units included (specification, Where the engine waits)
     - ``test=fifo_full`` of ``scripts/run_bench.sh throughput``, whose core checks open a gap at the end of every unit
   * - R46
     - The general formula still charged 1.4 cycles of CU QP delta to each intra CU, which release 2.0 codes per LCU,
       so its count of dense intra CUs at which an LCU passes 3,400 cycles (268) was wrong
     - minor
     - The formula without the term: from 316 CUs (specification, General formula)
     - none; a figure of the specification
   * - R47
     - The chroma unit's bank contexts were said to come from the size class of the node's last luma CU, and the
       wait section that its bank 0 word is the first that the class loads, though every CU now uses one set and the
       fixed order loads w0 fourth
     - minor
     - Text corrected: one set, already in the working set when the unit starts
     - ``test=chroma_tree`` with the core check of bank bins
   * - R48
     - A luma-only CU was said to code ``cu_qp_delta``, and the Interface specification gave the chroma residual the
       QP of the node's last luma CU, though no CU codes a QP delta now
     - minor
     - Text corrected: every residual takes its LCU's QP
     - ``test=syntax``, slice ``lcu_qp``
   * - R49
     - A row of the measured throughput table had five cells in a table of four columns
     - minor
     - Table corrected with the figures of the release's RTL
     - The documents' build
   * - R50
     - The coding tree's lines for a node that crosses the lower edge pass no tree type, and the text did not say why
       that is safe
     - minor
     - Stated: a crossing node is at least 16 lines high and 64 or 128 wide, so it never starts a chroma tree
     - ``test=lower_edge`` and ``test=chroma_tree``

Release 3.0
-----------

A read of release 2.0 found that streams of a stock encoder configuration do not decode, and that the project's own
checks had never been seen to fail. A reader who had only the requirements and the plan of release 3.0 then worked
concrete cases through it against the reference decoder's parsing. The plan was fixed for each fault before the RTL
was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R51
     - A stream of a stock random-access configuration (IPF, TSCPM, intra DT, PBT, SMVD and extended AMVR on,
       ``max_bt_size`` 128) loses its bins at the first CU that uses one of those tools, because release 2.0 requires
       them off (R34)
     - serious
     - Release 3.0 decodes the whole CU syntax of the Main profile, with the sequence fields written into SEQ0 and SEQ1
       (specification, Sequence fields)
     - ``test=split_params``, ``test=dt``, ``test=ipf_tscpm``, ``test=ipcm``, ``test=inter_tools`` and ``test=hmvp``,
       each seen to fail on release 2.0's RTL, ``test=tools`` with every tool, and ``test=workload`` with every tool
       of the stock configuration on
   * - R52
     - The project's own checks (scan shift, unknown outputs after reset, clock trunk, outline, SLVT share, hold
       buffers, chip-level timing) were never seen to fail on a bad input, and sign-off's fault check had nothing to
       run
     - minor
     - A planted fault for each of the project's own checks
     - Sign-off's fault check, which caught eight of the eight planted faults
   * - R53
     - A 16x16 node of an I slice splits into two 16x8 intra CUs. The reference decoder's DT test allows vertical
       strips for 16x8 and codes the DT flag and, after a 1, the even-split bin. A rule that codes DT only for sides of
       16 and more reads that bin as ``mpm_flag``. 8x16, 64x8, 16x4 and 4x16 fail alike, and 64x16 and 16x64 code no
       direction bin
     - serious
     - The reference decoder's DT test is the rule, with the direction bin only where both directions are allowed
     - ``test=dt``: every shape that the test allows, the luma-only sizes among them
   * - R54
     - A 16x16 DT CU codes no ``ipf_flag``, and two 8x4 luma-only CUs each code one after the luma mode while their
       chroma unit codes none. A rule that ties the flag to the chroma mode of a 2Nx2N CU adds a bin in the first case
       and misplaces it in the second
     - serious
     - ``ipf_flag`` follows the luma modes and any chroma mode, in every intra CU that is not a chroma unit, not DT,
       not IPCM and under 128 pixels a side
     - ``test=ipf_tscpm``: IPF in DT CUs, luma-only CUs and chroma units
   * - R55
     - The dense intra LCU of 256 CUs of 8x8 gains an IPF bin a CU and a TSCPM bin for each chroma mode that is not
       DM, which takes it from 3,213 cycles to about 3,520 to 3,600, over 3,400
     - serious
     - A handoff costs one cycle, the import, under an integration requirement that the coefficient decoder holds
       ``coef_tx_ready`` at 1 whenever no handoff is outstanding (specification, Handoff timing)
     - ``test=workload`` with every tool on at FIFO depths 8 and 14: at most 3,125 cycles in a dense intra LCU and
       3,377 in any LCU
   * - R56
     - A command with a field that the block does not take was to be refused, so its slice's words stay at the
       input and no slice end record is written. The next command decodes them, and every later slice stays one slice
       out of step
     - serious
     - Such a command is a slice that ends at once with error code 5 (unsupported), drops its words through
       ``bs_last`` and writes its slice end record
     - ``test=refused``: unsupported commands between good slices, each followed by a good slice
   * - R57
     - With IPCM on, an 8x8 node splits into two 8x4 luma-only CUs and the second is IPCM. Its chroma unit with DM
       chroma codes no chroma cbf and its chroma is raw, so a chroma unit that decodes two cbf bins reads the raw
       samples as bins
     - serious
     - The IPCM rule holds across the chroma-tree split, and the handoff names the raw planes
     - ``test=ipcm``: IPCM in and out of the chroma tree, with DM and other chroma modes
   * - R58
     - Raw IPCM samples skipped after the handoff cost a word a cycle, and a 32x32 IPCM CU at 10 bits is 240 cycles of
       LCU time
     - minor
     - The bit window skips the raw words while the handoff is outstanding. The skip is residual time only when the
       coefficient decoder returns after it (R65)
     - ``test=ipcm``, and the workload's IPCM LCU, which took 751 cycles because the bench's coefficient decoder
       returns 1 to 4 cycles after each transfer
   * - R59
     - ``max_split_times`` up to 13 allows a multi-type depth of 10 below a 128x128 binary split, which a 3-bit depth
       field cannot hold
     - minor
     - The multi-type depth moves to the record's bits ``[36:33]``
     - ``test=split_params``, whose generator fails unless the case reaches depth 10

The changed specification was then reviewed on the same terms, by a reader who had only the requirements and the
specification. The specification was fixed for each fault below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R60
     - A queued CU edge held at most two distinct entries, but a CU of four vertical strips has four modes along its
       bottom edge. A 16x16 CU of strip modes 12, 24, 2 and 30 above an 8x16 CU at (8, 16) would give it the above
       mode 12 or 30 in place of 2, and a wrong MPM list
     - serious
     - The text was stale. The queued edge, the line-buffer writes and the left column keep one mode for each quarter
       of an edge, up to four distinct (specification, Neighbor storage)
     - ``test=dt``: every DT shape with neighbors below and to the right
   * - R61
     - An intra LCU of 256 CUs of 8x8 in a P or B slice codes ``skip_flag``, ``direct_flag`` and ``intra_flag`` before
       each CU's intra syntax: 40 + 341 + 256 x 14.5 = about 4,090 cycles (3,811 at the model's statistics)
     - serious
     - None is possible: its bins alone pass 3,400 cycles at the one context bin a cycle that the requirements fix.
       The general formula gives the share at which the kind passes the limit (187 intra CUs of 256 among skip CUs),
       and the kind is listed open, beyond the representative workload, which is not changed for it
     - none; a figure of the specification, listed open
   * - R62
     - An I-slice LCU of 64 nodes of 16x16, each split into two 16x8 CUs of four vertical strips, takes 40 + 405 +
       128 x 27.5 = about 3,965 cycles (3,760 with 60% of the units on an MPM, 4,349 in a B slice)
     - serious
     - None is possible, as for R61. The general formula gives the share of DT CUs at which the kind passes 3,400
       cycles (91 of 128, or 102 at 60% MPM), and the kind is listed open
     - none; a figure of the specification, listed open
   * - R63
     - The sample bit depth of IPCM never reached the coefficient decoder, and the text did not say which bit depth is
       meant. A coefficient decoder that assumes 8 bits returns a position inside the raw samples that the block has
       already skipped
     - serious
     - SEQ0's bit depth is the sequence header's sample precision, ``coef_tx_data[84]`` carries it (1 for 10 bits),
       and a returned position behind the sent position plus the raw length is the bad-position error (code 2)
     - ``test=ipcm``, seen to fail with the bit held at 0
   * - R64
     - SEQ0 and SEQ1 were missing from the text's crossing, AHB-reset and clock-gating rules. Built to the text, an AHB
       reset alone could change them under a capture, or reset them so that every later command ended with code 5
     - serious
     - The text was stale. SEQ0 and SEQ1 are captured with the command, have no reset, and their gates open only for
       a write, like CFG0 to CFG2 (specification, Clocks, resets and crossings)
     - ``test=registers`` (SEQ0 and SEQ1 read back after an AHB reset), ``test=ahb_reset`` (SEQ0 and SEQ1 written
       after an AHB reset while a slice runs, which ends on its captured fields) and ``test=sequence_write``
   * - R65
     - Ten minor faults of the text: 60 resident contexts where the Contexts chapter lists 71, two cycles a handoff
       and release 2.0's measured figures, the 128x8 node with ``max_bt_size`` 128, "refused" for code 5, the IPCM
       residual condition, the source of the luma mode for a chroma unit's DM, 2 cycles for the mode in the general
       formula, the form of the SEQ fields, how software tells the releases apart, and the binary split of a 128x64
       node "where ``max_bt_size`` is 128"
     - minor
     - Each corrected. Code 5 sets neither STATUS.refused nor IRQ_STATUS bit 2 and counts as a finished slice. The
       measured figures are release 3.0's. The dense intra kind reaches the limit at 265 CUs. Software reads SEQ0,
       which release 2.0 answers with ERROR
     - ``test=refused`` (code 5, the error bit, the slice count and IRQ_STATUS bit 2 clear), ``test=split_params``,
       ``test=ipcm``, ``test=workload`` and the throughput run at depths 8 and 14
