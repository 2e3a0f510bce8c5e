C1: chroma-tree cases on release 1.0's RTL
==========================================

The chroma tree of release 2.0 (specification, Chroma tree) came with a new bench run, ``test=chroma_tree``, and
regenerated cases. To show that each directed case fails without the change, we ran the bench and cases of commit
a30dea5 against the RTL of release 1.0 (commit bc2fa18) in a scratch folder. The core checks bind to the sequencer's
chroma-unit state, which release 1.0 does not have, so that one port was tied to 0 in the scratch copy. Nothing else
of the bench was changed.

Commands, from the scratch folder that holds ``rtl/`` and ``design.json`` of bc2fa18 and ``tb/``, ``scripts/`` and
``tests/`` of a30dea5::

    BENCH_BUILD=$PWD/build bash scripts/run_bench.sh chroma_tree
    for n in $(seq 0 56); do build/default/obj/sim +test=chroma_tree +slice=$n +period_ns=1.176; done

``+slice=N`` runs slice N of the case alone. Slices 0 to 8 hold four LCUs each, in pictures of 256x256, 256x168 and
7,680x4,320 pixels, whose last LCU rows of 40 and 96 lines put chroma-tree nodes on the lower edge. Slices 9 to 56
hold one LCU each, all of whose quarters aim at one chroma-tree split. The whole run stops at its first slice::

    chroma_tree  FAIL    0s  BENCH FAIL: coef_tx_data mismatch in slice 0 (at 341.628 ns)

and every slice fails on its own. A typical first difference is the first luma-only CU, for which release 1.0 decodes
a chroma mode and chroma cbf that the stream does not hold (slice 9, I slice, binary split of an 8x8 node)::

    record 3 of slice 9 differs:
      expected 2000009a840000000000008000900000 (CU header)
      actual   2000009a840000000000010000800000 (CU header)
      chroma_mode  expected 0 actual 1  <-- differs
      cbf_yuv      expected 4 actual 0  <-- differs
      tree_type    expected 1 actual 0  <-- differs
    BENCH FAIL: header record mismatch in slice 9 (at 376.908 ns)

Where the first difference is a handoff of a unit with a 4-pixel side and a chroma cbf, the check of the bench's
coefficient decoder model fires first, since such a handoff is now a fault in itself.

.. list-table:: First failing line of each slice on release 1.0's RTL
   :header-rows: 1
   :widths: 7 7 36 50

   * - Slice
     - Type
     - Content
     - First failure
   * - 0
     - I
     - 4 LCUs, picture 256x256, first LCU (0, 0)
     - coef_tx_data mismatch in slice 0
   * - 1
     - P
     - 4 LCUs, picture 256x256, first LCU (0, 0)
     - residual handoff 0 of slice 1 hands over a chroma block under 4 pixels
   * - 2
     - B
     - 4 LCUs, picture 256x256, first LCU (0, 0)
     - residual handoff 3 of slice 2 hands over a chroma block under 4 pixels
   * - 3
     - I
     - 4 LCUs, picture 256x168, first LCU (0, 0)
     - residual handoff 1 of slice 3 hands over a chroma block under 4 pixels
   * - 4
     - P
     - 4 LCUs, picture 256x168, first LCU (0, 0)
     - coef_tx_data mismatch in slice 4
   * - 5
     - B
     - 4 LCUs, picture 256x168, first LCU (0, 0)
     - header record mismatch in slice 5
   * - 6
     - I
     - 4 LCUs, picture 7680x4320, first LCU (56, 33
     - header record mismatch in slice 6
   * - 7
     - B
     - 4 LCUs, picture 7680x4320, first LCU (0, 33)
     - header record mismatch in slice 7
   * - 8
     - P
     - 4 LCUs, picture 7680x4320, first LCU (28, 33
     - header record mismatch in slice 8
   * - 9
     - I
     - BT_HOR of 8x8
     - header record mismatch in slice 9
   * - 10
     - I
     - BT_HOR of 16x8
     - residual handoff 0 of slice 10 hands over a chroma block under 4 pixels
   * - 11
     - I
     - BT_HOR of 32x8
     - header record mismatch in slice 11
   * - 12
     - I
     - BT_VER of 8x8
     - residual handoff 0 of slice 12 hands over a chroma block under 4 pixels
   * - 13
     - I
     - BT_VER of 8x16
     - coef_tx_data mismatch in slice 13
   * - 14
     - I
     - BT_VER of 8x32
     - residual handoff 2 of slice 14 hands over a chroma block under 4 pixels
   * - 15
     - I
     - EQT_HOR of 8x16
     - header record mismatch in slice 15
   * - 16
     - I
     - EQT_HOR of 16x16
     - residual handoff 0 of slice 16 hands over a chroma block under 4 pixels
   * - 17
     - I
     - EQT_HOR of 32x16
     - residual handoff 4 of slice 17 hands over a chroma block under 4 pixels
   * - 18
     - I
     - EQT_HOR of 8x32
     - residual handoff 0 of slice 18 hands over a chroma block under 4 pixels
   * - 19
     - I
     - EQT_HOR of 8x64
     - coef_tx_data mismatch in slice 19
   * - 20
     - I
     - EQT_VER of 16x8
     - coef_tx_data mismatch in slice 20
   * - 21
     - I
     - EQT_VER of 16x16
     - residual handoff 6 of slice 21 hands over a chroma block under 4 pixels
   * - 22
     - I
     - EQT_VER of 16x32
     - residual handoff 0 of slice 22 hands over a chroma block under 4 pixels
   * - 23
     - I
     - EQT_VER of 32x8
     - residual handoff 0 of slice 23 hands over a chroma block under 4 pixels
   * - 24
     - I
     - EQT_VER of 64x8
     - coef_tx_data mismatch in slice 24
   * - 25
     - P
     - BT_HOR of 8x8
     - header record mismatch in slice 25
   * - 26
     - P
     - BT_HOR of 16x8
     - header record mismatch in slice 26
   * - 27
     - P
     - BT_HOR of 32x8
     - header record mismatch in slice 27
   * - 28
     - P
     - BT_VER of 8x8
     - residual handoff 2 of slice 28 hands over a chroma block under 4 pixels
   * - 29
     - P
     - BT_VER of 8x16
     - residual handoff 0 of slice 29 hands over a chroma block under 4 pixels
   * - 30
     - P
     - BT_VER of 8x32
     - header record mismatch in slice 30
   * - 31
     - P
     - EQT_HOR of 8x16
     - header record mismatch in slice 31
   * - 32
     - P
     - EQT_HOR of 16x16
     - header record mismatch in slice 32
   * - 33
     - P
     - EQT_HOR of 32x16
     - header record mismatch in slice 33
   * - 34
     - P
     - EQT_HOR of 8x32
     - header record mismatch in slice 34
   * - 35
     - P
     - EQT_HOR of 8x64
     - header record mismatch in slice 35
   * - 36
     - P
     - EQT_VER of 16x8
     - coef_tx_data mismatch in slice 36
   * - 37
     - P
     - EQT_VER of 16x16
     - coef_tx_data mismatch in slice 37
   * - 38
     - P
     - EQT_VER of 16x32
     - header record mismatch in slice 38
   * - 39
     - P
     - EQT_VER of 32x8
     - coef_tx_data mismatch in slice 39
   * - 40
     - P
     - EQT_VER of 64x8
     - header record mismatch in slice 40
   * - 41
     - B
     - BT_HOR of 8x8
     - residual handoff 1 of slice 41 hands over a chroma block under 4 pixels
   * - 42
     - B
     - BT_HOR of 16x8
     - residual handoff 1 of slice 42 hands over a chroma block under 4 pixels
   * - 43
     - B
     - BT_HOR of 32x8
     - header record mismatch in slice 43
   * - 44
     - B
     - BT_VER of 8x8
     - coef_tx_data mismatch in slice 44
   * - 45
     - B
     - BT_VER of 8x16
     - header record mismatch in slice 45
   * - 46
     - B
     - BT_VER of 8x32
     - header record mismatch in slice 46
   * - 47
     - B
     - EQT_HOR of 8x16
     - header record mismatch in slice 47
   * - 48
     - B
     - EQT_HOR of 16x16
     - header record mismatch in slice 48
   * - 49
     - B
     - EQT_HOR of 32x16
     - residual handoff 0 of slice 49 hands over a chroma block under 4 pixels
   * - 50
     - B
     - EQT_HOR of 8x32
     - header record mismatch in slice 50
   * - 51
     - B
     - EQT_HOR of 8x64
     - coef_tx_data mismatch in slice 51
   * - 52
     - B
     - EQT_VER of 16x8
     - coef_tx_data mismatch in slice 52
   * - 53
     - B
     - EQT_VER of 16x16
     - residual handoff 3 of slice 53 hands over a chroma block under 4 pixels
   * - 54
     - B
     - EQT_VER of 16x32
     - header record mismatch in slice 54
   * - 55
     - B
     - EQT_VER of 32x8
     - residual handoff 1 of slice 55 hands over a chroma block under 4 pixels
   * - 56
     - B
     - EQT_VER of 64x8
     - header record mismatch in slice 56

The other 13 runs fail on release 1.0 with the regenerated cases as well, from the first slice of each (for example
``workload``: residual handoff 95 of slice 0 hands over a chroma block under 4 pixels). ``lower_edge`` also fails
for the lower-edge rule, which release 1.0 does not have.

On the RTL of commit a30dea5 all 14 runs pass, and so does each slice of ``chroma_tree`` run alone (slices 0, 12, 30
and 56 were tried). The throughput run at ``HDR_FIFO_DEPTH`` 8 and 14 is in the specification (Measured).

Not checked here: the quad split of an 8x8 node, which the reference decoder's test names, cannot occur under this
block's split rules and has no case. The cases are written by this project's generator from the reference decoder's
parsing as read, not taken from a conforming encoder, so they show agreement with the specification, not conformance.
