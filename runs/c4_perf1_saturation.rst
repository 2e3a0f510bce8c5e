C4: PERF1 at the top of its count
=================================

The Interface specification says that PERF1, the slice's cycle count, saturates at 2\ :sup:`32` - 1. The respin's
RTL (commit 607759c) cleared the counter at the slice start and added one in every counted cycle with no stop at the
top, so a slice of more than 2\ :sup:`32` - 1 counted cycles (about 5.05 s at 850 MHz, legal while the source holds
``bs_valid`` low) read its count modulo 2\ :sup:`32`. PERF0's maxima had been given their stop in the respin, the
slice count had not. No other counter of the block is specified to saturate (the CU tag, the slice count of the end
record and STATUS's slice count are specified modulo their width).

Commit 264c9d6 adds the stop: the counter takes no step at 0xFFFF_FFFF. No bench run can last 2\ :sup:`32` cycles,
so the new run ``perf1_saturation`` (commit f82b8cd) lets the core checks of ``make bench``, which are bound into the
design there and nowhere else, place the counter at a start value that the run names, in the low clock phase after
the slice start clears it, and release it at once, so that it counts on from there. Every slice of the ``short``
case runs four times: as it is (count N), then from 2\ :sup:`32` - 256, from 2\ :sup:`32` - 1 - N and from
2\ :sup:`32` - 2 - N. PERF1 must read 2\ :sup:`32` - 1 after the first two presets and exactly 2\ :sup:`32` - 2 after
the third, which also shows that the count before the top is exact and that the placed value is the one counted
from. Sign-off's bench has no core checks and does not take this run.

The bench of f82b8cd was copied outside the repository with the sequencer of 607759c (the RTL of the other units is
the same at both commits)::

    cp -r rtl tb scripts tests design.json OLD/
    git show 607759c:rtl/syntax_sequencer.sv > OLD/rtl/syntax_sequencer.sv
    BENCH_BUILD=OLD/build bash scripts/run_bench.sh perf1_saturation

.. list-table::
   :header-rows: 1

   * - Run
     - Sequencer of 607759c
     - Sequencer of 264c9d6
   * - ``perf1_saturation``, the six slices of ``short`` (445 to 932 counted cycles) from 0xFFFF_FF00
     - fails at slice 0 (445 cycles): PERF1 189, below the slice's ``lcu_cycles_max`` of 375
     - 4,294,967,295 in all six
   * - the same slices from 2\ :sup:`32` - 1 - N and 2\ :sup:`32` - 2 - N
     - not reached
     - 4,294,967,295 and 4,294,967,294 in all six slices
   * - the other 31 runs of ``make bench``
     - pass (run C3)
     - pass
   * - ``scripts/run_bench.sh throughput``, depths 8 and 14
     - 3,377 / 2 / 31 and 3,377 / 2 / 30; ``fifo_full`` 3 and 3
     - the same

The failure on the old RTL is reported by the bench's standing check that PERF1 is at least the slice's largest LCU
time, which runs before the run's own comparison. The fault is not reachable from the ports within a simulation, so
the run rests on the core checks' access to the counter, and a mutant of the stop is seen only by ``make bench``.
