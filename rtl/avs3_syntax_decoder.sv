// AVS3 coding-unit syntax decoder: front end, engine, context modeler, walker, sequencer, header FIFO and AHB slave.
module avs3_syntax_decoder #(
  parameter int HDR_FIFO_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bs_valid,
  input  logic [63:0]  bs_data,
  input  logic         bs_last,
  output logic         bs_ready,

  output logic         hdr_valid,
  output logic [127:0] hdr_data,
  input  logic         hdr_ready,

  output logic         coef_tx_valid,
  output logic [95:0]  coef_tx_data,
  input  logic         coef_tx_ready,
  input  logic         coef_rx_valid,
  input  logic [95:0]  coef_rx_data,
  output logic         coef_rx_ready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Every port is registered inside the unit that owns it, so this level holds wiring only.

  // SCAN
  // The chains are stitched in layout, which connects scan_in and scan_out.
  assign scan_out = 8'd0;

  // CORE RESET
  logic reset;

  reset_synchronizer u_reset_synchronizer (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset      (reset)
  );

  // COMMAND AND STATUS
  logic        command_valid;
  logic [19:0] command_config0;
  logic [22:0] command_config1;
  logic [25:0] command_config2;
  logic [31:0] command_sequence0;
  logic [31:0] command_sequence1;
  logic        core_busy;
  logic        slice_done;
  logic [3:0]  slice_error;
  logic [31:0] perf0;
  logic [31:0] perf1;

  // BIT WINDOW
  logic        slice_start;
  logic        drop_to_end;
  logic        drop_waiting;
  logic [15:0] window_bits;
  logic        window_valid;
  logic [31:0] window_position;
  logic [4:0]  window_bits_left;
  logic        end_known;
  logic [31:0] end_position;
  logic [3:0]  consume;
  logic        realign_valid;
  logic [31:0] realign_position;
  logic        skip_valid;
  logic [31:0] skip_position;
  logic        bad_position;

  // ENGINE CONTROL
  logic        engine_start;
  logic        engine_hold;
  logic        engine_abort;
  logic [2:0]  next_kind0;
  logic [2:0]  next_kind1;
  logic [2:0]  pair_zero_kind0;
  logic [2:0]  pair_zero_kind1;
  logic [2:0]  pair_one_kind0;
  logic [2:0]  pair_one_kind1;
  logic        pair_keep0;
  logic        pair_keep1;
  logic [6:0]  next_index0;
  logic [6:0]  next_index1;
  logic        next_handoff0;
  logic        next_handoff1;
  logic [30:0] handoff_unit;
  logic [10:0] handoff_residual0;
  logic [10:0] handoff_residual1;
  logic [3:0]  seq_bit_depth;
  logic        bin_go;
  logic        bin_first;
  logic        bin_second;
  logic        engine_started;
  logic [2:0]  current_kind;
  logic [6:0]  current_index;
  logic        current_refetch;
  logic        handoff_wait;
  logic        residual_cycle;
  logic        overrun;
  logic        bad_return;

  // CONTEXTS
  logic [31:0] candidate0;
  logic [31:0] candidate1;
  logic        candidate_ready0;
  logic        candidate_ready1;
  logic        writeback_valid;
  logic [6:0]  writeback_index;
  logic [31:0] writeback_value;
  logic        context_init;
  logic        context_init_done;
  logic        unit_class_valid;
  logic [2:0]  unit_class;

  // NEIGHBORS
  logic        node_taken;
  logic        neighbor_ready;
  logic [20:0] neighbor_left;
  logic [20:0] neighbor_above;
  logic        unit_read_request;
  logic [10:0] unit_read_column;
  logic        unit_read_done;
  logic [20:0] unit_read_entry;
  logic [4:0]  left_read_row;
  logic [20:0] left_read_entry;
  logic        unit_write_valid;
  logic [10:0] unit_write_column;
  logic [4:0]  unit_write_row;
  logic [2:0]  unit_write_log2_width;
  logic [2:0]  unit_write_log2_height;
  logic [8:0]  unit_write_flags;
  logic [2:0]  unit_write_shape;
  logic [23:0] unit_write_modes;
  logic        unit_write_bottom;
  logic        unit_write_ready;

  // PARTITION WALK
  logic [5:0]  first_lcu_x;
  logic [5:0]  first_lcu_y;
  logic [6:0]  pic_width_lcu;
  logic [9:0]  pic_height8;
  logic        intra_slice;
  logic [2:0]  seq_min_qt_log2;
  logic [2:0]  seq_max_bt_log2;
  logic [2:0]  seq_max_eqt_log2;
  logic [2:0]  seq_max_part_ratio_log2;
  logic [3:0]  seq_max_split_times;
  logic        walk_start;
  logic        walk_take;
  logic        walk_push;
  logic [1:0]  walk_push_kind;
  logic        walk_push_vertical;
  logic        walk_push_twice;
  logic [1:0]  walk_push_cons;
  logic [1:0]  walk_push_tree;
  logic        walk_leaf;
  logic        next_valid;
  logic        next_lcu_start;
  logic [5:0]  next_lcu_x;
  logic [5:0]  next_lcu_y;
  logic        next_lcu_last_row;
  logic [4:0]  next_x;
  logic [4:0]  next_y;
  logic [2:0]  next_log2_width;
  logic [2:0]  next_log2_height;
  logic [2:0]  next_qt_depth;
  logic [3:0]  next_mtt_depth;
  logic [1:0]  next_cons;
  logic [1:0]  next_tree;
  logic [10:0] next_column;
  logic        next_left_available;
  logic        next_above_available;
  logic        early_valid;
  logic [10:0] early_column;
  logic [4:0]  early_row;

  // HEADER RECORDS
  logic [1:0]        record_count;
  logic [2:0][127:0] record_data;
  logic              record_ready;

  // BITSTREAM FRONT END
  bitstream_frontend u_bitstream_frontend (
    .clk              (clk),
    .reset            (reset),
    .bs_valid         (bs_valid),
    .bs_data          (bs_data),
    .bs_last          (bs_last),
    .bs_ready         (bs_ready),
    .slice_start      (slice_start),
    .drop_to_end      (drop_to_end),
    .drop_waiting     (drop_waiting),
    .window_bits      (window_bits),
    .window_valid     (window_valid),
    .window_position  (window_position),
    .window_bits_left (window_bits_left),
    .end_known        (end_known),
    .end_position     (end_position),
    .consume          (consume),
    .realign_valid    (realign_valid),
    .realign_position (realign_position),
    .skip_valid       (skip_valid),
    .skip_position    (skip_position),
    .bad_position     (bad_position)
  );

  // ARITHMETIC DECODING ENGINE
  arithmetic_decoder u_arithmetic_decoder (
    .clk              (clk),
    .reset            (reset),
    .scan_enable      (scan_en),
    .window_bits      (window_bits),
    .window_valid     (window_valid),
    .window_position  (window_position),
    .window_bits_left (window_bits_left),
    .consume          (consume),
    .realign_valid    (realign_valid),
    .realign_position (realign_position),
    .skip_valid       (skip_valid),
    .skip_position    (skip_position),
    .bad_position     (bad_position),
    .engine_start     (engine_start),
    .engine_hold      (engine_hold),
    .engine_abort     (engine_abort),
    .next_kind0       (next_kind0),
    .next_kind1       (next_kind1),
    .next_index0      (next_index0),
    .next_index1      (next_index1),
    .pair_zero_kind0  (pair_zero_kind0),
    .pair_zero_kind1  (pair_zero_kind1),
    .pair_one_kind0   (pair_one_kind0),
    .pair_one_kind1   (pair_one_kind1),
    .pair_keep0       (pair_keep0),
    .pair_keep1       (pair_keep1),
    .next_handoff0    (next_handoff0),
    .next_handoff1    (next_handoff1),
    .handoff_unit     (handoff_unit),
    .handoff_residual0 (handoff_residual0),
    .handoff_residual1 (handoff_residual1),
    .seq_bit_depth    (seq_bit_depth),
    .candidate0       (candidate0),
    .candidate1       (candidate1),
    .candidate_ready0 (candidate_ready0),
    .candidate_ready1 (candidate_ready1),
    .bin_go           (bin_go),
    .bin_first        (bin_first),
    .bin_second       (bin_second),
    .engine_started   (engine_started),
    .current_kind     (current_kind),
    .current_index    (current_index),
    .current_refetch  (current_refetch),
    .writeback_valid  (writeback_valid),
    .writeback_index  (writeback_index),
    .writeback_value  (writeback_value),
    .handoff_wait     (handoff_wait),
    .residual_cycle   (residual_cycle),
    .overrun          (overrun),
    .bad_return       (bad_return),
    .coef_tx_valid    (coef_tx_valid),
    .coef_tx_data     (coef_tx_data),
    .coef_tx_ready    (coef_tx_ready),
    .coef_rx_valid    (coef_rx_valid),
    .coef_rx_data     (coef_rx_data),
    .coef_rx_ready    (coef_rx_ready)
  );

  // CONTEXT MODELER
  context_modeler u_context_modeler (
    .clk                    (clk),
    .reset                  (reset),
    .scan_enable            (scan_en),
    .context_init           (context_init),
    .context_init_done      (context_init_done),
    .next_index0            (next_index0),
    .next_index1            (next_index1),
    .current_refetch        (current_refetch),
    .current_index          (current_index),
    .candidate0             (candidate0),
    .candidate1             (candidate1),
    .candidate_ready0       (candidate_ready0),
    .candidate_ready1       (candidate_ready1),
    .writeback_valid        (writeback_valid),
    .writeback_index        (writeback_index),
    .writeback_value        (writeback_value),
    .unit_class_valid       (unit_class_valid),
    .unit_class             (unit_class),
    .next_valid             (next_valid),
    .next_column            (next_column),
    .next_y                 (next_y),
    .node_taken             (node_taken),
    .early_valid            (early_valid),
    .early_column           (early_column),
    .early_row              (early_row),
    .neighbor_ready         (neighbor_ready),
    .neighbor_left          (neighbor_left),
    .neighbor_above         (neighbor_above),
    .unit_read_request      (unit_read_request),
    .unit_read_column       (unit_read_column),
    .unit_read_done         (unit_read_done),
    .unit_read_entry        (unit_read_entry),
    .left_read_row          (left_read_row),
    .left_read_entry        (left_read_entry),
    .unit_write_valid       (unit_write_valid),
    .unit_write_column      (unit_write_column),
    .unit_write_row         (unit_write_row),
    .unit_write_log2_width  (unit_write_log2_width),
    .unit_write_log2_height (unit_write_log2_height),
    .unit_write_flags       (unit_write_flags),
    .unit_write_shape          (unit_write_shape),
    .unit_write_modes       (unit_write_modes),
    .unit_write_bottom      (unit_write_bottom),
    .unit_write_ready       (unit_write_ready)
  );

  // PARTITION WALKER
  partition_walker u_partition_walker (
    .clk                  (clk),
    .reset                (reset),
    .scan_enable          (scan_en),
    .first_lcu_x          (first_lcu_x),
    .first_lcu_y          (first_lcu_y),
    .pic_width_lcu        (pic_width_lcu),
    .pic_height8          (pic_height8),
    .intra_slice          (intra_slice),
    .seq_min_qt_log2      (seq_min_qt_log2),
    .seq_max_bt_log2      (seq_max_bt_log2),
    .seq_max_eqt_log2     (seq_max_eqt_log2),
    .seq_max_part_ratio_log2 (seq_max_part_ratio_log2),
    .seq_max_split_times  (seq_max_split_times),
    .walk_start           (walk_start),
    .walk_take            (walk_take),
    .walk_push            (walk_push),
    .walk_push_kind       (walk_push_kind),
    .walk_push_vertical   (walk_push_vertical),
    .walk_push_twice      (walk_push_twice),
    .walk_push_cons       (walk_push_cons),
    .walk_push_tree       (walk_push_tree),
    .walk_leaf            (walk_leaf),
    .next_valid           (next_valid),
    .next_lcu_start       (next_lcu_start),
    .next_lcu_x           (next_lcu_x),
    .next_lcu_y           (next_lcu_y),
    .next_lcu_last_row    (next_lcu_last_row),
    .next_x               (next_x),
    .next_y               (next_y),
    .next_log2_width      (next_log2_width),
    .next_log2_height     (next_log2_height),
    .next_qt_depth        (next_qt_depth),
    .next_mtt_depth       (next_mtt_depth),
    .next_cons            (next_cons),
    .next_tree            (next_tree),
    .next_column          (next_column),
    .next_left_available  (next_left_available),
    .next_above_available (next_above_available),
    .early_valid          (early_valid),
    .early_column         (early_column),
    .early_row            (early_row)
  );

  // SYNTAX SEQUENCER
  syntax_sequencer u_syntax_sequencer (
    .clk                    (clk),
    .reset                  (reset),
    .scan_enable            (scan_en),
    .command_valid          (command_valid),
    .command_config0        (command_config0),
    .command_config1        (command_config1),
    .command_config2        (command_config2),
    .command_sequence0      (command_sequence0),
    .command_sequence1      (command_sequence1),
    .core_busy              (core_busy),
    .slice_done             (slice_done),
    .slice_error            (slice_error),
    .perf0                  (perf0),
    .perf1                  (perf1),
    .record_count           (record_count),
    .record_data            (record_data),
    .record_ready           (record_ready),
    .slice_start            (slice_start),
    .drop_to_end            (drop_to_end),
    .window_position        (window_position),
    .drop_waiting           (drop_waiting),
    .end_known              (end_known),
    .end_position           (end_position),
    .engine_start           (engine_start),
    .engine_hold            (engine_hold),
    .engine_abort           (engine_abort),
    .next_kind0             (next_kind0),
    .next_kind1             (next_kind1),
    .next_index0            (next_index0),
    .next_index1            (next_index1),
    .pair_zero_kind0        (pair_zero_kind0),
    .pair_zero_kind1        (pair_zero_kind1),
    .pair_one_kind0         (pair_one_kind0),
    .pair_one_kind1         (pair_one_kind1),
    .pair_keep0             (pair_keep0),
    .pair_keep1             (pair_keep1),
    .next_handoff0          (next_handoff0),
    .next_handoff1          (next_handoff1),
    .handoff_unit           (handoff_unit),
    .handoff_residual0      (handoff_residual0),
    .handoff_residual1      (handoff_residual1),
    .seq_bit_depth          (seq_bit_depth),
    .bin_go                 (bin_go),
    .bin_first              (bin_first),
    .bin_second             (bin_second),
    .engine_started         (engine_started),
    .current_kind           (current_kind),
    .handoff_wait           (handoff_wait),
    .residual_cycle         (residual_cycle),
    .overrun                (overrun),
    .bad_return             (bad_return),
    .context_init           (context_init),
    .context_init_done      (context_init_done),
    .unit_class_valid       (unit_class_valid),
    .unit_class             (unit_class),
    .node_taken             (node_taken),
    .neighbor_ready         (neighbor_ready),
    .neighbor_left          (neighbor_left),
    .neighbor_above         (neighbor_above),
    .unit_read_request      (unit_read_request),
    .unit_read_column       (unit_read_column),
    .unit_read_done         (unit_read_done),
    .unit_read_entry        (unit_read_entry),
    .left_read_row          (left_read_row),
    .left_read_entry        (left_read_entry),
    .unit_write_valid       (unit_write_valid),
    .unit_write_column      (unit_write_column),
    .unit_write_row         (unit_write_row),
    .unit_write_log2_width  (unit_write_log2_width),
    .unit_write_log2_height (unit_write_log2_height),
    .unit_write_flags       (unit_write_flags),
    .unit_write_shape          (unit_write_shape),
    .unit_write_modes       (unit_write_modes),
    .unit_write_bottom      (unit_write_bottom),
    .unit_write_ready       (unit_write_ready),
    .first_lcu_x            (first_lcu_x),
    .first_lcu_y            (first_lcu_y),
    .pic_width_lcu          (pic_width_lcu),
    .pic_height8            (pic_height8),
    .intra_slice            (intra_slice),
    .seq_min_qt_log2        (seq_min_qt_log2),
    .seq_max_bt_log2        (seq_max_bt_log2),
    .seq_max_eqt_log2       (seq_max_eqt_log2),
    .seq_max_part_ratio_log2 (seq_max_part_ratio_log2),
    .seq_max_split_times    (seq_max_split_times),
    .walk_start             (walk_start),
    .walk_take              (walk_take),
    .walk_push              (walk_push),
    .walk_push_kind         (walk_push_kind),
    .walk_push_vertical     (walk_push_vertical),
    .walk_push_twice        (walk_push_twice),
    .walk_push_cons         (walk_push_cons),
    .walk_push_tree         (walk_push_tree),
    .walk_leaf              (walk_leaf),
    .next_valid             (next_valid),
    .next_lcu_start         (next_lcu_start),
    .next_lcu_x             (next_lcu_x),
    .next_lcu_y             (next_lcu_y),
    .next_lcu_last_row      (next_lcu_last_row),
    .next_x                 (next_x),
    .next_y                 (next_y),
    .next_log2_width        (next_log2_width),
    .next_log2_height       (next_log2_height),
    .next_qt_depth          (next_qt_depth),
    .next_mtt_depth         (next_mtt_depth),
    .next_cons              (next_cons),
    .next_tree              (next_tree),
    .next_left_available    (next_left_available),
    .next_above_available   (next_above_available)
  );

  // CU HEADER FIFO
  header_fifo #(
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_header_fifo (
    .clk         (clk),
    .reset       (reset),
    .scan_enable (scan_en),
    .push_count  (record_count),
    .push_data   (record_data),
    .push_ready  (record_ready),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .hdr_ready   (hdr_ready)
  );

  // AHB REGISTER SLAVE
  ahb_register_slave u_ahb_register_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .clk             (clk),
    .reset           (reset),
    .scan_enable     (scan_en),
    .command_valid   (command_valid),
    .command_config0 (command_config0),
    .command_config1 (command_config1),
    .command_config2 (command_config2),
    .command_sequence0 (command_sequence0),
    .command_sequence1 (command_sequence1),
    .core_busy       (core_busy),
    .slice_done      (slice_done),
    .slice_error     (slice_error),
    .perf0           (perf0),
    .perf1           (perf1)
  );

endmodule
