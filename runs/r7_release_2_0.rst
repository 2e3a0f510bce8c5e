R6 and R7: release 2.0
======================

Release 2.0 is the respin of release 1.0 (run R5) with the RTL frozen at commit 0366a96: the lower-edge rule, the
separate chroma tree, the syntax set beside the reference decoder, the record path that writes a CU's records in one
cycle, and a header FIFO of 8 entries. The flow is R5's with the changes of runs H4 to H6 (clock gate copies, earlier
context banks, no D-pin hold in shift, no tree below a small gate, 15 ps of leaf skew), synthesis at high effort, and
the changes below. R6 is the first whole sign-off of the frozen netlist, and R7 the release run.

R6
--

R6 (commit 1962e17) ran the whole sign-off on the frozen netlist, built in the working folder. Every check that finished
passed but one::

    FAIL  constrained  18 of 19 items passed, 1854 s
            fail port_hold: 167 ports are timed against a clock for setup, with hold cut (give an asynchronous one a
            set_max_delay): bs_data[0], bs_data[10], bs_data[11], bs_data[12], bs_data[13] and 162 more

The shift mode's false hold path to the registers' D pins (run H4) also cut the hold check of the input ports that
feed port registers. The exception now starts from registers only (commit 3ea1b86). The run was stopped during its
RTL comparison, which had not finished after 33 minutes; its other checks had passed, setup with +45.6 ps at SS on an
earlier layout of the same netlist.

Two more faults showed on the way:

- The ECO's repair read global routes, and its own detailed route left a BUFx2 into 18.8 fF at 152 ps (sign-off:
  141.8 ps against 120 ps). The ECO stage now extracts the routed wires and repeats the electrical repair and the
  route up to three times (commits 96af1cc and 1962e17); the second round's new buffer had 122.6 ps at its input, and
  the third left none.
- On the first layout after the shift fix, the hclk trunk dropped to M3 to M5 for 0.3 um at a bend over a context
  bank, and the trunk check stopped ``make signoff``. A trunk net that leaves M6 and M7 away from its pins now loses
  its wire and is routed again from fresh guides, after the detailed route and after the ECO route (commit a83c83c).
  In R7 the three rounds after the detailed route left the bend as it was, and the ECO's route took it off.

R7
--

R7 is commit a83c83c cloned into a new folder beside the locked limits, with an empty build folder, built and signed
off with ``make signoff SIGNOFF_FLAGS="--record -j 12" TOOL_THREADS=8``, which wrote ``runs/signoff.csv``. The whole
run took 135 minutes, of which the RTL comparison took two hours. The verdict::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 45 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  macros       11 of 11 items passed, 98 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  crossings    10 of 10 items passed, 206 s
    PASS  electrical   19 of 19 items passed, 377 s
    PASS  parasitics   3 of 3 items passed, 377 s
    PASS  slack        42 of 42 items passed, 382 s
    PASS  corners      11 of 11 items passed, 382 s
    PASS  lvs          7 of 7 items passed, 430 s
    PASS  routing      6 of 6 items passed, 763 s
    PASS  gatesim      24 of 24 items passed, 873 s
    PASS  drc          3 of 3 items passed, 879 s
    PASS  power        4 of 4 items passed, 971 s
    PASS  mutants      2 of 2 items passed, 1004 s
    PASS  ir           2 of 2 items passed, 1056 s
    PASS  exceptions   3 of 3 items passed, 1864 s
    PASS  clocks       16 of 16 items passed, 1864 s
    PASS  constrained  19 of 19 items passed, 1865 s
    PASS  sdc          23 of 23 items passed, 1865 s
    PASS  rtl          7 of 7 items passed, 7284 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS avs3_syntax_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The RTL comparison proved 24,917 of 24,925 compare points and rested 8 (the walker's ``first_index``) on 20,000 random
cycles. The project's checks on the same layout (``make checks`` of that run)::

    PASS clock trunk on M6 and M7 only, from each clock port to its taps
    check-scan PASS: 8 chains, 7912 flops, each pattern out after its chain length (0:1094 1:1095i 2:1087i 3:1093i 4:1091i 5:1099i 6:1091i 7:262; i = inverted)
    check-xreset PASS: 7 control outputs known from 8 cycles into reset to 64 cycles after it (bs_ready 1 hdr_valid 0 coef_tx_valid 0 coef_rx_ready 0 hreadyout 1 hresp 0 irq 0)
    check-slvt PASS: SLVT 11155 of 51899 standard cells, 21.5% (limit 35%; LVT 40744, RVT 0) in build/pnr/6_final.def
    check-outline PASS: die 158.652 x 113.130 um, aspect 1.4024 (1.4 +/- 0.0036), core utilization 56.008% (56 +/- 0.010 points; 56.68% with taps) in build/pnr/1_floorplan.def
    check-skew PASS: 4 clock and corner pairs measured (figures only, no bar); clk FF insertion 176 ps mean 192 max, skew 30 ps; clk SS insertion 295 ps mean 318 max, skew 46 ps; hclk FF insertion 121 ps mean 132 max, skew 15 ps; hclk SS insertion 201 ps mean 211 max, skew 16 ps

``make hold_buffers`` on the same layout::

    build/pnr/6_final.def: 5711 hold buffers of 51899 instances (11.0%); fill, decap, taps and macros are not counted
    count_hold_buffers FAIL: hold buffers are 11.0% of the instances, over 10.0%

The hand-off views were then written again with the commits that read the timing models as sign-off reads the layout
(1f48a7a and 31b24cd), on the same final database, and the chip-level trial read them (``make chip-level-timing``, slow
corner, worst slack in ps)::

    clocks propagated through the model's clock tree (slow model)
    port group                  pins  setup, model  sign-off  gap    hold, model  sign-off  gap
    bitstream in, inputs        66    +118.0        +94.2     +23.8  +174.9       +163.3    +11.6
    CU header out, inputs       1     +90.2         +65.6     +24.5  +108.8       +79.4     +29.4
    coefficient ports, inputs   98    +135.5        +114.8    +20.7  +85.5        +56.2     +29.3
    AHB, inputs                 53    +531.6        +523.3    +8.3   +100.7       +84.1     +16.6
    model clock tree delay at clk: 205.3 ps to the earliest sink, 262.3 ps to the latest
    chip-level-timing PASS: 8 port groups met at the top with the slow model and ideal clocks
    chip-level-timing PASS: 8 port groups met at the top with the fast model and ideal clocks

With the flow's own timing aim in the views' sessions, the same trial had read the slow model 96 to 192 ps slower than
sign-off on the port paths, and the bitstream inputs missed by 2.3 ps with ideal clocks and by 36.4 ps with
propagated clocks. The router's aim puts a 15% margin on late data and couples neighbouring wires, which sign-off's
timing does not; on the final layout it read setup -98.3 ps where sign-off read +56.3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (release 1.0)
     - R7 (release 2.0)
   * - Setup slack, func, SS / TT / FF
     - +78.3 / +264.1 / +331.0 ps
     - +56.3 / +260.2 / +333.1 ps
   * - Hold slack, both modes, FF / SS
     - +11.8 / +33.2 ps
     - +12.0 / +33.6 ps
   * - Router's setup on the final layout
     - -21.9 ps
     - -98.3 ps
   * - Cells from synthesis
     - 32,453
     - 36,950 (high effort, FIFO depth 8)
   * - Die
     - 154.872 x 110.430 um (17,102.5 um2)
     - 158.652 x 113.130 um (17,948 um2)
   * - Instances after routing (no fill)
     - 50,342
     - 51,899
   * - Utilization after routing (floorplan 56%)
     - 66.8%
     - 66%
   * - Hold buffers
     - 8,900 (17.7%)
     - 5,711 (11.0%)
   * - Clock insertion, clk at SS: mean / skew (``make check-skew``)
     - 337.7 / 50.3 ps
     - 294.7 / 46.3 ps
   * - Clock insertion, clk at FF: mean / skew
     - 204.5 / 49.2 ps
     - 175.6 / 29.8 ps
   * - Clock gates
     - 120
     - 329 (140 from synthesis, 189 copies)
   * - Static IR drop VDD / VSS (estimate)
     - 1.67% / 1.69%
     - 1.72% / 1.66%
   * - SLVT share
     - 30.0%
     - 21.5%
   * - Chip-level trial, worst setup with propagated clocks
     - -9.4 ps (bitstream inputs)
     - +8.3 ps (AHB inputs)
   * - Workload ``lcu_cycles_max``, ``cu_gap_max`` (depth 8)
     - 3,160, 3
     - 2,895, 2

Hold buffers by class (``make hold_buffers``, which fails over 10% and so fails here):

.. list-table::
   :header-rows: 1

   * - Class
     - R5
     - H6 (netlist of 1d35b35)
     - R7
   * - Scan link
     - 446
     - 1,417
     - 977
   * - Scan enable
     - 4
     - 5
     - 5
   * - Macro input
     - 905
     - 502
     - 590
   * - Port register
     - 548
     - 352
     - 365
   * - Register to register
     - 6,997
     - 1,724
     - 3,774
   * - All, share of instances
     - 8,900 (17.7%)
     - 4,000 (8.8%)
     - 5,711 (11.0%)

Notes
-----

- The hold-buffer target of a tenth of the instances is missed at 11.0%. The causes of R5's count were worked in runs
  H4 to H6, which reached 8.8% on the netlist before the chroma tree and the syntax fixes; the frozen netlist has 16
  more resident contexts and 5 more working-set words, 140 clock gates, and its register-to-register class doubled
  (the front end's ``slot_data``, the working-set slots and the header FIFO entries lead it). A trial with gate
  copies of at most 12 registers (``CLOCK_GATE_MAX_SINKS=12``) reached 4,911 of 52,218 (9.4%) on the frozen netlist
  and router setup -88.0 ps, but left 13 slew violations on clock nets (the leaf trees of one tap at up to 77.3 ps
  against 70 ps, and a trunk buffer's input), so it was not taken. Setting the router's aim to sign-off's reading for
  the whole flow, as for the views, is the next step: its repairs now work against a view 150 to 190 ps more
  pessimistic than sign-off's.
- The routed utilization is 66% against the floorplan's 56%.
- Six mutants survive sign-off's bench (README, open items): 93 is killed by the core check ``drain`` of ``make
  bench``; 29, 95 and 98 cannot be seen at the ports; 23 needs an MVD prefix of 15 zeros, beyond the record's field;
  103 needs an LCU that crosses the right and the lower edge at once, which a picture width of a multiple of 128 rules
  out. Each was applied to a copy of the RTL by hand and run through all 15 bench runs.
- Not run: the release bars (``--release``), which compare a second run with this one's record.
- Power at the workload is 30.3 mW (R5: 27.3 mW), and the port registers lie within 17.4 ps of the mean clock arrival
  (clk at SS; R5: 21.3 ps). Both are estimates where they rest on the macros' typical views.
