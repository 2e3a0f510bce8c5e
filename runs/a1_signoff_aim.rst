A1: the router aimed at sign-off's reading
==========================================

Release 2.0's flow repaired against the router's default aim, which puts a 15% margin on late data and couples
neighbouring wires. On R7's final layout that view read setup -98.3 ps where sign-off read +56.3 ps, and the repairs
that it drove put 5,711 hold buffers into 51,899 instances (11.0%, against the target of a tenth). A1 runs the whole
flow with every stage (placement, clock tree, repairs, global and detailed routing, ECO) aimed at sign-off's plain
reading, the aim that the views' sessions already used for R7's hand-off.

Changes (commits f9aa803 and ec17dbd):

- the router's setup script sets the plain aim (no late margin, no coupling, pin resistance as sign-off counts it);
- setup is repaired to 20 ps beyond that reading, for what detailed routing adds to global routes;
- detailed routing starts only when global routes are within 30 ps of meeting (it was -200 ps, to allow for the old
  view's pessimism).

A1 ran release 2.0's RTL (frozen at 0366a96) with these changes, from synthesis to the hand-off views at eight
threads, in about ten minutes. Sign-off's slack, electrical and clocks checks were run on its final layout
(``--only``); the project's hold-buffer count, SLVT share, outline, clock trunk, scan shift and chip-level trial were
run on the same layout. The other checks of sign-off were not run on A1.

Router and sign-off on the same layout
--------------------------------------

A session of the router read A1's final database with each aim and the flow's extraction::

    AIM default slow corner: setup slack -175.5 ps, hold slack -37.9 ps
    AIM default fast corner: setup slack 286.7 ps, hold slack -27.0 ps
    AIM plain slow corner: setup slack 22.2 ps, hold slack 17.0 ps
    AIM plain fast corner: setup slack 324.6 ps, hold slack 9.6 ps

Sign-off on the same layout (``--only slack,electrical,clocks``)::

    PASS  electrical   19 of 19 items passed, 673 s
    PASS  slack        42 of 42 items passed, 674 s
    func SS setup +35.3 ps, hold +20.2 ps; TT setup +249.4 ps; FF setup +324.4 ps, hold +9.5 ps

.. list-table::
   :header-rows: 1

   * - Reading on the final layout
     - R7 (default aim in the flow)
     - A1 (plain aim in the flow)
   * - Router, setup at SS
     - -98.3 ps
     - +22.2 ps (default aim on the same layout: -175.5 ps)
   * - Router, hold at SS / FF
     - not recorded
     - +17.0 / +9.6 ps (default aim: -37.9 / -27.0 ps)
   * - Sign-off, setup at SS
     - +56.3 ps
     - +35.3 ps
   * - Sign-off, hold at SS / FF
     - +33.6 / +12.0 ps
     - +20.2 / +9.5 ps

The plain aim reads setup 13 ps below sign-off and hold within 3 ps of it, where the default aim read 155 to 211 ps
below sign-off on setup and 38 to 58 ps below it on hold. The old flow therefore repaired hold that sign-off never
saw missing, and upsized paths that sign-off read as met.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - A1
   * - Instances after routing (no fill)
     - 51,899
     - 46,355
   * - Hold buffers (``make hold_buffers``)
     - 5,711 (11.0%)
     - 1,208 (2.6%)
   * - Utilization after routing (floorplan 56%)
     - 66%
     - 64%
   * - SLVT share (``make check-slvt``)
     - 21.5%
     - 26.9%
   * - Clock trunk on M6 and M7
     - 845.1 um
     - 798.1 um
   * - Chip-level trial, worst setup with propagated clocks (slow model)
     - +8.3 ps (AHB inputs)
     - +7.1 ps (AHB inputs); every group met at the slow and the fast model

Hold buffers by class:

.. list-table::
   :header-rows: 1

   * - Class
     - R7
     - A1
   * - Scan link
     - 977
     - 148
   * - Scan enable
     - 5
     - 8
   * - Macro input
     - 590
     - 174
   * - Port register
     - 365
     - 474
   * - Register to register
     - 3,774
     - 404

Scan links, macro inputs and register-to-register paths fell by 70 to 89%. Port registers rose from 365 to 474 and
the scan enable from 5 to 8; those rises were not analysed.

Notes
-----

- The router's reading of clock slew at global route showed the inputs of leaf buffers at up to 76.0 ps against
  70 ps; the repairs after detailed routing cleared them, and sign-off's electrical check passed.
- Setup slack at sign-off fell from +56.3 to +35.3 ps, since repairs now stop 20 ps beyond sign-off's reading rather
  than beyond a view 150 ps more pessimistic. The SLVT share rose to 26.9% (limit 35%), 1,300 more SLVT cells than R7.
- Sign-off's other checks (RTL and netlist simulation, equivalence, layout, decks, power and IR) were not run on A1,
  which was a trial of the flow on release 2.0's netlist and is not a release.
