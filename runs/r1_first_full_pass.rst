R1: first full pass to GDS and the whole sign-off
=================================================

The design of commit f0e6379 (RTL) with the flow of commit 60fa33b was built from the floorplan to GDS
and hand-off views in one make run (7 minutes on four threads), and the whole sign-off was run on it
in both modes. Two trial routes before it (T5 and T11, scratch configurations under build/) decided
three fixes that this run carries: a buffer beside every switching port (T5 failed electrical's
``port_buffers`` on 71 ports), a ``_net`` suffix on the trunk nets (a trunk buffer and its net had one
name, which the netlist reader rejects, so seven checks could not run), and bank positions on the M4
pitch (off the pitch, 908 macro pins had no access point and detailed routing stopped, DRT-0073).

Sign-off verdict: SIGNOFF FAIL, on structure and ir. Structure failed on 50 unread inputs that the
design leaves unread on purpose (reserved bits of the returned state, AHB size and low address bits,
hwdata above bit 25); commit dfb3576 lists them, and structure then passes 7 of 7 in a run of its own.
The static IR drop is the open item::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 8.3691 % (at most 2.5), 58.6 mV at u_context_modeler.g_bank[3].u_bank.u_macro (48.396, 40.944)
          fail drop/VSS: 14.114 % (at most 2.5), 98.8 mV at u_context_modeler.g_bank[0].u_bank.u_macro (22.108, 69.024)

Every other check that ran passed: lock, design, bench, coverage, mutants, gatesim (20 of 20), size,
equiv, crossings, placement, macros, grid, routing (no router violation, no open or short), power,
drc, lvs, corners, parasitics, slack (42 of 42), clocks (16 of 16), electrical (19 of 19), sdc,
constrained and exceptions.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 154.224 x 110.430 um, 152.064 x 108.270 um
   * - Cells (no fill, decap or tap)
     - 58,204, of which 17,166 hold buffers
   * - Utilization after routing
     - 72% of the core (cells and macros)
   * - Setup slack, func (SS / TT / FF)
     - +84.7 / +272.8 / +340.1 ps
   * - Hold slack, func and shift (SS / TT / FF)
     - +20.7 / +15.5 / +8.7 ps
   * - Setup slack, shift (SS)
     - +5,936 ps
   * - Global route
     - 23.8% of resources used; 64 gcell edges over the adjusted capacity by 68 tracks, all with free tracks
   * - Signal wire
     - 316,525 um, on M2 to M7 only
   * - Clock trunk
     - 9 nets, 740 um, all on M6 and M7 (``check_clock_trunk``)
   * - Static IR drop (VDD / VSS)
     - 8.37% / 14.1% against 2.5%

The project's own checks on the same layout (``make checks``) pass: the scan shift through all eight
chains of the final netlist (7,757 flops), no unknown control output after reset, SLVT 15.9% of
standard cells, outline 1.3966:1 at 56.009%, and port registers within 22.0 ps of their clock's mean
arrival (skew 34 ps on clk at FF, insertion 221 ps at most).

Diagnosis of the IR drop
------------------------

Both worst points sit on context banks, which draw 2 mW each through a handful of M4 supply pins. The
grid feeds every bank's M4 pins from the M9 straps by single via stacks (one row, one column), and M8
carries only thin lines over every third rail, because wide M8 straps left the rails under them
without vias (PDN-0179). So the banks' current comes down narrow stacks from straps that are themselves
fed only at the bump points. The next run needs a macro grid of its own: M5 and M6 straps over each
bank joined to its M4 pins along their length, real M8 straps with the rail vias placed between them,
and more cuts in each stack.

Other findings
--------------

- 17,166 of the 58,204 cells are hold buffers, most of them on scan-chain links in the shift mode and at
  the banks' inputs (50 ps of hold). Delay cells are barred by the cell exclusions (``*xp*``), so hold
  repair builds delay from buffers. Freeing the kit's delay cells for hold repair, and stitching chains
  within one clock tap's registers, should remove most of them.
- Port-register skew is within the 30 ps window (clocks 16 of 16) with little to spare: the route
  trials measured 27.1 ps.
- The trunk's non-default rule is double spacing only; the kit has no double width on M6 and M7.
- Power and IR figures are estimates: the macros have only typical views and their power is the
  specification's 2 mW and 1.5 mW.
