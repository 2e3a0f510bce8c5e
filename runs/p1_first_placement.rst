P1: first placement of the full design
======================================

The first full-size netlist (32,272 cells with the twelve macros, header FIFO depth 14) was taken from
the floorplan through scan stitching to detailed placement with repair at the slow corner. The
floorplan gives a die of 154.332 x 110.430 um (1.398:1) and a core of 152.172 x 108.270 um, sized at
56.0% from 5,481 um2 of cells counted with scan flops plus 3,745 um2 of macros. After repair the core
holds 10,080 um2, 61%. 7,757 flops were stitched into eight chains: chains 0 to 6 on ``clk`` with
1,071 or 1,072 flops each, chain 7 on ``hclk`` with 258.

Placed timing met setup with 39.5 ps to spare, so the trial target (WNS no worse than -59 ps) holds.
Repair started at -143.5 ps and 308 failing endpoints, all in the bin loop, and took 1,456 buffers
out, resized 18,197 gates and added 2,276 buffers (+1.4% area)::

       Iter | Removed | Resized | Inserted |   Area |     WNS |     TNS | Viol
          0 |       0 |       0 |        0 |  +0.0% | -143.49 | -16792.5|  308
          4b|    1191 |   15026 |     1961 |  +1.3% |    8.43 |    -22.4|    5
      final |    1456 |   18197 |     2276 |  +1.4% |   32.83 |      0.0|    0

Bin loop (design review R4)
---------------------------

The worst path after repair is the bin loop, from the current context back to itself through the
probability sum, the range subdivision, the offset compare, the decision and the next-context select,
42 cells deep, mostly SLVT::

    Startpoint: u_arithmetic_decoder.context_q[15]   (SDFHx1, clk)
    Endpoint:   u_arithmetic_decoder.context_q[16]   (SDFHx1, clk)
      63.84    63.84 v context_q[15]/QN
      ...      630   v MAJx2 chain of the probability sum and the range product
      ...      913.5 v OA332x2 (decision into the select)
       0.02 1072.58 ^ context_q[16]/D
    1141.00 required after 35 ps uncertainty, 28.90 setup
      39.52 slack (MET)

This is 39.5 ps of margin with ideal clocks. The clock tree will take some of it, so the loop is the
first place to look after the tree.

SRAM read paths (design review R13)
-----------------------------------

Every macro output goes into flops. The slowest reads have far more than the 75 ps the plan asks for
beyond the derated typical figure (the macros' Liberty is typical only, so these are estimates)::

    context bank 3 rdata_out[37] -> working-set slot value[37]:  275.0 ps clock to output, arrival 527.3, slack 589.8
    line buffer 6 rd_out[1]      -> neighbor_above[1]:            275.4 ps clock to output, arrival 567.7, slack 549.2

Checks
------

- ``signoff run --early`` on the stitched DEF: lock, placement (taps), sdc, constrained and
  exceptions pass (SIGNOFF PARTIAL, the best an early run gives).
- ``check_floorplan``, ``check-outline`` (aspect 1.3976, 56.002%), ``check-scan`` (eight chains,
  7,757 flops) and ``check-slvt`` (24.1% SLVT at this stage) pass.

Not done in this run: hold repair (worst hold -9.9 ps at SS), the fast corner, the clock tree and
routing. The bin-loop placement group of the plan was tried on an earlier netlist and left off,
because grouping took WNS from -35 ps to -98 ps: synthesis keeps names only on registers, so the
group held the loop's flops but not its logic. The M8 layer carries 0.3 um lines over every third rail
rather than wide straps, because the grid tool leaves every rail under a wide M8 strap without a via
(PDN-0179); IR drop has not been analysed yet.
