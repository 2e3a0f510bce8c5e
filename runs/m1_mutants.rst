M1: coverage and mutants of the release 3.0 bench
==================================================

Sign-off's coverage and mutant checks on the RTL of release 3.0 (commit d0419bd), before and after new cases in the
runs of sign-off's bench::

    signoff run signoff/avs3_syntax_decoder.toml --only coverage,mutants -j 4 --out OUT

The RTL is the same in both runs. Only the stream generator, the cases and the testbench changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R7)
     - Before (d0419bd)
     - After (070d4c0)
   * - Lines covered
     - 99.35%
     - 99.05% (2604 of 2629)
     - 99.43% (2614 of 2629)
   * - Branches covered
     - 98.71%
     - 98.38% (1214 of 1234)
     - 98.78% (1219 of 1234)
   * - Mutants caught, all
     - 28 of 30
     - 27 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 16 of 20
     - 17 of 20
     - 17 of 20

Lines from the reports after the change::

    PASS  coverage     3 of 3 items passed, 86 s
    99.429 % (at least 90), 2614 of 2629 covered
    98.784 % (at least 90), 1219 of 1234 covered
    PASS  mutants      2 of 2 items passed, 521 s
    96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
    85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The new cases are these:

- Three slices in the split-parameter case (and so in ``test=tools``) end in 128x8 nodes inside the picture, in last
  LCU rows of 56 and 72 lines with ``max_bt_size`` 128. At ``max_part_ratio`` 4 the 128x16 and 64x8 nodes have no
  leaf either. They reach the sequencer's split without a bin (``P_IMPLICIT``) and the split type coded without
  ``bet_split_flag``, the two branch groups that gained most.
- The refused case has an error slice with a refused command right behind it, and a good slice with SAO and ALF off.
  The run checks that every slice in error drops its words before the next START, and that a refused slice behind
  an error drop is done only after that drop.
- The inter tools case (and so ``test=tools``) has one slice of MVDs whose Exp-Golomb prefix reaches the cap of 15
  zeros.

Mutants
-------

Mutant 26 (``~start_waiting`` stuck at 0 in ``drop_to_end``) left the words of a slice in error at the input until
the next START, which then dropped them. Every record stayed right, so no run failed. ``test=refused`` now fails on it
("slice 1 in error took words only up to 32 of 64 before the next START").

Mutant 25 (bit 4 of ``m.s.count + {4'd0, ~bin}`` inverted in the next state for a 0 bin) changes only an MVD prefix
that reaches 15 zeros, which no case held. ``test=tools`` now fails on it, at the new slice.

Mutant 18 is proved equivalent. It loses the synchronous reset of ``seek_quiet`` in the front end, so the register
takes ``seek_quiet_next`` while ``reset`` is asserted. The reset puts ``state`` in ``BETWEEN`` at its first edge. In
``BETWEEN`` the next value of ``seek_quiet`` is 0 in both designs, because it is cleared whenever the next state is not
``ACTIVE`` and on entry to ``ACTIVE``. ``seek_quiet`` reaches the outputs only through ``quiet`` and ``target_bad``,
which count only while the front end is ``ACTIVE``. The one cycle in which the two values differ therefore never shows.
The proof compares the front end with its mutant for any inputs, with the two registers and the wires that read
them left unmatched::

    mkdir -p build/m18
    sed -e 's/^module bitstream_frontend (/module bitstream_frontend_mutant (/' \
        -e 's/^      seek_quiet <= 1.b0;$/      seek_quiet <= seek_quiet_next;/' \
        rtl/bitstream_frontend.sv > build/m18/mutant.sv
    printf 'seek_quiet\nquiet\ntarget_bad\n' > build/m18/blacklist.txt
    yosys -q -l build/m18/equiv.log build/m18/equiv.ys

with build/m18/equiv.ys::

    read_slang rtl/bitstream_frontend.sv build/m18/mutant.sv
    proc
    memory -nomap
    memory_map
    opt_clean -purge
    equiv_make -blacklist build/m18/blacklist.txt bitstream_frontend bitstream_frontend_mutant equiv
    hierarchy -top equiv
    flatten
    equiv_simple -seq 4
    equiv_induct -seq 4
    equiv_status -assert

Output (Yosys 0.69, 15 s)::

    Found 1430 $equiv cells in equiv:
      Of those cells 1430 are proven and 0 are unproven.
      Equivalence successfully proven!

The same script fails on a mutant that is not equivalent (``bs_ready`` reset to 1 in place of ``seek_quiet``'s
change): "Found 1 unproven $equiv cells", the one of ``bs_ready``.

Three survivors in control logic are neither caught nor proved:

- Mutant 103 (``4'(level) == depth`` stuck at 0 for level 4 of ``hint_upper_count``). The hint holds the count of
  implicit halvings below a crossing node, which is non-zero only for a split of the 128x128 root or of a 128x64
  node. Those sit at levels 0 and 1, so level 4 always holds 0 and the mutant changes nothing. Module-level
  induction does not see this, because it needs the invariant that ties a node's size to its level, so no proof was
  run.
- Mutant 96 (``state == WALK_IDLE`` stuck at 1 in the walker's ``search``). It differs only when the sequencer
  reports a leaf while the walker is neither idle nor taking a node. A probe in the testbench counted no such cycle
  in 18 runs of ``make bench``, so the mutant is likely equivalent in the whole design, but not in the walker alone.
  A proof would need the sequencer.
- Mutant 93 (``chunk_banks[prefetch_column[2:0]]`` stuck at 1 in ``write_held``). Line-buffer writes then also wait
  for neighbor reads of banks that the written edge does not use. The probe counted such extra waits in every run
  (757 cycles in ``test=workload``, 1,879 in ``test=chroma_tree``), and no record changed, because reads are served
  from the edge queue while an edge waits. Only timing changes. A test would need a slice in which this extra wait
  fills the edge queue and makes a CU gap of 4. No such case was written.

Coverage left out
-----------------

Fifteen branches are still not reached:

- The write forwarding of the context banks (``context_bank`` lines 41 to 49). A probe in the testbench counted no
  cycle in which a read and a write of one word meet, in the 12 runs of sign-off's bench and in five more runs of
  ``make bench``.
- Two edges in the line-buffer edge queue (``context_modeler`` lines 625, 660 and 854). Only ``test=queue_order``,
  whose core checks hold the line-buffer writes, fills the queue, and that run is outside sign-off's bench.
- A status start while the previous status handshake is still open (``ahb_register_slave`` line 678). The bench reads
  STATUS before it writes the next START.
- The bank-3 word chain and a refetch of the current word in the working set (``context_modeler`` lines 199 and 462),
  which were not analysed.
- The default arms of two case statements (``partition_walker`` line 480, ``syntax_sequencer`` line 2287), the else
  arms at ``syntax_sequencer`` lines 2321 and 2322 (``first`` is always less than ``second`` there), and the else of
  the sequence capture at line 360.

Sign-off's bench, gate simulations and the other checks were not run here. On commit 070d4c0 every one of the 24 runs
of ``make bench`` passes (40 s of runs), and the throughput mode passes at FIFO depths 8 and 14 with
``lcu_cycles_max`` 3,162 and ``cu_gap_max`` 2 at both depths, the workload being unchanged. The sustained workload
already holds one LCU of IPCM CUs at 10 bits, with 8 handoffs of raw planes.
