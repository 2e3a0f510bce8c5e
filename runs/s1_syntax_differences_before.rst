S1: syntax differences from the reference decoder, directed cases on the RTL before the fixes
=============================================================================================

RTL before the fixes: commit 413a59c (release 1.0 with ECO 1 folded in), with its own testbench. The only change to
that testbench maps test=syntax to a case folder, as the bench of the fixes does. Build and runs:

    git archive 413a59c | tar -x -C BEFORE          (plus the test=syntax line in tb/avs3_syntax_decoder_tb.sv)
    cd BEFORE && BENCH_BUILD=/var/cache/avs3_syntax/before_tb bash scripts/run_bench.sh syntax
    /var/cache/avs3_syntax/before_tb/default/obj/sim +test=syntax +cases=DIR +period_ns=1.176

Each DIR holds one slice as a case named syntax. Three sets were run:

- The fifteen slices of the directed case tests/cases/syntax of commit 817118a, each written alone so that its
  slice count starts at 0.
- For each of the 25 fixed differences, a slice of the same command and LCU kinds, written by the model of the fixes
  with that one difference applied and every other element parsed as release 1.0 parses it. The model's decode of
  each such slice with release 1.0's parsing differs from its decode with the fix, so every slice exercises its
  difference.
- Fifteen control slices written with release 1.0's parsing alone. Release 1.0's own model decodes each of them to
  the records it was written with.

The scripts that wrote the second and third sets hold release 1.0's parsing beside the fixed one and are not kept in
the repository. They use the generator's LCU kinds and the seeds crc32(name).

Results
-------

Every slice with a difference fails on the release 1.0 RTL, and every control slice passes. A failure is the first
header record or residual handoff that differs from the model, after which the bins are desynchronized.

    difference        slice of syntax   result on 413a59c
    alf               split_contexts    BENCH FAIL: header record mismatch in slice 0 (at 334.572 ns)
    alf_presence      alf_luma          BENCH FAIL: header record mismatch in slice 0 (at 345.156 ns)
    sao               sao               BENCH FAIL: header record mismatch in slice 0 (at 314.580 ns)
    qt_root           intra_residual    BENCH FAIL: coef_tx_data mismatch in slice 0 (at 336.924 ns)
    bet_sets          split_contexts    BENCH FAIL: header record mismatch in slice 0 (at 420.420 ns)
    split_type        split_contexts    BENCH FAIL: coef_tx_data mismatch in slice 0 (at 401.604 ns)
    one_context_set   split_contexts    BENCH FAIL: coef_tx_data mismatch in slice 0 (at 393.372 ns)
    lcu_qp            lcu_qp            BENCH FAIL: header record mismatch in slice 0 (at 314.580 ns)
    skip_context      small_inter       BENCH FAIL: coef_tx_data mismatch in slice 0 (at 367.500 ns)
    direct_context    wide_contexts     BENCH FAIL: coef_tx_data mismatch in slice 0 (at 325.164 ns)
    intra_context     wide_contexts     BENCH FAIL: coef_tx_data mismatch in slice 0 (at 494.508 ns)
    ctp_context       wide_contexts     BENCH FAIL: coef_tx_data mismatch in slice 0 (at 351.036 ns)
    umve              merge_b           BENCH FAIL: header record mismatch in slice 0 (at 329.868 ns)
    skip_idx          merge_p           BENCH FAIL: header record mismatch in slice 0 (at 367.500 ns)
    affine_context    amvr_order        BENCH FAIL: coef_tx_data mismatch in slice 0 (at 513.324 ns)
    amvr_order        amvr_order        BENCH FAIL: header record mismatch in slice 0 (at 367.500 ns)
    affine_amvr       affine_amvr       BENCH FAIL: coef_tx_data mismatch in slice 0 (at 526.260 ns)
    small_inter_dir   small_inter       BENCH FAIL: header record mismatch in slice 0 (at 367.500 ns)
    ref_context       mvd_ref           BENCH FAIL: coef_tx_data mismatch in slice 0 (at 447.468 ns)
    mvd               mvd_ref           BENCH FAIL: header record mismatch in slice 0 (at 346.332 ns)
    direct_residual   direct_residual   BENCH FAIL: header record mismatch in slice 0 (at 345.156 ns)
    cbf_y_context     direct_residual   BENCH FAIL: coef_tx_data mismatch in slice 0 (at 392.196 ns)
    intra_residual    intra_residual    BENCH FAIL: coef_tx_data mismatch in slice 0 (at 338.100 ns)
    mpm_rule          intra_residual    BENCH FAIL: coef_tx_data mismatch in slice 0 (at 607.404 ns)
    rem_mode          lcu_qp            BENCH FAIL: coef_tx_data mismatch in slice 0 (at 347.508 ns)

    slice of syntax (817118a)   written alone: result on 413a59c                 control: result on 413a59c
    direct_residual             BENCH FAIL: header record mismatch               BENCH PASS
    intra_residual              BENCH FAIL: header record mismatch               BENCH PASS
    lcu_qp                      BENCH FAIL: header record mismatch               BENCH PASS
    alf_luma                    BENCH FAIL: header record mismatch               BENCH PASS
    alf_chroma                  BENCH FAIL: header record mismatch               BENCH PASS
    sao                         BENCH FAIL: header record mismatch               BENCH PASS
    sao_edge                    BENCH FAIL: header record mismatch               BENCH PASS
    amvr_order                  BENCH FAIL: header record mismatch               BENCH PASS
    mvd_ref                     BENCH FAIL: header record mismatch               BENCH PASS
    affine_amvr                 BENCH FAIL: header record mismatch               BENCH PASS
    small_inter                 BENCH FAIL: header record mismatch               BENCH PASS
    merge_p                     BENCH FAIL: header record mismatch               BENCH PASS
    merge_b                     BENCH FAIL: header record mismatch               BENCH PASS
    split_contexts              BENCH FAIL: header record mismatch               BENCH PASS
    wide_contexts               BENCH FAIL: header record mismatch               BENCH PASS

The committed slices fail at their first LCU header, because several differences meet in every slice (the ALF
context and the bet_split_flag sets among them). The single-difference slices show that each difference alone loses
the slice. On the RTL with the fixes (commits 817118a and 789536d), all 14 runs of the bench pass, test=syntax included, and the
throughput run gives lcu_cycles_max 3,269 at depth 14 and 3,267 at depth 8, with cu_gap_max 2 at both.

The MPM pair changes decoded modes, not bins, so mpm_rule fails at the first CU whose mode takes the new pair. Not
checked: nothing here decodes a stream of the reference encoder, because the arithmetic engines differ.
