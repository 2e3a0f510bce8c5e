C2: release 3.0's cases on release 2.0's RTL
============================================

Every new run of release 3.0 was made on release 2.0's RTL (main before the release 3.0 merges, commit bd9fc56's RTL,
frozen at 0366a96), to show that each one fails where the tools or the new registers are used. Release 2.0 takes the
tool enables from CFG0 bits 11 to 14 and has no SEQ0 or SEQ1, and its record and handoff layouts differ, so the bench
ran with ``+release_2_0``, which writes the enables into CFG0 and skips the SEQ writes, and with the expected records
and handoffs translated to release 2.0's layouts in a scratch copy of the bench. With that translation every
regenerated case of release 2.0 passed, and every new run failed:

.. list-table::
   :header-rows: 1

   * - Run
     - First failure on release 2.0's RTL
   * - ``registers``
     - ``CFG0 ones: 0x014 reads 0x0007ffff, expected 0x000f87ff``
   * - ``sequence_write``
     - ``transfer 1 to 0x028 ... error 1`` (ERROR response on SEQ0)
   * - ``refused``
     - ``refused slice 1 writes a record before its slice end record``
   * - ``split_params``
     - record 1: log2 width and height 6 and 3 expected, 7 and 7 decoded
   * - ``dt``
     - handoff 0: R, V and P differ (342, 98, 67 expected; 464, 87, 43 sent)
   * - ``ipf_tscpm``
     - handoff 0: R 376 expected, 282 sent; V 341 expected, 133 sent
   * - ``ipcm``
     - record 1: luma modes 10, 7, 12 expected; 0, 2, 15 decoded
   * - ``inter_tools``
     - handoff 1: P 624 expected, 604 sent
   * - ``hmvp``
     - record 3: prediction 3 and size 8x8 expected; 2 and 16x4 decoded
   * - ``tools``
     - record 1, as ``split_params``
   * - ``workload`` (every tool on)
     - handoff 0: R 338 expected, 368 sent

Without the translation every run with a residual fails at once on the new handoff layout. The runs added later for
the refused command behind an error drop, the forced splits without a bin and the MVD at the prefix cap (run M1) were
each seen to fail on a fault planted in a copy of release 3.0's RTL, as their commit messages give.
