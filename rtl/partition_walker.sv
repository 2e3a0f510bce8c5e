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
  input  logic        intra_slice,
  input  logic [2:0]  seq_min_qt_log2,
  input  logic [2:0]  seq_max_bt_log2,
  input  logic [2:0]  seq_max_eqt_log2,
  input  logic [2:0]  seq_max_part_ratio_log2,
  input  logic [3:0]  seq_max_split_times,
  input  logic        walk_start,            // pulse: the slice starts at its first LCU

  // events of the sequencer, one cycle after the bin that caused them
  input  logic        walk_take,             // the next node became the current node
  input  logic        walk_push,             // the current node splits
  input  logic [1:0]  walk_push_kind,        // 0 quad, 1 binary, 2 extended quad
  input  logic        walk_push_vertical,
  input  logic        walk_push_twice,       // the first child splits the same way at once
  input  logic [1:0]  walk_push_cons,        // prediction restriction of the children: {intra only, inter only}
  input  logic [1:0]  walk_push_tree,        // {the split owns a chroma unit, the children are luma only}
  input  logic        walk_leaf,             // the current node is a CU

  // next node
  output logic        next_valid,
  output logic        next_lcu_start,        // first node of an LCU
  output logic [5:0]  next_lcu_x,
  output logic [5:0]  next_lcu_y,
  output logic        next_lcu_last_row,     // the LCU is in the picture's last LCU row
  output logic [4:0]  next_x,                // 4-pixel units within the LCU
  output logic [4:0]  next_y,
  output logic [2:0]  next_log2_width,
  output logic [2:0]  next_log2_height,
  output logic [2:0]  next_qt_depth,
  output logic [3:0]  next_mtt_depth,
  output logic [1:0]  next_cons,
  output logic [1:0]  next_tree,             // {chroma unit of the node, luma-only node}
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
    logic [3:0] mtt_depth;
  } node_t;

  typedef struct packed {
    node_t      parent;
    logic [1:0] kind;
    logic       vertical;
    logic [1:0] cons;           // restriction of the children
    logic       luma;           // the children are luma only
    logic       chroma;         // the node's chroma unit follows its last child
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
      child.mtt_depth = parent.mtt_depth + 4'd1;
      if (vertical) begin
        child.log2_width = parent.log2_width - 3'd1;
        child.x = parent.x + (index[0] ? 5'(width >> 1) : 5'd0);
      end else begin
        child.log2_height = parent.log2_height - 3'd1;
        child.y = parent.y + (index[0] ? 5'(height >> 1) : 5'd0);
      end
    end else begin
      child.mtt_depth = parent.mtt_depth + 4'd1;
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

  // A 128x128 node halves its area at most ten times down to 4x4, so a CU has at most ten split ancestors
  // whatever max_split_times allows.
  localparam int LEVELS = 10;

  walk_state_t state;
  level_t      levels [LEVELS];
  logic [3:0]  depth;
  node_t       current;
  node_t       candidate;
  logic        candidate_lcu_start;
  logic [1:0]  candidate_cons;
  logic [1:0]  candidate_tree;
  logic [5:0]  lcu_x;
  logic [5:0]  lcu_y;
  logic        lcu_last_row;
  logic [10:0] lcu_index;
  logic [10:0] first_index;
  logic [10:0] picture_rows;

  assign picture_rows = {pic_height8, 1'b0};

  // PICTURE BOTTOM
  // A node that reaches past the picture is halved in height implicitly, width kept, down to its top descendant that
  // fits, the largest power of two within the rows left. Two nodes code their split instead: the root of an I slice,
  // and a 128x64 node, which the root of a P or B slice is split into. The count of the implicit splits is derived
  // for every level and for the next root one cycle ahead, from registers, so that a search only selects it.
  function automatic logic crosses(input logic [10:0] row, input logic [2:0] size);
    return (row < picture_rows) & ((row + 11'(12'(1) << size)) > picture_rows);
  endfunction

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
    if (crosses(row, size)) begin
      return size - fit;
    end
    return 3'd0;
  endfunction

  // Next child of a level is in the lower half of its parent
  function automatic logic lower_next(input level_t entry);
    return (entry.kind == SPLIT_QT) ? (entry.child != 2'd0) : ((entry.kind == SPLIT_BT) & ~entry.vertical);
  endfunction

  // Split of the sequencer: its level, and below it the implicit splits that its first child needs, or for a double
  // split the level of that child. A first child that is a CU is followed by its sibling at once.
  // A coded split at the bottom is of an I slice's root or of a 128x64 node, both in the last LCU row, so a first
  // child that crosses always has the rows of pic_height8[2:0] left. This keeps the count off the row adders.
  // There the top set bit of those rows is the height of a first child that was halved, the upper half of the
  // deepest level pushed. A first child that is a CU is followed by the node below it, which gets the rest of the
  // rows. With no rows left the levels before the split give the successor, except after a vertical or quad split,
  // which is followed by its right-hand sibling with the same implicit splits as the first child. So is such a
  // split whose first child fits whole.
  logic              push_split;
  logic              bottom_root;
  logic              bottom_large;
  logic [2:0]        bottom_fit;
  logic              push_bottom;
  node_t             push_child;
  logic [2:0]        push_count;
  logic [2:0]        push_extra;
  node_t             push_parent;
  node_t             push_node;
  logic              push_sibling;
  logic              right_next;
  logic              leaf_right;
  logic              bottom_right;
  logic              bottom_below;
  logic [2:0]        sibling_rest;
  node_t             sibling;
  logic [2:0]        sibling_count;
  logic [LEVELS-1:0] push_write;
  level_t            push_entry [LEVELS];

  always_comb begin
    bottom_root = (current.log2_width == 3'd7) & (current.log2_height == 3'd7) & lcu_last_row;
    bottom_large = (current.log2_width == 3'd7) & (current.log2_height == 3'd6) & lcu_last_row
                 & (current.y[4] | ~pic_height8[3]);
    bottom_fit = pic_height8[2] ? 3'd5 : pic_height8[1] ? 3'd4 : 3'd3;
    push_bottom = bottom_root | bottom_large;
    push_child = child_node(current, walk_push_kind, walk_push_vertical, 2'd0);
    push_count = 3'd0;
    if ((bottom_large | (bottom_root & ~pic_height8[3])) & (push_child.log2_height > bottom_fit)) begin
      push_count = push_child.log2_height - bottom_fit;
    end
    push_extra = push_count | {2'd0, walk_push_twice};
    push_parent = walk_push_twice ? push_child : current;
    push_node = push_child;
    push_node.log2_height = push_child.log2_height - push_count;
    push_node.mtt_depth = push_child.mtt_depth + {1'b0, push_count};
    if (walk_push_twice) begin
      push_node = child_node(push_child, walk_push_kind, walk_push_vertical, 2'd0);
    end
    push_sibling = walk_leaf & ~push_bottom;
    sibling_rest = pic_height8[2:0] & ~(3'd1 << (push_node.log2_height - 3'd3));
    right_next = (walk_push_kind == SPLIT_QT) | walk_push_vertical;
    leaf_right = walk_leaf & push_bottom & right_next & ((push_count == 3'd0) | (sibling_rest == 3'd0));
    bottom_right = push_split & leaf_right;
    bottom_below = push_split & walk_leaf & push_bottom & ~leaf_right;
    sibling = push_node;
    sibling.y = push_node.y + 5'(6'd1 << (push_node.log2_height - 3'd2));
    sibling_count = push_node.log2_height - (sibling_rest[1] ? 3'd4 : 3'd3);
    for (int level = 0; level < LEVELS; level++) begin
      push_write[level] = push_split & (4'(level) >= depth) & (4'(level) <= depth + {1'b0, push_extra});
      if (4'(level) == depth) begin
        push_entry[level] = '{parent: current, kind: walk_push_kind, vertical: walk_push_vertical, cons: walk_push_cons,
                              luma: walk_push_tree[0], chroma: walk_push_tree[1],
                              child: (walk_leaf & ((push_extra == 3'd0) | leaf_right)) ? 2'd1 : 2'd0};
      end else if (walk_push_twice) begin
        push_entry[level] = '{parent: push_child, kind: walk_push_kind, vertical: walk_push_vertical,
                              cons: walk_push_cons, luma: walk_push_tree[0], chroma: 1'b0,
                              child: walk_leaf ? 2'd1 : 2'd0};
      end else begin
        push_entry[level] = '{parent: push_child, kind: SPLIT_BT, vertical: 1'b0, cons: 2'd0, luma: 1'b0, chroma: 1'b0,
                              child: (walk_leaf & (4'(level) == depth + {1'b0, push_count})) ? 2'd1 : 2'd0};
        push_entry[level].parent.log2_height = push_child.log2_height - 3'(4'(level) - depth - 4'd1);
        push_entry[level].parent.mtt_depth = push_child.mtt_depth + (4'(level) - depth - 4'd1);
      end
    end
  end

  // Per level: the lower children start below the picture, and the splits the upper and lower children need. A
  // level written by a search is searched two cycles later at the earliest, so its hints come from the level. A
  // level written by a split of the sequencer may be searched in the next cycle, so its hints come from the split.
  // The other levels at or past the split's take hints from it too, which are replaced before they are used.
  // Only a split of the sequencer has an upper child to find, level with its first child, so it needs the same
  // splits. The second level of a double split needs none. That count is held until the next split of the level,
  // and cleared by reset so that no unknown reaches the search.
  logic [LEVELS-1:0] hint_lower_below;
  logic [2:0]        hint_upper_count [LEVELS];
  logic [2:0]        hint_lower_count [LEVELS];
  logic [2:0]        hint_root_count;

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
    root = '{x: 5'd0, y: 5'd0, log2_width: 3'd7, log2_height: 3'd7, qt_depth: 3'd0, mtt_depth: 4'd0};
  end

  always_ff @(posedge clk) begin
    for (int level = 0; level < LEVELS; level++) begin
      level_t      entry;
      logic [10:0] upper_row;
      logic [10:0] lower_row;
      logic [2:0]  child_size;
      entry = (push_split & (4'(level) >= depth)) ? push_entry[level] : levels[level];
      upper_row = {lcu_y, 5'd0} + {6'd0, entry.parent.y};
      lower_row = upper_row + 11'(12'(1) << (entry.parent.log2_height - 3'd3));
      child_size = entry.parent.log2_height - 3'd3;
      hint_lower_below[level] <= lower_row >= picture_rows;
      if (reset) begin
        hint_upper_count[level] <= 3'd0;
      end else if (push_split & (4'(level) >= depth)) begin
        hint_upper_count[level] <= (4'(level) == depth) ? push_count : 3'd0;
      end
      // The lower half of a root is a 128x64 node
      hint_lower_count[level] <= ((entry.parent.log2_height == 3'd7) & (entry.kind == SPLIT_BT)) ? 3'd0
                               : descent_count(lower_row, child_size);
    end
    hint_root_count <= {2'd0, ~intra_slice
                              & crosses((state == WALK_ROOT) ? {lcu_y, 5'd0} : {following_y, 5'd0}, 3'd5)};
  end

  // SUCCESSOR SEARCH
  // The deepest level with a child left gives the next node; all levels below it are finished. The level is
  // selected one-hot, which keeps the encoded index out of the entry select. A level that owns a chroma unit stays
  // open after its last child until the unit is given out, with the level's own node as the unit.
  logic [LEVELS-1:0] open_level;
  logic [LEVELS-1:0] deepest;
  logic              found;
  logic [3:0]        found_level;

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      open_level[level] = (4'(level) < depth)
                        && (((levels[level].child != last_child(levels[level].kind))
                             && !(lower_next(levels[level]) && hint_lower_below[level]))
                            || levels[level].chroma);
    end
    found = open_level != '0;
    found_level = 4'd0;
    for (int level = 0; level < LEVELS; level++) begin
      deepest[level] = open_level[level] & ((open_level >> (level + 1)) == '0);
      if (open_level[level]) begin
        found_level = 4'(level);
      end
    end
  end

  level_t     found_entry;
  logic [2:0] found_upper_count;
  logic [2:0] found_lower_count;
  node_t      found_child;
  logic [2:0] found_count;
  logic       found_chroma;

  always_comb begin
    found_entry = '0;
    found_upper_count = 3'd0;
    found_lower_count = 3'd0;
    for (int level = 0; level < LEVELS; level++) begin
      if (deepest[level]) begin
        found_entry = found_entry | levels[level];
        found_upper_count = found_upper_count | hint_upper_count[level];
        found_lower_count = found_lower_count | hint_lower_count[level];
      end
    end
  end

  assign found_child = child_node(found_entry.parent, found_entry.kind, found_entry.vertical, found_entry.child + 2'd1);
  assign found_count = lower_next(found_entry) ? found_lower_count : found_upper_count;
  assign found_chroma = found_entry.chroma & (found_entry.child == last_child(found_entry.kind));


  // STATE MACHINE
  // A leaf is searched from in the cycle its event arrives, also when it comes with the take of that node.
  logic       search;
  logic       descending;
  node_t      descent_from;
  logic [1:0] descent_cons;
  logic [1:0] descent_tree;
  logic [3:0] descent_base;
  logic [2:0] descent_count_now;
  node_t      descent_node;

  assign search = ~walk_start & (((state == WALK_READY) & walk_take & walk_leaf)
                                | ((state == WALK_IDLE) & walk_leaf & ~walk_push)
                                | (bottom_below & (sibling_rest == 3'd0)));
  assign push_split = ~walk_start & (state == WALK_IDLE) & walk_push;

  // The node found, or the root of an LCU, with the implicit splits it needs
  always_comb begin
    descending = ~walk_start & (search | (state == WALK_START) | (bottom_below & (sibling_rest != 3'd0))
                                | bottom_right);
    if ((state == WALK_START) | (search & ~found)) begin
      descent_from = root;
      descent_cons = 2'd0;
      descent_tree = 2'd0;
      descent_base = 4'd0;
      descent_count_now = hint_root_count;
    end else if (bottom_right) begin
      descent_from = child_node(current, walk_push_kind, walk_push_vertical, 2'd1);
      descent_cons = 2'd0;
      descent_tree = 2'd0;
      descent_base = depth + 4'd1;
      descent_count_now = push_count;
    end else if (~search) begin
      descent_from = sibling;
      descent_cons = 2'd0;
      descent_tree = 2'd0;
      descent_base = depth + {1'b0, push_count} + 4'd1;
      descent_count_now = sibling_count;
    end else if (found_chroma) begin
      descent_from = found_entry.parent;
      descent_cons = 2'd0;
      descent_tree = 2'b10;
      descent_base = found_level + 4'd1;
      descent_count_now = 3'd0;
    end else begin
      descent_from = found_child;
      descent_cons = found_entry.cons;
      descent_tree = {1'b0, found_entry.luma};
      descent_base = found_level + 4'd1;
      descent_count_now = found_count;
    end
    descent_node = descent_from;
    descent_node.log2_height = descent_from.log2_height - descent_count_now;
    descent_node.mtt_depth = descent_from.mtt_depth + {1'b0, descent_count_now};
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
      lcu_last_row <= first_lcu_y == pic_height8[9:4];
      lcu_index <= 11'(first_lcu_y * pic_width_lcu) + {5'd0, first_lcu_x};
      first_index <= 11'(first_lcu_y * pic_width_lcu) + {5'd0, first_lcu_x};
      candidate_lcu_start <= 1'b1;
    end else if (descending) begin
      if (state == WALK_READY) begin
        current <= candidate;
      end
      depth <= descent_base + {1'b0, descent_count_now};
      candidate <= descent_node;
      candidate_cons <= descent_cons;
      candidate_tree <= descent_tree;
      state <= WALK_READY;
      if (search & ~found) begin
        lcu_x <= following_x;
        lcu_y <= following_y;
        lcu_last_row <= following_y == pic_height8[9:4];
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
            depth <= depth + 4'd1 + {1'b0, push_extra};
            if (push_sibling) begin
              candidate <= child_node(push_parent, walk_push_kind, walk_push_vertical, 2'd1);
              candidate_cons <= walk_push_cons;
              candidate_tree <= {1'b0, walk_push_tree[0]};
              state <= WALK_READY;
            end else begin
              current <= push_node;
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
  // A search moves one level's child index on, or gives out its chroma unit, and pushes the implicit splits below
  // it; a split of the sequencer pushes its level and the implicit splits below it.
  logic [LEVELS-1:0] level_write;
  level_t            level_data [LEVELS];

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      level_write[level] = 1'b0;
      level_data[level] = levels[level];
      if (descending & (4'(level) >= descent_base) & (4'(level) < descent_base + {1'b0, descent_count_now})) begin
        level_write[level] = 1'b1;
        level_data[level].parent = descent_from;
        level_data[level].parent.log2_height = descent_from.log2_height - 3'(4'(level) - descent_base);
        level_data[level].parent.mtt_depth = descent_from.mtt_depth + (4'(level) - descent_base);
        level_data[level].kind = SPLIT_BT;
        level_data[level].vertical = 1'b0;
        level_data[level].cons = 2'd0;
        level_data[level].luma = 1'b0;
        level_data[level].chroma = 1'b0;
        level_data[level].child = 2'd0;
      end else if (search & deepest[level]) begin
        level_write[level] = 1'b1;
        if (found_chroma) begin
          level_data[level].chroma = 1'b0;
        end else begin
          level_data[level].child = found_entry.child + 2'd1;
        end
      end else if (push_write[level]) begin
        level_write[level] = 1'b1;
        level_data[level] = push_entry[level];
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

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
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
    if (descending & (state != WALK_START)) begin
      early_valid = 1'b1;
    end else if (push_split & push_sibling) begin
      early_valid = 1'b1;
      early_node = child_node(push_parent, walk_push_kind, walk_push_vertical, 2'd1);
    end
  end

  assign early_column = ((search & ~found) ? {following_x, 5'd0} : {lcu_x, 5'd0}) + {6'd0, early_node.x};
  assign early_row = early_node.y;

  // OUTPUTS
  assign next_valid = (state == WALK_READY);
  assign next_lcu_start = candidate_lcu_start;
  assign next_lcu_x = lcu_x;
  assign next_lcu_y = lcu_y;
  assign next_lcu_last_row = lcu_last_row;
  assign next_x = candidate.x;
  assign next_y = candidate.y;
  assign next_log2_width = candidate.log2_width;
  assign next_log2_height = candidate.log2_height;
  assign next_qt_depth = candidate.qt_depth;
  assign next_mtt_depth = candidate.mtt_depth;
  assign next_cons = candidate_cons;
  assign next_tree = candidate_tree;
  assign next_column = {lcu_x, 5'd0} + {6'd0, candidate.x};
  assign next_left_available = (candidate.x != 5'd0) | ((lcu_x != 6'd0) & (lcu_index > first_index));
  assign next_above_available = (candidate.y != 5'd0)
                              | ((lcu_y != 6'd0) & ({1'b0, lcu_index} >= {1'b0, first_index} + {5'd0, pic_width_lcu}));

endmodule
