R3: first SIGNOFF PASS
======================

Commit cbcd2a0 carries three changes over run R2: the reload of the working set in the order of need and the dropped
neighbor read at a slice start (RTL, commits b423ba2 and its follow-up), M9 straps 0.98 um wide with an M8 strap over
every rail, and a second electrical repair after the ECO's hold repair. Synthesis and the flow to scan stitching ran in
``make bump-sources``, and the rest of the flow to GDS and views, the whole sign-off and the project's own checks in
``make signoff SIGNOFF_FLAGS="--record -j 10"``. Every stage was rebuilt, because the RTL had changed. Sign-off took about 31 minutes, and the
make call from the clock trunk to the end of the checks 38 minutes.

Verdict::

    SIGNOFF PASS avs3_syntax_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in this run only because the run wrote ``runs/signoff.csv``; the next whole run compares
its figures with that file. Excerpts::

    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 31 points of power.sources; VSS at the 31 points of power.sources
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
          note: paths that touch fakeram7_256x32, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  drc          3 of 3 items passed
          note: the deck ran on 39 of the die's 192 windows; --seed draws others

The project's checks (``make checks``) on the same layout::

    check-scan PASS: 8 chains, 7772 flops, each pattern out after its chain length
    check-xreset PASS: 7 control outputs known from 8 cycles into reset to 64 cycles after it
    check-slvt PASS: SLVT 13888 of 58982 standard cells, 23.5% (limit 35%)
    check-outline PASS: die 154.656 x 110.700 um, aspect 1.3971, core utilization 56.004%
    check-skew PASS: port registers up to 26.6 ps from their clock's mean arrival (window 30 ps)
    PASS clock trunk on M6 and M7 only, from each clock port to its taps

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - Static IR drop, VDD / VSS (estimate)
     - 2.71% / 2.52%
     - 1.67% / 1.70% (11.9 mV)
   * - Slew misses
     - 22 pins (150 ps at worst)
     - none
   * - Setup slack, func, SS / TT / FF
     - +68.8 / +259.9 / +335.1 ps
     - +82.3 / +260.5 / +328.5 ps
   * - Hold slack, both modes, FF / SS
     - +8.9 / +16.3 ps
     - +8.7 / +20.1 ps
   * - Power at the workload (estimate)
     - 27.2 mW
     - 27.3 mW (macros 20.0, clock 2.9)
   * - Cells (no fill, decap or tap); synthesized
     - 61,521; 32,160
     - 58,982 (16,024 hold buffers); 32,620
   * - Utilization after routing
     - 73%
     - 72%
   * - Signal wire
     - 338,340 um
     - 338,859 um
   * - Port-register skew (sign-off)
     - 17.2 ps
     - 24.7 ps
   * - Workload ``lcu_cycles_max``
     - 2,950
     - 2,934

Notes
-----

- The die grew from 154.224 x 110.430 um to 154.656 x 110.700 um, because synthesis gave 460 more cells with the
  reload logic and the floorplan keeps 56% utilization.
- Global routing ended with 582 gcell edges over the adjusted capacity by 722 tracks, all with free tracks, against
  107 edges in R2: the added stacks and the bank grid take tracks. Detailed routing and the ECO route ended with no
  marker.
- The flow's own slack after the ECO (slow corner, both corners loaded in one session) was -0.0 ps for setup and
  -7.0 ps for hold in the shift mode at the fast corner, while sign-off, one corner at a time, measured +82.3 ps and
  +8.7 ps. The flow's figures are the more pessimistic and are not used as results.
- Not checked here: other alignments of the bump map to the die.

Release rebuild
---------------

Commit 00046e7 (this record's commit, with R3's figures in ``runs/signoff.csv``) was cloned into a new folder with an
empty build folder and built with ``make signoff SIGNOFF_FLAGS="--release -j 10"`` in 39 minutes. Synthesis gave the
same netlist, byte for byte, and the placed summary matched R3's. The verdict::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS avs3_syntax_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable there only because that clone had no locked limits beside it; R3 ran it and passed. The
project's own checks passed with the same figures as in R3.
