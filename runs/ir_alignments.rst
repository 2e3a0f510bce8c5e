IR drop at other alignments of the bump map
===========================================

The static IR check of run R3 fed the grid at one alignment of the assumed bump map: rows at y = 30 um and 80 um, and
a VDD bump at x = 27 um in the first row. Where the SoC's bump grid falls on the die is not known yet, so we analysed
the R3 layout again with the map moved by half the bump pitch (25 um) in both directions, and with one more alignment
that we expected to be harder. The grid holds the specification's 2.5% at every alignment tried, with the worst drop
at 1.70%.

``scripts/make_bump_sources.py`` takes ``--shift DX DY`` (um) and moves the whole map, checkerboard included, before it
finds the straps under each pad. Without the option it writes the committed ``signoff/bump_sources.toml`` unchanged
(compared with ``diff`` on the rebuilt floorplan). Every other alignment is only a file in a scratch folder, with a copy
of ``signoff/avs3_syntax_decoder.toml`` whose ``include`` names that file in place of ``signoff/bump_sources.toml``.
The limits file and the committed sources were not changed.

How it was run
--------------

The layout is the rebuild of R3 (``build/pnr/6_final.def``, the flow and RTL of R3). Sign-off ran from a checkout of
commit 476a576, the head of main when the layout was built. A first attempt from a later head of main failed before
the IR analysis, because the next commit regenerated the test cases for the 4-pixel CU rules and the workload no
longer matches the R3 netlist::

    ERROR ir           0 of 1 items passed, 261 s
          error run: the workload test=workload fails on the final netlist: BENCH FAIL: coef_tx_data mismatch in slice 0

The macro Liberty copies without power groups were written with ``scripts/strip_macro_power.py`` into the scratch
folder, and the configuration copies point to them. Each run took 11 to 12 minutes with 4 cores::

    python3 scripts/make_bump_sources.py --shift 25 25 build/pnr/1_floorplan.def $SCRATCH/bump_sources_half_pitch.toml
    python3 scripts/make_bump_sources.py --shift 0 19 build/pnr/1_floorplan.def $SCRATCH/bump_sources_rows_49_99.toml
    signoff run $SCRATCH/config_aligned/avs3_syntax_decoder.toml --only ir --out $SCRATCH/irA -j 4
    signoff run $SCRATCH/config_half_pitch/avs3_syntax_decoder.toml --only ir --out $SCRATCH/irB -j 4
    signoff run $SCRATCH/config_rows_49_99/avs3_syntax_decoder.toml --only ir --out $SCRATCH/irC -j 4

Committed alignment::

    PASS  ir           2 of 2 items passed, 662 s
          note: static, with ideal supplies: VDD at the 31 points of power.sources; VSS at the 31 points of power.sources
    drop/VDD 1.6734 % (at most 2.5), 11.7 mV at u_context_modeler.g_line[6].u_bank.u_macro (107.55, 22.272)
    drop/VSS 1.6996 % (at most 2.5), 11.9 mV at u_context_modeler.g_line[4].u_bank.u_macro (74.63, 21.888)

Moved by half the pitch in both directions::

    PASS  ir           2 of 2 items passed, 693 s
          note: static, with ideal supplies: VDD at the 46 points of power.sources; VSS at the 47 points of power.sources
    drop/VDD 1.4573 % (at most 2.5), 10.2 mV at u_context_modeler.g_bank[2].u_bank.u_macro (22.216, 41.232)
    drop/VSS 1.3753 % (at most 2.5), 9.63 mV at u_context_modeler.g_bank[1].u_bank.u_macro (48.612, 69.312)

Results
-------

.. list-table::
   :header-rows: 1

   * - Alignment
     - Rows (y, um)
     - Feed points, VDD / VSS
     - Worst drop, VDD
     - Worst drop, VSS
     - Mean drop, VDD / VSS
   * - Committed
     - 30, 80
     - 31 / 31
     - 1.67% (11.7 mV)
     - 1.70% (11.9 mV)
     - 2.72 / 2.92 mV
   * - Half pitch (``--shift 25 25``)
     - 5, 55, 105
     - 46 / 47
     - 1.46% (10.2 mV)
     - 1.38% (9.6 mV)
     - 1.95 / 1.79 mV
   * - Rows at 49 and 99 (``--shift 0 19``)
     - 49, 99
     - 31 / 31
     - 1.67% (11.7 mV)
     - 1.69% (11.8 mV)
     - 2.74 / 2.92 mV

Power was 27.3 mW at the workload in every run (an estimate, with the specification's macro power), and the committed
alignment gave R3's recorded figures again.

Notes
-----

- The die is 110.7 um tall, so any alignment puts either two or three bump rows on it. Moved by half the pitch, the map
  has three rows and half as many feed points again, which is why its drop is lower. It is therefore not the hard case.
- The hard case has two rows that both miss one group of line-buffer banks. The banks stand from y = 1.1 um to 43.1 um
  and from 67.6 um to 109.6 um, and rows at 49 um and 99 um leave the lower group up to 48 um from the nearest row. That
  alignment gave the same drop as the committed one within 0.01 points, with the worst spot moved to the context banks
  (``g_bank[2]`` and ``g_bank[3]``, at y = 41 um).
- Not checked: shifts along x alone (a shift of 25 um along x exchanges the two rails' bump places, which the committed
  alignment already covers closely), other row positions between those tried, a bump map of another pitch, and
  dynamic drop. The drop figures rest on the specification's macro power and are estimates.
