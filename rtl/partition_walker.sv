// Coding-tree walk of the LCUs of a slice, one node ahead of the syntax sequencer.
module partition_walker (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  // slice parameters
  input  logic [5:0]  first_lcu_x,
  input  logic [5:0]  first_lcu_y,
  input  logic [6:0]  pic_width_lcu,
  input  logic [9:0]  pic_height8,
  input  logic        walk_start,            // pulse: the slice starts at its first LCU

  // events of the sequencer, one cycle after the bin that caused them
  input  logic        walk_take,             // the next node became the current node
  input  logic        walk_push,             // the current node splits
  input  logic [1:0]  walk_push_kind,        // 0 quad, 1 binary, 2 extended quad
  input  logic        walk_push_vertical,
  input  logic        walk_leaf,             // the current node is a CU

  // next node
  output logic        next_valid,
  output logic        next_lcu_start,        // first node of an LCU
  output logic [5:0]  next_lcu_x,
  output logic [5:0]  next_lcu_y,
  output logic [4:0]  next_x,                // 4-pixel units within the LCU
  output logic [4:0]  next_y,
  output logic [2:0]  next_log2_width,
  output logic [2:0]  next_log2_height,
  output logic [2:0]  next_qt_depth,
  output logic [2:0]  next_mtt_depth,
  output logic [10:0] next_column,           // absolute x in 4-pixel units
  output logic        next_left_available,
  output logic        next_above_available,

  // next node in the cycle it is found, for an early neighbor read
  output logic        early_valid,
  output logic [10:0] early_column,
  output logic [4:0]  early_row
);

  localparam logic [1:0] SPLIT_QT = 2'd0;
  localparam logic [1:0] SPLIT_BT = 2'd1;

  typedef struct packed {
    logic [4:0] x;
    logic [4:0] y;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [2:0] qt_depth;
    logic [2:0] mtt_depth;
  } node_t;

  typedef struct packed {
    node_t      parent;
    logic [1:0] kind;
    logic       vertical;
    logic       implicit;
    logic [1:0] child;
  } level_t;

  // CHILD GEOMETRY
  function automatic node_t child_node(input node_t parent, input logic [1:0] kind, input logic vertical,
                                       input logic [1:0] index);
    node_t      child;
    logic [5:0] width;
    logic [5:0] height;
    width = 6'd1 << (parent.log2_width - 3'd2);
    height = 6'd1 << (parent.log2_height - 3'd2);
    child = parent;
    if (kind == SPLIT_QT) begin
      child.log2_width = parent.log2_width - 3'd1;
      child.log2_height = parent.log2_height - 3'd1;
      child.x = parent.x + (index[0] ? 5'(width >> 1) : 5'd0);
      child.y = parent.y + (index[1] ? 5'(height >> 1) : 5'd0);
      child.qt_depth = parent.qt_depth + 3'd1;
    end else if (kind == SPLIT_BT) begin
      child.mtt_depth = parent.mtt_depth + 3'd1;
      if (vertical) begin
        child.log2_width = parent.log2_width - 3'd1;
        child.x = parent.x + (index[0] ? 5'(width >> 1) : 5'd0);
      end else begin
        child.log2_height = parent.log2_height - 3'd1;
        child.y = parent.y + (index[0] ? 5'(height >> 1) : 5'd0);
      end
    end else begin
      child.mtt_depth = parent.mtt_depth + 3'd1;
      if (vertical) begin
        case (index)
          2'd0: begin
            child.log2_width = parent.log2_width - 3'd2;
          end
          2'd1: begin
            child.log2_width = parent.log2_width - 3'd1;
            child.log2_height = parent.log2_height - 3'd1;
            child.x = parent.x + 5'(width >> 2);
          end
          2'd2: begin
            child.log2_width = parent.log2_width - 3'd1;
            child.log2_height = parent.log2_height - 3'd1;
            child.x = parent.x + 5'(width >> 2);
            child.y = parent.y + 5'(height >> 1);
          end
          default: begin
            child.log2_width = parent.log2_width - 3'd2;
            child.x = parent.x + 5'(5'(width >> 1) + 5'(width >> 2));
          end
        endcase
      end else begin
        case (index)
          2'd0: begin
            child.log2_height = parent.log2_height - 3'd2;
          end
          2'd1: begin
            child.log2_width = parent.log2_width - 3'd1;
            child.log2_height = parent.log2_height - 3'd1;
            child.y = parent.y + 5'(height >> 2);
          end
          2'd2: begin
            child.log2_width = parent.log2_width - 3'd1;
            child.log2_height = parent.log2_height - 3'd1;
            child.x = parent.x + 5'(width >> 1);
            child.y = parent.y + 5'(height >> 2);
          end
          default: begin
            child.log2_height = parent.log2_height - 3'd2;
            child.y = parent.y + 5'(5'(height >> 1) + 5'(height >> 2));
          end
        endcase
      end
    end
    return child;
  endfunction

  function automatic logic [1:0] last_child(input logic [1:0] kind);
    return (kind == SPLIT_BT) ? 2'd1 : 2'd3;
  endfunction

  // WALK STATE
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_START,
    WALK_ROOT,
    WALK_READY
  } walk_state_t;

  walk_state_t state;
  level_t      levels [8];
  logic [3:0]  depth;
  node_t       current;
  node_t       candidate;
  logic        candidate_lcu_start;
  logic [5:0]  lcu_x;
  logic [5:0]  lcu_y;
  logic [10:0] lcu_index;
  logic [10:0] first_index;
  logic [10:0] picture_rows;

  assign picture_rows = {pic_height8, 1'b0};

  // PICTURE BOTTOM
  // A square node that reaches past the picture is split implicitly down to its top-left descendant that fits, the
  // largest power of two within the rows left. The count of those splits is derived for every level and for the next
  // root one cycle ahead, from registers, so that a search only selects it.
  function automatic logic [2:0] descent_count(input logic [10:0] row, input logic [2:0] size);
    logic [10:0] rest;
    logic [2:0]  fit;
    rest = picture_rows - row;
    fit = 3'd0;
    for (int bit_index = 1; bit_index < 5; bit_index++) begin
      if (rest[bit_index]) begin
        fit = 3'(bit_index);
      end
    end
    if ((row < picture_rows) & ((row + 11'(12'(1) << size)) > picture_rows)) begin
      return size - fit;
    end
    return 3'd0;
  endfunction

  // Per level: the lower children start below the picture, and the splits the upper and lower children need. Only
  // implicit levels use them; those are written in a search, at least two cycles before the next one.
  logic [7:0] hint_lower_below;
  logic [2:0] hint_upper_count [8];
  logic [2:0] hint_lower_count [8];
  logic [2:0] hint_root_count;

  // Root of the following LCU in raster order
  logic [5:0] following_x;
  logic [5:0] following_y;
  node_t      root;

  always_comb begin
    if ({1'b0, lcu_x} + 7'd1 == pic_width_lcu) begin
      following_x = 6'd0;
      following_y = lcu_y + 6'd1;
    end else begin
      following_x = lcu_x + 6'd1;
      following_y = lcu_y;
    end
    root = '{x: 5'd0, y: 5'd0, log2_width: 3'd7, log2_height: 3'd7, qt_depth: 3'd0, mtt_depth: 3'd0};
  end

  always_ff @(posedge clk) begin
    for (int level = 0; level < 8; level++) begin
      logic [10:0] upper_row;
      logic [10:0] lower_row;
      logic [2:0]  child_size;
      upper_row = {lcu_y, 5'd0} + {6'd0, levels[level].parent.y};
      lower_row = upper_row + 11'(12'(1) << (levels[level].parent.log2_height - 3'd3));
      child_size = levels[level].parent.log2_height - 3'd3;
      hint_lower_below[level] <= levels[level].implicit & (lower_row >= picture_rows);
      hint_upper_count[level] <= levels[level].implicit ? descent_count(upper_row, child_size) : 3'd0;
      hint_lower_count[level] <= levels[level].implicit ? descent_count(lower_row, child_size) : 3'd0;
    end
    hint_root_count <= descent_count((state == WALK_ROOT) ? {lcu_y, 5'd0} : {following_y, 5'd0}, 3'd5);
  end

  // SUCCESSOR SEARCH
  // The deepest level with a child left gives the next node; all levels below it are finished.
  logic        found;
  logic [2:0]  found_level;

  always_comb begin
    found = 1'b0;
    found_level = 3'd0;
    for (int level = 0; level < 8; level++) begin
      if ((4'(level) < depth) && (levels[level].child != last_child(levels[level].kind))
          && !(levels[level].implicit && (levels[level].child == 2'd1) && hint_lower_below[level])) begin
        found = 1'b1;
        found_level = 3'(level);
      end
    end
  end

  level_t     found_entry;
  node_t      found_child;
  logic [2:0] found_count;

  assign found_entry = levels[found_level];
  assign found_child = child_node(found_entry.parent, found_entry.kind, found_entry.vertical, found_entry.child + 2'd1);
  // A split pushed by the sequencer may be searched before its hints are updated, but its children always fit.
  assign found_count = ~found_entry.implicit ? 3'd0
                     : (found_entry.child == 2'd0) ? hint_upper_count[found_level] : hint_lower_count[found_level];


  // STATE MACHINE
  // A leaf is searched from in the cycle its event arrives, also when it comes with the take of that node.
  logic       search;
  logic       push_split;
  logic       descending;
  node_t      descent_from;
  logic [3:0] descent_base;
  logic [2:0] descent_count_now;
  node_t      descent_node;

  assign search = ~walk_start & (((state == WALK_READY) & walk_take & walk_leaf)
                                | ((state == WALK_IDLE) & walk_leaf & ~walk_push));
  assign push_split = ~walk_start & (state == WALK_IDLE) & walk_push;

  // The node found, or the root of an LCU, with the implicit splits it needs
  always_comb begin
    descending = ~walk_start & (search | (state == WALK_START));
    if ((state == WALK_START) | ~found) begin
      descent_from = root;
      descent_base = 4'd0;
      descent_count_now = hint_root_count;
    end else begin
      descent_from = found_child;
      descent_base = {1'b0, found_level} + 4'd1;
      descent_count_now = found_count;
    end
    descent_node = descent_from;
    descent_node.log2_width = descent_from.log2_width - descent_count_now;
    descent_node.log2_height = descent_from.log2_height - descent_count_now;
    descent_node.qt_depth = descent_from.qt_depth + descent_count_now;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WALK_IDLE;
      depth <= 4'd0;
      candidate_lcu_start <= 1'b0;
    end else if (walk_start) begin
      state <= WALK_ROOT;
      depth <= 4'd0;
      lcu_x <= first_lcu_x;
      lcu_y <= first_lcu_y;
      lcu_index <= 11'(first_lcu_y * pic_width_lcu) + {5'd0, first_lcu_x};
      first_index <= 11'(first_lcu_y * pic_width_lcu) + {5'd0, first_lcu_x};
      candidate_lcu_start <= 1'b1;
    end else if (descending) begin
      if (state == WALK_READY) begin
        current <= candidate;
      end
      depth <= descent_base + {1'b0, descent_count_now};
      candidate <= descent_node;
      state <= WALK_READY;
      if (search & ~found) begin
        lcu_x <= following_x;
        lcu_y <= following_y;
        lcu_index <= lcu_index + 11'd1;
        candidate_lcu_start <= 1'b1;
      end else if (search) begin
        candidate_lcu_start <= 1'b0;
      end
    end else begin
      case (state)
        WALK_READY: begin
          if (walk_take) begin
            current <= candidate;
            candidate_lcu_start <= 1'b0;
            state <= WALK_IDLE;
          end
        end

        WALK_IDLE: begin
          if (walk_push) begin
            depth <= depth + 4'd1;
            if (walk_leaf) begin
              // A first child that is a CU is followed by its sibling at once
              candidate <= child_node(current, walk_push_kind, walk_push_vertical, 2'd1);
              state <= WALK_READY;
            end else begin
              current <= child_node(current, walk_push_kind, walk_push_vertical, 2'd0);
            end
          end
        end

        WALK_ROOT: begin
          state <= WALK_START;
        end

        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  // LEVEL STORE
  // A search moves one level's child index on and pushes the implicit splits below it; a split of the sequencer
  // pushes one level.
  logic [7:0] level_write;
  level_t     level_data [8];

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      level_write[level] = 1'b0;
      level_data[level] = levels[level];
      if (descending & (4'(level) >= descent_base) & (4'(level) < descent_base + {1'b0, descent_count_now})) begin
        level_write[level] = 1'b1;
        level_data[level].parent = descent_from;
        level_data[level].parent.log2_width = descent_from.log2_width - 3'(4'(level) - descent_base);
        level_data[level].parent.log2_height = descent_from.log2_height - 3'(4'(level) - descent_base);
        level_data[level].parent.qt_depth = descent_from.qt_depth + 3'(4'(level) - descent_base);
        level_data[level].kind = SPLIT_QT;
        level_data[level].vertical = 1'b0;
        level_data[level].implicit = 1'b1;
        level_data[level].child = 2'd0;
      end else if (search & found & (3'(level) == found_level)) begin
        level_write[level] = 1'b1;
        level_data[level].child = found_entry.child + 2'd1;
      end else if (push_split & (4'(level) == depth)) begin
        level_write[level] = 1'b1;
        level_data[level] = '{parent: current, kind: walk_push_kind, vertical: walk_push_vertical, implicit: 1'b0,
                              child: walk_leaf ? 2'd1 : 2'd0};
      end
    end
  end

  // The levels share one clock gate, opened by any search or split, so that its enable stays short; each level
  // then keeps its value unless written.
  logic levels_clock;

  clock_gate u_levels_gate (
    .clk         (clk),
    .enable      (descending | push_split | reset),
    .scan_enable (scan_enable),
    .gated_clock (levels_clock)
  );

  for (genvar level = 0; level < 8; level++) begin : g_level
    level_t value;

    always_ff @(posedge levels_clock) begin
      if (reset) begin
        value <= '0;
      end else if (level_write[level]) begin
        value <= level_data[level];
      end
    end

    assign levels[level] = value;
  end

  // EARLY NEXT NODE
  // A successor found by the search or pushed with its leaf sibling is offered in the same cycle, unregistered.
  node_t early_node;

  always_comb begin
    early_valid = 1'b0;
    early_node = descent_node;
    if (search) begin
      early_valid = 1'b1;
    end else if (push_split & walk_leaf) begin
      early_valid = 1'b1;
      early_node = child_node(current, walk_push_kind, walk_push_vertical, 2'd1);
    end
  end

  assign early_column = ((search & ~found) ? {following_x, 5'd0} : {lcu_x, 5'd0}) + {6'd0, early_node.x};
  assign early_row = early_node.y;

  // OUTPUTS
  assign next_valid = (state == WALK_READY);
  assign next_lcu_start = candidate_lcu_start;
  assign next_lcu_x = lcu_x;
  assign next_lcu_y = lcu_y;
  assign next_x = candidate.x;
  assign next_y = candidate.y;
  assign next_log2_width = candidate.log2_width;
  assign next_log2_height = candidate.log2_height;
  assign next_qt_depth = candidate.qt_depth;
  assign next_mtt_depth = candidate.mtt_depth;
  assign next_column = {lcu_x, 5'd0} + {6'd0, candidate.x};
  assign next_left_available = (candidate.x != 5'd0) | ((lcu_x != 6'd0) & (lcu_index > first_index));
  assign next_above_available = (candidate.y != 5'd0)
                              | ((lcu_y != 6'd0) & ({1'b0, lcu_index} >= {1'b0, first_index} + {5'd0, pic_width_lcu}));

endmodule
