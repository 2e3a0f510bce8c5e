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
     - Signoff clock check, and the port-skew script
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
