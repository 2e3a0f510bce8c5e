// Context storage, next-context candidates and neighbor storage of the syntax decoder.
module context_modeler (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  // slice initialization
  input  logic        context_init,          // pulse: write every initial state
  output logic        context_init_done,

  // candidate lookup for the engine
  input  logic [6:0]  next_index0,
  input  logic [6:0]  next_index1,
  input  logic        current_refetch,
  input  logic [6:0]  current_index,
  output logic [31:0] candidate0,
  output logic [31:0] candidate1,
  output logic        candidate_ready0,
  output logic        candidate_ready1,

  // write-back of the last decoded context bin
  input  logic        writeback_valid,
  input  logic [6:0]  writeback_index,
  input  logic [31:0] writeback_value,

  // size class of the current CU
  input  logic        unit_class_valid,
  input  logic [2:0]  unit_class,

  // next node of the walk
  input  logic        next_valid,
  input  logic [10:0] next_column,           // absolute x in 4-pixel units
  input  logic [4:0]  next_y,                // y in 4-pixel units within the LCU
  input  logic        node_taken,            // the sequencer took the next node last cycle
  input  logic        early_valid,           // the walker finds the next node this cycle
  input  logic [10:0] early_column,
  input  logic [4:0]  early_row,
  output logic        neighbor_ready,
  output logic [20:0] neighbor_left,
  output logic [20:0] neighbor_above,

  // above entries of the later prediction units of a DT CU
  input  logic        unit_read_request,
  input  logic [10:0] unit_read_column,
  output logic        unit_read_done,
  output logic [20:0] unit_read_entry,

  // left column row read for the later prediction units of a DT CU
  input  logic [4:0]  left_read_row,
  output logic [20:0] left_read_entry,

  // neighbor entries of a finished CU
  input  logic        unit_write_valid,
  input  logic [10:0] unit_write_column,
  input  logic [4:0]  unit_write_row,
  input  logic [2:0]  unit_write_log2_width,
  input  logic [2:0]  unit_write_log2_height,
  input  logic [8:0]  unit_write_flags,      // {ref_l1, ref_l0, inter_dir, affine, intra, skip}
  input  logic [2:0]  unit_write_shape,      // intra partition shape
  input  logic [23:0] unit_write_modes,      // PU 3, 2, 1, 0
  input  logic        unit_write_bottom,     // no bottom edge: the CU reaches the picture's last row
  output logic        unit_write_ready
);

  // INITIAL STATES
  function automatic logic [31:0] context_word(input logic [14:0] probability, input logic [1:0] rate);
    return {rate, probability, probability};
  endfunction

  function automatic logic [31:0] resident_initial(input int index);
    case (index)
      0, 1, 2: return context_word(15'd12288, 2'd1);
      3:   return context_word(15'd16384, 2'd1);
      4:   return context_word(15'd8192, 2'd0);
      5:   return context_word(15'd16384, 2'd0);
      6, 7: return context_word(15'd24576, 2'd0);
      8:   return context_word(15'd6144, 2'd0);
      9:   return context_word(15'd12288, 2'd0);
      10:  return context_word(15'd20480, 2'd0);
      11:  return context_word(15'd8192, 2'd0);
      12:  return context_word(15'd16384, 2'd0);
      13:  return context_word(15'd24576, 2'd0);
      14:  return context_word(15'd10240, 2'd0);
      15:  return context_word(15'd18432, 2'd0);
      16:  return context_word(15'd26624, 2'd0);
      17, 18, 19: return context_word(15'd12288, 2'd1);
      20:  return context_word(15'd16384, 2'd1);
      21:  return context_word(15'd8192, 2'd1);
      22:  return context_word(15'd24576, 2'd1);
      23:  return context_word(15'd10240, 2'd0);
      24:  return context_word(15'd16384, 2'd0);
      25:  return context_word(15'd22528, 2'd0);
      26:  return context_word(15'd16384, 2'd0);
      27:  return context_word(15'd12288, 2'd1);
      28:  return context_word(15'd8192, 2'd1);
      29:  return context_word(15'd6144, 2'd1);
      30:  return context_word(15'd12288, 2'd1);
      31:  return context_word(15'd18432, 2'd1);
      32, 33: return context_word(15'd8192, 2'd1);
      34:  return context_word(15'd4096, 2'd1);
      35, 36, 37: return context_word(15'd8192, 2'd2);
      38:  return context_word(15'd20480, 2'd0);
      39:  return context_word(15'd12288, 2'd1);
      40:  return context_word(15'd10240, 2'd1);
      41:  return context_word(15'd16384, 2'd1);
      42:  return context_word(15'd2048, 2'd1);
      43:  return context_word(15'd16384, 2'd0);
      44:  return context_word(15'd24576, 2'd0);
      45, 46: return context_word(15'd10240, 2'd1);
      47:  return context_word(15'd22528, 2'd1);
      48, 49, 50, 51, 52, 53: return context_word(15'd16384, 2'd1);
      54:  return context_word(15'd24576, 2'd3);
      55, 56, 57: return context_word(15'd16384, 2'd3);
      58, 59: return context_word(15'd16384, 2'd1);
      60:  return context_word(15'd16384, 2'd1);
      61:  return context_word(15'd12288, 2'd1);
      62:  return context_word(15'd16384, 2'd1);
      63:  return context_word(15'd12288, 2'd1);
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [63:0] bank_initial(input logic [1:0] bank, input logic [2:0] word);
    logic [31:0] low;
    logic [31:0] high;
    low = 32'd0;
    high = 32'd0;
    case ({bank, word})
      {2'd0, 3'd0}: begin low = context_word(15'd20480, 2'd1); high = context_word(15'd12288, 2'd1); end
      {2'd0, 3'd1}: begin low = context_word(15'd16384, 2'd1); high = context_word(15'd16384, 2'd1); end
      {2'd0, 3'd2}: begin low = context_word(15'd16384, 2'd1); high = context_word(15'd16384, 2'd1); end
      {2'd0, 3'd3}: begin low = context_word(15'd16384, 2'd1); end
      {2'd1, 3'd0}: begin low = context_word(15'd14336, 2'd1); high = context_word(15'd12288, 2'd1); end
      {2'd1, 3'd1}: begin low = context_word(15'd12288, 2'd1); high = context_word(15'd10240, 2'd1); end
      {2'd1, 3'd2}: begin low = context_word(15'd8192, 2'd1);  high = context_word(15'd8192, 2'd1); end
      {2'd1, 3'd3}: begin low = context_word(15'd12288, 2'd1); high = context_word(15'd10240, 2'd1); end
      {2'd1, 3'd4}: begin low = context_word(15'd10240, 2'd1); end
      {2'd2, 3'd0}: begin low = context_word(15'd18432, 2'd0); high = context_word(15'd18432, 2'd0); end
      {2'd2, 3'd1}: begin low = context_word(15'd14336, 2'd0); high = context_word(15'd14336, 2'd0); end
      {2'd2, 3'd2}: begin low = context_word(15'd12288, 2'd0); high = context_word(15'd12288, 2'd0); end
      {2'd3, 3'd0}: begin low = context_word(15'd20480, 2'd1); high = context_word(15'd16384, 2'd1); end
      {2'd3, 3'd1}: begin low = context_word(15'd12288, 2'd1); high = context_word(15'd12288, 2'd1); end
      {2'd3, 3'd2}: begin low = context_word(15'd8192, 2'd1);  high = context_word(15'd8192, 2'd1); end
      {2'd3, 3'd3}: begin low = context_word(15'd6144, 2'd1);  high = context_word(15'd6144, 2'd1); end
      {2'd3, 3'd4}: begin low = context_word(15'd6144, 2'd1);  high = context_word(15'd6144, 2'd1); end
      {2'd3, 3'd5}: begin low = context_word(15'd6144, 2'd1); end
      {2'd3, 3'd6}: begin low = context_word(15'd16384, 2'd1); high = context_word(15'd14336, 2'd1); end
      {2'd3, 3'd7}: begin low = context_word(15'd12288, 2'd1); high = context_word(15'd10240, 2'd1); end
      default: begin low = 32'd0; high = 32'd0; end
    endcase
    return {high, low};
  endfunction

  // Words of each bank in the order a CU needs them
  function automatic logic [2:0] load_word(input logic [1:0] bank, input logic [2:0] step);
    logic [2:0] word;
    word = step;
    if (bank == 2'd0) begin
      // rem_mode words ahead of the chroma word, which an intra CU reads last
      case (step)
        3'd0: word = 3'd1;
        3'd1: word = 3'd2;
        3'd2: word = 3'd3;
        3'd3: word = 3'd0;
        default: word = step;
      endcase
    end else if (bank == 2'd1) begin
      case (step)
        3'd0: word = 3'd1;
        3'd1: word = 3'd0;
        default: word = step;
      endcase
    end else if (bank == 2'd3) begin
      case (step)
        3'd0: word = 3'd0;
        3'd1: word = 3'd6;
        3'd2: word = 3'd1;
        3'd3: word = 3'd7;
        3'd4: word = 3'd2;
        3'd5: word = 3'd3;
        3'd6: word = 3'd4;
        default: word = 3'd5;
      endcase
    end
    return word;
  endfunction

  function automatic logic [3:0] bank_words(input logic [1:0] bank);
    case (bank)
      2'd0: return 4'd4;
      2'd1: return 4'd5;
      2'd2: return 4'd3;
      default: return 4'd8;
    endcase
  endfunction

  // Word that the syntax reads after a given word of the bank: the merge index and affine merge runs of bank 3
  function automatic logic [3:0] chain_next(input logic [1:0] bank, input logic [2:0] word);
    if (bank == 2'd3) begin
      case (word)
        3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd6: return {1'b1, word + 3'd1};
        default: return 4'd0;
      endcase
    end
    return (({1'b0, word} + 4'd1) < bank_words(bank)) ? {1'b1, word + 3'd1} : 4'd0;
  endfunction

  // INITIALIZATION SEQUENCE
  logic       initializing;
  logic [5:0] init_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      initializing <= 1'b0;
      init_address <= 6'd0;
      context_init_done <= 1'b0;
    end else if (context_init) begin
      initializing <= 1'b1;
      init_address <= 6'd0;
      context_init_done <= 1'b0;
    end else if (initializing) begin
      init_address <= init_address + 6'd1;
      if (init_address == 6'd63) begin
        initializing <= 1'b0;
        context_init_done <= 1'b1;
      end
    end
  end

  // Initial states of the resident contexts at indices 72 to 78, codes of bank 0's missing words: PART_SIZE 0 to
  // 4, IPF and TSCPM
  function automatic logic [31:0] extra_initial(input int index);
    case (index)
      0, 1, 2, 3, 4, 6: return context_word(15'd16384, 2'd1);
      5:   return context_word(15'd20480, 2'd1);
      default: return 32'd0;
    endcase
  endfunction

  // RESIDENT CONTEXTS
  localparam int RESIDENT_COUNT = 64;
  localparam int EXTRA_COUNT = 7;

  function automatic logic extra_index(input logic [6:0] index);
    return (index >= 7'd72) & (index <= 7'd78);
  endfunction

  logic [31:0] resident [RESIDENT_COUNT];
  logic [RESIDENT_COUNT-1:0] resident_write;

  for (genvar index = 0; index < RESIDENT_COUNT; index++) begin : g_resident
    logic gated_clock;

    assign resident_write[index] = context_init | (writeback_valid & (writeback_index == 7'(index)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (resident_write[index] | reset),
      .scan_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    // The rate code never changes, so only the two estimates are stored
    localparam logic [31:0] INITIAL = resident_initial(index);

    logic [29:0] value;

    always_ff @(posedge gated_clock) begin
      if (reset | context_init) begin
        value <= INITIAL[29:0];
      end else begin
        value <= writeback_value[29:0];
      end
    end

    assign resident[index] = {INITIAL[31:30], value};
  end

  // Code 79 has no context, so its entry reads 0 rather than past the array's end
  logic [31:0] extra [8];

  assign extra[7] = 32'd0;

  for (genvar index = 0; index < EXTRA_COUNT; index++) begin : g_extra
    logic gated_clock;
    logic write;

    assign write = context_init | (writeback_valid & (writeback_index == 7'(72 + index)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write | reset),
      .scan_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    localparam logic [31:0] INITIAL = extra_initial(index);

    logic [29:0] value;

    always_ff @(posedge gated_clock) begin
      if (reset | context_init) begin
        value <= INITIAL[29:0];
      end else begin
        value <= writeback_value[29:0];
      end
    end

    assign extra[index] = {INITIAL[31:30], value};
  end

  // WORKING SET
  // Word slots: bank 0 words 0-3, bank 1 words 0-4, bank 2 words 0-2, bank 3 words 0-7.
  localparam int SLOT_COUNT = 20;

  function automatic int slot_of(input logic [1:0] bank, input logic [2:0] word);
    case (bank)
      2'd0: return int'(word);
      2'd1: return 4 + int'(word);
      2'd2: return 9 + int'(word);
      default: return 12 + int'(word);
    endcase
  endfunction

  logic [63:0] working [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] working_valid;
  logic [2:0]  working_class;
  logic        working_loaded;
  logic        loading;
  logic [2:0]  load_step;
  logic [3:0]  load_return_valid;
  logic [2:0]  load_return_word [4];
  logic [63:0] bank_read_data [4];
  logic        class_change;

  assign class_change = unit_class_valid & (~working_loaded | (unit_class != working_class)) & ~initializing;

  always_ff @(posedge clk) begin
    if (reset | context_init) begin
      working_loaded <= 1'b0;
      working_class <= 3'd0;
      loading <= 1'b0;
      load_step <= 3'd0;
    end else if (class_change) begin
      working_loaded <= 1'b1;
      working_class <= unit_class;
      loading <= 1'b1;
      load_step <= 3'd1;
    end else if (loading) begin
      load_step <= load_step + 3'd1;
      if (load_step == 3'd7) begin
        loading <= 1'b0;
      end
    end
  end

  // Write-back target in the working set
  logic        writeback_bank_hit;
  logic [1:0]  writeback_bank;
  logic [2:0]  writeback_word;
  logic        writeback_slot;

  assign writeback_bank_hit = writeback_valid & writeback_index[6] & ~extra_index(writeback_index);
  assign writeback_bank = writeback_index[5:4];
  assign writeback_word = writeback_index[3:1];
  assign writeback_slot = writeback_index[0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_slots
    for (genvar word = 0; word < 8; word++) begin : g_word
      if (word < ((bank == 3) ? 8 : (bank == 1) ? 5 : (bank == 0) ? 4 : 3)) begin : g_slot
        localparam int SLOT = (bank == 0) ? word : (bank == 1) ? 4 + word : (bank == 2) ? 9 + word : 12 + word;
        logic load_hit;
        logic write_hit;
        logic gated_clock;

        assign load_hit = load_return_valid[bank] & (load_return_word[bank] == 3'(word));
        assign write_hit = writeback_bank_hit & (writeback_bank == 2'(bank)) & (writeback_word == 3'(word));

        clock_gate u_gate (
          .clk         (clk),
          .enable      (load_hit | write_hit | reset),
          .scan_enable (scan_enable),
          .gated_clock (gated_clock)
        );

        logic [63:0] value;

        always_ff @(posedge gated_clock) begin
          if (reset) begin
            value <= 64'd0;
          end else if (load_hit) begin
            value <= bank_read_data[bank];
          end else if (writeback_slot) begin
            value[63:32] <= writeback_value;
          end else begin
            value[31:0] <= writeback_value;
          end
        end

        assign working[SLOT] = value;

        always_ff @(posedge clk) begin
          if (reset | context_init | class_change) begin
            working_valid[SLOT] <= 1'b0;
          end else if (load_hit) begin
            working_valid[SLOT] <= 1'b1;
          end
        end
      end
    end
  end

  // CONTEXT BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        read_enable;
    logic [5:0]  read_address;
    logic        write_enable;
    logic [1:0]  write_mask;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [2:0]  word;

    // The first word of a new class is read in the cycle the class changes. Later words go in the order of need: a
    // word that a candidate or the waiting bin reads, then the two words after the one in decode, then the fixed
    // order, so that the affine merge words of bank 3 do not wait behind the merge index words.
    logic [7:0] requested;
    logic [7:0] open_words;
    logic [2:0] fixed_word;
    logic [2:0] current_word;

    assign open_words = 8'((9'd1 << bank_words(2'(bank))) - 9'd1) & (class_change ? 8'd0 : ~requested);
    assign current_word = current_index[3:1];

    logic [3:0] after_current;
    logic [3:0] second_after;

    assign after_current = chain_next(2'(bank), current_word);
    assign second_after = chain_next(2'(bank), after_current[2:0]);

    always_comb begin
      fixed_word = load_word(2'(bank), 3'd7);
      for (int step = 7; step >= 0; step--) begin
        if (open_words[load_word(2'(bank), 3'(step))]) begin
          fixed_word = load_word(2'(bank), 3'(step));
        end
      end
      word = fixed_word;
      if (class_change) begin
        word = load_word(2'(bank), 3'd0);
      end else begin
        if (current_index[6] & (current_index[5:4] == 2'(bank))) begin
          if (after_current[3] & second_after[3] & open_words[second_after[2:0]]) begin
            word = second_after[2:0];
          end
          if (after_current[3] & open_words[after_current[2:0]]) begin
            word = after_current[2:0];
          end
        end
        if (next_index1[6] & (next_index1[5:4] == 2'(bank)) & open_words[next_index1[3:1]]) begin
          word = next_index1[3:1];
        end
        if (next_index0[6] & (next_index0[5:4] == 2'(bank)) & open_words[next_index0[3:1]]) begin
          word = next_index0[3:1];
        end
        if (current_refetch & current_index[6] & (current_index[5:4] == 2'(bank)) & open_words[current_word]) begin
          word = current_word;
        end
      end
    end

    assign read_enable = class_change | (loading & (open_words != 8'd0));
    assign read_address = {class_change ? unit_class : working_class, word};

    always_ff @(posedge clk) begin
      if (reset) begin
        requested <= 8'd0;
      end else if (read_enable) begin
        requested <= (class_change ? 8'd0 : requested) | (8'd1 << word);
      end
    end

    always_comb begin
      if (initializing) begin
        write_enable = 1'b1;
        write_mask = 2'b11;
        write_address = init_address;
        write_data = bank_initial(2'(bank), init_address[2:0]);
      end else begin
        write_enable = writeback_bank_hit & (writeback_bank == 2'(bank));
        write_mask = writeback_slot ? 2'b10 : 2'b01;
        write_address = {working_class, writeback_word};
        write_data = {writeback_value, writeback_value};
      end
    end

    always_ff @(posedge clk) begin
      if (reset | context_init) begin
        load_return_valid[bank] <= 1'b0;
      end else begin
        load_return_valid[bank] <= read_enable;
      end
      load_return_word[bank] <= word;
    end

    context_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (bank_read_data[bank]),
      .write_enable  (write_enable),
      .write_mask    (write_mask),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // CANDIDATE LOOKUP
  // A matching index takes the write-back of the last bin, which is not yet in storage. A bank context written back
  // while the class changes belongs to the old class, so it is not forwarded, and the candidate waits for the load.
  function automatic logic [32:0] lookup(input logic [6:0] index);
    logic [31:0] value;
    logic        ready;
    logic [63:0] word;
    int          slot;
    value = 32'd0;
    ready = 1'b1;
    if (!index[6]) begin
      for (int entry = 0; entry < RESIDENT_COUNT; entry++) begin
        if (index[5:0] == 6'(entry)) begin
          value = resident[entry];
        end
      end
    end else if (extra_index(index)) begin
      value = extra[index[2:0]];
    end else begin
      slot = slot_of(index[5:4], index[3:1]);
      word = 64'd0;
      ready = 1'b0;
      for (int entry = 0; entry < SLOT_COUNT; entry++) begin
        if (slot == entry) begin
          word = working[entry];
          ready = working_valid[entry] & ~class_change;
        end
      end
      value = index[0] ? word[63:32] : word[31:0];
    end
    if (writeback_valid & (writeback_index == index) & ~(index[6] & ~extra_index(index) & class_change)) begin
      value = writeback_value;
      ready = 1'b1;
    end
    return {ready, value};
  endfunction

  logic [6:0] lookup_index0;

  assign lookup_index0 = current_refetch ? current_index : next_index0;
  always_comb begin
    {candidate_ready0, candidate0} = lookup(lookup_index0);
    {candidate_ready1, candidate1} = lookup(next_index1);
  end

  // NEIGHBOR ENTRIES
  // [2:0] log2 w, [5:3] log2 h, [6] skip, [7] intra, [8] affine, [14:9] intra mode, [16:15] inter_dir,
  // [18:17] ref_idx l0, [20:19] ref_idx l1. Bits 31:21 are always zero and are not stored in flops.
  logic [20:0] left_column [32];

  // Modes along a CU edge by quarter, 3 to 0, with the shapes of the record's [32:30]. A DT CU has up to four
  // different modes along its bottom edge (vertical strips) or its right edge (horizontal strips).
  function automatic logic [23:0] edge_modes(input logic [2:0] shape, input logic [23:0] modes, input logic bottom);
    logic [5:0] first;
    logic [5:0] second;
    logic [5:0] last;
    first = modes[5:0];
    second = modes[11:6];
    last = modes[23:18];
    case ({bottom, shape})
      {1'b0, 3'd1}, {1'b1, 3'd4}: return modes;
      {1'b0, 3'd2}, {1'b1, 3'd5}: return {second, second, second, first};
      {1'b0, 3'd3}, {1'b1, 3'd6}: return {second, first, first, first};
      {1'b1, 3'd1}, {1'b0, 3'd4}: return {4{last}};
      {1'b1, 3'd2}, {1'b1, 3'd3}, {1'b0, 3'd5}, {1'b0, 3'd6}: return {4{second}};
      default: return {4{first}};
    endcase
  endfunction

  // Quarter of an edge of 2^log2_size pixels that holds the 4-pixel unit at an offset
  function automatic logic [1:0] edge_quarter(input logic [4:0] offset, input logic [2:0] log2_size);
    return (log2_size < 3'd4) ? 2'd0 : 2'(offset >> (log2_size - 3'd4));
  endfunction

  // Line-buffer write queue of CU bottom edges
  typedef struct packed {
    logic [10:0] column;
    logic [2:0]  log2_width;
    logic [14:0] base;      // entry without its mode: {ref_l1, ref_l0, inter_dir, affine, intra, skip, log2 h, log2 w}
    logic [23:0] modes;     // by quarter of the edge
  } edge_t;

  edge_t       edge_queue [2];
  logic [1:0]  edge_count;
  logic [1:0]  edge_chunk;
  edge_t       incoming_edge;
  edge_t       active_edge;
  logic        edge_active;
  logic        edge_from_queue;
  logic        edge_last_chunk;
  logic [2:0]  edge_chunks;

  assign incoming_edge.column = unit_write_column;
  assign incoming_edge.log2_width = unit_write_log2_width;
  assign incoming_edge.base = {unit_write_flags, unit_write_log2_height, unit_write_log2_width};
  assign incoming_edge.modes = edge_modes(unit_write_shape, unit_write_modes, 1'b1);

  logic        edge_valid;
  edge_t       newest_edge;
  logic        edge_replace;
  logic        head_replace;
  logic        edge_drain;
  logic [1:0]  write_chunk;

  assign edge_valid = unit_write_valid & ~unit_write_bottom;
  assign edge_from_queue = edge_count != 2'd0;
  assign edge_active = edge_from_queue | edge_valid;

  // Replacement of the newest queued edge
  // An edge in the place of the newest one comes from the CU below it, which has finished its reads of that edge, so
  // the older edge is dropped. A replaced head restarts its write with the new edge, as from an empty queue.
  assign newest_edge = (edge_count == 2'd2) ? edge_queue[1] : edge_queue[0];
  assign edge_replace = edge_valid & edge_from_queue & (incoming_edge.column == newest_edge.column)
                      & (incoming_edge.log2_width == newest_edge.log2_width);
  assign head_replace = edge_replace & (edge_count == 2'd1);
  assign edge_drain = edge_from_queue & ~head_replace;
  assign write_chunk = edge_drain ? edge_chunk : 2'd0;

  assign active_edge = edge_drain ? edge_queue[0] : incoming_edge;
  // One chunk of eight entries per cycle: edges up to 32 pixels take one, 64 two and 128 four.
  assign edge_chunks = (active_edge.log2_width >= 3'd6) ? 3'(1 << (active_edge.log2_width - 3'd5)) : 3'd1;
  assign edge_last_chunk = ({1'b0, write_chunk} + 3'd1) == edge_chunks;
  assign unit_write_ready = edge_count != 2'd2;

  // A neighbor read to a bank of the chunk holds the whole chunk for a cycle. The read then takes the entry from the
  // queue where a queued edge covers it.
  logic       head_done;
  logic       incoming_queued;
  logic [1:0] remaining;
  logic [7:0] chunk_banks;
  logic       write_held;
  logic       chunk_write;

  assign chunk_write = edge_active & ~write_held;
  assign head_done = edge_drain & edge_last_chunk & ~write_held;
  assign incoming_queued = edge_valid & (edge_drain | ~edge_last_chunk | write_held);
  assign remaining = edge_count - {1'b0, head_done} - {1'b0, edge_replace};

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_count <= 2'd0;
      edge_chunk <= 2'd0;
    end else begin
      edge_count <= remaining + {1'b0, incoming_queued};
      if (chunk_write) begin
        edge_chunk <= edge_last_chunk ? 2'd0 : write_chunk + 2'd1;
      end else if (head_replace) begin
        edge_chunk <= 2'd0;
      end
    end
  end

  // A new edge joins the queue unless it was written completely in its first cycle.
  logic [1:0] edge_write;
  edge_t      edge_data [2];

  assign edge_write[0] = head_done | (incoming_queued & (remaining == 2'd0));
  assign edge_data[0] = (incoming_queued & (remaining == 2'd0)) ? incoming_edge : edge_queue[1];
  assign edge_write[1] = incoming_queued & (remaining == 2'd1);
  assign edge_data[1] = incoming_edge;

  for (genvar entry = 0; entry < 2; entry++) begin : g_edge
    logic gated_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (edge_write[entry] | reset),
      .scan_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    edge_t value;

    always_ff @(posedge gated_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= edge_data[entry];
      end
    end

    assign edge_queue[entry] = value;
  end

  // Left column write
  logic [23:0] right_modes;

  assign right_modes = edge_modes(unit_write_shape, unit_write_modes, 1'b0);

  for (genvar row = 0; row < 32; row++) begin : g_left
    logic       hit;
    logic [4:0] offset;
    logic [5:0] height_units;
    logic [1:0] quarter;
    logic       gated_clock;

    assign offset = 5'(row) - unit_write_row;
    assign height_units = 6'(1 << (unit_write_log2_height - 3'd2));
    assign hit = unit_write_valid & (5'(row) >= unit_write_row) & ({1'b0, offset} < height_units);
    assign quarter = edge_quarter(offset, unit_write_log2_height);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hit | reset),
      .scan_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    logic [20:0] value;

    assign left_column[row] = value;

    always_ff @(posedge gated_clock) begin
      if (reset) begin
        value <= 21'd0;
      end else begin
        value <= {unit_write_flags[8:3], right_modes[6 * quarter +: 6], unit_write_flags[2:0],
                  unit_write_log2_height, unit_write_log2_width};
      end
    end
  end

  assign left_read_entry = left_column[left_read_row];

  // LINE BUFFER
  logic        prefetch_issue;
  logic        prefetch_pending;
  logic        prefetch_done;
  logic        unit_read_issue;
  logic        unit_read_pending;
  logic        unit_read_issued;
  logic [10:0] read_column_q;
  logic [4:0]  prefetch_row_q;
  logic [31:0] line_read_data [8];

  logic        early_issue;
  logic        late_issue;
  logic [10:0] prefetch_column;
  logic [4:0]  prefetch_row;

  // The read goes out in the cycle the walker finds the node, or once the node is offered after a picture-bottom check.
  assign early_issue = early_valid;
  assign late_issue = next_valid & ~node_taken & ~prefetch_pending & ~prefetch_done;
  assign prefetch_issue = early_issue | late_issue;
  assign prefetch_column = early_issue ? early_column : next_column;
  assign prefetch_row = early_issue ? early_row : next_y;
  assign unit_read_issue = unit_read_request & ~unit_read_issued & ~unit_read_pending & ~prefetch_issue;
  assign write_held = (prefetch_issue & chunk_banks[prefetch_column[2:0]])
                    | (unit_read_issue & chunk_banks[unit_read_column[2:0]]);

  for (genvar bank = 0; bank < 8; bank++) begin : g_line
    logic        enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic [10:0] entry;
    logic [4:0]  offset;
    logic [5:0]  width_units;

    // Entry of this bank in the current chunk of the edge
    assign offset = {write_chunk, 3'(3'(bank) - active_edge.column[2:0])};
    assign entry = active_edge.column + {6'd0, offset};
    assign width_units = 6'(1 << (active_edge.log2_width - 3'd2));
    assign chunk_banks[bank] = edge_active & ({1'b0, offset} < width_units);
    assign write_enable = chunk_write & chunk_banks[bank];

    always_comb begin
      enable = write_enable;
      address = entry[10:3];
      write_data = {11'd0, active_edge.base[14:9],
                    active_edge.modes[6 * edge_quarter(offset, active_edge.log2_width) +: 6], active_edge.base[8:0]};
      if (prefetch_issue & (prefetch_column[2:0] == 3'(bank))) begin
        enable = 1'b1;
        address = prefetch_column[10:3];
      end else if (unit_read_issue & (unit_read_column[2:0] == 3'(bank))) begin
        enable = 1'b1;
        address = unit_read_column[10:3];
      end
    end

    line_buffer_bank u_bank (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (line_read_data[bank])
    );
  end

  // The walker restarts in the cycle after the command and still offers the last node of the slice before, so a read
  // issued in that cycle is dropped.
  logic walker_restart;

  assign walker_restart = initializing & (init_address == 6'd0);

  always_ff @(posedge clk) begin
    if (reset | context_init | walker_restart) begin
      prefetch_pending <= 1'b0;
      prefetch_done <= 1'b0;
    end else if (prefetch_issue) begin
      prefetch_pending <= 1'b1;
      prefetch_done <= 1'b0;
    end else if (node_taken) begin
      prefetch_pending <= 1'b0;
      prefetch_done <= 1'b0;
    end else if (prefetch_pending) begin
      prefetch_pending <= 1'b0;
      prefetch_done <= 1'b1;
    end
  end

  // Forwarding from CU edges that are not yet in storage, the newest first. It is done in the cycle after the read,
  // when every CU before the one in decode is in the left column and in storage or the queue. The CU in decode
  // stands in for its own entries in the sequencer.

  function automatic logic [21:0] edge_lookup(input edge_t queued, input logic [10:0] column);
    logic [10:0] offset;
    logic [5:0]  width_units;
    logic        hit;
    logic [5:0]  mode;
    offset = column - queued.column;
    width_units = 6'd1 << (queued.log2_width - 3'd2);
    hit = (column >= queued.column) & (offset < {5'd0, width_units});
    mode = queued.modes[6 * edge_quarter(offset[4:0], queued.log2_width) +: 6];
    return {hit, queued.base[14:9], mode, queued.base[8:0]};
  endfunction

  logic [21:0] incoming_hit;
  logic [21:0] queue_hit [2];
  logic        above_forward;
  logic [20:0] above_forward_entry;

  always_comb begin
    incoming_hit = edge_lookup(incoming_edge, read_column_q);
    queue_hit[0] = edge_lookup(edge_queue[0], read_column_q);
    queue_hit[1] = edge_lookup(edge_queue[1], read_column_q);
    above_forward = 1'b1;
    if (unit_write_valid & incoming_hit[21]) begin
      above_forward_entry = incoming_hit[20:0];
    end else if ((edge_count == 2'd2) & queue_hit[1][21]) begin
      above_forward_entry = queue_hit[1][20:0];
    end else if ((edge_count != 2'd0) & queue_hit[0][21]) begin
      above_forward_entry = queue_hit[0][20:0];
    end else begin
      above_forward = 1'b0;
      above_forward_entry = queue_hit[0][20:0];
    end
  end

  // Neighbor entries of the next node and of the second prediction unit
  logic read_clock;
  logic above_clock;
  logic unit_clock;
  logic [20:0] read_entry;

  assign read_entry = above_forward ? above_forward_entry : line_read_data[read_column_q[2:0]][20:0];

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (prefetch_issue | unit_read_issue | reset),
    .scan_enable (scan_enable),
    .gated_clock (read_clock)
  );

  clock_gate u_above_gate (
    .clk         (clk),
    .enable      (prefetch_pending | reset),
    .scan_enable (scan_enable),
    .gated_clock (above_clock)
  );

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_read_pending | reset),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  always_ff @(posedge read_clock) begin
    if (prefetch_issue) begin
      read_column_q <= prefetch_column;
      prefetch_row_q <= prefetch_row;
    end else begin
      read_column_q <= unit_read_column;
    end
  end

  always_ff @(posedge above_clock) begin
    neighbor_left <= left_column[prefetch_row_q];
    neighbor_above <= read_entry;
  end

  always_ff @(posedge unit_clock) begin
    unit_read_entry <= read_entry;
  end

  assign neighbor_ready = prefetch_done & next_valid & ~node_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_read_pending <= 1'b0;
      unit_read_issued <= 1'b0;
      unit_read_done <= 1'b0;
    end else begin
      unit_read_pending <= unit_read_issue;
      unit_read_done <= unit_read_pending;
      if (!unit_read_request | unit_read_done) begin
        unit_read_issued <= 1'b0;
      end else if (unit_read_issue) begin
        unit_read_issued <= 1'b1;
      end
    end
  end

endmodule
