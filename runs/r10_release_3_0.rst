R10 and R11: release 3.0
========================

Release 3.0 is release 2.0 with the coding tools of the Main profile (sequence registers, split rules from the
sequence's split parameters, intra DT, IPF, TSCPM, IPCM, extended AMVR, SMVD, PBT and the HMVP count), with the RTL
frozen at commit d20450f, and the flow of run A1 (every stage aimed at sign-off's reading, repairs allowed to pay more
area for slack). Runs R9 and T1 to T3 (``r9_bin_loop_setup.rst``) led to the frozen netlist.

R10
---

R10 was a clean checkout of commit c822ba7 beside the locked limits (die goal 19,500 um2), with an empty build folder::

    make signoff SIGNOFF_FLAGS="--record -j 12" TOOL_THREADS=8

Its flow read, in the router at SS::

    detailed placement +40.0 ps, after the tree +12.3 ps, global routes +8.8 ps, final +14.2 ps (hold +9.5 ps, FF)

Every check of sign-off that finished passed but one::

    FAIL  electrical   18 of 19 items passed, 458 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: bs_data[31]

The placement stage buffers every port, but the router's sign-off aim leaves out a buffer that buys nothing, and
``bs_data[31]`` met six gates and a hold buffer from placement on. The ECO stage now gives a buffer to any signal port
whose net reaches logic directly (commit 22b5efc); on the same routed database it added one, at ``bs_data[31]``, and
the router's final slack stayed at +14.2 ps. R10 was stopped during its RTL comparison. These checks had passed::

    lock, placement, grid, size, structure, design, bench, macros, equiv, crossings, coverage, parasitics, slack,
    corners, lvs, routing, power, drc, gatesim, ir, mutants, clocks, constrained, exceptions, sdc

Sign-off on R10's layout read setup +26.3 ps at SS (TT +245.9, FF +319.6) and hold +9.1 ps at FF and +23.2 ps at
SS, both modes; the router had read +14.2 ps and +9.5 ps on the same layout, and with its old default aim it reads
-183.3 ps and -31.1 ps there. The project's scan shift check then stopped on the placed netlist's assign statements
(constant outputs tied together) and on chain 3 of the final netlist, whose link runs through a clock inverter cell
that the repairs put on a data net; the check follows both now (commits 8d058c0 and 349d734) and passes all eight
chains.

R11
---

R11 is a clean checkout of commit 8d058c0 beside the locked limits, with an empty build folder and the same command.
Every check that had finished passed (lock, placement, grid, size, structure, design, bench, macros, equiv, crossings,
coverage, parasitics, electrical 19 of 19, slack, corners, lvs, routing, gatesim, drc, power, mutants, ir, exceptions,
clocks, constrained, sdc), with setup and hold equal to R10's. The run ended with the session before the RTL
comparison, the goals and the fault check printed, so it gave no verdict and wrote no ``runs/signoff.csv``. Its commit
also predates the scan check's handling of clock inverters (349d734), so its project checks could not have passed on
chain 3. Release 3.0's respin (run R12, ``r12_release_3_0_respin.rst``) replaces it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (release 2.0)
     - R10 (release 3.0)
   * - Setup slack, func, SS / TT / FF
     - +56.3 / +260.2 / +333.1 ps
     - +26.3 / +245.9 / +319.6 ps
   * - Hold slack, both modes, FF / SS
     - +12.0 / +33.6 ps
     - +9.1 / +23.2 ps
   * - Router's setup on the final layout
     - -98.3 ps (default aim)
     - +14.2 ps (plain aim; default aim -183.3 ps)
   * - Cells from synthesis
     - 36,938 standard cells
     - 41,437 standard cells
   * - Die
     - 158.652 x 113.130 um (17,948 um2)
     - 162.972 x 116.640 um (19,009 um2)
   * - Instances after routing (no fill)
     - 51,899
     - 51,456
   * - Utilization after routing (floorplan 56%)
     - 66%
     - 64%
   * - Hold buffers
     - 5,711 (11.0%)
     - 728 (1.4%)
   * - SLVT share
     - 21.5%
     - 26.1%
   * - Clock insertion, clk at SS: mean / skew
     - 294.7 / 46.3 ps
     - 279.9 / 49.8 ps
   * - Port registers from the mean clk arrival (SS)
     - 17.4 ps
     - 14.2 ps
   * - Static IR drop VDD / VSS (estimate)
     - 1.72% / 1.66%
     - 1.84% / 1.83%
   * - Power at the workload (estimate)
     - 30.3 mW
     - 30.5 mW
   * - Clock trunk on M6 and M7
     - 845.1 um
     - 790.5 um
   * - Workload ``lcu_cycles_max``, ``cu_gap_max`` (depths 8 and 14)
     - 2,895, 2
     - 3,162, 2

Hold buffers by class (``make hold_buffers`` on the layout that R10 rebuilt):

.. list-table::
   :header-rows: 1

   * - Class
     - R7
     - R10
   * - Scan link
     - 977
     - 127
   * - Scan enable
     - 5
     - 5
   * - Macro input
     - 590
     - 95
   * - Port register
     - 365
     - 386
   * - Register to register
     - 3,774
     - 115
   * - All, share of instances
     - 5,711 (11.0%)
     - 728 (1.4%)

Notes
-----

- The port-register offset, the clock insertion, the IR drop and the power were read from R10's layout and sign-off
  folder (integration notes). Power and IR are estimates: the macros have typical views only, and their power is the
  specification's figure.
- The bin loop's next-context arc and its return arc through the decision leave about 10 ps together after the tree
  (run T1), so small changes of the netlist move the setup slack by tens of picoseconds.
