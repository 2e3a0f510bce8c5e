B1: bypass pairs in the bin loop
================================

The frozen RTL decoded most bypass bins one a cycle, so an MVD-heavy mixed inter LCU took 3,713 cycles in the
throughput run. The sequencer now pairs bypass bins along every run and across adjacent elements (specification, Bin
loop and candidate pipeline). The pair logic sits beside the bin loop: the second bin selects the engine's next kind
and the sequencer's next state ahead of the decision, and a kept pair's next context index comes from the exit index or
from two fixed phases. We took each version through global routing in a worktree of its own to see what the loop
gives up::

    make global_route TOOL_THREADS=4

The first version advanced full syntax states for every outcome of a pair. The second (commit c03e5ec) keeps the
lookahead to the run's position and takes the kind after a pair in the engine. On the second, the router read at
global routes::

    slow: setup slack 16.6 ps, hold slack 16.6 ps
    fast: setup slack 320.8 ps, hold slack 7.6 ps

The worst setup path is arc 1 of the loop, from the sequencer's ``state[74]`` through the next-state and index logic
and the candidate read to the engine's ``context_q[13]``, +16.64 ps. The next four end at ``context_q`` too, +17.75 to
+22.35 ps. The first version read +4.7 ps there, on a path from the walker's ``first_index[2]`` to ``context_q[5]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of d20450f
     - First version
     - Commit c03e5ec
   * - Cells and area from synthesis
     - 41,449, 9,611.6
     - 45,635, 10,093.3
     - 44,999, 10,036.0
   * - Die (floorplan at 56%)
     - 162.972 x 116.640 um, 19,009 um2 (R10)
     - 167.022 x 119.070 um, 19,887 um2
     - 166.536 x 118.800 um, 19,785 um2
   * - Router's setup after the clock tree, SS
     - +12.3 ps (R10)
     - +3.2 ps
     - +9.7 ps
   * - Router's setup on global routes, SS
     - +8.8 ps (R10)
     - +4.7 ps
     - +16.6 ps
   * - Router's hold on global routes, FF
     - not recorded
     - +7.3 ps
     - +7.6 ps
   * - Gcell edges over capacity after global routing
     - not recorded
     - not recorded
     - 217, all with free tracks

The bin loop holds its slack, but the die passes the goal of 19,500 um2 by 285 um2, which needs about 160 um2 less
cell area. Two partial syntheses of a version between the two (10,177.9 um2) give the shares. Without the retire
stage's second bin (the MVD and SAO fields updated twice in a cycle) it took 10,016.5 um2, and without the select of
the sequencer's next state for a kept pair 9,915.2 um2. That select is as wide as the state because a pair whose second
bin ends the run leaves to the next SAO component. Until that area is recovered the goal is missed.

A third version (commit 1bcf1f2) moved the pair's select of the next state after the decision's select. Synthesis
gave 43,967 cells and 9,938.6 um2 and the die 165.780 x 118.260 um (19,605 um2), still over the goal, and global
routing stopped at the flow's gate::

    Error: global_route.tcl, 66 setup slack on global routes is -36.7 ps, under the -30 ps that detailed routing needs

Its worst path ran from the sequencer's ``first_lcu_x[1]`` to the engine's ``context_q[24]``, arc 1 again, with a TNS
of -409.1 ps. The select went back ahead of the decision (commit 22f688c), which is the RTL of commit c03e5ec.

Not run: detailed routing, sign-off and the equivalence check of these netlists.
