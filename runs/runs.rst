Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with the aged
derate, OCV and setup uncertainty; before the clock tree, clocks are ideal and wires estimated from
placement. Hold is the worst hold slack at the corner named. Area is standard-cell area from the
router's report.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - f776eb4
     - detailed placement
     - +39.5
     - 0
     - -9.9 (SS, no hold repair yet)
     - not routed
     - not routed
     - 10,080 (61% of core with macros)
     - ``p1_first_placement.rst``
