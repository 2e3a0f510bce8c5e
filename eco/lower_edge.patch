diff --git a/rtl/avs3_syntax_decoder.sv b/rtl/avs3_syntax_decoder.sv
index f64a864..b6b6990 100644
--- a/rtl/avs3_syntax_decoder.sv
+++ b/rtl/avs3_syntax_decoder.sv
@@ -146,6 +146,7 @@ module avs3_syntax_decoder #(
   logic [5:0]  first_lcu_y;
   logic [6:0]  pic_width_lcu;
   logic [9:0]  pic_height8;
+  logic        intra_slice;
   logic        walk_start;
   logic        walk_take;
   logic        walk_push;
@@ -305,6 +306,7 @@ module avs3_syntax_decoder #(
     .first_lcu_y          (first_lcu_y),
     .pic_width_lcu        (pic_width_lcu),
     .pic_height8          (pic_height8),
+    .intra_slice          (intra_slice),
     .walk_start           (walk_start),
     .walk_take            (walk_take),
     .walk_push            (walk_push),
@@ -401,6 +403,7 @@ module avs3_syntax_decoder #(
     .first_lcu_y            (first_lcu_y),
     .pic_width_lcu          (pic_width_lcu),
     .pic_height8            (pic_height8),
+    .intra_slice            (intra_slice),
     .walk_start             (walk_start),
     .walk_take              (walk_take),
     .walk_push              (walk_push),
diff --git a/rtl/context_modeler.sv b/rtl/context_modeler.sv
index 35766a0..e773912 100644
--- a/rtl/context_modeler.sv
+++ b/rtl/context_modeler.sv
@@ -99,7 +99,7 @@ module context_modeler (
       38, 39: return context_word(15'd10240, 2'd1);
       40: return context_word(15'd22528, 2'd1);
       41: return context_word(15'd14336, 2'd1);
-      42: return context_word(15'd16384, 2'd1);
+      42, 43: return context_word(15'd16384, 2'd1);
       default: return 32'd0;
     endcase
   endfunction
@@ -197,7 +197,7 @@ module context_modeler (
   end
 
   // RESIDENT CONTEXTS
-  localparam int RESIDENT_COUNT = 43;
+  localparam int RESIDENT_COUNT = 44;
 
   logic [31:0] resident [RESIDENT_COUNT];
   logic [RESIDENT_COUNT-1:0] resident_write;
diff --git a/rtl/partition_walker.sv b/rtl/partition_walker.sv
index b229f13..ad563e4 100644
--- a/rtl/partition_walker.sv
+++ b/rtl/partition_walker.sv
@@ -9,6 +9,7 @@ module partition_walker (
   input  logic [5:0]  first_lcu_y,
   input  logic [6:0]  pic_width_lcu,
   input  logic [9:0]  pic_height8,
+  input  logic        intra_slice,
   input  logic        walk_start,            // pulse: the slice starts at its first LCU
 
   // events of the sequencer, one cycle after the bin that caused them
@@ -57,7 +58,6 @@ module partition_walker (
     node_t      parent;
     logic [1:0] kind;
     logic       vertical;
-    logic       implicit;
     logic [1:0] cons;           // restriction of the children
     logic [1:0] child;
   } level_t;
@@ -166,9 +166,14 @@ module partition_walker (
   assign picture_rows = {pic_height8, 1'b0};
 
   // PICTURE BOTTOM
-  // A square node that reaches past the picture is split implicitly down to its top-left descendant that fits, the
-  // largest power of two within the rows left. The count of those splits is derived for every level and for the next
-  // root one cycle ahead, from registers, so that a search only selects it.
+  // A node that reaches past the picture is halved in height implicitly, width kept, down to its top descendant that
+  // fits, the largest power of two within the rows left. Two nodes code their split instead: the root of an I slice,
+  // and a 128x64 node, which the root of a P or B slice is split into. The count of the implicit splits is derived
+  // for every level and for the next root one cycle ahead, from registers, so that a search only selects it.
+  function automatic logic crosses(input logic [10:0] row, input logic [2:0] size);
+    return (row < picture_rows) & ((row + 11'(12'(1) << size)) > picture_rows);
+  endfunction
+
   function automatic logic [2:0] descent_count(input logic [10:0] row, input logic [2:0] size);
     logic [10:0] rest;
     logic [2:0]  fit;
@@ -179,14 +184,79 @@ module partition_walker (
         fit = 3'(bit_index);
       end
     end
-    if ((row < picture_rows) & ((row + 11'(12'(1) << size)) > picture_rows)) begin
+    if (crosses(row, size)) begin
       return size - fit;
     end
     return 3'd0;
   endfunction
 
-  // Per level: the lower children start below the picture, and the splits the upper and lower children need. Only
-  // implicit levels use them; those are written in a search, at least two cycles before the next one.
+  // Next child of a level is in the lower half of its parent
+  function automatic logic lower_next(input level_t entry);
+    return (entry.kind == SPLIT_QT) ? (entry.child != 2'd0) : ((entry.kind == SPLIT_BT) & ~entry.vertical);
+  endfunction
+
+  // Split of the sequencer: its level, and below it the implicit splits that its first child needs. A first child
+  // that is a CU is followed by its sibling at once.
+  // A coded split at the bottom is of an I slice's root or of a 128x64 node, both in the last LCU row, so a first
+  // child that crosses always has the rows of pic_height8[2:0] left. This keeps the count off the row adders.
+  // There a first child that is a CU is 128 wide, the upper half of the deepest level pushed, and the top set bit
+  // of those rows is its height. Its sibling below gets the rest; with none left, the levels before the split give
+  // the successor.
+  logic              push_split;
+  logic              bottom_root;
+  logic              bottom_large;
+  logic [2:0]        bottom_fit;
+  logic              push_bottom;
+  node_t             push_child;
+  logic [2:0]        push_count;
+  node_t             push_node;
+  logic              push_sibling;
+  logic              bottom_leaf;
+  logic [2:0]        sibling_rest;
+  node_t             sibling;
+  logic [2:0]        sibling_count;
+  logic [LEVELS-1:0] push_write;
+  level_t            push_entry [LEVELS];
+
+  always_comb begin
+    bottom_root = (current.log2_width == 3'd7) & (current.log2_height == 3'd7) & (lcu_y == pic_height8[9:4]);
+    bottom_large = (current.log2_width == 3'd7) & (current.log2_height == 3'd6) & (current.y[4] | ~pic_height8[3]);
+    bottom_fit = pic_height8[2] ? 3'd5 : pic_height8[1] ? 3'd4 : 3'd3;
+    push_bottom = bottom_root | bottom_large;
+    push_child = child_node(current, walk_push_kind, walk_push_vertical, 2'd0);
+    push_count = 3'd0;
+    if ((bottom_large | (bottom_root & ~pic_height8[3])) & (push_child.log2_height > bottom_fit)) begin
+      push_count = push_child.log2_height - bottom_fit;
+    end
+    push_node = push_child;
+    push_node.log2_height = push_child.log2_height - push_count;
+    push_node.mtt_depth = push_child.mtt_depth + push_count;
+    push_sibling = walk_leaf & ~push_bottom;
+    bottom_leaf = push_split & walk_leaf & push_bottom;
+    sibling_rest = pic_height8[2:0] & ~(3'd1 << (push_node.log2_height - 3'd3));
+    sibling = push_node;
+    sibling.y = push_node.y + 5'(6'd1 << (push_node.log2_height - 3'd2));
+    sibling_count = push_node.log2_height - (sibling_rest[1] ? 3'd4 : 3'd3);
+    for (int level = 0; level < LEVELS; level++) begin
+      push_write[level] = push_split & (3'(level) >= depth) & (3'(level) <= depth + push_count);
+      if (3'(level) == depth) begin
+        push_entry[level] = '{parent: current, kind: walk_push_kind, vertical: walk_push_vertical, cons: walk_push_cons,
+                              child: (push_sibling | (walk_leaf & (push_count == 3'd0))) ? 2'd1 : 2'd0};
+      end else begin
+        push_entry[level] = '{parent: push_child, kind: SPLIT_BT, vertical: 1'b0, cons: 2'd0,
+                              child: (walk_leaf & (3'(level) == depth + push_count)) ? 2'd1 : 2'd0};
+        push_entry[level].parent.log2_height = push_child.log2_height - (3'(level) - depth - 3'd1);
+        push_entry[level].parent.mtt_depth = push_child.mtt_depth + (3'(level) - depth - 3'd1);
+      end
+    end
+  end
+
+  // Per level: the lower children start below the picture, and the splits the upper and lower children need. A
+  // level written by a search is searched two cycles later at the earliest, so its hints come from the level. A
+  // level written by a split of the sequencer may be searched in the next cycle, so its hints come from the split.
+  // The other levels at or past the split's take hints from it too, which are replaced before they are used.
+  // Only a coded split has an upper child to find, level with its first child, so it needs the same splits. That
+  // count is held until the next split of the level, and cleared by reset so that no unknown reaches the search.
   logic [LEVELS-1:0] hint_lower_below;
   logic [2:0]        hint_upper_count [LEVELS];
   logic [2:0]        hint_lower_count [LEVELS];
@@ -210,17 +280,26 @@ module partition_walker (
 
   always_ff @(posedge clk) begin
     for (int level = 0; level < LEVELS; level++) begin
+      level_t      entry;
       logic [10:0] upper_row;
       logic [10:0] lower_row;
       logic [2:0]  child_size;
-      upper_row = {lcu_y, 5'd0} + {6'd0, levels[level].parent.y};
-      lower_row = upper_row + 11'(12'(1) << (levels[level].parent.log2_height - 3'd3));
-      child_size = levels[level].parent.log2_height - 3'd3;
-      hint_lower_below[level] <= levels[level].implicit & (lower_row >= picture_rows);
-      hint_upper_count[level] <= levels[level].implicit ? descent_count(upper_row, child_size) : 3'd0;
-      hint_lower_count[level] <= levels[level].implicit ? descent_count(lower_row, child_size) : 3'd0;
+      entry = (push_split & (3'(level) >= depth)) ? push_entry[level] : levels[level];
+      upper_row = {lcu_y, 5'd0} + {6'd0, entry.parent.y};
+      lower_row = upper_row + 11'(12'(1) << (entry.parent.log2_height - 3'd3));
+      child_size = entry.parent.log2_height - 3'd3;
+      hint_lower_below[level] <= lower_row >= picture_rows;
+      if (reset) begin
+        hint_upper_count[level] <= 3'd0;
+      end else if (push_split & (3'(level) == depth)) begin
+        hint_upper_count[level] <= push_count;
+      end
+      // The lower half of a root is a 128x64 node
+      hint_lower_count[level] <= ((entry.parent.log2_height == 3'd7) & (entry.kind == SPLIT_BT)) ? 3'd0
+                               : descent_count(lower_row, child_size);
     end
-    hint_root_count <= descent_count((state == WALK_ROOT) ? {lcu_y, 5'd0} : {following_y, 5'd0}, 3'd5);
+    hint_root_count <= {2'd0, ~intra_slice
+                              & crosses((state == WALK_ROOT) ? {lcu_y, 5'd0} : {following_y, 5'd0}, 3'd5)};
   end
 
   // SUCCESSOR SEARCH
@@ -234,7 +313,7 @@ module partition_walker (
   always_comb begin
     for (int level = 0; level < LEVELS; level++) begin
       open_level[level] = (3'(level) < depth) && (levels[level].child != last_child(levels[level].kind))
-                        && !(levels[level].implicit && (levels[level].child == 2'd1) && hint_lower_below[level]);
+                        && !(lower_next(levels[level]) && hint_lower_below[level]);
     end
     found = open_level != '0;
     found_level = 3'd0;
@@ -266,15 +345,12 @@ module partition_walker (
   end
 
   assign found_child = child_node(found_entry.parent, found_entry.kind, found_entry.vertical, found_entry.child + 2'd1);
-  // A split pushed by the sequencer may be searched before its hints are updated, but its children always fit.
-  assign found_count = ~found_entry.implicit ? 3'd0
-                     : (found_entry.child == 2'd0) ? found_upper_count : found_lower_count;
+  assign found_count = lower_next(found_entry) ? found_lower_count : found_upper_count;
 
 
   // STATE MACHINE
   // A leaf is searched from in the cycle its event arrives, also when it comes with the take of that node.
   logic       search;
-  logic       push_split;
   logic       descending;
   node_t      descent_from;
   logic [1:0] descent_cons;
@@ -283,17 +359,23 @@ module partition_walker (
   node_t      descent_node;
 
   assign search = ~walk_start & (((state == WALK_READY) & walk_take & walk_leaf)
-                                | ((state == WALK_IDLE) & walk_leaf & ~walk_push));
+                                | ((state == WALK_IDLE) & walk_leaf & ~walk_push)
+                                | (bottom_leaf & (sibling_rest == 3'd0)));
   assign push_split = ~walk_start & (state == WALK_IDLE) & walk_push;
 
   // The node found, or the root of an LCU, with the implicit splits it needs
   always_comb begin
-    descending = ~walk_start & (search | (state == WALK_START));
-    if ((state == WALK_START) | ~found) begin
+    descending = ~walk_start & (search | (state == WALK_START) | (bottom_leaf & (sibling_rest != 3'd0)));
+    if ((state == WALK_START) | (search & ~found)) begin
       descent_from = root;
       descent_cons = 2'd0;
       descent_base = 3'd0;
       descent_count_now = hint_root_count;
+    end else if (~search) begin
+      descent_from = sibling;
+      descent_cons = 2'd0;
+      descent_base = depth + push_count + 3'd1;
+      descent_count_now = sibling_count;
     end else begin
       descent_from = found_child;
       descent_cons = found_entry.cons;
@@ -301,9 +383,8 @@ module partition_walker (
       descent_count_now = found_count;
     end
     descent_node = descent_from;
-    descent_node.log2_width = descent_from.log2_width - descent_count_now;
     descent_node.log2_height = descent_from.log2_height - descent_count_now;
-    descent_node.qt_depth = descent_from.qt_depth + descent_count_now;
+    descent_node.mtt_depth = descent_from.mtt_depth + descent_count_now;
   end
 
   always_ff @(posedge clk) begin
@@ -347,14 +428,13 @@ module partition_walker (
 
         WALK_IDLE: begin
           if (walk_push) begin
-            depth <= depth + 3'd1;
-            if (walk_leaf) begin
-              // A first child that is a CU is followed by its sibling at once
+            depth <= depth + 3'd1 + push_count;
+            if (push_sibling) begin
               candidate <= child_node(current, walk_push_kind, walk_push_vertical, 2'd1);
               candidate_cons <= walk_push_cons;
               state <= WALK_READY;
             end else begin
-              current <= child_node(current, walk_push_kind, walk_push_vertical, 2'd0);
+              current <= push_node;
             end
           end
         end
@@ -372,7 +452,7 @@ module partition_walker (
 
   // LEVEL STORE
   // A search moves one level's child index on and pushes the implicit splits below it; a split of the sequencer
-  // pushes one level.
+  // pushes its level and the implicit splits below it.
   logic [LEVELS-1:0] level_write;
   level_t            level_data [LEVELS];
 
@@ -383,21 +463,18 @@ module partition_walker (
       if (descending & (3'(level) >= descent_base) & (3'(level) < descent_base + descent_count_now)) begin
         level_write[level] = 1'b1;
         level_data[level].parent = descent_from;
-        level_data[level].parent.log2_width = descent_from.log2_width - (3'(level) - descent_base);
         level_data[level].parent.log2_height = descent_from.log2_height - (3'(level) - descent_base);
-        level_data[level].parent.qt_depth = descent_from.qt_depth + (3'(level) - descent_base);
-        level_data[level].kind = SPLIT_QT;
+        level_data[level].parent.mtt_depth = descent_from.mtt_depth + (3'(level) - descent_base);
+        level_data[level].kind = SPLIT_BT;
         level_data[level].vertical = 1'b0;
-        level_data[level].implicit = 1'b1;
         level_data[level].cons = 2'd0;
         level_data[level].child = 2'd0;
       end else if (search & deepest[level]) begin
         level_write[level] = 1'b1;
         level_data[level].child = found_entry.child + 2'd1;
-      end else if (push_split & (3'(level) == depth)) begin
+      end else if (push_write[level]) begin
         level_write[level] = 1'b1;
-        level_data[level] = '{parent: current, kind: walk_push_kind, vertical: walk_push_vertical, implicit: 1'b0,
-                              cons: walk_push_cons, child: walk_leaf ? 2'd1 : 2'd0};
+        level_data[level] = push_entry[level];
       end
     end
   end
@@ -434,9 +511,9 @@ module partition_walker (
   always_comb begin
     early_valid = 1'b0;
     early_node = descent_node;
-    if (search) begin
+    if (descending & (state != WALK_START)) begin
       early_valid = 1'b1;
-    end else if (push_split & walk_leaf) begin
+    end else if (push_split & push_sibling) begin
       early_valid = 1'b1;
       early_node = child_node(current, walk_push_kind, walk_push_vertical, 2'd1);
     end
diff --git a/rtl/syntax_sequencer.sv b/rtl/syntax_sequencer.sv
index e046b37..bbcbe99 100644
--- a/rtl/syntax_sequencer.sv
+++ b/rtl/syntax_sequencer.sv
@@ -80,6 +80,7 @@ module syntax_sequencer (
   output logic [5:0]   first_lcu_y,
   output logic [6:0]   pic_width_lcu,
   output logic [9:0]   pic_height8,
+  output logic         intra_slice,
   output logic         walk_start,
   output logic         walk_take,
   output logic         walk_push,
@@ -348,28 +349,63 @@ module syntax_sequencer (
     return child;
   endfunction
 
+  // PICTURE BOTTOM
+  // A coded split at the picture bottom is of an I slice's root or of a 128x64 node, both in the last LCU row. Its
+  // first child, when it crosses too, is halved in height implicitly down to the largest power of two within the
+  // rows of pic_height8[2:0], as the walker does. The walker's LCU is the one in decode while a node splits.
+  logic       bottom_root;
+  logic       bottom_large;
+  logic [2:0] bottom_fit;
+
+  assign bottom_root = (state.node.log2_width == 3'd7) & (state.node.log2_height == 3'd7)
+                     & (next_lcu_y == pic_height8[9:4]);
+  assign bottom_large = (state.node.log2_width == 3'd7) & (state.node.log2_height == 3'd6)
+                      & (state.node.y[4] | ~pic_height8[3]);
+  assign bottom_fit = pic_height8[2] ? 3'd5 : pic_height8[1] ? 3'd4 : 3'd3;
+
+  function automatic node_t fitted_child(input node_t node, input logic [1:0] kind, input logic vertical);
+    node_t child;
+    child = first_child(node, kind, vertical);
+    if ((bottom_large | (bottom_root & ~pic_height8[3])) & (child.log2_height > bottom_fit)) begin
+      child.mtt_depth = child.mtt_depth + (child.log2_height - bottom_fit);
+      child.log2_height = bottom_fit;
+    end
+    return child;
+  endfunction
+
   // SPLIT OPTIONS AHEAD OF THE INDEX PATH
   // The splits of the node in decode live in its state. Those of each possible first child are derived from the
-  // registered node beside the transition, so that a split only selects them.
+  // registered node beside the transition, so that a split only selects them. So are the first children of the
+  // splits that can meet the picture bottom.
+  node_t      child_qt;
+  node_t      child_bt [2];
   logic [4:0] child_allow_qt;
   logic [4:0] child_allow_bt [2];           // horizontal, vertical
   logic [4:0] child_allow_eqt [2];
 
   always_comb begin
-    child_allow_qt = split_allow(first_child(state.node, SPLIT_QT, 1'b0));
+    child_qt = fitted_child(state.node, SPLIT_QT, 1'b0);
+    child_allow_qt = split_allow(child_qt);
     for (int direction = 0; direction < 2; direction++) begin
-      child_allow_bt[direction] = split_allow(first_child(state.node, SPLIT_BT, 1'(direction)));
+      child_bt[direction] = fitted_child(state.node, SPLIT_BT, 1'(direction));
+      child_allow_bt[direction] = split_allow(child_bt[direction]);
       child_allow_eqt[direction] = split_allow(first_child(state.node, SPLIT_EQT, 1'(direction)));
     end
   end
 
   // Splits of the walker's node, registered. A take waits for that node's neighbor entries, which are ready two
-  // cycles after the node is written, so the register always holds the node that is taken.
+  // cycles after the node is written, so the register always holds the node that is taken. A 128x64 node codes
+  // bet_split_flag only inside the picture, which is when it is the upper one and the last LCU row has 64 lines or
+  // more; at the bottom it codes split_dir_flag alone, with no split option set.
   logic [4:0] next_allow;
+  logic       next_large_inside;
+
+  assign next_large_inside = (next_log2_width == 3'd7) & (next_log2_height == 3'd6) & ~next_y[4] & pic_height8[3];
 
   always_ff @(posedge clk) begin
     next_allow <= split_allow('{x: next_x, y: next_y, log2_width: next_log2_width, log2_height: next_log2_height,
-                                qt_depth: next_qt_depth, mtt_depth: next_mtt_depth});
+                                qt_depth: next_qt_depth, mtt_depth: next_mtt_depth})
+                | {3'd0, next_large_inside, next_large_inside};
   end
 
   // cons_pred_mode_flag follows a binary split of 64 pixels or an extended-quad split of 128 outside I slices,
@@ -385,7 +421,8 @@ module syntax_sequencer (
   assign cons_after_eqt = cons_open & (node_area == 4'd7);
 
   // CONTEXT INDEX OF A STATE
-  // Resident contexts are 0..42, bank contexts 64 + 16 bank + 2 word + slot.
+  // Resident contexts are 0..43, bank contexts 64 + 16 bank + 2 word + slot. The only 128-wide node with a split
+  // direction is 128x64.
   function automatic logic [6:0] context_index(input state_t s);
     logic [1:0] count;
     logic       small_block;
@@ -398,7 +435,8 @@ module syntax_sequencer (
       P_QT:         return 7'd6 + {5'd0, count};
       P_BET:        return 7'd9 + {5'd0, count} + (small_block ? 7'd3 : 7'd0);
       P_SPLIT_TYPE: return (s.node.mtt_depth == 3'd0) ? 7'd15 : 7'd16;
-      P_SPLIT_DIR:  return (s.node.log2_width == s.node.log2_height) ? 7'd17
+      P_SPLIT_DIR:  return (s.node.log2_width == 3'd7) ? 7'd43
+                         : (s.node.log2_width == s.node.log2_height) ? 7'd17
                          : (s.node.log2_width > s.node.log2_height) ? 7'd18 : 7'd19;
       P_CONS:       return 7'd42;
       P_SKIP:       return 7'd20 + {6'd0, s.left_skip} + {6'd0, s.above_skip};
@@ -481,6 +519,10 @@ module syntax_sequencer (
       m.s.phase = P_QT;
     end else if (m.s.allow[3:0] != 4'd0) begin
       m.s.phase = P_BET;
+    end else if ((m.s.node.log2_width == 3'd7) & (m.s.node.log2_height == 3'd6)) begin
+      // 128x64 at the bottom
+      m.s.phase = P_SPLIT_DIR;
+      m.s.split_eqt = 1'b0;
     end else begin
       m = leaf_node(m);
     end
@@ -493,11 +535,19 @@ module syntax_sequencer (
     m.e.push_kind = kind;
     m.e.push_vertical = vertical;
     m.e.push_cons = {m.s.intra_only, m.s.inter_only};
-    m.s.node = first_child(m.s.node, kind, vertical);
     case (kind)
-      SPLIT_QT: m.s.allow = child_allow_qt;
-      SPLIT_BT: m.s.allow = child_allow_bt[vertical];
-      default:  m.s.allow = child_allow_eqt[vertical];
+      SPLIT_QT: begin
+        m.s.node = child_qt;
+        m.s.allow = child_allow_qt;
+      end
+      SPLIT_BT: begin
+        m.s.node = child_bt[vertical];
+        m.s.allow = child_allow_bt[vertical];
+      end
+      default: begin
+        m.s.node = first_child(m.s.node, kind, vertical);
+        m.s.allow = child_allow_eqt[vertical];
+      end
     endcase
     m = enter_node(m);
     return m;
@@ -1198,6 +1248,7 @@ module syntax_sequencer (
   assign last_lcu = (lcu_done == lcu_count);
 
   // WALKER EVENTS
+  assign intra_slice = (slice_type == 2'd0);
   assign walk_take = events.take;
   assign walk_push = events.push;
   assign walk_push_kind = events.push_kind;
diff --git a/design.json b/design.json
index 6c9b5be..aedeb93 100644
--- a/design.json
+++ b/design.json
@@ -62,6 +62,7 @@
       "+test=repeat",
       "+test=edge",
       "+test=small",
+      "+test=lower_edge",
       "+test=errors",
       "+test=coef_stall",
       "+test=registers",
diff --git a/model/avs3_model.py b/model/avs3_model.py
index 34215a7..31b930f 100644
--- a/model/avs3_model.py
+++ b/model/avs3_model.py
@@ -127,7 +127,7 @@ RESIDENT_CONTEXTS = [
     ('SAO_FLAG', 3), ('ALF_FLAG', 3), ('QT', 3), ('BET', 6), ('SPLIT_TYPE', 2), ('SPLIT_DIR', 3),
     ('SKIP', 3), ('DIRECT', 2), ('INTRA', 3), ('UMVE', 1), ('AFFINE', 3), ('DT', 1),
     ('MPM_FLAG', 1), ('MPM_IDX', 1), ('INTER_DIR', 2), ('CTP', 1), ('CBF_U', 1), ('CBF_V', 1), ('CBF_Y', 2),
-    ('CONS', 1),
+    ('CONS', 1), ('SPLIT_DIR_LARGE', 1),
 ]
 
 # bank -> words, each word (slot 0, slot 1)
@@ -167,6 +167,7 @@ INITIAL_CONTEXTS = {
     'CBF_V': [(10240, 1)],
     'CBF_Y': [(22528, 1), (14336, 1)],
     'CONS': [(16384, 1)],
+    'SPLIT_DIR_LARGE': [(16384, 1)],
     'CHROMA': [(20480, 1), (12288, 1)],
     'QP_DELTA': [(8192, 3), (12288, 3), (16384, 3)],
     'REF': [(14336, 1), (12288, 1)],
@@ -630,17 +631,32 @@ class SliceDecoder:
         if above.log2_width == 2 and log2(w) > 2:
             self.stats['split_above_4wide'] += 1
 
-    def coding_tree(self, x, y, w, h, qt_depth, mtt_depth, cons):
-        if y >= self.pic_height:
-            return
-        if y + h > self.pic_height:
-            for child in child_nodes(x, y, w, h, 'QT'):
-                self.coding_tree(*child, qt_depth + 1, mtt_depth, cons)
-            return
+    def boundary_split(self, x, y, w, h):
+        # Only the root's boundary split gives a 128x64 node that crosses the edge.
+        if (w, h) == (LCU_SIZE, LCU_SIZE // 2):
+            split = 'BT_VER' if self.flag('split_dir_flag', ('SPLIT_DIR_LARGE', 0)) else 'BT_HOR'
+            self.stats['crossing_' + split[3:].lower()] += 1
+            return split
+        if (w, h) == (LCU_SIZE, LCU_SIZE) and self.command.slice_type == SLICE_I:
+            self.count_above_read(x, y)
+            n = self.split_neighbor_count(x, y, w, h)
+            self.count_small_neighbors(x, y, w, h)
+            split = 'QT' if self.flag('qt_split_flag', ('QT', n)) else 'NONE'
+            self.stats['root_quad' if split == 'QT' else 'root_whole'] += 1
+            return split
+        return 'BT_HOR'
 
-        self.phase = 'partition'
-        options = split_options(w, h, qt_depth, mtt_depth)
-        self.node = (x, y, w, h, qt_depth, mtt_depth, options)
+    def large_split(self, x, y, w, h):
+        self.count_above_read(x, y)
+        n = self.split_neighbor_count(x, y, w, h)
+        self.count_small_neighbors(x, y, w, h)
+        split = 'NONE'
+        if self.flag('bet_split_flag', ('BET', n)):
+            split = 'BT_VER' if self.flag('split_dir_flag', ('SPLIT_DIR_LARGE', 0)) else 'BT_HOR'
+        self.stats['large_' + ('whole' if split == 'NONE' else split[3:].lower())] += 1
+        return split
+
+    def inside_split(self, x, y, w, h, mtt_depth, options):
         self.count_above_read(x, y)
         n = self.split_neighbor_count(x, y, w, h)
         if any(options):
@@ -666,6 +682,21 @@ class SliceDecoder:
                 else:
                     vertical = int(ver_ok)
                 split = ('EQT_' if eqt else 'BT_') + ('VER' if vertical else 'HOR')
+        return split
+
+    def coding_tree(self, x, y, w, h, qt_depth, mtt_depth, cons):
+        if y >= self.pic_height:
+            return
+
+        self.phase = 'partition'
+        options = split_options(w, h, qt_depth, mtt_depth)
+        self.node = (x, y, w, h, qt_depth, mtt_depth, options)
+        if y + h > self.pic_height:
+            split = self.boundary_split(x, y, w, h)
+        elif (w, h) == (LCU_SIZE, LCU_SIZE // 2):
+            split = self.large_split(x, y, w, h)
+        else:
+            split = self.inside_split(x, y, w, h, mtt_depth, options)
 
         if self.command.slice_type != SLICE_I and cons == CONS_NONE and decides_cons(split, w, h):
             cons = CONS_INTRA if self.flag('cons_pred_mode_flag', ('CONS', 0)) else CONS_INTER
@@ -858,7 +889,8 @@ class SliceDecoder:
 STAT_KEYS = ['lcu_context', 'lcu_bypass', 'lcu_bypass_cycles', 'partition_context',
              'cu_context', 'cu_bypass', 'cu_bypass_cycles', 'end_terminate', 'cus', 'handoffs', 'records',
              'long_residuals', 'cons_flags', 'cus_4px', 'cons_intra', 'small_b_inter', 'split_left_4high',
-             'split_above_4wide']
+             'split_above_4wide', 'root_whole', 'root_quad', 'crossing_hor', 'crossing_ver', 'large_whole',
+             'large_hor', 'large_ver']
 
 
 def lcu_cycle_estimate(stats):
diff --git a/model/check_model.py b/model/check_model.py
index fcc938b..44edad8 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -8,7 +8,8 @@ sys.dont_write_bytecode = True
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from avs3_model import (  # noqa: E402
-    ArithmeticDecoder, check_case, child_nodes, decides_cons, pack_context, split_options)
+    ArithmeticDecoder, Case, check_case, child_nodes, decides_cons, pack_context, split_options, LCU_SIZE, SLICE_I,
+    SLICE_P)
 from stream_generator import ArithmeticEncoder  # noqa: E402
 
 
@@ -91,6 +92,56 @@ def partition_rules():
     return problems
 
 
+def boundary_rules():
+    # The crossing nodes of every height remainder, with both outcomes of the coded boundary bin. Crossing nodes are
+    # 64 or 128 wide and at least 16 high, so none of them codes cons_pred_mode_flag. A BT hor of a crossing 128x64
+    # node leaves a 128x8 node inside exactly when its inside rows are not a multiple of 16, the generator's test.
+    problems = []
+    for remainder in range(8, LCU_SIZE, 8):
+        for slice_type, choices in ((SLICE_I, ('QT', 'NONE')), (SLICE_P, ('BT_HOR', 'BT_VER'))):
+            for choice in choices:
+                inside = []
+                stack = [(0, 0, LCU_SIZE, LCU_SIZE, 0, 0)]
+                while stack:
+                    x, y, w, h, qt_depth, mtt_depth = stack.pop()
+                    if y >= remainder:
+                        continue
+                    if y + h <= remainder:
+                        inside.append((w, h, qt_depth, mtt_depth))
+                        continue
+                    if h < 16 or w not in (64, 128) or w * h < 1024:
+                        problems.append(f'height remainder {remainder}: {w}x{h} node crosses the edge')
+                    coded = (w, h) == (LCU_SIZE, LCU_SIZE // 2) or ((w, h) == (LCU_SIZE, LCU_SIZE)
+                                                                   and slice_type == SLICE_I)
+                    split = choice if coded else 'BT_HOR'
+                    if split == 'NONE':
+                        continue
+                    for child in child_nodes(x, y, w, h, split):
+                        deeper = split == 'QT'
+                        stack.append((*child, qt_depth + deeper, mtt_depth + (not deeper)))
+                where = f'height remainder {remainder}, slice type {slice_type}, {choice}'
+                for w, h, qt_depth, mtt_depth in inside:
+                    if mtt_depth and split_options(w, h, qt_depth, mtt_depth).qt:
+                        problems.append(f'{where}: quad split allowed at {w}x{h} below a boundary split')
+                narrow = any((w, h) == (LCU_SIZE, 8) for w, h, _, _ in inside)
+                crossing_large = slice_type == SLICE_P and remainder != LCU_SIZE // 2
+                if choice == 'BT_HOR' and crossing_large:
+                    if narrow != bool(remainder % (LCU_SIZE // 2) % 16):
+                        problems.append(f'{where}: 128x8 node inside {narrow}')
+                elif narrow:
+                    problems.append(f'{where}: 128x8 node inside')
+    return problems
+
+
+def narrow_units(directory):
+    # CU records of 128x8, which the generator must never write
+    count = 0
+    for record in Case(directory).records:
+        if record >> 124 == 2 and (record >> 99 & 7, record >> 96 & 7) == (7, 3):
+            count += 1
+    return count
+
+
 def main():
     parser = argparse.ArgumentParser(description='Self-test of the reference model and the written cases.')
     parser.add_argument('--cases', default='tests/cases')
@@ -111,6 +162,12 @@ def main():
     print(f'partition rules: {len(problems)} problems')
     failures += len(problems) > 0
 
+    problems = boundary_rules()
+    for problem in problems[:10]:
+        print('boundary rules FAIL:', problem)
+    print(f'boundary rules: {len(problems)} problems')
+    failures += len(problems) > 0
+
     directories = sorted(os.path.join(arguments.cases, name) for name in os.listdir(arguments.cases)
                          if os.path.isdir(os.path.join(arguments.cases, name)))
     if not directories:
@@ -124,6 +181,9 @@ def main():
             ok = False
         print(f'{directory}: {"PASS" if ok else "FAIL"}')
         failures += not ok
+        if ok and narrow_units(directory):
+            print(f'{directory}: {narrow_units(directory)} CUs of 128x8 inside the picture')
+            failures += 1
 
     print('check_model:', 'PASS' if failures == 0 else 'FAIL')
     sys.exit(1 if failures else 0)
diff --git a/model/stream_generator.py b/model/stream_generator.py
index 34c2c9e..3367df6 100644
--- a/model/stream_generator.py
+++ b/model/stream_generator.py
@@ -172,17 +172,27 @@ SPLIT_NAMES = ('QT', 'BT_HOR', 'BT_VER', 'EQT_HOR', 'EQT_VER')
 
 # chance that a node is not split, by node area
 LEAF_CHANCE = {
-    'mixed': {16384: 0.0, 4096: 0.1, 2048: 0.1, 1024: 0.12, 512: 0.2, 256: 0.4, 128: 0.7},
-    'flags': {16384: 0.0, 4096: 0.25, 2048: 0.3, 1024: 0.4, 512: 0.5, 256: 0.6, 128: 0.8, 64: 0.8, 32: 0.8},
-    'repeat': {16384: 0.0, 4096: 0.1, 2048: 0.2, 1024: 0.3, 512: 0.4, 256: 0.5, 128: 0.7, 64: 0.8, 32: 0.8},
-    'small': {16384: 0.05, 4096: 0.3, 2048: 0.4, 1024: 0.5, 512: 0.5, 256: 0.6, 128: 0.8, 64: 0.85, 32: 0.85},
-    'mixed4': {16384: 0.0, 4096: 0.05, 2048: 0.05, 1024: 0.1, 512: 0.1, 256: 0.25, 128: 0.55, 64: 0.7, 32: 0.7},
+    'mixed': {16384: 0.0, 8192: 0.05, 4096: 0.1, 2048: 0.1, 1024: 0.12, 512: 0.2, 256: 0.4, 128: 0.7},
+    'flags': {16384: 0.0, 8192: 0.25, 4096: 0.25, 2048: 0.3, 1024: 0.4, 512: 0.5, 256: 0.6, 128: 0.8, 64: 0.8,
+              32: 0.8},
+    'repeat': {16384: 0.0, 8192: 0.1, 4096: 0.1, 2048: 0.2, 1024: 0.3, 512: 0.4, 256: 0.5, 128: 0.7, 64: 0.8,
+               32: 0.8},
+    'small': {16384: 0.05, 8192: 0.2, 4096: 0.3, 2048: 0.4, 1024: 0.5, 512: 0.5, 256: 0.6, 128: 0.8, 64: 0.85,
+              32: 0.85},
+    'mixed4': {16384: 0.0, 8192: 0.0, 4096: 0.05, 2048: 0.05, 1024: 0.1, 512: 0.1, 256: 0.25, 128: 0.55, 64: 0.7,
+               32: 0.7},
 }
 LEAF_CHANCE['skip'] = LEAF_CHANCE['small']
-LEAF_CHANCE['wide'] = {16384: 0.6, 4096: 0.95, 2048: 0.9, 1024: 0.9, 512: 0.9, 256: 0.9, 128: 0.9}
+LEAF_CHANCE['wide'] = {16384: 0.6, 8192: 0.8, 4096: 0.95, 2048: 0.9, 1024: 0.9, 512: 0.9, 256: 0.9, 128: 0.9}
 LEAF_CHANCE['intra'] = LEAF_CHANCE['small']
 LEAF_CHANCE['edge4'] = LEAF_CHANCE['small']
 
+# Kinds of the last LCU row that set the coded boundary choices: a 128x64 node kept whole or split horizontally or
+# vertically, and in an I slice the crossing LCU kept whole (lower_whole) or quad split (every other kind).
+LOWER_KINDS = ('lower_whole', 'lower_split', 'lower_hor', 'lower_ver')
+for name in LOWER_KINDS:
+    LEAF_CHANCE[name] = LEAF_CHANCE['small']
+
 SPLIT_WEIGHTS = {
     'mixed': {'QT': 3, 'BT_HOR': 1, 'BT_VER': 1, 'EQT_HOR': 1, 'EQT_VER': 1},
     'repeat': {'QT': 1, 'BT_HOR': 3, 'BT_VER': 3, 'EQT_HOR': 0.5, 'EQT_VER': 0.5},
@@ -201,7 +211,7 @@ SMALL_SHARE_RANGE = (0.4, 0.6)
 EIGHT_PIXEL_KINDS = ('mixed', 'wide', 'intra8', 'skip8')
 
 # Directed kinds follow a pattern of their own and have no CU count range.
-DIRECTED_KINDS = ('intra8', 'skip8', 'skip4', 'inter4', 'wide4', 'edge4')
+DIRECTED_KINDS = ('intra8', 'skip8', 'skip4', 'inter4', 'wide4', 'edge4') + LOWER_KINDS
 
 
 def smallest_child_side(x, y, w, h, split):
@@ -225,7 +235,26 @@ def directed_split(kind, rng, node, origin, pic_height, allowed):
     x, y, w, h = node
     x0, y0 = origin
     if kind in ('intra8', 'skip8'):
-        return 'QT' if 'QT' in allowed else 'NONE'
+        # Below a boundary split no quad split is left, so binary splits halve the longer side instead.
+        if 'QT' in allowed:
+            return 'QT'
+        halves = ('BT_VER', 'BT_HOR') if w >= h else ('BT_HOR', 'BT_VER')
+        if w * h > 64:
+            for name in halves:
+                if name in allowed:
+                    return name
+        return 'NONE'
+
+    if kind in LOWER_KINDS:
+        if (w, h) != (LCU_SIZE, LCU_SIZE // 2):
+            return None
+        if kind == 'lower_hor':
+            return 'BT_HOR'
+        if kind == 'lower_ver':
+            return 'BT_VER'
+        if kind == 'lower_whole':
+            return 'NONE'
+        return rng.choice(allowed)
 
     if kind in ('skip4', 'inter4'):
         # every other 32x32 region in both directions holds tiny CUs, the others are coded whole or halved
@@ -269,21 +298,40 @@ def directed_split(kind, rng, node, origin, pic_height, allowed):
     return None
 
 
-def plan_tree(kind, rng, lcu_x, lcu_y, pic_height):
+def boundary_split(kind, rng, node, pic_height, slice_type):
+    x, y, w, h = node
+    if (w, h) == (LCU_SIZE, LCU_SIZE // 2):
+        # A conforming encoder never leaves a 128x8 node inside the picture.
+        if (pic_height - y) % 16:
+            return 'BT_VER'
+        if kind in ('lower_hor', 'lower_ver'):
+            return 'BT_' + kind[-3:].upper()
+        if kind in ('intra8', 'skip8'):
+            return 'BT_VER'
+        return rng.choice(['BT_HOR', 'BT_VER'])
+    if (w, h) == (LCU_SIZE, LCU_SIZE) and slice_type == SLICE_I:
+        if kind in LOWER_KINDS:
+            return 'NONE' if kind == 'lower_whole' else 'QT'
+        if kind in LEAF_CHANCE and rng.random() < LEAF_CHANCE[kind][w * h]:
+            return 'NONE'
+        return 'QT'
+    return 'BT_HOR'
+
+
+def plan_tree(kind, rng, lcu_x, lcu_y, pic_height, slice_type):
     plan = {}
     leaves = []
     x0 = lcu_x * LCU_SIZE
     y0 = lcu_y * LCU_SIZE
 
-    def walk(x, y, w, h, qt_depth, mtt_depth):
-        if y >= pic_height:
-            return
+    def choose_split(x, y, w, h, qt_depth, mtt_depth):
         if y + h > pic_height:
-            for child in child_nodes(x, y, w, h, 'QT'):
-                walk(*child, qt_depth + 1, mtt_depth)
-            return
-        options = split_options(w, h, qt_depth, mtt_depth)
-        allowed = [name for name, ok in zip(SPLIT_NAMES, options) if ok]
+            return boundary_split(kind, rng, (x, y, w, h), pic_height, slice_type)
+        if (w, h) == (LCU_SIZE, LCU_SIZE // 2):
+            allowed = ['BT_HOR', 'BT_VER']
+        else:
+            options = split_options(w, h, qt_depth, mtt_depth)
+            allowed = [name for name, ok in zip(SPLIT_NAMES, options) if ok]
         if kind in EIGHT_PIXEL_KINDS:
             allowed = [name for name in allowed if smallest_child_side(x, y, w, h, name) >= 8]
         split = directed_split(kind, rng, (x, y, w, h), (x0, y0), pic_height, allowed)
@@ -295,6 +343,12 @@ def plan_tree(kind, rng, lcu_x, lcu_y, pic_height):
                 split = rng.choices(allowed, [weights[name] for name in allowed])[0]
         if split != 'NONE' and split not in allowed:
             raise AssertionError(f'{kind}: {split} is not allowed at {w}x{h} depth {qt_depth}, {mtt_depth}')
+        return split
+
+    def walk(x, y, w, h, qt_depth, mtt_depth):
+        if y >= pic_height:
+            return
+        split = choose_split(x, y, w, h, qt_depth, mtt_depth)
         plan[(x, y, w, h)] = split
         if split == 'NONE':
             leaves.append((w, h))
@@ -355,6 +409,8 @@ KIND_CHANCES['intra'] = KIND_CHANCES['small']
 KIND_CHANCES['wide'] = KIND_CHANCES['skip']
 KIND_CHANCES['wide4'] = KIND_CHANCES['skip4']
 KIND_CHANCES['edge4'] = KIND_CHANCES['flags']
+for name in LOWER_KINDS:
+    KIND_CHANCES[name] = KIND_CHANCES['small']
 
 
 def random_mvd(rng):
@@ -396,7 +452,7 @@ class SliceWriter(SliceDecoder):
     def lcu(self, index, lcu_x, lcu_y):
         self.lcu_index = index
         self.kind = self.kinds[index]
-        self.plan = plan_tree(self.kind, self.rng, lcu_x, lcu_y, self.pic_height)
+        self.plan = plan_tree(self.kind, self.rng, lcu_x, lcu_y, self.pic_height, self.command.slice_type)
         super().lcu(index, lcu_x, lcu_y)
 
     # ELEMENT VALUES
@@ -631,6 +687,8 @@ def case_workload(rng):
         SliceSpec(SLICE_B, ['mixed', 'skip8', 'mixed4', 'mixed'], 2, 32, (0, 0), ALL_TOOLS, (2, 2)),
         SliceSpec(SLICE_I, ['intra8'] * 4, 2, 32, (0, 0), ALL_TOOLS, (1, 1)),
         SliceSpec(SLICE_B, ['mixed4', 'skip8'], 2, 16, (0, 0), ALL_TOOLS, (2, 2)),
+        # last LCU row of a 7680x4320 picture, 96 lines high
+        SliceSpec(SLICE_B, ['mixed', 'skip8', 'mixed4', 'mixed'] * 15, 60, 540, (0, 33), ALL_TOOLS, (2, 2)),
     ]
     generated = [generate_slice(spec, rng, index) for index, spec in enumerate(slices)]
 
@@ -738,6 +796,59 @@ def case_short(rng):
     return [generate_slice(spec, rng, index) for index, spec in enumerate(slices)]
 
 
+# Picture sizes of the last LCU row: (pic_width_lcu, pic_height8, first LCU column). The small pictures start the
+# slice one LCU above the last row, over the row's last LCU, so that its split contexts see an above neighbor.
+LOWER_PICTURES = [(60, 540, 57), (30, 270, 0), (15, 135, 7), (1, 17, None), (2, 18, None), (2, 20, None),
+                  (3, 24, None)]
+
+# Boundary kinds of the last row by slice type and by the remainder of the picture height: the I slice codes
+# qt_split_flag at every crossing LCU, a P or B slice split_dir_flag at a crossing 128x64 node and bet_split_flag
+# at an inside one.
+LOWER_KINDS_I = ['lower_split', 'lower_whole']
+LOWER_KINDS_INTER = {96: ['lower_whole', 'lower_hor', 'lower_ver'], 112: ['lower_whole', 'lower_hor', 'lower_ver'],
+                     64: ['lower_whole', 'lower_hor', 'lower_ver'], 56: ['lower_ver'], 8: ['lower_ver'],
+                     16: ['lower_hor', 'lower_ver'], 32: ['lower_hor', 'lower_ver']}
+
+# Boundary choices that each remainder offers, by the model's counts
+LOWER_CHOICES_I = ('root_whole', 'root_quad')
+LOWER_CHOICES_INTER = {96: ('crossing_hor', 'crossing_ver', 'large_whole', 'large_hor', 'large_ver'),
+                       112: ('crossing_hor', 'crossing_ver', 'large_whole', 'large_hor', 'large_ver'),
+                       64: ('large_whole', 'large_hor', 'large_ver'), 56: ('crossing_ver',), 8: ('crossing_ver',),
+                       16: ('crossing_hor', 'crossing_ver'), 32: ('crossing_hor', 'crossing_ver')}
+
+
+def case_lower_edge(rng):
+    slices = []
+    for picture, (width, height8, column) in enumerate(LOWER_PICTURES):
+        remainder = 8 * height8 % LCU_SIZE
+        row = 8 * height8 // LCU_SIZE
+        for slice_type, num_ref in ((SLICE_I, (1, 1)), (SLICE_P, (2, 1)), (SLICE_B, (2, 2))):
+            kinds = LOWER_KINDS_I if slice_type == SLICE_I else LOWER_KINDS_INTER[remainder]
+            # Rotating the order gives each choice neighbors of both kinds, so its bins take several contexts.
+            turn = (picture + slice_type) % len(kinds)
+            kinds = kinds[turn:] + kinds[:turn]
+            if column is None:
+                spec = SliceSpec(slice_type, ['small'] + kinds, len(kinds), height8, (len(kinds) - 1, row - 1),
+                                 ALL_TOOLS, num_ref)
+            else:
+                first = min(column, width - len(kinds))
+                spec = SliceSpec(slice_type, kinds, width, height8, (first, row), ALL_TOOLS, num_ref)
+            slices.append(generate_slice(spec, rng, len(slices)))
+
+    # Every boundary choice of every height and slice type must be taken.
+    for generated in slices:
+        remainder = 8 * generated.command.pic_height8 % LCU_SIZE
+        if generated.command.slice_type == SLICE_I:
+            wanted = LOWER_CHOICES_I
+        else:
+            wanted = LOWER_CHOICES_INTER[remainder]
+        for choice in wanted:
+            if not sum(stats[choice] for stats in generated.lcu_stats):
+                raise AssertionError(f'lower_edge: no {choice} at height {8 * generated.command.pic_height8}, '
+                                     f'slice type {generated.command.slice_type}')
+    return slices
+
+
 CASES = {
     'workload': case_workload,
     'flags': case_flags,
@@ -746,6 +857,7 @@ CASES = {
     'errors': case_errors,
     'short': case_short,
     'small': case_small,
+    'lower_edge': case_lower_edge,
 }
 
 
@@ -796,7 +908,8 @@ def case_details(slices):
     top_banks = [0] * 8
     ages = [0] * 4
     totals = dict(cus=0, cus_4px=0, cons_flags=0, cons_intra=0, small_b_inter=0, split_left_4high=0,
-                  split_above_4wide=0, above_age_4wide=0, above_two_recent=0)
+                  split_above_4wide=0, above_age_4wide=0, above_two_recent=0, root_whole=0, root_quad=0,
+                  crossing_hor=0, crossing_ver=0, large_whole=0, large_hor=0, large_ver=0)
     cons_by_type = {}
     estimates = []
     for generated in slices:
@@ -825,7 +938,10 @@ def case_details(slices):
              '  above reads by bank ' + ' '.join(f'{count:5d}' for count in banks)
              + '   at an LCU top ' + ' '.join(f'{count:4d}' for count in top_banks),
              f'  above entries written 1, 2, 3 CUs back {ages[1]}, {ages[2]}, {ages[3]}; 2 or 3 back by a 4-wide CU '
-             f'{totals["above_age_4wide"]}; column written twice in the last 3 CUs {totals["above_two_recent"]}']
+             f'{totals["above_age_4wide"]}; column written twice in the last 3 CUs {totals["above_two_recent"]}',
+             f'  crossing LCU of an I slice whole/quad {totals["root_whole"]}/{totals["root_quad"]}, crossing 128x64 '
+             f'hor/ver {totals["crossing_hor"]}/{totals["crossing_ver"]}, inside 128x64 whole/hor/ver '
+             f'{totals["large_whole"]}/{totals["large_hor"]}/{totals["large_ver"]}']
     by_kind = {}
     for kind, estimate in estimates:
         by_kind.setdefault(kind, []).append(estimate)
diff --git a/scripts/run_bench.sh b/scripts/run_bench.sh
index b5447b7..ee67e2b 100755
--- a/scripts/run_bench.sh
+++ b/scripts/run_bench.sh
@@ -8,7 +8,7 @@ CU_GAP_LIMIT=3
 BUILD=${BENCH_BUILD:-build/tb}
 TOP=avs3_syntax_decoder_tb
 
-RUNS=(workload flags repeat edge errors small queue_order coef_stall registers core_reset ahb_reset crossing)
+RUNS=(workload flags repeat edge errors small lower_edge queue_order coef_stall registers core_reset ahb_reset crossing)
 
 BENCH_FILES=(
   tb/avs3_tb_pkg.sv
diff --git a/tb/avs3_core_checks.sv b/tb/avs3_core_checks.sv
index 7cfd032..d6111e6 100644
--- a/tb/avs3_core_checks.sv
+++ b/tb/avs3_core_checks.sv
@@ -68,7 +68,7 @@ module avs3_core_checks (
   localparam int RELOAD_CYCLES = 8;          // seven words of bank 3, each usable two cycles after its read
   localparam int B1_PER_CU = 2;
   localparam int FAIL_PRINTS = 3;            // per check
-  localparam int RESIDENT_COUNT = 43;
+  localparam int RESIDENT_COUNT = 44;
 
   typedef enum int {ABOVE, LINE, NODE, WRITEBACK, INIT, FIRST_BIN, CONTEXT, B1, CLASS, LEFT, ORDER, DRAIN, BANKS,
                     DIRECTED, B4, QUEUE_ORDER, CHECK_COUNT} check_t;
@@ -106,9 +106,10 @@ module avs3_core_checks (
                                    16384,
                                    10240, 10240,
                                    22528, 14336,
+                                   16384,
                                    16384};
     int rates [RESIDENT_COUNT] = '{1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 0, 0, 0, 1, 1, 1, 1, 1,
-                                   2, 2, 2, 2, 2, 0, 1, 1, 1, 0, 1, 1, 1, 1, 1};
+                                   2, 2, 2, 2, 2, 0, 1, 1, 1, 0, 1, 1, 1, 1, 1, 1};
     if (index >= RESIDENT_COUNT)
       return 32'd0;
     return context_value(values[index], rates[index]);
diff --git a/tb/avs3_syntax_decoder_tb.sv b/tb/avs3_syntax_decoder_tb.sv
index 4f45526..2a25925 100644
--- a/tb/avs3_syntax_decoder_tb.sv
+++ b/tb/avs3_syntax_decoder_tb.sv
@@ -1460,7 +1460,7 @@ module avs3_syntax_decoder_tb;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     case (test_name)
-      "workload", "flags", "repeat", "edge", "errors", "small": case_name = test_name;
+      "workload", "flags", "repeat", "edge", "errors", "small", "lower_edge": case_name = test_name;
       "queue_order": case_name = "small";
       "coef_stall", "registers", "core_reset", "ahb_reset", "crossing": case_name = "short";
       default: bench_fail({"unknown test ", test_name});
@@ -1495,6 +1495,12 @@ module avs3_syntax_decoder_tb;
         test_error_recovery();
       end
       "small": test_sequence(1'b0);
+      // Implicit splits at the lower edge cost no cycles, so the CU gap limit holds here.
+      "lower_edge": begin
+        u_consumer.ready_one_in = 2;
+        u_coef.latency_max = 8;
+        test_sequence(1'b1);
+      end
       // The core checks hold line-buffer writes in this run, so its cycle counts are not checked.
       "queue_order": test_sequence(1'b0);
       "coef_stall": test_coef_stall();
diff --git a/tb/avs3_tb_pkg.sv b/tb/avs3_tb_pkg.sv
index 9a775c7..82ee756 100644
--- a/tb/avs3_tb_pkg.sv
+++ b/tb/avs3_tb_pkg.sv
@@ -244,7 +244,12 @@ package avs3_tb_pkg;
     bit handoffs_known;
     int last_count;
 
-    folder = {"tests/cases/", name, "/"};
+    // case folder, +cases=DIR for another one
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases/";
+    if (folder.len() > 0 && folder[folder.len() - 1] != "/")
+      folder = {folder, "/"};
+    folder = {folder, name, "/"};
     for (int i = 0; i <= 4 * SLICE_MAX; i++)
       slice_file[i] = '1;
     stream_file[0] = '1;
