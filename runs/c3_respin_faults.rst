C3: the respin's directed runs on the frozen RTL
================================================

Release 3.0's frozen RTL (commit d20450f) had six faults that show at the ports: a lost right-hand child at the
picture's lower edge, bypass bins decoded one a cycle, an error slice's status before its words through ``bs_last``
were taken, PERF0 maxima that wrapped instead of saturating, a return short of the raw IPCM samples found one cycle
late, and a gap of 4 after a chain of forced splits. Each was mended at its cause, and each has a directed run in
``make bench``. C3 shows that every one of those runs fails on the frozen RTL and passes on the mended RTL.

The bench, cases and scripts of commit 607759c were copied to a folder outside the repository, and the RTL there was
replaced by that of d20450f::

    git archive 607759c | tar -x -C OLD
    rm -rf OLD/rtl; git archive d20450f rtl | tar -x -C OLD
    BENCH_BUILD=OLD/tb bash scripts/run_bench.sh lower_edge forced_split short_return perf_saturation error_drop \
        refused bypass gap_saturation
    BENCH_BUILD=OLD/tp bash scripts/run_bench.sh throughput

On the RTL of d20450f::

    lower_edge   FAIL  BENCH FAIL: header record mismatch in slice 43
    forced_split FAIL  BENCH FAIL: cu_gap_max 4 in slice 0 is over 3
    short_return FAIL  BENCH FAIL: coef_tx_valid raised in slice 0 after a return short of the raw samples
    perf_saturation FAIL  BENCH FAIL: PERF0 cu_gap_raw_max 1 below cu_gap_max 2 after slice 5
    error_drop   FAIL  BENCH FAIL: 8 slices showed done in STATUS before their bs_last word was taken
    refused      FAIL  BENCH FAIL: STATUS shows slice 1 done after 23 bs_last words, before its own, the 24th
    bypass       FAIL  BENCH FAIL: 18 slices take other bypass cycles than ceil(k/2) a run
    gap_saturation FAIL  BENCH FAIL: cu_gap_raw_max 31 after a 600-cycle stall, not saturated at 255
    workload     FAIL  BENCH FAIL: lcu_cycles_max 3713 is over 3400        (depths 8 and 14)

On the RTL of 607759c every one of the 30 runs of ``make bench`` passes, the model's self-check passes, and the
throughput run passes at both depths.

.. list-table::
   :header-rows: 1

   * - Fault and run
     - d20450f
     - 607759c
   * - Lower edge, ``lower_edge`` (six new slices; P, B and I slices with 32 to 88 lines in the last LCU row)
     - slices 43, 46 and 47 fail (an LCU header where the right 64x32 half belonged)
     - 49 of 49 slices pass
   * - Forced splits, ``forced_split`` (eight B and P slices of 1,080-line pictures)
     - ``cu_gap_max`` 4 in every slice
     - 3
   * - Bypass pairs, ``bypass``: bypass cycles of one MVD component, \|mvd\| 3 / 5 / 17 / 32,767
     - 3 / 5 / 8 / 23
     - 2 / 3 / 5 / 15 (ceil(*k*/2))
   * - Workload with two MVD-heavy mixed inter LCUs, ``lcu_cycles_max`` at depths 8 and 14
     - 3,713 and 3,713
     - 3,377 and 3,377
   * - Workload ``cu_gap_max``, ``cu_gap_raw_max`` at depths 8 and 14
     - 2, 29 and 2, 31
     - 2, 31 and 2, 30
   * - ``fifo_full`` ``cu_gap_max`` at depths 8 and 14
     - 3 and 3
     - 3 and 3
   * - Error slice held before its ``bs_last`` word, ``error_drop``
     - 8 of 8 slices show done early, 7 next slices count the old drop in PERF1
     - none
   * - PERF0 after a 70,000-cycle consumer stall, ``perf_saturation``
     - ``lcu_cycles_max`` 1,497, ``cu_gap_raw_max`` 1
     - 65,535 and 255
   * - Return one bit short of the raw samples, ``short_return`` (after 0, 40 and 200 cycles)
     - a raw-chroma handoff follows the return
     - no bin and no handoff, slice end code 2

Three of the six new ``lower_edge`` slices (rows left below the first child) also pass on the frozen RTL; they cover
the path that was already right. The figures of ``perf_saturation`` before the mend come from a copy of the bench
whose failure checks print instead of stopping. ``refused`` changed with the drop order: its old case, a code 5 START
meeting an error slice's open drop, can no longer happen, and it now holds every slice of its second pass to its own
``bs_last`` word.

Not run here: coverage and mutants on the mended RTL, which sign-off's run measures.
