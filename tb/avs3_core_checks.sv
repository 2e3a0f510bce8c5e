module avs3_core_checks (
  input logic        clk,
  input logic        reset,

  // slice control
  input logic        context_init,
  input logic        context_init_done,
  input logic        engine_abort,
  input logic        slice_done,
  input logic [3:0]  slice_error,
  input logic        lcu_start,
  input logic [5:0]  first_lcu_x,
  input logic [5:0]  first_lcu_y,
  input logic [6:0]  pic_width_lcu,
  input logic [9:0]  pic_height8,

  // engine
  input logic        bin_go,
  input logic        bin_first,
  input logic [2:0]  current_kind,
  input logic [6:0]  current_index,
  input logic        current_refetch,
  input logic [31:0] current_context,
  input logic        residual_cycle,
  input logic        handoff_start,
  input logic        writeback_valid,
  input logic [6:0]  writeback_index,
  input logic [31:0] writeback_value,

  // working set and context banks
  input logic        unit_class_valid,
  input logic [2:0]  unit_class,
  input logic [2:0]  unit_log2_width,        // node in decode
  input logic [2:0]  unit_log2_height,
  input logic        chroma_unit_open,       // the unit in decode is the chroma of a chroma-tree node
  input logic [19:0] working_valid,
  input logic        working_loaded,
  input logic [3:0]  bank_read_enable,
  input logic [23:0] bank_read_address,      // bank 3 to 0, six bits each
  input logic [3:0]  bank_write_enable,
  input logic [23:0] bank_write_address,
  input logic [7:0]  bank_write_mask,
  input logic [255:0] bank_write_data,

  // neighbor unit
  input logic        node_taken,
  input logic [10:0] next_column,
  input logic [4:0]  next_row,
  input logic        above_pending,          // neighbor_above takes the read of the last cycle
  input logic        unit_pending,           // unit_read_entry takes the read of the last cycle
  input logic [20:0] neighbor_left,
  input logic [20:0] neighbor_above,
  input logic [20:0] unit_read_entry,
  input logic        unit_write_valid,
  input logic        unit_write_ready,
  input logic [10:0] unit_write_column,
  input logic [4:0]  unit_write_row,
  input logic [2:0]  unit_write_log2_width,
  input logic [2:0]  unit_write_log2_height,
  input logic [8:0]  unit_write_flags,
  input logic [2:0]  unit_write_shape,       // intra partition shape, 0 for 2Nx2N
  input logic [23:0] unit_write_modes,       // PU 3, 2, 1, 0
  input logic [7:0]  line_enable,
  input logic [7:0]  line_write_enable,
  input logic [63:0] line_address,
  input logic [255:0] line_write_data,

  // CU gaps and header records
  input logic        core_busy,
  input logic        partition_bin,          // a partition, LCU-level or terminating bin decodes
  input logic        unit_first,             // the bin in decode is a CU's first
  input logic        unit_end,               // a unit ends, the chroma unit of a chroma-tree node included
  input logic        unit_handoff,           // the CU that ends has a residual
  input logic [1:0]  record_push,            // records entering the FIFO in the cycle, first in element 0
  input logic [2:0][127:0] record_data,
  input logic        fifo_full,
  input logic        fifo_blocked,           // the FIFO has no room for the emitter's pending item
  input logic [7:0]  gap_max_counted         // the core's own maximum of the slice
);

  localparam logic [2:0] KIND_CONTEXT = 3'd1;
  localparam logic [2:0] KIND_TERMINATE = 3'd4;
  localparam int LINE_ENTRIES = 2048;
  localparam int EDGE_MAX = 8;
  localparam int RELOAD_CYCLES = 9;          // eight words of bank 3, each usable two cycles after its read
  localparam int B1_PER_CU = 2;
  localparam int FAIL_PRINTS = 3;            // per check
  localparam int RESIDENT_COUNT = 60;

  typedef enum int {ABOVE, LINE, NODE, WRITEBACK, INIT, FIRST_BIN, CONTEXT, B1, CLASS, LEFT, ORDER, DRAIN, BANKS,
                    DIRECTED, B4, QUEUE_ORDER, REPLACE, GAP, CHECK_COUNT} check_t;

  string check_names [CHECK_COUNT] = '{"above", "line", "node", "writeback", "init", "first_bin", "context", "b1",
                                       "class", "left", "order", "drain", "banks", "directed", "b4", "queue_order",
                                       "replace", "gap"};
  int    fails;
  int    check_fails [CHECK_COUNT];

  task automatic fail(input check_t check, input string reason);
    fails++;
    check_fails[check]++;
    if (check_fails[check] <= FAIL_PRINTS)
      $display("BENCH FAIL: core checks: %s (at %0.3f ns)", reason, $realtime);
  endtask

  // INITIAL CONTEXT VALUES
  // Typed in from the initial value table of the Contexts chapter.
  function automatic logic [31:0] context_value(input int probability, input int rate);
    return {2'(rate), 15'(probability), 15'(probability)};
  endfunction

  function automatic logic [31:0] resident_start(input int index);
    int values [RESIDENT_COUNT] = '{12288, 12288, 12288, 16384, 8192, 16384, 24576, 24576, 6144, 12288, 20480, 8192, 16384, 24576,
                                   10240, 18432, 26624, 12288, 12288, 12288, 16384, 8192, 24576, 10240, 16384, 22528, 16384, 12288,
                                   8192, 6144, 12288, 18432, 8192, 8192, 4096, 8192, 8192, 8192, 20480, 12288, 10240, 16384, 2048,
                                   16384, 24576, 10240, 10240, 22528, 16384, 16384, 16384, 16384, 16384, 16384, 24576, 16384, 16384,
                                   16384, 16384, 16384};
    int rates [RESIDENT_COUNT] = '{1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1,
                                  1, 1, 2, 2, 2, 0, 1, 1, 1, 1, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 3, 3, 3, 3, 1, 1};
    case (index)
      60:                 return context_value(16384, 1);   // split_dir_flag of a 64x128 node
      61:                 return context_value(12288, 1);   // extended AMVR flag
      62:                 return context_value(16384, 1);   // smvd_flag
      63:                 return context_value(12288, 1);   // tb_split
      72, 73, 74, 75, 76: return context_value(16384, 1);   // DT direction, even split and position
      77:                 return context_value(20480, 1);   // ipf_flag
      78:                 return context_value(16384, 1);   // TSCPM
      default: ;
    endcase
    if (index >= RESIDENT_COUNT)
      return 32'd0;
    return context_value(values[index], rates[index]);
  endfunction

  // Resident contexts beyond the first 60 take the indices that the sequencer gives them: 60 to 63, and the codes of
  // bank 0's missing words (72 to 78).
  function automatic bit resident_known(input logic [6:0] index);
    return int'(index) <= 63 || (int'(index) >= 72 && int'(index) <= 78);
  endfunction

  function automatic bit bank_context(input logic [6:0] index);
    return index[6] && int'(index[3:1]) < bank_word_count(int'(index[5:4]));
  endfunction

  // Slot 0 and slot 1 of each used word; 0 marks an unused slot.
  function automatic logic [63:0] bank_start(input int bank, input int word);
    int low;
    int high;
    int rate;
    low = 0;
    high = 0;
    rate = 1;
    case (bank)
      0: case (word)
           0: begin low = 20480; high = 12288; end
           1: begin low = 16384; high = 16384; end
           2: begin low = 16384; high = 16384; end
           3: begin low = 16384; end
           default: ;
         endcase
      1: case (word)
           0: begin low = 14336; high = 12288; end
           1: begin low = 12288; high = 10240; end
           2: begin low = 8192; high = 8192; end
           3: begin low = 12288; high = 10240; end
           4: begin low = 10240; end
           default: ;
         endcase
      2: case (word)
           0: begin low = 18432; high = 18432; rate = 0; end
           1: begin low = 14336; high = 14336; rate = 0; end
           2: begin low = 12288; high = 12288; rate = 0; end
           default: ;
         endcase
      default: case (word)
           0: begin low = 20480; high = 16384; end
           1: begin low = 12288; high = 12288; end
           2: begin low = 8192; high = 8192; end
           3: begin low = 6144; high = 6144; end
           4: begin low = 6144; high = 6144; end
           5: begin low = 6144; end
           6: begin low = 16384; high = 14336; end
           7: begin low = 12288; high = 10240; end
           default: ;
         endcase
    endcase
    return {high == 0 ? 32'd0 : context_value(high, rate), low == 0 ? 32'd0 : context_value(low, rate)};
  endfunction

  function automatic int bank_word_count(input int bank);
    return bank == 3 ? 8 : bank == 1 ? 5 : bank == 0 ? 4 : 3;
  endfunction

  // Bit of working_valid that holds a bank word
  function automatic int working_bit(input int bank, input int word);
    return bank == 0 ? word : bank == 1 ? 4 + word : bank == 2 ? 9 + word : 12 + word;
  endfunction

  // CYCLE COUNT AND SLICE STATE
  longint cycle;
  int     command_count;
  bit     slice_known;        // a command has been seen since the last core reset
  bit     init_busy;
  longint init_start;
  int     init_writes;
  int     epoch;
  int     bin_epoch;
  bit     first_bin_pending;
  bit     loaded_since_command;
  logic [19:0] read_since_command;

  // CONTEXT SHADOW
  logic [31:0] resident_shadow [128];
  logic [31:0] bank_shadow [512];            // class, bank, word, slot
  bit          shadow_valid;
  int          bin_class;
  int          values_checked;

  // Class of a CU's bank contexts. Every size shares class 0, as the Contexts chapter defines it.
  function automatic int size_class(input logic [2:0] log2_width, input logic [2:0] log2_height);
    return 0;
  endfunction

  function automatic int bank_slot(input int size_class, input logic [6:0] index);
    return size_class * 64 + int'(index[5:4]) * 16 + int'(index[3:1]) * 2 + int'(index[0]);
  endfunction

  // WORKING-SET RELOADS AND B1
  bit     tag_valid;
  int     tag;
  int     unit_size_class;
  int     class_checked;
  longint reload_start;
  int     class_changes;
  longint b1_cycles;
  int     b1_unit;
  int     b1_unit_max;

  // SLICE TRANSITIONS
  logic [19:0] adapted;                      // words of the tag class written back in this slice
  bit          end_seen;
  bit          end_mid_unit;
  bit          end_writeback;
  int          end_class;
  logic [19:0] end_adapted;
  int          end_error;
  bit          previous_known;
  bit          previous_mid_unit;
  bit          previous_writeback;
  int          previous_class;
  logic [19:0] previous_adapted;
  int          previous_error;
  int          first_unit_class;
  bit          first_unit_open;
  logic [19:0] first_unit_words;
  int          reuse_after_error;
  int          reuse_after_normal;

  // LCU TIME
  bit     lcu_pending;
  bit     lcu_running;
  int     lcu_index;
  longint lcu_cycles;
  int     lcu_units;
  int     lcu_handoffs;
  int     lcu_intra8;
  int     lcu_b1;
  longint dense_intra_max;
  int     dense_intra_count;

  // Place of the LCU in decode, in LCUs
  bit     lcu_place_known;
  int     lcu_column;
  int     lcu_row;
  int     edges_last_row;

  // A CU whose bottom edge reaches the picture's last row writes no bottom edge.
  function automatic bit unit_on_last_row();
    int bottom;
    bottom = lcu_row * 128 + int'(unit_write_row) * 4 + (1 << int'(unit_write_log2_height));
    return bottom >= int'(pic_height8) * 8;
  endfunction

  task automatic lcu_close();
    bit dense;
    dense = lcu_units == 256 && lcu_intra8 == 256 && lcu_handoffs == 256;
    $display("core checks: command %0d LCU %0d: %0d cycles, %0d CUs, %0d handoffs, %0d B1 cycles%s", command_count,
             lcu_index, lcu_cycles, lcu_units, lcu_handoffs, lcu_b1, dense ? string'(", dense intra") : string'(""));
    if (dense) begin
      dense_intra_count++;
      if (lcu_cycles > dense_intra_max)
        dense_intra_max = lcu_cycles;
    end
    lcu_running = 0;
  endtask

  // ABOVE LINE COPY
  // Updated when a CU hands its bottom edge to the neighbor unit. Each handed edge stays listed until every one of
  // its entries has been written to the line buffer.
  logic [20:0] line_copy [LINE_ENTRIES];
  bit          line_known [LINE_ENTRIES];

  typedef struct {
    int           column;
    int           units;
    bit           mixed;                   // the entries are not all the same
    logic [671:0] entries;                 // 21 bits for each 4-pixel column, first column lowest
    logic [31:0]  unwritten;
  } edge_record_t;

  edge_record_t edges [$];

  function automatic logic [20:0] edge_entry(input edge_record_t record, input int column);
    return record.entries[21 * (column - record.column) +: 21];
  endfunction

  // Prediction unit of a CU that holds the 4x4 block at (x4, y4), in 4-pixel units, in the standard's order for the
  // intra partition shapes: four horizontal strips, 2NxnU, 2NxnD, four vertical strips, nLx2N, nRx2N
  function automatic int unit_pu(input logic [2:0] shape, input int width4, input int height4, input int x4,
                                 input int y4);
    case (shape)
      3'd1:    return y4 * 4 / height4;
      3'd2:    return y4 * 4 < height4 ? 0 : 1;
      3'd3:    return y4 * 4 < height4 * 3 ? 0 : 1;
      3'd4:    return x4 * 4 / width4;
      3'd5:    return x4 * 4 < width4 ? 0 : 1;
      3'd6:    return x4 * 4 < width4 * 3 ? 0 : 1;
      default: return 0;
    endcase
  endfunction

  // Neighbor entry of the 4x4 block at (x4, y4) of the CU that ends
  function automatic logic [20:0] unit_entry(input int x4, input int y4);
    int pu;
    pu = unit_pu(unit_write_shape, 1 << (int'(unit_write_log2_width) - 2), 1 << (int'(unit_write_log2_height) - 2),
                 x4, y4);
    return {unit_write_flags[8:3], unit_write_modes[6 * pu +: 6], unit_write_flags[2:0], unit_write_log2_height,
            unit_write_log2_width};
  endfunction

  function automatic bit edge_covers(input edge_record_t record, input int column);
    return column >= record.column && column < record.column + record.units
           && record.unwritten[column - record.column];
  endfunction

  function automatic logic [31:0] all_entries(input int units);
    return units >= 32 ? '1 : (32'd1 << units) - 32'd1;
  endfunction

  // Entries that an edge writes in its next cycle, as offsets from its first column
  function automatic logic [31:0] next_chunk(input edge_record_t record);
    logic [31:0] chunk;
    int          taken;
    chunk = '0;
    taken = 0;
    for (int k = 0; k < record.units && taken < 8; k++)
      if (record.unwritten[k]) begin
        chunk[k] = 1'b1;
        taken++;
      end
    return chunk;
  endfunction

  // EDGE REPLACEMENT
  // An edge of the same first column and width as the newest queued edge takes its place. The replaced edge is
  // kept until the next cycle, so that a design that queues the new edge behind it is reported once and then
  // followed, and the other checks keep their meaning.
  bit           replace_open;             // a replacement in this cycle or the last
  bit           replaced_head;            // the replaced edge was the one being written
  edge_record_t replaced_edge;
  logic [31:0]  replace_late_mask;        // entries of the replaced edge written in the cycle of the replacement
  bit           queued_behind;            // the last handed edge took a second queue place
  edge_record_t queued_ahead;
  edge_record_t queued_new;
  int           replacements;
  int           replacements_started;
  int           replacements_late;
  int           replacements_missed;
  bit           late_writes;

  // Read in flight: the entry read from the line buffer in the last cycle
  bit          read_valid;
  int          read_column;
  bit          read_queued;
  int          read_queued_units;
  bit          read_queued_dt;
  bit          read_queued_full;
  bit          read_queued_overlap;
  bit          read_last_valid;
  int          read_last_column;
  bit          read_last_queued;
  int          read_last_queued_units;
  bit          read_last_queued_dt;
  bit          read_last_queued_full;
  bit          read_last_queued_overlap;

  // Edges that hold the entry of the read, oldest first: those queued at the read, then one handed in the cycle
  // after it. The result must be the newest one's entry, also where the line buffer holds an older one.
  logic [20:0] read_sources [$];
  logic [20:0] read_last_sources [$];
  int          read_last_queued_count;
  bit          read_stored_known;
  logic [20:0] read_stored;
  bit          read_last_stored_known;
  logic [20:0] read_last_stored;
  bit          order_due;
  logic [20:0] order_entry;
  logic [20:0] order_older [$];
  bit          order_line_known;
  logic [20:0] order_line;

  // Entries as written to the line buffer, which keeps them through a core reset
  logic [20:0] line_stored [LINE_ENTRIES];
  bit          line_stored_known [LINE_ENTRIES];

  // Result due in the next cycle
  bit          above_due;
  bit          unit_due;
  logic [20:0] expected_entry;
  int          expected_column;
  bit          above_result_valid;
  int          above_result_column;

  int above_checked;
  int unit_checked;
  int from_queue;
  int from_queue_width [8];
  int from_queue_dt;
  int from_queue_full;
  int from_queue_overlap;
  int from_incoming;
  int edges_full;
  int forwarded;
  int two_sources;
  int incoming_over_queued;
  int order_observed;
  int edge_over_line;
  int drain_holds;
  int bank_reads [8];

  // Reads that met both queue places holding their entry
  int          queued_pairs;
  int          queued_pairs_different;
  int          queued_pairs_newest;
  bit          pair_due;

  // B4: two edges wait
  bit          queue_full;
  int          queue_full_run;
  int          queue_full_run_max;

  // FORCED WRITE HOLDS
  // With +write_hold=N the write of the queue head is held in N cycles of every 16, so that edges pile up in both
  // queue places. test=queue_order takes 9. The holds add B4 cycles, so no throughput limit applies to such a run.
  int          write_hold;
  int          hold_phase;
  bit          hold_forced;
  int          hold_cycles;

  // LEFT COLUMN COPY
  // Rows of the current LCU row, written with each CU's right edge. The snapshot is what the last neighbor read
  // registered, taken before the writes of its cycle.
  logic [20:0] left_copy [32];
  bit          left_known [32];
  logic [20:0] left_snapshot [32];
  bit          left_snapshot_known [32];
  int          left_checked;

  // CU SHAPES
  int units_total;
  int units_side4;
  int units_4x4;

  string test_name;

  initial begin
    fails = 0;
    foreach (check_fails[i])
      check_fails[i] = 0;
    cycle = 0;
    command_count = 0;
    slice_known = 0;
    init_busy = 0;
    epoch = 0;
    bin_epoch = 0;
    first_bin_pending = 0;
    shadow_valid = 0;
    values_checked = 0;
    tag_valid = 0;
    class_changes = 0;
    class_checked = 0;
    b1_cycles = 0;
    b1_unit = 0;
    b1_unit_max = 0;
    adapted = '0;
    end_seen = 0;
    previous_known = 0;
    first_unit_open = 0;
    first_unit_class = -1;
    reuse_after_error = 0;
    reuse_after_normal = 0;
    lcu_pending = 0;
    lcu_running = 0;
    lcu_index = 0;
    dense_intra_max = 0;
    dense_intra_count = 0;
    lcu_place_known = 0;
    edges_last_row = 0;
    replace_open = 0;
    queued_behind = 0;
    replacements = 0;
    replacements_started = 0;
    replacements_late = 0;
    replacements_missed = 0;
    read_valid = 0;
    read_last_valid = 0;
    above_due = 0;
    unit_due = 0;
    above_result_valid = 0;
    above_checked = 0;
    unit_checked = 0;
    from_queue = 0;
    foreach (from_queue_width[i])
      from_queue_width[i] = 0;
    from_queue_dt = 0;
    from_queue_full = 0;
    from_queue_overlap = 0;
    from_incoming = 0;
    edges_full = 0;
    forwarded = 0;
    two_sources = 0;
    incoming_over_queued = 0;
    order_observed = 0;
    edge_over_line = 0;
    drain_holds = 0;
    order_due = 0;
    queued_pairs = 0;
    queued_pairs_different = 0;
    queued_pairs_newest = 0;
    pair_due = 0;
    queue_full_run = 0;
    queue_full_run_max = 0;
    hold_phase = 0;
    hold_forced = 0;
    hold_cycles = 0;
    foreach (bank_reads[i])
      bank_reads[i] = 0;
    for (int row = 0; row < 32; row++) begin
      left_known[row] = 0;
      left_snapshot_known[row] = 0;
    end
    left_checked = 0;
    units_total = 0;
    units_side4 = 0;
    units_4x4 = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("write_hold=%d", write_hold))
      write_hold = test_name == "queue_order" ? 9 : 0;
    for (int i = 0; i < LINE_ENTRIES; i++) begin
      line_known[i] = 0;
      line_stored_known[i] = 0;
    end
  end

  // The hold is set in the low clock phase, so that the queue and the clock gates see it before the next edge.
  always @(negedge clk) begin
    if (write_hold > 0) begin
      hold_forced = hold_phase < write_hold;
      if (hold_forced)
        force u_context_modeler.write_held = 1'b1;
      else
        release u_context_modeler.write_held;
      hold_phase = (hold_phase + 1) % 16;
    end
  end

  // SLICE COUNTER PRESET
  // test=perf1_saturation names a start value for the slice counter in the bench's perf1_preset. The counter is
  // placed in the low phase after the slice start clears it, and released at once, so that it counts on from there.
  bit preset_due;

  initial preset_due = 0;

  always @(posedge clk)
    preset_due <= u_syntax_sequencer.slice_start & (avs3_syntax_decoder_tb.perf1_preset >= 0);

  always @(negedge clk) begin
    if (preset_due) begin
      force u_syntax_sequencer.slice_cycles = avs3_syntax_decoder_tb.perf1_preset[31:0];
      release u_syntax_sequencer.slice_cycles;
    end
  end

  always @(posedge clk) begin
    cycle++;

    // CORE RESET
    // Queued edges are lost with the queue, so their entries are no longer known.
    if (reset) begin
      foreach (edges[i])
        for (int k = 0; k < edges[i].units; k++)
          if (edges[i].unwritten[k])
            line_known[edges[i].column + k] = 0;
      edges.delete();
      replace_open = 0;
      queued_behind = 0;
      read_valid = 0;
      read_last_valid = 0;
      above_due = 0;
      unit_due = 0;
      order_due = 0;
      pair_due = 0;
      queue_full_run = 0;
      for (int row = 0; row < 32; row++) begin
        left_known[row] = 0;
        left_snapshot_known[row] = 0;
      end
      above_result_valid = 0;
      slice_known = 0;
      init_busy = 0;
      first_bin_pending = 0;
      shadow_valid = 0;
      tag_valid = 0;
      b1_unit = 0;
      end_seen = 0;
      previous_known = 0;
      first_unit_open = 0;
      lcu_pending = 0;
      lcu_running = 0;
      lcu_place_known = 0;
    end else begin

      // NEIGHBOR RESULTS OF THE LAST CYCLE
      if (above_due) begin
        above_checked++;
        if (neighbor_above !== expected_entry)
          fail(ABOVE, $sformatf("above entry %0d returned as %06h, expected %06h", expected_column, neighbor_above,
                                expected_entry));
      end
      if (unit_due) begin
        unit_checked++;
        if (unit_read_entry !== expected_entry)
          fail(ABOVE, $sformatf("above entry %0d of a later PU returned as %06h, expected %06h", expected_column,
                                unit_read_entry, expected_entry));
      end
      if (order_due && (above_due || unit_due)) begin
        logic [20:0] actual;
        actual = above_due ? neighbor_above : unit_read_entry;
        if (actual !== order_entry) begin
          string older;
          older = "";
          if (order_line_known && actual === order_line)
            older = ", the line buffer's older entry";
          foreach (order_older[i])
            if (actual === order_older[i])
              older = $sformatf(", the entry of the edge handed %0d before it", order_older.size() - i);
          fail(ORDER, $sformatf("entry %0d returned as %06h, the newest of %0d waiting edges holds %06h%s",
                                expected_column, actual, order_older.size() + 1, order_entry, older));
        end else if (pair_due) begin
          queued_pairs_newest++;
        end
      end
      above_due = 0;
      unit_due = 0;
      order_due = 0;
      pair_due = 0;

      // REPLACEMENT SEEN AT THE QUEUE
      // A design that queued the new edge behind the edge it should have replaced shows a full queue now. The
      // replaced edge goes back ahead of it, without the entries written since.
      if (replace_open && replaced_head && unit_write_ready === 1'b0 && edges.size() == 1) begin
        edge_record_t older;
        fail(REPLACE, $sformatf(
          "the edge at column %0d, %0d entries wide, was queued behind the edge of the same column and width",
          edges[0].column, edges[0].units));
        replacements_missed++;
        older = replaced_edge;
        older.unwritten = replaced_edge.unwritten & ~replace_late_mask & edges[0].unwritten;
        edges[0].unwritten = all_entries(edges[0].units);
        if (older.unwritten != '0)
          edges.push_front(older);
      end
      if (queued_behind && unit_write_ready === 1'b1 && edges.size() == 2)
        fail(REPLACE, $sformatf(
          "the edge at column %0d, %0d entries wide, replaced the queued edge at column %0d, %0d entries wide",
          queued_new.column, queued_new.units, queued_ahead.column, queued_ahead.units));
      replace_open = 0;

      // B4
      // While both queue places hold an edge, no bin decodes and the queue takes no edge.
      queue_full = edges.size() >= 2;
      if (unit_write_ready === queue_full && !(queued_behind && unit_write_ready === 1'b1 && edges.size() == 2))
        fail(B4, $sformatf("write queue %s with %0d edges waiting",
                           unit_write_ready ? string'("ready") : string'("full"), edges.size()));
      queued_behind = 0;
      if (queue_full && bin_go)
        fail(B4, "a bin decodes while two edges wait for the line buffer");
      queue_full_run = queue_full ? queue_full_run + 1 : 0;
      if (queue_full_run > queue_full_run_max)
        queue_full_run_max = queue_full_run;

      // LEFT ENTRY OF A TAKEN NODE
      // The sequencer takes neighbor_left with the node. It was registered from the left column as it stood before
      // the writes of the read's cycle.
      if (node_taken && left_snapshot_known[next_row]) begin
        left_checked++;
        if (neighbor_left !== left_snapshot[next_row])
          fail(LEFT, $sformatf("node at column %0d row %0d taken with left entry %06h, the left column held %06h",
                               next_column, next_row, neighbor_left, left_snapshot[next_row]));
      end
      if (above_pending) begin
        left_snapshot = left_copy;
        left_snapshot_known = left_known;
      end

      // CU BOTTOM EDGE HANDED OVER
      if (unit_write_valid) begin
        edge_record_t record;
        bit           last_row;
        last_row = 0;
        if (!lcu_place_known)
          fail(LINE, "a CU edge is handed before the first LCU of the slice starts");
        else if (unit_write_column / 32 != lcu_column)
          fail(LINE, $sformatf("a CU edge at column %0d is handed in LCU column %0d", unit_write_column, lcu_column));
        else
          last_row = unit_on_last_row();
        if (!unit_write_ready && !last_row)
          fail(LINE, "a CU ended while the line-buffer write queue was full");
        record.column = int'(unit_write_column);
        record.units = 1 << (int'(unit_write_log2_width) - 2);
        record.entries = '0;
        record.mixed = 0;
        for (int k = 0; k < record.units; k++) begin
          record.entries[21 * k +: 21] = unit_entry(k, (1 << (int'(unit_write_log2_height) - 2)) - 1);
          if (record.entries[21 * k +: 21] !== record.entries[20:0])
            record.mixed = 1;
        end
        record.unwritten = record.units >= 32 ? '1 : (32'd1 << record.units) - 32'd1;
        if (last_row) begin
          edges_last_row++;
        end else begin
          for (int k = 0; k < record.units; k++) begin
            line_copy[record.column + k] = edge_entry(record, record.column + k);
            line_known[record.column + k] = 1;
          end
          if (read_last_valid && edge_covers(record, read_last_column)) begin
            from_incoming++;
            read_last_sources.push_back(edge_entry(record, read_last_column));
          end
          if (edges.size() > 0 && edges[$].column == record.column && edges[$].units == record.units) begin
            replace_open = 1;
            replaced_head = edges.size() == 1;
            replaced_edge = edges[$];
            replace_late_mask = '0;
            replacements++;
            if (edges[$].unwritten != all_entries(edges[$].units))
              replacements_started++;
            edges[$] = record;
          end else begin
            if (edges.size() > 0) begin
              queued_behind = 1;
              queued_ahead = edges[$];
              queued_new = record;
            end
            edges.push_back(record);
            if (edges.size() > EDGE_MAX)
              fail(LINE, "more than eight CU edges wait for the line buffer");
          end
        end

        // right edge into the left column
        for (int k = 0; k < 1 << (int'(unit_write_log2_height) - 2); k++) begin
          int row;
          row = (int'(unit_write_row) + k) % 32;
          left_copy[row] = unit_entry((1 << (int'(unit_write_log2_width) - 2)) - 1, k);
          left_known[row] = 1;
        end

        units_total++;
        if (unit_write_log2_width == 3'd2 || unit_write_log2_height == 3'd2)
          units_side4++;
        if (unit_write_log2_width == 3'd2 && unit_write_log2_height == 3'd2)
          units_4x4++;
      end

      // QUEUE DRAIN
      // The oldest waiting edge writes its next eight entries in every cycle in which no read takes one of their
      // banks.
      begin
        int       head;
        int       taken;
        bit [7:0] head_banks;
        bit       head_written;
        bit       read_conflict;
        head = -1;
        foreach (edges[i])
          if (head < 0 && edges[i].unwritten != '0)
            head = i;
        if (head >= 0) begin
          head_banks = '0;
          taken = 0;
          for (int k = 0; k < edges[head].units && taken < 8; k++)
            if (edges[head].unwritten[k]) begin
              head_banks[(edges[head].column + k) % 8] = 1'b1;
              taken++;
            end
          head_written = 0;
          read_conflict = 0;
          for (int bank = 0; bank < 8; bank++) begin
            if (line_enable[bank] && line_write_enable[bank] && head_banks[bank])
              head_written = 1;
            if (line_enable[bank] && !line_write_enable[bank] && head_banks[bank])
              read_conflict = 1;
          end
          if (hold_forced) begin
            if (head_written)
              fail(DRAIN, $sformatf("the edge at column %0d is written in a forced hold", edges[head].column));
            hold_cycles++;
          end else begin
            if (!head_written && !read_conflict)
              fail(DRAIN, $sformatf("the edge at column %0d waits with no read in its banks %08b", edges[head].column,
                                    head_banks));
            if (!head_written)
              drain_holds++;
          end
        end
      end

      // WRITES IN THE CYCLE OF A REPLACEMENT
      // When the replaced edge was being written, the new edge's first write cycle takes its place in this cycle. A
      // write of the replaced edge's next entries instead is reported, and the new edge is then expected from its
      // first entry in a later cycle. Where both edges would write the same entries with the same values, the write
      // is the new edge's.
      late_writes = 0;
      if (replace_open && replaced_head) begin
        logic [31:0] old_chunk;
        logic [31:0] new_chunk;
        logic [31:0] written;
        bit          any;
        bit          as_old;
        bit          as_new;
        old_chunk = next_chunk(replaced_edge);
        new_chunk = next_chunk(edges[$]);
        written = '0;
        any = 0;
        as_old = 1;
        as_new = 1;
        for (int bank = 0; bank < 8; bank++) begin
          if (line_enable[bank] && line_write_enable[bank]) begin
            int          offset;
            logic [31:0] data;
            offset = int'(line_address[bank*8 +: 8]) * 8 + bank - replaced_edge.column;
            data = line_write_data[bank*32 +: 32];
            any = 1;
            if (offset < 0 || offset >= replaced_edge.units) begin
              as_old = 0;
              as_new = 0;
            end else begin
              written[offset] = 1'b1;
              if (!old_chunk[offset] || data !== {11'd0, edge_entry(replaced_edge, replaced_edge.column + offset)})
                as_old = 0;
              if (!new_chunk[offset] || data !== {11'd0, edge_entry(edges[$], replaced_edge.column + offset)})
                as_new = 0;
            end
          end
        end
        if (any && as_old && !as_new) begin
          fail(REPLACE, $sformatf(
            "the edge at column %0d, %0d entries wide, wrote its own entries in the cycle in which it was replaced",
            replaced_edge.column, replaced_edge.units));
          late_writes = 1;
          replacements_late++;
          replace_late_mask = written;
          for (int bank = 0; bank < 8; bank++)
            if (line_enable[bank] && line_write_enable[bank]) begin
              int column;
              column = int'(line_address[bank*8 +: 8]) * 8 + bank;
              line_stored[column] = line_write_data[bank*32 +: 21];
              line_stored_known[column] = 1;
            end
        end
      end

      // LINE-BUFFER WRITES
      // Every entry of a handed edge is written once, in the order the edges were handed.
      for (int bank = 0; bank < 8 && !late_writes; bank++) begin
        if (line_enable[bank] && line_write_enable[bank]) begin
          int          column;
          int          owner;
          logic [31:0] data;
          column = int'(line_address[bank*8 +: 8]) * 8 + bank;
          data = line_write_data[bank*32 +: 32];
          owner = -1;
          foreach (edges[i])
            if (owner < 0 && edge_covers(edges[i], column))
              owner = i;
          if (owner < 0) begin
            fail(LINE, $sformatf("line-buffer write of entry %0d, which no handed edge waits to write", column));
          end else begin
            if (data !== {11'd0, edge_entry(edges[owner], column)})
              fail(LINE, $sformatf("line-buffer entry %0d written as %08h, expected %06h", column, data,
                                   edge_entry(edges[owner], column)));
            edges[owner].unwritten[column - edges[owner].column] = 1'b0;
            line_stored[column] = data[20:0];
            line_stored_known[column] = 1;
          end
        end
      end
      for (int i = edges.size() - 1; i >= 0; i--)
        if (edges[i].unwritten == '0)
          edges.delete(i);
      if (edges.size() >= 2)
        edges_full++;

      // RESULT REGISTERED FROM THE READ OF THE LAST CYCLE
      // It must hold every edge handed up to and including this cycle.
      if (above_pending || unit_pending) begin
        if (!read_last_valid) begin
          fail(ABOVE, "a neighbor result is registered with no line-buffer read in the cycle before");
        end else begin
          expected_column = read_last_column;
          expected_entry = line_copy[read_last_column];
          if (line_known[read_last_column]) begin
            above_due = above_pending;
            unit_due = unit_pending;
            if (read_last_queued) begin
              from_queue++;
              from_queue_width[$clog2(read_last_queued_units) + 2]++;
              if (read_last_queued_dt)
                from_queue_dt++;
              if (read_last_queued_full)
                from_queue_full++;
              if (read_last_queued_overlap)
                from_queue_overlap++;
            end
            if (read_last_sources.size() > 0) begin
              forwarded++;
              order_due = 1;
              order_entry = read_last_sources[$];
              order_older.delete();
              for (int i = 0; i < read_last_sources.size() - 1; i++)
                order_older.push_back(read_last_sources[i]);
              order_line_known = read_last_stored_known;
              order_line = read_last_stored;
              if (read_last_stored_known && read_last_stored !== order_entry)
                edge_over_line++;
            end
            if (read_last_queued_count >= 2) begin
              queued_pairs++;
              if (read_last_sources[read_last_queued_count - 1] !== read_last_sources[read_last_queued_count - 2]) begin
                queued_pairs_different++;
                pair_due = read_last_sources.size() == read_last_queued_count;
              end
            end
            if (read_last_sources.size() >= 2) begin
              two_sources++;
              if (read_last_queued_count < 2)
                incoming_over_queued++;
              foreach (order_older[i])
                if (order_older[i] !== order_entry) begin
                  order_observed++;
                  break;
                end
            end
          end
          if (above_pending) begin
            above_result_valid = 1;
            above_result_column = read_last_column;
          end
        end
      end

      // LINE-BUFFER READ OF THIS CYCLE
      read_valid = 0;
      for (int bank = 0; bank < 8; bank++) begin
        if (line_enable[bank] && !line_write_enable[bank]) begin
          if (read_valid)
            fail(LINE, "two line-buffer reads in one cycle");
          read_valid = 1;
          read_column = int'(line_address[bank*8 +: 8]) * 8 + bank;
          bank_reads[bank]++;
        end
      end
      read_queued = 0;
      read_queued_overlap = 0;
      read_sources.delete();
      read_stored_known = read_valid && line_stored_known[read_column];
      read_stored = read_valid ? line_stored[read_column] : '0;
      if (read_valid) begin
        int covering;
        covering = 0;
        foreach (edges[i]) begin
          if (edge_covers(edges[i], read_column)) begin
            covering++;
            read_sources.push_back(edge_entry(edges[i], read_column));
            read_queued = 1;
            read_queued_units = edges[i].units;
            read_queued_dt = edges[i].mixed;
          end
        end
        read_queued_overlap = covering >= 2;
        read_queued_full = edges.size() >= 2;
      end
      read_last_valid = read_valid;
      read_last_column = read_column;
      read_last_queued = read_queued;
      read_last_queued_units = read_queued_units;
      read_last_queued_dt = read_queued_dt;
      read_last_queued_full = read_queued_full;
      read_last_queued_overlap = read_queued_overlap;
      read_last_sources = read_sources;
      read_last_queued_count = read_sources.size();
      read_last_stored_known = read_stored_known;
      read_last_stored = read_stored;

      // NODE TAKEN
      // The sequencer takes neighbor_above with the node, so it must be the read of the node's own column.
      if (node_taken) begin
        if (!above_result_valid)
          fail(NODE, $sformatf("node at column %0d taken with no above entry read for it", next_column));
        else if (above_result_column != int'(next_column))
          fail(NODE, $sformatf("node at column %0d taken with the above entry of column %0d", next_column,
                               above_result_column));
        above_result_valid = 0;
      end

      // WRITE-BACK OF A CONTEXT BIN
      // It must land in the slice of its bin, before any later command.
      if (context_init && writeback_valid)
        fail(WRITEBACK, "a write-back lands in the cycle of a slice command");
      if (context_init)
        epoch++;
      if (writeback_valid) begin
        if (bin_epoch != epoch)
          fail(WRITEBACK, $sformatf("write-back of context %0d from the slice before the command lands after it",
                                    writeback_index));
        if (shadow_valid && bin_epoch == epoch) begin
          if (bank_context(writeback_index)) begin
            bank_shadow[bank_slot(bin_class, writeback_index)] = writeback_value;
            if (tag_valid && bin_class == tag)
              adapted[working_bit(int'(writeback_index[5:4]), int'(writeback_index[3:1]))] = 1'b1;
          end else begin
            resident_shadow[writeback_index] = writeback_value;
          end
        end
      end

      // SLICE COMMAND
      if (context_init) begin
        command_count++;
        slice_known = 1;
        init_busy = 1;
        init_start = cycle;
        init_writes = 0;
        first_bin_pending = 1;
        read_since_command = '0;
        loaded_since_command = 0;
        for (int i = 0; i < 128; i++)
          resident_shadow[i] = resident_start(i);
        for (int size_class = 0; size_class < 8; size_class++)
          for (int bank = 0; bank < 4; bank++)
            for (int word = 0; word < 8; word++) begin
              logic [63:0] start;
              start = bank_start(bank, word);
              bank_shadow[size_class * 64 + bank * 16 + word * 2] = start[31:0];
              bank_shadow[size_class * 64 + bank * 16 + word * 2 + 1] = start[63:32];
            end
        shadow_valid = 1;
        tag_valid = 0;
        if (end_seen) begin
          previous_known = 1;
          previous_mid_unit = end_mid_unit;
          previous_writeback = end_writeback;
          previous_class = end_class;
          previous_adapted = end_adapted;
          previous_error = end_error;
        end else begin
          previous_known = 0;
        end
        end_seen = 0;
        adapted = '0;
        first_unit_open = 0;
        first_unit_class = -1;
        first_unit_words = '0;
        lcu_index = 0;
        lcu_pending = 0;
        lcu_running = 0;
        lcu_place_known = 0;
      end

      // BANK WRITES FROM THE COMMAND UNTIL INITIALIZATION IS DONE
      // Every one must be an initialization write: all four banks, both slots, addresses 0 to 63 in order. Data is
      // compared for classes 0 to 4 only, because no class reads addresses 40 to 63.
      if (init_busy && !context_init && context_init_done) begin
        init_busy = 0;
        if (init_writes != 64)
          fail(INIT, $sformatf("initialization done after %0d bank writes, expected 64", init_writes));
      end
      if (init_busy) begin
        if (context_init) begin
          if (bank_write_enable != 4'd0)
            fail(INIT, "a bank write in the cycle of the slice command");
        end else if (bank_write_enable != 4'd0 || init_writes < 64) begin
          for (int bank = 0; bank < 4; bank++) begin
            logic [5:0]  address;
            logic [63:0] data;
            address = bank_write_address[bank*6 +: 6];
            data = bank_write_data[bank*64 +: 64];
            if (!bank_write_enable[bank] || bank_write_mask[bank*2 +: 2] != 2'b11 || int'(address) != init_writes)
              fail(INIT, $sformatf("bank %0d write (enable %b, mask %b, address %0d) in initialization cycle %0d",
                                   bank, bank_write_enable[bank], bank_write_mask[bank*2 +: 2], address,
                                   cycle - init_start));
            else if (address < 6'd40 && data !== bank_start(bank, int'(address[2:0])))
              fail(INIT, $sformatf("bank %0d address %0d initialized to %016h, expected %016h", bank, address, data,
                                   bank_start(bank, int'(address[2:0]))));
          end
          init_writes++;
        end
      end

      // Bank reads since the command, by bank word
      for (int bank = 0; bank < 4; bank++)
        if (slice_known && bank_read_enable[bank] && !context_init) begin
          loaded_since_command = 1;
          if (int'(bank_read_address[bank*6 +: 3]) < bank_word_count(bank))
            read_since_command[working_bit(bank, int'(bank_read_address[bank*6 +: 3]))] = 1'b1;
        end

      // WORKING-SET CLASS, AS THE CONTEXT STORAGE CHAPTER DEFINES IT
      unit_size_class = size_class(unit_log2_width, unit_log2_height);
      if (unit_class_valid) begin
        class_checked++;
        if (int'(unit_class) != unit_size_class)
          fail(CLASS, $sformatf("CU of %0dx%0d in class %0d, expected %0d", 1 << unit_log2_width,
                                1 << unit_log2_height, unit_class, unit_size_class));
      end
      if (unit_class_valid && !init_busy && !context_init && slice_known
          && (!tag_valid || unit_size_class != tag)) begin
        tag_valid = 1;
        tag = unit_size_class;
        reload_start = cycle;
        class_changes++;
        adapted = '0;
      end

      // B1: the engine waits for a candidate that is not ready
      if (current_refetch && !engine_abort) begin
        b1_cycles++;
        b1_unit++;
        lcu_b1++;
        if (!tag_valid || cycle - reload_start >= RELOAD_CYCLES)
          fail(B1, $sformatf("bubble B1 %0d cycles after the last working-set class change", cycle - reload_start));
      end
      if (unit_write_valid) begin
        if (b1_unit > b1_unit_max)
          b1_unit_max = b1_unit;
        if (b1_unit > B1_PER_CU)
          fail(B1, $sformatf("%0d cycles of bubble B1 in one CU", b1_unit));
        b1_unit = 0;
      end

      // FIRST BIN OF A SLICE
      // Every working-set slot is invalid and the class tag is clear, unless loaded since the command.
      if (bin_go && first_bin_pending) begin
        first_bin_pending = 0;
        if ((working_valid & ~read_since_command) != '0)
          fail(FIRST_BIN, $sformatf("working-set slots %020b valid at the first bin of the slice, %020b loaded since",
                                    working_valid, read_since_command));
        if (working_loaded && !loaded_since_command)
          fail(FIRST_BIN, "working-set class tag set at the first bin of the slice with no load since the command");
      end

      // CONTEXT OF EVERY CONTEXT BIN
      // The engine must decode with the one live copy: the initial value, or the last write-back in this slice.
      if (bin_go && current_kind == KIND_CONTEXT) begin
        bin_epoch = epoch;
        if (!bank_context(current_index) && !resident_known(current_index))
          fail(CONTEXT, $sformatf("context %0d has no initial value in the core checks", current_index));
        if (bank_context(current_index)) begin
          // A chroma unit decodes in the class of its node's last luma CU, which is the working-set tag.
          if (!unit_class_valid && !chroma_unit_open)
            fail(CONTEXT, $sformatf("bank context %0d decoded with no CU open", current_index));
          bin_class = chroma_unit_open ? tag : unit_size_class;
          if (first_unit_open && bin_class == first_unit_class)
            first_unit_words[working_bit(int'(current_index[5:4]), int'(current_index[3:1]))] = 1'b1;
        end
        if (shadow_valid) begin
          logic [31:0] expected;
          values_checked++;
          expected = bank_context(current_index) ? bank_shadow[bank_slot(bin_class, current_index)]
                                      : resident_shadow[current_index];
          if (current_context !== expected)
            fail(CONTEXT, $sformatf("context %0d (class %0d) decoded with %08h, its live copy is %08h", current_index,
                                    bin_class, current_context, expected));
        end
      end

      // SLICE END AND THE FIRST CU OF THE NEXT SLICE
      if (unit_class_valid && first_unit_class < 0 && !init_busy && slice_known) begin
        first_unit_class = unit_size_class;
        first_unit_open = 1;
      end
      if (unit_write_valid && first_unit_open)
        first_unit_open = 0;
      if (engine_abort && !end_seen && slice_known) begin
        end_seen = 1;
        end_mid_unit = unit_class_valid;
        end_writeback = writeback_valid;
        end_class = tag_valid ? tag : -1;
        end_adapted = adapted & working_valid;
        end_error = -1;
        if (previous_known) begin
          int    shared;
          string ending;
          string summary;
          ending = previous_error > 0 ? $sformatf("on error %0d", previous_error) : "normally";
          if (previous_mid_unit)
            ending = {ending, " mid-CU"};
          if (previous_writeback)
            ending = {ending, " with a write-back pending"};
          shared = first_unit_class == previous_class ? $countones(previous_adapted & first_unit_words) : 0;
          summary = $sformatf("command %0d follows a slice that ended %s, class %0d held with %0d adapted words",
                              command_count, ending, previous_class, $countones(previous_adapted));
          $display("core checks: %s; its first CU is class %0d and uses %0d bank words, %0d of them adapted before",
                   summary, first_unit_class, $countones(first_unit_words), shared);
          if (shared > 0) begin
            if (previous_error > 0)
              reuse_after_error++;
            else
              reuse_after_normal++;
          end
        end
      end
      if (slice_done && end_seen)
        end_error = int'(slice_error);

      // LCU TIME
      if (lcu_start)
        lcu_pending = 1;
      if (bin_go && lcu_pending) begin
        if (lcu_running)
          lcu_close();
        lcu_pending = 0;
        lcu_running = 1;
        lcu_index++;
        begin
          int raster;
          raster = int'(first_lcu_y) * int'(pic_width_lcu) + int'(first_lcu_x) + lcu_index - 1;
          lcu_column = raster % int'(pic_width_lcu);
          lcu_row = raster / int'(pic_width_lcu);
          lcu_place_known = pic_width_lcu != 0;
        end
        lcu_cycles = 0;
        lcu_units = 0;
        lcu_handoffs = 0;
        lcu_intra8 = 0;
        lcu_b1 = 0;
      end
      if (lcu_running) begin
        if (!residual_cycle)
          lcu_cycles++;
        if (unit_write_valid) begin
          lcu_units++;
          if (unit_write_flags[1] && unit_write_log2_width == 3'd3 && unit_write_log2_height == 3'd3)
            lcu_intra8++;
        end
        if (handoff_start)
          lcu_handoffs++;
        if (bin_go && current_kind == KIND_TERMINATE && bin_first)
          lcu_close();
        if (engine_abort)
          lcu_running = 0;
      end
    end
  end

  // CU GAPS
  // Each gap of a CU without residual is measured here from the FIFO's fill level and held to the core's own count.
  // A gap over the limit is printed cycle by cycle, with the records of the CU two back that a full FIFO holds back.
  localparam int CU_GAP_LIMIT = 3;
  localparam int GAP_TRACE_PRINTS = 4;
  localparam int UNIT_RING = 16;

  typedef struct {
    int     lcu;                   // LCU of the slice, from 1
    int     column;                // 4-pixel units in the picture
    int     row;                   // 4-pixel units in the LCU
    int     width;
    int     height;
    string  kind;
    int     records;
    int     pushed;
  } gap_unit_t;

  longint    trace_cycle;          // clk edges before this one, as the bench counts them
  gap_unit_t gap_units [UNIT_RING];
  int        units_ended;          // serial of the next CU to end in the slice
  int        units_headed;         // serial of the next CU whose header enters the FIFO
  bit        gap_open;
  int        gap_count;            // counted cycles before the first bin
  int        gap_full;
  int        gap_partition;
  int        gap_unit;
  int        gap_waiting;          // records of the CU two back outside the FIFO when the gap began
  bit        gap_began_full;
  string     gap_lines [$];
  bit        gap_run_full;         // the last line is a run of FIFO-full cycles
  longint    gap_run_start;
  int        gap_slice_max;
  bit        gap_compare_due;
  int        gaps_checked;
  int        gaps_over;
  int        gap_max_seen;
  int        three_record_gaps;    // gaps that began with the FIFO full and all three records of the CU two back out
  int        three_record_gap_max;

  // CUs by slice of the case and place in it, over all runs of the slice
  bit        positions [string];
  bit        positions_full [string];       // the gap before the CU held a FIFO-full cycle
  bit        three_record_positions [string];
  bit        three_record_positions_full [string];

  function automatic string unit_kind(input logic [8:0] flags);
    if (flags[0])
      return "skip";
    if (flags[1])
      return "intra";
    case (flags[4:3])
      2'd0:    return "direct";
      2'd1:    return "AMVP L0";
      2'd2:    return "AMVP L1";
      default: return "AMVP bi";
    endcase
  endfunction

  function automatic string unit_name(input int serial);
    gap_unit_t unit;
    unit = gap_units[serial % UNIT_RING];
    return $sformatf("CU %0d (%0dx%0d %s at x %0d, y %0d of LCU %0d, %0d record%s)", serial, unit.width, unit.height,
                     unit.kind, unit.column * 4 % 128, unit.row * 4, unit.lcu, unit.records,
                     unit.records > 1 ? string'("s") : string'(""));
  endfunction

  function automatic string record_name(input logic [127:0] data);
    int serial;
    serial = units_headed - 1;
    case (data[127:124])
      4'd1:    return "LCU header";
      4'd2:    return $sformatf("header of CU %0d", units_headed);
      4'd3:    return $sformatf("MVD record %0d of CU %0d", gap_units[serial % UNIT_RING].pushed, serial);
      default: return "slice end";
    endcase
  endfunction

  initial begin
    trace_cycle = 0;
    units_ended = 0;
    units_headed = 0;
    gap_open = 0;
    gap_slice_max = 0;
    gap_compare_due = 0;
    gaps_checked = 0;
    gaps_over = 0;
    gap_max_seen = 0;
    three_record_gaps = 0;
    three_record_gap_max = 0;
  end

  always @(posedge clk) begin
    if (reset || context_init) begin
      units_ended = 0;
      units_headed = 0;
      gap_open = 0;
      gap_slice_max = 0;
      gap_compare_due = 0;
    end else begin
      bit    first_bin;
      string line;

      if (gap_compare_due && int'(gap_max_counted) != (gap_slice_max > 255 ? 255 : gap_slice_max))
        fail(GAP, $sformatf("the core counts a CU gap maximum of %0d where the bench measures %0d", gap_max_counted,
                            gap_slice_max));
      gap_compare_due = 0;

      first_bin = bin_go && unit_first;

      // CU end, in the cycle after its last bin
      if (unit_write_valid) begin
        gap_unit_t unit;
        unit.lcu = lcu_index;
        unit.column = int'(unit_write_column);
        unit.row = int'(unit_write_row);
        unit.width = 1 << int'(unit_write_log2_width);
        unit.height = 1 << int'(unit_write_log2_height);
        unit.kind = unit_kind(unit_write_flags);
        unit.records = 1 + (unit_write_flags[4:3] == 2'd3 ? 2 : unit_write_flags[4:3] != 2'd0 ? 1 : 0);
        unit.pushed = 0;
        gap_units[units_ended % UNIT_RING] = unit;
      end

      // A gap opens at the end of every unit without a residual, the chroma unit of a chroma-tree node included,
      // which writes no neighbor entry
      if (unit_end) begin
        if (core_busy && !unit_handoff) begin
          gap_open = 1;
          gap_count = 0;
          gap_full = 0;
          gap_partition = 0;
          gap_unit = units_ended;
          gap_waiting = 0;
          if (units_ended > 0)
            gap_waiting = gap_units[(units_ended - 1) % UNIT_RING].records
                        - gap_units[(units_ended - 1) % UNIT_RING].pushed;
          gap_began_full = fifo_full;
          gap_lines.delete();
          gap_run_full = 0;
        end
      end
      if (unit_write_valid)
        units_ended++;

      // records entering the FIFO, in CU order
      line = "";
      for (int r = 0; r < int'(record_push); r++) begin
        logic [127:0] data;
        data = record_data[r];
        line = {line, line == "" ? string'("") : string'(", "), record_name(data)};
        // The chroma unit of a chroma-tree node (tree type 2) writes no neighbor entry, so it has no place in the
        // ring of ended units, and its record is left out of the order.
        if (data[127:124] == 4'd2 && data[21:20] != 2'd2) begin
          if (r != 0)
            fail(GAP, $sformatf("a CU header record at column %0d enters the FIFO behind another record of its cycle",
                                data[123:113]));
          if (units_headed >= units_ended || int'(data[123:113]) != gap_units[units_headed % UNIT_RING].column) begin
            fail(GAP, $sformatf("a CU header record at column %0d enters the FIFO out of CU order", data[123:113]));
          end else begin
            // A SMVD CU is bi-predicted with one MVD record, which only its header shows.
            gap_units[units_headed % UNIT_RING].records = 1 + avs3_tb_pkg::mvd_record_count(data);
            gap_units[units_headed % UNIT_RING].pushed = 1;
          end
          units_headed++;
        end else if (data[127:124] == 4'd3 && units_headed > 0) begin
          if (r == 0)
            fail(GAP, $sformatf("an MVD record of CU %0d enters the FIFO in a later cycle than its header",
                                units_headed - 1));
          gap_units[(units_headed - 1) % UNIT_RING].pushed++;
        end
      end
      if (record_push != 2'd0 && record_data[0][127:124] == 4'd2 && record_data[0][21:20] != 2'd2
          && gap_units[(units_headed - 1) % UNIT_RING].pushed != gap_units[(units_headed - 1) % UNIT_RING].records)
        fail(GAP, $sformatf("%s enters the FIFO with %0d of its records", unit_name(units_headed - 1),
                            gap_units[(units_headed - 1) % UNIT_RING].pushed));

      // one cycle of an open gap
      if (gap_open && core_busy) begin
        if (first_bin) begin
          int gap;
          gap = gap_count + 1;
          gap_open = 0;
          gaps_checked++;
          gap_compare_due = 1;
          if (gap > gap_slice_max)
            gap_slice_max = gap;
          if (gap > gap_max_seen)
            gap_max_seen = gap;
          begin
            string key;
            key = $sformatf("%0d.%0d", avs3_syntax_decoder_tb.u_consumer.slice_index, units_ended);
            positions[key] = 1;
            if (gap_full > 0 || gap_began_full)
              positions_full[key] = 1;
            if (gap_unit > 0 && gap_units[(gap_unit - 1) % UNIT_RING].records == 3) begin
              three_record_positions[key] = 1;
              if (gap_began_full && gap_waiting == 3)
                three_record_positions_full[key] = 1;
            end
          end
          if (gap_began_full && gap_waiting == 3) begin
            three_record_gaps++;
            if (gap > three_record_gap_max)
              three_record_gap_max = gap;
          end
          if (gap > CU_GAP_LIMIT && test_name inside {"workload", "flags", "repeat", "lower_edge", "fifo_full"}) begin
            gaps_over++;
            if (gaps_over <= GAP_TRACE_PRINTS) begin
              $display("core checks: CU gap %0d at cycle %0d (%0.3f ns), slice %0d of the case, after %s", gap,
                       trace_cycle, $realtime, avs3_syntax_decoder_tb.u_consumer.slice_index, unit_name(gap_unit));
              if (gap_unit > 0)
                $display("  two back from CU %0d: %s, %0d of its records outside the FIFO%s", units_ended,
                         unit_name(gap_unit - 1),
                         gap_waiting, gap_began_full ? string'(", FIFO full") : string'(""));
              foreach (gap_lines[i])
                $display("  %s", gap_lines[i]);
              $display("  cycle %0d: first bin of CU %0d, counted 1 (gap %0d, cycles without room %0d, partition bins %0d)",
                       trace_cycle, units_ended, gap, gap_full, gap_partition);
            end
          end
        end else begin
          string what;
          if (partition_bin) begin
            gap_partition++;
            what = "partition bin";
          end else if (fifo_blocked) begin
            gap_full++;
            what = "no room for the item";
          end else begin
            gap_count++;
            what = "counted 1";
          end
          // runs of FIFO-full cycles take one line
          if (line == "" && what == "no room for the item" && gap_lines.size() > 0 && gap_run_full) begin
            gap_lines[gap_lines.size() - 1] = $sformatf("cycles %0d to %0d: no room for the item", gap_run_start, trace_cycle);
          end else begin
            gap_lines.push_back($sformatf("cycle %0d: %s%s", trace_cycle, what,
                                          line == "" ? string'("") : {", ", line, " enters"}));
            gap_run_start = trace_cycle;
          end
          gap_run_full = line == "" && what == "no room for the item";
        end
      end
    end
    trace_cycle++;
  end

  final begin
    // RUN-LEVEL CHECKS
    // The workload must spread its neighbor reads over every line-buffer bank, and the directed small case must
    // make a read choose the newest of two different entries that waiting edges or the line buffer hold for it.
    // Under the write holds of test=queue_order, a read must meet two queued edges with different entries.
    if (test_name == "workload")
      for (int bank = 0; bank < 8; bank++)
        if (bank_reads[bank] == 0)
          fail(BANKS, $sformatf("the workload read no entry from line-buffer bank %0d", bank));
    if (test_name == "small" && order_observed + edge_over_line == 0)
      fail(DIRECTED, $sformatf("no read took the newest of two different entries (%0d met two waiting edges)",
                               two_sources));
    if (test_name == "queue_order" && queued_pairs_newest == 0)
      fail(QUEUE_ORDER, $sformatf("no read took the newer of two queued edges (%0d met two, %0d of them different)",
                                  queued_pairs, queued_pairs_different));
    if (test_name == "fifo_full" && three_record_gaps == 0)
      fail(DIRECTED, "no CU gap began with the FIFO full and three records of the CU two back outside it");

    $display("FIGURE core_check_fails %0d", fails);
    for (int check = 0; check < CHECK_COUNT; check++)
      if (check_fails[check] > 0)
        $display("FIGURE core_check_fails_%s %0d", check_names[check], check_fails[check]);
    $display("FIGURE above_reads_checked %0d", above_checked);
    $display("FIGURE unit_reads_checked %0d", unit_checked);
    $display("FIGURE above_reads_from_queue %0d", from_queue);
    for (int width = 2; width <= 7; width++)
      $display("FIGURE above_reads_from_queue_width%0d %0d", 1 << width, from_queue_width[width]);
    $display("FIGURE above_reads_from_queue_dt_two_modes %0d", from_queue_dt);
    $display("FIGURE above_reads_from_queue_both_places %0d", from_queue_full);
    $display("FIGURE above_reads_from_queue_two_edges %0d", from_queue_overlap);
    $display("FIGURE above_reads_from_incoming %0d", from_incoming);
    $display("FIGURE above_reads_forwarded %0d", forwarded);
    $display("FIGURE above_reads_two_edges %0d", two_sources);
    $display("FIGURE above_reads_incoming_over_queued %0d", incoming_over_queued);
    $display("FIGURE above_reads_two_edges_different %0d", order_observed);
    $display("FIGURE above_reads_edge_over_line_different %0d", edge_over_line);
    for (int bank = 0; bank < 8; bank++)
      $display("FIGURE above_line_reads_bank%0d %0d", bank, bank_reads[bank]);
    $display("FIGURE left_entries_checked %0d", left_checked);
    $display("FIGURE units %0d", units_total);
    $display("FIGURE units_with_side4 %0d", units_side4);
    $display("FIGURE units_4x4 %0d", units_4x4);
    $display("FIGURE class_checked_cycles %0d", class_checked);
    $display("FIGURE edge_queue_two_cycles %0d", edges_full);
    $display("FIGURE edges_on_last_row %0d", edges_last_row);
    $display("FIGURE edges_replaced %0d", replacements);
    $display("FIGURE edges_replaced_while_written %0d", replacements_started);
    $display("FIGURE edges_replaced_after_a_last_write %0d", replacements_late);
    $display("FIGURE edges_not_replaced %0d", replacements_missed);
    $display("FIGURE edge_queue_full_run_max %0d", queue_full_run_max);
    $display("FIGURE above_reads_two_queued_edges %0d", queued_pairs);
    $display("FIGURE above_reads_two_queued_edges_different %0d", queued_pairs_different);
    $display("FIGURE above_reads_two_queued_edges_newest_taken %0d", queued_pairs_newest);
    $display("FIGURE line_write_hold_cycles %0d", hold_cycles);
    $display("FIGURE edge_writes_held_by_reads %0d", drain_holds);
    $display("FIGURE context_values_checked %0d", values_checked);
    $display("FIGURE init_after_error_reuse %0d", reuse_after_error);
    $display("FIGURE init_after_normal_reuse %0d", reuse_after_normal);
    $display("FIGURE class_changes %0d", class_changes);
    $display("FIGURE b1_cycles %0d", b1_cycles);
    $display("FIGURE b1_max_per_cu %0d", b1_unit_max);
    $display("FIGURE dense_intra_lcus %0d", dense_intra_count);
    $display("FIGURE dense_intra_lcu_cycles_max %0d", dense_intra_max);
    $display("FIGURE gaps_checked %0d", gaps_checked);
    $display("FIGURE gaps_measured_max %0d", gap_max_seen);
    $display("FIGURE gaps_over_limit %0d", gaps_over);
    $display("FIGURE gaps_three_records_waiting %0d", three_record_gaps);
    $display("FIGURE gaps_three_records_waiting_max %0d", three_record_gap_max);
    $display("FIGURE cu_places %0d", positions.num());
    $display("FIGURE cu_places_behind_full_fifo %0d", positions_full.num());
    $display("FIGURE cu_places_three_records_two_back %0d", three_record_positions.num());
    $display("FIGURE cu_places_three_records_two_back_behind_full_fifo %0d", three_record_positions_full.num());
  end

endmodule

bind avs3_syntax_decoder avs3_core_checks u_core_checks (
  .clk                    (clk),
  .reset                  (reset),
  .context_init           (context_init),
  .context_init_done      (context_init_done),
  .engine_abort           (engine_abort),
  .slice_done             (slice_done),
  .slice_error            (slice_error),
  .lcu_start              (u_syntax_sequencer.events.lcu_start),
  .first_lcu_x            (first_lcu_x),
  .first_lcu_y            (first_lcu_y),
  .pic_width_lcu          (pic_width_lcu),
  .pic_height8            (pic_height8),
  .bin_go                 (bin_go),
  .bin_first              (bin_first),
  .current_kind           (current_kind),
  .current_index          (current_index),
  .current_refetch        (current_refetch),
  .current_context        (u_arithmetic_decoder.context_q),
  .residual_cycle         (residual_cycle),
  .handoff_start          (coef_tx_valid & coef_tx_ready),
  .writeback_valid        (writeback_valid),
  .writeback_index        (writeback_index),
  .writeback_value        (writeback_value),
  .unit_class_valid       (unit_class_valid),
  .unit_class             (unit_class),
  .unit_log2_width        (u_syntax_sequencer.state.node.log2_width),
  .unit_log2_height       (u_syntax_sequencer.state.node.log2_height),
  .chroma_unit_open       (u_syntax_sequencer.state.chroma_unit),
  .working_valid          (u_context_modeler.working_valid),
  .working_loaded         (u_context_modeler.working_loaded),
  .bank_read_enable       ({u_context_modeler.g_bank[3].u_bank.read_enable,
                            u_context_modeler.g_bank[2].u_bank.read_enable,
                            u_context_modeler.g_bank[1].u_bank.read_enable,
                            u_context_modeler.g_bank[0].u_bank.read_enable}),
  .bank_read_address      ({u_context_modeler.g_bank[3].u_bank.read_address,
                            u_context_modeler.g_bank[2].u_bank.read_address,
                            u_context_modeler.g_bank[1].u_bank.read_address,
                            u_context_modeler.g_bank[0].u_bank.read_address}),
  .bank_write_enable      ({u_context_modeler.g_bank[3].u_bank.write_enable,
                            u_context_modeler.g_bank[2].u_bank.write_enable,
                            u_context_modeler.g_bank[1].u_bank.write_enable,
                            u_context_modeler.g_bank[0].u_bank.write_enable}),
  .bank_write_address     ({u_context_modeler.g_bank[3].u_bank.write_address,
                            u_context_modeler.g_bank[2].u_bank.write_address,
                            u_context_modeler.g_bank[1].u_bank.write_address,
                            u_context_modeler.g_bank[0].u_bank.write_address}),
  .bank_write_mask        ({u_context_modeler.g_bank[3].u_bank.write_mask,
                            u_context_modeler.g_bank[2].u_bank.write_mask,
                            u_context_modeler.g_bank[1].u_bank.write_mask,
                            u_context_modeler.g_bank[0].u_bank.write_mask}),
  .bank_write_data        ({u_context_modeler.g_bank[3].u_bank.write_data,
                            u_context_modeler.g_bank[2].u_bank.write_data,
                            u_context_modeler.g_bank[1].u_bank.write_data,
                            u_context_modeler.g_bank[0].u_bank.write_data}),
  .node_taken             (node_taken),
  .next_column            (next_column),
  .next_row               (next_y),
  .above_pending          (u_context_modeler.prefetch_pending),
  .unit_pending           (u_context_modeler.unit_read_pending),
  .neighbor_left          (neighbor_left),
  .neighbor_above         (neighbor_above),
  .unit_read_entry        (unit_read_entry),
  .unit_write_valid       (unit_write_valid),
  .unit_write_ready       (unit_write_ready),
  .unit_write_column      (unit_write_column),
  .unit_write_row         (unit_write_row),
  .unit_write_log2_width  (unit_write_log2_width),
  .unit_write_log2_height (unit_write_log2_height),
  .unit_write_flags       (unit_write_flags),
  .unit_write_shape       (unit_write_shape),
  .unit_write_modes       (unit_write_modes),
  .line_enable            ({u_context_modeler.g_line[7].u_bank.enable,
                            u_context_modeler.g_line[6].u_bank.enable,
                            u_context_modeler.g_line[5].u_bank.enable,
                            u_context_modeler.g_line[4].u_bank.enable,
                            u_context_modeler.g_line[3].u_bank.enable,
                            u_context_modeler.g_line[2].u_bank.enable,
                            u_context_modeler.g_line[1].u_bank.enable,
                            u_context_modeler.g_line[0].u_bank.enable}),
  .line_write_enable      ({u_context_modeler.g_line[7].u_bank.write_enable,
                            u_context_modeler.g_line[6].u_bank.write_enable,
                            u_context_modeler.g_line[5].u_bank.write_enable,
                            u_context_modeler.g_line[4].u_bank.write_enable,
                            u_context_modeler.g_line[3].u_bank.write_enable,
                            u_context_modeler.g_line[2].u_bank.write_enable,
                            u_context_modeler.g_line[1].u_bank.write_enable,
                            u_context_modeler.g_line[0].u_bank.write_enable}),
  .line_address           ({u_context_modeler.g_line[7].u_bank.address,
                            u_context_modeler.g_line[6].u_bank.address,
                            u_context_modeler.g_line[5].u_bank.address,
                            u_context_modeler.g_line[4].u_bank.address,
                            u_context_modeler.g_line[3].u_bank.address,
                            u_context_modeler.g_line[2].u_bank.address,
                            u_context_modeler.g_line[1].u_bank.address,
                            u_context_modeler.g_line[0].u_bank.address}),
  .line_write_data        ({u_context_modeler.g_line[7].u_bank.write_data,
                            u_context_modeler.g_line[6].u_bank.write_data,
                            u_context_modeler.g_line[5].u_bank.write_data,
                            u_context_modeler.g_line[4].u_bank.write_data,
                            u_context_modeler.g_line[3].u_bank.write_data,
                            u_context_modeler.g_line[2].u_bank.write_data,
                            u_context_modeler.g_line[1].u_bank.write_data,
                            u_context_modeler.g_line[0].u_bank.write_data}),
  .core_busy              (u_syntax_sequencer.core_busy),
  .partition_bin          (u_syntax_sequencer.partition_bin),
  .unit_first             (u_syntax_sequencer.state.cu_first),
  .unit_end               (u_syntax_sequencer.events.unit_end),
  .unit_handoff           (u_syntax_sequencer.events.handoff),
  .record_push            (record_ready ? record_count : 2'd0),
  .record_data            (record_data),
  .fifo_full              (u_header_fifo.entry_count == u_header_fifo.DEPTH),
  .fifo_blocked           (record_count != 2'd0
                           && u_header_fifo.entry_count + record_count > u_header_fifo.DEPTH),
  .gap_max_counted        (u_syntax_sequencer.gap_max)
);
