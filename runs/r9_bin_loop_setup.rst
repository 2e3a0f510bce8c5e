R9 and T1: the bin loop's next-context path of release 3.0
==========================================================

R9 was the first release run of release 3.0: a clean checkout of commit 732f55d beside the locked limits, with an
empty build folder, ``make signoff SIGNOFF_FLAGS="--record -j 12" TOOL_THREADS=8``. It stopped after ten minutes at
global routing, before sign-off started::

    Error: global_route.tcl, 66 setup slack on global routes is -40.7 ps, under the -30 ps that detailed routing needs

A build of the netlist before it (commit d0419bd, one register fewer) had passed the same gate at -5.1 ps and reached
+17.0 ps in the router after the ECO stage, so the path sits at the edge of what placement gives.

The failing path
----------------

Every failing endpoint is a bit of the engine's context register, and every start is a bit of the sequencer's state
that describes the node in decode (``state.node``: its multi-type depth and log2 height)::

    Startpoint: u_syntax_sequencer.state[71]$_SDFFE_PP0P_
    Endpoint: u_arithmetic_decoder.context_q[4]$_DFFE_PP_
             -40.74   slack (VIOLATED)

The path is about 40 gate levels: the split options of each possible first child (``split_allow`` of release 3.0,
which compares sizes and depths with the sequence's split parameters through adders, where release 2.0 compared with
constants), the transition's choice, the next state's context index, the context modeler's candidate read and the
engine's candidate mux.

T1: setup repair at a higher price in area
------------------------------------------

The repair after the tree had stopped with the clock missed and this note::

    [INFO RSZ-9933] Room was not short (5334 um^2 free, 67.9 % of the cells): further steps gained less than they
    cost (rows marked x). At this slack 1 % of the period is worth 2.3 % of area.

T1 ran the flow of commit 732f55d in the working folder with the router's repairs allowed to pay more area for slack
(commit edd2dc6 in ``tools/``). Detailed placement went from -45.0 to +33.9 ps, but the clock tree took it to
-15.5 ps, and the repair after the tree stopped again, now at its limit::

    [INFO RSZ-9933] ... At this slack 1 % of the period is worth 18.1 % of area. set_opt_config -area_per_period is
    20 already; more seldom pays.

Global routing read -35.0 ps, and T1 stopped there.

.. list-table::
   :header-rows: 1

   * - Setup at SS, router
     - R9
     - T1
   * - Detailed placement (ideal clocks)
     - -45.0 ps
     - +33.9 ps
   * - After the clock tree and its repair
     - -45.0 ps
     - -15.5 ps
   * - Global routes
     - -40.7 ps
     - -35.0 ps

The clock tree put the path's launch 85 ps after its capture: the sequencer's state register at 364.6 ps (tap 1_2,
six buffer levels below the tap) and the context register at 279.5 ps (tap 1_1, two delay buffers and three levels).
The loop closes through the other arc, from the context register through the bin decision back to the state
register, which had +24.8 ps at the same stage. Both arcs together had +9.3 ps, so no skew between the two registers
gives either arc a margin that survives routing. The logic of the split options has to leave the path; the fix
follows in the RTL.

T2: split tables, and why they were taken out
---------------------------------------------

Commit 95479c8 read each child's split options from tables made at slice start, indexed by the parent's registered
fields through rotated tables, so that no adder stood in the next-context path. Synthesis read the path 10 ps shorter,
and T2, the flow of that netlist, went through as no run before it::

    detailed placement +39.9 ps, after the tree +2.7 ps, global routes -0.4 ps, final +7.5 ps (router, SS)

Sign-off's gate simulation of the same netlists then failed every run in slice 0, from every start state::

    fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: header record mismatch in slice 0

The first record showed a 64x64 skip CU where the RTL decodes an 8x8 intra CU at quad-tree depth 4: the child of the
root's quad split had lost its split options. Synthesis had warned of the cause::

    Warning: [SV-003/6.24.1] rtl/syntax_sequencer.sv:607: this size cast keeps the sign of its operand: below 0 the
    index names no place, where some simulators take it as unsigned

The rotated tables' positions were signed casts, which the simulator wrapped and synthesis read as out of range, so
T2's timing came from a netlist that had lost part of the split rules. The equivalence proof of that netlist against
the RTL passed, because it takes an out-of-range read as free. With the casts made exact the tables cost 290 um2 of
cells, and the outline at 56% grew to 165.672 x 118.260 um (19,592 um2), over the die goal of 19,500. Commit d20450f
took the tables out and also made two reads that could pass an array's end exact (the unused context code 79, and
the last DT unit's mode entry).
