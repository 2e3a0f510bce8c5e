// Syntax sequencer of the slice: one bin ahead of the engine, with CU records, handoffs and counters.
module syntax_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  // slice command and status
  input  logic         command_valid,
  input  logic [19:0]  command_config0,
  input  logic [22:0]  command_config1,
  input  logic [25:0]  command_config2,
  input  logic [31:0]  command_sequence0,
  input  logic [31:0]  command_sequence1,
  output logic         core_busy,
  output logic         slice_done,
  output logic [3:0]   slice_error,
  output logic [31:0]  perf0,
  output logic [31:0]  perf1,

  // header records
  output logic [1:0]         record_count,
  output logic [2:0][127:0]  record_data,
  input  logic               record_ready,

  // front end
  output logic         slice_start,
  output logic         drop_to_end,
  input  logic [31:0]  window_position,
  input  logic         drop_waiting,
  input  logic         end_known,
  input  logic [31:0]  end_position,

  // engine
  output logic         engine_start,
  output logic         engine_hold,
  output logic         engine_abort,
  output logic [2:0]   next_kind0,
  output logic [2:0]   next_kind1,
  output logic [6:0]   next_index0,
  output logic [6:0]   next_index1,
  output logic [2:0]   pair_zero_kind0,
  output logic [2:0]   pair_zero_kind1,
  output logic [2:0]   pair_one_kind0,
  output logic [2:0]   pair_one_kind1,
  output logic         pair_keep0,
  output logic         pair_keep1,
  output logic         next_handoff0,
  output logic         next_handoff1,
  output logic [30:0]  handoff_unit,
  output logic [10:0]  handoff_residual0,
  output logic [10:0]  handoff_residual1,
  output logic [3:0]   seq_bit_depth,
  input  logic         bin_go,
  input  logic         bin_first,
  input  logic         bin_second,
  input  logic         engine_started,
  input  logic [2:0]   current_kind,
  input  logic         handoff_wait,
  input  logic         residual_cycle,
  input  logic         overrun,
  input  logic         bad_return,

  // context modeler
  output logic         context_init,
  input  logic         context_init_done,
  output logic         unit_class_valid,
  output logic [2:0]   unit_class,
  output logic         node_taken,
  input  logic         neighbor_ready,
  input  logic [20:0]  neighbor_left,
  input  logic [20:0]  neighbor_above,
  output logic         unit_read_request,
  output logic [10:0]  unit_read_column,
  input  logic         unit_read_done,
  input  logic [20:0]  unit_read_entry,
  output logic [4:0]   left_read_row,
  input  logic [20:0]  left_read_entry,
  output logic         unit_write_valid,
  output logic [10:0]  unit_write_column,
  output logic [4:0]   unit_write_row,
  output logic [2:0]   unit_write_log2_width,
  output logic [2:0]   unit_write_log2_height,
  output logic [8:0]   unit_write_flags,
  output logic [2:0]   unit_write_shape,
  output logic [23:0]  unit_write_modes,
  output logic         unit_write_bottom,     // the CU reaches the picture's last row
  input  logic         unit_write_ready,

  // partition walker
  output logic [5:0]   first_lcu_x,
  output logic [5:0]   first_lcu_y,
  output logic [6:0]   pic_width_lcu,
  output logic [9:0]   pic_height8,
  output logic         intra_slice,
  output logic [2:0]   seq_min_qt_log2,
  output logic [2:0]   seq_max_bt_log2,
  output logic [2:0]   seq_max_eqt_log2,
  output logic [2:0]   seq_max_part_ratio_log2,
  output logic [3:0]   seq_max_split_times,
  output logic         walk_start,
  output logic         walk_take,
  output logic         walk_push,
  output logic [1:0]   walk_push_kind,
  output logic         walk_push_vertical,
  output logic         walk_push_twice,
  output logic [1:0]   walk_push_cons,
  output logic [1:0]   walk_push_tree,
  output logic         walk_leaf,
  input  logic         next_valid,
  input  logic         next_lcu_start,
  input  logic [5:0]   next_lcu_x,
  input  logic [5:0]   next_lcu_y,
  input  logic         next_lcu_last_row,
  input  logic [4:0]   next_x,
  input  logic [4:0]   next_y,
  input  logic [2:0]   next_log2_width,
  input  logic [2:0]   next_log2_height,
  input  logic [2:0]   next_qt_depth,
  input  logic [3:0]   next_mtt_depth,
  input  logic [1:0]   next_cons,
  input  logic [1:0]   next_tree,
  input  logic         next_left_available,
  input  logic         next_above_available
);

  // BIN KINDS
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_CONTEXT = 3'd1;
  localparam logic [2:0] KIND_BYPASS = 3'd2;
  localparam logic [2:0] KIND_PAIR = 3'd3;
  localparam logic [2:0] KIND_TERMINATE = 3'd4;

  // PHASES
  localparam logic [5:0] P_IDLE = 6'd0;
  localparam logic [5:0] P_INIT = 6'd1;
  localparam logic [5:0] P_START = 6'd2;
  localparam logic [5:0] P_NODE = 6'd3;
  localparam logic [5:0] P_FINISH = 6'd4;
  localparam logic [5:0] P_END = 6'd5;
  localparam logic [5:0] P_EOS = 6'd6;
  localparam logic [5:0] P_ALF = 6'd11;
  localparam logic [5:0] P_QT = 6'd12;
  localparam logic [5:0] P_BET = 6'd13;
  localparam logic [5:0] P_SPLIT_TYPE = 6'd14;
  localparam logic [5:0] P_SPLIT_DIR = 6'd15;
  localparam logic [5:0] P_IMPLICIT = 6'd7;
  localparam logic [5:0] P_CONS = 6'd16;
  localparam logic [5:0] P_SKIP = 6'd17;
  localparam logic [5:0] P_DIRECT = 6'd18;
  localparam logic [5:0] P_INTRA = 6'd19;
  localparam logic [5:0] P_UMVE = 6'd20;
  localparam logic [5:0] P_UMVE_BASE = 6'd21;
  localparam logic [5:0] P_UMVE_STEP = 6'd22;
  localparam logic [5:0] P_UMVE_DIR = 6'd23;
  localparam logic [5:0] P_AFFINE = 6'd24;
  localparam logic [5:0] P_AFF_MERGE = 6'd25;
  localparam logic [5:0] P_SKIP_IDX = 6'd26;
  localparam logic [5:0] P_INTER_DIR0 = 6'd27;
  localparam logic [5:0] P_INTER_DIR1 = 6'd28;
  localparam logic [5:0] P_AMVR = 6'd29;
  localparam logic [5:0] P_REF = 6'd30;
  localparam logic [5:0] P_MVD_GT0 = 6'd31;
  localparam logic [5:0] P_MVD_GT1 = 6'd32;
  localparam logic [5:0] P_MVD_PREFIX = 6'd33;
  localparam logic [5:0] P_MVD_SUFFIX = 6'd34;
  localparam logic [5:0] P_MVD_SIGN = 6'd35;
  localparam logic [5:0] P_DT = 6'd36;
  localparam logic [5:0] P_MPM_FLAG = 6'd37;
  localparam logic [5:0] P_MPM_IDX = 6'd38;
  localparam logic [5:0] P_REM_MODE = 6'd39;
  localparam logic [5:0] P_CHROMA = 6'd40;
  localparam logic [5:0] P_CTP = 6'd41;
  localparam logic [5:0] P_CBF_U = 6'd42;
  localparam logic [5:0] P_CBF_V = 6'd43;
  localparam logic [5:0] P_CBF_Y = 6'd44;
  localparam logic [5:0] P_EXT_AMVR = 6'd45;
  localparam logic [5:0] P_SMVD = 6'd46;
  localparam logic [5:0] P_MVD_GT2 = 6'd47;
  localparam logic [5:0] P_MVD_PARITY = 6'd48;
  localparam logic [5:0] P_LCU_QP = 6'd49;
  localparam logic [5:0] P_SAO_MERGE = 6'd50;
  localparam logic [5:0] P_SAO_MODE = 6'd51;
  localparam logic [5:0] P_SAO_KIND = 6'd52;
  localparam logic [5:0] P_SAO_BO_ZERO = 6'd53;
  localparam logic [5:0] P_SAO_BO_ABS = 6'd54;
  localparam logic [5:0] P_SAO_BO_SIGN = 6'd55;
  localparam logic [5:0] P_SAO_START = 6'd56;
  localparam logic [5:0] P_SAO_ORDER = 6'd57;
  localparam logic [5:0] P_SAO_BITS = 6'd58;
  localparam logic [5:0] P_SAO_EO = 6'd59;
  localparam logic [5:0] P_SAO_CLASS = 6'd60;
  localparam logic [5:0] P_IPF = 6'd63;
  localparam logic [5:0] P_TB_SPLIT = 6'd62;

  localparam logic [1:0] SPLIT_QT = 2'd0;
  localparam logic [1:0] SPLIT_BT = 2'd1;
  localparam logic [1:0] SPLIT_EQT = 2'd2;

  localparam logic [1:0] PRED_INTRA = 2'd0;
  localparam logic [1:0] PRED_INTER = 2'd1;
  localparam logic [1:0] PRED_SKIP = 2'd2;
  localparam logic [1:0] PRED_DIRECT = 2'd3;

  // SYNTAX STATE
  typedef struct packed {
    logic [4:0] x;              // 4-pixel units within the LCU
    logic [4:0] y;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [2:0] qt_depth;
    logic [3:0] mtt_depth;
  } node_t;

  typedef struct packed {
    logic [5:0] phase;
    logic [4:0] count;          // bin index of a truncated unary element, or bypass bins left
    logic [1:0] part;           // colour component or prediction unit
    logic       list;
    logic       point;          // affine control point
    logic       component;      // MVD component
    logic       cu_first;       // first bin of a CU
    logic       merge;          // affine flag of the merge syntax
    logic       first_lcu;      // no end_of_slice_flag before the next LCU
    logic       in_unit;        // a CU is open
    node_t      node;
    logic [5:0] allow;          // options of the node: {no split, qt, eqt ver, eqt hor, bt ver, bt hor}
    logic       split_quad;
    logic       split_eqt;
    logic       split_vertical;
    logic       intra_only;     // prediction restriction of the node's CUs
    logic       inter_only;
    logic       luma_only;      // the node lies below a chroma-tree split
    logic       chroma_unit;    // the open unit is the chroma of such a split's node
    logic       left_available;
    logic [2:0] left_log2_height;
    logic       left_skip;
    logic       left_intra;
    logic       left_affine;
    logic       above_available;
    logic [2:0] above_log2_width;
    logic       above_skip;
    logic       above_intra;
    logic       above_affine;
    logic       skip;
    logic       direct;
    logic       intra;
    logic       affine;
    logic [2:0] shape;          // intra partition, with its direction only while the DT bins decode
    logic [1:0] inter_dir;
    logic       cbf_u;
    logic       cbf_v;
    logic       cbf_y;
    logic [3:0] cbf_parts;      // cbf_y of each transform part
    logic [1:0] transform_part; // cbf_y in decode
    logic       rem_ones;       // every rem_mode bin so far was 1
    logic       ipcm;           // the CU, or a chroma unit's last luma CU, is IPCM
    logic       raw_luma;
    logic       raw_chroma;
    logic       ext_amvr;
    logic       smvd;
    logic       tb_split;       // PBT quadrants
    logic [6:0] qp_code;        // 0s so far of lcu_qp_delta
    logic       qp_nonzero;     // the previous LCU of the slice had a QP delta
    logic [1:0] sao_neighbors;  // left and above LCU of the slice that SAO can merge with
    logic [1:0] sao_index;      // offset in decode
  } state_t;

  typedef struct packed {
    logic       take;
    logic       take_lcu;
    logic       push;
    logic [1:0] push_kind;
    logic       push_vertical;
    logic       push_twice;     // the first child splits the same way at once
    logic [1:0] push_cons;
    logic [1:0] push_tree;
    logic       leaf;
    logic       unit_end;
    logic       handoff;
    logic       lcu_start;
    logic       lcu_body;
    logic [2:0] error;
  } events_t;

  typedef struct packed {
    state_t     state;
    events_t    events;
    logic [2:0] kind;
    logic [6:0] index;
  } step_t;

  typedef struct packed {
    state_t  s;
    events_t e;
  } move_t;

  // SLICE PARAMETERS
  logic [1:0]  slice_type;
  logic [2:0]  num_ref_l0;
  logic [2:0]  num_ref_l1;
  logic [2:0]  sao_on;         // SAO of Cr, Cb, luma
  logic [2:0]  alf_on;         // ALF of Cr, Cb, luma
  logic        qp_delta_enable;
  logic        slice_smvd;     // the two references lie at opposite distances
  logic [15:0] lcu_count;

  // SEQUENCE FIELDS
  logic        seq_affine;
  logic        seq_umve;
  logic        seq_amvr;
  logic        seq_ext_amvr;
  logic        seq_smvd;
  logic        seq_ipcm;
  logic        seq_ipf;
  logic        seq_tscpm;
  logic        seq_dt;
  logic        seq_pbt;
  logic [3:0]  seq_hmvp_count;
  logic [2:0]  seq_max_dt_log2;

  logic config_clock;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (slice_start | reset),
    .scan_enable (scan_enable),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (slice_start) begin
      slice_type <= command_config0[1:0];
      num_ref_l0 <= command_config0[4:2];
      num_ref_l1 <= command_config0[7:5];
      sao_on <= {command_config0[18:17], command_config0[8]};
      alf_on <= {command_config0[16:15], command_config0[9]};
      qp_delta_enable <= command_config0[10];
      first_lcu_x <= command_config1[5:0];
      first_lcu_y <= command_config1[13:8];
      pic_width_lcu <= command_config1[22:16];
      lcu_count <= command_config2[15:0];
      pic_height8 <= command_config2[25:16];
    end
  end

  // Sequence fields, reset with the core
  always_ff @(posedge config_clock) begin
    if (reset) begin
      slice_smvd <= 1'b0;
      seq_affine <= 1'b0;
      seq_umve <= 1'b0;
      seq_amvr <= 1'b0;
      seq_ext_amvr <= 1'b0;
      seq_smvd <= 1'b0;
      seq_ipcm <= 1'b0;
      seq_ipf <= 1'b0;
      seq_tscpm <= 1'b0;
      seq_dt <= 1'b0;
      seq_pbt <= 1'b0;
      seq_hmvp_count <= 4'd0;
      seq_max_dt_log2 <= 3'd0;
      seq_bit_depth <= 4'd0;
      seq_min_qt_log2 <= 3'd0;
      seq_max_bt_log2 <= 3'd0;
      seq_max_eqt_log2 <= 3'd0;
      seq_max_part_ratio_log2 <= 3'd0;
      seq_max_split_times <= 4'd0;
    end else if (slice_start) begin
      slice_smvd <= command_config0[19];
      seq_affine <= command_sequence0[0];
      seq_umve <= command_sequence0[1];
      seq_amvr <= command_sequence0[2];
      seq_ext_amvr <= command_sequence0[3];
      seq_smvd <= command_sequence0[4];
      seq_ipcm <= command_sequence0[5];
      seq_ipf <= command_sequence0[6];
      seq_tscpm <= command_sequence0[7];
      seq_dt <= command_sequence0[8];
      seq_pbt <= command_sequence0[9];
      seq_hmvp_count <= command_sequence0[15:12];
      seq_max_dt_log2 <= {1'b0, command_sequence0[17:16]} + 3'd4;
      seq_bit_depth <= command_sequence0[23:20];
      seq_min_qt_log2 <= command_sequence1[6:4];
      seq_max_bt_log2 <= command_sequence1[10:8];
      seq_max_eqt_log2 <= command_sequence1[14:12];
      seq_max_part_ratio_log2 <= command_sequence1[18:16];
      seq_max_split_times <= command_sequence1[23:20];
    end
  end

  // REFUSED COMMANDS
  // A command with a sequence field outside the block's ranges becomes a slice that ends before its first bin with
  // code 5, so that its stream words are still dropped through bs_last.
  logic [3:0] command_bit_depth;
  logic [2:0] command_min_qt_log2;
  logic [2:0] command_max_bt_log2;
  logic [2:0] command_max_eqt_log2;
  logic [2:0] command_max_part_ratio_log2;
  logic [3:0] command_max_split_times;
  logic       command_refused;

  assign command_bit_depth = command_sequence0[23:20];
  assign command_min_qt_log2 = command_sequence1[6:4];
  assign command_max_bt_log2 = command_sequence1[10:8];
  assign command_max_eqt_log2 = command_sequence1[14:12];
  assign command_max_part_ratio_log2 = command_sequence1[18:16];
  assign command_max_split_times = command_sequence1[23:20];
  assign command_refused = (command_sequence1[2:0] != 3'd7)
                         | (command_sequence0[15:12] > 4'd8)
                         | (command_sequence0[17:16] == 2'd3)
                         | ((command_bit_depth != 4'd8) & (command_bit_depth != 4'd10))
                         | (command_min_qt_log2 < 3'd2)
                         | (command_max_bt_log2 < 3'd2)
                         | (command_max_eqt_log2 < 3'd3) | (command_max_eqt_log2 > 3'd6)
                         | (command_max_part_ratio_log2 < 3'd2) | (command_max_part_ratio_log2 > 3'd5)
                         | (command_max_split_times < 4'd6) | (command_max_split_times > 4'd13);

  // INTRA TOOLS
  // The intra tools' resident contexts take codes of bank 0's missing words (indices 72 to 78).
  localparam logic [6:0] CTX_DT_DIRECTION = 7'd72;
  localparam logic [6:0] CTX_DT_EVEN_HORIZONTAL = 7'd73;
  localparam logic [6:0] CTX_DT_POSITION_HORIZONTAL = 7'd74;
  localparam logic [6:0] CTX_DT_EVEN_VERTICAL = 7'd75;
  localparam logic [6:0] CTX_DT_POSITION_VERTICAL = 7'd76;
  localparam logic [6:0] CTX_IPF = 7'd77;
  localparam logic [6:0] CTX_TSCPM = 7'd78;

  localparam logic [2:0] SHAPE_2NX2N = 3'd0;
  localparam logic [2:0] SHAPE_HORIZONTAL = 3'd1;   // four horizontal strips
  localparam logic [2:0] SHAPE_UP = 3'd2;
  localparam logic [2:0] SHAPE_DOWN = 3'd3;
  localparam logic [2:0] SHAPE_VERTICAL = 3'd4;     // four vertical strips
  localparam logic [2:0] SHAPE_LEFT = 3'd5;
  localparam logic [2:0] SHAPE_RIGHT = 3'd6;

  localparam logic [5:0] MODE_IPCM = 6'd33;

  // A 2Nx2N CU is IPCM when its luma mode is 33. Whether an MPM candidate or the largest remainder gives 33
  // depends only on the neighbor modes, so it is registered when the node is taken.
  logic [1:0] pcm_by_mpm;
  logic       pcm_by_remainder;

  // REGISTERED STATE
  state_t      state;
  events_t     events;
  logic        take_ready;
  logic        last_lcu;
  logic        left_in_unit;
  logic        above_in_unit;
  logic [5:0]  lcu_x;
  logic [5:0]  lcu_y;

  // Neighbor terms of the next node, with the open CU standing in for entries it has not yet written
  logic       resolved_left_skip;
  logic       resolved_left_intra;
  logic       resolved_left_affine;
  logic [2:0] resolved_left_log2_height;
  logic       resolved_above_skip;
  logic       resolved_above_intra;
  logic       resolved_above_affine;
  logic [2:0] resolved_above_log2_width;

  assign resolved_left_log2_height = left_in_unit ? state.node.log2_height : neighbor_left[5:3];
  assign resolved_left_skip = next_left_available & (left_in_unit ? state.skip : neighbor_left[6]);
  assign resolved_left_intra = next_left_available & (left_in_unit ? state.intra : neighbor_left[7]);
  assign resolved_left_affine = next_left_available & (left_in_unit ? state.affine : neighbor_left[8]);
  assign resolved_above_log2_width = above_in_unit ? state.node.log2_width : neighbor_above[2:0];
  assign resolved_above_skip = next_above_available & (above_in_unit ? state.skip : neighbor_above[6]);
  assign resolved_above_intra = next_above_available & (above_in_unit ? state.intra : neighbor_above[7]);
  assign resolved_above_affine = next_above_available & (above_in_unit ? state.affine : neighbor_above[8]);

  // SPLIT RULES
  // Options of a node as {no split, qt, eqt vertical, eqt horizontal, bt vertical, bt horizontal}, from the sequence's
  // split parameters, all compared as log2. A 128x64 or 64x128 node takes only binary splits, at any depth, and has
  // no leaf when it crosses the picture's lower edge. The root of an I slice takes the quad split or none. A node
  // whose aspect ratio is over max_part_ratio has no leaf, which only a crossing node's implicit halving can give.
  function automatic logic [5:0] split_allow(input node_t node, input logic crossing);
    logic [3:0] width;
    logic [3:0] height;
    logic [3:0] ratio;
    logic       bt_size;
    logic       eqt_size;
    width = {1'b0, node.log2_width};
    height = {1'b0, node.log2_height};
    ratio = {1'b0, seq_max_part_ratio_log2};
    bt_size = (width <= {1'b0, seq_max_bt_log2}) & (height <= {1'b0, seq_max_bt_log2});
    eqt_size = (width <= {1'b0, seq_max_eqt_log2}) & (height <= {1'b0, seq_max_eqt_log2});
    if (width + height == 4'd13) begin
      return {~crossing, 5'b00011};
    end
    if (({1'b0, node.qt_depth} + node.mtt_depth) >= seq_max_split_times) begin
      return 6'b100000;
    end
    if ((slice_type == 2'd0) & (width == 4'd7) & (height == 4'd7)) begin
      return 6'b110000;
    end
    return {(width <= height + ratio) & (height <= width + ratio),
            (width > {1'b0, seq_min_qt_log2}) & (node.mtt_depth == 4'd0),
            eqt_size & (width >= 4'd4) & (height >= 4'd3) & (height + 4'd1 < width + ratio),
            eqt_size & (height >= 4'd4) & (width >= 4'd3) & (width + 4'd1 < height + ratio),
            bt_size & (width >= 4'd3) & (height < width + ratio),
            bt_size & (height >= 4'd3) & (width < height + ratio)};
  endfunction

  // NODE GEOMETRY HELPERS

  function automatic node_t first_child(input node_t node, input logic [1:0] kind, input logic vertical);
    node_t child;
    child = node;
    if (kind == SPLIT_QT) begin
      child.log2_width = node.log2_width - 3'd1;
      child.log2_height = node.log2_height - 3'd1;
      child.qt_depth = node.qt_depth + 3'd1;
    end else begin
      child.mtt_depth = node.mtt_depth + 4'd1;
      if (vertical) begin
        child.log2_width = node.log2_width - ((kind == SPLIT_EQT) ? 3'd2 : 3'd1);
      end else begin
        child.log2_height = node.log2_height - ((kind == SPLIT_EQT) ? 3'd2 : 3'd1);
      end
    end
    return child;
  endfunction

  // The reference decoder's test for a split whose children are luma only, with one chroma unit for the node.
  // A node with a 4-pixel side never meets it outside a luma-only tree.
  function automatic logic chroma_tree_split(input node_t node, input logic [1:0] kind, input logic vertical);
    logic width8;
    logic height8;
    width8 = node.log2_width == 3'd3;
    height8 = node.log2_height == 3'd3;
    case (kind)
      SPLIT_QT: return width8;
      SPLIT_BT: return vertical ? width8 : height8;
      default: return vertical ? ((node.log2_width == 3'd4) | height8) : ((node.log2_height == 3'd4) | width8);
    endcase
  endfunction

  // PICTURE BOTTOM
  // A coded split at the picture bottom is of an I slice's root or of a 128x64 node, both in the last LCU row. Its
  // first child, when it crosses too, is halved in height implicitly down to the largest power of two within the
  // rows of pic_height8[2:0], as the walker does. The walker's LCU is the one in decode while a node splits.
  logic       bottom_root;
  logic       bottom_large;
  logic [2:0] bottom_fit;

  assign bottom_root = (state.node.log2_width == 3'd7) & (state.node.log2_height == 3'd7)
                     & next_lcu_last_row;
  assign bottom_large = (state.node.log2_width == 3'd7) & (state.node.log2_height == 3'd6) & next_lcu_last_row
                      & (state.node.y[4] | ~pic_height8[3]);
  assign bottom_fit = pic_height8[2] ? 3'd5 : pic_height8[1] ? 3'd4 : 3'd3;

  function automatic node_t fitted_child(input node_t node, input logic [1:0] kind, input logic vertical);
    node_t child;
    child = first_child(node, kind, vertical);
    if ((bottom_large | (bottom_root & ~pic_height8[3])) & (child.log2_height > bottom_fit)) begin
      child.mtt_depth = child.mtt_depth + {1'b0, child.log2_height - bottom_fit};
      child.log2_height = bottom_fit;
    end
    return child;
  endfunction

  // SPLIT OPTIONS AHEAD OF THE INDEX PATH
  // The splits of the node in decode live in its state. Those of each possible first child are derived from the
  // registered node beside the transition, so that a split only selects them. So are the first children of the
  // splits that can meet the picture bottom.
  node_t      child_qt;
  node_t      child_bt [2];
  logic [5:0] child_allow_qt;
  logic [5:0] child_allow_bt [2];           // horizontal, vertical
  logic [5:0] child_allow_eqt [2];

  always_comb begin
    child_qt = fitted_child(state.node, SPLIT_QT, 1'b0);
    child_allow_qt = split_allow(child_qt, 1'b0);
    for (int direction = 0; direction < 2; direction++) begin
      child_bt[direction] = fitted_child(state.node, SPLIT_BT, 1'(direction));
      child_allow_bt[direction] = split_allow(child_bt[direction], 1'b0);
      child_allow_eqt[direction] = split_allow(first_child(state.node, SPLIT_EQT, 1'(direction)), 1'b0);
    end
  end

  // A split without a bin is of a node wider than max_part_ratio allows. When its first child has one too, that
  // child is at least 32x4, so neither split decides cons or starts a chroma tree, and only a 128x8 node splits
  // twice in this way. The second split is derived here from the registered node, so that both leave P_IMPLICIT in
  // one step. Such a node is never a 128x64 or 128x128 node, whose children alone are fitted to the lower edge, so
  // these terms take the plain children and keep the picture height off the path to the next context.
  node_t      implicit_child;
  logic [5:0] implicit_child_allow;
  node_t      grandchild;
  logic [5:0] grandchild_allow;
  logic       implicit_large;
  logic       implicit_twice;

  always_comb begin
    implicit_child = first_child(state.node, SPLIT_BT, 1'b1);
    implicit_child_allow = split_allow(implicit_child, 1'b0);
    grandchild = state.node;
    grandchild.log2_width = state.node.log2_width - 3'd2;
    grandchild.mtt_depth = state.node.mtt_depth + 4'd2;
    grandchild_allow = split_allow(grandchild, 1'b0);
    implicit_large = (state.node.log2_width == 3'd7) & (state.node.log2_height[2:1] == 2'b11);
    implicit_twice = ~state.split_eqt & state.split_vertical & ~implicit_large
                   & (implicit_child_allow == 6'b000010);
  end

  // Splits of the walker's node, registered. A take waits for that node's neighbor entries, which are ready two
  // cycles after the node is written, so the register always holds the node that is taken. Of the 128x64 nodes only
  // those of the last LCU row can cross the lower edge: the lower one always, the upper one when that row has fewer
  // than 64 lines. A child of the node in decode never crosses as a 128x64 or 64x128 node.
  logic [5:0] next_allow;
  logic       next_crossing;

  assign next_crossing = next_lcu_last_row & (next_y[4] | ~pic_height8[3]);

  always_ff @(posedge clk) begin
    next_allow <= split_allow('{x: next_x, y: next_y, log2_width: next_log2_width, log2_height: next_log2_height,
                                qt_depth: next_qt_depth, mtt_depth: next_mtt_depth}, next_crossing);
  end

  // cons_pred_mode_flag follows a binary split of 64 pixels or an extended-quad split of 128 outside I slices,
  // unless a split above has decided it.
  logic [3:0] node_area;
  logic       cons_open;
  logic       cons_after_bt;
  logic       cons_after_eqt;

  assign node_area = {1'b0, state.node.log2_width} + {1'b0, state.node.log2_height};
  assign cons_open = (slice_type != 2'd0) & ~state.intra_only & ~state.inter_only;
  assign cons_after_bt = cons_open & (node_area == 4'd6);
  assign cons_after_eqt = cons_open & (node_area == 4'd7);

  // Position in a bypass run. Only the phase, the count and the SAO offset index change along a run.
  typedef struct packed {
    logic [5:0] phase;
    logic [4:0] count;
    logic [1:0] sao_index;
    logic       leave;          // the run has left to the next SAO component
  } run_t;

  function automatic run_t run_of(input state_t s);
    return '{phase: s.phase, count: s.count, sao_index: s.sao_index, leave: 1'b0};
  endfunction

  function automatic state_t with_run(input state_t s, input run_t b);
    s.phase = b.phase;
    s.count = b.count;
    s.sao_index = b.sao_index;
    return s;
  endfunction

  // CONTEXT INDEX OF A STATE
  // Resident contexts are 0..63 and 72..78, bank contexts 64 + 16 bank + 2 word + slot. The binary split direction of
  // a 128x64 and of a 64x128 node each has a context of its own, and a 128x128 node takes the square one.
  function automatic logic [6:0] context_index(input state_t s);
    logic [1:0] count;
    logic [3:0] area;
    logic       long_side;
    logic       root;
    logic [1:0] intra_count;
    count = 2'({1'b0, s.left_available & (s.left_log2_height < s.node.log2_height)}
             + {1'b0, s.above_available & (s.above_log2_width < s.node.log2_width)});
    area = {1'b0, s.node.log2_width} + {1'b0, s.node.log2_height};
    long_side = (s.node.log2_width == 3'd7) | (s.node.log2_height == 3'd7);
    root = (slice_type == 2'd0) & (s.node.log2_width == 3'd7) & (s.node.log2_height == 3'd7);
    intra_count = 2'({1'b0, s.left_intra} + {1'b0, s.above_intra});
    case (s.phase)
      P_SAO_MERGE:  return (s.sao_neighbors == 2'b11) ? 7'd1 + {6'd0, s.count[0]} : 7'd0;
      P_SAO_MODE:   return 7'd58;
      P_SAO_BO_ZERO: return 7'd59;
      P_ALF:        return 7'd3;
      P_QT:         return root ? 7'd7 : 7'd4 + {5'd0, count};
      P_BET:        return 7'd8 + {5'd0, count} + ((area > 4'd10) ? 7'd0 : (area > 4'd8) ? 7'd3 : 7'd6);
      P_SPLIT_TYPE: return 7'd17 + {5'd0, count};
      P_SPLIT_DIR:  return (area == 4'd13) ? ((s.node.log2_width == 3'd7) ? 7'd49 : 7'd60)
                         : (s.node.log2_width == s.node.log2_height) ? 7'd20
                         : (s.node.log2_width > s.node.log2_height) ? 7'd21 : 7'd22;
      P_CONS:       return 7'd48;
      P_SKIP:       return (area < 4'd6) ? 7'd26 : 7'd23 + {6'd0, s.left_skip} + {6'd0, s.above_skip};
      P_DIRECT:     return ((area < 4'd6) | long_side) ? 7'd28 : 7'd27;
      P_INTRA:      return long_side ? 7'd34
                         : (intra_count != 2'd0) ? 7'd29 + {5'd0, intra_count}
                         : (area > 4'd8) ? 7'd29 : (area > 4'd6) ? 7'd32 : 7'd33;
      P_UMVE:       return 7'd35;
      P_AFFINE:     return 7'd36;
      P_DT:         return (s.count == 5'd0) ? 7'd37
                         : (s.count == 5'd1) ? CTX_DT_DIRECTION
                         : (s.count == 5'd2) ? (s.shape[2] ? CTX_DT_EVEN_VERTICAL : CTX_DT_EVEN_HORIZONTAL)
                         : (s.shape[2] ? CTX_DT_POSITION_VERTICAL : CTX_DT_POSITION_HORIZONTAL);
      P_IPF:        return CTX_IPF;
      P_MPM_FLAG:   return 7'd38;
      P_MPM_IDX:    return 7'd39;
      P_INTER_DIR0: return (area < 4'd6) ? 7'd42 : 7'd40;
      P_INTER_DIR1: return 7'd41;
      P_CTP:        return long_side ? 7'd44 : 7'd43;
      P_CBF_U:      return 7'd45;
      P_CBF_V:      return 7'd46;
      P_CBF_Y:      return 7'd47;
      P_LCU_QP:     return (s.qp_code == 7'd0) ? 7'd54 + {6'd0, s.qp_nonzero} : (s.qp_code == 7'd1) ? 7'd56 : 7'd57;
      P_CHROMA:     return (s.count == 5'd0) ? 7'd64 : (s.count == 5'd4) ? CTX_TSCPM : 7'd65;
      P_REM_MODE:   return 7'd71 - {2'd0, s.count};
      P_REF:        return (s.count == 5'd0) ? 7'd80 : (s.count == 5'd1) ? 7'd81 : 7'd88;
      P_AMVR:       return s.affine ? 7'd86 + {6'd0, s.count[0]} : 7'd82 + {5'd0, s.count[1:0]};
      P_MVD_GT0:    return 7'd96 + {6'd0, s.component};
      P_MVD_GT1:    return 7'd98 + {6'd0, s.component};
      P_MVD_GT2:    return 7'd100 + {6'd0, s.component};
      P_SKIP_IDX:   return 7'd112 + {3'd0, s.count[3:0]};
      P_EXT_AMVR:   return 7'd61;
      P_SMVD:       return 7'd62;
      P_TB_SPLIT:   return 7'd63;
      P_UMVE_BASE:  return 7'd50;
      P_UMVE_STEP:  return 7'd51;
      P_UMVE_DIR:   return 7'd52 + {6'd0, s.count[0]};
      P_AFF_MERGE:  return 7'd124 + {5'd0, s.count[1:0]};
      default:      return 7'd0;
    endcase
  endfunction

  function automatic logic [2:0] bin_kind(input state_t s);
    case (s.phase)
      P_IDLE, P_INIT, P_START, P_NODE, P_FINISH, P_END, P_IMPLICIT: return KIND_NONE;
      P_EOS: return KIND_TERMINATE;
      // A bypass bin is paired with the next one unless it is known to end its run. A pair whose first bin may end
      // the run drops its second bin when it does (pair_keep0 and pair_keep1).
      P_SAO_KIND, P_SAO_BO_ABS, P_SAO_START, P_SAO_ORDER, P_SAO_EO: return KIND_PAIR;
      P_MVD_PARITY, P_MVD_PREFIX: return KIND_PAIR;
      P_SAO_BO_SIGN: return (s.sao_index == 2'd3) ? KIND_PAIR : KIND_BYPASS;
      P_SAO_BITS, P_SAO_CLASS, P_MVD_SUFFIX: return (s.count >= 5'd2) ? KIND_PAIR : KIND_BYPASS;
      P_MVD_SIGN: return KIND_BYPASS;
      P_UMVE_STEP: return (s.count == 5'd0) ? KIND_CONTEXT : (s.count == 5'd3) ? KIND_BYPASS : KIND_PAIR;
      default: return KIND_CONTEXT;
    endcase
  endfunction

  // TRANSITIONS
  // The next state for one value of the bin in decode, as the syntax of the contract orders it.
  // The reference decoder's DT test as {vertical strips, horizontal strips}
  function automatic logic [1:0] dt_directions(input node_t node);
    logic [3:0] width;
    logic [3:0] height;
    logic       size_ok;
    width = {1'b0, node.log2_width};
    height = {1'b0, node.log2_height};
    size_ok = seq_dt & (node.log2_width <= seq_max_dt_log2) & (node.log2_height <= seq_max_dt_log2);
    return {size_ok & (width >= 4'd4) & (height < width + 4'd2),
            size_ok & (height >= 4'd4) & (width < height + 4'd2)};
  endfunction

  function automatic logic [1:0] last_unit(input logic [2:0] shape);
    case (shape)
      SHAPE_2NX2N: return 2'd0;
      SHAPE_HORIZONTAL, SHAPE_VERTICAL: return 2'd3;
      default: return 2'd1;
    endcase
  endfunction

  function automatic logic ipf_allowed(input state_t s);
    return seq_ipf & s.intra & ~s.chroma_unit & (s.shape == SHAPE_2NX2N) & ~s.ipcm
         & (s.node.log2_width != 3'd7) & (s.node.log2_height != 3'd7);
  endfunction

  function automatic move_t intra_start(input move_t m);
    m.s.part = 2'd0;
    m.s.count = 5'd0;
    m.s.shape = SHAPE_2NX2N;
    m.s.phase = (dt_directions(m.s.node) != 2'd0) ? P_DT : P_MPM_FLAG;
    return m;
  endfunction

  function automatic move_t leaf_node(input move_t m);
    // A node whose split flags all decoded 0, or that has none
    m.e.leaf = 1'b1;
    m.s.in_unit = 1'b1;
    m.s.cu_first = 1'b1;
    m.s.skip = 1'b0;
    m.s.direct = 1'b0;
    m.s.intra = (slice_type == 2'd0) | m.s.intra_only;
    m.s.affine = 1'b0;
    m.s.shape = SHAPE_2NX2N;
    m.s.inter_dir = 2'd0;
    m.s.cbf_u = 1'b0;
    m.s.cbf_v = 1'b0;
    m.s.cbf_y = 1'b0;
    m.s.cbf_parts = 4'd0;
    m.s.transform_part = 2'd0;
    m.s.ipcm = 1'b0;
    m.s.raw_luma = 1'b0;
    m.s.raw_chroma = 1'b0;
    m.s.ext_amvr = 1'b0;
    m.s.smvd = 1'b0;
    m.s.tb_split = 1'b0;
    m.s.part = 2'd0;
    m.s.count = 5'd0;
    if ((slice_type != 2'd0) & ~m.s.intra_only) begin
      m.s.phase = P_SKIP;
    end else begin
      m = intra_start(m);
    end
    return m;
  endfunction

  // The chroma unit takes the prediction of the node's last luma CU, which is the CU that has just ended. It keeps
  // that CU's working set and its IPCM mark and writes no neighbor entry, so it opens no unit for the class and
  // neighbor logic.
  function automatic move_t chroma_start(input move_t m);
    m.e.leaf = 1'b1;
    m.s.in_unit = 1'b0;
    m.s.cu_first = 1'b1;
    m.s.skip = 1'b0;
    m.s.direct = 1'b0;
    m.s.affine = 1'b0;
    m.s.shape = SHAPE_2NX2N;
    m.s.inter_dir = 2'd0;
    m.s.cbf_u = 1'b0;
    m.s.cbf_v = 1'b0;
    m.s.cbf_y = 1'b0;
    m.s.cbf_parts = 4'd0;
    m.s.raw_luma = 1'b0;
    m.s.raw_chroma = 1'b0;
    m.s.ext_amvr = 1'b0;
    m.s.smvd = 1'b0;
    m.s.tb_split = 1'b0;
    m.s.part = 2'd0;
    m.s.count = 5'd0;
    m.s.phase = m.s.intra ? P_CHROMA : P_CBF_U;
    return m;
  endfunction

  // The binary and extended-quad options start with bet_split_flag, which is left out when the node may not stay
  // whole. A split with no bin at all waits one cycle in P_IMPLICIT, where a forced split of its first child is
  // taken with it.
  // A node with no option at all is a CU, which a conforming stream never needs.
  function automatic move_t without_quad(input move_t m);
    logic eqt;
    logic horizontal_ok;
    logic vertical_ok;
    eqt = m.s.allow[3:2] != 2'd0;
    horizontal_ok = eqt ? m.s.allow[2] : m.s.allow[0];
    vertical_ok = eqt ? m.s.allow[3] : m.s.allow[1];
    m.s.split_eqt = eqt;
    m.s.split_vertical = vertical_ok;
    if (m.s.allow[3:0] == 4'd0) begin
      m = leaf_node(m);
    end else if (m.s.allow[5]) begin
      m.s.phase = P_BET;
    end else if ((m.s.allow[1:0] != 2'd0) & eqt) begin
      m.s.phase = P_SPLIT_TYPE;
    end else if (horizontal_ok & vertical_ok) begin
      m.s.phase = P_SPLIT_DIR;
    end else begin
      m.s.phase = P_IMPLICIT;
    end
    return m;
  endfunction

  function automatic move_t enter_node(input move_t m);
    m.s.in_unit = 1'b0;
    if (m.s.allow[4]) begin
      m.s.phase = P_QT;
    end else begin
      m = without_quad(m);
    end
    return m;
  endfunction

  // Every split is of the node in decode, so the child's options are among those derived ahead.
  function automatic move_t split_node(input move_t m, input logic [1:0] kind, input logic vertical);
    logic separate;
    separate = ~m.s.luma_only & chroma_tree_split(m.s.node, kind, vertical);
    m.e.push = 1'b1;
    m.e.push_kind = kind;
    m.e.push_vertical = vertical;
    m.e.push_cons = {m.s.intra_only, m.s.inter_only};
    m.e.push_tree = {separate, m.s.luma_only | separate};
    m.s.luma_only = m.s.luma_only | separate;
    case (kind)
      SPLIT_QT: begin
        m.s.node = child_qt;
        m.s.allow = child_allow_qt;
      end
      SPLIT_BT: begin
        m.s.node = child_bt[vertical];
        m.s.allow = child_allow_bt[vertical];
      end
      default: begin
        m.s.node = first_child(m.s.node, kind, vertical);
        m.s.allow = child_allow_eqt[vertical];
      end
    endcase
    m = enter_node(m);
    return m;
  endfunction

  // Two forced vertical binary splits at once, with the walker told to push both levels
  function automatic move_t split_twice(input move_t m);
    m.e.push = 1'b1;
    m.e.push_kind = SPLIT_BT;
    m.e.push_vertical = 1'b1;
    m.e.push_twice = 1'b1;
    m.e.push_cons = {m.s.intra_only, m.s.inter_only};
    m.e.push_tree = {1'b0, m.s.luma_only};
    m.s.node = grandchild;
    m.s.allow = grandchild_allow;
    m = enter_node(m);
    return m;
  endfunction

  // The split is known. The cons flag comes before the first child where the split decides it.
  function automatic move_t split_decided(input move_t m, input logic eqt, input logic vertical);
    if (eqt ? cons_after_eqt : cons_after_bt) begin
      m.s.phase = P_CONS;
      m.s.split_quad = 1'b0;
      m.s.split_eqt = eqt;
      m.s.split_vertical = vertical;
    end else begin
      m = split_node(m, eqt ? SPLIT_EQT : SPLIT_BT, vertical);
    end
    return m;
  endfunction

  function automatic move_t split_direction(input move_t m, input logic eqt);
    logic horizontal_ok;
    logic vertical_ok;
    horizontal_ok = eqt ? m.s.allow[2] : m.s.allow[0];
    vertical_ok = eqt ? m.s.allow[3] : m.s.allow[1];
    if (horizontal_ok & vertical_ok) begin
      m.s.phase = P_SPLIT_DIR;
      m.s.split_eqt = eqt;
    end else begin
      m = split_decided(m, eqt, vertical_ok);
    end
    return m;
  endfunction

  function automatic move_t lcu_body(input move_t m);
    m.e.lcu_body = 1'b1;
    m = enter_node(m);
    return m;
  endfunction

  // The ALF flag of each component whose ALF is on, from component first on, then the coding tree
  function automatic move_t alf_from(input move_t m, input logic [1:0] first);
    if (alf_on[0] & (first == 2'd0)) begin
      m.s.phase = P_ALF;
      m.s.part = 2'd0;
    end else if (alf_on[1] & (first <= 2'd1)) begin
      m.s.phase = P_ALF;
      m.s.part = 2'd1;
    end else if (alf_on[2] & (first <= 2'd2)) begin
      m.s.phase = P_ALF;
      m.s.part = 2'd2;
    end else begin
      m = lcu_body(m);
    end
    return m;
  endfunction

  // The SAO controls of each component whose SAO is on, from component first on, then the ALF flags
  function automatic move_t sao_from(input move_t m, input logic [1:0] first);
    if (sao_on[0] & (first == 2'd0)) begin
      m.s.phase = P_SAO_MODE;
      m.s.part = 2'd0;
    end else if (sao_on[1] & (first <= 2'd1)) begin
      m.s.phase = P_SAO_MODE;
      m.s.part = 2'd1;
    end else if (sao_on[2] & (first <= 2'd2)) begin
      m.s.phase = P_SAO_MODE;
      m.s.part = 2'd2;
    end else begin
      m = alf_from(m, 2'd0);
    end
    return m;
  endfunction

  // The four offsets of a component, then its band position or edge class
  function automatic run_t offset_done(input run_t b, input logic band);
    if (b.sao_index != 2'd3) begin
      b.sao_index = b.sao_index + 2'd1;
      b.phase = band ? P_SAO_BO_ZERO : P_SAO_EO;
      b.count = 5'd0;
    end else if (band) begin
      b.phase = P_SAO_START;
      b.count = 5'd5;
    end else begin
      b.phase = P_SAO_CLASS;
      b.count = 5'd2;
    end
    return b;
  endfunction

  function automatic move_t sao_offset_done(input move_t m, input logic band);
    m.s = with_run(m.s, offset_done(run_of(m.s), band));
    return m;
  endfunction

  // A merge candidate is the left or the above LCU when it belongs to the slice. The LCU position registers follow a
  // take one cycle late, so a take in this step or the last gives the walker's LCU.
  function automatic move_t lcu_controls(input move_t m);
    logic [5:0] x;
    logic [5:0] y;
    logic       left_ok;
    logic       above_ok;
    x = (m.e.take_lcu | events.take_lcu) ? next_lcu_x : lcu_x;
    y = (m.e.take_lcu | events.take_lcu) ? next_lcu_y : lcu_y;
    left_ok = (x != 6'd0) & ((y != first_lcu_y) | (x > first_lcu_x));
    above_ok = (y != 6'd0) & (((y - 6'd1) != first_lcu_y) | (x >= first_lcu_x)) & ((y - 6'd1) >= first_lcu_y);
    m.s.part = 2'd0;
    m.s.count = 5'd0;
    m.s.sao_neighbors = {left_ok, above_ok};
    if (sao_on == 3'd0) begin
      m = alf_from(m, 2'd0);
    end else if (left_ok | above_ok) begin
      m.s.phase = P_SAO_MERGE;
    end else begin
      m = sao_from(m, 2'd0);
    end
    return m;
  endfunction

  function automatic move_t lcu_begin(input move_t m);
    m.e.lcu_start = 1'b1;
    if (qp_delta_enable) begin
      m.s.phase = P_LCU_QP;
      m.s.qp_code = 7'd0;
    end else begin
      m = lcu_controls(m);
    end
    return m;
  endfunction

  function automatic move_t take_node(input move_t m);
    m.e.take = 1'b1;
    m.s.in_unit = 1'b0;
    m.s.node = '{x: next_x, y: next_y, log2_width: next_log2_width, log2_height: next_log2_height,
               qt_depth: next_qt_depth, mtt_depth: next_mtt_depth};
    m.s.allow = next_allow;
    m.s.intra_only = next_cons[1];
    m.s.inter_only = next_cons[0];
    m.s.luma_only = next_tree[0];
    m.s.chroma_unit = next_tree[1];
    m.s.left_available = next_left_available;
    m.s.left_log2_height = resolved_left_log2_height;
    m.s.left_skip = resolved_left_skip;
    m.s.left_intra = resolved_left_intra;
    m.s.left_affine = resolved_left_affine;
    m.s.above_available = next_above_available;
    m.s.above_log2_width = resolved_above_log2_width;
    m.s.above_skip = resolved_above_skip;
    m.s.above_intra = resolved_above_intra;
    m.s.above_affine = resolved_above_affine;
    if (next_lcu_start) begin
      m.e.take_lcu = 1'b1;
      if (m.s.first_lcu) begin
        m.s.first_lcu = 1'b0;
        m = lcu_begin(m);
      end else begin
        m.s.phase = P_EOS;
      end
    end else if (next_tree[1]) begin
      m = chroma_start(m);
    end else begin
      m = enter_node(m);
    end
    return m;
  endfunction

  function automatic move_t unit_end(input move_t m);
    m.e.unit_end = 1'b1;
    if (take_ready) begin
      m = take_node(m);
    end else begin
      m.s.phase = P_NODE;
    end
    return m;
  endfunction

  function automatic move_t residual_tail(input move_t m);
    if (m.s.cbf_y | m.s.cbf_u | m.s.cbf_v | m.s.raw_luma | m.s.raw_chroma) begin
      m.e.unit_end = 1'b1;
      m.e.handoff = 1'b1;
      m.s.phase = P_NODE;
    end else begin
      m = unit_end(m);
    end
    return m;
  endfunction

  // PBT's transform split is coded in an inter CU of 8x8 to 32x32 whose sides differ by at most a factor of 2, as
  // the reference decoder's size table allows. It comes before the cbf flags.
  function automatic logic tb_split_allowed(input node_t node);
    return seq_pbt & (node.log2_width >= 3'd3) & (node.log2_width <= 3'd5) & (node.log2_height >= 3'd3)
         & (node.log2_height <= 3'd5) & (node.log2_width <= node.log2_height + 3'd1)
         & (node.log2_height <= node.log2_width + 3'd1);
  endfunction

  function automatic move_t inter_residual(input move_t m);
    m.s.count = 5'd0;
    if (tb_split_allowed(m.s.node)) begin
      m.s.phase = P_TB_SPLIT;
    end else begin
      m.s.phase = m.s.luma_only ? P_CBF_Y : P_CBF_U;
    end
    return m;
  endfunction

  // A direct CU codes no ctp_zero_flag, and a luma-only CU no chroma cbf: it codes cbf_y alone.
  function automatic move_t merge_tail(input move_t m);
    if (m.s.skip) begin
      m = unit_end(m);
    end else begin
      m = inter_residual(m);
    end
    return m;
  endfunction

  function automatic move_t merge_without_umve(input move_t m);
    m.s.count = 5'd0;
    if (seq_affine & (m.s.node.log2_width >= 3'd4) & (m.s.node.log2_height >= 3'd4)) begin
      m.s.phase = P_AFFINE;
      m.s.merge = 1'b1;
    end else begin
      m.s.phase = P_SKIP_IDX;
    end
    return m;
  endfunction

  function automatic move_t merge_start(input move_t m);
    if (seq_umve) begin
      m.s.phase = P_UMVE;
    end else begin
      m = merge_without_umve(m);
    end
    return m;
  endfunction

  function automatic move_t list_start(input move_t m, input logic list);
    m.s.list = list;
    m.s.point = 1'b0;
    m.s.component = 1'b0;
    m.s.count = 5'd0;
    if ((list ? num_ref_l1 : num_ref_l0) > 3'd1) begin
      m.s.phase = P_REF;
    end else begin
      m.s.phase = P_MVD_GT0;
    end
    return m;
  endfunction

  // SMVD is coded in a bi-predicted AMVP CU that is not affine and has no extended AMVR flag. With it neither
  // reference index and no list 1 MVD is coded.
  function automatic move_t lists_start(input move_t m);
    if (seq_smvd & slice_smvd & (m.s.inter_dir == 2'd3) & ~m.s.affine & ~m.s.ext_amvr) begin
      m.s.phase = P_SMVD;
    end else begin
      m = list_start(m, m.s.inter_dir == 2'd2);
    end
    return m;
  endfunction

  // A CU under 64 pixels codes the bi-prediction bin too, in a context of its own.
  function automatic move_t after_amvr(input move_t m);
    if (slice_type == 2'd2) begin
      m.s.phase = P_INTER_DIR0;
    end else begin
      m.s.inter_dir = 2'd1;
      m = lists_start(m);
    end
    return m;
  endfunction

  function automatic move_t after_affine(input move_t m);
    m.s.count = 5'd0;
    if (seq_amvr & seq_ext_amvr & ~m.s.affine) begin
      m.s.phase = P_EXT_AMVR;
    end else if (seq_amvr) begin
      m.s.phase = P_AMVR;
    end else begin
      m = after_amvr(m);
    end
    return m;
  endfunction

  function automatic move_t inter_start(input move_t m);
    if (seq_affine & (m.s.node.log2_width >= 3'd4) & (m.s.node.log2_height >= 3'd4)) begin
      m.s.phase = P_AFFINE;
      m.s.merge = 1'b0;
    end else begin
      m = after_affine(m);
    end
    return m;
  endfunction

  function automatic move_t component_done(input move_t m);
    if (!m.s.component) begin
      m.s.component = 1'b1;
      m.s.phase = P_MVD_GT0;
    end else if (m.s.affine & ~m.s.point) begin
      m.s.point = 1'b1;
      m.s.component = 1'b0;
      m.s.phase = P_MVD_GT0;
    end else if (!m.s.list & (m.s.inter_dir == 2'd3) & ~m.s.smvd) begin
      m = list_start(m, 1'b1);
    end else if (m.s.luma_only) begin
      m = inter_residual(m);
    end else begin
      m.s.phase = P_CTP;
    end
    return m;
  endfunction

  function automatic move_t residual_end(input move_t m);
    m.e.unit_end = 1'b1;
    m.e.handoff = 1'b1;
    m.s.phase = P_NODE;
    return m;
  endfunction

  function automatic move_t luma_cbf_start(input move_t m);
    m.s.phase = P_CBF_Y;
    m.s.transform_part = 2'd0;
    return m;
  endfunction

  // After the luma modes: the chroma mode where the CU codes chroma, else the IPF flag and cbf_y. A luma-only IPCM
  // CU hands off its raw luma at once.
  function automatic move_t prediction_unit_done(input move_t m, input logic pcm);
    m.s.ipcm = pcm & (m.s.part == 2'd0) & (m.s.shape == SHAPE_2NX2N);
    if (m.s.part != last_unit(m.s.shape)) begin
      m.s.part = m.s.part + 2'd1;
      m.s.phase = P_MPM_FLAG;
    end else if (!m.s.luma_only) begin
      m.s.phase = P_CHROMA;
      m.s.count = 5'd0;
    end else if (m.s.ipcm) begin
      m.s.raw_luma = 1'b1;
      m = residual_end(m);
    end else if (ipf_allowed(m.s)) begin
      m.s.phase = P_IPF;
    end else begin
      m = luma_cbf_start(m);
    end
    return m;
  endfunction

  // After the chroma mode. IPCM codes no cbf_y, and with the DM chroma mode no chroma cbf either, so both planes
  // are raw.
  function automatic move_t chroma_done(input move_t m, input logic derived);
    if (m.s.ipcm & derived) begin
      m.s.raw_luma = ~m.s.chroma_unit;
      m.s.raw_chroma = 1'b1;
      m = residual_end(m);
    end else if (m.s.ipcm | m.s.chroma_unit) begin
      m.s.raw_luma = m.s.ipcm & ~m.s.chroma_unit;
      m.s.phase = P_CBF_U;
    end else if (ipf_allowed(m.s)) begin
      m.s.phase = P_IPF;
    end else begin
      m = luma_cbf_start(m);
    end
    return m;
  endfunction

  // BYPASS RUNS
  // The elements of a bypass run advance one bin at a time here, for a single bin and for each bin of a pair. A run
  // that ends in the SAO controls leaves to the next component, whose move is derived once from the registered state.
  move_t sao_exit;

  always_comb begin
    sao_exit = sao_from('{s: state, e: '0}, state.part + 2'd1);
  end

  function automatic run_t run_bin(input run_t b, input logic bin);
    case (b.phase)
      P_SAO_KIND: begin
        b.sao_index = 2'd0;
        b.count = 5'd0;
        b.phase = bin ? P_SAO_BO_ZERO : P_SAO_EO;
      end
      // magnitudes above 1 as 0s ended by a 1, at most six 0s
      P_SAO_BO_ABS: begin
        if (!bin & (b.count != 5'd5)) begin
          b.count = b.count + 5'd1;
        end else begin
          b.phase = P_SAO_BO_SIGN;
        end
      end
      P_SAO_BO_SIGN: begin
        b = offset_done(b, 1'b1);
      end
      // five bits of the band start, counted down
      P_SAO_START: begin
        if (b.count == 5'd1) begin
          b.phase = P_SAO_ORDER;
          b.count = 5'd0;
        end else begin
          b.count = b.count - 5'd1;
        end
      end
      // The band distance's order is 1 more than its 0s (at most three), with that many bits, or none after three 0s.
      P_SAO_ORDER: begin
        if (!bin & (b.count != 5'd2)) begin
          b.count = b.count + 5'd1;
        end else if (!bin) begin
          b.leave = 1'b1;
        end else begin
          b.phase = P_SAO_BITS;
          b.count = b.count + 5'd1;
        end
      end
      P_SAO_BITS: begin
        if (b.count == 5'd1) begin
          b.leave = 1'b1;
        end else begin
          b.count = b.count - 5'd1;
        end
      end
      // Edge offsets as 0s ended by a 1, at most 7, 1, 1 and 7 of them
      P_SAO_EO: begin
        if (!bin & (b.count != (((b.sao_index == 2'd1) | (b.sao_index == 2'd2)) ? 5'd0 : 5'd6))) begin
          b.count = b.count + 5'd1;
        end else begin
          b = offset_done(b, 1'b0);
        end
      end
      // two bits of the edge class, counted down
      P_SAO_CLASS: begin
        if (b.count == 5'd1) begin
          b.leave = 1'b1;
        end else begin
          b.count = b.count - 5'd1;
        end
      end
      // A 1 ends the step index, whose bins after the first are bypass.
      P_UMVE_STEP: begin
        if (!bin & (b.count != 5'd3)) begin
          b.count = b.count + 5'd1;
        end else begin
          b.phase = P_UMVE_DIR;
          b.count = 5'd0;
        end
      end
      P_MVD_PARITY: begin
        b.phase = P_MVD_PREFIX;
        b.count = 5'd0;
      end
      // The prefix is zeros ended by a 1, and is capped at 15 zeros, as the model caps it.
      P_MVD_PREFIX: begin
        if (!bin & (b.count != 5'd14)) begin
          b.count = b.count + 5'd1;
        end else begin
          b.count = b.count + {4'd0, ~bin};
          b.phase = ((b.count + {4'd0, ~bin}) == 5'd0) ? P_MVD_SIGN : P_MVD_SUFFIX;
        end
      end
      // suffix bits, counted down
      P_MVD_SUFFIX: begin
        if (b.count == 5'd1) begin
          b.phase = P_MVD_SIGN;
        end else begin
          b.count = b.count - 5'd1;
        end
      end
      default: begin
      end
    endcase
    return b;
  endfunction

  function automatic move_t bypass_bin(input move_t m, input logic bin);
    run_t b;
    b = run_bin(run_of(m.s), bin);
    if (b.leave) begin
      m = sao_exit;
    end else begin
      m.s = with_run(m.s, b);
    end
    return m;
  endfunction

  function automatic step_t transition(input state_t current, input logic bin);
    move_t   m;
    step_t   result;
    m.s = current;
    m.e = '0;
    m.s.cu_first = 1'b0;
    case (current.phase)
      P_INIT: begin
        if (context_init_done) begin
          m.s.phase = P_START;
        end
      end
      P_START: begin
        if (engine_started) begin
          m.s.phase = P_NODE;
          m.s.first_lcu = 1'b1;
          m.s.qp_nonzero = 1'b0;
        end
      end
      // A 1 ends lcu_qp_delta, which stops after 126 0s.
      P_LCU_QP: begin
        if (!bin & (m.s.qp_code != 7'd125)) begin
          m.s.qp_code = m.s.qp_code + 7'd1;
        end else begin
          m.s.qp_nonzero = (m.s.qp_code != 7'd0) | ~bin;
          m = lcu_controls(m);
        end
      end
      P_NODE: begin
        if (~handoff_wait & take_ready) begin
          m = take_node(m);
        end
      end
      P_EOS: begin
        if (bin != last_lcu) begin
          m.e.error = 3'd3;
          m.s.phase = P_END;
        end else if (bin) begin
          m.s.phase = P_FINISH;
        end else begin
          m = lcu_begin(m);
        end
      end
      P_SAO_MERGE: begin
        if (bin) begin
          m = alf_from(m, 2'd0);
        end else if ((m.s.sao_neighbors == 2'b11) & (m.s.count == 5'd0)) begin
          m.s.count = 5'd1;
        end else begin
          m = sao_from(m, 2'd0);
        end
      end
      P_SAO_MODE: begin
        if (bin) begin
          m = sao_from(m, m.s.part + 2'd1);
        end else begin
          m.s.phase = P_SAO_KIND;
        end
      end
      P_SAO_BO_ZERO: begin
        if (bin) begin
          m = sao_offset_done(m, 1'b1);
        end else begin
          m.s.phase = P_SAO_BO_ABS;
          m.s.count = 5'd0;
        end
      end
      P_SAO_KIND, P_SAO_BO_ABS, P_SAO_BO_SIGN, P_SAO_START, P_SAO_ORDER, P_SAO_BITS, P_SAO_EO, P_SAO_CLASS,
      P_UMVE_STEP, P_MVD_PARITY, P_MVD_PREFIX, P_MVD_SUFFIX: begin
        m = bypass_bin(m, bin);
      end
      P_ALF: begin
        m = alf_from(m, m.s.part + 2'd1);
      end
      // A quad split of an 8x8 node, which a min_qt_size of 4 allows, decides cons like a binary split of 64 pixels.
      P_QT: begin
        if (bin & cons_after_bt) begin
          m.s.phase = P_CONS;
          m.s.split_quad = 1'b1;
        end else if (bin) begin
          m = split_node(m, SPLIT_QT, 1'b0);
        end else begin
          m = without_quad(m);
        end
      end
      P_BET: begin
        if (!bin) begin
          m = leaf_node(m);
        end else if ((m.s.allow[1:0] != 2'd0) & (m.s.allow[3:2] != 2'd0)) begin
          m.s.phase = P_SPLIT_TYPE;
        end else begin
          m = split_direction(m, m.s.allow[3:2] != 2'd0);
        end
      end
      P_SPLIT_TYPE: begin
        m = split_direction(m, bin);
      end
      P_SPLIT_DIR: begin
        m = split_decided(m, m.s.split_eqt, bin);
      end
      P_IMPLICIT: begin
        if (implicit_twice) begin
          m = split_twice(m);
        end else begin
          m = split_decided(m, m.s.split_eqt, m.s.split_vertical);
        end
      end
      P_CONS: begin
        m.s.intra_only = bin;
        m.s.inter_only = ~bin;
        m = split_node(m, m.s.split_quad ? SPLIT_QT : m.s.split_eqt ? SPLIT_EQT : SPLIT_BT, m.s.split_vertical);
      end
      P_SKIP: begin
        if (bin) begin
          m.s.skip = 1'b1;
          m = merge_start(m);
        end else begin
          m.s.phase = P_DIRECT;
        end
      end
      P_DIRECT: begin
        if (bin) begin
          m.s.direct = 1'b1;
          m = merge_start(m);
        end else if (m.s.inter_only) begin
          m = inter_start(m);
        end else begin
          m.s.phase = P_INTRA;
        end
      end
      P_INTRA: begin
        m.s.intra = bin;
        if (bin) begin
          m = intra_start(m);
        end else begin
          m = inter_start(m);
        end
      end
      P_UMVE: begin
        if (bin) begin
          m.s.phase = P_UMVE_BASE;
        end else begin
          m = merge_without_umve(m);
        end
      end
      P_UMVE_BASE: begin
        m.s.phase = P_UMVE_STEP;
        m.s.count = 5'd0;
      end
      P_UMVE_DIR: begin
        if (m.s.count == 5'd0) begin
          m.s.count = 5'd1;
        end else begin
          m = merge_tail(m);
        end
      end
      P_AFFINE: begin
        m.s.affine = bin;
        if (m.s.merge) begin
          m.s.count = 5'd0;
          m.s.phase = bin ? P_AFF_MERGE : P_SKIP_IDX;
        end else begin
          m = after_affine(m);
        end
      end
      P_AFF_MERGE: begin
        if (bin & (m.s.count != 5'd3)) begin
          m.s.count = m.s.count + 5'd1;
        end else begin
          m = merge_tail(m);
        end
      end
      // The largest index is 1 in a P slice and 3 in a B slice, plus the HMVP candidates.
      P_SKIP_IDX: begin
        if (bin & (m.s.count != {1'b0, seq_hmvp_count} + ((slice_type == 2'd1) ? 5'd0 : 5'd2))) begin
          m.s.count = m.s.count + 5'd1;
        end else begin
          m = merge_tail(m);
        end
      end
      P_INTER_DIR0: begin
        if (bin) begin
          m.s.inter_dir = 2'd3;
          m = lists_start(m);
        end else begin
          m.s.phase = P_INTER_DIR1;
        end
      end
      P_INTER_DIR1: begin
        m.s.inter_dir = bin ? 2'd2 : 2'd1;
        m = lists_start(m);
      end
      P_EXT_AMVR: begin
        m.s.ext_amvr = bin;
        m.s.phase = P_AMVR;
      end
      P_SMVD: begin
        m.s.smvd = bin;
        if (bin) begin
          m.s.list = 1'b0;
          m.s.point = 1'b0;
          m.s.component = 1'b0;
          m.s.phase = P_MVD_GT0;
        end else begin
          m = list_start(m, 1'b0);
        end
      end
      P_AMVR: begin
        if (bin & (m.s.count != (m.s.affine ? 5'd1 : 5'd3))) begin
          m.s.count = m.s.count + 5'd1;
        end else begin
          m = after_amvr(m);
        end
      end
      P_REF: begin
        if (bin & ((m.s.count + 5'd2) < {2'd0, m.s.list ? num_ref_l1 : num_ref_l0})) begin
          m.s.count = m.s.count + 5'd1;
        end else begin
          m.s.phase = P_MVD_GT0;
          m.s.component = 1'b0;
          m.s.point = 1'b0;
        end
      end
      P_MVD_GT0: begin
        if (bin) begin
          m.s.phase = P_MVD_GT1;
        end else begin
          m = component_done(m);
        end
      end
      P_MVD_GT1: begin
        m.s.phase = bin ? P_MVD_GT2 : P_MVD_SIGN;
      end
      P_MVD_GT2: begin
        m.s.phase = bin ? P_MVD_PARITY : P_MVD_SIGN;
      end
      P_MVD_SIGN: begin
        m = component_done(m);
      end
      // DT bins by count: 0 the flag, 1 the direction, 2 the even split, 3 the position. The shape holds the
      // direction (SHAPE_HORIZONTAL or SHAPE_VERTICAL) until the last bin.
      P_DT: begin
        case (m.s.count)
          5'd0: begin
            if (!bin) begin
              m.s.phase = P_MPM_FLAG;
            end else if (dt_directions(m.s.node) == 2'b11) begin
              m.s.count = 5'd1;
            end else begin
              m.s.shape = dt_directions(m.s.node)[0] ? SHAPE_HORIZONTAL : SHAPE_VERTICAL;
              m.s.count = 5'd2;
            end
          end
          5'd1: begin
            m.s.shape = bin ? SHAPE_HORIZONTAL : SHAPE_VERTICAL;
            m.s.count = 5'd2;
          end
          5'd2: begin
            if (bin) begin
              m.s.phase = P_MPM_FLAG;
            end else begin
              m.s.count = 5'd3;
            end
          end
          default: begin
            m.s.shape = m.s.shape[2] ? (bin ? SHAPE_RIGHT : SHAPE_LEFT) : (bin ? SHAPE_DOWN : SHAPE_UP);
            m.s.phase = P_MPM_FLAG;
          end
        endcase
      end
      P_MPM_FLAG: begin
        if (bin) begin
          m.s.phase = P_MPM_IDX;
        end else begin
          m.s.phase = P_REM_MODE;
          m.s.count = 5'd5;
          m.s.rem_ones = 1'b1;
        end
      end
      P_MPM_IDX: begin
        m = prediction_unit_done(m, bin ? pcm_by_mpm[1] : pcm_by_mpm[0]);
      end
      P_REM_MODE: begin
        if (m.s.count == 5'd1) begin
          m = prediction_unit_done(m, m.s.rem_ones & bin & pcm_by_remainder);
        end else begin
          m.s.count = m.s.count - 5'd1;
          m.s.rem_ones = m.s.rem_ones & bin;
        end
      end
      // Chroma mode bins by count: 0 the DM bin, 4 the TSCPM bin, then 1 to 3 the rest of the truncated unary code
      P_CHROMA: begin
        if (m.s.count == 5'd0) begin
          if (!bin) begin
            m = chroma_done(m, 1'b1);
          end else begin
            m.s.count = seq_tscpm ? 5'd4 : 5'd1;
          end
        end else if (m.s.count == 5'd4) begin
          if (bin) begin
            m = chroma_done(m, 1'b0);
          end else begin
            m.s.count = 5'd1;
          end
        end else if (bin & (m.s.count != 5'd3)) begin
          m.s.count = m.s.count + 5'd1;
        end else begin
          m = chroma_done(m, 1'b0);
        end
      end
      P_IPF: begin
        m = luma_cbf_start(m);
      end
      P_CTP: begin
        if (bin) begin
          m = unit_end(m);
        end else begin
          m = inter_residual(m);
        end
      end
      P_TB_SPLIT: begin
        m.s.tb_split = bin;
        m.s.phase = m.s.luma_only ? P_CBF_Y : P_CBF_U;
      end
      P_CBF_U: begin
        m.s.cbf_u = bin;
        m.s.phase = P_CBF_V;
      end
      // An intra CU codes cbf_y first. An inter CU codes it last, and only when a chroma cbf is 1.
      P_CBF_V: begin
        m.s.cbf_v = bin;
        if (m.s.chroma_unit) begin
          // no cbf_y
          if (m.s.cbf_u | bin) begin
            m.e.unit_end = 1'b1;
            m.e.handoff = 1'b1;
            m.s.phase = P_NODE;
          end else begin
            m = unit_end(m);
          end
        end else if (m.s.intra) begin
          m = residual_tail(m);
        end else if (m.s.cbf_u | bin | m.s.tb_split) begin
          m.s.phase = P_CBF_Y;
        end else begin
          m.s.cbf_y = 1'b1;
          m = residual_tail(m);
        end
      end
      // A DT CU and a PBT split code one cbf_y for each of the four transform parts.
      P_CBF_Y: begin
        m.s.cbf_y = m.s.cbf_y | bin;
        m.s.cbf_parts[m.s.transform_part] = bin;
        if (((m.s.intra & (m.s.shape != SHAPE_2NX2N)) | m.s.tb_split) & (m.s.transform_part != 2'd3)) begin
          m.s.transform_part = m.s.transform_part + 2'd1;
        end else if (m.s.intra & ~m.s.luma_only) begin
          m.s.phase = P_CBF_U;
        end else begin
          m = residual_tail(m);
        end
      end
      default: begin
        m.s.phase = current.phase;
      end
    endcase
    result.state = m.s;
    result.events = m.e;
    result.kind = bin_kind(m.s);
    result.index = context_index(m.s);
    return result;
  endfunction

  // LOOKAHEAD
  step_t step0;
  step_t step1;

  always_comb begin
    step0 = transition(state, 1'b0);
    step1 = transition(state, 1'b1);
  end

  // PAIR LOOKAHEAD
  // A pair's second bin is decoded in the state after its first. The pair is kept only where that state is still a
  // bypass bin other than an MVD sign, so a pair never ends an MVD or hands off. The engine takes the kind after a
  // kept pair for both values of its second bin.
  logic       pair_step;
  logic [2:0] exit_kind;
  logic [6:0] exit_index;
  logic [6:0] umve_dir_index;
  logic [6:0] band_zero_index;
  logic [6:0] pair_last_index [2][2];
  logic [6:0] pair_index [2];
  run_t       pair_middle [2];
  logic       pair_keep [2];
  run_t       pair_last [2][2];
  logic [2:0] pair_last_kind [2][2];
  logic [2:0] middle_kind [2];

  assign pair_step = (current_kind == KIND_PAIR);
  assign exit_kind = bin_kind(sao_exit.s);
  assign exit_index = context_index(sao_exit.s);

  // Within its element group a bypass run ends only before umve_dir_idx or the next band offset. Their indices are
  // taken for fixed phases, so that the index logic is not repeated for every outcome of a pair.
  assign umve_dir_index = context_index(with_run(state, '{phase: P_UMVE_DIR, count: 5'd0, sao_index: 2'd0,
                                                          leave: 1'b0}));
  assign band_zero_index = context_index(with_run(state, '{phase: P_SAO_BO_ZERO, count: 5'd0, sao_index: 2'd0,
                                                           leave: 1'b0}));

  always_comb begin
    for (int first = 0; first < 2; first++) begin
      pair_middle[first] = run_bin(run_of(state), 1'(first));
      middle_kind[first] = bin_kind(with_run(state, pair_middle[first]));
      pair_keep[first] = ((middle_kind[first] == KIND_BYPASS) | (middle_kind[first] == KIND_PAIR))
                       & ~pair_middle[first].leave
                       & (pair_middle[first].phase != P_MVD_SIGN);
      for (int second = 0; second < 2; second++) begin
        pair_last[first][second] = run_bin(pair_middle[first], 1'(second));
        pair_last_kind[first][second] = pair_last[first][second].leave ? exit_kind
                                      : bin_kind(with_run(state, pair_last[first][second]));
        pair_last_index[first][second] = pair_last[first][second].leave ? exit_index
                                       : (pair_last[first][second].phase == P_UMVE_DIR) ? umve_dir_index
                                       : (pair_last[first][second].phase == P_SAO_BO_ZERO) ? band_zero_index
                                       : 7'd0;
      end
      // At most one outcome of the second bin is a context bin, so the index does not wait for that bin.
      pair_index[first] = ~pair_keep[first] ? (first ? step1.index : step0.index)
                        : (pair_last_kind[first][0] == KIND_CONTEXT) ? pair_last_index[first][0]
                        : pair_last_index[first][1];
    end
  end

  assign next_kind0 = step0.kind;
  assign next_kind1 = step1.kind;
  assign next_index0 = pair_step ? pair_index[0] : step0.index;
  assign next_index1 = pair_step ? pair_index[1] : step1.index;
  assign pair_zero_kind0 = pair_last_kind[0][0];
  assign pair_zero_kind1 = pair_last_kind[1][0];
  assign pair_one_kind0 = pair_last_kind[0][1];
  assign pair_one_kind1 = pair_last_kind[1][1];
  assign pair_keep0 = pair_keep[0];
  assign pair_keep1 = pair_keep[1];
  assign next_handoff0 = step0.events.handoff;
  assign next_handoff1 = step1.events.handoff;

  // TRANSFORM SPLIT AND RAW PLANES OF THE HANDOFF
  // The CU's residual fields as they stand after the bin in decode, one set for each value of that bin, since the
  // last bin of a CU can decide them. A CU whose cbf_y is inferred has no part decoded, so it shows in part 0.
  logic [2:0] cu_part_shape [2];            // DT shape, 0 for 2Nx2N
  logic       cu_pbt [2];                   // PBT split into four quadrants
  logic [3:0] cu_cbf_y_parts [2];           // bit 0 is part 0
  logic [1:0] cu_raw_planes [2];            // bit 0 luma, bit 1 chroma

  assign cu_part_shape[0] = step0.state.shape;
  assign cu_part_shape[1] = step1.state.shape;
  assign cu_pbt[0] = step0.state.tb_split;
  assign cu_pbt[1] = step1.state.tb_split;
  assign cu_cbf_y_parts[0] = step0.state.cbf_parts
                            | {3'b0, step0.state.cbf_y & (step0.state.cbf_parts == 4'd0)};
  assign cu_cbf_y_parts[1] = step1.state.cbf_parts
                            | {3'b0, step1.state.cbf_y & (step1.state.cbf_parts == 4'd0)};
  assign cu_raw_planes[0] = {step0.state.raw_chroma, step0.state.raw_luma};
  assign cu_raw_planes[1] = {step1.state.raw_chroma, step1.state.raw_luma};

  // coef_tx_data[77:67]
  assign handoff_residual0 = {cu_raw_planes[0], cu_pbt[0] ? 3'd7 : cu_part_shape[0], step0.state.cbf_v,
                              step0.state.cbf_u, cu_cbf_y_parts[0]};
  assign handoff_residual1 = {cu_raw_planes[1], cu_pbt[1] ? 3'd7 : cu_part_shape[1], step1.state.cbf_v,
                              step1.state.cbf_u, cu_cbf_y_parts[1]};

  // STATE UPDATE
  logic       idle_step;
  logic [2:0] error_code;
  logic       error_now;
  step_t      chosen;

  assign idle_step = (current_kind == KIND_NONE);
  step_t      chosen0;
  step_t      chosen1;

  // A kept pair leaves the state but its run fields as they are, or leaves the SAO component. The pair's second bin
  // selects ahead of the decision, as in the engine.
  run_t       pair_taken [2];
  step_t      pair_move [2];

  always_comb begin
    for (int first = 0; first < 2; first++) begin
      pair_taken[first] = bin_second ? pair_last[first][1] : pair_last[first][0];
      pair_move[first].state = pair_taken[first].leave ? sao_exit.s : with_run(state, pair_taken[first]);
      pair_move[first].events = pair_taken[first].leave ? sao_exit.e : '0;
      pair_move[first].kind = KIND_NONE;
      pair_move[first].index = 7'd0;
    end
  end

  assign chosen0 = (pair_step & pair_keep[0]) ? pair_move[0] : step0;
  assign chosen1 = (pair_step & pair_keep[1]) ? pair_move[1] : step1;

  assign chosen = (bin_go & bin_first) ? chosen1 : chosen0;
  // Engine errors arrive registered. A missing end is a transition of the terminating bin itself.
  assign error_now = (state.phase != P_IDLE) & (state.phase != P_END) & (overrun | bad_return);
  assign error_code = bad_return ? 3'd2 : 3'd1;

  // Trailing data check after the last terminating bin
  logic [31:0] end_word_boundary;
  logic        finish_check;

  assign end_word_boundary = {window_position[31:6] + {25'd0, window_position[5:0] != 6'd0}, 6'd0};

  // The word holding the last bit is already in the window, so its bs_last flag is known within two
  // cycles. Waiting longer for end_known would hang while more than four words follow the slice.
  logic [1:0] finish_wait;
  logic       finish_timeout;
  logic       trailing_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_wait <= 2'd0;
    end else if (state.phase == P_FINISH) begin
      finish_wait <= finish_wait + {1'b0, ~finish_timeout};
    end else begin
      finish_wait <= 2'd0;
    end
  end

  assign finish_timeout = (finish_wait == 2'd3);
  assign finish_check = (state.phase == P_FINISH) & (end_known | finish_timeout);
  assign trailing_data = ~end_known | (end_position != end_word_boundary);

  logic       emitter_idle;
  logic       end_record_pushed;
  logic       drop_issued;
  logic       slice_closing;

  assign slice_closing = (state.phase == P_END) & end_record_pushed & emitter_idle & drop_issued & ~drop_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= '0;
      events <= '0;
    end else begin
      events <= '0;
      if (error_now) begin
        state.phase <= P_END;
      end else if ((state.phase == P_IDLE) & command_valid) begin
        state <= '0;
        state.phase <= command_refused ? P_END : P_INIT;
      end else if (finish_check) begin
        state.phase <= P_END;
      end else if (slice_closing) begin
        state.phase <= P_IDLE;
      end else if (bin_go) begin
        state <= chosen.state;
        events <= chosen.events;
      end else if (idle_step) begin
        state <= step0.state;
        events <= step0.events;
      end
    end
  end


  // SLICE CONTROL
  logic [3:0]  slice_code;
  logic [7:0]  slice_count;
  logic [15:0] lcu_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_busy <= 1'b0;
      slice_done <= 1'b0;
      slice_error <= 4'd0;
      slice_code <= 4'd0;
      slice_count <= 8'd0;
    end else begin
      slice_done <= 1'b0;
      if ((state.phase == P_IDLE) & command_valid) begin
        core_busy <= 1'b1;
        slice_code <= command_refused ? 4'd5 : 4'd0;
      end
      if (error_now) begin
        slice_code <= {1'b0, error_code};
      end else if (events.error != 3'd0) begin
        slice_code <= {1'b0, events.error};
      end else if (finish_check & trailing_data) begin
        slice_code <= 4'd4;
      end
      if (slice_closing) begin
        core_busy <= 1'b0;
        slice_done <= 1'b1;
        slice_error <= slice_code;
        slice_count <= slice_count + 8'd1;
      end
    end
  end

  assign slice_start = (state.phase == P_IDLE) & command_valid;
  assign context_init = slice_start & ~command_refused;
  // The walker starts a cycle later, once the slice parameters are captured
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_start <= 1'b0;
    end else begin
      walk_start <= slice_start & ~command_refused;
    end
  end
  assign engine_start = (state.phase == P_START);
  assign engine_abort = (state.phase == P_END);

  // The front end drops the rest of the slice from the first cycle of its end. The slice closes only once the
  // bs_last word has left the queue, so that the status never comes before the drop and the next command always
  // finds the front end between slices.
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_issued <= 1'b0;
    end else begin
      drop_issued <= (state.phase == P_END);
    end
  end

  assign drop_to_end = (state.phase == P_END) & ~drop_issued;

  // LCU position and count
  always_ff @(posedge clk) begin
    if (slice_start) begin
      lcu_done <= 16'd0;
    end else if (events.take_lcu) begin
      lcu_x <= next_lcu_x;
      lcu_y <= next_lcu_y;
    end
    if (events.lcu_start) begin
      lcu_done <= lcu_done + 16'd1;
    end
  end

  assign last_lcu = (lcu_done == lcu_count);

  // WALKER EVENTS
  assign intra_slice = (slice_type == 2'd0);
  assign walk_take = events.take;
  assign walk_push = events.push;
  assign walk_push_kind = events.push_kind;
  assign walk_push_vertical = events.push_vertical;
  assign walk_push_twice = events.push_twice;
  assign walk_push_cons = events.push_cons;
  assign walk_push_tree = events.push_tree;
  assign walk_leaf = events.leaf;
  assign node_taken = events.take;

  // Open CU against the next node
  logic [10:0] unit_column;
  logic [10:0] unit_row;
  logic [10:0] next_abs_column;
  logic [10:0] next_abs_row;
  logic [5:0]  unit_width;
  logic [5:0]  unit_height;

  assign unit_column = {lcu_x, 5'd0} + {6'd0, state.node.x};
  assign unit_row = {lcu_y, 5'd0} + {6'd0, state.node.y};
  assign unit_width = 6'd1 << (state.node.log2_width - 3'd2);
  assign unit_height = 6'd1 << (state.node.log2_height - 3'd2);
  assign next_abs_column = {next_lcu_x, 5'd0} + {6'd0, next_x};
  assign next_abs_row = {next_lcu_y, 5'd0} + {6'd0, next_y};

  always_ff @(posedge clk) begin
    left_in_unit <= state.in_unit
                  & (next_abs_column > unit_column) & (next_abs_column <= unit_column + {5'd0, unit_width})
                  & (next_abs_row >= unit_row) & (next_abs_row < unit_row + {5'd0, unit_height});
    above_in_unit <= state.in_unit
                   & (next_abs_row > unit_row) & (next_abs_row <= unit_row + {5'd0, unit_height})
                   & (next_abs_column >= unit_column) & (next_abs_column < unit_column + {5'd0, unit_width});
  end

  // Every CU size shares one set of bank contexts, as in the reference decoder, so the working set loads class 0
  // once a slice.
  assign unit_class = 3'd0;
  assign unit_class_valid = state.in_unit;

  // RETIRE STAGE
  // The decoded bin and the parts of the state it was decoded in are registered, and CU fields are updated one
  // cycle later.
  typedef struct packed {
    logic [5:0] phase;
    logic [4:0] count;
    logic [1:0] part;
    logic       list;
    logic       point;
    logic       component;
    logic       cu_first;
    logic       intra;
    logic       inter_only;
    logic       cbf_u;
    logic       tb_split;
    logic [1:0] tree;
    logic [1:0] sao_index;
    logic [1:0] transform_part;
    logic       ipcm;
    node_t      node;
  } retire_t;

  retire_t    retire_state;
  logic       retire_valid;
  logic [5:0] retire_bins;      // three copies of the bins: CU fields, prediction units and MVDs, LCU controls
  logic [2:0] retire_kind;

  // State of a pair's second bin, for each value of its first bin
  run_t       retire_middle [2];
  logic       retire_keep [2];

  logic       retire_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= bin_go;
    end
  end

  clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (bin_go | reset),
    .scan_enable (scan_enable),
    .gated_clock (retire_clock)
  );

  always_ff @(posedge retire_clock) begin
    retire_state <= '{phase: state.phase, count: state.count, part: state.part, list: state.list, point: state.point,
                      component: state.component, cu_first: state.cu_first, intra: state.intra,
                      inter_only: state.inter_only, cbf_u: state.cbf_u, tb_split: state.tb_split,
                      tree: {state.chroma_unit, state.luma_only},
                      sao_index: state.sao_index, transform_part: state.transform_part, ipcm: state.ipcm,
                      node: state.node};
    retire_bins <= {3{bin_first, bin_second}};
    retire_kind <= current_kind;
    for (int first = 0; first < 2; first++) begin
      retire_middle[first] <= pair_middle[first];
      retire_keep[first] <= pair_keep[first];
    end
  end

  logic       retire_bin;
  logic       syntax_bin;
  logic [1:0] syntax_pair;
  logic       lcu_bin;
  logic [1:0] lcu_pair;
  logic [1:0] retire_width;

  assign retire_bin = retire_bins[1];
  assign syntax_bin = retire_bins[3];
  assign syntax_pair = retire_bins[3:2];
  assign lcu_bin = retire_bins[5];
  assign lcu_pair = retire_bins[5:4];
  assign retire_width = ((retire_kind == KIND_PAIR) & retire_keep[retire_bins[1]]) ? 2'd2 : 2'd1;

  run_t       syntax_middle;
  run_t       lcu_middle;
  logic       syntax_second;
  logic       lcu_second;

  assign syntax_middle = retire_middle[syntax_bin];
  assign lcu_middle = retire_middle[lcu_bin];
  assign syntax_second = (retire_width == 2'd2);
  assign lcu_second = (retire_width == 2'd2);

  // CU DATA, TWO BANKS
  logic       mode_write;
  logic       mode_bank;
  logic [1:0] mode_unit;
  logic [5:0] mode_value;

  typedef struct packed {
    logic [10:0] column;
    logic [10:0] row;
    logic [2:0]  log2_width;
    logic [2:0]  log2_height;
    logic [2:0]  qt_depth;
    logic [3:0]  mtt_depth;
    logic [1:0]  prediction;
    logic        umve;
    logic        affine;
    logic        dt;
    logic [2:0]  shape;
    logic [1:0]  inter_dir;
    logic [1:0]  ref_l0;
    logic [1:0]  ref_l1;
    logic [2:0]  amvr;
    logic [3:0]  merge_index;
    logic [2:0]  umve_step;
    logic [1:0]  umve_dir;
    logic [23:0] modes;
    logic [2:0]  chroma;
    logic        cbf_y;
    logic        cbf_u;
    logic        cbf_v;
    logic [3:0]  cbf_parts;
    logic        ipf;
    logic        raw_luma;
    logic        raw_chroma;
    logic        ext_amvr;
    logic        smvd;
    logic        tb_split;
    logic [7:0]  tag;
    logic [1:0]  tree;            // 0 luma and chroma, 1 luma only, 2 chroma only
    logic [63:0] mvd_l0;          // {x CP0, y CP0, x CP1, y CP1}
    logic [63:0] mvd_l1;
  } unit_t;

  unit_t      units [2];
  logic       unit_bank;
  logic [1:0] bank_pending;
  logic [7:0] unit_count;
  logic       target_bank;
  unit_t      current_unit;

  assign target_bank = retire_state.cu_first ? ~unit_bank : unit_bank;
  assign current_unit = units[unit_bank];

  // MVD magnitude assembly: 1, 2, or 3 + 2 * Exp-Golomb value + parity
  logic [15:0] mvd_prefix;
  logic [15:0] mvd_suffix;
  logic        mvd_two;
  logic        mvd_escape;
  logic        mvd_parity;
  logic [15:0] mvd_halves;
  logic [15:0] mvd_magnitude;

  assign mvd_halves = mvd_prefix + mvd_suffix;
  assign mvd_magnitude = mvd_escape ? ({mvd_halves[14:0], mvd_parity} + 16'd3) : mvd_two ? 16'd2 : 16'd1;

  logic [15:0] mvd_value;

  assign mvd_value = retire_bin ? (16'd0 - mvd_magnitude) : mvd_magnitude;

  // Intra prediction-unit syntax
  logic [3:0] pu_done;
  logic [3:0] pu_mpm_flag;
  logic [3:0] pu_mpm_index;
  logic [4:0] pu_remainder [4];

  // Retire update of the CU in decode; its first bin starts it afresh in the other bank.
  unit_t retire_unit;
  logic  rem_all_ones;

  assign rem_all_ones = (&pu_remainder[0][3:0]) & retire_bin;

  always_comb begin
    retire_unit = units[target_bank];
    if (retire_state.cu_first) begin
      retire_unit = '0;
      retire_unit.column = {lcu_x, 5'd0} + {6'd0, retire_state.node.x};
      retire_unit.row = {lcu_y, 5'd0} + {6'd0, retire_state.node.y};
      retire_unit.log2_width = retire_state.node.log2_width;
      retire_unit.log2_height = retire_state.node.log2_height;
      retire_unit.qt_depth = retire_state.node.qt_depth;
      retire_unit.mtt_depth = retire_state.node.mtt_depth;
      retire_unit.tag = unit_count;
      retire_unit.tree = retire_state.tree;
      if (retire_state.tree[1] & ~retire_state.intra) begin
        retire_unit.prediction = PRED_INTER;
      end
    end
    case (retire_state.phase)
      P_SKIP: begin
        if (retire_bin) begin
          retire_unit.prediction = PRED_SKIP;
        end
      end
      P_DIRECT: begin
        // An inter-only CU has no intra_flag, so its direct_flag of 0 makes it inter.
        if (retire_bin) begin
          retire_unit.prediction = PRED_DIRECT;
        end else if (retire_state.inter_only) begin
          retire_unit.prediction = PRED_INTER;
          if (slice_type == 2'd1) begin
            retire_unit.inter_dir = 2'd1;
          end
        end
      end
      P_INTRA: begin
        retire_unit.prediction = retire_bin ? PRED_INTRA : PRED_INTER;
        if (!retire_bin & (slice_type == 2'd1)) begin
          retire_unit.inter_dir = 2'd1;
        end
      end
      P_UMVE: begin
        retire_unit.umve = retire_bin;
      end
      P_UMVE_BASE: begin
        retire_unit.merge_index = {3'd0, retire_bin};
      end
      P_UMVE_STEP: begin
        retire_unit.umve_step = retire_unit.umve_step + {2'd0, ~retire_bin}
                              + {2'd0, (retire_width == 2'd2) & ~retire_bins[0]};
      end
      P_UMVE_DIR: begin
        retire_unit.umve_dir = {retire_unit.umve_dir[0], retire_bin};
      end
      P_AFFINE: begin
        retire_unit.affine = retire_bin;
      end
      P_AFF_MERGE, P_SKIP_IDX: begin
        retire_unit.merge_index = retire_unit.merge_index + {3'd0, retire_bin};
      end
      P_INTER_DIR0: begin
        if (retire_bin) begin
          retire_unit.inter_dir = 2'd3;
        end
      end
      P_INTER_DIR1: begin
        retire_unit.inter_dir = retire_bin ? 2'd2 : 2'd1;
      end
      P_AMVR: begin
        retire_unit.amvr = retire_unit.amvr + {2'd0, retire_bin};
      end
      P_REF: begin
        if (retire_state.list) begin
          retire_unit.ref_l1 = retire_unit.ref_l1 + {1'b0, retire_bin};
        end else begin
          retire_unit.ref_l0 = retire_unit.ref_l0 + {1'b0, retire_bin};
        end
      end
      // The state after the bin holds the shape decoded so far. No DT bin ends a CU.
      P_DT: begin
        retire_unit.shape = state.shape;
        retire_unit.dt = state.shape != SHAPE_2NX2N;
      end
      P_MPM_IDX: begin
        if (retire_state.part == 2'd0) begin
          retire_unit.raw_luma = ~retire_state.tree[1] & (retire_bin ? pcm_by_mpm[1] : pcm_by_mpm[0])
                               & (retire_unit.shape == SHAPE_2NX2N);
        end
      end
      P_REM_MODE: begin
        if ((retire_state.part == 2'd0) & (retire_state.count == 5'd1)) begin
          retire_unit.raw_luma = ~retire_state.tree[1] & rem_all_ones & pcm_by_remainder
                               & (retire_unit.shape == SHAPE_2NX2N);
        end
      end
      // The TSCPM bin of 1 gives mode 5.
      P_CHROMA: begin
        if (retire_state.count == 5'd4) begin
          retire_unit.chroma = retire_bin ? 3'd5 : retire_unit.chroma;
        end else begin
          retire_unit.chroma = retire_unit.chroma + {2'd0, retire_bin};
        end
        if ((retire_state.count == 5'd0) & ~retire_bin & retire_state.ipcm) begin
          retire_unit.raw_chroma = 1'b1;
        end
      end
      P_IPF: begin
        retire_unit.ipf = retire_bin;
      end
      P_CBF_U: begin
        retire_unit.cbf_u = retire_bin;
      end
      P_CBF_V: begin
        retire_unit.cbf_v = retire_bin;
        if (!retire_state.tree[1] & !retire_state.intra & !retire_state.cbf_u & !retire_bin
            & !retire_state.tb_split) begin
          retire_unit.cbf_y = 1'b1;
          retire_unit.cbf_parts = 4'b0001;
        end
      end
      P_CBF_Y: begin
        retire_unit.cbf_y = retire_unit.cbf_y | retire_bin;
        retire_unit.cbf_parts[retire_state.transform_part] = retire_bin;
      end
      P_EXT_AMVR: begin
        retire_unit.ext_amvr = retire_bin;
      end
      P_SMVD: begin
        retire_unit.smvd = retire_bin;
      end
      P_TB_SPLIT: begin
        retire_unit.tb_split = retire_bin;
      end
      P_MVD_SIGN: begin
        // Value of one component, stored in two's complement. Fields are chosen by a case, not by an indexed part
        // select, because synthesis front ends disagree on variable part selects written into struct members.
        case ({retire_state.list, retire_state.point, retire_state.component})
          3'b000: retire_unit.mvd_l0[63:48] = mvd_value;
          3'b001: retire_unit.mvd_l0[47:32] = mvd_value;
          3'b010: retire_unit.mvd_l0[31:16] = mvd_value;
          3'b011: retire_unit.mvd_l0[15:0] = mvd_value;
          3'b100: retire_unit.mvd_l1[63:48] = mvd_value;
          3'b101: retire_unit.mvd_l1[47:32] = mvd_value;
          3'b110: retire_unit.mvd_l1[31:16] = mvd_value;
          default: retire_unit.mvd_l1[15:0] = mvd_value;
        endcase
      end
      default: begin
      end
    endcase
  end

  // Bank registers, written by the retire stage and by the mode derivation
  logic  retire_unit_write;

  assign retire_unit_write = retire_valid & (retire_state.cu_first | (retire_state.phase >= P_SKIP))
                           & ((retire_state.phase < P_LCU_QP) | (retire_state.phase == P_IPF)
                              | (retire_state.phase == P_TB_SPLIT));

  for (genvar bank = 0; bank < 2; bank++) begin : g_unit
    logic  retire_here;
    logic  mode_here;
    unit_t next_unit;
    logic  gated_clock;

    assign retire_here = retire_unit_write & (target_bank == 1'(bank));
    assign mode_here = mode_write & (mode_bank == 1'(bank));

    always_comb begin
      next_unit = retire_here ? retire_unit : units[bank];
      if (mode_here) begin
        case (mode_unit)
          2'd0: next_unit.modes[5:0] = mode_value;
          2'd1: next_unit.modes[11:6] = mode_value;
          2'd2: next_unit.modes[17:12] = mode_value;
          default: next_unit.modes[23:18] = mode_value;
        endcase
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (retire_here | mode_here | reset),
      .scan_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    unit_t value;

    always_ff @(posedge gated_clock) begin
      value <= next_unit;
    end

    assign units[bank] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_bank <= 1'b0;
    end else if (retire_valid & retire_state.cu_first) begin
      unit_bank <= ~unit_bank;
    end
    if (slice_start) begin
      unit_count <= 8'd0;
    end else if (retire_valid & retire_state.cu_first) begin
      unit_count <= unit_count + 8'd1;
    end
  end

  // Prediction-unit syntax of the CU in decode
  always_ff @(posedge clk) begin
    if (retire_valid) begin
      if (retire_state.cu_first) begin
        pu_done <= 4'd0;
      end
      case (retire_state.phase)
        P_MPM_FLAG: begin
          pu_mpm_flag[retire_state.part] <= syntax_bin;
          pu_remainder[retire_state.part] <= 5'd0;
        end
        P_MPM_IDX: begin
          pu_mpm_index[retire_state.part] <= syntax_bin;
          pu_done[retire_state.part] <= 1'b1;
        end
        P_REM_MODE: begin
          pu_remainder[retire_state.part] <= {pu_remainder[retire_state.part][3:0], syntax_bin};
          if (retire_state.count == 5'd1) begin
            pu_done[retire_state.part] <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // MVD accumulation of the component in decode
  logic vector_clock;
  logic vector_retire;

  assign vector_retire = retire_valid & ((retire_state.phase == P_MVD_GT1) | (retire_state.phase == P_MVD_GT2)
                                       | (retire_state.phase == P_MVD_PARITY) | (retire_state.phase == P_MVD_PREFIX)
                                       | (retire_state.phase == P_MVD_SUFFIX));

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_retire | reset),
    .scan_enable (scan_enable),
    .gated_clock (vector_clock)
  );

  typedef struct packed {
    logic [15:0] prefix;
    logic [15:0] suffix;
    logic        two;
    logic        escape;
    logic        parity;
  } vector_t;

  function automatic vector_t vector_bin(input vector_t v, input logic [5:0] phase, input logic bin);
    case (phase)
      P_MVD_GT1: begin
        v = '0;
        v.two = bin;
      end
      P_MVD_GT2: v.escape = bin;
      P_MVD_PARITY: v.parity = bin;
      P_MVD_PREFIX: begin
        if (!bin) begin
          v.prefix = {v.prefix[14:0], 1'b1};
        end
      end
      P_MVD_SUFFIX: v.suffix = {v.suffix[14:0], bin};
      default: begin
      end
    endcase
    return v;
  endfunction

  vector_t vector_first;
  vector_t vector_next;

  always_comb begin
    vector_first = vector_bin('{prefix: mvd_prefix, suffix: mvd_suffix, two: mvd_two, escape: mvd_escape,
                                parity: mvd_parity}, retire_state.phase, syntax_bin);
    vector_next = syntax_second ? vector_bin(vector_first, syntax_middle.phase, syntax_pair[0]) : vector_first;
  end

  always_ff @(posedge vector_clock) begin
    if (vector_retire) begin
      mvd_prefix <= vector_next.prefix;
      mvd_suffix <= vector_next.suffix;
      mvd_two <= vector_next.two;
      mvd_escape <= vector_next.escape;
      mvd_parity <= vector_next.parity;
    end
  end

  // INTRA MODE DERIVATION
  // One prediction unit a cycle, in order, once its syntax has retired and its neighbors are known.
  logic [1:0] mode_next;
  logic       mode_busy;
  logic [5:0] node_left_mode;
  logic [5:0] node_above_mode;
  logic       node_left_available;
  logic       node_above_available;
  logic [5:0] mode_a;
  logic [5:0] mode_b;
  logic [5:0] derived_modes [4];     // entry 3 is written by the last unit and never read
  logic [5:0] unit_left_mode;
  logic       mode_inputs_ready;

  function automatic logic [5:0] derive_mode(input logic [5:0] a, input logic [5:0] b, input logic mpm_flag,
                                             input logic mpm_index, input logic [4:0] remainder);
    logic [5:0] first;
    logic [5:0] second;
    logic [5:0] low;
    logic [5:0] high;
    logic [5:0] mode;
    if (a == b) begin
      first = 6'd0;
      second = (a == 6'd0) ? 6'd2 : a;
    end else begin
      first = (a < b) ? a : b;
      second = (a < b) ? b : a;
    end
    low = (first < second) ? first : second;
    high = (first < second) ? second : first;
    if (mpm_flag) begin
      mode = mpm_index ? second : first;
    end else begin
      mode = {1'b0, remainder};
      if (mode >= low) begin
        mode = mode + 6'd1;
      end
      if (mode >= high) begin
        mode = mode + 6'd1;
      end
    end
    return mode;
  endfunction

  function automatic logic [5:0] entry_mode(input logic [20:0] entry, input logic available);
    return (available & entry[7]) ? entry[14:9] : 6'd0;
  endfunction

  // Modes of the CU in decode along its edges, by quarter of the edge. A vertical DT CU writes its units' modes
  // along the bottom edge and its last unit's along the right edge, a horizontal one the reverse.
  function automatic logic [5:0] edge_mode(input logic [2:0] shape, input logic [23:0] modes, input logic [1:0] quarter,
                                           input logic bottom);
    logic [1:0] unit;
    unit = 2'd0;
    case (shape)
      SHAPE_HORIZONTAL: unit = bottom ? 2'd3 : quarter;
      SHAPE_UP: unit = (bottom | (quarter != 2'd0)) ? 2'd1 : 2'd0;
      SHAPE_DOWN: unit = (bottom | (quarter == 2'd3)) ? 2'd1 : 2'd0;
      SHAPE_VERTICAL: unit = bottom ? quarter : 2'd3;
      SHAPE_LEFT: unit = (~bottom | (quarter != 2'd0)) ? 2'd1 : 2'd0;
      SHAPE_RIGHT: unit = (~bottom | (quarter == 2'd3)) ? 2'd1 : 2'd0;
      default: unit = 2'd0;
    endcase
    return modes[6 * unit +: 6];
  endfunction

  // Quarter of an edge of 2^log2_size pixels that holds the 4-pixel unit at an offset. Only DT CUs, 16 pixels a side
  // or more, have different modes along an edge.
  function automatic logic [1:0] edge_quarter(input logic [10:0] offset, input logic [2:0] log2_size);
    return (log2_size < 3'd4) ? 2'd0 : 2'(offset >> (log2_size - 3'd4));
  endfunction

  // First 4-pixel unit of a prediction unit along the CU's side, in quarters of the side
  function automatic logic [1:0] unit_quarter(input logic [2:0] shape, input logic [1:0] unit);
    case (shape)
      SHAPE_HORIZONTAL, SHAPE_VERTICAL: return unit;
      SHAPE_DOWN, SHAPE_RIGHT: return (unit == 2'd0) ? 2'd0 : 2'd3;
      default: return (unit == 2'd0) ? 2'd0 : 2'd1;
    endcase
  endfunction

  // Operands of each unit: the first takes the node's neighbors. A later unit of horizontal strips has its left
  // neighbor in the left column and the unit before it above. One of vertical strips has the unit before it to the
  // left and its above neighbor in the line buffer.
  logic       unit_vertical;
  logic [1:0] left_unit_index;
  logic [5:0] above_quarter_modes [4];
  logic [3:0] above_quarter_ready;
  logic [1:0] mode_quarter;

  assign unit_vertical = current_unit.shape[2];
  assign mode_quarter = unit_quarter(current_unit.shape, mode_next);

  always_comb begin
    if (mode_next == 2'd0) begin
      mode_a = node_left_mode;
      mode_b = node_above_mode;
      mode_inputs_ready = 1'b1;
    end else if (unit_vertical) begin
      mode_a = derived_modes[mode_next - 2'd1];
      mode_b = above_quarter_modes[mode_quarter];
      mode_inputs_ready = above_quarter_ready[mode_quarter];
    end else begin
      mode_a = unit_left_mode;
      mode_b = derived_modes[mode_next - 2'd1];
      mode_inputs_ready = left_unit_index == mode_next;
    end
  end

  // The first prediction unit's mode is derived in the cycle in which its last syntax bin retires, from the
  // retiring bins. A luma-only CU can end and hand off one bin after its mode syntax, or with its last mode bin when
  // it is IPCM, and its handoff, neighbor entries and the next node's take need the mode by then. The retiring bins
  // replace only the PU syntax operands, which join the derivation after the neighbor modes, so the select stays off
  // the longer operand path.
  logic       first_mode_now;
  logic [4:0] first_remainder;
  logic [5:0] first_mode;

  assign first_mode_now = mode_busy & (mode_next == 2'd0) & retire_valid & (retire_state.part == 2'd0)
                        & ((retire_state.phase == P_MPM_IDX)
                           | ((retire_state.phase == P_REM_MODE) & (retire_state.count == 5'd1)));
  assign first_remainder = {pu_remainder[0][3:0], syntax_bin};

  assign mode_write = first_mode_now | (mode_busy & (mode_next != 2'd0) & pu_done[mode_next] & mode_inputs_ready);
  assign mode_bank = unit_bank;
  assign mode_unit = mode_next;
  assign mode_value = derive_mode(mode_a, mode_b,
                                  first_mode_now ? (retire_state.phase == P_MPM_IDX) : pu_mpm_flag[mode_next],
                                  first_mode_now ? syntax_bin : pu_mpm_index[mode_next],
                                  first_mode_now ? first_remainder : pu_remainder[mode_next]);
  assign first_mode = mode_value;

  // The left column row of the unit derived next, read a cycle ahead. No CU changes the column while this one
  // decodes.
  logic [1:0] left_unit_next;

  assign left_unit_next = mode_next + {1'b0, mode_write};
  assign left_read_row = current_unit.row[4:0]
                       + 5'({3'd0, unit_quarter(current_unit.shape, left_unit_next)}
                            << (current_unit.log2_height - 3'd4));

  always_ff @(posedge clk) begin
    if (mode_write & (mode_next != 2'd3)) begin
      derived_modes[mode_next] <= mode_value;
    end
    unit_left_mode <= entry_mode(left_read_entry, node_left_available);
    left_unit_index <= left_unit_next;
  end

  always_ff @(posedge clk) begin
    if (reset | slice_start) begin
      mode_busy <= 1'b0;
      mode_next <= 2'd0;
    end else if (retire_valid & (retire_state.phase == P_MPM_FLAG) & (retire_state.part == 2'd0)) begin
      mode_busy <= 1'b1;
      mode_next <= 2'd0;
    end else if (mode_write) begin
      if (mode_next == last_unit(current_unit.shape)) begin
        mode_busy <= 1'b0;
      end
      mode_next <= mode_next + 2'd1;
    end
  end

  // Neighbor modes of the node, resolved against the CU that was open when it was taken
  logic [5:0]  left_unit_mode;
  logic [5:0]  above_unit_mode;
  logic        current_intra;
  logic [10:0] taken_column;
  logic [10:0] taken_row;
  logic [5:0]  taken_left_mode;
  logic [5:0]  taken_above_mode;

  assign current_intra = current_unit.prediction == PRED_INTRA;
  assign taken_column = {next_lcu_x, 5'd0} + {6'd0, next_x};
  assign taken_row = {next_lcu_y, 5'd0} + {6'd0, next_y};
  assign left_unit_mode = current_intra ? edge_mode(current_unit.shape, current_unit.modes,
                                                    edge_quarter(taken_row - current_unit.row,
                                                                 current_unit.log2_height), 1'b0)
                                        : 6'd0;
  assign above_unit_mode = current_intra ? edge_mode(current_unit.shape, current_unit.modes,
                                                     edge_quarter(taken_column - current_unit.column,
                                                                  current_unit.log2_width), 1'b1)
                                         : 6'd0;
  assign taken_left_mode = ~next_left_available ? 6'd0
                         : left_in_unit ? left_unit_mode : entry_mode(neighbor_left, 1'b1);
  assign taken_above_mode = ~next_above_available ? 6'd0
                          : above_in_unit ? above_unit_mode : entry_mode(neighbor_above, 1'b1);

  // IPCM by the MPM candidates or by the remainder 31, which gives 33 when neither candidate is above 32 and the
  // smaller is at most 31
  function automatic logic [2:0] pcm_terms(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] first;
    logic [5:0] second;
    if (a == b) begin
      first = 6'd0;
      second = (a == 6'd0) ? 6'd2 : a;
    end else begin
      first = (a < b) ? a : b;
      second = (a < b) ? b : a;
    end
    return {(first <= 6'd31) & (second <= 6'd32), second == MODE_IPCM, first == MODE_IPCM};
  endfunction

  always_ff @(posedge clk) begin
    if (events.take) begin
      node_left_available <= next_left_available;
      node_above_available <= next_above_available;
      node_left_mode <= taken_left_mode;
      node_above_mode <= taken_above_mode;
      {pcm_by_remainder, pcm_by_mpm} <= {3{seq_ipcm}} & pcm_terms(taken_left_mode, taken_above_mode);
    end
  end

  // Above entries of the later units of vertical strips, read from the line buffer once the shape is known, one
  // quarter of the top edge after the other
  logic       above_read_busy;
  logic [1:0] above_read_quarter;
  logic [1:0] above_read_last;
  logic       shape_known;

  assign shape_known = retire_valid & (retire_state.phase == P_DT) & (state.phase != P_DT) & state.shape[2];

  always_ff @(posedge clk) begin
    if (reset | slice_start) begin
      above_read_busy <= 1'b0;
      above_quarter_ready <= 4'd0;
    end else if (shape_known) begin
      above_read_busy <= 1'b1;
      above_read_quarter <= (state.shape == SHAPE_RIGHT) ? 2'd3 : 2'd1;
      above_read_last <= (state.shape == SHAPE_LEFT) ? 2'd1 : 2'd3;
      above_quarter_ready <= 4'd0;
    end else if (retire_valid & retire_state.cu_first) begin
      above_read_busy <= 1'b0;
      above_quarter_ready <= 4'd0;
    end else if (unit_read_done & above_read_busy) begin
      above_quarter_modes[above_read_quarter] <= entry_mode(unit_read_entry, node_above_available);
      above_quarter_ready[above_read_quarter] <= 1'b1;
      above_read_quarter <= above_read_quarter + 2'd1;
      if (above_read_quarter == above_read_last) begin
        above_read_busy <= 1'b0;
      end
    end
  end

  assign unit_read_request = above_read_busy;
  assign unit_read_column = current_unit.column
                          + 11'({9'd0, above_read_quarter} << (current_unit.log2_width - 3'd4));

  // CU END
  // The neighbor entries go out in the cycle after the last bin, and the records once the last bin has retired. A
  // luma-only IPCM CU ends with its last mode bin, so its mode is the one derived in that cycle.
  // A chroma unit of one bin ends in the cycle in which that bin retires into the other bank.
  logic unit_closing;
  logic closing_bank;

  assign unit_closing = events.unit_end;
  assign closing_bank = (retire_valid & retire_state.cu_first) ? ~unit_bank : unit_bank;
  assign unit_write_valid = unit_closing & ~current_unit.tree[1] & ~(retire_valid & retire_state.cu_first);
  assign unit_write_column = current_unit.column;
  assign unit_write_row = current_unit.row[4:0];
  assign unit_write_log2_width = current_unit.log2_width;
  assign unit_write_log2_height = current_unit.log2_height;
  assign unit_write_flags = {current_unit.ref_l1, current_unit.ref_l0,
                             (current_unit.prediction == PRED_INTER) ? current_unit.inter_dir : 2'd0,
                             current_unit.affine, current_unit.prediction == PRED_INTRA,
                             current_unit.prediction == PRED_SKIP};
  assign unit_write_shape = current_unit.shape;
  assign unit_write_modes = {current_unit.modes[23:6], first_mode_now ? first_mode : current_unit.modes[5:0]};
  // No coded node lies below a CU that reaches the picture's last row, so its bottom edge is not written. Such a
  // 128-wide edge would otherwise fill the write queue behind the edge of a short skip CU above it.
  assign unit_write_bottom = current_unit.row + 11'(12'(1) << (current_unit.log2_height - 3'd2))
                          >= {pic_height8, 1'b0};

  // A chroma unit of two bins hands off in the cycle in which its first bin retires, before its bank is current. A
  // chroma unit of one bin (IPCM with the DM mode) hands off with its first bin, so its fields come from the state.
  // A handoff with a luma mode bin is that of a luma-only IPCM CU, whose mode is 33.
  unit_t      handoff_source;
  unit_t      opening_unit;
  logic [5:0] handoff_mode;

  always_comb begin
    opening_unit = '0;
    opening_unit.column = unit_column;
    opening_unit.row = unit_row;
    opening_unit.log2_width = state.node.log2_width;
    opening_unit.log2_height = state.node.log2_height;
    opening_unit.tag = unit_count;
    opening_unit.prediction = state.intra ? PRED_INTRA : PRED_INTER;
  end

  assign handoff_source = state.cu_first ? opening_unit
                        : (retire_valid & retire_state.cu_first) ? retire_unit : current_unit;
  assign handoff_mode = ((state.phase == P_MPM_IDX) | (state.phase == P_REM_MODE)) ? MODE_IPCM
                      : first_mode_now ? first_mode : handoff_source.modes[5:0];
  assign handoff_unit = {handoff_source.tag, handoff_mode,
                         handoff_source.prediction == PRED_INTRA, handoff_source.log2_height,
                         handoff_source.log2_width, handoff_source.row[4:0], handoff_source.column[4:0]};

  // Ready to leave the CU: the next node and its neighbors are known, and the CU's modes are final.
  assign take_ready = next_valid & neighbor_ready
                    & (~mode_busy | (first_mode_now & (current_unit.shape == SHAPE_2NX2N)));

  // RECORD EMITTER
  // Items in order: 0 and 1 are the CU banks, 2 the LCU header, 3 the slice end.
  logic [1:0] items [4];
  logic [2:0] item_count;
  logic       item_push;
  logic [1:0] item_value;
  logic       lcu_header_pending;
  logic       item_pop;
  logic       record_valid;
  unit_t      emitted_unit;
  logic [1:0] mvd_records;

  // SAO and ALF values of the LCU
  logic [1:0]  sao_merge;                   // 0 none, 1 above, 2 left
  logic [1:0]  sao_mode [3];                // 0 off, 1 band, 2 edge
  logic [4:0]  sao_position [3];            // band start or edge class
  logic [1:0]  sao_order [3];               // 0s of the band distance's order
  logic [2:0]  sao_bits [3];                // bits of the band distance
  logic [4:0]  sao_second [3];              // second band, kept in a register off the record path
  logic [3:0]  sao_offsets [3][4];
  logic [2:0]  sao_magnitude;               // 0s of the band offset in decode
  logic [2:0]  alf_flag;
  logic [6:0]  lcu_qp_code;
  logic [5:0]  header_lcu_x;
  logic [5:0]  header_lcu_y;

  logic lcu_clock;
  logic lcu_retire;

  assign lcu_retire = retire_valid & ((retire_state.phase == P_LCU_QP) | (retire_state.phase == P_ALF)
                                      | ((retire_state.phase >= P_SAO_MERGE) & (retire_state.phase <= P_SAO_CLASS)));

  clock_gate u_lcu_gate (
    .clk         (clk),
    .enable      (events.lcu_start | lcu_retire | reset),
    .scan_enable (scan_enable),
    .gated_clock (lcu_clock)
  );

  // Merge candidates of the LCU in the header registers, as the transition found them
  logic lcu_left_ok;
  logic lcu_above_ok;

  assign lcu_left_ok = (header_lcu_x != 6'd0) & ((header_lcu_y != first_lcu_y) | (header_lcu_x > first_lcu_x));
  assign lcu_above_ok = (header_lcu_y != 6'd0) & ((header_lcu_y - 6'd1) >= first_lcu_y)
                      & (((header_lcu_y - 6'd1) != first_lcu_y) | (header_lcu_x >= first_lcu_x));

  // Edge offset of a code: the full valley class maps 1, 0, 2, -1, 3, 4, 5, 6, the full peak class its negative
  function automatic logic [3:0] edge_offset(input logic [1:0] index, input logic [2:0] code);
    logic [3:0] valley;
    case (code)
      3'd0: valley = 4'd1;
      3'd1: valley = 4'd0;
      3'd2: valley = 4'd2;
      3'd3: valley = 4'hF;
      default: valley = {1'b0, code} - 4'd1;
    endcase
    case (index)
      2'd0: return valley;
      2'd1: return {1'b0, code};
      2'd2: return 4'd0 - {1'b0, code};
      default: return 4'd0 - valley;
    endcase
  endfunction

  // SAO fields of the component in decode, updated by one bin
  typedef struct packed {
    logic [1:0]      mode;
    logic [4:0]      position;
    logic [1:0]      order;
    logic [2:0]      bits;
    logic [4:0]      second;
    logic [3:0][3:0] offsets;
    logic [2:0]      magnitude;
  } sao_work_t;

  function automatic sao_work_t sao_bin(input sao_work_t w, input run_t at, input logic bin);
    logic [2:0] code;
    code = at.count[2:0] + {2'd0, ~bin};
    case (at.phase)
      P_SAO_KIND: w.mode = bin ? 2'd1 : 2'd2;
      P_SAO_BO_ZERO: w.magnitude = 3'd0;
      P_SAO_BO_ABS: w.magnitude = w.magnitude + {2'd0, ~bin};
      P_SAO_START: w.position = {bin, w.position[4:1]};
      // second band: start + 2 + the band distance, 2^order - 2 + bits, modulo 32
      P_SAO_ORDER: begin
        w.second = w.position + (5'd2 << (w.order + {1'b0, ~bin}));
        w.order = w.order + {1'b0, ~bin};
      end
      P_SAO_BITS: begin
        w.second = w.position + (5'd2 << w.order) + {1'b0, w.bits[1:0], bin};
        w.bits = {w.bits[1:0], bin};
      end
      P_SAO_CLASS: w.position = (at.count == 5'd2) ? {4'd0, bin} : {3'd0, bin, w.position[0]};
      default: begin
      end
    endcase
    for (int k = 0; k < 4; k++) begin
      if (at.sao_index == 2'(k)) begin
        if (at.phase == P_SAO_BO_SIGN) begin
          w.offsets[k] = bin ? 4'd0 - {1'b0, w.magnitude} - 4'd1 : {1'b0, w.magnitude} + 4'd1;
        end
        if ((at.phase == P_SAO_EO) & (bin | (at.count == ((k == 1) | (k == 2) ? 5'd0 : 5'd6)))) begin
          w.offsets[k] = edge_offset(2'(k), code);
        end
      end
    end
    return w;
  endfunction

  sao_work_t sao_now;
  sao_work_t sao_first;
  sao_work_t sao_next;

  always_comb begin
    sao_now = '0;
    for (int c = 0; c < 3; c++) begin
      if (retire_state.part == 2'(c)) begin
        sao_now.mode = sao_mode[c];
        sao_now.position = sao_position[c];
        sao_now.order = sao_order[c];
        sao_now.bits = sao_bits[c];
        sao_now.second = sao_second[c];
        for (int k = 0; k < 4; k++) begin
          sao_now.offsets[k] = sao_offsets[c][k];
        end
      end
    end
    sao_now.magnitude = sao_magnitude;
    sao_first = sao_bin(sao_now, '{phase: retire_state.phase, count: retire_state.count,
                                   sao_index: retire_state.sao_index, leave: 1'b0}, lcu_bin);
    sao_next = lcu_second ? sao_bin(sao_first, lcu_middle, lcu_pair[0]) : sao_first;
  end

  always_ff @(posedge lcu_clock) begin
    if (events.lcu_start) begin
      sao_merge <= 2'd0;
      sao_magnitude <= 3'd0;
      alf_flag <= 3'd0;
      lcu_qp_code <= 7'd0;
      header_lcu_x <= events.take_lcu ? next_lcu_x : lcu_x;
      header_lcu_y <= events.take_lcu ? next_lcu_y : lcu_y;
      for (int c = 0; c < 3; c++) begin
        sao_mode[c] <= 2'd0;
        sao_position[c] <= 5'd0;
        sao_order[c] <= 2'd0;
        sao_bits[c] <= 3'd0;
        sao_second[c] <= 5'd0;
        for (int k = 0; k < 4; k++) begin
          sao_offsets[c][k] <= 4'd0;
        end
      end
    end else if (lcu_retire) begin
      for (int c = 0; c < 3; c++) begin
        if ((retire_state.part == 2'(c)) & (retire_state.phase >= P_SAO_KIND) & (retire_state.phase <= P_SAO_CLASS))
        begin
          sao_mode[c] <= sao_next.mode;
          sao_position[c] <= sao_next.position;
          sao_order[c] <= sao_next.order;
          sao_bits[c] <= sao_next.bits;
          sao_second[c] <= sao_next.second;
          for (int k = 0; k < 4; k++) begin
            sao_offsets[c][k] <= sao_next.offsets[k];
          end
        end
      end
      sao_magnitude <= sao_next.magnitude;
      case (retire_state.phase)
        P_SAO_MERGE: begin
          if (lcu_bin) begin
            sao_merge <= (lcu_left_ok & (retire_state.count == 5'd0)) ? 2'd2 : 2'd1;
          end
        end
        P_ALF: alf_flag[retire_state.part] <= lcu_bin;
        P_LCU_QP: lcu_qp_code <= lcu_qp_code + {6'd0, ~lcu_bin};
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    item_push = 1'b0;
    item_value = 2'd0;
    if (events.unit_end) begin
      item_push = 1'b1;
      item_value = {1'b0, closing_bank};
    end else if (events.lcu_body) begin
      item_push = 1'b1;
      item_value = 2'd2;
    end else if ((state.phase == P_END) & ~end_record_pushed) begin
      item_push = 1'b1;
      item_value = 2'd3;
    end
  end

  assign emitted_unit = units[items[0][0]];
  assign mvd_records = ((emitted_unit.prediction != PRED_INTER) | emitted_unit.tree[1]) ? 2'd0
                     : ((emitted_unit.inter_dir == 2'd3) & ~emitted_unit.smvd) ? 2'd2 : 2'd1;
  assign record_valid = item_count != 3'd0;
  assign record_count = ~record_valid ? 2'd0 : items[0][1] ? 2'd1 : 2'd1 + mvd_records;
  assign item_pop = record_valid & record_ready;
  assign emitter_idle = (item_count == 3'd0);

  always_ff @(posedge clk) begin
    if (reset | slice_start) begin
      item_count <= 3'd0;
      end_record_pushed <= 1'b0;
      lcu_header_pending <= 1'b0;
      bank_pending <= 2'd0;
    end else begin
      logic [2:0] count;
      count = item_count;
      if (item_pop) begin
        for (int entry = 0; entry < 3; entry++) begin
          items[entry] <= items[entry + 1];
        end
        count = count - 3'd1;
        if (items[0] == 2'd2) begin
          lcu_header_pending <= 1'b0;
        end else if (!items[0][1]) begin
          bank_pending[items[0][0]] <= 1'b0;
        end
      end
      if (item_push) begin
        items[count[1:0]] <= item_value;
        count = count + 3'd1;
        if (item_value == 2'd3) begin
          end_record_pushed <= 1'b1;
        end else if (item_value == 2'd2) begin
          lcu_header_pending <= 1'b1;
        end else begin
          bank_pending[item_value[0]] <= 1'b1;
        end
      end
      item_count <= count;
    end
  end

  // Record formats
  function automatic logic [127:0] unit_record(input unit_t unit);
    return {4'd2, unit.column, unit.row, unit.log2_width, unit.log2_height, unit.qt_depth, 3'd0,
            unit.prediction, unit.umve, unit.affine, unit.dt,
            (unit.prediction == PRED_INTER) ? unit.inter_dir : 2'd0, unit.ref_l0, unit.ref_l1, unit.amvr,
            unit.merge_index, unit.umve_step, unit.umve_dir, unit.modes[5:0], unit.modes[11:6], unit.modes[17:12],
            unit.modes[23:18], unit.chroma, unit.cbf_y, unit.cbf_u, unit.cbf_v, unit.mtt_depth, unit.shape, unit.tag,
            unit.tree, unit.cbf_parts, unit.ipf, unit.tb_split, unit.ext_amvr, unit.smvd, unit.raw_luma, unit.raw_chroma,
            10'd0};
  endfunction

  function automatic logic [127:0] vector_record(input logic list, input logic [63:0] mvd, input logic [7:0] tag);
    return {4'd3, list, mvd, tag, 51'd0};
  endfunction

  logic [127:0] lcu_record;
  logic         vector_list;

  always_comb begin
    lcu_record = '0;
    lcu_record[127:124] = 4'd1;
    lcu_record[123:118] = header_lcu_x;
    lcu_record[117:112] = header_lcu_y;
    lcu_record[111:110] = sao_merge;
    for (int c = 0; c < 3; c++) begin
      lcu_record[109 - 28 * c -: 28] = {sao_mode[c], sao_position[c], sao_second[c], sao_offsets[c][0],
                                        sao_offsets[c][1], sao_offsets[c][2], sao_offsets[c][3]};
    end
    lcu_record[25:23] = alf_flag;
    // An odd code is a positive delta of (code + 1) / 2, an even one a negative delta of code / 2.
    lcu_record[22:16] = lcu_qp_code[0] ? 7'((lcu_qp_code + 7'd1) >> 1) : 7'd0 - (lcu_qp_code >> 1);
  end

  // The first MVD record is of list 1 for an L1-only CU.
  assign vector_list = emitted_unit.inter_dir == 2'd2;

  always_comb begin
    case (items[0])
      2'd2:    record_data[0] = lcu_record;
      2'd3:    record_data[0] = {4'd4, 1'b0, slice_code[2:0], slice_count, 112'd0};
      default: record_data[0] = unit_record(emitted_unit);
    endcase
  end

  assign record_data[1] = vector_record(vector_list, vector_list ? emitted_unit.mvd_l1 : emitted_unit.mvd_l0,
                                        emitted_unit.tag);
  assign record_data[2] = vector_record(1'b1, emitted_unit.mvd_l1, emitted_unit.tag);

  // ENGINE HOLD
  // A CU's first bin waits until the records of the CU that used its bank before have left, and an LCU's
  // first bin until the previous LCU header has left. No bin decodes while the edge queue is full, so no CU can
  // end then.
  // The bin that can end a DT CU also waits while its units' modes are derived, so that its neighbor entries are
  // final (bubble B8).
  assign engine_hold = ~unit_write_ready
                     | (state.cu_first & bank_pending[~unit_bank])
                     | (mode_busy & (state.shape != SHAPE_2NX2N)
                        & ((state.phase == P_CBF_V)
                           | ((state.phase == P_CBF_Y) & state.luma_only & (state.transform_part == 2'd3))))
                     | (((state.phase == P_LCU_QP) | (state.phase == P_SAO_MERGE) | (state.phase == P_SAO_MODE)
                         | (state.phase == P_ALF)
                         | (state.phase == P_EOS)) & lcu_header_pending);

  // PERFORMANCE COUNTERS
  logic        partition_bin;
  logic [15:0] lcu_cycles;
  logic [15:0] lcu_cycles_max;
  logic        lcu_running;
  logic        lcu_first_pending;
  logic [7:0]  gap_cycles;
  logic [7:0]  gap_raw_cycles;
  logic [7:0]  gap_max;
  logic [7:0]  gap_raw_max;
  logic        gap_running;
  logic [31:0] slice_cycles;

  assign partition_bin = bin_go & ((state.phase == P_EOS) | (state.phase <= P_CONS) | (state.phase == P_LCU_QP)
                                  | ((state.phase >= P_SAO_MERGE) & (state.phase <= P_SAO_CLASS)));

  // A gap starts in the cycle after a CU's last bin and ends with the next CU's first bin, which counts. Cycles
  // in which the FIFO has no room for the pending item are left out, because the consumer then holds the decoder.
  logic       gap_start;
  logic       gap_active;
  logic [7:0] gap_base;
  logic [7:0] gap_raw_base;

  assign gap_start = events.unit_end & ~events.handoff;
  assign gap_active = gap_running | gap_start;
  assign gap_base = gap_start ? 8'd0 : gap_cycles;
  assign gap_raw_base = gap_start ? 8'd0 : gap_raw_cycles;

  // Closing counts, held at the top value
  logic [15:0] lcu_closed;
  logic [7:0]  gap_closed;
  logic [7:0]  gap_raw_closed;

  assign lcu_closed = lcu_cycles + {15'd0, lcu_cycles != 16'hFFFF};
  assign gap_closed = gap_base + {7'd0, gap_base != 8'hFF};
  assign gap_raw_closed = gap_raw_base + {7'd0, gap_raw_base != 8'hFF};

  always_ff @(posedge clk) begin
    if (reset | slice_start) begin
      lcu_cycles <= 16'd0;
      lcu_cycles_max <= 16'd0;
      lcu_running <= 1'b0;
      lcu_first_pending <= 1'b0;
      gap_cycles <= 8'd0;
      gap_raw_cycles <= 8'd0;
      gap_max <= 8'd0;
      gap_raw_max <= 8'd0;
      gap_running <= 1'b0;
      slice_cycles <= 32'd0;
    end else if (core_busy) begin
      if (!residual_cycle & (slice_cycles != 32'hFFFF_FFFF)) begin
        slice_cycles <= slice_cycles + 32'd1;
      end

      // LCU time
      if (events.lcu_start) begin
        lcu_first_pending <= 1'b1;
      end
      if (bin_go & (lcu_first_pending | events.lcu_start)) begin
        lcu_first_pending <= 1'b0;
        lcu_running <= 1'b1;
        lcu_cycles <= 16'd1;
        if (lcu_running & (lcu_cycles > lcu_cycles_max)) begin
          lcu_cycles_max <= lcu_cycles;
        end
      end else if (lcu_running & bin_go & (state.phase == P_EOS) & bin_first) begin
        lcu_running <= 1'b0;
        if (lcu_closed > lcu_cycles_max) begin
          lcu_cycles_max <= lcu_closed;
        end
      end else if (lcu_running & ~residual_cycle & (lcu_cycles != 16'hFFFF)) begin
        lcu_cycles <= lcu_cycles + 16'd1;
      end

      // CU gap
      if (gap_active) begin
        if (bin_go & state.cu_first) begin
          gap_running <= 1'b0;
          if (gap_closed > gap_max) begin
            gap_max <= gap_closed;
          end
          if (gap_raw_closed > gap_raw_max) begin
            gap_raw_max <= gap_raw_closed;
          end
        end else begin
          gap_running <= 1'b1;
          gap_cycles <= gap_base + {7'd0, ~partition_bin & record_ready & (gap_base != 8'hFF)};
          gap_raw_cycles <= gap_raw_base + {7'd0, ~partition_bin & (gap_raw_base != 8'hFF)};
        end
      end
    end
  end

  logic perf_clock;

  clock_gate u_perf_gate (
    .clk         (clk),
    .enable      (slice_closing | reset),
    .scan_enable (scan_enable),
    .gated_clock (perf_clock)
  );

  always_ff @(posedge perf_clock) begin
    if (reset) begin
      perf0 <= 32'd0;
      perf1 <= 32'd0;
    end else begin
      perf0 <= {gap_raw_max, gap_max, lcu_cycles_max};
      perf1 <= slice_cycles;
    end
  end

endmodule
