// Syntax sequencer of the slice: one bin ahead of the engine, with CU records, handoffs and counters.
module syntax_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  // slice command and status
  input  logic         command_valid,
  input  logic [14:0]  command_config0,
  input  logic [22:0]  command_config1,
  input  logic [25:0]  command_config2,
  output logic         core_busy,
  output logic         slice_done,
  output logic [3:0]   slice_error,
  output logic [31:0]  perf0,
  output logic [31:0]  perf1,

  // header records
  output logic         record_valid,
  output logic [127:0] record_data,
  input  logic         record_ready,

  // front end
  output logic         slice_start,
  output logic         drop_to_end,
  input  logic [31:0]  window_position,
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
  output logic         next_handoff0,
  output logic         next_handoff1,
  output logic [45:0]  handoff_unit,
  output logic [2:0]   handoff_cbf0,
  output logic [2:0]   handoff_cbf1,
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
  output logic         unit_write_dt,
  output logic [23:0]  unit_write_modes,
  input  logic         unit_write_ready,

  // partition walker
  output logic [5:0]   first_lcu_x,
  output logic [5:0]   first_lcu_y,
  output logic [6:0]   pic_width_lcu,
  output logic [9:0]   pic_height8,
  output logic         walk_start,
  output logic         walk_take,
  output logic         walk_push,
  output logic [1:0]   walk_push_kind,
  output logic         walk_push_vertical,
  output logic         walk_leaf,
  input  logic         next_valid,
  input  logic         next_lcu_start,
  input  logic [5:0]   next_lcu_x,
  input  logic [5:0]   next_lcu_y,
  input  logic [4:0]   next_x,
  input  logic [4:0]   next_y,
  input  logic [2:0]   next_log2_width,
  input  logic [2:0]   next_log2_height,
  input  logic [2:0]   next_qt_depth,
  input  logic [2:0]   next_mtt_depth,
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
  localparam logic [5:0] P_SAO_FLAG = 6'd7;
  localparam logic [5:0] P_SAO_TYPE = 6'd8;
  localparam logic [5:0] P_SAO_BAND = 6'd9;
  localparam logic [5:0] P_SAO_OFFSET = 6'd10;
  localparam logic [5:0] P_ALF = 6'd11;
  localparam logic [5:0] P_QT = 6'd12;
  localparam logic [5:0] P_BET = 6'd13;
  localparam logic [5:0] P_SPLIT_TYPE = 6'd14;
  localparam logic [5:0] P_SPLIT_DIR = 6'd15;
  localparam logic [5:0] P_SKIP = 6'd16;
  localparam logic [5:0] P_DIRECT = 6'd17;
  localparam logic [5:0] P_INTRA = 6'd18;
  localparam logic [5:0] P_UMVE = 6'd19;
  localparam logic [5:0] P_UMVE_BASE = 6'd20;
  localparam logic [5:0] P_UMVE_STEP = 6'd21;
  localparam logic [5:0] P_UMVE_DIR = 6'd22;
  localparam logic [5:0] P_AFFINE = 6'd23;
  localparam logic [5:0] P_AFF_MERGE = 6'd24;
  localparam logic [5:0] P_SKIP_IDX = 6'd25;
  localparam logic [5:0] P_INTER_DIR0 = 6'd26;
  localparam logic [5:0] P_INTER_DIR1 = 6'd27;
  localparam logic [5:0] P_AMVR = 6'd28;
  localparam logic [5:0] P_REF = 6'd29;
  localparam logic [5:0] P_MVD_GT0 = 6'd30;
  localparam logic [5:0] P_MVD_GT1 = 6'd31;
  localparam logic [5:0] P_MVD_PREFIX = 6'd32;
  localparam logic [5:0] P_MVD_SUFFIX = 6'd33;
  localparam logic [5:0] P_MVD_SIGN = 6'd34;
  localparam logic [5:0] P_DT = 6'd35;
  localparam logic [5:0] P_MPM_FLAG = 6'd36;
  localparam logic [5:0] P_MPM_IDX = 6'd37;
  localparam logic [5:0] P_REM_MODE = 6'd38;
  localparam logic [5:0] P_CHROMA = 6'd39;
  localparam logic [5:0] P_CTP = 6'd40;
  localparam logic [5:0] P_CBF_U = 6'd41;
  localparam logic [5:0] P_CBF_V = 6'd42;
  localparam logic [5:0] P_CBF_Y = 6'd43;
  localparam logic [5:0] P_QP_ABS = 6'd44;
  localparam logic [5:0] P_QP_SIGN = 6'd45;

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
    logic [2:0] mtt_depth;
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
    logic       split_eqt;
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
    logic       dt;
    logic [1:0] inter_dir;
    logic       cbf_u;
    logic       cbf_v;
    logic       cbf_y;
  } state_t;

  typedef struct packed {
    logic       take;
    logic       take_lcu;
    logic       push;
    logic [1:0] push_kind;
    logic       push_vertical;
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
  logic        sao_enable;
  logic        alf_enable;
  logic        qp_delta_enable;
  logic        affine_enable;
  logic        umve_enable;
  logic        dt_enable;
  logic        amvr_enable;
  logic [15:0] lcu_count;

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
      sao_enable <= command_config0[8];
      alf_enable <= command_config0[9];
      qp_delta_enable <= command_config0[10];
      affine_enable <= command_config0[11];
      umve_enable <= command_config0[12];
      dt_enable <= command_config0[13];
      amvr_enable <= command_config0[14];
      first_lcu_x <= command_config1[5:0];
      first_lcu_y <= command_config1[13:8];
      pic_width_lcu <= command_config1[22:16];
      lcu_count <= command_config2[15:0];
      pic_height8 <= command_config2[25:16];
    end
  end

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

  // NODE GEOMETRY HELPERS
  function automatic logic quad_allowed(input node_t node);
    return (node.log2_width == node.log2_height) & (node.log2_width >= 3'd4) & (node.mtt_depth == 3'd0);
  endfunction

  function automatic logic [3:0] mtt_options(input node_t node);
    logic mtt;
    mtt = (node.log2_width <= 3'd6) & (node.log2_height <= 3'd6) & (node.mtt_depth < 3'd4);
    // {eqt vertical, eqt horizontal, bt vertical, bt horizontal}
    return {mtt & (node.log2_width >= 3'd5) & (node.log2_height >= 3'd4),
            mtt & (node.log2_height >= 3'd5) & (node.log2_width >= 3'd4),
            mtt & (node.log2_width >= 3'd4),
            mtt & (node.log2_height >= 3'd4)};
  endfunction

  function automatic node_t first_child(input node_t node, input logic [1:0] kind, input logic vertical);
    node_t child;
    child = node;
    if (kind == SPLIT_QT) begin
      child.log2_width = node.log2_width - 3'd1;
      child.log2_height = node.log2_height - 3'd1;
      child.qt_depth = node.qt_depth + 3'd1;
    end else begin
      child.mtt_depth = node.mtt_depth + 3'd1;
      if (vertical) begin
        child.log2_width = node.log2_width - ((kind == SPLIT_EQT) ? 3'd2 : 3'd1);
      end else begin
        child.log2_height = node.log2_height - ((kind == SPLIT_EQT) ? 3'd2 : 3'd1);
      end
    end
    return child;
  endfunction

  // CONTEXT INDEX OF A STATE
  // Resident contexts are 0..41, bank contexts 64 + 16 bank + 2 word + slot.
  function automatic logic [6:0] context_index(input state_t s);
    logic [1:0] count;
    logic       small_block;
    count = 2'({1'b0, s.left_available & (s.left_log2_height < s.node.log2_height)}
             + {1'b0, s.above_available & (s.above_log2_width < s.node.log2_width)});
    small_block = ({1'b0, s.node.log2_width} + {1'b0, s.node.log2_height}) < 4'd10;
    case (s.phase)
      P_SAO_FLAG:   return 7'd0 + {5'd0, s.part};
      P_ALF:        return 7'd3 + {5'd0, s.part};
      P_QT:         return 7'd6 + {5'd0, count};
      P_BET:        return 7'd9 + {5'd0, count} + (small_block ? 7'd3 : 7'd0);
      P_SPLIT_TYPE: return (s.node.mtt_depth == 3'd0) ? 7'd15 : 7'd16;
      P_SPLIT_DIR:  return (s.node.log2_width == s.node.log2_height) ? 7'd17
                         : (s.node.log2_width > s.node.log2_height) ? 7'd18 : 7'd19;
      P_SKIP:       return 7'd20 + {6'd0, s.left_skip} + {6'd0, s.above_skip};
      P_DIRECT:     return (({1'b0, s.node.log2_width} + {1'b0, s.node.log2_height}) >= 4'd8) ? 7'd23 : 7'd24;
      P_INTRA:      return 7'd25 + {6'd0, s.left_intra} + {6'd0, s.above_intra};
      P_UMVE:       return 7'd28;
      P_AFFINE:     return 7'd29 + {6'd0, s.left_affine} + {6'd0, s.above_affine};
      P_DT:         return 7'd32;
      P_MPM_FLAG:   return 7'd33;
      P_MPM_IDX:    return 7'd34;
      P_INTER_DIR0: return 7'd35;
      P_INTER_DIR1: return 7'd36;
      P_CTP:        return 7'd37;
      P_CBF_U:      return 7'd38;
      P_CBF_V:      return 7'd39;
      P_CBF_Y:      return s.intra ? 7'd40 : 7'd41;
      P_CHROMA:     return (s.count == 5'd0) ? 7'd64 : 7'd65;
      P_QP_ABS:     return (s.count == 5'd0) ? 7'd66 : (s.count == 5'd1) ? 7'd67 : 7'd68;
      P_REF:        return (s.count == 5'd0) ? 7'd80 : 7'd81;
      P_AMVR:       return 7'd82 + {5'd0, s.count[1:0]};
      P_MVD_GT0:    return 7'd96 + {6'd0, s.component};
      P_MVD_GT1:    return 7'd98 + {6'd0, s.component};
      P_SKIP_IDX:   return 7'd112 + {4'd0, s.count[2:0]};
      P_UMVE_BASE:  return 7'd117;
      P_UMVE_STEP:  return 7'd118 + {5'd0, s.count[1:0]};
      P_AFF_MERGE:  return 7'd122 + {5'd0, s.count[1:0]};
      default:      return 7'd0;
    endcase
  endfunction

  function automatic logic [2:0] bin_kind(input state_t s);
    case (s.phase)
      P_IDLE, P_INIT, P_START, P_NODE, P_FINISH, P_END: return KIND_NONE;
      P_EOS: return KIND_TERMINATE;
      P_SAO_TYPE, P_MVD_PREFIX, P_MVD_SIGN, P_QP_SIGN: return KIND_BYPASS;
      P_SAO_BAND, P_MVD_SUFFIX, P_REM_MODE: return (s.count >= 5'd2) ? KIND_PAIR : KIND_BYPASS;
      P_SAO_OFFSET, P_UMVE_DIR: return KIND_PAIR;
      P_SKIP_IDX: return (s.count >= 5'd5) ? KIND_BYPASS : KIND_CONTEXT;
      P_REF: return (s.count >= 5'd2) ? KIND_BYPASS : KIND_CONTEXT;
      default: return KIND_CONTEXT;
    endcase
  endfunction

  // TRANSITIONS
  // The next state for one value of the bin in decode, as the syntax of the contract orders it.
  function automatic move_t leaf_node(input move_t m);
    // A node whose split flags all decoded 0
    m.e.leaf = 1'b1;
    m.s.in_unit = 1'b1;
    m.s.cu_first = 1'b1;
    m.s.skip = 1'b0;
    m.s.direct = 1'b0;
    m.s.intra = (slice_type == 2'd0);
    m.s.affine = 1'b0;
    m.s.dt = 1'b0;
    m.s.inter_dir = 2'd0;
    m.s.cbf_u = 1'b0;
    m.s.cbf_v = 1'b0;
    m.s.cbf_y = 1'b0;
    m.s.part = 2'd0;
    m.s.count = 5'd0;
    if (slice_type != 2'd0) begin
      m.s.phase = P_SKIP;
    end else if (dt_enable & (m.s.node.log2_width >= 3'd4) & (m.s.node.log2_width <= 3'd6)
                 & (m.s.node.log2_height >= 3'd4) & (m.s.node.log2_height <= 3'd6)) begin
      m.s.phase = P_DT;
    end else begin
      m.s.phase = P_MPM_FLAG;
    end
    return m;
  endfunction

  function automatic move_t enter_node(input move_t m);
    m.s.in_unit = 1'b0;
    if (quad_allowed(m.s.node)) begin
      m.s.phase = P_QT;
    end else if (mtt_options(m.s.node) != 4'd0) begin
      m.s.phase = P_BET;
    end else begin
      m = leaf_node(m);
    end
    return m;
  endfunction

  function automatic move_t split_node(input move_t m, input logic [1:0] kind, input logic vertical);
    m.e.push = 1'b1;
    m.e.push_kind = kind;
    m.e.push_vertical = vertical;
    m.s.node = first_child(m.s.node, kind, vertical);
    m = enter_node(m);
    return m;
  endfunction

  function automatic move_t split_direction(input move_t m, input logic eqt);
    logic [3:0] options;
    logic       horizontal_ok;
    logic       vertical_ok;
    options = mtt_options(m.s.node);
    horizontal_ok = eqt ? options[2] : options[0];
    vertical_ok = eqt ? options[3] : options[1];
    if (horizontal_ok & vertical_ok) begin
      m.s.phase = P_SPLIT_DIR;
      m.s.split_eqt = eqt;
    end else begin
      m = split_node(m, eqt ? SPLIT_EQT : SPLIT_BT, vertical_ok);
    end
    return m;
  endfunction

  function automatic move_t lcu_body(input move_t m);
    m.e.lcu_body = 1'b1;
    m = enter_node(m);
    return m;
  endfunction

  function automatic move_t lcu_begin(input move_t m);
    m.e.lcu_start = 1'b1;
    m.s.part = 2'd0;
    if (sao_enable) begin
      m.s.phase = P_SAO_FLAG;
    end else if (alf_enable) begin
      m.s.phase = P_ALF;
    end else begin
      m = lcu_body(m);
    end
    return m;
  endfunction

  function automatic move_t take_node(input move_t m);
    m.e.take = 1'b1;
    m.s.in_unit = 1'b0;
    m.s.node = '{x: next_x, y: next_y, log2_width: next_log2_width, log2_height: next_log2_height,
               qt_depth: next_qt_depth, mtt_depth: next_mtt_depth};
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
    if (m.s.cbf_y | m.s.cbf_u | m.s.cbf_v) begin
      if (qp_delta_enable) begin
        m.s.phase = P_QP_ABS;
        m.s.count = 5'd0;
      end else begin
        m.e.unit_end = 1'b1;
        m.e.handoff = 1'b1;
        m.s.phase = P_NODE;
      end
    end else begin
      m = unit_end(m);
    end
    return m;
  endfunction

  function automatic move_t merge_tail(input move_t m);
    if (m.s.skip) begin
      m = unit_end(m);
    end else begin
      m.s.phase = P_CTP;
    end
    return m;
  endfunction

  function automatic move_t merge_without_umve(input move_t m);
    m.s.count = 5'd0;
    if (affine_enable & (m.s.node.log2_width >= 3'd4) & (m.s.node.log2_height >= 3'd4)) begin
      m.s.phase = P_AFFINE;
      m.s.merge = 1'b1;
    end else begin
      m.s.phase = P_SKIP_IDX;
    end
    return m;
  endfunction

  function automatic move_t merge_start(input move_t m);
    if (umve_enable) begin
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

  function automatic move_t lists_start(input move_t m);
    m = list_start(m, m.s.inter_dir == 2'd2);
    return m;
  endfunction

  function automatic move_t after_inter_dir(input move_t m);
    if (amvr_enable) begin
      m.s.phase = P_AMVR;
      m.s.count = 5'd0;
    end else begin
      m = lists_start(m);
    end
    return m;
  endfunction

  function automatic move_t after_affine(input move_t m);
    if (slice_type == 2'd2) begin
      m.s.phase = P_INTER_DIR0;
    end else begin
      m.s.inter_dir = 2'd1;
      m = after_inter_dir(m);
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
    end else if (!m.s.list & (m.s.inter_dir == 2'd3)) begin
      m = list_start(m, 1'b1);
    end else begin
      m.s.phase = P_CTP;
    end
    return m;
  endfunction

  function automatic move_t prediction_unit_done(input move_t m);
    if (m.s.dt & (m.s.part != 2'd3)) begin
      m.s.part = m.s.part + 2'd1;
      m.s.phase = P_MPM_FLAG;
    end else begin
      m.s.phase = P_CHROMA;
      m.s.count = 5'd0;
    end
    return m;
  endfunction

  function automatic step_t transition(input state_t current, input logic bin);
    move_t   m;
    step_t   result;
    logic [3:0] options;
    m.s = current;
    m.e = '0;
    m.s.cu_first = 1'b0;
    options = mtt_options(m.s.node);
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
      P_SAO_FLAG: begin
        if (bin) begin
          m.s.phase = P_SAO_TYPE;
        end else if (m.s.part != 2'd2) begin
          m.s.part = m.s.part + 2'd1;
        end else if (alf_enable) begin
          m.s.phase = P_ALF;
          m.s.part = 2'd0;
        end else begin
          m = lcu_body(m);
        end
      end
      P_SAO_TYPE: begin
        m.s.phase = bin ? P_SAO_BAND : P_SAO_OFFSET;
        m.s.count = bin ? 5'd5 : 5'd12;
      end
      P_SAO_BAND: begin
        if (m.s.count <= 5'd2) begin
          m.s.phase = P_SAO_OFFSET;
          m.s.count = 5'd12;
        end else begin
          m.s.count = m.s.count - 5'd2;
        end
      end
      P_SAO_OFFSET: begin
        if (m.s.count == 5'd2) begin
          if (m.s.part != 2'd2) begin
            m.s.part = m.s.part + 2'd1;
            m.s.phase = P_SAO_FLAG;
          end else if (alf_enable) begin
            m.s.phase = P_ALF;
            m.s.part = 2'd0;
          end else begin
            m = lcu_body(m);
          end
        end else begin
          m.s.count = m.s.count - 5'd2;
        end
      end
      P_ALF: begin
        if (m.s.part != 2'd2) begin
          m.s.part = m.s.part + 2'd1;
        end else begin
          m = lcu_body(m);
        end
      end
      P_QT: begin
        if (bin) begin
          m = split_node(m, SPLIT_QT, 1'b0);
        end else if (options != 4'd0) begin
          m.s.phase = P_BET;
        end else begin
          m = leaf_node(m);
        end
      end
      P_BET: begin
        if (!bin) begin
          m = leaf_node(m);
        end else if ((options[1:0] != 2'd0) & (options[3:2] != 2'd0)) begin
          m.s.phase = P_SPLIT_TYPE;
        end else begin
          m = split_direction(m, options[3:2] != 2'd0);
        end
      end
      P_SPLIT_TYPE: begin
        m = split_direction(m, bin);
      end
      P_SPLIT_DIR: begin
        m = split_node(m, m.s.split_eqt ? SPLIT_EQT : SPLIT_BT, bin);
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
        end else begin
          m.s.phase = P_INTRA;
        end
      end
      P_INTRA: begin
        m.s.intra = bin;
        if (bin) begin
          if (dt_enable & (m.s.node.log2_width >= 3'd4) & (m.s.node.log2_width <= 3'd6)
              & (m.s.node.log2_height >= 3'd4) & (m.s.node.log2_height <= 3'd6)) begin
            m.s.phase = P_DT;
          end else begin
            m.s.phase = P_MPM_FLAG;
            m.s.part = 2'd0;
          end
        end else if (affine_enable & (m.s.node.log2_width >= 3'd4) & (m.s.node.log2_height >= 3'd4)) begin
          m.s.phase = P_AFFINE;
          m.s.merge = 1'b0;
        end else begin
          m = after_affine(m);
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
      P_UMVE_STEP: begin
        if (bin & (m.s.count != 5'd3)) begin
          m.s.count = m.s.count + 5'd1;
        end else begin
          m.s.phase = P_UMVE_DIR;
        end
      end
      P_UMVE_DIR: begin
        m = merge_tail(m);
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
      P_SKIP_IDX: begin
        if (bin & (m.s.count != 5'd10)) begin
          m.s.count = m.s.count + 5'd1;
        end else begin
          m = merge_tail(m);
        end
      end
      P_INTER_DIR0: begin
        if (bin) begin
          m.s.inter_dir = 2'd3;
          m = after_inter_dir(m);
        end else begin
          m.s.phase = P_INTER_DIR1;
        end
      end
      P_INTER_DIR1: begin
        m.s.inter_dir = bin ? 2'd2 : 2'd1;
        m = after_inter_dir(m);
      end
      P_AMVR: begin
        if (bin & (m.s.count != (m.s.affine ? 5'd1 : 5'd3))) begin
          m.s.count = m.s.count + 5'd1;
        end else begin
          m = lists_start(m);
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
        m.s.phase = bin ? P_MVD_PREFIX : P_MVD_SIGN;
        m.s.count = 5'd0;
      end
      P_MVD_PREFIX: begin
        // The prefix is capped at 15 ones, as the model caps it.
        if (bin & (m.s.count != 5'd14)) begin
          m.s.count = m.s.count + 5'd1;
        end else begin
          m.s.count = m.s.count + {4'd0, bin};
          m.s.phase = ((m.s.count + {4'd0, bin}) == 5'd0) ? P_MVD_SIGN : P_MVD_SUFFIX;
        end
      end
      P_MVD_SUFFIX: begin
        if (m.s.count <= 5'd2) begin
          m.s.phase = P_MVD_SIGN;
        end else begin
          m.s.count = m.s.count - 5'd2;
        end
      end
      P_MVD_SIGN: begin
        m = component_done(m);
      end
      P_DT: begin
        m.s.dt = bin;
        m.s.phase = P_MPM_FLAG;
        m.s.part = 2'd0;
      end
      P_MPM_FLAG: begin
        if (bin) begin
          m.s.phase = P_MPM_IDX;
        end else begin
          m.s.phase = P_REM_MODE;
          m.s.count = 5'd5;
        end
      end
      P_MPM_IDX: begin
        m = prediction_unit_done(m);
      end
      P_REM_MODE: begin
        if (m.s.count <= 5'd2) begin
          m = prediction_unit_done(m);
        end else begin
          m.s.count = m.s.count - 5'd2;
        end
      end
      P_CHROMA: begin
        if (bin & (m.s.count != 5'd3)) begin
          m.s.count = m.s.count + 5'd1;
        end else begin
          m.s.phase = P_CBF_U;
        end
      end
      P_CTP: begin
        if (bin) begin
          m = unit_end(m);
        end else begin
          m.s.phase = P_CBF_U;
        end
      end
      P_CBF_U: begin
        m.s.cbf_u = bin;
        m.s.phase = P_CBF_V;
      end
      P_CBF_V: begin
        m.s.cbf_v = bin;
        if (m.s.intra | m.s.cbf_u | bin) begin
          m.s.phase = P_CBF_Y;
        end else begin
          m.s.cbf_y = 1'b1;
          m = residual_tail(m);
        end
      end
      P_CBF_Y: begin
        m.s.cbf_y = bin;
        m = residual_tail(m);
      end
      P_QP_ABS: begin
        if (bin & (m.s.count != 5'd25)) begin
          m.s.count = m.s.count + 5'd1;
        end else if (bin | (m.s.count != 5'd0)) begin
          m.s.phase = P_QP_SIGN;
        end else begin
          m.e.unit_end = 1'b1;
          m.e.handoff = 1'b1;
          m.s.phase = P_NODE;
        end
      end
      P_QP_SIGN: begin
        m.e.unit_end = 1'b1;
        m.e.handoff = 1'b1;
        m.s.phase = P_NODE;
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

  assign next_kind0 = step0.kind;
  assign next_kind1 = step1.kind;
  assign next_index0 = step0.index;
  assign next_index1 = step1.index;
  assign next_handoff0 = step0.events.handoff;
  assign next_handoff1 = step1.events.handoff;
  assign handoff_cbf0 = {step0.state.cbf_y, step0.state.cbf_u, step0.state.cbf_v};
  assign handoff_cbf1 = {step1.state.cbf_y, step1.state.cbf_u, step1.state.cbf_v};

  // STATE UPDATE
  logic       idle_step;
  logic [2:0] error_code;
  logic       error_now;
  step_t      chosen;

  assign idle_step = (current_kind == KIND_NONE);
  assign chosen = (bin_go & bin_first) ? step1 : step0;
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
        state.phase <= P_INIT;
      end else if (finish_check) begin
        state.phase <= P_END;
      end else if ((state.phase == P_END) & end_record_pushed & emitter_idle) begin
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
        slice_code <= 4'd0;
      end
      if (error_now) begin
        slice_code <= {1'b0, error_code};
      end else if (events.error != 3'd0) begin
        slice_code <= {1'b0, events.error};
      end else if (finish_check & trailing_data) begin
        slice_code <= 4'd4;
      end
      if ((state.phase == P_END) & end_record_pushed & emitter_idle) begin
        core_busy <= 1'b0;
        slice_done <= 1'b1;
        slice_error <= slice_code;
        slice_count <= slice_count + 8'd1;
      end
    end
  end

  assign slice_start = (state.phase == P_IDLE) & command_valid;
  assign context_init = slice_start;
  // The walker starts a cycle later, once the slice parameters are captured
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_start <= 1'b0;
    end else begin
      walk_start <= slice_start;
    end
  end
  assign engine_start = (state.phase == P_START);
  assign engine_abort = (state.phase == P_END);

  // The front end drops the rest of the slice in the first cycle of its end.
  logic end_entered;

  always_ff @(posedge clk) begin
    if (reset) begin
      end_entered <= 1'b0;
    end else begin
      end_entered <= (state.phase == P_END);
    end
  end

  assign drop_to_end = (state.phase == P_END) & ~end_entered;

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
  assign walk_take = events.take;
  assign walk_push = events.push;
  assign walk_push_kind = events.push_kind;
  assign walk_push_vertical = events.push_vertical;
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

  // Working-set class of the node in decode
  logic [2:0] larger_side;

  assign larger_side = (state.node.log2_width > state.node.log2_height) ? state.node.log2_width
                                                                        : state.node.log2_height;
  assign unit_class = larger_side - 3'd3;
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
    logic       cbf_u;
    node_t      node;
  } retire_t;

  retire_t    retire_state;
  logic       retire_valid;
  logic [5:0] retire_bins;      // three copies of the bins: CU fields, prediction units and MVDs, LCU controls
  logic [2:0] retire_kind;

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
                      component: state.component, cu_first: state.cu_first, intra: state.intra, cbf_u: state.cbf_u,
                      node: state.node};
    retire_bins <= {3{bin_first, bin_second}};
    retire_kind <= current_kind;
  end

  logic       retire_bin;
  logic [1:0] retire_pair;
  logic       syntax_bin;
  logic [1:0] syntax_pair;
  logic       lcu_bin;
  logic [1:0] lcu_pair;
  logic [1:0] retire_width;

  assign retire_bin = retire_bins[1];
  assign retire_pair = retire_bins[1:0];
  assign syntax_bin = retire_bins[3];
  assign syntax_pair = retire_bins[3:2];
  assign lcu_bin = retire_bins[5];
  assign lcu_pair = retire_bins[5:4];
  assign retire_width = (retire_kind == KIND_PAIR) ? 2'd2 : 2'd1;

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
    logic [2:0]  mtt_depth;
    logic [1:0]  prediction;
    logic        umve;
    logic        affine;
    logic        dt;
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
    logic [4:0]  qp_abs;
    logic        qp_negative;
    logic [7:0]  tag;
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

  // MVD magnitude assembly
  logic [15:0] mvd_prefix;
  logic [15:0] mvd_suffix;
  logic        mvd_large;
  logic [15:0] mvd_magnitude;

  assign mvd_magnitude = mvd_large ? (16'd2 + mvd_prefix + mvd_suffix) : 16'd1;

  logic [15:0] mvd_value;

  assign mvd_value = retire_bin ? (16'd0 - mvd_magnitude) : mvd_magnitude;

  // Intra prediction-unit syntax
  logic [3:0] pu_done;
  logic [3:0] pu_mpm_flag;
  logic [3:0] pu_mpm_index;
  logic [4:0] pu_remainder [4];

  // Retire update of the CU in decode; its first bin starts it afresh in the other bank.
  unit_t retire_unit;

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
    end
    case (retire_state.phase)
      P_SKIP: begin
        if (retire_bin) begin
          retire_unit.prediction = PRED_SKIP;
        end
      end
      P_DIRECT: begin
        if (retire_bin) begin
          retire_unit.prediction = PRED_DIRECT;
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
        retire_unit.umve_step = retire_unit.umve_step + {2'd0, retire_bin};
      end
      P_UMVE_DIR: begin
        retire_unit.umve_dir = retire_pair;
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
      P_DT: begin
        retire_unit.dt = retire_bin;
      end
      P_CHROMA: begin
        retire_unit.chroma = retire_unit.chroma + {2'd0, retire_bin};
      end
      P_CBF_U: begin
        retire_unit.cbf_u = retire_bin;
      end
      P_CBF_V: begin
        retire_unit.cbf_v = retire_bin;
        if (!retire_state.intra & !retire_state.cbf_u & !retire_bin) begin
          retire_unit.cbf_y = 1'b1;
        end
      end
      P_CBF_Y: begin
        retire_unit.cbf_y = retire_bin;
      end
      P_QP_ABS: begin
        retire_unit.qp_abs = retire_unit.qp_abs + {4'd0, retire_bin};
      end
      P_QP_SIGN: begin
        retire_unit.qp_negative = retire_bin;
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

  assign retire_unit_write = retire_valid & (retire_state.cu_first | (retire_state.phase >= P_SKIP));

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
          if (retire_width == 2'd2) begin
            pu_remainder[retire_state.part] <= {pu_remainder[retire_state.part][2:0], syntax_pair};
          end else begin
            pu_remainder[retire_state.part] <= {pu_remainder[retire_state.part][3:0], syntax_bin};
          end
          if (retire_state.count <= 5'd2) begin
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

  assign vector_retire = retire_valid & ((retire_state.phase == P_MVD_GT1) | (retire_state.phase == P_MVD_PREFIX)
                                       | (retire_state.phase == P_MVD_SUFFIX));

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_retire | reset),
    .scan_enable (scan_enable),
    .gated_clock (vector_clock)
  );

  always_ff @(posedge vector_clock) begin
    if (vector_retire) begin
      case (retire_state.phase)
        P_MVD_GT1: begin
          mvd_large <= syntax_bin;
          mvd_prefix <= 16'd0;
          mvd_suffix <= 16'd0;
        end
        P_MVD_PREFIX: begin
          if (syntax_bin) begin
            mvd_prefix <= {mvd_prefix[14:0], 1'b1};
          end
        end
        P_MVD_SUFFIX: begin
          if (retire_width == 2'd2) begin
            mvd_suffix <= {mvd_suffix[13:0], syntax_pair};
          end else begin
            mvd_suffix <= {mvd_suffix[14:0], syntax_bin};
          end
        end
        default: begin
        end
      endcase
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
  logic [5:0] unit_above_mode;
  logic       unit_above_ready;
  logic [5:0] mode_a;
  logic [5:0] mode_b;
  logic [5:0] derived_modes [3];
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
      first = a;
      second = (a == 6'd0) ? 6'd1 : 6'd0;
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

  always_comb begin
    case (mode_next)
      2'd0: begin
        mode_a = node_left_mode;
        mode_b = node_above_mode;
        mode_inputs_ready = 1'b1;
      end
      2'd1: begin
        mode_a = derived_modes[0];
        mode_b = unit_above_mode;
        mode_inputs_ready = unit_above_ready;
      end
      2'd2: begin
        mode_a = unit_left_mode;
        mode_b = derived_modes[0];
        mode_inputs_ready = 1'b1;
      end
      default: begin
        mode_a = derived_modes[2];
        mode_b = derived_modes[1];
        mode_inputs_ready = 1'b1;
      end
    endcase
  end

  assign mode_write = mode_busy & pu_done[mode_next] & mode_inputs_ready;
  assign mode_bank = unit_bank;
  assign mode_unit = mode_next;
  assign mode_value = derive_mode(mode_a, mode_b, pu_mpm_flag[mode_next], pu_mpm_index[mode_next],
                                  pu_remainder[mode_next]);

  // Operands of the derivation come from local registers, not from the CU bank: the modes derived so far, and the
  // left entry of the third prediction unit, which no CU changes while this one decodes.
  always_ff @(posedge clk) begin
    if (mode_write & (mode_next != 2'd3)) begin
      derived_modes[mode_next] <= mode_value;
    end
    unit_left_mode <= entry_mode(left_read_entry, node_left_available);
  end

  always_ff @(posedge clk) begin
    if (reset | slice_start) begin
      mode_busy <= 1'b0;
      mode_next <= 2'd0;
    end else if (retire_valid & (retire_state.phase == P_MPM_FLAG) & (retire_state.part == 2'd0)) begin
      mode_busy <= 1'b1;
      mode_next <= 2'd0;
    end else if (mode_write) begin
      if ((mode_next == 2'd3) | ~current_unit.dt) begin
        mode_busy <= 1'b0;
      end
      mode_next <= mode_next + 2'd1;
    end
  end

  // Neighbor modes of the node, resolved against the CU that was open when it was taken
  logic [5:0] left_unit_mode;
  logic [5:0] above_unit_mode;
  logic [1:0] left_unit_part;
  logic [1:0] above_unit_part;
  logic       current_intra;
  logic [10:0] taken_column;
  logic [10:0] taken_row;
  logic [10:0] unit_half_width;
  logic [10:0] unit_half_height;

  assign current_intra = current_unit.prediction == PRED_INTRA;
  assign taken_column = {next_lcu_x, 5'd0} + {6'd0, next_x};
  assign taken_row = {next_lcu_y, 5'd0} + {6'd0, next_y};
  assign unit_half_width = 11'(12'(1) << (current_unit.log2_width - 3'd3));
  assign unit_half_height = 11'(12'(1) << (current_unit.log2_height - 3'd3));
  assign left_unit_part = current_unit.dt ? {taken_row >= current_unit.row + unit_half_height, 1'b1} : 2'd0;
  assign above_unit_part = current_unit.dt ? {1'b1, taken_column >= current_unit.column + unit_half_width} : 2'd0;
  assign left_unit_mode = current_intra ? current_unit.modes[{left_unit_part, 1'b0} * 3 +: 6] : 6'd0;
  assign above_unit_mode = current_intra ? current_unit.modes[{above_unit_part, 1'b0} * 3 +: 6] : 6'd0;

  always_ff @(posedge clk) begin
    if (events.take) begin
      node_left_available <= next_left_available;
      node_above_available <= next_above_available;
      node_left_mode <= ~next_left_available ? 6'd0 : left_in_unit ? left_unit_mode : entry_mode(neighbor_left, 1'b1);
      node_above_mode <= ~next_above_available ? 6'd0
                       : above_in_unit ? above_unit_mode : entry_mode(neighbor_above, 1'b1);
    end
  end

  // Above entry of the second prediction unit
  logic unit_read_busy;

  always_ff @(posedge clk) begin
    if (reset | slice_start) begin
      unit_read_busy <= 1'b0;
      unit_above_ready <= 1'b0;
    end else if (retire_valid & (retire_state.phase == P_DT) & syntax_bin) begin
      unit_read_busy <= 1'b1;
      unit_above_ready <= 1'b0;
    end else if (retire_valid & retire_state.cu_first) begin
      unit_read_busy <= 1'b0;
      unit_above_ready <= 1'b0;
    end else if (unit_read_done & unit_read_busy) begin
      unit_read_busy <= 1'b0;
      unit_above_ready <= 1'b1;
      unit_above_mode <= entry_mode(unit_read_entry, node_above_available);
    end
  end

  assign unit_read_request = unit_read_busy;
  assign unit_read_column = current_unit.column + {5'd0, 6'd1 << (current_unit.log2_width - 3'd3)};
  assign left_read_row = current_unit.row[4:0] + (5'd1 << (current_unit.log2_height - 3'd3));

  // CU END
  // The neighbor entries go out in the cycle after the last bin, and the records once the last bin has retired.
  logic unit_closing;

  assign unit_closing = events.unit_end;
  assign unit_write_valid = unit_closing;
  assign unit_write_column = current_unit.column;
  assign unit_write_row = current_unit.row[4:0];
  assign unit_write_log2_width = current_unit.log2_width;
  assign unit_write_log2_height = current_unit.log2_height;
  assign unit_write_flags = {current_unit.ref_l1, current_unit.ref_l0,
                             (current_unit.prediction == PRED_INTER) ? current_unit.inter_dir : 2'd0,
                             current_unit.affine, current_unit.prediction == PRED_INTRA,
                             current_unit.prediction == PRED_SKIP};
  assign unit_write_dt = current_unit.dt;
  assign unit_write_modes = current_unit.modes;

  assign handoff_unit = {current_unit.tag, current_unit.modes[5:0], 3'd0, current_unit.prediction == PRED_INTRA,
                         current_unit.log2_height, current_unit.log2_width, current_unit.row, current_unit.column};

  // Ready to leave the CU: the next node and its neighbors are known, and the CU's modes are final.
  assign take_ready = next_valid & neighbor_ready & ~mode_busy;

  // RECORD EMITTER
  // Items in order: 0 and 1 are the CU banks, 2 the LCU header, 3 the slice end.
  logic [1:0] items [4];
  logic [2:0] item_count;
  logic [1:0] item_part;
  logic       item_push;
  logic [1:0] item_value;
  logic       lcu_header_pending;
  logic       item_pop;
  unit_t      emitted_unit;
  logic [1:0] mvd_records;

  // SAO and ALF values of the LCU
  logic [2:0]  sao_flag;
  logic [2:0]  sao_type;
  logic [4:0]  sao_band [3];
  logic [11:0] sao_offset [3];
  logic [2:0]  alf_flag;
  logic [5:0]  header_lcu_x;
  logic [5:0]  header_lcu_y;

  logic lcu_clock;
  logic lcu_retire;

  assign lcu_retire = retire_valid & (retire_state.phase >= P_SAO_FLAG) & (retire_state.phase <= P_ALF);

  clock_gate u_lcu_gate (
    .clk         (clk),
    .enable      (events.lcu_start | lcu_retire | reset),
    .scan_enable (scan_enable),
    .gated_clock (lcu_clock)
  );

  always_ff @(posedge lcu_clock) begin
    if (events.lcu_start) begin
      sao_flag <= 3'd0;
      sao_type <= 3'd0;
      alf_flag <= 3'd0;
      header_lcu_x <= events.take_lcu ? next_lcu_x : lcu_x;
      header_lcu_y <= events.take_lcu ? next_lcu_y : lcu_y;
      for (int c = 0; c < 3; c++) begin
        sao_band[c] <= 5'd0;
        sao_offset[c] <= 12'd0;
      end
    end else if (lcu_retire) begin
      case (retire_state.phase)
        P_SAO_FLAG: sao_flag[retire_state.part] <= lcu_bin;
        P_SAO_TYPE: sao_type[retire_state.part] <= lcu_bin;
        P_SAO_BAND: begin
          for (int c = 0; c < 3; c++) begin
            if (retire_state.part == 2'(c)) begin
              if (retire_width == 2'd2) begin
                sao_band[c] <= {sao_band[c][2:0], lcu_pair};
              end else begin
                sao_band[c] <= {sao_band[c][3:0], lcu_bin};
              end
            end
          end
        end
        P_SAO_OFFSET: begin
          for (int c = 0; c < 3; c++) begin
            if (retire_state.part == 2'(c)) begin
              sao_offset[c] <= {sao_offset[c][9:0], lcu_pair};
            end
          end
        end
        P_ALF: alf_flag[retire_state.part] <= lcu_bin;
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
      item_value = {1'b0, unit_bank};
    end else if (events.lcu_body) begin
      item_push = 1'b1;
      item_value = 2'd2;
    end else if ((state.phase == P_END) & ~end_record_pushed) begin
      item_push = 1'b1;
      item_value = 2'd3;
    end
  end

  assign emitted_unit = units[items[0][0]];
  assign mvd_records = (emitted_unit.prediction != PRED_INTER) ? 2'd0 : (emitted_unit.inter_dir == 2'd3) ? 2'd2 : 2'd1;
  assign record_valid = item_count != 3'd0;
  assign item_pop = record_valid & record_ready & ((items[0][1]) | (item_part == mvd_records));
  assign emitter_idle = (item_count == 3'd0);

  always_ff @(posedge clk) begin
    if (reset | slice_start) begin
      item_count <= 3'd0;
      item_part <= 2'd0;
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
        item_part <= 2'd0;
        if (items[0] == 2'd2) begin
          lcu_header_pending <= 1'b0;
        end else if (!items[0][1]) begin
          bank_pending[items[0][0]] <= 1'b0;
        end
      end else if (record_valid & record_ready) begin
        item_part <= item_part + 2'd1;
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
    logic [6:0] qp;
    qp = unit.qp_negative ? (7'd0 - {2'd0, unit.qp_abs}) : {2'd0, unit.qp_abs};
    return {4'd2, unit.column, unit.row, unit.log2_width, unit.log2_height, unit.qt_depth, unit.mtt_depth,
            unit.prediction, unit.umve, unit.affine, unit.dt,
            (unit.prediction == PRED_INTER) ? unit.inter_dir : 2'd0, unit.ref_l0, unit.ref_l1, unit.amvr,
            unit.merge_index, unit.umve_step, unit.umve_dir, unit.modes[5:0], unit.modes[11:6], unit.modes[17:12],
            unit.modes[23:18], unit.chroma, unit.cbf_y, unit.cbf_u, unit.cbf_v, qp, unit.tag, 22'd0};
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
    lcu_record[111:109] = sao_flag;
    for (int c = 0; c < 3; c++) begin
      lcu_record[108 - 18 * c -: 18] = {sao_type[c], sao_band[c], sao_offset[c]};
    end
    lcu_record[54:52] = alf_flag;
  end

  assign vector_list = (emitted_unit.inter_dir == 2'd2) | (item_part == 2'd2);

  always_comb begin
    case (items[0])
      2'd2: record_data = lcu_record;
      2'd3: record_data = {4'd4, 1'b0, slice_code[2:0], slice_count, 112'd0};
      default: begin
        if (item_part == 2'd0) begin
          record_data = unit_record(emitted_unit);
        end else begin
          record_data = vector_record(vector_list, vector_list ? emitted_unit.mvd_l1 : emitted_unit.mvd_l0,
                                      emitted_unit.tag);
        end
      end
    endcase
  end

  // ENGINE HOLD
  // A CU's first bin waits until the records of the CU that used its bank before have left, and an LCU's
  // first bin until the previous LCU header has left. No bin decodes while the edge queue is full, so no CU can
  // end then.
  assign engine_hold = ~unit_write_ready
                     | (state.cu_first & bank_pending[~unit_bank])
                     | (((state.phase == P_SAO_FLAG) | (state.phase == P_ALF) | (state.phase == P_EOS))
                        & lcu_header_pending);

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

  assign partition_bin = bin_go & ((state.phase == P_EOS) | (state.phase <= P_SPLIT_DIR));

  // A gap starts in the cycle after a CU's last bin and ends with the next CU's first bin, which counts.
  logic       gap_start;
  logic       gap_active;
  logic [7:0] gap_base;
  logic [7:0] gap_raw_base;

  assign gap_start = events.unit_end & ~events.handoff;
  assign gap_active = gap_running | gap_start;
  assign gap_base = gap_start ? 8'd0 : gap_cycles;
  assign gap_raw_base = gap_start ? 8'd0 : gap_raw_cycles;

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
      if (!residual_cycle) begin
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
        if (lcu_cycles + 16'd1 > lcu_cycles_max) begin
          lcu_cycles_max <= lcu_cycles + 16'd1;
        end
      end else if (lcu_running & ~residual_cycle & (lcu_cycles != 16'hFFFF)) begin
        lcu_cycles <= lcu_cycles + 16'd1;
      end

      // CU gap
      if (gap_active) begin
        if (bin_go & state.cu_first) begin
          gap_running <= 1'b0;
          if (gap_base + 8'd1 > gap_max) begin
            gap_max <= gap_base + 8'd1;
          end
          if (gap_raw_base + 8'd1 > gap_raw_max) begin
            gap_raw_max <= gap_raw_base + 8'd1;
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
  logic slice_closing;

  assign slice_closing = (state.phase == P_END) & end_record_pushed & emitter_idle;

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
