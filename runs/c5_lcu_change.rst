C5: the LCU change at the CU gap
================================

A one-line change of the sequencer's engine hold is not caught by the tests that CI runs at commit b78207f. The hold
stops the engine while the previous LCU header has not yet entered the header FIFO, in the phases of the QP delta, the
SAO merge and mode bins, the ALF flags and the terminating bin. The change inverts the compare of the ALF phase in
that hold (``state.phase != P_ALF`` for ``state.phase == P_ALF``, line 3124 of ``rtl/syntax_sequencer.sv``), so that
every bin but the ALF flags waits for the header. The LCU header is queued when the LCU's coding tree begins, so the
first split flag of each LCU then waits until the header has entered the FIFO: at least one cycle an LCU, more when
records of the LCU before are still queued. Records, handoffs and status do not change; the time does.

The specification (Where the engine waits) lists the places where the engine waits. Its B3 row holds the terminating,
QP delta, SAO and ALF bins for the LCU header and no bin of the coding tree, and the LCU change costs no cycle, so
back-to-back CUs have a gap of one cycle wherever no listed bubble applies, across an LCU change too.

What the existing runs saw
--------------------------

The bench of b78207f was run on a copy of the repository with the changed line (``make bench``'s script, 32 runs): all
passed. Of the 264 slice lines that the runs print with PERF0, the changed RTL added one cycle to ``lcu_cycles_max``
in 249 (the others, in runs with random stalls, moved by -50 to +20 cycles) and raised ``cu_gap_max`` in 47 (by 1 in
46), among them the workload's slice 5 from 1 to 2, and its slice 3 from 2 to 3 with ``cu_gap_raw_max`` from 13 to 25;
in three slices of ``queue_order``, whose line-buffer writes the core checks hold back, it fell. The ``workload``
run's figures became 3,378 / 3 / 31 against its limits of 3,400 and 3, so it still passed. The ``bypass`` run compares
LCU times within one-LCU slices, where a constant cost cancels; the other runs hold CU gaps and LCU times to their
limits or to their saturated values.

The new run
-----------

``test=lcu_change`` in ``make bench`` (commit a7027a2) decodes the new case ``lcu_change`` of the stream generator:
seven slices of three to six LCUs (30 in all), each LCU of four 64x64 CUs. The CUs are intra CUs with no coded block
flag in I slices, and skip CUs or AMVP CUs with ``ctp_zero_flag`` 1 in P and B slices, so the case has no residual and
no handoff (the generator asserts none, and four CUs an LCU). DT, IPCM, IPF, TSCPM and PBT are off, the pictures end
on an LCU row, and UMVE and affine are on, so every skip CU codes at least three bins. The header consumer takes every
record at once, and the bitstream source offers a word in every cycle. No listed bubble can apply, so each slice's
PERF0 must read ``cu_gap_max`` 1 and ``cu_gap_raw_max`` 1. The slices differ in the first element of each LCU after
the terminating bin: the QP delta (slices 0 and 4), an SAO merge or mode bin (1), an ALF flag (2 and 5) and with all
three off a split flag (3 and 6). The run also fails when the case has another slice count or makes a handoff.
Sign-off's bench, which holds twelve runs, does not take it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of b78207f with the changed line
     - RTL of b78207f
   * - ``lcu_change``, seven slices
     - fails: ``cu_gap_max`` 2 and ``cu_gap_raw_max`` 2 in all seven slices; ``lcu_cycles_max`` one more in each
     - passes: 1 and 1 in all seven; ``lcu_cycles_max`` 50 to 164, PERF1 213 to 553
   * - the 32 runs of ``make bench`` before
     - pass
     - pass

The table's first row comes from the bench of a7027a2, its second from that of b78207f, the changed line each time in
a copy of the repository. The run's own guards were each seen to fail once in copies of a7027a2's bench outside the
repository: pointed at the ``bypass`` case, it stops at the
slice count (23, not 7); pointed at the ``short`` case with the count set to 6, it stops at the handoff count (173,
not 0). The generator's assertion stopped the first draft of the case, whose inter kind held direct CUs, which always
code a residual.

With the run, all 33 runs of ``make bench`` pass on the RTL of b78207f (the RTL of 264c9d6). No RTL, constraint or
layout file changed, so the layout and sign-off of run R14 stand. Sign-off's bench was not run on the changed
line; its twelve runs are among the 32 that passed on it, so the change would likely survive sign-off's mutant draw
if drawn.
