R8: release bars of release 2.0
===============================

R8 is the second whole run of release 2.0, held to R7's record by ``--release``. A clean checkout of commit 9241398
(release 2.0's RTL and flow of a83c83c, with R7's recorded figures in ``runs/signoff.csv``) was made in a new folder
with an empty build folder and the locked limits beside it (die goal 18,000 um2), and ran::

    make signoff SIGNOFF_FLAGS="--release -j 12" TOOL_THREADS=8

It took 161 minutes. The verdict and the project's checks, as printed::

    PASS  record       21 of 21 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 8751 s
            note: not a full proof: 8 of 24925 compare points rest on 20000 random cycles (u_partition_walker.first_index[5], ...)
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS avs3_syntax_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check-scan PASS: 8 chains, 7912 flops
    check-xreset PASS, check-slvt PASS (21.5%), check-outline PASS (56.008%), check-skew PASS (clk SS mean 294.7 ps, skew 46.3 ps)
    PASS clock trunk on M6 and M7 only (845.1 um)

Every figure of the record check equals R7's, so the flow repeats exactly at eight threads from a clean checkout.
The RTL comparison took 146 minutes (R7: about two hours) and again rests 8 of 24,925 compare points on random cycles.
The hold-buffer count is not among the lines kept from this run. With the layout equal to R7's it is R7's
11.0%, which stays a miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (``--record``)
     - R8 (``--release``)
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (record check added)
   * - Setup at SS, hold at FF
     - +56.3 ps, +12.0 ps
     - equal (record check, 21 of 21 items)
   * - SLVT share, outline
     - 21.5%, 56.008%
     - 21.5%, 56.008%
   * - clk at SS, mean insertion and skew
     - 294.7 ps, 46.3 ps
     - 294.7 ps, 46.3 ps
   * - Clock trunk on M6 and M7
     - 845.1 um
     - 845.1 um
   * - Wall time
     - 135 min
     - 161 min
