=====================================
AVS3 coding-unit syntax decoder
=====================================

The block decodes the arithmetic-coded coding-unit syntax of one AVS3 slice per command and hands every CU header to the
reconstruction pipeline through a 128-bit FIFO. It decodes every syntax element of a coding unit except the residual
coefficients. Those are decoded by the neighboring coefficient decoder, which takes our arithmetic decoder state at each
residual and returns it when the residual ends. One instance keeps up with an 8K60 stream, and the chip carries two
instances that decode alternate pictures for 8K120.

The block is one flat level, ``avs3_syntax_decoder``, on ASAP7. The core clock ``clk`` runs at 850 MHz and the AHB
fabric clock ``hclk`` at 400 MHz, asynchronous to it. The timing closes on the long-life grade described at the end of
this document. What is seen at the ports and registers is specified in the Interface specification, and this document
refers to it for port timing, register fields, record formats and error codes.

The arithmetic engine and the initial context values below are this block's own, because the requirements fix a
two-rate probability estimate. The presence, order, binarization and context selection of every element have been set
beside the AVS3 reference decoder, and the syntax chapter lists the differences that remain, each with a failing case.
The reference model and the testbench follow this document. The split rules, down to CUs of 4x4 pixels, and the
chroma tree below them are those of the standard's reference decoder.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Bitstream front end
     - ``bitstream_frontend``
     - Six-word input queue (a four-word skid buffer and the two words of the 128-bit bit window), an absolute bit
       position, up to 9 bits a cycle to the engine, realignment to a returned bit position, slice end at ``bs_last``
   * - Arithmetic decoding engine
     - ``arithmetic_decoder``
     - Range and offset, one context bin or two bypass bins a cycle, terminating bin, update of both probability
       estimates, state export and import for the residual handoff
   * - Context modeler
     - ``context_modeler``
     - Resident contexts, the working set and the four context banks, index derivation from the neighbors, the two
       next-bin candidates, slice initialization, neighbor storage and its updates at each CU end
   * - Partition walker
     - ``partition_walker``
     - Quad, binary and extended-quad tree walk of a 128x128 LCU, splits at the picture's lower edge
   * - Syntax sequencer
     - ``syntax_sequencer``
     - LCU-level elements (SAO and ALF controls), every CU element, binarizations, CU header records, handoff requests
   * - CU header FIFO
     - ``header_fifo``
     - ``HDR_FIFO_DEPTH`` entries of 128 bits in flops, one clock gate per entry
   * - AHB register slave
     - ``ahb_register_slave``
     - Registers, slice command and status, ``irq``, and every crossing between ``hclk`` and ``clk``
   * - Wrappers
     - ``context_bank``, ``line_buffer_bank``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     - One kit macro or cell each

The macros are four ``fakeregfile_64x64`` (context banks, one read and one write port) and eight ``fakeram7_256x32``
(above-neighbor line buffer, single port). Every macro, clock gate and synchronizer sits behind its wrapper, and the
units use only the wrappers.

The header FIFO holds ``HDR_FIFO_DEPTH`` gated entries plus its output register, which is the ``hdr_*`` port register
and is never gated, so it holds up to ``HDR_FIFO_DEPTH`` + 1 records. ``HDR_FIFO_DEPTH`` is 8 as built since release
2.0, the smallest depth that the requirements accept. Release 1.0 was built at 14, the largest, because the first
synthesis at the planned 12 gave 32,928 cells, well under the planned 50,000. The respin's syntax, which follows the
reference decoder's parsing, added 16 resident contexts, 5 working-set words and the SAO fields of the LCU header:
38,734 cells and 9,436 um2 at depth 14, whose outline at 56% (161.9 x 115.6 um, 18,708 um2) passes the die-area goal
of 18,000 um2. The FIFO depth moves the area most, about 50 um2 of cells an entry, and every depth from 8 to 14 meets
the throughput limits (see Measured), so the respin takes 8. With the one-cycle item write below and synthesis at high
effort, the frozen RTL (commit 0366a96) synthesizes to 36,950 cells and 9,073 um2, and its outline at 56% is 158.652 x
113.130 um (17,948 um2). Release 3.0's coding tools add 11 resident contexts, the sequence fields, the split tables
and the per-quarter edge entries; storing only the two estimates of each resident context (its rate code never
changes) took 310 um2 back. The respin's bypass pairs cost about 420 um2 of cells. Release 3.0's RTL (commit 264c9d6)
synthesizes to 47,460 standard cells and 9,426 um2 with the macros, because synthesis and layout may use the kit's
cells of fractional drive but the weakest (xp33); without them the respin's RTL took 10,083 um2 and a die of 19,868
um2. The outline at 56% is 161.622 x 115.560 um (18,677 um2, against the release's goal of at most 19,500). The
planned 50,000 cells stay the estimate that the limits were set from.

The sequencer hands the FIFO one item at a time: a CU with its MVD records (one to three records), an LCU header or a
slice end record. All records of an item enter the FIFO in one cycle, at the write pointer and the entries after it,
and only when the FIFO has room for all of them. The FIFO keeps registered flags for room for at least one, two and
three records, so ``hdr_ready`` reaches only the FIFO's pointers, counter and port register. When the FIFO is empty
and the port register is free, the first record also goes straight to the port register. It is written into its entry
as well, and the read pointer steps past it, so that the entry data and the entry clock enables do not depend on
``hdr_ready``. The item write adds a three-way select at every entry's input. At depth 14 synthesis gave 36,071 cells
and 8,992.6 um2 of cell area on the RTL of commit afd685a, against 34,193 cells and 8,787.1 um2 on that of commit
ae78ca1, which wrote one record a cycle.

A slice runs as follows. Software writes the slice parameters and START over AHB. The command crosses to the core,
which initializes the contexts (64 cycles), fills the bit window and loads the engine with the first 9 bits. The
partition walker then walks each LCU in raster order, the sequencer decodes the LCU's SAO and ALF controls, the coding
tree and each CU, and writes one LCU header record, one CU header record per CU and one MVD record per used list of
each AMVP inter CU into the FIFO. At a CU with a residual the engine state goes to the coefficient decoder and decoding
stops until it returns. The terminating bin after the slice's last LCU ends the slice. A slice end record closes the
slice's records, and the status returns to AHB.


.. The chapters Arithmetic decoding, Syntax and binarization, and Contexts are kept in their own file and included here.

.. include:: spec_syntax.rst.part


Bin loop and candidate pipeline
===============================

The bin loop closes in one cycle. At the start of the cycle in which bin *t* is decoded, the engine holds in flops the
range R, the offset V and the context of bin *t* (the current context). In the same cycle the sequencer presents the
two candidate contexts for bin *t+1*, one for each value of bin *t*. In that cycle the engine:

- subdivides the range and compares the offset, which decides bin *t*,
- renormalizes R and V with bits from the window (the window's registered 16 bits cover the 6 bits a context bin can
  take and the 2 bits of a bypass pair),
- selects the next current context from four values: candidate 0, candidate 1, and the current context updated for a
  0 and for a 1,
- registers the current context updated for a 0 and for a 1, of which the bin selects the one written back to where
  the context lives (resident flops or working set) in the next cycle.

The updated values are computed from the current context in parallel with the decision, and the decision only selects.
The updated inputs are taken when a candidate's index equals the current index, and that comparison also runs beside the
decision. In the loop the engine adds the two estimates, forms rLPS from a 4-bit by 5-bit product, and tests the offset
against the LPS interval as V - R + rLPS >= 0, which does not wait for rMPS.

The sequencer runs one bin ahead. While the engine decodes bin *t*, the sequencer holds the syntax state after bin
*t-1*. For each value of bin *t* it computes the next syntax state and the context index of bin *t+1*, reads both
candidate contexts from the resident flops or the working set. At the end of the cycle bin *t* selects one next state
and one candidate. The contexts that a candidate reads must therefore be in flops at the start of cycle *t*, which is
what the context storage below guarantees. The index logic and the candidate read run beside the decision, and only the
final select waits for the bin.

.. list-table:: Cycle *t*, decoding bin *t*
   :header-rows: 1
   :widths: 26 74

   * - Part
     - Work in cycle *t*
   * - Engine
     - rLPS, rMPS, offset compare, decision of bin *t*, renormalization of R and V for both outcomes, select by the bin
   * - Engine, context update
     - Current context updated for 0 and for 1, in parallel with the decision. Both are registered, and the bin selects
       the one written back in cycle *t+1*
   * - Sequencer
     - Next syntax state for both values of bin *t*, indices of bin *t+1* for both, candidate reads, index compare with
       the current index
   * - End of cycle
     - Bin *t* selects R, V, the bit position, the next current context (one of four) and the next syntax state
   * - Registered copies
     - The bin value, registered in two copies for the write-back select and in three for the retire stage (header
       fields, neighbor fields and counters), used in cycle *t+1*

Logic that needs the bin only in the next cycle takes a registered copy, so the write-back select and the retire stage
are off the decision. The decision itself, as built, drives the engine's selects and the sequencer's lookahead state
select in its own cycle with no duplication in the RTL, and synthesis buffers it to the fanout limit of 24. This is a
known weakness of the loop. Placed timing at SS decides whether the final compare must be duplicated per group of
loads. The engine, the resident contexts, the working set, the candidate muxes and the bin-dependent next-state logic
of the sequencer form one placement group beside the context banks, so the decision never leaves that group inside the
cycle. Only registered data (neighbor results, header fields, line-buffer entries) crosses between the group and the
rest of the die.

Two bypass bins take one cycle when they are consecutive bins of one element or of two adjacent elements. A run of *k*
bypass bins therefore takes ceil(*k*/2) cycles, and a context bin after an odd run starts in the next cycle. The
terminating bin takes one cycle.

The sequencer pairs a bypass bin with the next one unless the registered state shows that the bin ends its run: the
MVD sign, the last bit of the MVD suffix, of the band distance and of the edge class, the sign of one of the first
three band offsets, and bin 3 of ``umve_step_idx``. Where the first bin of a pair can end the run (``sao_band``, a
bin of ``umve_step_idx``, the third bin of the band order), the sequencer tells the engine for each value of that bin
whether the second bin is kept. A pair whose second bin is dropped consumes one bit and counts as a single bin. In a
kept pair:

- the second bin is decoded in the syntax state after the first, and the retire stage applies both bins to the
  header fields in that order,
- at most one outcome of the second bin is a context bin (``umve_dir_idx``, the next band offset's zero flag, or the
  first element after the SAO component), and the sequencer presents that bin's index for each value of the first
  bin, so the candidate read waits for the first bin alone,
- the kind of the next bin depends on both bins. The sequencer gives the engine both kinds for each value of the
  first bin. The second bin comes from the bypass compare, which settles well before a context decision, and selects
  between them ahead of the final select. The sequencer's next state is selected the same way.

The bypass run of an MVD component (parity, Exp-Golomb prefix and suffix, sign) has 2\ *n* + 3 bins for a prefix of
*n* 0s, an odd count, so the sign is decoded alone and no pair ends an MVD. A prefix capped at 15 0s, beyond the range
of a conforming stream, takes one cycle more than ceil(*k*/2).


Context storage
===============

Resident flops
--------------

The 71 resident contexts (listed in the Contexts chapter) stay in flops for the whole slice. They are written at slice
start and never need a bank read, so a run of one-bin flags decodes at one bin a cycle in any order the syntax allows.

Context banks and the working set
---------------------------------

The contexts of multi-bin elements live in the four context banks, grouped by syntax element, two contexts per 64-bit
word. Every CU size uses the same words, which are those of class 0 (addresses 0 to 7), as the reference decoder keeps
one set of contexts for all sizes. A bank word is usable only in the cycle after its address is sampled, and its read
data goes straight into flops.

The working set holds the bank words of one class in flops: 20 slots (bank 0: 4, bank 1: 5, bank 2: 3, bank 3: 8),
each with a valid bit, under one class tag. Candidates read bank contexts only from the working set. Release 1.0 kept
one class per CU size. Since every CU is now of class 0, the tag changes only at the first CU of a slice, after the
slice initialization has cleared it, and the rules below for a class change apply there alone.

- When a CU becomes the current CU and its class differs from the tag, the tag takes the new class, every slot is
  invalidated, and the slots are refilled one word per bank per cycle, the four banks in parallel. Each bank first
  reads the first word of its fixed order: w1, w2, w3, w0 for bank 0, address order for bank 2, w1, w0, w2, w3, w4
  for bank 1, and w0, w6, w1, w7, w2, w3, w4, w5 for bank 3. In each later cycle it reads, of the words not yet read, one that the waiting bin or
  either candidate needs, else one of the next two words after the current context's word along its element's run
  (in bank 3 the merge index w0 to w5 and affine merge w6 and w7), else the next word of the fixed order. A fixed
  order alone made affine merge CUs wait for the merge index words. A CU of the same class as the tag
  reloads nothing.
- A candidate that reads a slot not yet valid waits (bubble B1).
- Every update of a bank context is written into its slot at the end of the bin and written through to the bank, so a
  slot can be dropped at any time without a write-back.
- The bank wrapper forwards a write to a read of the same address sampled in the same cycle.
- The update of a bin reaches its slot or resident flop in the cycle after the bin. A candidate read in that cycle whose
  index matches takes the written value directly, and a candidate that matches the bin being decoded takes the engine's
  updated value (the four-way select).

There is exactly one live copy of each context. An element that repeats (the four PUs of a DT CU coded with
``mpm_flag`` and ``mpm_idx``, list 1 MVDs after list 0, a binary-split child using its parent's split context) reads
the copy that the previous bin updated, through the four-way select when it is the bin just decoded and through the
slot or resident flop otherwise.

Slice initialization
--------------------

On a slice command the context modeler writes the initial state of every context into all 64 words of the four banks in
parallel (64 cycles), into the 71 resident contexts, and invalidates the working set. The window fills and the above
line of the slice's first LCU is read in the same cycles. These cycles come before the slice's first bin, so they are
not part of any LCU time, but they are part of PERF1.


Neighbor storage
================

The above line has 1,920 entries (7,680 / 4) of 32 bits, interleaved over the eight line-buffer banks by column: entry
*x* is in bank *x* mod 8 at address *x* / 8, which uses addresses 0 to 239 of each bank. An edge of *W* pixels has *W*/4
entries and touches each bank at most ceil(*W*/32) times, so a 128-pixel edge is read or written in four cycles and an
edge of 32 pixels or less in one. The left column holds 32 entries in flops, each with the 21 bits that are not always 0. The entry layout and the
availability rule are given with the syntax above.

- The line buffer is written in place with each CU's bottom edge as the CU ends, so it serves both the LCU row above
  and CUs above within the current LCU. The left column is written in place with each CU's right edge.
- Bottom edges wait in a queue of two CU edges, and the left column is written in place without waiting. A queued
  edge holds its first column, its width, the fields that are equal along the edge and one luma mode for each quarter
  of the edge. Only the units of a DT CU differ along an edge, and a CU of four vertical strips has four different
  modes along its bottom edge, so every quarter keeps its own. The left column takes the modes of a CU's right edge by
  quarter in the same way. A queued edge drains at one bank access per bank and cycle. A read that matches a queued
  write takes the queued value, and a queued write never delays a read. While both places hold an edge no bin decodes
  (bubble B4), so a CU never ends with nowhere to put its edge.
- A CU whose bottom edge reaches the picture's last row (``y + h >= pic_height``) writes no bottom edge into the line
  buffer. No coded node lies below that edge, in this LCU or in the LCU row below, so nothing would read it.
- A CU edge with the same first column and the same width as the newest queued edge replaces that edge in the queue,
  and the replaced edge is not written. The replaced edge belongs to the CU directly above, whose only reader, the CU
  that ends, has finished its reads. If the replaced edge is the one being written, the new edge's first write cycle
  takes its place in that same cycle. Without these two rules two 128-wide two-bin skip CUs one above the other at the
  lower edge (UMVE and affine off) filled both places and gave a CU gap of 4 (finding R35).
- A read of an entry that the current CU has not yet written is served from the CU's own fields, which the sequencer
  holds.
- When the walker announces the next node, the neighbor unit reads the entries left of and above its top-left unit and
  passes them, registered, to the sequencer, which derives the context offsets. The reads overlap the decoding of the
  CU before.
- A neighbor that lies outside the picture, in another slice or not yet decoded reads as an all-zero entry.
- In the first cycle after a slice command the walker still offers the last node of the slice before, so the neighbor
  unit drops any read that is in flight then and reads again for the new slice's first node.

The neighbor unit and the index derivation sit between the two rows of line-buffer banks and pass registered results
to the bin-loop group.


Where the engine waits
======================

A bubble is a cycle in which the engine decodes no bin while the slice is running and no residual is outstanding. The
engine waits only at the places in the table below. Picture-bottom implicit splits and nodes wholly below the picture
cost no cycles.

.. list-table:: Bubbles
   :header-rows: 1
   :widths: 6 22 46 12 14

   * - ID
     - Place
     - Condition
     - Cost
     - Counted in
   * - B1
     - Working-set reload
     - The first CU of a slice loads the working set. Its first word is usable three cycles after the CU's size is
       fixed, and a bank-context bin of the CU that comes earlier waits
     - up to 2 cycles, inside the CU
     - LCU time
   * - B2
     - Neighbor entries late
     - The next node's neighbor entries are not yet registered when a CU's last bin decodes. This happens only after
       a two-bin CU (``skip_flag`` and a one-bin ``cu_skip_idx`` (0, or 1 where its maximum is 1), with no UMVE or
       affine flag coded, or the chroma unit of an
       inter node, which codes ``cbf_u`` and ``cbf_v`` alone) or after a DT CU whose intra modes are resolved late
     - 1 cycle (gap 2)
     - LCU time, CU gap
   * - B3
     - Header FIFO without room
     - A CU's first bin waits until the records of the CU two back have entered the FIFO, which takes them all in one
       cycle once it has room for all of them. A terminating, QP delta, SAO or ALF bin waits until the previous LCU
       header has entered it; no bin of the coding tree waits for that header
     - 1 per cycle without room, plus 1 for the cycle in which the records enter
     - LCU time, ``cu_gap_raw``, and the cycle in which the records enter also in ``cu_gap``
   * - B4
     - Line-buffer write queue full
     - Two CU bottom edges wait to be written to the line buffer, so no bin decodes until the older one drains. Reads
       take the banks first, so this needs reads to the banks of a queued edge, for example small CUs read below a
       wide edge that is still queued
     - 1 cycle behind an edge of 32 pixels or less, 2 behind 64 pixels, 3 behind the 128 pixels of a whole-LCU CU
     - LCU time, CU gap
   * - B5
     - Window not valid
     - A returned position lies beyond the buffered bits (far realignment), or the source holds ``bs_valid`` low
       (bitstream starvation)
     - 1 per dropped or missing word
     - LCU time, CU gap
   * - B6
     - Residual handoff
     - The returned state is imported in the cycle after the ``coef_rx`` transfer, and ``coef_tx_valid`` waits for
       ``coef_tx_ready`` when the coefficient decoder holds it low
     - 1, plus each cycle of wait (none under the integration requirement)
     - LCU time
   * - B7
     - Slice start and end
     - Bank initialization and window fill before the first bin, the wait for the ``bs_last`` flag
       after the terminating bin, and after an error the drop through the ``bs_last`` word
     - 68 cycles from the capture of the command to the first bin when the slice's first words wait in the front
       end, 64 of them bank initialization. A slice without error ends 3 or 4 cycles after its final terminating
       bin (4 in every such slice of the bench's ``workload``, ``errors`` and ``flags`` runs at commit fbe232f).
       Both are outside LCU time
     - PERF1
   * - B8
     - DT modes late
     - The bin that can end a DT CU (``cbf_v`` of a CU that codes its chroma, the fourth ``cbf_y`` of a luma-only
       CU) waits until the modes of all its units are derived, so that its neighbor entries are final. The units are
       derived one a cycle in order. The later units of vertical strips take their above neighbors from line-buffer
       reads of the top edge's quarters, one quarter after the other from the bin that fixes the shape, so the wait
       comes when the next node's neighbor read delays one of those reads
     - 1 cycle
     - LCU time
   * - B9
     - Split without a bin
     - A node that may not stay whole and has exactly one split is split in a cycle of its own. Such nodes come only
       from the implicit halving at the lower edge and from their own splits: a 128x8 node inside the picture when
       ``max_bt_size`` is 128 and ``max_part_ratio`` under 16 (its only outcome is the vertical binary split), and any
       other node with an aspect ratio over ``max_part_ratio`` that has one split left. Under a ``max_part_ratio`` of
       4 the first 64x8 half of such a 128x8 node splits the same way, and it is split in the same cycle
     - 1 cycle a node (gap 3 after B2)
     - LCU time, CU gap

A context that depends on the value of the last bin is always one of the two candidates, so no table lookup that
depends on a decoded value causes a bubble in this syntax. Every CU starts with a resident context (a split flag,
``skip_flag``, ``direct_flag``, ``intra_flag``, ``intra_dt_flag`` or ``mpm_flag``), and a chroma unit with ``cbf_u``
or with ``intra_chroma_pred_mode``, whose bank 0 word the slice's first luma CU has already loaded into the working
set (the fixed order reaches w0 in the fourth cycle, and every luma CU takes at least three), so back-to-back CUs have
a gap of one cycle unless B2, B4 or B5 apply. The chroma unit's node is found only when its last luma CU becomes a
leaf, and the node after the chroma unit only when the unit is taken, so the neighbor reads of the node after it see
the luma CUs' entries in storage. The luma-only CU before a chroma unit can end one bin after its intra mode syntax.
Its first PU's mode is therefore derived in the cycle in which that syntax's last bin retires, in time for its
handoff, its neighbor entries and the next take. A luma-only IPCM CU ends with that last bin, so its neighbor entries
take the mode derived in the same cycle, and its handoff carries mode 33. The DT bins, ``ipf_flag`` and the TSCPM bin
use resident contexts, so none of them waits. The later units of a DT CU wait for their neighbor modes inside the CU,
and the engine waits for them only in B8. The testbench holds ``cu_gap_max`` to 3 in every slice of ``test=flags``,
``test=repeat`` and ``test=workload``, and in ``test=forced_split``, where a two-bin skip CU comes before every 128x8
node of B9. ``test=lcu_change`` holds ``cu_gap_max`` and ``cu_gap_raw_max`` to exactly 1 in seven slices of three to
six LCUs of four 64x64 CUs, with a consumer and a source that never stall, no residual, no DT, IPCM or lower edge and
no two-bin CU, so that no listed bubble applies. Their LCUs begin after the terminating bin with the QP delta, an SAO
merge or mode bin, an ALF flag or a split flag, and each LCU change must cost no cycle. The bench does not check the
other places of the table one by one. The core checks of ``make bench`` hold B1 to the cycles after a class change and
to two cycles a CU, and hold that no bin decodes while two edges wait (B4). The run ``queue_order`` of ``make bench``
replays the directed set of 4-pixel CUs while the bound checker holds line-buffer writes 9 cycles in 16, so that B4
and the youngest-first compare of two queued edges are exercised. Its cycle counts are not held to any limit.


Throughput
==========

Definitions
-----------

The core counts these figures for each slice and returns them with the slice status (PERF0 and PERF1 in the Interface
specification). The testbench reads them and prints ``FIGURE lcu_cycles_max``, ``FIGURE cu_gap_max`` and
``FIGURE cu_gap_raw_max`` for the workload.

- Residual cycles of a handoff run from the cycle of the transfer on ``coef_tx`` to the cycle of the matching transfer
  on ``coef_rx``, both included. Residual decoding starts at the ``coef_tx`` transfer, so cycles in which
  ``coef_tx_valid`` waits for ``coef_tx_ready`` are not residual cycles, and a coefficient decoder that stalls its input
  adds them to LCU time.
- LCU time counts the cycles from the LCU's first bin to the next LCU's first bin, or for the slice's last LCU to its
  terminating bin, less residual cycles. Cycles in which the header FIFO is full are counted. An LCU time stops at
  65,535, and ``lcu_cycles_max``, the maximum over the slice, then reads 65,535. The limit is 3,400 cycles.
- The CU gap of a CU without residual counts the cycles from its last bin to the next CU's first bin, less cycles in
  which a partition, LCU-level or terminating bin was decoded, less cycles in which the header FIFO had no room for
  the item waiting to enter it (``record_ready`` low in the sequencer). Those cycles are left out because in them the
  consumer holds the decoder. Back to back is 1. A gap stops at 255, and ``cu_gap_max``, the maximum over the slice,
  then reads 255. The limit is 3.
- ``cu_gap_raw`` is the same gap with the cycles without room counted, and it stops at 255 in the same way. It is
  reported beside ``cu_gap_max`` and has no limit, because a consumer that averages 8 cycles an entry must stall a decoder that writes an entry every 6 to 7
  cycles (the dense skip LCU), at any FIFO depth.
- PERF1 counts the cycles from the cycle after the core captures the command to the cycle of the slice end, less
  residual cycles. An error slice ends once its ``bs_last`` word has been dropped, so its wait for that word counts in
  its own PERF1 and not in that of the next slice.

At 850 MHz an 8K60 stream leaves 6,944 cycles per LCU (122,400 LCUs per second), of which the block may spend 3,400
outside residual decoding. The budget must hold against a header consumer that averages one entry per 8 cycles, at every
``HDR_FIFO_DEPTH`` from 8 to 14.

Handoff timing
--------------

Outside residual decoding a handoff costs the import cycle and the cycles in which ``coef_tx_valid`` waits (bubble B6).
The coefficient decoder must hold ``coef_tx_ready`` at 1 whenever no handoff is outstanding (an integration
requirement), so the transfer is in the cycle in which ``coef_tx_valid`` rises, and the budget allows one cycle a
handoff, the import.

- The CU's last header bin (its last cbf flag) is decoded in cycle *t*. At the end of that cycle the
  ``coef_tx`` register takes the engine's next R and V and the position after the bin, and ``coef_tx_valid`` is high
  from cycle *t+1*. The register is placed beside the bin-loop group, and its outputs reach the east pins within the
  port budget (701 ps).
- The matching ``coef_rx`` transfer is in cycle *u*. In cycle *u+1* the port register's R and V load into the engine
  and the front end moves the window to the returned position. The next bin is decoded in cycle *u+2*.
- A move within the buffered bits (the 128-bit window and the four-word skid buffer, 384 bits) is a pointer move done
  in cycle *u+1*. A position beyond them costs bubble B5.

Budget per LCU
--------------

The budget counts cycles element by element from the syntax, with every tool of the stock random-access configuration
on (the sequence fields of the sustained workload: every CU tool but IPCM, ``max_bt_size`` 128, ``max_eqt_size`` 64,
``max_dt_size`` 64, ``min_qt_size`` 8, ``max_split_times`` 6, ``max_part_ratio`` 8 and 8 HMVP candidates). Context
bins take one cycle each, a run of *k* bypass bins takes ceil(*k*/2), and back-to-back CUs add nothing. A handoff
takes 1 cycle outside residual decoding, the import, under the integration requirement that the coefficient decoder
holds ``coef_tx_ready`` at 1 whenever no handoff is outstanding. The transfer on ``coef_tx`` then happens in the
cycle in which ``coef_tx_valid`` rises, and that cycle is a residual cycle. Release 2.0 budgeted 2 cycles a handoff,
the import and one cycle of wait for ``coef_tx_ready`` (bubble B6). With every tool on, that wait alone takes the
dense intra LCU over the limit (below), so the requirement is part of the budget. A coefficient decoder that holds
``coef_tx_ready`` low anyway adds each cycle of wait to LCU time, and the block stays correct. The "budget" columns
assume the value statistics stated in each table. They are design assumptions, and the workload measures the real
figure.

The LCU start covers the LCU QP delta, the SAO and ALF controls and the terminating bin: a QP delta of one bin in most
LCUs, a merge bin or two, then for each component with SAO a mode bin and the offsets and band or class bins, about 15
cycles for a component with small offsets, 3 ALF flags and 1 terminating bin. An LCU that merges its SAO takes about 6
cycles, one with three components of small offsets about 50. The LCU change costs no cycle, because the next LCU's
first bin decodes in the cycle after the terminating bin. We budget 40, and large
SAO offsets or a large QP delta add their bins, up to about 130 cycles. Partition bins follow from the tree: a 128x128
LCU coded as 256 CUs of 8x8 has 341 split flags, the 85 quad-split flags above the 8x8 nodes (1 + 4 + 16 + 64) and a
``bet_split_flag`` of 0 at each 8x8 node, which could still split into 8x4 or 4x8 CUs. A ``max_bt_size`` of 128 adds
a ``bet_split_flag`` (and a direction bin after a 1) to the 128x128 node of a P or B slice that is not quad split.

.. list-table:: Dense intra LCU: I slice, 256 CUs of 8x8, each with a residual
   :header-rows: 1
   :widths: 34 36 14 16

   * - Element
     - Bins
     - Cycles
     - Budget per CU
   * - DT bins
     - none, because DT needs a side of 16 or more
     - 0
     - 0
   * - ``mpm_flag``
     - 1 context
     - 1
     - 1
   * - ``mpm_idx`` or ``rem_mode``
     - 1 context, or 5 context
     - 1 or 5
     - 3 (half MPM)
   * - ``intra_chroma_pred_mode``
     - 1 context for DM, else 1 context, the TSCPM bin and TU max 3
     - 1 to 5
     - 2.5 (half DM)
   * - ``ipf_flag``
     - 1 context
     - 1
     - 1
   * - ``cbf_y``, ``cbf_u``, ``cbf_v``
     - 3 context
     - 3
     - 3
   * - Handoff
     - the import
     - 1
     - 1
   * - CU total
     -
     -
     - 11.5

The dense intra LCU takes 40 + 341 + 256 x 11.5 = about 3,330 cycles, with no B1 (the class does not change) and no
B2 (the handoffs leave time for the neighbor path). Its 257 header entries take the consumer 2,056 cycles, less than
the decoder, so the FIFO does not fill. With release 2.0's two cycles a handoff it would take 256 more, about 3,580,
over the limit: the IPF bin of every CU and the TSCPM bin of every chroma mode that is not DM cost about 384 cycles,
and the handoff's wait cycle is the only overhead large enough to pay for them. The LCU stays within 3,400 cycles
while its CUs average at most 10.8 cycles of bins (3,400 - 381 = 3,019 cycles over 256 CUs, less 1 for the handoff).
At the stated statistics it keeps about 2% of margin, and the model's statistics below leave about 9%. The split
flags of the 8x8 nodes cost it 256 cycles.

.. list-table:: Dense skip LCU: B slice, 256 skip CUs of 8x8, UMVE enabled (no affine flag at 8x8), a quarter UMVE
   :header-rows: 1
   :widths: 34 36 14 16

   * - Element
     - Bins
     - Cycles
     - Budget per CU
   * - ``skip_flag``
     - 1 context
     - 1
     - 1
   * - ``umve_flag``
     - 1 context
     - 1
     - 1
   * - ``cu_skip_idx`` (non-UMVE CUs)
     - TU max 11 with 8 HMVP candidates, context
     - 1 to 11
     - 2
   * - ``umve_base_idx``, ``umve_step_idx``, ``umve_dir_idx`` (UMVE CUs)
     - 1 context, 1 context and up to 3 bypass, 2 context
     - 4 to 6
     - 4
   * - Merge syntax, weighted
     -
     -
     - 2.5
   * - Listed bubbles (none, because with UMVE enabled every skip CU has at least three bins, and the class does not
       change)
     -
     - 0
     - 0
   * - CU total
     -
     -
     - 4.5

No tool of release 3.0 adds a bin to a skip CU. The decoder needs 40 + 341 + 256 x 4.5 = about 1,530 cycles, but the
LCU's 257 entries take the consumer 2,056 cycles. In steady state the FIFO is full for the difference (bubble B3) and
the LCU takes about 2,060 cycles at any depth from 8 to 14. ``cu_gap_max`` excludes those cycles, and
``cu_gap_raw_max`` shows them.

.. list-table:: Mixed inter LCU: B slice, every tool enabled, 160 CUs from 8x8 to 64x64, 100 with a residual
   :header-rows: 1
   :widths: 22 48 12 18

   * - CU kind (count)
     - Elements and budget assumptions
     - Per CU
     - Per LCU
   * - Skip (50)
     - ``skip_flag``, ``umve_flag``. A fifth are UMVE (4 cycles), the others have ``affine_flag`` on half (0.5) and
       a merge index (2)
     - 4.8
     - 240
   * - Direct (10, all with residual)
     - ``skip_flag``, ``direct_flag``, merge syntax 2.8, ``tb_split`` on half (0.5), three cbf flags, three more
       ``cbf_y`` on the quarter that split (0.75)
     - 9.0
     - 90
   * - AMVP inter (80, 70 with residual)
     - ``skip_flag``, ``direct_flag``, ``intra_flag``, ``affine_flag`` 0.5, the extended AMVR flag 0.75,
       ``amvr_idx`` 1.5, ``inter_dir`` 1.5, the SMVD flag 0.3, 1.3 lists each with ``ref_idx`` 1 and MVDs of 5.85
       cycles per control point (1.2 control points), ``ctp_zero_flag``, ``tb_split`` 0.5, cbf flags on 7 of 8 and
       three more ``cbf_y`` on a fifth
     - 22.6
     - 1,808
   * - Intra (20, all with residual)
     - ``skip_flag``, ``direct_flag``, ``intra_flag``, DT flag 0.8, further DT bins 0.6, 1.6 PUs of 4 cycles, chroma
       2.5, ``ipf_flag`` 0.7, cbf flags 3 and three more ``cbf_y`` on the DT CUs (0.9)
     - 17.9
     - 358
   * - Partition bins
     - About 2.4 per CU over a tree of 8x8 to 64x64 leaves, because every 8x8 leaf codes ``bet_split_flag`` and a
       16x8 or 8x16 node has three splits to choose from, and the 128x128 node's binary split bins
     -
     - 390
   * - Handoffs
     - 100, 1 cycle each
     -
     - 100
   * - Realignment beyond the buffer
     - Bubble B5 on the few residuals longer than the buffered bits
     -
     - 100
   * - Listed bubbles
     - B1 at a slice's first CU, and B2 after DT CUs
     -
     - 60
   * - LCU start
     -
     -
     - 40
   * - Total
     -
     -
     - about 3,190

An MVD component costs ``abs_gt0`` (1), then with probability 0.7 ``abs_gt1`` (1). When that is 1 (half the time) it
codes ``abs_gt2`` (1) and a bypass run of the parity bin, the Exp-Golomb value and the sign of about 2.5 cycles, and
otherwise the sign alone (1), so about 3 cycles on average. An SMVD CU saves the list 1 ``ref_idx`` and MVD, which the
budget does not count. The mixed LCU writes about 265 entries (1 LCU header, 160 CU headers, 104 MVD records), 2,120
cycles of consumer time, so it is bound by the decoder. It keeps about 6% of margin and is the most sensitive to the
statistics. Each further bypass pair per MVD component adds about 2.2 cycles per AMVP CU, or about 175 cycles per
LCU.

An IPCM CU costs its mode bins and one handoff. Its raw samples are skipped by the bit window while the handoff is
outstanding, one 64-bit word a cycle (a 32x32 CU at 10 bits holds 240 words). They count as residual cycles only when
the coefficient decoder returns no sooner than the window has dropped them. A return that comes sooner is taken, and
the words still to be dropped then cost a cycle each in LCU time (bubble B5).

The reference model counts the bins of every LCU of the workload case, whose sequence fields are the stock set above,
and applies the general formula below to them with no listed bubble and 8 cycles for each header entry at least
(``build/model/workload_stats.txt``, written with the cases). The largest figures by LCU kind are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - LCU kind (LCUs in the workload)
     - Mean CU bins
     - Formula, 1 cycle a handoff
     - Formula, 2 cycles a handoff
   * - Mixed inter (32, 30 of them in an 8K picture's last row)
     - 890
     - 2,645
     - 2,733
   * - Small-CU inter (17)
     - 1,004
     - 2,982
     - 3,089
   * - Dense skip (17)
     - 355
     - 2,056
     - 2,056
   * - Dense intra (4)
     - 2,407
     - 3,109
     - 3,365
   * - Intra with DT units (2)
     - 1,137
     - 1,703
     - 1,812
   * - IPCM at 10 bits (1)
     - 166
     - 252
     - 268
   * - Mixed inter, MVD-heavy (2)
     - 2,777
     - 3,343
     - 3,447

The model's dense intra LCUs take 9.4 cycles of CU bins a CU against the budget's 10.5, because 60% of their PUs use
an MPM. Their largest figure would still meet the limit with a cycle of wait at every handoff, but the budget's
statistics would not, so the integration requirement stands.

Measured
--------

The figures below were measured on the RTL of commit 264c9d6, release 3.0 with every tool of the stock random-access
configuration on, with ``make bench`` and the throughput run of the bench script, which repeats ``test=workload`` at
``HDR_FIFO_DEPTH`` 8 and 14 and runs ``test=fifo_full`` at both. The header consumer takes an entry in one cycle of 8
on average. The coefficient decoder model holds ``coef_tx_ready`` at 1 whenever no handoff is outstanding, as the
integration requirement asks (no cycle of B6 wait was counted), and returns each residual 1 to 4 cycles after its
transfer.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Depth 8
     - Depth 14
     - Limit
   * - ``lcu_cycles_max``
     - 3,377
     - 3,377
     - 3,400
   * - ``cu_gap_max``
     - 2
     - 2
     - 3
   * - ``cu_gap_raw_max``
     - 31
     - 30
     - none
   * - ``cu_gap_max`` of ``test=fifo_full``
     - 3
     - 3
     - 3
   * - Largest dense intra LCU
     - 3,125
     - 3,125
     - 3,400

The maximum comes from the first of the two MVD-heavy mixed inter LCUs, 3,377 cycles against the formula's 3,343
(the other took 3,309). They hold 140 and 148 CUs with 1,082 and 925 bypass bins. The small-CU inter LCUs took 3,008
and 2,704 cycles, the other mixed inter LCUs 2,594 and 2,687, the four dense intra LCUs 3,014 to 3,125, the two intra
LCUs with DT units 1,226 and 1,758, and the dense skip LCUs 2,052 and 1,904 at depth 8 (2,017 and 1,842 at depth 14),
the consumer's pace. The dense intra LCUs keep about 8%
of margin, against the 2% that the budget's statistics leave, because 60% of their PUs use an MPM. The last LCU row of
a 7,680x4,320 picture, whose 60 LCUs cross the lower edge, took at most 1,702 cycles at both depths. The IPCM LCU took
743 cycles against the formula's 252, because the coefficient decoder model returns sooner than the window drops the
raw words, and those cycles count as B5 (Budget per LCU). The core checks count 4 B1 cycles over the workload, at
most 2 in an LCU. ``test=coef_stall`` holds ``coef_tx_ready`` low for up to 300 cycles and checks function only, since
such stalls add to LCU time.

The model's counts of the same workload are given under Budget per LCU. The small-CU kind stands for detailed areas of
B pictures: nodes of 16x16 and less split often, down to 16x4, 4x16, 8x4, 4x8 and 4x4, at least one CU of 32x32 or
more is kept, and about half of the CUs are skip CUs. Its two whole LCUs hold 225 and 202 CUs, of which 117 and 110
have a side of 4 pixels, and decode ``cons_pred_mode_flag`` at 35 and 31 nodes. Each chroma unit adds a header entry,
which the CU count leaves out.

The directed run ``test=fifo_full`` fills the FIFO behind each bi-predicted AMVP CU of the workload. The header consumer
holds ``hdr_ready`` low for 400 cycles from the record that leaves the FIFO and the port register exactly enough room
for the records before that CU, and then takes entries at random, one cycle in 8 on average. The CU's header and two MVD
records wait while the next CU decodes, and where that CU has no residual, the CU after it waits for them at its first
bin (bubble B3). When the FIFO took one record a cycle, each of the three records entered in a cycle in which the FIFO
was not full, so each counted 1 in the gap, and the first bin added 1: on the RTL of commit 413a59c, with the bench of
commit 55145cd, ``cu_gap_max`` was 4 at depths 8 and 14 (91 and 89 gaps of 4). The FIFO now takes a CU's records in one
cycle once it has room for all of them, and the cycles before are left out of the gap, so the wait adds 1 to it. At
commit 732f55d the 120 and 122 gaps in which the three records of the CU two back waited reached 2 at most, and the
run's gap of 3 is another gap of the workload.

Release 2.0 (commit 0366a96, its own workload with the tools of release 3.0 off) gave ``lcu_cycles_max`` 2,895,
``cu_gap_max`` 2 and ``cu_gap_raw_max`` 44 and 38 at depths 8 and 14.

General formula
---------------

For any LCU,

   T = C\ :sub:`start` + N\ :sub:`part` + sum over its CUs of (c\ :sub:`i` + h\ :sub:`i` + w\ :sub:`i` + b\ :sub:`i`) + D + F

where c\ :sub:`i` is the CU's context bins plus its bypass cycles, h\ :sub:`i` is 1 for a CU with a handoff (a
residual or raw IPCM samples), w\ :sub:`i` the cycles in which its ``coef_tx_valid`` waits for ``coef_tx_ready``
(B6, 0 under the integration requirement), b\ :sub:`i` the listed bubbles B1, B2 and B4 of the CU, D the realignment
cycles (B5) and F the cycles without FIFO room (B3). Against a consumer at 8 cycles an entry, F is in steady state
about max(0, 8E - T\ :sub:`decoder`) for an LCU of E entries.

An LCU holds up to 1,024 CUs, all of them 4x4. The dense kinds go beyond 256 CUs when their 8x8 nodes split further.
An 8x8 node split into four 4x4 CUs codes ``bet_split_flag``, ``split_dir_flag``, ``cons_pred_mode_flag`` (P and B
slices only) and a ``bet_split_flag`` in each 8x4 half, so it has 4 partition bins in an I slice and 5 in a P or B
slice, where an unsplit 8x8 node has 1. Its four CUs are luma only and its chroma unit follows them, which adds one
header entry. No CU codes a QP delta, which the LCU carries. A luma-only intra CU costs 7.0 cycles at the dense
intra statistics (``mpm_flag``, 3 for the mode, ``ipf_flag``, ``cbf_y``, 1 for the handoff), an intra CU that codes
its chroma 11.5, and the intra chroma unit 5.5 (2.5 for the mode, two cbf, 1 for a chroma handoff), so a split node
costs 33.5 cycles of CU bins against 46 for four CUs that each coded chroma. An inter chroma unit codes its two cbf
and waits one cycle of B2. With *k* = (*N* - 256) / 3 split nodes, for *N* CUs from 256 to 1,024 the formula gives:

- Dense intra kind (I slice): T(*N*) = 40 + (85 + *N*) + 11.5 (256 - *k*) + 33.5 *k* = 3,325 + 25 *k*, about
  1,192 + 8.33 *N*. At the budget's statistics it reaches 3,400 cycles at 265 CUs (three split nodes) and passes it
  from 268 (3,425 cycles), so the dense intra LCU has room for three 8x8 nodes split into 4x4 CUs. At the model's
  statistics (10.4 cycles a CU that codes its chroma, 6.6 a luma-only CU, 5.0 a chroma unit) it is about
  995 + 8 *N* and reaches the limit at 301 CUs. Its entries, 1 + *N* + *k*, stay under 425 there.
- Dense skip kind (B slice), skip chroma units with no residual: T(*N*) = max(40 + 85 + 256 + 4 *k* + 4.5 *N* + 3 *k*,
  8 (1 + *N* + *k*)), about max(6.83 *N* - 216, 10.67 *N* - 675). The consumer's term passes 3,400 cycles from 382
  CUs. The decoder's own term would pass it from 530 CUs.

The consumer sets a limit of its own. At one header per 8 cycles it takes 3,400 cycles for 425 entries, so an LCU of
more than 425 entries (LCU header, CU headers and MVD records) passes 3,400 cycles in steady state however fast the
decoder is. The FIFO holds at most 9 records, about 72 cycles of consumer time, which only moves that time between
LCUs.

Two more kinds of intra LCU pass 3,400 cycles, because their intra syntax alone takes more bins than the limit leaves
at one context bin a cycle:

- Intra LCU of a P or B slice: 256 intra CUs of 8x8. Each CU codes ``skip_flag``, ``direct_flag`` and ``intra_flag``
  before its intra syntax, 3 context bins more than in an I slice, so it costs 14.5 cycles at the dense intra
  statistics. No 8x8 node splits, so the 341 partition bins stay. T = 40 + 341 + 256 x 14.5 = 4,093, and 3,811 at the
  model's 13.4 cycles a CU. With *n* intra CUs among 256 CUs of 8x8 whose others are skip CUs of 4.5 cycles,
  T(*n*) = 381 + 4.5 (256 - *n*) + 14.5 *n* = 1,533 + 10 *n*, which passes 3,400 cycles from 187 intra CUs (73% of
  the LCU). At the model's statistics T(*n*) = 1,533 + 8.9 *n*, which passes it from 210 (82%).
- DT-dense intra LCU: in an I slice, 64 nodes of 16x16 each split by a horizontal binary split into two CUs of 16x8,
  with 405 partition bins (21 quad-split flags above the 16x16 nodes, 4 bins at each 16x16 node and a
  ``bet_split_flag`` of 0 at each CU). A CU of four vertical strips codes the DT flag, ``dt_even``, four units of
  ``mpm_flag`` and 3 for the mode, 2.5 for the chroma mode, four ``cbf_y``, ``cbf_u``, ``cbf_v`` and the handoff,
  27.5 cycles, where a 2Nx2N CU of 16x8 costs 12.5 (the DT flag, 4 for the mode, 2.5 for the chroma mode,
  ``ipf_flag``, three cbf and the handoff). With *d* DT CUs among the 128, T(*d*) = 40 + 405 + 12.5 (128 - *d*) +
  27.5 *d* = 2,045 + 15 *d*. It is 3,965 with every CU DT and passes 3,400 cycles from 91 DT CUs (71% of the CUs).
  With 60% of the units on an MPM (3.6 cycles a unit), T(*d*) = 1,994 + 13.8 *d*, 3,760 with every CU DT, and it
  passes 3,400 from 102 DT CUs (80%). In a P or B slice each CU adds 3 cycles (4,349 with every CU DT). Luma-only DT
  CUs of 16x4 go further: 128 nodes of 16x8, each split into two such CUs and a chroma unit, take 40 + 917 + 256 x 23
  + 128 x 5.5 = about 7,550 cycles.

No design that decodes one context bin a cycle, as the requirements fix the engine, decodes these LCUs within 3,400
cycles, so this part of the throughput requirement is open for them. They lie beyond the representative workload,
which keeps its kinds and is not changed for them.

LCUs beyond these counts are outside the sustained workload. The workload holds LCUs with 4-pixel CUs in a
representative share beside the three kinds above (see Measured).


Slice end and errors
====================

The front end never reads past ``bs_last``. Bits past the slice's last word read as 0 and raise the overrun error.

The slice ends in one of these ways, and each ends with a slice end record and the status returned to AHB:

- The terminating bin after the slice's last LCU is 1 and the word that holds the last bit read came with
  ``bs_last``. The slice ends without error, and nothing is dropped.
- An error (codes in the Interface specification): overrun, a bad returned position or tag, a missing end (the
  terminating bin is 0 after the last LCU, or 1 before it), or trailing data after the terminating bin.
- A command with a sequence field outside the ranges of the Sequence fields section ends before its first bin with
  code 5 (unsupported). It is a finished slice with an error like the others, and it is not a refused START: it sets
  neither STATUS.refused nor IRQ_STATUS bit 2.

After the final terminating bin the sequencer waits at most three cycles for the ``bs_last`` flag of the word that
holds the last bit read. That word is already in the window, so its flag is known by then. If the word did not come
with ``bs_last``, the slice ends with trailing data. The front end
then drops words through the next ``bs_last``, so any number of trailing words is handled, however many more than the
skid buffer holds.

An error ends the slice at the first bin that meets it, with no further bin decoded. The sequencer writes the slice
end record with the code, and the front end drops stream words up to and including the one with ``bs_last``. The slice
ends, and the core returns the status, once the record has entered the header FIFO and the ``bs_last`` word has been
dropped. The slice end record can thus leave the block while the source has not yet sent the rest of the slice, but
the status cannot. The block is then ready for the next command, and its front end is always between slices when that
command starts. The records of an error slice before its slice end record are not specified, and the handoffs it makes
before the error are the ones of a correct decoder up to that bin.

A returned position behind the sent one is also the bad-position error, and so is, after a handoff with raw IPCM
planes, a returned position behind the sent position plus the raw samples' length, which the window has already
skipped. The window finds this case, and a position past the slice's last word, when it realigns at the import, and
reports it a cycle later. The engine decodes no bin in the cycle of that report, so this error also takes effect
before the next bin. The block does not check a returned R or V. A corrupt state decodes wrongly, and the slice then
ends with whatever error the stream meets, or without one. The block stays responsive as long as the source delivers
the slice's ``bs_last`` word.


Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - Clock
     - Frequency
     - Reset
     - Domain
   * - ``clk``
     - 850 MHz (1,176 ps)
     - ``rst_n`` through ``reset_synchronizer``
     - Every unit except the AHB half of the register slave
   * - ``hclk``
     - 400 MHz (2,500 ps)
     - ``hresetn``, used directly
     - AHB register slave, ``irq``, the AHB halves of the crossings

``rst_n`` is asynchronous at its pin. It clears the two flops of ``reset_synchronizer`` at once, so the core reset
``reset`` is asserted asynchronously, and the flops release it two ``clk`` edges after ``rst_n`` rises. Every other
core register takes ``reset`` synchronously, at the next ``clk`` edge. The core is therefore in reset from the first
``clk`` edge after ``rst_n`` falls, however short the pulse, and its neighbors, which take the same pin, can never be
in reset while the core runs. In scan mode ``rst_n`` drives ``reset`` directly. ``rst_n`` is the reset of the whole
core clock domain, and the bitstream source, the coefficient decoder and the header consumer belong to that domain, so
that no handoff, stream word or record of an old slice survives a reset on one side only.

``hresetn`` is deasserted synchronously to ``hclk`` (the AHB convention). It is timed like the other AHB inputs and used
directly as the slave's synchronous reset, so the slave takes a transfer in the first cycle after reset. Only the copy
that goes to the core passes a synchronizer. The two flops of ``reset_synchronizer`` are the only flops with an
asynchronous reset, and the crossing synchronizers have no reset.

Crossings
---------

- Slice command, ``hclk`` to ``clk``: four-phase request and acknowledge. The parameter registers (CFG0 to CFG2,
  SEQ0 and SEQ1) are held stable from request to acknowledge and captured in the core together on the synchronized
  request. They have no reset, so an AHB reset cannot change parameters that the core is capturing.
- Slice status, ``clk`` to ``hclk``: four-phase request and acknowledge with the snapshot (error code, PERF0, PERF1)
  held by the core from request to acknowledge. The AHB side writes all of it into STATUS, PERF0, PERF1 and IRQ_STATUS
  in one ``hclk`` cycle.
- Core busy, ``clk`` to ``hclk``: one synchronized level, used after an AHB reset to know that a slice is in flight.
- Reset state, each way: each domain's "was reset" flag is set by its reset and cleared only when the other domain's
  synchronized copy of it comes back. A reset of either side, however short, is therefore seen by the other side.

A request pending while the other side is in reset is dropped, and the side that remains marks it aborted where it can.
A START while the core is in reset is refused. A reset of either side at any phase of either handshake never deadlocks,
repeats or corrupts a command. Every crossing path is constrained with ``set_max_delay -ignore_clock_latency`` of one
``clk`` period (1,176 ps) and ``set_false_path -hold``, never with clock groups.

Reset of one domain
-------------------

The outcomes that software and the neighbors see are given in the Interface specification (Resets). In short:

- A core reset alone abandons the slice in flight and every record, handoff and stream word in the block. The ports
  towards the neighbors are inactive while it lasts (``bs_ready``, ``hdr_valid``, ``coef_tx_valid`` and
  ``coef_rx_ready`` low). The AHB side keeps its registers, completes every access normally, marks a pending command or
  a slice in flight as aborted, and refuses a START until the core is out of reset. The slice count in slice end records
  restarts at 0.
- An AHB reset alone returns the registers to their reset values, except CFG0 to CFG2, SEQ0 and SEQ1, which have no
  reset and keep their values. A slice in flight completes on its captured parameters, and its status reaches the
  registers if the AHB side is out of reset by then. A command whose request is pending runs once or not at all,
  never twice and never on changed parameters.


Scan and clock gating
=====================

The design has full scan with synchronous reset and eight chains. Chains 0 to 6 share the ``clk`` flops in about equal
lengths, and chain 7 holds the ``hclk`` flops, which are fewer, so chain 7 is the shortest. No chain mixes
clocks, and no chain ends on a synchronizer's first stage. Flops are swapped to ``SDFH`` scan flops after the floorplan
and stitched by location after a first global placement. Once the clock tree is built, the chains are stitched again
along it: a chain takes every flop of one leaf buffer before the next leaf, and one branch of the tree before the
next, and the ``clk`` chains are cut at a change of leaf within 2% of equal length. Nearly every link then joins two
flops of one leaf net, whose clock paths differ only in the leaf wire, so a link needs no hold delay. ``scan_out`` is
tied to 0 in the RTL and connected by the stitching. The tester controls the core reset through ``rst_n``, which
scan mode routes around the synchronizer.

- ``func``: both clocks at speed, ``scan_mode`` and ``scan_en`` held at 0 by case analysis.
- ``shift``: ``clk`` and ``hclk`` at 100 MHz, ``scan_mode`` held at 1, ``scan_en`` a timed input with its own buffer
  tree to every scan flop and clock gate. The registers' D pins have no hold check in this mode. While ``scan_en`` is
  1 a scan flop loads SI and never samples D, and the capture cycle (``scan_en`` 0) samples D through the same cells
  and clock tree as ``func``, whose hold check covers it with the Liberty's arc for SE at 0, because ``scan_mode``
  reaches only the reset synchronizer's bypass. Timed in ``shift``, the D pins took the unconditional hold arc, about
  9 ps more at FF, and hold repair padded about 1,760 of them for this mode alone in release 1.0.

Clock gating covers the header FIFO entries, the left-column entries, the working set, the AHB registers and every
internal pipeline stage with an enable. Every gate is a ``clock_gate`` instance (an ``ICG`` cell with its SE pin on
``scan_en``). A gate's enable includes its domain's reset, so gated registers take their synchronous reset. The
exceptions are the gates of registers that have no reset by design: the parameter registers CFG0 to CFG2, SEQ0 and SEQ1
on ``hclk`` and the status snapshot on ``clk``. A parameter register's gate opens only for a committed write to it,
from registered write state that the AHB reset clears, and the snapshot's gate only on a slice end.
Port registers are never gated. They use enables on the D side, so that they stay within the port-skew window of 30 ps
around the mean clock arrival.


Floorplan
=========

Size
----

The core holds the standard cells and the twelve macros at 56% utilization. The die is a 1.4:1 rectangle (within the rounding to rows
and sites), wider than tall, with a margin of 1.08 um (four rows) all round the core for the pins and the edge of the power grid. The
floorplan script computes the die from the synthesized netlist, with every flop counted as its scan version, and rounds
the core to whole rows and sites. The table gives the plan's estimate beside the figures of the signed-off run
(run R5, synthesized netlist of 32,453 cells).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Estimate
     - As built (R5)
   * - Standard cells with scan flops (um2)
     - 7,000 (about 50,000 cells, hold buffers included)
     - 5,514 (synthesized, hold buffers not counted)
   * - Four ``fakeregfile_64x64``, 8.36 x 28.00 um (um2)
     - 936
     - 936
   * - Eight ``fakeram7_256x32``, 8.36 x 42.00 um (um2)
     - 2,809
     - 2,809
   * - Core at 56%
     - 164.16 x 116.91 um
     - 152.712 x 108.270 um
   * - Die
     - 166.32 x 119.07 um
     - 154.872 x 110.430 um

The core is sized from the synthesized cells, so the hold buffers that repair adds later are not in the
56%. After routing the core held 72% in R3 (cells and macros), with 16,024 hold buffers, 10,969 of them on scan links,
most of which joined flops of different clock taps. With the chains stitched again along the clock tree, each corner timed with
its own derates and the kit's delay cells given to hold repair, the same netlist routes at 66% with 4,450 hold
buffers (H1): about 2,500 on paths between registers, most of them on different taps, 770 on port registers, 710 at
the macros' inputs and 420 on scan links. The netlist of the 4-pixel syntax routes at 66.8% with 8,900 hold buffers
(R5): 6,997 on paths between registers, most of them padding the short branches into a few wide, setup-critical
register groups, 905 at the macros' inputs, 548 on port registers and 446 on scan links. This stays the largest
difference from the plan.

The plan counted about five buffers for each of the macros' 904 data and control inputs (42 on each line-buffer bank,
142 on each context bank), because the macros need about 50 ps of hold. With delay cells the macro inputs take about
700 in all.

Placement
---------

The floorplan follows the data flow from west to east in five columns. The macros and the two line-buffer pin channels
take a fixed width (82.6 um at the estimate), and the rest of the core width is shared out by the logic that each
column holds.

.. code-block:: text

                                           north
        +------------+-----------------+---------+-----------------------------+----------+
        | front end  |                 |         | LB0 | ch | LB1 LB2 | ch | LB3 | header   |
        | bs_* pins  |    bin-loop     | modeler |                             | FIFO     |
        |            |  CB0 ->   <- CB1|         |  neighbor unit, left column,| hdr_*    |
   west |            |  CB2 ->   <- CB3|  index  |  write queue                | pins     | east
        | AHB slave  |     group       | deriva- |                             | coef_rx  |
        | AHB pins   |                 |  tion   | LB4 | ch | LB5 LB6 | ch | LB7 | coef_*   |
        +------------+-----------------+---------+-----------------------------+----------+
                  south: clk, rst_n, scan_* near the center

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Column
     - Width
     - Content
   * - Front end and AHB
     - 25% of the free width (about 20 um)
     - Front end at the ``bs_*`` pins in the upper half, AHB slave at the AHB pins in the lower half
   * - Context banks and bin loop
     - two banks and 25% (about 20 um between the banks)
     - The four context banks in two facing pairs stacked at mid-height, the west bank of each pair mirrored
       (``MY``) so that both pin edges face the bin-loop group between them
   * - Modeler
     - 20% (about 16 um)
     - Index derivation, candidate preparation outside the loop, walker
   * - Line buffer
     - 65.8 um
     - A north row and a south row of four banks flush with the core edge. In each row two facing pairs share one
       16.2 um pin channel each, and the backs of the pairs abut. The band between the rows (about 33 um) holds the
       neighbor unit, the left column and the write queue
   * - East
     - 30% (about 24 um)
     - Header FIFO, record assembly and the ``coef_rx`` port register. The ``coef_tx`` register is loaded from the
       engine and stands beside the bin-loop group

Line-buffer read data goes into flops placed in the pin channel beside the pins, and the registered results travel at
most about 45 um to the band. A pin channel is 14 um of rows plus a 1.08 um halo on each side, so that its rows get
well taps and each macro input has room for its hold buffers.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 40

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West, upper half
     - ``bs_*``
     - 67
     - M4, spread over the upper half of the west edge
   * - West, lower half
     - AHB ports and ``hclk``
     - 89
     - M4, ``hclk`` on M6 at a quarter of the die height
   * - East, upper half
     - ``hdr_*``
     - 130
     - M4, spread over the upper half of the east edge
   * - East, lower half
     - ``coef_tx_*``, ``coef_rx_*``
     - 196
     - M4, spread over the lower half of the east edge (about 0.3 um apart)
   * - South, center
     - ``clk``, ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 20
     - M5 within 24 um around the center, ``clk`` on M7 at the center

Macro placement, pin placement, the power grid and the clock trunk are scripts that find objects by query and derive
positions from the macro sizes and the die.


Clock and power structure
=========================

Power
-----

Standard-cell rails are on M1 and M2. The straps are on M9: VDD and VSS straps 0.98 um wide, each net at a pitch of
3.24 um, so a strap of either net lies every 1.62 um and neighbours stand 0.64 um apart. The technology LEF asks 0.5 um
between long M9 wires under 1 um wide and 1 um above. Every crossing of a strap and a rail gets one stacked via from M9
to M2. An M8 strap 0.2 um wide lies over every rail, on the rail's own net, and joins M9 through that rail's stacks.
The M8 straps carry current across the M9 straps. A wider M8 strap would also cover the neighbouring rails of the
other net, whose stacks could then not pass. The block's supply pins are its M9 straps. Signals use M2 to M7.

Each bank has a grid of its own. M5 straps (0.312 um) cross its M4 supply lines and M6 straps (0.288 um) cross the M5
straps, each net every 2 um, with via arrays at every crossing. Every crossing of an M6 strap and an M9 strap of the same
net gets a stacked via of single cuts, the kit's own M6 to M9 vias, because the generated arrays there break the V6
spacing rule and the M7 minimum width. The straps cover about a third of the M5 and M6 tracks over a bank. The bank grid
matters most for the line-buffer banks, which stand in columns of 42 um against the core's edge with no rail beside them.
Their current leaves along the M9 straps over them, and the 1.62 um strap pitch puts at least four M9 straps over every
bank.

The grid is fed where the SoC's bumps land on it. Each rail has a bump every 50 um along a row, rows are 50 um apart,
and VDD and VSS alternate along a row and swap places from one row to the next, as in a checkerboard. The supply enters
at the straps under each 16 um pad, not along whole straps. A 16 um pad covers four or five straps of its net. The
IR analysis uses one alignment of this pattern, with rows at y = 30 um and 80 um and a VDD bump at x = 27 um in the
first row (signoff/bump_sources.toml, written by scripts/make_bump_sources.py from the floorplan).

The IR limit is 2.5% of the supply on each rail (about 16 mV at 0.63 V). The whole 2.5% belongs to the block, because
M9 is the chip's top metal and the bumps land on it, so no other level adds its own drop. We split it as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the path
     - Share of the 2.5%
   * - Bump point along the M9 straps to the farthest rail crossing
     - 1.0%
   * - Stacked vias and M2 and M1 rails to the cell pins
     - 1.5%

The analysis uses the signoff workload's activity, with 2 mW per context bank and 1.5 mW per line-buffer bank (20 mW
for the twelve macros). Sign-off adds that figure to the power that a macro's Liberty states, and the kit's abstract
views state 4.7 mW per context bank and 2.4 mW per line-buffer bank at this activity. Sign-off therefore reads copies of
those views without their power groups (make macro-power), and the macros' power is the specification's alone. All IR
and power figures are estimates.

Clock
-----

The ``clk`` trunk runs from the south pin to the core center on M7 and branches as an H-tree on M6 and M7 to sixteen tap
buffers, at the centers of a 4 x 4 array of regions of 41 x 29 um. The trunk uses single width with double spacing. The kit's width table has no double width on M6 and M7, and the next width up (0.16 um) cannot pass between the power grid's via stacks on M6. A tap
that lands on a macro moves to the nearest free site. The tree builder makes only the leaf trees below the taps, with
every gated leaf net listed, and the macros' clock pins join the register tree after it is built.

Clock gates are cloned before the tree is built. A gate that drives more than 24 registers, one leaf buffer's load,
is copied once for each further group of 24, the registers are split among the copies by place, and each copy stands at
the center of its group on the gate's own clock, enable and scan enable. A copy drives its registers itself, with no
tree below it, and the tree builder balances the leaf trees to 15 ps. Without the copies, the trees below the large gates (the header FIFO entries, the sequencer's CU
banks, the walker's levels and the working set, up to 229 registers a gate) took two buffer levels more than the
ungated registers, and the early taps were padded to them: in release 1.0 the mean insertion at SS was 295 ps, 29% of
the period, and the registers' latencies spread over 87 ps. On the respin's netlist the copies took the latest tap's
mean latency at the clock tree stage from 336 to 256 ps and the spread between taps from 100 to 54 ps. Less insertion
also means less clock path that two registers on different taps do not share, where the slow corner's late derate
makes hold misses (see Hold repair).

The macros' clock pins join the register tree after it is built, each through a buffer of its own fed from a near tree
net. A line-buffer bank is fed from the level above the leaves, so it is clocked with the registers around it. A
context bank is fed one level higher, about one buffer's delay earlier: its inputs need 50 ps of hold, and the paths
into it have over 90 ps of setup slack, while the address paths into the line-buffer banks have 9 to 50 ps.

``hclk`` has a short trunk on M6 and M7 from its west pin to one tap in the AHB region. Both trunks, from root to last
trunk buffer, are on M6 and M7 only, and a script on the routed database shows it.

Hold repair
-----------

Hold buffers are held to a tenth of the instances. At SS the late derate of 1.134 on the capturing register's clock
path and the early 0.95 on the launching one act on every part of the tree that the two do not share, about 18% of it,
so two registers on different taps, with some 100 ps of unshared tree, lose about 18 ps of hold before any skew.
Release 1.0 had 8,900 hold buffers (17.7%), and each class has its cause and its fix:

- Register to register (6,997): mostly short paths into wide gated groups (the header FIFO entries, the working set,
  the engine's context register), whose registers sat two buffer levels below their gate. The gate copies above take
  those levels out of the unshared path.
- Macro inputs (905): each bank input needs about 50 ps of hold. The context banks are clocked a level earlier.
- Shift mode (about 1,760, counted in the classes above): the D pins, which ``shift`` no longer checks.
- Port registers (548): an input's hold counts from the mean clock arrival with no shared path, so the late derate
  acts on the register's whole insertion, and less insertion means less to pad.
- Scan links (446): the chains are stitched again along the tree, so that a link stays within one leaf.

``make hold_buffers`` counts the buffers of a layout by the class of the endpoint that each serves and fails over 10%.
These fixes reached 8.8% on a netlist before the chroma tree and the syntax fixes (run H6). Release 2.0's netlist, with
more resident contexts, working-set words and clock gates, has 5,711 hold buffers in 51,899 instances (11.0%, run R7),
so the target is missed there; the run record gives the classes and the trials.


Long-life grade and constraints
===============================

A script reads the installed kit and writes the grade's part of the SDC. Constraints are in ``constraints/``, one file
per mode and the generated grade file, arranged by clock and interface.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Setup corner
     - SS, 0.63 V, 100 C, aged, with OCV
   * - Hold corners
     - SS and FF
   * - Late cell derate at SS
     - 1.05 x 1.08 = 1.134 (OCV and ageing)
   * - OCV on cells and nets, every corner
     - 5% early and late
   * - Macros with a typical view only
     - 10% each way, and 8% ageing on top at SS (late 1.188)
   * - Maximum transition
     - 120 ps on data nets, 70 ps on clock nets
   * - Maximum fanout
     - 24
   * - Setup uncertainty
     - 35 ps on ``clk``, 75 ps on ``hclk``
   * - Hold uncertainty
     - 10 ps
   * - Vt mix
     - SLVT at most 35% of instances, LVT unrestricted. Flops and clock buffers are LVT

Bin-loop budget
---------------

The loop runs from the R, V and current-context flops through the decision to the same flops, inside the placement group.
Gate delays are for LVT cells at SS with the grade's derates, about 34 ps a level with local wire.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Part
     - ps
     - Left (ps)
   * - Clock period
     -
     - 1,176
   * - Setup uncertainty
     - 35
     - 1,141
   * - Clock to output of the ``SDFH`` flop, derated
     - 80
     - 1,061
   * - Setup of the capturing flop
     - 25
     - 1,036
   * - Clock skew inside the group under OCV
     - 10
     - 1,026
   * - p = (p_fast + p_slow) >> 1 (15-bit add)
     - 240
     - 786
   * - q >> 9 and rLPS from ``R[7:5]`` (product, shift, +4)
     - 280
     - 506
   * - LPS test V - R + rLPS >= 0 (carry-save, 10-bit carry) and the bin
     - 200
     - 306
   * - Buffer tree of the decision to its loads (fanout 24)
     - 70
     - 236
   * - Select of R, V and the next context (both outcomes ready)
     - 70
     - 166
   * - Wire within the group
     - 80
     - 86
   * - Margin
     - 86
     -

The renormalization of both outcomes (leading-zero count of rLPS, shift of R and V, window bits) and the context updates
run beside the decision and meet it at the select. The margin is thin for the upsizing that the 120 ps transition limit
forces at 56% utilization. If placed timing shows the loop over budget, each context value is stored with its most
probable symbol and ``q >> 9`` already formed when it is written or selected, which takes the 240 ps add out of the
loop. Placed timing at SS after the first placement replaces these figures, and the run record keeps the worst bin-loop
path.

Memory paths
------------

The macros' Liberty is typical only. Their read clock to output is 218 ps, or 259 ps with the 10% and 8% derates, and
the kit's own cells slow by 1.30 to 1.39 from TT to SS. Every SRAM read path therefore keeps at least 75 ps of slack
beyond the derated figure, and SRAM outputs go straight into flops. Every figure that rests on these models (SRAM read
and write paths, the macros' hold, their power) is an estimate.
