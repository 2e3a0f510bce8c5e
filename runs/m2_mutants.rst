M2: the survivors of the mutant check at c0f94eb
================================================

Sign-off's mutant check on commit c0f94eb left five mutants alive: 21 and 27 of the whole design, and 108, 92 and 96
of the control logic. 92 and 96 are those of run M1 and were not looked at again. For the other three we either
wrote a run that catches the mutant or proved that no port or register can show it. The design and the draw were
not changed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 21
     - ``seek_quiet`` in the front end always loads 0
     - caught by the new run ``raw_past_end``
   * - 27
     - ``implicit_large`` in the sequencer stuck at 0
     - equivalent, proved below
   * - 108
     - the PERF counters also count while ``core_busy`` is 0
     - equivalent, proved below

Mutant 21
---------

While an IPCM handoff is outstanding the bit window skips the raw samples. When the skip reaches the slice's
``bs_last`` word before its target, ``seek_quiet`` stops it without a flag, and the bad position is found when the
returned state realigns the window (Specification, Slice end and errors). With ``seek_quiet`` at 0 only the first
cycle of the skip is quiet. A skip that meets the ``bs_last`` word in a later cycle flags the position at once, so the
slice ends with code 2 while the handoff is still outstanding and ``coef_rx_ready`` falls before the return. The
Interface specification (Coefficient decoder handoff) keeps ``coef_rx_ready`` at 1 until the ``coef_rx`` transfer.

No case had a slice that ends inside raw samples, so every run passed with the mutant. The new case
``raw_past_end`` holds two IPCM slices cut inside the raw samples of their first raw handoff, each followed by a good
slice:

- 10 bits, 10 words kept, the return 231 words past the last word;
- 8 bits, 193 words kept, the return 17 bits past the last word.

The run ``raw_past_end`` plays the four slices three times, with every raw handoff returning 0, 40 and 200 cycles
after ``coef_tx``. At 0 cycles the return realigns the window before the skip meets the ``bs_last`` word, and both
designs behave alike. At 40 and 200 the skip has reached that word before the return. The run checks that the return is taken and that the slice end
record with code 2 follows it, and the coefficient decoder model now fails any run in which ``coef_rx_ready`` falls
while a handoff is outstanding. The run is in ``make bench`` and CI's bench, but not in sign-off's bench
(``design.json``), which takes twelve runs at most and holds twelve; sign-off's mutant check therefore still draws
mutant 21 as a survivor.

The mutant was applied to a copy of the repository outside it::

    sed -i "s/^      seek_quiet <= seek_quiet_next;$/      seek_quiet <= 1'b0;/" COPY/rtl/bitstream_frontend.sv
    BENCH_BUILD=COPY/tb bash scripts/run_bench.sh raw_past_end short_return ipcm errors

.. list-table::
   :header-rows: 1

   * - RTL
     - ``raw_past_end``
   * - c0f94eb as it is
     - PASS
   * - c0f94eb with mutant 21
     - FAIL, ``coef_rx_ready low in slice 0 while a residual handoff is outstanding`` (second pass, 40 cycles)
   * - c0f94eb with mutant 21, bench without the core checks (sign-off's bench files)
     - FAIL, the same line
   * - d20450f
     - PASS

``short_return``, ``ipcm`` and ``errors`` pass with the mutant, as before. The frozen RTL of d20450f skips raw
samples as c0f94eb does, so the run passes there too.

Mutant 27
---------

``implicit_twice`` lets a node whose split has no bin take the second forced split in the same step when its vertical
binary child allows only a vertical binary split (``split_allow`` gives ``6'b000010``). ``implicit_large`` keeps
128x128 and 128x64 nodes out. Their child is 64x128 or 64x64. ``split_allow`` returns ``6'b100011`` for 64x128, and
for 64x64 it returns ``6'b100000`` at the split limit or otherwise sets the no-split bit, because a square node is
within every ``max_part_ratio``. The child's options therefore always include no split, ``implicit_twice`` is 0 for
these nodes with or without ``implicit_large``, and the mutant changes no signal.

The proof asserts this in the sequencer for any register values. The check was added below ``implicit_twice`` in a
copy of the sequencer::

    always_comb begin
      if (implicit_large) assert (implicit_child_allow != 6'b000010);
    end

and proved with SymbiYosys (``mode prove``, depth 1, yices), the kit clock gate modelled as a wire::

    read_verilog icg_formal.v
    read_slang -D FORMAL clock_gate.sv probe27.sv --top syntax_sequencer
    hierarchy -top syntax_sequencer
    proc
    flatten
    opt_clean
    prep -top syntax_sequencer

Output::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    DONE (PASS, rc=0)

The same probe asserting ``implicit_child_allow != 6'b100011`` fails at once, so the check does reach 128x128
nodes.

Mutant 108
----------

The PERF counters of the sequencer are read only by the PERF0 and PERF1 registers, which load on ``slice_closing``.
With the mutant the counters also change while ``core_busy`` is 0. ``core_busy`` is set by the command that moves the
phase out of ``P_IDLE`` and cleared by ``slice_closing``, which returns it there, so it is 1 exactly while the phase is
not ``P_IDLE``. ``slice_closing`` needs ``P_END``, and the only way out of ``P_IDLE`` is ``slice_start``, which clears
every counter in both designs. The values counted while idle are therefore overwritten before PERF0 or PERF1 can
take them.

The proof keeps a second set of the counters in a copy of the sequencer, built from the same text with the condition
``core_busy`` replaced by 1, and asserts, after a reset in the first cycle:

- ``core_busy == (state.phase != P_IDLE)``;
- while ``core_busy`` is 1, every counter equals its copy;
- at ``slice_closing``, the values that PERF0 and PERF1 load equal those of the copy.

SymbiYosys proves all three by induction at depth 4 (``successful proof by k-induction``, 14 s). With the copy's
``slice_cycles`` stepping by 2, the induction fails on the second assertion.

Not run
-------

Sign-off's mutant check was not run on this branch, so the verdict on mutant 21 with ``raw_past_end`` in sign-off's
bench is expected but not seen. Every one of the 31 runs of ``make bench``, the throughput run at FIFO depths 8 and
14, and the model's self-check pass.
